source [file join [file dirname [info script]] stage.tcl]
set ::clock_tree_built 1
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set check $::env(ECO_CHECK)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# one corner, one mode and one kind of repair a session
read_corner $corner
read_db $::env(ECO_INPUT)
read_constraints $flow_dir/rpr_fsu_$mode.sdc
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns

# nothing to mend
if {$check eq "setup"} {
  set worst [sta::worst_slack_cmd max]
  set margin $eco_setup_margin
  # the fanout count crashes this OpenROAD build (signal 11 in CheckFanouts), so
  # fanout is left to repair_design when a slew, capacitance or setup miss calls it
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
} else {
  set worst [sta::worst_slack_cmd min]
  set margin $hold_margin
  set electrical 0
}
# the timer's own unit is the second
puts [format "eco %s %s %s worst slack %.3f ns, %d slew and capacitance misses" \
  $mode $corner $check [expr {$worst * 1e9}] $electrical]
# Extraction drops the router's patches from the wires in memory, so an unchanged
# database is passed on as a file and a rerouted one is written before extraction.
if {$worst >= 0 && $electrical == 0} {
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  file mtime $::env(ECO_OUTPUT) [clock seconds]
  puts "saved $::env(ECO_OUTPUT)"
  exit
}

# cells and places before the repair
set before [dict create]
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
if {$check eq "setup"} {
  repair_design
  repair_timing -setup -setup_margin $margin -skip_last_gasp
} else {
  repair_timing -hold -hold_margin $margin
}

# Unchanged cells stay where they are, so that only new and resized cells move.
set locked {}
foreach inst [[block] getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every signal wire is removed and routed again from the incremental global route.
# A router session that reads the routed database back stops on its own off-track
# jogs to the ports and macro pins (DRT-1010), and with only the touched nets
# removed it routed every net again over the old wires (590,000 violations).
set rerouted 0
foreach net [[block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco nets rerouted $rerouted"
global_route -end_incremental -allow_congestion

detailed_route -output_drc $stage_dir/eco_${corner}_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $::env(ECO_OUTPUT)
puts "saved $::env(ECO_OUTPUT)"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
