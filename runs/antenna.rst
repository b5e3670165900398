Antenna diodes and margins at the top
=====================================

Sign-off's antenna check runs the kit's antenna deck, which decides once,
from the finished net, whether a gate is joined to a diode. Two own runs
read the chip GDS more strictly, with a diode or driver counted only from
the metal level that joins it: ``make top-antenna`` fails on any ratio at
or over the limits (Ant.b 200 for the cumulative metal ratio, Ant.d 20 for
the vias), and ``make top-antenna-survey`` lists every gate from a
cumulative metal ratio of 120 with its ratios (``scripts/strict_antenna.py``).

The top's antenna steps
-----------------------

Release 1.5's top flow has three antenna steps of its own besides the
stock repairs after global and detailed routing:

- Before global routing (``flow/fsi_top/block_diodes.tcl``): a diode beside
  every gate on a net that a partition output or a pad drives, and beside
  every signal input of a partition or an SRAM that no standard cell drives
  from within 20 um (``block_diodes_common.tcl`` says which nets are left
  out and why). The partitions' and pads' abstracts carry no diffusion and
  the partitions' no gate area, so the router cannot judge these nets, and
  an SRAM's own wire takes up to 41% of the limit. A diode that
  legalization puts beyond its reach (10 um from a gate, 20 um from a
  block pin) is removed again and the pin is named in the log.
- After the last timing repair (``block_diodes_route.tcl``): the same for
  every such pin that the repairs left without a diode within reach, with
  only the new diodes legalized and their nets routed again.
- Last (``antenna_margin.tcl``): the antenna repair with a margin of 25%
  (``ROUTE_ANTENNA_MARGIN``), and a diode beside each gate that it leaves,
  for up to four rounds, until no ratio in the router's verbose antenna
  report is over 75% of its limit. What stays over is listed in the
  route's ``antenna_margin.rpt`` and warned of.

Release 1.5
-----------

What was found
^^^^^^^^^^^^^^

A measure of release 1.4's chip GDS that counts each driver and diode only
from the metal that joins it gave 222 on TopMetal1 against 200 for gate
``_32566_/A`` (net ``net4631``, driven by ``rebuffer4631`` about 446 um away):
its route climbs to a TopMetal1 stub beside the gate, and the driver joins
it only through TopMetal2. The router's verbose check and the stricter deck
both count 193.3 there (TopMetal1 alone 180.5) and pass it, as does
sign-off. The stock repair aims at the limit itself: in release 1.4's
routed top the router counted 132 ratios over 150, the highest 198.5, and
the stricter deck listed 188 of the top's own gate shapes at 150 or more.

Runs
^^^^

- flow15 (``make top-gds top-fill`` at ``6cbb5ad``): 906 diodes beside
  gates and 1,034 beside block inputs before global routing (14 targets
  with no site within reach: seven ``cfg_wdata`` and one ``ref_point`` pin
  of the partitions, and six gates); 176 and 342 more after the last repair
  (107 targets without a site within reach: 51 partition ADC pins now
  driven through buffers that the repairs added, 46 repair buffers on nets
  from partition outputs or pads, 8 partition control pins, 2 registers);
  the margin step started at 107 ratios over 150 by the router's count, and
  ended with none after two rounds and 2 gate diodes. 2,462 diodes in all (1,150 in release 1.4).
- antenna15 (``make top-antenna`` on flow15's filled GDS, 4 threads,
  25 min): 0 markers in all 31 rules.
- survey14 and survey15 (``strict_antenna.py survey`` from 120, on release
  1.4's and flow15's chip GDS; the partitions' outlines from flow15's DEF,
  which places them as release 1.4 did):

  .. list-table::
     :header-rows: 1

     * - gate shapes
       - release 1.4
       - release 1.5
     * - the top's own gates, highest
       - 198.5
       - 149.9
     * - the top's own gates at 150 or more
       - 188
       - 0
     * - inside the partitions, highest
       - 199.2
       - 199.2

