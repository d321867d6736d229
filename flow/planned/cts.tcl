source [file join [file dirname [info script]] stage.tcl]
load_stage $stage_dir/3_3_repair.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# The platform's clock wire (2.5 ohm/um) is a Metal2 wire. The router takes the long
# clock spans to Metal4 and Metal5, and a tree balanced on the platform's figure came
# out 0.4 ns apart between quadrants once routed, so the tree's nets are estimated as
# Metal4 wires here.
set_wire_rc -clock -layer $clock_estimate_layer
set_dont_use $repair_dont_use
set_routing_layers -signal [join $signal_layers -]

# The clock gates and the root multiplexer are kept cells, which the edits below and
# repair must be free to rewire. They are kept again once repair is done.
set kept {}
foreach inst [[block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}

source $recovery_dir/clock_unit.tcl
source $planned_dir/fanout_trees.tcl
place_clock_unit

# The port buffer drives the 650 um trunk to the unit.
set port_buffer [[lindex [[[[block] findBTerm clk_core] getNet] getITerms] 0] getInst]
$port_buffer swapMaster [[ord::get_db] findMaster $clock_port_cell]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# legal points
# A buffer is put outside the macros and their halo, and inside the core, so that
# legalization moves it no further than the nearest free rows.
set blocked {}
foreach inst [macro_instances] {
  set box [$inst getBBox]
  set halo [dbu [expr {$macro_halo + 1.0}]]
  lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set core_box [[block] getCoreArea]

proc legal_point {x y} {
  set margin [dbu 5.0]
  set x [expr {min(max($x, [$::core_box xMin] + $margin), [$::core_box xMax] - $margin)}]
  set y [expr {min(max($y, [$::core_box yMin] + $margin), [$::core_box yMax] - $margin)}]
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      set inside [list [$::core_box xMin] [$::core_box yMin] [$::core_box xMax] [$::core_box yMax]]
      foreach move [lsort -integer -index 0 $moves] {
        lassign $move distance new_x new_y
        if {$new_x >= [lindex $inside 0] && $new_x <= [lindex $inside 2]
            && $new_y >= [lindex $inside 1] && $new_y <= [lindex $inside 3]} {
          set x $new_x
          set y $new_y
          break
        }
      }
    }
  }
  return [list $x $y]
}

