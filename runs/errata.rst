Errata
======

Two faults of the released RTL were found after release 1.0 by runs of the
testbenches that the sign-off benches do not make. Both are in releases 1.0
and 1.1, and both are flagged to the host when they strike. Release 1.2
fixes both (``runs/eco12.rst``); releases 1.0 and 1.1 keep them.

Five faults of release 1.2 were found later: two of its sweep-state
crossing by the crossing bench (``make sweep-crossing``), a fault of the
clock hub's trigger check by the chip bench at a 6.25 ns core clock, and two
more of the crossing and one of the replaced capture by reasoning on the
partition's ports. Release 1.3 repairs all five (`Release 1.2`_).

ADC clock stopped between sweeps
--------------------------------

An ADC may stop its clock while it sleeps and restart it on a frame
boundary (interface specification, ADC lanes). When it stops the
clock within about 100 ns of a sweep's last frame and wakes it with the next
sweep's first frame, the partition loses every second sweep: no word of that
sweep is taken, the sweep ends on the 64-cycle ADC-stop count, and its
``PART_STATUS`` reads 0x25 (ADC stop, aborted).

Cause
~~~~~

``arm`` crosses into the ADC domain as a level through a two-flop
synchronizer in ``adc_capture``, and the ADC side starts a sweep only on its
rising edge. The core drops ``arm`` about 15 core cycles after the last
frame, once it has taken the last word. If ``adc_clk`` has no rising edge
between that fall and the rise for the next sweep, the ADC side never sees
``arm`` low. It then writes the next sweep's words without the first flag
and with the old tag count, the core discards every word before a first
flag, and the stop count expires 64 cycles after arming. The abort drops
``arm`` while the clock runs, so the sweep after it arms normally.

A trace of the failing stimulus with probes on internal signals (a scratch
copy of the run below, not committed; core cycles):

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 1152
     - last word of sweep 0 taken, ``arm`` falls; the ADC clock is already
       parked
   * - 1498
     - ``swp_start`` of sweep 1, ``arm`` rises
   * - 1520
     - ADC clock restarts with the first frame; no ``arm`` edge on the ADC
       side
   * - 1534
     - first word written with the first flag clear and tag 10
   * - 1563
     - stop count expires, sweep 1 aborted, ``arm`` falls
   * - 1567
     - the ADC side sees ``arm`` low; sweep 2 will arm normally

Conditions
~~~~~~~~~~

Partition testbench, one point a sweep, four sweeps:

.. list-table::
   :header-rows: 1

   * - varied
     - sweeps lost
     - no loss
   * - idle slots after the last frame before the clock parks
     - 2 slots (80 ns)
     - 3 slots (120 ns) or more
   * - first frame after ``swp_start``, clock parked 2 slots after the last
     - +1 cycle and later
     - 0 cycles or earlier
   * - time the clock stays stopped (0 to 2,000 cycles)
     - no effect
     -

At the chip's pins an ADC that wakes with its first frame passes only when
that frame starts 5 or 6 core cycles after the edge of ``sweep_trig``. The
40-cycle bound on the first frame does not protect against the fault.

What the host sees
~~~~~~~~~~~~~~~~~~

The lost sweep is flagged, never silent. The partition's mask bits are set in
the record (all 16 for partition 0, which holds the reference and gas
channels, so the sweep fails calibration), ``PART_STATUS`` reads 0x25,
``SAMPLE_COUNT`` does not grow and ``START_FRAME`` keeps the last sweep's
value. The cause reads as an ADC stop although the ADC delivered its frames.

Workaround and fix
~~~~~~~~~~~~~~~~~~

The ADC must keep its clock running for at least three frame slots (120 ns)
after a sweep's last frame, or restart it no later than ``swp_start`` reaches
the partition. The chip testbench sends four frames after each sweep, so it
never met the fault.

The fix for a later release is a two-bit Gray-coded sweep state in place of
the level ``arm``: the core steps it at arming and at disarming, it crosses
bit by bit, and the ADC side starts a sweep on any armed code that it has
not seen yet. That costs one core flop, one synchronizer and one compare
register.

Fixed in release 1.2
~~~~~~~~~~~~~~~~~~~~

