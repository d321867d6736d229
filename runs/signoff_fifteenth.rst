Run signoff_fifteenth: release 1.3
==================================

State: a clean clone of commit 012a29d with an empty build folder and an empty HOME, ``make signoff-1.3 NUM_CORES=8 SIGNOFF_ARGS=--record``, pinned to cores 0 to 7, 26 December 02:54 to 04:58 UTC. signoff/pending was empty. The commit holds the fixes that runs signoff_tenth to signoff_fourteenth found (runs/signoff_tenth.rst, runs/signoff_twelfth.rst): the gate copies' own test enables, nets named apart from their drivers, supply pins of kept cells connected, double-width drive and trunk nets routed again whole in every incremental route, the quadrant step, the clock stage's trim pass, hold sessions of the last ECO round that act below +0.040 ns (and a capture session), and cells of firm placement kept firm through every route. Its stages up to the routed database (5_2_route) have the stage inputs of run signoff_twelfth. From the clock stage on, the route script also restores firm placement, and the ECO's logs agree with run signoff_twelfth's figure for figure up to the last round's hold sessions, where the two runs part.

Verdict
-------

``SIGNOFF PASS rpr_fsu_planned: 30 passed; not applicable: frozen, rebuilt, levels, record``

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    6 of 6 items passed, 14 s
   PASS  antenna      1 of 1 items passed, 112 s
   PASS  placement    3 of 3 items passed, 118 s
   PASS  equiv        6 of 6 items passed, 174 s
   PASS  bench        16 of 16 items passed, 175 s
   PASS  parasitics   3 of 3 items passed, 219 s
   PASS  electrical   28 of 28 items passed, 223 s
   PASS  grid         7 of 7 items passed, 224 s
   PASS  slack        63 of 63 items passed, 228 s
   PASS  corners      15 of 15 items passed, 229 s
   PASS  crossings    4 of 4 items passed, 231 s
   PASS  coverage     3 of 3 items passed, 243 s
   PASS  exceptions   3 of 3 items passed, 333 s
   PASS  constrained  26 of 26 items passed, 334 s
   PASS  clocks       21 of 21 items passed, 334 s
   PASS  sdc          33 of 33 items passed, 335 s
   PASS  routing      6 of 6 items passed, 336 s
   PASS  gatesim      24 of 24 items passed, 347 s
   PASS  macros       15 of 15 items passed, 362 s
   PASS  power        3 of 3 items passed, 372 s
   PASS  ir           2 of 2 items passed, 438 s
   PASS  rtl          6 of 6 items passed, 445 s
   PASS  mutants      2 of 2 items passed, 448 s
   PASS  lvs          12 of 12 items passed, 526 s
   PASS  drc          3 of 3 items passed, 2332 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 97 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rpr_fsu_planned: 30 passed; not applicable: frozen, rebuilt, levels, record

signoff/pending was empty, so nothing stood open. The record check wrote 14 figures to runs/signoff.csv, which the release run then compared (runs/release_1_3.rst).

Figures
-------

================================= ================== ================== ==================
figure                            release 1.1.1      release 1.2        release 1.3
                                  (signoff_seventh)  (signoff_ninth)    (signoff_fifteenth)
================================= ================== ================== ==================
placed cells                      38,924             39,599             38,606
cell area (um2), goal 845,000     881,989            851,801            792,363
power, typical workload (mW),     50.0               48.254             42.954
goal 46.0
clock network (mW), goal 10.0     13.67              13.90              9.189
registers / logic / SRAMs (mW)    -                  19.42 / 14.37 /    19.63 / 13.57 /
                                                     0.56               0.56
func setup, slow (ns), goal +0.05 +0.072             +0.078             +0.091
hold, every mode (ns), goal +0.03 +0.051             +0.042             +0.048
static IR drop                    0.067%             0.111%             0.077%
clock pin slew, typical (ps)      129.1              -                  97.1
port skew, slow (ns)              0.323              0.352              0.187
================================= ================== ================== ==================

The worst func setup path runs from ``u_clock_reset/u_core_reset/running`` to ``u_copy_merge/order_write[3]``; the worst hold is +0.048 ns in shift and capture at the fast corner, from ``cfg_in_data[4]`` to ``u_cfg_handler/cfg_access_data[4]``, and +0.050 ns in func. The ECO's last round read +0.004 ns in shift mode at the fast corner, as run signoff_twelfth's did, and now put delay cells at 4 pins there; its capture session then read +0.048 ns and found nothing to do. The macros stand where they stand in release 1.1.1's final database (their names, places and orientations compared).

Cells added after synthesis, by kind, from the "By kind" tables of the three cell accounts (runs/cell_account.rst, runs/cell_account_ninth.rst and runs/cell_account_1_3.rst), summed by group with their workload power; each sum adds the accounts' rounded lines:

======================================== ====================== ====================== ======================
kind                                     release 1.1.1          release 1.2            release 1.3
                                         (signoff_seventh)      (signoff_ninth)        (signoff_fifteenth)
