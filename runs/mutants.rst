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
bench,mutants`` with the nine runs of the chip testbench. The first run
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

The all-modules draw stays under its bar, because six of its survivors
cannot show at the pins in functional mode.

- ``in_start`` of the filter, ``step_valid`` of the unwrap, the filter's
  delayed centre sample and stage 1 of a FIFO write-pointer synchronizer
  are never reset. Each loads from a reset flop on every edge. The
  partition's core domain leaves reset only on the second edge of its own
  branch after ``rst_n`` or the soft reset is released, and its gate is open
  meanwhile, so the stale value is overwritten before any reset flop runs.
  Only the test-mode bypass releases the domain with the pad, which is left
  to the scan shift simulation.
- The core reset synchronizer's output inverted in its test-mode branch:
  visible only in test mode.
- Bit 28 of the ADC frame counter: it changes after 2^28 frames, 10.7 s at
  one frame per 40 ns.

The control draw passes. Its four survivors are:

- The ADC-ready synchronizer's output never reset: hidden for the reason
  given above for the other unreset flops.
- ``dec_mag`` loaded in every cycle rather than with ``pt_valid``: the top
  takes ``dec_mag`` only in a ``dec_valid`` cycle, which carries the same
  value, so no pin shows it.
- ``points`` loaded in every cycle rather than with ``swp_start``: the top
  holds ``swp_points`` from an accepted trigger to the next, and the
  partition reads ``points`` only when it arms after its ``swp_start``.
- Bit 0 of the FIFO write pointer inverted. The pointer then toggles in
  each idle cycle, and because frames come every second ADC cycle it still
  steps by one word per frame. Depending on the frame phase at which the
  ADC domain left reset, the Gray pointer may run one word ahead, so that
  the first read after reset takes the empty slot 0, which is dropped, and
  the FIFO holds 7 words instead of 8. Only a backlog near the full depth
  would show this. That needs an ADC just faster than the drain, with its
  send tuned to within a word of an overflow, which no run does yet.
