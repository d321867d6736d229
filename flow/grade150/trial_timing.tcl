# Setup of a placed trial at the slow corner, by clock pair, with ideal clocks and the
# extra uncertainty between clocks that placement carries (stage.tcl), as the
# Release 2.0 plan's trial reads it: worst slack, total negative slack and failing
# endpoints for each launch and capture clock (ports apart), then the worst endpoints
# with their start, unit and clocks, and the full paths of the worst few.
# TRIAL_ODB names the database, TRIAL_REPORT the report.
source [file join [file dirname [info script]] stage.tcl]
set odb $::env(TRIAL_ODB)
set report_file $::env(TRIAL_REPORT)

# With TRIAL_SPEF, a routed database is read with its extracted wires and propagated
# clocks instead, for the same report by clock pair.
read_corner slow
read_db $odb
set routed [info exists ::env(TRIAL_SPEF)]
if {$routed} {
  set ::clock_tree_built 1
}
read_constraints $flow_dir/rpr_fsu_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$routed} {
  read_spef $::env(TRIAL_SPEF)
} else {
  add_cross_uncertainty
  estimate_parasitics -placement
}

set report [open $report_file w]
if {$routed} {
  puts $report "timing of [file tail $odb], func mode, slow corner, propagated clocks, [file tail $::env(TRIAL_SPEF)]"
} else {
  puts $report "trial timing of [file tail $odb], func mode, slow corner, ideal clocks,\
    [format %.2f $::grade_cross_skew] ns more setup uncertainty between clocks"
}

# standard cells, taps and fill aside
set cells 0
set area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts $report [format "cells %d, area %.0f um2" $cells $area]

proc pair_line {report label ends} {
  set worst 1e30
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [$end slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {[llength $ends] == 0} {
    return
  }
  puts $report [format "pair %-28s wns %8.3f tns %10.3f failing %6d endpoints %6d" $label \
    [expr {$worst * 1e9}] [expr {$total * 1e9}] $failing [llength $ends]]
}

proc ends_of {args} {
  return [find_timing_paths {*}$args -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max 1e30]
}

set clocks {clk_core clk_ringlet clk_cfg}
set registers [all_registers]
foreach launch $clocks {
  foreach capture $clocks {
    pair_line $report "$launch>$capture" \
      [ends_of -from [get_clocks $launch] -through [all_registers -data_pins] -to [get_clocks $capture]]
  }
}
foreach clock $clocks {
  pair_line $report "in>$clock" [ends_of -from [all_inputs] -to [get_clocks $clock]]
  pair_line $report "$clock>out" [ends_of -from [get_clocks $clock] -to [all_outputs]]
}
# register to register, macros included, by pair again without the -through filter
foreach launch $clocks {
  foreach capture $clocks {
    pair_line $report "all $launch>$capture" [ends_of -from [get_clocks $launch] -to [get_clocks $capture]]
  }
}

proc unit_of {name} {
  set parts [split $name /]
  return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "(top)"}]
}

puts $report ""
puts $report "worst endpoints"
set paths [find_timing_paths -path_delay max -group_path_count 60 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -slack_max 1e30 -sort_by_slack]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set launch [get_name [get_property $path startpoint_clock]]
  set capture [get_name [get_property $path endpoint_clock]]
  puts $report [format "%8.3f %-11s %-11s %-14s %-14s %s -> %s" [expr {[$path slack] * 1e9}] $launch $capture \
    [unit_of $start] [unit_of $end] $start $end]
}
close $report

report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 \
  > [file rootname $report_file]_paths.rpt
puts [exec cat $report_file]
