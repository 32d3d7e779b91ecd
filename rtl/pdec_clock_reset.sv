// Reset synchronizers for both domains and the root clock gate of the core.
module pdec_clock_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_en,

  input  logic block_in_flight,
  input  logic output_pending,
  input  logic ring_pending,
  input  logic input_receiving,

  output logic core_rst,
  output logic ring_rst,
  output logic core_gated_clk,
  output logic core_clock_enable          // root enable, also a term of every core SRAM gate
);

  // RESET SYNCHRONIZERS
  // The stages carry no reset of their own, because the reset level itself is the data.
  pdec_sync #(
    .RESET_VALUE(1'b1),
    .USE_RESET(1'b0)
  ) core_reset_sync (
    .clk(core_clk),
    .rst(1'b0),
    .data_in(~core_rst_n),
    .data_out(core_rst)
  );

  pdec_sync #(
    .RESET_VALUE(1'b1),
    .USE_RESET(1'b0)
  ) ring_reset_sync (
    .clk(ring_clk),
    .rst(1'b0),
    .data_in(~ring_rst_n),
    .data_out(ring_rst)
  );

  // ROOT CLOCK GATE
  // Reset is an enable term so that gated flops with a synchronous reset see edges while it is asserted.
  assign core_clock_enable = core_rst | block_in_flight | output_pending | ring_pending | input_receiving;

  pdec_clock_gate root_gate (
    .clk(core_clk),
    .enable(core_clock_enable),
    .scan_en(scan_en),
    .gated_clk(core_gated_clk)
  );

endmodule
