source [file join [file dirname [info script]] stage.tcl]
source $flow_dir/parasitics.tcl
set ::clock_tree_built 1
set pass $::env(CLOCK_ECO_PASS)

# slow corner, read as sign-off reads it
read_corner slow
read_db $::env(CLOCK_ECO_INPUT)
plain_names
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_corner_parasitics $::env(CLOCK_ECO_PARASITICS) slow
read_constraints $flow_dir/rpr_fsu_func.sdc

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc slew {iterm} {
  return [get_property [get_pins [pin_name $iterm]] slew_max]
}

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

proc unique_name {prefix} {
  set count 0
  while {[[block] findInst ${prefix}_$count] ne "NULL" || [[block] findNet ${prefix}_${count}_out] ne "NULL"} {
    incr count
  }
  return ${prefix}_$count
}

# A cell of the clock network passes the clock from these pins. A register or SRAM
# clock pin is a sink, and any other load (dummy loads, antenna diodes) is left out.
proc passes_clock {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  return [expr {[regexp {^sg13g2_(buf|dlygate|slgcp|mux2|inv)_} $master] && $pin in {A CLK A0 A1}
    && [output_iterm [$iterm getInst]] ne ""}]
}

proc is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[[$iterm getMTerm] getName] in {CLK A_CLK B_CLK}
    && ([$master isBlock] || ![regexp {^sg13g2_(buf|dlygate|slgcp|mux2|inv)_} [$master getName]])}]
}

# clock network from the port
# Each node is an input pin of the network, with the latest sink arrival below it.
set children [dict create]
set parent [dict create]
set latest [dict create]
set sinks [dict create]
proc walk {net} {
  set nodes {}
  foreach iterm [input_loads $net] {
    if {[passes_clock $iterm]} {
      set below [walk [[output_iterm [$iterm getInst]] getNet]]
      set late -1e30
      foreach child $below {
        set late [expr {max($late, [dict get $::latest $child])}]
      }
      dict set ::children $iterm $below
      foreach child $below {
        dict set ::parent $child $iterm
      }
    } elseif {[is_sink $iterm]} {
      set clocks [get_property [get_pins [pin_name $iterm]] clocks]
      if {[llength $clocks] != 1} {
        continue
      }
      set late [arrival $iterm]
      dict set ::children $iterm {}
      dict set ::sinks $iterm [get_name [lindex $clocks 0]]
    } else {
      continue
    }
    dict set ::latest $iterm $late
    lappend nodes $iterm
  }
  return $nodes
}
set port_net [[[block] findBTerm clk_core] getNet]
set top [walk $port_net]

