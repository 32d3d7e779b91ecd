PDEC plan
=========

PDEC is the uplink control-channel decoder of the baseband SoC, one of four identical instances. It decodes NR
polar blocks of N = 32 to 1,024 by CRC-aided successive-cancellation list decoding with eight paths, and the NR
(32, K) small-block code for K = 3 to 11 by maximum-likelihood decoding. Rate-0, rate-1, repetition (REP) and
single-parity-check (SPC) nodes of the polar code tree are decoded in one shot. The block is built on ASAP7 with
the metal stack cut to M1 to M7 and closes at 850 MHz at SS, 0.63 V and 100 C.

This note is the specification of the block. The port and register behaviour is in the interface note, and the
review of the plan is in the design review note.

Level, clocks and modes
-----------------------

We build one level, ``pdec``, hardened flat. The path crossbar connects every LLR bank to every PE group, so any
split of the block would cut its densest wiring.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func mode
     - shift mode
     - Domain
   * - core_clk
     - ``core_clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - everything but the ring node
   * - ring_clk
     - ``ring_clk``
     - 10 ns (100 MHz), asynchronous to core_clk
     - 10 ns
     - ring node, ring registers and the ring half of the handshake

Each domain has an active-low reset, asynchronous at its pin and synchronized by two flops on the ungated clock.
ASAP7 has no scan flop with an asynchronous reset, so every flop in the design has a synchronous reset or none. In
the ``shift`` mode ``scan_en`` is held at 1 and both clocks run at 10 ns.

Timing is closed with 35 ps of setup and 8 ps of hold uncertainty in both modes, 5% OCV on cells and nets, and 10%
on the SRAM macros, whose Liberty is typical only. Figures that rest on the SRAM views are estimates.

Decoding
--------

Fixed point
~~~~~~~~~~~

LLRs are 8-bit two's complement in the range -127 to 127, and a positive LLR favours bit 0. The input unit clips
-128 to -127 and g saturates, so no negation inside the decoder can overflow. The hard decision h(a) is 1 when
a < 0. With the stage functions of "Simplified SSC Decoding" (section 1) written in this fixed point:

- f(a, b) is min(\|a\|, \|b\|), negated when exactly one of a and b is negative;
- g(a, b, beta) is b + a when beta is 0 and b - a when beta is 1, clamped to -127 to 127.

The root of the code tree is stage n = log2 N and holds the channel LLRs. A node at stage s covers 2^s leaves. Its
left child gets f(alpha(i), alpha(i + 2^(s-1))) and its right child gets g of the same pair with the left child's
codeword bit beta(i). The node's codeword is the left codeword XOR the right one, followed by the right one. The u
bits of a node are its codeword times the polar transform of its size, which is its own inverse.

Paths
~~~~~

Eight path slots each hold a valid bit, an 18-bit metric that saturates at 2^18 - 1, a CRC register, a 5-bit PC
register and a PC failure flag. A block starts with slot 0 valid, all metrics and registers at 0, and the other
slots invalid. A metric is a sum of penalties, each the magnitude of an LLR whose hard decision was overruled, so
a smaller metric is a more likely path.

Node rules
~~~~~~~~~~

The node types are those of "Simplified SSC Decoding" (section 2). For a list decoder each node type becomes a
metric update and a number of fork steps. S is the node size and alpha the slot's node LLRs.

.. list-table::
   :header-rows: 1

   * - Node
     - Codeword and metric
     - Fork steps
   * - rate-0
     - codeword 0, metric plus the sum of \|alpha(i)\| over negative alpha(i)
     - none
   * - REP
     - all 0 (keep) with the rate-0 penalty, or all 1 (change) with the sum of \|alpha(i)\| over positive alpha(i)
     - 1
   * - rate-1
     - h(alpha), then each fork step keeps or flips the next least reliable bit, adding its magnitude for a flip
     - min(7, S)
   * - SPC
     - h(alpha) with the least reliable bit i0 flipped when the parity is odd, adding \|alpha(i0)\|; each fork step
       keeps, or flips the next least reliable bit together with i0
     - min(8, S) - 1

