Flat timing and clock figures
=============================

Timing of the whole chip across the hierarchy: the top's final netlist and
the partition's, linked flat, with each level's OpenROAD extraction (the
partition's SPEF read once for each of the four instances), one session for
each mode and corner (``make flat-timing clock-report``). Functional mode
also reads ``constraints/fsi_chip.func.sdc``, which restates the partition's
own crossing bounds with the top's clock names. Skew is the spread of clock arrival, latest late arrival less the
earliest, over registers triggered by the same pad edge; insertion is the
latest late arrival from the pad, 5% derate included. SRAM clock pins are
listed apart and left out of both.

The tables below are written by ``scripts/flat_summary.py``. The clock
tables keep the functional rows at the slow corner, where the limits apply;
the script's full output also has the other corners and modes.

Release 1.0
-----------

Run flat-3 timed a rebuild of release 1.0 (``4dd0c98``) from an empty build
folder. The rebuilt layouts give the same figures as the release run
release-2, which the README quotes (setup +0.277 ns at the slow corner, hold
+0.059 ns at the fast corner), and as flat-2 below. Every check passes in
both modes at both corners, with no failing, unconstrained or unclocked
endpoint.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - top parasitics
     - setup slack
     - setup TNS
     - setup failing
     - hold slack
     - hold TNS
     - hold failing
     - unconstrained
     - unclocked
   * - func
     - slow
     - extracted
     - 0.277
     - 0.000
     - 0
     - 0.275
     - 0.000
     - 0
     - 0
     - 0
   * - func
     - fast
     - extracted
     - 2.072
     - 0.000
     - 0
     - 0.059
     - 0.000
     - 0
     - 0
     - 0
   * - shift
     - slow
     - extracted
     - 8.715
     - 0.000
     - 0
     - 0.275
     - 0.000
     - 0
     - 0
     - 0
   * - shift
     - fast
     - extracted
     - 8.156
     - 0.000
     - 0
     - 0.059
     - 0.000
     - 0
     - 0
     - 0

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - clock
     - sinks
     - count
     - insertion min
     - mean
     - max
     - skew
     - skew limit
     - insertion limit
   * - func
     - slow
     - adc_clk0
     - u_part0
     - 706
     - 1.467
     - 1.530
     - 2.233
     - 0.076
     - 0.500
     - 4.500
   * - func
     - slow
     - adc_clk1
     - u_part1
     - 706
     - 1.467
     - 1.530
     - 2.233
     - 0.076
     - 0.500
     - 4.500
   * - func
     - slow
     - adc_clk2
     - u_part2
     - 706
     - 1.467
     - 1.530
     - 2.233
     - 0.076
     - 0.500
     - 4.500
   * - func
     - slow
     - adc_clk3
     - u_part3
     - 706
     - 1.467
     - 1.530
     - 2.233
     - 0.076
     - 0.500
     - 4.500
   * - func
     - slow
     - core_clk
     - all levels
     - 19923
     - 3.605
     - 3.718
     - 3.879
     - 0.274
     - 0.800
     - 6.000
   * - func
     - slow
     - core_clk
     - top
     - 4327
     - 3.605
     - 3.761
     - 3.879
     - 0.274
     - 
     - 
   * - func
     - slow
     - core_clk
     - top SRAMs
     - 3
     - 3.493
     - 3.596
     - 3.700
     - 0.208
     - 
     - 6.000
   * - func
     - slow
     - core_clk
     - u_part0
     - 3899
     - 3.661
     - 3.727
     - 3.787
     - 0.126
     - 0.500
     - 
   * - func
     - slow
     - core_clk
     - u_part0 SRAMs
     - 4
     - 3.442
     - 3.448
     - 3.453
     - 0.010
     - 
     - 6.000
   * - func
     - slow
     - core_clk
     - u_part1
     - 3899
     - 3.668
     - 3.734
     - 3.794
     - 0.126
     - 0.500
     - 
   * - func
     - slow
     - core_clk
     - u_part1 SRAMs
     - 4
     - 3.450
     - 3.455
     - 3.460
     - 0.010
     - 
     - 6.000
   * - func
     - slow
     - core_clk
     - u_part2
     - 3899
     - 3.607
     - 3.673
     - 3.733
     - 0.126
     - 0.500
     - 
   * - func
     - slow
     - core_clk
     - u_part2 SRAMs
     - 4
     - 3.389
     - 3.394
     - 3.399
     - 0.010
     - 
     - 6.000
   * - func
     - slow
     - core_clk
     - u_part3
     - 3899
     - 3.625
     - 3.691
     - 3.751
     - 0.126
     - 0.500
     - 
   * - func
     - slow
     - core_clk
     - u_part3 SRAMs
     - 4
     - 3.407
     - 3.412
     - 3.417
     - 0.010
     - 
     - 6.000
   * - func
     - slow
     - ring_clk
     - top
     - 108
     - 1.576
     - 1.587
     - 1.601
     - 0.025
     - 
     -

Run flat-2, on top-route-7
--------------------------

We ran ``make flat-timing clock-report`` again on the final layouts. In
top-route-7 the TopMetal grid straps are placed from the core edges, the
TopMetal2 straps are 4.0 um wide, the eight long scan-input nets have a
buffer at their pad, and the routed top gets a repair on extracted wires.
Every check passes in both modes at both corners, with no failing,
unconstrained or unclocked endpoint.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - before (ns)
     - top-route-7 (ns)
   * - func
     - slow
     - setup
     - 0.124
     - 0.277
   * - func
     - slow
     - hold
     - 0.137
     - 0.275
   * - func
     - fast
     - setup
     - 2.094
     - 2.072
   * - func
     - fast
     - hold
     - 0.032
     - 0.059
   * - shift
     - slow
     - setup
     - 8.322
     - 8.715
   * - shift
     - slow
     - hold
     - 0.137
     - 0.275
   * - shift
     - fast
     - setup
     - 8.019
     - 8.156
   * - shift
     - fast
     - hold
     - 0.032
     - 0.059

The clock figures compare as below, in functional mode at the slow corner.

.. list-table::
   :header-rows: 1

   * - clock
     - registers of
     - insertion before (ns)
     - insertion now (ns)
     - skew before (ns)
     - skew now (ns)
   * - core_clk
     - all levels
     - 3.816
     - 3.879
     - 0.279
     - 0.274
   * - core_clk
     - each partition
     - 3.716 to 3.742
     - 3.733 to 3.794
     - 0.179
     - 0.126
   * - adc_clk<p>
     - partition ``p``
     - 2.385
     - 2.233
     - 0.070
     - 0.076
   * - ring_clk
     - top
     - 1.634
     - 1.601
     - 0.051
     - 0.025

The thinnest setup path lies inside a partition. It runs from
``u_part2/u_cordic_vector.stage_vector[3][41]$_DFF_PN0_/Q`` (the sign of y)
to ``u_part2/u_cordic_vector.stage_vector[4][38]$_DFF_PN0_/D`` with 0.277 ns
at the slow corner, and every copy reads the same figure. Each stage of the
CORDIC after the first does two iterations in one cycle, and the sign of y
steers each add or subtract, so the path is 30 cells and 5.66 ns from clock
to D. The capture clock also comes 0.19 ns before the launch clock once
reconvergence pessimism is removed.

The thinnest hold path is in the top, at the fast corner::

    Startpoint: u_reg_bank.acc_rdata[21]$_DFFE_PN0P_
    Endpoint: u_calibrator.scale[29]$_DFFE_PN0P_
                                1.356    1.356   clock network delay (propagated)
         3    0.021    0.050    0.154    1.510 v u_reg_bank.acc_rdata[21]$_DFFE_PN0P_/Q (sg13g2_sdfrbp_1)
         1    0.004    0.014    0.103    1.613 v hold9689/X (sg13g2_dlygate4sd1_1)
                       0.014    0.000    1.613 v u_calibrator.scale[29]$_DFFE_PN0P_/SCD (sg13g2_sdfrbp_1)
                                1.740    1.740   clock network delay (propagated)
                               -0.154    1.636   clock reconvergence pessimism
                                         1.636 ^ u_calibrator.scale[29]$_DFFE_PN0P_/CLK (sg13g2_sdfrbp_1)
                                         0.059   slack (MET)

It is a scan connection, Q straight to the next flop's scan data pin
through one delay cell. The capture clock's late arrival is 0.15 ns after
the launch clock's (1.740 against 1.589 ns), and the check, which takes
the launch clock early, sees 0.23 ns after the pessimism is removed. The
ten thinnest ``core_clk`` hold endpoints are all in the top and alike
(scan data pins and the D pins of ``u_calibrator.scale``), at 0.059 to
0.078 ns.

The extracted parasitics name the antenna diodes (911 in the top, 123 in
the partition), which the written netlists leave out. The parasitics reader
warns on every diode pin it cannot find, and at least the diode's own load
of about 1 fF is not counted, so setup on those nets reads a little
optimistic. The reader stops printing after 1,000 warnings of a kind, so we
have not checked that every such warning is a diode.

Run flat-1
----------

The first flat run timed the layouts before top-route-7, on the commit that
added this file. Its tables follow.

Slack in flat-1
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - top parasitics
     - setup slack
     - setup TNS
     - setup failing
     - hold slack
     - hold TNS
     - hold failing
     - unconstrained
     - unclocked
   * - func
     - slow
     - extracted
     - 0.124
     - 0.000
     - 0
     - 0.137
     - 0.000
     - 0
     - 0
     - 0
   * - func
     - fast
     - extracted
     - 2.094
     - 0.000
     - 0
     - 0.032
     - 0.000
     - 0
     - 0
     - 0
   * - shift
     - slow
     - extracted
     - 8.322
     - 0.000
     - 0
     - 0.137
     - 0.000
     - 0
     - 0
     - 0
   * - shift
     - fast
     - extracted
     - 8.019
     - 0.000
     - 0
     - 0.032
     - 0.000
     - 0
     - 0
     - 0


Clocks in flat-1
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - clock
     - registers of
     - count
     - insertion min
     - mean
     - max
     - skew
     - skew limit
     - insertion limit
   * - func
     - slow
     - adc_clk0
     - u_part0
     - 706
     - 1.611
     - 1.665
     - 2.385
     - 0.070
     - 0.500
     - 4.500
   * - func
     - slow
     - adc_clk1
     - u_part1
     - 706
     - 1.611
     - 1.665
     - 2.384
     - 0.070
     - 0.500
     - 4.500
   * - func
     - slow
     - adc_clk2
     - u_part2
     - 706
     - 1.611
     - 1.665
     - 2.385
     - 0.070
     - 0.500
     - 4.500
   * - func
     - slow
     - adc_clk3
     - u_part3
     - 706
     - 1.611
     - 1.665
     - 2.384
     - 0.070
     - 0.500
     - 4.500
   * - func
     - slow
     - core_clk
     - all levels
     - 19923
     - 3.537
     - 3.645
     - 3.816
     - 0.279
     - 0.800
     - 6.000
   * - func
     - slow
     - core_clk
     - top
     - 4327
     - 3.539
     - 3.689
     - 3.816
     - 0.276
     - 
     - 
   * - func
     - slow
     - core_clk
     - u_part0
     - 3899
     - 3.547
     - 3.630
     - 3.726
     - 0.179
     - 0.500
     - 
   * - func
     - slow
     - core_clk
     - u_part1
     - 3899
     - 3.551
     - 3.634
     - 3.730
     - 0.179
     - 0.500
     - 
   * - func
     - slow
     - core_clk
     - u_part2
     - 3899
     - 3.537
     - 3.620
     - 3.716
     - 0.179
     - 0.500
     - 
   * - func
     - slow
     - core_clk
     - u_part3
     - 3899
     - 3.563
     - 3.646
     - 3.742
     - 0.179
     - 0.500
     - 
   * - func
     - slow
     - ring_clk
     - top
     - 108
     - 1.582
     - 1.603
     - 1.634
     - 0.051
     - 
     -
