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
# Each clock multiplexer drives one strong buffer beside it, which then drives the
# tree. A two-input multiplexer driving the tree's top level cost 0.5 ns at the slow corner.
# insert_buffer leaves the loads on the old net, which the buffer then drives.
proc drive_tree {mux_name buffer_name} {
  set mux [[block] findInst $mux_name]
  set net [[$mux findITerm X] getNet]
  lassign [$mux getLocation] x y
  insert_buffer -buffer_cell $::clock_root_buffer -net [$net getName] \
    -location [list [microns $x] [microns $y]] -buffer_name $buffer_name -net_name ${buffer_name}_in
  return $net
}

set root_mux u_clock_reset/u_root_mux/u_cell
set divided_muxes {u_clock_reset/u_ringlet_mux/u_cell u_clock_reset/u_cfg_mux/u_cell}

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

proc latest_sink {clock} {
  set latest 0.0
  foreach pin [clock_sinks $clock] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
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

# divider and test inputs off the root
# The divider flops and the test inputs of the divided multiplexers are taken off the
# root net while the tree is built. Left on it, the builder hangs the divider on a leaf
# of the clk_core tree and puts a balancing chain in front of each test input.
set held {}
foreach inst [[block] getInsts] {
  if {[string match {u_clock_reset/divider*} [$inst getName]]} {
    lappend held [$inst findITerm CLK]
  }
}
foreach mux $divided_muxes {
  lappend held [[[block] findInst $mux] findITerm A1]
}
foreach iterm $held {
  $iterm disconnect
}

set root_net [[[[block] findInst $root_mux] findITerm X] getNet]
set tree_nets [list [$root_net getName]]
foreach mux $divided_muxes {
  lappend tree_nets [[[[[block] findInst $mux] findITerm X] getNet] getName]
}

# trees by net
# Every clock net, the gated ones included, is named to the builder, which then
# builds each net's tree on its own and inserts no balancing chains. Its balancing
# padded every branch to the slowest gated branch, 1.0 to 1.3 ns at the slow corner.
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -clk_nets [join $tree_nets] \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $clock_cluster_size -macro_clustering_max_diameter $clock_gate_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -repair_clock_nets -apply_ndr none

# clock unit together
# The tree builder moves each clock multiplexer to the middle of its sinks, up to
# 650 um from the divider, so the port buffer, the divider and the divider's buffers
# then drive those distances. The multiplexers and the divider's buffers are put
# back beside the divider flops, and a strong buffer there drives each tree.
set divider_buffers {u_clock_reset/u_ringlet_buffer/u_cell u_clock_reset/u_cfg_buffer/u_cell}
lassign [[[block] findInst {u_clock_reset/divider\[0\]$_DFF_PN0_}] getLocation] anchor_x anchor_y
set offset 0
foreach name [concat $root_mux $divided_muxes $divider_buffers] {
  [[block] findInst $name] setLocation [expr {$anchor_x + $offset}] [expr {$anchor_y - [dbu 3.78]}]
  incr offset [dbu 6.0]
}

foreach mux [concat $root_mux $divided_muxes] {
  set name [string range [file tail [file dirname $mux]] 2 end]
  drive_tree $mux ${name}_drive
}

# clk_core balancing delay
# The divided trees start about 1 ns after the root, behind the divider, its buffer and
# the multiplexer. The clk_core tree is moved behind a short chain of buffers, so
# that it carries part of that delay and stays within its own insertion limit.
set core_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend core_loads $iterm
  }
}
set core_net $root_net
set step 0
foreach master $clock_core_delay_cells {
  set cell [odb::dbInst_create [block] [[ord::get_db] findMaster $master] core_delay_$step]
  $cell setLocation $anchor_x $anchor_y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $core_net
  set core_net [odb::dbNet_create [block] core_delay_${step}_out]
  [$cell findITerm X] connect $core_net
  incr step
}
foreach iterm $core_loads {
  $iterm disconnect
  $iterm connect $core_net
}

# divider at the root
foreach iterm $held {
  if {[[$iterm getMTerm] getName] eq "CLK"} {
    $iterm connect $root_net
  }
}

# divider data loads
# The divider bits also feed the counter's next state and ringlet_phase, whose wire
# slowed the clock edge by 0.1 ns, so those loads get a buffer of their own.
foreach name {u_clock_reset/u_ringlet_buffer/u_cell u_clock_reset/u_cfg_buffer/u_cell} {
  set clock_input [[[block] findInst $name] findITerm A]
  set bit [$clock_input getNet]
  set data [odb::dbNet_create [block] [$bit getName]_data]
  set splitter [odb::dbInst_create [block] [[ord::get_db] findMaster $divider_data_buffer] [file tail [file dirname $name]]_data]
  lassign [[$clock_input getInst] getLocation] x y
  $splitter setLocation $x $y
  $splitter setPlacementStatus PLACED
  foreach iterm [$bit getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $clock_input} {
      $iterm disconnect
      $iterm connect $data
    }
  }
  [$splitter findITerm A] connect $bit
  [$splitter findITerm X] connect $data
}

# matched test path
# In test mode the divided trees take the root clock through A1 and skip the divider,
# so they would arrive 0.2 to 0.5 ns earlier against clk_core than in functional mode.
# A delay chain that matches the divider flop and its buffer is placed in front of each
# A1, so that hold repaired in one mode holds in the other.
foreach mux $divided_muxes {
  set a1 [[[block] findInst $mux] findITerm A1]
  $a1 connect $root_net
  set step 0
  foreach master $test_path_cells {
    insert_cell $master $a1 [string range [file tail [file dirname $mux]] 2 end]_match_$step
    incr step
  }
}

estimate_parasitics -placement
detailed_placement

# repair with the propagated tree
# The constraints are read again once the tree is built, so the clocks are propagated
# and the port delays count from the mean arrival at the port registers.
set ::clock_tree_built 1
read_constraints $flow_dir/rpr_fsu_func.sdc
estimate_parasitics -placement
report_clock_slack

# leaf padding
# Without the builder's balancing, gated branches end up to 1.3 ns after the ungated
# leaves at the slow corner. Every leaf buffer or clock gate that drives only sinks and
# leads its domain's latest sink by more than the padding step gets one delay cell in
# front of it per pass, which keeps the padding at the leaves and off the shared trunk.
set padding_count 0
set targets {}
foreach clock {clk_core clk_ringlet clk_cfg} {
  dict set targets $clock [latest_sink $clock]
}
for {set pass 1} {$pass <= $clock_padding_passes} {incr pass} {
  set padded 0
  dict for {clock latest} $targets {
    incr padded [pad_leaves $clock $latest $clock_padding_step]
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

repair_timing -setup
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
