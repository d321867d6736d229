Raised pad floor for clk_core
=============================

State: a whole ``make signoff NUM_CORES=6 SIGNOFF_ARGS=--record`` on a clean checkout of commit 1edebc7 with runs/clock_pad_floor.patch applied (``git diff`` of flow/clock_eco.tcl and flow/settings.tcl against that commit, kept here so that the run rebuilds from committed files). It ran beside run signoff_fifth (runs/signoff_fifth.rst) from 17:17 to 20:30, in an empty build folder. The patch is not on main.

Change
------

In the fifth run's preview the margin between clocks at the slow corner was 13 ps, on the pair ``u_clock_reset/u_ringlet_reset/running`` (``clk_ringlet``, 2.683 ns) to ``u_add_dispatch/add_discarded_event`` (``clk_core``, 2.196 ns). The lift pass pads a leaf whose latest sink lies below a floor of 2.20 ns with one ``sg13g2_buf_8``. The patch gives the floor per domain, 2.28 ns for ``clk_core`` only, and puts up to two pad buffers in front of a leaf, one for each 0.09 ns that it leads the floor by (the delay of one pad buffer at the slow corner).

Result
------

On the clock stage's database (``5_3_clock.odb``, ``flow/clock_report.tcl`` at the slow corner, 3 threads) the patch did what it was meant to. The lift pass marked 114 nets in place of 33, with 75 pad buffers. ``clk_core`` ran 2.239-2.598 ns, ``clk_ringlet`` 2.272-2.772 ns, and the worst crossing was 0.439 ns (``clk_core`` to ``clk_ringlet``), with ``clk_ringlet`` to ``clk_core`` at -0.418 ns.

The whole run ended in SIGNOFF PASS (28 checks passed; lock and record not applicable as in the fifth run). Setup at the slow corner was +0.029 ns, hold +0.050 ns, 38,983 placed cells, 50.2 mW. Every project script passed but the clock report, which failed at the slow corner on the final database:

============ ============================= =============================
domain       slow: range, skew             fast: range, skew
============ ============================= =============================
clk_core     2.174-2.601, 0.427            0.956-1.161, 0.205
clk_ringlet  2.270-2.789, 0.519            1.000-1.273, 0.274
clk_cfg      2.348-2.650, 0.302            1.034-1.188, 0.154
between      -0.503 (missed) to 0.475      -0.225 to 0.240
============ ============================= =============================

Cause
-----

The miss is on the same pair as before, and it came from the ECO, not from the clock stage. The clock path of ``u_add_dispatch/add_discarded_event``, traced on both databases, differs in one net: in ``5_3_clock.odb`` its branch hangs on ``clkbuf_4_10_0_clk_root_regs`` with 10 loads, and in ``6_final.odb`` on ``clkbuf_4_10_0_clk_root_regs_split``, the twin that the ECO's fanout split (``split_clock_fanout`` in flow/eco.tcl, for clock buffers over the Liberty fanout limit of 8) put beside it with 5 of the loads. With half the load the branch comes in earlier, and the earliest ``clk_core`` sink fell from 2.239 to 2.174 ns. The ``clk_ringlet`` side of the pair did not change. The ECO splits three clock buffers in both runs, after the clock stage has measured and padded the tree, and nothing re-reads the clock report between the ECO and sign-off.

Next step
---------

Split the clock buffers over the fanout limit in the clock stage, ahead of the lift pass, so that the lift pass measures the tree that sign-off sees, and keep the ECO off clock nets. It was not run: a whole run takes over three hours with sign-off, and the eight-thread run of commit 1edebc7 meets the clock report with 13 ps to spare.
