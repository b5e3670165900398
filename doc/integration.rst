Integration notes
=================

The chip is delivered as one top-level GDS with its pad ring, built from the
top ``fsi_top`` and four placements of the hardened partition ``fsi_part``.
These notes are for the team that puts the die into its package and system.

Hand-off views
--------------

``make handoff`` builds every view of the current release, 1.5, from a clean
checkout into ``build/handoff-1.5/``, one folder for each level, and lists
every file with its checksum in ``MANIFEST.sha256``. The views of releases
1.0 to 1.2 are built at commit ``9a78875``, those of release 1.3 at commit
``d1a503a`` and those of release 1.4 at commit ``0694d29`` (README). Chip integration needs
these:

.. list-table::
   :header-rows: 1

   * - need
     - partition (``fsi_part/``)
     - top (``fsi_top/``)
   * - pin list
     - ``fsi_part.lef``
     - ``fsi_top.v``, whose ports are the signal pads of the interface
       specification (Chip pins)
   * - layout
     - ``fsi_part.gds``
     - ``fsi_top.gds``, with the partitions and SRAMs merged and the seal
       ring and density fill added
   * - timing views
     - ``fsi_part_slow.lib``, ``fsi_part_typ.lib``, ``fsi_part_fast.lib``,
       each written in a session with one corner loaded
     - none, the die is timed flat (below)
   * - netlist and parasitics
     - ``fsi_part.v``, ``fsi_part_slow.spef``, ``fsi_part_typ.spef``,
       ``fsi_part_fast.spef``
     - ``fsi_top.v``, ``fsi_top_slow.spef``, ``fsi_top_typ.spef``,
       ``fsi_top_fast.spef``
   * - modes
     - ``fsi_part.func.sdc``, ``fsi_part.shift.sdc``
     - ``fsi_top.func.sdc``, ``fsi_top.shift.sdc``, ``fsi_chip.func.sdc``

The die is timed flat from ``fsi_top.v`` and its SPEF, with ``fsi_part.v``
linked in and its SPEF read once for each of the four instances. In ``func``
the flat run also needs the partition's own crossing bounds under the top's
clock names, which ``fsi_chip.func.sdc`` gives on top of ``fsi_top.func.sdc``.

The partition's timing views leave ``test_mode`` free, so one view serves
both modes: its ADC-side registers carry arcs from both ``adc_clk`` and
``core_clk``. A top that instantiates the partition must bound the
``adc_clk`` to ``core_clk`` checks at the ADC lanes in functional mode, as
``fsi_top.func.sdc`` does.

Changes in release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds one function: a write of any data to ``SAMPLE_COUNT`` of a
partition or to the top's ``TRIGGERS_REFUSED``, ``SWEEPS``, ``UNPAIRED`` or
``RECORDS_DROPPED`` clears that counter (interface specification, Clearing
writes). Host software that wrote these read-only addresses before, and
relied on nothing happening, must stop doing so. No pin, register address,
clock or timing budget changes.

It was made as an ECO on release 1.0's routed layouts, so for the integrator:

- ``fsi_part.lef`` is byte for byte release 1.0's, and the top's pins, pad
  ring, outline, clock tree and scan chains are unchanged;
- ``fsi_part.gds``, ``fsi_part.v``, the partition's Liberty and SPEF, and
  the top's GDS, netlist and SPEF are new: each level has a few dozen new
  cells in free sites and rerouted nets near the counters
  (``runs/eco.rst``), and no released cell moved;
- the die is timed flat as before, from the new netlists and SPEF.

Changes in release 1.3
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 repairs the five faults of release 1.2 (``runs/errata.rst``) and
adds no function. No pin, register address, clock or timing budget changes.
An ADC may stop its clock two idle frame slots after a sweep's last frame and
sleep through any number of sweeps, and the host may set or clear
``FORCE_GATE`` at any time. Both levels are a new run of the same floorplan
and flow scripts, so every view is new; the die is timed flat from the new
netlists and SPEF.

