// Output phase: walks the leaves in order and packs the winner's information bits into output beats.
module pdec_out_phase
  import pdec_pkg::*;
(
  input  logic clk,
  input  logic ram_clk,                  // ungated core clock for the leaf maps' row gates
  input  logic ram_clock_enable,
  input  logic rst,
  input  logic scan_en,

  // leaf maps, written from the decoder's read of each entry
  input  logic block_start,
  input  logic map_write,
  input  logic [4:0] map_row,
  input  logic [31:0] map_info,
  input  logic [31:0] map_fork,

  input  logic start,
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

  // LEAF MAPS
  // The decoder reads each schedule entry once, and a ring commit may change the entry after that read. The walk
  // therefore never reads the schedule's code area. It works from two maps written at the decoder's read, a row of
  // 32 leaves at a time: the leaves that carry output bits, and the first leaf of every forking node. Every row has
  // a clock gate of its own, open for a write, a shift or the clear at the block start, so a map flop needs only the
  // shift select. The gates hang on the ungated clock with the root gate's enable as a term, as the memories' gates
  // do. Behind the root gate they would be the deepest branches of the tree, and the tree builder would delay the
  // ungated registers to balance them.
  //
  // The walk reads the lowest row. When it moves on to the next row, both maps shift down by a row in the following
  // cycle, and the walk reads row 1 in that cycle. The gates' enable then comes straight from a register, because a
  // gate's enable has to arrive a tree's insertion delay ahead of the flops' clock.
  logic [31:0][31:0] info_map;
  logic [31:0][31:0] fork_map;
  logic map_clear;
  logic shift;                                         // registered, the cycle after the walk leaves a row
  logic [31:0] info_in;
  logic [31:0] fork_in;

  assign map_clear = rst | block_start;
  assign info_in = map_clear ? '0 : map_info;
  assign fork_in = map_clear ? '0 : map_fork;

  for (genvar row = 0; row < 32; row++) begin : g_row
    logic row_clk;
    logic [31:0] info_above;
    logic [31:0] fork_above;

    if (row == 31) begin : g_top
      assign info_above = '0;
      assign fork_above = '0;
    end else begin : g_below
      assign info_above = info_map[row + 1];
      assign fork_above = fork_map[row + 1];
    end

    pdec_clock_gate row_gate (
      .clk(ram_clk),
      .enable((map_clear | shift | (map_write & (map_row == 5'(row)))) & ram_clock_enable),
      .scan_en(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      info_map[row] <= shift ? info_above : info_in;
      fork_map[row] <= shift ? fork_above : fork_in;
    end
  end

  // WALK
  // One cycle per stretch of a word that belongs to one node, so a word is read once for every forking node that
  // starts inside it and once more for leaves ahead of the first. From the end of a word the walk goes on to the
  // next word of its row of 32 leaves that holds an output leaf or a node start, or else to the next row, so a
  // stretch of frozen leaves costs a cycle a row. A forking node that opens a group of sixteen first reads the
  // group's slots from the trace area, which costs a cycle.
  logic walking;
  logic group_read;
  logic [1:0] word_address;                           // word of row 0
  logic [4:0] rows_passed;
  logic [2:0] offset;
  logic [7:0] fork_index;
  logic [47:0] slot_group;
  logic [2:0] node_slot;
  logic [31:0] info_row;
  logic [31:0] fork_row;
  logic [7:0] info_word;
  logic [7:0] fork_word;
  logic [7:0] rest;
  logic [7:0] later_forks;
  logic [7:0] segment;
  logic [2:0] next_offset;
  logic [3:0] row_words;
  logic [3:0] later_words;
  logic [1:0] next_word;
  logic next_row;
  logic current_empty;
  logic fork_here;
  logic needs_group;
  logic advance;
  logic word_end;
  logic move;
  logic [2:0] read_slot;
  logic pack_valid;
  logic ending;

  assign info_row = shift ? info_map[1] : info_map[0];
  assign fork_row = shift ? fork_map[1] : fork_map[0];
  assign info_word = info_row[8 * word_address +: 8];
  assign fork_word = fork_row[8 * word_address +: 8];
  assign rest = 8'hFF << offset;
  assign current_empty = ((info_word | fork_word) & rest) == 8'd0;
  assign fork_here = fork_word[offset];
  assign later_forks = fork_word & rest & ~(8'd1 << offset);

  // The stretch runs from the offset up to the next node start in the word, or to its end.
  always_comb begin
    segment = rest;
    next_offset = '0;
    for (int j = 7; j > 0; j--) begin
      if (later_forks[j]) begin
        segment = rest & ~(8'hFF << j);
        next_offset = 3'(j);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      row_words[k] = (info_row[8 * k +: 8] | fork_row[8 * k +: 8]) != 8'd0;
    end
    later_words = row_words & (4'b1110 << word_address);
    next_word = '0;
    next_row = 1'b1;
    for (int k = 3; k > 0; k--) begin
      if (later_words[k]) begin
        next_word = 2'(k);
        next_row = 1'b0;
      end
    end
  end

  assign word_end = later_forks == 8'd0;
  assign needs_group = fork_here && fork_index[3:0] == 4'd0 && !group_read;
  assign advance = walking && !current_empty && !needs_group && !stall;
  assign move = walking && !stall && (current_empty || (advance && word_end));

  always_comb begin
    if (fork_here && group_read) begin
      read_slot = sched_read_data[2:0];
    end else if (fork_here) begin
      read_slot = slot_group[3 * fork_index[3:0] +: 3];
    end else begin
      read_slot = node_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (map_clear) begin
      shift <= 1'b0;
    end else begin
      shift <= move && next_row;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walking <= 1'b0;
      group_read <= 1'b0;
    end else if (start) begin
      walking <= !sched_error;
      group_read <= 1'b0;
      word_address <= '0;
      rows_passed <= '0;
      offset <= '0;
      fork_index <= '0;
    end else if (!stall) begin
      group_read <= walking && needs_group;
      if (group_read) begin
        slot_group <= sched_read_data[47:0];
      end

      if (advance) begin
        offset <= next_offset;
        if (fork_here) begin
          fork_index <= fork_index + 8'd1;
          node_slot <= read_slot;
        end
      end
      if (move) begin
        offset <= '0;
        word_address <= next_word;
        if (next_row) begin
          rows_passed <= rows_passed + 5'd1;
          if (rows_passed == 5'd31) begin
            walking <= 1'b0;
          end
        end
      end

      // The walk stops with the last information bit.
      if (pack_valid && ending) begin
        walking <= 1'b0;
      end
    end
  end

  assign sched_read = walking && needs_group && !stall;
  assign sched_address = 8'(TRACE_BASE) + {1'b0, fork_index[7:4], 3'd0};

  // WORD READS
  logic [7:0] word_mask;

  assign word_mask = info_word & segment;
  assign bit_read = advance && word_mask != 8'd0;
  assign bit_address = {rows_passed, word_address};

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
      data_slot <= read_slot;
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

  logic unused_read;

  assign unused_read = ^sched_read_data[63:48];

endmodule
