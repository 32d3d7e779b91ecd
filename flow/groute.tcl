source [file dirname [info script]]/lib.tcl
set flavours {L R SL}
set output $::env(BUILD_DIR)/groute
file mkdir $output
set started [clock seconds]

# LIBRARIES
suppress_message STA 1212
# Some fast-corner XOR arcs have no slow-corner twin in the kit, harmless for these cells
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
read_db $::env(BUILD_DIR)/cts/pdec.odb
set_parasitics
set_via_estimate {slow fast}
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/pdec_func.sdc
set block [ord::get_db_block]

proc timing_figures {label} {
  global output
  set report [open $output/timing.txt a]
  foreach corner {slow fast} {
    puts $report [format "%-22s %-5s setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps  tns %10.1f ps" \
      $label $corner [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  close $report
  puts [exec tail -n 2 $output/timing.txt]
}
file delete $output/timing.txt

# GLOBAL ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
tee -file $output/global_route.log {
  global_route -congestion_iterations 30 -congestion_report_file $output/congestion.rpt -allow_congestion -verbose
}

# Repair from the global route's wires. Its estimate of the long nets is worse than placement's (setup -86 ps
# at SS against +2), so setup and hold are repaired once more and the incremental router takes the changed nets.
# Repair aims 20 ps past zero for setup and 10 ps for hold at both corners, so that the routed block starts
# positive. The routed block's extraction has read worse than this estimate before (eco/correlation.txt).
estimate_parasitics -global_routing
timing_figures "global route"
global_route -start_incremental

# Slew and capacitance are repaired to three quarters of their limits. Long nets read about a quarter more
# capacitance once routed, and the worst slews of the second full pass rose from 291 to 341 ps at SS and from
# 296 to 358 ps at FF between this estimate and the routed extraction, on a net of 86 loads in M2 and M3.
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -skip_gate_cloning -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
tee -append -file $output/global_route.log {
  global_route -end_incremental -congestion_report_file $output/congestion.rpt -verbose
}
global_connect
estimate_parasitics -global_routing
timing_figures "global route repaired"

# The router's last congestion table goes to overflow.txt. Its last line holds the total overflow.
set overflow ""
set table {}
foreach line [split [exec cat $output/global_route.log] \n] {
  if {[string match *GRT-0096* $line]} {
    set table [list $line]
    set overflow ""
  } elseif {[llength $table] && $overflow eq ""} {
    lappend table $line
    if {[regexp {^Total\s} $line]} {
      set overflow [lindex $line end]
    }
  }
}
if {![string is integer -strict $overflow]} {
  error "groute: no overflow figure in the global route log"
}
set congestion [open $output/overflow.txt w]
puts $congestion [join $table \n]
puts $congestion "\nglobal route overflow  $overflow"
close $congestion

# Detailed routing starts only from a clean global route, since neither it nor the ECO round removes overflow.
# Timing that missed its margin still goes on, down to the floors below, which an ECO round on the routed
# block can recover. The floors are against zero, not the margin.
if {$overflow != 0} {
  error "groute: global route left an overflow of $overflow, see $output/congestion.rpt"
}
set setup_floor -50.0
set hold_floor -30.0
set worst_hold [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
if {[sta::worst_slack -max -corner slow] < $setup_floor || $worst_hold < $hold_floor} {
  error "groute: timing at global route is beyond setup $setup_floor ps or hold $hold_floor ps, see $output/timing.txt"
}

save_stage groute
