`verilator_config
// Only the block's own nets are dumped, not the insides of the cell and macro models.
tracing_off -file "*/cells.v"
tracing_off -file "*/clock_gates.v"
tracing_off -file "*/rtl/macros/*"
