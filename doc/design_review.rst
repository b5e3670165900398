Design review
=============

The plan was reviewed against the requirements before design work, and a
second set of cases was worked through the plan later. Each row gives the
failing case, its severity, the fix now in the design and the test or run
that covers it. Runs named ``+test=NAME`` are runs of the chip testbench;
``model`` names the reference model's unit tests.

The E rows cover the two faults of releases 1.0 and 1.1 and the five of
release 1.2 (Errata), and the cases of their fixes in releases 1.2 and 1.3,
whose rules are given in the interface specification (ADC lanes, ADC
crossing). Runs named ``part +test=NAME`` are runs of the partition
testbench (``tb/part/fsi_part_tb.sv``). Rows E1 to E10 name release 1.2's
ECO targets, which run at the commit that the README names.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A fringe at fs/4 gains 4,096 turns in a 16,384-sample sweep. A 25-bit
       phase with 14 fraction bits holds 1,024 turns, so it wraps at point 32.
       The 128-sample sum of a 28-bit phase needs 35 bits, more than an SRAM
       word.
     - high
     - 28-bit unwrapped phase, 35-bit point sums stored as 32-bit
       differences (at most 2^27) and rebuilt exactly; 35 x 35 multiplier,
       42- and 77-bit fit sums.
     - ``+test=fringe``; ``model`` (fringe near fs/4 over 128 points)
   * - R2
     - The reference partition is soft-reset at point 4 of 8. Its own flag
       is cleared by the reset and the other channels are solved against a
       truncated reference without a mark. Gating a partition during replay
       shortens its sums unseen.
     - high
     - Interrupted masks in the ungated ``sweep_ctrl``, set by soft reset,
       forced gate, ADC stop, FIFO overflow and failed calibration; all 16
       bits when the reference or gas partition is hit; carried into the
       record.
     - ``+test=restart``
   * - R3
     - With the core clock gated mid-sweep the 8-word FIFO fills in 48
       cycles. A gap of exactly 2^k words leaves a k-bit tag consecutive,
       and the full FIFO keeps the ADC-stop timeout from firing.
     - high
     - Sticky overflow bit in the ``adc_clk`` domain, carried by the next
       word into the mask.
     - ``+test=restart`` (forced gate long enough to drop more than 16 words)
   * - R4
     - The soft-reset bit is a scan flop. A flush pattern sets it within
       four shifts, the partition's reset asserts and its chains unload
       zeros.
     - high
     - In ``test_mode`` each partition's reset is the ``rst_n`` pad alone.
     - scan shift simulation through every chain (``make scan-shift-chip``): the
       flush pattern passes the soft reset bits while all ten chains shift,
       and every chain shifts its full length
   * - R5
     - A ring write to an idle-gated partition drives ``cfg_`` for one cycle
       with no clock edge behind it, and the ring reports success. The same
       happens in reset and just after it.
     - high
     - Four-phase ``cfg_``; the hub opens the target's gate while an access
       is pending; no acknowledge in reset; the ring answers busy until the
       access is done. The result buffer's read side is ungated.
     - ``+test=ring``, ``+test=resets``
   * - R6
     - 1,300 x 970 um leaves 0.62 mm2 for cells at 64% after the SRAMs,
       but cells grow 15 to 20% through the tree and repair, which needs
       1,052 to 1,088 um and a core over 2,645 um.
     - high
     - Spine of 450 to 550 um; partition height from post-tree cell area at
       64%; ``TAPS`` or the floorplan revisited if the core binds.
     - first placement of each level (``runs/fsi_part_place.rst``,
       ``runs/fsi_top_place.rst``): partition 1,300 x 983 um at 64.8%
       routed, spine 525 um, core 2,640 um
   * - R7
     - With 31 taps the output for sample s needs s + 15. Arming for exactly
       16,384 samples leaves point 127 short, back-to-back sweeps complete
       it in the wrong half, and the first outputs use the previous sweep's
       samples.
     - medium
     - A sweep takes ``TAPS`` - 1 extra samples, half each end; only outputs
       with full support are decimated; halves swap after the last point;
       a trigger during capture is refused and counted.
     - ``+test=workload`` (back-to-back up and down sweeps), ``+test=trigger``
   * - R8
     - An up length of 1,001 and a down length of 1,002 sum to 2,003;
       truncation gives 1,001 and rounding 1,002, and the quotient and the
       product round too, so RTL and model disagree on about half the
       results.
     - medium
     - The interface specification and the model state width and rounding
       of every rounded value.
     - ``model`` (rounding boundaries); exact match in every testbench run
   * - R9
     - The arm signal crosses into each ``adc_clk`` asynchronously; a frame
       edge near it makes RTL start at frame f and a netlist at f + 1.
     - medium
     - Each partition reports the frame at which its sweep began
       (``START_FRAME``); the testbench keeps the ADC quiet around a trigger,
       so the first frame is fixed, and checks the reported frame.
     - gate-level runs from random starts; ``START_FRAME`` checks in the
       model-driven runs
   * - R10
     - One gas line gives a one-point window, a zero denominator and a zero
       phase difference; a restoring divider returns all ones, written as a
       valid length.
     - medium
     - The calibrator checks the line count, ``N >= 2`` and nonzero
       denominators, and otherwise skips the divider and flags the sweep.
     - ``+test=lines`` (zero and one gas line)
   * - R11
     - In a 2 x 2 SRAM block the lower pair's 186 pins face the boundary or
       a 40 um gap under macros that block Metal1 to Metal4, and ``A_DOUT``
       (5.1 to 5.4 ns at slow) must be captured beside the macro.
     - medium
     - Two rows facing a shared 120 um band with the interface registers;
       ``A_DOUT`` registered there; useful skew on the macro clock if needed.
     - partition global route without overflow and read-path slack at
       sign-off (``runs/fsi_part_route.rst``)
   * - S1
     - A 128-point sweep runs and ADC2 sleeps after point 40. Its partition
       never finishes, halves swap only after the last point and triggers
       are refused during capture, so every later sweep is refused.
     - high
     - A stopped, reset or force-gated partition counts as finished in
       capture and replay. ``sweep_ctrl`` drives both half selects, and the
       partition drops leftover FIFO words before it rejoins.
     - ``+test=restart``
   * - S2
     - ADC1 pauses during sweep n and sets its mask bits. The trigger for
       n + 1 follows at once and clears the single mask before sweep n is
       solved, so n is recorded clean; an interruption of n + 1 marks n.
     - high
     - One mask per half, cleared when a sweep starts in that half and read
       with that sweep's result. A reset or forced gate sets the masks of
       both the live and the replayed sweep.
     - ``+test=restart``
   * - S3
     - Lines at 0, 100, 250 and 400 GHz; one dip stays above the threshold,
       three are found, and the last is taken as 250 GHz, so every length is
       1.6 times too long without a flag. A down-sweep meets the lines in
       reverse order.
     - high
     - ``LINE_COUNT`` holds the expected count, and a different count found
       fails the calibration. Down-sweeps take the frequencies in reverse
       order, and the frequency difference is a magnitude.
     - ``+test=lines``; ``model``
   * - S4
     - 3-point sweeps with 31 taps take 2,484 cycles of capture, less than
       replay and solve. Sweep n + 1 ends while n is solved, and replay
       n + 1 overwrites sums that the solver still needs.
     - high
     - A trigger is accepted only when the half that it needs no longer
       waits for its solve, and replay waits for the previous solve.
       Refused triggers are counted.
     - ``+test=restart`` (back-to-back short sweeps), ``+test=trigger``
   * - E1
     - An ADC parks its clock two frame slots after a sweep's last frame and
       wakes it with the next sweep's first frame. The ADC side starts a
       sweep only on a rising edge of ``arm`` and never sees ``arm`` low, so
       every second sweep takes no word and ends as an ADC stop
       (``PART_STATUS`` 0x25).
     - high
     - Release 1.2: the Gray-coded sweep state ``{sweep_odd, arm}``, and a
       sweep starts on an armed state whose ``sweep_odd`` equals the ADC
       side's ``sweep_next``, so no edge is needed while disarmed. The clock
       may stop four rising edges (two slots) after the last frame. Releases
       1.0 and 1.1 keep the erratum and its three-slot workaround.
     - ``make adc-sleep`` (``+tail=3`` and ``+tail=2`` pass on 1.2;
       ``+tail=2`` fails on 1.0 and 1.1); the same run with ``+tail=1`` and
       ``+tail=0`` loses the last one and two words on 1.2, which sets the
       two-slot rule; ``part +test=adcstop`` (four sweeps, the clock parked
       two slots after each); the chip testbench's restart and trigger runs
       (release 1.2)
   * - E2
     - The partition keeps ``arm`` low for 64 core cycles between sweeps, and
       the top accepts a trigger 13 to 17 cycles after ``arm`` fell. A
       trigger at once after an ADC-stop abort arms 49 cycles after
       ``swp_start``, one after a ``FORCE_GATE`` release 56 to 61. The sweep
       loses 2 to 4 frames and ends as an ADC stop, or is taken late without
       a flag.
     - high
     - Release 1.2: an accepted ``swp_start`` ends the quiet count, and
       ``sweep_start`` clears the valid flags of the serializer, filter,
       CORDIC and unwrap stages and the ``started`` flags. The partition
       arms on the second edge after the one that takes ``swp_start``, once
       its FIFO is empty (E4 to E7).
     - ``make abort-restart`` (``+settle=80`` and ``+settle=10``);
       ``part +test=adcstop``, ``+test=overflow``, ``+test=abort``; the chip
       testbench's restart and trigger runs (release 1.2)
   * - E3
     - ``sweep_odd`` crosses beside ``arm``. If both changed on one core edge,
       or arrived out of order, the ADC side could read a pair that the core
       never held. The new ``sweep_odd`` read with the old sweep's ``arm``
       high would start a sweep before the core has armed it.
     - high
     - ``sweep_odd`` flips on the edge after ``arm`` falls, and ``arm`` rises
       no earlier than the second edge after ``swp_start`` is taken, so one
       bit changes per core edge (E6 gives the one exception). The
       synchronizer ``u_adc_capture.u_sweep_odd_sync`` has both stages
       abutting in one row beside ``u_arm_sync``, and every core to
       ``adc_clk`` path is held under 6.0 ns, less than a core period, so
       the bits arrive in order. The ADC side compares ``sweep_odd`` with
       ``sweep_next`` and needs no low time of ``arm``.
     - sign-off's crossings check on ``signoff/fsi_part_eco12.toml``
       (``arm`` and ``sweep_odd`` declared as synchronized, 10 of 10
       items); ``make adc-sleep``; ``part +test=adcstop``
   * - E4
     - A sweep ends on the ADC-stop count and the host triggers at once. The
       quiet count holds the next arming until 64 cycles after ``arm`` fell.
     - high
     - ``swp_start`` ends the quiet count. The FIFO is empty after a stop,
       so the partition arms on the second edge after taking ``swp_start``.
     - ``part +test=adcstop`` (one point 10 cycles after a sweep with no
       frame, and after a stop in a sweep's second point with the clock
       parked); ``make abort-restart``
   * - E5
     - A sweep aborts on a FIFO overflow and the next starts at once. The
       FIFO still holds stale words with the overflow bit, and outputs of the
       aborted sweep are still in the filter, CORDIC and unwrap stages.
     - high
     - The core discards the leftover words while disarmed and arms only
       with the FIFO empty. ``sweep_start`` clears the pipeline's valid
       flags, and the ADC side clears the overflow bit when the new sweep
       starts.
     - ``part +test=overflow`` (one point 10 cycles after the capture ends,
       every point checked, the aborted sweep's sample count bounded)
   * - E6
     - ``FORCE_GATE`` stops a partition mid-capture with ``arm`` high, and the
       next trigger follows its release at once. The quiet count held arming
       56 to 61 cycles after ``swp_start``, and 3 or 4 frames were lost.
     - high
     - ``swp_abort``, which the top holds since the hit, disarms the
       partition at its first edges, ``swp_start`` ends the quiet count, the
       overflowed words are discarded and ``sweep_start`` flushes the
       pipeline. If ``swp_start`` comes before ``swp_abort`` is taken,
       ``sweep_odd`` and ``arm`` may change on one edge, but the ADC side can
       read only the disarmed or the old armed state between the two sweeps.
     - ``part +test=abort`` (a streamed sweep started at once after an abort
       in the first point, its first frame within the arming bound); the
       chip testbench's restart and trigger runs (release 1.2); no committed
       run yet sends ``swp_start`` to a partition that is still armed
   * - E7
     - The host triggers at once after a soft reset. A crossing whose sides
       kept different sweep states would leave the ADC side waiting for the
       other ``sweep_odd`` and lose a sweep.
     - medium
     - The reset clears ``sweep_odd``, ``arm`` and ``sweep_next`` together
       and leaves the quiet count run out. The partition gets no
       ``swp_start`` until its ADC domain has left reset, and then arms on
       the second edge after taking it.
     - ``part +test=resets`` (a sweep started as soon as both domains are
       ready, and resets with either clock stopped); the chip testbench's
       restart and trigger runs (release 1.2)
   * - E8
     - In the released logic ``arm_rise`` needed ``armed`` low and never met a
       take, so synthesis had left it out of the take branch of
       ``first_pending``, ``overflow``, ``tag[3]`` and the ``start_frame``
       enable. In release 1.2 a sweep can start while ``armed`` is high, and
       the first ECO netlist let a take win there: 35 registers differed
       from the 1.2 RTL.
     - high
     - The ECO gives ``arm_rise`` priority over a take in those registers.
     - ``make equiv-part-eco12`` (equivalent, ``scan_en`` held at 0);
       ``make equiv-part-eco12-bad`` (release 1.1's netlist, which must
       fail); sign-off's ``equiv`` and ``rtl`` on
       ``signoff/fsi_part_eco12.toml``
   * - E9
     - An output of the aborted sweep that leaves the CORDIC in the
       ``sweep_start`` cycle is flushed but still sets its channel's
       ``started`` flag, so the new sweep's first phase is unwrapped as a
       step from the old sweep's phase.
     - high
     - ``sweep_start`` takes priority over ``cor_valid`` for the ``started``
       flags.
     - ``part +test=abort`` and ``+test=overflow``, which failed on the first
       1.2 RTL; all 12 partition runs pass with the fix
   * - E10
     - A sweep is aborted late in a point and the next starts 16 cycles
       after ``swp_abort`` falls. The aborted sweep's point is on
       ``pt_valid`` in the ``sweep_start`` cycle itself, after the flush has
       passed it, and it counts as a point of the new sweep.
     - high
     - ``pt_valid`` reaches the point count, ``dec_valid`` and the ``dec_``
       registers through a gate that ``sweep_start`` closes.
     - ``part +test=abort`` (restarts 0 to 16 cycles after the abort), which
       fails on the 1.2 RTL without the gate; ``make equiv-part-eco12``
   * - E11
     - A ``swp_start`` reaches a partition that is still armed, because its
       clock returns from ``FORCE_GATE`` as the next trigger is accepted.
       ``arm`` falls on the edge that acts on ``swp_start``, and the flip of
       ``sweep_odd`` and the next rise of ``arm`` share the edge after it, so
       a synchronizer read can mix an old and a new bit.
     - medium
     - Release 1.3 changes ``sweep_odd`` only on the edge at which ``arm``
       rises. A read that mixes the bits of that edge gives the old
       ``sweep_odd`` with ``arm`` high, which is not the ADC side's
       ``sweep_next``, or ``arm`` low, and neither starts a sweep (ADC
       crossing).
     - ``make sweep-crossing`` (passes on 1.3 with 39 to 46 mixed reads a
       seed; on 1.2 it failed seed 2 with a pair never held)
   * - E12
     - ``FORCE_GATE`` stops a partition between its taking ``swp_start`` and
       its arming. Once the clock returns, the partition is armed for one or
       two core cycles, which the ADC side may not sample, while
       ``sweep_odd`` still flips at the disarming.
     - high
     - Release 1.3 arms each sweep with the ``sweep_odd`` that the ADC side
       will start next, read back from it, so a short arming that the ADC
       side missed leaves the next sweep's code unchanged (E16, E20, E21).
     - ``part +test=gateshort`` (both ways the gate opens; fails on 1.2),
       chip ``+test=gate_arming``, ``make sweep-crossing`` (FORCE_GATE at any
       time; fails on 1.2 on every seed)
   * - E13
     - The core runs at 6.0 ns, and the bound on every path from the core
       into the ``adc_clk`` domain stays at 6.0 ns, a whole core period. Two
       bits launched on consecutive core edges can then reach their
       synchronizers in one capture window.
     - high, for a faster grade
     - Release 1.3 no longer needs the bits to arrive in order, since a mixed
       read starts nothing (E11). The specification still holds every path
       between the domains under 0.9 of the core period, which keeps a mixed
       reading of the read-back to one core edge (ADC crossing).
     - ``make sweep-crossing-grade`` (6.0 ns core, 5.4 ns bound: passes on six
       seeds); the same with a 6.0 ns bound gave early starts on five of six
       seeds, and with 5.7 ns on four
   * - E14
     - A point of an aborted capture still in the datapath leaves after the
       abort and changes the ``dec_`` outputs without ``dec_valid``.
     - low
     - The interface specification (Partition ports) states what the
       outputs hold between valid cycles, with this one exception and its
       window, and the top reads them only with ``dec_valid``.
     - The partition bench's monitor checks the ``dec_`` outputs in every
       cycle of every run against that rule; ``part +test=abort`` restarts
       13 to 20 cycles after an abort so that one to four such points leave
   * - E15
     - A ``swp_start`` reaches a partition whose capture is still running,
       while the serializer still issues a word's samples.
     - medium
     - The new sweep replaces the capture, and ``sweep_start`` also clears
       the serializer's count of samples still to issue (interface
       specification, Partition ports).
     - ``part +test=abort``: a new one-point sweep at each phase of the word
       rate during a running two-point capture, every point checked against
       the model with ``START_FRAME`` inside the arming bound
   * - E16
     - An ADC sleeps through a whole sweep and wakes with the next sweep's
       first frame. The ADC side never sampled the sweep, but the core flips
       ``sweep_odd`` at every disarming, so the next sweep's code is taken
       for one already started.
     - high
     - The core reads the ADC side's ``sweep_next`` and synchronized pair
       back and arms every sweep with the ``sweep_odd`` that the ADC side
       will start next (ADC crossing).
     - ``part +test=adcsleep``, in the adcstop run (the next sweep took no
       word on 1.2)
   * - E17
     - An ADC stops its clock one or two frames into a sweep and restarts
       with the next sweep's first frame. A frame of the stopped sweep left
       in the capture pipeline is written with the first flag when the clock
       restarts, and the core takes it as the new sweep's first word.
     - high
     - Each FIFO word carries the ``sweep_odd`` of the sweep that took it,
       and the core drops a word of another sweep. A frame complete before a
       start is not taken, and no word is written on a start edge.
     - ``part +test=adcshort`` (``k`` of 1 and 2, parked and streaming;
       PART_STATUS 0x31 on 1.2)
   * - E18
     - A replaced capture's point reaches ``dec_`` with ``dec_valid`` on the
       edge that acts on the new ``swp_start``, and the sweep buffer writes
       it a cycle later with the new sweep's half. The top also takes it
       into the new sweep.
     - medium
     - A point of the old capture issued on that edge leaves without
       ``dec_valid`` (Partition ports).
     - ``part +test=replacehalf`` (the old half's word unchanged on 1.2)
   * - E19
     - The clock hub's ``trigger_opens`` check compares an enable loaded on a
       ``FORCE_GATE`` release edge with the new ``force_gate`` of the next
       edge, and stops every bench whose trigger lands there.
     - medium
     - The check takes ``force_gate`` as the enable's load saw it. The
       partition counts as hit, as the hardware already did.
     - chip ``+test=gate_release``, also run at the end of
       ``+test=clear_edges`` (fails on 1.2 on the assertion)
   * - E20
     - Found on the first 1.3 RTL: a short arming is followed within a few
       cycles by the next one. The ADC side starts the short arming after the
       core has read ``sweep_next`` back, so both armings carry one
       ``sweep_odd`` and share one start, and the new sweep takes frames that
       began before its own arming.
     - high
     - The core arms no earlier than 16 core cycles after ``arm`` last fell,
       by which time such a start has reached the read-back.
     - ``make sweep-crossing`` (138 early starts on seed 1 with a one-cycle
       wait)
   * - E21
     - Found on the first 1.3 RTL: the first stage of ``arm``'s synchronizer
       takes an arming just before the ADC parks its clock. The core never
       sees the ADC side read it and keeps ``sweep_odd`` for the next sweep;
       on the restart the ADC side starts on the stale arming before the next
       one has reached it.
     - high
     - The first stage of ``u_arm_sync`` is also cleared while ``arm`` is
       low, so that a stale arming dies with the disarming (ADC crossing).
     - ``part +test=stalearm`` (``START_FRAME`` one frame early with a
       first stage that never clears), ``make sweep-crossing`` (138 early
       starts on seed 4 with a plain synchronizer)
   * - E22
     - Found on release 1.3's chip GDS by the stricter antenna check: the
       timing repairs after global routing put buffers on partition output
       nets after their diodes were placed, and a buffer that takes over such
       a net has no diode beside it. Four nets with long Metal4 wires reach
       cumulative ratios of 208 to 270 against 200; sign-off's deck passes
       them, since it counts the partition's driver from the finished net.
     - medium
     - After the last repair every gate on a partition output net without a
       diode within 10 um gets one (release 1.4, ``runs/antenna.rst``).
     - ``make top-antenna`` (32 markers on release 1.3, none on 1.4)
   * - E23
     - Found on release 1.4's chip GDS by a measure that counts each driver
       and diode only from the metal that joins it: gate ``_32566_/A``
       (net ``net4631``) has a TopMetal1 stub whose driver only TopMetal2
       joins, at 222 on TopMetal1 against 200. The router and the stricter
       deck both count 193.3 there and pass it. The stock antenna repair
       aims at the limit itself, so 132 of release 1.4's ratios were over
       150 by the router's count (the highest 198.5), and the top's
       repair cannot judge nets into the hardened blocks or from pads at
       all, since their abstracts carry no gate area or diffusion.
     - medium
     - A diode beside every gate on a net from a partition output or a pad
       and beside every block input that no standard cell drives from within
       20 um, before global routing and again after the last repair; then
       the antenna repair with a margin of 25% and a diode beside each gate
       that it leaves (release 1.5, ``runs/antenna.rst``).
     - the flow's margin step (no ratio over 150 by the router's count);
       ``make top-antenna``
   * - E24
     - The core ring's VDD and VSS rings, 10 um wide, run 3.0 um apart along
       the whole core, and the kit's TopMetal2 rule TM2.bR asks 5.0 um beside
       a line wider than 5.0 um over a run of more than 50 um: two markers,
       at (1680.00, 343.10) and (1680.00, 3017.32), on release 1.4. Sign-off's
       DRC and the kit's own TopMetal2 table pass them.
     - low
     - The rings are 5.0 um apart (release 1.5, ``flow/fsi_top/pdn.tcl``).
     - ``make top-wide-spacing`` (2 markers on release 1.4, none on 1.5)
