source [file dirname [info script]]/lib.tcl
set flavours {L R SL}
set output $::env(BUILD_DIR)/floorplan
file mkdir $output

read_libraries SS
read_verilog $::env(BUILD_DIR)/synth/pdec.v
link_design pdec
set block [ord::get_db_block]

# SIZE
# The core holds the synthesized cells and the macros at 47% utilization. Core and die are both 3 wide to
# 2 high, so the margin for the pins is half as wide again at the sides as at the top and bottom. Where 47% would
# make the die larger than the specification's die area goal, the utilization rises in steps of 0.05% until the
# die fits, and the stage stops if that takes it past 48%, the top of the floorplan check's band.
set die_goal 47100.0
set utilization_limit 0.48
set aspect 1.5
set site_width 0.054
set row_height 0.27
set margin_y [expr {8 * $row_height}]
set margin_x [expr {60 * $site_width}]
lassign [cell_summary] cell_count cell_area macro_area
set utilization 0.47
while 1 {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
  set core_width [expr {round($aspect * $core_height / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  if {$die_width * $die_height <= $die_goal} {
    break
  }
  set utilization [expr {$utilization + 0.0005}]
  if {$utilization > $utilization_limit} {
    error "floorplan: the die exceeds [format %.0f $die_goal] um2 even at [expr {100 * $utilization_limit}]% utilization"
  }
}

set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $local_platform/make_tracks.tcl

set sizing [open $output/sizing.txt w]
puts $sizing [format "synthesized cells     %d" $cell_count]
puts $sizing [format "cell area             %.1f um2" $cell_area]
puts $sizing [format "macro area            %.1f um2" $macro_area]
puts $sizing [format "target utilization    %.2f %%" [expr {100 * $utilization}]]
puts $sizing [format "core                  %.3f x %.3f um" $core_width $core_height]
puts $sizing [format "die                   %.3f x %.3f um" $die_width $die_height]
puts $sizing [format "utilization           %.2f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $sizing
puts [exec cat $output/sizing.txt]

# MACROS
proc instances_of {master_name {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set stage_banks [instances_of fakeregfile_64x64 *stage_store*]
set channel_banks {}
foreach name [instances_of fakeregfile_64x64] {
  if {$name ni $stage_banks} {
    lappend channel_banks $name
  }
}
set partial_sums [instances_of fakeregfile_128x64]
set schedule_ram [instances_of fakeram_256x64]
foreach {group expected} {stage_banks 16 channel_banks 4 partial_sums 2 schedule_ram 1} {
  if {[llength [set $group]] != $expected} {
    error "floorplan: found [llength [set $group]] $group, expected $expected"
  }
}

set bank_width 8.36
set bank_height 28.0
set sum_height 33.6
set ram_width 16.72
set ram_height 42.0
set halo 2.0
set pin_channel 12.0                     ;# between the two banks of a path
set slot [expr {2 * $bank_width + $pin_channel + 4.0}]   ;# one path and the gap to the next
set output_gap 12.0                      ;# between the partial-sum memories
set stack_gap 4.0                        ;# between stacked channel banks
# place_macro moves each macro onto the routing tracks, by up to half a pitch, so the ones on the core's edge
# stand this far inside it.
set edge 0.1
set centre_x [expr {$core_left + $core_width / 2}]

# Each bank's pins are on its west edge, so the west bank of a path is mirrored (FN, MY here) to face its partner.
proc place_path {names x y} {
  global bank_width pin_channel
  place_macro -macro_name [lindex $names 0] -location [list $x $y] -orientation MY
  place_macro -macro_name [lindex $names 1] -location [list [expr {$x + $bank_width + $pin_channel}] $y] -orientation R0
}

# Stage banks: paths 0 to 3 along the north edge, 4 to 7 along the south edge. Each row has five slots of equal
# width, two paths, the schedule RAM's slot and two paths, so the grid's M7 straps can all fall between paths.
set row_x [expr {$centre_x - 2.5 * $slot + 2.0}]
set row_y [list [expr {$core_top - $edge - $bank_height}] [expr {$core_bottom + $edge}]]
set channel_boxes {}
for {set path 0} {$path < 8} {incr path} {
  set y [lindex $row_y [expr {$path / 4}]]
  set position [expr {$path % 4 < 2 ? $path % 4 : $path % 4 + 1}]
  set x [expr {$row_x + $position * $slot}]
  place_path [lrange $stage_banks [expr {2 * $path}] [expr {2 * $path + 1}]] $x $y
  lappend channel_boxes [list [expr {$x + $bank_width + $halo}] $y [expr {$x + $bank_width + $pin_channel - $halo}] [expr {$y + $bank_height}]]
}
set west_clearance [expr {$row_x - $core_left - $edge - $bank_width}]
if {$west_clearance < 8.0} {
  error "floorplan: core too narrow, [format %.1f $west_clearance] um between the channel banks and the stage banks"
}

# Channel banks: a column on the west edge, pins east, two above and two below the input bus gap.
set input_gap [expr {$core_height - 2 * $edge - 4 * $bank_height - 2 * $stack_gap}]
if {$input_gap < 8.0} {
  error "floorplan: core too low, [format %.1f $input_gap] um left for the input bus"
}
set channel_y [list [expr {$core_top - $edge - $bank_height}] [expr {$core_top - $edge - 2 * $bank_height - $stack_gap}] \
  [expr {$core_bottom + $edge + $bank_height + $stack_gap}] [expr {$core_bottom + $edge}]]
foreach name $channel_banks y $channel_y {
  place_macro -macro_name $name -location [list [expr {$core_left + $edge}] $y] -orientation MY
}

# Partial sums and decoded bits: on the east edge, pins west, with the output unit between them.
set sum_x [expr {$core_right - $edge - $bank_width}]
set middle_y [expr {$core_bottom + $core_height / 2}]
place_macro -macro_name [lindex $partial_sums 0] -location [list $sum_x [expr {$middle_y + $output_gap / 2}]] -orientation R0
place_macro -macro_name [lindex $partial_sums 1] -location [list $sum_x [expr {$middle_y - $output_gap / 2 - $sum_height}]] -orientation R0

# Schedule RAM: north centre, pins west toward the controller.
place_macro -macro_name $schedule_ram -location [list [expr {$centre_x - $ram_width / 2}] [expr {$core_top - $edge - $ram_height}]] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Standard cells stay out of the pin channels so that the bank buses can leave them. Repair buffers may still
# go there.
set dbu [$block getDbUnitsPerMicron]
foreach box $channel_boxes {
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
}

# PINS
set_io_pin_constraint -pin_names [get_ports llr_*] \
  -region left:[expr {$core_bottom + $edge + 2 * $bank_height + $stack_gap}]-[expr {$core_top - $edge - 2 * $bank_height - $stack_gap}]
set_io_pin_constraint -pin_names [get_ports dec_*] \
  -region right:[expr {$middle_y - $output_gap / 2}]-[expr {$middle_y + $output_gap / 2}]
set_io_pin_constraint -pin_names [get_ports {ring_* core_clk core_rst_n scan_* test_mode}] \
  -region top:[expr {$centre_x - 40}]-[expr {$centre_x + 40}]
place_pins -hor_layers M4 -ver_layers M5

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

report_stage floorplan
save_stage floorplan
