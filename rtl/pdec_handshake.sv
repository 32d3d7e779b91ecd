// Core side of the ring-to-core request and acknowledge channel.
module pdec_handshake
  import pdec_pkg::*;
(
  input  logic clk,                      // ungated core clock
  input  logic rst,

  input  logic req,                      // ring_clk domain
  input  logic [1:0] kind,               // held while req is high
  input  logic [7:0] address,
  input  logic [63:0] data,
  output logic ack,

  input  logic ring_enable,              // CTRL.enable, ring_clk domain
  output logic enable,

  output logic sched_write_request,
  output logic [7:0] sched_write_address,
  output logic [63:0] sched_write_data,
  input  logic sched_write_grant,

  output logic snapshot_capture,
  output logic pending
);

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    ACTION = 2'd1,
    ACKNOWLEDGED = 2'd2
  } state_t;

  state_t state;
  logic req_sync;
  logic action_done;

  // SYNCHRONIZERS
  // The ring domain runs on through a core reset, so these stages take no reset and carry the ring's levels
  // throughout. A reset value would show the core a level that the ring side does not hold.
  pdec_sync #(
    .USE_RESET(1'b0)
  ) req_sync_flops (
    .clk(clk),
    .rst(1'b0),
    .data_in(req),
    .data_out(req_sync)
  );

  pdec_sync #(
    .USE_RESET(1'b0)
  ) enable_sync_flops (
    .clk(clk),
    .rst(1'b0),
    .data_in(ring_enable),
    .data_out(enable)
  );

  // ACTION
  // The payload is read straight from the ring side, where it is held while req is high. The action is given up
  // when req falls first, which only a ring reset can cause.
  assign sched_write_request = state == ACTION && req_sync && kind == XFER_SCHEDULE;
  assign sched_write_address = address;
  assign sched_write_data = data;
  assign action_done = kind != XFER_SCHEDULE || sched_write_grant;
  assign snapshot_capture = state == ACTION && req_sync && action_done;
  assign pending = state == ACTION;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_sync) begin
            state <= ACTION;
          end
        end
        ACTION: begin
          if (!req_sync) begin
            state <= IDLE;
          end else if (action_done) begin
            state <= ACKNOWLEDGED;
            ack <= 1'b1;
          end
        end
        default: begin
          if (!req_sync) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
