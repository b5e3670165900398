First chip testbench runs
=========================

The chip testbench ran its eight runs in the simulator on the full RTL
against the model's vectors (``signoff run signoff/fsi_top.toml --only
bench``).

Four runs failed: workload, restart and fringe on lengths a few counts off
the model, and trigger on ``START_FRAME``. Every mismatch came from the first
sweep after a reset, which captured one or two frames late. The counter
that keeps arming off for 64 cycles between sweeps was reset to zero and
counts only on the partition's gated clock, so the first sweep after reset
waited for it while the testbench's ADCs had already begun. Shifting the
model by one or two frames for exactly those sweeps matched the chip.

The counter now resets full, since reset leaves the pipeline empty, and the
interface specification states that a partition arms within 20 core cycles
of an accepted trigger.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - workload, restart, fringe, trigger
     - fail
     - pass
   * - idle, lines, ring, resets
     - pass
     - pass
   * - ``bench_samples_per_kcycle``
     - not reached
     - 2,667 (goal 2,660)

Send delay
----------

A later case that overran two ADCs showed a false ADC stop on a third
partition. The cases started each sweep's frames 40 core cycles after the
trigger command, which put the first word 53 to 64 cycles after arming
against the 64-cycle stop count, and 10 of the 28 first words of the lines
run already arrived at 63 or 64. Moving the send one cycle later failed the
first sweep of lines with no overlap at all. The generator now starts the
sends 28 cycles after the trigger, which leaves at least 10 cycles, and the
specification states the bound on the ADC side. All eight runs pass, and
the workload gives 2,666 samples per 1,000 cycles.

Margins run
-----------

We added a ninth run, margins, for two rules that no run touched. Its sweeps
send exactly ``128 P + TAPS - 1`` frames, so a capture must end on its last
frame with none behind it, and its up-sweep puts one gas point 3 counts above
``LINE_THRESHOLD``, as Test cases, Runs describes. The partition's
bench now runs all nine runs, not the workload alone, and the chip's bench
has the new run as well.

With bit 2 of ``dec_mag`` held at 0 the run fails as it should:

.. code-block:: text

   record 0 word 0: chip 0x0000ffff, model 0x00000000
   BENCH FAIL record 0 differs from the model in 17 words

.. list-table::
   :header-rows: 1

   * - simulator
     - runs
     - result
     - time of the margins run
   * - Verilator, ``signoff run signoff/fsi_top.toml --only bench``
     - nine
     - pass
     - 0.2 s
   * - Verilator, ``signoff run signoff/fsi_part.toml --only bench``
     - nine
     - pass
     - 0.3 s
   * - four-state simulator
     - nine
     - pass
     - 0.8 s

The nine runs take 3.9 s together in Verilator at the chip level and 7.0 s
around the partition, well inside the 40 s of the bench.

Test-mode run
-------------

A tenth run, testmode, resets the chip with ``test_mode`` at 1 and
``scan_en`` at 0 and then captures a short sweep on ``core_clk``, with one
group of frames a core cycle off the frame grid. The ring runs on
``core_clk`` in test mode, so the run reads its results in functional mode.
It takes 8,121 core cycles and passes in both designs' benches. Its purpose
and the mutants that it catches are given in Mutation check, Test-mode run.
Each of its checks failed once, on a wrong expectation or on a fault written
into a copy of the RTL, for example:

.. code-block:: text

   BENCH FAIL SAMPLE_COUNT of partition 0 after the capture in test mode (0x1010) read 0x00000020, expected 0x00000024

Restart run
-----------

The restart run has to meet this requirement: one run of under 50,000 core
cycles, with short sweeps, that stops and restarts each ADC clock mid-sweep
and gates and soft-resets each partition. Uninterrupted sweeps must match
the reference model exactly, interrupted ones must be flagged, and no sample
may be lost or repeated.

The run fell short in three points. Partitions 2 and 3 were soft reset only
after the capture of their sweep. ``START_FRAME`` was read only for the last
sweep, whose first frame came before its pause and after a soft reset, so no
frame number was checked after an ADC stop. And three of the four records
flagged every channel, so the flags of three of the six interrupted sweeps
were covered by their partners' flags. The generator now orders the
interruptions so that the two sweeps of the second record flag disjoint
halves, soft resets every partition inside sweep 6 and reads
``START_FRAME`` of every partition before that reset. The bench prints each stop, restart,
``CONTROL`` write, trigger and register check of a case run with its core
cycle, so the run's own output shows each part. The unit tests of the
generator check that every ADC stops and every partition is gated and soft
reset inside a sweep.

.. code-block:: text

   cycle 2687: ADC 0 stops
   cycle 2687: ADC 1 stops
   cycle 2687: CONTROL 0x00000301
   cycle 3396: ADC 1 restarts
   cycle 5926: ADC 2 stops
   cycle 5926: CONTROL 0x00000801
   cycle 10679: register 0x0017 reads 0x0002ff00 as the model
   cycle 11420: CONTROL 0x00000401
   cycle 17638: ADC 3 stops
   cycle 17788: ADC 3 restarts
   record 1 matches (pair 1, mask 0xff00)
   cycle 26408: START_FRAME of partition 0 is 1592 as the model
   cycle 27241: START_FRAME of partition 3 is 1592 as the model
   cycle 28126: CONTROL 0x000000f1
   cycle 35217: ADC 2 stops
   cycle 35237: ADC 2 restarts
   cycle 37809: START_FRAME of partition 0 is 496 as the model
   cycle 38919: register 0x1010 reads 0x00000c50 as the model
   record 3 matches (pair 3, mask 0x0000)
   run restart ended at 301987 ns after 45302 core cycles and 202 ring packets (0 dropped)

