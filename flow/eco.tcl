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

# Slew and capacitance are judged with scan_en free, so that its tree counts. Every other stage reads scan_en
# as a constant, and repair skips constant nets.
unset_case_analysis [get_ports scan_en]
set electrical_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set_case_analysis 0 [get_ports scan_en]
puts "eco: $electrical_violations slew and capacitance violations after routing"

# REPAIR
# A routed block that meets timing in both modes and has no electrical violation is passed on untouched, so its
# wiring stays as routed.
set repaired_nets 0
set moved_buffers 0
set far_cells 0
if {$func_worst >= 0.0 && $shift_worst >= 0.0 && $electrical_violations == 0} {
  puts "eco: timing and electrical limits met after routing, nothing to repair"
} else {
  set nets_before [net_pins]
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }

  remove_fillers
  global_route -start_incremental

  # SLEW, CAPACITANCE AND FANOUT
  # Liberty's 320 ps slew limit is met first with 10% to spare, so that setup repair starts from legal nets.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  timing_figures "eco design repaired"
  set after_design [dict create]
  foreach inst [$block getInsts] {
    dict set after_design [$inst getName] 1
  }

  # SETUP AND HOLD
  # Gate cloning is left out. The last round's clone was judged from placement wires and legalized away from
  # its loads, where its own net took 266 ps. Setup buffering is left out as well, because the router restores
  # the global route of some nets of a routed database incompletely (GRT-0304) and rebuffering then stops on
  # them (RSZ-0074). Setup is mended by sizing, pin swaps and buffer removal, hold by buffers.
  set setup_moves {-skip_gate_cloning -skip_buffering -repair_tns 100 -setup_margin 5}
  repair_timing -setup {*}$setup_moves
  repair_timing -hold -hold_margin 5
  shift_mode
  repair_timing -hold -hold_margin 5
  read_sdc $func_sdc
  repair_timing -setup {*}$setup_moves
  timing_figures "eco timing repaired"

  # NEW BUFFERS AT THEIR LOADS
  # Buffers from timing repair go to the centre of the pins they drive. Buffers from repair_design split long
  # wires and stay where they were put.
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[dict exists $after_design [$inst getName]] || ![[$inst getMaster] isCore]} {
      continue
    }
    set output_net ""
    set inputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set output_net [$iterm getNet]
      } elseif {[$iterm isInputSignal]} {
        incr inputs
      }
    }
    if {$inputs != 1 || $output_net eq "" || $output_net eq "NULL"} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $inst && [$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
          incr sum_x $x
          incr sum_y $y
          incr loads
        }
      }
    }
    if {$loads > 0} {
      set master [$inst getMaster]
      $inst setLocation [expr {$sum_x / $loads - [$master getWidth] / 2}] \
        [expr {$sum_y / $loads - [$master getHeight] / 2}]
      incr moved_buffers
    }
  }
  puts "eco: $moved_buffers new buffers placed at their loads"

  # LEGALIZATION
  # Only new and resized cells move. The others are locked through legalization and released after it. New
  # cells may move 10 um at most, so that none is carried away from its loads; where that fails, they go
  # wherever there is room and the report names them.
  set wanted [dict create]
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
        && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      dict set wanted $name [$inst getLocation]
    }
  }
  if {[catch {detailed_placement -max_displacement 10} message]} {
    puts "eco: legalization within 10 um failed ($message), legalizing without a limit"
    detailed_placement
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set far [open $output/moved_cells.txt w]
  dict for {name location} $wanted {
    lassign $location x y
    lassign [[$block findInst $name] getLocation] new_x new_y
    set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
    if {$distance > 5.0} {
      puts $far [format "%-40s %6.1f um" $name $distance]
      incr far_cells
    }
  }
  close $far

  # REROUTE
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

  # The router can stop on a pin that has no access point left (DRT-1231), often on a net that the round did not
  # touch. Every net of that pin's cell loses its wires, and the route is run again, up to five times.
  for {set attempt 1} {1} {incr attempt} {
    set route_log $output/detailed_route_$attempt.log
    if {![catch {tee -file $route_log {detailed_route -output_drc $output/drc.rpt -verbose 1}} message]} {
      break
    }
    set channel [open $route_log r]
    set text [read $channel]
    close $channel
    if {$attempt == 5 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
      error "eco: detailed route failed: $message"
    }
    set inst [$block findInst [string map {\\ {}} [file dirname $pin]]]
    if {$inst eq "NULL"} {
      error "eco: detailed route stopped on $pin, whose cell is not found"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "eco: detailed route stopped on $pin, wires of its cell's nets destroyed, attempt [expr {$attempt + 1}]"
  }
  set fill_cells {}
  foreach flavour $flavours {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}

# REPORTS
report_stage eco
set summary [open $output/summary.txt a]
puts $summary [format "nets rerouted       %d" $repaired_nets]
puts $summary [format "buffers at loads    %d" $moved_buffers]
puts $summary [format "moved over 5 um     %d" $far_cells]
puts $summary [exec cat $output/timing.txt]
puts $summary [format "runtime             %d s" [expr {[clock seconds] - $started}]]
close $summary
save_stage eco
