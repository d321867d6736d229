# deliberate bad input: a square core and signals up to TopMetal2

# floorplan
set core_width 1639.20
set core_height 1639.26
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
set signal_layers {Metal2 TopMetal2}
set place_density 0.55

# scan
set scan_chains 8
set scan_flop sg13g2_sdfrbpq_1
