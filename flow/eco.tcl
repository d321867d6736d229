source [file join [file dirname [info script]] stage.tcl]
source $flow_dir/parasitics.tcl
set ::clock_tree_built 1
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set check $::env(ECO_CHECK)

# one corner and one mode a session, read as sign-off reads them
read_corner $corner
read_db $::env(ECO_INPUT)
plain_names
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_corner_parasitics $::env(ECO_PARASITICS) $corner
read_constraints $flow_dir/rpr_fsu_$mode.sdc
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# the fanout count crashes this OpenROAD build (signal 11 in CheckFanouts)
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
puts [format "eco %s %s %s before: setup %.3f ns, hold %.3f ns, %d slew, %d capacitance" \
  $mode $corner $check [expr {[sta::worst_slack_cmd max] * 1e9}] \
  [expr {[sta::worst_slack_cmd min] * 1e9}] $slew $capacitance]
if {$check eq "report"} {
  exit
}

# nothing to mend
if {$check eq "setup"} {
  set worst [sta::worst_slack_cmd max]
  set margin $eco_setup_margin
  set electrical [expr {$slew + $capacitance}]
} else {
  set worst [sta::worst_slack_cmd min]
  set margin $hold_margin
  set electrical 0
}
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
