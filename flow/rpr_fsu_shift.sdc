# scan shift: test_mode 1, scan_en 1

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# Shift puts every flop, the divider's included, on scan_clk through the root
# multiplexer and the domain clock gates, which test_mode holds open.
set_case_analysis 1 [get_ports test_mode]
# See the comment above: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# every port but the scan clock
set shift_inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_full_name $port] ne "scan_clk"} {
    lappend shift_inputs $port
  }
}
set_input_delay {*}$scan_outside -max 12.0 $shift_inputs
set_input_delay {*}$scan_outside -min 0.0 $shift_inputs
set_output_delay {*}$scan_outside -max 12.0 [all_outputs]
set_output_delay {*}$scan_outside -min 0.0 [all_outputs]
