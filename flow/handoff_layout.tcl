source [file dirname [info script]]/lib.tcl
set flavours {L R SL}
set output $::env(HANDOFF_DIR)

foreach file [lef_files $flavours] {
  read_lef $file
}
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set estimate [expr {$::env(HANDOFF_SPEF) eq "estimate"}]

# DATABASE
# The final stage gives a suffix to instances that share a net's name, since the SPEF would otherwise lose those
# nets. A trial on an earlier database does the same here, and every later session reads this copy.
if {$estimate} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL" && [$block findNet $name] ne ""} {
      $inst rename ${name}_cell
    }
  }
  write_db $output/pdec.odb
} else {
  file copy -force $::env(HANDOFF_DB) $output/pdec.odb
}

# ABSTRACT
# Every layer that the block uses is blocked over the whole outline, so the SoC routes across it above M7 only.
write_abstract_lef -bloat_occupied_layers $output/pdec.lef

# The abstract's obstructions stop at the lowest drawn shape, which leaves a strip along the south edge open on
# every layer, so they are widened to the whole outline.
set handle [open $output/pdec.lef]
set abstract [read $handle]
close $handle
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set outline [format "RECT  0 0 %g %g ;" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
set start [string first "\n  OBS\n" $abstract]
if {$start < 0} {
  error "handoff: the abstract has no obstructions"
}
set obstructions [regsub -all {RECT\s+\S+ \S+ \S+ \S+ ;} [string range $abstract $start end] $outline]
set handle [open $output/pdec.lef w]
puts -nonewline $handle [string range $abstract 0 [expr {$start - 1}]]$obstructions
close $handle

# NETLISTS
set physical_only {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    lappend physical_only $master
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] $output/pdec.v
write_verilog -include_pwr_gnd $output/pdec_physical.v

# PARASITICS
# A database from before routing has no wires to extract, so a trial takes estimated parasitics instead.
file delete $output/pdec.spef.estimated
if {$estimate} {
  suppress_message STA 1212
  foreach file [liberty_files SS $flavours] {
    read_liberty $file
  }
  set_parasitics
  estimate_parasitics -placement -spef_file $output/pdec.spef
  close [open $output/pdec.spef.estimated w]
  puts "handoff: pdec.spef estimated from placement, not extracted"
} else {
  foreach spef [glob -directory [file dirname $::env(HANDOFF_SPEF)] [file rootname [file tail $::env(HANDOFF_SPEF)]]*.spef] {
    file copy -force $spef $output/
  }
}
puts "handoff: abstract, netlists and parasitics written to $output"
