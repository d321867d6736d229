# clock unit
# The root multiplexer and the three domain gates stand together east of the group
# filter, halfway between the ringlet logic in the west strip and the clk_core logic
# in the east strip, so that the domain trunks are about equally long. Each domain
# gate drives one strong buffer beside it, which then drives the tree, and the port
# buffer stands at the clock port and drives the trunk to the unit.
set root_mux u_clock_reset/u_root_mux/u_cell
set domain_gates {core u_clock_reset/u_core_gate/u_cell ringlet u_clock_reset/u_ringlet_gate/u_cell
  cfg u_clock_reset/u_cfg_gate/u_cell}

# insert_buffer leaves the loads on the old net, which the buffer then drives.
proc drive_tree {gate_name buffer_name} {
  set gate [[block] findInst $gate_name]
  set net [[$gate findITerm GCLK] getNet]
  lassign [$gate getLocation] x y
  insert_buffer -buffer_cell $::clock_root_buffer -net [$net getName] \
    -location [list [microns $x] [microns $y]] -buffer_name $buffer_name -net_name ${buffer_name}_in
}

proc place_clock_unit {} {
  foreach inst [macro_instances] {
    if {[string match *group_filter* [$inst getName]]} {
      set filter_box [$inst getBBox]
    }
  }
  set unit_x [expr {[$filter_box xMax] + [dbu [expr {$::macro_halo + $::clock_unit_offset}]]}]
  set unit_y [expr {([$filter_box yMin] + [$filter_box yMax]) / 2}]
  set offset 0
  foreach name [concat $::root_mux [dict values $::domain_gates]] {
    [[block] findInst $name] setLocation [expr {$unit_x + $offset}] $unit_y
    incr offset [dbu 8.0]
  }
  dict for {domain gate} $::domain_gates {
    drive_tree $gate ${domain}_drive
  }

  # insert_buffer numbered the port buffer's name, so it is found as the port net's load
  set port [[block] findBTerm clk_core]
  set port_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  [[lindex [[$port getNet] getITerms] 0] getInst] setLocation \
    [expr {[$port_box xMin] - [dbu 10.0]}] [expr {[$port_box yMin] / [dbu 3.78] * [dbu 3.78]}]
  puts [format "clock unit at %.1f %.1f um" [microns $unit_x] [microns $unit_y]]
}
