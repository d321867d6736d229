# Settings of the planned variant (release 1.3) that differ from the recovery
# variant's (flow/recovery/settings.tcl, read first).

# clock plan (Clock trees in the specification)
# Sinks west of the split lie in the west strip's tree, the others in the east strip's.
set clock_plan_split_x 700.0
set clock_head_size 16
set clock_head_leaves 2
set clock_head_diameter 250.0
set clock_gated_diameter 350.0
set clock_leaf_cell sg13g2_buf_4
set clock_gated_leaf_cell sg13g2_buf_8
# The free head's delay cell matches a gate copy's delay with its two leaves.
set clock_free_cell sg13g2_dlygate4sd1_1
set clock_side_min_heads 8
set clock_tap_size 4
# node cells by height above the taps
set clock_node_cells {sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set clock_pass_cell sg13g2_buf_4
set clock_align_step 0.19
set clock_estimate_layer Metal4
set clock_trunk_cell sg13g2_buf_16
# twice the Metal2 to Metal5 minimum width and spacing
set clock_trunk_width 0.4
set clock_trunk_spacing 0.42
set clock_port_cell sg13g2_buf_16

# spare cells
set spare_islands 40
set spare_cells {sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_mux2_1 1 sg13g2_a21oi_1 1 sg13g2_buf_4 1 sg13g2_sdfrbpq_1 1}

# high-fanout trees
# A net with more loads than the first figure is planned when a port or the clock and
# reset unit drives it, and any net with more than the second.
set fanout_tree_min_loads 64
set fanout_tree_large_loads 256
set fanout_tree_sources {u_clock_reset/*}
set fanout_tree_leaf_cell sg13g2_buf_2
set fanout_tree_leaf_loads 8
set fanout_tree_leaf_reach 150.0
# Branches and taps are built one and two loads short of the limit, so that the clock
# gate copies of the tree stage find room.
set fanout_tree_branch_loads 7
set fanout_tree_tap_loads 6
set fanout_tree_tap_pitch 250.0
set fanout_tree_root_reach 165.0
# Every tree net stays within this reach (um) of its driver, below the long-wire limit
# of placement repair, which would otherwise put repeaters into it.
set fanout_tree_reach 330.0
# Cells are rated at the load (pF) that gives about 0.25 ns of output transition at
# the slow corner.
set fanout_tree_cells {sg13g2_buf_4 0.15 sg13g2_buf_8 0.30 sg13g2_buf_16 0.60}
set fanout_tree_trunk_cells {sg13g2_buf_8 0.30 sg13g2_buf_16 0.60}
# check limits: slew (ns) and share of the capacitance limit
set fanout_tree_slew_limit 0.5
set fanout_tree_load_share 0.5

# clock stage trim pass (flow/planned/clock_trim.tcl): the spread of the three domains'
# clock pins together that it stops at (ns), and the most steps that it takes
set clock_trim_target 0.40
set clock_trim_steps 800
