Release 1.2 ECO
===============

Release 1.2 fixes both faults of ``runs/errata.rst`` as a functional ECO on
the routed databases of release 1.1, which stay as they are. The fix is in
the partition. The top has no logic change and gets a 1.2 stage of its own,
which times release 1.1's top with the 1.2 partition views and merges the
1.2 partition GDS. ``eco/rtl12.patch`` and the test patches
(``eco/tb_part12.patch``, ``eco/tb_chip12.patch``) were applied after release
1.1's patches to a copy under ``build/eco12/src`` (``make eco12-src``). The
test patches have since been retired: their output, byte for byte, is
committed as ``tb/release12/part/fsi_part_tb.sv`` and
``tb/release12/fsi_tb.sv``, which the 1.2 configurations read, and
``make eco12-src`` applies only the RTL patches.

The fix
-------

The interface specification (ADC lanes, ADC crossing) states the fixed
behaviour, and the design review table has a row for each case (E1 to E10).

- ``part_control`` adds ``arm_q`` and ``sweep_odd``. ``sweep_odd`` flips one
  core cycle after each disarming, so that ``{sweep_odd, arm}`` changes one
  bit per core edge. ``adc_capture`` synchronizes ``sweep_odd`` in
  ``u_sweep_odd_sync`` beside ``u_arm_sync`` and keeps ``sweep_next``, the
  value that the next sweep carries. A sweep starts when ``arm_sync`` is high
  and ``sweep_odd_sync`` equals ``sweep_next``, so the ADC side needs no
  clock edge while the sweep is disarmed.
- An accepted ``swp_start`` ends the quiet count at once (``quiet_count``
  loads 64), and the ``sweep_start`` pulse clears every valid flag of the
  serializer, filter, CORDIC and unwrap stages and the unwrap stage's
  ``started`` flags. A point on ``pt_valid`` in the ``sweep_start`` cycle
  itself reaches the point count and the ``dec_`` registers through a gate
  that ``sweep_start`` closes. No data of an aborted sweep reaches the new
  one, so the partition arms on the second edge after it takes
  ``swp_start`` once its FIFO is empty.
- A new sweep can now start while ``armed`` is high, which the released
  logic never met. Synthesis had left ``arm_rise`` out of the take branch of
  ``first_pending``, ``overflow``, ``tag[3]`` and the ``start_frame``
  enable, and the ECO adds it there.

The ECO
-------

``eco/fsi_part_eco12.tcl`` starts from ``build/eco/fsi_part/final.odb``
(release 1.1's routed partition) and uses the steps of release 1.1
(``eco/eco_steps.tcl``) and ``eco/eco12_steps.tcl``:

- five ``sg13g2_sdfrbp_1`` scan flops, each with the reset and scan enable
  of its domain's neighbour (``u_part_control.arm`` on the core side,
  ``u_adc_capture.u_arm_sync.stage1`` on the ADC side);
- the core flops on ``clknet_leaf_317_core_clk``, ``arm``'s own leaf (6
  sinks before, 8 after). The arm synchronizer's ADC leaf already drives 8
  sinks, Liberty's fanout limit, so the script gives the new ADC flops the
  nearest ADC leaves with room: both synchronizer stages on
  ``clknet_leaf_42__00151_`` (6 to 8, 50 um from the arm synchronizer),
  ``sweep_next`` on ``clknet_leaf_44__00151_`` (7 to 8). No clock tree cell
  is moved, resized or added;
- the two synchronizer stages placed side by side in the row of the arm
  synchronizer, with nothing between them;
- the gates of the sweep code, the flush, the quiet count load, the
  priority terms and the ``pt_valid`` gate, in free sites beside the logic
  they serve, and the buffers that the repair adds;
- scan: the ADC flops are stitched into the ADC chain ahead of the arm
  synchronizer, the core flops into the core chain ahead of ``arm``, by a
  scripted step.

Every released cell stays where it is. The fill cells where the new cells
stand are taken out, the new cells are legalized with every released cell
fixed, the touched nets are routed again, the repair may only size or add
cells, and fill and GDS follow, as in release 1.1.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - goal (configuration)
   * - cells added
     - 60: 5 sdfrbp_1, 36 nor2b_1, 3 xor2_1, 2 or2_1, 8 buf_2, 5 buf_1,
       1 dlygate4sd2_1
     - at most 61
   * - cells moved, removed, resized
     - 0, 0, 0
     - 0 moved
   * - nets rerouted
     - 130 (sign-off's frozen check; the ECO report counts 128, 19 of them
       neighbours that the router moved aside)
     - at most 140
   * - scan chains, ADC and core
     - 706 and 3,899 flops before, 709 and 3,901 after
     -
   * - router DRC, open nets, wiring faults
     - 0
     -
   * - router timing, setup and hold (ns)
     - 0.202 and 0.087 whole design; 2.215 and 0.162 at the edited D pins
     -

