source [file dirname [info script]]/lib.tcl
set flavours {L R SL}

# One corner a session, since a view written with several corners loaded mixes their delays.
proc load_corner {corner} {
  global flavours
  suppress_message STA 1212
  foreach file [lef_files $flavours] {
    read_lef $file
  }
  foreach file [liberty_files $corner $flavours] {
    read_liberty $file
  }
  read_db $::env(HANDOFF_DB)
  load_parasitics
}

# HANDOFF_SPEF=estimate serves for trials on a database from before routing. Every view written that way says so.
proc load_parasitics {} {
  set spef $::env(HANDOFF_SPEF)
  if {$spef eq "estimate"} {
    set_parasitics
    estimate_parasitics -placement
    set ::parasitics_note "parasitics estimated from placement, not extracted"
  } else {
    if {![file exists $spef]} {
      error "handoff: no parasitics at $spef"
    }
    read_spef $spef
    set ::parasitics_note "extracted parasitics"
    if {[file exists $spef.estimated]} {
      set ::parasitics_note "parasitics estimated from placement, not extracted"
    }
  }
  puts "handoff: $::parasitics_note"
}

proc read_text {name} {
  set handle [open $name]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {name text} {
  file mkdir [file dirname $name]
  set handle [open $name w]
  puts -nonewline $handle $text
  close $handle
}