proc make_cell {master name x y} {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  lassign [legal_point $x $y] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc make_net {name} {
  set net [odb::dbNet_create [block] $name]
  $net setSigType CLOCK
  return $net
}

proc centre {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 1]
    incr sum_y [lindex $item 2]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

proc spread {items} {
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Items {payload x y} are cut into groups of about equal size, each time across the
# wider spread, so that every group is a compact patch.
proc partition {items groups} {
  if {$groups <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set items [lsort -integer -index $index $items]
  set low_groups [expr {$groups / 2}]
  set low_count [expr {max(1, round(double([llength $items]) * $low_groups / $groups))}]
  return [concat [partition [lrange $items 0 [expr {$low_count - 1}]] $low_groups] \
    [partition [lrange $items $low_count end] [expr {$groups - $low_groups}]]]
}

proc leaf_groups {items size diameter} {
  set groups {}
  if {[llength $items] == 0} {
    return $groups
  }
  foreach group [partition $items [expr {([llength $items] + $size - 1) / $size}]] {
    if {[llength $group] > 1 && [spread $group] > [dbu $diameter]} {
      set groups [concat $groups [leaf_groups $group [expr {([llength $group] + 1) / 2}] $diameter]]
    } else {
      lappend groups $group
    }
  }
  return $groups
}

# sinks of each domain
# The domain drive buffer's net reaches the registers, the SRAM clock pins and the
# functional clock gates, whose nets reach registers and SRAM clock pins only.
set free [dict create]
set gated [dict create]
# insert_buffer numbers the drive buffers' names, so each is found as its gate's load.
set drives [dict create]
dict for {domain gate} $domain_gates {
  set drive [[lindex [fanout_tree_loads [[[[block] findInst $gate] findITerm GCLK] getNet]] 0] getInst]
  dict set drives $domain $drive
  dict set free $domain {}
  foreach iterm [fanout_tree_loads [[$drive findITerm X] getNet]] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    lassign [$iterm getAvgXY] found x y
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && $pin eq "CLK"} {
      set sinks {}
      foreach sink [fanout_tree_loads [[$inst findITerm GCLK] getNet]] {
        if {[[$sink getMTerm] getName] ni {CLK A_CLK B_CLK}} {
          error "[[$sink getInst] getName]/[[$sink getMTerm] getName] behind [$inst getName] is not a clock sink"
        }
        lassign [$sink getAvgXY] found sink_x sink_y
        lappend sinks [list $sink $sink_x $sink_y]
      }
      dict set gated $inst [list $domain $sinks]
    } elseif {$pin in {CLK A_CLK B_CLK}} {
      dict lappend free $domain [list $iterm $x $y]
    } else {
      error "[$inst getName]/$pin on the $domain tree is neither a clock sink nor a clock gate"
    }
  }
}

# heads and leaves
# Every register and SRAM clock pin sits behind exactly two cells below the tree: a
# head, which is a copy of its clock gate or a delay cell where it has none, and one
# of the head's two leaf buffers, each driving at most eight sinks. The delay cell and
# the free leaves' smaller buffer match a gate copy with its two stronger leaves to
# within about 0.03 ns at the slow corner. A gate's sinks are cut by quadrant, then
# into groups of sixteen within the gated diameter, and each group gets a copy of the
# gate at its centre with both leaves beside it. The workload enables a gate in about
# 1.5% of cycles, so a gated leaf net switches rarely and may be long. Free sinks are
# cut into compact groups, since their leaf nets switch on every edge.
set plan [open $stage_dir/clock_plan.txt w]
set leaf_count 0
set head_count 0
set copy_count 0
set tops [dict create]
# Each strip is cut at the die's middle, so that the four quadrants of a domain lie
# about equally far from the clock unit there.
proc side_of {x y} {
  set middle [expr {([$::core_box yMin] + [$::core_box yMax]) / 2}]
  return [expr {$x < [dbu $::clock_plan_split_x] ? "west" : "east"}]_[expr {$y < $middle ? "south" : "north"}]
}

# Most gates take the scan enable as their test enable, and their copies join its
# planned tree. The lookup and group filter gates take the ringlet's memory off signal
# (the scan enable or the ringlet hold), which keeps their registers clocked while the
# ringlet is held, so their copies share the gate's own test enable net.
proc on_scan_enable {gate} {
  set net [[$gate findITerm SCE] getNet]
  set driver [fanout_tree_driver $net]
  if {$driver eq ""} {
    return [expr {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] scan_en] >= 0}]
  }
  return [expr {[fanout_tree_kind scan_en [$driver getInst]] ne ""}]
}

