// Path crossbar: routes a bank pair, the channel pair or a flop-held stage to each lane of the f/g array.
module pdec_path_crossbar
  import pdec_pkg::*;
(
  input  lane_data_t [PATHS-1:0][1:0] data_lane,      // controls of lane l, operand a (0) or b (1)
  input  logic [PATHS-1:0][1:0][PATHS-1:0] lane_select, // one-hot path per lane and operand, zero for the channel

  input  logic [PATHS-1:0][1:0][63:0] bank_data,
  input  logic [63:0] chan_first,
  input  logic [63:0] chan_second,
  input  logic [PATHS-1:0][1:0][7:0] stage1,
  input  logic [PATHS-1:0][3:0][7:0] stage2,
  input  logic [PATHS-1:0][7:0][7:0] stage3,

  output logic [PATHS-1:0][1:0][PE_COUNT-1:0][7:0] operand
);

  localparam logic [1:0] SOURCE_CHANNEL = 2'd1;
  localparam logic [1:0] SOURCE_FLOP = 2'd2;
  localparam logic [1:0] SOURCE_PASS = 2'd3;
  localparam bit HALVES = PE_COUNT < WORD_LLRS;
  localparam int LANE_BITS = 8 * PE_COUNT;

  // At P = 4 a token takes LLRs 0 to 3 or 4 to 7 of a word.
  function automatic logic [LANE_BITS-1:0] word_half(input logic [63:0] word, input logic half);
    return LANE_BITS'(word >> (HALVES && half ? LANE_BITS : 0));
  endfunction

  // PATH WORDS
  // The operand side of path m uses lane m's copy of the controls. A flop stage is split into first and second
  // half like a bank pair, so banks and flops share the lane select.
  logic [PATHS-1:0][1:0][PE_COUNT-1:0][7:0] path_word;

  always_comb begin
    for (int m = 0; m < PATHS; m++) begin
      for (int side = 0; side < 2; side++) begin
        path_word[m][side] = word_half(bank_data[m][side], data_lane[m][side].half);
        if (data_lane[m][side].source == SOURCE_FLOP) begin
          path_word[m][side] = '0;
          case (data_lane[m][side].stage[1:0])
            2'd3: begin
              for (int k = 0; k < 4; k++) begin
                path_word[m][side][k] = stage3[m][k + 4 * side];
              end
            end
            2'd2: begin
              for (int k = 0; k < 2; k++) begin
                path_word[m][side][k] = stage2[m][k + 2 * side];
              end
            end
            default: begin
              path_word[m][side][0] = stage1[m][side];
            end
          endcase
        end
      end
    end
  end

  // LANES
  // A node at the root takes the channel words through a g step with a zero first operand.
  logic [PATHS-1:0][1:0][63:0] channel;

  always_comb begin
    for (int l = 0; l < PATHS; l++) begin
      for (int side = 0; side < 2; side++) begin
        channel[l][side] = '0;
        if (data_lane[l][side].source == SOURCE_CHANNEL) begin
          channel[l][side] = side == 0 ? chan_first : chan_second;
        end else if (data_lane[l][side].source == SOURCE_PASS && side == 1) begin
          channel[l][side] = data_lane[l][side].pass_first ? chan_first : chan_second;
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < PATHS; l++) begin
      for (int side = 0; side < 2; side++) begin
        operand[l][side] = word_half(channel[l][side], data_lane[l][side].half);
        for (int m = 0; m < PATHS; m++) begin
          operand[l][side] = operand[l][side] | (path_word[m][side] & {LANE_BITS{lane_select[l][side][m]}});
        end
      end
    end
  end

endmodule