.. list-table::
   :header-rows: 1

   * - sweep
     - interruption
     - its mask
     - record and its mask
     - its own flags shown by
   * - 1
     - ADCs 0 and 1 stopped, partitions 0 and 1 gated
     - 0xFFFF
     - 0, 0xFFFF
     - bits 7:0 of record 0, which sweep 2 does not set
   * - 2
     - ADC 2 stopped, partition 3 gated
     - 0xFF00
     - 0, 0xFFFF
     - ``LAST_MASK`` 0x0002FF00
   * - 3
     - partition 2 gated
     - 0x0F00
     - 1, 0xFF00
     - bits 11:8 of record 1
   * - 4
     - ADC 3 stopped
     - 0xF000
     - 1, 0xFF00
     - bits 15:12 of record 1
   * - 5
     - no ADC sends, a trigger refused for its waiting half
     - 0xFFFF
     - 2, 0xFFFF
     - not alone
   * - 6
     - every partition soft reset
     - 0xFFFF
     - 2, 0xFFFF
     - not alone
   * - 7
     - none, a trigger refused inside its capture
     - 0
     - 3, 0
     - every length exact
   * - 8
     - every ADC paused for 20 cycles
     - 0
     - 3, 0
     - every length exact

Each part of the requirement is shown as follows:

- The run ends after 45,302 core cycles. The generator's own count is
  45,882, which its unit tests hold under 50,000.
- Each ADC clock is stopped in mid-sweep and restarted (ADCs 0 and 1 in
  sweep 1 for about 700 cycles, ADC 2 in sweep 2, ADC 3 in sweep 4), and all
  four pause for 20 cycles in sweep 8.
- Each partition is gated in mid-sweep (``CONTROL`` 0x301, 0x801 and 0x401)
  and soft reset in mid-sweep (0xF1 in sweep 6, with 98 frames of that sweep
  sent after the release).
- Record 3 holds sweeps 7 and 8 and matches the model in all 17 words, and
  channels 0 to 7 of record 1 match it for sweeps 3 and 4. Every interrupted
  sweep is flagged in its record, and the table gives what shows each
  sweep's own flags.
- ``START_FRAME`` of every partition reads 1,592 in sweep 6, which is every
  frame sent in sweeps 1 to 4 counted once across the stop of each ADC.
  After the soft reset it reads 496 (98 + 398), and ``SAMPLE_COUNT`` reads
  3,152 in every partition, which is 4 samples of each of the 394 frames of
  sweeps 7 and 8, taken once across the pause of sweep 8. A lost or repeated
  word would also leave a gap in the tags and abort the partition.

.. list-table::
   :header-rows: 1

   * - part
     - before
     - after
   * - core cycles
     - 45,227
     - 45,302
   * - ADC clocks stopped in mid-sweep
     - all four
     - all four
   * - partitions gated in mid-sweep
     - all four
     - all four
   * - partitions soft reset in mid-sweep
     - 0 and 1
     - all four
   * - sweeps whose own flags are shown
     - 1, 2 and 3
     - 1 to 4
   * - ``START_FRAME`` checks across an ADC stop
     - none
     - every partition

Sweeps 5 and 6 both flag every channel, so their record cannot show either
one alone. ``LAST_MASK`` does not help there, because after a hit on the
reference or gas partition its line count depends on when the hit lands,
and the generator does not predict it.

Trigger latency
---------------

The requirement's risk is the time from the rising edge of the
``sweep_trig`` pad to the first rising edge of a partition's gated core
clock, which must be within 5 core cycles. The chip bench cannot see a gated
branch. A version of it that timed the partitions' clock pins failed the
design check:

.. code-block:: text

   fail bench/inside: 4 places where the bench reaches inside the design: tb/fsi_tb.sv:190 dut.u_part0, ...

The clock hub therefore has a bench of its own, ``tb/trigger_gate_tb.sv``.
It drives the hub's pins with every request idle, raises the trigger at 64
phases against ``core_clk``, and times the first edge of each of the five
gated branches. It fails when an edge comes later than 5 core cycles, when
a branch runs before the trigger or gives no edge, and when a branch named
by ``FORCE_GATE`` opens. The pad cells are plain buffers in the RTL, so the
hub's input stands for the pad. Its run prints:

.. code-block:: text

   trigger: first gated edge 3.01 to 3.99 core cycles after the pad, over 324 edges

The first gated edge is the fourth core edge after the pad's edge. With the
limit set to 3.5 cycles the run failed at the first phase (``branch 0:
first gated edge 3.99 core cycles after the pad``). Sign-off runs only
benches of the design's own top, so this one is run by hand, in Verilator or
the four-state simulator, which print the same line:

.. code-block:: text

   verilator --binary --timing -Wno-fatal --Mdir build/trigger_gate --top-module trigger_gate_tb \
     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
     rtl/common/sync_cell.sv rtl/common/reset_sync.sv rtl/common/clock_mux.sv \
     rtl/common/clock_gate.sv rtl/top/clock_hub.sv tb/trigger_gate_tb.sv
   build/trigger_gate/Vtrigger_gate_tb

Not run
-------

The new runs were run on the RTL only. Gate-level simulation, coverage and
the chip's own mutation check were not run with them.
