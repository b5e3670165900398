Integration notes
=================

The chip is delivered as one top-level GDS with its pad ring, built from the
top ``fsi_top`` and four placements of the hardened partition ``fsi_part``.
These notes are for the team that puts the die into its package and system.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - view
     - partition
     - top
   * - GDS
     - ``fsi_part.gds``
     - ``fsi_top.gds`` (partitions and SRAMs merged, seal ring and density
       fill added)
   * - LEF abstract
     - ``fsi_part.lef``
     - not needed above the die
   * - Liberty
     - ``fsi_part_{slow,typ,fast}.lib``, each written in a session with one
       corner loaded
     - none
   * - netlist
     - ``fsi_part.v``
     - ``fsi_top.v``
   * - SPEF
     - one per corner
     - one per corner
   * - SDC
     - ``fsi_part.{func,shift}.sdc``
     - ``fsi_top.{func,shift}.sdc``

``MANIFEST.sha256`` lists every file with its checksum. The partition's
timing views leave ``test_mode`` free, so one view serves both modes: its
ADC-side registers carry arcs from both ``adc_clk`` and ``core_clk``. A top
that instantiates the partition must bound the ``adc_clk`` to ``core_clk``
checks at the ADC lanes in functional mode, as ``fsi_top.func.sdc`` does.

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

Clock and reset figures
~~~~~~~~~~~~~~~~~~~~~~~

Measured by flat timing of the routed chip at the slow corner in functional
mode (``runs/flat_timing.rst``):

.. list-table::
   :header-rows: 1

   * - clock
     - insertion from the pad
     - skew
   * - ``core_clk``
     - 3.82 ns
     - 0.279 ns over every register, 0.179 ns in each partition
   * - ``adc_clk<p>``
     - 2.39 ns
     - 0.070 ns
   * - ``ring_clk``
     - 1.63 ns
     - 0.051 ns

Each of the ten reset domains asserts asynchronously from ``rst_n`` and
releases through its own synchronizer. Recovery and removal are met at
sign-off in both modes at every corner. In the idle state (configured, ADCs
streaming, no sweep) the chip's standard cells draw 12.3% of their power in
the workload run (``runs/idle_power.rst``).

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
