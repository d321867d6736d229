# The grade150 variant (release 2.0, the 150 MHz grade) runs the planned variant's
# stage setup (release 1.3), then its own settings over those, and reads its own
# constraints: flow_dir names this folder, which holds the grade's functional SDC and
# links to the flow's shift and capture SDCs and to the other files that the scripts
# read from flow_dir. A stage script of this folder is either a script of its own or a
# link to the planned variant's script of the same name, which then reads these
# settings and constraints.
source [file join [file dirname [file normalize [info script]]] .. planned stage.tcl]
set grade_dir [file dirname [file normalize [info script]]]
source $grade_dir/settings.tcl
set flow_dir $grade_dir

# Placement times ideal clocks, so until the trees are built, paths between two clocks
# carry the skew between clocks that the release allows (0.45 ns) as setup uncertainty
# on top of the capture clock's own (Release 2.0 plan, Function and RTL). The stages
# that read a database from before the tree (placement, scan stitch and placement
# repair) apply it, and so does the trial's timing report.
proc add_cross_uncertainty {} {
  set clocks {clk_core clk_ringlet clk_cfg}
  foreach launch $clocks {
    foreach capture $clocks {
      if {$launch eq $capture} {
        continue
      }
      set own [dict get $::grade_setup_uncertainty $capture]
      set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup \
        [expr {$own + $::grade_cross_skew}]
    }
  }
}

# A script that sources another variant's stage setup first defines load_stage again.
if {[info commands planned_load_stage] ne ""} {
  rename planned_load_stage ""
}
rename load_stage planned_load_stage
proc load_stage {odb} {
  planned_load_stage $odb
  if {[file tail $odb] in {2_5_pdn.odb 3_1_place.odb 3_2_scan_chains.odb}} {
    add_cross_uncertainty
  }
}
