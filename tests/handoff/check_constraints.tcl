source [file join [file dirname [info script]] .. .. flow lib.tcl]
set flavours {L R SL}
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set directory $::env(HANDOFF_DIR)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$directory/sdc/pdec_${mode}_$corner.sdc"}]
set log $::env(CHECK_OUT)
# timing groups on output pins in the kit's Liberty, harmless
suppress_msg 1212

foreach file [liberty_files $corner $flavours] {
  read_liberty $file
}
set failures {}
sta::redirect_file_begin $log
if {[catch {
  read_verilog $directory/pdec.v
  link_design pdec
  read_spef $directory/pdec.spef
  report_parasitic_annotation
  read_sdc $sdc
} message]} {
  lappend failures "reading stops: $message"
}
check_setup -verbose
sta::redirect_file_end
set report [read [open $log]]

# A driver whose net the SPEF covers only in part would be timed on a guess.
if {![regexp {Found (\d+) partially unannotated drivers} $report -> partial] || $partial > 0} {
  lappend failures "the SPEF leaves [expr {[info exists partial] ? $partial : {an unknown number of}}] drivers partly unannotated"
}

# WARNINGS
# check_setup's own findings are judged below, every other warning fails.
set lines [split $report "\n"]
set missing_inputs {}
set missing_outputs {}
set list ""
foreach line $lines {
  if {[regexp {^Warning: There (is|are) \d+ (input|output) ports? missing set_(input|output)_delay} $line -> - side]} {
    set list missing_${side}s
  } elseif {[regexp {^Warning: There (is|are) \d+ } $line] || [regexp {^Found \d+ } $line]} {
    set list ""
  } elseif {[regexp {^Warning} $line]} {
    lappend failures $line
    set list ""
  } elseif {$list ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    lappend $list $name
  }
}

# PORT DELAYS AS WRITTEN
# Every data input needs an input delay, min and max, and every output an output delay. An asynchronous input
# needs a set_max_delay instead.
set text [read [open $sdc]]
proc ports_of {text pattern} {
  set found {}
  foreach {match name} [regexp -all -inline -line "$pattern.*\\\[get_ports \\{(\\S+)\\}\\\]\$" $text] {
    dict set found $name 1
  }
  return $found
}
set input_max [ports_of $text {^set_input_delay \S+ .*-max }]
set input_min [ports_of $text {^set_input_delay \S+ .*-min }]
set output_max [ports_of $text {^set_output_delay \S+ .*-max }]
set output_min [ports_of $text {^set_output_delay \S+ .*-min }]
# A command that write_sdc splits over several lines is joined first.
set bounded {}
foreach command [split [string map [list "\\\n" " "] $text] "\n"] {
  if {[regexp {^set_max_delay\M.*?-from (.*?)(?: -to .*)?$} $command -> sources]} {
    foreach {match name} [regexp -all -inline {get_ports \{(\S+)\}} $sources] {
      dict set bounded $name 1
    }
  }
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set checked 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  incr checked
  if {[dict exists $bounded $name]} {
    continue
  }
  if {![dict exists $input_max $name] || ![dict exists $input_min $name] || $name in $missing_inputs} {
    lappend failures "input $name has no input delay (min and max) and no set_max_delay"
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  incr checked
  if {![dict exists $output_max $name] || ![dict exists $output_min $name] || $name in $missing_outputs} {
    lappend failures "output $name has no output delay (min and max)"
  }
}
foreach name $missing_inputs {
  if {![dict exists $bounded $name]} {
    lappend failures "OpenSTA finds no input delay on $name"
  }
}

set clocks [lmap clock [all_clocks] {get_full_name $clock}]
if {[lsort $clocks] ne {core_clk ring_clk}} {
  lappend failures "clocks are '$clocks', expected core_clk and ring_clk"
}
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL $mode $corner: $failure"
  }
  if {[llength $failures] > 20} {
    puts "FAIL $mode $corner: [expr {[llength $failures] - 20}] more, see $log"
  }
  exit 1
}
puts "PASS $mode $corner: netlist, SPEF and [file tail $sdc] read without a warning, $checked ports constrained\
  ([dict size $bounded] by set_max_delay alone)"
