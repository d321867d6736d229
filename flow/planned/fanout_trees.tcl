# pins and points
proc fanout_tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc fanout_tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc fanout_tree_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# nets to plan
# Tie nets are shared by the repair stage and clock nets are built by the tree stage.
proc fanout_tree_nets {} {
  set found {}
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] <= $::fanout_tree_min_loads} {
      continue
    }
    set loads [fanout_tree_loads $net]
    if {[llength $loads] <= $::fanout_tree_min_loads} {
      continue
    }
    set clock 0
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] in {CLK A_CLK B_CLK}} {
        set clock 1
        break
      }
    }
    set driver [fanout_tree_driver $net]
    if {$clock || ($driver ne "" && [[[$driver getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo})} {
      continue
    }
    set planned [expr {[llength $loads] > $::fanout_tree_large_loads}]
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set planned 1
        }
      }
    } else {
      foreach pattern $::fanout_tree_sources {
        if {[string match $pattern [[$driver getInst] getName]]} {
          set planned 1
        }
      }
    }
    if {$planned} {
      lappend found $net
    }
  }
  return $found
}

# legal points
# A buffer goes outside the macros and their halo and inside the core, so that
# legalization moves it no further than the nearest free rows.
proc fanout_tree_blockages {} {
  set boxes {}
  set halo [dbu $::macro_halo]
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $boxes
}

proc fanout_tree_blocked {x y width height} {
  foreach box $::fanout_tree_boxes {
    lassign $box x0 y0 x1 y1
    if {$x + $width > $x0 && $x < $x1 && $y + $height > $y0 && $y < $y1} {
      return $box
    }
  }
  return ""
}

proc fanout_tree_legal_point {x y master} {
  set width [$master getWidth]
  set height [$master getHeight]
  set core [[block] getCoreArea]
  set margin [dbu 5.0]
  set west [expr {[$core xMin] + $margin}]
  set east [expr {[$core xMax] - $margin - $width}]
  set south [expr {[$core yMin] + $margin}]
  set north [expr {[$core yMax] - $margin - $height}]
  set x [expr {min(max($x, $west), $east)}]
  set y [expr {min(max($y, $south), $north)}]
  set box [fanout_tree_blocked $x $y $width $height]
  if {$box eq ""} {
    return [list $x $y]
  }
  lassign $box x0 y0 x1 y1
  set clear [dbu 1.0]
  set moves [list [list [expr {$x - $x0}] [expr {$x0 - $width - $clear}] $y] \
    [list [expr {$x1 - $x}] [expr {$x1 + $clear}] $y] \
    [list [expr {$y - $y0}] $x [expr {$y0 - $height - $clear}]] \
    [list [expr {$y1 - $y}] $x [expr {$y1 + $clear}]]]
  foreach move [lsort -integer -index 0 $moves] {
    lassign $move distance new_x new_y
    if {$new_x >= $west && $new_x <= $east && $new_y >= $south && $new_y <= $north
        && [fanout_tree_blocked $new_x $new_y $width $height] eq ""} {
      return [list $new_x $new_y]
    }
  }
  error "no legal point near ([microns $x], [microns $y])"
}