The least reliable bits of a slot are its node LLR indices sorted by magnitude, ties to the lower index. For an SPC
fork, the metric after the step is the node-entry metric plus the sum of \|alpha(i)\| over every bit whose codeword
differs from h(alpha), so a flip adds \|alpha(i)\| and adds or removes \|alpha(i0)\|.

In a fork step every valid slot l offers two candidates, keep with index 2l and change with index 2l + 1. The
candidates are ranked by metric and then by index, and the best eight survive. The survivor of rank r goes to slot
r. It takes the metric, codeword and registers of the slot it came from, with the candidate's change applied, and
keeps that slot's node-entry path, so the least reliable bits of a slot never move between paths. Slots without a
survivor become invalid.

CRC and PC
~~~~~~~~~~

When a node is done, each valid slot's u bits are taken leaf by leaf in index order. At every leaf the PC register
rotates by one place towards bit 0. An information leaf marked in the entry's PC mask is a PC bit, and it sets the
PC failure flag when it differs from bit 0 of the PC register. Any other information leaf is shifted into the CRC
register (most significant bit first, starting from zero) and XORed into bit 0 of the PC register. Frozen leaves
are all leaves of a rate-0 node, all but the last of a REP node and the first of an SPC node.

CRC6 and CRC11 are the polynomials of TS 38.212, section 5.1. The CRC of a correct path is 0 after its last
information bit.

Selection
~~~~~~~~~

At the end of a polar block the valid slot with the least metric among those whose CRC is 0 (or whose block has no
CRC) and whose PC failure flag is clear is chosen, ties going to the lower slot, and the block is reported with CRC
pass 1. If no slot qualifies, the valid slot with the least metric is chosen and CRC pass is 0. The chosen slot's
information bits, PC bits left out, are sent in index order.

Small blocks
~~~~~~~~~~~~

A (32, K) codeword is the XOR of the basis sequences of TS 38.212, section 5.3.3, selected by the message bits.
The decoder picks the message whose codeword has the largest correlation with the LLRs, the sum of alpha(i) with a
plus sign where the codeword bit is 0 and a minus sign where it is 1. Ties go to the smallest message value, the
sum of a(n) times 2^n.

Frozen set and schedule
~~~~~~~~~~~~~~~~~~~~~~~

The schedule compiler in the model builds the frozen set from the NR reliability sequence of TS 38.212, section
5.3.1.2, for uplink control information, without input bit interleaving, and places the PC bits of CRC6 blocks by
the same section. It then splits the code tree into the largest special nodes. Rate-0 nodes may have any size and
REP nodes any size from 2. Rate-1 and SPC nodes are capped at 32 leaves, SPC nodes have at least 4, and a node that
holds a PC bit has at most 32 leaves. The compiler takes E of at least N only, because shortening and puncturing
change the frozen set and are not supported.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Contents
   * - Input
     - ``pdec_llr_in``
     - Port registers, descriptor check, beat count, draining of malformed blocks, clipping of -128, and the
       four channel banks as two ping-pong buffers. Runs on the ungated clock.
   * - Dispatch
     - ``pdec_dispatch``
     - Gives the head block to the polar core or to the small-block decoder, and shares the channel read port,
       the output port and the Hadamard array between them.
   * - Schedule controller
     - ``pdec_sched_ctrl``
     - Reads and checks each schedule entry, derives the f and g steps of the descent to each node from the
       positions of consecutive nodes, and runs the pipeline tokens and the handshake with the list unit.
   * - f/g array and crossbar
     - ``pdec_fg_array``, ``pdec_fg_pe``, ``pdec_path_crossbar``
     - Eight lanes of P PEs with input and output registers. For each lane the crossbar selects one of eight
       bank pairs, the flop stages or the channel pair, by the lane's stage pointer.
   * - Stage store
     - ``pdec_stage_store``
     - Sixteen stage banks, two per path, the flop stages 1 to 3 and the lazy-copy pointers.
   * - Partial sums
     - ``pdec_psum``
     - The partial-sum memory, the current-word flops and the combine stack.
   * - Decoded bits and trace
     - ``pdec_bit_store``, ``pdec_fork_trace``, ``pdec_out_phase``
     - Each node's u bits for every slot, the fork trace, the trace-back of the winner and the packing of the
       output beats.
   * - List unit
     - ``pdec_list``, ``pdec_node_unit``, ``pdec_least_reliable``, ``pdec_fork_sort``, ``pdec_path_manager``,
       ``pdec_path_check``, ``pdec_polar_transform``
     - Hard decisions, rate-0 and REP sums, the search for each path's least reliable bits, the fork steps, path
       metrics, CRC and PC registers and the final choice.
   * - Hadamard array
     - ``pdec_hadamard16``
     - The 16-point, four-stage butterfly, shared by the list unit (sums) and the small-block decoder.
   * - Small-block decoder
     - ``pdec_smallblock``
     - The (32, K) ML decoder.
   * - Output
     - ``pdec_dec_out``
     - Port registers with a one-entry skid buffer.
   * - Ring and control
     - ``pdec_ring_node``, ``pdec_ring_regs``, ``pdec_handshake``, ``pdec_core_regs``, ``pdec_sched_mem``
     - Ring node and registers on ring_clk, the clock-domain handshake, core-side counters and status, and the
       schedule memory with its arbiter.
   * - Clocks and resets
     - ``pdec_clock_reset``, ``pdec_clock_gate``, ``pdec_sync``
     - Reset synchronizers, the root clock gate and the clock gate wrapper.

