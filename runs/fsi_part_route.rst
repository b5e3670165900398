Partition clock tree, routing and sign-off
==========================================

The partition was taken on from its placement through the clock tree,
routing and GDS at full size (``make part-cts part-route part-gds``), and the
whole sign-off was run on the result (``signoff run signoff/fsi_part.toml``).
On 8 threads the flow from placement to the partition's views takes about
two minutes, and two builds from the same files gave the same DEF and
netlists and a GDS that differs only in its time stamps. A whole sign-off
run takes 26 to 29 minutes, most of it in DRC.

Clock tree
----------

One tree from ``core_clk`` reaches all 4,609 clock pins. The ADC side hangs
below the scan clock mux, and the tree builder balances it through the
mux's test input, so ``adc_clk`` reaches its registers through the lower
part of the same tree. Leaf clusters hold at most 8 sinks, and the skew is
bounded at 0.4 ns, which leaves 0.1 ns of the 0.5 ns target to routing. The
tree has 930 buffers and 24 to 32 levels. At the slow corner sign-off
measures 0.21 ns of skew, a mean ``core_clk`` arrival of 2.38 ns and a mean
``adc_clk`` arrival of 1.10 ns, against 4.5 ns for ``adc_clk`` and the
6.0 ns chip budget for ``core_clk``.

The reset trees come from the repair of high-fanout nets and are timed by
recovery and removal. In functional mode the worst recovery slack is 1.58 ns
at the slow corner and the worst removal slack 0.46 ns at the fast corner.

Routing
-------

Global routing ends without overflow. The layer adjustments (65% on Metal2,
50% on Metal3, 15% above) leave 62 tracks over the adjusted capacity on 44
gcell edges, all with free tracks, and 0.1% of the die above 100% near
(900, 370) um, where the fit accumulator meets the upper SRAM row. Detailed
routing closed with no violation in under ten iterations, and the antenna
repair bridged 27 nets. Every input pin has an antenna diode beside it,
because the top sees the partition only as an abstract.

The runs table gives the clock tree and global route of route-7 as the
router's timer reads them, with one mode and corner in each session as at
sign-off. Shift mode still misses hold there by 0.10 and 0.05 ns, until the
repair after detailed routing.

Shift mode
----------

The first route was repaired in functional mode only. By the router's
reading it missed hold by 0.05 ns in functional mode and by 0.06 ns on 13
endpoints in shift mode at the slow corner (0.12 ns right after the tree).
These are the ADC lane registers, which the scan clock mux clocks from
``core_clk`` in shift mode, and port registers whose inputs count from the
mean arrival. The flow times only its own
constraints, which hold ``test_mode`` at 0, so it never saw these paths. A
last repair after detailed routing now times both modes at both corners on
extracted wires (``route_repair.tcl`` in ``tools/``). In the final run it
added 583 hold buffers.

Clock and data edges
--------------------

Sign-off then failed its clock slew check on one pin:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 217.02 ps (at most 150),
        u_fit_accumulator.y[0][1]$_DFFE_PP0P_/CLK; 1 of 4605 pins over

Repair had moved that register above the upper SRAM row, 150 um from its
leaf buffer in the SRAM band. The flow constraints now hold clock edges to
0.12 ns at the slow corner, and the worst clock pin reads 57 ps at sign-off.

With that change setup fell to +0.001 ns at sign-off while the router read
+0.21 ns. The path started at ``u_sweep_buffer.dout_hold[0][7]``, whose
output drove 0.26 pF across the upper SRAM row with a 1.6 ns edge, which
Liberty allows. The router's last repair had priced that net roughly. It
now extracts every net exactly, both repairs keep 0.1 ns in hand, and the
flow constraints hold data edges to 0.8 ns. A limit of 0.5 ns cost one more
point of utilization and left less slack.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup (ns)
     - hold (ns)
     - clock slew (ps)
     - utilization
   * - route-1
     - functional mode only
     - -0.01 (router)
     - -0.06 (router, shift)
     - not read
     - 64.6%
   * - route-2
     - repair of both modes after routing
     - +0.24
     - +0.13
     - 217
     - not read
   * - route-3
     - clock edges 0.15 ns
     - -0.035
     - +0.12
     - 77
     - not read
   * - route-4
     - 0.1 ns repair margins
     - +0.14
     - +0.13
     - 143
     - 64.7%
   * - route-5
     - clock edges 0.12 ns
     - +0.001
     - +0.12
     - 63
     - not read
   * - route-6
     - exact extraction, data edges 0.5 ns
     - +0.29
     - +0.13
     - 60
     - 65.8%
   * - route-7
     - data edges 0.8 ns
     - +0.39
     - +0.13
     - 57
     - 64.8%

Setup and hold are sign-off's, the worst over both modes and the slow, fast
and typical corners, except in route-1. The whole sign-off ran on route-4 and
route-7. Route-7 in each mode and corner:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
   * - func
     - slow
     - +0.387
     - +0.319
   * - func
     - fast
     - +1.566
     - +0.126
   * - shift
     - slow
     - +10.26
     - +0.319
   * - shift
     - fast
     - +11.23
     - +0.126

TNS is 0 in every mode and corner, and slew, capacitance and fanout meet
their limits.

Sign-off
--------

The verdict on route-7 is SIGNOFF OPEN: 27 checks pass and two are open
(``fsi_part_signoff.txt``). Placement, macros, grid, routing, antenna, DRC,
LVS, IR drop, power, every timing check in both modes, equivalence and the
gate-level testbench pass. The partition holds 37,371 placed cells at 64.8%
utilization, and draws 40.1 mW in the workload with a static drop of 0.06%
against the 1.0% share of the chip's budget. The run on route-4 had also
failed three items that the configuration now settles:

- structure: ``cfg_wdata[31:16]`` reach no register, because a partition
  register holds 16 bits at most. They are listed as unread inputs.
- crossings: the reset, pointer, arm and ready synchronizers, the FIFO words
  and ``START_FRAME`` are listed with their schemes. ``scan_out[0]`` shows
  the last flop of chain 0, on the ADC side, and is listed as read by the
  tester alone.
- record: the figures are now recorded in ``runs/signoff.csv``.

The first whole run on route-7 still failed crossings, because the new
placement had moved another flop to the end of chain 0. The entry for
``scan_out`` now names the whole ADC side.

Two items stay open in ``signoff/pending``:

- mutants: the chip testbench catches 70% of the mutants against 85%.
- rtl: the check reads ``stage_valid`` of ``cordic_vector``, a 1-bit
  unpacked array, with its bits numbered from the last element, and so finds
  9 registers that differ. The equivalence check proves the routed netlist
  equal to synthesis, where the chain is in RTL order.

Scan
----

The two chains are stitched by place after global placement, chain 0 over
the 706 flops on the ADC side of the scan clock mux and chain 1 over the
3,899 on ``core_clk``. No chain crosses between clock trees, so no lockup
latch is needed, and neither ends on a synchronizer's first stage.

Not checked
-----------

Density rules were not run, the SRAMs are black boxes to DRC and LVS, and
power leaves out glitches. The scan shift simulation, flat timing with the
top and the stricter antenna deck on the top's GDS have not been run.
