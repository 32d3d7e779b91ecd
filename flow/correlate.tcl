source [file dirname [info script]]/lib.tcl
set flavours {L R SL}
set output $::env(BUILD_DIR)/eco
file mkdir $output
set routed_db $::env(BUILD_DIR)/route/pdec.odb
set routed_spef $output/routed.spef
set estimate_spef $output/estimate.spef

# LIBRARIES
suppress_message STA 1212
foreach file [lef_files $flavours] {
  read_lef $file
}
foreach file [liberty_files SS $flavours] {
  read_liberty $file
}
read_db $routed_db
set_parasitics
set_via_estimate

# GLOBAL ROUTE ESTIMATE
# The routed database keeps the guides but not the global router's segments, so the global route is run again with the
# settings of the global route stage. Route leaves cells and nets as global route left them.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing -spef_file $estimate_spef

# Per-layer lengths of every net, global and detailed, in one table.
set lengths_report $output/wire_lengths.csv
report_wire_length -net [get_nets *] -global_route -detailed_route -verbose -file $lengths_report
set channel [open $lengths_report r]
set columns [regexp -all -inline {\S+} [gets $channel]]
set lengths [dict create]
while {[gets $channel line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  set kind [dict get {grt: global drt: detailed} [lindex $words 0]]
  set net [string map {\\ {}} [lindex $words 1]]
  foreach column [lrange $columns 5 end] length [lrange $words 5 end] {
    if {$length > 0} {
      dict set lengths $net $kind [string map {_wl {}} $column] $length
    }
  }
}
close $channel

# SPEF TOTALS
# Wire capacitance is the sum of the CAP section, coupling included, so that pin capacitance stays out of both
# files. Units are taken to fF and kohm.
proc spef_totals {file} {
  set totals [dict create]
  set names [dict create]
  set c_scale 1.0
  set r_scale 1.0
  set section ""
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -glob -- [lindex $words 0] {
      {\*C_UNIT} {
        set c_scale [expr {[lindex $words 1] * ([lindex $words 2] eq "PF" ? 1000.0 : 1.0)}]
      }
      {\*R_UNIT} {
        set r_scale [expr {[lindex $words 1] * ([lindex $words 2] eq "OHM" ? 0.001 : 1.0)}]
      }
      {\*NAME_MAP} {
        set section map
      }
      {\*D_NET} {
        set net [lindex $words 1]
        if {[dict exists $names $net]} {
          set net [dict get $names $net]
        }
        set capacitance 0.0
        set resistance 0.0
        set section ""
      }
      {\*CAP} {
        set section cap
      }
      {\*RES} {
        set section res
      }
      {\*CONN} {
        set section ""
      }
      {\*END} {
        dict set totals [string map {\\ {}} $net] \
          [list [expr {$capacitance * $c_scale}] [expr {$resistance * $r_scale}]]
        set section ""
      }
      default {
        if {$section eq "map" && [llength $words] == 2} {
          dict set names [lindex $words 0] [lindex $words 1]
        } elseif {$section eq "cap" && [llength $words] >= 3} {
          set capacitance [expr {$capacitance + [lindex $words end]}]
        } elseif {$section eq "res" && [llength $words] == 4} {
          set resistance [expr {$resistance + [lindex $words end]}]
        }
      }
    }
  }
  close $channel
  return $totals
}

set extracted [spef_totals $routed_spef]
set estimated [spef_totals $estimate_spef]

# PER NET
# A net counts for a layer when at least 60% of its routed length lies on it. Nets under 5 um are left out,
# since their pin shapes and vias outweigh the wire.
set layers {M2 M3 M4 M5 M6 M7}
foreach layer $layers {
  foreach field {count c_ext c_est r_ext r_est c_ratio r_ratio length} {
    set sums($layer,$field) 0.0
  }
}
set rows {}
set missing 0
dict for {net kinds} $lengths {
  if {![dict exists $kinds detailed] || ![dict exists $extracted $net] || ![dict exists $estimated $net]} {
    incr missing
    continue
  }
  set routed_length 0.0
  dict for {layer length} [dict get $kinds detailed] {
    set routed_length [expr {$routed_length + $length}]
  }
  lassign [dict get $extracted $net] c_ext r_ext
  lassign [dict get $estimated $net] c_est r_est
  if {$routed_length < 5.0 || $c_est <= 0.0 || $r_est <= 0.0} {
    continue
  }
  set main ""
  dict for {layer length} [dict get $kinds detailed] {
    if {$length >= 0.6 * $routed_length} {
      set main $layer
    }
  }
  lappend rows [list $net $main $routed_length $c_est $c_ext $r_est $r_ext [expr {$c_ext - $c_est}]]
  if {$main in $layers} {
    set sums($main,count) [expr {$sums($main,count) + 1}]
    set sums($main,length) [expr {$sums($main,length) + $routed_length}]
    foreach field {c_ext c_est r_ext r_est} {
      set sums($main,$field) [expr {$sums($main,$field) + [set $field]}]
    }
    set sums($main,c_ratio) [expr {$sums($main,c_ratio) + $c_ext / $c_est}]
    set sums($main,r_ratio) [expr {$sums($main,r_ratio) + $r_ext / $r_est}]
  }
}
if {[llength $rows] == 0} {
  error "correlate: no net found in both $routed_spef and $estimate_spef"
}

# REPORT
set report [open $output/correlation.txt w]
puts $report "Nets whose routed length is at least 60% on one layer, extraction against the global route estimate"
puts $report [format "%-5s %7s %10s %9s %9s %9s %9s %10s %10s" layer nets length_um \
  c_ratio r_ratio ext_fF/um est_fF/um ext_ohm/um est_ohm/um]
foreach layer $layers {
  set count $sums($layer,count)
  if {$count == 0} {
    puts $report [format "%-5s %7d" $layer 0]
    continue
  }
  set length $sums($layer,length)
  puts $report [format "%-5s %7.0f %10.0f %9.3f %9.3f %9.4f %9.4f %10.2f %10.2f" $layer $count $length \
    [expr {$sums($layer,c_ratio) / $count}] [expr {$sums($layer,r_ratio) / $count}] \
    [expr {$sums($layer,c_ext) / $length}] [expr {$sums($layer,c_est) / $length}] \
    [expr {1000.0 * $sums($layer,r_ext) / $length}] [expr {1000.0 * $sums($layer,r_est) / $length}]]
}
puts $report "\nAll [llength $rows] nets of 5 um and more; $missing nets without both values were left out"
set c_ratio 0.0
set r_ratio 0.0
foreach row $rows {
  set c_ratio [expr {$c_ratio + [lindex $row 4] / [lindex $row 3]}]
  set r_ratio [expr {$r_ratio + [lindex $row 6] / [lindex $row 5]}]
}
puts $report [format "mean c_ratio %.3f  mean r_ratio %.3f" [expr {$c_ratio / [llength $rows]}] \
  [expr {$r_ratio / [llength $rows]}]]

puts $report "\nWorst 25 nets by extracted minus estimated wire capacitance"
puts $report [format "%-60s %-5s %8s %8s %8s %9s %9s" net layer um est_fF ext_fF est_ohm ext_ohm]
set worst [lsort -real -decreasing -index 7 $rows]
foreach row [lrange $worst 0 24] {
  lassign $row net main routed_length c_est c_ext r_est r_ext
  puts $report [format "%-60s %-5s %8.1f %8.2f %8.2f %9.1f %9.1f" $net $main $routed_length $c_est $c_ext \
    [expr {1000.0 * $r_est}] [expr {1000.0 * $r_ext}]]
}
close $report
puts [exec cat $output/correlation.txt]
