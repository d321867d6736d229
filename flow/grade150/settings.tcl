# Settings of the grade150 variant (release 2.0) that differ from the planned
# variant's (flow/planned/settings.tcl, read first).

# clocks of the grade (its functional SDC): setup uncertainty by clock, and the skew
# between clocks that placement adds to paths between two clocks (ns)
set grade_setup_uncertainty {clk_core 0.2 clk_ringlet 0.4 clk_cfg 0.8}
set grade_cross_skew 0.45

# placement
# capture flops of the copy banks' read data, placed at their pins
set capture_bank_master RM_IHPSG13_2P_256x32_c2_bm_bist
set capture_bank_pins B_DOUT*

# clock stage trim pass: the slew of a clock pin at the slow corner that a step may
# reach (ns). Run signoff_seventeenth read 0.267 ns at the slow corner against 0.164 ns
# at the typical one on the same pin, so 0.22 ns keeps sign-off's 150 ps at typical.
set clock_trim_slew_limit 0.22
