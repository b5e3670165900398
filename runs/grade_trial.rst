Grade trial at 6.0 ns
=====================

We took release 1.2's RTL (``make eco12-src``) through synthesis, placement,
the clock tree and global routing at both levels with ``core_clk`` at 6.0 ns
(166.7 MHz). Every step is release 1.0's flow, with the scan swap and
stitching, the clock gates, 5% derates and the clock uncertainties, and only
the core period and the numbers that follow from it change. The ADC clocks
stay at 20 ns, the ring clock at 50 ns and the scan shift at 40 ns. This is a
trial of the faster grade, so no sign-off configuration or limits for it are
committed.

The rules are in ``flow/grade/grade.mk``. Each level's configuration under
``flow/grade`` includes the level's own and changes only the sources that it
names, the constraints and, at the top, the partition views. The work goes to
``build/grade/fsi_part`` and ``build/grade/fsi_top``. The top was placed
against the trial partition's own abstract and timing views, which the
router writes from the partition's clock tree database with the placement's
wire estimate, one corner a session (``make grade-part-views``).

Run grade-1 was ``make grade grade-part-grt grade-top-grt grade-reference
grade-early`` from empty folders. It took 5 min 28 s
with the router at 6 threads and synthesis at 4, which ``grade.mk`` pins.
Every figure below is from grade-1 unless a row says otherwise.

The 6.666 ns figures come from the working build's release 1.0 clock tree
databases in ``build/fsi_part`` and ``build/fsi_top``, timed by the same
script (``make grade-reference``, in grade-1). Release 1.0 lacks the 102
cells that releases 1.1 and 1.2 added to each partition and the 86 that 1.1
added to the top, and its top was placed against the routed partition's
views.

Constraints
-----------

``scripts/period_sdc.py`` writes the trial's constraints from the committed
ones into ``build/grade/constraints`` and copies each level's flow
constraints to ``build/grade/flow``, from where they source the new files by
the same relative path. It stops when a line that it changes no longer reads
as expected, and when the released period is left anywhere outside a
comment. The committed constraints are left as they are, and no release
target reads the trial's copies. We saw it stop on a copy of the constraints with the
top's period set to 6.667 ns, on one with an extra ``set_max_delay 6.666``
and on an outside share of 5.9 ns.

These numbers change with the period.

.. list-table::
   :header-rows: 1

   * - constraint
     - file
     - 6.666 ns
     - 6.0 ns
     - reason
   * - ``core_clk`` period
     - ``fsi_part.func.sdc``, ``fsi_top.func.sdc``
     - 6.666
     - 6.0
     - the grade's clock
   * - maximum input and output delay of the partition's core ports
     - ``fsi_part.func.sdc``
     - 4.0
     - 3.6
     - The released share of the top is scaled with the period, which
       leaves the partition 2.2 ns after uncertainty. The measured split is
       under `Port budget`_.
   * - ``set_max_delay`` between ``adc_clk`` and ``core_clk``, both ways
     - ``fsi_part.func.sdc``, ``fsi_chip.func.sdc``
     - 6.0
     - 5.4
     - The bits of a Gray pointer and the pair ``{sweep_odd, arm}`` arrive
       in order only while the bound is under one core period (the interface
       specification, section ADC crossing, and row E3 of the design
       review). At 6.0 ns the released bound would be a whole period, so it
       keeps the released 90% of the period.
   * - ``set_max_delay`` between ``ring_clk`` and ``core_clk``, both ways
     - ``fsi_top.func.sdc``
     - 6.666
     - 6.0
     - The held fields must stay ahead of their toggle, which one core
       period ensures.

The other bounds do not follow the core period and stay as released.

