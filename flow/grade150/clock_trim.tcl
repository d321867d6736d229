# Clock stage, trim pass of the planned variant (release 1.3).
# The planned tree is balanced by its structure on placement, but once routed the east
# strip's trunk and node nets detour around its congested Metal4 and Metal2 (up to twice
# their length on trial r3), so whole quadrants arrive up to 0.25 ns apart
# (runs/clock_plan_1_3.rst). This pass trims the routed tree on the wires as sign-off
# extracts them, at the slow corner, and adds no cell: it steps the size of a leaf
# buffer, or swaps a free head between sg13g2_buf_4 and the delay cells of the same
# width, one at a time, taking in turn the latest and the earliest register or SRAM
# clock pin of the three domains together, and keeps a step only where it narrows the
# spread of all three domains and no clock pin's slew grows past the worst slew of the
# tree before the pass. The spread of the three domains together bounds the skew in
# each domain and between clocks that the clock report judges. Gate copies, nodes,
# taps and trunks are left as built. Resized cells are legalized with every other cell
# locked, and their nets are marked for the clock stage's reroute.
source [file join [file dirname [info script]] stage.tcl]
source $flow_dir/parasitics.tcl
source $flow_dir/clock_legalize.tcl
set ::clock_tree_built 1
if {$::env(CLOCK_ECO_PASS) ne "trim"} {
  error "clock trim runs the pass trim, not $::env(CLOCK_ECO_PASS)"
}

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

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc driver_inst {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

proc input_iterm {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# sinks: register clock pins of the three domains and the SRAM clock pins
set sinks [dict create]
foreach clock {clk_core clk_ringlet clk_cfg} {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} {
      continue
    }
    dict set sinks [sta::sta_to_db_pin $pin] $clock
  }
}
foreach inst [macro_instances] {
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set sinks $iterm [get_name [lindex [get_property [pin_of $iterm] clocks] 0]]
    }
  }
}

# leaves and heads
# A leaf is the buffer that drives a sink; its head is the cell that drives the leaf.
# Free heads are the delay cells and buffers that the tree stage put in a gate copy's
# place; a gate copy or gate is never changed.
set leaf_ladder {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set head_ladder {sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set leaf_of [dict create]
set head_of [dict create]
# The tap above a head steps up only for a latest sink that has no other step, as
# below a gate copy, whose sg13g2_slgcp_1 is never changed.
set node_ladder {sg13g2_buf_8 sg13g2_buf_16}
set node_of [dict create]
dict for {sink clock} $sinks {
  set leaf [driver_inst $sink]
  if {$leaf eq "" || [[$leaf getMaster] getName] ni $leaf_ladder} {
    continue
  }
  dict set leaf_of $sink $leaf
  set head [driver_inst [input_iterm $leaf]]
  if {$head ne "" && [[$head getMaster] getName] in $head_ladder} {
    dict set head_of $sink $head
  }
  if {$head ne ""} {
    set node [driver_inst [input_iterm $head]]
    if {$node ne "" && [[$node getMaster] getName] in $node_ladder} {
      dict set node_of $sink $node
    }
  }
}

# sinks whose arrival a change of this cell can move: every sink below the net that
# drives the cell, since the cell's input load changes that net's delay
proc sinks_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[dict exists $::sinks $iterm]} {
      lappend found $iterm
      continue
    }
    set output [output_iterm [$iterm getInst]]
    if {$output ne "" && [regexp {^sg13g2_(buf|dlygate|slgcp)} [[[$iterm getInst] getMaster] getName]]} {
      set found [concat $found [sinks_below [$output getNet]]]
    }
  }
  return $found
}

proc arrival {iterm} {
  return [get_property [pin_of $iterm] arrival_max_rise]
}

proc slew {iterm} {
  return [get_property [pin_of $iterm] slew_max]
}