Changes in release 1.5
~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 changes the top's layout alone. The core's VDD and VSS rings on
TopMetal1 and TopMetal2 stand 5.0 um apart (3.0 um before), as the kit's
TopMetal2 rule TM2.bR asks beside lines wider than 5.0 um, so the outer ring
lies 2.0 um nearer the pads. The top has diodes beside the gates on nets
from partition outputs and pads and beside the hardened blocks' inputs, and
its antenna ratios are held 25% below their limits by the router's count
(``runs/antenna.rst``). The partition's views, the function, the pins and
every timing budget are release 1.3's. The top's GDS, netlist and SPEF are
new; the die is timed flat from them as before.

Changes in release 1.4
~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 changes the top's layout alone: 243 antenna diodes beside the
top's gates on partition output nets that the timing repairs after global
routing had left without one, and their nets routed again
(``runs/antenna.rst``). The partition's views, the function, the pins and
every timing budget are release 1.3's. The top's GDS, netlist and SPEF are
new; the die is timed flat from them as before.

Pins and board
--------------

The pad map is in the plan (Floorplan, Pads). The ADC pins of each ADC sit
at the die corner nearest the partition that reads them, so the board routes
each ADC's 14 signals to one corner. ``adc_clk<k>`` and ``adc_frame<k>`` are
the pads nearest the corner and must be length-matched to that ADC's lanes,
because the chip samples them against the 3.0 ns window at its pins.

``rst_n``, ``sweep_trig`` and ``sweep_dir`` are asynchronous and synchronized
on the die. ``sweep_dir`` must be stable 20 ns around the rising edge of
``sweep_trig``. ``rst_n`` must stay low for at least 400 ns with ``core_clk``
and ``ring_clk`` running. ``test_mode`` and ``scan_en`` must be tied low on
the board in normal operation.

The ring is a daisy chain: ``ring_out`` of one chip drives ``ring_in`` of the
next. A chip adds two ``ring_clk`` cycles of latency to every nibble, so a
host that knows its position in the chain knows when each answer returns.

Clocks
------

``core_clk`` (150 MHz) and ``ring_clk`` (20 MHz) must run whenever the chip
is out of reset. Each ADC forwards its own 50 MHz clock, and an ADC may stop
it while it sleeps. The chip flags a sweep that loses its ADC and carries on
with the others.

An ADC may stop its clock once it has made four rising edges after a
sweep's last frame, and must restart it with the next sweep's first frame
after that sweep has armed, within 40 core cycles of the rising edge of
``sweep_trig`` (interface specification, ADC lanes and ADC crossing).
Releases 1.0 and 1.1 need three frame slots of clock after the last frame
and 64 core cycles between a capture's end and the next trigger
(``runs/errata.rst``).

Clock and reset figures
~~~~~~~~~~~~~~~~~~~~~~~

We measure the clocks and resets on the routed chip timed flat, both levels
from their own netlists and extracted parasitics and every SRAM at its own
corner, so none of these figures rests on the partition's abstract or on a
typical SRAM model. ``make clock-report`` runs the sessions and writes the
tables, with every figure against its limit. Figures are from functional
mode at the slow corner, and hold and removal at the fast corner. Insertion
is counted from the clock's pad, with the 5% late derate, and skew is the
spread of late arrivals over the sinks that one pad edge triggers. The
figures below are those of release 1.0's release run (``make signoff``),
which rebuilt both levels from their sources and gave the same layouts as
top-route-7 and part-route-9; release 1.5's skew and insertion figures are
in the README (run checks15).

