ECO hop_mismatch, held route (release 1.1.1)
=============================================

Release 1.1.1 makes the same functional change as release 1.1 (runs/eco_hop_mismatch.rst): one sg13g2_and2_1 for each ringlet in front of the ``hop_mismatch`` counter register, the AND of that register's old D net and ``decide_update``. The patches in eco/, the netlist change and the goals of signoff/rpr_fsu_hop_mismatch.toml (2 cells added, 0 removed, 0 moved, 6 nets rerouted) are unchanged. What changed is how the gates are placed and how their six nets are routed, so that no other net's wires move. The figures below are from the ECO stage of run signoff_seventh (build/flow/hop_mismatch/eco). That stage gave the same edit report, guides, router report, wiring, wire table, timing report and final DEF, byte for byte, as the trial held_paths on signoff_sixth's build.

Why release 1.1 moved other nets
--------------------------------

In release 1.1 the detailed router rerouted the six changed nets among the wires of release 1.0 and, while it cleared its own violations, moved the wires of three more nets: the clock leaf ``clknet_leaf_201_clk_ringlet_regs``, ``u_ringlet1_lookup/_0978_`` and ``_1559_``. Neither wire type FIXED nor dont_touch holds a net in this router, and four guide and site variants moved 8 nets at best. Routing the six nets with every other wire held fixed (run held_sites, below) showed the cause: each gate of release 1.1 sat under another net's Metal2 wire. The ringlet 0 gate's A and B pins lay under the clock leaf's vertical Metal2 at x = 1210.08 um, and the ringlet 1 gate's A and B pins under ``_1559_``'s at x = 1168.32 um. The router could reach those pins only by moving the wire above them.

Placement
---------

flow/hop_mismatch_eco.tcl still takes the nearest run of fill cells wide enough for the gate, but now passes over a site where another net's Metal2 shape lies within 0.35 um of one of the gate's signal pins. The shapes are read from release 1.0's DEF by ``scripts/eco_def.py shapes``, and the wires of the nets that the ECO reroutes are not counted, since they are removed. From build/flow/hop_mismatch/eco/edit.rpt:

======== ============================ =============== =========================================================================
ringlet  site (um, orientation)       from register   sites passed over (the nearest three, with the nets over their pins)
======== ============================ =============== =========================================================================
0        1207.20, 1587.60, MX (FS)    9.0 um          4 sites: 1209.12/1591.38 (the release 1.1 site: clock leaf 201 over A and B,
                                                      ``net5858`` over X), 1205.28/1587.60 (``clknet_0_clk_cfg_regs`` and
                                                      ``u_ringlet_count_hold/_018_``), 1206.24/1587.60 (``_018_``)
1        1158.24, 359.10, R0 (N)      16.7 um         57 sites, the first the release 1.1 site 1167.84/370.44 (``_1559_`` over A and
                                                      B, ``net1640`` over X)
======== ============================ =============== =========================================================================

As in release 1.1, each gate takes the sites of three sg13g2_fill_2 cells, and one sg13g2_fill_1 fills the site left over. No other cell moved.

Route
-----

The route is a scripted part of the variant's ECO stage (Makefile, ``6_1_eco.odb``), at 8 threads:

1. flow/hop_mismatch_route.tcl, on the edited database: the six marked nets lose their wires, the incremental global route gives them guides, and the two new nets, whose pins lie in one routing cell, get local guides: their pins' cells on Metal1 and the cells between on Metal2 to Metal4. Metal4 is there because the ringlet 0 counter register's D pin was reached in release 1.0 by a via stack to Metal4. The step writes the DEF, the six net names and their guides.
2. ``scripts/eco_def.py hold`` copies the DEF with every other net, clock and scan nets included, turned into a special net whose wires are special wires (38,635 nets, 726,431 wires). The detailed router reads special wiring as fixed and does not route it. It also extends every special wire by half its width at both ends of its long side, so each rectangle is written as a path that much shorter, and a rectangle of odd width (the 0.155 um patches at pin vias) as two paths of the even width below it. Without that, the router read the wire of ``net5858`` 0.1 um too long at the ringlet 0 register and reported a spacing violation that the real layout does not have (run held_sites).
3. flow/hop_mismatch_held_route.tcl reads that DEF and the guides in a scratch session and runs the detailed router. Its first pass left 17 violations and its second none, and it wrote an empty violation report; the scratch session takes under a minute at 8 threads. Any violation line in the report, or a marked net without a wire, stops the stage.
4. ``scripts/eco_def.py splice`` writes the six nets' wiring from the routed scratch DEF as wire encoder calls, and flow/hop_mismatch_splice.tcl runs them on the edited database, where no other net's wires are touched. There the router's own rule check (``drt::check_drc``) runs over each changed net's extent plus 5 um on the real wires: 0 violations in all six regions. check_antennas finds none.
5. ``scripts/eco_def.py compare`` checks that the six nets' wiring in the ECO database's DEF is the same as the router's. It failed, as it should, on a copy of the routed DEF with one point of ``u_ringlet1_lookup/hop_mismatch_next`` moved by one track. The region rule check failed, as it should, when the held route's wires for release 1.1's gate sites (run held_sites) were copied into release 1.1's edited database: two shorts between ``u_ringlet0_lookup/decide_update`` and clock leaf 201 at the gate's B pin.

Wires of the six nets
---------------------

Wire length in um on each layer and vias, from release 1.0's DEF (before) and the ECO database's DEF (after), by ``scripts/eco_def.py wires`` (build/flow/hop_mismatch/eco/wires.rpt):

