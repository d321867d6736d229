Run signoff_twentyeighth: release 2.1.1, one make signoff from a clean checkout, SIGNOFF PASS at 150 MHz and at 133.3 MHz
=========================================================================================================================

State: a clean clone of commit 44f8cb4, release 2.1.1's commit, with an empty build folder (a new folder under /var/cache) and an empty HOME. ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran pinned to cores 0 to 7 from 21:13 UTC, without a stop and without a change of commit, and ``make signoff-2.1-133 NUM_CORES=8 SIGNOFF_ARGS=--record`` followed in the same clone and build folder once it had ended, on the same final database. The release runs followed on a copy of the build folder, made after the 150 MHz sign-off had ended, in a second clean clone of 44f8cb4 with an empty HOME, pinned to cores 8 to 14 (runs/release_2_1_1.rst).

Stages
------

============  ============  ==========================================================================================
stage         ended (UTC)   what the run printed
============  ============  ==========================================================================================
synthesis     21:13         30,404 cells
5_3_clock     21:54         the clock stage on the routed database
6_1_eco       22:27         ``eco func slow setup before: setup -1.552 ns`` on the routed database
6_2_eco       22:54         last round: ``eco strong buffers: 91, 90 of them on failing paths``, then +0.217 ns,
                            +0.177 ns on the first route's extracted wires, ``eco hold pass 1: 1 pins``; the keep-out
                            route: four rounds of 384, 17, 14 and 4 nets, each held route with 0 violations left, no
                            net freed; 4, 1, 1 and 0 nets over the antenna rule after rounds 1 to 4
6_3_diodes    23:06         ``macro diodes: 2597 diodes on 9 SRAMs, 1070 nets marked, mean 22.70 um and worst 34.34 um
                            from the pin``; the ECO route: 1,070 nets and 12 trunks, one net over the router's
                            antenna rule mended in two rounds; the keep-out route: one round of 2 nets, 0 violations
                            left, no net freed, 0 nets over the antenna rule
6_final       23:06         ``spare status: 560 spare cells at their placed locations, 1 given their placed status
                            back: spare_21_sdfrbpq_1_0``, 42,842 cells with the macros
GDS, views    23:11         the GDS at 23:07, then the views of each corner in a session of their own
sign-off      23:55         ``SIGNOFF PASS rpr_fsu_mend150: 30 passed; not applicable: frozen, rebuilt, levels,
                            record``; DRC took 2,519 s
scripts       00:15         make ended with exit status 0
============  ============  ==========================================================================================

The final DEF and netlist (6_final.def, 6_final.v) are byte for byte those of run signoff_twentyseventh (runs/signoff_twentyseventh.rst), and every figure of sign-off's report at 150 MHz equals that run's; only the checks' times and the build paths in their texts differ. The figures written to runs/signoff.csv by ``--record`` are those already committed. ``make spare-cells`` rewrote runs/spare_cells_2_1.rst with this build's path in its header and no other change, and ``make model-check`` wrote doc/integration_margins_2_1.rst unchanged.

Sign-off at 150 MHz
-------------------

``make signoff`` (``make signoff-2.1``) gave::

   SIGNOFF PASS rpr_fsu_mend150: 30 passed; not applicable: frozen, rebuilt, levels, record

and every project script passed with its failing case: scan shift through every chain (3,351 shifts, at least 1,381 zeros through each synchronizer stage), four-state (1,528 ``clk_core`` cycles), the clock report, the model check (1.0 ps worst over 148 figures at each corner), port margins, floorplan and scan, divider phase, reset hold, clock fanout, the abstract against release 1.4's, the spare cell check with the keep-out (``spare cells: 40 islands, 560 cells, 6,967 um2, core 18, ringlet 22, 1,040 gate pins clear by 0.35 um``), the hand-off SDCs in plain ``sta``, the fault cases (the ``window`` and ``cut_frames`` runs fail on release 2.0's RTL and pass on release 2.1's), the strict antenna check (``antenna strict: pass, 12 gate shapes between the rule and 220``: no SRAM gate over the rule, and twelve gate shapes of six standard-cell gates read 200.4 to 201.1, cumulative to Metal4, within 220, as in run signoff_twentyseventh) and its case, and the stage inputs of releases 1.0, 1.1.1, 1.3, 1.4 and 2.0 (19, 3, 20, 3 and 20 stamps equal).

Sign-off at 133.3 MHz
---------------------

``make signoff-2.1-133`` gave::

   SIGNOFF PASS rpr_fsu_mend133: 30 passed; not applicable: frozen, rebuilt, levels, record

It ran from 00:15 to 01:02 UTC and make exited 0. It wrote the views again from the same final database, which it did not change, and sign-off's DRC took 2,448 s. The 133.3 MHz figures written to runs/signoff.csv by ``--record`` are those already committed.

Figures
-------

================================ ============================= ============================= =================
figure                           150 MHz (mend150)             133.3 MHz (mend133)           goal, 150 / 133.3
================================ ============================= ============================= =================
func setup, slow                 +0.237 ns                     +1.045 ns                     +0.050
hold, every mode and corner      +0.056 ns                     +0.056 ns                     +0.030
cell area                        824,329 um2                   824,329 um2                   870,000 / 845,000
power, typical workload          47.801 mW                     42.500 mW                     52.0 / 46.0
clock network power              11.011 mW                     9.790 mW                      11.5 / 10.0
static IR drop (VDD)             0.107%                        0.095%                        3%
synthesized / placed cells       30,404 / 42,833               the same                      64,000
coverage, lines / branches       100.0% / 98.3%                the same
mutants, all / control logic     29 of 30 / 20 of 20           the same
DRC, LVS, antenna                clean                         clean                         clean
================================ ============================= ============================= =================

``make clock-report`` at the slow corner: latest sinks 2.407 ns (``clk_core``), 2.497 ns (``clk_ringlet``) and 2.529 ns (``clk_cfg``), skew in a domain 0.328, 0.391 and 0.313 ns, and the worst crossing pair 0.390 ns (limit 0.45); at the fast corner 1.031, 1.056 and 1.067 ns, 0.141, 0.152 and 0.122 ns, and 0.161 ns. Sign-off read 100.2 ps of clock pin slew (limit 150) and at most 0.286 ns of port skew (limit 0.5). The mean clock arrivals at the slow corner were 2.096 ns (``clk_core``), 2.135 ns (``clk_ringlet``) and 2.285 ns (``clk_cfg``). The bench gave 8 decision cycles and a transit latency of 9 cycles.

The layout picture runs/mend150_layout.png stays as committed: it was drawn by ``make picture FLOW_VARIANT=mend150`` from run signoff_twentyseventh's final database, whose DEF is byte for byte this run's, and it was not drawn again from this run's database. A start of ``make picture`` in the copy of the build folder began to run the stages again, since the copy's stage stamps name the first clone's paths, and was stopped.
