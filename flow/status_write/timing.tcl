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

# the status bit's register
set pin [get_pins "$eco_status_flop/D"]
if {[llength $pin] != 1} {
  error "$eco_status_flop/D matches [llength $pin] pins"
}
puts $report [format "endpoint %s %s %s %s: setup %.3f ns, hold %.3f ns" $mode $corner $label \
  [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]

# the used spares' outputs, once the edit has connected them
if {[info exists ::env(TIMING_SPARES)]} {
  set handle [open $::env(TIMING_SPARES)]
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\S+) ([XY]) \S+$} $line -> name output]} {
      set pin [get_pins $name/$output]
      puts $report [format "spare %s %s %s %s: setup %.3f ns, hold %.3f ns" $mode $corner $label \
        [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
    }
  }
  close $handle
}
close $report

report_checks -path_delay max -to $pin -fields {cap slew fanout} -format full_clock_expanded
