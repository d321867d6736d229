source [file join [file dirname [info script]] stage.tcl]
load_stage $stage_dir/3_3_repair.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $repair_dont_use
set_routing_layers -signal [join $signal_layers -]

# The tree builder rewires the clock pins of the wrapped clock gates and multiplexers,
# and repair buffers the nets into a clock gate's enable, both of which dont-touch
# forbids (ODB-0370, RSZ-3006). The kept cells are therefore released until repair
# is done. Their kit cells are on the dont-use list or in the clock network, so
# none of them is swapped.
set kept {}
foreach inst [[block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}

# Clusters of at most 8 sinks and buffers at most 100 um apart, because the kit's
# fanout limit of 8 binds the tree as well.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -repair_clock_nets -apply_ndr none

# divider at the root
# The tree builder hangs the divider flops on a leaf of the clk_core tree, which puts
# the whole clk_core insertion delay ahead of the divided trees. They are moved onto
# the root multiplexer's output, so only the divider delay separates the domains.
set root_net [[[block] findInst u_clock_reset/u_root_mux/u_cell] findITerm X]
set root_net [$root_net getNet]
foreach inst [[block] getInsts] {
  if {[string match {u_clock_reset/divider*} [$inst getName]]} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $root_net
    puts "[$inst getName] clocked from [$root_net getName]"
  }
}

estimate_parasitics -placement
detailed_placement

# repair with the propagated tree
# The constraints are read again once the tree is built, so the clocks are propagated
# and the port delays count from the mean arrival at the port registers.
set ::clock_tree_built 1
read_constraints $flow_dir/rpr_fsu_func.sdc
estimate_parasitics -placement
report_clock_slack

unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -placement

repair_timing -setup
foreach inst $kept {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 4_1_cts
