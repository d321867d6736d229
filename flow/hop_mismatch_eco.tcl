source [file join [file dirname [info script]] stage.tcl]

read_libraries
read_db $::env(ECO_INPUT)
set report [open $::env(ECO_REPORT) w]

set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set fill_masters {}
foreach name $fill_cells {
  lappend fill_masters [[ord::get_db] findMaster $name]
}
set one_site_fill [[ord::get_db] findMaster sg13g2_fill_1]
# how far from its register a gate may go, and how far its pins reach from its site
set site_search [expr {40 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set gate_reach [expr {5 * [[ord::get_db_tech] getDbUnitsPerMicron]}]

# fill runs, each a list of abutting fill cells in one row
proc fill_runs {} {
  set rows {}
  foreach inst [[block] getInsts] {
    if {[$inst getMaster] in $::fill_masters} {
      lassign [$inst getLocation] x y
      dict lappend rows $y [list $x $inst]
    }
  }
  set runs {}
  dict for {y cells} $rows {
    set run {}
    set end ""
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x inst
      if {$end ne "" && $x != $end} {
        lappend runs $run
        set run {}
      }
      lappend run $inst
      set end [expr {$x + [[$inst getMaster] getWidth]}]
    }
    lappend runs $run
  }
  return $runs
}

# Other nets' Metal2 wires near the counter registers, from release 1.0's DEF
# (scripts/eco_def.py shapes). The ECO routes the changed nets around every other net's
# wires without moving them, so a gate whose pins lie under another net's Metal2 wire
# could not be reached: such sites are passed over.
set pin_clearance [expr {round(0.35 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
proc read_wire_shapes {path window} {
  lassign $window left bottom right top
  set shapes {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 6} {
      error "wire shapes: line not understood: $line"
    }
    lassign $line net layer x1 y1 x2 y2
    if {$layer eq "Metal2" && $x2 > $left && $x1 < $right && $y2 > $bottom && $y1 < $top} {
      lappend shapes [list $net $x1 $y1 $x2 $y2]
    }
  }
  close $handle
  if {[llength $shapes] == 0} {
    error "wire shapes: no Metal2 shape near the registers in $path"
  }
  return $shapes
}

# the other nets' Metal2 shapes within the clearance of a placed cell's signal pins
proc pin_blockers {inst ignored} {
  set blockers {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set left [expr {[$box xMin] - $::pin_clearance}]
    set right [expr {[$box xMax] + $::pin_clearance}]
    set bottom [expr {[$box yMin] - $::pin_clearance}]
    set top [expr {[$box yMax] + $::pin_clearance}]
    foreach shape $::wire_shapes {
      lassign $shape net x1 y1 x2 y2
      if {$x2 > $left && $x1 < $right && $y2 > $bottom && $y1 < $top && $net ni $ignored} {
        lappend blockers "[[$iterm getMTerm] getName]:$net"
      }
    }
  }
  return [lsort -unique $blockers]
}

# Every free site holds fill, so a new cell takes the place of the fill cells nearest
# to its load whose sites leave its pins clear of other nets' Metal2 wires, and a site
# of the last fill cell that it covers is filled again. No other cell moves.
proc place_in_fill {inst x_target y_target ignored} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set candidates {}
  foreach run [fill_runs] {
    set last [lindex $run end]
    set run_end [expr {[lindex [$last getLocation] 0] + [[$last getMaster] getWidth]}]
    for {set i 0} {$i < [llength $run]} {incr i} {
      lassign [[lindex $run $i] getLocation] x y
      if {$x + $width > $run_end} {
        break
      }
      set distance [expr {abs($x + $width / 2 - $x_target) + abs($y + $height / 2 - $y_target)}]
      if {$distance <= $::site_search} {
        lappend candidates [list $distance [lrange $run $i end]]
      }
    }
  }
  set best ""
  set passed 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    set first [lindex $candidate 1 0]
    $inst setOrient [$first getOrient]
    $inst setLocation {*}[$first getLocation]
    set blockers [pin_blockers $inst $ignored]
    if {[llength $blockers] == 0} {
      set best $candidate
      break
    }
    if {$passed < 3} {
      puts $::report [format "passed over %.2f %.2f, %.1f um from its load: %s" \
        [microns [lindex [$first getLocation] 0]] [microns [lindex [$first getLocation] 1]] \
        [microns [lindex $candidate 0]] [join $blockers ", "]]
    }
    incr passed
  }
  if {$best eq ""} {
    error "no run of fill cells within [microns $::site_search] um leaves the pins of [$inst getName] clear"
  }
  puts $::report "passed over $passed nearer sites with pins under other nets' Metal2 wires"

  set cells [lindex $best 1]
  set first [lindex $cells 0]
  lassign [$first getLocation] x y
  set orient [$first getOrient]
  set covered_end $x
  foreach fill $cells {
    if {[lindex [$fill getLocation] 0] >= $x + $width} {
      break
    }
    set covered_end [expr {[lindex [$fill getLocation] 0] + [[$fill getMaster] getWidth]}]
    puts $::report "removed fill [$fill getName] [[$fill getMaster] getName]"
    odb::dbInst_destroy $fill
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts $::report [format "placed %s at %.2f %.2f %s, %.1f um from its load" [$inst getName] \
    [microns $x] [microns $y] $orient [microns [lindex $best 0]]]

  set site [$::one_site_fill getWidth]
  for {set fill_x [expr {$x + $width}]} {$fill_x < $covered_end} {incr fill_x $site} {
    set fill [odb::dbInst_create [block] $::one_site_fill "[$inst getName]_fill_[expr {($fill_x - $x) / $site}]"]
    $fill setOrient $orient
    $fill setLocation $fill_x $y
    $fill setPlacementStatus PLACED
    puts $::report "added fill [$fill getName] sg13g2_fill_1"
  }
}

proc mark_for_route {net} {
  if {[odb::dbBoolProperty_find $net eco_reroute] eq "NULL"} {
    odb::dbBoolProperty_create $net eco_reroute 1
  }
  puts $::report "rerouted net [$net getName]"
}

# new count condition
# The new term is the old one without a duplicate. The write-back flop (merged with
# update_valid) already takes decide_update, the old term's decision, source, configured
# and hit conditions together with the window's acceptance, so one AND of the two flops'
# D inputs gives the new condition.
foreach ringlet {0 1} {
  set prefix u_ringlet${ringlet}_lookup
  # the database keeps the netlist's escaped brackets
  set count_name {rule_events\[8\]$_DFF_PN0_}
  set count_flop [[block] findInst $prefix/$count_name]
  set update_flop [[block] findInst "$prefix/update_valid\$_DFF_PN0_"]
  if {$count_flop eq "NULL" || $update_flop eq "NULL"} {
    error "$prefix: hop_mismatch or update_valid flop not found"
  }
  set count_pin [$count_flop findITerm D]
  set count_net [$count_pin getNet]
  set term_net [[$update_flop findITerm D] getNet]
  if {[$term_net getName] ne "$prefix/decide_update"} {
    error "$prefix: update_valid takes [$term_net getName], not decide_update"
  }

  set gate [odb::dbInst_create [block] $gate_master $prefix/hop_mismatch_gate]
  set next_net [odb::dbNet_create [block] $prefix/hop_mismatch_next]
  set kept [$count_flop isDoNotTouch]
  $count_flop setDoNotTouch 0
  $count_pin disconnect
  $count_pin connect $next_net
  $count_flop setDoNotTouch $kept
  [$gate findITerm A] connect $count_net
  [$gate findITerm B] connect $term_net
  [$gate findITerm X] connect $next_net
  puts $report "$prefix: [$gate getName] = [$count_net getName] & [$term_net getName] into [$count_flop getName]/D"

  set box [$count_flop getBBox]
  set x_target [expr {([$box xMin] + [$box xMax]) / 2}]
  set y_target [expr {([$box yMin] + [$box yMax]) / 2}]
  set ::wire_shapes [read_wire_shapes $::env(ECO_WIRE_SHAPES) [list \
    [expr {$x_target - $site_search - $gate_reach}] [expr {$y_target - $site_search - $gate_reach}] \
    [expr {$x_target + $site_search + $gate_reach}] [expr {$y_target + $site_search + $gate_reach}]]]
  # the wires of the nets that the ECO reroutes are removed, so they block no site
  place_in_fill $gate $x_target $y_target [list [$count_net getName] [$term_net getName]]
  foreach net [list $count_net $term_net $next_net] {
    mark_for_route $net
  }
}

global_connect
check_placement -verbose
close $report
write_db $::env(ECO_OUTPUT)
puts "saved $::env(ECO_OUTPUT)"
