Run signoff_ninth: release 1.2, second attempt
===============================================

State: a clean clone of commit 39b0c83 with an empty build folder and an empty HOME, at 8 threads throughout. The build ran in steps, and the checkout was fast-forwarded between them, as in run signoff_seventh. Every stage reruns exactly when the content of its inputs changes (``make stage-inputs``), so each fast-forward reran only the stages whose scripts or settings the new commits changed, and the final database is the one that a single ``make signoff`` at commit 713ae57 builds in that folder. All times are UTC, 25 December.

================ ========= =========================================================================================================
time             commit    step
================ ========= =========================================================================================================
13:50 to 14:11   39b0c83   ``make route FLOW_VARIANT=recovery NUM_CORES=8``: synthesis of the patched RTL to ``5_2_route``
14:29            5e12831   ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``; the variant's settings changed (tree stage gate lift, clock stage floor, antenna rounds), so every stage reran from the floorplan; ``3_1_place.odb`` and ``3_3_repair.odb`` came out bit for bit as at 39b0c83 (SHA-1)
14:36            0d8ea2e   stopped during ``5_1_grt`` and started again with the ECO's setup target and its second setup session; it went on from ``5_2_route``
15:54            cf4bacf   its first final database (from ``6_1_eco``) failed sign-off's electrical and slack checks (below); stopped during DRC, went on with the first version of stage ``6_2_eco``
16:17            713ae57   that version failed the same two checks (below); stopped during DRC, went on with the last ECO round as it stands; ``63d8f35`` (antenna pending row removed) was pulled in before
16:28 to 17:17   713ae57   ``6_2_eco``, ``6_final``, GDS, views, ``signoff run`` (whole deck DRC, 2,368 s) and every project script
================ ========= =========================================================================================================

Verdict
-------

``SIGNOFF FAIL rpr_fsu_recovery (not signed off): 28 passed; failed: slack, goals``. Release 1.2 is not signed off, and release 1.1.1 stays the signed-off release.

