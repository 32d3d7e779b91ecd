// Top level of the polar and small-block decoder with its stream ports and register ring.
module pdec
  import pdec_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  input  logic llr_valid,
  output logic llr_ready,
  input  logic llr_last,
  input  logic [63:0] llr_data,

  output logic dec_valid,
  input  logic dec_ready,
  output logic dec_last,
  output logic [31:0] dec_data,

  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [8:0] scan_in,
  output logic [8:0] scan_out
);

  // CLOCKS AND RESETS
  logic core_rst;
  logic ring_rst;
  logic gated_clk;
  logic core_clock_enable;
  logic block_in_flight;
  logic output_pending;
  logic ring_pending;
  logic input_receiving;

  pdec_clock_reset clock_reset (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .block_in_flight(block_in_flight),
    .output_pending(output_pending),
    .ring_pending(ring_pending),
    .input_receiving(input_receiving),
    .core_rst(core_rst),
    .ring_rst(ring_rst),
    .core_gated_clk(gated_clk),
    .core_clock_enable(core_clock_enable)
  );

  // INPUT STREAM
  logic enable;
  logic head_valid;
  descriptor_t head_descriptor;
  logic [7:0] head_fill_words;
  logic head_complete;
  logic head_abort;
  logic head_free;
  logic chan_read_enable;
  logic [5:0] chan_read_address;
  logic [63:0] chan_read_first;
  logic [63:0] chan_read_second;
  logic [1:0] buffer_busy;
  logic block_accepted;
  logic block_dropped;

  pdec_llr_in llr_in (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .enable(enable),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_last(llr_last),
    .llr_data(llr_data),
    .head_valid(head_valid),
    .head_descriptor(head_descriptor),
    .head_fill_words(head_fill_words),
    .head_complete(head_complete),
    .head_abort(head_abort),
    .head_free(head_free),
    .chan_read_enable(chan_read_enable),
    .chan_read_address(chan_read_address),
    .chan_read_first(chan_read_first),
    .chan_read_second(chan_read_second),
    .buffer_busy(buffer_busy),
    .receiving(input_receiving),
    .block_accepted(block_accepted),
    .block_dropped(block_dropped)
  );

  // DISPATCH
  logic blk_valid;
  descriptor_t blk_desc;
  logic [7:0] blk_fill_words;
  logic blk_start;
  logic blk_done;
  logic core_busy;
  logic sched_error_event;
  logic crc_fail_event;
  logic core_abort;
  logic small_start;
  descriptor_t small_desc;
  logic small_busy;
  logic small_done;
  logic core_chan_read_enable;
  logic [5:0] core_chan_read_address;
  logic small_chan_read_enable;
  logic [5:0] small_chan_read_address;
  logic core_out_valid;
  logic [31:0] core_out_data;
  logic core_out_last;
  logic core_out_ready;
  logic small_out_valid;
  logic [31:0] small_out_data;
  logic small_out_last;
  logic small_out_ready;
  logic out_valid;
  logic [31:0] out_data;
  logic out_last;
  logic out_ready;
  logic core_had_valid;
  logic [15:0][8:0] core_had_in;
  logic small_had_valid;
  logic [15:0][8:0] small_had_in;
  logic had_valid;
  logic [15:0][8:0] had_in;
  logic [15:0][12:0] had_out;
  logic had_out_valid;
  logic dispatch_busy;

  pdec_dispatch dispatch (
    .clk(gated_clk),
    .rst(core_rst),
    .head_valid(head_valid),
    .head_descriptor(head_descriptor),
    .head_fill_words(head_fill_words),
    .head_complete(head_complete),
    .head_abort(head_abort),
    .head_free(head_free),
    .blk_valid(blk_valid),
    .blk_desc(blk_desc),
    .blk_fill_words(blk_fill_words),
    .blk_start(blk_start),
    .blk_done(blk_done),
    .core_busy(core_busy),
    .core_abort(core_abort),
    .small_start(small_start),
    .small_desc(small_desc),
    .small_busy(small_busy),
    .small_done(small_done),
    .core_chan_read_enable(core_chan_read_enable),
    .core_chan_read_address(core_chan_read_address),
    .small_chan_read_enable(small_chan_read_enable),
    .small_chan_read_address(small_chan_read_address),
    .chan_read_enable(chan_read_enable),
    .chan_read_address(chan_read_address),
    .core_out_valid(core_out_valid),
    .core_out_data(core_out_data),
    .core_out_last(core_out_last),
    .core_out_ready(core_out_ready),
    .small_out_valid(small_out_valid),
    .small_out_data(small_out_data),
    .small_out_last(small_out_last),
    .small_out_ready(small_out_ready),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_last(out_last),
    .out_ready(out_ready),
    .core_had_valid(core_had_valid),
    .core_had_in(core_had_in),
    .small_had_valid(small_had_valid),
    .small_had_in(small_had_in),
    .had_valid(had_valid),
    .had_in(had_in),
    .busy(dispatch_busy)
  );

  // DECODERS
  // A block dropped while the polar core already streams it is cleared from the core by its reset.
  logic core_block_rst;
  logic sched_read;
  logic sched_write;
  logic [7:0] sched_address;
  logic [63:0] sched_write_data;
  logic [63:0] sched_read_data;

  assign core_block_rst = core_rst | core_abort;

  pdec_core core (
    .clk(gated_clk),
    .ram_clk(core_clk),
    .ram_clock_enable(core_clock_enable),
    .rst(core_block_rst),
    .scan_en(scan_en),
    .blk_valid(blk_valid),
    .blk_desc(blk_desc),
    .blk_fill_words(blk_fill_words),
    .blk_start(blk_start),
    .blk_done(blk_done),
    .chan_read_enable(core_chan_read_enable),
    .chan_read_address(core_chan_read_address),
    .chan_read_first(chan_read_first),
    .chan_read_second(chan_read_second),
    .sched_read(sched_read),
    .sched_write(sched_write),
    .sched_address(sched_address),
    .sched_write_data(sched_write_data),
    .sched_read_data(sched_read_data),
    .out_valid(core_out_valid),
    .out_data(core_out_data),
    .out_last(core_out_last),
    .out_ready(core_out_ready),
    .had_valid(core_had_valid),
    .had_in(core_had_in),
    .had_out(had_out),
    .busy(core_busy),
    .sched_error_event(sched_error_event),
    .crc_fail_event(crc_fail_event)
  );

  pdec_smallblock smallblock (
    .clk(gated_clk),
    .rst(core_rst),
    .start(small_start),
    .desc(small_desc),
    .busy(small_busy),
    .done(small_done),
    .chan_read_enable(small_chan_read_enable),
    .chan_read_address(small_chan_read_address),
    .chan_read_first(chan_read_first),
    .chan_read_second(chan_read_second),
    .out_valid(small_out_valid),
    .out_data(small_out_data),
    .out_last(small_out_last),
    .out_ready(small_out_ready),
    .had_valid(small_had_valid),
    .had_in(small_had_in),
    .had_out(had_out)
  );

  pdec_hadamard16 hadamard (
    .clk(gated_clk),
    .in_valid(had_valid),
    .in(had_in),
    .out_valid(had_out_valid),
    .out(had_out)
  );

  assign block_in_flight = dispatch_busy | core_busy | small_busy | (|buffer_busy);

  // OUTPUT STREAM
  logic block_sent;

  pdec_dec_out dec_out (
    .clk(gated_clk),
    .rst(core_rst),
    .in_valid(out_valid),
    .in_data(out_data),
    .in_last(out_last),
    .in_ready(out_ready),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .dec_last(dec_last),
    .dec_ready(dec_ready),
    .pending(output_pending),
    .block_sent(block_sent)
  );

  // SCHEDULE MEMORY AND HANDSHAKE
  logic req;
  logic [1:0] req_kind;
  logic [7:0] req_address;
  logic [63:0] req_data;
  logic ack;
  logic ring_enable;
  logic sched_write_request;
  logic [7:0] sched_write_address;
  logic [63:0] sched_write_data_ring;
  logic sched_write_grant;
  logic snapshot_capture;

  pdec_sched_mem sched_mem (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .sched_read(sched_read),
    .sched_write(sched_write),
    .sched_address(sched_address),
    .sched_write_data(sched_write_data),
    .sched_read_data(sched_read_data),
    .ring_write_request(sched_write_request),
    .ring_write_address(sched_write_address),
    .ring_write_data(sched_write_data_ring),
    .ring_write_grant(sched_write_grant)
  );

  pdec_handshake handshake (
    .clk(core_clk),
    .rst(core_rst),
    .req(req),
    .kind(req_kind),
    .address(req_address),
    .data(req_data),
    .ack(ack),
    .ring_enable(ring_enable),
    .enable(enable),
    .sched_write_request(sched_write_request),
    .sched_write_address(sched_write_address),
    .sched_write_data(sched_write_data_ring),
    .sched_write_grant(sched_write_grant),
    .snapshot_capture(snapshot_capture),
    .pending(ring_pending)
  );

  // CORE REGISTERS
  logic [3:0] snapshot_status;
  logic [7:0] snapshot_dropped;
  logic [7:0] snapshot_sched_errors;
  logic [31:0] snapshot_blocks_in;
  logic [31:0] snapshot_blocks_out;
  logic [31:0] snapshot_crc_fails;

  pdec_core_regs core_regs (
    .clk(gated_clk),
    .rst(core_rst),
    .block_accepted(block_accepted),
    .block_dropped(block_dropped),
    .sched_error(sched_error_event),
    .crc_fail(crc_fail_event),
    .block_sent(block_sent),
    .decoding(dispatch_busy),
    .output_pending(dec_valid),
    .buffer_busy(buffer_busy),
    .snapshot_capture(snapshot_capture),
    .snapshot_status(snapshot_status),
    .snapshot_dropped(snapshot_dropped),
    .snapshot_sched_errors(snapshot_sched_errors),
    .snapshot_blocks_in(snapshot_blocks_in),
    .snapshot_blocks_out(snapshot_blocks_out),
    .snapshot_crc_fails(snapshot_crc_fails)
  );

  // REGISTER RING
  logic [7:0] reg_address;
  logic [31:0] reg_read_data;
  logic reg_write;
  logic [31:0] reg_write_data;
  logic write_in_progress;

  pdec_ring_node ring_node (
    .clk(ring_clk),
    .rst(ring_rst),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .reg_address(reg_address),
    .reg_read_data(reg_read_data),
    .reg_write(reg_write),
    .reg_write_data(reg_write_data),
    .write_in_progress(write_in_progress)
  );

  pdec_ring_regs ring_regs (
    .clk(ring_clk),
    .rst(ring_rst),
    .address(reg_address),
    .read_data(reg_read_data),
    .write(reg_write),
    .write_data(reg_write_data),
    .write_in_progress(write_in_progress),
    .req(req),
    .req_kind(req_kind),
    .req_address(req_address),
    .req_data(req_data),
    .ack(ack),
    .snapshot_status(snapshot_status),
    .snapshot_dropped(snapshot_dropped),
    .snapshot_sched_errors(snapshot_sched_errors),
    .snapshot_blocks_in(snapshot_blocks_in),
    .snapshot_blocks_out(snapshot_blocks_out),
    .snapshot_crc_fails(snapshot_crc_fails),
    .ctrl_enable(ring_enable)
  );

  // SCAN
  // The chains are stitched by the flow, which rewires scan_out.
  assign scan_out = '0;

  // The decoders time the transform themselves, so its valid output is left unused.
  logic unused_signals;

  assign unused_signals = ^{test_mode, scan_in, had_out_valid};

endmodule
