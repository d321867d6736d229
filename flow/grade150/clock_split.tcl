source [file join [file dirname [info script]] stage.tcl]
source $flow_dir/clock_legalize.tcl
set ::clock_tree_built 1
set pass $::env(CLOCK_ECO_PASS)
if {$pass ni {split check}} {
  error "clock split runs the passes split and check, not $pass"
}

read_corner slow
read_db $::env(CLOCK_ECO_INPUT)

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_diode {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getName] eq $::antenna_diode}]
}

proc passes_clock {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  return [expr {[regexp {^sg13g2_(buf|dlygate|slgcp|mux2|inv)_} $master] && $pin in {A CLK A0 A1}
    && [output_iterm [$iterm getInst]] ne ""}]
}

# clock nets with their depth from the ports
# The walk follows the cells that pass a clock from the clock ports. Nets of the
# CLOCK type that it does not reach (the divider outputs) are taken at depth 0.
proc clock_nets {} {
  set depth [dict create]
  set queue {}
  foreach port {clk_core scan_clk} {
    set bterm [[block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "no clock port $port"
    }
    lappend queue [list [$bterm getNet] 0]
  }
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net level
    set queue [lrange $queue 1 end]
    if {[dict exists $depth $net] && [dict get $depth $net] >= $level} {
      continue
    }
    dict set depth $net $level
    foreach iterm [input_loads $net] {
      if {[passes_clock $iterm]} {
        lappend queue [list [[output_iterm [$iterm getInst]] getNet] [expr {$level + 1}]]
      }
    }
  }
  foreach net [[block] getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && ![dict exists $depth $net]} {
      dict set depth $net 0
    }
  }
  return $depth
}

# The Liberty fanout limit counts every input pin. Antenna diodes are counted too,
# because the closure ECO's own split counts them.
proc over_limit {nets} {
  set over {}
  foreach net $nets {
    set loads [llength [input_loads $net]]
    if {$loads > $::clock_fanout_limit} {
      lappend over [list $net $loads]
    }
  }
  return $over
}

proc report_over {over} {
  foreach entry $over {
    lassign $entry net loads
    set diodes 0
    foreach iterm [input_loads $net] {
      incr diodes [is_diode $iterm]
    }
    puts [format "clock eco %s: %s has %d loads (%d antenna diodes) over the fanout limit of %d" \
      $::pass [$net getName] $loads $diodes $::clock_fanout_limit]
  }
}

set depth [clock_nets]

if {$pass eq "check"} {
  set over [over_limit [dict keys $depth]]
  report_over $over
  if {[llength $over] > 0} {
    error "[llength $over] clock nets over the fanout limit of $clock_fanout_limit"
  }
  puts "clock eco check: [dict size $depth] clock nets within the fanout limit of $clock_fanout_limit"
  exit
}

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

lassign [start_clock_edit] kept before

proc unique_name {prefix} {
  set count 0
  while {[[block] findInst ${prefix}_$count] ne "NULL" || [[block] findNet ${prefix}_${count}_out] ne "NULL"} {
    incr count
  }
  return ${prefix}_$count
}

# Diodes are taken off and the names closed up as in the other clock passes, since
# the antenna repair crashes on a gap in the ANTENNA_ numbers.
proc remove_diodes {net} {
  set removed 0
  foreach iterm [input_loads $net] {
    if {[is_diode $iterm]} {
      odb::dbInst_destroy [$iterm getInst]
      incr removed
    }
  }
  set numbered [dict create]
  foreach inst [[block] getInsts] {
    if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
      dict set numbered $number $inst
    }
  }
  set count [dict size $numbered]
  set extra {}
  foreach number [lsort -integer [dict keys $numbered]] {
    if {$number > $count} {
      lappend extra $number
    }
  }
  for {set number 1} {$number <= $count} {incr number} {
    if {![dict exists $numbered $number]} {
      [dict get $numbered [lindex $extra 0]] rename ANTENNA_$number
      set extra [lrange $extra 1 end]
    }
  }
  return $removed
}

