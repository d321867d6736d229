source [file join [file dirname [info script]] stage.tcl]
set ::clock_tree_built 1
load_stage $stage_dir/4_2_hold.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# signals and clocks on Metal2 to Metal5, nothing above
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The overflow is kept in the database, so that detailed routing can refuse a
# congested global route.
tee -variable routing [list global_route -congestion_report_file $stage_dir/congestion.rpt -allow_congestion -verbose]
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $routing -> overflow]} {
  error "no overflow figure in the global route report"
}
odb::dbIntProperty_create [block] global_route_overflow $overflow
puts "global route overflow $overflow"

estimate_parasitics -global_routing
report_clock_slack

# Antenna repair reroutes the nets it touches, which on a congested route ran for
# over 12 minutes without ending, so it waits for a route without overflow.
if {$overflow == 0} {
  repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
  check_antennas
  check_placement -verbose
}

save_stage 5_1_grt
