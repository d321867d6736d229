source [file join [file dirname [info script]] stage.tcl]
source $flow_dir/parasitics.tcl
set ::clock_tree_built 1
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set label $::env(TIMING_LABEL)

# one mode and corner a session, on sign-off's parasitics
read_corner $corner
read_db $::env(TIMING_ODB)
plain_names
read_corner_parasitics $::env(TIMING_PARASITICS) $corner
read_constraints $flow_dir/rpr_fsu_$mode.sdc
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set report [open $::env(TIMING_REPORT) w]
puts $report [format "timing %s %s %s: setup %.3f ns, hold %.3f ns, %d slew, %d capacitance" $mode $corner $label \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# the changed endpoint and the other loads of the tapped term
foreach ringlet {0 1} {
  set prefix u_ringlet${ringlet}_lookup
  foreach name [list "$prefix/rule_events\[8\]\$_DFF_PN0_/D" "$prefix/update_valid\$_DFF_PN0_/D" \
      "$prefix/u_update_gate/u_cell/GATE"] {
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
      error "$name matches [llength $pin] pins"
    }
    puts $report [format "endpoint %s %s %s %s: setup %.3f ns, hold %.3f ns" $mode $corner $label \
      [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}
close $report

foreach ringlet {0 1} {
  report_checks -path_delay max -to [get_pins "u_ringlet${ringlet}_lookup/rule_events\[8\]\$_DFF_PN0_/D"] \
    -fields {cap slew fanout} -format full_clock_expanded
}