.. list-table::
   :header-rows: 1

   * - constraint
     - value (ns)
     - why it stays
   * - partition ``rst_n`` bound
     - 3.0
     - It bounds the wire from the inner corner to the ADC corner.
   * - partition scan port delays
     - 0.5
     - They bound the scan wires, not a share of the cycle.
   * - ADC lane delays, partition and top
     - 7.8 and 2.2, 7.0 and 3.0
     - They follow the 20 ns ADC clock and the chip's window.
   * - ADC lanes to ``core_clk`` at the top
     - 20.0
     - one ADC period
   * - ``sweep_trig`` to its first synchronizer flop
     - 3.0
     - The pad and the wire keep 3.0 ns of the cycle that the trigger
       latency leaves (the plan, section Sweep trigger), and 3.0 ns of the
       6.0 ns cycle remain for the insertion difference.
   * - ``sweep_dir``
     - 5.0
     - It follows the 20 ns setup time at the pins.
   * - top ``rst_n``, partition ``rst_n`` pins, ``result_ready``
     - 10.0, 10.0, 15.0
     - Assertion within two cycles still holds at 12 ns, and the host polls
       ``result_ready`` without a clock.
   * - partition resets in the flat constraints
     - 13.0
     - the sum of the top's 10.0 and the partition's 3.0
   * - shift mode, slew limits, ``scan_en`` delay
     - as released
     - Scan shift stays at 40 ns, and the slew limits do not depend on the
       period.

Setup after the clock tree
--------------------------

Functional mode at the slow corner, after the clock tree and its repair,
with the placement's wire estimate and propagated clocks
(``flow/grade/report_paths.tcl``, written into ``4_cts_paths.rpt`` of each
level). Slack is in ns. The 6.666 ns column gives release 1.0's worst path of
the same class, which is the same path unless the row names another.

.. list-table::
   :header-rows: 1

   * - level
     - class
     - worst path at 6.0 ns
     - 6.0 ns
     - 6.666 ns
   * - partition
     - logic
     - ``u_cordic_vector.stage_vector[2][41]`` to ``stage_vector[3][62]``
     - -0.119
     - +0.195 (``stage_vector[3][41]`` to ``[4][65]``)
   * - partition
     - SRAM read
     - ``u_sweep_buffer.u_sram_b1_h1`` ``A_DOUT[9]`` to
       ``u_sweep_buffer.dout_hold[3][9]``
     - +0.029
     - +0.510
   * - partition
     - core input ports
     - ``ref_start`` to ``u_part_control.replay_half``
     - +0.996
     - +1.126
   * - partition
     - core output ports
     - ``u_part_control.dec_diff[5]`` to ``dec_diff[5]``
     - +0.259
     - +0.264 (``dec_diff[9]``)
   * - partition
     - crossing, ADC to core (bound 5.4, released 6.0)
     - ``u_adc_reset.stage2`` to ``u_part_control.u_adc_ready_sync.stage1``
     - +1.862
     - +2.892
   * - partition
     - crossing, core to ADC
     - ``u_part_control.arm`` to ``u_adc_capture.u_arm_sync.stage1``
     - +4.487
     - +5.097
   * - partition
     - reset recovery
     - ``u_part_control.u_core_reset.stage2`` to
       ``u_cordic_vector.stage_vector[0][7]``
     - +0.610
     - +0.997
   * - top
     - logic
     - ``u_calibrator.u_multiplier.low[1]`` to ``high[36]``
     - -0.214
     - +0.351 (``u_calibrator.state[1]`` to ``phase_first[35]``)
   * - top
     - SRAM read
     - ``u_ref_capture.u_ref_sram0`` ``A_DOUT[62]`` to
       ``u_ref_capture.read_word[0][62]``
     - -0.037
     - +0.477 (``u_result_writer.rd_data[14]``)
   * - top
     - clock-gate enables
     - ``u_clock_hub.part_enable[2]`` to ``u_gate_part2`` ``GATE``
     - +2.010
     - +2.991
   * - top
     - to partition pins
     - ``u_reg_bank.cfg_addr[0]`` to ``u_part3/cfg_addr[0]``
     - +1.237
     - +2.400 (``u_part3/cfg_wdata[3]``)
   * - top
     - from partition pins
     - ``u_part3/dec_channel[1]`` to ``u_ref_capture.gas_mag[10]``
     - +0.839
     - +2.028 (``u_part3/dec_point[3]``)
   * - top
     - chip inputs (``sweep_trig``, bound 3.0)
     - ``sweep_trig`` to ``u_clock_hub.u_trig_sync.stage1``
     - +0.861
     - +0.736
   * - top
     - chip outputs (``result_ready``, bound 15.0)
     - ``u_result_writer.result_ready`` to ``result_ready``
     - +9.291
     - +9.151
   * - top
     - crossing, ring to core (bound 6.0, released 6.666)
     - ``u_ring_if.req_addr[6]`` to ``u_ring_if.acc_addr[6]``
     - +4.883
     - +5.413
   * - top
     - crossing, core to ring
     - ``u_ring_if.done_error`` to ``u_ring_if.last_data[12]``
     - +4.567
     - +5.163