======================================== ====================== ====================== ======================
clock tree                               2,813, 13.42 mW        2,899, 13.65 mW        2,150, 8.93 mW
long-wire repeaters                      2,266, 8.62 mW         2,213, 6.35 mW         2,183, 6.25 mW
fanout buffers and planned fanout trees  3,529, 1.80 mW         3,578, 2.05 mW         3,518, 2.03 mW
port and SRAM pin buffers                1,630, 1.55 mW         1,627, 1.61 mW         1,627, 1.53 mW
ties                                     770, 0.00 mW           770, 0.00 mW           770, 0.00 mW
hold buffers                             1,107, 0.96 mW         1,289, 1.09 mW         488, 0.47 mW
antenna diodes                           593, 0.00 mW           767, 0.00 mW           829, 0.00 mW
other repair and ECO buffers             292, 0.72 mW           329, 0.64 mW           354, 0.67 mW
spare cells                              0                      0                      560, 0.18 mW
functional ECO gates                     2, 0.00 mW             0                      0
all added cells                          13,002, 27.07 mW       13,472, 25.39 mW       12,479, 20.06 mW
======================================== ====================== ====================== ======================

The planned tree has 2,150 cells where the tree builder's had 2,813 and 2,899, and no leaf pad or dummy load; release 1.3's tree stage needed 296 hold buffers and the ECO 192, against 1,031 and 76 in release 1.1.1. The 560 spare cells are counted apart.

Clock report on the final database
----------------------------------

=============== ======================= ======================= =====================
domain          slow (ns)               fast (ns)               limit
=============== ======================= ======================= =====================
clk_core        2.111-2.512, skew 0.401 0.915-1.081, skew 0.165 2.65, skew 0.55
clk_ringlet     2.123-2.549, skew 0.427 0.897-1.112, skew 0.216 2.95, skew 0.55
clk_cfg         2.313-2.638, skew 0.325 1.041-1.166, skew 0.125 2.95, skew 0.55
between clocks  0.421                   0.222                   0.45
=============== ======================= ======================= =====================

Every limit of the release is met at both corners, against release 1.1.1's 0.487 / 0.263 ns between clocks and release 1.2's 0.640 / 0.312 ns. The worst pair between clocks at the slow corner is ``u_client_counters/g_counter[2].value[30]`` (``clk_core``) to ``u_cfg_handler/response_data[62]`` (``clk_cfg``): 29 ps of margin. The trim pass took the three domains' spread from 0.542 to 0.397 ns on the routed database in 17 steps on 23 cells. The tree needed no leaf pad, dummy load or routed lift, and the split pass found no clock net over the fanout limit.

Project scripts
---------------

Every script passed with its failing case: scan shift (8 chains, 6,958 flops with the 40 spare flops, no mismatch on the final netlist; fails on swapped scan inputs and with test_mode low), four-state (1,528 ``clk_core`` cycles; fails on ``cfg_out_valid`` without reset), clock report (every limit met, above), model check (1.1 ps worst over 148 figures at each corner, tolerance 20 ps; fails on a shifted arc), port margins (doc/integration_margins_1_3.rst; fails on a missing column), floorplan and scan checks (fail on both bad inputs), divider phase (fails on the wrong ``clk_cfg`` enable), reset hold (fails on the configuration values without their hold), clock fanout (fails on a leaf with nine sinks) and spare cells (40 islands, 560 cells, 6,967 um2; fails on a missing multiplexer and an open input).

The abstract LEF of this run's views is byte for byte release 1.1.1's (``cmp`` against run signoff_seventh's), so every pin keeps its layer, place and order. The cell account of the final database is runs/cell_account_1_3.rst, the spare islands are listed in runs/spare_cells.rst (written by this run's ``make spare-cells``), the port margins are doc/integration_margins_1_3.rst and the pictures runs/clock_tree_1_3.png and runs/grid_layout_1_3.png (``make clock-picture`` and ``make grid-picture`` on a copy of this run's final database named signoff_fifteenth_6_final.odb).

Known weaknesses
----------------

- The margin between clocks at the slow corner is 29 ps. Every incremental route routes the twelve double-width drive and trunk nets again whole, and the clock stage's route set the ``clk_cfg`` trunk 197 um longer with an antenna diode (967 to 1,164 um in this run, as in run signoff_twelfth), which moved ``clk_cfg`` about 0.155 ns later (review row 51).
- The ECO and its last round (flow/recovery/eco.tcl and eco_last.tcl) decide whether to run a setup session by subtracting the setup target in ns from a slack in seconds, so every setup session runs. It is left as the runs built it.
- ``duplicates`` flags the legalization and net marking block that flow/planned/clock_trim.tcl shares with flow/recovery/clock_split.tcl and clock_eco.tcl. It is left as it is, so that the stage inputs of the built release stay as they are.
- The trim pass came after the tree plan's reading for faults; its risks are review rows 49 to 51, and no separate reading of it was made.
