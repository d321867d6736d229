Release 1.3 clock plan: tree-stage and routed trials
====================================================

Release 1.2's tree came from the tree builder, with every gated net built as a tree of its own below a weak ``sg13g2_slgcp_1`` that hung on a leaf like a register. Its balance rested on leaf pads, delay stages and lifts, and once routed it reached 0.688 ns of ``clk_core`` skew and 0.655 ns between clocks (run signoff_ninth's 5_2_route). Release 1.3 builds the tree by plan (Clock trees in the specification): quadrant trees of hand-placed buffers, a copy of each clock gate at every group of its registers, and a delay cell in the copy's place for free registers, so that every sink sits behind the same cells.

Trials t1 to t21 ran ``flow/planned/cts.tcl`` alone on a placed database, each with the settings of its row over the committed ones, and were judged with the clock report on placement parasitics and with ``flow/planned/clock_power.tcl`` (clock network power at typical on run signoff_ninth's workload activity, each gate copy taking its gate's activity). t1 to t15 used release 1.2's placement (3_3_repair of run signoff_ninth, identical to release 1.3's placement before the spare cells and the planned fanout trees); t16 on used release 1.3's own placement. Figures in ns at the slow corner; "between" is the worst skew over the register pairs of paths between two clocks, slow and fast.

===== ================================================================== =========== =========== =========== ============= =====
trial change                                                             clk_core    clk_ringlet clk_cfg     between       mW
===== ================================================================== =========== =========== =========== ============= =====
t1    two strips, binary levels, one leaf a head                         2.709-3.009 2.770-3.051 2.538-2.732 0.451 / 0.289 -
t1b   levels of up to four children, one trunk repeater                  2.185-2.589 2.231-2.484 2.063-2.263 0.397 / 0.259 14.24
t2    ``sg13g2_buf_4`` leaves, ``sg13g2_buf_2`` free heads               2.183-2.584 2.276-2.561 2.101-2.280 0.397 / 0.260 11.30
t4    t2 in quadrants (strip by half die)                                2.166-2.503 2.179-2.551 2.068-2.268 0.483 / 0.235 11.54
t6    t4 with two leaves a head, groups of 16                            2.131-2.761 2.147-2.724 2.060-2.364 0.663 / 0.337 8.93
t8    t6, leaves beside the head, ``sg13g2_buf_8`` gated leaves          2.186-2.526 2.141-2.521 2.049-2.266 0.473 / 0.293 11.13
t10   t8, delay cell as the free head                                    2.284-2.646 2.242-2.521 2.252-2.472 0.284 / 0.170 11.18
t15   t10, no bands, gated groups within 350 um, ``buf_2`` free leaves   2.280-2.572 2.267-2.563 2.198-2.328 0.343 / 0.191 7.79
t18   t15 on release 1.3's placement, full depth, quadrant passes        2.329-2.615 2.390-2.693 2.395-2.563 0.285 / 0.167 9.00
t20   t18, trunk turning in the strip, SRAM pins alone, ``buf_4`` leaves 2.116-2.422 2.077-2.410 2.084-2.252 0.294 / 0.144 8.75
t21   t20, the delay step by domain (kept)                               2.080-2.422 2.077-2.410 2.084-2.252 0.294 / 0.144 8.74
===== ================================================================== =========== =========== =========== ============= =====

Between t1 and t1b, four children a node took three levels off the deepest path (0.42 ns). The quadrants of t4 gave every domain the same depth. Two leaves a head (t6) halved the gate copies and took 2.6 mW off, but the weak gate then drove two leaves up to 200 um apart, and skew rose to 0.63 ns; with the leaves beside the head and stronger gated leaves (t8) it came back to 0.34 ns. A gated leaf switches in about 1.5% of cycles, so its strength costs almost no power. The free heads were 0.1 ns early against the gate copies until the delay cell took their place (t10), which brought the worst pair between clocks from 0.47 to 0.28 ns. t15 found the power: no bands in the gated grouping, wider gated groups and weaker free leaves took 3.4 mW off t10. A reading of the plan for faults (rows 29 to 40 of the design review) then found the trunk repeaters standing in the channels of the macro column, the SRAM window pin on a weak leaf 149 um away, and pass buffers with no wire where other quadrants had a level. t20 turns each trunk in its strip and gives each SRAM clock pin its own head and leaf; its deepest path is 0.19 ns shorter than t18's.

