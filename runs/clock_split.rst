Clock buffer split in the clock stage
=====================================

State: the recovery variant's clock stage with a new first pass, ``split`` (flow/recovery/clock_split.tcl), ahead of the passes ``wires`` and ``lift``, and a lift pass that keeps every clock net within the fanout limit (flow/recovery/clock_eco.tcl, now a file of the variant's own). It was tried on the routed database of release 1.1.1's base layout (``5_2_route.odb`` of run signoff_seventh), not on a recovery build, whose placement will differ.

Cause
-----

The closure ECO's setup session splits every clock buffer whose output net has more than 8 loads (``split_clock_fanout`` in the ECO script), after the clock stage has measured and padded the tree. In run signoff_seventh it split three nets (``eco clock buffers split: 3`` in ``eco/7_func_slow_setup.log``). The fanout check of the clock stage's database finds exactly those three, and each of them has five real loads and five antenna diodes::

   clock eco check: clknet_4_11_0_clk_root_regs has 10 loads (5 antenna diodes) over the fanout limit of 8
   clock eco check: clknet_4_10_0_clk_root_regs has 10 loads (5 antenna diodes) over the fanout limit of 8
   clock eco check: clknet_2_1__leaf_clk_cfg_regs has 10 loads (5 antenna diodes) over the fanout limit of 8

The ECO's count takes every pin on the net, diodes included, while sign-off counts the diodes as capacitance and not as fanout (``note: antenna diodes count as capacitance, and not as fanout`` in its electrical check). Two of the nets came over the count with the routed database. The third, ``clknet_4_10_0_clk_root_regs``, had five loads and no diode there and took five diodes in the lift pass's reroute, because a pad buffer in front of one of its leaves marked it for rerouting and the reroute's antenna repair puts a diode beside each far load of a long trunk. The split then took one clock path per net out of the tree that the lift pass had balanced, which is how the earlier run with a raised pad floor lost its margin between clocks (record Raised pad floor for clk_core).

Change
------

The split pass walks the clock network from ``clk_core`` and ``scan_clk`` through every cell that passes a clock, and takes the nets of the CLOCK type that the walk does not reach as well. It counts the pins as the ECO does. A net over the limit of 8 loses its antenna diodes, and its real loads are shared out in groups of at most 4 (half the limit), cut across the wider spread of the loads, so that the groups are compact patches. The driver keeps the group nearest to it, and each other group gets a copy of the driver beside it, on the same inputs, legalized with every other cell locked. Every group then keeps the driver's input arrival and has a wire of its own from the same point, and the input net gains only a short stub. Half the limit is used because the reroute can put a diode beside every load again. Nets are taken deepest first, so a copy's extra load on its input net is counted when that net is taken. The pass reads no parasitics and marks its nets for ``eco_route.tcl`` as the other passes do.

The lift pass puts a copy of a branch's driver on the driver's input net. It now takes the candidates latest first and lifts a branch only while that net stays within the limit, counting diodes and the copies and moves of the same pass (``clock eco: ... not lifted, NET has N loads`` when one is refused). The moves already kept to the limit and now share the count.

The stage ends with the same script in the mode ``check`` on its last database, which lists every clock net over the limit and stops the stage. On the clock stage's database of run signoff_seventh it failed as shown above (exit status 1, ``3 clock nets over the fanout limit of 8``), and on that run's final database it passed (``2504 clock nets within the fanout limit of 8``).

Trial
-----

The three passes ran as the stage's loop runs them, each pass on the previous pass's rerouted database, into a scratch folder: ``flow/recovery/clock_split.tcl`` with ``CLOCK_ECO_PASS=split`` (no extraction), then ``flow/recovery/extract.tcl`` and ``flow/recovery/clock_eco.tcl`` for ``wires`` and ``lift``, each pass followed by ``flow/recovery/eco_route.tcl``, all with ``openroad -threads 4`` and ``FLOW_VARIANT=recovery``. The fanout check ran on the result, and ``flow/clock_report.tcl`` at each corner, one corner a session at 4 threads, ran on the result and on the clock stage's database of run signoff_seventh, so that both are judged by the same command. The trial took 78 minutes (split 25, wires 22, lift 29, check and both reports 1).

The split pass took two nets, each with 10 pins, and left each driver with a group of 2 or 3 and one copy with the rest. Its reroute mended the 57 antenna violations of the routed database, none of them on a clock net over the limit::

   clock eco split: clknet_2_1__leaf_clk_cfg_regs (sg13g2_buf_16, depth 14) 10 loads, 5 diodes removed, keeps 2, clock_split_0 (3)
   clock eco split: clknet_4_11_0_clk_root_regs (sg13g2_buf_16, depth 11) 10 loads, 5 diodes removed, keeps 3, clock_split_1 (2)
   clock eco split: 2 nets over the fanout limit, 2 copies, 10 antenna diodes removed

