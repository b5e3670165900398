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
