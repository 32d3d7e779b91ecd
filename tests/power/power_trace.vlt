`verilator_config
// Only the block's own nets are dumped, not the insides of the cell and macro models.
tracing_off -file "*/cells.v"
tracing_off -file "*/clock_gates.v"
tracing_off -file "*/rtl/macros/*"

// With tracing on, the localize pass of Verilator 5.046 stops with an internal error on the bench's clock fork.
// Keeping the bench's core clock as a public variable avoids it and leaves the simulation unchanged.
public_flat_rd -module "pdec_tb" -var "core_clk"
