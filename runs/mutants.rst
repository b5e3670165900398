Mutation check
==============

The sign-off mutation check (``signoff run signoff/fsi_top.toml --only
mutants``) first failed before drawing a mutant: with no mutant on, the
workload run did not pass on the RTL as Yosys writes it back. Yosys turns a
write through a variable part select (``line_freq[32 * freq_index +: 32] <=
...``) into a select at a negative offset, which the simulator took as
offset 0, so ``LINE_FREQ1`` to ``LINE_FREQ7`` were stored as 0 and the
calibration used the wrong span. ``sweep_ctrl`` had the same form for the
points of half 1. Both now write through loops over constant selects, which
Yosys proves equal to the old logic.

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - survived
     - equivalent or set aside
     - bar
   * - all modules
     - 27 of 30
     - 3
     - 3
     - 26
   * - control logic
     - 17 of 20
     - 3
     - 0
     - 14

These are the figures of ``signoff run signoff/fsi_top.toml --only
bench,mutants`` with the nine runs of the chip testbench. The release run
release-4 (``release.rst``) caught 28 of 30 and 17 of 20 on the same design,
in its whole run and with ``--release``, with one mutant set aside by rule
in that draw, and 28 of 30 and 18 of 20 on the ECO's top. The first run
also missed the solver's overflow flags and an always-ready
``channel_serializer``. The last pair of the lines run, with lengths over
2^31 and two FIFO overruns, now catches both.

Survivors, and what would catch them:

- Partition 1's test clock inverted in its scan clock mux: visible only in
  test mode, and left to the scan shift simulation.
- The quiet gap between sweeps 60 cycles instead of 64: visible only for a
  trigger within 64 cycles of disarming with the ADC running.
- Partition 0's core reset synchronizer's first stage not reset: releases
  one gated edge early, which no pin shows.
- Partition 1's ``fit_done`` inverted, the fit accumulator's last-product
  clear on ``ref_start``, and the line finder's last-point flag: the first
  is hidden because all partitions finish together, and the last two are
  redundant logic that no input sequence reaches. We list this redundancy
  as a weakness of the RTL.

Partition
=========

The partition's check (``signoff run signoff/fsi_part.toml --only
mutants``) draws its mutants in ``fsi_part`` and runs the chip testbench
with every copy of the partition mutated. Its bench first ran the workload
alone. It now runs the chip's eight runs and the margins run.

.. list-table::
   :header-rows: 1

   * - draw
     - workload run only
     - nine runs
     - equivalent or set aside
     - bar
   * - all modules
     - 21 of 30
     - 24 of 30
     - 3
     - 26
   * - control logic
     - 13 of 20
     - 16 of 20
     - 4
     - 14

Both columns come from that check on the same RTL and draw, before and
after the change to the partition's bench. The runs that now catch the
former survivors are:

- The ADC stop logic (the stop never detected, its count held at 0, and
  every abort reported as an ADC stop): restart, lines and trigger, which
  stop ADCs or send nothing, and the ``PART_STATUS`` reads of margins.
- The FIFO read pointer advancing while a word waits: the fast ADCs of
  the lines run.
- A bit of the upper fit sums that stops updating: fringe and margins.
- Bit 2 of ``dec_mag`` stuck at 0: margins, whose up-sweep puts one gas
  point 3 counts above ``LINE_THRESHOLD`` with bit 2 of its ``M_k`` set.
  The chip then finds a third dip, fails the calibration and returns the
  record with mask 0xFFFF.

The all-modules draw then stayed under its bar, with six survivors that
cannot show at the pins in functional mode.

Test-mode run
-------------

After ``stage_valid`` of the CORDIC became a packed vector, the check
(``signoff run signoff/fsi_part.toml --only bench,mutants``) drew the same
mutants as before and still caught 24 and 16 of them. We then added a tenth
run, testmode, for the survivors that test mode can show. The ring runs on
``core_clk`` in test mode, so the run writes and reads registers in
functional mode around two test-mode phases:

- Coefficient 1 of every partition is written and each ADC sends 37 frames.
  With ``test_mode`` at 1 and ``scan_en`` at 0, ``rst_n`` is held low for
  400 ns. Back in functional mode ``CONTROL`` and coefficient 1 of every
  partition read their reset values.
- In test mode again, the ADCs run at the core period with their edges on
  core edges, because the partitions then take the lanes on ``core_clk``.
  Each ADC sends 5 frames, a one-point sweep is triggered, and each ADC sends
  4 frames, pauses for one clock period and sends 4 more. Every partition
  then stops on the ADC timeout.