The lift pass measured 2.094 to 2.996 ns at the slow corner (2.124 to 2.952 ns in run signoff_seventh), lifted ten branches, moved five and padded eight. It refused three lifts, because ``clknet_4_13_0_clk_ringlet_regs`` had reached 8 loads with three copies of ``clkbuf_6_52__f_clk_ringlet_regs``::

   clock eco: clock_branch_15/A not lifted, clknet_4_13_0_clk_ringlet_regs has 8 loads
   clock eco: 10 branches lifted, 5 moved, 8 padded

The check passed on the split pass's routed database (2465 clock nets) and on the stage's last database (``clock eco check: 2509 clock nets within the fanout limit of 8``), so the ECO's split has nothing left to take, and the tree at the end of the stage is the one that the lift pass measured, with its own changes.

Clock report, insertion range and skew in each domain and the worst skew between clocks, in ns:

================================= ======== ================== ================== ================== ==============
database                          corner   clk_core           clk_ringlet        clk_cfg            between clocks
================================= ======== ================== ================== ================== ==============
signoff_seventh, 5_3_clock        slow     2.207-2.597, 0.390 2.273-2.804, 0.532 2.343-2.636, 0.293 0.459
trial, lift_routed                slow     2.207-2.591, 0.384 2.278-2.853, 0.576 2.352-2.646, 0.294 0.458
signoff_seventh, 5_3_clock        fast     0.947-1.160, 0.213 1.001-1.295, 0.294 1.030-1.180, 0.150 0.260
trial, lift_routed                fast     0.945-1.158, 0.213 1.005-1.363, 0.358 1.039-1.189, 0.150 0.249
release 1.2 target                slow     2.65, 0.55         2.95, 0.55         2.95, 0.55         0.45
================================= ======== ================== ================== ================== ==============

The worst pair at the slow corner is now ``u_clock_reset/u_core_reset/running`` to ``u_ringlet0_add_buffer/add_data[63]`` (``clk_core`` to ``clk_ringlet``, 0.458 ns), and the report passes the flow's own limits at both corners. Against the targets of release 1.2 the trial misses the skew between clocks by 8 ps and the ``clk_ringlet`` skew by 26 ps at the slow corner. The later ``clk_ringlet`` tail came with the wires pass, whose reroute gave a latest sink of 2.996 ns where run signoff_seventh had 2.952 ns, and with the three refused lifts; which of the two set the final 2.853 ns was not traced.

On release 1.2's route
----------------------

The stage then ran in ``make signoff`` of run signoff_eighth (commit 92aec5b), on release 1.2's own routed database, with the split pass wired into the loop and the ``clk_core`` pad floor raised to 2.28 ns with up to two pad buffers a leaf (record Raised pad floor for clk_core). The split pass took two nets, the check passed at the end (``clock eco check: 2647 clock nets within the fanout limit of 8``), and the ECO's setup session split none (``eco clock buffers split: 0``). The tree itself came out far worse than release 1.1.1's. The lift pass measured 2.078 to 2.871 ns, lifted one branch and padded 44 leaves, and the reroute of the 56 nets that it marked left the ``clk_core`` leaves behind ``clkbuf_4_2_0_clk_root_regs`` at up to 2.99 ns. That buffer stands at (684, 624) um and drives leaves at (185, 832) and (116, 900) um, and its routed net took 0.86 ns.

A second trial (cktrial) ran the stage by ``make`` at 6 threads on the same ``5_2_route.odb`` with the flow's floor of 2.20 ns and one pad a leaf. It padded 3 leaves, and the tree still missed. Release 1.2's placement therefore gives a tree that the clock stage cannot bring within the limits, whatever the floor. The early end is the four ringlet lookup SRAM clock pins (2.14 to 2.23 ns behind their tree stage pads) and the late end the ``clk_core`` leaves of the west strip on the long nets of ``clkbuf_4_2_0_clk_root_regs``.

=========================== ======== ================== ================== ================== ==============
database                    corner   clk_core           clk_ringlet        clk_cfg            between clocks
=========================== ======== ================== ================== ================== ==============
signoff_eighth, 5_3_clock   slow     2.246-2.990, 0.744 2.137-2.861, 0.724 2.462-2.701, 0.239 0.694
cktrial, 5_3_clock          slow     2.186-2.842, 0.657 2.137-2.861, 0.724 2.462-2.701, 0.239 0.547
signoff_eighth, 5_3_clock   fast     0.978-1.515, 0.537 0.952-1.290, 0.337 1.083-1.209, 0.125 0.497
cktrial, 5_3_clock          fast     0.939-1.296, 0.357 0.952-1.290, 0.337 1.083-1.209, 0.125 0.238
=========================== ======== ================== ================== ================== ==============

Both figures are from ``flow/recovery/clock_report.tcl`` at each corner, one corner a session at 2 threads, on the stage's database.

Not done
--------

The first trial ran on release 1.1.1's placement, outside ``make``, so its clock figures only show the method. The closure ECO was not run on the trial's database. That its split finds nothing is read from the check, which counts the same pins on a wider set of nets.

Antenna diodes can still take a clock net over the limit after the split pass, where a later pass marks a long trunk for rerouting and the repair puts a diode beside each of its loads, as happened to ``clknet_4_10_0_clk_root_regs`` in run signoff_seventh. It did not happen in the trial. The check then stops the stage.