::

   FAIL  slack        63 of 64 items passed, 296 s
         fail pending/*: nothing fails under the pending row rpr_fsu_recovery:slack: remove the row
   PASS  drc          3 of 3 items passed, 2368 s
   FAIL  goals        7 of 10 items passed, 0 s
         fail pending/setup_slack_ns: nothing fails under the pending row rpr_fsu_recovery:goals:setup_slack_ns: remove the row
         fail placed_cells: 39599 (at most 35200) [open: ...]
         fail power_mw: 48.254 (at most 47.5) [open: ...]

Every timing check met: the slack check failed only on its pending row, which run signoff_eighth's miss had put there, and the setup goal likewise. Commit f0ef38b removes both rows and writes this run's figures into the two that stay open. ``signoff run signoff/rpr_fsu_recovery.toml -D variant=recovery --only slack,goals,size,power,placement`` on the same build with that pending file, into a folder of its own, then gave slack PASS (63 of 63), and goals failing on the cell count (39,599) and power (48.254 mW) under their open rows, with the two bench figures not measured since the bench was not in that run.

Every other check passed: lock, design, size, structure, equiv, crossings, antenna, placement, bench (16 of 16), grid, parasitics, electrical (28 of 28), corners, power, routing, coverage, macros, gatesim (24 of 24), ir, exceptions, constrained, clocks, sdc, mutants (28 of 30, the two listed survivors), lvs, rtl, drc and faults. ``record`` wrote the 14 rows of ``rpr_fsu_recovery`` in runs/signoff.csv.

The project's scripts all passed with their failing cases, but the clock report, which failed at the slow corner and met every limit at the fast corner: scan shift, four-state, model check (1.4 ps worst over 148 figures at the slow and typical corners, 1.5 ps at the fast), port margins, floorplan and scan check, divider phase, reset hold and the clock stage's fanout check.

Figures
-------

===================================== ========================= ========================== ========================== ==================
figure                                release 1.1.1 (seventh)   release 1.2 (eighth)       release 1.2 (ninth)        release 1.2 target
===================================== ========================= ========================== ========================== ==================
placed cells                          38,924                    39,045                     39,599                     at most 35,200
cell area (um2)                       881,989                   881,838                    851,801                    lower
power, typical workload (mW)          50.0                      50.3                       48.254                     at most 47.5
power: clock, registers, logic, SRAMs 13.67, 19.41, 16.35, 0.56 13.45, 19.50, 16.79, 0.56  13.90, 19.42, 14.37, 0.56
func setup, slow, with OCV (ns)       +0.072                    -0.281                     +0.078                     at least +0.050
hold, every mode and corner (ns)      +0.051                    +0.044                     +0.042 (shift, fast)       at least +0.030
clk_core, slow (ns)                   2.196-2.602               2.241-2.993                2.167-2.860                at most 2.65
clk_ringlet, slow (ns)                2.278-2.826               2.136-2.884                2.174-2.865                at most 2.95
clk_cfg, slow (ns)                    2.348-2.646               2.463-2.702                2.427-2.665                at most 2.95
skew in a domain, slow (ns)           at most 0.548             0.752 (clk_core)           0.693 (clk_core)           at most 0.55
skew in a domain, fast (ns)           not read                  not read                   0.375 (clk_ringlet)        at most 0.55
skew between clocks, slow, fast (ns)  0.487, 0.263              0.701, 0.502               0.640, 0.312               at most 0.45
static IR drop, worst rail            0.067%, Metal5 over SRAMs 0.106%, Metal5 across core 0.111%, Metal5 across core within 3%
port register skew (ns)               0.323                     0.413                      0.352                      sign-off's limit
DRC, LVS, antenna                     clean                     clean, 1 antenna           clean                      clean
===================================== ========================= ========================== ========================== ==================

The clock figures are ``make clock-report`` on the final database; the power groups are sign-off's, and runs/cell_account_ninth.rst counts the added cells of this run by stage and kind. The IR drop is 1.33 mV on VDD at ``clkbuf_leaf_39_clk_root_regs`` with ideal supplies at the 18 TopMetal1 pin shapes.

Against run signoff_eighth the long-wire repeaters went from 1,696 ``sg13g2_buf_8`` and 367 ``sg13g2_buf_16`` (56,139 um2, 8.32 mW) to 2,033 ``sg13g2_buf_2`` and 15 ``sg13g2_buf_4`` (18,870 um2, 5.75 mW); the cell area fell by 30,037 um2 in all and the logic power by 2.42 mW. The added cells rose from 12,918 to 13,472 (the two cell accounts, by stage): the tree stage's hold repair added 299 more (func 778 against 580, capture 355 against 248), global route 110 more antenna diodes, the ECO 126 more and its last round 15 (counted under ``6_final`` in the account, whose stage list does not know ``6_2_eco``), while the tree stage itself added 19 fewer, the 21 gate lift buffers included. The cause of the extra hold cells was not traced; the gate lifts, which move the lifted subtrees' clocks against the registers that feed them, are the likely one.

Changes since run signoff_eighth
--------------------------------

- Repair stage: the long-wire repeaters go back to ``sg13g2_buf_2`` inside placement repair (3a3e2f9, runs/recovery_placement.rst).
- Tree stage: late functional clock gates are driven from higher up their domain's tree (runs/clock_gate_lift.rst).
- Clock stage: the flow's pad floor of 2.20 ns with one pad a leaf, as in trial cktrial (runs/clock_split.rst).
- ECO route: up to four antenna repair rounds (flow/recovery/eco_route.tcl).
- ECO: setup is repaired towards +0.08 ns, and once more on the rerouted wires (flow/recovery/eco.tcl, Makefile).
- Last ECO round, stage ``6_2_eco`` (flow/recovery/eco_last.tcl, Makefile), below.

The last ECO round
------------------

The ECO's last route reroutes every net that the hold sessions after the first reroute changed (830 nets here), repairs antennas and routes again where diodes went in. On the first final database that route had left ``fanout9010``, an ``sg13g2_buf_2`` of the scan enable and reset trees, driving 769 fF over 1,970 um with eight antenna diodes (3.5 ns of slew at the diodes, against 2.507 ns and 600 fF), and func setup at -0.0998 ns on five endpoints, against +0.059 ns before that route. The worst path runs from the ``clk_cfg`` reset's running flag through ``u_values_hold/_094_`` (an ``sg13g2_nor2_2`` driving 197 fF, 1.04 ns) and ``u_ringlet1_lookup/_4089_`` (an ``sg13g2_nand4_1`` driving 94 fF, 1.50 ns) into ``u_ringlet1_lookup/update_value[8]``.

A first version of stage ``6_2_eco`` ran the ECO script's electrical, setup and hold sessions once more on the routed ECO database with its own extraction. Its electrical session put a strong buffer behind ``fanout9010``, but the setup session's ``repair_design`` then counted the net's eight antenna diodes as loads, split it at the fanout limit with another ``sg13g2_buf_2`` (``fanout9036``, 792 fF over 1,966 um), and sign-off read func setup at -0.139 ns. The stage as it stands uses its own copy of the ECO script, whose setup session puts strong buffers on the drivers of paths under the setup target with over 80 fF of routed load, and on nets over their limits, before ``repair_timing``, and runs no ``repair_design``. Its route is then extracted again, and an electrical session and a last route follow. In this run the setup session put in 11 strong buffers (8 on failing paths), 59 nets were rerouted with one antenna repair round, and the new extraction read func setup at +0.078 ns with no slew or capacitance miss, so the electrical session changed nothing. Sign-off read the same +0.078 ns.

Open
----

- Placed cells, 39,599 against 35,200. The floor is about 34,900 before hold and antenna repair (runs/recovery_placement.rst): the fanout limit, the ties, the port and SRAM pin buffers and the trees. The port delay cells for hold, the tree builder without dummy loads (run dev12) and gain buffering were tried there, and none came near the target; it stays in signoff/pending.
- Power, 48.254 mW against 47.5. The clock network takes 13.90 mW. The 2,289 ``sg13g2_buf_16`` of the design draw 12.46 mW, and 1,986 of them are the tree builder's (10.30 mW in the cell account), one on every leaf; the 519 ``sg13g2_dlygate4sd1_1``, the tree stage's leaf pads among them, draw 1.25 mW. The repeaters are already at ``sg13g2_buf_2``. A tree with ``sg13g2_buf_8`` leaves and no dummy loads was tried in run dev12 and left ``clk_ringlet`` with 0.909 ns of skew. It stays in signoff/pending.
- Clock tree at the slow corner: 0.640 ns between clocks, 0.693 ns in ``clk_core`` and 2.860 ns ``clk_core`` insertion. The fast corner meets every limit. The worst pairs are ``u_copy_merge/core_run`` (``clk_core``, early) to ``u_copy_merge/order_write[2]`` (``clk_ringlet``, late), and the ``u_ringlet1_add_buffer`` entry gates of the west strip, which stay 0.3 ns after the ``clk_core`` median once routed. Three tree attempts are recorded (runs/clock_split.rst, runs/clock_gate_lift.rst); it stays in signoff/pending as the project's own row.

What passed
-----------

The abstract LEF of the run (build/views_recovery/rpr_fsu.lef) is byte for byte release 1.1.1's (``cmp`` against run signoff_seventh's build/views_hop_mismatch/rpr_fsu.lef): 919 pins with the same layers, shapes and order, and the same 1,404.96 x 1,961.82 um size. The nine macros stand at release 1.1.1's locations and orientations, compared on both final databases. The constraints and modes are the flow's SDCs of release 1.1.1, unchanged. The Metal5 straps across the core passed grid, IR, DRC and LVS again.

The picture runs/grid_layout.png is this run's final database, drawn by ``make grid-picture``.

Not done
--------

``signoff run --release`` was not run, since the run did not pass. The power ECO that a further 0.8 mW would need, and a clock tree that meets the slow corner's limits, were not attempted in this run.
