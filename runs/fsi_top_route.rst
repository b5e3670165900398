Top clock tree, routing and GDS
===============================

The top was taken from its placement through scan stitching, the clock
tree, routing and the GDS merge with the four partitions
(``make top-gds``), and sign-off was run on it group by group. On 8 threads
the flow from synthesis to the top's GDS and parasitics takes about two
minutes. The runs below are named top-route-N in the runs table.

Scan
----

The swap after the floorplan replaced all 4,435 flops with
``sg13g2_sdfrbp_1``, and the stitch after global placement built two chains
from the scan pads' core pins: 108 flops behind the ``ring_clk`` scan clock
mux and 4,327 on ``core_clk``. Neither chain crosses between clock trees, so
neither needs a lockup latch. ``make scan-shift-chip`` shifts a flush pattern
through all ten chains of the routed netlists and passes.

The first shift-mode report missed hold by 3.0 ns at the ``scan_in`` pads:

::

    Startpoint: scan_in[1] (input port clocked by core_clk)
    Endpoint: u_ref_capture.u_line_finder.u_divider.remainder[21]$_DFFE_PP0P_
       0.493   data arrival time
       3.525   data required time
      -3.031   slack (VIOLATED)

The constraint let the tester change ``scan_in`` at the clock edge, while
the chains' first flops are clocked about 3.7 ns after the pad. The
specification now has the tester change ``scan_in`` 8 to 12 ns after the
edge (a fifth of the 40 ns shift cycle), and shift mode constrains that.

Clock tree
----------

The tree balances the partitions' ``core_clk`` pins by the insertion delay
in their timing views, so the top's own registers are clocked about as late
as the partitions' registers. Flat timing of the whole chip (``make
clock-report``) measures, at the slow corner in functional mode:

.. list-table::
   :header-rows: 1

   * - clock and registers
     - skew (limit)
     - insertion from the pad (limit)
   * - ``core_clk``, every register of the chip
     - 0.279 ns (0.8)
     - 3.82 ns (6.0)
   * - ``core_clk``, each partition
     - 0.179 ns (0.5)
     - 3.70 to 3.74 ns
   * - ``adc_clk<p>``, its partition
     - 0.070 ns (0.5)
     - 2.39 ns (4.5)
   * - ``ring_clk``, the top
     - 0.051 ns
     - 1.63 ns

Skew here is the spread of clock arrival over the registers of a set, not
``report_clock_skew``.

Routing
-------

Global routing leaves 142 tracks over the adjusted capacity on 120 gcell
edges, all with free tracks. Detailed routing ends with no violation. The
repair step places 904 antenna diodes beside the top's gates that partition
outputs drive, since the partitions' abstracts carry no antenna values.

Faults met on the way
---------------------

