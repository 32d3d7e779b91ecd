source [file dirname [info script]]/lib.tcl
set flavours {L R SL}

# Extraction has a session of its own, because extract_parasitics drops the router's patches from the database
# in memory. Nothing is written back.
foreach file [lef_files $flavours] {
  read_lef $file
}
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $local_platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
if {![file exists $::env(EXTRACT_SPEF)]} {
  error "extract: no parasitics written to $::env(EXTRACT_SPEF)"
}
