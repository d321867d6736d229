source [file join [file dirname [info script]] stage.tcl]
load_stage $stage_dir/2_5_pdn.odb

# signals on Metal2 to Metal5, with room kept on the crowded lower layers
set_routing_layers -signal [join $signal_layers -]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

global_placement -density $place_density -pad_left 1 -pad_right 1

# The global placer leaves a share of cells over the macros and their keep-outs, so
# the stage ends legalized for the checks that follow.
detailed_placement
check_placement -verbose

save_stage 3_1_place