.. list-table:: Clock trees (``make clock-report``)
   :header-rows: 1

   * - clock
     - sinks
     - insertion (ns)
     - skew (ns)
     - limit (ns)
   * - ``core_clk``
     - registers of each partition
     - 3.733 to 3.794
     - 0.126
     - skew 0.5
   * - ``core_clk``
     - registers of the top
     - 3.879
     - 0.274
     -
   * - ``core_clk``
     - every register
     - 3.879
     - 0.274
     - skew 0.8, insertion 6.0
   * - ``core_clk``
     - the top's 3 SRAMs
     - 3.700
     - 0.208
     - insertion 6.0
   * - ``core_clk``
     - each partition's 4 SRAMs
     - 3.399 to 3.460
     - 0.010
     - insertion 6.0
   * - ``adc_clk<p>``
     - registers of partition ``p``
     - 2.233
     - 0.076
     - skew 0.5, insertion 4.5
   * - ``ring_clk``
     - registers of the top
     - 1.601
     - 0.025
     -

The SRAM clock pins are kept out of the register figures, because the SRAM
read path may advance them on purpose.

Each of the ten reset domains asserts asynchronously from ``rst_n`` and
releases through its own synchronizer. A domain is every register whose
reset pin is in its synchronizer's fanout. Every other register with an
asynchronous reset is a stage of a synchronizer, and the report fails on any
that is not. Arrivals at the reset pins
are late arrivals from the pad edge that clocks the synchronizer, so they
include its insertion. The spread (latest less earliest arrival) must stay
under one period.

.. list-table:: Reset release (``make clock-report``)
   :header-rows: 1

   * - domain
     - registers
     - recovery slack (ns)
     - removal slack (ns)
     - arrival (ns)
     - spread (ns)
     - period (ns)
   * - top ``core_clk``
     - 4,325
     - 0.596
     - 0.161
     - 4.634 to 9.068
     - 4.434
     - 6.666
   * - top ``ring_clk``
     - 106
     - 46.392
     - 0.441
     - 2.785 to 3.823
     - 1.039
     - 50.0
   * - ``u_part0`` ``core_clk``
     - 3,897
     - 1.468
     - 0.446
     - 5.097 to 8.251
     - 3.154
     - 6.666
   * - ``u_part1`` ``core_clk``
     - 3,897
     - 1.468
     - 0.446
     - 5.104 to 8.258
     - 3.154
     - 6.666
   * - ``u_part2`` ``core_clk``
     - 3,897
     - 1.468
     - 0.446
     - 5.043 to 8.197
     - 3.154
     - 6.666
   * - ``u_part3`` ``core_clk``
     - 3,897
     - 1.468
     - 0.446
     - 5.061 to 8.215
     - 3.154
     - 6.666
   * - ``u_part0`` ``adc_clk0``
     - 704
     - 6.173
     - 0.336
     - 2.514 to 5.469
     - 2.955
     - 20.0
   * - ``u_part1`` ``adc_clk1``
     - 704
     - 6.173
     - 0.336
     - 2.514 to 5.469
     - 2.955
     - 20.0
   * - ``u_part2`` ``adc_clk2``
     - 704
     - 6.173
     - 0.336
     - 2.514 to 5.469
     - 2.955
     - 20.0
   * - ``u_part3`` ``adc_clk3``
     - 704
     - 6.173
     - 0.336
     - 2.514 to 5.469
     - 2.955
     - 20.0

The five root gates sit in the clock hub, each with its enable register
beside it. The gate takes its clock early in the tree and the register late,
so the enable path loses the difference from its cycle.

.. list-table:: Root gate enables (``make clock-report``)
   :header-rows: 1

   * - gate
     - branch
     - enable register clock (ns)
     - gate clock (ns)
     - setup slack (ns)
     - hold slack (ns)
   * - ``u_gate_part0``
     - ``u_part0``
     - 3.668
     - 0.952
     - 3.018
     - 1.163
   * - ``u_gate_part1``
     - ``u_part1``
     - 3.678
     - 0.957
     - 3.114
     - 1.121
   * - ``u_gate_part2``
     - ``u_part2``
     - 3.671
     - 0.927
     - 3.116
     - 1.128
   * - ``u_gate_part3``
     - ``u_part3``
     - 3.671
     - 0.933
     - 3.090
     - 1.133
   * - ``u_gate_top``
     - the top's gated logic
     - 3.667
     - 1.784
     - 3.901
     - 0.844

The clock columns are the slow corner's, as the setup check sees them (late
at the register, early at the gate).

