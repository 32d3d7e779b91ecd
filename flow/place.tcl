source [file dirname [info script]]/lib.tcl
set flavours {L R SL}
load_stage global_place
set output $::env(BUILD_DIR)/place
file mkdir $output

read_sdc $::env(SDC_FILE)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# SCAN ENABLE TREE
# scan_en reaches the SE pin of every scan flop and clock gate. Its tree is built here by location and never
# repaired again, because the later stages read the functional mode, where scan_en is held at 0 and repair skips
# constant nets. Each leaf drives at most 24 pins, and every other bisection gets a buffer, so that no branch is
# long. The estimate is meant to stay near 200 ps, which leaves the routed wires room under the 320 ps limit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set enable_leaf_size 24
set enable_leaf_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set enable_branch_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set enable_buffers 0

set port_net [[$block findBTerm scan_en] getNet]
set port_loads [$port_net getITerms]
if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  error "place: scan_en does not drive a single port buffer"
}
set enable_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]

# Timing-driven global placement has already buffered the net for its own estimate. Those buffers go, and the
# pins they drove come back to the port buffer's net.
set removed 0
while 1 {
  set buffers {}
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {![llength $buffers]} {
    break
  }
  foreach inst $buffers {
    set branch [[$inst findITerm Y] getNet]
    foreach load [$branch getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $enable_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $branch
    incr removed
  }
}

proc pin_site {iterm} {
  global dbu
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Drives the given loads ({x y iterm} each) from a new buffer at their centre, and returns the buffer's input.
proc drive_loads {loads master} {
  global block dbu enable_buffers
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set name scan_enable_buffer_$enable_buffers
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block scan_enable_$enable_buffers]
  [$inst findITerm Y] connect $net
  foreach load $loads {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $net
  }
  incr enable_buffers
  return [list $x $y [$inst findITerm A]]
}

# Halves the loads along their longer spread until a half fits a leaf. A half that comes back with two inputs
# is passed up, so that each buffer above the leaves drives four.
proc enable_tree {loads} {
  global enable_leaf_size enable_leaf_buffer enable_branch_buffer
  if {[llength $loads] <= $enable_leaf_size} {
    return [list [drive_loads $loads $enable_leaf_buffer]]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set loads [lsort -real -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  set inputs [concat [enable_tree [lrange $loads 0 $half-1]] [enable_tree [lrange $loads $half end]]]
  if {[llength $inputs] > 2} {
    return [list [drive_loads $inputs $enable_branch_buffer]]
  }
  return $inputs
}

set enable_loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend enable_loads [concat [pin_site $iterm] [list $iterm]]
  }
}
set enable_pins [llength $enable_loads]
set inputs [enable_tree $enable_loads]
if {[llength $inputs] > 1} {
  set inputs [list [drive_loads $inputs $enable_branch_buffer]]
}
[lindex $inputs 0 2] connect $enable_net
puts "place: scan_en tree of $enable_buffers buffers for $enable_pins pins, $removed placement buffers removed"

# Worst slew on the scan_en net and its buffers, at the slow corner, whatever repair has added to them.
proc enable_slew {} {
  set worst 0.0
  set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      foreach vertex [[sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] vertices] {
        set worst [expr {max($worst, [$vertex slew rise max], [$vertex slew fall max])}]
      }
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [expr {$worst * 1e12}]
}

estimate_parasitics -placement
set enable_report [open $output/scan_enable.txt w]
puts $enable_report [format "tree buffers        %d for %d pins" $enable_buffers $enable_pins]
puts $enable_report [format "built, max slew     %.1f ps" [enable_slew]]

# DESIGN REPAIR
repair_design
estimate_parasitics -placement

# From here on scan_en is held at 0, as in functional use. Left free at the functional period, it gives every
# scan flop and clock gate a setup path at a 590 ps budget that no mode has, and repair would rebuild the tree
# for it.
set_case_analysis 0 [get_ports scan_en]

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_timing $output/detailed_place

# TIMING REPAIR
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# New buffers and tie cells get their supply pins.
global_connect

# REPORTS
write_timing $output/place
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $output/electrical.txt
puts $enable_report [format "placed, max slew    %.1f ps" [enable_slew]]
close $enable_report
if {[enable_slew] > 320.0} {
  error "place: the scan_en tree is over the 320 ps slew limit, see $output/scan_enable.txt"
}
report_design_area
report_stage place
save_stage place

write_def $output/pdec.def
exec klayout -zz -rd design=$output/pdec.def -rd lefs=[lef_files $flavours] -rd image=$output/pdec.png \
  -r [file dirname [info script]]/layout_image.py