The goals were set from the edit list after the first ECO runs, not before
them, and were kept through the later fixes. The partition's abstract from
the 1.2 layout is byte for byte release 1.1's (``make part-eco12`` compares
them), so no partition port was needed. The top's DEF and netlist are
release 1.1's byte for byte (``make eco12-diff-fsi_top``), so the top's
configuration has no ``[frozen]`` table: the frozen check does not compare
a layout with itself ("frozen.start is the final layout itself"), and the
byte comparison stands in for it, with 0 cells added, moved or rerouted.

``make eco12-diff-fsi_part`` (``scripts/netlist_diff.py`` against release
1.1) passes: the added cells are exactly the ``eco12_`` cells and the five
new registers, and the rewired released pins are the D pins of the flushed
flags, the quiet count and the three ADC registers, the loads of the
``start_frame`` enable, the start gate's ``A_N``, ``pt_valid``'s one
functional load, the scan inputs of the two released flops that the new flops
now feed, and 11 released pins that the repair put behind new buffers (reset,
scan enable and ``arm`` leaves), each listed in ``netlist_diff.txt``.

The routed 1.2 partition with release 1.1's ECO cells in blue and release
1.2's in red over the released cells, routing left out, and a 110 um zoom on
the new flops beside the arm synchronizer (``make eco12-image``):

.. image:: ../doc/fsi_part_eco12.png
   :width: 600

The top has no 1.2 cell of its own. Its picture marks release 1.1's 86 top
cells, with the four partitions outlined:

.. image:: ../doc/fsi_top_eco12.png
   :width: 600

What the checks found
---------------------

