Fourth sign-off run
===================

State: ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a clean checkout of commit 308a84a, in an empty build folder, from synthesis to the views and the project's own scripts. The run took about 80 minutes to the final database and 38 minutes for sign-off's DRC. It is the first whole run with the SRAM pin buffers and repeaters (runs/long_wires.rst), the clock stage (runs/clock_eco.rst) and the ECO's strong buffers and second hold round.

Verdict
-------

The command ended in SIGNOFF FAIL, but only because two pending rows, ``rpr_fsu:slack`` and ``rpr_fsu:clocks``, had nothing left under them ("nothing fails under the pending row ... remove the row"). Both rows are removed. With the pending list as it now stands the run has one open sign-off item, a single capacitance miss, and no other failure. The run was not repeated with the corrected list.

::

   FAIL  slack        63 of 64 items passed      (pending/*: remove the row rpr_fsu:slack)
   FAIL  clocks       21 of 22 items passed      (pending/*: remove the row rpr_fsu:clocks)
   OPEN  electrical   25 of 28 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_access_hold/_189_/Y 304.3 fF (at most 300)
   PASS  drc          3 of 3 items passed, 2276 s
   SIGNOFF FAIL rpr_fsu (not signed off): 25 passed; failed: slack, clocks; open: electrical

Results
-------

======================================= ======================== ========================
item                                    signoff_third            signoff_fourth
======================================= ======================== ========================
func setup, slow                        -0.883 ns, 14 endpoints  +0.040 ns
hold, worst mode and corner             +0.013 ns                +0.051 ns (fast)
shift and capture setup, slow           +9.700 ns                +11.153 ns
slew misses                             11                       0
capacitance misses                      53                       1 (304.3 fF against 300)
clock pin slew, typical                 356 ps on 8 pins         met, worst 129.8 ps
port register skew                      met                      met, worst 0.483 ns
DRC, LVS, antenna, routing              clean                    clean
power, IR drop                          46.9 mW                  49.8 mW, passed
placed cells (without fill)             37,708                   38,821
cell area                               848,268 um2              878,875 um2
======================================= ======================== ========================

Clock report on the final database (``make clock-report`` in the same run, sign-off's extraction), in ns:

============ ============================= =============================
domain       slow: range, skew             fast: range, skew
============ ============================= =============================
clk_core     2.110-2.599, 0.490            0.942-1.160, 0.218
clk_ringlet  2.249-2.975, 0.726 (missed)   0.986-1.406, 0.420
clk_cfg      2.247-2.544, 0.297            0.988-1.140, 0.152
between      up to 0.754 (missed)          up to 0.439
============ ============================= =============================

Every insertion limit is met at both corners. The slow-corner misses are the add data flops behind the add buffers' output gates (``u_ringlet1_add_buffer/add_data[44]`` at 2.975 ns against ``u_clock_reset/u_core_reset/running`` at 2.221 ns).

The project's own scripts in the same run: scan shift, four-state, floorplan and scan check, divider phase, reset hold and the model check (1.2 ps worst over 148 figures at each corner) passed, each with its failing case. The clock report failed on the slow corner as above.

Open
----

The capacitance miss is on a configuration access net from ``u_access_hold`` to both station tables. Its pins span SRAMs, so it gets no repeater by length, and the ECO's strong buffer pass saw it under the limit before the reroute. A pass that takes nets within a few percent of the limit, or a repeater for nets that span the column, would close it. Neither was run. The clock skew at the slow corner stays open after four attempts (runs/clock_tree_first.rst, runs/clock_tree_second.rst, runs/clock_tree_third.rst, runs/clock_eco.rst).
