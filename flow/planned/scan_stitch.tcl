source [file join [file dirname [file normalize [info script]]] .. recovery scan_stitch.tcl]
source [file join [file dirname [file normalize [info script]]] stage.tcl]
source $planned_dir/fanout_trees.tcl
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# planned trees on the scan enable, the domain resets and holds
set trees [lmap net [fanout_tree_nets] {fanout_tree_build $net}]
estimate_parasitics -placement
foreach tree $trees {
  fanout_tree_size $tree
}

detailed_placement
check_placement -verbose

# The scan enable and test mode switch in the shift mode, so their case analysis is
# lifted for the check.
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
fanout_tree_check $trees
set_case_analysis 0 [get_ports {test_mode scan_en}]

save_stage 3_2_scan_chains