# grouping
# Nodes are {pin x y}, the pin being a load or a tree buffer's input. Each cut goes
# across the wider spread. With a reach and a cell given, a group is also cut until
# its nodes lie within that reach of the legal point nearest its centre.
proc fanout_tree_partition {nodes size {reach 0} {cell ""}} {
  set count [llength $nodes]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1} {
    if {$reach == 0 || $count == 1} {
      return [list $nodes]
    }
    set spot [fanout_tree_legal_point {*}[fanout_tree_centre $nodes] [[ord::get_db] findMaster $cell]]
    if {[fanout_tree_reach {*}$spot $nodes] <= $reach} {
      return [list $nodes]
    }
    set groups 2
  }
  set xs [lsort -integer [lmap node $nodes {lindex $node 1}]]
  set ys [lsort -integer [lmap node $nodes {lindex $node 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set nodes [lsort -integer -index $index $nodes]
  set low_groups [expr {$groups / 2}]
  set low_count [expr {round(double($count) * $low_groups / $groups)}]
  return [concat [fanout_tree_partition [lrange $nodes 0 [expr {$low_count - 1}]] $size $reach $cell] \
    [fanout_tree_partition [lrange $nodes $low_count end] $size $reach $cell]]
}

proc fanout_tree_centre {nodes} {
  set sum_x 0
  set sum_y 0
  foreach node $nodes {
    incr sum_x [lindex $node 1]
    incr sum_y [lindex $node 2]
  }
  return [list [expr {$sum_x / [llength $nodes]}] [expr {$sum_y / [llength $nodes]}]]
}

proc fanout_tree_reach {x y nodes} {
  set reach 0
  foreach node $nodes {
    set reach [expr {max($reach, abs([lindex $node 1] - $x) + abs([lindex $node 2] - $y))}]
  }
  return $reach
}

# tree buffers
# A node further away than the reach is joined through a repeater halfway, because
# placement repair puts its own repeaters into longer nets.
set fanout_tree_counts [dict create]
proc fanout_tree_buffer {tree kind cell x y nodes} {
  set number 1
  if {[dict exists $::fanout_tree_counts $tree,$kind]} {
    set number [expr {[dict get $::fanout_tree_counts $tree,$kind] + 1}]
  }
  while {[[block] findInst ${tree}_${kind}_$number] ne "NULL"} {
    incr number
  }
  dict set ::fanout_tree_counts $tree,$kind $number
  set name ${tree}_${kind}_$number
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create [block] $master $name]
  lassign [fanout_tree_legal_point $x $y $master] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create [block] ${name}_net]
  [$inst findITerm X] connect $net
  foreach node $nodes {
    fanout_tree_join $tree $net $x $y $node
  }
  return [list [$inst findITerm A] $x $y]
}

proc fanout_tree_join {tree net x y node} {
  lassign $node pin node_x node_y
  while {abs($node_x - $x) + abs($node_y - $y) > [dbu $::fanout_tree_reach]} {
    set node [fanout_tree_buffer $tree repeater [lindex $::fanout_tree_trunk_cells 0] \
      [expr {($node_x + $x) / 2}] [expr {($node_y + $y) / 2}] [list $node]]
    lassign $node pin node_x node_y
  }
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $net
}

proc fanout_tree_group {tree kind cell nodes} {
  lassign [fanout_tree_centre $nodes] x y
  return [fanout_tree_buffer $tree $kind $cell $x $y $nodes]
}

# leaves
proc fanout_tree_leaves {tree loads} {
  set groups [fanout_tree_partition $loads $::fanout_tree_leaf_loads [dbu $::fanout_tree_leaf_reach] \
    $::fanout_tree_leaf_cell]
  return [lmap group $groups {
    fanout_tree_group $tree leaf $::fanout_tree_leaf_cell $group
  }]
}

# trunk of one strip
# Taps stand one pitch apart north and south of the entry, one in each band that
# holds leaves, and drive the band's leaves through as many branch levels as it needs.
# The root stands within the root reach of the net's driver.
proc fanout_tree_trunk {tree nodes kind entry_y extra {anchor {}}} {
  set pitch [dbu $::fanout_tree_tap_pitch]
  set bands [dict create]
  foreach node $nodes {
    dict lappend bands [expr {round(double([lindex $node 2] - $entry_y) / $pitch)}] $node
  }
  set chain $extra
  foreach step {1 -1} {
    set next {}
    foreach band [lsort -integer -decreasing [lmap band [dict keys $bands] {expr {$step * $band}}]] {
      if {$band >= 1} {
        set band [expr {$step * $band}]
        set next [fanout_tree_tap $tree tap $bands $band $next $entry_y]
      }
    }
    set chain [concat $chain $next]
  }
  return [fanout_tree_tap $tree $kind $bands 0 $chain $entry_y $anchor]
}

