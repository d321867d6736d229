Run signoff_twentyfifth: release 2.1, SIGNOFF PASS at 150 MHz and at 133.3 MHz
==============================================================================

State: a clean clone of commit dc8591c with an empty build folder and an empty HOME, ``make signoff-2.1 NUM_CORES=8 SIGNOFF_ARGS=--record`` pinned to cores 0 to 7, from 13:43 UTC. Release 2.1's patches 01 to 05 were in place, with the keep-out route's freeing of held nets (runs/spare_keepout.rst, trial k4). The run stopped twice in its last ECO stage (6_2_eco) and twice after its final database, and each time the clone was brought to the commit that followed, with ``make signoff-2.1`` started again in the same build folder. Make reran only the stages whose inputs had changed, by content: 6_2_eco and what follows at 51af4f0 and 1ef4970, sign-off alone at a42bcea, and the final stage and what follows at a973b57. The stamps of every stage up to 6_1_eco are the same at dc8591c and at a973b57, so up to that stage the database is the one that a clean run of a973b57 makes at 8 threads; no clean run of a973b57 from synthesis has been made.

First stop: the first route of the last round, and the antenna rounds
----------------------------------------------------------------------

The ECO read these figures at the slow corner::

   eco func slow setup before: setup -1.552 ns, hold 0.208 ns, 49 slew, 57 capacitance
   eco func slow electrical before: setup -0.510 ns, hold -0.058 ns, 4 slew, 1 capacitance
   eco func slow setup before: setup -0.818 ns, hold 0.209 ns, 2 slew, 0 capacitance
   eco func slow hold before: setup 0.194 ns, hold 0.209 ns, 0 slew, 0 capacitance
   eco func slow electrical before: setup -0.117 ns, hold 0.212 ns, 0 slew, 0 capacitance

The first line is the routed database before the first ECO round, the second its reroute, the third the input of the last round, the fourth the last round after its setup session (with the wires that the session estimates for the nets it changed), and the last the last round's first route with its extracted wires. The route took 0.311 ns. The worst path on that route (``flow/grade150/pair_paths.tcl``)::

   u_add_dispatch/port_ringlet[1]$_DFF_P_/Q -> clock_gate_copy_147/GATE                       -0.117
     1    0.050    0.915    0.827    4.682 v u_add_dispatch/_2347_/Y (sg13g2_nand4_1)
     2    0.012    0.320    0.483    5.165 ^ u_add_dispatch/_2356_/Y (sg13g2_o21ai_1)

``_2347_`` stands at y = 744.66 um and its only load, ``_2356_``, at y = 880.74 um, so the nand4_1 drove 50 fF of routed wire. That is under release 2.0's strong load of 80 fF, and ``repair_timing`` cannot rebuffer a net whose wires come from the extracted SPEF (RSZ-0075 on that driver in the setup session's log), so the session left it.

The keep-out route then routed 386 nets in reach of 551 pins of 251 spare gates with no violation left, and its antenna rounds took 4 nets over the rule, then 2, then 1 (``u_copy_merge/g_capture[1].stored[49]``, a neighbour routed again in the third round), and stopped after three rounds. No net had to be freed.

Commit 51af4f0 added, for release 2.1 alone, the setup and hold sessions on the first route's extracted wires before the second route, and six antenna rounds.

Second stop: repair_timing on the first route's wires
-----------------------------------------------------

The setup session on the first route's wires stopped in ``repair_timing``::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_add_dispatch/fanout3542/X' and net 'u_add_dispatch/net3534' at grid (1162800, 846000): found route to 1 pins, expected 6

Commit 1ef4970 sets release 2.1's strong load to 40 fF in its last round's setup sessions, so that the round's first session buffers such drivers while their extracted wires are read, and lets the strong buffers act alone in the session on the first route's wires (flow/mend150/eco_last.tcl).

The last round at 1ef4970
-------------------------

