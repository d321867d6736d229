source [file join [file dirname [info script]] stage.tcl]
set ::clock_tree_built 1
load_stage $stage_dir/5_1_grt.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set overflow [odb::dbIntProperty_find [block] global_route_overflow]
if {$overflow eq "NULL" || [$overflow getValue] != 0} {
  error "global route has overflow, detailed routing is not started"
}

# Plain fill cells go in before routing. The kit's decap cells break Metal1 spacing
# (M1.b), so none is used.
filler_placement $fill_cells
global_connect
check_placement -verbose

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1

save_stage 5_2_route