Routed trials
-------------

r1 and r2 are builds of the planned variant to 5_2_route (``make FLOW_VARIANT=planned route`` at 8 threads), r1 with t18's tree stage and r2 with t20's (quadrant passes, trunks on a double-width rule), each through the clock stage. b is run signoff_tenth's second attempt at its clock stage (commit 564d8a4: the delay step by domain, trunks at the minimum width). Every net of the planned tree bore its driver's name, and the extraction lost those nets (runs/signoff_tenth.rst), so ``make clock-report`` first read the tree without its wires. The figures below are the clock report on a copy of each database with those nets renamed, on sign-off's extraction.

======== ================ ================ ================ ================ ================
run      clk_core slow    clk_ringlet slow clk_cfg slow     between, slow    between, fast
======== ================ ================ ================ ================ ================
ninth    2.308-2.996      2.336-3.041      2.537-2.773      0.655            -
r1       2.383-2.825      2.421-3.092      2.380-2.700      0.623            0.325
r2       2.111-2.470      2.097-2.554      2.135-2.360      0.416            0.148
b        2.093-2.607      2.177-2.774      2.214-2.439      0.456            0.199
r3       2.202-2.736      2.140-2.764      2.353-2.571      0.408            0.177
b+align  2.273-2.788      2.179-2.777      2.472-2.696      0.378            0.145
======== ================ ================ ================ ================ ================

r3 is a build of commit 9f80e8d with its nets named apart from their drivers, the gate copies' own test enables and the quadrant delay step of t20, trunks at the minimum width. b+align is b with a trial pass of the clock stage (runs/clock_align_routed.patch) that gave each quadrant leading the latest by 0.15 ns or more on the extracted wires one more pass buffer above its root, and rerouted the eight nets that changed.

r2 met every limit of the release at both corners: skew 0.360, 0.456 and 0.225 ns at the slow corner and 0.135, 0.201 and 0.086 ns at the fast one. As first read, without the tree's wires, r2 seemed to show one quadrant that its pass buffer had made the latest, and commit c2ff2b6 took the delay step to whole domains on that reading; with the wires, b missed the ``clk_ringlet`` skew (0.597 ns) and the limit between clocks (0.456 ns). The arrival at the heads' inputs of b, by quadrant at the slow corner, median and range:

=============== ======================= ======================= =======================
quadrant        clk_core                clk_ringlet             clk_cfg
=============== ======================= ======================= =======================
west, south     1.838 (1.792-2.027)     1.805 (1.770-2.028)
west, north     1.718 (1.701-1.831)     1.879 (1.759-1.978)
east, south     1.912 (1.888-2.085)     2.053 (1.944-2.259)
east, north     1.919 (1.899-2.065)     1.956 (1.913-2.059)     1.852 (1.843-1.985)
=============== ======================= ======================= =======================

The quadrants of a domain lie up to 0.25 ns apart, and the heads of one quadrant up to 0.3 ns; the east quadrants, which also take the channel sinks east of x = 700 um, come later than the west ones once routed, where the estimate had them earlier. r2 and r3 differ mainly in the trunks' double-width rule, which took 0.1 to 0.2 ns off the latest sinks and which the ECO's second route cannot take (runs/signoff_tenth.rst). The quadrant step on the estimate padded the wrong quadrants in r3 (``clk_core`` east-north, the latest once routed, took a pass buffer), and the routed pass of b+align, whose reroute of the trunk nets added 81 antenna diodes, made every quadrant later. Neither is kept: the tree stage's delay step acts on whole domains, which gives ``clk_cfg`` the passes that its single trunk and compact tree need, and the spread between quadrants stays open with the trunk wiring.

Where the routed spread comes from
----------------------------------

