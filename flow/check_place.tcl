source [file join [file dirname [info script]] stage.tcl]
set mode $::env(SIGNOFF_MODE)
read_libraries
read_db $stage_dir/3_3_repair.odb
if {[info exists ::env(SDC)]} {
  read_constraints $::env(SDC)
} else {
  read_constraints $flow_dir/rpr_fsu_$mode.sdc
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# every endpoint constrained
# check_setup returns 1 when it finds nothing
set clean [check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks]
if {!$clean} {
  error "$mode mode: check_setup found unconstrained or unclocked points"
}
tee -quiet -variable paths {report_checks -unconstrained -format end -path_delay max}
if {[regexp {unconstrained} $paths]} {
  puts $paths
  error "$mode mode: unconstrained paths"
}

# macros and supplies
source $flow_dir/macro_check.tcl
# cells are not yet on their rows, so the grid is judged without them here and with
# the macros in the power grid stage
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
foreach inst [macro_instances] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

# setup at the slow corner for each pair of launch and capture clocks
proc clock_pair_slack {from to} {
  set ends [find_timing_paths -from $from -to $to -path_delay max -corner slow \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30]
  if {[llength $ends] == 0} {
    return ""
  }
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
  return [format "%-12s %-12s %8d %8.3f %10.2f %8d" [get_name $from] [get_name $to] \
    [llength $ends] [expr {$worst * 1e9}] [expr {$total * 1e9}] $failing]
}

set report [open $stage_dir/timing_$mode.rpt w]
puts $report [format "%-12s %-12s %8s %8s %10s %8s" launch capture endpoints wns tns failing]
foreach from [all_clocks] {
  foreach to [all_clocks] {
    set line [clock_pair_slack $from $to]
    if {$line ne ""} {
      puts $report $line
    }
  }
}
close $report
puts [exec cat $stage_dir/timing_$mode.rpt]
report_worst_slack -min -digits 3

# cells without fill, macros included
set cells 0
foreach inst [[block] getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]] && ![string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    incr cells
  }
}
puts "placed cells $cells"
puts "$mode mode checks passed"
