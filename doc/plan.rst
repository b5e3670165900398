Eppingen-FSI readout chip
=========================

The chip reads a frequency-scanning interferometer. A swept laser drives
fourteen measurement interferometers, one reference interferometer and one
gas cell, and four quad 12-bit ADCs sample them at 25 MSa/s. The chip turns
each channel into an unwrapped optical phase, finds the gas cell's absorption
lines, calibrates the reference interferometer against their register-held
frequencies, fits every channel's phase against the reference phase and
sends one 32-bit length per channel and sweep pair over a daisy-chained ring.
Up- and down-sweeps are averaged to cancel drift.

The process is IHP SG13G2 with its standard cells, SRAM macros and I/O pads.
What is seen at the pins and registers, and every rounding rule, is in the
interface specification (``interface.rst``). This document gives the
partitioning, the pipeline, the clocks and resets, the floorplan and the
budgets behind them.

Levels
------

One partition is hardened and placed four times, mirrored. The top is the
whole chip with its pad ring.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - macros
   * - partition
     - ``fsi_part``
     - ``u_part0`` (NW, R0), ``u_part1`` (NE, MY), ``u_part2`` (SW, MX),
       ``u_part3`` (SE, R180)
     - 4 x ``RM_IHPSG13_1P_256x32_c2_bm_bist``
   * - top
     - ``fsi_top``
     - one
     - 2 x ``RM_IHPSG13_1P_64x64_c2_bm_bist``, 1 x
       ``RM_IHPSG13_1P_256x32_c2_bm_bist``, pads

There are 19 SRAMs in all. The 256x32 macro is 416.64 x 118.78 um and the
64x64 macro 784.48 x 64.36 um, both 0.050 mm2. The width of the 64x64 macro
decides the spine below.

Pipeline
--------

Each partition takes one ADC. Every unit after the FIFO runs on the
partition's gated branch of ``core_clk`` and accepts one sample per cycle, so
the four channels of an ADC (one frame of four samples every six core
cycles) keep it busy two cycles in three.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``adc_capture``
     - ``adc_clk``
     - DDR capture of 12 lanes and the frame lane, frame alignment, frame
       counter, arming, sequence tag and sticky overflow
   * - ``adc_fifo``
     - both
     - 8-word asynchronous FIFO with Gray pointers
   * - ``channel_serializer``
     - ``core_clk``
     - issues the four samples of a frame on four cycles
   * - ``hilbert_fir``
     - ``core_clk``
     - antisymmetric filter of ``TAPS`` taps, per-channel delay lines,
       pre-subtraction and one multiplier per nonzero pair
   * - ``cordic_vector``
     - ``core_clk``
     - unrolled vectoring CORDIC, 16 iterations, phase and magnitude
   * - ``unwrap_decimate``
     - ``core_clk``
     - unwrap to 28 bits, sums of 128 phases (35 bits) and magnitudes,
       point differences
   * - ``sweep_buffer``
     - ``core_clk``
     - four SRAMs, two buffers of two halves, live and replay halves apart
   * - ``fit_accumulator``
     - ``core_clk``
     - rebuilds point sums, accumulates ``Sy`` and ``Sxy`` with a pipelined
       35 x 35 multiplier
   * - ``part_control``
     - ``core_clk``
     - registers behind ``cfg_``, sweep state, counters, abort, status

The top adds:

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``pad_ring``
     - none
     - pad cells behind wrappers
   * - ``clock_hub``
     - all
     - five root gates and their enable registers, scan clock mux of
       ``ring_clk``, reset and trigger synchronizers
   * - ``reg_bank``
     - ``core_clk`` ungated
     - registers, ``cfg_`` masters to the partitions
   * - ``ring_if``
     - ``ring_clk``
     - packet framing, forwarding, register access, crossing to the core
   * - ``sweep_ctrl``
     - ``core_clk`` ungated
     - trigger acceptance, halves, per-half interrupted masks, sequencing of
       capture, calibration, replay and solve
   * - ``ref_capture``, ``line_finder``
     - ``core_clk`` gated
     - reference point store (two 64x64 halves) and gas-line centroids
   * - ``calibrator``
     - ``core_clk`` gated
     - window, interpolated reference phase at the lines, reference length
   * - ``ref_broadcast``
     - ``core_clk`` gated
     - replays the reference sums to the partitions, forms ``Sx``, ``Sxx``
   * - ``ls_solver``
     - ``core_clk`` gated
     - least-squares ratio and length per channel, one shared divider
   * - ``result_writer``
     - ``core_clk`` gated, buffer ungated
     - up/down average and records in the 256x32 result buffer

