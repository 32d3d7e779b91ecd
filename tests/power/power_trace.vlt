`verilator_config
// Only the block's own nets are dumped, not the testbench's own signals or the insides of the cell and macro
// models. With the testbench's signals traced, Verilator 5.046 stops with an internal error on its clock fork.
tracing_off -file "*/cells.v"
tracing_off -file "*/clock_gates.v"
tracing_off -file "*/rtl/macros/*"
tracing_off -scope "pdec_tb" -levels 1
