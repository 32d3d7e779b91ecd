source [file dirname [info script]]/lib.tcl
set flavours {L R SL}
set output $::env(BUILD_DIR)/eco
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
read_db $::env(BUILD_DIR)/route/pdec.odb
set_parasitics
set block [ord::get_db_block]
set func_sdc [file dirname [info script]]/pdec_func.sdc
set ::clock_tree_built 1
read_sdc $func_sdc

# PARASITICS
# The routed layout's own extraction, written by flow/extract.tcl in a session of its own.
read_spef -corner slow $output/routed.spef
read_spef -corner fast $output/routed.spef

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

proc worst {} {
  expr {min([sta::worst_slack -max -corner slow], [sta::worst_slack -min -corner slow],
            [sta::worst_slack -min -corner fast])}
}

# Shift mode with scan_en free, as in the clock tree stage. The SDC is read at global level, like any SDC.
set shift_sdc [file dirname [info script]]/pdec.sdc
proc shift_mode {} {
  uplevel #0 {
    set core_period 10000
    set shift_mode 1
    unset_case_analysis [get_ports scan_en]
    source $shift_sdc
  }
}

# Each net's pins with their cells and places, to find the nets that the repair touches.
proc net_pins {} {
  global block
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set entry {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entry [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [[$iterm getMTerm] getName]]
    }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}

file delete $output/timing.txt
timing_figures "routed func"
set func_worst [worst]
shift_mode
timing_figures "routed shift"
set shift_worst [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
read_sdc $func_sdc

# REPAIR
# A routed block that meets timing in both modes is passed on untouched, so its wiring stays as routed.
set repaired_nets 0
if {$func_worst >= 0.0 && $shift_worst >= 0.0} {
  puts "eco: timing met after routing, nothing to repair"
} else {
  set nets_before [net_pins]
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }

  remove_fillers
  global_route -start_incremental
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin 5
  shift_mode
  repair_timing -hold -hold_margin 5
  read_sdc $func_sdc
  repair_timing -setup -repair_tns 100

  # Only new and resized cells move. The others are locked through legalization and released after it.
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
        && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # The router keeps the wires of untouched nets. Nets whose pins changed or moved lose theirs.
  set nets_after [net_pins]
  dict for {name entry} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $entry} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
      }
      incr repaired_nets
    }
  }
  puts "eco: $repaired_nets nets rerouted"
  global_route -end_incremental -congestion_report_file $output/congestion.rpt
  set_routing_layers -signal M2-M7 -clock M4-M7
  detailed_route -output_drc $output/drc.rpt -verbose 1
  set fill_cells {}
  foreach flavour $flavours {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  estimate_parasitics -global_routing
  timing_figures "eco func, estimated"
}

# REPORTS
report_stage eco
set summary [open $output/summary.txt a]
puts $summary [format "nets rerouted       %d" $repaired_nets]
puts $summary [exec cat $output/timing.txt]
puts $summary [format "runtime             %d s" [expr {[clock seconds] - $started}]]
close $summary
save_stage eco