proc fanout_tree_tap {tree kind bands band chain entry_y {anchor {}}} {
  set nodes {}
  if {[dict exists $bands $band]} {
    set nodes [dict get $bands $band]
  }
  set room [expr {$::fanout_tree_tap_loads - [llength $chain]}]
  set level 1
  while {[llength $nodes] > $room} {
    set nodes [lmap group [fanout_tree_partition $nodes $::fanout_tree_branch_loads] {
      fanout_tree_group $tree branch_$level [lindex $::fanout_tree_cells 0] $group
    }]
    incr level
  }
  # a tap with one node to drive is left out
  set children [concat $nodes $chain]
  if {$kind eq "tap" && [llength $children] == 1} {
    return $children
  }
  lassign [fanout_tree_centre $children] x y
  if {$anchor eq ""} {
    set y [expr {$entry_y + $band * [dbu $::fanout_tree_tap_pitch]}]
  } else {
    lassign $anchor anchor_x anchor_y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    set limit [dbu $::fanout_tree_root_reach]
    if {$distance > $limit} {
      set x [expr {$anchor_x + ($x - $anchor_x) * $limit / $distance}]
      set y [expr {$anchor_y + ($y - $anchor_y) * $limit / $distance}]
    }
  }
  return [list [fanout_tree_buffer $tree $kind [lindex $::fanout_tree_trunk_cells 0] $x $y $children]]
}

