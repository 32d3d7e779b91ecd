# Needs clock_report_file and hold_buffers from the stage. Latencies are the mean of early and late at the
# active edge, in ps, as sign-off measures them.
set report [open $clock_report_file w]
sta::worst_slack_cmd max

# SRAM CLOCK PINS
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}

proc latency_stats {values} {
  set count [llength $values]
  set sum [tcl::mathop::+ {*}$values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $count [expr {$sum / $count}] $low $high [expr {$high - $low}]]
}

puts $report [format "%-10s %-6s %-6s %7s %8s %8s %8s %8s" tree corner clock pins mean min max skew]
foreach corner {slow fast} {
  foreach clock {core_clk ring_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set values {}
    dict for {pin corners} $pins {
      lappend values [expr {[dict get $corners $corner] * 1e12}]
    }
    lassign [latency_stats $values] count average low high skew
    set register_mean($clock,$corner) $average
    puts $report [format "%-10s %-6s %-8s %5d %8.1f %8.1f %8.1f %8.1f" registers $corner $clock $count $average $low $high $skew]
  }
  set values {}
  foreach pin $macro_clock_pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set macro_latency($pin,$corner) [expr {[dict get $times core_clk $corner] * 1e12}]
    lappend values $macro_latency($pin,$corner)
  }
  lassign [latency_stats $values] count average low high skew
  puts $report [format "%-10s %-6s %-8s %5d %8.1f %8.1f %8.1f %8.1f" sram $corner core_clk $count $average $low $high $skew]
  set sram_mean($corner) $average
}

# OFFSET AGAINST THE REGISTERS
# Negative means the macro is clocked ahead of the register mean.
puts $report ""
foreach corner {slow fast} {
  set offsets {}
  foreach pin $macro_clock_pins {
    lappend offsets [expr {$macro_latency($pin,$corner) - $register_mean(core_clk,$corner)}]
  }
  lassign [latency_stats $offsets] count average low high
  puts $report [format "sram offset %-6s mean %7.1f ps  earliest %7.1f ps  latest %7.1f ps" $corner $average $low $high]
}

puts $report ""
puts $report [format "%-56s %8s %8s" "sram clock pin" slow fast]
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macro_clock_pins] {
  puts $report [format "%-56s %8.1f %8.1f" [get_full_name $pin] \
    [expr {$macro_latency($pin,slow) - $register_mean(core_clk,slow)}] \
    [expr {$macro_latency($pin,fast) - $register_mean(core_clk,fast)}]]
}

# REGISTER CLOCK SLEW
# The worst corner here is the slow one. Sign-off holds the typical corner to 60 ps.
set slews {}
foreach pin [all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  lappend slews [list [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}] [get_full_name $pin]]
}
puts $report ""
puts $report "register clock pins with the highest slew"
foreach item [lrange [lsort -real -decreasing -index 0 $slews] 0 4] {
  puts $report [format "%-56s %8.1f ps" [lindex $item 1] [lindex $item 0]]
}

puts $report ""
puts $report [format "hold buffers added  %d" $hold_buffers]
close $report
puts [exec cat $clock_report_file]
