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

# routing
# Nets that connect to no spare island keep their Metal2 this far (um) from the pins of
# the islands' gates, so that a later metal-only change can reach every spare gate
# (Release 2.0 plan, Floorplan, clock tree and spares). The spare cell check measures
# it with --keepout, and the last ECO stage's keep-out route keeps it.
set spare_keepout 0.35
# A round of the keep-out route that gives diodes to nets over the antenna rule also
# routes again the nets with Metal2 within this distance (um) of a diode.
set keepout_diode_reach 1.0
