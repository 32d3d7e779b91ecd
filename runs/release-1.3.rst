Release 1.3
===========

Release 1.3 is the layout of the RTL with the output walk's leaf maps and the unreset CTRL.enable and request
synchronizers. The output walk no longer reads the schedule a second time: it works from two leaf maps that the
schedule controller writes at its one read of each entry. The core's CTRL.enable and request synchronizers no
longer take the core reset. The release run is one uninterrupted ``make -j3 signoff SIGNOFF_JOBS=10
SIGNOFF_ARGS=--record`` in a fresh ``git clone`` of commit 7e836ee, with build/ linked to an empty folder, started
at 03:56 UTC beside the release-1.2 run. Make exited 2 at 06:19 UTC, after 2 h 22 min. Every stage, every own check
and every sign-off group passed but one: the die is 47,633 um2 against the specification's goal of 47,100 um2, so
the run ended SIGNOFF FAIL::

    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 47633 (at most 47100)
    SIGNOFF FAIL pdec (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels,
      faults, record

The floorplan stage sizes the core for 47% utilization from the synthesized area, and the leaf maps brought
15,375 um2 of cells where release 1.2 had 14,355, so the die grew from 260.82 x 173.88 um to 267.30 x 178.20 um.
From commit 89af8f8 on, the floorplan raises the utilization in steps of 0.05% where 47% would break the die goal,
up to 48%, the top of the floorplan check's band. For this netlist that is about 47.6%. A run of 89af8f8 was
started at 06:18 UTC (release-1.4).

.. image:: release-1.3-routed.png
   :width: 600

.. image:: release-1.3-placed.png
   :width: 600

The routed block, and the placed block with its cells coloured by unit as in the README. The output phase (olive)
now fills the north-east corner, where the leaf maps stand.

From synthesis to the clock tree
--------------------------------

Three earlier layout runs of the mended RTL were stopped before this one, each at the first stage that showed a
fault, and each fault was mended in the RTL before the next run. The synthesized counts are the flow's own
(cells_by_unit.txt).

.. list-table::
   :header-rows: 1

   * - Commit
     - Leaf maps
     - Output phase (cells)
     - Block (cells)
     - Stopped at
   * - b9fa6d3 (release 1.2)
     - none, the walk reads the schedule again
     - 2,085
     - 119,574
     -
   * - 5809a31
     - flops with a load multiplexer and an OR on every bit, read by row
     - 15,838
     - 133,982
     - synthesis, stopped on its count
   * - e8e9404
     - a clock gate per row and map, an OR on every bit, read by row
     - 11,127
     - 129,182
     - power grid, stopped on the synthesized count
   * - b18189c
     - rows written whole, read at row 0 and shifted, 32 gates behind the root gate
     - 6,431
     - 125,183
     - clock tree: -414 ps after the tree
   * - 7e836ee
     - as b18189c, gates on the ungated clock, shift enable from a register
     - 6,590
     - 125,504
     - this run

The run of b18189c stopped at the clock tree stage's range check::

    func after tree        slow  setup wns   -414.2 ps  tns   -37833.2 ps  hold wns    -77.7 ps  tns    -5454.0 ps
    Error: cts.tcl, 476 cts: slack after the tree is out of range, see build/cts/timing.txt

The worst path ran from the core reset synchronizer to the root clock gate's enable. The tree builder had
inserted 37 delay buffers to balance the latency (9 in release 1.2), 19 of them in series ahead of the ungated
registers (430 ps), because the row gates behind the root gate had become the deepest branches. The synchronizer
was therefore clocked 640 ps after the edge, while the root gate, at the top of the tree, checked its enable at
300 ps. The row gates now hang on the ungated clock with the root gate's enable as a term, as the memories' gates
do, and their shift enable comes from a register, so the maps shift in the cycle after the walk leaves a row and
the walk reads row 1 in that cycle. The cycle counts did not change. The clock tree stage now writes the worst
paths after the tree before the range check, which the stopped run lacked.

With 7e836ee the tree came out as in release 1.2 (-170.6 ps after the tree, +0.8 ps after repair), but the
builder still inserted 36 delay buffers, and hold repair added 2,306 buffers against 1,188. Of them, 334 drive a
map flop directly, which fits the map rows' branches running later than the gated registers that write them. The
rest were not traced.

Stages
------

Wall times of the run, on eight threads (twelve for the detailed route and the ECO round's route), with the
release-1.2 run, CI and the release-1.2 hand-off views beside it for most of the time.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis
     - 159
     - 125,504 cells (124,872 by sign-off's count)
   * - Floorplan, scan, power grid
     - 129
     - core 260.82 x 173.88 um at 47.01%
   * - Global placement
     - 400
     - 121,779 cells
   * - Placement, stitching
     - 257
     - +0.6 ps after placement, -0.5 ps after stitching
   * - Clock tree
     - 754
     - -170.6 ps after the tree, +0.8 ps after repair; 2,306 hold buffers
   * - Global route
     - 1,092
     - overflow 0; -8.6 ps setup (TNS -56.5 ps), +24.9 and +1.0 ps hold after repair
   * - Detailed route
     - 2,059
     - 0 violations after 66,338, 18,786, 16,442 and 1,243 in the first four passes
   * - ECO round
     - 1,602
     - 6 hold buffers, 0 violations
   * - Final
     - 352
     - +14.3 ps setup, +26.1 and +5.8 ps hold; 128,796 standard cells

Routed setup came out 22.9 ps better than the global route estimate (6.0 ps in release 1.2)::

    routed func            slow  setup wns     14.3 ps  tns        0.0 ps  hold wns      4.9 ps  tns        0.0 ps
    routed func            fast  setup wns    265.9 ps  tns        0.0 ps  hold wns     -4.7 ps  tns       -4.7 ps
    eco timing repaired    fast  setup wns    265.5 ps  tns        0.0 ps  hold wns      5.8 ps  tns        0.0 ps

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup at SS, func
     - +5.07 ps
     - +14.25 ps
   * - Hold at SS and FF
     - +27.1 and +5.90 ps
     - +26.1 and +6.03 ps
   * - Clock skew, clock slew, port skew
     - 60.4, 34.8, 17.5 ps
     - 53.8, 54.8, 14.3 ps
   * - Synthesized cells, logic cells (sign-off's counts)
     - 118,960, 108,526
     - 124,872, 113,855
   * - Registers
     - 11,476
     - 13,609
   * - Placed cells, cell area
     - 122,141, 15,724 um2
     - 130,362, 17,176 um2
   * - Die
     - 260.82 x 173.88 um, 45,351 um2
     - 267.30 x 178.20 um, 47,633 um2 (goal 47,100)
   * - Wire length, vias
     - 1,107,606 um, 1,546,938
     - 1,158,082 um, 1,628,375
   * - Power, of which SRAM estimates and clock
     - 82.2, 53.4, 11.5 mW
     - 82.6, 53.3, 11.8 mW
   * - Static IR drop
     - 1.67%
     - 1.42%
   * - Idle against busy standard-cell power (own check, TT)
     - 1.978 against 28.748 mW, 6.9%
     - 2.346 against 29.245 mW, 8.0%
   * - Coverage, lines and branches
     - 99.95%, 99.66%
     - 99.95%, 99.66%
   * - Mutants killed, all and in control
     - 93.3%, 95.0%
     - 93.3%, 95.0%
   * - Block cycles, (1,024, 512) at P = 4
     - 2,997
     - 3,002

The maps add 2,048 flops that leak whether the block is busy or idle, which takes the idle share from 6.9 to 8.0%.

Own checks
----------

Every own check passed on this run's final database: the floorplan, scan, port and SLVT check (22.7% SLVT, nine
chains of up to 1,654 flops), the scan flush through all nine chains (293 s), the reset simulation (32 s) and the
idle power check (1,027 s). ``make -j3 handoff_damaged`` in the same checkout, started when the final stage had
finished, wrote and read back every view and saw each damaged copy fail.

Not checked
-----------

- The die goal was missed, so this layout is not signed off. The floorplan fix was not run through sign-off in
  this run (see release-1.4).
- The 1,118 extra hold buffers of the clock tree stage were traced only as far as the 334 that drive map flops.
- The 36 delay buffers of the tree's latency balancing (9 in release 1.2) were not looked into further.
