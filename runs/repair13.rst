Release 1.3: repairs of release 1.2's faults
============================================

Release 1.2 had five faults (``errata.rst``, Release 1.2): an ADC asleep
through a whole sweep lost the next sweep, an ADC stopped one or two frames
into a sweep corrupted the next one, a ``FORCE_GATE`` close to a trigger lost
a later sweep, a point of a replaced capture went into the new sweep's half,
and the clock hub's trigger check failed at a ``FORCE_GATE`` release. Faults
1 to 3 share one cause: the ADC side keeps ``sweep_next`` from its own
starts, while the core stepped ``sweep_odd`` at every disarming, whether or
not any ``adc_clk`` edge had seen the arming, and nothing in a word told the
core which sweep had taken it.

We repaired them with a new run of both levels rather than a third ECO,
because the read-back adds synchronizers on both sides and widens the FIFO,
and the faster grade needs a new run anyway. ``rtl/`` now holds release
1.2's RTL with the repairs; the ECO scripts of releases 1.1 and 1.2 run at
``9a78875``.

First repair
------------

The core reads the ADC side's ``sweep_next`` and synchronized pair back and
arms each sweep with the ``sweep_odd`` that the ADC side will start next;
each FIFO word carries the ``sweep_odd`` of the sweep that took it, and the
core drops words of another sweep; the ADC side takes no frame complete
before a start and writes no word on a start edge; ``dec_valid`` is held low
for a replaced capture's point on the edge that acts on ``swp_start``; the
hub's check reads ``force_gate`` one edge back. Every run of both benches
passed on it, but the crossing bench (``make sweep-crossing``, with new
stimulus that sets ``FORCE_GATE`` just after a ``swp_start``) failed every
seed:

.. list-table::
   :header-rows: 1

   * - RTL
     - failing seeds of 6
     - cause
   * - first repair
     - 6 (early start 57 to 816, lost 2 to 7)
     - a short arming followed at once by the next one: the ADC side starts
       the short arming after the core has read ``sweep_next``, both armings
       carry one ``sweep_odd`` and share one start, and the new sweep takes
       frames that began before its arming
   * - with a 16-cycle wait after ``arm`` falls
     - 1 (seed 4: early start 138, lost 1)
     - sweep 275's arming stays in ``u_arm_sync``'s first stage over an ADC
       park; the core never sees it and arms sweep 276 with the same
       ``sweep_odd``, and on the restart the ADC side starts on the stale
       arming before 276's has reached it
   * - with the wait and a first stage cleared while ``arm`` is low
     - 0
     -

The trace of seed 4 (core and ADC edges, ns) showed the ADC clock restarting
at 1663474.9, between the two armings, with ``sweep_odd_sync`` still 1 and
the stale armed state reaching the second stage at 1663494.9, while the core
had armed 276 at 1663477.0 with ``adc_next`` 0.

Both late fixes are in the specification (ADC crossing) and the design
review (E20, E21). Reverting either one alone makes the bench fail again
(138 early starts on seed 1 with a one-cycle wait, 138 on seed 4 with a
plain synchronizer), but each on one seed of six only.

Tests
-----

Each fault has a run that fails on release 1.2's RTL and passes on 1.3's:

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - on release 1.2
   * - ADC asleep through a whole sweep
     - partition bench ``+test=adcsleep`` (in the adcstop run)
     - the sweep after the one that the ADC slept through reads ``PART_STATUS`` 0x25, at every wake delay from 21 to 30 cycles and with the ADC streaming
   * - ADC stopped one or two frames into a sweep
     - partition bench ``+test=adcshort`` (in the adcstop run)
     - the next sweep reads 0x31 after a stop after frame 1 or 2 with the ADC parked, and with two frames its ``START_FRAME`` is the stopped sweep's first frame
   * - ``FORCE_GATE`` close to a trigger
     - partition bench ``+test=gateshort`` (in the abort run), chip bench
       ``make gate-arming``, ``make sweep-crossing``
     - gated from the second edge after the take, the next streamed sweep takes no word (0x25, ``START_FRAME`` 1224 against 1406 to 1411) at four of six ADC phases; gate_arming: partition 3's next sweep reads ``PART_STATUS``
       0x25; crossing bench: every seed fails (lost 2 to 4, stale words 2 to
       8)
   * - point of a replaced capture in the new half
     - partition bench ``+test=replacehalf`` (in the abort run)
     - a replay of the old half gives the wrong sums in all four cases (and of the new half where the point is not the first)
   * - trigger check at a ``FORCE_GATE`` release
     - chip bench ``+test=gate_release`` (at the end of the clear_edges run)
     - the clock hub's assertion fails at the release that lands on the
       trigger's enable edge (offset 113 at 6.666 ns, 128 at 6.0 ns)

Layout
------

The new run closed at both levels with no change to the flow:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (ECO)
     - release 1.3 (new run)
   * - partition setup, hold (sign-off)
     - +0.405, +0.122 ns
     - +0.447, +0.130 ns
   * - top setup, hold (sign-off)
     - +0.503, +0.128 ns
     - +0.401, +0.144 ns
   * - whole chip flat, setup and hold
     - +0.277, +0.059 ns
     - +0.242, +0.102 ns
   * - cells at synthesis (chip)
     - 157,307 at release 1.0, with 42 and 60 more a partition by the ECOs
     - 158,906 (top 29,710, partition 32,299) (chip)
   * - lowest Metal2 window
     - 40.35%
     - 40.63%
   * - idle power ratio
     - 10.04%
     - 10.46%

Release-6 (``release.rst``) then ran ``make signoff`` on ``a1f0195`` in a
clean clone and declared release 1.3. Gate-level simulation beyond
sign-off's own was not run.