Release 1.2 hands the sweep to the ADC side as the Gray-coded state
``{sweep_odd, arm}`` proposed above, and the ADC side starts a sweep on a
``sweep_odd`` that it has not started yet (interface specification, ADC
crossing). The clock may now stop two idle slots after the last frame.
``make adc-sleep`` passes on 1.2 with the clock parked two slots after each
sweep's last frame, and fails on 1.0 and 1.1 (``ERRATA_RELEASE``). The
partition bench's adcstop run and the chip bench's restart run (four sweeps
with the ADC clocks parked two slots after the last frame, every word
checked against the model) pass on 1.2 in its sign-off runs.

Late arming after an abort
--------------------------

The interface specification (Partition ports) says that a partition arms
within 20 core cycles of the ``swp_start`` of an accepted trigger. The
partition also keeps ``arm`` low for 64 core cycles between two sweeps, and
it meets that promise by delaying the next arming. The top accepts a trigger
as soon as no capture runs, which can be 13 to 17 core cycles after ``arm``
fell. Runs of the chip testbench with probes on internal signals measured,
from ``swp_start`` to ``arm``:

.. list-table::
   :header-rows: 1

   * - case
     - arming after ``swp_start`` (core cycles)
     - first frame at 40 cycles after the trigger
   * - sweeps well apart (every committed run, 287 armings)
     - 3
     - taken
   * - back-to-back sweeps at the fastest acceptance
     - up to 25
     - taken
   * - trigger at once after a capture that ended on an ADC stop
     - 49
     - 2 or 3 frames lost
   * - trigger at once after ``FORCE_GATE`` is released mid-capture
     - 56 to 61
     - 3 or 4 frames lost

An ADC that sends exactly the sweep's frames then ends the sweep short, as an
ADC stop (``PART_STATUS`` 0x25). One that sends spare frames after the sweep
has it taken late without a flag, and only ``START_FRAME`` shows the shift.
The partition testbench shows the first case at the partition's ports: a
sweep started 10 or 20 core cycles after an aborted capture ended loses its
points, and one started 30 or more cycles after passes.

Until the RTL is fixed, the host must wait 64 core cycles (430 ns) after a
capture ends or after it releases ``FORCE_GATE`` before the next trigger. The
fix is for the top to accept a trigger only when every enabled partition has
kept ``arm`` low for its quiet time, or for the specification to bound the
trigger spacing instead.

Fixed in release 1.2
~~~~~~~~~~~~~~~~~~~~

In release 1.2 an accepted ``swp_start`` ends the quiet count, and
``sweep_start`` flushes the serializer, filter, CORDIC and unwrap stages, so
every accepted trigger arms within 20 core cycles. ``make abort-restart``
passes on 1.2 with the next sweep 10 cycles after the abort, and fails on
1.0 and 1.1. The partition bench's adcstop, overflow and abort runs restart
0 to 16 cycles after each kind of abort, and the chip bench's trigger run
triggers at once after an ADC-stop abort, an overflow abort and a
``FORCE_GATE`` release with every partition's ``START_FRAME`` inside the
arming bound. On 1.1 that run reports 28 late armings.

Release 1.2
-----------

The crossing bench (``tests/unit/sweep_crossing_tb.sv``) drives the 1.2
partition through the top's own ``sweep_ctrl`` and clock hub. Each
synchronizer's first flop takes the old or the new value at random when its
input changes within 0.3 ns of the ``adc_clk`` edge, and each bit of
``{sweep_odd, arm}`` reaches it after its own random delay of up to the
6.0 ns bound. About 500 sweeps a seed mix starts, aborts, ``FORCE_GATE``
holds (some released as the next trigger is accepted) and parked ADC clocks.
``make sweep-crossing`` runs seeds 1 to 6 at 6.666 ns and fails on four of
them:

.. list-table::
   :header-rows: 1

   * - seed
     - still-armed starts (flip and rise on one edge)
     - failures
   * - 1
     - 122 (7)
     - none
   * - 2
     - 112 (10)
     - lost 1, pair never held 1, pair out of order 1
   * - 3
     - 111 (10)
     - none
   * - 4
     - 115 (9)
     - lost 1
   * - 5
     - 120 (6)
     - lost 1
   * - 6
     - 102 (8)
     - lost 1

