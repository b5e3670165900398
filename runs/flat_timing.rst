Flat timing and clock figures
=============================

Timing of the whole chip across the hierarchy: the top's final netlist and
the partition's, linked flat, with each level's OpenROAD extraction (the
partition's SPEF read once for each of the four instances), one session for
each mode and corner (``make flat-timing clock-report``, on the commit that
adds this file). Functional mode also reads ``constraints/fsi_chip.func.sdc``,
which restates the partition's own crossing bounds with the top's clock
names. Skew is the spread of clock arrival, latest late arrival less the
earliest, over registers triggered by the same pad edge; insertion is the
latest late arrival from the pad, 5% derate included. SRAM clock pins are
listed apart and left out of both.

The tables below are written by ``scripts/flat_summary.py`` from that run.
The clock table keeps the functional rows at the slow corner, where the
limits apply; the script's full output also has the other corners and modes.

Slack
-----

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


Clock skew and insertion
------------------------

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


