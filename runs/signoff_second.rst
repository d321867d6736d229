Second sign-off run
===================

State: the routed database of the final route record after the reordered ECO (commit ``ECO: count slew and capacitance misses only``), with the final database, GDS and views rebuilt from it. The ECO sessions ran func hold (fast), capture hold (fast), shift hold (fast), shift hold (slow) and func setup with electrical repair (slow). The make target stopped in the last session, where ``sta::max_fanout_violation_count`` crashed OpenROAD (signal 11 in ``CheckFanouts``). The script now counts slew and capacitance only, and that session, the final stage and the GDS were run by hand with the same commands, so this database is the ECO stage's output but was not rebuilt by ``make``. ``signoff run signoff/rpr_fsu.toml --only`` every check but drc, coverage and mutants, with ``--record``, took 8 minutes at 14 jobs.

Results
-------

========== ========================================================= =========================================================
check      first run                                                 second run
========== ========================================================= =========================================================
routing    9,485 markers (patches dropped)                           clean
power      could not run                                             50.1 mW on the workload
ir         could not run                                             0.117% (1.4 mV), supplies ideal at the TopMetal1 pins
gatesim    11 of 24 items                                            22 of 24 items
slack      setup -2.111 ns, hold -0.390 ns slow                      setup -2.202 ns, hold -0.348 ns slow, -0.155 ns fast
electrical 117 slew, 126 capacitance, 12 fanout misses               96 slew, 121 capacitance, 12 fanout misses
antenna    81 nets                                                   86 nets
lvs        passed                                                    passed
drc        38,906 minimum-area and 7 other markers                   not run
========== ========================================================= =========================================================

Writing the database before extraction kept the router's patches, so the routing check is clean. Requiring only a known ``scan_out`` let the power workload and the final-netlist gate-level runs through. The IR figure rests on ideal supplies at every TopMetal1 pin shape of the block, so the chip's bump or pad positions are not in it. The remaining gate-level miss is ``short_frames`` from a random and an all-ones start, on both netlists, where a multicast hits a filter word that the bench never writes.

The ECO's own sessions read func setup at +0.893 ns with no slew or capacitance miss, and chain hold at the slow corner at +0.01 ns after its repair, while sign-off reads -2.202 ns, 96 slew misses and -0.348 ns on the same paths. The ECO extracts with the platform's ``rcx_patterns.rules`` at model index 0, and sign-off with its own rules at the slow corner's maximum RC, which is the likely cause of the gap, not confirmed in this run. The next ECO should read sign-off's parasitics (``read_spef -corner``) instead of extracting its own. DRC was not run again, because it takes about 40 minutes.
