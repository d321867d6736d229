source [file join [file dirname [info script]] stage.tcl]
source $flow_dir/parasitics.tcl

read_db $::env(EXTRACT_ODB)
plain_names
if {[info exists ::env(EXTRACT_CASE)]} {
  source $::env(EXTRACT_CASE)
}
write_corner_parasitics $::env(EXTRACT_PREFIX)
