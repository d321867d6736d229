Recovery at placement, tree and hold
====================================

State: variant ``recovery`` (release 1.2) built from synthesis of the patched RTL by ``make FLOW_VARIANT=recovery NUM_CORES=4 grt`` at the flow scripts of commit 8e78bcd, and by ``make FLOW_VARIANT=recovery NUM_CORES=8 final`` in a checkout of that commit (run dev12, the same figures at every stage up to ``4_2_hold``). Release 1.1.1's figures are from its stage databases of run signoff_seventh. Each change starts from a line of the cell account (runs/cell_account.rst).

Changes
-------

Long-wire repeaters. ``repair_design -max_wire_length`` sizes each repeater for the library's target slew, and release 1.1.1 had 1,690 ``sg13g2_buf_8`` and 399 ``sg13g2_buf_16`` repeaters drawing 8.08 mW, 4.94 mW of it on the pass-through bus. A new stage ``3_4_resize`` set every repeater back to ``sg13g2_buf_2`` after placement repair and repairs setup again with the same 0.3 ns margin. The stage log reads::

   1494 long-wire repeaters set to sg13g2_buf_2
   [INFO RSZ-0094] Found 26 endpoints with setup violations.
   [INFO RSZ-0051] Resized 10 instances: 10 up, 0 up match, 0 down, 0 VT
   worst slack max 0.335

The tree stage, though, reads ``3_3_repair.odb`` by name, so in runs dev12 and signoff_eighth every later stage went on from the unresized database and the repeaters reached the final database as ``sg13g2_buf_8`` and ``sg13g2_buf_16`` (runs/signoff_eighth.rst). The repair stage of the recovery variant now resizes the repeaters itself, ahead of its last setup repair, and the separate stage is gone. Built to the tree stage at 4 threads, it set 2,039 repeaters to ``sg13g2_buf_2``, setup repair found 43 endpoints and resized 15 cells, and ``4_1_cts.odb`` keeps 2,045 of the 2,055 repeaters at ``sg13g2_buf_2`` with setup at +0.061 ns (``clk_core``, slow corner, placement estimate).

Tree builder, tried and left out. The builder inserted 435 dummy loads (0.68 mW) and drove every leaf with ``sg13g2_buf_16`` (5.7 mW on the leaves). Run dev12 built the tree with ``-dont_use_dummy_load`` and ``-sink_clustering_buffer sg13g2_buf_8``, and its padding passes then padded 118, 45 and 5 leaves instead of 271, 76 and 5. Once routed and through the clock stage, though, the tree spread far wider than release 1.1.1's (``make clock-report`` on dev12's ``5_3_clock.odb``, below). The four ringlet lookup SRAM clock pins came in at 2.05 to 2.10 ns and the ``u_ringlet0_lookup`` entry gate's subtree at up to 2.96 ns, and the lift pass mended neither. The cause was not traced in the time, so the recovery variant builds the tree as release 1.1.1 does.

=================== ============================= =============================
slow corner (ns)    release 1.1.1, 5_3_clock      dev12, 5_3_clock
=================== ============================= =============================
clk_core            2.207-2.597, skew 0.390       2.139-2.735, skew 0.596
clk_ringlet         2.273-2.804, skew 0.532       2.049-2.958, skew 0.909
clk_cfg             2.343-2.636, skew 0.293       2.304-2.526, skew 0.223
between clocks      0.459                         0.464
=================== ============================= =============================

Hold at input ports. Release 1.1.1's functional hold repair put 367 of its 820 delay cells behind input port buffers, because an input's minimum delay of zero counts from the mean clock arrival and a port register on a later leaf needs the difference. The recovery hold stage turns each input port buffer that drives one register and misses hold into the delay cell ``sg13g2_dlygate4sd3_1`` before the repair runs (332 ports).

Gain buffering, tried and left out. ``repair_design -buffer_gain 4.0`` on the same placed database inserted 4,711 buffers in 9,909 nets in its first pass, against 4,338 buffers in 929 nets without it, so the run was stopped there.

Results
-------

====================================== ========================= =========================
figure                                 release 1.1.1             recovery
====================================== ========================= =========================
cells after placement repair           34,209                    34,336 (after 3_4_resize)
standard cell area after repair (um2)  not read                  723,273 (750,973 before resizing)
dummy loads (dev12 only)               435                       0
leaf pads of the tree stage (dev12)    352                       168
hold cells, func / capture / shift     820 / 211 / 0             339 / 140 / 1
cells at 4_2_hold (dev12)              38,021                    37,019
global route overflow                  0                         0
Metal5 usage at global route           15.47%                    17.08% (straps across the core)
antenna diodes of global route         390                       341
====================================== ========================= =========================

Cell count
----------

The release target of 35,200 placed cells is not reached by these recoveries, and the floor that the design's structure sets lies close to it. The placed netlist keeps 26,127 cells of synthesis once the floorplan stage has removed its buffers. The fanout limit of 8 needs at least 3,394 buffers on the 595 data nets with more loads (``scan_en`` alone has 7,035 and needs 1,004), counted on ``3_2_scan_chains.odb`` of run dev12. The shared ties are 770, the port and SRAM pin buffers 914 and 712, and the clock trees about 2,000 cells. That is about 33,900 before hold, antenna and setup repair, which add about 1,000 more. The remaining excess is the long-wire repeaters (2,055 at ``3_4_resize``), which closed the setup misses of long routed nets in release 1.0 (runs/long_wires.rst). Run dev12, with the tree trial, had 37,019 cells at ``4_2_hold`` against 38,021. Without the tree trial the recovery variant keeps the dummy loads and the tree stage's pads, about 600 cells more.
