source [file join [file dirname [info script]] stage.tcl]
set ::clock_tree_built 1
load_stage $stage_dir/5_2_route.odb

save_stage 6_1_eco