The partition misses by 0.119 ns with a total of -0.999 ns over 30
endpoints, and the top by 0.214 ns with -3.114 ns over 44. At 6.666 ns both
levels met, by +0.195 and +0.351 ns. Every miss lies between registers or
SRAMs of the core domain, and no port, crossing or clock-gate enable fails.

.. code-block:: text

   failing u_cordic_vector u_cordic_vector 18 -0.119
   failing u_hilbert_fir u_hilbert_fir 3 -0.098
   failing u_part_control u_hilbert_fir 2 -0.048
   failing u_fit_accumulator u_fit_accumulator 7 -0.021
   failing u_calibrator u_calibrator 9 -0.214
   failing u_ref_broadcast u_ref_broadcast 18 -0.184
   failing u_ref_capture u_ref_capture 12 -0.037
   failing u_ls_solver u_ls_solver 1 -0.033
   failing u_result_writer u_result_writer 4 -0.028

The CORDIC path is the one that flat timing found thinnest at 6.666 ns
(+0.277 ns in ``runs/flat_timing.rst``). It still runs 5.39 ns from clock to
``D``, and its capture clock arrives 0.17 ns earlier than its launch clock
after pessimism removal. The SRAM read paths are set by the macros' own 5.43
to 5.48 ns from clock to ``A_DOUT`` at the slow corner. The partition's has
0.13 ns of the load enable in front of ``dout_hold`` on top of that.

The crossings have room under their bounds. The longest crossing path takes
3.12 ns to its setup check, the released ADC reset read as a ready level,
through seven buffers of the reset net. The ``arm`` bit reaches its
synchronizer in 0.52 ns, and the ring's held fields in 0.80 and 1.11 ns.

Global routing (``make grade-part-grt grade-top-grt``) reads the partition
at -0.245 ns (-5.935 ns over 75 endpoints) and the top at -0.256 ns (-1.217
ns over 20), where release 1.0 read +0.217 ns at both levels. The Hilbert
filter's products (-0.245 ns) and the fit accumulator's multiplier (-0.239
ns, 37 endpoints) join the CORDIC (-0.166 ns) in the partition. At the top
the repair after global routing met the calibrator's multiplier, and the
reference square (-0.256 ns), the solver's multiplier (-0.081 ns) and one
SRAM read (-0.009 ns) remain. Global routing left 56 gcell edges of the
partition and 54 of the top 60 and 61 tracks over their adjusted capacity,
all with free tracks, against 46 and 73 edges for release 1.0.

Release 1.0's sign-off read the partition 0.20 ns and the top 0.16 ns better
than its clock tree stage. Even with that gain, flat timing, which read the
CORDIC path at +0.277 ns, loses the 0.666 ns of period, so we take every miss
above as a fault to mend in RTL or in the flow.

RTL changes for the grade
-------------------------

None of these is made or simulated yet. Each cost is estimated from the
trial's 69 um2 per scan flop.

