PDEC interface
==============

PDEC takes blocks of channel LLRs on a 64-bit stream, decodes them as NR polar codes with CRC-aided list decoding
or as the NR (32, K) small-block code, and sends the decoded bits on a 32-bit stream. Control and status go over
an 8-bit register ring on its own clock. This note fixes everything that can be seen at the ports and registers,
fully enough to verify the block from it.

Ports
-----

Every data port is registered at the block edge. Clocks, resets and the scan controls are not.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 850 MHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low
   * - ``llr_valid``, ``llr_ready``
     - in, out
     - 1
     - core_clk
     - Input stream handshake
   * - ``llr_data``
     - in
     - 64
     - core_clk
     - Descriptor or eight LLRs
   * - ``llr_last``
     - in
     - 1
     - core_clk
     - Marks the last beat of an input block
   * - ``dec_valid``, ``dec_ready``
     - out, in
     - 1
     - core_clk
     - Output stream handshake
   * - ``dec_data``
     - out
     - 32
     - core_clk
     - Header or 32 decoded bits
   * - ``dec_last``
     - out
     - 1
     - core_clk
     - Marks the last beat of an output block
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - Ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring_clk
     - Ring bytes from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring_clk
     - Ring bytes to the next node
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - Scan shift enable and test mode, held at 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     -
     - Eight core chains and one ring chain

A transfer takes place on a rising clock edge with valid and ready both high. Both streams follow the usual rules:
valid never waits for ready, and data is held while valid is high and ready is low.

Input blocks
------------

An input block is a descriptor beat followed by N/8 LLR beats, with ``llr_last`` on the final beat. A small block
has N = 32 and so four LLR beats. LLR j of a beat is in bits 8j+7 to 8j, and the lowest LLR index of the beat is in
bits 7 to 0. LLRs are 8-bit two's complement, and a positive LLR favours bit 0. An input of -128 is taken as -127,
so every LLR inside the decoder is symmetric.

.. list-table:: Descriptor
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 1:0
     - code type
     - 0 polar, 1 small block
   * - 5:2
     - log2 N
     - 5 to 10 for polar, 5 for a small block
   * - 16:6
     - K, information bits including the CRC
     - 1 to N for polar, 3 to 11 for a small block
   * - 18:17
     - CRC type
     - 0 none, 1 CRC6, 2 CRC11; 0 for a small block
   * - 26:19
     - start address of the code's node schedule
     - any; 192 and above give a polar block a schedule error, and a small block ignores the field
   * - 47:32
     - tag, returned in the output header
     -
   * - 31:27, 63:48
     - reserved, ignored
     -

A descriptor outside these values is malformed. Rate recovery, de-interleaving and segmentation are done upstream.
The frozen set, the PC bit positions and the node decomposition are in the node schedule, so the decoder itself
does not depend on E.

Output blocks
-------------

An output block is a header beat followed by ceil(K/32) data beats, with ``dec_last`` on the final beat. The data
beats hold the K information bits in index order, CRC bits included and PC bits left out. The first bit is in
``dec_data[0]`` of the first data beat, and the unused high bits of the last beat are 0. For a small block, bit n
is the message bit a(n).

.. list-table:: Output header
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - tag of the input block
   * - 26:16
     - K
   * - 27
     - CRC pass
   * - 29:28
     - code type
   * - 30
     - schedule error
   * - 31
     - 0

CRC pass is 1 when the chosen path passed its CRC and PC checks. With CRC type none it is 1 unless every path
failed its PC check, and it is 1 for small blocks, which carry no check.

Blocks leave in the order in which they arrived. Two channel buffers are used in turn, so the next block can be
received while the current one is decoded. A buffer is freed when the decoder has handed the block's last output
beat to the output registers. ``llr_ready`` falls when both buffers are taken. The decoder starts a
block after the previous block's last output beat has been transferred, so ``dec_ready`` held low stalls the
decoder and, once both buffers are full, the input.

Malformed input
---------------

A block is dropped without output when its descriptor is malformed, when ``llr_last`` comes before the N/8-th LLR
beat, or when the N/8-th LLR beat lacks ``llr_last``. In the last case the beats that follow are discarded up to and
including the next beat with ``llr_last``. Every dropped block increments the dropped-block count in ERRORS, and the
beat after the dropped block's last beat is taken as a descriptor.

A node schedule that breaks one of these rules is a schedule error:

