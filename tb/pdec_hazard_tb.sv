`timescale 1ns / 1ps

module pdec_hazard_tb;
  import pdec_pkg::*;

  // BENCH LIMITS
  localparam int MAX_WORDS = 256;
  localparam int SYNC_STAGES = 2;
  localparam int END_MARGIN = 256;      // as the main bench: a block ends within twice its count plus this
  localparam int QUIET_CYCLES = 64;     // after dec_last, before the next block is sent
  localparam int RESPONSE_LIMIT = 600;  // ring cycles after the last byte is sent
  localparam int DETAIL_LIMIT = 400;    // failure lines printed before the rest are only counted

  // The SCHED_HIGH packet is queued this many core cycles before its commit is meant to land: six bytes and
  // about two ring cycles for the write and the request's synchronizer. The figure is an estimate, so a landing
  // time is good to about a ring cycle either way.
  localparam int COMMIT_LEAD = 70;

  localparam int OUTCOME_NONE = 0;
  localparam int OUTCOME_LOADED = 1;
  localparam int OUTCOME_COMMITTED = 2;

  // RUN SETTINGS
  string test_name = "commit_rate1";
  string case_dir = "tests/cases";
  string case_name = "";
  real core_period_ns = 1.176;
  real ring_period_ns = 10.0;
  int step = 50;
  int watchdog_us = 2000;

  // VERDICT
  int error_count = 0;
  string first_error = "";
  bit finished = 1'b0;

  // DUT PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic llr_valid = 1'b0;
  logic llr_ready;
  logic llr_last = 1'b0;
  logic [63:0] llr_data = '0;
  logic dec_valid;
  logic dec_ready = 1'b1;
  logic dec_last;
  logic [31:0] dec_data;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  pdec dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_last(llr_last),
    .llr_data(llr_data),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_last(dec_last),
    .dec_data(dec_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CASE DATA
  logic [71:0] file_words [0:MAX_WORDS];
  int file_count = 0;

  logic [63:0] block_data [MAX_WORDS];
  bit block_last [MAX_WORDS];
  int block_beats = 0;
  logic [63:0] sched_entry [MAX_WORDS];
  int sched_address [MAX_WORDS];
  int sched_count = 0;
  logic [31:0] loaded_data [MAX_WORDS];   // output of the block as loaded
  bit loaded_last [MAX_WORDS];
  int loaded_beats = 0;
  logic [31:0] committed_data [MAX_WORDS]; // output of the block with the committed entry
  bit committed_last [MAX_WORDS];
  int committed_beats = 0;
  int commit_address = 0;
  logic [63:0] commit_entry = '0;
  logic [63:0] loaded_entry = '0;
  int block_cycles = 0;

  function automatic void fail(string message);
    if (error_count < DETAIL_LIMIT)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count == 0)
      first_error = message;
    error_count++;
  endfunction

  // Reads kind's file of the case into file_words. The first word is the count.
  task automatic read_case_file(input string kind);
    string path;
    path = {case_dir, "/", case_name, "_", kind, ".hex"};
    file_count = 0;
    file_words[0] = '1;
    $readmemh(path, file_words, 0, 0);
    if (&file_words[0]) begin
      fail({"case file missing: ", path});
      return;
    end
    if (file_words[0] > MAX_WORDS - 1) begin
      fail({"case file too large: ", path});
      return;
    end
    file_count = int'(file_words[0]);
    for (int i = 1; i <= file_count; i++)
      file_words[i] = '1;
    $readmemh(path, file_words, 0, file_count);
    for (int i = 1; i <= file_count; i++)
      if (&file_words[i]) begin
        fail($sformatf("%s: word %0d missing", path, i));
        file_count = 0;
        return;
      end
  endtask

  task automatic load_case(input bit need_commit);
    int split;
    read_case_file("in");
    block_beats = file_count;
    for (int i = 0; i < block_beats; i++) begin
      block_data[i] = file_words[i + 1][63:0];
      block_last[i] = file_words[i + 1][64];
    end

    read_case_file("sched");
    sched_count = file_count;
    for (int i = 0; i < sched_count; i++) begin
      sched_address[i] = int'(file_words[i + 1][71:64]);
      sched_entry[i] = file_words[i + 1][63:0];
    end

    // The first output block is the block as loaded, the second the block with the committed entry
    read_case_file("out");
    split = 0;
    while (split < file_count && !file_words[split + 1][32])
      split++;
    loaded_beats = file_count == 0 ? 0 : split + 1;
    committed_beats = file_count - loaded_beats;
    for (int i = 0; i < loaded_beats; i++) begin
      loaded_data[i] = file_words[i + 1][31:0];
      loaded_last[i] = file_words[i + 1][32];
    end
    for (int i = 0; i < committed_beats; i++) begin
      committed_data[i] = file_words[loaded_beats + i + 1][31:0];
      committed_last[i] = file_words[loaded_beats + i + 1][32];
    end

    read_case_file(PE_COUNT == WORD_LLRS ? "cycles" : $sformatf("cycles_p%0d", PE_COUNT));
    block_cycles = file_count == 1 ? int'(file_words[1][31:0]) : 0;

    if (need_commit) begin
      read_case_file("commit");
      if (file_count == 1) begin
        commit_address = int'(file_words[1][71:64]);
        commit_entry = file_words[1][63:0];
      end
      loaded_entry = '0;
      for (int i = 0; i < sched_count; i++)
        if (sched_address[i] == commit_address)
          loaded_entry = sched_entry[i];
      if (file_count != 1 || committed_beats == 0 || !committed_last[committed_beats - 1])
        fail($sformatf("case %s needs one commit and two output blocks", case_name));
    end
    if (block_beats == 0 || sched_count == 0 || loaded_beats == 0 || block_cycles == 0)
      fail($sformatf("case %s is incomplete: %0d input beats, %0d entries, %0d output beats, %0d cycles", case_name,
                     block_beats, sched_count, loaded_beats, block_cycles));
    $display("case %s: %0d input beats, %0d entries, %0d output beats as loaded, model count %0d cycles at P = %0d",
             case_name, block_beats, sched_count, loaded_beats, block_cycles, PE_COUNT);
  endtask

  // CORE SIDE
  // Inputs change and outputs are sampled on the falling edge. Every output is registered, so the values seen
  // here are those of the next rising edge, and a transfer is decided here for that edge.
  int core_cycle = 0;
  bit core_reset_level = 1'b0;          // for core_rst_n, applied on the next falling edge
  int core_release = -1;                // cycle in which core_rst_n rose

  int send_next = 0;                    // next beat of the block
  bit sending = 1'b0;
  int descriptor_cycle = -1;
  int transfers = 0;

  logic [31:0] seen_data [$];
  bit seen_last [$];
  int seen_cycle [$];
  int last_count = 0;
  logic ready_trace [$];                // llr_ready from the cycle of the last core reset release on

  always @(negedge core_clk) begin
    core_cycle = core_cycle + 1;
    if (core_rst_n != core_reset_level) begin
      core_rst_n = core_reset_level;
      if (core_reset_level) begin
        core_release = core_cycle;
        ready_trace.delete();
      end
    end
    if (core_release >= 0 && ready_trace.size() < 16)
      ready_trace.push_back(llr_ready);

    if (dec_valid === 1'b1) begin
      seen_data.push_back(dec_data);
      seen_last.push_back(dec_last);
      seen_cycle.push_back(core_cycle);
      if (dec_last === 1'b1)
        last_count++;
    end

    llr_valid = sending;
    llr_data = sending ? block_data[send_next] : '0;
    llr_last = sending ? block_last[send_next] : 1'b0;
    if (sending && llr_ready === 1'b1) begin
      if (send_next == 0)
        descriptor_cycle = core_cycle;
      transfers++;
      send_next++;
      if (send_next == block_beats)
        sending = 1'b0;
    end
  end

  // Tasks act on the rising edge, so the falling edge after it sees what they set
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_until(input int cycle);
    while (core_cycle < cycle)
      @(posedge core_clk);
  endtask

  task automatic send_block();
    send_next = 0;
    descriptor_cycle = -1;
    sending = 1'b1;
  endtask

  task automatic clear_output();
    seen_data.delete();
    seen_last.delete();
    seen_cycle.delete();
    last_count = 0;
  endtask

  task automatic core_reset_pulse(input int cycles);
    core_reset_level = 1'b0;
    wait_core(cycles);
    sending = 1'b0;
    core_reset_level = 1'b1;
    wait_core(SYNC_STAGES + 4);
  endtask

  // RING SIDE
  // This node is alone on the ring, so every packet comes back in order, answered.
  logic [7:0] ring_queue [$];
  int ring_sent = 0;
  int ring_out_bytes = 0;
  logic [7:0] response_header [$];
  logic [31:0] response_data [$];
  logic [7:0] frame_header = '0;
  logic [31:0] frame_data = '0;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      case (ring_out_bytes % 6)
        0: frame_header = ring_out_data;
        1: ;
        default: frame_data[8 * (ring_out_bytes % 6 - 2) +: 8] = ring_out_data;
      endcase
      if (ring_out_bytes % 6 == 5) begin
        response_header.push_back(frame_header);
        response_data.push_back(frame_data);
      end
      ring_out_bytes++;
    end
    ring_in_valid = 1'b0;
    if (ring_rst_n && ring_queue.size() != 0) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_queue.pop_front();
    end
  end

  task automatic ring_send(input logic [7:0] header, input logic [7:0] address, input logic [31:0] data,
                           output int packet);
    packet = ring_sent;
    ring_sent++;
    ring_queue.push_back(header);
    ring_queue.push_back(address);
    for (int i = 0; i < 4; i++)
      ring_queue.push_back(data[8 * i +: 8]);
  endtask

  task automatic ring_wait(input int packet, input logic [7:0] header, output logic [31:0] data);
    int waited;
    waited = 0;
    while (response_data.size() <= packet) begin
      @(posedge ring_clk);
      waited = ring_queue.size() != 0 ? 0 : waited + 1;
      if (waited > RESPONSE_LIMIT) begin
        fail($sformatf("ring packet %0d did not come back within %0d ring cycles", packet, RESPONSE_LIMIT));
        data = '0;
        return;
      end
    end
    if (response_header[packet] !== (header | 8'h20))
      fail($sformatf("ring packet %0d came back with header %02h, expected %02h", packet, response_header[packet],
                     header | 8'h20));
    data = response_data[packet];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    int packet;
    logic [31:0] result;
    ring_send(8'h10, address, data, packet);
    ring_wait(packet, 8'h10, result);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    int packet;
    ring_send(8'h00, address, 32'h0, packet);
    ring_wait(packet, 8'h00, data);
  endtask

  task automatic check_read(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string name);
    logic [31:0] value;
    ring_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %02h read %08h, expected %08h under mask %08h", name, address, value, expected,
                     mask));
  endtask

  task automatic wait_commit_free();
    logic [31:0] status;
    for (int tries = 0; tries < 64; tries++) begin
      ring_read(REG_STATUS, status);
      if (!status[4])
        return;
    end
    fail("STATUS bit 4 stayed 1 for 64 reads");
  endtask

  task automatic write_entry(input int address, input logic [63:0] entry);
    ring_write(REG_SCHED_ADDR, address);
    ring_write(REG_SCHED_LOW, entry[31:0]);
    wait_commit_free();
    ring_write(REG_SCHED_HIGH, entry[63:32]);
    wait_commit_free();
  endtask

  // Entries go in back-to-back packets, which are never refused while the decoder is idle
  task automatic load_schedule();
    int packet;
    logic [31:0] value;
    ring_write(REG_SCHED_ADDR, sched_address[0]);
    for (int i = 0; i < sched_count; i++) begin
      if (sched_address[i] != sched_address[0] + i) begin
        fail("the case's schedule is not one run of addresses");
        return;
      end
      ring_send(8'h10, REG_SCHED_LOW, sched_entry[i][31:0], packet);
      ring_send(8'h10, REG_SCHED_HIGH, sched_entry[i][63:32], packet);
    end
    ring_wait(packet, 8'h10, value);
    wait_commit_free();
    check_read(REG_SCHED_ADDR, 32'hFFFF_FFFF, sched_address[0] + sched_count, "SCHED_ADDR after the schedule load");
    check_read(REG_ERRORS, 32'h00FF_0000, 32'h0, "dropped ring writes after the schedule load");
  endtask

  task automatic power_on();
    core_reset_level = 1'b0;
    ring_rst_n = 1'b0;
    wait_core(8);
    repeat (6) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    wait_core(24);
    core_reset_level = 1'b1;
    wait_core(SYNC_STAGES + 4);
    repeat (8) @(posedge ring_clk);
    check_read(REG_ID, 32'hFFFF_FFFF, PDEC_ID, "ID after power-on");
  endtask

  // OUTPUT BLOCKS
  // Waits for dec_last until the cycle limit, then for the quiet cycles, and names the block that came out.
  // Beats after the first dec_last, a block without dec_last and a block that is neither expected block fail.
  task automatic take_output(input string label, input int limit, output int outcome);
    int beats;
    int errors_before;
    errors_before = error_count;
    outcome = OUTCOME_NONE;
    while (last_count == 0 && core_cycle < limit)
      @(posedge core_clk);
    if (last_count == 0) begin
      fail($sformatf("%s: no dec_last within %0d cycles of the descriptor (%0d beats seen)", label,
                     limit - descriptor_cycle, seen_data.size()));
      if (seen_data.size() != 0)
        describe_mismatch(label, seen_data.size(), 1'b0);
      return;
    end
    wait_core(QUIET_CYCLES);

    beats = 0;
    while (!seen_last[beats])
      beats++;
    beats++;
    for (int i = beats; i < seen_data.size(); i++)
      fail($sformatf("%s: beat %08h (dec_last %0d) %0d cycles after dec_last", label, seen_data[i], seen_last[i],
                     seen_cycle[i] - seen_cycle[beats - 1]));
    if (same_block(beats, 1'b0))
      outcome = OUTCOME_LOADED;
    else if (committed_beats != 0 && same_block(beats, 1'b1))
      outcome = OUTCOME_COMMITTED;
    else
      describe_mismatch(label, beats, 1'b1);
    if (outcome == OUTCOME_NONE && error_count == errors_before)
      fail($sformatf("%s: the output block matches neither expected block", label));
    if (seen_data.size() > beats)
      outcome = OUTCOME_NONE;
  endtask

  function automatic bit same_block(int beats, bit committed);
    if (beats != (committed ? committed_beats : loaded_beats))
      return 1'b0;
    for (int i = 0; i < beats; i++)
      if (seen_data[i] !== (committed ? committed_data[i] : loaded_data[i])
          || seen_last[i] != (committed ? committed_last[i] : loaded_last[i]))
        return 1'b0;
    return 1'b1;
  endfunction

  // The block seen against the expected block whose header it carries, up to its dec_last when it is complete
  function automatic void describe_mismatch(string label, int beats, bit complete);
    int wrong;
    int first_wrong;
    bit committed;
    committed = committed_beats != 0 && seen_data[0] === committed_data[0];
    if (!committed && seen_data[0] !== loaded_data[0]) begin
      fail($sformatf("%s: header %08h, expected %08h (entry as loaded)%s", label, seen_data[0], loaded_data[0],
                     committed_beats != 0 ? $sformatf(" or %08h (committed entry)", committed_data[0]) : ""));
      return;
    end
    if (complete && beats != (committed ? committed_beats : loaded_beats))
      fail($sformatf("%s: header %08h, then dec_last on beat %0d, expected beat %0d", label, seen_data[0],
                     beats - 1, (committed ? committed_beats : loaded_beats) - 1));
    wrong = 0;
    first_wrong = -1;
    for (int i = 1; i < beats && i < (committed ? committed_beats : loaded_beats); i++)
      if (seen_data[i] !== (committed ? committed_data[i] : loaded_data[i])) begin
        wrong++;
        if (first_wrong < 0)
          first_wrong = i;
      end
    if (wrong != 0)
      fail($sformatf("%s: header %08h, %0d data beat(s) wrong, first beat %0d is %08h, expected %08h", label,
                     seen_data[0], wrong, first_wrong, seen_data[first_wrong],
                     committed ? committed_data[first_wrong] : loaded_data[first_wrong]));
  endfunction

  // COMMIT SWEEP
  // One block at a time into an idle decoder, with a commit to an entry of its code landing at another time in
  // each. SCHED_ADDR and SCHED_LOW are written beforehand, so the commit is the SCHED_HIGH packet alone. The
  // block must come out as loaded or, for a commit that lands before the decoder reads the entry, with the
  // committed entry. Once a commit has landed too late, every later one must be too late as well.
  task automatic run_commit_sweep();
    int start;
    int send_at;
    int landing;
    int last_landing;
    int packet;
    int outcome;
    int errors_before;
    int points;
    int as_loaded;
    int as_committed;
    int failed;
    int first_loaded;
    string label;
    logic [31:0] value;

    load_case(1'b1);
    if (error_count != 0)
      return;
    power_on();
    load_schedule();
    if (error_count != 0)
      return;

    // The last commits land after the output block has ended
    last_landing = block_cycles + 2 * step;
    points = 0;
    as_loaded = 0;
    as_committed = 0;
    failed = 0;
    first_loaded = -1;
    for (landing = 0; landing <= last_landing; landing += step) begin
      errors_before = error_count;
      ring_write(REG_SCHED_ADDR, commit_address);
      ring_write(REG_SCHED_LOW, commit_entry[31:0]);
      clear_output();

      // The descriptor goes out on the falling edge after start and is taken there by an idle decoder
      start = core_cycle + COMMIT_LEAD + 4;
      send_at = start + 1 + landing - COMMIT_LEAD;
      if (send_at <= start) begin
        wait_until(send_at);
        ring_send(8'h10, REG_SCHED_HIGH, commit_entry[63:32], packet);
        wait_until(start);
        send_block();
      end else begin
        wait_until(start);
        send_block();
        wait_until(send_at);
        ring_send(8'h10, REG_SCHED_HIGH, commit_entry[63:32], packet);
      end
      while (descriptor_cycle < 0 && core_cycle < start + 64)
        @(posedge core_clk);
      label = $sformatf("commit landing at %0d", landing);
      if (descriptor_cycle < 0) begin
        fail($sformatf("%s: the descriptor was not taken within 64 cycles", label));
      end else begin
        if (descriptor_cycle != start + 1)
          label = $sformatf("commit landing at %0d (descriptor taken %0d cycles late)",
                            send_at + COMMIT_LEAD - descriptor_cycle, descriptor_cycle - start - 1);
        ring_wait(packet, 8'h10, value);
        take_output(label, descriptor_cycle + 2 * block_cycles + END_MARGIN, outcome);
        if (outcome == OUTCOME_LOADED && first_loaded < 0)
          first_loaded = landing;
        if (outcome == OUTCOME_COMMITTED && first_loaded >= 0)
          fail($sformatf("%s: decoded with the committed entry, but a commit landing at %0d was too late", label,
                         first_loaded));
        // The first node needs every LLR of the block, so the decoder cannot reach the third entry of a code
        // before the last input beat. Every case commits to a later entry, and a commit that lands with the
        // descriptor is early enough.
        if (outcome == OUTCOME_LOADED && landing == 0)
          fail($sformatf("%s: a commit landing with the descriptor must be read by the block", label));
        if (outcome == OUTCOME_COMMITTED && landing > block_cycles)
          fail($sformatf("%s: a commit after the block's last beat changed its output", label));
      end
      points++;
      if (error_count != errors_before) begin
        failed++;
        core_reset_pulse(20);
      end else if (outcome == OUTCOME_LOADED) begin
        as_loaded++;
      end else begin
        as_committed++;
      end
      if ($test$plusargs("verbose"))
        $display("%s: %s", label, error_count != errors_before ? "FAILED"
                 : outcome == OUTCOME_LOADED ? "as loaded" : "committed entry");

      // Restore the entry as loaded
      write_entry(commit_address, loaded_entry);
    end
    check_read(REG_ERRORS, 32'h00FF_0000, 32'h0, "dropped ring writes after the sweep");
    $display("%s: %0d commit times from 0 to %0d cycles, step %0d: %0d as loaded, %0d committed, %0d failed",
             case_name, points, last_landing, step, as_loaded, as_committed, failed);
  endtask

  // CTRL.ENABLE ACROSS A CORE RESET
  // A descriptor is offered through a core reset. With CTRL.enable at 0 it must wait until CTRL is written 1.
  // With CTRL.enable at 1 it is taken in the second cycle after the synchronized reset ends, which is the
  // release plus three cycles as seen here.
  task automatic run_enable(input bit enabled);
    int outcome;
    int released;
    int written;
    logic [31:0] status;

    load_case(1'b0);
    if (error_count != 0)
      return;
    power_on();
    load_schedule();
    if (error_count != 0)
      return;
    if (!enabled) begin
      ring_write(REG_CTRL, 32'h0);
      wait_commit_free();
      check_read(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after writing 0");
    end else begin
      check_read(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after power-on");
    end
    wait_core(20);
    clear_output();
    transfers = 0;

    // Offered before the reset, while CTRL.enable is 0
    if (!enabled) begin
      send_block();
      wait_core(100);
      if (transfers != 0)
        fail("a descriptor was taken with CTRL.enable at 0 before the core reset");
    end

    // Offered through the reset
    core_reset_level = 1'b0;
    wait_core(SYNC_STAGES + 2);
    transfers = 0;
    send_block();
    wait_core(30);
    core_reset_level = 1'b1;
    wait_core(2);
    released = core_release;
    if (enabled) begin
      wait_core(8);
      if (descriptor_cycle != released + SYNC_STAGES + 1)
        fail($sformatf("descriptor taken %0d cycles after the core reset release with CTRL.enable at 1, expected %0d",
                       descriptor_cycle < 0 ? -1 : descriptor_cycle - released, SYNC_STAGES + 1));
      for (int i = 1; i <= SYNC_STAGES + 1; i++)
        if (ready_trace[i] !== (i == SYNC_STAGES + 1))
          fail($sformatf("llr_ready is %b in cycle %0d after the core reset release, expected %0d", ready_trace[i], i,
                         i == SYNC_STAGES + 1));
    end else begin
      wait_core(400);
      if (descriptor_cycle >= 0)
        fail($sformatf("descriptor taken %0d cycles after the core reset release with CTRL.enable at 0",
                       descriptor_cycle - released));
      foreach (ready_trace[i])
        if (ready_trace[i] !== 1'b0) begin
          fail($sformatf("llr_ready is %b in cycle %0d after the core reset release with CTRL.enable at 0",
                         ready_trace[i], i));
          break;
        end
      check_read(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after the core reset");
      written = core_cycle;
      ring_write(REG_CTRL, 32'h1);
      while (descriptor_cycle < 0 && core_cycle < written + 200)
        @(posedge core_clk);
      if (descriptor_cycle < 0)
        fail("the descriptor was not taken within 200 cycles of writing CTRL = 1");
    end

    // The held block is decoded
    if (descriptor_cycle >= 0)
      take_output("block offered through the core reset", descriptor_cycle + 2 * block_cycles + END_MARGIN, outcome);
    if (descriptor_cycle >= 0 && outcome != OUTCOME_LOADED && error_count == 0)
      fail("the block offered through the core reset did not decode");
    ring_read(REG_STATUS, status);
    $display("%s: descriptor taken %0d cycles after the core reset release, STATUS %02h", test_name,
             descriptor_cycle < 0 ? -1 : descriptor_cycle - released, status[7:0]);
  endtask

  // VERDICT
  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (error_count == 0) begin
      $display("run %s passed at %0.3f ns", test_name, $realtime);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("FAIL %s: %0d error(s), first: %s", test_name, error_count, first_error);
      $display("BENCH FAIL");
      $fatal(1, "%s", first_error);
    end
  endtask

  initial begin : watchdog
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: the run did not finish within %0d us", watchdog_us));
    finish_run();
  end

  initial begin : sequencer
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    void'($value$plusargs("step=%d", step));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    case (test_name)
      "enable_low", "enable_high": case_name = "commit_pc";
      default: case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));
    if (step < 1)
      step = 50;
    $display("run %s: case %s, P = %0d, core_clk %0.3f ns, ring_clk %0.3f ns", test_name, case_name, PE_COUNT,
             core_period_ns, ring_period_ns);
    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
    join_none

    case (test_name)
      "commit_rate1", "commit_last", "commit_pc": run_commit_sweep();
      "enable_low": run_enable(1'b0);
      "enable_high": run_enable(1'b1);
      default: fail({"unknown test ", test_name});
    endcase
    wait_core(20);
    finish_run();
  end

endmodule