.. list-table::
   :header-rows: 1

   * - block and path
     - slack at the tree, at global route (ns)
     - change
     - cost and what must be checked
   * - ``cordic_vector``, two iterations a stage, the sign of ``y`` steering
       the second add
     - -0.119 (18 endpoints), -0.166 (28)
     - one iteration a register stage, 15 stages instead of 8
     - About 480 flops and 33,000 um2, 2.6 points of the partition's
       utilization, and 7 more cycles of latency. The 64-cycle quiet time
       must still cover the filter, CORDIC and unwrap pipeline.
   * - ``hilbert_fir``, ``g_product``, a 16 by 13 bit product in one cycle,
       also from ``u_part_control.coefficient``
     - -0.098 (5), -0.245 (10)
     - the product over two cycles, the low and high parts of ``pair_diff``
       multiplied apart and added in the tree's first level
     - About 170 flops and one more cycle of filter latency
   * - ``fit_accumulator``, ``mult_35x35``, 19 by 19 bit partial products
       in its first stage
     - -0.021 (7), -0.239 (37)
     - a third pipeline stage in ``mult_35x35``
     - One more cycle before the fit sums, which the accumulator's channel
       sequence must follow
   * - ``ref_broadcast``, ``u_square``, 12-bit digits of a sequential
       multiplier (35 by 13 bits a cycle)
     - -0.184 (18), -0.256 (14)
     - A pipelined multiplier for the square, for example ``mult_35x35``
       with the third stage above. Smaller digits do not fit the four-cycle
       point slot.
     - The area of one more ``mult_35x35`` in the top
   * - ``ls_solver``, ``u_multiplier``, 6-bit digits (48 by 7 bits a cycle)
     - -0.033 (1), -0.081 (2)
     - a register between the digit's product and its add
     - One more cycle a product, which the solve's time budget must allow
   * - ``sweep_buffer``, the load enable of ``dout_hold`` in front of its
       ``D`` pin
     - +0.029, +0.015
     - ``A_DOUT`` taken straight into ``dout_hold``, as the plan intends
       (``runs/fsi_part_place.rst``)
     - 0.13 ns gained. ``dout_hold`` then loads every cycle, so its readers
       must take the word in the cycle after the read.

The calibrator's multiplier (4-bit digits, -0.214 ns at the tree) met at
global route, and 0.24 ns of its miss at the tree was skew between the
launch and capture registers, so we propose no RTL change for it. The top's
SRAM reads (``u_ref_capture.read_word``, ``u_result_writer.rd_data``)
already take ``A_DOUT`` straight. They need the macros' clock advanced by
useful skew as the plan's section SRAM read path foresees, by about 0.2 ns,
which is a flow change.

Port budget
-----------

``make grade-budget`` splits the cycle at each core port from the slack that
both levels measure after the tree (``flow/grade/port_budget.py``). Inside is
what the partition uses of the cycle after uncertainty, from the mean
register clock as its port delays count. Outside is what the top uses, the
port delay plus the partition's slack less the top's slack at the same pin,
worst over the four copies. The 16 unread bits of ``cfg_wdata`` have no path
at either level. The script stops on a report without its end line, on a
port that one level times and the other does not, and on a pin timed on
fewer than four copies, which we saw with one copy's ``dec_mag[3]`` taken
out of the top's report.

.. list-table::
   :header-rows: 1

   * - run
     - direction
     - worst inside (ns)
     - worst outside (ns)
     - left of the cycle (ns)
   * - grade-1, 6.0 ns (5.8 ns after uncertainty)
     - inputs
     - 1.204 (``ref_start``)
     - 3.558 (``cfg_addr[0]``)
     - 1.038
   * - grade-1, 6.0 ns
     - outputs
     - 1.941 (``dec_diff[5]``)
     - 3.522 (``dec_channel[1]``)
     - 0.337
   * - release 1.0, 6.666 ns (6.466 ns)
     - inputs
     - 1.340 (``ref_start``)
     - 3.045 (``cfg_wdata[3]``)
     - 2.081
   * - release 1.0, 6.666 ns
     - outputs
     - 2.202 (``dec_diff[9]``)
     - 3.218 (``dec_valid``)
     - 1.046

Today's split gives the top 4.0 ns and the partition 2.47 ns, of which the
outputs use about 3.2 and 2.2 ns. At 6.0 ns the trial's 3.6 ns outside left
the top 0.04 ns on ``cfg_addr[0]`` and the partition about 1 ns on its
inputs. The top's side grew by 0.3 to 0.5 ns against release 1.0. Its
registers sit 0.20 ns later on the tree than release 1.0's while the
partitions' clock pins moved 0.05 ns, and the partition's pins were placed
anew from its own placement.

