// Sizes, field layouts and encodings shared by every PDEC unit.
`ifndef PDEC_PE_COUNT
`define PDEC_PE_COUNT 4
`endif

package pdec_pkg;

  // SIZING
  localparam int PE_COUNT = `PDEC_PE_COUNT; // PEs per path, 4 or 8
  localparam int PATHS = 8;             // list size
  localparam int LLR_W = 8;             // LLR width, two's complement, symmetric
  localparam int WORD_LLRS = 8;         // LLRs in one bank or channel word
  localparam int METRIC_W = 18;         // path metric, unsigned, saturating
  localparam int MAX_LOG_N = 10;
  localparam int MAX_NODE_LOG = 5;      // rate-1 and SPC nodes hold at most 32 leaves
  localparam int SCHED_DEPTH = 256;
  localparam int SCHED_CODE_LIMIT = 192; // entries 192 to 255 hold the fork trace
  localparam int TRACE_BASE = 192;

  // CODE AND NODE TYPES
  localparam logic [1:0] CODE_POLAR = 2'd0;
  localparam logic [1:0] CODE_SMALL = 2'd1;

  localparam logic [1:0] CRC_NONE = 2'd0;
  localparam logic [1:0] CRC_6 = 2'd1;
  localparam logic [1:0] CRC_11 = 2'd2;

  localparam logic [1:0] NODE_RATE0 = 2'd0;
  localparam logic [1:0] NODE_RATE1 = 2'd1;
  localparam logic [1:0] NODE_REP = 2'd2;
  localparam logic [1:0] NODE_SPC = 2'd3;

  // CRC generator polynomials without the leading term
  localparam logic [5:0] CRC6_POLY = 6'h21;    // D^6 + D^5 + 1
  localparam logic [10:0] CRC11_POLY = 11'h621; // D^11 + D^10 + D^9 + D^5 + 1

  // BLOCK DESCRIPTOR, first beat of every input block
  typedef struct packed {
    logic [15:0] reserved_high;   // 63:48
    logic [15:0] tag;             // 47:32
    logic [4:0] reserved_low;     // 31:27
    logic [7:0] sched_start;      // 26:19
    logic [1:0] crc_type;         // 18:17
    logic [10:0] info_bits;       // 16:6, K including CRC bits
    logic [3:0] log_n;            // 5:2
    logic [1:0] code_type;        // 1:0
  } descriptor_t;

  // NODE SCHEDULE ENTRY
  typedef struct packed {
    logic [31:0] pc_mask;         // 63:32, bit i marks leaf i of the node as a PC bit
    logic [14:0] reserved;        // 31:17
    logic last;                   // 16
    logic [9:0] position;         // 15:6, first leaf index
    logic [3:0] stage;            // 5:2, log2 of the node size
    logic [1:0] node_type;        // 1:0
  } sched_entry_t;

  // OUTPUT HEADER, first beat of every output block
  typedef struct packed {
    logic reserved;               // 31
    logic sched_error;            // 30, header alone
    logic [1:0] code_type;        // 29:28
    logic crc_pass;               // 27
    logic [10:0] info_bits;       // 26:16
    logic [15:0] tag;             // 15:0
  } out_header_t;

  // RING REGISTER ADDRESSES
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_ERRORS = 8'h08;
  localparam logic [7:0] REG_BLOCKS_IN = 8'h0C;
  localparam logic [7:0] REG_BLOCKS_OUT = 8'h10;
  localparam logic [7:0] REG_CRC_FAILS = 8'h14;
  localparam logic [7:0] REG_SCHED_ADDR = 8'h18;
  localparam logic [7:0] REG_SCHED_LOW = 8'h1C;
  localparam logic [7:0] REG_SCHED_HIGH = 8'h20;
  localparam logic [7:0] REG_ID = 8'h24;

  localparam logic [31:0] PDEC_ID = 32'h5044_4543;

  // F/G PIPELINE CONTROL, one copy per lane and operand
  typedef struct packed {
    logic load;                   // PE input registers
    logic [1:0] source;
    logic pass_first;
    logic first;
    logic [3:0] stage;
    logic half;                   // high half of the word at P = 4
  } lane_data_t;

  typedef struct packed {
    logic load;                   // output register
    logic op_g;
    logic chain;
    logic [1:0] chain_stage;
    logic half;
  } lane_pe_t;

  typedef struct packed {
    logic read;                   // partial-sum combine, one copy per path
    logic [3:0] column;
    logic root;
    logic [1:0] root_word;
    logic from_stack;
    logic [2:0] stack_read;
    logic flop_g;
    logic [2:0] flop_offset;
    logic half;
  } path_psum_t;

  // CLOCK-DOMAIN HANDSHAKE KINDS
  localparam logic [1:0] XFER_SNAPSHOT = 2'd0;
  localparam logic [1:0] XFER_CONTROL = 2'd1;
  localparam logic [1:0] XFER_SCHEDULE = 2'd2;

endpackage
