Second clock tree
=================

State: commit 3311ebb (``flow/cts.tcl`` into ``4_1_cts.odb``, ``flow/hold.tcl`` once for each mode, ``flow/setup.tcl`` into ``4_2_hold.odb``), ``ADD_DEPTH`` 16, built by ``make cts`` with ``NUM_CORES=4`` and pinned to four cores. The first tree was rebuilt from commit f866b18 before the change and gave the figures of the first clock tree record to the last digit. The tree was measured by ``make clock-report`` and the modes by ``make mode-timing`` (``flow/mode_timing.tcl``), one corner per session. The three hold sessions and the setup session took about a minute each.

Causes and fixes
----------------

The tree builder's balancing padded every branch to the slowest gated branch. With the divider flops and the test inputs taken off the root, a strong buffer after each multiplexer and nothing else changed, it put in 331 balancing buffers instead of 101, and the ringlet domain reached 7.1 ns at the slow corner through more than 25 of them in series. Removing them afterwards left nets of 100 to 200 loads. The stage now names every clock net to the builder (``-clk_nets``, the 104 gated nets included), which builds each net on its own with no balancing chain, and balances the domains itself afterwards (see below).

The builder moves each clock multiplexer to the middle of its sinks. The root multiplexer stood 600 um from the port buffer and the ringlet multiplexer 650 um from the divider, so a ``sg13g2_buf_4`` and a ``sg13g2_mux2_2`` drove those wires::

   0.222   15.232 ^ clk_core_port_buffer913/X (sg13g2_buf_4)          0.112 pF
   0.292   16.544 ^ u_clock_reset/u_ringlet_buffer/u_cell/X (sg13g2_buf_4)   0.116 pF
   0.341   16.885 ^ u_clock_reset/u_ringlet_mux/u_cell/X (sg13g2_mux2_2)

After the tree is built the three multiplexers and the divider's buffers are put back beside the divider flops, and each multiplexer drives one ``sg13g2_buf_16`` there. That took 0.19 ns off ``clk_core`` and 0.46 to 0.54 ns off the divided trees at the slow corner. The divider bits also fed the counter's next state and ``ringlet_phase`` through a long wire, and a buffer of their own for those loads took another 0.11 ns off the divided trees.

The clock gates and SRAM clock pins are the builder's macro sinks, which it grouped four at a time within a diameter of 1,569 um. One leaf buffer took 0.84 ns at the slow corner to drive four clock gates spread over that distance. The macro clusters now take 8 sinks within 120 um.

Without balancing, a gated branch ends up to 1.3 ns after the ungated leaves at the slow corner. The stage pads each leaf buffer or clock gate that drives only sinks and arrives at least 0.25 ns before the domain's latest sink with one ``sg13g2_dlygate4sd1_1`` per pass, four passes, against the latest sink measured before the first pass. Where a leaf also drives clock gates, each early sink is padded instead (an SRAM clock pin with ``sg13g2_buf_8``, because a delay cell gave it a slew of 0.8 ns). An SRAM is a register of both its clocks, so its pins are sorted by the clock that reaches each of them. Before that sort the ringlet write pins counted as ``clk_core`` sinks, and ``clk_core`` was padded to 3.38 ns. The passes padded 1,647, 899, 51 and 9 leaves.

The divided trees start about 1 ns after the root, behind the divider (0.43 ns), its buffer, the multiplexer and the long wire west. The ``clk_core`` tree now hangs behind a ``sg13g2_buf_8`` and a ``sg13g2_buf_16`` after the root buffer, which moves it 0.23 ns later.

Capture mode
------------

Each divided multiplexer's test input (A1) is taken off the root while the tree is built, so it gets no balancing chain, and is then driven from the root buffer through ``sg13g2_dlygate4sd2_1``, ``sg13g2_buf_2`` and ``sg13g2_buf_4``, which match the divider flop and its buffer. A capture hold repair on its own was not taken, because it would put hold buffers into the ``clk_ringlet`` to ``clk_core`` paths, whose functional setup has the least room (capture 0.7 to 1.0 ns before launch at the slow corner). Arrivals at the multiplexer inputs, in ns:

