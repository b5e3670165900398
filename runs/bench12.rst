Release 1.2's benches at both core periods
==========================================

The next release runs ``core_clk`` at 6.0 ns, with every other clock as it
is, and its benches will be locked before that work starts. Release 1.2's two
benches are therefore plain files now (``tb/release12/fsi_tb.sv`` and
``tb/release12/part/fsi_part_tb.sv``, byte for byte what the retired test
patches gave), and they were made right at any core period from 6.0 to
6.666 ns. ``make eco12-bench-grade`` runs both through sign-off's design and
bench checks at 6.0 ns on copies of the 1.2 configurations
(``scripts/period_config.py``), and CI runs it.

What failed at 6.0 ns
---------------------

With the benches unchanged, run bench12-0 (``signoff run --only
design,bench`` on 6.0 ns copies) gave:

.. code-block:: text

   partition: fail run/test=abort: BENCH FAIL two streamed points right after an abort:
              START_FRAME 909 lies outside the streamed words from frame 910
   chip:      fail run/test=lines: BENCH FAIL command 77: register 0x1012 read 0x00000001, model 0x00000039
   chip:      fail run/test=trigger: BENCH FAIL watchdog: run trigger still going after 5000 us

Each was a stimulus that assumed the 6.666 ns period:

- Partition abort run. The ADC model streamed frames on its own 40 ns grid,
  so the phase of each word against the core edges, and which word the
  partition takes first after a restart, changed with the period. At 6.0 ns
  the word in progress at ``swp_start`` was taken, which the bench's frame
  arithmetic did not allow.
- Chip lines run. The overflowing sweep ran ADCs 0 and 1 at 12 ns, a frame
  every 24 ns. At 6.0 ns that is exactly the four core cycles in which a
  partition drains a FIFO word, so nothing overflowed and ``PART_STATUS``
  read 0x01 instead of 0x39.
- Chip trigger run. The ADC-stop trials silence the ADCs 30 cycles plus
  1,180 ns after they wake, and the search's first offset of 220 cycles
  restarted them at 1,320 ns at 6.0 ns, before the silence. The silence then
  stopped the new stream, and the bench waited for a frame until its
  watchdog.

Changes
-------

No check was loosened, and every check that held at 6.666 ns still holds
there. Partition bench:

- A locked ADC mode starts each frame on the core grid at a fixed offset,
  the fewest whole core cycles that hold a 40 ns frame, with the 20 ns clock
  inside the frame and the clock low between frames. The abort run's
  restarts (0 to 20 cycles after an abort) then meet the same edges at any
  period, and each restart is checked against the model with
  ``START_FRAME`` inside the 20-cycle arming bound.
- A monitor checks the ``dec_`` outputs in every cycle of every run: they
  hold between ``dec_valid`` cycles, except for at most one point a channel
  of a capture that ended in an abort or was replaced, inside the window that
  the interface specification gives (Partition ports).
- The abort run starts a new one-point sweep at each phase of the word rate
  while a two-point capture runs, and checks that no point of the replaced
  capture leaves with ``dec_valid``, that the status stays low, that the new
  sweep matches the model with ``START_FRAME`` in bounds, and how many words
  ``SAMPLE_COUNT`` counted for the replaced capture.

Chip bench:

- The lines run's overflowing ADCs run at 10 ns, a frame every 3.0 to 3.33
  core cycles, and its overflow trial sends 36 fast frames instead of 20.
- The trigger run's ADC-stop search starts just after the silence, computed
  in ns.
- ``clear_edges`` times the ring from core edges at 50 ns or slower. It had
  run the ring at 7.5 core periods (45 ns at 6.0 ns) from time zero, which
  drifted against the core clock at 6.333 ns.
- Watchdogs count core cycles and are sized from each run (about 1.5 times
  its length at 6.0 ns). The restart run's is 50,000 cycles, the
  requirement's bound.
- Directed sends start 25 cycles after the trigger instead of 26, and every
  case run and send checks that its first frame starts within 40 core cycles
  of the trigger.
- The four sweeps with parked ADC clocks moved from the restart run to the
  margins run, so that the restart run stays under 50,000 cycles.
- The bench replays release 1.2's own cases (``tests/release12/cases``,
  ``python3 model/gen_cases.py --release 1.2``). The generator builds each
  run at 6.0 and 6.666 ns and stops unless both give the same files, waits
  25 cycles after ``TRIGGER`` instead of 28, and converts bounds set in ns at
  each period (``tests/cases/README.rst``, Release 1.2). The shared cases of
  releases 1.0 and 1.1 are unchanged, and the model's tests cover both sets
  (65 passed).

Results
-------

Run bench12 (``signoff run --only design,bench`` on the final benches):

.. list-table::
   :header-rows: 1

   * - period
     - partition bench
     - chip bench
     - restart run, core cycles
     - latest first frame in a case run, core cycles
   * - 6.0 ns
     - 16 of 16
     - 20 of 20
     - 48,114
     - 39.07
   * - 6.333 ns
     - not run whole
     - 20 of 20
     - 45,901
     - 39.06
   * - 6.666 ns
     - 16 of 16
     - 20 of 20
     - 43,922
     - 38.66

The restart count runs from the bench's start to the run's last line. Before
the changes it was 85,949 at 6.666 ns and 94,673 at 6.0 ns. The chip bench's
runs took 11.5 to 13.2 s of simulation together, and the partition bench's
46 s of wall time for its sign-off check.

Run bench12-whole gave SIGNOFF PASS on both 1.2 configurations with these
benches (``runs/fsi_part_eco12_signoff.txt``,
``runs/fsi_top_eco12_signoff.txt``): partition coverage 99.7% of lines and
99.6% of branches and mutants 26 of 30 and 20 of 20; top 98.6% and 98.3%,
28 of 30 and 17 of 20. The two ran side by side, so the top's levels check
read the partition's earlier whole run in ``build/signoff/fsi_part_eco12``,
on the same GDS and RTL with the earlier bench.

What is left
------------

- The chip bench's trigger run fails at 6.25 ns, where its release search
  lands a trigger on the edge of a ``FORCE_GATE`` release and the clock hub's
  assertion fails (``runs/errata.rst``, Release 1.2). It passes at 6.0,
  6.333 and 6.666 ns only because the search does not land there.
  ``make force-gate-trigger`` shows the fault.
- The partition bench was not seen to fail on a copy of the RTL without the
  serializer's clear of ``remaining``.
- The resets run's reset in each core cycle of an access still covers a
  fixed 64 cycles, which was not rechecked against the access's length at
  6.0 ns.
