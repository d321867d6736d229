Run signoff_twentyseventh: release 2.1.1, release 2.1's stages and the diode stage, SIGNOFF PASS at 150 MHz and at 133.3 MHz
=========================================================================================================================

State: a clone of the repository with an empty build folder (a new folder under /var/cache), HOME not empty, 8 threads pinned to cores 0 to 7. ``make final FLOW_VARIANT=mend150 NUM_CORES=8`` ran at commit 4da7600, whose flow is release 2.1's, from 10:52 UTC; its GDS was read by the strict antenna deck (runs/antenna_strict.rst). The diode stage was then added, and ``make final`` ran again at commit 0d353f9, whose other stage inputs are those of 4da7600, so make ran the diode stage and the final stage alone. ``make views`` followed, and ``make signoff-2.1 NUM_CORES=8 SIGNOFF_ARGS=--record`` at commit 44f8cb4, which changes only the wording of scripts/antenna_strict.py's report. Sign-off at 133.3 MHz ran on a copy of the same build folder in a second clone of 0d353f9, pinned to cores 8 to 14: ``signoff run signoff/rpr_fsu_mend133.toml -j 7 --out build/signoff_133 --record``. It is not one ``make signoff`` from a clean checkout.

Stages
------

============  ============  ==========================================================================================
stage         ended (UTC)   what the run printed
============  ============  ==========================================================================================
synthesis     11:00         30,404 cells
6_2_eco       12:55         release 2.1's last ECO stage
6_3_diodes    13:35         ``macro diodes: 2597 diodes on 9 SRAMs, 1070 nets marked, mean 22.70 um and worst 34.34 um
                            from the pin``; the ECO route: 1,070 nets and 12 trunks, 0 violations, one net over the
                            router's antenna rule mended in two rounds; the keep-out route: one round of 2 nets, 0
                            violations left, no net freed, 0 nets over the antenna rule
6_final       13:35         ``spare status: 560 spare cells at their placed locations, 1 given their placed status
                            back: spare_21_sdfrbpq_1_0``, 42,842 cells with the macros
GDS, views    14:31         the GDS at 13:45, then the views of each corner in a session of their own
sign-off      15:25         ``SIGNOFF PASS rpr_fsu_mend150: 30 passed; not applicable: frozen, rebuilt, levels,
                            record``; DRC took 2,734 s
============  ============  ==========================================================================================

Sign-off at 150 MHz
-------------------

``make signoff-2.1`` gave::

   SIGNOFF PASS rpr_fsu_mend150: 30 passed; not applicable: frozen, rebuilt, levels, record

and the project's scripts with their failing cases: scan shift through every chain (3,351 shifts, at least 1,381 zeros through each synchronizer stage), four-state (1,528 ``clk_core`` cycles), the clock report, the model check (1.0 ps worst over 148 figures at each corner), port margins (doc/integration_margins_2_1.rst, regenerated), floorplan and scan, divider phase, reset hold, clock fanout, the abstract against release 1.4's, the spare cell check with the keep-out (``spare cells: 40 islands, 560 cells, 6,967 um2, core 18, ringlet 22, 1,040 gate pins clear by 0.35 um``), the hand-off SDCs in plain ``sta``, the fault cases, the strict antenna check and its case, and the stage inputs of releases 1.0, 1.1.1, 1.3, 1.4 and 2.0.

Sign-off at 133.3 MHz
---------------------

From 14:35 UTC on the copy::

   SIGNOFF PASS rpr_fsu_mend133: 30 passed; not applicable: frozen, rebuilt, levels, record

DRC took 2,943 s.

Strict antenna check
--------------------

The copy of the kit's antenna deck on this run's GDS (14:35 to 14:52 UTC with 3 threads on the copy, and again in ``make antenna-strict``): no SRAM gate over the rule. Twelve gate shapes of six standard-cell gates read 200.4 to 201.1, cumulative to Metal4, and stand within 220; they are the same shapes with the same ratios as in release 2.1's layout.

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

The worst setup path at 150 MHz runs from ``u_add_dispatch/port_ringlet[1]`` to ``clock_gate_copy_147`` (+0.237 ns), then ``rst_core_n`` to ``u_copy_merge/u_core_side_hold/running`` (+0.243 ns) and ``u_copy_merge/u_ringlet_side_hold/running`` into u_ringlet0_copy_bank_low's SRAM (+0.251 ns). ``make clock-report`` at the slow corner: latest sinks 2.407 ns (``clk_core``), 2.497 ns (``clk_ringlet``) and 2.529 ns (``clk_cfg``), skew in a domain 0.328, 0.391 and 0.313 ns, and the worst crossing pair 0.390 ns (limit 0.45); at the fast corner 1.031, 1.056 and 1.067 ns, 0.141, 0.152 and 0.122 ns, and 0.161 ns. Sign-off read 100.2 ps of clock pin slew (limit 150) and at most 0.286 ns of port skew (limit 0.5). The mean clock arrivals at the slow corner were 2.096 ns (``clk_core``), 2.135 ns (``clk_ringlet``) and 2.285 ns (``clk_cfg``).