# Loads are cut into groups of about equal size, each time across the wider spread
# of the group, so that every group is a compact patch of the net.
proc partition {loads groups} {
  if {$groups <= 1} {
    return [list $loads]
  }
  set points {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set points [lsort -integer -index $index $points]
  set low_groups [expr {$groups / 2}]
  set low_count [expr {round(double([llength $loads]) * $low_groups / $groups)}]
  set low [lmap point [lrange $points 0 [expr {$low_count - 1}]] {lindex $point 0}]
  set high [lmap point [lrange $points $low_count end] {lindex $point 0}]
  return [concat [partition $low $low_groups] [partition $high [expr {$groups - $low_groups}]]]
}

proc centre {loads} {
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

# nets over the limit, deepest first
# A net over the limit loses its diodes, and its loads are shared out among the driver
# and copies of it, each with at most half the limit, because the reroute's antenna
# repair can put a diode beside every load again. The copies stand beside the driver
# on the same inputs, so every group keeps the driver's input arrival and a wire of its
# own from the same point, and the input net only gains short stubs. A net is taken
# after the nets below it, so that the copies that it gains on its input are counted
# when the input net is taken.
set group_size [expr {$clock_fanout_limit / 2}]
set touched {}
set over_count 0
set twins 0
set diodes 0
foreach entry [lsort -integer -decreasing -index 1 [lmap {net level} $depth {list $net $level}]] {
  set net [lindex $entry 0]
  set loads [input_loads $net]
  if {[llength $loads] <= $clock_fanout_limit} {
    continue
  }
  incr over_count
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set master [expr {$driver eq "" ? "" : [[[$driver getInst] getMaster] getName]}]
  if {![regexp {^sg13g2_(buf|dlygate|slgcp|mux2|inv)_} $master]} {
    error "clock net [$net getName] has [llength $loads] loads and no driver that can be copied"
  }
  set inst [$driver getInst]
  set removed [remove_diodes $net]
  incr diodes $removed
  lappend touched $net
  set loads [input_loads $net]
  set groups [expr {([llength $loads] + $group_size - 1) / $group_size}]
  set parts [partition $loads $groups]

  # the driver keeps the group nearest to it
  lassign [$inst getLocation] x y
  set nearest 0
  set best 1e30
  for {set index 0} {$index < [llength $parts]} {incr index} {
    lassign [centre [lindex $parts $index]] centre_x centre_y
    set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $index
    }
  }
  set names {}
  for {set index 0} {$index < [llength $parts]} {incr index} {
    if {$index == $nearest} {
      continue
    }
    set name [unique_name clock_split]
    set twin [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        lappend touched [$iterm getNet]
      }
    }
    set output [odb::dbNet_create [block] ${name}_out]
    $output setSigType CLOCK
    [$twin findITerm [[$driver getMTerm] getName]] connect $output
    lappend touched $output
    foreach iterm [lindex $parts $index] {
      $iterm disconnect
      $iterm connect $output
    }
    if {$inst in $kept} {
      lappend kept $twin
    }
    lappend names "$name ([llength [lindex $parts $index]])"
    incr twins
  }
  puts [format "clock eco split: %s (%s, depth %d) %d loads, %d diodes removed, keeps %d, %s" [$net getName] $master \
    [lindex $entry 1] [expr {[llength $loads] + $removed}] $removed [llength [lindex $parts $nearest]] [join $names ", "]]
}
puts "clock eco split: $over_count nets over the fanout limit, $twins copies, $diodes antenna diodes removed"

set over [over_limit [dict keys [clock_nets]]]
report_over $over
if {[llength $over] > 0} {
  error "[llength $over] clock nets still over the fanout limit after the split"
}

finish_clock_edit $pass $kept $before $touched
write_db $::env(CLOCK_ECO_OUTPUT)
puts "saved $::env(CLOCK_ECO_OUTPUT)"
