First clock tree
================

State: commit e49a52a with the clock tree stages added (``flow/cts.tcl`` into ``4_1_cts.odb``, ``flow/hold.tcl`` into ``4_2_hold.odb``), ``ADD_DEPTH`` 16, built by ``make cts`` with 8 threads and pinned to 8 cores. The tree was measured by ``make clock-report`` (``flow/clock_report.tcl``), which loads one corner per session. Synthesis and placement took about 4 minutes, the tree with setup repair 62 seconds, hold repair 20 seconds, and each corner of the clock report 40 seconds. The stock tree below was built one commit earlier, whose RTL differs only in ``add_buffer`` and ``cfg_handler``.

Stock tree
----------

The first build used ``clock_tree_synthesis`` with clusters of 8 sinks, a cluster diameter of 60 um, buffers 100 um apart and sg13g2_buf_16 at the root. It stopped at once on the kept wrapper cells::

   [ERROR ODB-0370] Attempt to disconnect term CLK of dont_touch instance u_ringlet1_add_buffer/g_entry\[9\].u_gate/u_cell

The stage now releases the kept cells until post-tree repair is done, which also cures ``RSZ-3006`` on a net into a clock gate's enable. The tree builder then placed both divider flops on a leaf of the ``clk_core`` register tree, 3.0 ns from the port at the slow corner, so the divided trees started after the whole ``clk_core`` tree::

   0.57  ^ u_clock_reset/u_root_mux/u_cell/X (sg13g2_mux2_2)
   3.03  ^ u_clock_reset/divider[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   4.43  ^ u_clock_reset/u_cfg_mux/u_cell/X (sg13g2_mux2_2)

Divider at the root
-------------------

After the tree is built, the stage moves the clock pins of both divider flops onto the root multiplexer's output. Only the divider, its buffer and the test multiplexer then lie between the ``clk_core`` root and the divided trees. The divider flops are the sources of the divided clocks, so the clock report does not count them among the ``clk_core`` sinks.

Insertion delay (latest sink) and skew within each domain, in ns, with the SRAM clock pins included:

============ ======= ====== ================ =============== ============= ============= ======
domain       corner  limit  stock insertion  root insertion  stock skew    root skew     limit
============ ======= ====== ================ =============== ============= ============= ======
clk_core     slow    2.7    3.516            3.313           0.680         0.591         0.6
clk_ringlet  slow    3.0    6.343            3.976           1.059         1.052         0.6
clk_cfg      slow    3.0    6.074            3.692           0.915         0.777         0.6
clk_core     fast    2.7    1.817            1.687           0.545         0.468         0.6
clk_ringlet  fast    3.0    3.086            1.868           0.593         0.547         0.6
clk_cfg      fast    3.0    2.864            1.710           0.431         0.400         0.6
============ ======= ====== ================ =============== ============= ============= ======

Skew between the launch and the capture flop of every path between two clocks (capture arrival minus launch arrival, range over all pairs), in ns, against 0.5:

======================== ================= ================= ================= =================
launch to capture        stock, slow       root, slow        stock, fast       root, fast
======================== ================= ================= ================= =================
clk_core to clk_ringlet  2.283 to 3.344    -0.049 to 1.081   0.962 to 1.700    0.024 to 0.540
clk_core to clk_cfg      2.660 to 3.009    0.430 to 0.802    1.250 to 1.453    0.096 to 0.391
clk_ringlet to clk_core  -3.403 to -2.466  -1.027 to -0.420  -1.772 to -0.982  -0.549 to -0.113
clk_ringlet to clk_cfg   -0.990 to 0.297   -1.012 to 0.165   -0.517 to 0.148   -0.548 to 0.114
clk_cfg to clk_core      -2.633 to -1.924  -0.449 to -0.066  -1.231 to -0.854  -0.131 to -0.052
clk_cfg to clk_ringlet   -0.623 to 1.000   -0.514 to 1.003   -0.268 to 0.524   -0.201 to 0.549
======================== ================= ================= ================= =================

At the fast corner the tree meets the insertion and domain skew limits, and four crossing ranges miss 0.5 ns by up to 0.05 ns. At the slow corner it misses every insertion limit by 0.6 to 1.0 ns, the divided skews, and every crossing range but one.

Cause of the slow-corner miss
-----------------------------

The latest ``clk_core`` sink of the stock tree (``u_copy_merge/ringlet0_bank_release[6]``, 3.54 ns) shows three causes::

   0.67  ^ u_clock_reset/u_root_mux/u_cell/X (sg13g2_mux2_2)     load 0.17 pF, slew 0.55 ns
   1.35  ^ clkbuf_1_1_1_clk_root/X (sg13g2_buf_16)
   3.00  ^ u_copy_merge/g_release[0].u_gate/delaybuf_42_clk_core/X  after 12 delaybuf_* in series
   3.22  ^ u_copy_merge/g_release[0].u_gate/u_cell/GCLK (sg13g2_slgcp_1)
   3.50  ^ u_copy_merge/g_release[0].count[6]$_DFF_PN0_/CLK

- The tree builder inserts balancing buffers (``delaybuf_*``, 110 to 123 in a build) in front of the clock gates and the ungated branches. They add 1.0 to 1.3 ns at the slow corner. ``-delay_buffer_derate`` is never applied by this OpenROAD build (its option check is malformed), and ``cts::set_delay_buffer_derate`` at 0 and 0.5 left the same 110 buffers, so they cannot be traded against skew.
- The root multiplexer (sg13g2_mux2_2) drives the root net alone, which costs 0.5 ns.
- Every tree below a clock gate has four or five buffer levels, because clusters hold at most 8 sinks.

The divided trees start about 1.0 ns after the root at the slow corner (divider clock to output 0.41 ns, its buffer 0.35 ns, the test multiplexer 0.64 ns into a long net) and add up to 1.2 ns through their own trees.

A scratch build detached the divider flops and both test inputs from the root net before the tree was built and joined them to it afterwards, which keeps the balancing chain off the test inputs. The divided skews then met their limit (0.408 and 0.328 ns slow), but the builder put in 146 balancing buffers instead of 110 and insertion grew to 3.976 ns (``clk_core``) and 4.446 ns (``clk_ringlet``) at the slow corner, so the stage was left as it is.

Next steps, in this order: a strong buffer at the root multiplexer and at each divided multiplexer before the tree is built, fewer levels below the clock gates (a larger cluster diameter or buffer distance, judged by the clock report), and a tree built from the clock gates upwards (``-clk_nets``) so that the ungated branches need no balancing chain.

Hold repair
-----------

The first post-tree repair ran hold in the session with both corners and stopped with::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

It had inserted 3,253 sg13g2_dlygate4sd3_1 cells, and the ``clk_core`` to ``clk_ringlet`` path into ``u_ringlet0_add_buffer/add_last`` carried eight of them. Most of those misses were not real. With both corners loaded, a divided clock takes the slow latency up to its divider at the fast corner as well, so paths from ``clk_core`` into ``clk_ringlet`` look short. The two-corner session read hold at -1.378 ns where the fast corner alone reads -0.851 ns.

Hold is therefore repaired in its own stage with the fast corner alone (``flow/hold.tcl``), with a margin of 0.05 ns. It found 1,118 endpoints and inserted 1,629 hold buffers.

Timing after the tree
---------------------

Estimated from placement, with the tree propagated, each corner in a session of its own:

============ ================ ================ ============= =============
clock        setup WNS slow   setup TNS slow   hold WNS fast hold TNS fast
============ ================ ================ ============= =============
clk_core     0.025            0                0.050         0
clk_ringlet  0.185            0                0.046         0
clk_cfg      1.398            0                0.071         0
============ ================ ================ ============= =============

============================ =========== ========== ===========
figure                       3_3_repair  4_1_cts    4_2_hold
============================ =========== ========== ===========
cells, macros in, no fill    29,039      31,897     33,526
standard cell area (um2)     641,780     758,365    784,966
tree and balancing buffers   0           2,404      2,404
============================ =========== ========== ===========

Shift mode
----------

The shift mode was timed on ``4_2_hold.odb`` in the same way. Setup at the slow corner has 17.796 ns of slack, but hold at the fast corner reads -1.451 ns on 695 endpoints (452 flop data pins, 18 clock gate enables, the rest output ports against the mean arrival). The tree builder treats the test input (A1) of each divided multiplexer as a sink of the root tree and puts a chain of 24 balancing buffers in front of it::

   0.85  ^ delaybuf_75_clk_core/X (sg13g2_buf_16)
   1.99  ^ u_clock_reset/delaybuf_57_clk_core/X (sg13g2_buf_16)     after delaybuf_34 to delaybuf_56
   2.15  ^ u_clock_reset/u_cfg_mux/u_cell/X (sg13g2_mux2_2)
   2.49  ^ u_cfg_handler/cfg_in_ready$_DFF_PN0_/CLK

That input carries the clock only in shift, so the functional figures above do not see it, while in shift the divided trees arrive about 1 ns after the ``clk_core`` tree. The A1 pins have to be kept out of the tree (moved onto the root net after the tree is built, as the divider flops are), and the shift mode needs a hold repair of its own with the fast corner alone. Neither is done yet.

The stage first set a double width and spacing rule on the 992 trunk nets, which the global router could not handle (see the first global route record). The trunks now carry the default rule.
