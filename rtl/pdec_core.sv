// Polar decoder core: schedule controller, stage store, crossbar, f/g array, partial sums, list unit and output.
module pdec_core
  import pdec_pkg::*;
(
  input  logic clk,
  input  logic ram_clk,                  // ungated core clock for the macro clock gates
  input  logic ram_clock_enable,
  input  logic rst,
  input  logic scan_en,

  input  logic blk_valid,
  input  descriptor_t blk_desc,
  input  logic [7:0] blk_fill_words,
  output logic blk_start,
  output logic blk_done,

  output logic chan_read_enable,
  output logic [5:0] chan_read_address,
  input  logic [63:0] chan_read_first,
  input  logic [63:0] chan_read_second,

  output logic sched_read,
  output logic sched_write,
  output logic [7:0] sched_address,
  output logic [63:0] sched_write_data,
  input  logic [63:0] sched_read_data,

  output logic out_valid,
  output logic [31:0] out_data,
  output logic out_last,
  input  logic out_ready,

  output logic had_valid,
  output logic [15:0][8:0] had_in,
  input  logic [15:0][12:0] had_out,

  output logic busy,
  output logic sched_error_event,
  output logic crc_fail_event
);

  // LIST UNIT SIGNALS
  logic list_block_start;
  logic [1:0] list_crc_type;
  logic node_start;
  sched_entry_t node_entry;
  logic llr_valid;
  logic [1:0] llr_index;
  logic llr_last;
  logic llr_ready;
  logic node_done;
  logic [PATHS-1:0] slot_valid;
  logic [PATHS-1:0][2:0] slot_origin;
  logic [PATHS-1:0][31:0] slot_beta;
  logic [PATHS-1:0] slot_beta_uniform;
  logic [PATHS-1:0][31:0] slot_u;
  logic block_end;
  logic winner_valid;
  logic [2:0] winner_slot;
  logic winner_crc_pass;

  // PIPELINE CONTROL
  logic hold;
  logic issue_valid;
  logic [1:0] issue_source;
  logic [5:0] issue_address;
  logic issue_first;
  logic issue_release;
  logic [3:0] issue_stage;
  logic issue_psum_read;
  logic [6:0] issue_psum_address;
  lane_data_t [PATHS-1:0][1:0] data_lane;
  lane_pe_t [PATHS-1:0][1:0] pe_lane;
  path_psum_t [PATHS-1:0] data_path;
  logic data_combine;
  logic data_stack_write;
  logic [2:0] data_stack_index;
  logic pe_psum_write;
  logic [6:0] pe_psum_address;
  logic out_bank_write;
  logic out_bank;
  logic [5:0] out_address;
  logic out_flop_write;
  logic [1:0] out_flop_stage;
  logic [9:0] done_position;
  logic [3:0] done_stage;
  logic [1:0] done_type;
  logic done_forking;
  logic [3:0] done_low;
  logic [3:0] done_high;
  logic [3:0] next_column;

  // PHASES
  logic trace_start;
  logic trace_done;
  logic out_start;
  logic out_crc_pass;
  logic out_sched_error;
  logic out_done;
  logic map_write;
  logic [4:0] map_row;
  logic [31:0] map_info;
  logic [31:0] map_fork;
  logic [10:0] block_info_bits;
  logic [15:0] block_tag;

  // SCHEDULE PORT USERS
  logic ctrl_sched_read;
  logic [7:0] ctrl_sched_address;
  logic trace_sched_read;
  logic trace_sched_write;
  logic [7:0] trace_sched_address;
  logic [63:0] trace_sched_write_data;
  logic out_sched_read;
  logic [7:0] out_sched_address;

  pdec_sched_ctrl control (
    .clk(clk),
    .rst(rst),
    .blk_valid(blk_valid),
    .blk_desc(blk_desc),
    .blk_fill_words(blk_fill_words),
    .blk_start(blk_start),
    .blk_done(blk_done),
    .busy(busy),
    .sched_error_event(sched_error_event),
    .sched_read(ctrl_sched_read),
    .sched_address(ctrl_sched_address),
    .sched_read_data(sched_read_data),
    .list_block_start(list_block_start),
    .list_crc_type(list_crc_type),
    .node_start(node_start),
    .node_entry(node_entry),
    .llr_valid(llr_valid),
    .llr_index(llr_index),
    .llr_last(llr_last),
    .llr_ready(llr_ready),
    .node_done(node_done),
    .block_end(block_end),
    .winner_valid(winner_valid),
    .winner_crc_pass(winner_crc_pass),
    .trace_start(trace_start),
    .trace_done(trace_done),
    .out_start(out_start),
    .out_crc_pass(out_crc_pass),
    .out_sched_error(out_sched_error),
    .out_done(out_done),
    .map_write(map_write),
    .map_row(map_row),
    .map_info(map_info),
    .map_fork(map_fork),
    .block_info_bits(block_info_bits),
    .block_tag(block_tag),
    .hold(hold),
    .issue_valid(issue_valid),
    .issue_source(issue_source),
    .issue_address(issue_address),
    .issue_first(issue_first),
    .issue_release(issue_release),
    .issue_stage(issue_stage),
    .issue_psum_read(issue_psum_read),
    .issue_psum_address(issue_psum_address),
    .chan_read_enable(chan_read_enable),
    .chan_read_address(chan_read_address),
    .data_lane(data_lane),
    .data_path(data_path),
    .data_combine(data_combine),
    .data_stack_write(data_stack_write),
    .data_stack_index(data_stack_index),
    .pe_lane(pe_lane),
    .pe_psum_write(pe_psum_write),
    .pe_psum_address(pe_psum_address),
    .out_bank_write(out_bank_write),
    .out_bank(out_bank),
    .out_address(out_address),
    .out_flop_write(out_flop_write),
    .out_flop_stage(out_flop_stage),
    .done_position(done_position),
    .done_stage(done_stage),
    .done_type(done_type),
    .done_forking(done_forking),
    .done_low(done_low),
    .done_high(done_high),
    .next_column(next_column)
  );

  // STAGE STORE AND CROSSBAR
  logic [PATHS-1:0][1:0][PATHS-1:0] lane_select;
  logic [PATHS-1:0][1:0][63:0] bank_data;
  logic [PATHS-1:0][1:0][7:0] stage1;
  logic [PATHS-1:0][3:0][7:0] stage2;
  logic [PATHS-1:0][7:0][7:0] stage3;
  logic [PATHS-1:0][7:0][7:0] out_word;
  logic [PATHS-1:0][MAX_LOG_N-1:0][2:0] pointer;
  logic [PATHS-1:0][1:0][PE_COUNT-1:0][7:0] operand;
  logic [PATHS-1:0][7:0] beta;

  pdec_stage_store stage_store (
    .clk(clk),
    .ram_clk(ram_clk),
    .ram_clock_enable(ram_clock_enable),
    .rst(rst),
    .scan_en(scan_en),
    .block_start(list_block_start),
    .hold(hold),
    .issue_valid(issue_valid),
    .issue_source(issue_source),
    .issue_address(issue_address),
    .issue_first(issue_first),
    .issue_release(issue_release),
    .issue_stage(issue_stage),
    .data_lane(data_lane),
    .lane_select(lane_select),
    .bank_data(bank_data),
    .stage1(stage1),
    .stage2(stage2),
    .stage3(stage3),
    .out_word(out_word),
    .out_bank_write(out_bank_write),
    .out_bank(out_bank),
    .out_address(out_address),
    .out_flop_write(out_flop_write),
    .out_flop_stage(out_flop_stage),
    .node_done(node_done),
    .slot_valid(slot_valid),
    .slot_origin(slot_origin),
    .done_low(done_low),
    .done_high(done_high),
    .next_column(next_column),
    .pointer(pointer)
  );

  pdec_path_crossbar crossbar (
    .data_lane(data_lane),
    .lane_select(lane_select),
    .bank_data(bank_data),
    .chan_first(chan_read_first),
    .chan_second(chan_read_second),
    .stage1(stage1),
    .stage2(stage2),
    .stage3(stage3),
    .operand(operand)
  );

  // F/G ARRAY
  pdec_fg_array fg_array (
    .clk(clk),
    .hold(hold),
    .data_lane(data_lane),
    .pe_lane(pe_lane),
    .operand(operand),
    .beta_in(beta),
    .out_word(out_word)
  );

  // PARTIAL SUMS
  pdec_psum psum (
    .clk(clk),
    .ram_clk(ram_clk),
    .ram_clock_enable(ram_clock_enable),
    .rst(rst),
    .scan_en(scan_en),
    .hold(hold),
    .node_done(node_done),
    .slot_origin(slot_origin),
    .slot_beta(slot_beta),
    .slot_beta_uniform(slot_beta_uniform),
    .done_offset(done_position[2:0]),
    .done_stage(done_stage),
    .done_type(done_type),
    .issue_read(issue_psum_read),
    .issue_address(issue_psum_address),
    .data_path(data_path),
    .data_combine(data_combine),
    .data_stack_write(data_stack_write),
    .data_stack_index(data_stack_index),
    .pointer(pointer),
    .beta(beta),
    .pe_write(pe_psum_write),
    .pe_address(pe_psum_address)
  );

  // LIST UNIT
  pdec_list list (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .block_start(list_block_start),
    .crc_type(list_crc_type),
    .node_start(node_start),
    .node_entry(node_entry),
    .llr_valid(llr_valid),
    .llr_word(out_word),
    .llr_index(llr_index),
    .llr_last(llr_last),
    .llr_ready(llr_ready),
    .node_done(node_done),
    .slot_valid(slot_valid),
    .slot_origin(slot_origin),
    .slot_beta(slot_beta),
    .slot_beta_uniform(slot_beta_uniform),
    .slot_u(slot_u),
    .block_end(block_end),
    .winner_valid(winner_valid),
    .winner_slot(winner_slot),
    .winner_crc_pass(winner_crc_pass),
    .had_valid(had_valid),
    .had_in(had_in),
    .had_out(had_out)
  );

  // DECODED BITS
  logic bit_read;
  logic [6:0] bit_address;
  logic [63:0] bit_data;

  pdec_bit_store bit_store (
    .clk(clk),
    .ram_clk(ram_clk),
    .ram_clock_enable(ram_clock_enable),
    .rst(rst),
    .scan_en(scan_en),
    .node_done(node_done),
    .slot_u(slot_u),
    .slot_beta_uniform(slot_beta_uniform),
    .done_position(done_position),
    .done_stage(done_stage),
    .done_type(done_type),
    .read_enable(bit_read),
    .read_address(bit_address),
    .read_data(bit_data)
  );

  // FORK TRACE
  logic [2:0] winner_slot_held;

  pdec_fork_trace fork_trace (
    .clk(clk),
    .rst(rst),
    .block_start(list_block_start),
    .node_done(node_done),
    .done_forking(done_forking),
    .slot_origin(slot_origin),
    .trace_start(trace_start),
    .winner_slot(winner_slot_held),
    .trace_done(trace_done),
    .sched_read(trace_sched_read),
    .sched_write(trace_sched_write),
    .sched_address(trace_sched_address),
    .sched_write_data(trace_sched_write_data),
    .sched_read_data(sched_read_data)
  );

  always_ff @(posedge clk) begin
    if (winner_valid) begin
      winner_slot_held <= winner_slot;
    end
  end

  // OUTPUT PHASE
  pdec_out_phase out_phase (
    .clk(clk),
    .ram_clk(ram_clk),
    .ram_clock_enable(ram_clock_enable),
    .rst(rst),
    .scan_en(scan_en),
    .block_start(list_block_start),
    .map_write(map_write),
    .map_row(map_row),
    .map_info(map_info),
    .map_fork(map_fork),
    .start(out_start),
    .info_bits(block_info_bits),
    .tag(block_tag),
    .crc_pass(out_crc_pass),
    .sched_error(out_sched_error),
    .done(out_done),
    .crc_fail_event(crc_fail_event),
    .sched_read(out_sched_read),
    .sched_address(out_sched_address),
    .sched_read_data(sched_read_data),
    .bit_read(bit_read),
    .bit_address(bit_address),
    .bit_data(bit_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_last(out_last),
    .out_ready(out_ready)
  );

  // SCHEDULE PORT
  // The three users never access the port in the same cycle: entry reads and map writes alternate during the
  // decode, the trace and the output walk follow it.
  assign sched_read = ctrl_sched_read | trace_sched_read | out_sched_read;
  assign sched_write = trace_sched_write;
  always_comb begin
    if (trace_sched_read || trace_sched_write) begin
      sched_address = trace_sched_address;
    end else if (out_sched_read) begin
      sched_address = out_sched_address;
    end else begin
      sched_address = ctrl_sched_address;
    end
  end
  assign sched_write_data = trace_sched_write_data;

endmodule
