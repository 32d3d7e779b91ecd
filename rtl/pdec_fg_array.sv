// f/g array: PE input registers, the PEs of every path and the output registers.
module pdec_fg_array
  import pdec_pkg::*;
(
  input  logic clk,

  input  logic hold,
  input  lane_data_t [PATHS-1:0][1:0] data_lane,
  input  lane_pe_t [PATHS-1:0][1:0] pe_lane,
  input  logic [PATHS-1:0][1:0][PE_COUNT-1:0][7:0] operand,
  input  logic [PATHS-1:0][7:0] beta_in,

  output logic [PATHS-1:0][7:0][7:0] out_word
);

  localparam bit HALVES = PE_COUNT < WORD_LLRS;

  // PE INPUT REGISTERS
  logic [PATHS-1:0][1:0][PE_COUNT-1:0][7:0] operand_input;
  logic [PATHS-1:0][PE_COUNT-1:0] input_beta;
  logic [PATHS-1:0][PE_COUNT-1:0][7:0] result;
  logic [PATHS-1:0][1:0][PE_COUNT-1:0][7:0] chain;

  // CHAIN SPLIT
  // A chained step reads the stage just computed straight from the PE results, first half against second half.
  // At P = 4 the stage-3 step follows the high token, so its first half is already in the output register.
  logic [PATHS-1:0][7:0][7:0] stage3;
  logic [PATHS-1:0][7:0][7:0] aligned;                 // PE results at the LLR positions of the token's half

  for (genvar l = 0; l < PATHS; l++) begin : lane_stage3
    if (HALVES) begin : halves
      assign stage3[l] = {result[l], out_word[l][3:0]};
      assign aligned[l] = {result[l], result[l]};
    end else begin : whole
      assign stage3[l] = result[l];
      assign aligned[l] = result[l];
    end
  end

  always_comb begin
    chain = '0;
    for (int l = 0; l < PATHS; l++) begin
      for (int side = 0; side < 2; side++) begin
        case (pe_lane[l][side].chain_stage)
          2'd3: begin
            for (int k = 0; k < 4; k++) begin
              chain[l][side][k] = stage3[l][k + 4 * side];
            end
          end
          2'd2: begin
            for (int k = 0; k < 2; k++) begin
              chain[l][side][k] = result[l][k + 2 * side];
            end
          end
          default: begin
            chain[l][side][0] = result[l][side];
          end
        endcase
      end
    end
  end

  for (genvar l = 0; l < PATHS; l++) begin : lane_input
    for (genvar side = 0; side < 2; side++) begin : side_input
      always_ff @(posedge clk) begin
        if (!hold) begin
          if (pe_lane[l][side].chain) begin
            operand_input[l][side] <= chain[l][side];
          end else if (data_lane[l][side].load) begin
            operand_input[l][side] <= operand[l][side];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!hold && !pe_lane[l][0].chain && data_lane[l][0].load) begin
        input_beta[l] <= beta_in[l][PE_COUNT-1:0];
      end
    end
  end

  // PES
  for (genvar l = 0; l < PATHS; l++) begin : lane
    for (genvar k = 0; k < PE_COUNT; k++) begin : pe
      pdec_fg_pe element (
        .op_g(pe_lane[l][k / (PE_COUNT / 2)].op_g),
        .a(operand_input[l][0][k]),
        .b(operand_input[l][1][k]),
        .beta(input_beta[l][k]),
        .result(result[l][k])
      );
    end
  end

  // OUTPUT REGISTERS
  // At P = 4 the low token loads LLRs 0 to 3 and the high token LLRs 4 to 7.
  for (genvar l = 0; l < PATHS; l++) begin : lane_output
    for (genvar side = 0; side < 2; side++) begin : side_output
      always_ff @(posedge clk) begin
        if (!hold && pe_lane[l][side].load && (!HALVES || pe_lane[l][side].half == 1'(side))) begin
          out_word[l][4 * side +: 4] <= aligned[l][4 * side +: 4];
        end
      end
    end
  end

endmodule