The f/g pipeline has four stages. The issue register drives the bank, channel and partial-sum read ports, the read
data passes the crossbar into the PE input registers, the PEs load their output registers, and the output
registers drive the bank write ports and the list unit's LLR port. A step from bank read to write-back takes four
cycles. Stages of 8 LLRs and fewer are computed in a chain of flops from the PE results, one cycle a step. Only the
node's last step feeds the list unit, and its words are not stored.

A fork step takes exactly two cycles. The first registers the 120 pairwise comparisons of the 16 candidates (metric,
then index), and the second counts ranks and selects the eight survivors with their metrics, next change metrics,
codewords, flags and node-entry paths. The CRC and PC registers stay with the node-entry paths during a node and
are taken from them when the node is done.

Each least-reliable search ranks an arriving word's eight magnitudes among themselves and stores the magnitudes and
ranks in the word's position. Lanes outside a node of one, two or four leaves rank as magnitude 127, behind every
lane inside it. The leaves then leave in order from the four word heads, the head of a word being the leaf whose
rank equals the count already taken from it. A word position that the node did not write counts as used up, so
it is reached only after every leaf of the node, in extractions past the last fork step. The storage is written only by the word's gated clock (see
Clocks and gating), so that a stored word needs no load multiplexer.

Memory maps
~~~~~~~~~~~

- Stage banks. Path m owns bank 0 and bank 1. Stage s (4 to 9) has 2^(s-4) words in each, from word
  2^(s-4) - 1. Word w of bank 0 holds LLRs 8w to 8w + 7 of the stage, and word w of bank 1 the same LLRs of the
  second half. Word 63 is unused.
- Channel banks. Each buffer is two banks, the first half of the block in one and the second half in the other,
  word w holding LLRs 8w to 8w + 7 of its half.
- Partial-sum memory. Word a holds leaves 8a to 8a + 7 of every path, path m in bits 8m + 7 to 8m.
- Decoded-bit memory. Word a holds the u bits of leaves 8a to 8a + 7 of every slot, slot l in bits 8l + 7 to 8l,
  written by the node that decoded them with the slot numbering after its forks. Rate-0 nodes of 8 leaves or more
  are not written, and REP nodes of 8 leaves or more write only their last word.
- Schedule memory. Entries 0 to 191 hold the node schedules. Entries 192 to 255 hold the fork trace, two 24-bit
  origin maps an entry, so a code can have at most 128 forking nodes.

Lazy copy
~~~~~~~~~

The pointer of slot l at stage x names the path whose storage holds slot l's LLRs of stage x, and, once the left
subtree at stage x is finished, the path that holds its partial sums. The two uses are never live together. The
table changes only when a node is done. Every slot then takes its origin's row, the stages written by the finished
node's descent point at the origin, and the stage that the next g step writes points at the slot itself. The
first step of a descent reads through the pointers and later steps read the path's own stage. All paths step in
lockstep at the same addresses, so each bank is read at one address a cycle and the crossbar broadcasts the word to
every lane that points at it.

