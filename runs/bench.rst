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
