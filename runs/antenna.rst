Antenna diodes on partition output nets (release 1.4)
=====================================================

What was found
--------------

Sign-off's antenna check runs the kit's antenna deck, which decides once,
from the finished net, whether a gate is joined to a diode, and then judges
every metal level by that answer. A gate on a top net that a partition
output drives reaches its driver's drain only through the partition's own
upper metal, so while the top's lower metals are made it has no diode unless
one sits beside it and is joined on those lower metals. The kit's deck does
not see this, and the partition's abstract has no antenna values that would
let the router see it.

``make top-antenna`` (``scripts/strict_antenna.py``) derives a stricter deck
from the kit's at run time, in which a level's ratio counts only where no
diode is joined up to that level, and fails on any marker. Its tests show it
failing where the kit's deck passes (a gate whose diode only Metal2 joins).

Run antenna13 (release 1.3's chip GDS,
``build/handoff-1.3/fsi_top/fsi_top.gds``, 22 min at 8 threads) gave 32
markers, all Ant.b (the cumulative metal ratio without a diode, limit 200)
on four nets, two gate shapes each, from Metal4 up:

.. list-table::
   :header-rows: 1

   * - partition output
     - gate
     - Metal4 ratio
     - cumulative ratio
   * - ``u_part0/dec_diff[20]``
     - ``rebuffer11880`` (``sg13g2_buf_1``)
     - 206.9
     - 209.9
   * - ``u_part2/fit_sum_xy[52]``
     - ``hold12375`` (``sg13g2_dlygate4sd1_1``)
     - 167.6
     - 208.2
   * - ``u_part3/fit_sum_xy[50]``
     - ``hold12258`` (``sg13g2_dlygate4sd1_1``)
     - 192.6
     - 210.7
   * - ``u_part3/fit_sum_xy[8]``
     - ``rebuffer11926`` (``sg13g2_buf_1``)
     - 256.5
     - 270.0

Cause
-----

``flow/fsi_top/partition_diodes.tcl`` puts a diode beside every gate on a
partition output net before global routing (899 in flow13). The repairs
after it (after global routing and after detailed routing) insert buffers on
these nets; a buffer that takes over the partition's net has no diode of its
own, and the diode of the gate that it now drives is on the buffer's output
net. In flow13's routed top, 131 gates on partition output nets had no diode
on their net at all and 112 more had none within 10 um; the four above are
those of them with long Metal4 wires.

Fix
---

The top's step after detailed routing (``flow/fsi_top/route_hook.tcl``)
now runs the repair that both levels run and then
``flow/fsi_top/partition_diodes_route.tcl``:
every gate on a partition output net without a diode on that net within
10 um gets one at its place; only the new diodes are legalized (every other
cell is locked), their nets' wires are removed and routed again
incrementally, and the router's check must end with no violation. In run
flow14 it added 243 diodes on 243 nets (1,150 diodes in the top against 907
before; the furthest from its gate is 26.2 um, after legalization at 84%
utilization). Nothing before the step changed, so the partition, its views
and the top up to the last repair are those of release 1.3.

Results
-------

- antenna14 (``make top-antenna`` on flow14's filled GDS, 8 threads,
  about 25 min): 0 markers in all 31 rules of the stricter deck.
- antenna-part (``python3 scripts/strict_antenna.py run
  build/fsi_part/final.gds fsi_part DIR --threads 8`` on the partition's GDS
  alone, as another top would take it, 6 min 37 s): 0 markers. Its inputs'
  own diodes (``flow/fsi_part/port_diodes.tcl``) are joined on the lower
  metals, so the partition needs no diode from the level above.
- sign14-top (``signoff run signoff/fsi_top.toml --record``): SIGNOFF PASS,
  30 checks, the same figures as sign13-top within rounding: setup
  +0.401 ns, hold +0.144 ns, IR drop 1.95% (VSS 1.79%), power 228.48 mW,
  coverage 98.6/98.3%, mutants 29 of 30 and 17 of 20; standard-cell area
  616,078 um2 against 614,755 (``fsi_top_14_signoff.txt``).
- checks14 (the own checks of ``make signoff`` on flow14): four-state reset
  check, trigger latency 3.01 to 3.99 cycles, fill windows (Metal2 40.63%),
  scan shift of all ten chains, equivalence of both netlists, flat timing
  (func slow +0.242 ns, func fast hold +0.102 ns, shift fast hold
  +0.089 ns), clock report (``core_clk`` skew 0.140 ns in each partition,
  0.232 ns die-wide, insertion 4.428 ns; ``adc_clk`` 0.054 ns, 2.315 ns)
  and idle power 10.46%: all pass.

Not checked
-----------

The stricter deck is a derived copy of the kit's, not a foundry rule deck;
it judges every gate against the limits without a diode, which is the
strict reading. Fill is not in extraction, as before.
