// Ring-side registers, the snapshot of core values and the requesting side of the clock-domain handshake.
module pdec_ring_regs
  import pdec_pkg::*;
(
  input  logic clk,                      // ring_clk
  input  logic rst,

  input  logic [7:0] address,
  output logic [31:0] read_data,
  input  logic write,
  input  logic [31:0] write_data,
  input  logic write_in_progress,

  output logic req,
  output logic [1:0] req_kind,
  output logic [7:0] req_address,
  output logic [63:0] req_data,
  input  logic ack,                      // core_clk domain

  input  logic [3:0] snapshot_status,    // core_clk domain, held while ack is high
  input  logic [7:0] snapshot_dropped,
  input  logic [7:0] snapshot_sched_errors,
  input  logic [31:0] snapshot_blocks_in,
  input  logic [31:0] snapshot_blocks_out,
  input  logic [31:0] snapshot_crc_fails,

  output logic ctrl_enable
);

  // RING-SIDE REGISTERS
  logic [7:0] sched_address;
  logic [31:0] sched_low;
  logic [31:0] sched_high;
  logic [7:0] ring_drops;
  logic sched_pending;
  logic control_pending;
  logic [7:0] commit_address;
  logic [63:0] commit_data;
  logic commit_accepted;
  logic commit_done;
  logic control_done;

  // A commit is refused while the previous one is still crossing, or when it targets the fork trace area. A
  // refused commit is only counted, and SCHED_ADDR holds, so that the host can see it and write SCHED_HIGH again.
  assign commit_accepted = (!sched_pending || commit_done) && sched_address < 8'(SCHED_CODE_LIMIT);

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_enable <= 1'b1;
      sched_address <= '0;
      sched_low <= '0;
      sched_high <= '0;
      ring_drops <= '0;
      sched_pending <= 1'b0;
      control_pending <= 1'b0;
    end else begin
      if (commit_done) begin
        sched_pending <= 1'b0;
      end
      if (control_done) begin
        control_pending <= 1'b0;
      end
      if (write) begin
        case (address)
          REG_CTRL: begin
            ctrl_enable <= write_data[0];
            control_pending <= 1'b1;
          end
          REG_SCHED_ADDR: begin
            sched_address <= write_data[7:0];
          end
          REG_SCHED_LOW: begin
            sched_low <= write_data;
          end
          REG_SCHED_HIGH: begin
            sched_high <= write_data;
            if (commit_accepted) begin
              sched_address <= sched_address + 8'd1;
              sched_pending <= 1'b1;
            end else if (ring_drops != 8'hFF) begin
              ring_drops <= ring_drops + 8'd1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // The committed entry has no reset, so that a ring reset cannot change it under a request the core still sees.
  always_ff @(posedge clk) begin
    if (write && address == REG_SCHED_HIGH && commit_accepted) begin
      commit_address <= sched_address;
      commit_data <= {write_data, sched_low};
    end
  end

  // HANDSHAKE
  // Every transaction returns a fresh snapshot. Commits go first, then control writes, and plain refreshes fill
  // the idle time. No refresh is started while a SCHED_HIGH write for this node is arriving, so that its commit
  // finds the channel free and back-to-back commits are not dropped.
  typedef enum logic {
    WAIT_ACK_LOW = 1'b0,
    WAIT_ACK = 1'b1
  } state_t;

  state_t state;
  logic ack_sync;
  logic commit_coming;
  logic start;

  pdec_sync #(
    .USE_RESET(1'b0)
  ) ack_sync_flops (
    .clk(clk),
    .rst(rst),
    .data_in(ack),
    .data_out(ack_sync)
  );

  // Until byte 1 the address is still that of the previous packet, which at worst holds a refresh back by a cycle.
  assign commit_coming = (write_in_progress || write) && address == REG_SCHED_HIGH;

  assign commit_done = state == WAIT_ACK && ack_sync && req_kind == XFER_SCHEDULE;
  assign control_done = state == WAIT_ACK && ack_sync && req_kind == XFER_CONTROL;

  // A new request follows as soon as the acknowledge is seen low, which gives six ring_clk cycles per transaction,
  // the spacing of back-to-back SCHED_HIGH writes.
  assign start = state == WAIT_ACK_LOW && !ack_sync && (sched_pending || control_pending || !commit_coming);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_ACK_LOW;
      req <= 1'b0;
    end else if (start) begin
      state <= WAIT_ACK;
      req <= 1'b1;
    end else if (state == WAIT_ACK && ack_sync) begin
      state <= WAIT_ACK_LOW;
      req <= 1'b0;
    end
  end

  // The payload has no reset for the same reason as the committed entry.
  always_ff @(posedge clk) begin
    if (start) begin
      if (sched_pending) begin
        req_kind <= XFER_SCHEDULE;
      end else if (control_pending) begin
        req_kind <= XFER_CONTROL;
      end else begin
        req_kind <= XFER_SNAPSHOT;
      end
    end
  end

  assign req_address = req_kind == XFER_SCHEDULE ? commit_address : REG_CTRL;
  assign req_data = req_kind == XFER_SCHEDULE ? commit_data : {63'd0, ctrl_enable};

  // SNAPSHOT
  // Latched once the acknowledge is seen. It has no reset, so a ring reset leaves the core values readable.
  logic [3:0] status_copy;
  logic [7:0] dropped_copy;
  logic [7:0] sched_errors_copy;
  logic [31:0] blocks_in_copy;
  logic [31:0] blocks_out_copy;
  logic [31:0] crc_fails_copy;

  always_ff @(posedge clk) begin
    if (state == WAIT_ACK && ack_sync) begin
      status_copy <= snapshot_status;
      dropped_copy <= snapshot_dropped;
      sched_errors_copy <= snapshot_sched_errors;
      blocks_in_copy <= snapshot_blocks_in;
      blocks_out_copy <= snapshot_blocks_out;
      crc_fails_copy <= snapshot_crc_fails;
    end
  end

  // READ MULTIPLEXER
  always_comb begin
    case (address)
      REG_CTRL: read_data = {31'd0, ctrl_enable};
      REG_STATUS: read_data = {27'd0, sched_pending | control_pending, status_copy};
      REG_ERRORS: read_data = {8'd0, ring_drops, sched_errors_copy, dropped_copy};
      REG_BLOCKS_IN: read_data = blocks_in_copy;
      REG_BLOCKS_OUT: read_data = blocks_out_copy;
      REG_CRC_FAILS: read_data = crc_fails_copy;
      REG_SCHED_ADDR: read_data = {24'd0, sched_address};
      REG_SCHED_LOW: read_data = sched_low;
      REG_SCHED_HIGH: read_data = sched_high;
      REG_ID: read_data = PDEC_ID;
      default: read_data = '0;
    endcase
  end

endmodule
