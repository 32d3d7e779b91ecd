List unit rework for release 1.2
================================

The node unit and the path manager of release 1.1 synthesize to 64,722 cells, the node unit 28,009 and the path
manager 36,713, against a first estimate of 23,000 (DR11). The release 1.2 target is at most 35,000 cells for the two together, so that
the block synthesizes within the locked planned size of 100,000 cells at P = 4. Every function, port, register,
cycle budget and timing target stays as it is.

Three attempts were made. The third is kept: the searches' storage is written on gated clocks, one for each word
position, which takes the load multiplexer off 2,560 flops. The node unit falls to 20,646 cells and the list unit
to 57,887, and the block to 118,983 flat cells. The target is missed by 22,359 cells and stays open in the pending
list. A fourth attempt, gated slot registers and a split fork sort in the path manager, saves another 2,400 cells
with the bench passing, and is recorded here only, since it came after the release run had started.

Where the cells go
------------------

The path manager and the node unit of release 1.1 were synthesized alone with the flow's synthesis script, once
whole and once with each function cut out (replaced by input ports, with any logic that would lose its load
brought out to output ports), against a reference run with the same outputs. ``tests/area/breakdown.py`` makes
the cuts and checks by register name that a cut removes only what it names, and
``tests/area/breakdown-release-1.1.txt`` holds its whole table. ABC's result moves by several percent between
runs of unchanged logic (one search instance from 2,594 to 2,970 cells), so each variant ran with four seeds and
the figures are their means. Rows that are remainders are estimates.

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
     - Area (um2)
   * - Path manager, whole
     - 36,714
     - 4,189
   * - Fork sort: 120 pairwise comparators
     - 5,910
     - 698
   * - Fork sort: comparison flops, ranks, rank-to-slot select and the rest
     - 2,580
     - 306
   * - 16-way selects of keep metric, change metric, codeword and flags into each slot
     - 6,713
     - 837
   * - Load multiplexers of the slot registers (metrics, codeword, CRC and PC, flags)
     - 4,984
     - 503
   * - Slot register flops (867, with the CRC advance matrix)
     - 867
     - 253
   * - 8-way selects by node-entry path, and the change-mask decode
     - 4,406
     - 434
   * - 16 metric adders with their base and addend multiplexers
     - 3,748
     - 423
   * - Whole-node CRC and PC check units
     - 2,787
     - 337
   * - Remap of the CRC and PC registers, and the check units' input select
     - 2,133
     - 196
   * - CRC and PC one leaf at a time, polar transforms, final choice, advance table, control (partly estimates)
     - 2,584
     - 204
   * - Node unit, whole
     - 26,586
     - 3,434
   * - Eight least-reliable searches
     - 21,979
     - 2,911
   * - In each search: stored magnitudes and ranks with their load multiplexers (320 flops)
     - 1,065
     - 163
   * - In each search: rank of the incoming word
     - 604
     - 68
   * - In each search: head select and least of four
     - 190
     - 27
   * - In each search: output registers and penalties, taken counts, parity (partly estimates)
     - 889
     - 106
   * - Lane penalty terms, group sums, sums to metrics, hard decisions, control
     - 4,607
     - 522

The searches are 83% of the node unit, and in each search the storage with its load multiplexers is the largest
part. In the path manager the fork sort's comparators, the 16-way selects and the slot registers' load
multiplexers are the three largest parts.

Attempts
--------

Each attempt was synthesized with the flow's synthesis script on the list unit alone (hierarchy kept), and its
register-to-register paths were timed at SS with ideal clocks and no wires. On that basis release 1.1's list unit
has 138 ps of slack, in the searches' rank registers. Each attempt is a single synthesis run, so differences
below about a thousand cells in the path manager are within the run-to-run spread found above.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Node unit
     - Path manager
     - Timing, cycles
     - Kept
   * - 1
     - Searches: one 32-leaf tournament over the stored magnitudes with an availability mask, in place of the
       per-word ranks and heads. Path manager: each slot takes the parent slot's codeword by an 8-way select and
       flips the change candidate's leaves a cycle later, and the change candidate is formed from the path
       metric in the compare cycle instead of passing the survivor select.
     - 26,733
     - 33,679
     - -43.7 ps: the compare cycle now holds the entry select, the metric adder and the comparator. The
       tournament alone is 0.4 ns deeper than the per-word heads (ABC's estimate, 1,432 against 1,043 ps).
     - no
   * - 2
     - One tournament for two paths, split over two cycles by a register after its third level.
     - 25,374
     - 34,890
     - +71 cycles for the (1,024, 512) block (rate-1 nodes one cycle later, SPC nodes two). Forming the change
       candidate before the select again, for timing, would cost one cycle more on each forking node.
     - no
   * - 3
     - Per-word ranks kept. Each word position of the storage has a clock gate, shared by the eight searches and
       opened for the cycle that writes the word. The path manager stays as in release 1.1.
     - 19,868
     - 36,688
     - +16.7 ps, on the node size decode that fans out to every search's ranking (buffered by synthesis, not yet
       by placement repair). Cycles unchanged.
     - yes
   * - 4
     - Attempt 3 kept. In the path manager, 23 clock gates take the load mux off 712 slot flops (metrics, change
       metrics, codeword bytes, entry paths, CRC and PC registers), and the fork sort compares the low nine bits
       of each pair in its first cycle and the high nine bits in its second, with the stored low result as the
       last bit. Measured after the release run had started, and not in release 1.2.
     - 20,065
     - 34,262
     - Path manager's worst path +31 to +39 ps (+112 to +147 ps before), from a slot metric through the second
       half compare into the entry registers. Cycles unchanged.
     - no (record only)