- the position of an entry differs from the number of leaves decoded so far;
- a rate-1 or SPC node has more than 32 leaves, an SPC node fewer than 4, or a REP node fewer than 2;
- a node is larger than the code;
- the schedule starts or runs past address 191, or its last entry does not end at leaf N;
- a node is not a whole subtree (its position is not a multiple of its size);
- the code has more than 128 forking nodes (all but rate-0 nodes), which is the size of the fork trace;
- the number of information leaves that are not PC leaves differs from K.

The block then ends with a header alone: its schedule error bit is 1, CRC pass is 0, no data beats follow, and
``dec_last`` is on the header. The schedule error count in ERRORS is incremented and the next block is started.
A schedule whose entries keep these rules is decoded as written, whatever their other fields hold, so every block
that reaches the decoder gives exactly one output block and no schedule content can stall it.

Node schedule
-------------

A code is a run of 64-bit entries from the descriptor's start address, one for each constituent node in decoding
order, the last one flagged. Several codes can be resident at once. Entries are written over the ring at addresses
0 to 191. Addresses 192 to 255 hold the decoder's fork trace while a block is decoded.

.. list-table:: Schedule entry
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - node type: 0 rate-0, 1 rate-1, 2 REP, 3 SPC
   * - 5:2
     - log2 of the node size
   * - 15:6
     - index of the node's first leaf
   * - 16
     - last node of the code
   * - 31:17
     - 0
   * - 63:32
     - PC mask, bit i set when leaf i of the node is a PC bit (nodes of at most 32 leaves)

Register ring
-------------

The ring is a daisy chain of nodes on ``ring_clk``. Each node passes every byte on exactly one cycle later, so
``ring_out_valid`` is ``ring_in_valid`` delayed by one cycle. A packet is six bytes:

.. list-table:: Ring packet
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - header: bits 3:0 hop count, bit 4 write (1) or read (0), bit 5 response, bits 7:6 zero
   * - 1
     - register address
   * - 2 to 5
     - data, least significant byte first

Packets start at the first valid byte after ring reset and every six valid bytes after that. Gaps with
``ring_in_valid`` low may fall anywhere. A node forwards a request whose hop count is not zero with the count
decremented. It executes a request whose hop count is zero and sends it on with the response bit set. A write
passes its data unchanged, and a read has its data bytes replaced by the register value. Responses pass unchanged.
So the four decoders on the SoC need no strap pins.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x00
     - CTRL
     - read, write
     - bit 0 enable, reset value 1. While it is 0 no new block is accepted. The LLR beats of a block whose
       descriptor has been taken are still received.
   * - 0x04
     - STATUS
     - read
     - bit 0 decoding, bit 1 output pending (``dec_valid``), bits 2 and 3 input buffer 0 and 1 in use, bit 4 a
       CTRL write or schedule commit not yet taken by the core
   * - 0x08
     - ERRORS
     - read
     - bits 7:0 dropped input blocks, 15:8 schedule errors, 23:16 dropped ring writes; each count saturates at 255.
       A schedule error is counted when the decoder finds it. The decoder starts a polar block while it arrives,
       so a dropped block also counts in bits 15:8 if its schedule error was found before the drop, which depends
       on the timing of its input.
   * - 0x0C
     - BLOCKS_IN
     - read
     - well-formed input blocks accepted, counted at the block's last LLR beat
   * - 0x10
     - BLOCKS_OUT
     - read
     - output blocks completed, counted when the last beat is transferred at the port
   * - 0x14
     - CRC_FAILS
     - read
     - output blocks with CRC pass 0, counted when the last beat enters the output registers. With ``dec_ready``
       low a read can therefore show a block in CRC_FAILS before it is in BLOCKS_OUT.
   * - 0x18
     - SCHED_ADDR
     - read, write
     - bits 7:0, address of the next schedule entry
   * - 0x1C
     - SCHED_LOW
     - read, write
     - bits 31:0 of the next schedule entry
   * - 0x20
     - SCHED_HIGH
     - read, write
     - bits 63:32. A write commits the entry to the address in SCHED_ADDR. Unless the commit is refused,
       SCHED_ADDR is incremented in the cycle after byte 5, and the commit keeps its address even if SCHED_ADDR
       is written before the core takes it.
   * - 0x24
     - ID
     - read
     - 0x50444543