- sign15-part and sign15-top (``signoff run``, ``--record`` at the top):
  SIGNOFF PASS at both levels, 30 checks each; the top's setup +0.574 ns,
  hold +0.136 ns, IR drop 1.95% (VSS 1.79%), power 227.68 mW, coverage
  98.6/98.3%, mutants 29 of 30 and 17 of 20, standard-cell area
  613,245 um2 (616,078 in release 1.4), wire 2.663 m
  (``fsi_top_15_signoff.txt``).
- checks15 (the own checks of ``make signoff`` on flow15, each run on its
  own): four-state reset check, trigger latency 3.01 to 3.99 cycles, fill
  windows (Metal2 40.55%), the wide-line spacing (0 markers), scan shift of
  all ten chains, equivalence of both netlists, flat timing (func slow
  +0.242 ns, hold at the fast corner +0.061 ns in both modes), clock report
  (func slow: ``core_clk`` skew 0.140 ns in each partition and 0.273 ns
  die-wide, insertion 4.016 ns; ``adc_clk`` 0.054 ns, 2.312 ns) and idle
  power 10.39%: all pass.

The 48 gates that kept no diode are judged by the router's count as on
nets with no driver at all, which is the worst case, and none of them is
over 150. The 59 partition pins that kept none have the partition's own
diode beside each pin (``flow/fsi_part/port_diodes.tcl``), joined below the
pin's metal.

Not checked
^^^^^^^^^^^

The measure that gave 222 is not on this machine; the margin is sized from
that one gate (222 against the router's 193.3, 15% more). The partition's
own gates, which the top does not route, reach 199.2 in the survey: the
partition's flow repairs at the limit, with no margin, and has not been
changed in this release.

Core rings (TM2.bR)
^^^^^^^^^^^^^^^^^^^

Release 1.4's VDD and VSS core rings, 10 um wide on TopMetal1 and
TopMetal2, stood 3.0 um apart along the whole core. The kit's TopMetal2
rule TM2.bR asks 5.0 um beside a line wider than 5.0 um over a run of more
than 50 um. Sign-off's DRC passed them, and so did the kit's own TopMetal1
and TopMetal2 tables (``run_drc.py --table topmetal1 --table topmetal2``,
recommended rules on, 80 s; run wide14). ``scripts/wide_spacing.py``
measures the rule on the merged layer and found the two markers, at
(1680.00, 343.10) and (1680.00, 3017.32). ``flow/fsi_top/pdn.tcl`` now
spaces the rings 5.0 um apart, so the outer ring lies 2.0 um nearer the
pads (9.6 um from their inner edge). On flow15 both find no marker (wide15),
and ``make top-wide-spacing`` runs in CI and in ``make signoff``. TopMetal1
has no such rule in the kit; measured the same way, the only TopMetal1
lines that would break it lie in the pad ring, inside the kit's I/O cells
and bond pads.

Release 1.4
-----------

What was found
^^^^^^^^^^^^^^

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
^^^^^

``flow/fsi_top/partition_diodes.tcl`` (now ``block_diodes.tcl``) put a diode beside every gate on a
partition output net before global routing (899 in flow13). The repairs
after it (after global routing and after detailed routing) insert buffers on
these nets; a buffer that takes over the partition's net has no diode of its
own, and the diode of the gate that it now drives is on the buffer's output
net. In flow13's routed top, 131 gates on partition output nets had no diode
on their net at all and 112 more had none within 10 um; the four above are
those of them with long Metal4 wires.

Fix
^^^

The top's step after detailed routing (``flow/fsi_top/route_hook.tcl``)
now runs the repair that both levels run and then
``flow/fsi_top/partition_diodes_route.tcl`` (now ``block_diodes_route.tcl``):
every gate on a partition output net without a diode on that net within
10 um gets one at its place; only the new diodes are legalized (every other
cell is locked), their nets' wires are removed and routed again
incrementally, and the router's check must end with no violation. In run
flow14 it added 243 diodes on 243 nets (1,150 diodes in the top against 907
before; the furthest from its gate is 26.2 um, after legalization at 84%
utilization). Nothing before the step changed, so the partition, its views
and the top up to the last repair are those of release 1.3.

Results
^^^^^^^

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
^^^^^^^^^^^

The stricter deck is a derived copy of the kit's, not a foundry rule deck;
it judges every gate against the limits without a diode, which is the
strict reading. Fill is not in extraction, as before.
