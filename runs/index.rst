Runs
====

Each row is a run that decided something. Timing is at SS (0.63 V, 100 C) with 5% OCV and 35 ps of setup
uncertainty. Before the clock tree, clocks are ideal and hold is not judged. Area is standard cells, without the
5,946 um2 of macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - `trial-placement <trial-placement.rst>`_
     - 4ed86f4
     - detailed placement with timing repair
     - +25.3 (func), +2.4 (flow SDC)
     - 0
     - not judged
     - not run
     - not run
     - 16,430
     - 127,697
   * - `clock-tree-global-route <clock-tree-global-route.rst>`_
     - 6c08552
     - global route (detailed route not run)
     - -30.7 (global route), +1.9 (clock tree)
     - -223
     - +30.2 at SS, +5.2 at FF
     - 0
     - not run
     - 16,860
     - 130,719
   * - `first-full-pass <first-full-pass.rst>`_
     - 68d2e37 (RTL), d1ae7ec (flow)
     - final: routed, filled, ECO round, GDS, full sign-off run
     - -31.0 (extracted, after the ECO)
     - -198
     - +18.9 at SS, +6.0 at FF
     - 0
     - 0 (router)
     - 16,804
     - 130,251
   * - `rtl-reopen <rtl-reopen.rst>`_
     - 3f1cc66
     - bench, coverage and mutants at P = 4; bench at P = 8; synthesis of both P
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not run
     - 123,968 (P = 4), 133,803 (P = 8) synthesized
   * - `second-full-pass <second-full-pass.rst>`_
     - 3f1cc66 (RTL), 0fe4e50 to 647337e (flow)
     - final: routed, filled, GDS (ECO round stopped on DRT-1231), full sign-off run, hand-off views
     - +0.68 (sign-off), -17.2 (own extraction)
     - 0 (sign-off), -35 (own extraction)
     - +26.2 at SS, +3.6 at FF
     - 0
     - 0 (router), 0 (sampled deck)
     - 16,229
     - 126,397
   * - `extraction-rules <extraction-rules.rst>`_
     - 96bbc79 database, ed3f1ee
     - timing and electrical sign-off of the release 1.0 database with the seven-layer rules
     - -17.16 (sign-off with seven-layer rules)
     - -35
     - +26.2 at SS, +3.2 at FF
     - not run
     - not run
     - 16,229
     - 126,397
   * - `eco-round <eco-round.rst>`_
     - 96bbc79 database, da42532 (eco.tcl)
     - ECO round on the release 1.0 routed database, to its routed and extracted result
     - -8.3 (own extraction)
     - -17.3
     - +28.1 at SS, +5.8 at FF
     - not run
     - 0 (router)
     - not counted
     - not counted
   * - `surviving-mutants <surviving-mutants.rst>`_
     - d3e04bd
     - equivalence runs of mutants 6 and 109, both undecided
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not run
     - not run
   * - `ci-time <ci-time.rst>`_
     - 77f749f
     - CI from a clean checkout (33.6 min) and global placement's time
     - -39.2 (global placement)
     - -1,906
     - not judged
     - not run
     - not run
     - not counted
     - not counted
   * - `release-1.1 <release-1.1.rst>`_
     - da42532
     - final: routed, ECO round, filled, GDS, full sign-off run (SIGNOFF PASS), own checks, hand-off views
     - +4.31 (sign-off), +4.3 (own extraction)
     - 0
     - +26.0 at SS, +5.4 at FF
     - 0
     - 0 (router), 0 (sampled deck)
     - 16,240
     - 126,470
   * - `idle-leakage <idle-leakage.rst>`_
     - da42532
     - the idle power check's leakage read again per instance on the release-1.1 build
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not counted
     - 128,028
   * - `route-repeatability <route-repeatability.rst>`_
     - da42532
     - detailed route run again from the release-1.1 global route database on twelve threads; both databases equal
     - not judged
     - not judged
     - not judged
     - 0
     - 0 (router)
     - not counted
     - not counted
   * - `global-place-routability <global-place-routability.rst>`_
     - 7b81a9d
     - global placement and placement of the release-1.1 power-grid database, routability mode on and off
     - +16.4 (placed, routability off)
     - 0
     - not judged
     - 0 (scratch global route)
     - not run
     - 15,800
     - not counted
   * - `route-correlation <route-correlation.rst>`_
     - 7b81a9d
     - the 20 worst routed paths of release 1.1 against the global route estimate; global route stage rerun with three times the via resistance
     - -6.5 (global route, after repair)
     - -7.6
     - +28.4 at SS, +3.2 at FF
     - 0
     - not run
     - not counted
     - not counted
   * - `list-rework <list-rework.rst>`_
     - c9b2a08, da0bffe
     - list unit synthesized by function and in four attempts; flow to global route on the kept attempt
     - -0.5 (global route, kit via resistance)
     - -0.5
     - +27.0 at SS, +3.2 at FF
     - 0
     - not run
     - 14,355 (synthesis)
     - 118,983 (synthesis)
   * - `release-1.2-first-run <release-1.2-first-run.rst>`_
     - 4da7575, efcfa24
     - final: routed, ECO round, filled, GDS, full sign-off run (SIGNOFF FAIL on FF hold), own checks, hand-off views; ECO round and final stage run again with the fix
     - +5.07 (sign-off), +5.1 (own extraction)
     - 0
     - +27.1 at SS, -3.57 at FF (sign-off); +5.9 at FF after the fix (own extraction)
     - 0
     - 0 (router), 0 (sign-off deck)
     - 15,656
     - 120,574
   * - `release-1.2 <release-1.2.rst>`_
     - b9fa6d3
     - final: routed, ECO round, filled, GDS, full sign-off run (SIGNOFF PASS), own checks, hand-off views
     - +5.07 (sign-off), +5.1 (own extraction)
     - 0
     - +27.1 at SS, +5.90 at FF
     - 0
     - 0 (router), 0 (sign-off deck)
     - 15,656
     - 120,578
   * - `release-1.3 <release-1.3.rst>`_
     - 7e836ee
     - final: routed, ECO round, filled, GDS, full sign-off run (SIGNOFF FAIL on the die area goal alone), own checks, hand-off views
     - +14.25 (sign-off), +14.3 (own extraction)
     - 0
     - +26.1 at SS, +6.03 at FF
     - 0
     - 0 (router), 0 (sign-off deck)
     - 17,108
     - 128,796
   * - `release-1.4 <release-1.4.rst>`_
     - 4df7df6; clean make of 23f27dc
     - final: routed, ECO round (resumed twice on DRT-1231), filled, GDS, full sign-off run (SIGNOFF PASS), own checks, hand-off views; the clean make ran without a stop and gave the same figures
     - +18.81 (sign-off), +18.8 (own extraction)
     - 0
     - +15.2 at SS, +5.27 at FF
     - 0
     - 0 (router), 0 (sign-off deck)
     - 17,125
     - 129,114
