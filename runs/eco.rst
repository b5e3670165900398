Release 1.1 ECO
===============

Release 1.1 makes five status counters clear on a write: each partition's
``SAMPLE_COUNT`` and the top's ``TRIGGERS_REFUSED``, ``SWEEPS``, ``UNPAIRED``
and ``RECORDS_DROPPED`` (interface specification, section Clearing writes).
The change is made as a functional ECO on the routed databases of release
1.0 (``4dd0c98``), which stay as they are. ``eco/rtl.patch`` and the test
patches are applied to a copy under ``build/eco/src``, and each level's ECO
script (``eco/fsi_part_eco.tcl``, ``eco/fsi_top_eco.tcl``, with the shared
steps in ``eco/eco_steps.tcl``) edits that level's ``6_final.odb``.

The edit
--------

In the RTL a clear wins over an increment at the same edge, so every counter
register's next state is its old next state gated by the clear. The scripts
find the registers and the decode inputs by name, and add:

- the write decode: ``cfg_req_q & ~cfg_ack & cfg_we_q`` and address 0x10 in
  the partition, and in the top the register bank's idle state,
  ``acc_req``, ``acc_we`` and each counter's 16-bit address;
- one ``sg13g2_nor2b_1`` in front of each counter register's D pin (32 in
  the partition, 64 in the top), which passes the old D while the clear is
  low;
- buffers for the clear's fanout of 16 or 32.

The new cells go into free sites beside the registers that they feed. The
fill cells where they stand are taken out, the new cells are legalized with
every released cell fixed, and the gaps are filled again. Global routing runs
incrementally, only the touched nets lose their wires, and the detailed
router routes them again. The repair on extracted wires then runs with the
released cells locked and the untouched released nets held, so it may only
size or add cells. The stage ends with the router's DRC and wiring checks,
the fill cells, the DEF, the netlist and the GDS.

Every step ran in the router. OpenROAD writes the partition's views and the
top's parasitics, as it does for release 1.0.

Figures
-------

From the ``frozen`` check of sign-off (start: the released DEF) and the ECO
report of each level:

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
     - bound (the ECO's own estimate)
   * - cells added
     - 42: 32 nor2b_1, 4 buf_2, 1 buf_1, nor4_1, nor3_2, nand3_1, nand3b_1,
       nor2_1
     - 86: 64 nor2b_1, 8 buf_2, 6 nor4_1, 3 inv_1, nand4_1, nand3_1,
       nor3_1, nor2_1, or3_1
     - 45 and 95
   * - cells moved, removed, resized
     - 0, 0, 0
     - 0, 0, 0
     - 0 moved
   * - nets rerouted
     - 106, of which 21 neighbours
     - 202, of which 29 neighbours (3 clock leaf nets among them)
     - 120 and 230
   * - fill cells that gave way, fill cells added
     - 121, 19
     - 242, 43
     -
   * - router DRC, open nets, wiring faults
     - 0
     - 0
     -

The nets that the edit itself touches are 84 in the partition and 170 in
the top: the counter inputs, the new gate outputs, the decode's and buffers'
own nets, and the inputs that the decode loads. The rest are neighbours
whose wires the detailed router moved aside in the same routing cells, and
holding them during routing changed nothing. The first bounds (100 and 200)
left the neighbours out, and the first runs rerouted 106 and 202 nets; the
bounds now count them in. The partition's abstract written from the ECO
layout is byte for byte the released one (``make part-eco`` compares them).

The netlist difference (``make eco-diff``, ``scripts/netlist_diff.py``) finds
exactly the added ``eco_`` cells, no cell removed or resized, and the D pins
of the 32 and 64 counter registers as the only released pins that were
rewired.

First repair
------------

The first partition run let the repair touch released nets. It padded 100
released scan paths that already met hold and buffered 20 tie nets::

    [INFO RSZ-0032] Inserted 100 hold buffers.
    [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 20, moved 0, removed 0 buffers behind them.

That gave 163 cells added and 356 nets rerouted, for 2 ps of hold. The
scripts now hold every untouched released net during the repair, which
leaves 42 cells and 106 nets.

Before and after
----------------

The figures are from the whole sign-off runs of release-3 (both partitions
and the release's top) and of the ECO's top on the same build, all with the
partition's own testbench (``runs/release.rst``). Flat figures are from
``make flat-timing`` and ``make eco-flat-timing`` on that build.

.. list-table::
   :header-rows: 1

   * - figure
     - partition 1.0
     - partition 1.1
     - top 1.0
     - top 1.1
   * - setup slack (ns)
     - +0.398
     - +0.406
     - +0.506
     - +0.503
   * - hold slack (ns)
     - +0.122
     - +0.122
     - +0.128
     - +0.128
   * - router DRC, sign-off DRC and LVS
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass
   * - static IR drop, VDD
     - 0.12%
     - 0.12%
     - 1.96%
     - 1.96%
   * - power on the workload (mW)
     - 49.61
     - 49.61
     - 229.52
     - 229.54
   * - flat setup, flat hold (ns)
     - 
     - 
     - +0.277, +0.059
     - +0.277, +0.059

The top's power counts its own cells and each partition's power from the
partition's own run, once for every copy.
The counters' own paths have room: at the partition's ``sample_count`` D
pins the router's setup slack went from 0.920 to 0.568 ns and hold from
0.179 to 0.251 ns, and at the top's counters from 1.442 to 1.144 ns and
0.208 to 0.262 ns. IR drop is given at the power of the partition
testbench's workload for both releases (release-3).

The routed partition with its 42 ``eco_`` cells marked in blue over the
released cells, routing left out, and a 140 um zoom on the counter clears
(``make eco-image``):

.. image:: ../doc/fsi_part_eco.png
   :width: 400

What failed or was not checked
------------------------------

- The first repair touched released nets (above); the scripts now hold them.
- The first netlists of the ECO kept the bond pads, the pad ring's fill and
  its corners, which the flow's netlist leaves out, and the equivalence
  checker refused the top's (``bondpad_70x70 is defined nowhere``). The
  netlist writer now leaves out every cell class without logic.
- The nets-rerouted bounds were raised once, as said above.
- The chip testbench's clear in the first cycle after a reset cannot land in
  that cycle through the ring, which takes about 120 core cycles; it uses the
  first packet that the chip takes instead. The partition testbench clears
  at the partition's own port.
- The chip testbench's netlist runs take the partitions as RTL, as in release
  1.0, so the partition's ECO netlist runs only under its own testbench.
- Fill is still not seen by extraction (as in release 1.0).