- In functional mode, ``PART_STATUS`` of every partition reads 0x25 (ADC
  stop, with no gap and no overflow), ``START_FRAME`` reads 5 and
  ``SAMPLE_COUNT`` reads 32.

The run takes 8,121 core cycles, 0.08 s in Verilator, and passes on both
designs' benches. It catches two former survivors:

- Mutant 11, the ADC domain's reset synchronizer with the ``rst_n`` input of
  its test-mode bypass stuck at 1 (the report names the net after its other
  load, ``u_core_reset.rst_n_in``). The frame counter keeps the 37 frames
  from before the reset.
- Mutant 94, bit 0 of the FIFO write pointer inverted. The inverted bit also
  feeds the pointer's hold path, so the pointer toggles in every ADC cycle
  without a write, and it stays in step only while an odd number of cycles
  lies between two writes. In functional mode frames are two ADC cycles
  apart and a clock stops only between frames, so the only effect is one
  empty slot read after a reset, which has no first flag and is dropped. A
  FIFO filled to its depth does not show it either, because the count of
  held words is exact again once that slot has been read. In test mode the
  one-cycle pause puts two cycles between two writes, a word is written
  over or skipped, and the next word read has a tag gap.

With each fault written into a copy of the RTL, the run stops at these lines
(the core domain's bypass, not in this draw, is the third):

.. code-block:: text

   BENCH FAIL START_FRAME of partition 0 after the reset in test mode (0x1011) read 0x0000002a, expected 0x00000005
   BENCH FAIL PART_STATUS of partition 0 after the capture in test mode (0x1012) read 0x00000031, expected 0x00000025
   BENCH FAIL COEF1 of partition 0 after a reset in test mode (0x1001) read 0x00000100, expected 0x00001b2a

.. list-table::
   :header-rows: 1

   * - draw
     - nine runs
     - ten runs
     - equivalent or set aside
     - bar
   * - all modules
     - 24 of 30
     - 25 of 30
     - 3
     - 26
   * - control logic
     - 16 of 20
     - 17 of 20
     - 4
     - 14

The control draw passes. The all-modules draw is still one short of its bar,
and no run that keeps to the pins can close it:

- Bit 28 of the ADC frame counter (mutant 6) changes after 2^28 frames,
  10.7 s at one frame per 40 ns and still 3.6 s at the test-mode rate of one
  frame every two core cycles. Loading the counter from the testbench needs
  a path into the partition. The design check fails a bench that reaches
  inside the design, and the mutated partition is written back flat with
  its registers renamed, so such a run would not even build in this check.
- ``in_start`` of the filter, ``step_valid`` of the unwrap, the filter's
  delayed centre sample and stage 1 of bit 2 of a write-pointer synchronizer
  (mutants 2, 25, 27 and 8) are never reset, and neither is the output of
  the ADC-ready synchronizer in the control draw (mutant 93). Each loads on
  every edge from a flop or pointer that is held in reset, so a stale value
  survives only a reset with no edge before its release. In functional mode
  the partition leaves reset on the second edge of its own branch. With
  ``FORCE_GATE`` and ``SOFT_RESET`` set together the branch is stopped for
  the whole reset, but the first edge after the gate opens loads these flops
  before the second releases the domain. In test mode the pad releases the
  domain directly, and the specification asks for ``core_clk`` to run
  through the 400 ns of ``rst_n``. We tried it in a trial run kept out of
  the bench: with all five flops stripped of their reset in one copy of the
  RTL, a soft reset of every partition under ``FORCE_GATE`` with every ADC
  clock stopped, one with the clocks running, the tone pairs after them and
  the testmode run all passed.
- Even a stale value would not reach a pin. The filter's fill counts and the
  unwrap's first flags restart with each sweep, and the centre sample moves
  only with a valid bit that is reset. A stale pointer bit makes the read
  side drain empty slots while it is idle, and a partition arms only with
  its FIFO empty. The ADC-ready output is loaded again on the first edge,
  before the domain leaves reset.

The two other control survivors do not reach a pin:

- ``dec_mag`` loaded in every cycle rather than with ``pt_valid``: the top
  takes ``dec_mag`` only in a ``dec_valid`` cycle, which carries the same
  value.
- ``points`` loaded in every cycle rather than with ``swp_start``: the top
  holds ``swp_points`` from an accepted trigger to the next, and the
  partition reads ``points`` only when it arms after its ``swp_start``.

Partition testbench
-------------------

Mutant 8 leaves stage 1 of the synchronizer that carries bit 2 of the FIFO
write pointer into the core domain without a reset. A stale bit survives
only a reset in which the read clock has no edge. That happens only in test
mode, where ``rst_n`` bypasses every reset synchronizer and the ADC domain
runs on ``core_clk``, with ``core_clk`` stopped for the whole reset. The
chip cannot follow such a reset with a sweep, because the reset clears
``ENABLE`` and the ring cannot write it in test mode. At the partition's
own ports ``swp_start`` is an input, so we added a testbench of ``fsi_part``
alone. It runs in the partition's sign-off as an extra bench.

.. list-table::
   :header-rows: 1

   * - run
     - mode
     - core cycles
     - checks
   * - sweep
     - functional, ADC clock 20 ns
     - 5,653
     - reset values, coefficient writes, a request held through reset, a
       three-point sweep against a reference model of the datapath, an abort
       after the first point, a clean sweep after it, and the fit sums of
       both halves
   * - testreset
     - test mode around functional reads
     - 1,273
     - a reset with ``core_clk`` stopped against one with it running

The sweep run computes ``D_k``, ``M_k``, ``Sy`` and ``Sxy`` from the rules of
the interface specification (Partition datapath) for four tones, one of them
falling in phase, and compares every decimated point and every fit sum
exactly. ``START_FRAME`` must name the first frame sent after ``swp_start``,
and ``SAMPLE_COUNT`` must grow by 4 per frame of the sweep.

The testreset run does the following twice, once with the clock stopped and
once with it running:

- After a functional reset, a one-point sweep whose ADC sends eight frames
  and stops writes exactly eight FIFO words. The Gray write pointer is then
  1100, so stage 1 of bit 2 holds 1. ``PART_STATUS`` must read 0x25 and
  ``SAMPLE_COUNT`` 32.
- In test mode the ADC lanes are timed on the core clock's edge grid, with
  two idle periods after each frame, because the core takes one word in four
  cycles. ``core_clk`` is stopped on that grid, ``rst_n`` is held low for
  420 ns and released between two grid edges, and the clock restarts before
  the next one. From the first edge the ADC sends 40 frames, and
  ``swp_start`` for one point is sampled on the third edge. The capture
  ends on the ADC stop.
- Back in functional mode, ``PART_STATUS``, ``START_FRAME`` and
  ``SAMPLE_COUNT`` are read.

Both cases must read the same registers, and ``stat_ready``,
``stat_clk_req``, ``stat_capture_done``, ``stat_flag``, ``stat_fit_done``,
``dec_valid`` and ``cfg_ack`` must match on each of the first 240 edges
after the release. The running case must read ``PART_STATUS`` 0x25, and its
``START_FRAME`` plus a quarter of ``SAMPLE_COUNT`` must give the 40 frames
sent. On the RTL both cases read 0x25, 1 and 156.

With the stale bit, the first edge makes the FIFO look non-empty. The read
side then drains 16 empty slots, which are dropped, and the partition arms
only once the FIFO is empty again, four frames late. The earlier note that
a stale pointer bit cannot reach a pin holds only for the chip's pins. The
same run also shows the ADC-ready synchronizer's output without a reset
(mutant 93), which raises ``stat_ready`` on the first edge.

We built the bench on the RTL and on three copies, each with one fault
written in, with the flags of the sign-off bench and
``+verilator+rand+reset+1``:

.. list-table::
   :header-rows: 1

   * - RTL
     - sweep
     - testreset
   * - as written
     - pass
     - pass
   * - stage 1 of bit 2 of the write pointer synchronizer not reset
     - pass
     - fail
   * - output of the ADC-ready synchronizer not reset
     - pass
     - fail
   * - CORDIC angle ``a_3`` 5189 instead of 5188
     - fail
     - pass

.. code-block:: text

   BENCH FAIL START_FRAME after the reset with the clock stopped read 5, with it running 1
   BENCH FAIL stat_ready, clk_req, capture_done, flag, fit_done, dec_valid and cfg_ack 1000000 on edge 1 after the reset with the clock stopped, 0000000 with it running
   BENCH FAIL three points: channel 0 point 0 gave D 0x0025045a M 65143, expected 0x00250461 and 65143

The check (``signoff run signoff/fsi_part.toml --only
design,bench,coverage,mutants``) drew the same mutants and caught mutants 8
and 93 in testreset. The chip bench still catches its 25 and 17. Coverage
stays at 99.2% of lines and 98.7% of branches.

.. list-table::
   :header-rows: 1

   * - draw
     - chip bench
     - with the partition testbench
     - equivalent or set aside
     - bar
   * - all modules
     - 25 of 30
     - 26 of 30
     - 3
     - 26
   * - control logic
     - 17 of 20
     - 18 of 20
     - 4
     - 14

Both draws now pass. Sign-off counts an extra bench only outside a release,
so a release still judges the chip bench alone at 25 of 30. The survivors
are mutants 2, 6, 25 and 27 in the all-modules draw and 90 and 98 in the
control draw, for the reasons given above. The testreset run stops the
clock in an idle partition, where the filter's and the unwrap's flops
without a reset already hold their reset values, so it cannot show mutants
2, 25 and 27. A stopped-clock reset in mid-capture was not tried.

Partition testbench as the partition's bench
--------------------------------------------

The partition's design bench is now ``tb/part/fsi_part_tb.sv``, which drives
``fsi_part`` at its own ports, so a release judges the partition by it
alone. The chip testbench stays the top's bench. The partition's
configuration no longer lists an extra bench, the top's 64x64 SRAM or the pad
cells' Liberty files, which only the chip bench needed. Every data check is
exact against the bench's reference model of the datapath.

.. list-table::
   :header-rows: 1

   * - run
     - core cycles
     - content
   * - workload
     - 101,535
     - a three-point sweep, then a full 128-point sweep at the ADC's own rate
       (one word in six core cycles, 667 samples per 1,000 cycles) with the
       replay of the first running meanwhile, and the replay of the full one
   * - idle
     - 1,542
     - the ADC streaming with no sweep, the core clock stopped for 3,000
       cycles between the power marks as the clock hub's gate does, then a
       sweep whose ``START_FRAME`` counts the idle frames
   * - sweep
     - 5,656
     - as before, with ``swp_half`` and ``swp_points`` changed right after
       each ``swp_start``
   * - testreset
     - 1,273
     - unchanged
   * - testmode
     - 2,096
     - a reset in test mode, eight words with a one-period pause on the core
       clock, and a reset with the core clock stopped in mid-capture
   * - registers
     - 7,584
     - all 256 addresses read after reset and after a write to each, every
       coefficient bit, a request held for 30 cycles, and sweeps with
       full-scale samples and extreme coefficients
   * - adcstop
     - 5,850
     - a 20-cycle pause, a stop after the first point, a sweep with no frame
       (no end before 64 cycles), and wrong frame patterns inside a sweep
   * - overflow
     - 7,290
     - an 8 ns ADC clock mid-sweep (``PART_STATUS`` 0x39), the core clock
       held for 30 cycles (no loss) and for 200 (overflow)
   * - abort
     - 5,671
     - ``swp_abort`` held in idle, an abort before the first frame, and one in
       the last point while the other half is replayed
   * - fit
     - 6,123
     - a replay during a capture, windows of one, none and all points,
       full-scale ``ref_x``, and ``fit_sel`` changed in every cycle with the
       sums exactly three cycles later
   * - resets
     - 5,910
     - 400 ns resets of both domains in a sweep, of the core domain with the
       ADC clock stopped and of the ADC domain with the core clock stopped,
       each with a read held through it and acknowledged on the fourth edge
       after ``rst_n`` rises, and a sweep started as soon as ``stat_ready``
       rises

Besides the checks of each run, a monitor fails any change of the ``dec_``
outputs in a cycle without ``dec_valid``. Together with the changed
``swp_points`` this catches the two control survivors of the earlier check
(90 and 98). The runs take 0.5 s in all on the RTL.

Run part-function (``signoff run signoff/fsi_part.toml --only
lock,design,bench,coverage,mutants``) drew the same mutants as before and
gave the figures below. A run with the release bars (``signoff run
signoff/fsi_part.toml --release``, part-release-bars) on release 1.0's
layouts gave SIGNOFF PASS with 30 checks passed, gatesim included on both
netlists. It ran on a working copy of the bench that also had an unused
variable and an unused case of its watch function taken out, which the
committed bench keeps.

.. list-table::
   :header-rows: 1

   * - figure
     - partition bench alone
     - bar at a release
   * - lines
     - 99.7% (755 of 757)
     - 90%
   * - branches
     - 99.6% (238 of 239)
     - 90%
   * - mutants, all modules
     - 26 of 30 (3 equivalent)
     - 26
   * - mutants, control logic
     - 20 of 20 (2 equivalent, 2 set aside)
     - 14

Survivors:

- Mutant 6, bit 28 of the frame counter, needs 2^28 frames, as given above.
- Mutants 2, 25 and 27 (``in_start``, ``step_valid`` and ``tree_centre``
  without a reset) keep a stale value only through a reset with no clock
  edge. The testmode run now stops the core clock in mid-capture, resets in
  test mode and starts a sweep right after, and its points still match the
  model with each of the three mutants. The filter's fill and the unwrap's
  first output restart with each sweep, so a stale value does not reach a
  port.

The uncovered lines are ``hilbert_fir.sv`` 114 and 115, a filter sample in
the same cycle as the sweep's start. We found no port sequence that gives
it, because the partition arms only with its FIFO empty.

The partition's power now comes from its own runs: 49.6 mW on the workload
(41.4 mW when the chip bench drove it) and 2.27 mW over the idle stretch
(``--only power -D power_run=idle``, run ``h1/power_idle``).

With the release 1.1 test patch (``eco/tb_part.patch``, twelfth run
``clear``) the same check on the patched sources (``signoff run
signoff/fsi_part_eco.toml --only lock,design,bench,coverage,mutants``, run
part-eco-function) gave 99.7% of lines (757 of 759), 99.6% of branches, 26
of 30 mutants and 20 of 20 in control logic, with the same four survivors.
On release 1.0's RTL the clear run stops at its first clear. With each
failing check taken out in turn, the next ones fail as well, and only the
clears after the resets pass, because the counter already holds 0 there:

.. code-block:: text

   BENCH FAIL SAMPLE_COUNT after a clear (0x10) read 0x00000228, expected 0x00000000
   BENCH FAIL a clear on the edge of an increment: SAMPLE_COUNT read 0x00000338 on core edge 5 after the clear on edge 1450, expected 0x00000000
   BENCH FAIL a clear an edge before an increment: SAMPLE_COUNT read 0x000003a8 on core edge 5 after the clear on edge 1617, expected 0x00000004
   BENCH FAIL SAMPLE_COUNT read 2128 after the sweep with clears

Release 1.3
-----------

Runs sign13-part and sign13-top on release 1.3's RTL and benches. The
partition's bench catches 27 of 30 mutants (90%) and 20 of 20 in control
logic. One survivor of the first whole run, ``test_mode`` stuck at 1 in the
clear of ``sync_cell_clear`` (so that the first stage of ``arm``'s
synchronizer never clears), got its own run: ``stalearm`` leaves an arming
in that stage over an ADC clock stop and restarts the ADC just before the
next arming, and the mutant then takes a frame that began before that
arming (``START_FRAME 156 began before the arming, the first frame after it
is 157``). The three survivors left are the two flops without a reset in
the filter (``in_start``, ``tree_centre``) and bit 28 of the frame counter,
as before.

The top's bench catches 29 of 30 (97%) and 17 of 20 in control logic. Its
survivors are the reset synchronizer's first stage without a reset, the fit
accumulator's ``ref_start`` stuck at 0 in ``u_part1``, bit 2 of the quiet
count's load in ``u_part0`` and the line finder's ``weight_last`` stuck at 0.
The bars are met. No run was written for these four in this release, so
they stand as open items in the README.

Reasoning on the top's survivors of release 1.3, after sign13-top (no run):
mutant 96 sets bit 2 of the value that holds ``quiet_count`` while ``arm``
is high, so the count starts at 4 and the quiet time after ``arm`` falls is
60 core cycles instead of 64. Since release 1.2 every arming follows an
accepted ``swp_start``, which loads the count with its end value on the
same edge that leaves ``arm`` low, so ``quiet_done`` is always true in the
state that waits to arm, and that term of the arming condition is
redundant. The count then only holds ``stat_clk_req`` up, and the mutant
closes the partition's clock gate four cycles early. No register or pin
shows the gate. The mutant changes more than the clock's activity only if
the filter, CORDIC and unwrap pipeline still holds a value between 60 and
64 cycles after ``arm`` falls. No run of the chip bench shows a
difference, but the drain time was not measured by itself, so this is
reasoning, not a proof. The redundant term is listed as a weakness of the
RTL.
