# A step of the grade's spare keep-out route, after the last ECO route. It finds the
# nets whose Metal2 lies within the keep-out of a spare gate pin
# (flow/grade150/spare_keepout.tcl), marks them, and writes what the held route needs:
#   KEEPOUT_MARKED             the input with the nets marked (eco_reroute), wires kept
#   route_nets.txt             the nets to route, a name a line
#   changed_nets.txt, pins.txt the same nets as new nets of scripts/eco_branch.py, no pin
#   route_nets.guide           their guides
#   route_in.def               the design without their wires, with a Metal2 blockage
#                              over every spare gate pin's keep-out
#   keepout_before.rpt         the pins in reach, by net
# The held route of release 1.1.1's ECO (flow/hop_mismatch_held_route.tcl) then
# routes these nets alone on their guides in a scratch database that holds every other wire, the islands' own among them, as
# fixed, so that the blockages need no gaps for the islands' wires, and the splice
# (flow/grade150/keepout_splice.tcl) copies their wires back. A round after the first
# is given the nets that the last splice found over the antenna rule
# (KEEPOUT_ANTENNA): they take diodes in sites of removed fill, no other cell moving,
# and are routed again with the nets still in reach.
source [file join [file dirname [info script]] stage.tcl]
source $flow_dir/spare_keepout.tcl
set ::clock_tree_built 1
set route_dir $::env(KEEPOUT_DIR)

read_db $::env(KEEPOUT_INPUT)
set markers [rule_check $route_dir/drc_before.rpt]
puts "spare keep-out: [llength $markers] violations of the router's rule check on the input"
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set antenna_nets {}
if {$::env(KEEPOUT_ANTENNA) ne ""} {
  set handle [open $::env(KEEPOUT_ANTENNA)]
  set antenna_nets [lsort -unique [split [string trim [read $handle]] "\n"]]
  close $handle
}
if {[llength $antenna_nets] > 0} {
  set cells [dict create]
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isFiller]} {
      dict set cells $inst [list [$inst getPlacementStatus] {*}[$inst getLocation]]
    }
  }
  remove_fillers
  global_route -start_incremental
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin -diode_only
  global_route -end_incremental -allow_congestion
  set diodes {}
  foreach inst [[block] getInsts] {
    if {[dict exists $cells $inst]} {
      lassign [dict get $cells $inst] status x y
      if {[$inst getLocation] ne [list $x $y]} {
        error "spare keep-out: [$inst getName] moved from $x $y to [$inst getLocation]"
      }
      if {[$inst getPlacementStatus] ne $status} {
        $inst setPlacementStatus $status
      }
    } else {
      lappend diodes $inst
    }
  }
  set protected {}
  foreach inst $diodes {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend protected [[$iterm getNet] getName]
      }
    }
  }
  set protected [lsort -unique $protected]
  foreach name $protected {
    if {$name ni $antenna_nets} {
      error "spare keep-out: a diode went on $name, which the splice did not find over the antenna rule"
    }
  }
  foreach name $antenna_nets {
    if {$name ni $protected} {
      error "spare keep-out: $name is over the antenna rule and took no diode"
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  puts "spare keep-out: [llength $diodes] diodes on [llength $protected] nets over the antenna rule"

  # Nets whose Metal2 lies within keepout_diode_reach of a new diode are routed again
  # with the nets that take the diodes, so that the router may move them for the
  # diodes' pin access: held, one left a spacing violation to a diode's net in the
  # first trial. The islands' own nets stay held, as the blockages cover their pins.
  set reach [dbu $keepout_diode_reach]
  set boxes {}
  foreach inst $diodes {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set ::keepout_metal2 [[ord::get_db_tech] findLayer Metal2]
  set neighbours {}
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getName] in $antenna_nets
        || [llength [net_islands $net]] > 0} {
      continue
    }
    foreach shape [metal2_shapes $net] {
      lassign $shape x1 y1 x2 y2
      foreach box $boxes {
        lassign $box left bottom right top
        if {$x2 > $left && $x1 < $right && $y2 > $bottom && $y1 < $top} {
          lappend neighbours [$net getName]
          break
        }
      }
    }
  }
  set neighbours [lsort -unique $neighbours]
  puts "spare keep-out: [llength $neighbours] nets with Metal2 within $keepout_diode_reach um of a diode routed again with them"
  set antenna_nets [lsort -unique [concat $antenna_nets $neighbours]]
}

keepout_pins
set violations [keepout_violations]
set report [open $route_dir/keepout_before.rpt w]
set nets {}
set gates {}
foreach entry [lsort -index 0 $violations] {
  lassign $entry name pin gap
  puts $report [format "%-40s %-28s %.3f um" $name $pin $gap]
  lappend nets $name
  lappend gates [lindex [split $pin /] 0]
}
close $report
set nets [lsort -unique [concat $nets $antenna_nets]]
puts [format "spare keep-out: %d pins of %d spare gates within %.2f um of Metal2 of %d nets outside their islands" \
  [llength [lsort -unique [lmap entry $violations {lindex $entry 1}]]] [llength [lsort -unique $gates]] \
  $spare_keepout [llength [lsort -unique [lmap entry $violations {lindex $entry 0}]]]]

# The list files are written even when no net is in reach, so that the stage can tell
# an empty list from a missing one.
foreach file {route_nets.txt changed_nets.txt pins.txt route_nets.guide} {
  close [open $route_dir/$file w]
}
if {[llength $nets] == 0} {
  file copy -force $::env(KEEPOUT_INPUT) $::env(KEEPOUT_MARKED)
  puts "spare keep-out: no net to route"
  exit
}

set marked {}
foreach name $nets {
  set net [[block] findNet $name]
  if {[$net getNonDefaultRule] ne "NULL"} {
    puts "spare keep-out: $name has the non-default rule [[$net getNonDefaultRule] getName]"
  }
  odb::dbBoolProperty_create $net eco_reroute 1
  lappend marked $net
}
write_db $::env(KEEPOUT_MARKED)

# Metal2 blockages over each pin's keep-out, and the marked nets without their wires
# (their guides stay). They are written into the DEF of the scratch database alone;
# this session's database is not saved again.
set keepout [dbu $spare_keepout]
foreach entry $::keepout_pins {
  lassign $entry island gate pin x1 y1 x2 y2
  odb::dbObstruction_create [block] $::keepout_metal2 [expr {$x1 - $keepout}] [expr {$y1 - $keepout}] \
    [expr {$x2 + $keepout}] [expr {$y2 + $keepout}]
}
puts "spare keep-out: [llength $::keepout_pins] Metal2 blockages over the keep-outs"
foreach net $marked {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Each net keeps the guides of its last global route, which its removed wires
# followed (or, with a diode, those of the incremental route above), so that the
# detailed route stays in the same channels and only steps round the blockages: a
# global route of the scratch database sent a ringlet clock trunk over Metal4 and
# Metal5 with 170 um more wire, and it came 0.12 ns later.
set names [open $route_dir/route_nets.txt w]
set changed [open $route_dir/changed_nets.txt w]
set guides [open $route_dir/route_nets.guide w]
foreach net $marked {
  puts $names [$net getName]
  puts $changed "[$net getName] new"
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
    error "spare keep-out: [$net getName] has no guide"
  }
}
close $names
close $changed
close $guides
write_def $route_dir/route_in.def
puts "spare keep-out: [llength $marked] nets to route, wrote $route_dir/route_in.def"
