source [file dirname [info script]]/lib.tcl
set flavours {L R SL}
set output $::env(BUILD_DIR)/cts
file mkdir $output
set started [clock seconds]

# LIBRARIES
# Slow and fast corners in one session, so that hold is repaired at both. The macros have a single view, which
# serves both corners (the SDC derates it by 10%).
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
read_db $::env(BUILD_DIR)/stitch/pdec.odb
set_parasitics

# CONSTRAINTS
# The flow reads the sign-off mode files rather than pdec.sdc alone. With scan_en free and the functional period,
# repair chases the scan_en to clock-gate paths at a 590 ps budget that no mode has: functional use holds scan_en
# low and shift mode gives it 4 ns of a 10 ns period. Setup is therefore repaired in the functional mode and hold
# in both modes.
set func_sdc [file dirname [info script]]/pdec_func.sdc
read_sdc $func_sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# SRAM CLOCK GATES
# Each macro clock pin has a gate of its own, found by what it drives. Every gate takes the ungated core_clk and
# carries the root gate's enable in its own; a gate behind the root gate is still accepted and gets its branch
# from the root gate's output.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_gates {}
set root_gate ""
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set macro_pin ""
  foreach iterm [$gated getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro_pin $iterm
    }
  }
  if {$macro_pin ne ""} {
    lappend sram_gates [list $inst [[[$inst findITerm CLK] getNet] getName] $macro_pin]
  } elseif {[llength [$gated getITerms]] > 1000} {
    set root_gate $inst
  }
}
if {[llength $sram_gates] != 45 || $root_gate eq ""} {
  error "cts: found [llength $sram_gates] SRAM clock gates and root gate '$root_gate', expected 45 and one"
}
set ungated_net [[$block findBTerm core_clk] getNet]
set root_gated_net [[$root_gate findITerm GCLK] getNet]
set ungated_gates 0
foreach gate $sram_gates {
  set source [lindex $gate 1]
  if {$source eq [$ungated_net getName]} {
    incr ungated_gates
  } elseif {$source ne [$root_gated_net getName]} {
    error "cts: SRAM clock gate [[lindex $gate 0] getName] is clocked from $source, neither core_clk nor the root gate"
  }
}
puts "cts: root gate [$root_gate getName], [llength $sram_gates] SRAM clock gates, $ungated_gates of them on the ungated clock"

# The SRAM gates leave the clock nets while the tree is built, so that the builder balances registers only,
# and get branches of their own afterwards. Each gate is an ICGx1 and a macro clock pin is 25 fF, so a BUFx4
# beside the gate drives the pin to keep its slew low.
set drive_buffer BUFx4_ASAP7_75t_SL
foreach gate $sram_gates {
  set inst [lindex $gate 0]
  [$inst findITerm CLK] disconnect
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $drive_buffer -net [sta::find_net [[[$inst findITerm GCLK] getNet] getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name sram_clock_drive
}

# CLOCK TREE
# BUFx12 throughout, routed and estimated on M5 (19 ohm/um against the platform's 51). The ring clock gets a
# tree of its own from its port.
set tree_buffer BUFx12_ASAP7_75t_SL
estimate_parasitics -placement
clock_tree_synthesis -root_buf $tree_buffer -buf_list [list $tree_buffer] \
  -sink_clustering_enable -balance_levels -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_cts -out_file $output/cts.txt

# SRAM CLOCK BRANCHES
# The tree is 7 levels deep behind the root gate, and an SRAM gate with its drive buffer takes about 90 ps, so
# no tree net is early enough near every macro. Each domain gets a branch of its own instead: a BUFx12 on the
# domain's root net for each group of macros (west, north, south, east), feeding a BUFx12 tap amid the group's
# gates. Delay is then added in front of each tap, and behind single gates, until every macro is clocked about
# 60 ps ahead of the register mean. Delay can only be added, so a branch that arrives late stays late.
proc clock_arrival {pin {corner slow}} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  foreach clock [dict keys $times] {
    if {[dict exists $times $clock $corner]} {
      return [expr {[dict get $times $clock $corner] * 1e12}]
    }
  }
  error "cts: no clock arrival at [get_full_name $pin]"
}

proc register_mean {clock {corner slow}} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [expr {[dict get $means $corner] * 1e12}]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc add_clock_buffer {name master x y input} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $inst
}

