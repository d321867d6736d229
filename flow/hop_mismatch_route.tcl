source [file join [file dirname [info script]] stage.tcl]
set ::clock_tree_built 1
set route_dir [file dirname $::env(ECO_OUTPUT)]

read_db $::env(ECO_INPUT)
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# nets that the edit marked
set marked {}
foreach net [[block] getNets] {
  if {[odb::dbBoolProperty_find $net eco_reroute] ne "NULL"} {
    lappend marked $net
  }
}
if {[llength $marked] == 0} {
  error "no net is marked for rerouting"
}
puts "eco route: [llength $marked] nets to reroute"

# The incremental global route takes only nets that change while it runs, so each
# marked net loses its wires and one pin is disconnected and connected again. The fill
# stays, because the edit put the new cells in the sites of removed fill cells.
global_route -start_incremental
foreach net $marked {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}
global_route -end_incremental -allow_congestion

detailed_route -output_drc $route_dir/route_drc.rpt -verbose 1

# A diode would need free sites, and there are none, so an antenna violation on the
# new wires stops the stage.
set violations [check_antennas]
puts "eco route: $violations antenna violations"
if {$violations > 0} {
  error "antenna violations after the ECO route"
}

foreach net $marked {
  odb::dbProperty_destroy [odb::dbBoolProperty_find $net eco_reroute]
}
check_placement -verbose
write_db $::env(ECO_OUTPUT)
puts "saved $::env(ECO_OUTPUT)"