proc make_head {domain first sinks} {
  lassign [centre $sinks] x y
  set head_net [make_net clock_head_$::head_count]
  incr ::head_count
  set leaf_cell [expr {$first eq "" ? $::clock_leaf_cell : $::clock_gated_leaf_cell}]
  foreach part [partition $sinks [expr {min($::clock_head_leaves, [llength $sinks])}]] {
    set name clock_leaf_$::leaf_count
    incr ::leaf_count
    set leaf [make_cell $leaf_cell $name $x $y]
    set leaf_out [make_net ${name}_out]
    [$leaf findITerm X] connect $leaf_out
    [$leaf findITerm A] connect $head_net
    foreach sink $part {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $leaf_out
    }
    puts $::plan [format "leaf %s %s %d sinks, %.0f um across" $domain $name [llength $part] [microns [spread $part]]]
  }
  if {$first eq ""} {
    set head [make_cell $::clock_free_cell clock_free_$::head_count $x $y]
    [$head findITerm X] connect $head_net
    set input [$head findITerm A]
  } else {
    # the gate itself serves its first group, copies the others
    if {[dict exists $::copies $first]} {
      set head [make_cell sg13g2_slgcp_1 clock_gate_copy_$::copy_count $x $y]
      incr ::copy_count
      [$head findITerm GATE] connect [[$first findITerm GATE] getNet]
      if {[dict get $::test_enable_kind $first]} {
        lappend ::test_enables [$head findITerm SCE]
      } else {
        [$head findITerm SCE] connect [[$first findITerm SCE] getNet]
      }
      dict lappend ::copies $first $head
      puts $::plan "copy [$head getName] of [$first getName]"
    } else {
      set head $first
      set old [[$head findITerm GCLK] getNet]
      [$head findITerm GCLK] disconnect
      [$head findITerm CLK] disconnect
      dict set ::test_enable_kind $head [on_scan_enable $head]
      if {[dict get $::test_enable_kind $head]} {
        [$head findITerm SCE] disconnect
        lappend ::test_enables [$head findITerm SCE]
      }
      lassign [legal_point $x $y] x y
      $head setLocation $x $y
      dict set ::copies $first {}
      lappend ::emptied $old
    }
    [$head findITerm GCLK] connect $head_net
    set input [$head findITerm CLK]
  }
  puts $::plan [format "head %s %s %d sinks at %.1f %.1f" $domain [$head getName] [llength $sinks] \
    [microns $x] [microns $y]]
  dict lappend ::tops $domain [list $input $x $y]
}

# An SRAM clock pin has a head and leaf of its own at the pin, since a leaf shared with
# registers can stand 150 um away from it, across the macro's channel.
proc memory_pins {sinks} {
  return [lmap sink $sinks {expr {[[[[lindex $sink 0] getInst] getMaster] isBlock] ? $sink : [continue]}}]
}

proc registers {sinks} {
  return [lmap sink $sinks {expr {[[[[lindex $sink 0] getInst] getMaster] isBlock] ? [continue] : $sink}}]
}

set copies [dict create]
set emptied {}
set test_enables {}
set test_enable_kind [dict create]
dict for {inst entry} $gated {
  lassign $entry domain sinks
  set parts [dict create]
  foreach sink $sinks {
    dict lappend parts [side_of {*}[lrange $sink 1 2]] $sink
  }
  dict for {part members} $parts {
    foreach group [leaf_groups [registers $members] $clock_head_size $clock_gated_diameter] {
      make_head $domain $inst $group
    }
    foreach pin [memory_pins $members] {
      make_head $domain $inst [list $pin]
    }
  }
}
foreach old $emptied {
  if {[llength [$old getITerms]] == 0} {
    odb::dbNet_destroy $old
  }
}
dict for {domain sinks} $free {
  set sides [dict create]
  foreach sink $sinks {
    dict lappend sides [side_of {*}[lrange $sink 1 2]] $sink
  }
  dict for {side members} $sides {
    foreach group [leaf_groups [registers $members] $clock_head_size $clock_head_diameter] {
      make_head $domain "" $group
    }
    foreach pin [memory_pins $members] {
      make_head $domain "" [list $pin]
    }
  }
}
puts "clock plan: $head_count heads, $leaf_count leaves, [dict size $copies] clock gates with $copy_count copies"

# The copies' test enables join the planned scan enable tree at its nearest leaves.
set enable_buffers [fanout_tree_attach scan_en $test_enables]
puts "clock plan: [llength $test_enables] test enables on the scan enable tree, [llength $enable_buffers] buffers added"

# tree above the leaves
# The heads of each quadrant are cut into compact groups of at most four, each driven
# by a tap buffer at its centre, and the taps are gathered up in the same way by nodes
# of up to four children, each node at the centre of its children. Every quadrant has
# as many levels as the largest needs, and a node takes as few children as its
# subtree's depth allows but at least two, so that the lower levels are full, every
# level drives a wire, and the long upper wires have few branches.
proc capacity {depth} {
  return [expr {$::clock_tap_size * (1 << (2 * $depth))}]
}

