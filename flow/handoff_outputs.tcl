source [file dirname [info script]]/lib.tcl
set flavours {L R SL}
set corner $::env(HANDOFF_CORNER)
set directory $::env(HANDOFF_DIR)
set output $::env(HANDOFF_OUT)

# timing groups on output pins in the kit's Liberty, harmless
suppress_msg 1212
foreach file [liberty_files $corner $flavours] {
  read_liberty $file
}
read_verilog $directory/pdec.v
link_design pdec
read_spef $directory/pdec.spef
read_sdc [file rootname $output].view.sdc

proc read_text {name} {
  set handle [open $name]
  set text [read $handle]
  close $handle
  return $text
}

# CLOCK-TO-OUTPUT TABLES
# write_timing_model takes an output's table from its driving cell into a lumped load, shifted to the arrival at
# the pin with nothing attached. The external load also slows the block's own wire from that cell to the pin,
# which the table leaves out (9 ps on the long dec_data wires at SS). Each clocked output table is therefore
# shifted to meet the flat netlist's arrival and slew at the SDC's own load on that pin.
# Stepping set_load through the index in one session does not work: the arrivals at the pins stay put for the
# first steps and then fall, in OpenSTA and OpenROAD alike, so only the load that the SDC was read with is used.
set sdc_load [dict create]
foreach line [split [read_text [file rootname $output].view.sdc] "\n"] {
  if {[regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]} $line -> load port]} {
    dict set sdc_load $port $load
  }
}
report_worst_slack -max
foreach port [lmap port [all_outputs] {get_full_name $port}] {
  set port_pin [sta::get_port_pin [get_ports $port]]
  foreach edge {rise fall} {
    set measured($port,cell_$edge) [get_property $port_pin arrival_max_$edge]
    set measured($port,${edge}_transition) [get_property $port_pin slew_max_$edge]
  }
}

# WRITTEN MODEL
proc interpolate {axis values x} {
  set i 1
  while {$i < [llength $axis] - 1 && [lindex $axis $i] < $x} {
    incr i
  }
  lassign [lrange $axis $i-1 $i] x0 x1
  lassign [lrange $values $i-1 $i] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

set tables {cell_rise cell_fall rise_transition fall_transition}
set lines [split [read_text $output] "\n"]
set outputs {}
set pin ""
set direction ""
set clocked 0
set table ""
foreach line $lines {
  # a bus group carries attributes of its own before its bits
  if {[regexp {^\s*bus\(} $line]} {
    set pin ""
  }
  if {[regexp {^\s*pin\("(\S+)"\)} $line -> pin]} {
    set direction ""
    set clocked 0
    set table ""
  }
  regexp {^\s*direction : (\w+);} $line -> direction
  regexp {^\s*capacitance : (\S+);} $line -> capacitance($pin)
  if {[regexp {^\s*timing_type : (rising|falling)_edge;} $line]} {
    if {[incr clocked] > 1} {
      error "handoff: $pin has more than one clock-to-output arc"
    }
    lappend outputs $pin
  }
  regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
  if {$direction eq "output" && $clocked && $table in $tables} {
    if {[regexp {^\s*index_1\("([^"]*)"\);} $line -> values]} {
      set axis($pin,$table) [lmap value [split $values ,] {string trim $value}]
    }
    if {[regexp {^\s*values\("([^"]*)"\);} $line -> values]} {
      set written($pin,$table) [lmap value [split $values ,] {string trim $value}]
    }
  }
}
foreach pin $outputs {
  foreach table $tables {
    if {![info exists axis($pin,$table)] || [llength $axis($pin,$table)] != [llength $axis($pin,cell_rise)]} {
      error "handoff: $pin $table has no load table like cell_rise"
    }
  }
  if {![info exists measured($pin,cell_rise)]} {
    error "handoff: $pin has a clock-to-output arc but was not timed"
  }
  set load [expr {$capacitance($pin) + ([dict exists $sdc_load $pin] ? [dict get $sdc_load $pin] : 0.0)}]
  foreach table $tables {
    set shift($pin,$table) [expr {$measured($pin,$table) - [interpolate $axis($pin,$table) $written($pin,$table) $load]}]
  }
}

# A shift of more than a few tens of ps means the model and the flat timing saw different clocks or constraints.
set worst 0.0
foreach pin $outputs {
  foreach table {cell_rise cell_fall} {
    if {abs($shift($pin,$table)) > 40.0} {
      error [format "handoff: %s %s is %.2f ps from the flat timing at its load" $pin $table $shift($pin,$table)]
    }
    if {abs($shift($pin,$table)) > abs($worst)} {
      set worst $shift($pin,$table)
    }
  }
}

set rewritten {}
set pin ""
set clocked 0
set table ""
foreach line $lines {
  if {[regexp {^\s*bus\(} $line]} {
    set pin ""
  }
  if {[regexp {^\s*pin\("(\S+)"\)} $line -> pin]} {
    set clocked 0
    set table ""
  }
  if {[regexp {^\s*timing_type : (rising|falling)_edge;} $line]} {
    set clocked 1
  }
  regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
  if {$clocked && [info exists shift($pin,$table)] && [regexp {^(\s*)values\(} $line -> indent]} {
    set values [lmap value $written($pin,$table) {format %.5f [expr {$value + $shift($pin,$table)}]}]
    set line "${indent}values(\"[join $values ,]\");"
  }
  lappend rewritten $line
}
set handle [open $output w]
puts -nonewline $handle [join $rewritten "\n"]
close $handle
puts [format "handoff: %d clock-to-output arcs shifted to the flat timing at their loads, by up to %+.2f ps" \
  [llength $outputs] $worst]
puts "handoff: $output has its clock-to-output tables from the $corner corner's flat timing"