::

   eco func slow setup before: setup -0.818 ns, hold 0.209 ns, 2 slew, 0 capacitance
   eco strong buffers: 91, 90 of them on failing paths
   eco func slow hold before: setup 0.217 ns, hold 0.209 ns, 0 slew, 0 capacitance
   eco func slow electrical before: setup 0.177 ns, hold 0.210 ns, 0 slew, 0 capacitance
   eco strong buffers: 1, 1 of them on failing paths
   eco setup on the first route's wires: strong buffers alone, repair_timing not run
   eco func fast hold before: setup 1.737 ns, hold 0.031 ns, 0 slew, 0 capacitance
   eco hold pass 1: 1 pins, 1 delay cells in all

The first route took the round from +0.217 to +0.177 ns, 0.040 ns. The second route rerouted 127 nets. The keep-out route::

   spare keep-out: 547 pins of 248 spare gates within 0.35 um of Metal2 of 384 nets outside their islands
   eco held route: 384 nets to route, every other net held as special wiring
   eco held route: 0 violations left
   spare keep-out: no other net's Metal2 within 0.35 um of 1040 spare gate pins
   spare keep-out: 4 routed nets over the antenna rule: cfg_access_data\[19\], ringlet0_tail_data\[42\], ringlet0_tail_data\[45\], net4320
   spare keep-out: 10 diodes on 4 nets over the antenna rule
   spare keep-out: 1 routed nets over the antenna rule: cfg_access_data\[18\]
   spare keep-out: 3 diodes on 1 nets over the antenna rule
   spare keep-out: 1 routed nets over the antenna rule: u_copy_merge/g_capture\[1\].stored\[49\]
   spare keep-out: 1 diodes on 1 nets over the antenna rule
   spare keep-out: 0 routed nets over the antenna rule

It took four rounds (384, 17, 14 and 4 nets), no held route left a violation, and no net had to be freed. Every round's splice found no new rule violation.

Third stop: the pending rows
----------------------------

Sign-off at 1ef4970 read ``FAIL  slack  63 of 64 items passed``: setup at the slow corner was +0.240 ns, and the 64th item was the row of signoff/pending for that setup, under which nothing failed any more. Sign-off fails such a row. The run was stopped in its DRC, and commit a42bcea removes release 2.1's two setup rows.

Fourth stop: a spare flop's placement status
--------------------------------------------

Sign-off at a42bcea passed (``SIGNOFF PASS rpr_fsu_mend150: 30 passed``), and so did a first sign-off of the same database at 133.3 MHz, but the spare cell check among the project's scripts stopped::

   FAIL: spare_21_sdfrbpq_1_0 is PLACED, not fixed

The flop was FIRM in 4_2_hold.odb and PLACED from 5_1_grt.odb on, at the same location in every database to the final one: the global route's antenna repair (release 2.0's flow/grade150/global_route.tcl, ``repair_antennas`` with its legalization) had left it so. Commit a973b57 gives release 2.1's final stage (flow/mend150/final.tcl) a step that reads the placement database, stops on a spare cell that moved or is missing (seen to fail on the flop moved by one site), and gives the placed status back::

   spare status: 560 spare cells at their placed locations, 1 given their placed status back: spare_21_sdfrbpq_1_0

The final stage, the GDS, the views and sign-off then ran again, at both grades.

Sign-off
--------

At a973b57, ``make signoff-2.1`` from 17:31 UTC gave::

   SIGNOFF PASS rpr_fsu_mend150: 30 passed; not applicable: frozen, rebuilt, levels, record