Partial sums
~~~~~~~~~~~~

A finished left subtree keeps its codeword at its own leaf positions. Nodes below 8 leaves are combined in the
current-word flops when they are done. The combine of larger subtrees is folded into the g step that needs it. For
the g step after a node, word w of the left subtree is its stored word XOR the finished word 2^(x-3) further right,
where x is the stage of the region that holds w. The step takes its words in an order in which each word follows
the one it pairs with, and a stack of five words keeps those partners. The step writes every finished word back and
hands it to the PEs as beta, so the combine costs no cycles. One case costs one cycle: a g step that produces a
32-leaf node straight after a node of 8 leaves or fewer reads one word ahead onto the stack.

Trace and output
~~~~~~~~~~~~~~~~

The origin map of each forking node is written to the trace area when the node is done. After the final choice the
maps are read from the last fork down, one a cycle, and the winner's slot at every forking node is resolved and
written back in groups of 16.

The output walk does not read the schedule's code area, because a ring commit may change an entry after the
decoder has read it. As the decoder reads the entries, it gathers their marks a row of 32 leaves at a time and
writes each row whole into two leaf maps of 1,024 bits in flops: the leaves that carry output bits (neither frozen
nor PC) and the first leaf of every forking node. The walk goes through the maps in leaf order, one stretch of a
decoded-bit word a cycle, where a stretch ends at the next forking node's first leaf. It takes the winner's byte of
that word, keeps the marked output leaves and packs them into 32-bit beats after the header. A word without a
marked leaf is passed over together with the rest of its row of 32 leaves, and the slots of each group of 16 forks
are read from the trace area ahead of the group's first fork. The walk reads only the maps' lowest row, and the
maps shift down a row when it moves on, so they need no read multiplexer.

Data path at P = 4
~~~~~~~~~~~~~~~~~~

At P = 4 a bank word of eight LLRs takes two passes through the PEs, a low half (LLRs 0 to 3 of the word) and a
high half (LLRs 4 to 7). The bank and channel words, the memory maps, the pointers and the list unit's port stay as
at P = 8, so only the schedule controller, the crossbar and the f/g array change. The package takes P from the
macro ``PDEC_PE_COUNT`` and builds P = 4 when it is not defined.

- The schedule controller emits every word of a step at stage 4 or more as two tokens in consecutive cycles, low
  half first. Both tokens read the same address, so the read data never has to be held. A step never reads the
  stage it writes, so no write lands between the two reads.
- At each bank pair's output the token's half bit selects four LLRs of the bank 0 word as operand a and the same
  four LLRs of the bank 1 word as operand b. The channel pair is split in the same way. Each crossbar lane is then
  64 bits wide instead of 128, and the lane select itself is unchanged.
- The f/g array has four PEs per path, with input registers for four operand pairs and four beta bits. The output
  register keeps its eight LLRs and is loaded by halves: the low token loads LLRs 0 to 3 and the high token LLRs 4
  to 7. It drives the bank write port and the list unit's LLR port once the high half is in.
- A word's low half is read in cycle 0, passes the crossbar into the PE input registers in cycle 1 and reaches the
  output register in cycle 2. The high half follows one cycle behind, so the whole word is in the output register
  in cycle 4, when it is written back. A step from bank read to write-back therefore takes five cycles.
- When the list unit takes a word over several cycles (rate-0 and REP sums), it holds the whole pipeline as at
  P = 8. The output register, the PE input registers and the token of the next low half then keep their values, so
  the word stays whole until the list unit takes it, and no half-word register is needed.
- The partial-sum combine runs once per word, on the low token. Its stack reads and writes and the write-back of
  the combined word happen then, and the combined word is held so that the high token takes beta bits 7:4 and the
  low token bits 3:0. A g step parked for node_done drives no bank or partial-sum read until it is released, so
  the combine always sees the finished node's bits.
