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
     - ``fsi_top.gds`` (partitions and SRAMs merged)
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
     - ``constraints/fsi_part.{func,shift}.sdc``
     - ``constraints/fsi_top.{func,shift}.sdc``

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

Software
--------

Registers and the ring protocol are in the interface specification. A host
configures ``SWEEP_POINTS``, ``CHANNEL_SELECT``, ``LINE_THRESHOLD``,
``LINE_COUNT``, ``LINE_FREQ<i>`` and ``LENGTH_SCALE``, sets ``ENABLE``, and
reads 17-word records from ``RESULT_DATA`` while ``result_ready`` is high. A
record whose mask bit is set for a channel carries no valid length for it.
Every access is a request followed by fetches until the status is done; a
busy answer is not an error.
