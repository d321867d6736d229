# Release 2.1's last ECO round is release 2.0's, in release 3.0's copy
# (eco_last_copy.tcl), which also reads a net's capacitance where report_net gives one
# figure. The copy is sourced through a link in this folder, so that it sets up the
# stage from here. Three settings differ, each put back by a trace at the moment the
# sourced script sets its own:
# - The setup target is +0.20 ns: release 2.1's first whole layout repaired to
#   +0.082 ns against release 2.0's target of +0.08 ns and read -0.088 ns once
#   rerouted and extracted, against the goal of +0.050 ns.
# - The strong load is 40 fF: in run signoff_twentyfifth a sg13g2_nand4_1 of the add
#   dispatch on the worst path drove 50 fF of routed wire, under release 2.0's 80 fF,
#   with a 0.915 ns slew. repair_timing cannot rebuffer a net whose wires come from
#   the extracted SPEF (RSZ-0075), so it stayed, and the route read -0.117 ns.
# - The setup session on the first route's extracted wires (parasitics "rerouted")
#   puts in its strong buffers alone: in that run repair_timing stopped there on a net
#   whose guides no longer reached its pins (RSZ-0074).
set mend_setup_target 0.20
set mend_strong_load 40.0

proc keep_mend_setup_target {args} {
  set ::eco_setup_target $::mend_setup_target
  puts "eco setup target: $::mend_setup_target ns"
}

proc keep_mend_strong_load {args} {
  set ::eco_strong_load $::mend_strong_load
  puts "eco strong load: $::mend_strong_load fF"
}

if {$::env(ECO_CHECK) eq "setup" && [file tail $::env(ECO_PARASITICS)] eq "rerouted"} {
  rename repair_timing mend_repair_timing_not_run
  proc repair_timing {args} {
    puts "eco setup on the first route's wires: strong buffers alone, repair_timing not run"
  }
}

trace add variable ::eco_setup_target write keep_mend_setup_target
trace add variable ::eco_strong_load write keep_mend_strong_load
source [file join [file dirname [info script]] eco_last_copy.tcl]