set arrivals {}
foreach sink [dict keys $sinks] {
  lappend arrivals [dict get $latest $sink]
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set target [expr {max($median, [lindex $arrivals end] - $clock_balance_window)}]
puts [format "clock eco %s: %d sinks, %.3f to %.3f ns, median %.3f ns, target %.3f ns" $pass \
  [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $median $target]

# Buffers in front of a kept clock gate fail while it is dont-touch, so the kept
# cells are released for the edits. Their kit cells are on the dont-use list.
set kept {}
foreach inst [[block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
# cells by object, since diodes are renamed below
set before {}
foreach inst [[block] getInsts] {
  dict set before $inst [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental

set touched {}
proc new_cell {master name x y input} {
  set cell [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $input
  set output [odb::dbNet_create [block] ${name}_out]
  $output setSigType CLOCK
  [$cell findITerm X] connect $output
  lappend ::touched $input $output
  return $output
}

proc move_load {iterm net} {
  lappend ::touched [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
}

# Antenna diodes were placed for the old wires, which the reroute removes, so they
# are taken off the nets that change. The antenna repair names a new diode after the
# number of diodes (ANTENNA_558 after 557), and a name that is taken crashed it
# (signal 11 in RepairAntennas::setDiodeLoc). The last diodes are therefore renamed
# into the gaps, so that the names run from 1 without a gap again.
proc remove_diodes {nets} {
  set removed 0
  foreach net [lsort -unique $nets] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $::antenna_diode} {
        odb::dbInst_destroy $inst
        incr removed
      }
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
  puts "clock eco: $removed antenna diodes removed"
}

proc latest_sink {node} {
  if {[dict exists $::sinks $node]} {
    return [arrival $node]
  }
  set late -1e30
  foreach child [dict get $::children $node] {
    set late [expr {max($late, [latest_sink $child])}]
  }
  return $late
}

# A padding cell is taken out by moving its loads back to its input net.
proc remove_cell {cell} {
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm X] getNet]
  foreach iterm [input_loads $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $cell
  set ::touched [lsearch -all -inline -not -exact $::touched $output]
  odb::dbNet_destroy $output
}

if {$pass eq "wires"} {

  # long clock wires
  # A load whose slew at the slow corner is over the limit sits at the end of a
  # long, resistive branch that it shares with the other loads of the net. Such loads
  # are grouped by position, and each group gets a clock buffer of its own halfway
  # between the driver and the group, so that the branch is cut in two and no longer
  # shared. Register and SRAM pins have the tighter limit, set by the clock pin slew
  # at the typical corner. Every group is found before the first edit.
  set groups {}
  dict for {node below} $children {
    set driver [output_iterm [$node getInst]]
    if {[[[$node getInst] getMaster] getName] ni $clock_buffers} {
      continue
    }
    set net_groups {}
    foreach iterm $below {
      set limit [expr {[dict exists $sinks $iterm] ? $clock_sink_slew : $clock_branch_slew}]
      if {[slew $iterm] <= $limit} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set placed 0
      for {set index 0} {$index < [llength $net_groups]} {incr index} {
        lassign [lindex $net_groups $index 0] first_x first_y
        if {abs($x - $first_x) + abs($y - $first_y) <= [dbu $clock_branch_diameter]} {
          lset net_groups $index end+1 [list $iterm $x $y]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend net_groups [list [list $x $y] [list $iterm $x $y]]
      }
    }
    foreach group $net_groups {
      lappend groups [list $driver {*}[lrange $group 1 end]]
    }
  }

  set nets [list $port_net]
  foreach group $groups {
    lappend nets [[lindex $group 0] getNet]
  }
  remove_diodes $nets

  set split 0
  foreach group $groups {
    set driver [lindex $group 0]
    set members [lrange $group 1 end]
    set sum_x 0
    set sum_y 0
    foreach load $members {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set x [expr {($driver_x + $sum_x / [llength $members]) / 2}]
    set y [expr {($driver_y + $sum_y / [llength $members]) / 2}]
    set name [unique_name clock_branch]
    set output [new_cell $clock_root_buffer $name $x $y [$driver getNet]]
    foreach load $members {
      move_load [lindex $load 0] $output
    }
    puts [format "clock eco: %s at %.1f %.1f um for %s" $name [microns $x] [microns $y] \
      [join [lmap load $members {pin_name [lindex $load 0]}]]]
    incr split
  }
  puts "clock eco: $split branch buffers"

  # port buffer
  # The port buffer drives the trunk to the clock unit, which is common to all three
  # domains, so a larger cell there takes the same delay off every sink.
  foreach iterm [input_loads $port_net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $clock_root_buffer} {
      puts "clock eco: [$inst getName] [[$inst getMaster] getName] to $clock_root_buffer"
      $inst swapMaster [[ord::get_db] findMaster $clock_root_buffer]
      lappend touched $port_net [[output_iterm $inst] getNet]
    }
  }
}

if {$pass eq "lift"} {

  # late branches on shared wires
  # A branch cell that sits at the far end of a long, shared wire takes the wire's
  # delay on top of its driver's. Where the latest sink below it is later than the
  # target and its wire from the driver takes more than the lift limit, the branch
  # gets a driver of its own: a copy of the driving clock buffer, beside it and on
  # the same input net, so that the branch passes through the same cell types at the
  # same depth but over a wire of its own. The clock unit's cells are left alone.
  proc earliest_sink {node} {
    if {[dict exists $::earliest $node]} {
      return [dict get $::earliest $node]
    }
    if {[dict exists $::sinks $node]} {
      set early [dict get $::latest $node]
    } else {
      set early 1e30
      foreach child [dict get $::children $node] {
        set early [expr {min($early, [earliest_sink $child])}]
      }
    }
    dict set ::earliest $node $early
    return $early
  }
  set earliest [dict create]
  set candidates {}
  set lifts {}
  set lifted {}
  dict for {node below} $children {
    set inst [$node getInst]
    if {[[$inst getMaster] getName] ni $clock_buffers || [string match u_clock_reset/* [$inst getName]]
        || [$node getNet] eq $port_net} {
      continue
    }
    # The copy loads the node's input net, so that net must come from a clock buffer
    # and not from a clock gate, whose output stage is weak.
    if {![dict exists $parent $node]
        || [[[[dict get $parent $node] getInst] getMaster] getName] ni $clock_buffers} {
      continue
    }
    set driver [output_iterm $inst]
    foreach load $below {
      if {[dict exists $sinks $load] || [dict get $latest $load] <= $target} {
        continue
      }
      set wire [expr {[arrival $load] - [arrival $driver]}]
      if {$wire >= $clock_lift_wire && [earliest_sink $load] - $wire >= [lindex $arrivals 0]} {
        lappend candidates [list $node $load $wire [dict get $latest $load]]
      }
    }
  }

  # The copy is one more load on the driver's input net, which must stay within the
  # fanout limit (diodes counted), so the latest branches are lifted first. The count
  # is kept by the driver's output pin and shared with the moves below.
  set fanout [dict create]
  foreach entry [lsort -real -decreasing -index 3 $candidates] {
    lassign $entry node load wire
    set input [output_iterm [[dict get $parent $node] getInst]]
    set count [expr {[dict exists $fanout $input] ? [dict get $fanout $input]
      : [llength [input_loads [$input getNet]]]}]
    if {$count >= $clock_fanout_limit} {
      puts [format "clock eco: %s not lifted, %s has %d loads" [pin_name $load] [[$input getNet] getName] $count]
      continue
    }
    dict set fanout $input [expr {$count + 1}]
    lappend lifts [list $node $load $wire]
    lappend lifted $load
  }

  # late branches far from their tree
  # A branch buffer that the tree's clustering left far from its own tree nodes is
  # reached over extra levels. Where its latest sink is later than the target, it
  # moves to the latest clock buffer within the lift distance that carries the same
  # clock through the same gates, is not below it, has room under the fanout limit
  # and brings its input in earlier by at least the lift gain. None of its sinks may
  # fall below the median of all sinks, and none of a lifted branch's below the
  # earliest sink.
  proc gates_above {node} {
    set gates {}
    while {[dict exists $::parent $node]} {
      set node [dict get $::parent $node]
      if {[[[$node getInst] getMaster] getName] ni $::clock_buffers} {
        lappend gates [[$node getInst] getName]
      }
    }
    return $gates
  }
  proc is_above {upper node} {
    while {[dict exists $::parent $node]} {
      set node [dict get $::parent $node]
      if {$node eq $upper} {
        return 1
      }
    }
    return 0
  }
  proc depth {node} {
    set depth 0
    while {[dict exists $::parent $node]} {
      set node [dict get $::parent $node]
      incr depth
    }
    return $depth
  }
  # Branches are taken deepest first, and none above or below a changed branch is
  # changed as well, so that each estimate holds for the arrivals it was made on.
  # Nets that a lifted branch hangs on are no candidates.
  set changed $lifted
  set busy {}
  foreach entry $lifts {
    lappend busy [[lindex $entry 0] getInst] [[lindex $entry 1] getInst]
  }
  set late_nodes {}
  dict for {node below} $children {
    if {[dict exists $sinks $node] || [dict get $latest $node] <= $target || $node in $lifted
        || ![dict exists $parent $node]
        || [[[$node getInst] getMaster] getName] ni $clock_buffers
        || [string match u_clock_reset/* [[$node getInst] getName]]} {
      continue
    }
    lappend late_nodes [list $node [depth $node]]
  }
  set moves {}
  foreach entry [lsort -integer -decreasing -index 1 $late_nodes] {
    set node [lindex $entry 0]
    set related 0
    foreach other $changed {
      if {[is_above $other $node] || [is_above $node $other]} {
        set related 1
        break
      }
    }
    if {$related} {
      continue
    }
    set gates [gates_above $node]
    set now [arrival $node]
    lassign [$node getAvgXY] found x y
    set best ""
    set best_arrival -1e30
    dict for {candidate candidate_below} $children {
      set cell [$candidate getInst]
      if {[dict exists $sinks $candidate] || $candidate eq $node || $candidate eq [dict get $parent $node]
          || [[$cell getMaster] getName] ni $clock_buffers || [string match u_clock_reset/* [$cell getName]]
          || $cell in $busy} {
        continue
      }
      lassign [$cell getLocation] cell_x cell_y
      set distance [microns [expr {abs($cell_x - $x) + abs($cell_y - $y)}]]
      if {$distance > $clock_lift_distance} {
        continue
      }
      set output [output_iterm $cell]
      set count [expr {[dict exists $fanout $output] ? [dict get $fanout $output]
        : [llength [input_loads [$output getNet]]]}]
      if {$count >= $clock_fanout_limit} {
        continue
      }
      set estimate [expr {[arrival $output] + $distance * $clock_lift_wire_per_um}]
      if {$estimate > $now - $clock_lift_gain || $estimate <= $best_arrival
          || [earliest_sink $node] - ($now - $estimate) < $median} {
        continue
      }
      if {[gates_above $candidate] ne $gates || [is_above $node $candidate]} {
        continue
      }
      set best $output
      set best_arrival $estimate
    }
    if {$best ne ""} {
      dict set fanout $best [expr {([dict exists $fanout $best] ? [dict get $fanout $best]
        : [llength [input_loads [$best getNet]]]) + 1}]
      lappend moves [list $node $best [expr {$now - $best_arrival}]]
      lappend changed $node
    }
  }

  # early leaves and early domains
  # A leaf buffer whose sinks are all earlier than their domain's pad floor gets a chain of
  # clock buffers in front of it, beside it, one for each pad step that it leads
  # the floor by; with cells on short nets the delay is known. A domain that is
  # early as a whole gets one more stage in the delay chain at its root, ahead of
  # the chain's first cell.
  set pads {}
  dict for {node below} $children {
    set inst [$node getInst]
    if {[dict exists $sinks $node] || [llength $below] == 0 || $node in $changed
        || [[$inst getMaster] getName] ni $clock_buffers || [string match u_clock_reset/* [$inst getName]]} {
      continue
    }
    set leaf 1
    set domains {}
    foreach child $below {
      if {![dict exists $sinks $child]} {
        set leaf 0
        break
      }
      lappend domains [dict get $sinks $child]
    }
    set domains [lsort -unique $domains]
    if {$leaf && [llength $domains] == 1 && [dict exists $clock_pad_floor $domains]
        && [dict get $latest $node] < [dict get $clock_pad_floor $domains]} {
      set count [expr {min($clock_pad_leaf_chain,
        int(ceil(([dict get $clock_pad_floor $domains] - [dict get $latest $node]) / $clock_pad_step)))}]
      for {set stage 0} {$stage < $count} {incr stage} {
        lappend pads [list $node clock_early]
      }
    }
  }
  foreach {chain stages} $clock_pad_chains {
    set last -1
    foreach inst [[block] getInsts] {
      if {[regexp "^${chain}_(\\d+)\$" [$inst getName]  -> number] && $number > $last} {
        set last $number
      }
    }
    if {$last < 0} {
      error "no delay chain $chain"
    }
    set head [[block] findInst ${chain}_$last]
    for {set stage 1} {$stage <= $stages} {incr stage} {
      lappend pads [list [$head findITerm A] ${chain}_[expr {$last + $stage}]]
    }
  }

  set nets {}
  foreach entry [concat $lifts $moves] {
    lappend nets [[lindex $entry 0] getNet] [[lindex $entry 1] getNet]
  }
  foreach entry $pads {
    lappend nets [[lindex $entry 0] getNet]
  }
  remove_diodes $nets
  foreach entry $lifts {
    lassign $entry node load wire
    lassign [[$node getInst] getLocation] x y
    set name [unique_name clock_lift]
    set output [new_cell [[[$node getInst] getMaster] getName] $name $x $y [$node getNet]]
    set late [dict get $latest $load]
    move_load $load $output
    puts [format "clock eco: %s beside %s for %s, wire %.3f ns, latest sink %.3f ns" $name \
      [[$node getInst] getName] [pin_name $load] $wire $late]
  }
  foreach entry $moves {
    lassign $entry node output gain
    set net [$output getNet]
    set late [dict get $latest $node]
    lappend touched $net
    move_load $node $net
    puts [format "clock eco: %s moved to %s, about %.3f ns earlier, latest sink %.3f ns" [pin_name $node] \
      [$net getName] $gain $late]
  }
  foreach entry $pads {
    lassign $entry node prefix
    lassign [[$node getInst] getLocation] x y
    set name [expr {$prefix eq "clock_early" ? [unique_name clock_early] : $prefix}]
    set output [new_cell $clock_pad_buffer $name $x $y [$node getNet]]
    set late [expr {[dict exists $latest $node] ? [dict get $latest $node] : 0}]
    move_load $node $output
    puts [format "clock eco: %s in front of %s, latest sink %.3f ns" $name [pin_name $node] $late]
  }
  puts "clock eco: [llength $lifts] branches lifted, [llength $moves] moved, [llength $pads] padded"
}

if {$pass eq "balance"} {

  # early branches
  # The target is the median of all sinks, or a window below the latest sink where
  # that is later, since a late branch that the first pass could not bring in sets
  # the skew. Every branch whose latest sink leads the target by more than the
  # smallest padding cell gets a chain of cells, largest first, that does not pass
  # the target, in front of the branch's first pin. A register or SRAM pin is padded
  # with buffers alone, for its slew. A branch that is partly late is left, and its
  # own branches are looked at instead. A domain that is early as a whole is padded
  # once, right below the clock unit.
  set padding {}
  set queue $top
  while {[llength $queue] > 0} {
    set node [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set inst [$node getInst]
    set cells $clock_padding_delays
    if {[dict exists $sinks $node]} {
      set cells [dict filter $clock_padding_delays key sg13g2_buf_*]
    }
    set lead [expr {[dict get $latest $node] < 0 ? 0 : $target - [dict get $latest $node]}]
    set chain {}
    while {1} {
      set master ""
      dict for {cell delay} $cells {
        if {$delay <= $lead} {
          set master $cell
        }
      }
      if {$master eq ""} {
        break
      }
      lappend chain $master
      set lead [expr {$lead - [dict get $cells $master]}]
    }
    if {[llength $chain] == 0 || [string match u_clock_reset/* [$inst getName]]
        || [$node getNet] eq $port_net} {
      lappend queue {*}[dict get $children $node]
      continue
    }
    lappend padding [list $node $chain [expr {$target - [dict get $latest $node]}]]
  }
  remove_diodes [lmap entry $padding {[lindex $entry 0] getNet}]

  # The delay of a padding cell depends on the pin that it drives, so each chain is
  # timed once it is in. A chain that falls short of the target gets the smallest
  # cell added at its head, and one that passes it has its head made one size
  # smaller, or removed if it is the smallest. The new short nets need no
  # parasitics, and the branch below keeps its extracted wires.
  proc chain_delay {node head offset} {
    return [expr {[latest_sink $node] - [arrival [$head findITerm A]] - $offset}]
  }
  proc add_head {node heads} {
    set head [lindex $heads 0]
    set input [[$head findITerm A] getNet]
    set name [unique_name clock_balance]
    lassign [[$node getInst] getLocation] x y
    [$head findITerm A] disconnect
    [$head findITerm A] connect [new_cell [lindex [dict keys $::clock_padding_delays] 0] $name $x $y $input]
    return [linsert $heads 0 [[block] findInst $name]]
  }

  set padded 0
  foreach entry $padding {
    lassign $entry node chain lead
    set offset [expr {[dict get $latest $node] - [arrival $node]}]
    lassign [[$node getInst] getLocation] x y
    set heads {}
    foreach master $chain {
      set net [$node getNet]
      set name [unique_name clock_balance]
      $node disconnect
      $node connect [new_cell $master $name $x $y $net]
      lappend heads [[block] findInst $name]
    }
    set added [chain_delay $node [lindex $heads 0] $offset]
    while {$added < $lead - 2 * $clock_padding_tolerance && [llength $heads] < $clock_padding_chain} {
      set heads [add_head $node $heads]
      set added [chain_delay $node [lindex $heads 0] $offset]
    }
    while {[llength $heads] > 0 && $added > $lead + $clock_padding_tolerance} {
      set head [lindex $heads 0]
      set smaller ""
      dict for {cell delay} $clock_padding_delays {
        if {$cell eq [[$head getMaster] getName]} {
          break
        }
        set smaller $cell
      }
      if {$smaller ne ""} {
        $head swapMaster [[ord::get_db] findMaster $smaller]
      } else {
        remove_cell $head
        set heads [lrange $heads 1 end]
      }
      set added [expr {[llength $heads] > 0 ? [chain_delay $node [lindex $heads 0] $offset] : 0}]
    }
    if {[llength $heads] > 0} {
      incr padded
    }
    puts [format "clock eco: %s at %s, %.3f ns ahead, %.3f ns added" \
      [lmap head $heads {[$head getMaster] getName}] [pin_name $node] $lead $added]
  }
  puts "clock eco: $padded branches padded"
}

foreach inst $kept {
  $inst setDoNotTouch 1
}

# Unchanged cells stay where they are, so that only new and resized cells move.
set locked {}
set moved {}
foreach inst [[block] getInsts] {
  if {[dict exists $before $inst] && [dict get $before $inst] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend moved $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -allow_congestion

# nets to reroute
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend touched [$iterm getNet]
    }
  }
}
set marked 0
foreach net [lsort -unique $touched] {
  if {[odb::dbBoolProperty_find $net eco_reroute] eq "NULL"} {
    odb::dbBoolProperty_create $net eco_reroute 1
    incr marked
  }
}
puts "clock eco $pass: $marked nets marked"
write_db $::env(CLOCK_ECO_OUTPUT)
puts "saved $::env(CLOCK_ECO_OUTPUT)"