No run starts a sweep early.

Sweep lost after a short arming
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``FORCE_GATE`` write that stops a partition's clock between its taking
``swp_start`` and its arming leaves the partition armed for only one or two
core cycles once the clock returns:

- If the partition has acted on ``swp_start``, its first edge after the
  release arms it and samples ``swp_abort``, which the top holds high since
  the partition was hit, and the next edge disarms it.
- If ``swp_start`` is still pending in the partition and the release comes as
  the next trigger is accepted, which clears ``swp_abort``, the stale start
  arms the partition and the new ``swp_start`` disarms it two edges later.

``sweep_odd`` flips after every disarming. When no ``adc_clk`` edge samples
the short arming (an ADC period is 20 ns, or the clock is parked),
``sweep_next`` on the ADC side stays behind, so the partition's next sweep
arms on a ``sweep_odd`` that the ADC side takes for the one that it has
already started. No word of that sweep is taken, and it ends on the 64-cycle
ADC-stop count with ``PART_STATUS`` 0x25 and the partition's mask bits set,
as if its ADC had stopped. The sweep after it is normal. The crossing bench
traced seeds 2 and 4 to a one-cycle arming ended by ``swp_abort``, and seeds
5 and 6 to a two-cycle arming ended by the next ``swp_start``.

Mixed sweep state after a still-armed start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the still-armed start of the interface specification (ADC crossing),
``arm`` falls on the edge that acts on ``swp_start``, and the flip of
``sweep_odd`` and the next rise of ``arm`` share the edge after it. A read
that takes one new bit and one old one then gives ``{new sweep_odd, 0}``,
which the core never held, or the old armed state again after the disarmed
one. Neither starts a sweep, so the host sees nothing, but the
specification's rule that every pair read is a state the core held does not
hold there. Seed 2 read both.

Trigger check on the edge of a FORCE_GATE release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock hub's ``trigger_opens`` assertion fails when a trigger reaches the
hub on the core edge at which a ``CONTROL`` write releases ``FORCE_GATE``.
That edge loads ``part_enable`` from the old, still forced value, and the
assertion checks it one edge later against the new ``force_gate``. The
hardware stays consistent, since ``sweep_ctrl`` takes the same old value and
counts the partition as hit, so the sweep is flagged as for any gated
partition. The fault is the check's, but every bench of the chip fails where
a trigger lands on that edge, and it is in releases 1.0 to 1.2.

The chip bench's trigger run searches the release offsets and passes at 6.0,
6.333 and 6.666 ns only because its search does not land on that edge; at
6.25 ns it does (offset 112) and the run fails. ``make force-gate-trigger``
triggers at every offset from 100 to 120 cycles around a release on the 1.2
RTL at 6.666 ns and fails: the assertion fails twice each for partitions 2
and 3, the two that the trial forces. Scratch runs found the edge at offset
105 at 6.666 ns and 117 at 6.0 ns. The fix is to compare the enable with the
``force_gate`` that the trigger's edge saw.

ADC asleep through a whole sweep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An ADC that parks its clock two idle slots after a sweep, sleeps through the
whole of the next sweep (which ends as an ADC stop, 0x25, as it should) and
wakes with the first frame of the sweep after it loses that sweep too: no
word is taken, ``PART_STATUS`` reads 0x25 and the partition's mask bits are
set. The ADC side flips ``sweep_next`` only when it starts a sweep, and the
core flips ``sweep_odd`` at every disarming, so after a sweep that no
``adc_clk`` edge sampled the ADC side is one sweep behind.

ADC stopped one or two frames into a sweep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An ADC that restarts for a sweep, sends one or two frames and stops its clock
again ends that sweep as an ADC stop. The next sweep then takes one or two
words and aborts with a tag gap (0x31), and with two frames its
``START_FRAME`` reads the stopped sweep's first frame. ``adc_capture`` keeps
its frame pipeline and its synchronizers while the clock is stopped, so on
the first edges after the restart it writes the stopped sweep's last frame,
with the first flag that the stopped sweep never used, and the core takes it
as the new sweep's first word.

