source [file join [file dirname [info script]] stage.tcl]
set ::clock_tree_built 1
set route_dir [file dirname $::env(ECO_OUTPUT)]

read_db $::env(ECO_INPUT)
remove_fillers

# Cells of fixed or firm placement (the macros, the spare islands) must keep it. The
# antenna repair's diode legalization set spare_04_sdfrbpq_1_0 from FIRM to PLACED in
# place in run signoff_twelfth's clock stage, and the spare cell check then failed, so
# each such cell gets its status back below, and one that moved stops the route.
set held [dict create]
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
    dict set held $inst [list [$inst getPlacementStatus] {*}[$inst getLocation]]
  }
}
proc restore_held {} {
  set restored 0
  dict for {inst entry} $::held {
    lassign $entry status x y
    if {[$inst getLocation] ne [list $x $y]} {
      error "eco route: [$inst getName] of $status placement moved from $x $y to [$inst getLocation]"
    }
    if {[$inst getPlacementStatus] ne $status} {
      $inst setPlacementStatus $status
      incr restored
    }
  }
  puts "eco route: [dict size $::held] cells of fixed or firm placement, $restored given their status back"
}
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# nets that the repairs marked
set marked {}
foreach net [[block] getNets] {
  if {[odb::dbBoolProperty_find $net eco_reroute] ne "NULL"} {
    lappend marked $net
  }
}

# Nets with a non-default rule (the planned trunks at double width) are routed again
# whole in every incremental route: the detailed router finds the pins of their kept
# wires unvisited (DRT-0206) when it reads them back (run signoff_tenth, attempt a).
set ruled {}
foreach net [[block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && ![$net isSpecial] && [lsearch -exact $marked $net] < 0} {
    lappend ruled $net
  }
}
puts "eco route: [llength $marked] nets to reroute, [llength $ruled] nets with a non-default rule routed again"
if {[llength $marked] == 0} {
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  file mtime $::env(ECO_OUTPUT) [clock seconds]
  puts "saved $::env(ECO_OUTPUT)"
  exit
}

# The incremental global route restores the other nets from their guides and routes
# only nets that change while it runs, so each marked net loses its wires and is
# disconnected from one pin and connected again. When an earlier attempt stopped on a
# pin without access point (DRT-1231), every signal wire is removed and every net is
# routed again from its guides.
global_route -start_incremental
if {[info exists ::env(ECO_REROUTE_ALL)]} {
  foreach net [[block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
foreach net [concat $marked $ruled] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    # a spare island's tie net is kept as well as its cells
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    set net_kept [$net isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
    $net setDoNotTouch $net_kept
  }
}
global_route -end_incremental -allow_congestion

check_placement -verbose

detailed_route -output_drc $route_dir/route_drc.rpt -verbose 1

# antennas on the detailed wires
# Antenna repair ahead of the detailed route leaves wires made from the guides on the
# nets that have no detailed wires yet, and the router then finds their pins without
# access point (DRT-1231). Diodes therefore go in after the route, and the nets that
# take one are routed again. Jumpers would cut the detailed wires, so diodes alone are
# used. The recovery variant takes up to antenna_rounds rounds: run signoff_eighth's
# ECO route left one net over the ratio after two.
set violations [check_antennas]
for {set round 1} {$violations > 0 && $round <= $antenna_rounds} {incr round} {
  puts "eco route: $violations antenna violations, repair round $round"
  global_route -start_incremental
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin -diode_only
  global_route -end_incremental -allow_congestion
  check_placement -verbose
  detailed_route -output_drc $route_dir/route_drc_$round.rpt -verbose 1
  set violations [check_antennas]
}
puts "eco route: $violations antenna violations"

# The marks are taken off once the nets are routed, so that a later reroute takes
# only the nets of its own repairs.
foreach net $marked {
  odb::dbProperty_destroy [odb::dbBoolProperty_find $net eco_reroute]
}

# fill after routing, so that diodes found room
filler_placement $fill_cells
global_connect
restore_held
check_placement -verbose
write_db $::env(ECO_OUTPUT)
puts "saved $::env(ECO_OUTPUT)"
