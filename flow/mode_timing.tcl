source [file join [file dirname [info script]] stage.tcl]
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set odb $::env(TIMING_ODB)

read_corner $corner
read_db $odb
set ::clock_tree_built 1
read_constraints $flow_dir/rpr_fsu_$mode.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# worst and total slack by capture clock
set report [open $stage_dir/timing_${mode}_$corner.rpt a]
foreach check {max min} {
  foreach clock [all_clocks] {
    set ends [find_timing_paths -to $clock -path_delay $check \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30]
    if {[llength $ends] == 0} {
      continue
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
    puts $report [format "%-26s %-8s %-5s %-6s %-12s wns %8.3f tns %10.3f failing %6d" [file tail $odb] $mode $corner \
      [expr {$check eq "max" ? "setup" : "hold"}] [get_name $clock] [expr {$worst * 1e9}] [expr {$total * 1e9}] $failing]
  }
}
close $report
puts [exec cat $stage_dir/timing_${mode}_$corner.rpt]