Other addresses, and the unused bits of CTRL and SCHED_ADDR, read as 0 and ignore writes. Writes to the read-only
registers (STATUS, ERRORS, BLOCKS_IN, BLOCKS_OUT, CRC_FAILS and ID) are ignored as well, and none of these ignored
writes counts as a dropped ring write. A read returns the register value sampled as byte 2 passes, and a write
takes effect in the cycle after byte 5. CTRL, SCHED_ADDR, SCHED_LOW, SCHED_HIGH and ERRORS bits 23:16 are held on
the ring side and read back exactly. The other values belong to the core. The ring side keeps a snapshot of them,
refreshed continuously over the clock-domain handshake, and a read returns a snapshot taken no more than 64
``ring_clk`` cycles earlier.

Where requests meet
-------------------

- A schedule commit from the ring and the decoder meet at the schedule memory. The decoder wins, and the commit
  waits for a cycle in which the decoder neither reads nor writes it. The decoder reads each entry once, when it
  reaches that node, so a commit to an entry of the block in flight takes effect for that block only if it lands
  before the entry is read. The order is free otherwise.
- A commit to an address from 192 to 255 is refused and counted as a dropped ring write.
- A commit while the previous commit is still crossing to the core is refused and counted. One crossing takes
  about six ``ring_clk`` cycles, so commits in back-to-back packets are not refused while the decoder leaves the
  schedule memory free.
- A refused commit changes nothing but the count, and SCHED_HIGH reads back the written value. SCHED_ADDR keeps
  its value, so the host sees the refusal by reading SCHED_ADDR (or ERRORS bits 23:16) and writes SCHED_HIGH again.
  A host that waits for STATUS bit 4 to clear before each commit is never refused.
- A ring access during a core reset completes once the core leaves reset, because the handshake is repeated from the
  start. Schedule commits are idempotent, so a repeated one is harmless. Only one commit can wait, so the next is
  refused until the core is out of reset. Snapshots read during a core reset hold the values from before it.
- An input block and the previous block's output never share a buffer. With both channel buffers full,
  ``llr_ready`` stays low until the decoder finishes a block.
- Output back-pressure holds the decoder in its output phase. The next block starts when the last beat has been
  transferred.

Resets
------

Each domain has its own reset, synchronized inside the block, and a reset of one domain alone leaves the other
working.

.. list-table::
   :header-rows: 1

   * - Event
     - Core domain
     - Ring domain
   * - ``core_rst_n`` low
     - Every core register is reset. The block in flight and any buffered input are lost. ``llr_ready`` and
       ``dec_valid`` are 0 after the first edge at which the synchronized reset is seen (a transfer at that edge
       belongs to the aborted block) until the reset ends. Counters and ERRORS bits 15:0 are cleared.
     - Runs on. Reads return the last snapshot. One commit waits and later ones are refused.
   * - ``core_rst_n`` released
     - ``llr_ready`` is 0 in the first cycle after the synchronized reset ends, so a descriptor offered then is
       held, and it rises in the second cycle when CTRL.enable is 1. The held descriptor is then transferred and
       decoded. The node schedule memory is not cleared.
     - A waiting commit completes.
   * - ``ring_rst_n`` low
     - Decoding and both streams run on. CTRL.enable returns to 1.
     - ``ring_out_valid`` is 0 and input bytes are ignored. Ring registers return to their reset values, and a
       commit still crossing to the core is lost.
   * - ``ring_rst_n`` released
     - No effect.
     - The first valid byte after the synchronized reset ends is byte 0 of a packet.

The synchronizers add two cycles of their own clock to the start and to the end of each reset.

A core reset aborts the open block on both streams, and the block does not resume. The SoC must flush the LLR
source and the output receiver while the core is in reset, so that the first LLR beat after the reset is a
descriptor and the first output beat is a header. A block cut by the reset is lost, whether in its input or in its
output, and is sent again. The decoder never completes a partial block with ``llr_last`` or ``dec_last``.

Cycle count
-----------

For a block that enters an idle decoder, with ``llr_valid`` high in every cycle and ``dec_ready`` high, the number
of ``core_clk`` cycles from the descriptor's transfer to the transfer of the last output beat is fixed by the code,
does not depend on the LLRs and is given by the model's cycle function. The block is built with four PEs per path,
and the (1,024, 512) code of the workload run takes 3,002 cycles, against a limit of about 3,600. A build with
eight PEs per path takes 2,306 cycles against 2,800. Every other (1,024, K) code that the schedule compiler builds,
with any CRC type, is within the same limits.
