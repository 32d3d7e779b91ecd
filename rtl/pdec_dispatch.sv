// Hands the head block to the polar core or the small-block decoder and shares the buffer, output and transform ports.
module pdec_dispatch
  import pdec_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic head_valid,
  input  descriptor_t head_descriptor,
  input  logic [7:0] head_fill_words,
  input  logic head_complete,
  input  logic head_abort,
  output logic head_free,

  output logic blk_valid,
  output descriptor_t blk_desc,
  output logic [7:0] blk_fill_words,
  input  logic blk_start,
  input  logic blk_done,
  input  logic core_busy,
  output logic core_abort,               // registered, resets the polar core for one cycle

  output logic small_start,
  output descriptor_t small_desc,
  input  logic small_busy,
  input  logic small_done,

  input  logic core_chan_read_enable,
  input  logic [5:0] core_chan_read_address,
  input  logic small_chan_read_enable,
  input  logic [5:0] small_chan_read_address,
  output logic chan_read_enable,
  output logic [5:0] chan_read_address,

  input  logic core_out_valid,
  input  logic [31:0] core_out_data,
  input  logic core_out_last,
  output logic core_out_ready,
  input  logic small_out_valid,
  input  logic [31:0] small_out_data,
  input  logic small_out_last,
  output logic small_out_ready,
  output logic out_valid,
  output logic [31:0] out_data,
  output logic out_last,
  input  logic out_ready,

  input  logic core_had_valid,
  input  logic [15:0][8:0] core_had_in,
  input  logic small_had_valid,
  input  logic [15:0][8:0] small_had_in,
  output logic had_valid,
  output logic [15:0][8:0] had_in,

  output logic busy
);

  typedef enum logic [2:0] {
    IDLE = 3'd0,
    RUN_POLAR = 3'd1,
    RUN_SMALL = 3'd2,
    ABORT = 3'd3,
    SETTLE = 3'd4
  } state_t;

  state_t state;
  logic polar_owner;
  logic is_polar;
  logic is_small;
  logic polar_output_open;

  assign is_polar = head_descriptor.code_type == CODE_POLAR;
  assign is_small = head_descriptor.code_type == CODE_SMALL;

  // START
  // The polar core may start while the block is still arriving, the small-block decoder only once it is whole.
  assign blk_valid = state == IDLE && head_valid && is_polar;
  assign blk_desc = head_descriptor;
  assign blk_fill_words = head_fill_words;
  assign small_start = state == IDLE && head_valid && is_small && head_complete;
  assign small_desc = head_descriptor;

  // END
  // A schedule error can end a polar block while it still arrives. Its header is held back until the block is
  // complete, so that a block dropped later in its input gives no output. The gate stays shut in ABORT, because
  // the core still offers the header in that cycle and is only cleared by core_abort at its end.
  assign polar_output_open = state == RUN_POLAR ? head_complete : state != ABORT;

  always_comb begin
    head_free = 1'b0;
    case (state)
      RUN_POLAR: head_free = blk_done;
      RUN_SMALL: head_free = small_done;
      default: head_free = 1'b0;
    endcase
  end

  assign busy = state != IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      polar_owner <= 1'b1;
      core_abort <= 1'b0;
    end else begin
      core_abort <= state == RUN_POLAR && head_abort;
      case (state)
        IDLE: begin
          if (blk_valid && blk_start) begin
            state <= RUN_POLAR;
            polar_owner <= 1'b1;
          end else if (small_start) begin
            state <= RUN_SMALL;
            polar_owner <= 1'b0;
          end
        end
        RUN_POLAR: begin
          if (head_abort) begin
            state <= ABORT;
          end else if (blk_done) begin
            state <= SETTLE;
          end
        end
        RUN_SMALL: begin
          if (small_done) begin
            state <= SETTLE;
          end
        end
        ABORT: begin
          state <= IDLE;
        end
        default: begin
          if (!core_busy && !small_busy) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // SHARED PORTS
  // While idle the ports follow the type of the head block, so that the polar core can read in its start cycle.
  logic route_polar;

  assign route_polar = state == IDLE ? !(head_valid && is_small) : polar_owner;

  assign chan_read_enable = route_polar ? core_chan_read_enable : small_chan_read_enable;
  assign chan_read_address = route_polar ? core_chan_read_address : small_chan_read_address;

  assign out_valid = route_polar ? core_out_valid && polar_output_open : small_out_valid;
  assign out_data = route_polar ? core_out_data : small_out_data;
  assign out_last = route_polar ? core_out_last : small_out_last;
  assign core_out_ready = route_polar && out_ready && polar_output_open;
  assign small_out_ready = !route_polar && out_ready;

  assign had_valid = route_polar ? core_had_valid : small_had_valid;
  assign had_in = route_polar ? core_had_in : small_had_in;

endmodule