proc location {inst} {
  global dbu
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Groups by the macro's place in the core.
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
proc macro_side {iterm} {
  global core_box
  lassign $core_box left bottom right top
  lassign [location [$iterm getInst]] x y
  if {$x < $left + 20.0} {
    return west
  } elseif {$x > $right - 40.0} {
    return east
  } elseif {$y > ($bottom + $top) / 2} {
    return north
  }
  return south
}

set groups [dict create]
foreach gate $sram_gates {
  lassign $gate inst root_name macro_pin
  dict lappend groups [list $root_name [macro_side $macro_pin]] $gate
}

set branch_buffer BUFx12_ASAP7_75t_SL
set taps [dict create]
set branch_index 0
foreach root_name [lsort -unique [lmap gate $sram_gates {lindex $gate 1}]] {
  set root_net [$block findNet $root_name]
  # The branch starts beside the tree's own first buffer on this net.
  set anchor ""
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set anchor [$iterm getInst]
      break
    }
  }
  if {$anchor eq ""} {
    error "cts: no tree buffer on $root_name"
  }
  lassign [location $anchor] x y
  dict for {key members} $groups {
    if {[lindex $key 0] ne $root_name} {
      continue
    }
    set side [lindex $key 1]
    set feed [add_clock_buffer sram_clock_feed_${side}_$branch_index $branch_buffer $x $y $root_net]
    set xs [lmap gate $members {lindex [location [lindex $gate 0]] 0}]
    set ys [lmap gate $members {lindex [location [lindex $gate 0]] 1}]
    set tap [add_clock_buffer sram_clock_tap_${side}_$branch_index $branch_buffer \
      [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
      [[$feed findITerm Y] getNet]]
    foreach gate $members {
      [[lindex $gate 0] findITerm CLK] connect [[$tap findITerm Y] getNet]
    }
    dict set taps $key $tap
  }
  incr branch_index
}
detailed_placement
estimate_parasitics -placement

set offset_target -60.0
set offset_window {-80.0 -40.0}
set mean [register_mean core_clk]
puts [format "cts: register mean %.1f ps at the slow corner" $mean]

proc sram_offsets {} {
  global sram_gates mean
  # Arrivals are read from the timing graph, so it is brought up to date first.
  sta::worst_slack_cmd max
  set offsets [dict create]
  foreach gate $sram_gates {
    dict set offsets [lindex $gate 0] [expr {[clock_arrival [sta_pin [lindex $gate 2]]] - $mean}]
  }
  puts "cts: SRAM offsets [lmap offset [dict values $offsets] {format %.0f $offset}]"
  return $offsets
}

# Group delay in front of each tap, from the group's mean offset, about 20 ps a buffer.
set delay_buffer BUFx2_ASAP7_75t_SL
set step 20.0
set delay_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  set offsets [sram_offsets]
  set changed 0
  dict for {key members} $groups {
    set values [lmap gate $members {dict get $offsets [lindex $gate 0]}]
    set group_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set count [expr {round(($offset_target - $group_mean) / $step)}]
    set tap [dict get $taps $key]
    lassign [location $tap] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $delay_buffer -net [sta::find_net [[[$tap findITerm A] getNet] getName]] \
        -location [list $x $y] -buffer_name sram_clock_delay
      incr delay_buffers
    }
    if {$count > 0} {
      incr changed
    }
  }
  puts "cts: delay round $round, $changed groups delayed"
  if {!$changed} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# Single gates still early get a buffer between gate and drive buffer.
set trim_buffers 0
foreach gate $sram_gates offset [dict values [sram_offsets]] {
  if {$offset >= [lindex $offset_window 0]} {
    continue
  }
  set inst [lindex $gate 0]
  lassign [location $inst] x y
  for {set index 0} {$index < round(($offset_target - $offset) / $step)} {incr index} {
    insert_buffer -buffer_cell $delay_buffer -net [sta::find_net [[[$inst findITerm GCLK] getNet] getName]] \
      -location [list $x $y] -buffer_name sram_clock_trim
    incr trim_buffers
  }
}
detailed_placement
estimate_parasitics -placement
sram_offsets

