source [file join [file dirname [info script]] stage.tcl]
set mode $::env(SIGNOFF_MODE)
read_libraries
read_db $stage_dir/3_2_scan_chains.odb
read_constraints $flow_dir/rpr_fsu_$mode.sdc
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

report_tns
report_wns
puts "$mode mode checks passed"
