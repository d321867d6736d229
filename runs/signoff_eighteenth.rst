Run signoff_eighteenth: release 2.0, SIGNOFF PASS with the spare keep-out open
===============================================================================

State: a clean clone of commit 47dfef1 with an empty build folder (build_S) and an empty HOME, ``make signoff-2.0 NUM_CORES=8 SIGNOFF_ARGS=--record`` pinned to eight cores, from 13:17 UTC. While the detailed route ran, the clone was moved on to commit 3dffe87, which changes only the grade's trim pass and adds its slew limit to flow/grade150/settings.tcl, read by that pass alone. The stages from the clock stage on were therefore built at 3dffe87, and the earlier stages at 47dfef1 with the same inputs but that settings line. The grade's RTL is the frozen series 01 to 05 of run signoff_seventeenth.

Sign-off, 14:26 to 15:11::

   SIGNOFF PASS rpr_fsu_grade150: 30 passed; not applicable: frozen, rebuilt, levels, record

signoff/pending was empty at that commit. The first of the project's scripts then asked make for the final database, and make, seeing the settings file changed since the early stages' stamps, began to build the flow again from the floorplan. It was stopped in the detailed route. The stages it had rebuilt (2_1_floorplan to 5_1_grt) came out byte for byte as run signoff_seventeenth built them from the same inputs, and the databases from the detailed route on, the final database, the GDS and the views are those that sign-off read. The project's scripts were then run on them with make told not to rebuild them (the targets and variables of ``signoff-variant`` one by one, as ``make FLOW_VARIANT=grade150 NUM_CORES=8`` with ``-o`` on the databases of stages 2_5_pdn, 3_3_repair, 5_2_route, 5_3_clock and 6_final and on the GDS): scan shift, four-state, clock report, model check, port margins, floorplan, divider phase, reset hold, clock fanout, spare cells and the stage inputs of releases 1.0, 1.1.1, 1.3 and 1.4, each with its failing case. All passed. The two checks added after commit 3dffe87 were run from the head on the same files: the abstract is byte for byte release 1.4's (``rpr_fsu.lef: OK``), and the spare keep-out check fails::

   FAIL: 249 spare gates with 576 pins in reach of Metal2 of 403 nets outside their islands

That item stands in signoff/pending (runs/spare_keepout.rst). So release 2.0 is not signed off, and ``make signoff`` still judges release 1.4.

Figures
-------

======================================= ==================== ==================== ===============
figure                                  signoff_eighteenth   signoff_seventeenth  goal or limit
======================================= ==================== ==================== ===============
func setup, slow                        +0.111 ns            +0.099 ns            +0.050
hold, every mode and corner             +0.045 ns            +0.051 ns            +0.030
cell area                               792,920 um2          793,297 um2          870,000
power, typical workload                 47.256 mW            47.282 mW            52.0
clock network power                     10.258 mW            10.252 mW            11.5
static IR drop                          0.096%               0.096%               3%
synthesized / placed cells              29,659 / 39,085      29,659 / 39,070      64,000
clock pin slew, typical                 99.0 ps              163.88 ps            150 ps
``clk_core`` latest sink, slow / fast   2.557 / 1.118 ns     2.668 / 1.151 ns     2.65
divided latest sinks, slow              2.512 / 2.459 ns     2.628 / 2.450 ns     2.95
skew in a domain, slow                  0.454 ns             0.528 ns             0.55
skew between clocks, slow / fast        0.324 / 0.150 ns     0.360 / 0.176 ns     0.45
model check, worst at any corner        0.8 ps               0.8 ps               20 ps
DRC, LVS, antenna                       clean                clean                clean
======================================= ==================== ==================== ===============

The bench gave 8.0 decision cycles and a transit latency of 9.0, coverage 99.8% of lines and 98.3% of branches, and mutants 29 of 30 and 20 of 20 in control logic, as in run signoff_seventeenth. The mean clock arrivals at the slow corner were 2.073 ns (``clk_core``), 2.086 ns (``clk_ringlet``) and 2.153 ns (``clk_cfg``), and the port margins are in doc/integration_margins_2_0.rst. The worst setup path by clock pair is in runs/grade150_paths.rst, and the layout in runs/grade150_layout.png. The port register skew was 0.247 ns.

Clock stage
-----------

The trim pass took its new steps: one leaf was made stronger for slew (worst clock pin at the slow corner from 0.296 to 0.184 ns before the steps), and 34 steps on 45 cells, taps among them, left the three domains between 2.114 and 2.572 ns::

   clock trim: 34 steps on 45 cells; spread 2.114-2.572 ns (0.457) from 2.039-2.825 ns (0.786); clk_core 2.114-2.572 clk_ringlet 2.115-2.508 clk_cfg 2.163-2.459

After the ECO's reroutes the clock report read ``clk_core`` from 2.103 to 2.557 ns at the slow corner.

ECO
---

As in run signoff_seventeenth, func setup at the slow corner read -1.704 ns on the routed wires before the ECO, against +0.274 ns after the tree with placement parasitics. The ECO's setup sessions with strong buffers took it to -0.079 ns after their reroute, and its last round from -0.100 to +0.111 ns, the figure at sign-off. The worst remaining path runs from ``u_add_dispatch/port_ringlet[1]`` into the enable of ``clock_gate_copy_129`` (+0.111 ns with the flow's extraction), whose clock arrives 0.73 ns before the launching flop's.

Copy banks
----------

``make grade150-banks`` (flow/grade150/bank_paths.tcl) on the final database with the flow's extraction at the slow corner. Each capture flop stands within 26.6 um of its ``B_DOUT`` pin, with no buffer between::

   bank u_ringlet0_copy_bank_high/u_macro: 32 read bits, farthest capture flop 26.1 um, worst read slack 0.484 ns, B_MEN 1.345 ns, B_REN 1.739 ns
   bank u_ringlet0_copy_bank_low/u_macro: 32 read bits, farthest capture flop 24.9 um, worst read slack 0.484 ns, B_MEN 0.195 ns, B_REN 0.584 ns
   bank u_ringlet1_copy_bank_high/u_macro: 32 read bits, farthest capture flop 26.6 um, worst read slack 0.387 ns, B_MEN 0.942 ns, B_REN 1.322 ns
   bank u_ringlet1_copy_bank_low/u_macro: 32 read bits, farthest capture flop 25.3 um, worst read slack 0.488 ns, B_MEN 0.880 ns, B_REN 1.265 ns
