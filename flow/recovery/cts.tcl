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

# tree drivers
# Each domain clock gate drives one strong buffer beside it, which then drives the
# tree. insert_buffer leaves the loads on the old net, which the buffer then drives.
proc drive_tree {gate_name buffer_name} {
  set gate [[block] findInst $gate_name]
  set net [[$gate findITerm GCLK] getNet]
  lassign [$gate getLocation] x y
  insert_buffer -buffer_cell $::clock_root_buffer -net [$net getName] \
    -location [list [microns $x] [microns $y]] -buffer_name $buffer_name -net_name ${buffer_name}_in
}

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
set root_mux u_clock_reset/u_root_mux/u_cell
set domain_gates {core u_clock_reset/u_core_gate/u_cell ringlet u_clock_reset/u_ringlet_gate/u_cell
  cfg u_clock_reset/u_cfg_gate/u_cell}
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

# The builder's dummy loads (435 cells and 0.68 mW in release 1.1.1) even out leaf
# capacitance that the clock stage measures and pads on the routed wires anyway, so
# none are inserted. Left to itself, the builder drove every leaf of at most eight
# sinks with an sg13g2_buf_16 (5.7 mW), so the leaves get the leaf buffer.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -clk_nets [join $tree_nets] \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $clock_cluster_size -macro_clustering_max_diameter $clock_gate_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load -sink_clustering_buffer $clock_leaf_buffer

# clock unit
# The root multiplexer and the three domain gates stand together east of the group
# filter, halfway between the ringlet logic in the west strip and the clk_core logic
# in the east strip, so that the domain trunks are about equally long. The tree
# builder moves a gate to the middle of its sinks, so the gates are put back here.
foreach inst [macro_instances] {
  if {[string match *group_filter* [$inst getName]]} {
    set filter_box [$inst getBBox]
  }
}
set unit_x [expr {[$filter_box xMax] + [dbu [expr {$macro_halo + $clock_unit_offset}]]}]
set unit_y [expr {([$filter_box yMin] + [$filter_box yMax]) / 2}]
set offset 0
foreach name [concat $root_mux [dict values $domain_gates]] {
  [[block] findInst $name] setLocation [expr {$unit_x + $offset}] $unit_y
  incr offset [dbu 8.0]
}
dict for {domain gate} $domain_gates {
  drive_tree $gate ${domain}_drive
}

# The port buffer stands at the clock port and drives the trunk to the unit.
# insert_buffer numbered its name, so it is found as the port net's load.
set port [[block] findBTerm clk_core]
set port_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
[[lindex [[$port getNet] getITerms] 0] getInst] setLocation \
  [expr {[$port_box xMin] - [dbu 10.0]}] [expr {[$port_box yMin] / [dbu 3.78] * [dbu 3.78]}]
puts [format "clock unit at %.1f %.1f um" [microns $unit_x] [microns $unit_y]]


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
