source [file join [file dirname [info script]] stage.tcl]
set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# one corner a session, so that the fast model never takes slow delays
read_corner $corner
read_db $stage_dir/6_final.odb

# The model is written without the ports' driving cells, because write_timing_model
# counts the driving cell into every arc and the chip's own drivers then count twice.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints $flow_dir/rpr_fsu_func.sdc
read_spef $stage_dir/6_final.spef

write_timing_model -library_name rpr_fsu_$corner $views_dir/rpr_fsu_$corner.lib
puts "wrote $views_dir/rpr_fsu_$corner.lib"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/rpr_fsu.lef
  puts "wrote $views_dir/rpr_fsu.lef"
}