- Stages of 8 LLRs and fewer still take one token a step. Every stage-4 step, f or g, that is followed by a
  chained stage-3 step loads the PE input registers for it at the end of the high token's PE cycle, operand a from
  the low half of the output register and operand b from the high token's PE results. This is the same
  register-to-register path as the chain at P = 8, and the chained step runs in the next cycle. Flop stage 3 is
  written from the whole output register with the high token's write-back, so a later g step on flop stage 3 finds
  all eight LLRs. The stage-2 and stage-1 chained steps and the g steps on the flop stages need at most four PEs
  and are unchanged.
- A node at the root passes the channel words through a g step with a zero operand a, taking operand b from one
  channel bank a word (the first half of the block, then the second). Each word takes a low and a high token like
  any other, so a 32-leaf root takes eight tokens and the list unit gets the words in index order.
- The node unit and the least-reliable searches read whole words from the output register, so they see one word
  every second cycle at most. Their input is qualified by the valid signal, which already allows gaps.

Cycle budget
------------

The figure is the number of core cycles from the descriptor's transfer to the last output beat's transfer, for a
block that enters an idle decoder with the input at full rate and the output always ready. It is fixed by the code
and does not depend on the LLRs. The rules below show where the cycles go, the model's cycle function gives the
exact count for every code, and the testbench holds every such block to it.

- The input unit writes each beat one cycle after its transfer, and the core sees a new block two cycles after the
  descriptor.
- The root step of the first node follows the input. Its word w is read once word w of the second half has been
  written. A step at stage u of 4 or more emits 2^(u-4) words, one a cycle at P = 8 and one every two cycles at
  P = 4, and a word reaches the list unit four cycles after its last token. Steps on the flop stages add one cycle
  each.
- Between the last token of one step and the first token of the next there are 4 cycles after a g step, the root
  step or an f step at stage 5, and 1 after an f step at stage 7 or more. After an f step at stage 6 there are 3 at
  P = 8 and 2 at P = 4, because at P = 4 the next step's second word also leaves two cycles after its first.
- The list unit takes a rate-1 or SPC word every cycle. It takes a rate-0 word every cycle, or every second cycle with
  eight valid paths, and a REP word every one, two or four cycles with up to two, four or eight valid paths, because
  the sums share the Hadamard array.
- From its last word a node is done after 1 or 2 cycles (rate-0), 4 or 7 (REP), 3 + 2T (rate-1) or 5 + 2T (SPC),
  with T fork steps of 2 cycles. A node with PC leaves adds one cycle per leaf for the PC check.
- The descent to the next node starts in the cycle in which the previous node is done.
- After the last node the final choice takes 4 cycles and the trace-back one cycle per trace entry and one per group
  of 16 forks. The output walk takes one cycle per stretch of a word between forking nodes' first leaves, one to
  pass over the unmarked words of a row, and one ahead of every 16th forking node.

For the (1,024, 512) code with CRC11 (87 nodes, 73 of them forking, 261 fork steps) the bench run ``workload``
measures 2,306 cycles at P = 8 and 3,002 at P = 4, equal to the model:

.. list-table::
   :header-rows: 1

   * - Item
     - P = 8
     - P = 4
   * - Input until the first node's last word
     - 185
     - 297
   * - Descents to the other nodes (f and g steps)
     - 1,063
     - 1,647
   * - Node decisions and fork steps in the list unit
     - 874
     - 874
   * - Final choice, trace-back and output
     - 184
     - 184
   * - Total
     - 2,306
     - 3,002
   * - Limit
     - 2,800
     - 3,600

The limit is 4,400 less 200 cycles for each PE of a path, so the margin is 494 cycles at P = 8 and 598 at P = 4.
It covers every other (1,024, K) code that the schedule compiler builds, with any CRC type. The longest of them
(K = 564) takes 2,445 cycles at P = 8 and 3,181 at P = 4, and the model's test checks every K at both values.
At P = 4 the root step is bound by the PEs rather than by the input, and together with the stage-9 and stage-8 f
steps after it this gives the 112 extra cycles before the first node. The small-block decoder takes
16 x 2^max(0, K - 6) + 12 cycles from its start, plus 7 for the input and the output registers, so a (32, 11) block
takes 531 cycles.

