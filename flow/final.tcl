source [file join [file dirname [info script]] stage.tcl]
set ::clock_tree_built 1
load_stage $stage_dir/6_1_eco.odb
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

save_stage 6_final
write_def $stage_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $stage_dir/6_final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $stage_dir/6_final_pg.v

# timing with extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/6_final.spef
read_spef $stage_dir/6_final.spef
report_clock_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators

# cells without fill, macros included
set cells 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ni $fill_cells} {
    incr cells
  }
}
puts "final cells $cells"
