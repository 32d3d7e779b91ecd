# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set local_platform $::env(BUILD_DIR)/platform
set macro_names {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64}

# Liberty files of one corner (SS, TT or FF), standard cells in the given Vt flavours first.
proc liberty_files {corner flavours} {
  global platform_dir macro_names
  set files {}
  foreach flavour $flavours {
    set directory $platform_dir/lib/NLDM
    lappend files $directory/asap7sc7p5t_AO_${flavour}VT_${corner}_nldm_211120.lib.gz
    lappend files $directory/asap7sc7p5t_INVBUF_${flavour}VT_${corner}_nldm_220122.lib.gz
    lappend files $directory/asap7sc7p5t_OA_${flavour}VT_${corner}_nldm_211120.lib.gz
    lappend files $directory/asap7sc7p5t_SIMPLE_${flavour}VT_${corner}_nldm_211120.lib.gz
    lappend files $directory/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
  }
  foreach macro $macro_names {
    lappend files $platform_dir/lib/NLDM/$macro.lib
  }
  return $files
}

# Technology LEF first, then the cells of each flavour and the macros.
proc lef_files {flavours} {
  global platform_dir local_platform macro_names
  set files [list $local_platform/asap7_tech_1x_201209.lef]
  foreach flavour $flavours {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macro_names {
    lappend files $platform_dir/lef/$macro.lef
  }
  return $files
}

# OPENROAD SESSION
proc read_libraries {corner} {
  global flavours
  # timing groups on output pins in the kit's Liberty, harmless
  suppress_message STA 1212
  foreach file [lef_files $flavours] {
    read_lef $file
  }
  foreach file [liberty_files $corner $flavours] {
    read_liberty $file
  }
}

# M6 and M7 take the extraction rules' capacitance for a minimum-width wire with a neighbour at minimum spacing
# on each side and metal above and below. On a routed test block the kit's value read 23% under the extracted
# one on M7, and 4 to 27% over it on M2 to M5. Only estimates from global routes read set_layer_rc; placement
# estimates use set_wire_rc.
proc set_parasitics {} {
  global local_platform
  source $local_platform/setRC.tcl
  set_wire_rc -clock -layer M5
  # set_layer_rc clears the resistance that it is not given, so the kit's values are repeated
  set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 0.217
  set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 0.246
}

# The detailed router puts about three vias on a long driver-to-load path for each one in the global route, so
# estimates from global routes take three times the kit's via resistance (run record route-correlation).
# set_layer_rc without -corner writes the value into the database, where extraction would read it, so a session
# that writes a database names its corners.
proc set_via_estimate {{corners {}}} {
  foreach via {V1 V2 V3 V4 V5 V6} resistance {5.16E-02 5.16E-02 5.16E-02 3.54E-02 3.54E-02 2.46E-02} {
    if {$corners eq ""} {
      set_layer_rc -via $via -resistance $resistance
    }
    foreach corner $corners {
      set_layer_rc -via $via -corner $corner -resistance $resistance
    }
  }
}

# EXTRACTION
# OpenRCX files the over and under tables by the rule file's layer count, but looks them up by the smaller of
# that count and the database's. A rule file for more layers than the database therefore gives a wire with
# metal above and below the table of another layer pair. The kit's ten-layer file on this seven-layer stack
# reads the ground capacitance of M3 to M5 wires 10 to 27% low, so extraction stops when the counts differ.
proc extract_with_rules {rules} {
  set routing_layers 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      incr routing_layers
    }
  }
  set rule_layers ""
  set channel [open $rules r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^LayerCount\s+(\d+)} $line -> rule_layers]} {
      break
    }
  }
  close $channel
  if {$rule_layers eq ""} {
    error "extract: $rules has no LayerCount line"
  }
  if {$rule_layers != $routing_layers} {
    error "extract: $rules holds $rule_layers layers and the database $routing_layers routing layers"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
}

# The clock tree stage names some buffers after the nets they drive. A SPEF node such as net:197 then reads as a
# pin of that instance, and the net's parasitics are lost, so those instances get a suffix before any SPEF is read.
proc rename_net_named_instances {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ne ""} {
      $inst rename ${name}_cell
      incr renamed
    }
  }
  return $renamed
}

proc load_stage {stage} {
  read_libraries SS
  read_db $::env(BUILD_DIR)/$stage/pdec.odb
  set_parasitics
}

proc save_stage {stage} {
  file mkdir $::env(BUILD_DIR)/$stage
  write_db $::env(BUILD_DIR)/$stage/pdec.odb
}

# Standard-cell area and count, without taps and fill.
proc cell_summary {} {
  set area 0.0
  set count 0
  set macro_area 0.0
  array set flavour_count {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } elseif {[$master getType] eq "CORE"} {
      set area [expr {$area + $size}]
      incr count
      if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
        incr flavour_count($flavour)
      }
    }
  }
  return [list $count $area $macro_area [array get flavour_count]]
}

proc report_stage {stage} {
  set directory $::env(BUILD_DIR)/$stage
  lassign [cell_summary] count area macro_area flavours
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set report [open $directory/summary.txt w]
  puts $report [format "standard cells      %d" $count]
  puts $report [format "cell area           %.1f um2" $area]
  puts $report [format "macro area          %.1f um2" $macro_area]
  puts $report [format "core area           %.1f um2" $core_area]
  puts $report [format "utilization         %.1f %%" [expr {100.0 * ($area + $macro_area) / $core_area}]]
  foreach {flavour number} $flavours {
    puts $report [format "%-19s %.1f %% of cells" ${flavour}VT [expr {100.0 * $number / $count}]]
  }
  close $report
  puts [exec cat $directory/summary.txt]
}

proc write_timing {name} {
  set report [open $name.timing.txt w]
  puts $report [format "wns  %.1f ps" [sta::worst_slack -max]]
  puts $report [format "tns  %.1f ps" [sta::total_negative_slack -max]]
  close $report
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > $name.paths.txt
  puts [exec cat $name.timing.txt]
}
