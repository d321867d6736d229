# Settings of the recovery variant (release 1.2) that differ from the flow's
# (flow/settings.tcl, which is read first). Each names the record that gave it.

# clock trees
# A leaf drives at most eight sinks within 60 um (runs/cell_account.rst).
set clock_leaf_buffer sg13g2_buf_8

# placement repair
# drive of a long-wire repeater before setup repair (runs/cell_account.rst)
set repeater_cell sg13g2_buf_2

# hold
set port_delay_cell sg13g2_dlygate4sd3_1

# clock tree limits of release 1.2, read by the clock report
set insertion_limit_core 2.65
set insertion_limit_divided 2.95
set skew_limit_domain 0.55
set skew_limit_cross 0.45
