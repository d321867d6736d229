# floorplan
set utilization 0.50
set aspect_ratio 1.4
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
set tie_fanout 8
set port_buffer sg13g2_buf_4
set repair_dont_use {sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_* sg13g2_dfrbpq_*
  sg13g2_sdfrbp_* sg13g2_sdfbbp_* sg13g2_dllrq_* sg13g2_dlhq_* sg13g2_dlhr* sg13g2_dllr* sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_*}

# scan
set scan_chains 8
set scan_flop sg13g2_sdfrbpq_1