We propose to split by direction, from these arrivals:

- 4.0 ns outside and 1.8 ns inside for the inputs, which leaves 0.44 ns on
  the top's side and 0.60 ns on the partition's.
- 3.7 ns outside and 2.1 ns inside for the outputs, which leaves 0.18 and
  0.16 ns.

The outputs have 0.34 ns of the cycle to spare in all, so they are the side
to watch once the levels are routed. ``scripts/period_sdc.py`` takes one
share for both directions today, and the proposal has not been run.

Cells, area and clock tree
--------------------------

Synthesis of the same 1.2 RTL gives the partition 32,785 cells and
687,748 um2 at 6.0 ns, against 32,131 cells and 680,205 um2 at 6.666 ns
(``build/eco12/fsi_part``), 2.0% more cells. The top goes from 29,733 to
30,382 cells. After the tree, by kind:

.. list-table::
   :header-rows: 1

   * - level
     - kind
     - 6.0 ns, grade-1
     - 6.666 ns, release 1.0
   * - partition
     - standard cells (um2)
     - 37,606 (623,976)
     - 36,590 (615,240)
   * - partition
     - other logic cells
     - 23,128
     - 21,996
   * - partition
     - tree buffers and inverters
     - 975
     - 1,084
   * - partition
     - flops
     - 4,610
     - 4,605
   * - partition
     - utilization with the four SRAMs
     - 65.1%
     - 64.4%
   * - top
     - standard cells (um2)
     - 36,909 (598,739)
     - 36,108 (591,873)
   * - top
     - hold delay cells
     - 248
     - 141
   * - top
     - tree buffers and inverters
     - 907
     - 896
   * - top
     - core utilization with SRAMs and partitions
     - 84.0%
     - 83.9%

Global routing's repair brought the partition to 38,239 cells and 65.5%.
The clock figures are the latest arrival of the rising edge at each register
that ``core_clk`` alone reaches, late derate included, at the slow corner
after the tree.

.. list-table::
   :header-rows: 1

   * - level
     - sinks
     - 6.0 ns, grade-1: earliest, mean, latest, spread (ns)
     - 6.666 ns, release 1.0
   * - partition
     - 3,901 ``core_clk`` registers
     - 2.118, 2.187, 2.274, 0.156
     - 2.151, 2.193, 2.221, 0.070
   * - partition
     - 4 SRAMs
     - 1.816, 1.853, 1.890
     - 1.871, 1.881, 1.891
   * - partition
     - 696 ``adc_clk`` registers
     - 1.214, 1.242, 1.261, 0.047
     - 1.060, 1.106, 1.121, 0.062
   * - top
     - 4,327 ``core_clk`` registers
     - 3.846, 3.949, 4.010, 0.164
     - 3.659, 3.749, 3.823, 0.163
   * - top
     - 4 partition clock pins
     - 1.741, 1.750, 1.772
     - 1.679, 1.698, 1.731
   * - top
     - 3 SRAMs
     - 3.723, 3.760, 3.782
     - 3.470, 3.581, 3.694
   * - top
     - 108 ``ring_clk`` registers
     - 1.724, 1.734, 1.762, 0.037
     - 1.737, 1.747, 1.759, 0.023

The partition's tree spreads twice as wide as release 1.0's, within the 0.5
ns limit. Its registers would sit at about 3.94 ns from the pad (1.75 ns to
the pin and 2.19 ns inside) beside the top's 3.85 to 4.01 ns, inside the
6.0 ns insertion limit. Flat timing needs routed levels and was not run.

Hold after the tree is +0.007 ns in the partition and +0.057 ns in the top at
the fast corner. The partition's shift mode reads -0.078 ns at the slow
corner (release 1.0: -0.024 ns), which the release flow repairs after
detailed routing.

Sign-off's early checks
-----------------------

