Sixth sign-off run
==================

State: release 1.1, commit 5850471, whose ECO ``hop_mismatch`` (runs/eco_hop_mismatch.rst) is judged by ``signoff/rpr_fsu_hop_mismatch.toml``.

The run started from a clean checkout with an empty build folder and an empty HOME. The checkout was then at commit f6fe9ce, whose stages up to release 1.0's final database are those of 5850471, and ``make gds NUM_CORES=8`` built release 1.0's database and GDS in 103 minutes (00:01 to 01:44). Its final database is bit for bit that of run signoff_fifth (SHA-256 of 6_final.odb compared), as are 3_3_repair, 4_2_hold and 5_1_grt. The checkout was then fast-forwarded to 5850471, and ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in the same build folder with an empty HOME. No stage of release 1.0 ran again, since the content of their inputs had not changed. The patched copy, the patched RTL's synthesis, the ECO stage with its timing sessions (8 minutes to the ECO's database), the final database, GDS and views (11 minutes), sign-off (53 minutes, 51 of them the whole DRC deck) and the project's own scripts followed. The ECO's database is bit for bit that of the earlier trial hop_eco.

Verdict
-------

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 183 s
   PASS  gatesim      24 of 24 items passed, 408 s
   PASS  lvs          12 of 12 items passed, 677 s
   PASS  drc          3 of 3 items passed, 3067 s
   FAIL  goals        7 of 8 items passed, 0 s
           fail nets_rerouted: 9 (at most 6)
   PASS  faults       1 of 1 items passed, 128 s
   SIGNOFF FAIL rpr_fsu_hop_mismatch (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, record

Every check passed but the ECO goal ``nets_rerouted``: the detailed router moved the wires of three nets beside the new gates as well as the six that the change touches (runs/eco_hop_mismatch.rst). The miss was then listed in signoff/pending, and the release run read it as open. The plain run was not repeated with the row in place. ``lock`` passed, since the checkout stood beside the locked limits. ``record`` was not applicable because ``--record`` wrote the rows of ``rpr_fsu_hop_mismatch`` into runs/signoff.csv. The fault that drops the new term from eco/rtl.patch was caught by the ``workload`` run.

The project's own scripts passed on the ECO's database, each with its failing case: scan shift (8 chains, 6,918 flops, no mismatch), four-state on the patched RTL (1,528 ``clk_core`` cycles), the clock report at both corners (equal to release 1.0's line for line), the model check at each corner (1.2 ps worst over 148 figures), the port margins, the floorplan and scan checks, the divider phase and the reset hold check.

Results
-------

======================================= ======================== ========================
item                                    signoff_fifth (1.0)      signoff_sixth (1.1)
======================================= ======================== ========================
func setup, slow / typical / fast       +0.072 / +1.547 / +2.406 +0.072 / +1.547 / +2.406
hold, worst mode and corner             +0.051 ns (fast)         +0.051 ns (fast)
shift and capture setup, slow           +11.253 ns               +11.254 ns
slew, capacitance, fanout misses        0                        0
clock pin slew, typical                 129.1 ps                 129.1 ps
port register skew                      0.323 ns                 0.323 ns
DRC, LVS, antenna, routing              clean                    clean
power, typical workload                 50.0 mW                  50.0 mW
static IR drop, worst rail              0.067% (0.80 mV)         0.067% (0.80 mV)
placed cells (sign-off's count)         38,922                   38,924
cell area                               881,971 um2              881,989 um2
wire length                             4.687 m                  4.688 m
mean clock arrival, slow (model check)  2.111 / 2.256 / 2.258    2.234 / 2.303 / 2.304
======================================= ======================== ========================

The mean arrivals differ because release 1.1's model check reads the SPEF with the flow's divider, which release 1.0's left out on 2,039 gated clock nets (commit d35c103). The clock report, which always read it that way, is the same in both runs.
