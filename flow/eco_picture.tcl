# Pictures of the hop_mismatch ECO's final database: the whole die with its rows, the
# macros named and the two new gates marked, and a close view of each gate with the
# three nets that it changed, each in its own colour. The Makefile's eco-picture target
# joins them into one image.
read_db $::env(PICTURE_ODB)
gui::show "source [file join [file dirname [info script]] eco_picture_view.tcl]" false