``make grade-early`` runs ``signoff run --early`` on each placed level from
scratch copies in ``build/grade/config``, written by
``scripts/period_config.py``. The copies take the 1.2 configurations and the
locked limits with the period at 6.0 ns (``--limits``), the trial's
constraints and synthesis netlists (``--path``), the partition's port budget
at 3.6 ns (``--port-max``) and, at the top, the trial partition's views.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - lock
     - sdc
     - constrained
     - exceptions
   * - partition (``build/grade/early_fsi_part``)
     - SIGNOFF PARTIAL
     - 1 of 1
     - 21 of 21
     - 19 of 19
     - 3 of 3
   * - top (``build/grade/early_fsi_top``)
     - SIGNOFF PARTIAL
     - 1 of 1
     - 25 of 25
     - 19 of 19
     - 3 of 3

No item fails. The lock check notes that the copies include no locked limits
file, so their limits are their own, and placement has nothing to judge on
this kit. The early run judges neither slack nor clocks. A copy made
without ``--port-max``, which kept the released 4.0 ns port budget against
the trial's 3.6 ns constraints, failed ``sdc`` on ``input_delay/func`` (86 ports) and ``output_delay/func``
(222 ports), in ``build/grade/early_fsi_part_unmoved``.

Power and IR drop
-----------------

We measured the chip's power at the grade's 6.0 ns core clock on release
1.2's layouts. These were placed and routed for 6.666 ns and are used
unchanged, so the figures show what the 1.2 netlists and grid do at the
faster clock, not what a layout closed at 6.0 ns would give. The ADC clocks
(20 ns) and the ring clock (50 ns) keep their periods. Every run is at the
typical corner, as in sign-off.

``make eco12-power-grade`` (``scripts/grade_power.mk``) writes copies of
the two 1.2 configurations with ``scripts/period_config.py --sdc``. The
copies set ``core_clk`` to 6.0 ns in the design files and in the functional
SDC, because the power check holds the workload's period to the main mode's.
The shift mode keeps its 40 ns. Both benches then run their workload test at
``+period_ns=6.0``. The target runs sign-off's power check on the partition
and then the power and ir checks on the top. It exits 1 on release 1.2's
grid, because the top's ir check fails at 6.0 ns.

The top takes a partition's power from the partition's report only when that
run passed whole, and a run of the power check alone ends PARTIAL. Our first
top run, with the report pointed at the 6.0 ns partition run, failed levels
and counted each partition at 0 mW (34.43 mW in total). The top copy
therefore also sets ``[power] macro_mw.fsi_part`` to the partition run's
``power_mw`` (``--block-run``). To check this route we ran the top at
6.666 ns with release 1.2's partition figure. It gave 229.78 mW, VDD 1.9669%
and VSS 1.8076%, exactly the 1.2 sign-off's figures. The levels check cannot
pass at 6.0 ns, because the partition has no whole run at that period.

.. list-table:: Runs
   :header-rows: 1

   * - name
     - folder
     - what ran
   * - 1.2 sign-off
     - ``build/signoff/fsi_part_eco12``, ``build/signoff/fsi_top_eco12``
     - release 1.2's whole runs at 6.666 ns
   * - partition 6.0
     - ``build/grade/power/fsi_part_eco12``
     - power at 6.0 ns
   * - partition 6.0 ir
     - ``build/grade/power/fsi_part_eco12_ir``
     - power and ir at 6.0 ns (the same 53.2015 mW)
   * - top 6.0
     - ``build/grade/power/fsi_top_eco12``
     - power and ir at 6.0 ns, partitions at the partition 6.0 figure
   * - top 6.666 check
     - ``build/grade/power/fsi_top_eco12_6666``
     - power and ir at 6.666 ns, partitions at the 1.2 sign-off figure
   * - top 6.0 report only
     - ``build/grade/power/fsi_top_eco12_report_only``
     - power, ir and levels at 6.0 ns without ``macro_mw`` (partitions not counted)
   * - grid variants
     - ``build/grade/power/grid/NAME``
     - OpenROAD's ``analyze_power_grid`` on the top 6.0 run's IR script, with one edit

Power
~~~~~

