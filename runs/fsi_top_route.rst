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

