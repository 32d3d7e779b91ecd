// Schedule controller of the polar core and control of the f/g pipeline.
module pdec_sched_ctrl
  import pdec_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // block
  input  logic blk_valid,
  input  descriptor_t blk_desc,
  input  logic [7:0] blk_fill_words,
  output logic blk_start,
  output logic blk_done,
  output logic busy,
  output logic sched_error_event,

  // schedule entries
  output logic sched_read,
  output logic [7:0] sched_address,
  input  logic [63:0] sched_read_data,

  // list unit
  output logic list_block_start,
  output logic [1:0] list_crc_type,
  output logic node_start,
  output sched_entry_t node_entry,
  output logic llr_valid,
  output logic [1:0] llr_index,
  output logic llr_last,
  input  logic llr_ready,
  input  logic node_done,
  output logic block_end,
  input  logic winner_valid,
  input  logic winner_crc_pass,

  // trace and output phases
  output logic trace_start,
  input  logic trace_done,
  output logic out_start,
  output logic out_crc_pass,
  output logic out_sched_error,
  input  logic out_done,
  output logic [10:0] block_info_bits,
  output logic [15:0] block_tag,
  output logic map_write,                              // a row of the output walk's leaf maps
  output logic [4:0] map_row,
  output logic [31:0] map_info,
  output logic [31:0] map_fork,

  // pipeline control
  output logic hold,
  output logic issue_valid,
  output logic [1:0] issue_source,
  output logic [5:0] issue_address,
  output logic issue_first,
  output logic issue_release,                          // a parked first read goes out with node_done
  output logic [3:0] issue_stage,
  output logic issue_psum_read,
  output logic [6:0] issue_psum_address,
  output logic chan_read_enable,
  output logic [5:0] chan_read_address,

  output lane_data_t [PATHS-1:0][1:0] data_lane,
  output path_psum_t [PATHS-1:0] data_path,
  output logic data_combine,
  output logic data_stack_write,
  output logic [2:0] data_stack_index,

  output lane_pe_t [PATHS-1:0][1:0] pe_lane,
  output logic pe_psum_write,
  output logic [6:0] pe_psum_address,

  output logic out_bank_write,
  output logic out_bank,
  output logic [5:0] out_address,
  output logic out_flop_write,
  output logic [1:0] out_flop_stage,

  // node end
  output logic [9:0] done_position,
  output logic [3:0] done_stage,
  output logic [1:0] done_type,
  output logic done_forking,
  output logic [3:0] done_low,
  output logic [3:0] done_high,
  output logic [3:0] next_column
);

  localparam logic [1:0] KIND_F = 2'd0;
  localparam logic [1:0] KIND_G = 2'd1;
  localparam logic [1:0] KIND_PASS = 2'd2;                // node at the root, channel words straight to the list
  localparam logic [1:0] SOURCE_BANK = 2'd0;
  localparam logic [1:0] SOURCE_CHANNEL = 2'd1;
  localparam logic [1:0] SOURCE_FLOP = 2'd2;
  localparam logic [1:0] SOURCE_PASS = 2'd3;
  localparam bit HALVES = PE_COUNT < WORD_LLRS;         // a word takes a low and a high token

  typedef struct packed {
    logic valid;
    logic llr;                                         // carries LLRs, clear for a partial-sum read ahead
    logic op_g;
    logic pass_first;
    logic [1:0] source;
    logic [5:0] address;
    logic first;
    logic [3:0] stage;
    logic combine;
    logic ps_read;
    logic [3:0] ps_column;
    logic ps_root;
    logic [1:0] ps_root_word;
    logic ps_stack;
    logic [2:0] ps_stack_read;
    logic ps_stack_write;
    logic [2:0] ps_stack_index;
    logic ps_write;
    logic [6:0] ps_address;
    logic flop_g;
    logic [2:0] flop_offset;
    logic bank_write;
    logic bank;
    logic [5:0] write_address;
    logic flop_write;
    logic [1:0] flop_stage;
    logic to_list;
    logic [1:0] index;
    logic last;
    logic chain;
    logic [1:0] chain_stage;
    logic half;
  } token_t;

  typedef enum logic [2:0] {
    BLOCK_IDLE = 3'd0,
    BLOCK_DECODE = 3'd1,
    BLOCK_WINNER = 3'd2,
    BLOCK_TRACE = 3'd3,
    BLOCK_OUTPUT = 3'd4,
    BLOCK_ERROR = 3'd5                                 // header alone, schedule error
  } block_state_t;

  typedef enum logic [1:0] {
    DESCENT_EMPTY = 2'd0,
    DESCENT_ARMED = 2'd1,
    DESCENT_RUNNING = 2'd2,
    DESCENT_FINISHED = 2'd3
  } descent_state_t;

  typedef enum logic [1:0] {
    EMIT_ISSUE = 2'd0,
    EMIT_AHEAD = 2'd1,                                 // partial-sum read ahead, then the g step
    EMIT_FLOP_G = 2'd2,
    EMIT_NONE = 2'd3
  } emit_t;

  // BLOCK
  block_state_t block_state;
  logic [3:0] log_n;
  logic [10:0] code_length;
  logic [1:0] crc_type;
  logic first_node;

  assign blk_start = block_state == BLOCK_IDLE && blk_valid;
  assign busy = block_state != BLOCK_IDLE;
  assign list_crc_type = crc_type;
  assign code_length = 11'd1 << log_n;

  // NODES
  // cur is the node whose descent is armed or running, done the node the list unit works on.
  descent_state_t descent;
  logic arm;
  logic start_event;
  logic descent_end;
  sched_entry_t cur;
  logic cur_error;
  logic [3:0] cur_zeros;
  sched_entry_t done;
  logic [3:0] done_zeros;

  // ENTRY FETCH AND CHECK
  // Entries are fetched one ahead of the node being armed. The checks run a cycle after the read data arrives.
  // The last word of a descent is not handed to the list unit before the next entry is checked, so the next node
  // is always armed when node_done comes, whatever the fetch and decision latencies.
  logic fetch_pending;
  logic raw_valid;
  sched_entry_t raw_entry;
  logic [8:0] raw_address;
  logic [8:0] fetch_address;
  logic fetched_last;
  logic fetch_blocked;
  logic fetch;
  logic [10:0] check_end;
  logic [7:0] check_forks;
  logic [10:0] info_count;

  logic next_valid;
  logic next_missing;
  sched_entry_t next_entry;
  logic next_error;
  logic [3:0] next_zeros;
  logic [10:0] next_leaves;
  logic [5:0] next_pc_count;

  assign fetch = block_state == BLOCK_DECODE && !fetched_last && !next_valid && !raw_valid && !fetch_pending
                 && !fetch_blocked;
  assign sched_read = fetch;
  assign sched_address = fetch_address[7:0];

  logic [15:0] raw_size;
  logic [10:0] raw_end;
  logic raw_forking;
  logic [31:0] raw_span;
  logic [5:0] raw_pc_count;
  logic [31:0] raw_info_offsets;
  logic [10:0] raw_leaves;
  logic raw_error;
  logic [3:0] raw_zeros;

  assign raw_size = 16'd1 << raw_entry.stage;
  assign raw_end = 11'(raw_entry.position) + raw_size[10:0];
  assign raw_forking = raw_entry.node_type != NODE_RATE0;
  assign raw_span = raw_entry.stage >= 4'd5 ? 32'hFFFF_FFFF : (32'd1 << raw_size[4:0]) - 32'd1;

  // Information leaves of the node and the PC leaves among them. The count is taken off at arming, a cycle later,
  // to keep the population count and the two adds in separate cycles.
  logic [31:0] raw_pc_bits;

  always_comb begin
    case (raw_entry.node_type)
      NODE_RATE1: begin
        raw_info_offsets = raw_span;
        raw_leaves = raw_size[10:0];
      end
      NODE_SPC: begin
        raw_info_offsets = raw_span & ~32'd1;
        raw_leaves = raw_size[10:0] - 11'd1;
      end
      NODE_REP: begin
        raw_info_offsets = raw_entry.stage > 4'd5 ? 32'd0 : raw_span ^ (raw_span >> 1);
        raw_leaves = 11'd1;
      end
      default: begin
        raw_info_offsets = 32'd0;
        raw_leaves = 11'd0;
      end
    endcase
  end

  assign raw_pc_bits = raw_entry.pc_mask & raw_info_offsets;

  always_comb begin
    raw_pc_count = '0;
    for (int i = 0; i < 32; i++) begin
      raw_pc_count = raw_pc_count + 6'(raw_pc_bits[i]);
    end
  end

  always_comb begin
    raw_zeros = 4'd10;
    for (int b = 9; b >= 0; b--) begin
      if (raw_entry.position[b]) begin
        raw_zeros = 4'(b);
      end
    end
  end

  always_comb begin
    raw_error = 1'b0;
    if (raw_address >= 9'(SCHED_CODE_LIMIT)) begin
      raw_error = 1'b1;
    end
    if ({1'b0, raw_entry.position} != check_end) begin
      raw_error = 1'b1;
    end
    if (raw_entry.stage > log_n) begin
      raw_error = 1'b1;
    end
    if ((raw_entry.node_type == NODE_RATE1 || raw_entry.node_type == NODE_SPC)
        && raw_entry.stage > 4'(MAX_NODE_LOG)) begin
      raw_error = 1'b1;
    end
    if (raw_entry.node_type == NODE_SPC && raw_entry.stage < 4'd2) begin
      raw_error = 1'b1;
    end
    if (raw_entry.node_type == NODE_REP && raw_entry.stage == 4'd0) begin
      raw_error = 1'b1;
    end
    // A node must be a whole subtree, and the code must end exactly at leaf N.
    if ((11'(raw_entry.position) & (raw_size[10:0] - 11'd1)) != 11'd0) begin
      raw_error = 1'b1;
    end
    if (raw_end > code_length || (raw_entry.last && raw_end != code_length)) begin
      raw_error = 1'b1;
    end
    // The trace area holds 128 origin maps.
    if (raw_forking && check_forks[7]) begin
      raw_error = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || blk_start) begin
      fetch_pending <= 1'b0;
      raw_valid <= 1'b0;
      next_valid <= 1'b0;
      fetched_last <= 1'b0;
      check_end <= '0;
      check_forks <= '0;
      info_count <= '0;
      fetch_address <= {1'b0, blk_desc.sched_start};
    end else begin
      fetch_pending <= fetch;
      if (fetch) begin
        fetch_address <= fetch_address + 9'd1;
      end
      if (fetch_pending) begin
        raw_valid <= 1'b1;
        raw_entry <= sched_read_data;
        raw_address <= fetch_address - 9'd1;
        fetched_last <= sched_read_data[16];
      end
      if (raw_valid) begin
        raw_valid <= 1'b0;
        next_valid <= 1'b1;
        next_entry <= raw_entry;
        next_error <= raw_error;
        next_zeros <= raw_zeros;
        check_end <= raw_end;
        check_forks <= check_forks + 8'(raw_forking);
        next_leaves <= raw_leaves;
        next_pc_count <= raw_pc_count;
      end
      if (arm) begin
        next_valid <= 1'b0;
        info_count <= info_count + next_leaves - 11'(next_pc_count);
      end
    end
  end

  // LEAF MAPS
  // Each entry read marks its output leaves and, for a forking node, its first leaf. Entries come in leaf order, so
  // the marks of one row of 32 leaves gather here and the row is written whole once the next row begins. A node of
  // up to 32 leaves lies inside one row. A REP node above that carries only its last leaf, which no PC bit reaches,
  // and its first and last rows go out in consecutive cycles. Rows that no mark reaches keep the block start's zeros.
  logic [10:0] raw_last_leaf;
  logic raw_small;
  logic [31:0] raw_output_marks;
  logic [31:0] raw_fork_marks;
  logic row_valid;
  logic [4:0] row_index;
  logic [31:0] row_info;
  logic [31:0] row_fork;
  logic last_row_pending;
  logic [4:0] last_row_index;
  logic rows_ending;

  assign raw_last_leaf = raw_end - 11'd1;
  assign raw_small = raw_entry.stage <= 4'd5;
  assign raw_output_marks = raw_small ? (raw_info_offsets & ~raw_entry.pc_mask) << raw_entry.position[4:0] : '0;
  assign raw_fork_marks = raw_forking ? 32'd1 << raw_entry.position[4:0] : '0;

  always_ff @(posedge clk) begin
    if (rst || blk_start) begin
      map_write <= 1'b0;
      row_valid <= 1'b0;
      last_row_pending <= 1'b0;
      rows_ending <= 1'b0;
    end else begin
      map_write <= 1'b0;
      if (raw_valid) begin
        rows_ending <= raw_entry.last;
        if (raw_small && raw_entry.position[4:0] != 5'd0) begin
          row_info <= row_info | raw_output_marks;
          row_fork <= row_fork | raw_fork_marks;
        end else begin
          map_write <= row_valid;
          map_row <= row_index;
          map_info <= row_info;
          map_fork <= row_fork;
          row_valid <= 1'b1;
          row_index <= raw_entry.position[9:5];
          row_info <= raw_output_marks;
          row_fork <= raw_fork_marks;
          last_row_pending <= !raw_small && raw_entry.node_type == NODE_REP;
          last_row_index <= raw_last_leaf[9:5];
        end
      end else if (last_row_pending) begin
        map_write <= 1'b1;
        map_row <= row_index;
        map_info <= row_info;
        map_fork <= row_fork;
        row_index <= last_row_index;
        row_info <= 32'h8000_0000;
        row_fork <= '0;
        last_row_pending <= 1'b0;
      end else if (rows_ending) begin
        map_write <= row_valid;
        map_row <= row_index;
        map_info <= row_info;
        map_fork <= row_fork;
        row_valid <= 1'b0;
        rows_ending <= 1'b0;
      end
    end
  end

  // STEP ENGINE
  emit_t emit;
  logic [1:0] step_kind;
  logic [3:0] step_stage;
  logic [6:0] step_count;
  logic step_half;
  logic [2:0] gap;
  logic emit_allowed;

  assign start_event = descent == DESCENT_ARMED && (first_node || node_done);
  assign emit_allowed = descent == DESCENT_RUNNING || (start_event && !cur_error);

  // The node that ends where the armed one starts is cur at arming time, or done when arming is late.
  logic [3:0] left_stage;
  logic cur_stage_below_word;

  assign left_stage = descent == DESCENT_RUNNING ? cur.stage : done.stage;
  assign cur_stage_below_word = left_stage <= 4'd3;

  // First step of a node's descent.
  logic [3:0] first_stage;
  logic [1:0] first_kind;
  emit_t first_emit;
  logic [3:0] arm_zeros;
  sched_entry_t arm_entry;

  assign arm_entry = next_entry;
  assign arm_zeros = next_zeros;

  always_comb begin
    if (arm_entry.position == 10'd0) begin
      first_stage = log_n;
      first_kind = arm_entry.stage == log_n ? KIND_PASS : KIND_F;
      first_emit = EMIT_ISSUE;
    end else begin
      first_stage = arm_zeros + 4'd1;
      first_kind = KIND_G;
      if (arm_zeros < 4'd3) begin
        first_emit = EMIT_FLOP_G;
      end else if (arm_zeros == 4'd5 && arm_entry.stage == 4'd5 && cur_stage_below_word) begin
        first_emit = EMIT_AHEAD;
      end else begin
        first_emit = EMIT_ISSUE;
      end
    end
  end

  // TOKEN GENERATION
  token_t token;
  logic [6:0] step_words;
  logic [6:0] word;
  logic step_last_word;
  logic [3:0] tree_top;                                // g step: stage of the left subtree
  logic [3:0] tree_base;                               // stage of its root words, at least 3
  logic [2:0] tree_bits;
  logic [2:0] tree_low;
  logic ascending;
  logic [5:0] high_count;
  logic [5:0] reversed;
  logic [5:0] reversed_low;
  logic [5:0] tree_mask;
  logic [5:0] tree_high;
  logic [2:0] ones;
  logic [2:0] lowest;
  logic [1:0] root_word;
  logic [6:0] psum_base;
  logic input_ready;
  logic [7:0] half_words;

  assign tree_top = step_stage - 4'd1;
  assign tree_base = done.stage > 4'd3 ? done.stage : 4'd3;
  assign tree_bits = 3'(tree_top - tree_base);
  assign tree_low = 3'(tree_base - 4'd3);
  assign ascending = tree_top == cur.stage && tree_top <= 4'd5;
  assign half_words = 8'd1 << (log_n - 4'd4);
  assign psum_base = 7'(cur.position[9:3] - (7'd1 << (tree_top - 4'd3)));

  always_comb begin
    if (step_kind == KIND_PASS) begin
      step_words = 7'd1 << (log_n - 4'd3);
    end else begin
      step_words = 7'd1 << (step_stage - 4'd4);
    end
  end

  assign step_last_word = step_count == step_words - 7'd1;

  always_comb begin
    high_count = 6'(step_count) & 6'((7'd1 << tree_bits) - 7'd1);
    for (int b = 0; b < 6; b++) begin
      reversed[b] = high_count[5 - b];
    end
    reversed_low = reversed >> (3'd6 - tree_bits);
    tree_mask = 6'((7'd1 << tree_bits) - 7'd1);
    tree_high = ~reversed_low & tree_mask;
    ones = '0;
    lowest = '0;
    for (int b = 5; b >= 0; b--) begin
      ones = ones + 3'(high_count[b]);
      if (high_count[b]) begin
        lowest = 3'(b);
      end
    end
    if (step_kind != KIND_G || ascending) begin
      word = step_count;
    end else begin
      word = 7'(tree_high) << tree_low | step_count >> tree_bits;
    end
    root_word = 2'(step_count >> tree_bits);
  end

  always_comb begin
    if (step_stage == log_n) begin
      input_ready = step_kind == KIND_PASS ? blk_fill_words > 8'(word) : blk_fill_words > half_words + 8'(word);
    end else begin
      input_ready = 1'b1;
    end
  end

  always_comb begin
    token = '0;
    token.valid = 1'b1;
    token.llr = 1'b1;
    token.stage = step_stage;
    token.index = word[1:0];
    token.op_g = step_kind == KIND_G;
    if (step_stage == log_n) begin
      token.source = SOURCE_CHANNEL;
      token.address = 6'(word);
    end else begin
      token.source = SOURCE_BANK;
      token.address = 6'((7'd1 << (step_stage - 4'd4)) - 7'd1 + word);
    end

    // A node at the root reads the channel in word order, first half then second half, through a g step with a
    // zero first operand.
    if (step_kind == KIND_PASS) begin
      token.to_list = 1'b1;
      token.last = step_last_word;
      token.address = 6'(word) & 6'(half_words - 8'd1);
      token.source = SOURCE_PASS;
      token.op_g = 1'b1;
      token.pass_first = 8'(word) < half_words;
    end else begin
      token.to_list = step_stage == cur.stage + 4'd1;
      token.last = token.to_list && step_last_word;
      if (!token.to_list) begin
        if (step_stage >= 4'd5) begin
          token.bank_write = 1'b1;
          token.bank = word[3'(step_stage - 4'd5)];
          token.write_address = 6'((7'd1 << (step_stage - 4'd5)) - 7'd1)
                                + (6'(word) & 6'((7'd1 << (step_stage - 4'd5)) - 7'd1));
        end else begin
          token.flop_write = 1'b1;
          token.flop_stage = 2'd3;
        end
      end
      token.chain = step_stage == 4'd4 && cur.stage < 4'd3;
      token.chain_stage = 2'd3;
    end

    // Left-subtree combine of the g step.
    if (step_kind == KIND_G) begin
      token.first = 1'b1;
      token.combine = 1'b1;
      token.ps_write = 1'b1;
      token.ps_address = psum_base + word;
      if (ascending && tree_bits == 3'd2) begin
        case (word[1:0])
          2'd0: begin
            token.ps_read = 1'b1;
            token.ps_column = 4'd4;
            token.ps_stack = 1'b1;
            token.ps_stack_read = 3'd1;
          end
          2'd1: begin
            token.ps_read = 1'b1;
            token.ps_column = 4'd4;
            token.ps_root = 1'b1;
          end
          2'd2: begin
            token.ps_stack = 1'b1;
            token.ps_stack_read = 3'd1;
          end
          default: begin
            token.ps_root = 1'b1;
          end
        endcase
      end else if (ascending && tree_bits == 3'd1) begin
        token.ps_read = word[3'(tree_top - 4'd4)] == 1'b0;
        token.ps_column = tree_top - 4'd1;
        token.ps_root = 1'b1;
        token.ps_root_word = 2'(word) & 2'((3'd1 << tree_low) - 3'd1);
      end else if (high_count == 6'd0) begin
        token.ps_root = 1'b1;
        token.ps_root_word = root_word;
      end else begin
        token.ps_read = 1'b1;
        token.ps_column = tree_top - 4'd1 - 4'(lowest);
        token.ps_root = ones == 3'd1;
        token.ps_root_word = root_word;
        token.ps_stack = ones != 3'd1;
        token.ps_stack_read = ones - 3'd1;
        token.ps_stack_write = 3'(ones) < tree_bits;
        token.ps_stack_index = ones;
      end
    end

    // At P = 4 the low token carries the combine and the high token the write-back, the list word and the chain.
    if (HALVES) begin
      token.half = step_half;
      if (step_half) begin
        token.combine = 1'b0;
        token.ps_read = 1'b0;
        token.ps_root = 1'b0;
        token.ps_stack = 1'b0;
        token.ps_stack_write = 1'b0;
        token.ps_write = 1'b0;
      end else begin
        token.bank_write = 1'b0;
        token.flop_write = 1'b0;
        token.to_list = 1'b0;
        token.last = 1'b0;
        token.chain = 1'b0;
      end
    end
  end

  // Read ahead of a g step whose first word pairs with a word further left: the stage-3 word of the left
  // subtree, combined with the root word onto the stack.
  token_t ahead_token;

  always_comb begin
    ahead_token = '0;
    ahead_token.valid = 1'b1;
    ahead_token.combine = 1'b1;
    ahead_token.ps_read = 1'b1;
    ahead_token.ps_column = 4'd3;
    ahead_token.ps_root = 1'b1;
    ahead_token.ps_stack_write = 1'b1;
    ahead_token.ps_stack_index = 3'd1;
    ahead_token.ps_address = psum_base + 7'd2;
  end

  // g step on a flop stage, entering at the data stage.
  token_t flop_token;
  logic [3:0] flop_top;

  assign flop_top = step_stage - 4'd1;

  always_comb begin
    flop_token = '0;
    flop_token.valid = 1'b1;
    flop_token.llr = 1'b1;
    flop_token.op_g = 1'b1;
    flop_token.source = SOURCE_FLOP;
    flop_token.stage = step_stage;
    flop_token.flop_g = 1'b1;
    flop_token.flop_offset = 3'(cur.position[2:0] - 3'(4'd1 << flop_top));
    flop_token.to_list = flop_top == cur.stage;
    flop_token.last = flop_token.to_list;
    flop_token.flop_write = !flop_token.to_list;
    flop_token.flop_stage = 2'(flop_top);
    flop_token.chain = !flop_token.to_list;
    flop_token.chain_stage = 2'(flop_top);
  end

  // PIPELINE
  token_t issue;
  token_t data;
  token_t pe;
  token_t out;
  token_t chained;
  logic emit_issue;
  logic emit_ahead;
  logic emit_flop;
  logic [2:0] next_gap;
  logic accept_last;

  // The first read of a g step is parked in the issue register while the list unit finishes the node, and goes
  // to the RAMs in the cycle of node_done. Its lanes are then selected through the updated pointers.
  logic park;
  logic parked;
  logic release_parked;

  assign park = descent == DESCENT_ARMED && !first_node && !issue.valid && step_count == 7'd0
                && ((emit == EMIT_ISSUE && step_kind == KIND_G) || emit == EMIT_AHEAD);
  assign parked = issue.valid && descent == DESCENT_ARMED;
  assign release_parked = parked && start_event && !cur_error;

  assign hold = out.valid && out.to_list && (!llr_ready || next_missing);
  assign accept_last = out.valid && out.to_list && out.last && llr_ready && !next_missing;

  assign emit_issue = emit == EMIT_ISSUE && (emit_allowed || park) && !hold && gap == 3'd0 && input_ready;
  assign emit_ahead = emit == EMIT_AHEAD && (emit_allowed || park) && !hold;
  assign emit_flop = emit == EMIT_FLOP_G && emit_allowed && !hold;

  always_comb begin
    chained = '0;
    chained.valid = 1'b1;
    chained.llr = 1'b1;
    chained.op_g = 1'b0;
    chained.to_list = 4'(pe.chain_stage) == cur.stage + 4'd1;
    chained.last = chained.to_list;
    chained.flop_write = !chained.to_list;
    chained.flop_stage = pe.chain_stage - 2'd1;
    chained.chain = !chained.to_list;
    chained.chain_stage = pe.chain_stage - 2'd1;
  end

  // A step that reads the previous step's words waits for their writes. Words go out in ascending order after an
  // f step, so the next f step's word k waits for word N/2 + k only. After a g step or the root the wait is whole.
  always_comb begin
    if (step_kind == KIND_G || step_stage == log_n) begin
      next_gap = 3'd3;
    end else if (step_stage == 4'd5) begin
      next_gap = 3'd3;
    end else if (step_stage == 4'd6) begin
      next_gap = HALVES ? 3'd1 : 3'd2;
    end else begin
      next_gap = 3'd0;
    end
  end

  token_t data_next;
  token_t pe_next;

  always_comb begin
    if (emit_flop) begin
      data_next = flop_token;
    end else if (parked && !release_parked) begin
      data_next = data;
      data_next.valid = 1'b0;
    end else begin
      data_next = issue;
    end

    if (pe.valid && pe.chain) begin
      pe_next = chained;
    end else begin
      pe_next = data;
      pe_next.valid = data.valid && data.llr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || blk_start) begin
      issue.valid <= 1'b0;
      data.valid <= 1'b0;
      pe.valid <= 1'b0;
      out.valid <= 1'b0;
    end else if (!hold) begin
      if (emit_issue || emit_ahead) begin
        issue <= emit_ahead ? ahead_token : token;
      end else if (!(parked && !release_parked)) begin
        issue.valid <= 1'b0;
      end

      data <= data_next;
      pe <= pe_next;
      out <= pe;
    end
  end

  // LANE COPIES
  // The data-stage and PE-stage controls fan out to every lane of the crossbar, the f/g array and the partial
  // sums. Each lane and operand, and each path of the combine, takes them from a copy of its own, which synthesis
  // must keep, so that no flop drives the whole array.
  for (genvar l = 0; l < PATHS; l++) begin : lane_copy
    for (genvar side = 0; side < 2; side++) begin : side_copy
      (* keep *)
      always_ff @(posedge clk) begin
        if (rst || blk_start) begin
          data_lane[l][side].load <= 1'b0;
          pe_lane[l][side].load <= 1'b0;
          pe_lane[l][side].chain <= 1'b0;
        end else if (!hold) begin
          data_lane[l][side].load <= data_next.valid && data_next.llr;
          data_lane[l][side].source <= data_next.source;
          data_lane[l][side].pass_first <= data_next.pass_first;
          data_lane[l][side].first <= data_next.first;
          data_lane[l][side].stage <= data_next.stage;
          pe_lane[l][side].load <= pe_next.valid;
          pe_lane[l][side].op_g <= pe_next.op_g;
          pe_lane[l][side].chain <= pe_next.valid && pe_next.chain;
          pe_lane[l][side].chain_stage <= pe_next.chain_stage;
        end
      end

      if (HALVES) begin : half_copy
        (* keep *)
        always_ff @(posedge clk) begin
          if (!hold) begin
            data_lane[l][side].half <= data_next.half;
            pe_lane[l][side].half <= pe_next.half;
          end
        end
      end else begin : no_half
        assign data_lane[l][side].half = 1'b0;
        assign pe_lane[l][side].half = 1'b0;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!hold) begin
        data_path[l].read <= data_next.ps_read;
        data_path[l].column <= data_next.ps_column;
        data_path[l].root <= data_next.ps_root;
        data_path[l].root_word <= data_next.ps_root_word;
        data_path[l].from_stack <= data_next.ps_stack;
        data_path[l].stack_read <= data_next.ps_stack_read;
        data_path[l].flop_g <= data_next.flop_g;
        data_path[l].flop_offset <= data_next.flop_offset;
      end
    end

    if (HALVES) begin : path_half_copy
      (* keep *)
      always_ff @(posedge clk) begin
        if (!hold) begin
          data_path[l].half <= data_next.half;
        end
      end
    end else begin : path_no_half
      assign data_path[l].half = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || blk_start) begin
      emit <= EMIT_NONE;
      step_half <= 1'b0;
      gap <= '0;
    end else begin
      // The gap runs from the read, so it waits while a parked read waits for node_done.
      if (gap != 3'd0 && !parked) begin
        gap <= gap - 3'd1;
      end
      if (arm) begin
        emit <= first_emit;
        step_kind <= first_kind;
        step_stage <= first_stage;
        step_count <= '0;
        step_half <= 1'b0;
        gap <= '0;
      end else if (emit_ahead) begin
        emit <= EMIT_ISSUE;
      end else if (emit_flop) begin
        emit <= EMIT_NONE;
      end else if (emit_issue && HALVES && !step_half) begin
        step_half <= 1'b1;
      end else if (emit_issue) begin
        step_half <= 1'b0;
        if (step_last_word) begin
          step_count <= '0;
          if (step_kind != KIND_PASS && step_stage > 4'd4 && step_stage - 4'd1 > cur.stage) begin
            step_stage <= step_stage - 4'd1;
            step_kind <= KIND_F;
            gap <= next_gap;
          end else begin
            emit <= EMIT_NONE;
          end
        end else begin
          step_count <= step_count + 7'd1;
        end
      end
    end
  end

  // DESCENT STATE
  assign descent_end = accept_last;
  assign next_missing = out.last && !cur.last && !next_valid;
  assign arm = next_valid && (descent == DESCENT_EMPTY || (descent == DESCENT_RUNNING && descent_end && !cur.last));

  always_ff @(posedge clk) begin
    if (rst || blk_start) begin
      descent <= DESCENT_EMPTY;
      first_node <= 1'b1;
      node_start <= 1'b0;
    end else begin
      node_start <= start_event && !cur_error;
      if (start_event) begin
        first_node <= 1'b0;
        node_entry <= cur;
      end
      case (descent)
        DESCENT_EMPTY: begin
          if (arm) begin
            descent <= DESCENT_ARMED;
          end
        end
        DESCENT_ARMED: begin
          if (start_event && !cur_error) begin
            descent <= DESCENT_RUNNING;
          end
        end
        DESCENT_RUNNING: begin
          if (descent_end) begin
            if (cur.last) begin
              descent <= DESCENT_FINISHED;
            end else begin
              descent <= DESCENT_ARMED;
            end
          end
        end
        default: begin
        end
      endcase
      if (descent == DESCENT_RUNNING && descent_end) begin
        done <= cur;
        done_zeros <= cur_zeros;
      end
      if (arm) begin
        cur <= next_entry;
        cur_error <= next_error;
        cur_zeros <= next_zeros;
      end
    end
  end

  // DONE HANDOVER CHECK
  // A descent may end only with the next node armed, so that the list unit's done always finds a node to start or
  // ends the block after the last one. A done that found neither would be lost and hang the block.
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && descent == DESCENT_RUNNING && descent_end) begin
      assert (cur.last || arm)
        else $error("descent ended before the next node was armed");
    end
    if (!rst && node_done) begin
      assert (descent == DESCENT_ARMED || descent == DESCENT_FINISHED)
        else $error("node done with no node armed and the descent not finished (state %0d)", descent);
    end
  end
`endif

  // NODE END
  // Pointers of the stages the finished node's descent wrote become the node's own, and the next g step's stage
  // becomes the path's own.
  assign done_position = done.position;
  assign done_stage = done.stage;
  assign done_type = done.node_type;
  assign done_forking = done.node_type != NODE_RATE0;
  assign done_low = done.stage;
  assign done_high = done.position == 10'd0 ? log_n - 4'd1 : done_zeros;
  assign next_column = descent == DESCENT_ARMED && cur.position != 10'd0 ? cur_zeros : 4'hF;

  // BLOCK SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      block_state <= BLOCK_IDLE;
      list_block_start <= 1'b0;
      block_end <= 1'b0;
      trace_start <= 1'b0;
      out_start <= 1'b0;
      blk_done <= 1'b0;
      sched_error_event <= 1'b0;
      fetch_blocked <= 1'b0;
    end else begin
      list_block_start <= blk_start;
      block_end <= 1'b0;
      trace_start <= 1'b0;
      out_start <= 1'b0;
      blk_done <= 1'b0;
      sched_error_event <= 1'b0;
      fetch_blocked <= node_done;
      case (block_state)
        BLOCK_IDLE: begin
          if (blk_valid) begin
            block_state <= BLOCK_DECODE;
            log_n <= blk_desc.log_n;
            crc_type <= blk_desc.crc_type;
            block_info_bits <= blk_desc.info_bits;
            block_tag <= blk_desc.tag;
          end
        end
        BLOCK_DECODE: begin
          // The information count is complete once the last node is armed, long before its node_done.
          if (start_event && cur_error) begin
            block_state <= BLOCK_ERROR;
          end else if (descent == DESCENT_FINISHED && node_done) begin
            if (info_count != block_info_bits) begin
              block_state <= BLOCK_ERROR;
            end else begin
              block_state <= BLOCK_WINNER;
              block_end <= 1'b1;
            end
          end
        end
        BLOCK_WINNER: begin
          if (winner_valid) begin
            block_state <= BLOCK_TRACE;
            trace_start <= 1'b1;
            out_crc_pass <= winner_crc_pass;
          end
        end
        BLOCK_TRACE: begin
          if (trace_done) begin
            block_state <= BLOCK_OUTPUT;
            out_start <= 1'b1;
            out_sched_error <= 1'b0;
          end
        end
        BLOCK_OUTPUT: begin
          if (out_done) begin
            block_state <= BLOCK_IDLE;
            blk_done <= 1'b1;
          end
        end
        default: begin
          block_state <= BLOCK_OUTPUT;
          out_start <= 1'b1;
          out_crc_pass <= 1'b0;
          out_sched_error <= 1'b1;
          sched_error_event <= 1'b1;
        end
      endcase
    end
  end

  // PIPELINE OUTPUTS
  assign issue_valid = issue.valid && issue.llr && (!parked || release_parked);
  assign issue_release = release_parked;
  assign issue_source = issue.source;
  assign issue_address = issue.address;
  assign issue_first = issue.first;
  assign issue_stage = issue.stage;
  assign issue_psum_read = issue.valid && issue.ps_read && (!parked || release_parked);
  assign issue_psum_address = issue.ps_address;
  assign chan_read_enable = issue_valid && (issue.source == SOURCE_CHANNEL || issue.source == SOURCE_PASS) && !hold;
  assign chan_read_address = issue.address;

  assign data_combine = data.valid && data.combine;
  assign data_stack_write = data.ps_stack_write;
  assign data_stack_index = data.ps_stack_index;

  assign pe_psum_write = pe.valid && pe.ps_write;
  assign pe_psum_address = pe.ps_address;

  assign out_bank_write = out.valid && out.bank_write;
  assign out_bank = out.bank;
  assign out_address = out.write_address;
  assign out_flop_write = out.valid && out.flop_write;
  assign out_flop_stage = out.flop_stage;

  assign llr_valid = out.valid && out.to_list && !next_missing;
  assign llr_index = out.index;
  assign llr_last = out.last;

  logic unused_fields;

  assign unused_fields = ^{blk_desc.reserved_high, blk_desc.reserved_low, blk_desc.code_type, done.pc_mask,
                           done.reserved, done.last, arm_entry.pc_mask, arm_entry.reserved, arm_entry.last,
                           arm_entry.node_type, out.llr, out.op_g, out.pass_first, out.source, out.address,
                           out.first, out.stage, out.combine, out.ps_read, out.ps_column, out.ps_root,
                           out.ps_root_word, out.ps_stack, out.ps_stack_read, out.ps_stack_write,
                           out.ps_stack_index, out.ps_write, out.ps_address, out.flop_g, out.flop_offset, out.chain,
                           out.chain_stage, out.half, raw_size[15:11], raw_last_leaf[10], raw_last_leaf[4:0]};

endmodule