The arrival at each level of r3's tree (its 5_3 database, nets named apart, on sign-off's extraction at the slow corner) was set beside the same tree estimated from a global route of its 4_1 database (``estimate_parasitics -global_routing``). The west quadrants routed 0.045 to 0.062 ns later than that estimate, the east ones 0.106 to 0.196 ns later, and most of the east excess lies in the first two levels below the trunk repeater. A reading of the routed wires (length of each tree net against its pins' half perimeter) shows why: the east trunk and root nets detour, for instance ``clock_core_east_south_trunk_net`` 770 um for 455, ``clock_core_east_south_n_net`` 940 for 519, ``clock_ringlet_east_south_trunk_net`` 983 for 547 and ``clock_cfg_east_north_trunk_net`` 1,023 for 522, running north or south along the core's east edge and back, while every west trunk routes within 1% of its half perimeter. Routed wire per 50 um square, against the tracks there, puts Metal4 at 60 to 82% and Metal2 at 60 to 77% over most of the east strip (x from 1,000 to 1,400 um), against 30 to 55% and 45 to 65% in the west strip; the vertical layers of the east strip are full, so long vertical clock spans there go round.

The double-width rule again
---------------------------

The rule was taken off in run signoff_tenth because the ECO's second route stopped on it (DRT-0206, pins of the ruled nets unvisited), also with the rule taken off the nets before that route. A replay of that route on its input database, with the rule put back on the twelve nets and their wires removed so that the incremental route routes them again whole, finished (781 marked nets and the 12, two antenna rounds, exit 0). ``flow/recovery/eco_route.tcl`` now does this in every incremental route that has marked nets, and the tree stage gives the drive and trunk nets the rule again, with the quadrant step of t20 and r2.

Trim pass
---------

Leaf and free head sizes are the only cells that the clock stage changes (Clock trees in the specification). Trials of ``flow/planned/clock_trim.tcl`` on routed databases, figures at the slow corner of all three domains' clock pins together:

========================================= =========== =========== ========================================================
database                                  before      after       steps, and the figures once routed again
========================================= =========== =========== ========================================================
r3 5_3, first version (leaves one way)    2.140-2.764 2.171-2.736 17 head swaps; routed again: ``clk_core`` 2.202-2.750,
                                                                  ``clk_ringlet`` 2.172-2.714, 0.354 ns between clocks
run signoff_eleventh 5_3                  2.116-2.745 2.173-2.707 57 steps on 106 cells, not routed
run signoff_twelfth 5_2 (the clock stage) 2.104-2.646 2.130-2.527 17 steps on 23 cells
========================================= =========== =========== ========================================================

Leaves stepped one way only did little, since below a gate copy a stronger leaf loads the weak ``sg13g2_slgcp_1`` and comes later; leaves are now tried both ways. The pass cannot take a late domain's insertion down where the latest pin sits below a gate copy: on signoff_eleventh's database ``clk_core`` stayed at 2.707 ns. Its gains survive the reroute of the resized cells' nets within about 0.015 ns (r3).

What the tree still needs
-------------------------

=================================== ============================ ============================ ============================
item                                release 1.2 (signoff_ninth)  release 1.3 (r2)             release 1.3 (signoff_twelfth)
=================================== ============================ ============================ ============================
leaf pads                           390                          0                            0
dummy loads                         422                          0                            0
domain and quadrant delay stages    3 chains                     2 pass buffers (t21: 1)      2 pass buffers
routed lifts and splits             1 lift, splits at the stage  0 (split pass: 0 nets)       0 (split pass: 0 nets)
routed trim steps                   none                         none                         17 steps on 23 cells
hold buffers at the tree stage      1,136                        296                          296
cells at 4_2_hold                   38,362                       37,244 (r1)                  36,750
=================================== ============================ ============================ ============================

The split pass of every clock stage here found no clock net over the fanout limit, and no clock net carried an antenna diode after detailed routing in r1 (0 of 2,317 clock drivers). The 296 hold buffers of r2's tree stage (142 in func, 154 in capture, none in shift) compare with 1,136 for release 1.2 (778, 355 and 3). Release 1.2's 299 extra tree-stage hold cells over its first attempt were not traced on its own tree; on the planned tree the count fell by three quarters, which points at the skew between gated and free branches that the gate lifts of release 1.2 left.

Not run here: the ECO and the final database of r1 and r2, and any sign-off check. Run signoff_twelfth (runs/signoff_twelfth.rst) took r2's tree with the trim pass through the ECO to a final database that meets every clock limit of the release at both corners.