# REGISTER LEAVES
# The tree builder leaves a few registers on trunk nets, beside the buffers and clock gates that the net feeds
# (the reset synchronizers near the root gate, for one). Such a clock pin sees the trunk's slew, 138 ps at TT
# against 60 on the first pass. Every register clock pin on a net that also feeds a buffer or a gate, or that
# comes from a port, gets a leaf buffer shared only with its neighbours, and so does any clock pin over 60 ps
# at the slow corner.
set leaf_buffer BUFx4_ASAP7_75t_SL
set leaf_reach 10.0
set leaf_slew 60.0
proc is_register {inst} {
  return [regexp {^S?DFF|^SDF} [[$inst getMaster] getName]]
}

# The tree builder's dummy loads drive nothing, so they do not make a trunk.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 1
    }
  }
  return 0
}

sta::worst_slack_cmd max
set trunk_pins [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $trunk_pins [$net getName]]} {
    continue
  }
  set registers {}
  set trunk [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_register $load] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    } elseif {[drives_clock $load]} {
      set trunk 1
    }
  }
  if {!$trunk} {
    set registers [lmap iterm $registers {
      set vertex [lindex [[sta_pin $iterm] vertices] 0]
      if {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12 <= $leaf_slew} continue
      set iterm
    }]
  }
  dict set trunk_pins [$net getName] $registers
}

set leaf_buffers 0
dict for {net_name pins} $trunk_pins {
  while {[llength $pins]} {
    lassign [location [[lindex $pins 0] getInst]] x0 y0
    set group {}
    set rest {}
    foreach iterm $pins {
      lassign [location [$iterm getInst]] x y
      if {abs($x - $x0) + abs($y - $y0) <= $leaf_reach} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set xs [lmap iterm $group {lindex [location [$iterm getInst]] 0}]
    set ys [lmap iterm $group {lindex [location [$iterm getInst]] 1}]
    insert_buffer -buffer_cell $leaf_buffer -load_pins [lmap iterm $group {sta_pin $iterm}] \
      -location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] \
      -buffer_name clock_leaf
    incr leaf_buffers
    puts "cts: leaf buffer on $net_name for [join [lmap iterm $group {[$iterm getInst] getName}] {, }]"
    set pins $rest
  }
}
detailed_placement
estimate_parasitics -placement

# PORT REGISTERS
# Port budgets count from the register mean, so the registers at the ports must be clocked within 5% of the
# period of it (58.8 ps at 850 MHz), at every corner. Early ones get delay buffers in front of their clock pin.
# The window here is narrower than the limit, because routing and the typical corner move the arrivals again.
set port_window 25.0
proc port_registers {} {
  set pins [dict create]
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {![$end is_path_delay] && [$end is_check]} {
      dict set pins [[$end target_clk_path] pin] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {![$pin is_top_level_port]} {
      dict set pins $pin 1
    }
  }
  set registers {}
  foreach pin [dict keys $pins] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $times core_clk]} {
      lappend registers $pin
    }
  }
  return $registers
}

proc port_offsets {registers} {
  set means [dict create]
  foreach corner {slow fast} {
    dict set means $corner [register_mean core_clk $corner]
  }
  set offsets [dict create]
  foreach pin $registers {
    foreach corner {slow fast} {
      dict set offsets $pin $corner [expr {[clock_arrival $pin $corner] - [dict get $means $corner]}]
    }
  }
  return $offsets
}