The thinnest paths of the chip in functional mode:

.. list-table:: Thinnest paths (``make clock-report``)
   :header-rows: 1

   * - check
     - slack (ns)
     - startpoint
     - endpoint
   * - setup, slow
     - 0.277
     - ``u_part2/u_cordic_vector.stage_vector[3][41]$_DFF_PN0_/Q``
     - ``u_part2/u_cordic_vector.stage_vector[4][38]$_DFF_PN0_/D``
   * - hold, fast
     - 0.059
     - ``u_reg_bank.acc_rdata[21]$_DFFE_PN0P_/Q``
     - ``u_calibrator.scale[29]$_DFFE_PN0P_/SCD``

Requirement risks
~~~~~~~~~~~~~~~~~

The requirements name three risks in the clocking. Each has the figure that
settles it.

.. list-table::
   :header-rows: 1

   * - risk
     - figure
     - value
     - run
   * - A domain's reset must release on one edge to every flop, although the
       partitions' SRAMs block Metal1 to Metal4 in the way of its tree.
     - worst recovery slack, worst removal slack, largest spread against the
       period
     - 0.596 ns (top ``core_clk``), 0.161 ns (top ``core_clk``), 4.434 ns
       of 6.666 ns (top ``core_clk``, 67%)
     - ``make clock-report``
   * - Root gates get their clock long before the registers that drive
       their enables, so an enable from across the die would get only part
       of the 6.67 ns cycle.
     - worst enable setup slack and hold slack, with the clock at the gate
       and at its enable register
     - setup 3.018 ns (``u_gate_part0``, gate at 0.952 ns, register at
       3.668 ns), hold 0.844 ns (``u_gate_top``). Every enable register
       sits in the hub, so no enable path crosses the die.
     - ``make clock-report``
   * - The sweep trigger must reach the first gated edge within 5 core
       cycles of the pad (interface specification, Sweeps).
     - latency from the ``sweep_trig`` pad to the first gated edge, in core
       cycles
     - 3.01 to 3.99 core cycles (the fourth core edge after the pad's
       edge), limit 5
     - ``make trigger-latency`` (the clock hub's own bench,
       ``tb/trigger_gate_tb.sv``, 64 trigger phases)
   * -
     - slack of the pad to the first synchronizer stage, against its 3.0 ns
       bound
     - 1.112 ns
     - ``make flat-timing``

Idle power
~~~~~~~~~~

In the idle state (configured, ADCs streaming, no sweep) the standard cells
draw the share below of their power in the workload run, at the typical
corner. The chip's figure is an estimate, because
the top's power runs see each partition through its abstract, and the
partition's own runs stand in for every copy.

.. list-table::
   :header-rows: 1

   * - level
     - idle against workload
     - limit
     - run
   * - chip
     - 11.99% (estimate; 23.54 of 196.30 mW)
     - 15%
     - ``make idle-power``
   * - partition alone
     - 5.82%
     -
     - ``make idle-power``

Test
----

Ten scan chains, each on its own pads, shift at 25 MHz from the
``core_clk`` pad with ``test_mode`` and ``scan_en`` high and ``rst_n`` held
high. The tester changes ``scan_in`` 8 to 12 ns after each rising edge and
strobes ``scan_out`` 28 ns or later. The chain lengths are 108 and 4,327
flops on the top and 706 and 3,899 in each partition (the ADC-side chain
shifts in 705 cycles, since its first 13 flops take the falling edge).

Software
--------

Registers and the ring protocol are in the interface specification. A host
configures ``SWEEP_POINTS``, ``CHANNEL_SELECT``, ``LINE_THRESHOLD``,
``LINE_COUNT``, ``LINE_FREQ<i>`` and ``LENGTH_SCALE``, sets ``ENABLE``, and
reads 17-word records from ``RESULT_DATA`` while ``result_ready`` is high. A
record whose mask bit is set for a channel carries no valid length for it.
Every access is a request followed by fetches until the status is done; a
busy answer is not an error.