# crossing of the macro column
# A channel is a band of rows that no macro or halo crosses. The crossing takes the
# one nearest to the way from the root to the west strip's loads.
proc fanout_tree_channel {root_y west_y} {
  set spans {}
  foreach box $::fanout_tree_boxes {
    lappend spans [list [lindex $box 1] [lindex $box 3]]
  }
  set spans [lsort -integer -index 0 $spans]
  set best ""
  set top [lindex $spans 0 1]
  foreach span [lrange $spans 1 end] {
    lassign $span low high
    if {$low > $top} {
      set middle [expr {($top + $low) / 2}]
      set cost [expr {abs($middle - $root_y) + abs($middle - $west_y)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $middle
        set best_cost $cost
      }
    }
    set top [expr {max($top, $high)}]
  }
  if {$best eq ""} {
    error "no channel crosses the macro column"
  }
  return $best
}

proc fanout_tree_crossing {tree root_x root_y head} {
  lassign $head pin west_x channel_y
  set length [expr {abs($root_x - $west_x) + abs($root_y - $channel_y)}]
  set hops [expr {int(ceil(double($length) / [dbu $::fanout_tree_reach]))}]
  set rise [expr {abs($root_y - $channel_y)}]
  set node $head
  for {set hop [expr {$hops - 1}]} {$hop >= 1} {incr hop -1} {
    set along [expr {$length * $hop / $hops}]
    if {$along <= $rise} {
      set x $root_x
      set y [expr {$root_y + ($channel_y > $root_y ? $along : -$along)}]
    } else {
      set x [expr {$root_x + ($west_x > $root_x ? 1 : -1) * ($along - $rise)}]
      set y $channel_y
    }
    set node [fanout_tree_buffer $tree crossing [lindex $::fanout_tree_trunk_cells 0] $x $y [list $node]]
  }
  return $node
}

# whole trees
proc fanout_tree_name {net} {
  return [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
}

# The loads west of the macro column's middle form the west strip, the others the east
# strip. The root is the east strip's entry tap and also drives the crossing.
proc fanout_tree_build {net} {
  set tree [fanout_tree_name $net]
  set ::fanout_tree_boxes [fanout_tree_blockages]
  set driver [fanout_tree_driver $net]
  if {$driver ne ""} {
    lassign [fanout_tree_point $driver] root_x root_y
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set root_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set root_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set column_west [tcl::mathfunc::min {*}[lmap box $::fanout_tree_boxes {lindex $box 0}]]
  set column_east [tcl::mathfunc::max {*}[lmap box $::fanout_tree_boxes {lindex $box 2}]]
  set middle [expr {($column_west + $column_east) / 2}]
  set strips [dict create east {} west {}]
  set loads [fanout_tree_loads $net]
  foreach iterm $loads {
    lassign [fanout_tree_point $iterm] x y
    dict lappend strips [expr {$x < $middle ? "west" : "east"}] [list $iterm $x $y]
  }

  set crossing {}
  set west_loads [dict get $strips west]
  if {[llength $west_loads] > 0} {
    set nodes [fanout_tree_leaves $tree $west_loads]
    set channel_y [fanout_tree_channel $root_y [lindex [fanout_tree_centre $west_loads] 1]]
    set head [lindex [fanout_tree_trunk $tree $nodes tap $channel_y {}] 0]
    set crossing [list [fanout_tree_crossing $tree $root_x $root_y $head]]
  }
  set east_loads [dict get $strips east]
  if {[llength $east_loads] > 0} {
    set nodes [fanout_tree_leaves $tree $east_loads]
    set root [lindex [fanout_tree_trunk $tree $nodes root $root_y $crossing [list $root_x $root_y]] 0]
  } else {
    set root [fanout_tree_buffer $tree root [lindex $::fanout_tree_trunk_cells 0] $root_x $root_y $crossing]
  }
  [lindex $root 0] connect $net
  puts [format "fanout tree %s: %d loads, %d west, %d east" $tree [llength $loads] \
    [llength $west_loads] [llength $east_loads]]
  return $tree
}

# walking a tree
# A tree's buffers are named after its net, their kind and a number.
proc fanout_tree_kind {tree inst} {
  if {[regexp "^${tree}_(root|crossing|tap|repeater|branch_\[0-9\]+|leaf)_\[0-9\]+\$" [$inst getName] all kind]} {
    return $kind
  }
  return ""
}

# A tree is walked through any buffer that a later stage put into it.
proc fanout_tree_below {tree inst} {
  set members {}
  set sinks {}
  foreach iterm [fanout_tree_loads [[$inst findITerm X] getNet]] {
    set load [$iterm getInst]
    if {[fanout_tree_kind $tree $load] ne ""} {
      lappend members $load
    } elseif {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
      lassign [fanout_tree_below $tree $load] more more_sinks
      set members [concat $members $more]
      set sinks [concat $sinks $more_sinks]
    } else {
      lappend sinks $iterm
    }
  }
  return [list $members $sinks]
}

proc fanout_tree_above {tree inst} {
  set driver [fanout_tree_driver [[$inst findITerm A] getNet]]
  while {$driver ne ""} {
    set source [$driver getInst]
    if {[fanout_tree_kind $tree $source] ne ""} {
      return $source
    }
    if {![string match sg13g2_buf_* [[$source getMaster] getName]]} {
      break
    }
    set driver [fanout_tree_driver [[$source findITerm A] getNet]]
  }
  return ""
}

# members from the root down, level by level
proc fanout_tree_members {tree} {
  set root [[block] findInst ${tree}_root_1]
  if {$root eq "NULL"} {
    error "fanout tree $tree has no root"
  }
  set members [list $root]
  set level [list $root]
  while {[llength $level] > 0} {
    set next {}
    foreach inst $level {
      set next [concat $next [lindex [fanout_tree_below $tree $inst] 0]]
    }
    set members [concat $members $next]
    set level $next
  }
  return $members
}

proc fanout_tree_sinks {tree} {
  set sinks {}
  foreach inst [fanout_tree_members $tree] {
    set sinks [concat $sinks [lindex [fanout_tree_below $tree $inst] 1]]
  }
  return $sinks
}

# sizing
# Each buffer above the leaves gets the smallest cell whose rated load covers its
# estimated load, from the lowest level up, so that its loads are already sized.
proc fanout_tree_size {tree} {
  foreach inst [lreverse [fanout_tree_members $tree]] {
    set kind [fanout_tree_kind $tree $inst]
    if {$kind eq "leaf"} {
      continue
    }
    set cells [expr {[string match branch* $kind] ? $::fanout_tree_cells : $::fanout_tree_trunk_cells}]
    set load [[get_nets [[[$inst findITerm X] getNet] getName]] capacitance slow max]
    set master [lindex $cells end-1]
    foreach {cell rated} $cells {
      if {$load <= $rated * 1e-12} {
        set master $cell
        break
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
}

# loads added by a later stage
# A new load (a clock gate copy on the scan enable) goes to the nearest leaf with room
# within the leaf reach. Where none has room, a new leaf at the load takes it and hangs
# in the same way on the level above, and so on up the tree. The new buffers are
# returned for the caller to legalize, and fanout_tree_size and fanout_tree_check can
# follow on the estimate of the legal placement.
proc fanout_tree_attach {tree iterms} {
  set ::fanout_tree_boxes [fanout_tree_blockages]
  set leaves {}
  foreach inst [fanout_tree_members $tree] {
    if {[fanout_tree_kind $tree $inst] eq "leaf"} {
      lappend leaves $inst
    }
  }
  set added {}
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    set new [fanout_tree_hang $tree $iterm $leaves $::fanout_tree_leaf_reach]
    if {[llength $new] > 0} {
      lappend leaves [lindex $new 0]
    }
    set added [concat $added $new]
  }
  return $added
}

proc fanout_tree_distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

proc fanout_tree_hang {tree pin level reach} {
  lassign [fanout_tree_point $pin] x y
  set node [list $pin $x $y]
  set room {}
  foreach inst $level {
    if {[llength [fanout_tree_loads [[$inst findITerm X] getNet]]] < $::fanout_tree_leaf_loads} {
      lappend room [list $inst [fanout_tree_distance $inst $x $y]]
    }
  }
  set room [lsort -integer -index 1 $room]
  if {[llength $room] > 0 && [lindex $room 0 1] <= [dbu $reach]} {
    set best [lindex $room 0 0]
    fanout_tree_join $tree [[$best findITerm X] getNet] {*}[$best getLocation] $node
    return {}
  }

  set parents {}
  foreach inst $level {
    set parent [fanout_tree_above $tree $inst]
    if {$parent ne "" && $parent ni $parents} {
      lappend parents $parent
    }
  }
  if {[llength $parents] == 0} {
    if {[llength $room] == 0} {
      error "fanout tree $tree has no room for [[$pin getInst] getName] near ([microns $x], [microns $y])"
    }
    set best [lindex $room 0 0]
    fanout_tree_join $tree [[$best findITerm X] getNet] {*}[$best getLocation] $node
    return {}
  }
  set nearest [lindex [lsort -integer -index 1 [lmap inst $level {list $inst [fanout_tree_distance $inst $x $y]}]] 0 0]
  set kind [fanout_tree_kind $tree $nearest]
  if {$kind in {root crossing repeater}} {
    set kind tap
  }
  set node [fanout_tree_buffer $tree $kind [[$nearest getMaster] getName] $x $y [list $node]]
  set inst [[lindex $node 0] getInst]
  return [concat [list $inst] [fanout_tree_hang $tree [lindex $node 0] $parents $::fanout_tree_reach]]
}

# checks on the placement estimate
# A limit report that cannot be read fails the check. A net held constant by case
# analysis (the scan enable) gets no report, so the caller lifts it first.
proc fanout_tree_limits {net} {
  tee -quiet -variable text [list report_check_types -max_slew -max_capacitance -max_fanout -net $net]
  set limits [dict create]
  set section ""
  set row 0
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)$} [string trim $line] all name]} {
      set section $name
      set row 0
    } elseif {[string match ---* [string trim $line]]} {
      set row 1
    } elseif {$row && $section ne "" && [llength $line] >= 4} {
      lassign $line pin limit value slack
      dict set limits $section [list $limit $value $slack]
      set row 0
    }
  }
  foreach section {slew capacitance fanout} {
    if {![dict exists $limits $section]} {
      error "no $section check read for net [get_full_name $net], which may be held constant"
    }
  }
  return $limits
}

