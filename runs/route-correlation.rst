Global route estimate against the routed extraction
====================================================

The release-1.1 build read +10.8 ps of setup at SS after repair at the global route, and -21.7 ps once the routed
block was extracted with the seven-layer rules, 32.5 ps less. We took the 20 worst setup endpoints of the routed
extraction (func mode, ``flow/pdec_func.sdc``, slow corner) and timed the same paths, pin for pin and edge for
edge, on the global route database with its own estimate (``estimate_parasitics -global_routing`` from the stored
guides, which gives the stage's +10.8 ps again). The two databases hold the same instances with the same
masters, places and orientations, so no cell changed and the whole difference is in the parasitics.

On these paths the routed slack is 37.1 ps below the estimate on average (28.0 to 43.5 ps). The data path is
41.0 ps slower, 24.0 ps in wire delay and 16.9 ps in cell delay, which follows from the larger loads and slower
input slews. The clock helps by 4.8 ps, because the clock nets extract with less capacitance than estimated
(launch 17.0 ps and capture 12.2 ps earlier). CRPR and setup time move by less than 1 ps.

Cause
-----

Most of the loss sits on a few long nets with many loads on M2 to M4. ``net20004`` (``place20004``, BUFx10,
39 loads) is on 15 of the 20 paths. Its route is shorter than its guides (134 against 160 um) and higher (30%
against 12% on M4), but the route from the driver to ``_184883_/A`` is 39.7 um with 50 vias, where the estimate
has about 14. The path resistance rises from 1,578 to 1,913 ohm and the wire capacitance from 24.0 to 27.3 fF,
60% of it coupling. The worst path, from the estimate to the extraction::

    39   48.41   48.58   38.41  678.72 v place20004/Y (BUFx10_ASAP7_75t_L)
                156.60   49.49  728.21 v _184883_/A (INVx3_ASAP7_75t_R)
    12   20.44  149.19   99.74  827.95 ^ _184883_/Y (INVx3_ASAP7_75t_R)
                                 18.94   slack (MET)

    39   51.77   43.22   37.00  650.36 v place20004/Y (BUFx10_ASAP7_75t_L)
                199.75   64.33  714.70 v _184883_/A (INVx3_ASAP7_75t_R)
    12   22.25  173.84  113.37  828.07 ^ _184883_/Y (INVx3_ASAP7_75t_R)
                                -21.73   slack (VIOLATED)

We split the 37.1 ps by changing one thing at a time. The estimate was rerun on the global route database with
the extraction's per-layer values, with and without via resistance. The extraction was reread with the path nets
changed, with every node capacitance of a net scaled to the layer average for its routed length, and for the via
share with every resistor of a net scaled by its share of wire resistance. The change in the mean slack of the 20
paths, in ps:

============================================================ ======
cause                                                        change
============================================================ ======
per-layer resistance and capacitance of the estimate         -0.2
via resistance of the routed nets                            -46.3
length and layers of the routed wires                        +23.3
capacitance above the layer average, data nets               -19.2
capacitance below the layer average, clock nets              +5.3
cells changed                                                0
total, from +27.8 (estimate) to -9.2 (extraction)            -37.1
============================================================ ======

The per-layer values are not the cause, and neither are the cells. The kit's M2 and M3 resistance (46.2 and 36.3
ohm/um) lies above the rules (29.7 and 31.3 ohm/um), which alone makes these paths read 19.5 ps pessimistic, and
its M3 and M4 capacitance lies 7 to 10% under the extraction's layer average, which takes the same back. The
extraction's own values were found by fitting every net of 5 um or more:

===== ============ ============= ============ ============= ================
layer R estimate   R extraction  C estimate   C extraction  C rules, dense
      (ohm/um)     (ohm/um)      (fF/um)      (fF/um)       (fF/um)
===== ============ ============= ============ ============= ================
M2    46.2         29.7          0.185        0.191         0.196
M3    36.3         31.3          0.154        0.166         0.202
M4    20.3         18.0          0.189        0.209         0.224
M5    19.3         19.0          0.172        0.165         0.227
M6    11.9         11.9          0.217        0.201         0.217
M7    12.5         12.5          0.246        0.137         0.246
===== ============ ============= ============ ============= ================

