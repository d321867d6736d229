# Release 2.1's last ECO round is release 2.0's with a higher setup target. Its first
# whole layout repaired to +0.082 ns against release 2.0's target of +0.08 ns and read
# -0.088 ns once rerouted and extracted, against the goal of +0.050 ns, so the round
# repairs to +0.20 ns. Release 2.0's script sets its own target when it is sourced, and
# the trace puts this one back at that moment.
set mend_setup_target 0.20

proc keep_mend_setup_target {args} {
  set ::eco_setup_target $::mend_setup_target
  puts "eco setup target: $::mend_setup_target ns"
}

trace add variable ::eco_setup_target write keep_mend_setup_target
source [file join [file dirname [info script]] .. grade150 eco_last.tcl]
