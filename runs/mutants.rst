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
     - 26 of 30
     - 4
     - 3
     - 26
   * - control logic
     - 16 of 20
     - 4
     - 0
     - 14

Survivors, and what would catch them:

- ``sweep_ctrl`` solver flags never set: a case where ``L_ref`` near 2^32
  drives some lengths over 2^31, checking their mask bits. Not yet in the
  cases.
- ``channel_serializer`` always ready: an ADC faster than one frame per four
  core cycles, which must overflow the FIFO and flag the partition. Not yet
  in the cases.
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