P is a package parameter. The flow builds P = 4, and the bench passes at both values: ``make bench-p8`` runs
every bench run with ``PDEC_PE_COUNT`` set to 8 against the model's P = 8 cycle counts.

Size
----

P was chosen from synthesis at both values, with the hierarchy kept for counting and the flow's synthesis script
of commit 26ec2f3 at the 1,176 ps clock. The RTL is the same apart from the package's PE count.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at P = 8
     - Cells at P = 4
     - First estimate
   * - f/g array with lane registers
     - 20,621
     - 12,410
     - 12,000
   * - Crossbar
     - 9,867
     - 8,036
     - 7,000 with the stage store
   * - Stage store and flop stages
     - 10,322
     - 10,362
     - in the crossbar's row
   * - Node unit with the least-reliable search
     - 25,537
     - 25,537
     - 15,000 with the Hadamard array and small-block decoder
   * - Path manager with the fork sort, CRC and PC checks and the list unit's control
     - 37,272
     - 37,134
     - 8,000
   * - Partial sums
     - 7,530
     - 7,619
     - 4,000 with the next row
   * - Decoded bits, trace and output phase
     - 5,590
     - 5,590
     - in the previous row
   * - Schedule controller
     - 4,853
     - 4,933
     - 5,000 with the next row
   * - Interfaces, ring, registers and top level
     - 5,362
     - 5,362
     - in the previous row
   * - Hadamard array and small-block decoder
     - 7,344
     - 7,575
     - in the node unit's row
   * - Total, hierarchy kept
     - 134,298
     - 124,558
     - 51,000
   * - Flat netlist
     - 133,803
     - 123,968
     -

At P = 4 the array has half the PEs and half the input registers, and a crossbar lane carries half a bank word, so
the block is 9,835 cells smaller. The (1,024, 512) block takes 3,002 cycles, which gives 3,802 against the goal of
4,400 for block cycles plus 200 per PE. P = 4 comes nearer the planned size and keeps the cycle goal, so P is 4.
P = 8 stays buildable, and ``make bench-p8`` runs its bench.

The list logic is most of the difference from the first estimate. Every one of the eight slots picks its metric,
codeword, registers and node-entry path from 16 candidates in the fork step's second cycle, and each of the eight
least-reliable searches keeps the magnitudes of a 32-leaf node. These do not depend on P. The planned size is
therefore about 124,000 synthesized cells, and about 135,000 once placement adds scan, the clock tree and repair,
against the 50,000 of the first estimate. The locked planned size of 100,000 cells allows up to 150,000
synthesized cells.

