Release 1.2
===========

The release run is one uninterrupted ``make -j3 signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` in a fresh
``git clone`` of commit b9fa6d3, with build/ linked to an empty folder on a machine whose cache was empty, started
at 02:26 UTC. Its sign-off run ended SIGNOFF PASS, every own check passed, and make exited 0 at 04:44 UTC, after
2 h 18 min. ``make -j3 handoff_damaged`` in the same checkout, started when the final stage had finished, passed
in about 17 minutes.

.. image:: release-1.2-routed.png
   :width: 600

The routed block. Placement repeated the first run of 1.2 exactly (the same placed picture,
release-1.2-first-run-placed.png, byte for byte), as did every stage up to the detailed route.

The sign-off run ended::

    SIGNOFF PASS pdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: period_ns=1.176 setup_slack_ns=0.005066 hold_slack_ns=0.005901

The first run of 1.2 (commit 4da7575) failed hold at FF by 3.57 ps, because the ECO round lost the SRAM clock
branches' parasitics. Commit efcfa24 renames the branch buffers before any extraction is read. This run shows the
fix from a clean checkout: the ECO round read the final stage's figures and repaired the four write ports.

Stages
------

Wall times of the run on a machine about twice as fast as that of the first run, on eight threads (twelve for the
detailed route and the ECO round's route), with a second layout run (release-1.3) and CI beside it for most of the
time.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis
     - 181
     - 118,983 cells
   * - Floorplan, scan, power grid
     - 108
     - core 254.34 x 169.56 um at 47.07%
   * - Global placement
     - 373
     - as the first run
   * - Placement, stitching
     - 355
     - -1.7 ps after stitching, as the first run
   * - Clock tree
     - 834
     - 1,188 hold buffers
   * - Global route
     - 736
     - overflow 0; -0.9 ps setup, +22.3 and +0.7 ps hold
   * - Detailed route
     - 2,415
     - 0 violations after 65,752, 18,775, 17,004 and 1,391 in the first four passes, as the first run
   * - ECO round
     - 1,471
     - 9 hold buffers
   * - Final
     - 275
     - +5.1 ps setup, +27.1 and +5.9 ps hold; 120,578 standard cells

The ECO round read the routed block as the final stage of the first run had::

    eco design repaired    fast  setup wns    240.3 ps  tns        0.0 ps  hold wns     -3.6 ps  tns       -8.3 ps
    eco timing repaired    fast  setup wns    240.3 ps  tns        0.0 ps  hold wns      5.9 ps  tns        0.0 ps

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup at SS, func
     - +4.31 ps
     - +5.07 ps
   * - Hold at SS and FF
     - +26.0 and +5.4 ps
     - +27.1 and +5.90 ps
   * - Port skew of the core clock at SS
     - 29.3 ps
     - 17.5 ps
   * - Clock skew, clock slew
     - not recorded
     - 60.4 ps, 34.8 ps
   * - Synthesized cells (sign-off's count)
     - 126,393
     - 118,960
   * - Placed cells, cell area
     - 128,028, 16,308 um2
     - 122,141, 15,724 um2
   * - Die
     - 265.68 x 177.12 um, 47,057 um2
     - 260.82 x 173.88 um, 45,351 um2
   * - Wire length, vias
     - 1,117,590 um, not recorded
     - 1,107,606 um, 1,546,938
   * - Power, of which SRAM estimates and clock
     - 87.3, 53.4, 14.1 mW
     - 82.2, 53.4, 11.5 mW
   * - Static IR drop
     - 1.65%
     - 1.67%
   * - Idle against busy standard-cell power (own check, TT)
     - 2.030 against 33.920 mW, 6.0%
     - 1.978 against 28.748 mW, 6.9%
   * - Coverage, lines and branches
     - 99.95%, 99.66%
     - 99.95%, 99.66%
   * - Block cycles, (1,024, 512) at P = 4
     - 2,997
     - 2,997

Own checks
----------

Every own check passed on this run's final database: the floorplan, scan, port and SLVT check (23.6% SLVT), the
scan flush through all nine chains (216 s), the reset simulation (30 s), and the idle power check (889 s)::

    busy    18820.116  46530.792       19.182        9.175        0.391     28.748      100.0 %
    idle    46766.580  56174.580        1.068        0.360        0.551      1.978      100.0 %
    standard-cell power idle / full load 0.0688, limit 0.15: PASS

The hand-off views of this database were written and read back, and each damaged copy failed as it should.

Not checked
-----------

- The RTL of this release still has two faults: a schedule commit to an entry of the block in flight can corrupt or
  stall its output, and a core reset lets a descriptor in for two cycles while CTRL.enable is 0. They are mended
  from commit 5809a31 on, by the output walk's leaf maps and the unreset CTRL.enable and request synchronizers, and
  release 1.3 is the layout of the mended RTL.
- The final stage's report_clock_skew prints 341 ps of "setup skew" on one path; it was not examined. Sign-off's
  clock checks pass, with a skew of 60.4 ps at the registers and a port skew of 17.5 ps.
- The channels between the north and south SRAM banks stay largely empty of cells, as in the first run.
