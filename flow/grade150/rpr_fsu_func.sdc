# Release 2.0, the 150 MHz grade: functional mode (test_mode 0, scan_en 0).
# The same constraints as the 133.3 MHz grade's functional mode, with clk_core at
# 6.667 ns, its /2 and /4 from the same divider, and setup uncertainty of 3% of each
# period, as the specification's Release 2.0 plan sets them. The port budgets stay in
# absolute ns, since the neighbours' delays do not shrink with this block's clock.

# clk_core
create_clock -name clk_core -period 6.667 [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_ringlet and clk_cfg
# Each is the root clock through a clock gate that passes every second or fourth root
# pulse, so it is high for half a root period. Both rise on root edge 1, the step of
# the down count out of 00.
create_generated_clock -name clk_ringlet \
  -source [get_ports clk_core] -master_clock clk_core -edges {1 2 5} \
  [get_pins u_clock_reset/u_ringlet_gate/u_cell/GCLK]
set_clock_uncertainty -setup 0.4 [get_clocks clk_ringlet]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ringlet]

create_generated_clock -name clk_cfg \
  -source [get_ports clk_core] -master_clock clk_core -edges {1 2 9} \
  [get_pins u_clock_reset/u_cfg_gate/u_cell/GCLK]
set_clock_uncertainty -setup 0.8 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# Functional mode holds the root multiplexer on clk_core, the domain clock gates on
# their divider enables and the scan flops on their data inputs.
set_case_analysis 0 [get_ports test_mode]
# See the comment above: scan shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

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
set core_outside [at_mean_arrival clk_core]
set ringlet_outside [at_mean_arrival clk_ringlet]
set cfg_outside [at_mean_arrival clk_cfg]

# ringlets, west
set ringlet_inputs [get_ports -filter "direction == input" {ringlet0_* ringlet1_*}]
set ringlet_outputs [get_ports -filter "direction == output" {ringlet0_* ringlet1_*}]
set_input_delay {*}$ringlet_outside -max 6.0 $ringlet_inputs
set_input_delay {*}$ringlet_outside -min 0.0 $ringlet_inputs
set_output_delay {*}$ringlet_outside -max 6.0 $ringlet_outputs
set_output_delay {*}$ringlet_outside -min 0.0 $ringlet_outputs

# client, east
set client_inputs [get_ports -filter "direction == input" client_*]
set client_outputs [get_ports -filter "direction == output" client_*]
set_input_delay {*}$core_outside -max 3.4 $client_inputs
set_input_delay {*}$core_outside -min 0.0 $client_inputs
set_output_delay {*}$core_outside -max 3.4 $client_outputs
set_output_delay {*}$core_outside -min 0.0 $client_outputs

# divider phase, east, timed like the client outputs
set_output_delay {*}$core_outside -max 3.4 [get_ports clock_phase*]
set_output_delay {*}$core_outside -min 0.0 [get_ports clock_phase*]

# configuration network, north
set cfg_inputs [get_ports -filter "direction == input" cfg_*]
set cfg_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$cfg_outside -max 15.0 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 15.0 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs

# traffic manager bus, north to south
set_input_delay {*}$core_outside -max 4.1 [get_ports pass_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports pass_in*]
set_output_delay {*}$core_outside -max 4.1 [get_ports pass_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports pass_out*]

# resets, each on its own domain's clock
set core_resets [get_ports {rst_n rst_core_n}]
set_input_delay {*}$core_outside -max 3.0 $core_resets
set_input_delay {*}$core_outside -min 0.0 $core_resets
set_input_delay {*}$ringlet_outside -max 6.0 [get_ports rst_ringlet_n]
set_input_delay {*}$ringlet_outside -min 0.0 [get_ports rst_ringlet_n]
set_input_delay {*}$cfg_outside -max 15.0 [get_ports rst_cfg_n]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports rst_cfg_n]

# test ports, static in this mode
set test_inputs [get_ports {scan_clk test_mode scan_en scan_in*}]
set_input_delay {*}$core_outside -max 3.0 $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max 3.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