The extracted capacitance is per routed micron and includes vias and pins. Vias take 17.2 ohm (V1 to V3),
11.8 ohm (V4, V5) and 8.2 ohm (V6) in both, since the extraction reads the database's via resistance.

Via resistance is the largest term. On the driver-to-load paths of 10 um or more along the 20 paths, the router
used 3.1 times the vias of the estimate (0.84 per um), so vias carry 45% of the routed resistance of the path nets
against 29% in the estimate. Detours and layer assignment help rather than hurt. The 52 data nets of 5 um or more
route at 1.32 times their HPWL against 1.48 for the guides, their mean layer rises from 3.41 to 3.68, and only one
of them routes lower than its guides. The driver-to-load detour on those paths is 1.09 at the median.

The data nets carry 7.8% more capacitance than the layer average for their routed length, 10.7% more coupling
and 3.6% more ground. Half of this follows from their extra vias (1.20 against 1.10 per um), and the rest is
neighbour density. Coupling is 61% of their wire capacitance against 58% over the block. The clock nets on the
paths, mostly on M4 and M5, carry 6% less than the average.

Fix
---

The global route stage now sets the via resistance of its estimate to three times the kit's values (51.6, 35.4
and 24.6 ohm), which is the via ratio measured above. The values are set with ``-corner`` for both corners,
because ``set_layer_rc`` without a corner writes them into the database, where the extraction of the routed block
would read them. The saved database keeps 17.2 ohm on V1, so the extraction is unchanged. No other stage and
no wire value changes.

Rerun on the release-1.1 global route database, the estimate lands within 0.9 to 16.9 ps of the routed extraction
on the 20 paths, 7.5 ps optimistic on average, against 28.0 to 43.5 ps before:

==================================== =========================================== ========= ========== =========== ======== =======
endpoint                             startpoint                                  estimate  extracted  estimate,   error    error
                                                                                                      vias x3     before   after
==================================== =========================================== ========= ========== =========== ======== =======
u_paths.change_metric[12]            u_node.direct_pending                       +18.9     -21.7      -14.6       40.7     7.1
u_paths.metric[90]                   u_sort.valid_held[8]                        +21.4     -17.0      -7.1        38.5     10.0
u_paths.change_metric[103]           u_node.direct_pending                       +20.6     -16.4      -10.8       37.0     5.6
u_paths.metric[93]                   u_sort.valid_held[8]                        +21.4     -15.6      -7.3        37.0     8.3
u_paths.change_metric[52]            u_node.direct_pending                       +19.4     -15.4      -11.3       34.8     4.1
u_paths.change_metric[30]            u_node.direct_pending                       +25.7     -13.9      -7.2        39.6     6.7
u_paths.change_metric[66]            u_node.direct_pending                       +25.5     -13.8      -7.5        39.3     6.4
u_paths.change_metric[102]           u_node.direct_pending                       +28.6     -10.7      -3.9        39.3     6.8
u_paths.change_metric[24]            u_node.g_path[1].u_search.next_magnitude[1] +18.2     -10.5      +6.4        28.6     16.9
u_paths.change_metric[48]            u_node.direct_pending                       +30.4     -8.5       -3.0        38.8     5.5
u_paths.change_metric[142]           u_node.direct_pending                       +24.8     -7.6       -6.8        32.4     0.9
u_paths.change_metric[81]            node_type[0]                                +20.6     -7.4       -3.3        28.0     4.1
u_paths.change_metric[85]            u_node.direct_pending                       +36.8     -6.7       +5.9        43.5     12.6
u_paths.change_metric[34]            u_node.direct_pending                       +27.3     -5.3       -3.9        32.6     1.5
u_paths.change_metric[139]           u_node.direct_pending                       +39.0     -3.9       +6.8        42.9     10.7
u_paths.change_metric[16]            u_node.direct_pending                       +30.4     -3.9       +0.4        34.2     4.3
u_paths.change_metric[31]            u_node.direct_pending                       +39.9     -3.6       +8.3        43.4     11.8
u_paths.change_metric[49]            u_node.direct_pending                       +37.0     -1.9       +5.4        38.9     7.3
u_paths.entry[16]                    u_sort.valid_held[8]                        +31.7     -0.7       +11.9       32.4     12.6
u_paths.change_metric[120]           u_node.direct_pending                       +39.4     -0.3       +7.2        39.8     7.5
==================================== =========================================== ========= ========== =========== ======== =======

