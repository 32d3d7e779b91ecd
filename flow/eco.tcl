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
# The routed layout's own extraction, written by flow/extract.tcl in a session of its own. The SRAM clock branch
# buffers are renamed first, since without it their nets lost their parasitics here and the round read FF hold
# 10 ps better than the final stage.
puts "eco: [rename_net_named_instances] instances renamed"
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

# Nets whose stored wire ends on a worker edge of the router's first pass, where the cut end lies on one of
# the net's own pins that crosses that edge. Only cells and macros that cross an edge are looked at.
proc worker_edge_nets {} {
  global block
  set grid [$block getGCellGrid]
  foreach axis {x y} command {getGridX getGridY} {
    set lines [$grid $command]
    set origin($axis) [lindex $lines 0]
    set step($axis) [expr {7 * ([lindex $lines 1] - [lindex $lines 0])}]
  }
  set pin_boxes [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set edge_x [expr {$origin(x) + (($x0 - $origin(x)) / $step(x) + 1) * $step(x)}]
    set edge_y [expr {$origin(y) + (($y0 - $origin(y)) / $step(y) + 1) * $step(y)}]
    if {$edge_x >= [$box xMax] && $edge_y >= [$box yMax]} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set orient [$inst getOrient]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL"} {
            continue
          }
          lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] left bottom right top
          if {$orient in {MY R180}} {
            lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right
          } elseif {$orient ni {R0 MX}} {
            continue
          }
          if {$orient in {MX R180}} {
            lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top
          }
          set pin_box [list [$layer getName] [expr {$x0 + $left}] [expr {$y0 + $bottom}] [expr {$x0 + $right}] \
            [expr {$y0 + $top}] [$inst getName]/[[$iterm getMTerm] getName]]
          lassign $pin_box - left bottom right top
          set edge_x [expr {$origin(x) + (($left - $origin(x)) / $step(x) + 1) * $step(x)}]
          set edge_y [expr {$origin(y) + (($bottom - $origin(y)) / $step(y) + 1) * $step(y)}]
          if {$edge_x < $right || $edge_y < $top} {
            dict lappend pin_boxes [$net getName] $pin_box
          }
        }
      }
    }
  }

  # Path points with no extension are the cut ends. Opcodes are those of odb's wire codec.
  set found [dict create]
  set decoder [odb::dbWireDecoder]
  dict for {name boxes} $pin_boxes {
    $decoder begin [[$block findNet $name] getWire]
    set layer ""
    while {[set opcode [$decoder next]] != 12} {
      if {$opcode in {0 1 2 3}} {
        set layer [[$decoder getLayer] getName]
      } elseif {$opcode in {6 7}} {
        set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom_layer [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom_layer ? [[$via getTopLayer] getName] : $bottom_layer}]
      } elseif {$opcode == 5} {
        lassign [$decoder getPoint_ext] x y extension
        set on_x [expr {($x - $origin(x)) % $step(x) == 0}]
        set on_y [expr {($y - $origin(y)) % $step(y) == 0}]
        if {$extension != 0 || (!$on_x && !$on_y)} {
          continue
        }
        foreach pin_box $boxes {
          lassign $pin_box pin_layer left bottom right top pin
          if {$pin_layer eq $layer && $y >= $bottom && $y <= $top && $x >= $left && $x <= $right
              && (($on_x && $left < $x && $x < $right) || ($on_y && $bottom < $y && $y < $top))} {
            dict lappend found $name [format "%s (%.3f, %.3f um, %s)" $pin \
              [expr {$x / double([$block getDbUnitsPerMicron])}] \
              [expr {$y / double([$block getDbUnitsPerMicron])}] $layer]
          }
        }
      }
    }
  }
  return $found
}

