# The planned variant (release 1.3) runs the recovery variant's stage setup, then its
# own settings over those. A stage script of this folder is either a script of its
# own or a link to the recovery variant's script of the same name, which then reads
# these settings.
source [file join [file dirname [file normalize [info script]]] .. recovery stage.tcl]
set planned_dir [file dirname [file normalize [info script]]]
source $planned_dir/settings.tcl