proc worst_offset {corners} {
  set worst 0.0
  foreach offset [dict values $corners] {
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

sta::worst_slack_cmd max
set port_pins [port_registers]
set port_delay_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  set offsets [port_offsets $port_pins]
  set changed 0
  dict for {pin corners} $offsets {
    set offset [worst_offset $corners]
    if {abs($offset) <= $port_window} {
      continue
    }
    if {$offset > 0} {
      puts "cts: [get_full_name $pin] is [format %.0f $offset] ps late, which delay cannot mend"
      continue
    }
    lassign [location [[sta::sta_to_db_pin $pin] getInst]] x y
    for {set index 0} {$index < max(1, round(-$offset / $step))} {incr index} {
      insert_buffer -buffer_cell $delay_buffer -load_pins [list $pin] -location [list $x $y] -buffer_name port_clock_delay
      incr port_delay_buffers
    }
    incr changed
  }
  puts "cts: port register round $round, $changed of [llength $port_pins] registers delayed"
  if {!$changed} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
set port_report [open $output/port_registers.txt w]
puts $port_report [format "%-56s %8s %8s" "port register clock pin" slow fast]
dict for {pin corners} [port_offsets $port_pins] {
  puts $port_report [format "%-56s %8.1f %8.1f" [get_full_name $pin] [dict get $corners slow] [dict get $corners fast]]
}
close $port_report
sram_offsets

# PORT NETS
# The net between a port and its buffer is kept out of repair, so that hold is mended behind the buffer and the
# buffer stays the only cell on the port. The flag is saved with the database and holds in the later stages.
set port_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni {core_clk ring_clk}} {
    $net setDoNotTouch 1
    incr port_nets
  }
}
puts "cts: $port_nets port nets kept out of repair"

# TIMING REPAIR
# Budgets now count from the built tree, so the SDC is read again with the tree flagged.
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

set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
timing_figures "func after tree"
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  > $output/tree.setup.paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  > $output/tree.hold.paths.txt
# A tree that misses by this much needs a look before hours of repair.
if {[sta::worst_slack -max -corner slow] < -300.0 || [sta::worst_slack -min -corner slow] < -200.0} {
  error "cts: slack after the tree is out of range, see $output/timing.txt and tree.*.paths.txt"
}

repair_timing -setup -repair_tns 100
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 10
timing_figures "func repaired"

# Hold in shift mode: the scan chains run flop to flop with little wire between them. The shift constraints are
# read with scan_en left free, because OpenSTA passes no rising edge through an ICG whose SE is held at 1, and
# the registers behind every gate would go untimed. Hold does not depend on the period, so the free enable adds
# only its own paths.
set core_period 10000
set shift_mode 1
unset_case_analysis [get_ports scan_en]
source [file dirname [info script]]/pdec.sdc
estimate_parasitics -placement
timing_figures "shift before hold"
repair_timing -hold -hold_margin 10
timing_figures "shift repaired"
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]

# SCAN ENABLE TREE
# Only here is scan_en free, so only here does the timer give its tree a slew. Hold repair may have added to the
# tree, so it is measured again and repaired if over the limit.
proc enable_slew {} {
  set worst 0.0
  set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      foreach vertex [[sta_pin $iterm] vertices] {
        set worst [expr {max($worst, [$vertex slew rise max], [$vertex slew fall max])}]
      }
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [expr {$worst * 1e12}]
}
set enable_slew_tree [enable_slew]
if {$enable_slew_tree > 320.0} {
  repair_design
  estimate_parasitics -placement
}

read_sdc $func_sdc
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
timing_figures "func final"

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
timing_figures "func placed"
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $output/setup.paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $output/hold.paths.txt

# REPORTS
# Slew limits are checked with scan_en free, so that its tree counts.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $output/electrical.txt
set enable_slew_placed [enable_slew]
set_case_analysis 0 [get_ports scan_en]
set clock_report_file $output/clock_report.txt
source [file dirname [info script]]/clock_report.tcl
report_stage cts
set summary [open $output/summary.txt a]
puts $summary [format "hold buffers        %d" $hold_buffers]
puts $summary [format "SRAM delay buffers  %d" [expr {$delay_buffers + $trim_buffers}]]
puts $summary [format "clock leaf buffers  %d" $leaf_buffers]
puts $summary [format "port delay buffers  %d" $port_delay_buffers]
puts $summary [format "scan_en max slew    %.1f ps after hold repair, %.1f ps at the end of the stage" $enable_slew_tree $enable_slew_placed]
puts $summary [exec cat $output/timing.txt]
puts $summary [format "runtime             %d s" [expr {[clock seconds] - $started}]]
close $summary
save_stage cts