========== ============ ============ ======== ========
input      ringlet slow ringlet fast cfg slow cfg fast
========== ============ ============ ======== ========
A0 (func)  1.023        0.427        1.034    0.432
A1 (test)  1.081        0.456        1.063    0.450
========== ============ ============ ======== ========

In test mode the divided trees therefore arrive at most 0.06 ns later against ``clk_core`` than in functional mode, at both corners.

Clock trees
-----------

Insertion delay (latest sink) and skew within each domain, in ns, with the SRAM clock pins included, on ``4_2_hold.odb``:

============ ======= ====== =============== ================ ============= ============== ======
domain       corner  limit  first insertion second insertion first skew    second skew    limit
============ ======= ====== =============== ================ ============= ============== ======
clk_core     slow    2.7    3.313           2.550            0.591         0.335          0.6
clk_ringlet  slow    3.0    3.976           3.565            1.052         0.486          0.6
clk_cfg      slow    3.0    3.692           2.938            0.777         0.258          0.6
clk_core     fast    2.7    1.687           1.380            0.468         0.323          0.6
clk_ringlet  fast    3.0    1.868           1.773            0.547         0.324          0.6
clk_cfg      fast    3.0    1.710           1.493            0.400         0.208          0.6
============ ======= ====== =============== ================ ============= ============== ======

Skew between the launch and the capture flop of every path between two clocks (capture arrival minus launch arrival, range over all pairs), in ns, against 0.5:

======================== ================= ================= ================= =================
launch to capture        first, slow       second, slow      first, fast       second, fast
======================== ================= ================= ================= =================
clk_core to clk_ringlet  -0.049 to 1.081   0.628 to 1.135    0.024 to 0.540    0.166 to 0.638
clk_core to clk_cfg      0.430 to 0.802    0.385 to 0.632    0.096 to 0.391    0.090 to 0.384
clk_ringlet to clk_core  -1.027 to -0.420  -0.994 to -0.691  -0.549 to -0.113  -0.499 to -0.234
clk_ringlet to clk_cfg   -1.012 to 0.165   -0.514 to -0.143  -0.548 to 0.114   -0.290 to 0.012
clk_cfg to clk_core      -0.449 to -0.066  -0.684 to -0.327  -0.131 to -0.052  -0.351 to -0.196
clk_cfg to clk_ringlet   -0.514 to 1.003   0.171 to 0.577    -0.201 to 0.549   0.067 to 0.340
======================== ================= ================= ================= =================

Every insertion and domain skew limit is met at both corners but the ``clk_ringlet`` insertion at the slow corner, 3.565 against 3.0 ns. The crossings meet their limit at the fast corner but ``clk_core`` to ``clk_ringlet`` (0.638 ns), and miss it at the slow corner on all six pairs of clocks, by up to 0.64 ns. The clock report ends with::

   worst crossing pair 1.135 ns: u_ringlet0_add_buffer/g_entry[4].stored[14]$_DFF_P_/CLK to u_ringlet0_add_buffer/add_data[14]$_DFF_PN0_/CLK
   FAIL clk_ringlet insertion 3.565 ns over 3.00 ns
   FAIL clk_core to clk_ringlet skew 0.628 to 1.135 ns beyond 0.50 ns

The remaining gap is the divided trees' own start. At the slow corner the divider, its buffer, the multiplexer and its driver take 0.85 ns from the root buffer (0.52 to 1.37 ns), and the ringlet tree's first buffer, placed by the builder at x = 632 um, 680 um west of the divider, is reached at 1.70 ns. The ``clk_core`` tree's first buffer is reached at 1.03 ns behind its delay chain. Padding ``clk_core`` to 2.6 ns at the leaves instead of the root chain took 4,453 delay cells, raised its skew to 0.77 ns and still left the slow crossings about 0.5 ns beyond the limit, so it was dropped. The ``clk_core`` tree has 0.15 ns left below its limit, which cannot close a gap of 0.64 ns. The ringlet insertion limit and the slow crossings therefore need the divided trees to start earlier, with the clock unit nearer the ringlet sinks, and that is a floorplan change outside this stage.

