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
