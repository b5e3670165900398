Release runs
============

A release run is ``make signoff`` in a fresh clone of the commit, with
``build/`` a link to an empty folder. It synthesizes both levels, takes them
through the flow to GDS, writes the partition's abstract and timing views,
fills the top and writes the hand-off, runs the sign-off command in full on
the partition and then on the top, and last the project's own checks (the
four-state reset check, the trigger latency, the fill's windows, the scan
shift of both levels, equivalence of both netlists, flat timing, the clock
report and idle power).

First attempts
--------------

The target had never run as one command before. Two faults in the Makefile
stopped it in an empty build folder, and CI on a clean checkout had stopped
at the first of them too:

- The fill and the flat timing named ``build/fsi_top/final.gds`` and
  ``final.v`` as prerequisites, which only the GDS stamp's recipe writes
  (``No rule to make target 'build/fsi_top/final.gds'``). The three routed
  files now have a rule through the stamp.
- Under ``make -j2`` the stock flow's own make ran in parallel and looked for
  a rule for ``2_1_floorplan.sdc``, which the floorplan recipe writes beside
  its database. The stock flow now runs with ``-j1`` inside the parallel
  make. Its stages run one after another anyway, each with its own threads.

Neither change touches a stage's inputs, so the stamps and the layouts stay
as they were.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - wall time
     - exit
     - ``fsi_part``
     - ``fsi_top``
   * - release-1
     - ``aef245c``
     - 1:10:59
     - 0
     - SIGNOFF OPEN, 29 passed, mutants open at 25 of 30
     - SIGNOFF OPEN, 30 passed, levels open behind the partition
   * - release-2
     - ``4dd0c98``
     - 1:18:32
     - 0
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed

Release-2 differs from release-1 only by the partition's own testbench, which
brings the partition's mutants to 26 of 30 and 18 of 20. Both runs gave the
same layouts, slacks and figures as top-route-7 and part-route-9: partition
setup +0.398 ns and hold +0.122 ns, top setup +0.506 ns and hold +0.128 ns,
flat func setup +0.277 ns at the slow corner and hold +0.059 ns at the fast
corner, idle power 11.99%, the lowest Metal2 window 40.41%. In both runs
every one of the project's own checks passed: the four-state reset check
(``XCHECK PASS``), the trigger latency (3.01 to 3.99 core cycles), the fill's
64 windows, the scan shift of both levels (``SCAN PASS``), equivalence of
both netlists, flat timing, the clock report and idle power. The hand-off
folder's manifest lists every file with its checksum.

The last lines of the two sign-off runs of release-2 (the full lists are in
``fsi_part_signoff.txt`` and ``fsi_top_signoff.txt``):

.. code-block:: text

   SIGNOFF PASS fsi_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fsi_top: 31 passed; not applicable: frozen, rebuilt, faults

Release-3: both releases in one run
-----------------------------------

Release-3 ran ``make signoff`` in a fresh clone of ``9a0f3a0`` with an empty
build folder. That target now rebuilds release 1.0, applies the ECO patches
to a copy, runs both ECO stages, and signs off all four configurations: the
two partitions side by side, then the release's top, then the ECO's top,
with the own checks of both releases after the release's top. CI (``.ci/run``
with an empty ``HOME``) ran on the same commit in another clone at the same
time and passed in 49 min 23 s, slowed by the release run beside it.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup, hold (ns)
   * - ``fsi_part`` (release 1.0, partition testbench)
     - SIGNOFF PASS, 30 passed
     - +0.398, +0.122
   * - ``fsi_part_eco``
     - SIGNOFF PASS, 31 passed (frozen and goals among them)
     - +0.406, +0.122
   * - ``fsi_top`` (release 1.0)
     - SIGNOFF FAIL, 30 passed, failed: record
     - +0.506, +0.128
   * - ``fsi_top_eco``
     - not reached by the target; run by hand on its build (below): SIGNOFF
       PASS, 32 passed (frozen, goals and levels among them)
     - +0.503, +0.128

The top's run failed on its record alone::

    power_mw 229.52, recorded as 31.076 (within 0.622)

We had renewed the top's power figure with ``signoff run ... --record
--only power`` after the partition's bench changed. Without the levels check
that run counted the top's own cells and left out the four partitions, whose
power a whole run takes from the partition's own run. ``--only power,levels``
gives the whole run's figure (229.52 mW, and 229.54 mW for the ECO's top),
and ``runs/signoff.csv`` now holds those. The failed top run stopped the
target, so the ECO's top and the own checks were not run by it. We then ran
them by hand on the same build: the ECO top's whole run with the corrected
record (``signoff run signoff/fsi_top_eco.toml``), the release's checks
(``make xcheck trigger-latency top-windows scan-shift-part scan-shift-chip
equiv-part equiv-top flat-timing clock-report idle-power``) and ``make
eco-checks``. Every one of these passed on both releases: the four-state
reset check (``XCHECK PASS``), the trigger latency (3.01 to 3.99 core
cycles), the fill's 64 windows (lowest Metal2 window 40.41% and 40.35%),
the scan shift of both levels (``SCAN PASS``), equivalence of every netlist
(the ECO's against the patched RTL), the netlist difference of both ECO
levels (``NETLIST DIFF PASS``), flat timing (func setup +0.277 ns at the
slow corner, hold +0.059 ns at the fast corner, in both releases), the clock
report and idle power (10.04% for the chip and 4.58% for the partition alone,
in both releases, now that the partition's power comes from its own
testbench).

So release-3 is not a clean end-to-end run, and release 1.1 is not declared
on it. The next release run on the current commit, with the corrected
record, is the one that can declare it.

Release bars
------------

``signoff run ... --release`` holds each level to the release bars, at which
an extra testbench no longer counts.

.. code-block:: text

   $ signoff run signoff/fsi_part.toml --release --out build/so_part_release
   FAIL  mutants      1 of 2 items passed, 556 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   SIGNOFF FAIL fsi_part (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

   $ signoff run signoff/fsi_top.toml --release --out build/so_top_release
   PASS  mutants      2 of 2 items passed, 979 s
   PASS  drc          3 of 3 items passed, 2251 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS fsi_top: 31 passed; not applicable: frozen, rebuilt, faults

The top meets the release bars. Its levels check reads the partition's whole
run of release-2, which passed without them. The partition fails on its
mutants alone: the chip testbench catches 25 of 30, one short of the bar
(``mutants.rst``).

What else was tried as a new user
---------------------------------

In the clone of release-1, ``make part-check`` passed in 1 s, and
``python3 model/gen_cases.py`` rewrote ``tests/cases/`` with no difference
from the committed files. ``.ci/run`` with an empty ``HOME`` in the clone of
release-2, on the build that the release run had left, passed in 15 min 20 s
(exit 0), with the partition's mutants at 26 of 30 and the top's passing.
In a fresh clone of ``f04cefc`` with an empty build folder and an empty
``HOME``, ``.ci/run`` passed from scratch in 21 min 58 s (exit 0).
