// Two-port 64x64 register file with a clock gate on each port.
module pdec_regfile_64x64 (
  input  logic clk,                  // ungated core clock
  input  logic clock_enable,         // root gate enable of the core
  input  logic rst,
  input  logic scan_en,
  input  logic read_enable,
  input  logic [5:0] read_address,
  output logic [63:0] read_data,
  input  logic write_enable,
  input  logic [5:0] write_address,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  // CLOCK GATES
  // Both gates open during reset so that the macro pins see clock edges. The root enable is a term of each, so
  // the gates hang on the ungated clock and still pass only the edges that the root gate would.
  pdec_clock_gate read_gate (
    .clk(clk),
    .enable((read_enable | rst) & clock_enable),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  pdec_clock_gate write_gate (
    .clk(clk),
    .enable((write_enable | rst) & clock_enable),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  // MACRO
  fakeregfile_64x64 macro (
    .rdata_out(read_data),
    .raddr_in(read_address),
    .ren_in(read_enable),
    .rclk(read_clk),
    .waddr_in(write_address),
    .wen_in(write_enable),
    .wclk(write_clk),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}})
  );

endmodule