.. list-table::
   :header-rows: 1

   * - run
     - failure
     - cause
     - fix
   * - top-route-1
     - the repair on extracted wires after detailed routing stopped with an
       internal error (index out of bounds in the router's buffer sites)
     - a fault of the router at this level
     - the top goes to the finish without that repair, and met timing at
       sign-off without it
   * - top-route-2
     - the stage reports and the flow's final report stopped: "94 faults
       of the layout; no parasitics are kept"
     - every port net joins the pad cell and its bond pad where their pins
       abut, with no wire, and the router's extraction reads that as open
     - the stage reports keep the extraction anyway, the final report uses
       the global route's estimate, and the top's SPEF comes from OpenROAD
   * - top-route-3
     - sign-off could not load the layout: unknown cells ``bondpad_70x70``,
       ``sg13g2_Corner``; then ``DRT-0302 Unsupported multiple pins on
       bterm adc_clk0``
     - the kit's views that sign-off reads have no pad cells, and each port
       had a pin on the pad cell and one on the bond pad
     - the top's configuration names the platform's views with the pad cells
       and bond pad, and the floorplan keeps each port's pin on its bond pad
   * - top-route-3
     - crossings: 4,431 crossings from ``rst_n`` unlisted
     - synthesis merged the reset synchronizer's scan bypass with the
       release logic, so the raw ``rst_n`` reached every flop's clear
     - the bypass is a kit mux in ``reset_sync``; the ring interface's
       toggles, held fields and the partition resets are listed
   * - top-route-3
     - slack: the partition's clock pin missed its minimum period by 0.07 ns
     - the router's extraction and timer read the routed partition's worst
       path at -0.07 ns, sign-off at +0.24 ns
     - the partition's views come from OpenROAD, as sign-off's figures do
   * - top-route-4
     - constrained: ``scan_out[2,4,6,8]`` unconstrained in shift mode
     - the views were written with ``test_mode`` at 0, so the ADC-side
       chain had an arc from ``adc_clk`` only, which shift mode holds at 0
     - the views leave ``test_mode`` free; in functional mode the top bounds
       the resulting ADC-lane checks against ``core_clk`` by one ADC period

Results
-------

Sign-off of the routed top with every group but ``drc``, ``lvs`` and
``mutants`` (run so_top_f, then so_top_g after the last constraint change):

::

    PASS  slack        36 of 36 items passed
    PASS  constrained  19 of 19 items passed
    PASS  crossings    9 of 9 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      18 of 18 items passed
    figures: period_ns=6.666 setup_slack_ns=0.63709 hold_slack_ns=0.058197

Flat timing of the whole chip (``make flat-timing``, both levels' final
netlists and OpenROAD's parasitics, after the partition's clock slew fix and
the top's 0.15 ns hold margin) passes in both modes at both corners. With
0.1 ns of hold margin at the top it had missed hold by 0.001 ns on one top
scan path at the fast corner.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup slack (ns)
     - hold slack (ns)
   * - func
     - slow
     - +0.124
     - +0.137
   * - func
     - fast
     - +2.094
     - +0.032
   * - shift
     - slow
     - +8.322
     - +0.137
   * - shift
     - fast
     - +8.019
     - +0.032

The router's own stage reports still show ``sweep_trig`` at -1.85 ns at the
slow corner, because its extraction counts each bond pad as 1.6 pF of wire
behind the constrained driving cell. Sign-off and flat timing, on OpenROAD's
extraction, do not.

Equivalence of the top's final netlist with its RTL (``make equiv-top``)
passes.

Whole sign-off
--------------

The first whole run read a static drop of 4.4% on VDD (limit 2%): the
floorplan's one-pin-per-port rule had also cut each supply port to one pad,
so the grid was fed at one pad. Supply ports now keep a pin on each of
their four pads, and the drop reads 1.79%.

The last whole run (top-route-5, ``runs/fsi_top_signoff.txt``) took 41
minutes on the GDS with the kit's seal ring and the density fill, with the
kit's main and density rules:

::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          26 of 26 items passed
    FAIL  drc          3 of 4 items passed
          fail rule/TM2.bR: 1 ... at (1674.00, 3003.36) in fsi_top
    OPEN  levels       0 of 1 items passed
    SIGNOFF FAIL fsi_top (not signed off): 28 passed; failed: drc; open: levels
    figures: setup_slack_ns=0.51418 hold_slack_ns=0.09876 power_mw=193.36

The DRC marker is an edge pair along the whole north side of the core: the
last TopMetal2 strap of the core grid (2.2 um wide at y = 2999.8 um, the
strap pitch of 37.8 um puts it 1.5 um inside the core edge) and the 10 um
TopMetal2 core ring, which starts 4.5 um above the core edge. They run
4.92 um apart against 5.0 um for lines wider than 2.5 um with a long
parallel run. The marker stands in ``signoff/pending``. The 1,128 Pad.fR markers where each bond pad meets its
I/O cell are the kit's own and not counted.

A trial with the ring 5.5 um outside the core (top-route-6, not landed)
cleared TM2.bR, but the rebuilt layout failed two other checks at sign-off:

::

    FAIL  electrical   slew/func/slow_1p08V_125C: u_pad_ring.u_pad_scan_in_9.u_cell/p2c 1.294 ns (at most 1.2)
    FAIL  drc          rule/M2Fil.h: ... 800.0 x 800.0 um2 chip area [%]: 25.00 at (1600.00, 2000.00)
    SIGNOFF FAIL fsi_top (not signed off): 27 passed; failed: drc, electrical; open: levels
    figures: setup_slack_ns=0.44251 hold_slack_ns=0.11371

The Metal2 fill in the spine's 800 um windows had little margin (23 to 25%
before the fill's shifted strips), and the new placement dropped one window
under 25%. The scan input pad drives its long net to the partition without a
buffer close to the pad. Both need a change before the ring offset can land:
more Metal2 fill in the spine windows, and a buffer after each scan input
pad. The landed layout is top-route-5.

Grid, pad buffers and the repair after routing
----------------------------------------------

The landed layout is top-route-7. Three changes go into it, and the
placement and the ring stay where they were.

- The grid script derives each TopMetal strap offset from the core's size.
  The straps are centred in the core with as many as keep 0.5 um from its
  edges, since the ring lies 4.5 um outside the core and a strap wider than
  2.5 um needs 5.0 um to it. The last TopMetal2 strap is now 10.96 um from
  the ring (4.92 um before), and TopMetal1's end straps are 19.3 um from it.
- The eight partition scan inputs, whose pads drive nets of 1,450 to
  2,440 um, get a buffer next to their pad (``flow/fsi_top/pad_buffers.tcl``).
  Nets under 1,000 um, among them every ADC lane, keep the pad as driver.
- The routed top gets the repair on extracted wires that the partition has.

The repair first stopped as in top-route-1. Its log names no net::

    [INFO RCX-0912] Round 2 undone: what it won weighs less than what it lost in total slack, hold or limits: ...
    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |     42513
    [CRITICAL LPN-0009] internal error: panicked at crates/lp-opt/src/buf/sites.rs:98:64:
    index out of bounds: the len is 700 but the index is 700

It stops in the slew and load pass of the third round, in which buffers go
near their nets. The index is one past the core's 700 rows, so a buffer
site was sought at or above the core's top edge. With every net of a pad
cell marked don't-touch it stopped in the same place (trial A), so the net
is not a pad net. Without that pass (trial B) the repair ran to its end.
The top therefore skips it, and the pad buffers and the repair before
routing keep slew and load.

Trial B showed a second fault: the repair read each mode's constraints with
ideal clocks, and so saw -1.2 ns of hold at the partitions' pins (the
figure of the placement, before the tree) and added 373 delay cells to
paths into the partitions. Setup at sign-off fell from +0.514 to +0.039 ns on
``cfg_wdata[2]`` into partition 3, behind five of them. With the clocks
propagated the repair read hold at +0.10 ns, but aiming for the tree's
0.15 ns margin took 1,595 delay cells without moving its worst end, and one
of them drove an SRAM address pin at 0.697 ns against the pin's 0.595 ns.
With a margin of 0.1 ns after routing it adds 509 (trial C), which is what
landed.

.. list-table::
   :header-rows: 1

   * - run
     - repair after routing
     - setup (ns)
     - hold (ns)
     - slew and load
   * - top-route-5
     - none
     - +0.514
     - +0.099
     - pass
   * - trial B
     - ideal clocks, hold margin 0.15
     - +0.039
     - +0.105
     - pass
   * - trial with propagated clocks
     - hold margin 0.15, 1,595 delay cells
     - +0.455
     - +0.155
     - 1 pin over (SRAM ``A_ADDR[5]``)
   * - top-route-7 (trial C)
     - hold margin 0.1, 509 delay cells
     - +0.467
     - +0.134
     - pass

Slack and limits are sign-off's (``--only slack,electrical``). The router's
own reading of the top stays at -1.9 ns of setup on the port paths, because
its extraction counts each bond pad as wire, so the repair changes nothing
there.

Static IR drop then read 2.01% on VDD at partition 1 (limit 2%, 1.79% in
top-route-5). The straps keep their count, but the whole core's current
runs along them to the ring, so the TopMetal2 straps went from 2.2 to
4.0 um at the same pitch and centres. The drop reads 1.67% on VDD and
1.54% on VSS (``--only ir``), with setup +0.506 ns and hold +0.128 ns.

Flat timing on the final top-route-7 (``make flat-timing``) improves at
both ends: func slow setup from +0.124 to +0.277 ns, fast hold from +0.032
to +0.059 ns (``runs/flat_timing.rst``).

The fill (``runs/fill.rst``) then gave a whole-die DRC run of its own
(``--only drc,lvs``). TM2.bR passed, and so did LVS, but 314 Metal3 fill
pieces at the seal ring's chamfered corners lay off the 5 nm grid
(``metal3_filler_Offgrid``), because a piece laid as the room lies took the
45 degree edge. Such pieces are now cut back to a box on the grid. The DRC
run on the refilled GDS is recorded in ``runs/fsi_top_signoff.txt``.

Before and after on sign-off's figures:

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-5
     - top-route-7
   * - setup, hold (ns)
     - +0.514, +0.099
     - +0.506, +0.128
   * - static drop VDD, VSS
     - 1.79%
     - 1.67%, 1.54%
   * - worst pad pin slew
     - 1.294 ns at ``scan_in[9]`` (top-route-6)
     - no pin over its limit; 0.359 ns at ``adc_lane0[8]``'s core pin, the
       worst pad pin on the slow corner's reported paths
   * - lowest 800 um window, Metal2
     - 24.995% (top-route-6)
     - 40.41%
   * - TM2.bR markers
     - 1
     - 0
   * - power, workload run
     - 193.4 mW
     - 196.7 mW
