source [file join [file dirname [info script]] stage.tcl]

# Hold repair at the fast corner alone cannot see slow setup, and its buffers on clock
# gate enables and crossing paths cost up to 0.3 ns there. Setup is recovered at the
# slow corner alone, and the hold buffers are neither removed nor sized down.
read_corner slow
read_db $stage_dir/4_2_hold_shift.odb
set ::clock_tree_built 1
read_constraints $flow_dir/rpr_fsu_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $repair_dont_use
estimate_parasitics -placement
puts "func setup before recovery"
report_worst_slack -max -digits 3
report_tns -digits 3

set kept {}
foreach inst [[block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
repair_timing -setup -skip_buffer_removal -skip_size_down
foreach inst $kept {
  $inst setDoNotTouch 1
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "func setup after recovery"
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage 4_2_hold
