# The recovery variant (release 1.2) runs the flow's stage setup, then its own settings
# over the flow's. A stage script of this folder is either a script of its own or a link
# to the flow's script of the same name, which then reads these settings.
source [file join [file dirname [file dirname [file normalize [info script]]]] stage.tcl]
set recovery_dir [file dirname [file normalize [info script]]]
source $recovery_dir/settings.tcl
