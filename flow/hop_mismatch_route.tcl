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

# The incremental global route leaves a new net without guides when all its pins lie
# in one routing cell, and the detailed router then leaves it open. Such a net gets the
# guides that a full global route gives a local net: each pin's cell on Metal1 and the
# cells between the pins on Metal2 and Metal3.
set grid [[block] getGCellGrid]
set cell_x [lindex [$grid getGridX] 1]
set cell_y [lindex [$grid getGridY] 1]
set metal1 [[ord::get_db_tech] findLayer Metal1]
set metal2 [[ord::get_db_tech] findLayer Metal2]
set metal3 [[ord::get_db_tech] findLayer Metal3]
foreach net $marked {
  if {[llength [$net getGuides]] > 0} {
    continue
  }
  set span {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $cell_x * $cell_x}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $cell_y * $cell_y}]
    set cell [odb::new_Rect $x $y [expr {$x + $cell_x}] [expr {$y + $cell_y}]]
    odb::dbGuide_create $net $metal1 $metal2 $cell 0
    if {$span eq ""} {
      set span [list $x $y [expr {$x + $cell_x}] [expr {$y + $cell_y}]]
    } else {
      lassign $span left bottom right top
      set span [list [expr {min($left, $x)}] [expr {min($bottom, $y)}] \
        [expr {max($right, $x + $cell_x)}] [expr {max($top, $y + $cell_y)}]]
    }
  }
  set area [odb::new_Rect {*}$span]
  odb::dbGuide_create $net $metal2 $metal2 $area 0
  odb::dbGuide_create $net $metal3 $metal3 $area 0
  puts "eco route: [$net getName] given local guides"
}

detailed_route -output_drc $route_dir/route_drc.rpt -verbose 1
foreach net $marked {
  if {[$net getWire] eq "NULL"} {
    error "[$net getName] has no wire after the ECO route"
  }
}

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
