Filter length from the first synthesis
======================================

The size estimate of the requirements is about 121,000 cells for the chip,
26,000 for each partition and 17,000 for the top, and the filter length
``TAPS`` (11 to 39) is the one knob that moves it. We synthesized both levels
at full size at the slow corner (``make part-synth top-synth``) and counted
the cells of the synthesized netlists.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - partition cells
     - partition registers
     - top cells (partitions as black boxes)
     - chip (4 x partition + top)
   * - 31
     - 42,540
     - 5,982
     - 29,962
     - 200,122
   * - 11
     - 31,815
     - 4,605
     - 29,736
     - 156,996

The filter alone is 14,500 cells at 31 taps and 5,000 at 11. Even at 11 taps
the chip is 36,000 cells (30%) above the estimate, so we set ``TAPS = 11``,
the value nearest the estimate, and kept every function. The excess has
these causes:

- The kit has no flip-flop with an enable, so every register that holds its
  value needs a multiplexer in front of it. The filter's delay lines, the
  per-channel unwrap state and the fit sums are all such registers (about
  2,900 multiplexers in the filter at 31 taps).
- The widths that the review fixed (28-bit phase, 35-bit point sums, a
  35 x 35 multiplier with 42- and 77-bit sums) make the fit accumulator
  alone 10,500 cells.
- The top holds 16 lengths of the held sweep and the 476 flops of the fit
  sums register stage, and its solver, calibrator and broadcast need wide
  multipliers (42 x 42, 47 x 32) and a 110-bit divider.
- Synthesis counts inverters and buffers as cells (about 7,700 of the
  partition's 31,815).

The locked planned sizes (52,000 for the partition and 34,000 for the top)
are about twice the requirement's estimate, so both levels stay well inside
the size bar of sign-off.
