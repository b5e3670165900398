Release 1.2 ECO (in progress)
=============================

Release 1.2 fixes both errata of ``runs/errata.rst`` as a functional ECO on
the routed release 1.1 partition. It is not declared. This record gives the
fix, what the first ECO runs made, and what is still open.

The fix
-------

The RTL patch is ``eco/rtl12.patch``, applied after release 1.1's patches to
a copy under ``build/eco12/src`` (``make eco12-src``).

- ``part_control`` adds ``arm_q`` and ``sweep_odd``. ``sweep_odd`` flips one
  core cycle after each disarming, so that ``{sweep_odd, arm}`` changes one
  bit per core edge. ``adc_capture`` synchronizes ``sweep_odd`` in
  ``u_sweep_odd_sync`` beside ``u_arm_sync`` and keeps ``sweep_next``, the
  value that the next sweep carries. A sweep starts when ``arm_sync`` is high
  and ``sweep_odd_sync`` equals ``sweep_next``. The ADC side therefore needs
  no clock edge while the sweep is disarmed.
- An accepted ``swp_start`` ends the quiet count at once (``quiet_count``
  loads 64), and the ``sweep_start`` pulse at arming clears every valid flag
  of the serializer, filter, CORDIC and unwrap stages and the unwrap stage's
  ``started`` flags. No data of an aborted sweep reaches the new one, so the
  partition arms a few cycles after ``swp_start`` once its FIFO is empty.
- A new sweep can now start while ``armed`` is high, which the released
  logic never met. Synthesis had left ``arm_rise`` out of the take branch of
  ``first_pending``, ``overflow``, ``tag[3]`` and the ``start_frame``
  enable. The ECO adds it there.

The top has no logic change. Its 1.2 stage (``eco/fsi_top_eco12.tcl``)
times release 1.1's top with the 1.2 partition views, checks it, and merges
the 1.2 partition GDS.

First ECO runs
--------------

``eco/fsi_part_eco12.tcl`` on ``build/eco/fsi_part/final.odb``, first run
(before the priority and ``started`` fixes were found):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 48 (5 sg13g2_sdfrbp_1, 29 nor2b, 3 xor2, 10 buffers and one delay
       cell from the repair)
   * - cells moved, removed, resized
     - 0, 0, 0
   * - nets rerouted
     - 110, of which 23 neighbours
   * - scan chain 0 (ADC) and chain 1 (core)
     - 706 and 3899 flops before, 709 and 3901 after
   * - new sinks
     - ``arm_q`` and ``sweep_odd`` on ``clknet_leaf_317_core_clk``, the
       three ADC flops on ``clknet_leaf_43__00151_``
   * - synchronizer
     - both stages abut in the row at y = 642.6 um, 29.3 um from the arm
       synchronizer
   * - router timing (setup, hold, ns)
     - released 0.202 / 0.087, repaired 0.202 / 0.087; edited D pins
       2.250 / 0.161

Second run, with the priority and ``started`` fixes: 58 cells added (5
flops, 35 nor2b, 3 xor2, 2 or2, 12 buffers and one delay cell), 0 moved,
removed or resized, 125 nets rerouted (20 neighbours), the same chain
lengths and sinks, router timing 0.203 / 0.087 ns repaired and 2.226 / 0.161
ns at the edited D pins. ``make eco12-diff-fsi_part`` passes: 58 instances
added, 53 released pins rewired, 11 of them behind new buffers. ``make
equiv-part-eco12`` proves this netlist equivalent to the 1.2 RTL (exit 0,
scan_en held at 0).

What the checks found
---------------------

- Sign-off's ``equiv`` and ``rtl`` on that netlist failed on 35 registers
  (``first_pending``, ``overflow``, ``tag[3]`` and ``start_frame[31:0]``),
  and ``make equiv-part-eco12`` also gave "different". This is the dropped
  ``arm_rise`` term above. ``make equiv-part-eco12-bad`` (release 1.1's
  netlist against the 1.2 RTL) fails, as it must.
- The 1.2 partition bench patch (``eco/tb_part12.patch``) failed the abort
  and overflow runs on the first 1.2 RTL: an output flushed in the
  ``sweep_start`` cycle still set its channel's ``started`` flag. The
  ``started`` fix above makes all 12 runs pass in a scratch copy.
- ``scripts/netlist_diff.py`` first failed on 11 released pins that the
  repair had put behind new buffers (reset, scan enable and ``arm`` leaves).
  Its ``--buffered`` option now passes a pin that moved behind a chain of new
  buffers from its old net, and lists it.
- ``make adc-sleep`` and ``make abort-restart`` on the 1.2 RTL pass both
  their runs (the fault timing included); on the released RTL they fail as
  before.
- The 1.1 partition and chip benches pass on the first 1.2 RTL
  (``signoff run ... --only design,bench``).

Open
----

- Every sign-off and own check on the second ECO netlist is still to run,
  beyond the equivalence above and this partial sign-off run on it:

  .. code-block:: text

     signoff run signoff/fsi_part_eco12.toml --only crossings,structure,frozen,rtl,equiv
     PASS  structure    7 of 7 items passed, 13 s
     PASS  crossings    10 of 10 items passed, 27 s
     PASS  equiv        6 of 6 items passed, 34 s
     PASS  frozen       5 of 5 items passed, 51 s
     PASS  rtl          7 of 7 items passed, 210 s
     SIGNOFF PARTIAL fsi_part_eco12 (not signed off): 5 passed The top's 1.2 stage ran once (with the
  first partition), through its fill.
- The chip bench patch (parked ADC clock over four sweeps, arming after each
  kind of abort, first frames within 40 cycles with one run at 40) and the
  release setting of the errata targets are not written.
- ``signoff/fsi_part_eco12.toml`` and ``signoff/fsi_top_eco12.toml`` are
  drafts. The partition's goals were set from the edit list after the first
  ECO run, not before it.
- ``make signoff`` still signs off releases 1.0 and 1.1. ``make
  release-identity`` rebuilds both and checks them against the release-4
  hand-off (``runs/handoff``); a rebuild today passed it.
