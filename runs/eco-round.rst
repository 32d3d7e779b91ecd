ECO round on the routed block
=============================

The ECO round (flow/eco.tcl) was run on the routed, filled database of the second full pass
(``route/pdec.odb``, copied from the release build) with the extraction ``eco/routed.spef`` that belongs to
it. Extraction and correlation were not run again, because that SPEF was written from the same database.
The round ran on four threads as ``openroad -threads 4 -no_init -no_splash -exit flow/eco.tcl`` with
``BUILD_DIR=build``, at the content of flow/eco.tcl in commit da42532.

Why the incremental route stopped
---------------------------------

The last release's round stopped in its detailed route with::

  [ERROR DRT-1231] Pin core.list.u_paths.metric\[10\]/SE does not have access point

Nothing that the round placed is near that flop. The flop (SDFHx1_ASAP7_75t_L, R0, at 175.338, 105.300 um)
kept its place, master and orientation, and its row neighbours before and after legalization are the same
cells, less the fill. The nearest cell that the round added or moved is ``wire25732`` at 180.792, 109.080 um,
about 5 um away, and the net on the pin (``scan_enable_574``) is not among the 36 nets that the round
changed.

The cause is in the stored wiring of that untouched net. The router's first pass works in squares of seven
global route cells (7 x 570 nm), and the wires it wrote are cut where they crossed the edges of those squares.
The SE pin has an M2 strap from x = 175.549 to 176.567 um, which begins 11 nm before the edge at
x = 175.560 um (cell column 308 = 44 x 7). The net reaches the pin from the west, so its stored M2 wire is cut
on the edge, on the strap::

  NEW M2 ( 175329 105345 ) ( 175560 * 0 )
  NEW M2 ( 175560 105345 ) ( 175581 * 0 )

The pin's first access point is at x = 175.581 um, so all of them lie in the square east of the edge. An
incremental route rebuilds every square from the stored wires. In the square west of the edge, the cut end
at 175.560 um lies on the pin, so the router adds the pin to that square's net, finds none of its access
points inside the square and stops. A full route does not meet this, because its first pass finds pins
through the global route and its later passes open only squares that have violations.

Fix
---

* Before the detailed route, the round looks for stored wires whose cut end (a path point with no extension)
  lies on a square edge and on a pin of the same net that crosses that edge. Those nets lose their wires and
  are routed again along their own guides, which the incremental global route keeps. On this database it
  finds 11 nets: ``scan_enable_574`` at ``metric[10]/SE`` and ten macro pins on M4 (nine ``rdata_out[58]``
  pins at y = 7.980 um and ``wmask_in[7]``), which may have access points on both sides and are taken to be
  safe. The check takes about 20 s.
* The destroy-and-retry loop is gone. A failing detailed route now stops the round with its own message.
* Repair judged the block by the routed extraction already, but without a parasitics source (EST-0027), so
  the nets it made had no wire at all. The round now sets the estimator's source to placement after reading
  the SPEF. The routed nets keep their extracted parasitics and the new or changed nets get Steiner estimates.
* Slew and capacitance violators are counted per corner before and after each repair step
  (``eco/electrical.txt``) with scan_en free, as sign-off judges them.

Violations seen by the round
----------------------------

All 49 pins over the slew limit are loads of one net, ``net18816``, driven by ``place18816``
(BUFx10_ASAP7_75t_L), with 86 loads and 103 um of wire, mostly on M2 and M3. The driver's output is fast, but
the resistive tree slows the far loads to 0.36 ns. The FF corner gives larger slews than SS because the FF
library's input capacitances are about half again those of SS (42.8 fF of pin load at SS, 64.1 fF at FF on
this net), while the wire resistance is the same in both, so the RC degradation along the tree is larger at
FF. The round's "9 slew violations" (RSZ-0034) are nets with a slew over 288 ps, the limit less the 10%
margin. ``net18816`` is one of them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off (release)
     - Round, before repair
     - Round, after repair (estimate)
     - After the round, extracted
   * - Slew pins over 320 ps at SS
     - 24, worst 0.341 ns
     - 39, worst 0.345 ns
     - 0
     - 0
   * - Slew pins over 320 ps at FF
     - 49, worst 0.358 ns
     - 49, worst 0.362 ns, one net
     - 0
     - 0
   * - Capacitance pins over the limit
     - 0
     - 0
     - 0
     - 0
   * - Setup WNS at SS (func)
     - +0.68 ps
     - -17.2 ps (TNS -35.0 ps)
     - +5.2 ps
     - -8.3 ps (TNS -17.3 ps)
   * - Hold WNS at SS and FF (func)
     - +26.2 and +3.6 ps
     - +25.8 and +3.2 ps
     - +28.1 and +5.9 ps
     - +28.1 and +5.8 ps
   * - Router violations
     - 0
     -
     -
     - 0

The extracted column comes from flow/extract.tcl on the round's database (func mode, scan_en held at 0, which
does not touch ``net18816``). The setup miss left by the flow's own extraction is on
``core.list.u_paths.u_sort.valid_held[12]`` to ``core.list.u_paths.entry[21]`` and ``entry[22]`` (-8.3 and
-6.6 ps) and two ``change_metric`` endpoints (-1.2 ps). Sign-off now extracts with the same rules, so
this is also the figure that it would read.

Route
-----

The round made 11 buffers in 9 nets (repair_design), resized 3 cells, swapped the pins of one and added 2
hold buffers. With the 11 nets cut on worker edges, 36 nets changed and 47 lost their wires. The detailed
route passed the point where the last round stopped and ended clean:

.. list-table::
   :header-rows: 1

   * - Step
     - Time on four threads
   * - Reading, timing and repair, up to the detailed route
     - 26 min
   * - Pin access
     - 18.5 min
   * - First pass over all squares (539 violations left)
     - 15.3 min
   * - Second pass over all squares (19 left), then three short passes (4, 1, 0)
     - 17.0 min
   * - Whole round (peak memory 25.1 GB)
     - 76.9 min
   * - Extraction of the result
     - 9.9 min

Fill went back in after the route (180,885 cells, 7 fewer than before), and placement checks passed.

What is left
------------

* Sign-off (electrical and slack) and the final stage were not run on the result.
* The flow's own extraction still misses setup by 8.3 ps at SS on the result.
* The round sets the estimator's source through ``est::set_parasitics_src``, which is not a documented
  command. When repair_design changes nothing, repair_timing switches the source to detailed routing by
  itself, which was not tried.
* The check for cut wires takes the router's square of seven cells as given. If the router changes that
  size, the check finds nothing and DRT-1231 can come back.
* Reading ``eco/routed.spef`` gives 1,001 STA-1652 warnings on pins of the SRAM clock tap nets
  (``sram_clock_tap_north_0:85`` and the like), so those nets may carry only part of their parasitics. This
  was not looked into.
* At SS the round counts 39 pins over the slew limit where the release sign-off counted 24, on the same net.
  That sign-off run extracted with the kit's ten-layer rules. With the seven-layer rules it counts 39 as well
  (run record extraction-rules).
* Repair estimates new nets from their Steiner trees, which read far below the routed wires on long
  nets (the worst net's far loads read 124 ps at placement against 345 ps routed). The round's setup estimate
  of +5.2 ps became -8.3 ps once extracted. A higher setup margin in the round, or a second sizing pass on the
  extracted result, would cover that. Neither was tried.