Sums widen and are never truncated. A decimated point is stored as the
32-bit difference of its 35-bit sum from the previous point's, which is
exact because a point sum moves by at most 128 x 128 half-turn steps of
2^13 (2^27). The fit sums keep their full 42 and 77 bits up to the solver.

One sweep holds up to 128 points per channel, 16,394 samples with the 10
filter samples of 11 taps, or 98,364 core cycles. The replay of a sweep takes
``4 P`` cycles and the solve about 16 x 130 divider cycles, so they finish
well inside the capture of the next full sweep. Short sweeps are the case to
watch: the trigger rule refuses a sweep until the half it needs is free.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - notes
   * - ``core_clk``
     - pad
     - 6.666 ns
     - five root gates in the hub: ``u_part0`` to ``u_part3`` and the top's
       gated logic
   * - ``adc_clk0`` .. ``adc_clk3`` (``adc_clk`` in the partition)
     - pad, forwarded by each ADC
     - 20 ns, DDR
     - asynchronous to every other clock, stops while its ADC sleeps
   * - ``ring_clk``
     - pad
     - 50 ns
     - asynchronous

The modes are ``func`` and ``shift``. In ``shift`` the pins ``test_mode`` and
``scan_en`` are 1 and every domain is clocked from the ``core_clk`` pad at
40 ns through a scan clock mux: the ``adc_clk`` mux sits in the partition
beside its ``adc_clk`` pin, the ``ring_clk`` mux in the hub. The root gates
are ``sg13g2_slgcp_1`` cells whose test enable is ``test_mode`` or
``scan_en``, so every branch shifts.

Every crossing between clocks goes through a two-flop synchronizer or a
FIFO with Gray pointers, or is data held stable and qualified by a
synchronized signal (the ring's access fields, an ADC's start frame).

Root gate enables
~~~~~~~~~~~~~~~~~

