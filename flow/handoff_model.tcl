source [file dirname [info script]]/handoff_lib.tcl
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_OUT)

load_corner $corner

# The timing model folds an input's driving cell into every arc from that input, so the view reads the
# integration SDC without set_driving_cell. The derates go too, since the model carries none and its output
# tables are measured with this SDC (flow/handoff_outputs.tcl).
set constraints {}
foreach line [split [read_text $::env(HANDOFF_SDC)] "\n"] {
  if {![regexp {^(set_driving_cell|set_timing_derate) } $line]} {
    lappend constraints $line
  }
}
set view_sdc [file rootname $output].view.sdc
write_text $view_sdc [join $constraints "\n"]\n
read_sdc $view_sdc

write_timing_model -library_name pdec_$corner -cell_name pdec $output
if {![file exists $output]} {
  error "handoff: no timing model written to $output"
}
puts "handoff: $output written at the $corner corner, $::parasitics_note"
