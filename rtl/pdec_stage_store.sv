// Stage LLR store: two banks per path for stages 4 to 9, flops for stages 1 to 3, and the lazy-copy pointers.
module pdec_stage_store
  import pdec_pkg::*;
(
  input  logic clk,
  input  logic ram_clk,                // ungated core clock for the macro clock gates
  input  logic ram_clock_enable,
  input  logic rst,
  input  logic scan_en,

  input  logic block_start,
  input  logic hold,

  // issue stage
  input  logic issue_valid,
  input  logic [1:0] issue_source,
  input  logic [5:0] issue_address,
  input  logic issue_first,                            // first step of a descent reads through the pointers
  input  logic issue_release,
  input  logic [3:0] issue_stage,

  // data stage
  input  lane_data_t [PATHS-1:0][1:0] data_lane,
  output logic [PATHS-1:0][1:0][PATHS-1:0] lane_select, // per lane and operand
  output logic [PATHS-1:0][1:0][63:0] bank_data,
  output logic [PATHS-1:0][1:0][7:0] stage1,
  output logic [PATHS-1:0][3:0][7:0] stage2,
  output logic [PATHS-1:0][7:0][7:0] stage3,

  // output stage
  input  logic [PATHS-1:0][7:0][7:0] out_word,
  input  logic out_bank_write,
  input  logic out_bank,
  input  logic [5:0] out_address,
  input  logic out_flop_write,
  input  logic [1:0] out_flop_stage,

  // node end
  input  logic node_done,
  input  logic [PATHS-1:0] slot_valid,
  input  logic [PATHS-1:0][2:0] slot_origin,
  input  logic [3:0] done_low,                         // stages written by the finished descent
  input  logic [3:0] done_high,
  input  logic [3:0] next_column,                      // stage the next descent's g step writes

  output logic [PATHS-1:0][MAX_LOG_N-1:0][2:0] pointer
);

  localparam logic [1:0] SOURCE_BANK = 2'd0;
  localparam logic [1:0] SOURCE_FLOP = 2'd2;

  logic [PATHS-1:0] path_valid;

  // POINTERS
  // Stages a descent wrote belong to the path itself, so they are not stored as they are written. The update at
  // the node end copies the origin's pointers and marks those stages and the next g step's stage as own.
  logic [PATHS-1:0][MAX_LOG_N-1:0][2:0] pointer_next;

  always_comb begin
    for (int l = 0; l < PATHS; l++) begin
      for (int x = 0; x < MAX_LOG_N; x++) begin
        if (4'(x) == next_column) begin
          pointer_next[l][x] = 3'(l);
        end else if (4'(x) >= done_low && 4'(x) <= done_high) begin
          pointer_next[l][x] = slot_origin[l];
        end else begin
          pointer_next[l][x] = pointer[slot_origin[l]][x];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || block_start) begin
      for (int l = 0; l < PATHS; l++) begin
        for (int x = 0; x < MAX_LOG_N; x++) begin
          pointer[l][x] <= 3'(l);
        end
      end
      path_valid <= PATHS'(1);
    end else if (node_done) begin
      pointer <= pointer_next;
      path_valid <= slot_valid;
    end
  end

  // LANE SELECT
  logic [PATHS-1:0][2:0] issue_path;
  logic [PATHS-1:0][PATHS-1:0] selected;
  logic [PATHS-1:0] read_enable;

  always_comb begin
    for (int l = 0; l < PATHS; l++) begin
      issue_path[l] = issue_first && issue_stage < 4'(MAX_LOG_N) ? pointer[l][issue_stage] : 3'(l);
    end
  end

  always_comb begin
    read_enable = '0;
    for (int l = 0; l < PATHS; l++) begin
      if (path_valid[l]) begin
        read_enable[issue_path[l]] = 1'b1;
      end
    end
    // A read released with node_done precedes the pointer update, so it reads every bank.
    if (issue_release) begin
      read_enable = '1;
    end
    if (!(issue_valid && !hold && issue_source == SOURCE_BANK)) begin
      read_enable = '0;
    end
  end

  // The lane select is kept one-hot so that the crossbar is a plain AND-OR. A channel read selects no path.
  always_ff @(posedge clk) begin
    if (issue_valid && !hold) begin
      for (int l = 0; l < PATHS; l++) begin
        selected[l] <= issue_source == SOURCE_BANK ? PATHS'(1) << issue_path[l] : '0;
      end
    end
  end

  always_comb begin
    for (int l = 0; l < PATHS; l++) begin
      for (int side = 0; side < 2; side++) begin
        if (data_lane[l][side].source == SOURCE_FLOP) begin
          lane_select[l][side] = PATHS'(1) << pointer[l][data_lane[l][side].stage[1:0]];
        end else if (data_lane[l][side].first && data_lane[l][side].source == SOURCE_BANK) begin
          lane_select[l][side] = PATHS'(1) << pointer[l][data_lane[l][side].stage];
        end else begin
          lane_select[l][side] = selected[l];
        end
      end
    end
  end

  // BANKS
  for (genvar m = 0; m < PATHS; m++) begin : path
    for (genvar h = 0; h < 2; h++) begin : half
      pdec_regfile_64x64 bank (
        .clk(ram_clk),
        .clock_enable(ram_clock_enable),
        .rst(rst),
        .scan_en(scan_en),
        .read_enable(read_enable[m]),
        .read_address(issue_address),
        .read_data(bank_data[m][h]),
        .write_enable(out_bank_write && path_valid[m] && out_bank == 1'(h)),
        .write_address(out_address),
        .write_data(out_word[m])
      );
    end
  end

  // FLOP STAGES
  always_ff @(posedge clk) begin
    if (out_flop_write) begin
      for (int m = 0; m < PATHS; m++) begin
        case (out_flop_stage)
          2'd3: stage3[m] <= out_word[m];
          2'd2: stage2[m] <= out_word[m][3:0];
          default: stage1[m] <= out_word[m][1:0];
        endcase
      end
    end
  end

endmodule
