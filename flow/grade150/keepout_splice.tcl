# Last step of the grade's spare keep-out route: the marked database
# (flow/grade150/keepout_select.tcl) takes the wires that the held route gave the
# marked nets, written as wire encoder calls by scripts/keepout_wires.py, and no
# other net's wires are touched. The stage stops unless every spare gate pin is then
# clear and the router's rule check finds no violation that was not there before. The
# routed nets over the antenna rule are listed for the next round.
source [file join [file dirname [info script]] stage.tcl]
source $flow_dir/spare_keepout.tcl
set ::clock_tree_built 1
set route_dir $::env(KEEPOUT_DIR)
read_db $::env(KEEPOUT_MARKED)
set tech [ord::get_db_tech]

set marked {}
foreach net [[block] getNets] {
  if {[odb::dbBoolProperty_find $net eco_reroute] ne "NULL"} {
    lappend marked $net
  }
}
set names [open $route_dir/route_nets.txt]
set listed [lsort [split [string trim [read $names]] "\n"]]
close $names
if {[lsort [lmap net $marked {$net getName}]] ne $listed} {
  error "spare keep-out: the routed nets are not the marked nets"
}
puts "spare keep-out: [llength $marked] nets to splice"

# wire encoder calls of scripts/keepout_wires.py; a path of a net with a non-default
# rule takes the rule's layer rule, as the held route drew it, unless it is tapered to
# the default width
proc eco_wire_begin {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL" || [odb::dbBoolProperty_find $net eco_reroute] eq "NULL"} {
    error "$name is not a marked net"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set ::eco_net $net
  set ::eco_encoder [odb::new_dbWireEncoder]
  odb::dbWireEncoder_begin $::eco_encoder [odb::dbWire_create $net]
}
proc eco_wire_path {layer {taper ""}} {
  set found [$::tech findLayer $layer]
  if {$found eq "NULL"} {
    error "no layer $layer"
  }
  if {$taper ni {"" taper}} {
    error "eco_wire_path $layer $taper is not understood"
  }
  set rule [$::eco_net getNonDefaultRule]
  if {$rule eq "NULL" || $taper eq "taper"} {
    odb::dbWireEncoder_newPath $::eco_encoder $found ROUTED
    return
  }
  set layer_rule [$rule getLayerRule $found]
  if {$layer_rule eq "NULL"} {
    error "rule [$rule getName] of [$::eco_net getName] has no rule for $layer"
  }
  odb::dbWireEncoder_newPath $::eco_encoder $found ROUTED $layer_rule
}
proc eco_wire_point {x y args} {
  odb::dbWireEncoder_addPoint $::eco_encoder $x $y {*}$args
}
proc eco_wire_via {name} {
  set via [$::tech findVia $name]
  if {$via ne "NULL"} {
    odb::dbWireEncoder_addTechVia $::eco_encoder $via
    return
  }
  set via [[block] findVia $name]
  if {$via eq "NULL"} {
    error "no via $name in the database"
  }
  odb::dbWireEncoder_addVia $::eco_encoder $via
}
proc eco_wire_rect {dx1 dy1 dx2 dy2} {
  odb::dbWireEncoder_addRect $::eco_encoder $dx1 $dy1 $dx2 $dy2
}
proc eco_wire_end {} {
  odb::dbWireEncoder_end $::eco_encoder
  odb::delete_dbWireEncoder $::eco_encoder
}
source $route_dir/route_wires.tcl
foreach net $marked {
  if {[$net getWire] eq "NULL"} {
    error "[$net getName] has no wire after the splice"
  }
}

# the keep-out itself
keepout_pins
set violations [keepout_violations]
foreach entry $violations {
  puts [format "spare keep-out: %s has Metal2 of %s %.3f um away" [lindex $entry 1] [lindex $entry 0] [lindex $entry 2]]
}
if {[llength $violations] > 0} {
  error "spare keep-out: [llength $violations] pins still in reach after the route"
}
puts [format "spare keep-out: no other net's Metal2 within %.2f um of %d spare gate pins" $spare_keepout \
  [llength $::keepout_pins]]

# The router's rule check over the die, against the one that the select step ran on
# the round's input (drc_before.rpt). The check reads the design once a session, so
# the two run in sessions of their own. A new marker stops the stage, except a
# spacing marker of one net of a non-default rule against itself: the check marks the
# notches where a trunk of double width meets its tapered or via shapes (run
# signoff_eighteenth's final database held 33 of them, and sign-off's rule decks
# passed it), and a rerouted trunk has its own. Those are listed, and sign-off's decks
# judge them.
set before [rule_markers $route_dir/drc_before.rpt]
set after [rule_check $route_dir/drc_after.rpt]
set new {}
set notches {}
foreach marker $after {
  if {$marker in $before} {
    continue
  }
  if {[regexp {^violation type: Metal Spacing\s*\n\s*srcs: net:(\S+)\s*\n} $marker -> name]} {
    set net [[block] findNet [string map {\\ ""} $name]]
    if {$net eq "NULL"} {
      set net [[block] findNet $name]
    }
    if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
      lappend notches $marker
      continue
    }
  }
  lappend new $marker
}
puts "spare keep-out: [llength $after] violations of the router's rule check after the splice,\
  [llength $notches] new notches of a trunk against itself, [llength $new] other new"
foreach marker $notches {
  puts "spare keep-out: new notch: [join [split $marker "\n"] " "]"
}
foreach marker $new {
  puts "spare keep-out: new violation: [join [split $marker "\n"] " "]"
}
if {[llength $new] > 0} {
  error "spare keep-out: the splice made [llength $new] new rule violations"
}

# A diode needs a site, so a routed net over the antenna rule is listed for the next
# round (antenna_nets.txt), which gives it diodes in sites of removed fill and routes it
# again. A net over the rule that this route did not touch stops the stage.
set antennas [check_antennas]
set over {}
if {$antennas > 0} {
  foreach net $marked {
    if {[check_antennas -net [$net getName]] > 0} {
      lappend over [$net getName]
    }
  }
  if {[llength $over] != $antennas} {
    error "spare keep-out: $antennas nets over the antenna rule, [llength $over] of them routed here"
  }
}
set handle [open $route_dir/antenna_nets.txt w]
puts -nonewline $handle [join $over "\n"]
close $handle
puts "spare keep-out: [llength $over] routed nets over the antenna rule[expr {[llength $over] ? ": [join $over {, }]" : ""}]"

foreach net $marked {
  odb::dbProperty_destroy [odb::dbBoolProperty_find $net eco_reroute]
}
write_def $route_dir/route_spliced.def
write_db $::env(KEEPOUT_OUTPUT)
puts "saved $::env(KEEPOUT_OUTPUT)"
