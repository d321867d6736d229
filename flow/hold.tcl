source [file join [file dirname [info script]] stage.tcl]

# Hold is repaired with the fast corner alone, because with both corners loaded the
# divided clocks arrive too late at the fast corner and short crossing paths look
# like hold misses. In the two-corner session over 3,000 delay cells went in.
read_corner fast
read_db $stage_dir/4_1_cts.odb
set ::clock_tree_built 1
read_constraints $flow_dir/rpr_fsu_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $repair_dont_use
estimate_parasitics -placement
report_worst_slack -min

# Hold buffers in front of a kept clock gate fail (RSZ-3009) while the gate is
# dont-touch, so the kept cells are released for the repair. Their kit cells are all
# on the dont-use list and cannot be swapped.
set kept {}
foreach inst [[block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
repair_timing -hold -hold_margin $hold_margin
foreach inst $kept {
  $inst setDoNotTouch 1
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min

save_stage 4_2_hold