The sharing in attempt 2 saved only 348 cells a pair, which showed that the tournament was not what the searches
cost. A search with its storage loaded every cycle (a measurement only) came out 887 cells smaller a pair, so
the load multiplexers of the stored words were the cost, which attempt 3 removes. The parent-pointer select of
attempt 1 gave 1 to 3 thousand cells only together with the change candidate formed in the compare cycle, and
that path does not close.

Attempt 4 was measured differently from the first three: the list unit alone with four seeds a commit and the
baseline (commit 88bea65) in the same session, timed at SS with 5% derating. By that measure the baseline's node
unit and path manager are 56,688 cells and attempt 4's 54,327, 2,361 fewer. The flow's synthesis of the whole
block gives 118,983 and 116,551 flat cells. The fork sort gave 1,795 of the 2,595 cells that the path manager
lost. The gates gave only 800, far less than the 4,984 cells of load multiplexers in the breakdown, because most
of those multiplexers select among sources (reset, fork result, sum, parity fix) and those selects remain. The
bench passed at P = 4 (2,997 cycles) and P = 8 (2,301 cycles), with coverage and mutants as in release 1.1, and a
bench run with both list units side by side on the same inputs compared every list unit output for 194,200
cycles without a difference. A simulation assertion checks that the candidate metrics hold still across a fork
step, which the split compare needs, and it held in every run. Placement, the clock tree, routing, scan and the
gate-level runs were not run on it, and no formal equivalence check was made. Its RTL change is kept as
``list-rework-attempt4.patch`` against commit 88bea65.

The same timing setup reads the baseline's worst path, from the node size register to a search's rank register,
at -80.5 to -102.7 ps over the seeds, and at -23.1 ps without derating, where the table gives +16.7 ps for attempt
3. The setup of that earlier figure was not recorded, so the two cannot be compared. The placed block of the
release run meets setup on that logic (+2.5 ps after detailed placement).

Result
------

From the flow's synthesis of the whole block (``make synth``), commit c9b2a08, against the release-1.1 build:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Commit c9b2a08
   * - Node unit with the least-reliable searches
     - 28,009
     - 20,646
   * - Path manager with the fork sort, CRC and PC checks
     - 36,713
     - 36,713
   * - List unit
     - 65,250
     - 57,887
   * - Block, hierarchy kept
     - 127,017
     - 119,574
   * - Block, flat
     - 126,416
     - 118,983
   * - Standard cells at the floorplan, and their area (um2)
     - 126,383 and 15,095.7
     - 118,950 and 14,354.7
   * - Core and die at 47% (um)
     - 259.20 x 172.80, 265.68 x 177.12
     - 254.34 x 169.56, 260.82 x 173.88

The bench passes all 16 items at 2,997 cycles for the (1,024, 512) block at P = 4, and the cycle files are
unchanged. ``signoff run --only design,bench,coverage,mutants`` passed, with the same three surviving mutants as
release 1.1 (6, 16 and 109). ``signoff run --only size`` passed on the synthesized netlist and counted 118,960 cells
(``synth_cells``), against 150,000 allowed.

What is open
------------

- The target of 35,000 cells for the node unit and the path manager, 22,359 over. The path manager is untouched
  and is 36,713 cells, of which the fork sort takes 8,592 and the four whole-node CRC and PC units 2,868.
- Attempt 4 tried clock gates on the path manager's slot registers and a split fork sort, for 2,400 cells. The
  remaining candidates are a fork sort that uses the order of the keep candidates, which is sorted at every fork
  step but a node's first, and slots that select a parent pointer while the codeword stays where it is.
- The gated storage has been through placement, the clock tree and global route (below). Detailed routing and
  sign-off come with the release run.

Clock tree and global route
---------------------------

The flow ran from synthesis to global route on commit c9b2a08 (global placement still in routability mode, the
global route estimate with the kit's via resistance). Placement ended at +2.8 ps (release 1.1: +9.5 ps) with
116,253 cells. The clock tree stage built a subtree under each word gate, and hold repair then found 1,847
endpoints and inserted 2,944 hold buffers, against 582 and 856 in release 1.1. Most sat on the scan inputs of the
stored words: the chains took flops by place alone, so a chain stepped between the subtrees of different gates at
nearly every flop. With the chains taking one gate's flops after another within each slab (commit da0bffe), the
same placement needed 753 endpoints and 1,310 hold buffers, and the tree stage ended at +0.1 ps setup and +30.2 ps
(SS) and +10.0 ps (FF) hold::

    func after tree        slow  setup wns   -196.9 ps  tns   -12987.4 ps  hold wns    -63.1 ps
    func repaired          slow  setup wns      0.1 ps  tns        0.0 ps  hold wns     30.2 ps
    func repaired          fast  setup wns    224.7 ps  tns        0.0 ps  hold wns     10.0 ps

Global route of the first tree had no overflow, and repair ended at -0.5 ps setup, +27.0 ps hold at SS and +3.2
ps at FF. Its timing gate was not reached, because the stage's script was replaced on disk while it ran. The 454
hold buffers over release 1.1 take back part of the 7,400 cells that the gates saved.

Global route of the second tree, with the global route estimate at three times the kit's via resistance (run
record route-correlation), had no overflow and passed the stage's gates. Repair took setup from -103.7 to -1.8
ps at SS, and left hold at +28.4 ps (SS) and -6.7 ps (FF, TNS -79.7 ps) after 304 hold buffers and the
incremental route::

    global route           slow  setup wns   -103.7 ps  tns   -18065.9 ps  hold wns     21.8 ps
    global route repaired  slow  setup wns     -1.8 ps  tns       -2.7 ps  hold wns     28.4 ps
    global route repaired  fast  setup wns    237.3 ps  tns        0.0 ps  hold wns     -6.7 ps

Detailed routing, the ECO round and sign-off of this design were not run.
