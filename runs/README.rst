Runs
====

Each row is one run of the flow. Slack is setup at the slow corner in ns, with ideal clocks up to placement and propagated clocks from the clock tree on, TNS in ns, and hold at the fast corner. From the clock tree on, each corner is timed in a session of its own. Overflow is the global router's total, and DRC counts the detailed router's markers. Cells include the nine macros and no fill. Area is the standard cell area. The trials of releases 2.0, 2.1 and 3.0 (grade150_t*, mend150_m*, filter1024_t*) count standard cells alone, taps aside, and time paths between clocks with 0.45 ns more uncertainty (runs/grade150_trial.rst, runs/mend150_trial.rst, runs/filter1024_trial.rst).

===================== ========================== ================ ======================================================= ============ ============================== ========= ======= ======= ======================
run                   commit or state            stage reached    WNS per clock (core, ringlet, cfg, shift)               TNS func     hold                           overflow  DRC     cells   area (um2)
===================== ========================== ================ ======================================================= ============ ============================== ========= ======= ======= ======================
placement_repair      46d396b and repair stage   3_3_repair       -1.672, -0.061, 10.072, 20.114                          -48.84       -0.568                         not run   not run 26,926  588,306
add_depth_16          as above, ADD_DEPTH 16     3_3_repair       -1.849, -0.357, 10.361, 18.962                          -57.02       -0.585                         not run   not run 27,837  627,020
metal5_grid           46d396b, trial grid        2_5_pdn failed   none                                                    none         none                           none      none    none    none
placement_d16         parallel check, depth 16   3_3_repair       0.268, 0.778, 10.786, 21.117                            0.00         -0.593                         not run   not run 28,642  637,843
clock_tree_first      e49a52a and tree stages    4_2_hold         0.025, 0.185, 1.398, 17.796                             0.00         0.046, shift -1.451            not run   not run 33,526  784,966
global_route_first    e49a52a and route stages   5_1_grt halted   -2.334, -5.118, -1.266, not run                         -85.30       -2.318                         4,771     not run 33,526  784,966
ci_6baa82d            6baa82d, clean checkout    3_3_repair       0.141, 0.312, 10.435, 21.402                            0.00         -0.619                         not run   not run 29,039  641,780
clock_tree_second     3311ebb                    4_2_hold         0.005, 0.068, 1.315, 20.362                             0.00         0.051, shift and capture 0.050 not run   not run 35,826  803,329
shared_window_first   8da54f9, shared window     3_3_repair       -0.018, -0.058, 9.294, not read                         -0.25        not read                       not run   not run not rea d not read
shared_window         353c468, shared window     3_3_repair       0.760, 0.415, 9.769, 20.600                             0.00         -0.263                         not run   not run 30,645  671,500
reset_hold            99714f4                    3_3_repair       0.371, 0.541, 8.681, 14.425 (core from ringlet -0.013)  -0.02        -0.588                         not run   not run 29,715  646,347
global_route_second   d069135, trial route       5_2_route        GRT: -0.257, 0.049, -0.962, not run                     -5.89        not read                       0         0       33,738  not read
route_final           8f81519                    6_final          GRT: -0.430, -0.987, -0.575, not run                    -16.19       not read                       0         0       40,528  not read
signoff_first         8f81519, sign-off          whole run        func -2.111 (all clocks), shift and capture met         -64.47       -0.390 slow, -0.183 fast       0         9,485   40,528  not read
signoff_second        8f81519 RTL, reordered ECO sign-off, no DRC func -2.202 (all clocks), shift and capture met         -77.41       -0.348 slow, -0.155 fast       0         clean   40,528  not read
timing_model          signoff_second database    views            not run                                                 not run      not run                        not run   not run 40,528  not read
eco_parasitics        signoff_second database    6_final, read    func -2.202 (all clocks), equal to sign-off             not read     -0.348 slow, -0.155 fast       not run   not run 40,528  not read
eco_route_first       7a05573 minus session grt  6_final, opens   func -0.477 (all clocks), 590 nets unrouted             -2.86        not judged (open nets)         not run   2 short 40,999  not read
eco_route             7a05573                    6_final          func -0.860 (all clocks), shift and capture met         -7.92        -0.134 slow, -0.059 fast       not run   clean   41,118  not read
clock_tree_third_a    c74769b, domain gates      5_2_route        sign-off: func -1.958 (clk_core), 352 endpoints         unread       -0.224 fast                    0         0       unread  unread
clock_tree_third_b    before 86ced75             5_2_route        sign-off: func -2.626 (clk_ringlet), 48 endpoints       unread       -0.144 fast                    0         0       unread  unread
clock_tree_third_c    86ced75                    5_2_route        sign-off: func -2.553 (clk_ringlet), 34 endpoints       unread       -0.148 fast                    0         0       unread  unread
clock_tree_third_d    eb8a8f6                    5_2_route        sign-off: func -1.963 (clk_ringlet), 36 endpoints       unread       -0.079 fast                    0         0       unread  unread
clock_tree_third_e    2f3bf1b                    5_2_route        ECO reading: func -2.227, shift and capture met         unread       -0.146 fast                    0         0       unread  unread
signoff_third         2f3bf1b, ECO of e6f57d4    whole run        func -0.883 (clk_ringlet), shift and capture met        -7.55        met, +0.013 fast               0         clean   37,708  848,268
clock_eco             a5a5843, wires pass        5_3_clock        clock report only, slow insertion met                   unread       unread                         unread    0       unread  unread
long_wires_a          before a0f7775, strips     6_final          sign-off: func -0.777 (clk_ringlet), 18 endpoints       unread       -0.184 slow (SRAM input)       0         unread  unread  unread
long_wires_b          a0f7775, no clock stage    6_final          sign-off: func +0.074, shift and capture met            0.00         -0.188 fast                    0         unread  38,842  unread
signoff_fourth        308a84a, clean checkout    whole run        func +0.040 (all clocks), shift and capture +11.153     0.00         met, +0.051 fast               0         clean   38,821  878,875
eco_capacitance       29b1945, fourth clock db   6_final          sign-off: func +0.020 (all clocks), 6 threads           unread       met, +0.052 fast               unread    unread  unread  unread
clock_lift            bee17b8, lift by hand      5_3_clock        clock report only, both corners met                     unread       unread                         unread    0       unread  unread
signoff_fifth         1edebc7, clean checkout    whole run        func +0.072 (all clocks), shift and capture +11.253     0.00         met, +0.051 fast               0         clean   38,922  881,971
clock_pad_floor       1edebc7 and patch, 6 thr.  whole run        func +0.029 (all clocks), clock report missed           0.00         met, +0.050 fast               unread    clean   38,983  883,428
hop_eco_trial         b847f7d, ECO on 1.0        6_final, opens   sign-off: func +0.072 (all clocks), 2 nets open         0.00         met, +0.051 fast               unread    0       38,924  881,989
hop_eco               1b55829, ECO on 1.0        6_final          sign-off: func +0.072 (all clocks), shift +11.254       0.00         met, +0.051 fast               unread    0       38,924  881,989
signoff_sixth         5850471, release 1.1       whole run        func +0.072 (all clocks), shift and capture +11.254     0.00         met, +0.051 fast               unread    clean   38,924  881,989
eco_route_corridor    hop_eco + patch            ECO route only   not timed, 8 nets rerouted                              unread       unread                         unread    0       38,924  unread
eco_gate_clearance    hop_eco + two patches      ECO route only   not timed, 8 nets rerouted                              unread       unread                         unread    0       38,924  unread
eco_route_upper       hop_eco + patch            ECO route only   not timed, 8 nets rerouted                              unread       unread                         unread    0       38,924  unread
held_sites            fdbebdd draft, sixth build ECO route only   not timed, 5 router violations left                     unread       unread                         unread    5       38,924  unread
held_paths            fdbebdd, sixth build       6_final          ECO timing: func +0.072 (all clocks), 6 nets rerouted   0.00         met, +0.051 fast               unread    0       38,924  unread
held_eco              32a3690, sixth build       whole run        func +0.072 (all clocks), shift and capture +11.253     0.00         met, +0.051 fast               unread    clean   38,924  881,989
signoff_seventh       288c368, release 1.1.1     whole run        func +0.072 (all clocks), shift and capture +11.253     0.00         met, +0.051 fast               unread    clean   38,924  881,989
cell_account          288c368 build, read only   6_final, read    not run                                                 unread       unread                         unread    unread  38,924  881,989
metal5_grid_core      16310a8 grid, 1.1.1 dbs    5_1_grt, grid    not run                                                 unread       unread                         0         unread  unread  unread
clock_split           1.1.1 route, recovery      5_3_clock        clock report only, 0.458 ns across (slow)               unread       unread                         unread    0       unread  unread
recovery_grt          8e78bcd tree trial 4 thr   5_1_grt          placement: 0.335 (all clocks) at 3_4_resize             0.00         0.045 func, 0.044 capture      0         not run 37,019  unread
dev12                 8e78bcd, tree trial        6_1_eco, stopped ECO reading: func +0.088 after setup repair             unread       unread                         0         0       unread  unread
signoff_eighth        92aec5b, release 1.2 try   whole run        func -0.281 (clk_ringlet), shift and capture +11.141    -1.67        met, +0.044 fast               0         clean   39,045  881,838
cktrial               eighth route, flow floor   5_3_clock        clock report only, 0.547 ns across (slow)               unread       unread                         unread    0       unread  unread
repair_fix            3a3e2f9, 4 threads         4_1_cts          tree stage: 0.061, 0.187, 0.291, not run                0.00         not run                        not run   not run unread  unread
clock_gate_lift       39b0c83 placement, 4 thr.  4_1_cts          tree stage only: 0.441 ns across (slow, estimate)       unread       unread                         unread    unread  unread  unread
gate_lift_routed      ninth wires pass + patch   5_3_clock        clock report only, 0.666 ns across (slow)               unread       unread                         unread    unread  unread  unread
signoff_ninth         713ae57, release 1.2 try   whole run        func +0.078 (all clocks), shift and capture +12.221     0.00         met, +0.042 fast               0         clean   39,599  851,801
clock_plan t1-t21     ninth and 1.3 placements   4_1_cts          tree stage: 0.294 ns across at t21 (slow, estimate)     unread       unread                         unread    unread  unread  unread
clock_plan r1         f5d95c7, t18 tree stage    5_3_clock        clock report: 0.623 ns across (slow)                    unread       unread                         0         0       37,244  776,302
clock_plan r2         t20 tree stage             5_3_clock        clock report: 0.416 ns across, limits met               unread       unread                         0         0       unread  unread
clock_plan r3         9f80e8d, fixed names       5_3_clock        clock report: 0.408 across, core 2.736 ns               unread       unread                         0         0       unread  unread
signoff_tenth         9f80e8d, 1.3 attempt       whole run        func -0.617 (gate copy enable)                          unread       -0.022 fast                    0         clean   38,255  787,740
signoff_eleventh      5fbe893, 1.3 attempt       6_1_eco stopped  clock report at 5_3: 0.380 across, core 2.707 ns        unread       unread                         0         0       unread  unread
signoff_twelfth       9877699, 1.3 attempt       whole run        func +0.091 (all clocks), clock limits met              unread       +0.009 fast (shift, capture)   0         clean   38,602  792,305
signoff_thirteenth    9707724, 1.3 attempt       6_1_eco stopped  equal to signoff_twelfth to ECO step 9                  unread       unread                         0         0       unread  unread
signoff_fourteenth    a5bfbb9, 1.3 attempt       5_2 stopped      none                                                    none         none                           0         none    none    none
signoff_fifteenth     012a29d, release 1.3       whole run        func +0.091 (all clocks), shift and capture +12.759     0.00         met, +0.048 fast               0         clean   38,606  792,363
release_1_3           012a29d, release run       sign-off only    signoff --release on the same database: PASS            unread       met, +0.048 fast               unread    clean   38,606  792,363
status_trials         s1 to s4, release 1.3 db   6_2_eco of 1.4   ECO route trials: guides, held wires, jumpers            unread       unread                         none      s2: 2   38,606  792,363
status_trial_signoff  tree before 9d23246, s4 db sign-off only    FAIL on nets_rerouted 18 (placeholder 0) and record     0.00         met, +0.048 fast               none      clean   38,606  792,363
signoff_sixteenth     65c4755, release 1.4       whole run        func +0.091 (all clocks), shift and capture +12.758     0.00         met, +0.048 fast               0         clean   38,606  792,363
release_1_4           65c4755, release run       sign-off only    signoff --release on the same database: PASS            unread       met, +0.048 fast               unread    clean   38,606  792,363
grade150_t0           e17f64f, 150 MHz trial     3_3_repair       core -1.014, core>ringlet -0.390, ringlet>core -0.810   -5.34        not timed                      not run   not run unread  unread
grade150_t1           1efda08, capture flops     3_3_repair       core -1.007, core>ringlet -0.390, ringlet>core -0.809   unread       not timed                      not run   not run 34,096  715,587
grade150_t2           512ec70, patches 01 to 04  3_3_repair       ringlet -0.013, every other pair +0.292 or more         -0.013       not timed                      not run   not run 35,465  726,547
grade150_t3           ef445dd, patch 05          3_3_repair       core>ringlet +0.244, every other pair +0.264 or more    0.00         not timed                      not run   not run 35,700  728,405
signoff_seventeenth   320496f, release 2.0       whole run        func +0.099 (all clocks), shift and capture +14.387     0.00         met, +0.051 fast               0         clean   39,070  793,297
signoff_eighteenth    47dfef1 to 3dffe87, 2.0    whole run        func +0.111 (all clocks), shift and capture +14.361     0.00         met, +0.045 fast               0         clean   39,085  792,920
signoff_nineteenth    e5dcb9d, clean checkout    whole run        func +0.111 (all clocks), shift and capture +14.361     0.00         met, +0.045 fast               0         clean   39,085  792,920
keepout_k1            scratch route, 6_2_eco     keep-out route   func -0.012 (ringlet>core), flow's extraction           unread       +0.035 fast                    not run   0       unread  unread
keepout_k3            own guides, 6_2_eco        keep-out route   func +0.104 (all clocks), flow's extraction             unread       +0.054 fast (func)             not run   0       unread  unread
signoff_twentieth     d2bd205, release 2.0       whole run        func +0.104 (all clocks), shift and capture +14.341     0.00         met, +0.039 fast               0         clean   39,112  793,067
release_2_0           d2bd205, release run       sign-off only    signoff --release on the same database: PASS            unread       met, +0.039 fast               unread    clean   39,112  793,067
filter1024_t1         before 6b5d281             3_3_repair       core -0.032, ringlet +0.140, others +0.292 or more      -0.032       not timed                      not run   not run 34,803  723,966
filter1024_t2         before 6b5d281, timing     3_3_repair       core>ringlet -0.329, others +0.302 or more              -4.253       not timed                      not run   not run 34,929  717,655
filter1024_t3         before 6b5d281, density    3_3_repair       ringlet +0.078, core -0.010, core>ringlet +0.147        -0.010       not timed                      not run   not run 34,572  721,371
filter1024_t4         6b5d281                    3_3_repair       ringlet +0.270, every other pair +0.306 or more         0.00         not timed                      not run   not run 34,918  717,497
signoff_twentyfirst   6b5d281, release 3.0       whole run        func -0.281 (ringlet), shift and capture +12.305        -1.608       met, +0.049 fast               0         clean   38,617  788,482
filter1024_t6         87d1557, patch 04          3_3_repair       core>ringlet -0.234, every other pair +0.289 or more    -0.638       not timed                      not run   not run 35,560  722,057
filter1024_t7         87d1557, wirelength        3_3_repair       core -0.451, ringlet>core +0.062                        -0.451       not timed                      not run   not run 35,378  728,429
signoff_twentysecond  87d1557, release 3.0       6_1_eco stopped  ECO: -1.875 routed, -0.651 after setup session          unread       unread                         0         unread  unread  unread
signoff_twentythird   963ab9d, release 3.0       6_2_eco stopped  ECO: -1.875 routed, -0.881 after its last route         unread       unread                         0         unread  unread  unread
mend150_m1            before 6e44c96, 2.1 trial  3_3_repair       core>ringlet -2.972 (copy writer and counter 3)         -65.11       not timed                      not run   not run 36,483  737,142
mend150_m2            6e44c96, release 2.1       3_3_repair       ringlet>core +0.218, every other pair +0.263 or more    0.00         not timed                      not run   not run 36,285  735,182
mend150_first_layout  6e44c96, working build     6_2_eco stopped  ECO: -3.396 routed, -0.088 after its last route         unread       met, +0.036 fast               0         0       unread  unread
mend150_m3            92d90d3, counters TWICE    3_3_repair       cfg>ringlet +0.263, every other pair +0.276 or more     0.00         not timed                      not run   not run 36,359  734,970
signoff_twentyfourth  92d90d3 and 7ae5b5e, 2.1   6_2_eco stopped  ECO: -1.724 routed, -0.071 after its last route         unread       met in the ECO sessions        0         0       unread  unread
mend150_m4            patch 05, window select    3_3_repair       ringlet +0.486, every other pair +0.272 or more         0.00         not timed                      not run   not run 36,412  734,598
keepout_k4            dc8591c, twentyfourth's DB keep-out route   not timed: freed 1 held net, all pins clear             unread       not timed                      not run   0       unread  unread
signoff_twentyfifth   dc8591c to a973b57, 2.1    whole run        func +0.240 (core), shift and capture +16.269           0.00         met, +0.057 fast               0         clean   40,231  810,166
signoff_twentysixth   c204535, 2.1, clean run    whole run        func +0.240 (core), shift and capture +16.269           0.00         met, +0.057 fast               0         clean   40,231  810,166
release_2_1           c204535, release runs      sign-off only    signoff --release, 150 and 133.3 MHz: PASS              unread       met, +0.057 fast               unread    clean   40,231  810,166
antenna_strict        4da7600 and 0d353f9, GDS   strict deck      2.1: SRAM gate 222.4 (rule 200); 2.1.1: none over       not timed    not timed                      not run   clean   40,231  810,166 and 824,329
signoff_twentyseventh 0d353f9 and 44f8cb4, 2.1.1 whole run        func +0.237 (core), shift and capture +16.269           0.00         met, +0.056 fast               0         clean   42,833  824,329
signoff_twentyeighth  44f8cb4, 2.1.1, clean run  whole run        func +0.237 (core), shift and capture +16.269           0.00         met, +0.056 fast               0         clean   42,833  824,329
release_2_1_1         44f8cb4, release runs      sign-off only    signoff --release, 150 and 133.3 MHz: PASS              unread       met, +0.056 fast               unread    clean   42,833  824,329
===================== ========================== ================ ======================================================= ============ ============================== ========= ======= ======= ======================
