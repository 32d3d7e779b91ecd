source [file dirname [info script]]/lib.tcl
set flavours {L R SL}

# Extraction has a session of its own, because extract_parasitics drops the router's patches from the database
# in memory. Nothing is written back.
suppress_message STA 1212
suppress_message STA 1111
define_corners slow fast
foreach file [lef_files $flavours] {
  read_lef $file
}
foreach corner {slow fast} view {SS FF} {
  foreach file [liberty_files $view $flavours] {
    read_liberty -corner $corner $file
  }
}
read_db $::env(EXTRACT_DB)
rename_net_named_instances
extract_with_rules $local_platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
if {![file exists $::env(EXTRACT_SPEF)]} {
  error "extract: no parasitics written to $::env(EXTRACT_SPEF)"
}

# TIMING
# With EXTRACT_LABEL set, the functional timing from this extraction is added to timing.txt and summary.txt
# beside the SPEF. One rule set serves both corners.
# The script runs at top level, where return is not allowed, so it ends with exit.
if {![info exists ::env(EXTRACT_LABEL)]} {
  exit
}
set output [file dirname $::env(EXTRACT_SPEF)]
read_spef -corner slow $::env(EXTRACT_SPEF)
read_spef -corner fast $::env(EXTRACT_SPEF)
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/pdec_func.sdc
set lines {}
foreach corner {slow fast} {
  lappend lines [format "%-22s %-5s setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps  tns %10.1f ps" \
    $::env(EXTRACT_LABEL) $corner [sta::worst_slack -max -corner $corner] \
    [sta::total_negative_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] \
    [sta::total_negative_slack -min -corner $corner]]
}
foreach name {timing.txt summary.txt} {
  set report [open $output/$name a]
  puts $report [join $lines \n]
  close $report
}
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  > $output/extracted_slow.setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $output/extracted_electrical.txt
puts [join $lines \n]