proc depth_for {count} {
  set depth 0
  while {[capacity $depth] < $count} {
    incr depth
  }
  return $depth
}

proc node_cell {height} {
  return [lindex $::clock_node_cells [expr {min($height, [llength $::clock_node_cells] - 1)}]]
}

proc build_node {domain side items depth path} {
  set net [make_net clock_${domain}_${side}_${path}_net]
  if {$depth == 0} {
    lassign [centre $items] x y
    foreach item $items {
      [lindex $item 0] connect $net
    }
  } else {
    set count [expr {([llength $items] + [capacity [expr {$depth - 1}]] - 1) / [capacity [expr {$depth - 1}]]}]
    set children {}
    foreach group [partition $items [expr {min(4, max($count, min(2, [llength $items])))}]] {
      lappend children [build_node $domain $side $group [expr {$depth - 1}] $path[llength $children]]
    }
    foreach child $children {
      [lindex $child 0] connect $net
    }
    lassign [centre $children] x y
  }
  set node [make_cell [node_cell $depth] clock_${domain}_${side}_${path} $x $y]
  [$node findITerm X] connect $net
  lassign [$node getLocation] x y
  puts $::plan [format "node %s %s %s level %d, %d loads, at %.1f %.1f" $domain $side [$node getName] $depth \
    [llength [fanout_tree_loads $net]] [microns $x] [microns $y]]
  return [list [$node findITerm A] $x $y]
}

# A quadrant with only a few heads (the clk_cfg registers of the clock unit) joins the
# domain's largest quadrant, since a tree of single branches would bring it in early.
set depths [dict create]
dict for {domain items} $tops {
  set sides [dict create]
  foreach item $items {
    dict lappend sides [side_of {*}[lrange $item 1 2]] $item
  }
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 [dict map {side members} $sides {llength $members}]] 0]
  dict for {side members} $sides {
    if {$side ne $largest && [llength $members] < $clock_side_min_heads} {
      dict set sides $largest [concat [dict get $sides $largest] $members]
      dict unset sides $side
    }
  }
  dict for {side members} $sides {
    dict set depths "$domain $side" [list [depth_for [llength $members]] $members]
  }
}
set depth_max [tcl::mathfunc::max {*}[lmap {key entry} $depths {lindex $entry 0}]]
set roots [dict create]
dict for {key entry} $depths {
  lassign $key domain side
  lassign $entry depth members
  set root [build_node $domain $side $members $depth_max n]
  dict set roots $key $root
  puts $plan [format "quadrant %s %s: %d heads, %d levels, %d needed" $domain $side [llength $members] $depth_max $depth]
}

