# floorplan
# The outline is fixed (Floorplan in the specification): the core that a 50% starting
# utilization in a 1.4:1 rectangle gave at RTL freeze, so that a synthesis or repair
# change no longer moves it. The die is the core with a 10.08 um margin all round,
# rounded to whole rows at the south and north edges.
set core_width 1384.80
set core_height 1939.14
set die_margin 10.08

# macros
set column_west_share 0.49
set channel_height 80.0
set macro_halo 15.0


# pins
set clock_pin_span 120.0
set pass_pin_span 150.0

# power grid
set rail_width 0.44
set strap_metal5_width 2.0
set strap_metal5_pitch 40.0
set strap_metal5_track_limit 0.15
set strap_top_width 5.0
set strap_top_pitch 75.6
set strap_top_offset 13.6

# placement
set signal_layers {Metal2 Metal5}
set place_density 0.55

# placement repair
set repair_slew_margin 20
set repair_cap_margin 20
# Routed long nets ran up to twice their estimated length round the macros and through
# the crowded strips, so long wires get repeaters before timing repair sees them.
set repair_max_wire_length 400
set macro_output_buffer sg13g2_buf_8
set macro_input_buffer sg13g2_buf_4
set macro_input_distance 300.0
set tie_fanout 8
set port_buffer sg13g2_buf_4
# Extracted routes read 1.5 to 2.6 ns worse at the slow corner than the placement
# estimate on long cross-die nets, so repair before routing keeps a margin.
set repair_setup_margin 0.3
set repair_dont_use {sg13g2_buf_1 sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_* sg13g2_dfrbpq_*
  sg13g2_sdfrbp_* sg13g2_sdfbbp_* sg13g2_dllrq_* sg13g2_dlhq_* sg13g2_dlhr* sg13g2_dllr* sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_*}

# scan
set scan_chains 8
set scan_flop sg13g2_sdfrbpq_1

# clock trees
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 300
set clock_gate_cluster_diameter 120
set clock_delay_buffer sg13g2_buf_8
set clock_delay_step 0.12
set clock_delay_stages 8
set clock_padding_cell sg13g2_dlygate4sd1_1
set clock_macro_padding_cell sg13g2_buf_8
set clock_padding_step 0.25
set clock_padding_passes 4
set clock_unit_offset 10.0
set hold_margin 0.05

# clock tree limits
set insertion_limit_core 2.7
set insertion_limit_divided 3.0
set skew_limit_domain 0.6
set skew_limit_cross 0.5

# routing
set route_adjustments {Metal2 0.45 Metal3 0.3 Metal4 0.1 Metal5 0.1}
set antenna_margin 30
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}

# clock eco on the routed database
# Slew limits at the slow corner. A register pin at 0.18 ns is about 0.15 ns at the
# typical corner on these wires.
set clock_sink_slew 0.18
set clock_branch_slew 0.30
set clock_branch_diameter 150.0
set clock_balance_window 0.33
# wire delay at the slow corner above which a late branch gets a driver of its own (ns)
set clock_lift_wire 0.12
# A late branch moves to a clock buffer within this distance (um) that brings it in
# earlier by the gain (ns); the wire is estimated per um at the slow corner.
set clock_lift_distance 150.0
set clock_lift_gain 0.15
set clock_lift_wire_per_um 0.0004
set clock_fanout_limit 8
# A leaf whose latest sink at the slow corner is earlier than the floor (ns) gets one
# pad buffer in front. The earliest clk_core leaves capture from the clk_ringlet
# reset's running flag, which arrives at 2.66 ns, and the limit between clocks is
# 0.5 ns (runs/clock_eco.rst).
set clock_pad_floor 2.20
set clock_pad_buffer sg13g2_buf_8
# Stages added to a domain's root delay chain: clk_cfg launches into the late
# clk_ringlet lookup registers 0.52 ns ahead of them (runs/clock_eco.rst).
set clock_pad_chains {cfg_delay 1}
set clock_padding_tolerance 0.03
set clock_padding_chain 4
set clock_padding_delays {sg13g2_buf_8 0.11 sg13g2_dlygate4sd1_1 0.30 sg13g2_dlygate4sd2_1 0.40 sg13g2_dlygate4sd3_1 0.70}

# eco on the routed database
set eco_setup_margin 0.02
set eco_strong_buffer sg13g2_buf_16
set eco_strong_cells {sg13g2_buf_8 sg13g2_buf_16}
set eco_strong_load 100.0
# share of a capacitance limit above which a net gets a strong driver
set eco_cap_ratio 0.9