The five gates sit together at the centre of the spine, and each enable is
a register beside its gate. A request that starts across the die (a
partition's ``stat_clk_req``) is registered at the hub first, so no
cross-die path ends on a gate's enable. The hub-local path gets the cycle
less the insertion difference between the enable register and the gate.

Sweep trigger
~~~~~~~~~~~~~

``sweep_trig`` is a mid-north pad. Two flops in the hub synchronize it, the
enable registers take it on the third edge and the first gated edge is the
fourth. The remaining cycle must hold the pad, the wire down the channel to
the hub and any insertion difference, so the path from the pad to the first
synchronizer flop is bounded at 3 ns and the pad sits at the head of the
channel. An assertion in ``clock_hub`` checks the latency in every
simulation.

SRAM read path
~~~~~~~~~~~~~~

Clock to ``A_DOUT`` is 5.1 to 5.4 ns at the slow corner, which leaves less
than 1 ns in the cycle. ``A_DOUT`` goes straight into a register beside the
macro. Where that is not enough, the macro's clock pin is advanced by useful
skew and the input paths take the difference.

Resets
------

Each domain has its own synchronizer and releases on one edge to all its
flops through a buffered tree timed by recovery and removal. There are ten
domains: the top's ``core_clk`` logic, ``ring_clk``, and in each partition
its ``core_clk`` logic and its ``adc_clk`` logic. ``rst_n`` asserts all of
them. A partition's soft reset asserts only its two domains. A partition's
``adc_clk`` domain cannot release while its clock is stopped, and the
partition then reports that it is not ready. In ``test_mode`` every
synchronizer is bypassed by the ``rst_n`` pad, and each partition's reset is
the pad alone, so no scan flop drives a reset while the chains shift.

Floorplan
---------

The core is a square of 2,640 um (6.97 mm2, under the 7 mm2 that the package
allows). Pads are 80 x 180 um with 180 um corners, and each side has 34 pad
slots. Outside the pad cells the kit's bond pads take 70 um and the seal
ring margin another 70 um, so the die is 3,360 um.
The chip needs 95 signal pads, so it is pad-limited, and supply pads fill
the remaining slots on all four sides.

Sizes
~~~~~

Synthesis at the slow corner with ``TAPS`` = 11 gives 31,815 cells for a
partition and 29,736 for the top with the partitions as black boxes, so the
chip holds 156,996 cells (``runs/taps.rst``). This is 30% more than the
first estimate of 121,000 (26,000 a partition, 17,000 for the top), for
these reasons:

- The kit has no flip-flop with an enable, so every register that holds its
  value has a multiplexer in front of it (the filter's delay lines, the
  unwrap state and the fit sums).
- The widths fixed in the design review (28-bit phase, 35-bit point sums, a
  35 x 35 multiplier with 42- and 77-bit sums) make the fit accumulator
  alone about 10,500 cells.
- The top holds the 16 lengths of the held sweep and the 476 flops of the
  fit sums stage, and its solver, calibrator and broadcast need wide
  multipliers (42 x 42, 47 x 32) and a 110-bit divider.
- Synthesis counts inverters and buffers as cells (about 7,700 of a
  partition's).

``TAPS`` = 11 is the filter length nearest the estimate, and every function
is kept. The floorplan below is sized from these counts.

Partitions
~~~~~~~~~~

The partitions fill the four corners of the core, 1,300 um wide, with a
40 um channel between the west and the east pair. The spine across the
middle takes 450 to 550 um, which leaves at most (2,640 - 450) / 2 =
1,095 um for a partition's height. Its height follows from 64% utilization
of the cell area after clock tree and repair, macros included. The placed
figures are in ``runs/``.

Each partition's ADC pins sit at its outer corner, split over the two edges
that meet there, with ``adc_clk`` and ``adc_frame`` nearest the corner. The
capture logic and the FIFO sit there too, and the pipeline runs diagonally
towards the inner corner, where ``core_clk`` and the ``dec_``, ``ref_``,
``fit_``, ``cfg_``, ``swp_`` and ``stat_`` pins face the spine.

The four SRAMs sit at the outer end of the spine-facing edge in two rows of
two (833 x 358 um with the band). The lower row is flush with the edge
(pins up, MX) and the upper row has its pins down (R0), so both face a
shared band of about 120 um that holds the SRAM interface registers and the
``A_DOUT`` capture. All 186 signal pins of a macro lie on one long edge, so
no pin edge faces a boundary or a bare gap. The fit accumulator sits between
the SRAM block and the inner-corner pins.

Spine
~~~~~

The top is a horizontal spine of 450 to 550 um holding about 29,700 cells
and its three macros at about 60%. A vertical spine would have to be wider
than the 784 um of the 64x64 macros, which would leave the partitions too
narrow. The two 64x64 macros lie along the spine, one each side of the
centre, and the result buffer sits near the centre below the ring logic.
The clock hub is at the centre of the spine, the same distance from each
partition's inner corner.

Pads
~~~~

North carries the ADC0 and ADC1 pads at its ends and the 16 control pads
(clocks, reset, ring, trigger, direction, result-ready) in the middle, from
where their nets run down the 40 um channel to the spine. West carries
``scan_en`` and ``scan_in`` at the spine, east ``test_mode`` and
``scan_out``. South carries the ADC2 and ADC3 pads at its ends. Each ADC
has 5 pads on the north or south edge and 9 on the west or east edge.

Power grid and layers
---------------------

Partitions route signals on Metal1 to Metal5, with their grid on Metal5
(horizontal) and TopMetal1 (vertical) and their supply pins on TopMetal1.
Metal5 stripes cross the SRAMs' Metal4 supply pins. The top routes up to
TopMetal2 and joins the partitions from TopMetal2. The static IR limit of
3% per rail is shared between the levels, because their drops add: 1.0%
inside a partition and 2.0% in the top from the pads to the partition pins.

Budgets
-------

ADC inputs
~~~~~~~~~~

Data is valid 3.0 ns either side of each ``adc_clk`` edge at the pins, so an
edge's data arrives 7.0 ns after the previous edge at the latest and leaves
3.0 ns after its own edge at the earliest (input delay -max 7.0, -min 3.0,
on both edges). The capture flops sit next to the pins at the outer corner,
and the partition's own ADC budget is the chip's less the pad and the wire
from the pad to the partition pin.

Ring
~~~~

``ring_in`` arrives 20 ns after ``ring_clk`` and ``ring_out`` must leave 25 ns
before the next chip's edge, out of a 50 ns cycle. Both ends are registered
in ``ring_if`` beside the pads.

Partition boundary
~~~~~~~~~~~~~~~~~~

Every partition port except the clocks, the reset and the ADC pins is
registered on the partition side, so each path between the top and a
partition is register to register. The derived budgets for the partition's
ports are in its constraints.

Scan
----

Scan flops are ``sg13g2_sdfrbp_1``. Each partition has two chains and the
top two, ten in all, each on its own pads. Chains cross between clock trees
only through a lockup latch, and no chain ends on a synchronizer's first
stage. The scan ports stand in the RTL, with the outputs tied low until the
chains are stitched.

Verification
------------

A bit-exact Python model (``model/``) comes before the RTL and writes the
testbench's vectors. The chip-level testbench (``tb/``) is written from the
interface specification, drives the chip at its pins and compares the
result records with the model. Its runs are listed in the README, and the
design review table names the run that covers each finding.
