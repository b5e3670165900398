Release runs
============

A release run is ``make signoff`` in a fresh clone of the commit, with
``build/`` a link to an empty folder. It synthesizes both levels, takes them
through the flow to GDS, writes the partition's abstract and timing views,
fills the top and writes the hand-off, runs the sign-off command in full on
the partition and then on the top, and last the project's own checks (the
four-state reset check, the trigger latency, the fill's windows, the scan
shift of both levels, equivalence of both netlists, flat timing, the clock
report and idle power; since release 1.4 the stricter antenna check, and
since release 1.5 the space beside wide TopMetal2 lines).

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

Release-4: release 1.1 declared
-------------------------------

Release-4 ran ``make signoff`` in a fresh clone of ``36490b9`` with an empty
build folder, and ended with exit 0 after 2 h 33 min. It was slower than
release-3 because the runs with the release bars (below) ran beside it on
its own build from the moment each configuration had passed. Every
configuration gave SIGNOFF PASS, and every own check of both releases
passed, so release 1.1 is declared on ``36490b9``.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup, hold (ns)
     - power (mW), IR drop
   * - ``fsi_part`` (release 1.0)
     - SIGNOFF PASS, 30 passed
     - +0.398, +0.122
     - 49.61, 0.12%
   * - ``fsi_part_eco``
     - SIGNOFF PASS, 31 passed (frozen and goals among them)
     - +0.406, +0.122
     - 49.61, 0.12%
   * - ``fsi_top`` (release 1.0)
     - SIGNOFF PASS, 31 passed
     - +0.506, +0.128
     - 229.52, 1.96%
   * - ``fsi_top_eco``
     - SIGNOFF PASS, 32 passed (frozen, goals and levels against the ECO
       partition's run among them)
     - +0.503, +0.128
     - 229.54, 1.96%

The ECO's goals read 42 cells added in the partition and 86 in the top, none
moved, removed or resized, and 105 and 202 nets rerouted, the same as in
release-3. The own checks gave the same figures in both releases:
``XCHECK PASS``, trigger latency 3.01 to 3.99 core cycles, lowest Metal2
window 40.41% (release 1.0) and 40.35% (release 1.1), ``SCAN PASS`` on all
ten chains of the chip and both of the partition, every netlist equivalent
(the ECO's against the patched RTL), ``NETLIST DIFF PASS`` at both levels,
flat func setup +0.277 ns at the slow corner and hold +0.059 ns at the fast
corner, and idle power 10.04% for the chip (4.58% for the partition alone).

.. code-block:: text

   SIGNOFF PASS fsi_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fsi_part_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fsi_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS fsi_top_eco: 32 passed; not applicable: rebuilt, faults
   Exit status: 0

Release-5: release 1.2 declared
-------------------------------

Release-5 ran ``make signoff`` in a fresh clone of ``6450172`` with an
empty build folder, and ended with exit 0 after 57 min 51 s. The target now
signs off release 1.2 at both levels, runs the own checks on it
(``make eco12-checks``) while the top is signed off, and rebuilds releases
1.0 and 1.1 to compare them with release-4's hand-off
(``make release-identity``). Both 1.2 configurations gave SIGNOFF PASS,
every own check passed, and both earlier releases rebuilt identical, so
release 1.2 is declared on ``6450172``.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup, hold (ns)
     - power (mW), IR drop
   * - ``fsi_part_eco12``
     - SIGNOFF PASS, 31 passed (frozen and goals among them)
     - +0.405, +0.122
     - 49.68, 0.12%
   * - ``fsi_top_eco12``
     - SIGNOFF PASS, 31 passed (levels against the 1.2 partition's run among them)
     - +0.503, +0.128
     - 229.78, 1.97%

The partition's goals read 60 cells added, none moved, removed or resized,
and 130 nets rerouted. The own checks on 1.2: ``NETLIST DIFF PASS`` at both
levels (the top's netlist and DEF equal release 1.1's), ``XCHECK PASS``,
trigger latency 3.01 to 3.99 core cycles, lowest Metal2 window 40.35%,
``SCAN PASS`` on all ten chains of the chip (709 and 3,901 flops in each
partition) and both of the partition, both netlists equivalent to the 1.2
RTL, flat func setup +0.277 ns at the slow corner and hold +0.059 ns at the fast corner, the clock report with the new sinks within 0.069 ns of
their trees, idle power 10.04% for the chip (4.59% for the partition alone), and ``make adc-sleep`` and
``make abort-restart`` passing on 1.2. ``make release-identity`` gave::

   HANDOFF CHECK PASS build/handoff-1.0: 19 files as in runs/handoff/handoff-1.0.sha256
   HANDOFF CHECK PASS build/handoff-1.1: 19 files as in runs/handoff/handoff-1.1.sha256

A first attempt on ``f425da0`` stopped at the identity check: the rebuilt
release 1.1 views differed from release-4's in the order of the two timing
groups (one from ``adc_clk``, one from ``core_clk``) of each ADC input, in
249 lines of each view, with no value changed. The view writer does not keep
that order from run to run, so the check now compares Liberty with each
group's timing groups sorted, and still fails on a changed value. A second attempt on ``6450172`` ran in a clone
without the locked limits beside it, so that sign-off's lock check read "not
applicable"; it was stopped during the top's run, and release-5 ran in a
clone beside them, where lock passed at both levels.

.. code-block:: text

   SIGNOFF PASS fsi_part_eco12: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fsi_top_eco12: 31 passed; not applicable: frozen, rebuilt, faults
   HANDOFF CHECK PASS build/handoff-1.0: 19 files as in runs/handoff/handoff-1.0.sha256
   HANDOFF CHECK PASS build/handoff-1.1: 19 files as in runs/handoff/handoff-1.1.sha256
   Exit status: 0

Release bars
------------

``signoff run ... --release`` holds each level to the release bars, at which
an extra testbench no longer counts and nothing may be open. On the build of
release-4, each configuration ran whole with its own ``--out``, beside the
release run:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - mutants, all and control
     - coverage, lines and branches
   * - ``fsi_part``
     - SIGNOFF PASS, 30 passed
     - 26 of 30 (86.7%), 20 of 20
     - 99.74%, 99.58%
   * - ``fsi_part_eco``
     - SIGNOFF PASS, 31 passed
     - 26 of 30 (86.7%), 20 of 20
     - 99.74%, 99.58%
   * - ``fsi_top``
     - SIGNOFF PASS, 31 passed
     - 28 of 30 (93.3%), 17 of 20
     - 98.59%, 98.09%
   * - ``fsi_top_eco``
     - SIGNOFF PASS, 32 passed
     - 28 of 30 (93.3%), 18 of 20
     - 98.60%, 98.11%
   * - ``fsi_part_eco12`` (working build of ``f425da0``)
     - SIGNOFF PASS, 31 passed
     - 26 of 30 (86.7%), 20 of 20
     - 99.74%, 99.60%
   * - ``fsi_top_eco12`` (working build of ``f425da0``)
     - SIGNOFF PASS, 31 passed
     - 28 of 30 (93.3%), 17 of 20
     - 98.61%, 98.14%

The 1.2 runs ran on the working build of ``f425da0``, whose sources and
layouts are those of release-5 (the later commits changed only the
identity check and records). The bars are 85% and 70% of mutants and 90% of
lines and branches. The
partitions stand on their own testbench. The release top's levels check read
the release partition's ``--release`` run, and the ECO top's read the ECO
partition's whole run of release-4.

.. code-block:: text

   $ signoff run signoff/fsi_part.toml --release --out build/signoff/part-release
   SIGNOFF PASS fsi_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   $ signoff run signoff/fsi_part_eco.toml --release --out build/signoff/part-eco-release
   SIGNOFF PASS fsi_part_eco: 31 passed; not applicable: rebuilt, levels, faults
   $ signoff run signoff/fsi_top.toml --release --out build/signoff/top-release
   SIGNOFF PASS fsi_top: 31 passed; not applicable: frozen, rebuilt, faults
   $ signoff run signoff/fsi_top_eco.toml --release --out build/signoff/top-eco-release
   SIGNOFF PASS fsi_top_eco: 32 passed; not applicable: rebuilt, faults
   $ signoff run signoff/fsi_part_eco12.toml --release --out build/lead12/part-release
   SIGNOFF PASS fsi_part_eco12: 31 passed; not applicable: rebuilt, levels, faults
   $ signoff run signoff/fsi_top_eco12.toml --release --out build/lead12/top-release
   SIGNOFF PASS fsi_top_eco12: 31 passed; not applicable: frozen, rebuilt, faults

With the benches of ``tb/release12`` (run bench12-bars, working build of
``a14b87a``, release-5's layouts), both 1.2 configurations passed the bars
again. The top's run read the partition's earlier whole run in
``build/signoff/fsi_part_eco12``, on the same GDS and RTL.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - mutants, all and control
     - coverage, lines and branches
   * - ``fsi_part_eco12``
     - SIGNOFF PASS, 31 passed
     - 26 of 30 (86.7%), 20 of 20
     - 99.74%, 99.60%
   * - ``fsi_top_eco12``
     - SIGNOFF PASS, 31 passed
     - 28 of 30 (93.3%), 17 of 20
     - 98.61%, 98.27%

.. code-block:: text

   $ signoff run signoff/fsi_part_eco12.toml --release --out build/lead20/part_release
   SIGNOFF PASS fsi_part_eco12: 31 passed; not applicable: rebuilt, levels, faults
   $ signoff run signoff/fsi_top_eco12.toml --release --out build/lead20/top_release
   SIGNOFF PASS fsi_top_eco12: 31 passed; not applicable: frozen, rebuilt, faults

Release 1.0's first runs with the bars, on the build of release-2, had the
partition fail on its mutants alone (25 of 30 by the chip testbench, one
short of the bar) and the top pass. The partition's own testbench closed
that (``mutants.rst``).

What else was tried as a new user
---------------------------------

In the clone of release-1, ``make part-check`` passed in 1 s, and
``python3 model/gen_cases.py`` rewrote ``tests/cases/`` with no difference
from the committed files. ``.ci/run`` with an empty ``HOME`` in the clone of
release-2, on the build that the release run had left, passed in 15 min 20 s
(exit 0), with the partition's mutants at 26 of 30 and the top's passing.
In a fresh clone of ``f04cefc`` with an empty build folder and an empty
``HOME``, ``.ci/run`` passed from scratch in 21 min 58 s (exit 0).

Release-6: release 1.3 declared
-------------------------------

Release-6 ran ``make signoff`` in a fresh clone of ``a1f0195`` with an empty
build folder and an empty ``HOME``, and ended with exit 0 after 1 h 1 min
12 s. Release 1.3 is a new run of both levels from ``rtl/``, so the target
builds both levels from synthesis, signs off the partition and then the top,
and runs the own checks beside the top's run. Both configurations gave
SIGNOFF PASS, with ``record`` passing against the figures of runs
sign13-part and sign13-top, and every own check passed, so release 1.3 is
declared on ``a1f0195``.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup, hold (ns)
     - power (mW), IR drop
   * - ``fsi_part``
     - SIGNOFF PASS, 30 passed
     - +0.447, +0.130
     - 49.03, 0.07%
   * - ``fsi_top``
     - SIGNOFF PASS, 31 passed (levels against the partition's run among
       them)
     - +0.401, +0.144
     - 228.48, 1.95%

The own checks: ``XCHECK PASS``, trigger latency 3.01 to 3.99 core cycles,
lowest Metal2 window 40.63%, ``SCAN PASS`` on all ten chains of the chip
(719 and 3,915 flops in each partition, 108 and 4,327 in the top) and both
of the partition, both netlists equivalent to the RTL, flat timing and the
clock report passing, and idle power 10.46% for the chip (4.72% for the
partition alone). The hand-off's manifest, written with the GDS and SPEF
dates left out, is ``runs/handoff/handoff-1.3.sha256``; the working build of
the same commit gave the same 19 files (``make release-identity``).

.. code-block:: text

   SIGNOFF PASS fsi_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fsi_top: 31 passed; not applicable: frozen, rebuilt, faults
   Exit status: 0

Release-7: release 1.4 declared
-------------------------------

Release-7 ran ``make signoff`` in a fresh clone of ``5ba8d48`` with an empty
build folder and an empty ``HOME``, and ended with exit 0 after 1 h 1 min
16 s, beside the CI trial ci-8. Release 1.4 is release 1.3 with the top's
diodes after the last repair (``antenna.rst``); the target rebuilt both
levels from synthesis, signed off the partition and then the top, and ran
the own checks, now with ``make top-antenna``, beside the top's run. Both
configurations gave SIGNOFF PASS, with ``record`` passing against the
figures of runs sign13-part and sign14-top, and every own check passed, so
release 1.4 is declared on ``5ba8d48``.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup, hold (ns)
     - power (mW), IR drop
   * - ``fsi_part``
     - SIGNOFF PASS, 30 passed
     - +0.447, +0.130
     - 49.03, 0.07%
   * - ``fsi_top``
     - SIGNOFF PASS, 31 passed (levels against the partition's run among
       them)
     - +0.401, +0.144
     - 228.48, 1.95%

The own checks: ``XCHECK PASS``, trigger latency 3.01 to 3.99 core cycles,
lowest Metal2 window 40.63%, the stricter antenna check with 0 markers,
``SCAN PASS`` on all ten chains of the chip and both of the partition, both
netlists equivalent to the RTL, flat timing passing (func slow setup
+0.242 ns, func fast hold +0.102 ns, shift fast hold +0.089 ns), the clock
report passing, and idle power 10.46% for the chip (4.72% for the partition
alone). The hand-off's manifest, written with the GDS and SPEF dates left
out, is ``runs/handoff/handoff-1.4.sha256``. Against release 1.3's it
differs only in the top's GDS and SPEF: the partition's files and the top's
netlist are the same. The working build of the same commit gave the same 19
files (``make release-identity``'s comparison, run on the working build's
hand-off).

Release 1.3's hand-off rebuilt at ``d1a503a`` in a fresh clone with an empty
build folder (``make release-identity``, 12 min 45 s): ``HANDOFF CHECK PASS``,
19 files as in ``runs/handoff/handoff-1.3.sha256``.

.. code-block:: text

   SIGNOFF PASS fsi_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fsi_top: 31 passed; not applicable: frozen, rebuilt, faults
   Exit status: 0

Release-8: release 1.5 declared
-------------------------------

Release-8 ran ``make signoff`` in a fresh clone of ``8964a4c`` with an empty
build folder and an empty ``HOME``, and ended with exit 0 after 1 h 12 min
1 s, beside the CI trial ci-9 and, for its last quarter hour, release 1.4's
identity run. Release 1.5 is release 1.4 with the top's core rings 5.0 um
apart and its antenna steps (``antenna.rst``); the target rebuilt both
levels from synthesis, signed off the partition and then the top, and ran
the own checks, now with ``make top-wide-spacing``, beside the top's run.
Both configurations gave SIGNOFF PASS, with ``record`` passing against the
figures of runs sign13-part and sign15-top, and every own check passed, so
release 1.5 is declared on ``8964a4c``.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup, hold (ns)
     - power (mW), IR drop
   * - ``fsi_part``
     - SIGNOFF PASS, 30 passed
     - +0.447, +0.130
     - 49.03, 0.07%
   * - ``fsi_top``
     - SIGNOFF PASS, 31 passed (levels against the partition's run among
       them)
     - +0.574, +0.136
     - 227.68, 1.95%

The own checks: ``XCHECK PASS``, trigger latency 3.01 to 3.99 core cycles,
lowest Metal2 window 40.55%, the stricter antenna check with 0 markers, the
wide-line spacing with 0 markers, ``SCAN PASS`` on all ten chains of the
chip and both of the partition, both netlists equivalent to the RTL, flat
timing passing (func slow setup +0.242 ns, hold at the fast corner
+0.061 ns in both modes), the clock report passing (func slow:
``core_clk`` skew 0.140 ns in each partition and 0.273 ns die-wide,
insertion 4.016 ns), and idle power 10.39% for the chip (4.72% for the
partition alone). The hand-off's manifest, written with the GDS and SPEF
dates left out, is ``runs/handoff/handoff-1.5.sha256``. Against release
1.4's it differs only in the top's GDS, netlist and SPEF: the partition's
files and every constraint are the same. The working build of the same
flow gave the same 19 files (``make release-identity`` on the working
build: ``HANDOFF CHECK PASS``).

Release 1.4's hand-off rebuilt at ``0694d29`` in a fresh clone with an empty
build folder (``make release-identity``, 13 min 26 s): ``HANDOFF CHECK PASS``,
19 files as in ``runs/handoff/handoff-1.4.sha256``.

.. code-block:: text

   SIGNOFF PASS fsi_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fsi_top: 31 passed; not applicable: frozen, rebuilt, faults
   Exit status: 0
