set repository [file normalize [file join [file dirname [info script]] .. ..]]
source $repository/flow/lib.tcl

# LIBRARIES
# Power is taken at the typical corner, as for sign-off. The timer carries no activity across a clocked arc, so
# the macros' read arcs become combinational in a local copy. Otherwise the read data nets, and every buffer
# behind them, would keep no activity at all.
suppress_message STA 1212
foreach file [liberty_files TT {L R SL}] {
  set name [file rootname [file tail $file]]
  if {$name in $macro_names} {
    set source [open $file]
    set text [regsub -all {timing_type\s*:\s*rising_edge} [read $source] {timing_type : combinational}]
    close $source
    set file $name.power.lib
    set copy [open $file w]
    puts -nonewline $copy $text
    close $copy
  }
  read_liberty $file
}
read_db $::env(POWER_DATABASE)

# PARASITICS
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "idle power: parasitics from $::env(POWER_SPEF)"
} else {
  set_parasitics
  estimate_parasitics -placement
  puts "idle power: parasitics estimated from placement"
}

# CONSTRAINTS
read_sdc $repository/flow/pdec_func.sdc
set_propagated_clock [all_clocks]

# ANNOTATION
# Each window's table gives every net its transitions per second and duty, and these go on every pin of the net.
# The timer keeps the SDC waveform on clock pins that it reaches from a clock port alone, so such a pin counts as
# annotated only where the waveform and the simulation agree within 1%.
proc annotate {table_file} {
  global activity
  array unset activity
  set table [open $table_file]
  foreach {name density duty} [split [string trim [read $table]] " \n"] {
    set activity($name) [list $density $duty]
  }
  close $table
  set missing {}
  foreach net [get_nets *] {
    set name [get_full_name $net]
    if {![info exists activity($name)]} {
      if {![$net is_power] && ![$net is_ground]} {
        lappend missing $name
      }
      continue
    }
    lassign $activity($name) density duty
    foreach pin [get_pins -quiet -of_objects $net] {
      sta::set_power_pin_activity $pin $density $duty
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[info exists activity($name)]} {
      lassign $activity($name) density duty
      sta::set_power_pin_activity [sta::get_port_pin $port] $density $duty
    }
  }
  return $missing
}

# A pin counts when it is on a net. An instance without a Liberty view would add no power at all, so any such
# instance with a connected signal pin is counted too.
proc annotated_pins {} {
  global activity
  set pins 0
  set annotated 0
  set unconnected 0
  set unmodelled 0
  foreach inst [sta::network_leaf_instances] {
    set modelled [expr {[$inst liberty_cell] ne "NULL"}]
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd]} {
        continue
      }
      set net [$pin net]
      if {$net eq "NULL"} {
        incr unconnected
        continue
      }
      incr pins
      if {!$modelled} {
        incr unmodelled
        continue
      }
      lassign [get_property $pin activity] density duty origin
      if {$origin eq "user"} {
        incr annotated
      } elseif {$origin eq "clock" && [info exists activity([get_full_name $net])]} {
        set simulated [lindex $activity([get_full_name $net]) 0]
        if {abs($density - $simulated) <= 0.01 * $density} {
          incr annotated
        }
      }
    }
  }
  return [list $annotated $pins $unconnected $unmodelled]
}

# POWER
# The SRAM macros are left out by name, whatever their Liberty views hold.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [sta::find_instance [$inst getName]]
  }
}
set figures [open power_figures.txt w]
foreach window $::env(POWER_WINDOWS) {
  set missing [annotate $window.activity]
  if {[llength $missing] > 0} {
    puts "idle power: $window: [llength $missing] nets have no activity, for example [lrange $missing 0 2]"
  }
  lassign [sta::design_power [sta::cmd_scene]] internal switching leakage
  foreach inst $macros {
    lassign [sta::instance_power $inst [sta::cmd_scene]] macro_internal macro_switching macro_leakage
    set internal [expr {$internal - $macro_internal}]
    set switching [expr {$switching - $macro_switching}]
    set leakage [expr {$leakage - $macro_leakage}]
  }
  lassign [annotated_pins] annotated pins unconnected unmodelled
  puts $figures [format "%s %.6f %.6f %.6f %d %d %d %d %d" $window [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$leakage * 1e3}] $annotated $pins $unconnected $unmodelled [llength $missing]]
  flush $figures
  report_power > $window.power.txt
}
close $figures