Hold and setup by mode
----------------------

Hold is repaired at the fast corner in a session for each mode, in the order func, capture, shift, each on the previous mode's database, with a margin of 0.05 ns. A last session at the slow corner recovers functional setup, because the hold buffers on clock gate enables and crossing paths had cost up to 0.28 ns there. It neither removes nor sizes down a buffer, so it leaves the hold buffers in place.

=========== ================ ====================== ===================== ========
session     figure           before                 after                 inserted
=========== ================ ====================== ===================== ========
func        hold, fast       -0.701 (1,009 ends)    0.009                 1,518
capture     hold, fast       -0.153 (210 ends)      0.029                 220
shift       hold, fast       0.029 (5 ends)         0.050                 7
setup       func setup, slow -0.284 (11 ends)       0.005                 4
=========== ================ ====================== ===================== ========

After the functional repair, 143 capture endpoints have negative hold slack (210 are within the margin). Of these, 142 are port paths (ringlet receive registers, ``client_copy_*`` and ``pass_out``), which count from the mean ``scan_clk`` arrival over all three trees, and only one (``read_drained`` of an add buffer) lies between two trees. On the first tree the capture mode read -1.451 ns of hold at the fast corner on 710 endpoints, as the shift mode did, because the balancing chain in front of each A1 pin delayed the divided trees in test mode only.

Setup at the slow corner and hold at both corners, worst slack in ns, each mode and corner in a session of its own:

======================== ========================== ==========================
figure                   first tree, 4_2_hold       second tree, 4_2_hold
======================== ========================== ==========================
func setup, slow         0.025, 0.185, 1.398        0.005, 0.068, 1.315
func hold, fast          0.050, 0.046, 0.071        0.053, 0.051, 0.054
func hold, slow          0.136, -0.120, 0.184       0.150, 0.124, 0.300
shift setup, slow        17.796                     20.362
shift hold, fast         -1.451                     0.050
capture setup, slow      17.796                     20.362
capture hold, fast       -1.451                     0.050
======================== ========================== ==========================

The functional figures are for ``clk_core``, ``clk_ringlet`` and ``clk_cfg``.

============================ =========== ========== ===========
figure                       3_3_repair  4_1_cts    4_2_hold
============================ =========== ========== ===========
cells, macros in, no fill    29,039      34,077     35,826
standard cell area (um2)     641,780     774,760    803,329
============================ =========== ========== ===========

Checks
------

``make check-place`` passes in the ``func``, ``shift`` and ``capture`` modes on the placed database, and ``make early`` (the sign-off command's early run on the same database) passes its ``sdc``, ``constrained`` and ``exceptions`` checks in all three modes::

   PASS  exceptions   3 of 3 items passed, 52 s
   PASS  constrained  26 of 26 items passed, 52 s
   PASS  sdc          33 of 33 items passed, 54 s

``make scan-shift`` with ``SCAN_ODB`` at ``4_2_hold.odb`` traces all eight chains through the new tree and the divider's data buffers, and compares 18,031 shifted bits with no mismatch.

Not checked
-----------

- The figures rest on parasitics estimated from placement. Nothing after the tree was routed, so the global route record's overflow still stands.
- Capture is not simulated.
- ``signoff run`` was not run on this tree. The crossings check in the capture mode, which bypasses the reset synchronizers, has not been seen.
- The trunks carry the default routing rule, as after the first tree.
- Delaying only the ``clk_core`` flops that launch into ``clk_ringlet`` (useful skew within the 0.15 ns left below the ``clk_core`` limit) was not tried. It would narrow the fast-corner crossing miss at the cost of ``clk_core`` setup, which has 0.005 ns left.
- The design review's finding on clock reach stays open.
