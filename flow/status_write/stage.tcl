# The status_write variant (release 1.4) edits release 1.3's final database, so it
# runs release 1.3's stage setup and then its own settings.
source [file join [file dirname [file normalize [info script]]] .. planned stage.tcl]
set status_write_dir [file dirname [file normalize [info script]]]
source $status_write_dir/settings.tcl
