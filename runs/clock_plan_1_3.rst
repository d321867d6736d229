Release 1.3 clock plan: tree-stage and routed trials
====================================================

Release 1.2's tree came from the tree builder, with every gated net built as a tree of its own below a weak ``sg13g2_slgcp_1`` that hung on a leaf like a register. Its balance rested on leaf pads, delay stages and lifts, and once routed it reached 0.688 ns of ``clk_core`` skew and 0.655 ns between clocks (run signoff_ninth's 5_2_route). Release 1.3 builds the tree by plan (Clock trees in the specification): quadrant trees of hand-placed buffers, a copy of each clock gate at every group of its registers, and a delay cell in the copy's place for free registers, so that every sink sits behind the same cells.

Trials t1 to t21 ran ``flow/planned/cts.tcl`` alone on a placed database, each with the settings of its row over the committed ones, and were judged with the clock report on placement parasitics and with ``flow/planned/clock_power.tcl`` (clock network power at typical on run signoff_ninth's workload activity, each gate copy taking its gate's activity). t1 to t15 used release 1.2's placement (3_3_repair of run signoff_ninth, identical to release 1.3's placement before the spare cells and the planned fanout trees); t16 on used release 1.3's own placement. Figures in ns at the slow corner; "between" is the worst skew over the register pairs of paths between two clocks, slow and fast.

====== =================================================================== ============== ============== ============= ============== ========
trial  change                                                              clk_core       clk_ringlet    clk_cfg       between        mW
====== =================================================================== ============== ============== ============= ============== ========
t1     two strips, binary levels, one leaf a head                          2.709-3.009    2.770-3.051    2.538-2.732   0.451 / 0.289  -
t1b    levels of up to four children, one trunk repeater                   2.185-2.589    2.231-2.484    2.063-2.263   0.397 / 0.259  14.24
t2     ``sg13g2_buf_4`` leaves, ``sg13g2_buf_2`` free heads               2.183-2.584    2.276-2.561    2.101-2.280   0.397 / 0.260  11.30
t4     t2 in quadrants (strip by half die)                                 2.166-2.503    2.179-2.551    2.068-2.268   0.483 / 0.235  11.54
t6     t4 with two leaves a head, groups of 16                             2.131-2.761    2.147-2.724    2.060-2.364   0.663 / 0.337  8.93
t8     t6, leaves beside the head, ``sg13g2_buf_8`` gated leaves           2.186-2.526    2.141-2.521    2.049-2.266   0.473 / 0.293  11.13
t10    t8, delay cell as the free head                                     2.284-2.646    2.242-2.521    2.252-2.472   0.284 / 0.170  11.18
t15    t10, no bands, gated groups within 350 um, ``buf_2`` free leaves    2.280-2.572    2.267-2.563    2.198-2.328   0.343 / 0.191  7.79
t18    t15 on release 1.3's placement, full depth, quadrant passes         2.329-2.615    2.390-2.693    2.395-2.563   0.285 / 0.167  9.00
t20    t18, trunk turning in the strip, SRAM pins alone, ``buf_4`` leaves  2.116-2.422    2.077-2.410    2.084-2.252   0.294 / 0.144  8.75
t21    t20, the delay step by domain (commit c2ff2b6)                      2.080-2.422    2.077-2.410    2.084-2.252   0.294 / 0.144  8.74
====== =================================================================== ============== ============== ============= ============== ========

Between t1 and t1b, four children a node took three levels off the deepest path (0.42 ns). The quadrants of t4 gave every domain the same depth. Two leaves a head (t6) halved the gate copies and took 2.6 mW off, but the weak gate then drove two leaves up to 200 um apart, and skew rose to 0.63 ns; with the leaves beside the head and stronger gated leaves (t8) it came back to 0.34 ns. A gated leaf switches in about 1.5% of cycles, so its strength costs almost no power. The free heads were 0.1 ns early against the gate copies until the delay cell took their place (t10), which brought the worst pair between clocks from 0.47 to 0.28 ns. t15 found the power: no bands in the gated grouping, wider gated groups and weaker free leaves took 3.4 mW off t10. A reading of the plan for faults (rows 29 to 40 of the design review) then found the trunk repeaters standing in the channels of the macro column, the SRAM window pin on a weak leaf 149 um away, and pass buffers with no wire where other quadrants had a level. t20 turns each trunk in its strip and gives each SRAM clock pin its own head and leaf; its deepest path is 0.19 ns shorter than t18's.

Routed trials
-------------

r1 and r2 are builds of the planned variant to 5_2_route (``make FLOW_VARIANT=planned route`` at 8 threads), r1 with t18's tree stage and r2 with t20's, judged with ``make clock-report`` on sign-off's extraction.

===== ================ ================ ================ ================ ================
run   clk_core slow    clk_ringlet slow clk_cfg slow     between, slow    between, fast
===== ================ ================ ================ ================ ================
ninth 2.308-2.996      2.336-3.041      2.537-2.773      0.655            -
r1    1.957-2.574      2.016-2.547      2.059-2.178      0.391            0.213
r2    1.815-2.167      1.756-2.078      1.854-1.964      0.282            0.119
===== ================ ================ ================ ================ ================

Skew in r2 was 0.352, 0.322 and 0.111 ns at the slow corner and 0.162, 0.121 and 0.047 ns at the fast one. The routed wires are faster than the placement estimate, which takes a clock net as a Metal2 wire: r2's sinks came 0.25 to 0.3 ns earlier than t20's. The arrival at the heads' inputs of r2, by quadrant at the slow corner (the heads and leaves below them add 0.29 to 0.60 ns):

=============== ================ ================ ================
quadrant        clk_core         clk_ringlet      clk_cfg
=============== ================ ================ ================
west, south     1.511-1.518      1.475-1.480      
west, north     1.658-1.665      1.477-1.482      
east, south     1.466-1.474      1.472-1.481      
east, north     1.456-1.465      1.468-1.481      1.503-1.507
=============== ================ ================ ================

Within a quadrant the heads are reached within 10 ps of each other. ``clk_cfg`` has one quadrant, with a pass buffer. The ``clk_core`` west-north quadrant is the one that the quadrant delay step of t18 to t20 gave a pass buffer, since the estimate put it 0.14 ns early; routed, it came 0.19 ns late. Without it the routed quadrants lie within 0.06 ns, so the step now acts on a domain as a whole (t21, commit c2ff2b6), which leaves ``clk_cfg`` its one pass buffer and the others none.

What the tree still needs
-------------------------

=================================== ============================ ============================
item                                release 1.2 (signoff_ninth)  release 1.3 (r2)
=================================== ============================ ============================
leaf pads                           390                          0
dummy loads                         422                          0
domain and quadrant delay stages    3 chains                     2 pass buffers (t21: 1)
routed lifts and splits             1 lift, splits at the stage  0 (split pass: 0 nets)
hold buffers at the tree stage      1,136                        296
cells and area at 4_2_hold          38,362, 835,965 um2          37,244, 776,302 um2 (r1)
=================================== ============================ ============================

The split pass of r2's clock stage found no clock net over the fanout limit, and no clock net carried an antenna diode after detailed routing in r1 (0 of 2,317 clock drivers). The 296 hold buffers of r2's tree stage (142 in func, 154 in capture, none in shift) compare with 1,136 for release 1.2 (778, 355 and 3). Release 1.2's 299 extra tree-stage hold cells over its first attempt were not traced on its own tree; on the planned tree the count fell by three quarters, which points at the skew between gated and free branches that the gate lifts of release 1.2 left.

Not run here: the ECO and the final database of r1 and r2, and any sign-off check. Those figures are run signoff_tenth's.
