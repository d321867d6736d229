Fifth sign-off run
==================

State: ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a clean checkout of commit 1edebc7, in an empty build folder and with an empty HOME, from synthesis to the views and the project's own scripts. The run took 112 minutes to the final database and GDS (17:17 to 19:09), about 59 minutes for sign-off, nearly all of it the whole DRC deck (3,525 s), and 6 minutes for the project's own scripts. It is the first whole run with the lift pass of the clock stage (runs/clock_eco.rst) and the ECO's capacitance pass (runs/eco_capacitance.rst).

Verdict
-------

::

   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       21 of 21 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed, 3525 s
   SIGNOFF PASS rpr_fsu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check passed. ``lock`` was not applicable in the run's checkout, which has no locked limits beside it. ``signoff lock`` in the project's own checkout at the same commit gave LOCK PASS. ``record`` was not applicable because ``--record`` wrote runs/signoff.csv in this run. The release run below checks it.

The project's own scripts in the same run passed, each with its failing case: scan shift, four-state (1,528 ``clk_core`` cycles), the clock report at both corners, the model check at each corner (1.2 ps worst over 148 figures, tolerance 20 ps), the divider phase and the reset hold check. So did the floorplan and scan checks.

Release run
-----------

``signoff run signoff/rpr_fsu.toml --release -j 8 -D variant=base --out build/signoff_release`` on the same checkout and build, after the run above, gave SIGNOFF PASS with 29 checks passed, ``record`` among them (16 of 16 figures agree with runs/signoff.csv). The report marks it a release (``"release": true``, nothing not run). In a release of over 10,000 cells its DRC runs the main deck without the kit's extra rules (897 s). The whole deck, extra rules included, passed in the run above.

Results
-------

======================================= ======================== ========================
item                                    signoff_fourth           signoff_fifth
======================================= ======================== ========================
func setup, slow                        +0.040 ns                +0.072 ns
func setup, typical and fast            not recorded             +1.547 and +2.406 ns
hold, worst mode and corner             +0.051 ns (fast)         +0.051 ns (func and capture, fast)
shift and capture setup, slow           +11.153 ns               +11.253 ns
slew, fanout misses                     0                        0
capacitance misses                      1 (304.3 fF against 300) 0
clock pin slew, typical                 met, worst 129.8 ps      met, worst 129.1 ps
port register skew                      met, worst 0.483 ns      met, worst 0.323 ns
DRC, LVS, antenna, routing              clean                    clean
power, typical workload                 49.8 mW                  50.0 mW
static IR drop, worst rail              passed                   0.067% (0.80 mV)
placed cells (without fill)             38,821                   38,922
cell area                               878,875 um2              881,971 um2
wire length                             4.687 m                  4.687 m
======================================= ======================== ========================

Clock report on the final database (``make clock-report`` in the same run, sign-off's extraction, one corner a session), in ns:

============ ============================= =============================
domain       slow: range, skew             fast: range, skew
============ ============================= =============================
clk_core     2.196-2.602, 0.406            0.941-1.161, 0.219
clk_ringlet  2.278-2.826, 0.548            1.004-1.302, 0.298
clk_cfg      2.348-2.646, 0.298            1.033-1.186, 0.153
between      -0.487 to 0.487               -0.219 to 0.263
============ ============================= =============================

Every limit is met at both corners: insertion 2.7 ns for ``clk_core`` and 3.0 ns for the divided clocks, 0.6 ns in a domain and 0.5 ns between clocks. The margin between clocks at the slow corner is 13 ps. Its two extreme pairs are ``u_clock_reset/u_ringlet_reset/running`` (``clk_ringlet``, 2.683 ns) to ``u_add_dispatch/add_discarded_event`` (``clk_core``, 2.196 ns), and ``clk_core`` launches from ``u_copy_merge`` into the late ``clk_ringlet`` descriptor and order registers.

Weakness
--------

The 13 ps margin between clocks is not robust to a change of routing. A second whole run, on commit 1edebc7 with runs/clock_pad_floor.patch (the ``clk_core`` pad floor raised from 2.20 to 2.28 ns, up to two pad buffers a leaf) at 6 threads, also ended in SIGNOFF PASS with every one of the project's scripts passing but the clock report. There the ECO's split of a clock buffer over the fanout limit left the earliest ``clk_core`` sink at 2.174 ns, and ``clk_ringlet`` to ``clk_core`` reached -0.503 ns against 0.5 on the same pair (runs/clock_pad_floor.rst). The release rests on the eight-thread run of commit 1edebc7, which rebuilds exactly at that thread count.
