source [file join [file dirname [info script]] stage.tcl]
load_stage $stage_dir/3_3_repair.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $repair_dont_use
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -placement
puts "before resizing"
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

# long-wire repeaters at the smallest drive
# repair_design sizes a long-wire repeater for the library's target slew, which gave
# sg13g2_buf_8 and sg13g2_buf_16 on every 400 um of switching data wire (8.3 mW in
# release 1.1.1). Each is set back to the repeater cell, and setup repair then sizes
# up only those on paths that need them.
set repeater [[ord::get_db] findMaster $repeater_cell]
set resized 0
foreach inst [[block] getInsts] {
  if {[regexp {^wire[0-9]+$} [$inst getName]] && [[$inst getMaster] getName] ne $repeater_cell} {
    $inst swapMaster $repeater
    incr resized
  }
}
puts "$resized long-wire repeaters set to $repeater_cell"
estimate_parasitics -placement

# clock nets kept, as in placement repair
set clock_nets {}
foreach net [[block] getNets] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GCLK A_CLK B_CLK}
        || ([string match */u_root_mux/u_cell [[$iterm getInst] getName]]
          && [[$iterm getMTerm] getName] in {A0 A1 X})} {
      lappend clock_nets $net
      $net setDoNotTouch 1
      break
    }
  }
}

unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin
foreach net $clock_nets {
  $net setDoNotTouch 0
}

estimate_parasitics -placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "after resizing"
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 3_4_resize