The 6.666 ns column is the 1.2 sign-off and the 6.0 ns column is partition
6.0 and top 6.0. The top's clock, internal and switching figures cover its
own cells, since the partitions count as macros.

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - 6.666 ns
     - 6.0 ns
     - ratio
   * - chip total
     - 229.78
     - 247.24
     - 1.076
   * - macros (four partitions and the top's SRAMs)
     - 198.71
     - 212.81
     - 1.071
   * - each partition copy
     - 49.68
     - 53.20
     - 1.071
   * - top's own cells and pads
     - 31.08
     - 34.43
     - 1.108
   * - top clock
     - 8.63
     - 9.57
     - 1.110
   * - top internal
     - 24.62
     - 27.31
     - 1.109
   * - top switching
     - 6.45
     - 7.12
     - 1.103
   * - top pads
     - 0.41
     - 0.41
     - 1.006
   * - partition clock
     - 12.35
     - 13.65
     - 1.106
   * - partition internal
     - 38.34
     - 41.24
     - 1.076
   * - partition switching
     - 11.33
     - 11.95
     - 1.055
   * - partition sequential
     - 30.53
     - 32.74
     - 1.072
   * - partition combinational
     - 6.80
     - 6.80
     - 1.001

The chip's power rises by 7.6%, against 11.1% for the clock frequency
(6.666 / 6.0 = 1.111). The workload runs last about as long at both periods
(676.8 and 676.4 us on the partition bench, 398.2 and 396.7 us on the chip
bench), because the ADCs pace them. The clock trees follow the frequency
(1.106 in the partition, 1.110 in the top), while the partition's
combinational power stays at 6.80 mW, since its datapath moves at the ADC
sample rate. If part of the partition's power scales exactly with the clock
and the rest stays, that part is 3.53 / 0.111 = 32 mW of 49.7 mW (64%, an
estimate). The top's own cells rise by 1.108, nearly the full ratio, because
they are mostly registers on ungated branches and clock tree (sequential
21.8 of 31.1 mW at 6.666 ns).

As in release 1.2, each partition counts with the partition bench's
workload, which streams every ADC at full rate through a whole sweep with a
replay running. The chip bench's workload does not sustain that, so the
chip's power and the drop below are bounds rather than typical figures.

IR drop
~~~~~~~

.. list-table::
   :header-rows: 1

   * - net
     - 6.666 ns (1.2 sign-off)
     - 6.0 ns
     - limit
   * - top VDD
     - 1.967% (23.6 mV) at ``u_part1``
     - 2.114% (25.4 mV) at ``u_part1`` (top 6.0)
     - 2.0%
   * - top VSS
     - 1.808% (21.7 mV) at ``u_part3``
     - 1.944% (23.3 mV) at ``u_part3`` (top 6.0)
     - 2.0%
   * - partition VDD
     - 0.121% (1.46 mV)
     - 0.130% (1.55 mV) (partition 6.0 ir)
     - 1.0%
   * - partition VSS
     - 0.056% (0.67 mV)
     - 0.062% (0.75 mV) (partition 6.0 ir)
     - 1.0%

The top's VDD drop fails the 2.0% limit at 6.0 ns. Both nets' drops rise by
1.075, in step with the power. The voltage files of top 6.0 show where the
drop sits:

- The upper partitions lose 24.6 mV (``u_part0``) and 25.4 mV (``u_part1``)
  on VDD, the lower ones 12.7 and 12.9 mV. VSS is the mirror image, with
  22.9 and 23.3 mV at the lower partitions and 8.5 and 8.6 mV at the upper
  ones.
- The pad cells along the top edge above ``u_part1`` read down to 1.1825 V
  and the north-east corner cell 1.1815 V. About 18.5 of the 25.4 mV are therefore
  lost between the VDD pads and the ring's far corner, and about 7 mV in the
  straps and the partition's own grid.
- A partition draws its current through the top's TopMetal2 straps that
  cross it, and these are fed from the ring's TopMetal1 sides on the left
  and right. The top's TopMetal1 straps stop at the partitions' edges, so a
  pad on the top or bottom edge reaches a partition only through the ring.
- On the side edges the VDD pads sit at y = 1.12 mm and the VSS pads at
  y = 2.26 mm. The upper partitions' VDD current and the lower partitions'
  VSS current therefore run 1.1 to 1.4 mm along a 10 um ring side.

Grid changes
~~~~~~~~~~~~

We solved the top 6.0 run's IR script again with one edit applied to the
database in memory before the solve. The instance powers are those of top
6.0, and the unedited solve gives exactly its figures. New pads are modelled
as feeds straight onto their ring side.

.. list-table::
   :header-rows: 1

   * - change
     - variant
     - VDD
     - VSS
   * - none
     - ``base``
     - 2.114% (25.36 mV)
     - 1.944% (23.32 mV)
   * - TopMetal2 straps 4.0 to 6.0 um (``tm2_width``)
     - ``tm2w6``
     - 2.004% (24.05 mV)
     - 1.880% (22.56 mV)
   * - ring 10 to 15 um on both layers
     - ``ring15``
     - 2.004% (24.05 mV)
     - 1.840% (22.08 mV)
   * - both of these
     - ``combo``
     - 1.897% (22.76 mV)
     - 1.781% (21.38 mV)
   * - one pad pair at x = 1.68 mm, VDD on the top edge and VSS on the bottom
     - ``pads1``
     - 1.921% (23.05 mV)
     - 1.737% (20.84 mV)
   * - one pad pair on the right edge, at free sites
     - ``sites1``
     - 1.356% (16.27 mV)
     - 1.126% (13.51 mV)
   * - one pad pair on each side edge, at free sites
     - ``sites2``
     - 0.999% (11.99 mV)
     - 0.703% (8.43 mV)

We propose one more VDD pad and one more VSS pad on each side edge
(``sites2``). The VDD pad goes into the 140 um filler gap below the VSS pad
(y = 2.14 to 2.22 mm). The VSS pad takes y = 1.12 to 1.20 mm once the VDD
pad moves 40 um down into its fillers. The side edges have no other free
80 um site near the partitions, and the top edge has no free site at
x = 1.68 mm either (``pads1`` only shows that such a pad helps little). The
solve gives about 1.0% on VDD and 0.7% on VSS at 6.0 ns, and all four
partitions then see about the same drop. One pair on the right edge alone
gives 1.36%.

Without new pads the best grid change is the ring at 15 um together with
6.0 um straps, at 1.90%, which leaves 1.2 mV of margin. Either change alone
stays above the limit. A 15 um ring fits, as 4.5 + 15 + 3 + 15 = 37.5 um of
the 40 um between the core and the pad cells.

The figures after a change are estimates, although each comes from a real
solve:

- A new pad is a feed on the ring. The pad cell and its connection are left
  out, which cost up to 0.16 mV at the existing VDD pads in top 6.0. The
  40 um move of the VDD pads is not modelled.
- Widened shapes keep the vias of the original ones. No edited layout was
  routed, checked for DRC or timed. The top's TopMetal2 signal wires
  (7,199 um in release 1.2) must be checked against 6.0 um straps, which
  leave 12.9 um between a VDD and a VSS strap.
- New pads change the pad ring and the bonding diagram.
- The drop is static, at the workload's average power, and the pads' own
  current is left out, as in sign-off.
- A layout closed at 6.0 ns will move cells and change power, so its drop
  must be judged again.

Not run at 6.0 ns are the idle run's power, timing and glitch power (the
activity comes from a run without cell delays).

Open
----

- Both levels miss setup at the tree and at global route. The RTL changes
  above are proposals, and none has been made, simulated or placed.
- Nothing was routed in detail, extracted or timed flat at 6.0 ns. The
  crossing and port figures are from placement estimates.
- The top was timed against partition views that the router wrote from the
  clock tree stage, and release 1.0's top against views that OpenROAD wrote
  from the routed partition.
- The proposed port budget and the SRAMs' useful skew have not been run.
- Release 1.2's benches at 6.0 ns (``make eco12-bench-grade``) were not run
  for this trial. They pass since their changes (``runs/bench12.rst``).
