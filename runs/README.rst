Runs
====

Each row is one run of the flow. Slack is setup at the slow corner with ideal clocks in ns, TNS in ns, and hold at the fast corner. Cells include the nine macros and no fill. Area is the standard cell area.

===================== ========================= ============== ======================================================= ============ ======= ========= ======= ====== ======================
run                   commit or state           stage reached  WNS per clock (core, ringlet, cfg, shift)               TNS func     hold    overflow  DRC     cells  area (um2)
===================== ========================= ============== ======================================================= ============ ======= ========= ======= ====== ======================
placement_repair      46d396b and repair stage  3_3_repair     -1.672, -0.061, 10.072, 20.114                          -48.84       -0.568  not run   not run 26,926 588,306
add_depth_16          as above, ADD_DEPTH 16    3_3_repair     -1.849, -0.357, 10.361, 18.962                          -57.02       -0.585  not run   not run 27,837 627,020
metal5_grid           46d396b, trial grid       2_5_pdn failed none                                                    none         none    none      none    none   none
placement_d16         parallel check, depth 16  3_3_repair     0.268, 0.778, 10.786, 21.117                            0.00         -0.593  not run   not run 28,642 637,843
===================== ========================= ============== ======================================================= ============ ======= ========= ======= ====== ======================