- The first ECO netlist failed sign-off's ``equiv`` and ``rtl`` on 35
  registers (``first_pending``, ``overflow``, ``tag[3]`` and
  ``start_frame[31:0]``), and ``make equiv-part-eco12`` gave "different".
  This was the dropped ``arm_rise`` term above. ``make
  equiv-part-eco12-bad`` (release 1.1's netlist against the 1.2 RTL) fails,
  as it must.
- The 1.2 partition bench failed the abort and overflow runs on the first
  1.2 RTL: an output flushed in the ``sweep_start`` cycle still set its
  channel's ``started`` flag. ``sweep_start`` now wins.
- Hand-made mutants of the new logic (below) found that a point on
  ``pt_valid`` in the ``sweep_start`` cycle counted as a point of the new
  sweep when the restart came 16 cycles after ``swp_abort`` fell. The gate
  in front of ``pt_valid``'s loads fixes it, and the abort run's restart at
  16 cycles fails without it::

     fail run/test=abort: BENCH FAIL point 0 of channel 0 came after 1 points of it

- The first whole sign-off run of the partition failed ``electrical``: the
  arm synchronizer's ADC leaf drove 11 sinks against Liberty's limit of 8::

     fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_43__00151_/Y 11 (at most 8)

  The script now picks leaves with room and stops if a leaf would exceed 8.
- ``scripts/netlist_diff.py`` first failed on the 11 released pins that the
  repair had put behind new buffers. Its ``--buffered`` option passes a pin
  that moved behind a chain of new buffers from its old net, and lists it.

Tests
-----

``eco/tb_part12.patch`` keeps the partition bench at 12 runs (0.55 s of
simulation against 40 s). The adcstop run parks the ADC clock two frame
slots after each sweep's last frame over four sweeps, once with the park at
the very end of a spare frame, so that the wake takes a frame in the edge of
``arm_rise``. The overflow and abort runs restart 10 cycles after an
overflow abort and 0 to 16 cycles after an abort in a streamed sweep, each
checked against the model with ``START_FRAME`` inside the 20-cycle arming
bound.

``make adc-sleep`` and ``make abort-restart`` (``ERRATA_RELEASE``, default
1.2) pass both their runs on 1.2 and fail on 1.0 and 1.1::

   adcsleep: sweep 1 took 138 of 138 words, PART_STATUS 0x01      (1.2, tail 2 slots)
   adcsleep: sweep 1 took 0 of 138 words, PART_STATUS 0x25        (1.1, tail 2 slots)
   BENCH FAIL a sweep started 10 cycles after an abort: 0 decimated points, expected 4   (1.1)

On 1.2 the same run with the clock parked one or no slot after the last frame
loses the last one or two words, which sets the specification's rule of two
idle slots (four rising edges).

Mutants of the new logic
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's random draw lands on few of the lines that the ECO changed, so we
made one mutant by hand of each piece of 1.2 logic (a scratch probe, not
committed) and ran the twelve partition runs and the errata runs on each.
With the partition bench as it first was, 15 of 28 survived, all of which
need a sweep that starts while the datapath still holds the aborted sweep's
samples, or a start in the ADC edge that takes a frame. The abort run's
restarts and the adcstop run's spare frame were added for them.

.. list-table::
   :header-rows: 1

   * - mutant
     - first bench
     - bench now
   * - ``sweep_odd`` never toggles, or toggles at arming
     - caught (8, 9 runs)
     - caught
   * - ``arm_rise`` ignores the sweep code, or is the level of ``arm_sync``
     - caught
     - caught
   * - ``sweep_next`` never toggles, or resets to 1
     - caught (12 runs)
     - caught
   * - ``u_sweep_odd_sync`` with one stage
     - caught (abort, adcstop)
     - caught
   * - ``quiet_count`` not loaded at ``swp_start``
     - caught
     - caught
   * - a take wins over ``arm_rise`` in the word registers
     - survived
     - caught (adcstop)
   * - serializer flush removed, or keeping ``smp_valid``
     - survived
     - caught (abort)
   * - serializer flush keeping ``remaining``
     - survived
     - survived
   * - filter flush removed, as a whole or from any one of its five flags
     - survived
     - caught (abort)
   * - CORDIC flush removed, as a whole or in part
     - caught
     - caught
   * - unwrap flush removed as a whole, or from ``phase_valid``,
       ``sum_valid`` or ``pt_valid``
     - survived
     - caught (abort)
   * - unwrap flush removed from ``step_valid``
     - survived
     - survived (equivalent)
   * - ``started`` not cleared, or its priority reversed
     - caught
     - caught
   * - the ``pt_valid`` gate removed
     -
     - caught (abort, restart at 16 cycles)

Two survive. The serializer's ``remaining`` clear matters only when
``swp_start`` comes during a running capture, which the top never sends
and the specification does not define; a scratch run of that catches it. The
``step_valid`` flush is equivalent: the stale output enters the unwrap as a
channel's first sample, and the new sweep's own first sample overwrites all
that it set before any point can close.

Sign-off's own mutants on the 1.2 partition catch 26 of 30 over all modules
and 20 of 20 in control logic. The four survivors are release 1.1's
(``runs/mutants.rst``): ``in_start``, ``tree_centre`` and ``step_valid``
have no reset and reload before their domain is released, and bit 28 of the
frame counter needs 2^28 frames. None is on a line that the 1.2 patch adds.

Before and after
----------------

Figures for 1.2 from the whole sign-off runs eco12-part-2 and eco12-top-1
(``runs/README.rst``) on the working build with the sources of ``f425da0``,
which release-5 repeated (``runs/release.rst``), and for 1.1 from release-4.
Flat figures from ``make eco12-flat-timing`` and ``make eco-flat-timing``.

.. list-table::
   :header-rows: 1

   * - figure
     - partition 1.1
     - partition 1.2
     - top 1.1
     - top 1.2
   * - sign-off verdict
     - PASS
     - PASS
     - PASS
     - PASS
   * - setup slack, hold slack (ns)
     - +0.406, +0.122
     - +0.405, +0.122
     - +0.503, +0.128
     - +0.503, +0.128
   * - static IR drop, VDD
     - 0.12%
     - 0.12%
     - 1.96%
     - 1.97%
   * - power on the workload (mW)
     - 49.61
     - 49.68
     - 229.54
     - 229.78
   * - line and branch coverage
     - 99.7%, 99.6%
     - 99.7%, 99.6%
     - 98.6%, 98.1%
     - 98.6%, 98.1%
   * - flat setup (func slow), hold (fast) (ns)
     -
     -
     - +0.277, +0.059
     - +0.277, +0.059

New clock sinks
~~~~~~~~~~~~~~~

``make eco12-flat-timing`` runs the clock report with the five new flops of
each partition named (``CLOCK_SINKS``). Each lies within its tree's spread,
and its tree's skew is what it was in release 1.1:

.. list-table::
   :header-rows: 1

   * - figure (func, slow corner)
     - release 1.1
     - release 1.2
     - limit
   * - ``core_clk`` skew in a partition, die-wide
     - 0.134, 0.274 ns
     - 0.134, 0.274 ns
     - 0.5, 0.8 ns
   * - ``adc_clk`` skew in a partition, insertion from the pad
     - 0.076, 2.233 ns
     - 0.077, 2.233 ns
     - 0.5, 4.5 ns
   * - new core sinks: insertion, farthest from their tree's other sinks
     -
     - at most 3.738 ns, 0.069 ns
     - 6.0, 0.5 ns
   * - new ADC sinks: insertion, farthest from their tree's other sinks
     -
     - at most 1.532 ns, 0.065 ns
     - 4.5, 0.5 ns

What failed or was not checked
------------------------------

- The top's frozen check cannot run on a layout equal to its start (above);
  the byte comparison stands in.
- A ``swp_start`` that reaches a partition still armed (a ``FORCE_GATE``
  released just as a trigger is accepted) may change both bits of the sweep
  state on one edge. The specification argues that the ADC side still reads
  only the disarmed or the old armed state in between; no committed run sends
  it, and a simulation cannot show a synchronizer reading a half-changed pair.
- A point of an aborted sweep that closes after the abort updates the
  ``dec_`` outputs without ``dec_valid``, as in release 1.1. No bench run
  meets it.
- The serializer's ``remaining`` clear is not tested (above).
