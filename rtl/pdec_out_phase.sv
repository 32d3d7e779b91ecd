// Output phase: walks the schedule in leaf order and packs the winner's information bits into output beats.
module pdec_out_phase
  import pdec_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic start,
  input  logic [7:0] sched_start,
  input  logic [10:0] info_bits,
  input  logic [15:0] tag,
  input  logic crc_pass,
  input  logic sched_error,              // header alone, with its schedule error bit
  output logic done,
  output logic crc_fail_event,

  output logic sched_read,
  output logic [7:0] sched_address,
  input  logic [63:0] sched_read_data,

  output logic bit_read,
  output logic [6:0] bit_address,
  input  logic [63:0] bit_data,

  output logic out_valid,
  output logic [31:0] out_data,
  output logic out_last,
  input  logic out_ready
);

  // BEAT REGISTER
  logic beat_free;
  logic stall;
  logic emit;
  logic [31:0] emit_data;
  logic emit_last;

  assign beat_free = !out_valid || out_ready;
  assign stall = emit && !beat_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      done <= 1'b0;
      crc_fail_event <= 1'b0;
    end else begin
      done <= out_valid && out_ready && out_last;
      crc_fail_event <= out_valid && out_ready && out_last && !crc_pass;
      if (start) begin
        out_valid <= 1'b1;
        out_data <= {1'b0, sched_error, CODE_POLAR, crc_pass, info_bits, tag};
        out_last <= sched_error;
      end else if (beat_free) begin
        out_valid <= emit;
        out_data <= emit_data;
        out_last <= emit_last;
      end
    end
  end

  // ENTRY FETCH
  // The schedule RAM holds its read data, so an entry waits on the read bus until the node stage takes it. A
  // forking node that opens a group of sixteen reads the group's slots in the cycle it is taken.
  logic walking;
  logic more_entries;
  logic entry_valid;
  logic group_read;
  logic [7:0] entry_address;
  logic [7:0] fork_index;
  logic [47:0] slot_group;
  sched_entry_t entry;
  logic take;
  logic entry_forking;
  logic entry_opens_group;
  logic fetch;
  logic pack_valid;
  logic ending;

  assign entry = sched_read_data;
  assign entry_forking = entry.node_type != NODE_RATE0;
  assign entry_opens_group = entry_forking && fork_index[3:0] == 4'd0;

  // NODE STAGE
  // A node takes one cycle per stored word that holds information bits, and at least one cycle.
  logic node_active;
  logic node_finishing;
  logic [2:0] words_left;
  logic [6:0] word_address;
  logic [1:0] word_index;
  logic [2:0] node_slot;
  logic [31:0] node_info;
  sched_entry_t node;
  logic [31:0] entry_span;
  logic [31:0] info_offsets;
  logic [2:0] entry_words;

  assign node_finishing = node_active && words_left == 3'd1;
  assign take = walking && entry_valid && !group_read && (!node_active || node_finishing) && !stall;
  assign fetch = walking && more_entries && !stall && (take ? !entry_opens_group && !entry.last : !entry_valid);

  assign entry_span = entry.stage >= 4'd5 ? 32'hFFFF_FFFF : (32'd1 << (5'd1 << entry.stage[2:0])) - 32'd1;

  always_comb begin
    case (entry.node_type)
      NODE_RATE1: info_offsets = entry_span & ~entry.pc_mask;
      NODE_SPC: info_offsets = entry_span & ~entry.pc_mask & ~32'd1;
      NODE_REP: info_offsets = (entry_span ^ (entry_span >> 1)) & ~entry.pc_mask;
      default: info_offsets = 32'd0;
    endcase
  end

  always_comb begin
    if (entry.node_type == NODE_RATE1 || entry.node_type == NODE_SPC) begin
      entry_words = entry.stage > 4'd3 ? 3'(1 << (entry.stage - 4'd3)) : 3'd1;
    end else begin
      entry_words = 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walking <= 1'b0;
      entry_valid <= 1'b0;
      group_read <= 1'b0;
      node_active <= 1'b0;
    end else if (start) begin
      walking <= !sched_error;
      more_entries <= 1'b1;
      entry_valid <= 1'b0;
      group_read <= 1'b0;
      node_active <= 1'b0;
      entry_address <= sched_start;
      fork_index <= '0;
    end else if (!stall) begin
      group_read <= take && entry_opens_group;
      if (group_read) begin
        slot_group <= sched_read_data[47:0];
        node_slot <= sched_read_data[2:0];
      end

      if (fetch) begin
        entry_address <= entry_address + 8'd1;
      end
      entry_valid <= fetch || (entry_valid && !take);

      if (node_active) begin
        words_left <= words_left - 3'd1;
        word_address <= word_address + 7'd1;
        word_index <= word_index + 2'd1;
        if (node_finishing) begin
          node_active <= 1'b0;
          if (node.last) begin
            walking <= 1'b0;
          end
        end
      end

      if (take) begin
        node <= entry;
        node_active <= 1'b1;
        words_left <= entry_words;
        word_index <= '0;
        node_info <= info_offsets;
        more_entries <= !entry.last;
        if (entry.node_type == NODE_REP) begin
          word_address <= 7'((11'(entry.position) + (11'd1 << entry.stage) - 11'd1) >> 3);
        end else begin
          word_address <= entry.position[9:3];
        end
        if (entry_forking) begin
          fork_index <= fork_index + 8'd1;
          node_slot <= slot_group[3 * fork_index[3:0] +: 3];
        end
      end

      // The walk stops with the last information bit. Frozen nodes after it are not read, because the next block
      // may already fetch its first entries through the same port.
      if (pack_valid && ending) begin
        walking <= 1'b0;
      end
    end
  end

  assign sched_read = fetch || (take && entry_opens_group);
  assign sched_address = take && entry_opens_group ? 8'(TRACE_BASE) + {1'b0, fork_index[7:4], 3'd0} : entry_address;

  // WORD READS
  logic [7:0] word_mask;

  always_comb begin
    if (node.node_type == NODE_RATE0) begin
      word_mask = 8'd0;
    end else if (node.node_type == NODE_REP && node.stage > 4'd5) begin
      word_mask = 8'h80;
    end else if (node.stage < 4'd3) begin
      word_mask = node_info[7:0] << node.position[2:0];
    end else if (node.node_type == NODE_REP) begin
      word_mask = node_info[8 * ((1 << (node.stage - 4'd3)) - 1) +: 8];
    end else begin
      word_mask = node_info[8 * word_index +: 8];
    end
  end

  assign bit_read = node_active && !stall && word_mask != 8'd0;
  assign bit_address = word_address;

  // PACKING
  // Selected bits are compacted to the low end and appended to the bits waiting for the next beat.
  logic data_valid;
  logic [2:0] data_slot;
  logic [7:0] selected;
  logic [7:0] compact;
  logic [7:0] pack_bits;
  logic [3:0] pack_count;
  logic [30:0] pending;
  logic [4:0] pending_count;
  logic [10:0] bits_total;
  logic [39:0] merged;
  logic [5:0] merged_count;
  logic [10:0] total_next;

  // The compaction is planned from the mask at the read, so only a select per bit follows the RAM.
  logic [7:0][2:0] plan_source;
  logic [3:0] plan_count;
  logic [7:0][2:0] data_source;
  logic [3:0] data_count;

  always_comb begin
    plan_source = '0;
    plan_count = '0;
    for (int j = 0; j < 8; j++) begin
      if (word_mask[j]) begin
        plan_source[plan_count[2:0]] = 3'(j);
        plan_count = plan_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      data_valid <= 1'b0;
      pack_valid <= 1'b0;
    end else if (!stall) begin
      data_valid <= bit_read;
      data_source <= plan_source;
      data_count <= plan_count;
      data_slot <= group_read ? sched_read_data[2:0] : node_slot;
      pack_valid <= data_valid;
      pack_bits <= compact;
      pack_count <= data_count;
    end
  end

  assign selected = bit_data[8 * data_slot +: 8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      compact[k] = 4'(k) < data_count ? selected[data_source[k]] : 1'b0;
    end
  end

  assign merged = {9'd0, pending} | ({32'd0, pack_bits} << pending_count);
  assign merged_count = 6'(pending_count) + 6'(pack_count);
  assign total_next = bits_total + 11'(pack_count);
  assign ending = total_next == info_bits;

  // When the last bits overflow a full beat, the remainder goes out as one more beat.
  logic flush;

  always_comb begin
    emit = 1'b0;
    emit_data = merged[31:0];
    emit_last = 1'b0;
    if (flush) begin
      emit = 1'b1;
      emit_data = {1'b0, pending};
      emit_last = 1'b1;
    end else if (pack_valid && (merged_count >= 6'd32 || ending)) begin
      emit = 1'b1;
      emit_last = ending && merged_count <= 6'd32;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      flush <= 1'b0;
    end else if (!stall) begin
      flush <= pack_valid && ending && merged_count > 6'd32;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pending <= '0;
      pending_count <= '0;
      bits_total <= '0;
    end else if (pack_valid && !stall) begin
      bits_total <= total_next;
      if (merged_count >= 6'd32) begin
        pending <= 31'(merged[39:32]);
        pending_count <= 5'(merged_count - 6'd32);
      end else begin
        pending <= merged[30:0];
        pending_count <= 5'(merged_count);
      end
    end
  end

  logic unused_fields;

  assign unused_fields = ^{node.pc_mask, node.reserved};

endmodule
