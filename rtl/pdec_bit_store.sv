// Decoded-bit store: every node's u bits per slot at the node's leaf positions, eight slots to a word.
module pdec_bit_store
  import pdec_pkg::*;
(
  input  logic clk,
  input  logic ram_clk,                // ungated core clock for the macro clock gates
  input  logic ram_clock_enable,
  input  logic rst,
  input  logic scan_en,

  input  logic node_done,
  input  logic [PATHS-1:0][31:0] slot_u,
  input  logic [PATHS-1:0] slot_beta_uniform,
  input  logic [9:0] done_position,
  input  logic [3:0] done_stage,
  input  logic [1:0] done_type,

  input  logic read_enable,
  input  logic [6:0] read_address,
  output logic [63:0] read_data
);

  // NODE CAPTURE
  logic [10:0] node_end;
  logic small_node;
  logic [PATHS-1:0][7:0] gather;                     // leaves of the current word from nodes below 8 leaves
  logic [PATHS-1:0][7:0] gather_next;
  logic [PATHS-1:0][7:0] single_next;
  logic [PATHS-1:0][31:0] node_u;

  assign node_end = 11'(done_position) + (11'd1 << done_stage);
  assign small_node = done_stage < 4'd3;

  always_comb begin
    for (int l = 0; l < PATHS; l++) begin
      gather_next[l] = gather[l];
      for (int i = 0; i < 4; i++) begin
        if (i < (1 << done_stage)) begin
          gather_next[l][3'(done_position) + 3'(i)] = slot_u[l][i];
        end
      end
    end
  end

  // A REP node of 8 leaves or more has one information leaf, the last, so only its word is stored.
  always_comb begin
    for (int l = 0; l < PATHS; l++) begin
      single_next[l] = 8'd0;
      if (done_stage > 4'd5) begin
        single_next[l][7] = slot_beta_uniform[l];
      end else begin
        // Unsigned terms keep the index of leaf 31 from reading as -1 (a signed cast stays signed).
        single_next[l][7] = slot_u[l][5'((32'd1 << done_stage) - 32'd1)];
      end
    end
  end

  // WRITE SEQUENCE
  logic [2:0] words_left;
  logic [6:0] write_address;
  logic [1:0] word_index;
  logic from_capture;
  logic [PATHS-1:0][7:0] single_word;
  logic [PATHS-1:0][7:0] write_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      words_left <= '0;
    end else if (node_done) begin
      word_index <= '0;
      if (small_node) begin
        gather <= gather_next;
        words_left <= node_end[2:0] == 3'd0 ? 3'd1 : 3'd0;
        write_address <= done_position[9:3];
        from_capture <= 1'b0;
        single_word <= gather_next;
      end else if (done_type == NODE_REP) begin
        words_left <= 3'd1;
        write_address <= 7'(node_end[10:3] - 8'd1);
        from_capture <= 1'b0;
        single_word <= single_next;
      end else if (done_type == NODE_RATE0) begin
        words_left <= 3'd0;
      end else begin
        words_left <= 3'(1 << (done_stage - 4'd3));
        write_address <= done_position[9:3];
        from_capture <= 1'b1;
        node_u <= slot_u;
      end
    end else if (words_left != 3'd0) begin
      words_left <= words_left - 3'd1;
      write_address <= write_address + 7'd1;
      word_index <= word_index + 2'd1;
    end
  end

  always_comb begin
    for (int l = 0; l < PATHS; l++) begin
      write_word[l] = from_capture ? node_u[l][8 * word_index +: 8] : single_word[l];
    end
  end

  pdec_regfile_128x64 memory (
    .clk(ram_clk),
    .clock_enable(ram_clock_enable),
    .rst(rst),
    .scan_en(scan_en),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .write_enable(words_left != 3'd0),
    .write_address(write_address),
    .write_data(write_word)
  );

endmodule
