source [file dirname [info script]]/handoff_lib.tcl
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set output $::env(REPORTS_DIR)/timing
file mkdir $output

load_corner $corner
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/pdec_$mode.sdc

# Setup is signed off at the slow corner alone, hold at the slow and the fast corner.
set sides {min}
if {$corner eq "SS"} {
  set sides {max min}
}
set summary [open $output/summary_${mode}_$corner.txt w]
puts $summary "$mode mode, $corner corner, $::parasitics_note"
foreach side $sides {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set name $output/${mode}_${corner}_$check.txt
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $name
  report_checks -path_delay $side -group_path_count 1 -format end >> $name
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  puts $summary [format "%-6s worst %9.1f ps  total negative %10.1f ps" $check $worst $total]
  # worst path of every group, one line each, named by the capturing clock
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    puts $summary [format "       %-10s %9.1f ps  %s -> %s" [expr {$clock eq "" ? "none" : [get_name $clock]}] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $summary
puts [exec cat $output/summary_${mode}_$corner.txt]
