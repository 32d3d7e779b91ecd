yosys -import
source [file dirname [info script]]/lib.tcl
set output $::env(BUILD_DIR)/synth
file mkdir $output

# LIBRARIES
# Flops come from the first flavour, which must be LVT or RVT.
set flavours {L R SL}
set libraries [liberty_files SS $flavours]
foreach file $libraries {
  read_liberty -lib -overwrite $file
}

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# READ
set blackboxes {}
foreach macro $macro_names {
  lappend blackboxes --blackboxed-module $macro
}
# Register arrays stay flops under their RTL names. Inferred memories were mapped back to flops with other
# indices, which the register-by-register comparison with the RTL cannot pair.
read_slang --threads 4 --top pdec --keep-hierarchy --ignore-assertions --no-implicit-memories {*}$blackboxes \
  {*}$::env(RTL_FILES)
hierarchy -check -top pdec

# REGISTER ARRAYS
# read_slang lays an unpacked array out with element 0 in the highest bits of its wire, so the flop of
# position_flip[0] would be named position_flip[31]. The frontend's driver cells give the bits of each element,
# and those flops are renamed to the RTL's element and bit once they are named after their wires.
set array_flops [dict create]
set modules [lrange [split [string trim [tee -q -s result.string ls]] \n] 1 end]
foreach module [lmap name $modules {string trim $name}] {
  yosys cd $module
  set element ""
  foreach line [split [tee -q -s result.string dump {t:$dff} {t:$adff} {t:$dffe} {t:$adffe} {t:$aldff}] \n] {
    if {[regexp {^\s+cell \S+ \$driver\$(\S+?)((?:\[\d+\])+)$} $line -> wire element]} {
      continue
    }
    if {$element ne "" && [regexp {^\s+connect \\Q \\(\S+) \[(\d+)(?::(\d+))?\]$} $line -> q_wire high low]} {
      if {$q_wire eq $wire} {
        dict set array_flops $module $wire $element [list [expr {$low eq "" ? $high : $low}] $high]
      }
      set element ""
    }
  }
  yosys cd ..
}

# KEPT REGISTERS
# A keep attribute on a register reaches only its wire, and opt_merge still folds equal flops into one. The
# flops that drive kept wires get the attribute too, so duplicated registers stay apart.
setattr -set keep 1 w:* a:keep %i {%ci1:+$dff,$adff,$dffe,$adffe,$sdff,$sdffe,$sdffce,$aldff,$aldffe[Q]}

# GENERIC GATES
# The steps of Yosys's synth script without fsm, and every opt with -keepdc. Recoded state machines, flops
# with a constant input and equal flops merged into one all leave RTL registers without a partner in the
# netlist, and the comparison with the RTL then fails on every register that they feed.
yosys proc
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean

# Modules under the size limit are later dissolved into their parents. The units that remain are reported alone.
setattr -mod -set gate_cost_equivalent 1 =A:blackbox
keep_hierarchy -min_cost 1000
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc
hierarchy -check
check

# Flops are named after their register inside their own module, so a synchronizer stage keeps its name after
# flattening. A purge before this point would name a flop after the output port it drives instead.
yosys rename -wire -move-to-cell {t:$_*DFF*}

# Flops of unpacked arrays take the RTL's element and bit. Packed arrays keep element 0 in the lowest bits and
# are named by bit already.
set renames {}
dict for {module wires} $array_flops {
  dict for {wire elements} $wires {
    set top 0
    dict for {element bits} $elements {
      set top [expr {max($top, [lindex $bits 1])}]
    }
    if {[dict size $elements] < 2 || ![dict exists $elements {[0]}]
        || [lindex [dict get $elements {[0]}] 1] != $top} {
      continue
    }
    dict for {element bits} $elements {
      lassign $bits low high
      for {set bit $low} {$bit <= $high} {incr bit} {
        set name [expr {$high == $low ? "$wire$element" : "$wire$element\[[expr {$bit - $low}]\]"}]
        lappend renames $module "$wire\[$bit\]" $name
      }
    }
  }
}
set flops [dict create]
foreach name [split [tee -q -s result.string select -list {t:$_*DFF*}] \n] {
  if {[regexp {^(.+?)/(.+)$} [string trim $name] -> module cell]} {
    dict set flops $module $cell 1
  }
}
set moved {}
set index 0
foreach {module old new} $renames {
  if {[dict exists $flops $module $old]} {
    yosys cd $module
    yosys rename $old array_flop_$index
    yosys cd ..
    lappend moved $module array_flop_$index $new
    incr index
  }
}
foreach {module old new} $moved {
  yosys cd $module
  yosys rename $old $new
  yosys cd ..
}
puts "register arrays: [expr {[llength $moved] / 3}] flops renamed"

flatten
opt -purge -keepdc

# MAPPING
# The kit's full and half adders are left out. With them the slow corner missed by about 0.5 ns at synthesis,
# without them by 10 ps or so.
dfflibmap -liberty [lindex $libraries 4] {*}$dont_use_args
opt -purge

set constraints $output/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file

set liberty_args {}
foreach file [lrange $libraries 0 end-3] {
  lappend liberty_args -liberty $file
}
set script "+&get -n;&st;&dch;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&put;buffer -c;topo;stime -c;upsize -c;dnsize -c"
abc -D $::env(CLOCK_PERIOD_PS) -constr $constraints {*}$liberty_args {*}$dont_use_args -script $script

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# UNIT REPORT
set stat_args {}
foreach file $libraries {
  lappend stat_args -liberty $file
}
set statistics [tee -q -s result.string stat -hierarchy -top pdec {*}$stat_args]
set rows {}
foreach line [split $statistics "\n"] {
  if {[regexp {^=== (\S+) ===} $line -> module]} {
    continue
  }
  if {[info exists module] && [regexp {^\s+(\d+)\s+(\S+)\s+(\d+)\s+(\S+) cells$} $line -> cells area own own_area]} {
    if {$module ne "design"} {
      lappend rows [list [lindex [split $module \$] end] $cells $area $own $own_area]
    }
    unset module
  }
}
set report [open $output/cells_by_unit.txt w]
puts $report [format "%-56s %9s %10s %9s %10s" instance cells area_um2 own_cells own_um2]
foreach row [lsort -dictionary -index 0 $rows] {
  puts $report [format "%-56s %9d %10.0f %9d %10.0f" {*}$row]
}
close $report

# FLATTEN
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
check -assert -mapped
tee -o $output/cells.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $output/pdec.v