# A step keeps every sink's slew at the slow corner within the limit, or no worse than
# it was where the routed tree already passed it, since sign-off holds clock pins to
# 150 ps at the typical corner.
set arrivals [dict create]
set slews [dict create]
set slew_limit $clock_trim_slew_limit
set worst_slew 0.0
dict for {sink clock} $sinks {
  dict set arrivals $sink [arrival $sink]
  dict set slews $sink [slew $sink]
  set worst_slew [expr {max($worst_slew, [slew $sink])}]
}
proc spread {} {
  set values [dict values $::arrivals]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
proc domain_figures {} {
  set text {}
  foreach clock {clk_core clk_ringlet clk_cfg} {
    set values {}
    dict for {sink value} $::arrivals {
      if {[dict get $::sinks $sink] eq $clock} {
        lappend values $value
      }
    }
    append text [format " %s %.3f-%.3f" $clock [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return $text
}
lassign [spread] first_min first_max
puts [format "clock trim: %d sinks, %d with a leaf buffer, %d with a free head; slow corner%s; worst clock pin slew %.3f ns, limit %.3f ns" \
  [dict size $sinks] [dict size $leaf_of] [dict size $head_of] [domain_figures] $worst_slew $slew_limit]

lassign [start_clock_edit] kept before


# One step moves a group of cells one place each along their ladder: a leaf, the two
# leaves of a head together (so that the head's load changes the same way for both),
# or a free head. It is kept if every sink that it moves stays within the present
# spread (low, high) and within the slew limit, and the extreme sink that it was taken
# for moves the way wanted (earlier or later).
proc try_step {cells ladder step sink want low high} {
  set masters {}
  set targets {}
  foreach cell $cells {
    set master [[$cell getMaster] getName]
    set index [expr {[lsearch -exact $ladder $master] + $step}]
    if {$index < 0 || $index >= [llength $ladder]} {
      return 0
    }
    lappend masters $master
    lappend targets [lindex $ladder $index]
  }
  set affected {}
  foreach cell $cells {
    set affected [concat $affected [sinks_below [[input_iterm $cell] getNet]]]
  }
  foreach cell $cells target $targets {
    replace_cell [$cell getName] $target
  }
  set new [dict create]
  set ok 1
  foreach iterm [lsort -unique $affected] {
    set value [arrival $iterm]
    dict set new $iterm $value
    set allowed [expr {max($::slew_limit, [dict get $::slews $iterm])}]
    if {$value < $low - 1e-4 || $value > $high + 1e-4 || [slew $iterm] > $allowed + 1e-4} {
      set ::last_refusal [format "%s to %s moves %s to %.3f ns, slew %.3f ns" [join [lmap cell $cells {$cell getName}] ","] \
        [lindex $targets 0] [[$iterm getInst] getName] $value [slew $iterm]]
      set ok 0
      break
    }
  }
  if {$ok} {
    set moved [dict get $new $sink]
    set before [dict get $::arrivals $sink]
    if {($want eq "earlier" && $moved >= $before - 1e-4) || ($want eq "later" && $moved <= $before + 1e-4)} {
      set ::last_refusal [format "%s to %s moves the sink from %.3f to %.3f ns" [join [lmap cell $cells {$cell getName}] ","] \
        [lindex $targets 0] $before $moved]
      set ok 0
    }
  }
  if {!$ok} {
    foreach cell $cells master $masters {
      replace_cell [$cell getName] $master
    }
    return 0
  }
  dict for {iterm value} $new {
    dict set ::arrivals $iterm $value
    dict set ::slews $iterm [slew $iterm]
  }
  foreach cell $cells master $masters {
    if {![dict exists $::changed $cell]} {
      dict set ::changed $cell $master
    }
  }
  return 1
}

# the leaves on a head's output
proc leaf_pair {sink} {
  if {![dict exists $::leaf_of $sink]} {
    return {}
  }
  set leaf [dict get $::leaf_of $sink]
  set cells {}
  foreach iterm [[[input_iterm $leaf] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $::leaf_ladder} {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

# The leaf ladder runs from weak to strong, the head ladder from fast to slow. A
# stronger leaf is faster below a free head, but below a gate copy it loads the weak
# sg13g2_slgcp_1 more and can come later, so leaves are tried both ways and a step
# counts only by what it does to the sink.
proc faster {sink low high} {
  set pair [leaf_pair $sink]
  foreach step {1 -1} {
    if {[llength $pair] > 1 && [try_step $pair $::leaf_ladder $step $sink earlier $low $high]} {
      return 1
    }
  }
  if {[dict exists $::head_of $sink] && [try_step [list [dict get $::head_of $sink]] $::head_ladder -1 $sink earlier $low $high]} {
    return 1
  }
  foreach step {1 -1} {
    if {[dict exists $::leaf_of $sink] && [try_step [list [dict get $::leaf_of $sink]] $::leaf_ladder $step $sink earlier $low $high]} {
      return 1
    }
  }
  if {[dict exists $::node_of $sink] && [try_step [list [dict get $::node_of $sink]] $::node_ladder 1 $sink earlier $low $high]} {
    return 1
  }
  return 0
}
proc slower {sink low high} {
  if {[dict exists $::head_of $sink] && [try_step [list [dict get $::head_of $sink]] $::head_ladder 1 $sink later $low $high]} {
    return 1
  }
  set pair [leaf_pair $sink]
  foreach step {-1 1} {
    if {[llength $pair] > 1 && [try_step $pair $::leaf_ladder $step $sink later $low $high]} {
      return 1
    }
  }
  foreach step {-1 1} {
    if {[dict exists $::leaf_of $sink] && [try_step [list [dict get $::leaf_of $sink]] $::leaf_ladder $step $sink later $low $high]} {
      return 1
    }
  }
  return 0
}
proc extreme {order} {
  set best ""
  dict for {sink value} $::arrivals {
    if {$best eq "" || ($order eq "latest" ? $value > $best_value : $value < $best_value)} {
      set best $sink
      set best_value $value
    }
  }
  return $best
}

# Each side stops once its extreme sink has no step left, since no other sink's step
# can then narrow the spread from that side.
set changed [dict create]
set steps 0
set late_done 0
set early_done 0

# leaves of sinks over the slew limit one step stronger first
set strengthened 0
dict for {sink clock} $sinks {
  if {[dict get $slews $sink] > $slew_limit && [dict exists $leaf_of $sink]} {
    lassign [spread] low high
    if {[try_step [list [dict get $leaf_of $sink]] $leaf_ladder 1 $sink earlier $low $high]} {
      incr strengthened
    }
  }
}
puts [format "clock trim: %d leaves stronger for slew, worst clock pin slew %.3f ns" $strengthened \
  [tcl::mathfunc::max {*}[dict values $slews]]]

while {$steps < $clock_trim_steps && !($late_done && $early_done)} {
  lassign [spread] low high
  if {$high - $low <= $clock_trim_target} {
    break
  }
  if {!$late_done} {
    set sink [extreme latest]
    set ::last_refusal "no cell to step"
    if {[faster $sink $low $high]} {
      incr steps
    } else {
      set late_done 1
      puts [format "clock trim: latest sink %s at %.3f ns has no step left: %s" [pin_name $sink] $high $::last_refusal]
    }
  }
  lassign [spread] low high
  if {!$early_done && $high - $low > $clock_trim_target} {
    set sink [extreme earliest]
    set ::last_refusal "no cell to step"
    if {[slower $sink $low $high]} {
      incr steps
    } else {
      set early_done 1
      puts [format "clock trim: earliest sink %s at %.3f ns has no step left: %s" [pin_name $sink] $low $::last_refusal]
    }
  }
}
lassign [spread] low high
puts [format "clock trim: %d steps on %d cells; spread %.3f-%.3f ns (%.3f) from %.3f-%.3f ns (%.3f);%s" \
  $steps [dict size $changed] $low $high [expr {$high - $low}] $first_min $first_max [expr {$first_max - $first_min}] \
  [domain_figures]]
set counts [dict create]
dict for {cell master} $changed {
  dict incr counts "$master -> [[$cell getMaster] getName]"
}
dict for {change count} $counts {
  puts "clock trim: $count $change"
}

finish_clock_edit trim $kept $before {}
write_db $::env(CLOCK_ECO_OUTPUT)
puts "saved $::env(CLOCK_ECO_OUTPUT)"