# trunks
# The SRAMs block every layer but Metal5, which runs east to west over them, so a
# trunk crosses the macro column along the clock unit's row and turns north or south
# only in its strip. Its repeater stands at that turn, straight west or east of the
# unit and in line with the quadrant's root. The trunk nets and the domain drive nets
# take the double-width rule, since their spans are the longest in the tree: on the
# routed trials the trunks at the minimum width left the quadrants of a domain up to
# 0.25 ns apart (runs/clock_plan_1_3.rst). Every incremental route of a later stage
# routes these nets again whole (flow/recovery/eco_route.tcl), since the detailed
# router cannot take their kept wires (DRT-0206, run signoff_tenth's first attempt).
proc distance {x0 y0 x1 y1} {
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

set trunk_nets {}

dict for {key root} $roots {
  lassign $key domain side
  lassign $root input root_x root_y
  set drive [dict get $drives $domain]
  lassign [$drive getLocation] unit_x unit_y
  set name clock_${domain}_${side}_trunk
  set cell [make_cell $clock_trunk_cell $name $root_x $unit_y]
  set net [make_net ${name}_net]
  [$cell findITerm X] connect $net
  $input connect $net
  [$cell findITerm A] connect [[$drive findITerm X] getNet]
  lappend trunk_nets $net [[$drive findITerm X] getNet]
  lassign [$cell getLocation] turn_x turn_y
  puts $plan [format "trunk %s %s: %.0f um across, %.0f um along the strip to the root at %.1f %.1f" $domain $side \
    [microns [distance $unit_x $unit_y $turn_x $turn_y]] [microns [distance $turn_x $turn_y $root_x $root_y]] \
    [microns $root_x] [microns $root_y]]
}
create_ndr -name clock_trunk -width $clock_trunk_width -spacing $clock_trunk_spacing
foreach net [lsort -unique $trunk_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
# quadrant delay
# A quadrant whose sinks' median arrival at the slow corner leads the latest
# quadrant's median gets one pass buffer above its root for each pass delay of the
# lead, rounded, since a compact quadrant's short wires make its levels faster. This
# is trial r2's step, which met every clock limit once routed; the step by whole
# domains (run signoff_tenth) did not (runs/clock_plan_1_3.rst). What the estimate
# leaves, the clock stage's trim pass takes on the routed wires.
set ::clock_tree_built 1
read_constraints $flow_dir/rpr_fsu_func.sdc
proc sinks_below {net} {
  set sinks {}
  foreach iterm [fanout_tree_loads $net] {
    set pin [[$iterm getMTerm] getName]
    set output [output_iterm [$iterm getInst]]
    if {$pin in {CLK A_CLK B_CLK} && ![string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [get_pins [[$iterm getInst] getName]/$pin]
    } elseif {$output ne ""} {
      set sinks [concat $sinks [sinks_below [$output getNet]]]
    }
  }
  return $sinks
}
estimate_parasitics -placement
set medians [dict create]
dict for {key root} $roots {
  set input [lindex $root 0]
  set arrivals [lsort -real [lmap pin [sinks_below [[output_iterm [$input getInst]] getNet]] \
    {get_property $pin arrival_max_rise}]]
  dict set medians $key [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}
set latest [tcl::mathfunc::max {*}[dict values $medians]]
set added 0
dict for {key median} $medians {
  set passes [expr {int(floor(($latest - $median) / $clock_align_step + 0.5))}]
  puts $plan [format "quadrant %s median %.3f ns, latest %.3f ns, %d pass buffers" $key $median $latest $passes]
  lassign $key domain side
  for {set pass 0} {$pass < $passes} {incr pass} {
    set input [lindex [dict get $roots $key] 0]
    lassign [[$input getInst] getLocation] x y
    set name clock_${domain}_${side}_align$pass
    set cell [make_cell $clock_pass_cell $name $x $y]
    set net [make_net ${name}_net]
    set upper [$input getNet]
    $input disconnect
    $input connect $net
    [$cell findITerm X] connect $net
    [$cell findITerm A] connect $upper
    dict set roots $key [list [$cell findITerm A] $x $y]
    incr added
  }
}
puts "clock plan: $added pass buffers"
close $plan

estimate_parasitics -placement
detailed_placement

# repair with the propagated tree
# The constraints were read again once the tree was built, so the clocks are
# propagated and the port delays count from the mean arrival at the port registers.
estimate_parasitics -placement
report_clock_slack
foreach clock {clk_core clk_ringlet clk_cfg} {
  set arrivals [lsort -real [lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] \
    {get_property $pin arrival_max_rise}]]
  puts [format "clock plan %s: %d sinks, slow arrival %.3f to %.3f ns, median %.3f ns" $clock [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {[llength $arrivals] / 2}]]]
}

unset_case_analysis [get_ports {test_mode scan_en}]
foreach tree {scan_en} {
  fanout_tree_size $tree
}
estimate_parasitics -placement
fanout_tree_check {scan_en}
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -placement

repair_timing -setup -setup_margin $repair_setup_margin
foreach inst $kept {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 4_1_cts
