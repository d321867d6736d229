Seventh sign-off run
====================

State: release 1.1.1, commit 288c368, whose ECO ``hop_mismatch`` with the held route (runs/eco_hop_mismatch_1_1_1.rst) is judged by ``signoff/rpr_fsu_hop_mismatch.toml``.

The run started from a clean checkout with an empty build folder and an empty HOME. The checkout was then at commit 034cf9e, whose stages up to release 1.0's final database are those of 288c368, and ``make FLOW_VARIANT=base final NUM_CORES=8`` built release 1.0's final database in 108 minutes (04:31 to 06:19). From 05:03 on, that build was held to cores 0 to 7 while development runs used the others; its thread count stayed 8. The checkout was then fast-forwarded to 288c368, and ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in the same build folder with an empty HOME, on cores 0 to 7 (06:19 to 07:06). No stage of release 1.0 ran again, since the content of their inputs had not changed. The patched copy, the patched RTL's synthesis, the ECO stage with its route and timing sessions (06:19 to 06:22), the final database, GDS and views (to 06:24), sign-off (38 minutes, 36 of them DRC) and the project's own scripts followed.

Rebuild of release 1.0
----------------------

The databases of release 1.0's stages up to 5_2_route are bit for bit those of run signoff_sixth's build (SHA-256 compared). From the clock stage on they are not: 5_3_clock.odb, 6_1_eco.odb and 6_final.odb differ from signoff_sixth's in scattered single bytes (198 in 6_final.odb). The layout is the same: the DEF and the netlist that the final stage writes are byte for byte those of signoff_sixth, the clock stage's logs agree line for line but for the folder's name, and its SPEF files differ only in their date line. The cause of the byte differences in the database files was not traced. The ECO's own outputs (edit report, guides, router report, wiring of the six nets, wire table, timing report and the ECO's final DEF) are byte for byte those of the trial held_paths on signoff_sixth's build.

Verdict
-------

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 125 s
   PASS  routing      6 of 6 items passed, 296 s
   PASS  gatesim      24 of 24 items passed, 371 s
   PASS  lvs          12 of 12 items passed, 496 s
   PASS  drc          3 of 3 items passed, 2190 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       1 of 1 items passed, 104 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rpr_fsu_hop_mismatch: 31 passed; not applicable: rebuilt, levels, record

Every check passed, signoff/pending being empty. The goals: cells_added 2, cells_removed 0, cells_moved 0 and nets_rerouted 6, each at its limit, and the frozen check found no change to ports, pins, pin order, outline, clock trees or placement. ``lock`` passed, since the checkout stood beside the locked limits. ``record`` was not applicable because ``--record`` wrote the rows of ``rpr_fsu_hop_mismatch`` into runs/signoff.csv; against release 1.1's rows, only the setup slack (0.071675 against 0.071672 ns) and the wire length (4.68775 against 4.68776 m) changed. The fault that drops the new term from eco/rtl.patch was caught by the ``workload`` run (counter 12 of target 6 is 5, expected 4). DRC ran 862 KLayout rules, and sign-off notes that density was not checked, as in runs signoff_fifth and signoff_sixth.

The project's own scripts passed on the ECO's database, each with its failing case: scan shift (8 chains, 6,918 flops, no mismatch), four-state on the patched RTL (1,528 ``clk_core`` cycles), the clock report at both corners (equal line for line to run held_eco's, and in every figure to signoff_sixth's), the model check at each corner (1.2 ps worst over 148 figures), the port margins (the generated table equal to signoff_sixth's), the floorplan and scan checks, the divider phase and the reset hold check.

Results
-------

======================================= ======================== ========================
item                                    signoff_sixth (1.1)      signoff_seventh (1.1.1)
======================================= ======================== ========================
func setup, slow / typical / fast       +0.072 / +1.547 / +2.406 +0.072 / +1.547 / +2.406
hold, worst mode and corner             +0.051 ns (fast)         +0.051 ns (fast)
shift and capture setup, slow           +11.254 ns               +11.253 ns
slew, capacitance, fanout misses        0                        0
clock pin slew, typical                 129.1 ps                 129.1 ps
port register skew                      0.323 ns                 0.323 ns
DRC, LVS, antenna, routing              clean                    clean
ECO goals (added, removed, moved,       2, 0, 0, 9: missed       2, 0, 0, 6: met
nets rerouted)
power, typical workload                 50.0 mW                  50.0 mW
static IR drop, worst rail              0.067% (0.80 mV)         0.067% (0.80 mV)
placed cells (sign-off's count)         38,924                   38,924
cell area                               881,989 um2              881,989 um2
wire length                             4.688 m                  4.688 m
mean clock arrival, slow (model check)  2.234 / 2.303 / 2.304    2.234 / 2.303 / 2.304
latest sink, slow (clock report)        2.602 / 2.826 / 2.646    2.602 / 2.826 / 2.646
skew between clocks, slow / fast        0.487 / 0.263 ns         0.487 / 0.263 ns
======================================= ======================== ========================