file delete $output/timing.txt
timing_figures "routed func"
set func_worst [worst]
shift_mode
timing_figures "routed shift"
set shift_worst [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
read_sdc $func_sdc

# Slew and capacitance are judged with scan_en free, so that its tree counts. Every other stage reads scan_en
# as a constant, and repair skips constant nets. Each corner gives the pins over their limit and the nets that
# drive them.
proc electrical_figures {label} {
  global output
  unset_case_analysis [get_ports scan_en]
  set line [format "%-22s" $label]
  foreach corner {slow fast} {
    foreach check {max_slew max_capacitance} name {slew capacitance} {
      set file $output/$check.$corner.rpt
      report_check_types -$check -corner $corner -violators > $file
      set pins 0
      set nets {}
      set worst 0.0
      set channel [open $file r]
      while {[gets $channel text] >= 0} {
        if {[regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $text -> pin value]} {
          incr pins
          set worst [expr {max($worst, $value)}]
          lappend nets [get_full_name [get_nets -of_objects [get_pins $pin]]]
        }
      }
      close $channel
      append line [format "  %s %-12s pins %3d nets %2d worst %7.2f" $corner $name $pins \
        [llength [lsort -unique $nets]] $worst]
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  set report [open $output/electrical.txt a]
  puts $report $line
  close $report
  puts $line
}

file delete $output/electrical.txt
electrical_figures "routed"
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
set edge_count 0
set access_retries 0
set route_seconds 0
set route_violations 0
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

  # The routed nets keep their extracted parasitics through repair. The nets that repair makes or changes are
  # estimated from their Steiner trees, because read_spef leaves the estimator without a source (EST-0027) and
  # this session's global router holds no routes to estimate from.
  est::set_parasitics_src placement

  # SLEW, CAPACITANCE AND FANOUT
  # Liberty's 320 ps slew limit is met first with 10% to spare, so that setup repair starts from legal nets.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  timing_figures "eco design repaired"
  electrical_figures "eco design repaired"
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
  electrical_figures "eco timing repaired"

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

  # WIRES CUT ON WORKER EDGES
  # The router's first pass works in squares of seven global route cells, and the routed wires were cut where
  # they crossed the edges of those squares. When such a cut end lies on a pin of its own net, the incremental
  # route adds the pin to the square on that side. If every access point of the pin lies in the next square, it
  # stops with DRT-1231 (core.list.u_paths.metric[10]/SE in the second full pass, whose M2 pin starts 11 nm
  # before the edge at x = 175.56 um). Those nets lose their wires before the route and are routed again along
  # their own guides.
  set edge_nets [worker_edge_nets]
  dict for {name pins} $edge_nets {
    puts "eco: wire of $name cut on a worker edge at [join $pins {, }]"
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  set edge_count [dict size $edge_nets]

  # A pin that the router finds without an access point (DRT-1231) on a net whose wires the check above missed
  # stops the route (release 1.4: a write address pin of a stage store macro). The net on that pin loses its
  # wire and the route is run again in the same session, up to three times; a fourth stop, or any other error,
  # fails the stage.
  set route_started [clock seconds]
  while 1 {
    # The error that the route returns names only its code; the log line, captured here, names the pin.
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $output/drc.rpt -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$access_retries >= 3 || $message ne "DRT-1231" ||
        ![regexp {Pin (\S+) does not have access point} $route_log - pin]} {
      error "eco: detailed route failed: $message"
    }
    incr access_retries
    # The log writes the cell's name as the database holds it, brackets escaped; the pin's own name is plain.
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || $inst eq ""} {
      set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
    }
    if {$inst eq "NULL" || $inst eq ""} {
      error "eco: detailed route failed on $pin, whose cell is not found: $message"
    }
    # The net on the pin loses its wire; where it has none left, so do the other nets of a standard cell.
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    set nets {}
    if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
      lappend nets [$iterm getNet]
    } elseif {![[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        lappend nets [$iterm getNet]
      }
    }
    set removed 0
    foreach net $nets {
      if {$net ne "NULL" && $net ne "" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        puts "eco: DRT-1231 on $pin, wire of [$net getName] removed before route attempt [expr {$access_retries + 1}]"
        odb::dbWire_destroy [$net getWire]
        incr removed
      }
    }
    if {$removed == 0} {
      error "eco: detailed route failed on $pin, whose nets hold no wire to remove: $message"
    }
  }
  set route_seconds [expr {[clock seconds] - $route_started}]
  set route_violations [drt::detailed_route_num_drvs]

  # FILL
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
puts $summary [format "cut on worker edges %d" $edge_count]
puts $summary [format "access retries      %d" $access_retries]
puts $summary [format "route time          %d s" $route_seconds]
puts $summary [format "drc violations      %d" $route_violations]
puts $summary [exec cat $output/electrical.txt]
puts $summary [exec cat $output/timing.txt]
puts $summary [format "runtime             %d s" [expr {[clock seconds] - $started}]]
close $summary
save_stage eco