proc fanout_tree_check {trees} {
  set ::fanout_tree_boxes [fanout_tree_blockages]
  set failures {}
  # Legalization and the Steiner wires of the estimate take a net beyond the planned
  # reach, so it is held to a tenth below the long-wire limit of placement repair.
  set reach_limit [expr {0.9 * $::repair_max_wire_length}]
  foreach tree $trees {
    set levels [dict create]
    set deepest 0
    set buffers 0
    foreach inst [fanout_tree_members $tree] {
      set kind [fanout_tree_kind $tree $inst]
      set db_net [[$inst findITerm X] getNet]
      set net [get_nets [$db_net getName]]
      set loads [fanout_tree_loads $db_net]
      lassign [$inst getLocation] x y
      set reach 0
      set slew [get_property [get_pins [$inst getName]/X] slew_max]
      foreach iterm $loads {
        lassign [fanout_tree_point $iterm] load_x load_y
        set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
      set load [expr {[$net capacitance slow max] * 1e12}]
      set limits [fanout_tree_limits $net]
      lassign [dict get $limits capacitance] cap_limit
      set cap_share [expr {max($load, [$net capacitance fast max] * 1e12) / $cap_limit}]
      set box [$inst getBBox]
      set over [expr {[fanout_tree_blocked [$box xMin] [$box yMin] [$box getDX] [$box getDY]] ne ""}]
      set depth 1
      set parent [fanout_tree_above $tree $inst]
      while {$parent ne ""} {
        incr depth
        set parent [fanout_tree_above $tree $parent]
      }
      set deepest [expr {max($deepest, $depth)}]
      incr buffers
      set problems {}
      if {[llength $loads] > $::fanout_tree_leaf_loads} {
        lappend problems "[llength $loads] loads"
      }
      if {$reach > [dbu $reach_limit]} {
        lappend problems [format "reach %.1f um" [microns $reach]]
      }
      if {$slew > $::fanout_tree_slew_limit} {
        lappend problems [format "slew %.3f ns" $slew]
      }
      if {$cap_share > $::fanout_tree_load_share} {
        lappend problems [format "load %.0f%% of its limit" [expr {100 * $cap_share}]]
      }
      foreach section {slew capacitance fanout} {
        if {[lindex [dict get $limits $section] 2] < 0} {
          lappend problems "$section over its limit"
        }
      }
      if {$over} {
        lappend problems "on a macro or its halo"
      }
      if {[llength $problems] > 0} {
        lappend failures "[$inst getName] ([[$inst getMaster] getName]): [join $problems {, }]"
      }
      set level [expr {[dict exists $levels $kind] ? [dict get $levels $kind] : {0 {} 0 0 0 0}}]
      lassign $level count cells longest worst_slew worst_load worst_share
      dict incr cells [[$inst getMaster] getName]
      dict set levels $kind [list [incr count] $cells [expr {max($longest, $reach)}] \
        [expr {max($worst_slew, $slew)}] [expr {max($worst_load, $load)}] [expr {max($worst_share, $cap_share)}]]
    }
    puts [format "fanout tree %s: %d loads, %d buffers, %d stages deep" $tree \
      [llength [fanout_tree_sinks $tree]] $buffers $deepest]
    set branches [lsort -dictionary -decreasing [lsearch -all -inline [dict keys $levels] branch_*]]
    foreach kind [concat {root crossing repeater tap} $branches leaf] {
      if {![dict exists $levels $kind]} {
        continue
      }
      lassign [dict get $levels $kind] count cells longest worst_slew worst_load worst_share
      puts [format "fanout tree %s %-9s %4d cells (%s), span %6.1f um, slew %.3f ns, load %.3f pF (%.0f%% of limit)" \
        $tree $kind $count [join [lmap {cell number} $cells {string cat "$number $cell"}] ", "] \
        [microns $longest] $worst_slew $worst_load [expr {100 * $worst_share}]]
    }
  }
  if {[llength $failures] > 0} {
    error "fanout trees off their limits:\n[join $failures \n]"
  }
}
