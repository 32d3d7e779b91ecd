Release 1.2, first run
======================

The first release run of 1.2 is one uninterrupted ``make -j3 signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` in a
fresh ``git clone`` of commit 4da7575, with build/ linked to an empty folder on a machine whose cache was empty,
started at 13:00 UTC. Make ended with exit 2 at 17:27 UTC, after 4 h 27 min. Every stage ran and every own
check passed, but the sign-off run ended SIGNOFF FAIL on hold at FF, 3.6 ps short on four SRAM write ports. The ECO round had read those paths 10 ps better than they were,
because it lost the parasitics of the SRAM clock branches when it read the routed extraction. Release 1.1 stays
the signed-off release. The cause is fixed in commit efcfa24, and release 1.2 needs a new run from a clean
checkout.

.. image:: release-1.2-first-run-routed.png
   :width: 600

.. image:: release-1.2-first-run-placed.png
   :width: 600

The routed block, and the placed block with its cells coloured by unit as in the README.

The sign-off run ended::

    SIGNOFF FAIL pdec (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt,
      levels, faults, record
    fail hold/func/FF: -0.003573 ns (at least 0), core.fg_array.out_word[263]/QN to
      core.stage_store.path[4].half[0].bank.macro/wdata_in[7]; 4 of 24780 endpoints miss, by 0.008089 ns in all

A run of 88bea65 started earlier was stopped in the clock tree stage when its machine was shut down. Its stages
up to stitching wrote the same figures as this run (118,983 synthesized cells, 116,367 placed, +2.5 ps after
detailed placement).

Hold miss
---------

The flow's final stage reads the same miss as sign-off, in the same mode and corner (the shift mode misses on
the same paths)::

    func                   fast  setup wns    240.3 ps  tns        0.0 ps  hold wns     -3.6 ps  tns       -8.1 ps

The ECO round read the same database as met, at +6.8 ps, and so repaired nothing there. The clock tree stage names
the SRAM branch buffers after the nets that they drive (``sram_clock_tap_south_0`` drives the net of that name).
A SPEF node of such a net, ``sram_clock_tap_south_0:167``, then reads as pin 167 of the buffer, and the timer
drops the node with STA-1652 and leaves the net without its parasitics. The ECO log holds 2,002 of these
warnings, all on the eight SRAM feed and tap nets. The final stage renamed those buffers before it extracted, but
the ECO round and its own extraction did not, so they timed the SRAM write clocks without the wire of their
branches. With that wire the capture clock at the south stage banks arrives later, and the data from the f/g
array's output flops is too early by 3.57, 2.08, 2.07 and 0.37 ps at the banks of paths 4 and 5.

Release 1.1 ran the same scripts. Its ECO round and final stage agreed on FF hold (+5.4 ps), so no hold path
through an SRAM branch was its worst, but its ECO round's view of those paths was not checked.

Fix
---

The renaming is one procedure of the flow library, called wherever a session reads or writes a SPEF of the
routed block: the extraction script, the ECO round before it reads the routed extraction, and the final stage.
Run on the same routed database with the changed scripts and twelve threads, the ECO round renamed 8 buffers,
read no STA-1652 warning, and saw the final stage's figures::

    routed func            fast  setup wns    240.9 ps  tns        0.0 ps  hold wns     -3.6 ps  tns       -9.4 ps
    eco timing repaired    fast  setup wns    240.3 ps  tns        0.0 ps  hold wns      5.9 ps  tns        0.0 ps

The final stage then read +5.1 ps setup, +27.1 ps hold at SS and +5.9 ps at FF, and
``signoff run --only parasitics,slack,electrical,clocks`` on that database passed all four groups::

    PASS  slack        36 of 36 items passed, 940 s
    figures: period_ns=1.176 setup_slack_ns=0.005066 hold_slack_ns=0.005901

The scripts were run by hand in the order of the make rule, without the correlation report, since the stage
stamps make every stage depend on the flow library and would have redone the run from synthesis.

Stages
------

Times are wall times of the run, on eight threads (twelve for the detailed route and the ECO round's route),
with the reset simulation, the picture of the placed block and, after the final stage, ``make handoff_damaged``
beside the flow.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis
     - 377
     - 118,983 cells
   * - Floorplan, scan, power grid
     - 222
     - core 254.34 x 169.56 um at 47.07%
   * - Global placement
     - 674
     - -1.5 ps, ideal clocks; no routability mode, no GPL-0089
   * - Placement, stitching
     - 667
     - +2.5 ps, 116,367 cells; the floorplan check passes
   * - Clock tree
     - 1,344
     - 1,188 hold buffers (856 in release 1.1)
   * - Global route
     - 1,139
     - overflow 0; 246 buffers on 150 nets for slew; -0.9 ps setup, +22.3 and +0.7 ps hold
   * - Detailed route
     - 4,821
     - 0 violations after 65,752, 18,775, 17,004 and 1,391 in the first four passes
   * - ECO round
     - 2,980
     - 5 hold buffers, 21 nets cut on worker edges and 10 changed nets rerouted, 0 violations
   * - Final
     - 474
     - +5.1 ps setup, +27.1 and -3.6 ps hold; 120,574 standard cells

The detailed route took 80 minutes against 92 in release 1.1.

Timing through the flow
-----------------------

Setup at SS and hold at SS and FF in the functional mode, from each stage's own report, in ps.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS / TNS at SS
     - Hold WNS at SS
     - Hold WNS at FF
   * - End of placement
     - +2.5 / 0
     - not judged
     - not judged
   * - End of the clock tree stage
     - +1.0 / 0
     - +30.2
     - +10.0
   * - Global route, after repair
     - -0.9 / -0.9
     - +22.3
     - +0.7
   * - Detailed route, extracted, as the ECO round read it
     - +5.1 / 0
     - +23.9
     - -1.4
   * - Detailed route, extracted, SRAM branches included
     - +5.1 / 0
     - +23.9
     - -3.6
   * - ECO round, extracted, as the round read it
     - +5.1 / 0
     - +27.1
     - +6.8
   * - Final, extracted
     - +5.1 / 0
     - +27.1
     - -3.6
   * - Sign-off run
     - +5.07 / 0
     - +27.1
     - -3.57

Routed setup came out 6.0 ps better than the global route estimate, where release 1.1 lost 32.5 ps, so the
estimate with three times the kit's via resistance now errs on the safe side (route-correlation). The ECO round
changed no setup figure. The extraction read the routed wires on M2 to M4 at 0.59 to 0.61 of the estimate's
resistance and at 1.01 to 1.05 of its capacitance (the round's correlation report).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2, first run
   * - Setup at SS, func
     - +4.31 ps
     - +5.07 ps
   * - Hold at SS and FF
     - +26.0 and +5.4 ps
     - +27.1 and -3.57 ps (4 endpoints)
   * - Slew over 320 ps
     - none
     - none, worst 274.7 ps
   * - Port skew of the core clock at SS
     - 29.3 ps
     - 17.5 ps
   * - Synthesized cells (sign-off's count)
     - 126,393
     - 118,960
   * - Placed cells, cell area
     - 128,028, 16,308 um2
     - 122,137, 15,724 um2
   * - Die
     - 265.68 x 177.12 um, 47,057 um2
     - 260.82 x 173.88 um, 45,351 um2
   * - Wire length, vias
     - not recorded
     - 1,107,609 um, 1,546,916
   * - Power, of which SRAM estimates and clock
     - 87.3, 53.4, 14.1 mW
     - 82.2, 53.4, 11.5 mW
   * - Static IR drop
     - 1.65%
     - 1.67%
   * - Idle against busy standard-cell power (own check, TT)
     - 2.030 against 33.920 mW, 6.0%
     - 1.978 against 28.748 mW, 6.9%
   * - Block cycles, (1,024, 512) at P = 4
     - 2,997
     - 2,997

The gated storage of the searches takes 5.2 mW off the busy standard-cell power and 2.6 mW off the clock. Idle
power hardly moves, since it is mostly leakage, so its share rises from 6.0 to 6.9%.

Own checks
----------

Every own check passed on this run's final database: the floorplan, scan, port and SLVT check, the scan flush
through all nine chains (401 s), the reset simulation (65 s), and the idle power check (1,873 s)::

    busy    18820.116  46530.792       19.182        9.175        0.391     28.748      100.0 %
    idle    46766.580  56174.580        1.068        0.360        0.551      1.978      100.0 %
    standard-cell power idle / full load 0.0688, limit 0.15: PASS

``make -j3 handoff_damaged`` in the same checkout, started when the final stage had finished, wrote and read back
every view and saw each damaged view fail, in 2,084 s.

Not checked
-----------

- The fix was run from the routed database of this run, through the ECO round, the final stage and the
  timing groups of sign-off. The other sign-off groups, the own checks and the hand-off views were not run on the
  repaired database, and a run from a clean checkout has not been made.
- The floorplan was scaled from release 1.1, not derived again from the data flow, and the placed picture shows
  the channels between the north and south SRAM banks largely empty of cells.
- Whether release 1.1's ECO round also lost the SRAM branches' parasitics was not checked on its database,
  which is no longer on this machine.