and every project script passed with its failing case: scan shift through every chain, four-state, clock report, model check (1.0 ps worst at each corner), port margins (doc/integration_margins_2_1.rst), floorplan and scan, divider phase, reset hold, clock fanout, the abstract (byte for byte release 1.4's), the spare cell check with the keep-out (runs/spare_cells_2_1.rst), the hand-off SDCs in plain ``sta``, the fault cases and the stage inputs of releases 1.0, 1.1.1, 1.3, 1.4 and 2.0 (19, 3, 20, 3 and 20 stamps equal). Make ended at 18:22 UTC with exit status 0.

::

   spare cells: 40 islands, 560 cells, 6,967 um2, core 18, ringlet 22, 1,040 gate pins clear by 0.35 um, written to runs/spare_cells_2_1.rst

================================ ============================= ============================= =================
figure                           150 MHz (mend150)             133.3 MHz (mend133)           goal, 150 / 133.3
================================ ============================= ============================= =================
func setup, slow                 +0.240 ns                     +1.048 ns                     +0.050
hold, every mode and corner      +0.057 ns                     +0.057 ns                     +0.030
scan shift and capture setup     +16.269 ns                    +16.269 ns                    0
cell area                        810,166 um2                   810,166 um2                   870,000 / 845,000
power, typical workload          47.781 mW                     42.482 mW                     52.0 / 46.0
clock network power              11.010 mW                     9.789 mW                      11.5 / 10.0
static IR drop                   0.107%                        0.095%                        3%
synthesized / placed cells       30,404 / 40,231               the same                      64,000
coverage, lines / branches       100.0% / 98.3%                the same
mutants, all / control logic     29 of 30 / 20 of 20           the same
DRC, LVS, antenna                clean                         clean                         clean
================================ ============================= ============================= =================

The clock report at the slow corner: latest sinks 2.404 ns (``clk_core``), 2.496 ns (``clk_ringlet``) and 2.527 ns (``clk_cfg``), skew in a domain 0.325, 0.390 and 0.313 ns, and the worst crossing pair 0.388 ns (limit 0.45); at the fast corner 1.029, 1.055 and 1.066 ns, 0.139, 0.151 and 0.122 ns, and 0.160 ns. Sign-off read 100.2 ps of clock pin slew and 0.284 ns of port skew. The mean clock arrivals at the slow corner were 2.095 ns (``clk_core``), 2.134 ns (``clk_ringlet``) and 2.283 ns (``clk_cfg``). DRC took 2,273 s.

Worst setup path of each clock pair under +1 ns on the final database, with the flow's extraction at the slow corner (``flow/grade150/pair_paths.tcl``, run on the database at 1ef4970, whose wires and cells are those of a973b57's):

============================  ========  ===================================================================================
pair                          slack     path
============================  ========  ===================================================================================
clk_core to clk_core          +0.240    ``u_add_dispatch/port_ringlet[1]`` to ``clock_gate_copy_147/GATE``
clk_ringlet to clk_core       +0.257    ``u_copy_merge/u_ringlet_side_hold/running`` to ``u_ringlet0_copy_bank_low/u_macro/B_MEN``
clk_core to clk_ringlet       +0.327    ``u_ringlet0_bank_release_hold/running`` to ``u_copy_merge/g_descriptor[0].g_entry[4].u_gate/u_cell/GATE``
clk_core to clk_cfg           +0.331    ``u_copy_merge/core_run`` to ``u_cfg_handler/response_data[48]``
clk_ringlet to clk_ringlet    +0.606    ``u_ringlet0_receive/hold_data[4][32]`` to ``u_ringlet1_lookup/rule_events[6]``
============================  ========  ===================================================================================

On the worst path, ``_2347_`` now drives a sg13g2_buf_16 (``eco_drive_76294``) beside it, 0.449 ns and 0.269 ns in place of 0.827 ns, and the path passes nine strong buffers of the last round. Ringlet 1's window update, the worst pair of run signoff_twentyfourth at -0.071 ns, is no longer among the worst of its pair, which starts at +0.606 ns with patch 05.

The 133.3 MHz grade
-------------------

``signoff run signoff/rpr_fsu_mend133.toml -j 7 --out build/signoff_133 --record``, the command of ``make signoff-2.1-133`` after its make steps, ran in a second clone of a973b57 whose build folder is the run's, pinned to cores 8 to 14, from 17:36 UTC, beside the 150 MHz sign-off. It was run without make so that make's copy of the sources and its views were not written while the other sign-off read them. It gave::

   SIGNOFF PASS rpr_fsu_mend133: 30 passed; not applicable: frozen, rebuilt, levels, record

with the goals of release 1.4's limits: setup +1.048 ns (goal +0.050), hold +0.057 ns (+0.030), cell area 810,166 um2 (845,000), power 42.482 mW (46.0) and clock network power 9.789 mW (10.0). Its rows of runs/signoff.csv come from that clone.
