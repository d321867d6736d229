Runs signoff_eleventh to signoff_fourteenth: release 1.3, second to fifth attempts
==================================================================================

State: each run is a clean clone of the commit named below with an empty build folder and an empty HOME, running ``make signoff-1.3 NUM_CORES=8 SIGNOFF_ARGS=--record``. Times are UTC, 26 December. Synthesis to the routed database took about 25 minutes on this machine, the ECO and its last round about 50, and sign-off about 55 (its DRC 2,434 s).

=================== ========= ============= ================================================================================================
run                 commit    cores         what happened
=================== ========= ============= ================================================================================================
signoff_eleventh    5fbe893   0 to 7        tree as in run signoff_tenth (delay step by domain, trunks at the minimum width) with the test
                                            enable and net name fixes; stopped by hand in the ECO once its clock stage database read as below
signoff_twelfth     9877699   0 to 7        double-width drive and trunk nets again, the quadrant step, the trim pass; ran to the end
signoff_thirteenth  9707724   8 to 14       the same stage inputs as signoff_twelfth with the clock report's row taken out of signoff/pending;
                                            stopped by hand in the ECO when signoff_twelfth's verdict came; its ECO log to step 9 equals
                                            signoff_twelfth's figure for figure
signoff_fourteenth  a5bfbb9   0 to 7        the last ECO round's hold sessions act below +0.040 ns; stopped by hand in 5_2_route once
                                            signoff_twelfth's spare cell check had failed (below)
=================== ========= ============= ================================================================================================

Run signoff_eleventh
--------------------

Its clock stage database, on sign-off's extraction (``make clock-report`` on a copy), missed at the slow corner: ``clk_core`` 2.116 to 2.707 ns (insertion 2.707 against 2.65, skew 0.592), ``clk_ringlet`` 2.168 to 2.745 ns (skew 0.577), ``clk_cfg`` 2.225 to 2.472 ns, 0.380 ns between clocks. Run signoff_tenth's second attempt, with the same tree code but nets named after their drivers, had read 2.093 to 2.607 ns for ``clk_core`` on renamed copies; the difference is that of one placement and route to another. The run was stopped, and its clock stage database served the trim pass's trial (runs/clock_plan_1_3.rst).

Run signoff_twelfth
-------------------

``SIGNOFF FAIL rpr_fsu_planned (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, record``. The one failing item:

::

   FAIL  goals        8 of 9 items passed, 0 s
         fail hold_slack_ns: 0.009231 (at least 0.03)

Sign-off's slack check passed, 63 of 63 items: func setup +0.091 ns at the slow corner (``u_core_reset/running`` to ``u_copy_merge/order_write[3]``), and hold +0.050 ns in func and +0.009 ns in shift and capture at the fast corner, from ``cfg_in_data[3]`` to ``u_cfg_handler/cfg_access_data[3]``. The ECO's last round had read that path at +0.004 ns in its shift session and left it, since its hold sessions acted only below zero. Commit a5bfbb9 makes them act below +0.040 ns and adds capture mode at the fast corner to the last round; a replay of the shift session on this run's database put delay cells at 4 pins.

Every other check passed: lock, design, size, structure, antenna, equiv (the 416 registers of run signoff_tenth are gone), placement, crossings, grid, bench (16 of 16), coverage, electrical (28 of 28), parasitics, slack, corners, routing, power, gatesim (24 of 24), constrained, exceptions, clocks, sdc, macros, ir, rtl, lvs, mutants (28 of 30, the two listed survivors), drc (862 rules of the whole deck) and faults.

================================= ================== ================== ================== ==================
figure                            release 1.1.1      release 1.2        run signoff_tenth  run signoff_twelfth
                                  (signoff_seventh)  (signoff_ninth)    (attempt d)
================================= ================== ================== ================== ==================
placed cells                      38,924             39,599             38,255             38,602
cell area (um2)                   881,989            851,801            787,740            792,305
power, typical workload (mW)      50.0               48.254             42.564             42.954
clock network (mW)                13.67              13.90              9.209              9.189
registers / logic / SRAMs (mW)    -                  19.42 / 14.37 /    19.60 / 13.19 /    19.63 / 13.57 /
                                                     0.56               0.56               0.56
func setup, slow (ns)             +0.072             +0.078             -0.617             +0.091
hold, every mode (ns)             +0.051             +0.042             -0.022             +0.009
static IR drop                    0.067%             0.111%             0.070%             0.077%
clock pin slew, typical (ps)      129.1              -                  106.8              97.1
port skew, slow (ns)              0.323              0.352              0.325              0.187
================================= ================== ================== ================== ==================

Its clock report on the final database meets every limit of the release at both corners:

=============== ======================= ======================= =====================
domain          slow (ns)               fast (ns)               limit
=============== ======================= ======================= =====================
clk_core        2.111-2.512, skew 0.401 0.915-1.081, skew 0.165 2.65, skew 0.55
clk_ringlet     2.123-2.550, skew 0.427 0.897-1.112, skew 0.216 2.95, skew 0.55
clk_cfg         2.313-2.638, skew 0.325 1.041-1.166, skew 0.125 2.95, skew 0.55
between clocks  0.421                   0.222                   0.45
=============== ======================= ======================= =====================

The same report at each stage, slow corner (``make clock-report`` on copies of the run's databases):

=========================== =========== =========== =========== =======
database                    clk_core    clk_ringlet clk_cfg     between
=========================== =========== =========== =========== =======
5_2_route                   2.131-2.503 2.104-2.646 2.173-2.496 0.358
5_3_clock (after the trim)  2.112-2.521 2.123-2.531 2.328-2.653 0.432
6_1_eco                     2.111-2.512 2.123-2.549 2.321-2.646 0.429
6_final                     2.111-2.512 2.123-2.550 2.313-2.638 0.421
=========================== =========== =========== =========== =======

The trim pass took the three domains' spread from 0.542 to 0.397 ns on the routed database (17 steps on 23 cells). The clock stage's route then routed the twelve ruled nets again, and ``clock_cfg_east_north_trunk_net`` came out at 1,164 um with an antenna diode, against 967 um before, which set ``clk_cfg`` 0.155 ns later (review row 51); the other trunks stayed within 35 um. The split pass found no clock net over the fanout limit, and no leaf pad, dummy load or routed lift was needed.

The project's scripts passed with their failing cases (scan shift, four-state, clock report, model check within 1.1 ps at each corner, port margins, floorplan and scan check, divider phase, reset hold, clock fanout) up to the spare cell check, which failed: ``FAIL: spare_04_sdfrbpq_1_0 is PLACED, not fixed``. The flop stood where it was placed, but the clock stage's route had set it from FIRM to PLACED: its leaf net was one of the trim pass's, and the diode legalization of that route's antenna repair (97 violations, 155 diodes) changes the status of cells in its window. make stopped there, so the spare cell check's failing case did not run. Commit 012a29d makes every incremental route give cells of fixed or firm placement their status back and stop if one moved; a replay of that route on this run's clock stage database gave the flop its status back (``569 cells of fixed or firm placement, 1 given their status back``). The mean clock arrivals of ``make model-check`` were 2.096, 2.124 and 2.261 ns at the slow corner for ``clk_core``, ``clk_ringlet`` and ``clk_cfg``.
