source [file join [file dirname [info script]] stage.tcl]
load_stage $stage_dir/3_3_repair.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $repair_dont_use
set_routing_layers -signal [join $signal_layers -]

# The tree builder rewires the clock pins of the wrapped clock gates and multiplexers,
# and repair buffers the nets into a clock gate's enable, both of which dont-touch
# forbids (ODB-0370, RSZ-3006). The kept cells are therefore released until repair
# is done. Their kit cells are on the dont-use list or in the clock network, so
# none of them is swapped.
set kept {}
foreach inst [[block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}

source [file join [file dirname [file normalize [info script]]] clock_unit.tcl]

# insert_buffer -load_pins crashes on a pin inside the kept hierarchy, so cells are
# put in front of a clock pin by hand.
proc insert_cell {master iterm name} {
  set cell [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  lassign [[$iterm getInst] getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect [odb::dbNet_create [block] ${name}_out]
  [$cell findITerm X] connect [$iterm getNet]
  return $cell
}

# An SRAM is a register of both its clocks, so each clock pin is kept only for the
# clock that reaches it.
proc clock_sinks {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq $clock} {
      lappend pins $pin
    }
  }
  return $pins
}

proc median_sink {clock} {
  set arrivals {}
  foreach pin [clock_sinks $clock] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

proc pad_leaves {clock latest step} {
  set leaves [dict create]
  set sinks {}
  foreach pin [clock_sinks $clock] {
    lappend sinks [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set name [get_full_name [get_cells -of_objects $driver]]
    dict lappend leaves $name $arrival
  }
  set padded 0
  dict for {name arrivals} $leaves {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {$master ni [concat $::clock_buffers $::clock_padding_cell sg13g2_slgcp_1] || [string match *_drive* $name]} {
      continue
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {[llength $loads] == [llength $arrivals]} {
      if {$latest - [tcl::mathfunc::max {*}$arrivals] >= $step} {
        set input [get_pins $name/[expr {$master eq "sg13g2_slgcp_1" ? "CLK" : "A"}]]
        insert_cell $::clock_padding_cell [sta::sta_to_db_pin $input] clock_pad_[incr ::padding_count]
        incr padded
      }
      continue
    }

    # A leaf that also drives clock gates is padded at each early sink instead.
    foreach load $loads {
      if {[lsearch -exact $sinks [get_full_name $load]] < 0} {
        continue
      }
      if {$latest - [get_property $load arrival_max_rise] >= $step} {
        set master $::clock_padding_cell
        if {[[[[sta::sta_to_db_pin $load] getInst] getMaster] isBlock]} {
          set master $::clock_macro_padding_cell
        }
        insert_cell $master [sta::sta_to_db_pin $load] clock_pad_[incr ::padding_count]
        incr padded
      }
    }
  }
  return $padded
}

# trees by net
# Every gated clock net, the three domain gates' included, is named to the builder,
# which then builds each net's tree on its own and inserts no balancing chains. Its
# balancing padded every branch to the slowest gated branch, 1.0 to 1.3 ns at the slow
# corner. The domains are balanced at their leaves below.
set tree_nets {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# functional clock gates at their sinks
# Placement leaves a gate next to its enable logic, which can be 1,000 um from its
# sinks (the add buffer's output gate, whose flops drive the ringlet ports on the west
# edge). The weak gate or the wire into it then took up to 0.9 ns at the slow corner
# once extracted. Each gate is moved to the middle of its sinks before the trees are
# built, so that the parent tree reaches it there and its own tree starts there.
set moved 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match u_clock_reset/* [$inst getName]]} {
    continue
  }
  set x 0
  set y 0
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
      incr loads
    }
  }
  if {$loads > 0} {
    $inst setLocation [expr {$x / $loads}] [expr {$y / $loads}]
    incr moved
  }
}
puts "$moved clock gates moved to their sinks"

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -clk_nets [join $tree_nets] \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $clock_cluster_size -macro_clustering_max_diameter $clock_gate_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -repair_clock_nets -apply_ndr none

# The tree builder moves a gate to the middle of its sinks, so the gates are put back.
place_clock_unit

estimate_parasitics -placement
detailed_placement

# repair with the propagated tree
# The constraints are read again once the tree is built, so the clocks are propagated
# and the port delays count from the mean arrival at the port registers.
set ::clock_tree_built 1
read_constraints $flow_dir/rpr_fsu_func.sdc
estimate_parasitics -placement
report_clock_slack

# clock fanout
# The builder drives a gated net of up to 16 sinks from its root buffer alone, against
# the fanout limit of 8. The sinks of such a buffer are split by position between it
# and a copy of it beside it, where the buffer's own driver has room for one more load.
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set split 0
foreach inst [[block] getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [$inst findITerm X] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set input_net [[$inst findITerm A] getNet]
  if {[llength [input_loads $net]] <= $clock_cluster_size || [llength [input_loads $input_net]] >= $clock_cluster_size} {
    continue
  }
  set loads {}
  foreach iterm [input_loads $net] {
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm $x $y]
  }
  set loads [lsort -integer -index 1 $loads]
  set copy [odb::dbInst_create [block] [$inst getMaster] [$inst getName]_split]
  lassign [$inst getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect $input_net
  set half [odb::dbNet_create [block] [$net getName]_split]
  $half setSigType CLOCK
  [$copy findITerm X] connect $half
  foreach load [lrange $loads [expr {[llength $loads] / 2}] end] {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $half
  }
  incr split
}
puts "$split clock buffers split at the fanout limit"

# late clock gates
# The builder hangs each functional clock gate on a leaf net as if it were a register,
# and the gate's own tree then adds up to three buffer levels below it. On release
# 1.2's placement the registers behind the ringlet 0 lookup's entry and capture gates
# and the add buffers' entry gates were the latest of their domains, up to 0.6 ns after
# the domain's median here and 0.7 ns once routed (runs/clock_gate_lift.rst). A gate whose
# latest sink is later than its domain's median by more than the gate lift margin is
# driven from higher up its domain's tree: a clock buffer of its own on the ancestor
# net that brings its latest sink nearest the median, beside that net's driver, so
# that the ancestor, a trunk shared with other leaves, gains a load and no wire. A
# buffer halfway to the gate lengthened the trunk, and the slew at its other leaves
# rose to 0.63 ns. Only buffer-driven ancestors below the clock unit are taken,
# and none is taken to the fanout limit.
proc tree_sinks_below {net} {
  set late -1e30
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set output $other
      }
    }
    if {[regexp {^sg13g2_(buf|dlygate|slgcp)_} $master] && $output ne ""} {
      set late [expr {max($late, [tree_sinks_below [$output getNet]])}]
    } elseif {[[$iterm getMTerm] getName] in {CLK A_CLK B_CLK}} {
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set late [expr {max($late, [get_property $pin arrival_max_rise])}]
    }
  }
  return $late
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc iterm_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}
proc lift_gate {member cell} {
  lassign $member inst latest median estimate
  set clk [$inst findITerm CLK]
  set old [$clk getNet]
  set old_name [$old getName]
  set net [[$cell findITerm A] getNet]
  $clk disconnect
  $clk connect [[$cell findITerm X] getNet]
  lappend ::lift_sources $old
  puts [format "clock gate lift: %s from %s to %s by %s, latest sink %.3f ns, median %.3f ns, estimate %.3f ns" \
    [$inst getName] $old_name [$net getName] [$cell getName] $latest $median $estimate]
}
# A lift buffer loads its ancestor, which makes the other leaves of that trunk later,
# so the gates are measured again after each round.
set gate_lifts 0
set lift_buffers 0
for {set lift_round 1} {$lift_round <= $clock_gate_lift_rounds} {incr lift_round} {
  estimate_parasitics -placement
  set gate_medians {}
  foreach clock {clk_core clk_ringlet clk_cfg} {
    dict set gate_medians $clock [median_sink $clock]
  }
  set choices {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match u_clock_reset/* [$inst getName]]} {
      continue
    }
    set clk [$inst findITerm CLK]
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    set median [dict get $gate_medians [get_name [lindex $clocks 0]]]
    set latest [tree_sinks_below [[$inst findITerm GCLK] getNet]]
    puts [format "clock gate lift round %d: %s latest sink %.3f ns, median %.3f ns" $lift_round [$inst getName] $latest $median]
    if {$latest - $median <= $clock_gate_lift_margin} {
      continue
    }
    # ancestors: each net above the gate's whose driver is a tree buffer, with the
    # estimate of the gate's latest sink when driven from it: the driver's arrival, the
    # lift buffer's stage and the wire from there to the gate, at the lift pass's
    # delay per um of clock wire
    set at_gate [iterm_arrival $clk]
    set candidates {}
    set net [$clk getNet]
    while {1} {
      set driver [net_driver $net]
      if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $clock_buffers
          || ![string match clkbuf_* [[$driver getInst] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      set upper [net_driver $net]
      if {$upper eq "" || [[[$upper getInst] getMaster] getName] ni $clock_buffers
          || ![string match clkbuf_* [[$upper getInst] getName]]} {
        break
      }
      lassign [[$upper getInst] getLocation] upper_x upper_y
      lassign [$inst getLocation] gate_x gate_y
      set distance [microns [expr {abs($upper_x - $gate_x) + abs($upper_y - $gate_y)}]]
      set estimate [expr {$latest - $at_gate + [iterm_arrival $upper] + $clock_gate_lift_stage
        + $distance * $clock_lift_wire_per_um}]
      if {abs($estimate - $median) < $latest - $median} {
        lappend candidates [list $net $estimate [expr {abs($estimate - $median)}]]
      }
    }
    if {[llength $candidates] > 0} {
      lappend choices [list $inst $latest $median [lsort -real -index 2 $candidates]]
    } else {
      puts [format "clock gate lift round %d: %s stays, latest sink %.3f ns, median %.3f ns, at its CLK %.3f ns" \
        $lift_round [$inst getName] $latest $median $at_gate]
    }
  }

  # The gates that take the same ancestor share out into groups of up to the cluster
  # size within the cluster diameter of the group's first gate, latest gates first. Each
  # group is one more load on the ancestor, which takes no group past the fanout limit;
  # a gate that finds no room tries its next ancestor.
  set groups {}
  set joins {}
  set lift_sources {}
  set join_count [dict create]
  set added [dict create]
  foreach choice [lsort -real -decreasing -index 1 $choices] {
    lassign $choice inst latest median candidates
    lassign [$inst getLocation] gate_x gate_y
    set placed 0
    foreach candidate $candidates {
      lassign $candidate net estimate
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] group_net first_x first_y members
        if {$group_net eq $net && [llength $members] < $clock_cluster_size
            && abs($gate_x - $first_x) + abs($gate_y - $first_y) <= [dbu $clock_gate_cluster_diameter]} {
          lset groups $index 3 end+1 [list $inst $latest $median $estimate]
          set placed 1
          break
        }
      }
      if {$placed} {
        break
      }
      # a lift buffer of an earlier round on this net, with room near the gate
      foreach iterm [input_loads $net] {
        set buffer [$iterm getInst]
        if {![string match clock_gate_lift_* [$buffer getName]]} {
          continue
        }
        set output [[$buffer findITerm X] getNet]
        set count [expr {[llength [input_loads $output]] + ([dict exists $join_count $buffer] ? [dict get $join_count $buffer] : 0)}]
        lassign [[[lindex [input_loads $output] 0] getInst] getLocation] first_x first_y
        if {$count < $clock_cluster_size
            && abs($gate_x - $first_x) + abs($gate_y - $first_y) <= [dbu $clock_gate_cluster_diameter]} {
          dict incr join_count $buffer
          lappend joins [list $buffer [list $inst $latest $median $estimate]]
          set placed 1
          break
        }
      }
      if {$placed} {
        break
      }
      set loads [expr {[llength [input_loads $net]] + ([dict exists $added $net] ? [dict get $added $net] : 0)}]
      if {$loads < $clock_cluster_size} {
        dict incr added $net
        lappend groups [list $net $gate_x $gate_y [list [list $inst $latest $median $estimate]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      puts [format "clock gate lift: %s not lifted, latest sink %.3f ns, median %.3f ns, no ancestor with room" \
        [$inst getName] $latest $median]
    }
  }

  foreach group $groups {
    lassign $group net first_x first_y members
    lassign [[[net_driver $net] getInst] getLocation] driver_x driver_y
    set name clock_gate_lift_$lift_buffers
    set cell [odb::dbInst_create [block] [[ord::get_db] findMaster $clock_root_buffer] $name]
    $cell setLocation $driver_x $driver_y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set output [odb::dbNet_create [block] ${name}_out]
    $output setSigType CLOCK
    [$cell findITerm X] connect $output
    incr lift_buffers
    foreach member $members {
      lift_gate $member $cell
      incr gate_lifts
    }
  }
  foreach join $joins {
    lassign $join cell member
    lift_gate $member $cell
    incr gate_lifts
  }
  # a leaf buffer left without loads goes, once the round's nets are all used
  foreach old [lsort -unique $lift_sources] {
    if {[llength [input_loads $old]] == 0} {
      set driver [net_driver $old]
      if {$driver ne ""} {
        odb::dbInst_destroy [$driver getInst]
      }
      odb::dbNet_destroy $old
    }
  }
}
puts "$gate_lifts clock gates lifted by $lift_buffers clock buffers"

# domain delay
# The clk_cfg tree has a few hundred sinks and one or two buffer levels fewer than the
# other two, so it arrives earlier as a whole. A domain whose median sink leads the
# latest domain median by more than half a clock buffer stage gets that many buffers
# between its tree driver and its tree, which keeps the balancing delay in the same
# cell type as the trees themselves.
set medians {}
foreach clock {clk_core clk_ringlet clk_cfg} {
  dict set medians $clock [median_sink $clock]
}
set target [tcl::mathfunc::max {*}[dict values $medians]]
foreach {clock domain} {clk_core core clk_ringlet ringlet clk_cfg cfg} {
  set stage 0
  while {$target - [median_sink $clock] > $clock_delay_step / 2 && $stage < $clock_delay_stages} {
    set gate [[block] findInst [dict get $domain_gates $domain]]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set tree [[$driver findITerm X] getNet]
    set cell [odb::dbInst_create [block] [[ord::get_db] findMaster $clock_delay_buffer] ${domain}_delay_$stage]
    lassign [$driver getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set loads {}
    foreach iterm [$tree getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set delayed [odb::dbNet_create [block] ${domain}_delay_${stage}_out]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $delayed
    }
    [$cell findITerm A] connect $tree
    [$cell findITerm X] connect $delayed
    estimate_parasitics -placement
    incr stage
  }
  puts [format "%s median %.3f ns against %.3f ns, %d delay stages" $clock [median_sink $clock] $target $stage]
}

# leaf padding
# The SRAM clock pins and a few short branches sit a few buffer levels nearer the root
# than the bulk of their domain, up to 0.8 ns early at the slow corner once extracted.
# Each leaf buffer, clock gate or SRAM pin whose sinks lead the common median by more
# than the padding step gets one delay cell in front of it per pass. Padding towards
# the latest sink instead moved the bulk of the leaves and overshot by 0.3 ns.
set padding_count 0
for {set pass 1} {$pass <= $clock_padding_passes} {incr pass} {
  set padded 0
  foreach clock {clk_core clk_ringlet clk_cfg} {
    incr padded [pad_leaves $clock $target $clock_padding_step]
  }
  puts "padding pass $pass: $padded leaves"
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
report_clock_slack

unset_case_analysis [get_ports {test_mode scan_en}]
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
