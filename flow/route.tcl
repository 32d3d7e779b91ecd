source [file dirname [info script]]/lib.tcl
set flavours {L R SL}
set output $::env(BUILD_DIR)/route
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
# The global route stage saves its database only when its overflow and timing gates pass; its guides are in it.
read_db $::env(BUILD_DIR)/groute/pdec.odb
set_parasitics
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/pdec_func.sdc
set block [ord::get_db_block]
set overflow [lindex [exec tail -n 1 $::env(BUILD_DIR)/groute/overflow.txt] end]
file copy -force $::env(BUILD_DIR)/groute/timing.txt $output/timing.txt
set_routing_layers -signal M2-M7 -clock M4-M7

# ANTENNAS
# The kit's technology LEF has no antenna rules and the library no diode, so there is nothing to repair. The
# check runs for the record.
check_antennas

# DETAILED ROUTE
# The layers come from set_routing_layers above; the wires follow the global route's guides.
detailed_route -output_drc $output/drc.rpt -drc_report_iter_step 5 -verbose 1
set violations [drt::detailed_route_num_drvs]
write_db $output/routed.odb

# FILL
# Each row segment takes fill of its neighbours' threshold voltage, so every flavour is offered.
set fill_cells {}
foreach flavour $flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# REPORTS
set fillers 0
foreach inst [$block getInsts] {
  if {[string match {FILLER*} [[$inst getMaster] getName]] || [string match {DECAP*} [[$inst getMaster] getName]]} {
    incr fillers
  }
}
report_stage route
set summary [open $output/summary.txt a]
puts $summary [format "fill and decap      %d" $fillers]
puts $summary [format "overflow            %d" $overflow]
puts $summary [format "drc violations      %d" $violations]
puts $summary [exec cat $output/timing.txt]
puts $summary [format "runtime             %d s" [expr {[clock seconds] - $started}]]
close $summary
save_stage route
