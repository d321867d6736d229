Shared window placement
=======================

State: the lookup with the window shared by both ringlets (``8da54f9``, then ``353c468``), ``ADD_DEPTH`` 16, run as ``make synth place NUM_CORES=3`` and ``make check-place NUM_CORES=3``, pinned to three cores. Each run took about 10 minutes.

First run
---------

The first version tested ringlet 1's frame on ringlet 0's updated entry whenever frames of both ringlets with the same station index were decided at one edge. Ringlet 0's result came from the window test in its own channel in band 1 and went to ringlet 1's channel in band 5, where a second window test followed in the same cycle. Repair started from::

   0* | ... |   -6.962 |     -892.7 |     -295.6 |    165 | u_ringlet1_lookup/update_value\[11\]$_DFF_PN0_/D

and ended at -0.058 ns on ``u_ringlet1_lookup/decision_copy``, 11 ``clk_ringlet`` endpoints failing. The worst path started at ``u_ringlet0_lookup/decide_index[3]``, spent 7.2 ns in ringlet 0's bypass compare and window test, and then passed ringlet 1's test and decision logic.

Cause and fix
-------------

Both held entries contain the same updates when the two frames share an index and an edge, so ringlet 1 can repeat ringlet 0's test on its own entry. It now takes only ringlet 0's sequence number, entry index and readiness (configured, past rule 4, station hit), which are registers or shallow logic. A first version that used the readiness to choose the entry under test gave +0.048 ns, with the header check of ringlet 0 feeding ringlet 1's test. In the committed version the readiness selects between two finished tests, at the cost of one more window test in ringlet 1.

Setup at the slow corner with ideal clocks, OCV and uncertainty, from ``timing_func.rpt``:

============ ============ ==================== =================== ====================
launch       capture      WNS 8da54f9 (ns)     WNS first fix (ns)  WNS 353c468 (ns)
============ ============ ==================== =================== ====================
clk_core     clk_core     -0.018               0.308               0.760
clk_core     clk_ringlet  0.728                0.193               0.485
clk_core     clk_cfg      0.457                0.677               1.137
clk_ringlet  clk_core     1.929                1.808               2.547
clk_ringlet  clk_ringlet  -0.058               0.048               0.415
clk_ringlet  clk_cfg      7.021                7.360               8.171
clk_cfg      clk_core     2.504                2.822               2.499
clk_cfg      clk_ringlet  0.575                0.848               2.503
clk_cfg      clk_cfg      9.294                8.665               9.769
============ ============ ==================== =================== ====================

Repair on ``353c468`` started at -1.524 ns and needed 3 resized and 6 inserted cells. The worst ``clk_ringlet`` path now runs from ringlet 0's hold line through its header check and readiness to ``u_ringlet1_lookup/update_value[1]``, with 0.415 ns to spare. Before the shared window the figure was +0.312 ns on the clean checkout of ``6baa82d``. The ``clk_core`` figures move by a few hundred picoseconds from run to run without a change to that logic, because placement differs.

The scan shift mode reads 20.600 ns. Hold at the fast corner reads -0.263 ns with ideal clocks and is not repaired before the clock trees. The placed design has 30,645 instances without fill, counted from the database, and 671,500 um2 of standard cells.

Not checked
-----------

The clock trees, routing and extraction were not run on the new lookup, so the slack after the trees is not known.
