# Settings of the recovery variant (release 1.2) that differ from the flow's
# (flow/settings.tcl, which is read first). Each names the record that gave it.

# placement repair
# drive of a long-wire repeater before setup repair (runs/recovery_placement.rst)
set repeater_cell sg13g2_buf_2

# hold
set port_delay_cell sg13g2_dlygate4sd3_1

# clock eco on the routed database
# A leaf whose latest sink at the slow corner is earlier than its domain's floor (ns)
# gets up to two pad buffers in front, one for each pad step that it leads the floor
# by. The earliest clk_core leaves capture from the clk_ringlet reset's running flag,
# which arrives at about 2.68 ns, against 0.45 ns between clocks (runs/clock_pad_floor.rst).
set clock_pad_floor {clk_core 2.28 clk_ringlet 2.20 clk_cfg 2.20}
set clock_pad_step 0.09
set clock_pad_leaf_chain 2

# clock tree limits of release 1.2, read by the clock report
set insertion_limit_core 2.65
set insertion_limit_divided 2.95
set skew_limit_domain 0.55
set skew_limit_cross 0.45
