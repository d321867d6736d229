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

# slew, capacitance and fanout, with trees on scan_en, test_mode and the resets
# repair_design passes over nets held constant, so the case analysis on the test
# ports is lifted while it runs. Both ports switch in the shift mode.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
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

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 3_3_repair
