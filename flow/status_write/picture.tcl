# Pictures of the status_write ECO's final database: the whole die with the changed
# nets and the used spare gates, and a close view of each used gate with its nets.
# The Makefile's status-picture target joins them into one image.
read_db $::env(PICTURE_ODB)
gui::show "source [file join [file dirname [info script]] picture_view.tcl]" false
