Runs
====

One row per run that decided something. Slack is at the slow corner
(1.08 V, 125 C) with 5% derates and the stated uncertainty, in ns, with
ideal clocks before the clock tree. Hold before the tree is only indicative,
since hold is repaired after it. From the clock tree on, slack is the worst
over both modes, and that of routed runs is sign-off's over all corners.
Overflow and DRC are given once routing has been run. Area is standard
cells plus macros.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-t31
     - both
     - synthesis, ``TAPS`` 31
     - -0.96 (no layout estimate)
     - -164
     -
     - not run
     - not run
     - 831,989 (partition)
     - ``taps.rst``
   * - synth-t11
     - both
     - synthesis, ``TAPS`` 11
     - -1.03 (no layout estimate)
     - -165
     -
     - not run
     - not run
     - 677,909 (partition), 2,180,925 (top)
     - ``taps.rst``
   * - part-place-1
     - ``fsi_part``
     - placement
     - -0.41
     - -2.15
     - -0.31
     - not run
     - not run
     - 794,322
     - ``fsi_part_place.rst``
   * - part-place-2
     - ``fsi_part``
     - placement
     - +0.06
     - 0
     - -0.18
     - not run
     - not run
     - 791,517
     - ``fsi_part_place.rst``
   * - part-cts-7
     - ``fsi_part``
     - clock tree, router's timer on placement wires
     - +0.33
     - 0
     - -0.10 (shift)
     - not run
     - not run
     - 807,547
     - ``fsi_part_route.rst``
   * - part-grt-7
     - ``fsi_part``
     - global route, router's timer
     - +0.07
     - 0
     - -0.05 (shift)
     - 0 (62 tracks over the adjusted capacity)
     - not run
     - 813,839
     - ``fsi_part_route.rst``
   * - part-route-4
     - ``fsi_part``
     - routed, GDS, whole sign-off
     - +0.14
     - 0
     - +0.13
     - 0
     - 0
     - 816,599
     - ``fsi_part_route.rst``
   * - part-route-7
     - ``fsi_part``
     - routed, GDS, whole sign-off
     - +0.39
     - 0
     - +0.13
     - 0
     - 0
     - 818,335
     - ``fsi_part_route.rst``
   * - top-place-1
     - ``fsi_top``
     - placement, stand-in partition
     - -0.58
     - -1.03
     - -0.30
     - not run
     - not run
     - 459,000 of cells
     - ``fsi_top_place.rst``
   * - top-place-2
     - ``fsi_top``
     - placement, partition views
     - +0.61
     - 0
     - -0.33
     - not run
     - not run
     - 5,721,672 (82% of the core with the partitions)
     - ``fsi_top_place.rst``
   * - part-route-8
     - ``fsi_part``
     - routed, GDS, whole sign-off (kit mux in the reset bypass, clock slew
       limit 100 ps)
     - +0.32
     - 0
     - +0.13
     - 0
     - 0
     - 816,679
     - ``fsi_part_route.rst``
   * - top-route-1
     - ``fsi_top``
     - detailed routing; the repair after routing stopped on an internal
       error
     - not reached
     -
     -
     - 0 (73 tracks over the adjusted capacity)
     - 0
     -
     - ``fsi_top_route.rst``
   * - top-route-3
     - ``fsi_top``
     - routed, GDS; sign-off could not load the pads, crossings and the
       partition's period failed
     - +0.64 (sign-off slack check)
     - 0
     - +0.06
     - 0
     - 0
     - 5,861,504
     - ``fsi_top_route.rst``
   * - top-route-5
     - ``fsi_top``
     - routed, GDS with seal ring and fill, whole sign-off (FAIL: one
       TM2.bR marker)
     - +0.51
     - 0
     - +0.10
     - 0 (142 tracks over the adjusted capacity, all with free tracks)
     - 0 router, 1 at sign-off
     - 5,863,087
     - ``fsi_top_route.rst``
   * - top-route-6
     - ``fsi_top``
     - trial: core ring 5.5 um outside the core, whole sign-off (FAIL:
       M2Fil.h, pad slew); not landed
     - +0.44
     - 0
     - +0.11
     - 0
     - 0 router, 1 at sign-off
     - 5,860,797
     - ``fsi_top_route.rst``
   * - part-route-9
     - ``fsi_part``
     - rebuilt with the packed CORDIC valid chain; whole sign-off (FAIL:
       record of power, since recorded; mutants open)
     - +0.398
     - 0
     - +0.122
     - 0
     - 0
     - 625,110 (cells)
     - ``mutants.rst``
   * - top-route-7
     - ``fsi_top``
     - centred straps, 4.0 um TopMetal2, pad buffers, repair after routing;
       sign-off in parts (all pass; DRC on the refilled GDS in
       ``fsi_top_signoff.txt``)
     - +0.506
     - 0
     - +0.128
     - 0
     - 0 router
     - 5,868,277
     - ``fsi_top_route.rst``
   * - flat-1
     - chip
     - flat timing of both levels' final netlists and parasitics
     - +0.124
     - 0
     - +0.032
     -
     -
     -
     - ``flat_timing.rst``
   * - flat-2
     - chip
     - flat timing on top-route-7 and part-route-9
     - +0.277
     - 0
     - +0.059
     -
     -
     -
     - ``flat_timing.rst``
   * - idle-1
     - chip
     - sign-off power runs, idle against workload
     -
     -
     -
     -
     -
     -
     - ``idle_power.rst``
   * - bench-1
     - chip
     - RTL testbench, 8 runs (9 with the margins case since)
     -
     -
     -
     -
     -
     -
     - ``bench.rst``
   * - mutants-1
     - chip
     - mutation check
     -
     -
     -
     -
     -
     -
     - ``mutants.rst``
   * - mutants-2
     - ``fsi_part``
     - mutation check with the partition's own testbench
       (``--only design,bench,coverage,mutants``): 26 of 30 and 18 of 20
     -
     -
     -
     -
     -
     -
     - ``mutants.rst``
   * - release-1
     - both
     - ``make signoff`` in a clean clone of ``aef245c``: exit 0;
       partition OPEN (mutants), top OPEN (levels behind the partition)
     - +0.398, +0.506
     - 0
     - +0.122, +0.128
     - 0
     - 0
     - 625,110 and 611,023 (cells)
     - ``release.rst``
   * - release-2
     - both
     - ``make signoff`` in a clean clone of ``4dd0c98`` (release 1.0):
       SIGNOFF PASS at both levels
     - +0.398, +0.506
     - 0
     - +0.122, +0.128
     - 0
     - 0
     - 625,110 and 611,023 (cells)
     - ``release.rst``
   * - release-2-bars
     - both
     - ``--release`` on the build of release-2: partition FAIL (mutants 25
       of 30 by the chip testbench alone), top PASS
     - +0.398, +0.506
     - 0
     - +0.122, +0.128
     - 0
     - 0
     - 625,110 and 611,023 (cells)
     - ``release.rst``
   * - flat-3
     - chip
     - flat timing of a rebuild of release 1.0 from an empty build folder
     - +0.277
     - 0
     - +0.059
     -
     -
     -
     - ``flat_timing.rst``
   * - part-function
     - partition
     - sign-off's function checks with the partition testbench as the
       design bench: mutants 26 of 30 and 20 of 20, coverage 99.7% and 99.6%
     -
     -
     -
     -
     -
     -
     - ``mutants.rst``
   * - eco-part-1
     - partition
     - the ECO on the routed release database, and a whole sign-off run of
       ``fsi_part_eco.toml`` with the chip testbench still as its bench:
       every check passed but the mutants' release figure of that bench (25
       of 30) and the record; 42 cells added, 0 moved, 105 nets rerouted
     - +0.406
     - 0
     - +0.122
     - 0
     - 0
     - 625,500 (cells)
     - ``eco.rst``
   * - eco-top-1
     - top
     - the ECO on the routed release database with the partition's ECO
       views, and a whole sign-off run of ``fsi_top_eco.toml`` with
       ``--record``: every check passed but levels, which needs the
       partition's final run; 86 cells added, 0 moved, 202 nets rerouted
     - +0.503
     - 0
     - +0.128
     - 0
     - 0
     - 611,807 (cells)
     - ``eco.rst``
   * - part-eco-function
     - partition
     - sign-off's function checks on the patched sources with the partition
       testbench and its clear run: mutants 26 of 30 and 20 of 20, coverage
       99.7% and 99.6%
     -
     -
     -
     -
     -
     -
     - ``mutants.rst``
   * - part-release-bars
     - partition
     - ``--release`` on release 1.0's layouts with the partition testbench
       as its bench: SIGNOFF PASS, 30 checks
     - +0.398
     - 0
     - +0.122
     - 0
     - 0
     - 625,110 (cells)
     - ``mutants.rst``
   * - release-3
     - both releases
     - ``make signoff`` in a clean clone of ``9a0f3a0``: both partitions
       SIGNOFF PASS, the release's top FAIL on its record alone, which
       stopped the target; the ECO's top and the own checks then by hand
     - +0.398, +0.406, +0.506
     - 0
     - +0.122, +0.122, +0.128
     - 0
     - 0
     -
     - ``release.rst``
   * - ci-3
     - both releases
     - ``.ci/run`` with an empty ``HOME`` in a clean clone of ``9a0f3a0``,
       beside release-3: passed in 49 min 23 s
     -
     -
     -
     -
     -
     -
     - ``release.rst``
   * - release-4
     - both releases
     - ``make signoff`` in a clean clone of ``36490b9``: all four
       configurations SIGNOFF PASS and every own check passing, exit 0 in
       2 h 33 min; release 1.1 declared
     - +0.398, +0.406, +0.506, +0.503
     - 0
     - +0.122, +0.122, +0.128, +0.128
     - 0
     - 0
     -
     - ``release.rst``
   * - release-4-bars
     - both releases
     - ``--release`` on the build of release-4: SIGNOFF PASS on all four
       configurations
     - +0.398, +0.406, +0.506, +0.503
     - 0
     - +0.122, +0.122, +0.128, +0.128
     - 0
     - 0
     -
     - ``release.rst``
   * - ci-4
     - both releases
     - ``.ci/run`` with an empty ``HOME`` in a clean clone of ``e58d41d``:
       passed in 26 min 33 s
     -
     -
     -
     -
     -
     -
     - ``release.rst``
   * - errata
     - partition
     - ``make adc-sleep abort-restart`` on the RTL of both releases: the
       workaround runs pass, the runs with an ADC clock parked two slots
       after the last frame and with a sweep 10 cycles after an abort fail
     -
     -
     -
     -
     -
     -
     - ``errata.rst``
   * - eco12-part-1
     - partition
     - the 1.2 ECO on release 1.1's routed partition and a whole sign-off
       run of ``fsi_part_eco12.toml``: FAIL on electrical alone, the arm
       synchronizer's ADC leaf at 11 sinks against 8
     - +0.405
     - 0
     - +0.122
     - 0
     - 0
     - 626,340 (cells)
     - ``eco12.rst``
   * - eco12-part-2
     - partition
     - the new ADC flops on ADC leaves with room and the ``pt_valid`` gate,
       whole run with ``--record``: SIGNOFF PASS; 60 cells added, 0 moved,
       130 nets rerouted
     - +0.405
     - 0
     - +0.122
     - 0
     - 0
     - 626,356 (cells)
     - ``eco12.rst``
   * - eco12-top-1
     - top
     - the top's 1.2 stage (release 1.1's layout with the 1.2 partition
       views) and a whole run of ``fsi_top_eco12.toml`` with ``--record``:
       SIGNOFF PASS, IR drop 1.97%
     - +0.503
     - 0
     - +0.128
     - 0
     - 0
     - 611,807 (cells)
     - ``eco12.rst``
   * - eco12-bars
     - both levels
     - ``--release`` on both 1.2 configurations: SIGNOFF PASS, 31 checks
       each
     - +0.405, +0.503
     - 0
     - +0.122, +0.128
     - 0
     - 0
     -
     - ``release.rst``
   * - ci-5
     - all releases
     - ``.ci/run`` with an empty ``HOME`` in a clean clone of ``f425da0``,
       beside the first release-5 attempt: passed in 44 min 30 s
     -
     -
     -
     -
     -
     -
     - ``release.rst``
   * - release-5
     - release 1.2
     - ``make signoff`` in a clean clone of ``6450172``: both 1.2
       configurations SIGNOFF PASS, every own check passing and releases 1.0
       and 1.1 identical to their hand-off, exit 0 in 57 min 51 s; release 1.2
       declared (a first attempt on ``f425da0`` stopped at the identity
       check)
     - +0.405, +0.503
     - 0
     - +0.122, +0.128
     - 0
     - 0
     -
     - ``release.rst``
   * - bench12-0
     - release 1.2
     - the 1.2 benches unchanged at a 6.0 ns core (``--only design,bench``):
       partition 15 of 16, chip 18 of 20
     -
     -
     -
     -
     -
     -
     - ``bench12.rst``
   * - bench12
     - release 1.2
     - the changed benches at 6.0, 6.333 and 6.666 ns: partition 16 of 16,
       chip 20 of 20 at each period run; restart 48,114 and 43,922 core
       cycles at 6.0 and 6.666 ns
     -
     -
     -
     -
     -
     -
     - ``bench12.rst``
   * - crossing-1
     - partition
     - the sweep-state crossing bench on the 1.2 RTL, six seeds: fails on
       four (lost sweeps, a pair never held), passes with the host
       workaround and at 6.0 ns with a 5.4 ns bound, catches a broken
       crossing
     -
     -
     -
     -
     -
     -
     - ``errata.rst``
   * - grade-1
     - both levels
     - the 6.0 ns trial through the clock tree and global route, early
       sign-off PARTIAL with nothing failing
     - -0.119, -0.214 (after the tree)
     - -0.999, -3.114
     - +0.007, +0.057
     - 56 and 54 edges over their adjusted capacity, with free tracks
     -
     - 623,976, 598,739 (cells)
     - ``grade_trial.rst``
   * - grade-power-1
     - release 1.2
     - power and IR drop of the 1.2 layouts with the benches at 6.0 ns:
       247.24 mW, top VDD 2.114% (fails 2.0%)
     -
     -
     -
     -
     -
     -
     - ``grade_trial.rst``
   * - bench12-whole
     - release 1.2
     - whole sign-off of both 1.2 configurations with the benches of
       ``tb/release12`` (working build of ``a14b87a``): SIGNOFF PASS, 30
       checks each
     - +0.405, +0.503
     - 0
     - +0.122, +0.128
     - 0
     - 0
     -
     - ``bench12.rst``
   * - bench12-bars
     - release 1.2
     - ``--release`` on both 1.2 configurations with the benches of
       ``tb/release12``: SIGNOFF PASS, 31 checks each
     - +0.405, +0.503
     - 0
     - +0.122, +0.128
     - 0
     - 0
     -
     - ``release.rst``
   * - ci-6
     - all releases
     - ``.ci/run`` with an empty ``HOME`` in a clean clone of ``7f4efd9``,
       beside the bench12 sign-off runs: passed in 51 min 57 s
     -
     -
     -
     -
     -
     -
     -
   * - flow13-1
     - both levels
     - first new run of release 1.3's RTL (read-back, word tag, dec_valid,
       hub check), to GDS; partial sign-off passed, then the crossing bench
       failed every seed and the RTL changed again
     - +0.396, +0.401
     - 0
     - +0.124, +0.144
     - 0
     - 0
     - 627,600, 614,760 (standard cells)
     - ``repair13.rst``
   * - crossing13
     - partition
     - the crossing bench on the repaired RTL: all 6 seeds pass at 6.666 and
       at 6.0 ns, the broken crossing fails all 6; release 1.2 fails all 6
     -
     -
     -
     -
     -
     -
     - ``repair13.rst``, ``errata.rst``
   * - flow13
     - both levels
     - release 1.3's new run with the 16-cycle wait and the clearing first
       stage, to GDS and fill; partition utilization 65.0%
     - +0.447, +0.401
     - 0
     - +0.130, +0.144
     - 0
     - 0
     - 622,841, 614,760 (standard cells)
     - ``repair13.rst``
   * - sign13-part
     - partition
     - whole sign-off of flow13 with the benches of the release (adcstop run
       with stalearm): SIGNOFF PASS, 29 checks
     - +0.447
     - 0
     - +0.130
     - 0
     - 0
     -
     - ``fsi_part_13_signoff.txt``
   * - sign13-top
     - top
     - whole sign-off of flow13, levels against the partition's run: SIGNOFF
       PASS, 30 checks; IR 1.95% (VSS 1.79%)
     - +0.401
     - 0
     - +0.144
     - 0
     - 0
     -
     - ``fsi_top_13_signoff.txt``
   * - checks13
     - both levels
     - the own checks on flow13: four-state reset check, trigger latency
       3.01 to 3.99 cycles, scan shift of all ten chains, equivalence of both
       netlists, flat timing (+0.242, +0.102), clock report, fill windows
       (Metal2 40.63%), idle power 10.46%: all pass
     - +0.242 (flat)
     - 0
     - +0.102 (flat)
     -
     -
     -
     - ``repair13.rst``

   * - ci-7
     - release 1.3
     - ``.ci/run`` with an empty ``HOME`` in a clean clone of ``24a7cda``,
       beside sign13-part: passed in 36 min 14 s
     -
     -
     -
     -
     -
     -
     -
   * - release-6
     - release 1.3
     - ``make signoff`` in a clean clone of ``a1f0195`` with an empty
       ``HOME``: exit 0 after 1 h 1 min, SIGNOFF PASS at both levels (30 and
       31 checks), every own check passing; release 1.3 declared
     - +0.447, +0.401
     - 0
     - +0.130, +0.144
     - 0
     - 0
     -
     - ``release.rst``

   * - antenna13
     - release 1.3
     - ``make top-antenna`` (antenna ratios with the diode that each level
       joins) on release 1.3's chip GDS: 32 markers on four top nets from
       partition outputs, ratios 208.2 to 270.0 against 200
     -
     -
     -
     -
     -
     -
     - ``antenna.rst``
   * - flow14
     - top
     - release 1.4: release 1.3's top flow with diodes after the last repair
       beside every gate on a partition output net (243 added), to GDS and
       fill; the partition is release 1.3's
     - +0.401
     - 0
     - +0.144
     - 0
     - 0
     - 616,078 (standard cells)
     - ``antenna.rst``
   * - antenna14
     - top
     - ``make top-antenna`` on flow14's chip GDS: 0 markers
     -
     -
     -
     -
     -
     -
     - ``antenna.rst``
   * - sign14-top
     - top
     - whole sign-off of flow14, levels against sign13-part: SIGNOFF PASS,
       30 checks; IR 1.95% (VSS 1.79%)
     - +0.401
     - 0
     - +0.144
     - 0
     - 0
     -
     - ``fsi_top_14_signoff.txt``
   * - checks14
     - both levels
     - the own checks on flow14: four-state reset check, trigger latency
       3.01 to 3.99 cycles, fill windows (Metal2 40.63%), scan shift of all
       ten chains, equivalence of both netlists, flat timing (+0.242,
       +0.102), clock report, idle power 10.46%: all pass
     - +0.242 (flat)
     - 0
     - +0.102 (flat)
     -
     -
     -
     - ``antenna.rst``
   * - ci-8
     - release 1.4
     - ``.ci/run`` with an empty ``HOME`` in a clean clone of ``5ba8d48``,
       beside release-7: passed in 37 min 48 s
     -
     -
     -
     -
     -
     -
     -
   * - release-7
     - release 1.4
     - ``make signoff`` in a clean clone of ``5ba8d48`` with an empty
       ``HOME``: exit 0 after 1 h 1 min, SIGNOFF PASS at both levels (30 and
       31 checks), every own check passing (the stricter antenna check among
       them); release 1.4 declared. Release 1.3's hand-off rebuilt at
       ``d1a503a``: HANDOFF CHECK PASS
     - +0.447, +0.401
     - 0
     - +0.130, +0.144
     - 0
     - 0
     -
     - ``release.rst``
   * - wide14
     - top
     - ``scripts/wide_spacing.py`` on release 1.4's chip GDS: 2 markers,
       the core rings 3.0 um apart at (1680.00, 343.10) and
       (1680.00, 3017.32); the kit's ``run_drc.py --table topmetal1
       --table topmetal2`` (recommended rules on) on the same GDS: no marker
     -
     -
     -
     -
     -
     -
     - ``antenna.rst``
   * - survey14
     - top
     - ``strict_antenna.py survey`` from 120 on release 1.4's chip GDS: the
       top's own gates up to 198.5 (188 shapes at 150 or more), the
       partitions' up to 199.2
     -
     -
     -
     -
     -
     -
     - ``antenna.rst``
   * - flow15
     - top
     - release 1.5 (``6cbb5ad``): core rings 5.0 um apart, diodes beside
       gates on nets from partition outputs and pads and beside block inputs
       (1,940 before global routing, 518 after the last repair), antenna
       repair with a 25% margin (none over it after two rounds); 2,462 diodes
       in all
     - +0.574
     - 0
     - +0.136
     - 0
     - 0
     - 613,245 (standard cells)
     - ``antenna.rst``
   * - antenna15
     - top
     - ``make top-antenna`` on flow15's chip GDS: 0 markers
     -
     -
     -
     -
     -
     -
     - ``antenna.rst``
   * - survey15
     - top
     - ``make top-antenna-survey`` on flow15's chip GDS: the top's own gates
       up to 149.9 (none at 150), the partitions' up to 199.2
     -
     -
     -
     -
     -
     -
     - ``antenna.rst``
   * - wide15
     - top
     - ``make top-wide-spacing`` on flow15's chip GDS: 0 markers; the kit's
       TopMetal1 and TopMetal2 tables: no marker
     -
     -
     -
     -
     -
     -
     - ``antenna.rst``
   * - sign15-part
     - partition
     - whole sign-off of the unchanged partition: SIGNOFF PASS, 30 checks,
       its recorded figures matched
     - +0.447
     - 0
     - +0.130
     - 0
     - 0
     -
     - ``fsi_part_15_signoff.txt``
   * - sign15-top
     - top
     - whole sign-off of flow15, levels against sign15-part: SIGNOFF PASS,
       30 checks; IR 1.95% (VSS 1.79%), power 227.68 mW
     - +0.574
     - 0
     - +0.136
     - 0
     - 0
     -
     - ``fsi_top_15_signoff.txt``
   * - checks15
     - both levels
     - the own checks on flow15: four-state reset check, trigger latency
       3.01 to 3.99 cycles, fill windows (Metal2 40.55%), scan shift of all
       ten chains, equivalence of both netlists, flat timing (+0.242,
       +0.061), clock report (func slow: ``core_clk`` skew 0.140 and
       0.273 ns, insertion 4.016 ns), idle power 10.39%: all pass
     - +0.242 (flat)
     - 0
     - +0.061 (flat)
     -
     -
     -
     - ``antenna.rst``
   * - ci-9
     - release 1.5
     - ``.ci/run`` with an empty ``HOME`` in a clean clone of ``8964a4c``,
       beside release-8: passed in 46 min 30 s
     -
     -
     -
     -
     -
     -
     -
   * - release-8
     - release 1.5
     - ``make signoff`` in a clean clone of ``8964a4c`` with an empty
       ``HOME``: exit 0 after 1 h 12 min, SIGNOFF PASS at both levels (30 and
       31 checks), every own check passing (the stricter antenna check and
       the wide-line spacing among them); release 1.5 declared. Release
       1.4's hand-off rebuilt at ``0694d29``: HANDOFF CHECK PASS
     - +0.447, +0.574
     - 0
     - +0.130, +0.136
     - 0
     - 0
     -
     - ``release.rst``
