Third sign-off run
==================

State: commit 2f3bf1b for everything up to the routed database (build E of the third clock tree), the ECO merged at commit e6f57d4, built and judged by ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in the project's build folder. Every stage was run by make from committed files, and the stages up to ``5_2_route`` were taken from that folder because their input hashes were unchanged. The run was not started from a clean checkout. Times: ECO 17.5 minutes, final stage, GDS and views 2 minutes, the sign-off command 46 minutes, nearly all of it DRC.

Changes since the second run
----------------------------

- Clock unit with three domain clock gates on the root, reviewed (review rows 19 to 23), and the tree construction of runs/clock_tree_third.rst.
- No ``sg13g2_buf_1`` in repair, and a 0.3 ns setup margin before routing.
- The ECO reads the wires as sign-off extracts them (runs/eco_parasitics.rst), repairs hold in every mode at both corners with delay cells at the capture pins, then slew, capacitance and setup at the slow corner, and reroutes only the 2,161 nets it changed, with diodes after the detailed route (runs/eco_route.rst). 180 delay cells went in over three hold passes, and the setup session touched 1,359 nets.
- The bench writes the whole group filter before ``configured`` and kills two more mutants (doc/verification.rst).

Result
------

The command ended in SIGNOFF FAIL. Its two failed checks, antenna and drc, failed only on their pending rows, under which nothing failed any more: every antenna and DRC item passed. The rows are removed. What stays open is slack, electrical and clocks, all in signoff/pending.

=================== ===================================================== =====================================================
check               second run                                            third run
=================== ===================================================== =====================================================
slack               func setup -2.202 ns (214 endpoints), hold -0.348 ns   func setup -0.883 ns (14 endpoints), hold met in
                    slow and -0.155 ns fast, output hold -0.016 ns         every mode and corner (worst +0.013 ns)
electrical          96 slew, 121 capacitance, 12 fanout                   11 slew, 53 capacitance, no fanout miss
antenna             86 nets                                               none
drc                 not run (first run: 38,906 + 7 markers)               clean, whole deck
clocks              port register skew, clock pin slew                    clock pin slew at typical on 8 pins (356 ps)
gatesim             22 of 24                                              24 of 24
power, ir           50.1 mW, 0.117%                                       46.9 mW, 0.090% (1.08 mV), ideal supplies at the pins
lvs, routing        pass                                                  pass
=================== ===================================================== =====================================================

Every other check passed: lock, design, size, structure, equiv, rtl, crossings, placement, bench (16 of 16), coverage (99.8% lines, 98.5% branches), mutants (28 of 30, 20 of 20), parasitics, corners, grid, macros, sdc, constrained, exceptions, goals (die 2,756,279 um2 against 2,756,300). The record check wrote 14 figures to runs/signoff.csv. 37,708 placed cells, 848,268 um2 of cell area.

The remaining setup miss::

   1.2356   10.2140 ^ u_ringlet0_lookup/_2715_/Y (sg13g2_nor2_2)      228 fF
   0.6654   10.8795 v u_ringlet1_lookup/_3571_/Y (sg13g2_nand4_1)
   1.8321   12.7115 ^ u_ringlet1_lookup/_3572_/Y (sg13g2_nor3_2)      226 fF
  -0.8832   slack (VIOLATED)

It starts at the ``clk_cfg`` hold of ``configured`` (``u_clock_reset/u_cfg_reset/running`` through ``u_values_hold``), or at the other domains' holds and ``rst_n``, and runs into the same-edge forwarding of the shared window from ringlet 0's lookup to ringlet 1's, across about 1,000 um of the west strip. The two gates that drive that distance have no repeater, and the ECO's setup repair, which now reads the right parasitics, resized and buffered the fanout trees in front of them but inserted none there. The capacitance misses are the SRAM read data pins, whose buffers stand at the strips instead of at the pins.

The project's own scripts, run by the same target on the final database: scan shift (8 chains, 1,107 / 837 / 252 flops, no mismatch), four-state, floorplan and scan check, divider phase, reset hold and the model check (1.0 ps worst over 148 figures at each corner) passed, each with its failing case. The clock report failed at the slow corner (runs/clock_tree_third.rst):

============ ====== ============== ========= =====================
domain       corner insertion (ns) skew (ns) limit
============ ====== ============== ========= =====================
clk_core     slow   2.750          0.453     2.7 / 0.6
clk_ringlet  slow   3.148          0.884     3.0 / 0.6
clk_cfg      slow   2.680          0.283     3.0 / 0.6
clk_core     fast   1.214          0.233     2.7 / 0.6
clk_ringlet  fast   1.465          0.464     3.0 / 0.6
clk_cfg      fast   1.194          0.151     3.0 / 0.6
============ ====== ============== ========= =====================

Skew between clocks reached 0.737 ns at the slow corner and 0.458 ns at the fast corner, against 0.5 ns.

Not run
-------

``signoff run --release`` was not run, because items are pending. The run was not repeated from a clean checkout, and the timing model and views were built by ``make views`` inside the same target but not compared with a second build.
