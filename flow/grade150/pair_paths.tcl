# Worst setup path of each clock pair at the slow corner on a routed database with
# its extracted wires, for the record's excerpts. PAIRS_ODB and PAIRS_SPEF name the
# inputs, PAIRS_REPORT the report.
source [file join [file dirname [info script]] stage.tcl]
read_corner slow
read_db $::env(PAIRS_ODB)
set ::clock_tree_built 1
read_constraints $flow_dir/rpr_fsu_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_spef $::env(PAIRS_SPEF)

set report [open $::env(PAIRS_REPORT) w]
puts $report "worst setup path by clock pair, [file tail $::env(PAIRS_ODB)], func mode, slow corner, propagated clocks"
set clocks {clk_core clk_ringlet clk_cfg}
set worst {}
foreach launch $clocks {
  foreach capture $clocks {
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
      continue
    }
    set path [lindex $paths 0]
    foreach other $paths {
      if {[$other slack] < [$path slack]} {
        set path $other
      }
    }
    puts $report [format "%-12s %-12s %8.3f  %s -> %s" $launch $capture [expr {[$path slack] * 1e9}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    lappend worst [list [$path slack] $launch $capture]
  }
}
close $report

# full report of the three worst pairs
foreach item [lrange [lsort -real -index 0 $worst] 0 2] {
  lassign $item slack launch capture
  report_checks -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max -fields {fanout cap slew} \
    -digits 3 >> [file rootname $::env(PAIRS_REPORT)]_paths.rpt
}
