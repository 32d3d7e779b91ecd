Release 1.4
===========

Release 1.4 is the layout of the RTL of release 1.3 (the output walk's leaf maps and the unreset CTRL.enable and
request synchronizers) with the floorplan's new sizing rule, which raises the utilization above 47% only as far as
the die area goal needs. It ended **SIGNOFF PASS**::

    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS pdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

How the run went
----------------

The run is ``make -j3 signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` in a fresh ``git clone`` of commit
a22240f (whose flow and RTL are those of 89af8f8), with build/ linked to an empty folder, started at 09:28 UTC
on an otherwise idle machine. It was not one uninterrupted make:

1. Every stage from synthesis to the detailed route ran once, in that make. The ECO round's own repair went as
   planned (setup +18.8 ps, FF hold -9.6 ps repaired to +5.3 ps), but its detailed route stopped with::

       [ERROR DRT-1231] Pin core.stage_store.path\[2\].half\[1\].bank.macro/waddr_in[1] does not have access point

   The pin's net is not one that the round changed, and it is not among the ten nets that the stage's
   worker-edge check found with wires cut at a router square's edge (run record eco-round).
2. Commit 7ef6639 made the stage run the route again after removing the wire of the net on a pin that DRT-1231
   names, up to three times. ``git pull`` of it into the same checkout and the same make command reran only the
   eco stage, since the stage stamps hold the content of their inputs and only flow/eco.tcl had changed. The
   retry looked the cell up by its unescaped name, did not find it, and failed the stage.
3. Commit 4df7df6 looks the cell up by its name as the database holds it. The same make command reran the eco
   stage, and then the final stage, the sign-off run and every own check. The retry removed the wire of
   ``net22832`` and the second route ended with 0 violations.

A clean make of 4df7df6 stamps the same inputs for every stage up to the route, so it rebuilds this result.
``make -j3 handoff_damaged`` ran in the same checkout once the final stage had finished. A later clean make of
23f27dc, whose flow, RTL and constraints are those of 4df7df6, ran without a stop and rebuilt the same figures
(Clean make of 23f27dc, below).

.. image:: release-1.4-routed.png
   :width: 600

.. image:: release-1.4-placed.png
   :width: 600

The routed block, and the placed block with its cells coloured by unit as in the README. The placement matches
release 1.3's: the output phase (olive) with its leaf maps in the north-east corner.

Stages
------

Wall times on eight threads (twelve for the detailed route and the ECO round's route).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis
     - 153
     - 124,872 cells by sign-off's count
   * - Floorplan, scan, power grid
     - 112
     - core 259.20 x 172.80 um, die 265.68 x 177.12 um = 47,057 um2, 47.60% (target 47.55%)
   * - Global placement
     - 249
     - 49.5% utilization
   * - Placement, stitching
     - 284
     - +15.9 ps after placement; nine chains of up to 1,654 flops
   * - Clock tree
     - 615
     - -160.3 ps after the tree, +0.4 ps after repair; hold +23.6 and +10.0 ps; 2,555 hold buffers
   * - Global route
     - 905
     - overflow 0; -140.2 ps before repair, +8.0 ps after; hold +22.5 and +0.9 ps
   * - Detailed route
     - 2,102
     - 0 violations; +18.8 ps setup routed and extracted, FF hold -9.6 ps
   * - ECO round (third try)
     - 1,506
     - 3 buffers at loads, 10 nets rerouted, 10 cut on worker edges, 1 DRT-1231 retry; route 760 s, 0 violations; +18.8 ps setup, +15.3 and +5.3 ps hold
   * - Final
     - 254
     - 129,114 standard cells, 51.5% utilization

The ECO round's timing, from its summary::

    routed func            fast  setup wns    257.1 ps  tns        0.0 ps  hold wns     -9.6 ps  tns       -9.6 ps
    eco timing repaired    fast  setup wns    256.0 ps  tns        0.0 ps  hold wns      5.3 ps  tns        0.0 ps
    eco extracted          slow  setup wns     18.8 ps  tns        0.0 ps  hold wns     15.3 ps  tns        0.0 ps
    eco extracted          fast  setup wns    256.0 ps  tns        0.0 ps  hold wns      5.3 ps  tns        0.0 ps

Sign-off figures
----------------

From the sign-off run's report (build/signoff/full/report.json) and the own checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup at SS, func
     - +14.25 ps
     - +18.81 ps
   * - Hold at SS and FF
     - +26.1 and +6.03 ps
     - +15.2 and +5.27 ps
   * - Clock skew, clock slew, port skew
     - 53.8, 54.8, 14.3 ps
     - 43.4, 43.5, 20.8 ps
   * - Synthesized cells, logic cells, registers (sign-off's counts)
     - 124,872, 113,855, 13,609
     - 124,872, 113,855, 13,609
   * - Placed cells, cell area
     - 130,362, 17,176 um2
     - 130,680, 17,194 um2
   * - Die
     - 267.30 x 178.20 um, 47,633 um2 (goal 47,100)
     - 265.68 x 177.12 um, 47,057 um2 (goal 47,100)
   * - Wire length, vias
     - 1,158,082 um, 1,628,375
     - 1,152,839 um, 1,628,926
   * - Power, of which SRAM estimates and clock
     - 82.6, 53.3, 11.8 mW
     - 82.4, 53.3, 11.7 mW
   * - Static IR drop, worst rail
     - 1.42%
     - 2.27% (VDD, 15.9 mV at an SRAM clock feed cell on the north edge; VSS 1.52%)
   * - Idle against busy standard-cell power (own check, TT)
     - 2.346 against 29.245 mW, 8.0%
     - 2.331 against 29.112 mW, 8.0%
   * - Coverage, lines and branches
     - 99.95%, 99.66%
     - 99.95%, 99.66%
   * - Mutants caught, all and in control
     - 93.3%, 95.0%
     - 93.3%, 95.0%
   * - Block cycles, (1,024, 512) at P = 4
     - 3,002
     - 3,002

runs/signoff.csv holds this run's recorded figures (``--record``).

Own checks
----------

Every own check passed on this run's final database: the floorplan, scan, port and SLVT check (22.7% SLVT, eight
core chains of 1,653 or 1,654 flops and one ring chain of 382), the scan flush through all nine chains, the reset
simulation and the idle power check (8.0% against the limit of 15%). ``make -j3 handoff_damaged`` wrote and read
back every view and saw each of its five damaged copies fail.

Clean make of 23f27dc
---------------------

``make -j3 signoff SIGNOFF_JOBS=10`` in a fresh ``git clone`` of commit 23f27dc, with build/ linked to an empty
folder, ran from 18:38 to 20:49 UTC (2 h 11 min) without a stop, then ``make -j3 handoff_damaged``. Commit 23f27dc
differs from 4df7df6 only in the README, the run records, runs/signoff.csv and the pending list. A bench run, a
mutant run and a CI run shared the machine with the stages from synthesis to global route. Without ``--record`` the
sign-off run compares its figures with runs/signoff.csv, which holds this release's::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS pdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every stage gave the figures of the release run: the floorplan's 47.60%, the clock tree's -160.3 ps before repair
and 2,555 hold buffers, the route's 0 violations, the same DRT-1231 stop in the ECO round on the same pin, mended
by the retry on ``net22832``, and +18.8 ps, +15.3 and +5.3 ps after it. The sign-off figures are equal to the
release run's in every figure of the table above, and every own check passed again with the same figures. Its
routed and placed pictures are the same files, byte for byte, as the two above. Stage times were synthesis 152 s,
floorplan to power grid 98 s, global placement 254 s, placement and stitching 230 s, clock tree 650 s, global route
1,180 s, detailed route 2,138 s, ECO round 1,467 s and final 290 s.

The figures that the release run did not record, from this run's report (build/signoff/full/report.json) and
``make reports``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean make of 23f27dc
   * - Setup slack at SS: ring_clk in func mode (``make reports``), shift mode (sign-off)
     - +5,492.5 ps, ring_in_valid to ring_node.ring_out_data[5]; +5.47 ns
   * - Worst slew and capacitance (sign-off, both modes)
     - 271.2 ps at SS on the root clock gate's SE pin (limit 320 ps); 17.86 fF of 23.04 fF at FF
   * - DRC
     - 0 violations in 98 of the die's 486 windows; 34,664 markers in 16 rules that stock blocks break too, not
       judged by sign-off
   * - Gate-level runs of the bench
     - 24 of 24, twelve tests on the synthesized and twelve on the final netlist
   * - Scan chains (sign-off's scan check)
     - 1,654, 1,653, 1,654, 1,653, 1,653, 1,654, 1,653 and 1,653 flops on chains 0 to 7, 382 on chain 8
   * - Synthesized cells by unit (flow's count, cells_by_unit.txt)
     - node unit 20,729 and path manager 36,996 (57,725); output phase 6,590 and schedule control 5,894 (12,484)
   * - Routed wire on M7 (sign-off)
     - 6,110 um of 1,152,839 um
   * - Hand-off models (``make handoff``): late arcs shifted to the flat timing, by up to
     - 11.26 ps at SS, 12.20 ps at TT, 12.70 ps at FF
   * - Hand-off models: early arc ahead of the late one
     - 8.59 to 26.01 ps at SS, 6.74 to 17.40 ps at TT, 5.36 to 13.37 ps at FF
   * - Hand-off read-back: model minus flat slack, 280 port checks a corner
     - within -0.01 to +0.01 ps at every corner; each of the five damaged copies fails

Where the VDD drop lies: of the 314,837 VDD nodes in the sign-off run's IR voltage file, the 15 that drop more
than 12 mV all lie within 2 um of (121.9, 174.7), in the top two rows of the core at the east end of a row
segment that stops at 122.42 um, at the west halo of the schedule RAM (placed at 124.48 um). The four SRAM clock
feed cells (west, east, north and south), a core_clk delay buffer and a scan output buffer sit there together;
the worst node, 15.9 mV, is on the east feed cell and the delay buffer. The worst VSS drop, 10.6 mV, is at a stage
bank in the north row.

Two readings of this run's reports, made after it and changing nothing:

- The worst hold at SS and TT, +15.2 and +11.7 ps in both modes, is the path from the port ``scan_in[3]`` to the
  scan input of ``core.control.raw_entry[43]``; at FF it is +5.27 ps, from ``core.fg_array.out_word[306]`` to a
  stage bank's write data pin. Release 1.3 did not record its worst hold paths, so the fall from +26.1 ps at SS
  was not traced further.
- The final stage's ``report_clock_skew`` (final/clock_skew.txt) gives 398.14 ps of setup skew on core_clk, from
  the core reset synchronizer's second flop (clock latency 502.10 ps) to the root clock gate's clock pin (138.96
  ps), plus 35 ps of uncertainty. The root gate stands at the top of the tree and takes the synchronized reset as
  an enable term, so its clock pin arrives earlier than any register's by design; the report counts it as a capture
  pin, while sign-off's skew of 43.4 ps is taken over the 13,632 clock pins of the registers and macros. The path's
  own setup slack was not read.

Bench at P = 8
--------------

``make bench-p8`` ran once in a fresh clone of commit 23f27dc, whose RTL is that of this release, after
``make setup``::

    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        16 of 16 items passed, 33 s
    figures: bench_busy_start_ns=18820 bench_busy_end_ns=40030 bench_block_cycles=2306 bench_pe_count=8 ...

The (1,024, 512) block takes 2,306 cycles at P = 8, so 2,306 + 1,600 = 3,906 against the goal of 4,400. No layout
was made at P = 8.

Not checked
-----------

- Why the router found no access point on the SRAM's write address pin was not traced. The retry that mended it
  has run twice, in the release run and in the clean make, both times on this pin of this block.
- The static IR drop rose from 1.42% to 2.27% on VDD (limit 2.5%). Where the drop lies was read in the clean make
  (above); why the grid feeds that corner weakly, and how release 1.3 placed the same cells, were not looked into.
- Hold at SS fell from +26.1 to +15.2 ps; the worst path is now a scan input port path (Clean make of 23f27dc),
  and release 1.3's paths were not recorded, so they were not compared.
- The 2,555 hold buffers of the clock tree stage (2,306 in release 1.3, 1,188 in release 1.2) were not traced.
