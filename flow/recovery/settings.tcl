# Settings of the recovery variant (release 1.2) that differ from the flow's
# (flow/settings.tcl, which is read first). Each names the record that gave it.

# placement repair
# drive of a long-wire repeater before setup repair (runs/recovery_placement.rst)
set repeater_cell sg13g2_buf_2

# hold
set port_delay_cell sg13g2_dlygate4sd3_1

# clock eco on the routed database
# A leaf whose latest sink at the slow corner is earlier than its domain's floor (ns)
# gets up to clock_pad_leaf_chain pad buffers in front, one for each pad step that it
# leads the floor by. Run signoff_eighth raised the clk_core floor to 2.28 ns with two
# pads a leaf, and its reroute made the padded west-strip leaves 0.75 ns later; trial
# cktrial on the same route with the flow's floor and one pad a leaf came out better
# (0.547 against 0.694 ns between clocks, runs/clock_split.rst), so that is kept.
set clock_pad_floor {clk_core 2.20 clk_ringlet 2.20 clk_cfg 2.20}
set clock_pad_step 0.09
set clock_pad_leaf_chain 1

# ECO route: antenna repair rounds after the detailed route
set antenna_rounds 4

# clock tree limits of release 1.2, read by the clock report
set insertion_limit_core 2.65
set insertion_limit_divided 2.95
set skew_limit_domain 0.55
set skew_limit_cross 0.45

# tree stage
# A functional clock gate whose latest sink is later than its domain's median by more
# than the margin (ns) is driven from higher up the tree, through one clock buffer
# whose delay the estimate takes as the stage delay, in up to the given rounds
# (runs/clock_gate_lift.rst).
set clock_gate_lift_margin 0.0
set clock_gate_lift_stage 0.10
set clock_gate_lift_rounds 3
