// Partial-sum network of the polar core, with the left-subtree combine that feeds each g step.
module pdec_psum
  import pdec_pkg::*;
(
  input  logic clk,
  input  logic ram_clk,                // ungated core clock for the macro clock gates
  input  logic ram_clock_enable,
  input  logic rst,
  input  logic scan_en,

  input  logic hold,

  // node end
  input  logic node_done,
  input  logic [PATHS-1:0][2:0] slot_origin,
  input  logic [PATHS-1:0][31:0] slot_beta,
  input  logic [PATHS-1:0] slot_beta_uniform,
  input  logic [2:0] done_offset,                      // first leaf of the finished node within its word
  input  logic [3:0] done_stage,
  input  logic [1:0] done_type,

  // issue stage
  input  logic issue_read,
  input  logic [6:0] issue_address,

  // data stage
  input  path_psum_t [PATHS-1:0] data_path,           // one copy of the controls per path
  input  logic data_combine,
  input  logic data_stack_write,
  input  logic [2:0] data_stack_index,
  input  logic [PATHS-1:0][MAX_LOG_N-1:0][2:0] pointer,
  output logic [PATHS-1:0][7:0] beta,

  // PE stage
  input  logic pe_write,
  input  logic [6:0] pe_address
);

  // NODE CODEWORD
  // The finished node's codeword is kept for the root words of the next g step, which may still be streaming
  // when the list unit starts on the next node.
  logic [PATHS-1:0][31:0] node_beta;
  logic [PATHS-1:0] node_uniform;
  logic [3:0] node_stage;
  logic [PATHS-1:0][7:0] word_psum;                  // partial sums inside the current 8-leaf word
  logic [PATHS-1:0][31:0] beta_used;

  always_comb begin
    for (int l = 0; l < PATHS; l++) begin
      beta_used[l] = done_type == NODE_RATE0 ? 32'd0 : slot_beta[l];
    end
  end

  // WORD UPDATE
  // Nodes below 8 leaves land in the word flops. The combine runs up to the first left child or the word edge.
  logic [3:0] end_offset;                              // node end within the word, 1 to 8
  logic [3:0] end_zeros;
  logic [PATHS-1:0][7:0] word_next;

  assign end_offset = 4'(done_offset) + (4'd1 << done_stage[1:0]);

  always_comb begin
    if (end_offset[0]) begin
      end_zeros = 4'd0;
    end else if (end_offset[1]) begin
      end_zeros = 4'd1;
    end else if (end_offset[2]) begin
      end_zeros = 4'd2;
    end else begin
      end_zeros = 4'd3;
    end
  end

  always_comb begin
    for (int l = 0; l < PATHS; l++) begin
      word_next[l] = word_psum[slot_origin[l]];
      if (done_stage < 4'd3) begin
        for (int i = 0; i < 4; i++) begin
          if (i < (1 << done_stage)) begin
            word_next[l][done_offset + 3'(i)] = beta_used[l][i];
          end
        end
        for (int v = 1; v <= 3; v++) begin
          if (4'(v) > done_stage && 4'(v) <= end_zeros) begin
            for (int j = 0; j < 8; j++) begin
              if (4'(j) >= end_offset - 4'(1 << v) && 4'(j) < end_offset - 4'(1 << (v - 1))) begin
                word_next[l][j] = word_next[l][j] ^ word_next[l][j + (1 << (v - 1))];
              end
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (node_done) begin
      word_psum <= word_next;
      node_beta <= beta_used;
      node_uniform <= done_type == NODE_RATE0 ? '0 : slot_beta_uniform;
      node_stage <= done_stage;
    end
  end

  // ROOT WORD
  logic [PATHS-1:0][7:0] root;

  always_comb begin
    for (int l = 0; l < PATHS; l++) begin
      if (node_stage < 4'd3) begin
        root[l] = word_psum[l];
      end else if (node_stage > 4'd5) begin
        root[l] = {8{node_uniform[l]}};
      end else begin
        root[l] = node_beta[l][8 * data_path[l].root_word +: 8];
      end
    end
  end

  // MEMORY
  logic [63:0] read_data;
  logic [PATHS-1:0][7:0] final_word;
  logic [PATHS-1:0][7:0] write_word;

  pdec_regfile_128x64 memory (
    .clk(ram_clk),
    .clock_enable(ram_clock_enable),
    .rst(rst),
    .scan_en(scan_en),
    .read_enable(issue_read && !hold),
    .read_address(issue_address),
    .read_data(read_data),
    .write_enable(pe_write && !hold),
    .write_address(pe_address),
    .write_data(write_word)
  );

  // COMBINE
  // A word of the left subtree is its stored value XOR the finished word it pairs with further right, which is
  // the root word or a word kept on the stack by popcount of the word counter.
  logic [5:1][PATHS-1:0][7:0] stack;
  logic [PATHS-1:0][7:0] stored;
  logic [PATHS-1:0][7:0] stack_word;

  always_comb begin
    for (int l = 0; l < PATHS; l++) begin
      stored[l] = read_data[8 * pointer[l][data_path[l].column] +: 8];
      stack_word[l] = data_path[l].stack_read == 3'd0 ? '0 : stack[data_path[l].stack_read][l];
    end
  end

  always_comb begin
    for (int l = 0; l < PATHS; l++) begin
      final_word[l] = (data_path[l].read ? stored[l] : 8'd0)
                      ^ (data_path[l].root ? root[l] : 8'd0)
                      ^ (data_path[l].from_stack ? stack_word[l] : 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && data_combine) begin
      write_word <= final_word;
      if (data_stack_write && data_stack_index != 3'd0) begin
        stack[data_stack_index] <= final_word;
      end
    end
  end

  // BETA TO THE PES
  // The high token of a word takes its bits from the word that the low token combined and still holds.
  always_comb begin
    for (int l = 0; l < PATHS; l++) begin
      if (data_path[l].flop_g) begin
        beta[l] = word_psum[l] >> data_path[l].flop_offset;
      end else if (PE_COUNT < WORD_LLRS && data_path[l].half) begin
        beta[l] = write_word[l] >> PE_COUNT;
      end else begin
        beta[l] = final_word[l];
      end
    end
  end

endmodule