========================================== ======= ====== ====== ====== ====== ====== ====== =====
net                                        wiring  Metal1 Metal2 Metal3 Metal4 Metal5 total  vias
========================================== ======= ====== ====== ====== ====== ====== ====== =====
``u_ringlet0_lookup/decide_update``        before  0.0    135.9  5.8    31.1   0.0    172.7  10
\                                          after   0.0    165.3  118.9  87.9   0.0    372.1  20
``net5986`` (ringlet 0 old D net)          before  0.0    0.0    0.0    2.1    373.0  375.1  8
\                                          after   0.0    0.8    9.1    5.9    370.6  386.4  8
``u_ringlet0_lookup/hop_mismatch_next``    after   0.0    6.7    8.2    0.0    0.0    14.9   4
``u_ringlet1_lookup/decide_update``        before  0.0    49.7   12.5   0.0    0.0    62.2   7
\                                          after   0.0    114.4  48.5   173.2  2.2    338.2  17
``u_ringlet1_lookup/_0010_`` (old D net)   before  0.0    6.3    39.4   108.9  0.0    154.6  6
\                                          after   0.0    2.1    36.5   107.5  0.0    146.1  6
``u_ringlet1_lookup/hop_mismatch_next``    after   0.0    6.3    2.4    0.0    0.0    8.7    4
========================================== ======= ====== ====== ====== ====== ====== ====== =====

No other net's wiring changed: the ECO session writes wires only for the six nets, and sign-off's frozen check counted 6 nets rerouted in run signoff_seventh.

The long input of ringlet 1's gate
----------------------------------

``u_ringlet1_lookup/decide_update`` is driven by ``_4649_``, an sg13g2_nor2_1 at (1129, 595) um, beside ``update_valid`` and the update clock gate. The counter register whose D the new gate drives is at (1160, 367) um, and ``_0010_``'s driver ``_4913_`` (sg13g2_a21oi_1) at (1121, 253) um. The new branch of ``decide_update`` leaves the net's old wires at their south end, at (1124.16, 599.76) um, and runs 276 um to the gate's B pin, against 274 um of Manhattan distance, so no tap nearer the gate exists. At the slow corner, on sign-off's extraction of the ECO's routed database (read with OpenSTA's report_net and pin slews on the trial held_paths, whose wiring is that of signoff_seventh), the net carries 0.071 pF (release 1.0: 0.017 pF), and its slew at the update gate's enable is 0.93 ns rising (release 1.0: 0.31 ns; release 1.1: 1.04 ns at 0.08 pF), within its limit. Ringlet 0's ``decide_update``, driven by an sg13g2_a21oi_1, carries 0.077 pF with 1.07 ns rising at the gate (release 1.0: 0.043 pF, 0.68 ns).

Another fill site would not shorten the three nets together. The gate joins the end of ``_0010_`` and the start of ``hop_mismatch_next`` at the register, 230 um south of ``decide_update``. A site further north shortens ``decide_update`` by as much as it lengthens ``_0010_`` (driven by a weaker sg13g2_a21oi_1) and ``hop_mismatch_next``. The gate therefore stays beside the register, and the enable keeps 1.056 ns of setup slack at the slow corner.

Picture
-------

runs/eco_layout.png is the ECO's final database of run signoff_seventh, drawn by flow/eco_picture.tcl with the commands of ``make eco-picture``: the whole die with its rows, the nine SRAMs named and the two gates marked, and beside it a close view of each gate (ringlet 0 above, ringlet 1 below) with the nets of its A, B and X pins in green, yellow and cyan.

.. image:: eco_layout.png

Timing
------

Every mode was timed at both corners on sign-off's extraction, one mode and corner a session, on release 1.0's database and on the ECO's (build/flow/hop_mismatch/eco/timing.rpt). The worst slack of every mode and corner is unchanged to the picosecond: func setup +0.072 ns at slow, +2.406 ns at fast; hold +0.051 ns in func and capture and +0.056 ns in shift at fast; shift and capture setup +11.253 ns at slow; no slew or capacitance violation.

Slack in ns on the changed endpoints and the other loads of ``decide_update``, func mode:

=================================================== ============== ============== ============= =============
endpoint                                            setup before   setup after    hold before   hold after
                                                    (slow)         (slow)         (fast)        (fast)
=================================================== ============== ============== ============= =============
``u_ringlet0_lookup/rule_events[8]`` D              4.256          3.260          0.496         0.547
``u_ringlet0_lookup/update_valid`` D                3.650          3.242          0.639         0.726
``u_ringlet0_lookup/u_update_gate`` GATE            3.129          2.706          0.932         1.020
``u_ringlet1_lookup/rule_events[8]`` D              1.912          1.348          0.461         0.519
``u_ringlet1_lookup/update_valid`` D                1.996          1.487          0.472         0.575
``u_ringlet1_lookup/u_update_gate`` GATE            1.547          1.056          0.688         0.792
=================================================== ============== ============== ============= =============

No repair was needed.

Trials
------

Both trials ran the new scripts at 8 threads on the build of run signoff_sixth. They were route experiments and were not signed off.

=========== =================================================================== ===========================================================
run         change                                                              result
=========== =================================================================== ===========================================================
held_sites  held route, release 1.1's gate sites, special wires as rectangles   5 violations left on Metal2: 4 shorts at the gates' pins under
                                                                                clock leaf 201 and ``_1559_``, 1 spacing to ``net5858`` read
                                                                                0.1 um too long (the router's extension of special wires)
held_paths  held route, sites clear of other nets' Metal2, special wires as    0 violations left, 0 in the region rule check, 6 nets
            paths, Metal4 guides for the new nets                               rerouted (signoff --only frozen,goals); the committed stage
=========== =================================================================== ===========================================================

The first well-founded route (held_paths) met the goal, so no further attempt was made.