Endpoints and startpoints are under ``core.list``, slacks in ps at SS. The rest of the gap is the coupling of the
data nets, which no single layer value can follow.

Over the whole block the estimate with the change reads -16.3 ps (TNS -218 ps) against -21.7 ps (TNS -185 ps)
extracted, and the order of the endpoints improves. With the flow's estimate the last of the 20 routed violators
sits at +39.4 ps, so a margin that catches all of them would cover 235 endpoints. With the change it sits at
+11.9 ps, and the stage's 20 ps margin catches all 20 with 149 endpoints. Denser capacitance from the rules
(last column above) also catches them, but pulls 442 to 664 endpoints under the margin and reads TNS at -966 to
-2,582 ps. Endpoints whose estimate lies under 100 ps read 26 to 33 ps pessimistic on average with the change,
against 12 to 15 ps with the flow's estimate.

The global route stage was run again with the change from the release-1.1 clock tree database, into its own
build folder, with three threads (24 min, 4.1 GB)::

    global route           slow  setup wns    -77.5 ps  tns   -10254.2 ps  hold wns     27.3 ps  tns        0.0 ps
    global route           fast  setup wns    219.7 ps  tns        0.0 ps  hold wns      3.0 ps  tns        0.0 ps
    global route repaired  slow  setup wns     -6.5 ps  tns       -7.6 ps  hold wns     28.4 ps  tns        0.0 ps
    global route repaired  fast  setup wns    213.8 ps  tns        0.0 ps  hold wns      3.2 ps  tns        0.0 ps

Repair inserted 142 buffers for slew, resized 161 cells and added 13 buffers for setup, and added 196 hold
buffers, against 93, 102, 11 and 74 in the release. The database holds 126,641 standard cells and 16,267 um2,
173 cells and 28 um2 more. With the flow's estimate it reads +28.4 ps, against +10.8 ps for the release database, so the repair
bought about 18 ps on the old scale. The overflow stayed 0 and the stage passed its gates.

Not checked
-----------

- Detailed routing was not run on the new global route database, so the routed slack that the change gives is
  not known. The 20 paths show only that the estimate now tracks the extraction of the release's route.
- The split of the routed wires into vias and wires is approximate. The extraction does not show every via as a
  resistor of its own (``-no_merge_via_res`` wrote the same SPEF), so the via share of each path net was taken
  from its via count and removed by scaling all its resistors alike.
- The factor of three comes from this block and these paths. Shorter nets route with fewer vias than the
  estimate (0.87 times on two-pin nets), so the change is pessimistic there.
- With the change the repaired stage ends 6.5 ps short of zero in its own estimate. Hold repair, legalization
  and the incremental route took 26.8 ps off the +20.3 ps that setup repair reached, against 9.6 ps in the
  release. A further setup pass after hold repair was not tried.
- Hold was not studied. Hold at FF reads +3.2 ps in the stage's estimate and +5.0 ps with the flow's estimate,
  against +8.9 ps for the release database.
- ``flow/correlate.tcl`` estimated with the kit's via resistance up to commit 88bea65, so the ECO stage's
  ``eco/correlation.txt`` of that commit does not show the global route stage's new estimate. Both scripts now
  take the estimate from one procedure of the flow library. No ECO stage has run with the change yet.
- The M6 and M7 capacitance of ``set_parasitics`` reads 7% and 63% above the extraction for the nets that lie
  mainly on those layers (``eco/correlation.txt``). It was left as it is.
- Only the slow corner and the functional mode were compared.
