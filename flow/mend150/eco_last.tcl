# Release 2.1's last ECO round is release 2.0's with a higher setup target, in release
# 3.0's copy (eco_last_copy.tcl), which also reads a net's capacitance where report_net
# gives one figure. The copy is sourced through a link in this folder, so that it sets
# up the stage from here.
# Release 2.1's first whole layout repaired to +0.082 ns against release 2.0's target
# of +0.08 ns and read -0.088 ns once rerouted and extracted, against the goal of
# +0.050 ns, so the round repairs to +0.20 ns. The sourced script sets its own target,
# and the trace puts this one back at that moment.
set mend_setup_target 0.20

proc keep_mend_setup_target {args} {
  set ::eco_setup_target $::mend_setup_target
  puts "eco setup target: $::mend_setup_target ns"
}

trace add variable ::eco_setup_target write keep_mend_setup_target
source [file join [file dirname [info script]] eco_last_copy.tcl]
