source [file join [file dirname [info script]] stage.tcl]
load_stage $stage_dir/3_2_scan_chains.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $repair_dont_use

# Ties are shared up to the fanout limit. repair_tie_fanout gives every load a tie of
# its own, over 5,000 cells here, so the loads are cut into groups of neighbours
# instead, each with a tie at its middle.
proc share_tie {tie} {
  set output [lindex [$tie getITerms] 0]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm [expr {$y / [dbu 20.0]}] $x $y]
    }
  }
  if {[llength $loads] <= $::tie_fanout} {
    return 0
  }
  set loads [lsort -integer -index 2 $loads]
  set loads [lsort -integer -index 1 $loads]
  set master [$tie getMaster]
  set pin [[$output getMTerm] getName]
  set added 0
  for {set first $::tie_fanout} {$first < [llength $loads]} {incr first $::tie_fanout} {
    set group [lrange $loads $first [expr {$first + $::tie_fanout - 1}]]
    set name "[$tie getName]_share_$added"
    set inst [odb::dbInst_create [block] $master $name]
    set shared [odb::dbNet_create [block] "[$net getName]_share_$added"]
    [$inst findITerm $pin] connect $shared
    set x 0
    set y 0
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $shared
      incr x [lindex $load 2]
      incr y [lindex $load 3]
    }
    $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $inst setPlacementStatus PLACED
    incr added
  }
  return $added
}

set ties {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
    lappend ties $inst
  }
}
set added 0
foreach tie $ties {
  incr added [share_tie $tie]
}
puts "[llength $ties] ties, $added added to share their loads"

estimate_parasitics -placement
report_worst_slack -max
report_tns

# A buffer at every switching port. buffer_ports passes over clocks and inputs under
# case analysis, so the clock and test ports get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {clk_core scan_clk test_mode scan_en} {
  insert_buffer -buffer_cell $port_buffer -net [[[[block] findBTerm $port] getNet] getName] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# SRAM pin buffers
# The estimate draws a wire from an SRAM pin straight through the next macro, while the
# route goes round it. Repair then put the first buffer of a read data net on the far
# side of that macro, and the routed wire from the pin reached 298 fF against its 64 fF
# limit. Every driven output therefore gets a buffer of its own in the channel that the
# pins face, and so does every input whose driver stands further away than the limit.
# The copy banks' read data goes straight to the capture flops at the pins, whose
# budget leaves no room for a buffer.
proc macro_pin_location {inst iterm} {
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] found x y
  set offset [dbu [expr {$::macro_halo + 2.0}]]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set y [expr {[$box yMin] - $offset}]
  } else {
    set y [expr {[$box yMax] + $offset}]
  }
  return [list [microns $x] [microns $y]]
}

set outputs 0
set inputs 0
foreach inst [macro_instances] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2
        || [[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
      continue
    }
    if {[[$inst getMaster] getName] eq $capture_bank_master
        && [string match $capture_bank_pins [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      incr outputs
      insert_buffer -buffer_cell $macro_output_buffer -net [get_full_name [get_nets -of_objects $pin]] \
        -location [macro_pin_location $inst $iterm] -buffer_name macro_output_$outputs -net_name macro_output_net_$outputs
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) > [dbu $macro_input_distance]} {
      incr inputs
      insert_buffer -buffer_cell $macro_input_buffer -load_pins [list $pin] \
        -location [macro_pin_location $inst $iterm] -buffer_name macro_input_$inputs -net_name macro_input_net_$inputs
    }
  }
}
puts "SRAM pin buffers: $outputs outputs, $inputs distant inputs"

# slew, capacitance and fanout, with trees on scan_en, test_mode and the resets
# repair_design passes over nets held constant, so the case analysis on the test
# ports is lifted while it runs. Both ports switch in the shift mode.
# The long wire repair also buffers the gated clock nets, which the tree builder then
# takes as sinks, so every net of the clock network is kept until it is done.
set clock_nets {}
foreach net [[block] getNets] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GCLK A_CLK B_CLK}
        || ([string match */u_root_mux/u_cell [[$iterm getInst] getName]]
          && [[$iterm getMTerm] getName] in {A0 A1 X})} {
      lappend clock_nets $net
      $net setDoNotTouch 1
      break
    }
  }
}
puts "[llength $clock_nets] clock nets kept during repair"

unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# long wires clear of the SRAMs
# The estimate draws a net straight over any SRAM in its way. Repeaters placed there
# were legalized into the channels between the macros and crowded their ends (global
# route overflow 356), so only nets whose pins span no macro get repeaters by length.
set macro_boxes {}
foreach inst [macro_instances] {
  lappend macro_boxes [$inst getBBox]
}
set kept_nets {}
foreach net [[block] getNets] {
  if {[$net isDoNotTouch] || [$net isSpecial]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set south [tcl::mathfunc::min {*}$ys]
  set north [tcl::mathfunc::max {*}$ys]
  foreach box $macro_boxes {
    if {$west < [$box xMax] && $east > [$box xMin] && $south < [$box yMax] && $north > [$box yMin]} {
      lappend kept_nets $net
      $net setDoNotTouch 1
      break
    }
  }
}
puts "[llength $kept_nets] nets over an SRAM kept from the long wire repair"
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin -max_wire_length $repair_max_wire_length
foreach net [concat $clock_nets $kept_nets] {
  $net setDoNotTouch 0
}
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Kit cells inside the wrappers are kept as written. They are left free until here
# because repair_design cannot buffer a net that reaches a pin of a kept cell.
foreach inst [[block] getInsts] {
  if {[string match */u_cell [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin
estimate_parasitics -placement

# long-wire repeaters at the smallest drive
# repair_design sizes a long-wire repeater for the library's target slew, which gave
# sg13g2_buf_8 and sg13g2_buf_16 on every 400 um of switching data wire (8.1 mW in
# release 1.1.1). Each is set back to the repeater cell, and setup repair then sizes
# up only those on paths that need them.
set repeater [[ord::get_db] findMaster $repeater_cell]
set resized 0
foreach inst [[block] getInsts] {
  if {[regexp {(^|/)wire[0-9]+$} [$inst getName]] && [[$inst getMaster] getName] ne $repeater_cell} {
    $inst swapMaster $repeater
    incr resized
  }
}
puts "$resized long-wire repeaters set to $repeater_cell"
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin
estimate_parasitics -placement

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 3_3_repair
