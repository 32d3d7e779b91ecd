source [file dirname [info script]]/lib.tcl
set flavours {L R SL}
set output $::env(BUILD_DIR)/final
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
read_db $::env(BUILD_DIR)/eco/pdec.odb
set_parasitics
set block [ord::get_db_block]

# NAMES
puts "final: [rename_net_named_instances] instances renamed"

# DATABASE AND NETLIST
# The database and the DEF are written ahead of extraction, because extract_parasitics drops the router's
# patches. Fill, decap and tap cells have no logic and stay out of the netlist.
save_stage final
set physical_only {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    lappend physical_only $master
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] $output/pdec.v
write_def $output/pdec.def

# PARASITICS
# One rule set serves both corners. The SPEF is read into each corner, since a single read leaves the fast
# corner on the slow corner's values.
extract_with_rules $local_platform/rcx_patterns.rules
write_spef $output/pdec.spef
read_spef -corner slow $output/pdec.spef
read_spef -corner fast $output/pdec.spef

# TIMING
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
read_sdc [file dirname [info script]]/pdec_func.sdc
timing_figures func
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
    > $output/func_$corner.setup.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
    > $output/func_$corner.hold.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $output/electrical.txt
report_clock_skew > $output/clock_skew.txt

# Shift mode with scan_en free, as in the clock tree stage, so that the registers behind the gates are timed.
set core_period 10000
set shift_mode 1
unset_case_analysis [get_ports scan_en]
source [file dirname [info script]]/pdec.sdc
timing_figures shift
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
    > $output/shift_$corner.hold.txt
}

# GDS
# The kit's KLayout technology names its LEF relative to the DEF, so a copy names the seven-layer technology
# LEF and the cell LEFs by full path. The macros have no layout of their own and stay empty.
set technology [exec cat $platform_dir/KLayout/asap7.lyt]
set lefs [lmap file [lef_files $flavours] {file normalize $file}]
set lef_entries [join [lmap file $lefs {string cat "<lef-files>" $file "</lef-files>"}] "\n   "]
regsub {<lef-files>[^<]*</lef-files>} $technology $lef_entries technology
set stream_technology [file normalize $output/pdec.lyt]
set handle [open $stream_technology w]
puts -nonewline $handle $technology
close $handle

set cell_layouts [lmap flavour $flavours {string cat $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds}]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=pdec -rd in_def=[file normalize $output/pdec.def] \
  -rd in_files=[join $cell_layouts] -rd seal_file= -rd layer_map= -rd tech_file=$stream_technology \
  -rd out_file=[file normalize $output/pdec.gds] -r $::env(FLOW_HOME)/util/def2stream.py \
  >@ stdout 2>@ stderr

# Nothing may be drawn above M7 (GDS 70), nor any via above V6 (65).
set layer_check {
import sys, klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
high = sorted({(info.layer, info.datatype) for index, info in zip(layout.layer_indexes(), layout.layer_infos())
               if info.layer in (75, 80, 85, 90, 95) and not top.bbox_per_layer(index).empty()})
print("gds layers above M7:", high if high else "none")
sys.exit(1 if high else 0)
}
exec python3 -c $layer_check $output/pdec.gds >@ stdout 2>@ stderr

# PICTURE
exec klayout -zz -rd design=$output/pdec.def -rd lefs=[lef_files $flavours] -rd image=$output/pdec.png \
  -r [file dirname [info script]]/layout_image.py

# REPORTS
report_stage final
set summary [open $output/summary.txt a]
puts $summary [exec cat $output/timing.txt]
puts $summary [format "runtime             %d s" [expr {[clock seconds] - $started}]]
close $summary
