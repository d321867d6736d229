source [file join [file dirname [info script]] stage.tcl]
set ::clock_tree_built 1
set route_dir $::env(ECO_ROUTE_DIR)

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
# in one routing cell, and the detailed router then leaves it open. Such a net gets
# guides like those that a full global route gives a local net: each pin's cell on
# Metal1 and the cells between the pins on Metal2 to Metal4. Metal4 is there because a
# register's D pin may be reachable only by a via stack, as release 1.0's route to the
# ringlet 0 counter register was.
set grid [[block] getGCellGrid]
set cell_x [lindex [$grid getGridX] 1]
set cell_y [lindex [$grid getGridY] 1]
set metal1 [[ord::get_db_tech] findLayer Metal1]
set metal2 [[ord::get_db_tech] findLayer Metal2]
set metal3 [[ord::get_db_tech] findLayer Metal3]
set metal4 [[ord::get_db_tech] findLayer Metal4]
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
  foreach layer [list $metal2 $metal3 $metal4] {
    odb::dbGuide_create $net $layer $layer $area 0
  }
  puts "eco route: [$net getName] given local guides"
}

# The detailed router moves other nets' wires while it clears its own violations, and
# neither wire type FIXED nor dont_touch stops it. So the six nets are routed in a
# scratch database in which every other net is special wiring, which the router reads
# as fixed (flow/hop_mismatch_held_route.tcl), and only their wires are copied back
# into this database (flow/hop_mismatch_splice.tcl). This step writes the DEF without
# the marked nets' wires, their names and their guides.
set names [open $route_dir/route_nets.txt w]
set guides [open $route_dir/route_nets.guide w]
foreach net $marked {
  puts $names [$net getName]
  puts $guides [$net getName]
  puts $guides "("
  set count 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $guides "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    incr count
  }
  puts $guides ")"
  if {$count == 0} {
    error "[$net getName] has no guide"
  }
  puts "eco route: [$net getName] has $count guides"
}
close $names
close $guides
write_def $route_dir/route_in.def
puts "eco route: wrote $route_dir/route_in.def"