For release 1.2 the searches' stored words went onto gated clocks (run record list-rework), which takes the
load multiplexer off 2,560 flops. The node unit synthesizes to 20,646 cells, the path manager is unchanged at
36,713, and the block to 119,574 cells with the hierarchy kept and 118,983 flat. The first release run of 1.2
placed 122,137 cells (sign-off's count, with scan, the clock tree and repair). The target of 35,000 cells for the
node unit and the path manager together is not met.

Floorplan
---------

The outline is a 3:2 rectangle, wider east to west. The floorplan stage sizes the core for 47% utilization by
the synthesized cells and the macros, and rounds it to whole rows and sites; the die adds 3.24 um at the west and
east edges and 2.16 um at the north and south for the pins. Where 47% would make the die larger than the die area
goal of 47,100 um2, the stage raises the utilization in steps of 0.05% until the die fits, and stops with an error
past 48%, the top of the floorplan check's band. For the netlist of release 1.4, 15,375 um2 of cells and 5,946 um2
of macros, the rule stops at 47.55%: the core is 259.20 by 172.80 um at 47.60% and the die 265.68 by 177.12 um
(47,057 um2). Data flows from west to east.

::

                    north: ring, clocks, resets, scan
   +---------------------------------------------------------------+
   | ch |  paths 0  1    [schedule RAM]    paths 2  3              |
   | ch |                                                   | bits |
   |    |  input    crossbar and f/g array    list unit     | out  |
   | ch |  unit     schedule controller       path manager  | sums |
   | ch |  paths 4  5                        paths 6  7              |
   +---------------------------------------------------------------+
     west: llr_                                          east: dec_

- The stage banks stand in a north row and a south row, each of five slots of equal width: two paths, the
  schedule RAM's slot (empty in the south row) and two paths. The pins of a 64x64 are on its west edge on M4, so
  the west bank of each path is mirrored to face its partner across a 12 um pin channel. Soft blockages keep
  standard cells out of the channels so that the bank buses can leave them.
- The channel banks form a column on the west edge, two above and two below the gap through which the LLR input
  pins reach the input unit. They are mirrored so that their pins face east.
- The partial-sum and decoded-bit memories stand on the east edge, pins west, with the output pins in the 12 um
  gap between them.
- The schedule RAM sits at the north centre, next to the ring pins and the controller.
- Macros are placed by rule from their master and instance names, keep N or mirrored orientation only, lie on the
  manufacturing grid, and have a halo of 2 um.

The pins are placed by edge: ``llr_*`` on the west edge between the channel banks, ``dec_*`` on the east edge
between the memories, and the ring, clock, reset and scan pins on the north edge within 40 um of the centre.

Power grid
~~~~~~~~~~

M1 and M2 carry the rails. M5 straps (0.12 um at 5.4 um) and M6 straps (0.288 um at 5.4 um) cover the core and
cross the macros' M4 supply stripes. M7 carries the block's supply pins with straps of 0.544 um. Over the centre
band the M7 straps repeat at the pitch of the bank slots, 32.72 um, and sit in the gaps between paths, so they
never cover a pin channel and leave the M7 tracks above the crossbar to the bank buses. Each edge column of macros
gets a strap pair of its own. The M6 to M7 vias are spaced at 0.34 um, since the grid generator's default spacing
breaks the cut spacing rule. Nothing is drawn above M7. The setup stage writes the seven-layer copy of the kit's
technology LEF, routing tracks and extraction rules under build/, with M8, M9, their vias and the pad layer
removed and nothing else changed.

Clocks and gating
-----------------

The root clock gate on core_clk is an ICG whose enable is the OR of the synchronized core reset, a block in flight,
output pending, a ring transaction pending on the core side and an input block being received. The reset term is
needed because every flop resets synchronously, so a gated flop needs clock edges during reset. The input unit,
the reset synchronizers, the handshake receivers and the gate enable logic run on the ungated clock. Every SRAM
read and write clock has a gate of its own, enabled for the cycle of an access or during reset, and every one of
them hangs on the ungated clock. The gates of the core's memories also take the root gate's enable as a term, so
they pass the same edges as they would behind the root gate.

Behind the root gate, the storage of the eight least-reliable searches has four gates of its own, one for each
word position of a node. A gate opens for the cycle in which the list unit takes that word, and its 640 flops (the
word's magnitudes and ranks in all eight searches) load the word without a multiplexer. The output walk's two
leaf maps have a gate for every row of 32 leaves, 32 in all, open during reset, when a block starts, in the cycle
in which a row is written and when the walk shifts the maps. Like the memories' gates, they hang on the ungated
clock and take the root gate's enable as a term, because behind the root gate they would be the deepest branches
and the tree would delay the ungated registers to match them. The scan enable forces every gate open in the shift
mode.

The macros need 50 ps of hold at every corner, so they are clocked ahead of the registers rather than with them.
The SRAM gates leave the clock nets while the register tree is built, and each gets a buffer to drive its macro
pin. Each group of macros (west, north, south, east) then gets a branch of its own from its domain's root net, with
delay added until the group is clocked ahead of the register mean. The register tree is BUFx12 on M5 wiring, and
ring_clk has a tree of its own. In run clock-tree-global-route the macros on the ungated clock came out 45 to 73 ps
ahead at SS, and those then behind the root gate only 9 to 48 ps ahead, which the design review records as DR10.

Scan
----

Scan replaces every DFFHQN by SDFH after synthesis, since the kit's scan flop has no asynchronous reset and every
flop resets synchronously. The chains are eight on core_clk and one on ring_clk, each within one clock domain
and each ending on a plain flop, never on a synchronizer's first stage. The scan ports are declared in the RTL with
the outputs tied low, and the flow rewires them.

The stitch stage runs after placement. It traces each flop's clock back to its port, splits the core flops into
eight vertical strips of equal count and walks each strip down one half and up the other, so the core chains have
1,390 or 1,391 flops and the ring chain 381. The kit's scan flop has only an inverted output, so a chain inverts
when its length is odd. A synchronizer's first stage is always followed in its chain by its own second stage, so no
chain ends on one. Our own flush simulation (``make scan_flush``) shifts a pattern through every chain of the
stitched netlist and checks each chain's length and inversion.

Power
-----

Idle power (core clock running, no block in flight) must be at most 15% of the standard-cell power during
sustained decoding. Idle means that the root gate is closed, so only the input unit, the synchronizers and the
gate logic switch. The testbench's workload run prints the start and end of its sustained and idle windows, and
power is measured over each. For IR analysis the macros count as 1.5 mW (64x64), 2.0 mW (128x64) and 2.5 mW
(256x64), which are estimates, and the limit is 2.5% of the supply on each rail.

Coverage holes
--------------

The bench runs reach every line and branch of the RTL except three points that no legal input can reach. The
table answers each point that the coverage check has left open, by the run that now reaches it or by the reason
why none can.

.. list-table::
   :header-rows: 1

   * - Point
     - Answer
   * - ``pdec_dispatch``, error header held back
     - Run ``malformed``. Blocks of N = 1,024 with start address 200 enter an idle decoder, so the schedule error
       is found while the block still arrives. One block is then completed and gives its error header, one ends
       early with ``llr_last`` and one lacks it. The two malformed ones give no output and count as dropped
       blocks and as schedule errors.
   * - ``pdec_dispatch``, SETTLE waiting for a busy decoder
     - Unreachable. SETTLE follows the pulse of ``blk_done`` or of the small decoder's ``done``, and each decoder
       drops ``busy`` in the edge that gives its pulse, so SETTLE lasts one cycle.
   * - ``pdec_handshake``, request withdrawn in ACTION
     - Run ``reset_ring``. The trace-back of a code with 128 forking nodes holds the schedule port for 72 cycles.
       In three tries a commit reaches the core inside it and a ring reset withdraws the request. The block still
       decodes, the ring registers read their reset values, STATUS bit 4 clears and the next commit is taken.
   * - ``pdec_path_check``, default PC rotation
     - Unreachable. The path manager sets the rotation to 1, 2, 4 or 3 from the low two bits of the node stage,
       since a node size modulo 5 is never 0.
   * - ``pdec_path_crossbar`` and ``pdec_stage_store``, flop stage 1
     - Runs ``malformed`` and ``reset_ring``. The code has 128 one-leaf rate-1 nodes and a 128-leaf rate-0 node,
       and the LLRs carry the signs of a random codeword, which must come out unchanged.
   * - ``pdec_path_manager``, metric saturation
     - Unreachable. A metric adds at most one LLR magnitude per leaf, so it stays at or below 127 x 1,024 =
       130,048, and a metric plus the 10-bit addend stays below 2^18.
   * - ``pdec_ring_regs``, dropped ring writes at 255
     - Run ``ring``. Refused commits to address 200 go on until 260 have been refused, and ERRORS bits 23:16 then
       read 255 with SCHED_ADDR still at 200.
   * - ``pdec_sched_ctrl``, 129th forking node
     - Run ``malformed``. The code of 128 forking nodes above decodes, and with its last node changed to a
       128-leaf REP node the next block is a schedule error.
   * - ``pdec_sched_ctrl``, descent ending before the next entry
     - The branch is gone (DR15). A descent's last word now waits on the list port until the next entry has been
       checked. No run makes it wait, because the entry is checked in time, and an assertion stops the bench if
       a descent ends with no node armed.
   * - ``pdec_sched_ctrl``, K differs from the code
     - Run ``malformed``. A 32-leaf SPC code carries 31 information bits. It decodes with K = 31, and blocks with
       K = 30 and K = 32 are schedule errors.
   * - ``pdec_smallblock``, output back-pressure
     - Run ``small``. Small blocks meet a held output, a release of one beat that leaves a data beat waiting, and
       random stalls. STATUS shows the pending output while it is held.
