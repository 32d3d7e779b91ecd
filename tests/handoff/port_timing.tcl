source [file join [file dirname [info script]] .. .. flow lib.tcl]
set flavours {L R SL}
set view $::env(CHECK_VIEW)
set corner $::env(HANDOFF_CORNER)
set directory $::env(HANDOFF_DIR)
set output $::env(CHECK_OUT)
# timing groups on output pins in the kit's Liberty, harmless
suppress_msg 1212

# COMPARISON CONSTRAINTS
# The model carries no driving cell and no derates, so both sides read the integration SDC without them.
set constraints {}
set source [open $directory/sdc/pdec_func_$corner.sdc]
foreach line [split [read $source] "\n"] {
  if {![regexp {^(set_driving_cell|set_timing_derate|current_design) } $line]} {
    lappend constraints $line
  }
}
close $source
set comparison_sdc [file rootname $output].sdc
set handle [open $comparison_sdc w]
puts $handle [join $constraints "\n"]
close $handle

# DESIGN
if {$view eq "flat"} {
  foreach file [liberty_files $corner $flavours] {
    read_liberty $file
  }
  read_verilog $directory/pdec.v
  link_design pdec
  read_spef $directory/pdec.spef
} else {
  if {[info exists ::env(CHECK_LIBERTY)]} {
    read_liberty $::env(CHECK_LIBERTY)
  } else {
    read_liberty $directory/lib/pdec_$corner.lib
  }
  set ports {}
  set declarations {}
  set source [open $directory/pdec.v]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend ports $name
      lappend declarations "  $direction $range$name;"
    }
    if {[string match "*endmodule*" $line] || [regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $source
  set wrapper [file rootname $output].v
  set handle [open $wrapper w]
  puts $handle "module pdec_top ([join $ports {, }]);"
  puts $handle [join $declarations "\n"]
  puts $handle "  pdec block ([join [lmap port $ports {string cat .$port ( $port )}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design pdec_top
}
read_sdc $comparison_sdc

# WORST SLACK AT EVERY PORT
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc worst_slack {side args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.2f $worst]}]
}
set table [open $output w]
foreach port [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]] {
  if {$port in $clock_ports} {
    continue
  }
  puts $table "$port input [worst_slack max -from [get_ports $port]] [worst_slack min -from [get_ports $port]]"
}
foreach port [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]] {
  puts $table "$port output [worst_slack max -to [get_ports $port]] [worst_slack min -to [get_ports $port]]"
}
close $table
puts "port timing: $view view at $corner written to $output"
