// Input stream unit with descriptor check, malformed-block draining and the two channel buffers.
module pdec_llr_in
  import pdec_pkg::*;
(
  input  logic clk,                      // ungated core clock
  input  logic rst,
  input  logic scan_en,
  input  logic enable,                   // CTRL.enable, synchronized

  input  logic llr_valid,
  output logic llr_ready,
  input  logic llr_last,
  input  logic [63:0] llr_data,

  output logic head_valid,
  output descriptor_t head_descriptor,
  output logic [7:0] head_fill_words,
  output logic head_complete,
  output logic head_abort,               // pulse, the head block was dropped while being received
  input  logic head_free,

  input  logic chan_read_enable,
  input  logic [5:0] chan_read_address,
  output logic [63:0] chan_read_first,
  output logic [63:0] chan_read_second,

  output logic [1:0] buffer_busy,
  output logic receiving,
  output logic block_accepted,
  output logic block_dropped
);

  typedef enum logic [1:0] {
    EXPECT_DESCRIPTOR = 2'd0,
    IN_BLOCK = 2'd1,
    DRAINING = 2'd2
  } mode_t;

  // PORT REGISTERS
  logic port_valid;
  logic port_last;
  logic [63:0] port_data;
  logic ready;
  logic ready_delayed;
  logic beat;

  always_ff @(posedge clk) begin
    port_valid <= llr_valid;
    port_last <= llr_last;
    port_data <= llr_data;
  end

  assign beat = port_valid & ready_delayed;
  assign llr_ready = ready;

  // DESCRIPTOR CHECK
  descriptor_t descriptor;
  logic [10:0] code_length;
  logic polar_ok;
  logic small_ok;
  logic descriptor_ok;

  assign descriptor = port_data;
  assign code_length = 11'd1 << descriptor.log_n;

  assign polar_ok = descriptor.code_type == CODE_POLAR
                    && descriptor.log_n >= 4'd5
                    && descriptor.log_n <= 4'd10
                    && descriptor.info_bits != 11'd0
                    && descriptor.info_bits <= code_length
                    && descriptor.crc_type <= CRC_11;

  assign small_ok = descriptor.code_type == CODE_SMALL
                    && descriptor.log_n == 4'd5
                    && descriptor.info_bits >= 11'd3
                    && descriptor.info_bits <= 11'd11
                    && descriptor.crc_type == CRC_NONE;

  assign descriptor_ok = polar_ok | small_ok;

  // -128 CLIPPING
  logic [63:0] clipped;

  always_comb begin
    for (int j = 0; j < WORD_LLRS; j++) begin
      clipped[8 * j +: 8] = port_data[8 * j +: 8] == 8'h80 ? 8'h81 : port_data[8 * j +: 8];
    end
  end

  // BLOCK STATE
  mode_t mode;
  logic [6:0] count;                     // LLR beats of the current block so far
  logic at_final;                        // the next LLR beat is the N/8-th
  logic [6:0] final_count;               // N/8 - 2
  logic [6:0] half_select;               // N/16, one hot
  logic [5:0] half_mask;                 // N/16 - 1
  logic alloc_pointer;
  logic head_pointer;
  logic [1:0] busy;
  logic [1:0] complete;
  logic [1:0][7:0] fill;
  descriptor_t [1:0] stored_descriptor;

  // BEAT CLASSIFICATION
  logic open_block;
  logic drop_descriptor;
  logic write_word;
  logic finish_block;
  logic abort_block;

  always_comb begin
    open_block = 1'b0;
    drop_descriptor = 1'b0;
    write_word = 1'b0;
    finish_block = 1'b0;
    abort_block = 1'b0;
    if (beat) begin
      case (mode)
        EXPECT_DESCRIPTOR: begin
          if (descriptor_ok && !port_last) begin
            open_block = 1'b1;
          end else begin
            drop_descriptor = 1'b1;
          end
        end
        IN_BLOCK: begin
          if (port_last == at_final) begin
            write_word = 1'b1;
            finish_block = at_final;
          end else begin
            abort_block = 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // NEXT STATE
  mode_t mode_next;
  logic at_final_next;
  logic alloc_next;
  logic [1:0] busy_next;

  always_comb begin
    mode_next = mode;
    if (beat) begin
      case (mode)
        EXPECT_DESCRIPTOR: begin
          if (open_block) begin
            mode_next = IN_BLOCK;
          end else if (!port_last) begin
            mode_next = DRAINING;
          end
        end
        IN_BLOCK: begin
          if (finish_block || (abort_block && port_last)) begin
            mode_next = EXPECT_DESCRIPTOR;
          end else if (abort_block) begin
            mode_next = DRAINING;
          end
        end
        default: begin
          if (port_last) begin
            mode_next = EXPECT_DESCRIPTOR;
          end
        end
      endcase
    end
  end

  always_comb begin
    at_final_next = at_final;
    if (open_block) begin
      at_final_next = 1'b0;
    end else if (write_word) begin
      at_final_next = !at_final && count == final_count;
    end
  end

  assign alloc_next = finish_block ? ~alloc_pointer : alloc_pointer;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      busy_next[b] = busy[b];
      if (open_block && alloc_pointer == 1'(b)) begin
        busy_next[b] = 1'b1;
      end
      if (abort_block && alloc_pointer == 1'(b)) begin
        busy_next[b] = 1'b0;
      end
      if (head_free && head_pointer == 1'(b)) begin
        busy_next[b] = 1'b0;
      end
    end
  end

  // READY
  // llr_ready is registered, so it is decided one beat ahead. It falls only where the next beat could be a
  // descriptor that finds no free buffer or CTRL.enable low. The beat after a block ended early by llr_last
  // cannot be foreseen, but the dropped block has just released its buffer.
  logic descriptor_possible;
  logic target_buffer;
  logic ready_next;

  assign descriptor_possible = mode_next != IN_BLOCK || (at_final_next && ready);
  assign target_buffer = mode_next == IN_BLOCK ? ~alloc_next : alloc_next;
  assign ready_next = !descriptor_possible || (enable && !busy_next[target_buffer]);

  // REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      ready_delayed <= 1'b0;
      mode <= EXPECT_DESCRIPTOR;
      count <= '0;
      at_final <= 1'b0;
      alloc_pointer <= 1'b0;
      head_pointer <= 1'b0;
      busy <= '0;
      complete <= '0;
      fill <= '0;
      block_accepted <= 1'b0;
      block_dropped <= 1'b0;
      head_abort <= 1'b0;
    end else begin
      ready <= ready_next;
      ready_delayed <= ready;
      mode <= mode_next;
      at_final <= at_final_next;
      alloc_pointer <= alloc_next;
      busy <= busy_next;
      block_accepted <= finish_block;
      block_dropped <= drop_descriptor | abort_block;
      head_abort <= abort_block && alloc_pointer == head_pointer;

      if (open_block) begin
        count <= '0;
      end else if (write_word) begin
        count <= count + 7'd1;
      end

      if (head_free) begin
        head_pointer <= ~head_pointer;
      end

      for (int b = 0; b < 2; b++) begin
        if (open_block && alloc_pointer == 1'(b)) begin
          fill[b] <= '0;
          complete[b] <= 1'b0;
        end
        if (write_word && alloc_pointer == 1'(b)) begin
          fill[b] <= fill[b] + 8'd1;
        end
        if (finish_block && alloc_pointer == 1'(b)) begin
          complete[b] <= 1'b1;
        end
        if (head_free && head_pointer == 1'(b)) begin
          complete[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open_block) begin
      stored_descriptor[alloc_pointer] <= descriptor;
      half_select <= 7'd1 << (descriptor.log_n - 4'd4);
      half_mask <= 6'((7'd1 << (descriptor.log_n - 4'd4)) - 7'd1);
      final_count <= 7'((8'd1 << (descriptor.log_n - 4'd3)) - 8'd2);
    end
  end

  // CHANNEL BUFFERS
  // Buffer b holds one block in two macros, the first and second halves of its LLRs. Beat j of the block goes to
  // word j of the first half, or word j - N/16 of the second half.
  logic second_half;
  logic [5:0] write_address;
  logic read_buffer;
  logic [1:0][1:0][63:0] read_word;

  assign second_half = |(count & half_select);
  assign write_address = count[5:0] & half_mask;

  for (genvar b = 0; b < 2; b++) begin : buffer
    for (genvar h = 0; h < 2; h++) begin : half
      pdec_regfile_64x64 channel_ram (
        .clk(clk),
        .clock_enable(1'b1),
        .rst(rst),
        .scan_en(scan_en),
        .read_enable(chan_read_enable && head_pointer == 1'(b)),
        .read_address(chan_read_address),
        .read_data(read_word[b][h]),
        .write_enable(write_word && alloc_pointer == 1'(b) && second_half == 1'(h)),
        .write_address(write_address),
        .write_data(clipped)
      );
    end
  end

  always_ff @(posedge clk) begin
    if (chan_read_enable) begin
      read_buffer <= head_pointer;
    end
  end

  assign chan_read_first = read_buffer ? read_word[1][0] : read_word[0][0];
  assign chan_read_second = read_buffer ? read_word[1][1] : read_word[0][1];

  // HEAD BLOCK AND STATUS
  assign head_valid = busy[head_pointer];
  assign head_descriptor = stored_descriptor[head_pointer];
  assign head_fill_words = fill[head_pointer];
  assign head_complete = complete[head_pointer];
  assign buffer_busy = busy;
  assign receiving = beat || mode != EXPECT_DESCRIPTOR || block_accepted || block_dropped || head_abort;

endmodule