Point of a replaced capture in the new half
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a ``swp_start`` replaces a running capture and a point of that capture
leaves on ``dec_`` on the edge that acts on it, ``dec_valid`` is high and the
sweep buffer writes the point a cycle later into the new sweep's half, since
``live_half`` has already changed. The old half keeps the word that was there
before, and the top takes the point into the new sweep.

Fix
~~~

Release 1.3 repairs all five faults (interface specification, ADC crossing
and Partition ports), and drops the host rule of keeping ``FORCE_GATE``
writes clear of a trigger:

- The core reads the ADC side's ``sweep_next`` and synchronized pair back and
  arms every sweep with the ``sweep_odd`` that the ADC side will start next,
  at least 16 core cycles after ``arm`` last fell.
- Each FIFO word carries the ``sweep_odd`` of the sweep that took it, and the
  core drops words of another sweep. A frame complete before a start is not
  taken, and no word is written on a start edge.
- The first stage of ``arm``'s synchronizer is cleared while ``arm`` is low.
- A point of a replaced capture issued on the edge that acts on
  ``swp_start`` leaves without ``dec_valid``.
- The clock hub's check takes ``force_gate`` as the enable's load saw it.

Each fault has a run that fails on 1.2 and passes on 1.3: the partition
bench's adcsleep, adcshort, gateshort and replacehalf, the chip bench's
gate_release (also at the end of its clear_edges run) and ``make
sweep-crossing``, which now runs the full stimulus with ``FORCE_GATE`` at any
time (`Tests`_).

Related weaknesses
------------------

- The capture pipeline writes a frame's word into the FIFO on the fourth
  rising ADC edge after the frame. An ADC that stops its clock exactly at
  the end of the last frame leaves the last words inside ``adc_capture``,
  and the sweep ends as an ADC stop. From release 1.2 the specification
  states the rule: two idle slots (four rising edges) after the last frame.
- The chip testbench of releases 1.0 and 1.1 starts each sweep's first
  frame 41 to 47 core cycles after the edge of ``sweep_trig`` (its
  ``SEND_DELAY``), just outside the specification's bound of 40. The 1.2
  bench sends its own sweeps 33.8 to 39.7 cycles after the edge, with one
  run at exactly 40. The runs that replay the generated cases
  (``tests/cases``, written with a send delay of 28) still start some first
  frames up to 41.6 cycles after the edge, because those cases are shared
  with the earlier releases' benches.

Tests
-----

``make adc-sleep`` and ``make abort-restart`` apply
``tests/errata/errata.patch`` and ``errata_runs.svh`` to a copy of release
1.0's partition testbench under ``build/errata``. Each runs once with the
workaround's timing, which passes, and once with the legal timing that the
fault breaks, which fails. ``ERRATA_RELEASE`` picks the RTL of release 1.0,
1.1 or 1.2; both pass on 1.2. ``make force-gate-trigger`` fails on releases
1.0 to 1.2. These targets belong to the ECO build of those releases and run
at the commit that the README names.

From release 1.3 each fault of release 1.2 has its own run in the project's
benches, which fails on 1.2 and passes on 1.3. The adcstop run of the
partition bench also runs adcsleep, adcshort and stalearm, its abort run
gateshort and replacehalf, and the chip bench's clear_edges run ends with
gate_release; the chip bench's gate_arming runs as ``make gate-arming``.
``make sweep-crossing`` (full stimulus, ``FORCE_GATE`` at any time) and
``make sweep-crossing-grade`` must pass, and ``make sweep-crossing-bad``
passes only when the bench catches a crossing whose core flips
``sweep_odd`` at every disarming again (lost sweeps on all six seeds).

.. code-block:: text

   adcsleep: sweep 0 took 138 of 138 words, PART_STATUS 0x01
   adcsleep: sweep 1 took 0 of 138 words, PART_STATUS 0x25
   adcsleep: sweep 2 took 138 of 138 words, PART_STATUS 0x01
   adcsleep: sweep 3 took 0 of 138 words, PART_STATUS 0x25
   BENCH FAIL 2 of 4 sweeps lost words with the ADC clock stopped between sweeps (tail 2 slots)

   BENCH FAIL a sweep started 10 cycles after an abort: 0 decimated points, expected 4
