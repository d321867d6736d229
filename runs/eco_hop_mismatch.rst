ECO hop_mismatch (release 1.1)
==============================

This record is of release 1.1 as it was made. Release 1.1.1 makes the same change with new gate sites and a route that holds every other net's wires (runs/eco_hop_mismatch_1_1_1.rst), and its scripts replace the route described here.

Release 1.1 stops counting ``hop_mismatch`` for a frame that rule 5 rejects as a duplicate. The change was made as an ECO on the final routed database of release 1.0 (variant ``base``, run signoff_fifth), in the flow variant ``hop_mismatch`` (``make FLOW_VARIANT=hop_mismatch final``). The RTL change is eco/rtl.patch. The stages of release 1.0 are unchanged, and their databases rebuilt bit for bit at 8 threads (3_3_repair, 4_2_hold and 5_1_grt compared by SHA-256 between the build of signoff_fifth and a new clean build).

Netlist change
--------------

The new condition is the old one without a duplicate. In the release netlist the write-back register is merged with ``update_valid``, whose D input is ``decide_update``: decision, past rule 4, configured, station hit and window accepted. The ``hop_mismatch`` register's D input carries decision, past rule 4, configured, station hit and differing hop count. Their AND is the new condition, so one sg13g2_and2_1 goes in front of each ringlet's ``rule_events[8]`` register.

========== ======================================== ================================ ======================================
ringlet    new cell                                 inputs                           output
========== ======================================== ================================ ======================================
0          ``u_ringlet0_lookup/hop_mismatch_gate``  ``net5986``, ``decide_update``   ``hop_mismatch_next`` into ``rule_events[8]`` D
1          ``u_ringlet1_lookup/hop_mismatch_gate``  ``_0010_``, ``decide_update``    ``hop_mismatch_next`` into ``rule_events[8]`` D
========== ======================================== ================================ ======================================

Each gate takes the nearest run of fill cells that is wide enough, 7.1 um and 4.3 um from its register, and the one site left of a covered fill cell is filled again (flow/hop_mismatch_eco.tcl). Six fill cells were removed and one added. No other cell was moved or removed, and no clock tree cell was touched.

Routing
-------

Only the six changed nets lose their wires: the two old D nets, the two ``decide_update`` nets and the two new nets (flow/hop_mismatch_route.tcl). On the first trial (run hop_eco_trial) the incremental global route gave the two new nets no guide, because each lies inside one 7.2 um routing cell, and the detailed router left them open. Sign-off found them:

::

   FAIL  routing      5 of 6 items passed
           fail opens: 2 of 38641 signal nets open: u_ringlet0_lookup/hop_mismatch_next (...D on Metal1 at 1200.888 1597.280 um does not reach u_ringlet0_lookup/hop_mismatch_gate/X), ...
   FAIL  lvs          11 of 12 items passed
   FAIL  parasitics   0 of 3 items passed

The route script now gives such a net the guides that a full global route gives a local net (its pins' cells on Metal1, the cells between them on Metal2 and Metal3), and stops if a marked net has no wire after the detailed route. The second run (hop_eco, and run signoff_sixth on the same database) routed all six nets with no violation in 7 minutes at 8 threads, and check_antennas found no violation on them.

The detailed router, however, did not leave the other nets alone. Its first pass over the six nets left 57 spacing and short violations on Metal2 to Metal4, and the passes that cleared them moved the wires of three more nets, all beside the new gates and their counter registers: the clock leaf ``clknet_leaf_201_clk_ringlet_regs`` at the ringlet 0 register, and ``u_ringlet1_lookup/_0978_`` and ``_1559_`` at ringlet 1. Sign-off's frozen check counts 9 nets rerouted against the goal of 6, and the miss stands in signoff/pending. The clock leaf keeps its cells and sinks, and the clock report is unchanged to the picosecond.

Four further routes were tried from scratch copies of the route script on the same edit, and each was checked by comparing every net's routing in its DEF with release 1.0's. The copies are kept as runs/eco_route_corridor.patch, runs/eco_gate_clearance.patch (with the corridor patch) and runs/eco_route_upper.patch. The second line below only skipped the removal of the old nets' wires.

=========================================================================== ========== ===================================================================
route                                                                       nets moved neighbours moved
=========================================================================== ========== ===================================================================
local guides for the new nets (committed, hop_eco, signoff_sixth)           9          clock leaf 201 (ringlet 0), ``_0978_`` and ``_1559_`` (ringlet 1)
existing wires of the four old nets kept                                    stopped    the first pass left the same 57 violations, so it was stopped
corridor guides: the pins' bounding box and one cell more, Metal2 to Metal5 8          clock leaf 201, ``_1559_``
the same with three free sites on each side of each gate                    8          ``clknet_0_clk_cfg_regs``, ``u_ringlet_count_hold/_018_``, both at the ringlet 0 gate
corridor on Metal4 and Metal5 only, lower layers in the pins' cells          8          clock leaf 201, ``_1559_``
=========================================================================== ========== ===================================================================

Every route moved neighbours at the ringlet 0 counter register, where the clock trunk of ``clk_ringlet`` and of ``clk_cfg`` pass, and the router offers no way to keep other nets fixed. Holding every other net as special wiring in a scratch database, routing the six nets there and copying their wires back was not tried. None of the trials closed the goal, so the committed route stays as run, and release 1.1 is the database of run signoff_sixth.

Timing
------

Every mode was timed at both corners on sign-off's extraction, one mode and corner a session, on release 1.0's database and on the routed ECO (build/flow/hop_mismatch/eco/timing.rpt). The worst slack of every mode and corner is unchanged to the picosecond (func setup +0.072 ns at slow, hold +0.051 ns at fast), with no slew or capacitance violation.

The new term meets the late window test: ``decide_update`` is the last signal of the lookup-to-decision path. Slack in ns on the changed endpoint and on the other loads of the tapped net, func mode:

=================================================== ============== ============== ============= =============
endpoint                                            setup before   setup after    hold before   hold after
                                                    (slow)         (slow)         (fast)        (fast)
=================================================== ============== ============== ============= =============
``u_ringlet0_lookup/rule_events[8]`` D              4.256          3.223          0.496         0.551
``u_ringlet0_lookup/update_valid`` D                3.650          3.213          0.639         0.733
``u_ringlet0_lookup/u_update_gate`` GATE            3.129          2.678          0.932         1.026
``u_ringlet1_lookup/rule_events[8]`` D              1.912          1.289          0.461         0.525
``u_ringlet1_lookup/update_valid`` D                1.996          1.439          0.472         0.594
``u_ringlet1_lookup/u_update_gate`` GATE            1.547          1.004          0.688         0.811
=================================================== ============== ============== ============= =============

The ringlet 1 enable loses about 0.55 ns because its driver, an sg13g2_nor2_1, now also drives the wire to the gate beside the counter register (0.08 pF, 1.04 ns slew at the slow corner). The slack left is over 1 ns and the slew is within its limit, so no repair was made.

Frozen check
------------

Sign-off's frozen check compares the ECO's final database with release 1.0's (signoff/rpr_fsu_hop_mismatch.toml). The goals were set from the netlist change before the ECO was run:

============== ====== ====================
figure         goal   signoff_sixth
============== ====== ====================
cells_added    2      2
cells_removed  0      0
cells_moved    0      0
nets_rerouted  6      9, missed
============== ====== ====================

Ports, pins, pin order, outline, clock trees and placement are unchanged. The fill cells that the gates replaced are not counted as removed, so the configuration lists no exception.
