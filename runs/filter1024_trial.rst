Release 3.0 trials to placement
===============================

The derivative is first taken to placement only, as release 2.0 was (runs/grade150_trial.rst): synthesis at 6.667 ns, floorplan, scan flops, placement with the spare islands and planned buffer trees, scan stitch and placement repair, with 5% OCV, the grade's setup uncertainty and another 0.45 ns of setup uncertainty between clocks. ``make filter1024-trial`` builds the stages and writes the report (flow/filter1024/trial_timing.tcl, the grade's script). The whole flow starts only once every clock pair has at least +0.25 ns after repair.

Cells are the standard cells of the placed database, taps and fill aside. Synthesized cells are the instances of the synthesis database, the nine SRAMs included (release 2.0: 29,668 on the same count).

Outline
-------

The first synthesis of the derivative's copy (RTL patch 01 on release 2.0's sources) gave 28,786 cells. The floorplan stage counts the cell area with every flop as its scan twin:

==============================  ==============  ==============
figure                          release 3.0     release 2.0
==============================  ==============  ==============
scan-inserted cell area (um2)   628,327         633,474
flops                           6,956           6,940
macro area (um2)                810,587         719,893
core at 50% (um2)               2,877,828       (release 1.0's outline)
==============================  ==============  ==============

At 1.4:1 with the long side north-south, the core is 1,433.73 x 2,007.23 um, rounded to 2,987 sites of 0.48 um and 531 rows of 3.78 um: 1,433.76 x 2,007.18 um, a starting utilization of 0.500 and an aspect of 1.400. With release 1.0's margins (10.08 um at the sides, three rows at the south and north) the die is 1,453.92 x 2,029.86 um, 2,951,254 um2 against the limit of 3,060,000. The core is fixed in flow/filter1024/settings.tcl, and the floorplan stage of every trial printed ``starting utilization 0.500``. The macro stage placed the column from x = 331.20 to 1,115.68 um with gaps of 61.4 um between the bands and 80 um channels.

Trial t1: release 2.0's placement
---------------------------------

Working tree ahead of commit 6b5d281, 8 threads, placement as release 2.0's (wirelength driven). 34,803 cells, 723,966 um2.

==========================  ========  ========  =======
pair                        WNS (ns)  TNS (ns)  failing
==========================  ========  ========  =======
clk_core to clk_core        -0.032    -0.032    1
clk_core to clk_ringlet     +0.292    0         0
clk_core to clk_cfg         +0.318    0         0
clk_ringlet to clk_core     +0.420    0         0
clk_ringlet to clk_ringlet  +0.140    0         0
clk_ringlet to clk_cfg      +6.898    0         0
clk_cfg to clk_core         +0.683    0         0
clk_cfg to clk_ringlet      +0.611    0         0
clk_cfg to clk_cfg          +6.611    0         0
inputs to clk_core          -0.032    -0.032    1
==========================  ========  ========  =======

Two pairs are short, and both paths are detours of placement:

- ``client_add_valid`` to ``u_add_dispatch/client_add_ready`` (-0.032 ns). The port is on the east edge at y = 885 um, but two gates of the ready term (``_2910_``, ``_2913_``) stand in the west strip at x = 305 um, beside the add buffers that drive their other inputs, and the term returns to the flop at x = 1,141 um. ``_2913_`` is an ``sg13g2_nand3_1`` driving 80 fF of that wire at 1.09 ns of slew (0.92 ns). Repair stopped with RSZ-0062.
- ``u_ringlet0_receive/hold_data[5][44]`` to ``u_ringlet1_lookup/update_value[12]`` (+0.140 ns), ringlet 1's window test at an edge shared with ringlet 0: 12.3 ns from ringlet 0's hold line in the north through its lookup and ringlet 1's lookup cells east of the filter to the south half. The die is 68 um taller than release 2.0's.

Trial t2: timing-driven placement
---------------------------------

Working tree ahead of commit 6b5d281, 4 threads. The global placer runs timing driven (``-timing_driven``) at the grade's clocks with the variant's masters. The placement stage is release 1.2's script, which the earlier releases share and which loads the flow's settings, libraries and constraints, so flow/filter1024/global_place.tcl adds the option, the grade's constraints and the 1,024-word master's Liberty where the commands are called. 34,929 cells, 717,655 um2.

==========================  ========  ========  =======
pair                        WNS (ns)  TNS (ns)  failing
==========================  ========  ========  =======
clk_core to clk_core        +0.302    0         0
clk_core to clk_ringlet     -0.329    -4.253    22
clk_core to clk_cfg         +0.450    0         0
clk_ringlet to clk_core     +0.711    0         0
clk_ringlet to clk_ringlet  +0.326    0         0
clk_ringlet to clk_cfg      +6.353    0         0
clk_cfg to clk_core         +1.110    0         0
clk_cfg to clk_ringlet      +0.341    0         0
clk_cfg to clk_cfg          +5.021    0         0
inputs to clk_core          +0.302    0         0
==========================  ========  ========  =======

Both detours of t1 are gone. The crossings from ``u_ringlet1_bank_release_hold/running`` to the copy merge's descriptor registers and gate enables (-0.329 ns) are now short, because the placer weighed them without the 0.45 ns that the trial adds between clocks.

Trial t3: higher target density
-------------------------------

Working tree ahead of commit 6b5d281, 4 threads, wirelength driven as t1, with a target density of 0.65 in place of 0.55, so that each unit stays as compact as on release 2.0's smaller strips. 34,572 cells, 721,371 um2. It was worse than t1: ringlet to ringlet +0.078 ns (the same window path), clk_core to clk_ringlet +0.147 ns, clk_core to clk_core -0.010 ns (``captured_from[0]`` to ``client_copy_data[2]``). The density is not kept.

Trial t4: timing-driven placement with the skew between clocks
--------------------------------------------------------------

Commit 6b5d281 (flow/filter1024/global_place.tcl), 7 threads. As t2, with the extra 0.45 ns of uncertainty between clocks applied before the placer runs, as the trial's report applies it. 34,918 cells, 717,497 um2.

==========================  ========  ========  =======
pair                        WNS (ns)  TNS (ns)  failing
==========================  ========  ========  =======
clk_core to clk_core        +0.306    0         0
clk_core to clk_ringlet     +0.330    0         0
clk_core to clk_cfg         +0.503    0         0
clk_ringlet to clk_core     +0.632    0         0
clk_ringlet to clk_ringlet  +0.270    0         0
clk_ringlet to clk_cfg      +6.179    0         0
clk_cfg to clk_core         +1.108    0         0
clk_cfg to clk_ringlet      +0.561    0         0
clk_cfg to clk_cfg          +4.460    0         0
inputs to clk_core          +0.306    0         0
==========================  ========  ========  =======

Every pair reaches +0.25 ns. The worst endpoint is the window path of t1 (``hold_data[5][37]`` to ``update_value[12]``, +0.270 ns), then pass-through inputs (+0.306 ns). The whole flow starts from t4's settings. No timing patch was needed, so the derivative's RTL series is patch 01 alone.

After the first whole run
-------------------------

The first whole run (runs/signoff_twentyfirst.rst, commit 6b5d281) built t4's placement and missed setup by -0.249 ns after its last ECO route, on ringlet 1's window update: ``u_ringlet0_receive/hold_data[5][34]`` to ``u_ringlet1_lookup/update_value[10]``. Ringlet 0's readiness reaches ringlet 1's lookup at 8.1 ns, and 20 gates (5.5 ns) follow it, because synthesis of the lookup takes its inputs as arriving at the clock and merged the select of the two window tests into the tests. Timing patch 04 (eco/filter1024/04_window_select.patch, commit 87d1557) puts the select into a module of its own, which hierarchical synthesis keeps. The trials below place that netlist. Synthesis gave 29,424 cells, 107 of them in each of the two select modules.

==========================  ========  ========  ========
pair                        t4        t5/t6     t7
==========================  ========  ========  ========
clk_core to clk_core        +0.306    +0.289    -0.451
clk_core to clk_ringlet     +0.330    -0.234    +0.194
clk_core to clk_cfg         +0.503    +0.635    +0.324
clk_ringlet to clk_core     +0.632    +0.793    +0.062
clk_ringlet to clk_ringlet  +0.270    +0.532    +0.384
clk_ringlet to clk_cfg      +6.179    +5.933    +6.628
clk_cfg to clk_core         +1.108    +1.284    +1.268
clk_cfg to clk_ringlet      +0.561    +1.685    +0.490
clk_cfg to clk_cfg          +4.460    +5.116    +6.303
inputs to clk_core          +0.306    +0.300    -0.451
==========================  ========  ========  ========

- t5 (6 threads) and t6 (8 threads) are t4's timing-driven placement with patch 04, 35,560 cells and 722,057 um2. They gave the same report, so the placement does not depend on the thread count. The window pair rose to +0.532 ns. Four crossings from ``u_ringlet1_bank_release_hold/running`` through the copy writer's release compare to the copy merge's descriptor registers fell to -0.234 ns.
- t7 is t6 with release 2.0's wirelength-driven placement, 35,378 cells and 728,429 um2. ``client_add_valid`` to ``client_add_ready`` fell to -0.451 ns, the detour of t1 again.

In t4's whole run the same crossing had +0.46 ns after the route, against +0.330 in the trial, because the real skew between the clocks is smaller than the 0.45 ns that the trial adds. The second whole run (commit 87d1557) starts from t6, the best of the three, with the crossing 0.48 ns short of the trial's +0.25 ns. The placer's own timing view in these runs reads a worst slack of about -10 ns (GPL-0106). A session that loads the placement stage's libraries and constraints as the placer does shows the cause: a slew of 12.7 ns at the copy banks' write enable pins and -14.8 ns into ``u_ringlet1_copy_bank_high``'s ``A_WEN``, which the trial's report (slow corner alone) does not show. The placer's net weights therefore go partly to paths that are not critical. That was not corrected in this release.
