Run signoff_eighth: release 1.2 attempt
=======================================

State: ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a clean clone of commit 92aec5b, with an empty build folder and an empty HOME, from 10:07 to 13:08. ``make signoff`` now builds variant ``recovery`` from synthesis of the patched RTL to GDS and views, then runs ``signoff run signoff/rpr_fsu_recovery.toml`` and the project's scripts on its final database.

Verdict
-------

``SIGNOFF FAIL rpr_fsu_recovery (not signed off): 27 passed; failed: antenna, slack, goals``. Release 1.2 is not signed off, and release 1.1.1 stays the signed-off release.

::

   FAIL  antenna      0 of 1 items passed, 215 s
         fail nets: 1 nets break an antenna rule: ringlet1_tail_data[42] on Metal4 at u_ringlet1_copy_bank_high/hold7522/A (ratio 224.62, at most 200.00)
   FAIL  slack        62 of 63 items passed, 357 s
         fail setup/func/slow_1p08V_125C: -0.28086 ns (at least 0), u_clock_reset/u_cfg_reset/running$_DFF_PN0_/Q to u_ringlet1_lookup/update_value[8]$_DFF_PN0_/D; 13 of 14450 endpoints miss, by 1.672 ns in all
   PASS  drc          3 of 3 items passed, 2631 s
   FAIL  goals        6 of 9 items passed, 0 s
         fail placed_cells: 39045 (at most 35200)
         fail power_mw: 50.306 (at most 47.5)
         fail setup_slack_ns: -0.28086 (at least 0.05)

Every other check passed: lock, design, size, structure, placement, equiv, grid, bench, crossings, power, parasitics, electrical, corners, routing, coverage, macros, ir, gatesim (24 of 24), exceptions, constrained, clocks, sdc, lvs, mutants, rtl, drc (whole deck) and faults. ``record`` wrote the 14 rows of ``rpr_fsu_recovery`` in runs/signoff.csv.

The project's scripts all passed with their failing cases, but the clock report, which failed at both corners: scan shift, four-state (1,528 cycles), model check (0.9 ps worst over 148 figures at each corner), port margins, floorplan and scan check, divider phase, reset hold and the clock stage's fanout check.

Figures
-------

===================================== ========================= ========================== ==================
figure                                release 1.1.1 (seventh)   release 1.2 (eighth)       release 1.2 target
===================================== ========================= ========================== ==================
placed cells                          38,924                    39,045                     at most 35,200
cell area (um2)                       881,989                   881,838                    lower
power, typical workload (mW)          50.0                      50.3                       at most 47.5
power: clock, registers, logic, SRAMs 13.67, 19.41, 16.35, 0.56 13.45, 19.50, 16.79, 0.56
func setup, slow, with OCV (ns)       +0.072                    -0.281                     at least +0.050
hold, every mode and corner (ns)      +0.051                    +0.044                     at least +0.030
clk_core, slow (ns)                   2.196-2.602               2.241-2.993                at most 2.65
clk_ringlet, slow (ns)                2.278-2.826               2.136-2.884                at most 2.95
clk_cfg, slow (ns)                    2.348-2.646               2.463-2.702                at most 2.95
skew in a domain, slow (ns)           at most 0.548             0.752 (clk_core)           at most 0.55
skew between clocks, slow, fast (ns)  0.487, 0.263              0.701, 0.502               at most 0.45
static IR drop, worst rail            0.067%, Metal5 over SRAMs 0.106%, Metal5 across core within 3%
port register skew (ns)               0.323                     0.413                      sign-off's limit
DRC, LVS                              clean                     clean                      clean
===================================== ========================= ========================== ==================

The clock figures are ``make clock-report`` on the final database.

Causes
------

The clock tree is the main miss, and the setup miss follows from it. The worst setup path runs from the ``clk_cfg`` reset flag into a ``clk_ringlet`` lookup register, and clk_cfg to clk_ringlet reads -0.550 ns at the slow corner. Release 1.2's placement gave a tree with the four ringlet lookup SRAM clock pins early (2.14 ns) and the ``clk_core`` leaves of the west strip late, on long nets of ``clkbuf_4_2_0_clk_root_regs``. The clock stage lifted one branch, where it lifted four and moved eleven in release 1.1.1, and its raised ``clk_core`` floor padded 44 leaves whose reroute made the late leaves later (2.99 ns). Trial cktrial on the same routed database with the flow's floor still missed (0.547 ns between clocks), so the floor is not the whole cause (runs/clock_split.rst).

The long-wire repeaters were not recovered. Stage ``3_4_resize`` set 1,494 of them to ``sg13g2_buf_2``, but the tree stage reads ``3_3_repair.odb`` by name, so every later stage went on from the unresized database. The final database has 1,696 ``sg13g2_buf_8`` and 367 ``sg13g2_buf_16`` repeaters drawing 8.47 mW, as in release 1.1.1, and the power goal missed with them. The repair stage now resizes them itself (commit 3a3e2f9), and a build of that commit to the tree stage at 4 threads kept 2,045 of the 2,055 repeaters at ``sg13g2_buf_2``. It has not been through routing or sign-off.

The cell count stays near release 1.1.1's. The input port delay cells took the functional hold repair from 820 to 580 cells, and the clock stage and ECO added about as many as before (runs/cell_account_1_2.rst). The count has a floor of about 34,900 from the fanout limit, the ties, the port and SRAM pin buffers and the trees, before hold and antenna repair (runs/recovery_placement.rst).

The antenna miss is on ``ringlet1_tail_data[42]`` at the input of the hold cell ``u_ringlet1_copy_bank_high/hold7522``. The ECO's last route ended its two antenna repair rounds with one violation left (``eco route: 1 antenna violations`` in ``eco/hold_route.log``), and the stage went on, as it did in earlier releases where the count reached 0.

What passed
-----------

The abstract LEF of the run (build/views_recovery/rpr_fsu.lef) is byte for byte release 1.1.1's (``cmp`` against run signoff_seventh's build/views_hop_mismatch/rpr_fsu.lef): the same 919 pins with the same layers, shapes and order, the TopMetal1 supply straps among them, and the same 1,404.96 x 1,961.82 um size. The floorplan and scan check passed on the placed database (outline, pin sides, macro orientation, chains, routing layers). The constraints and modes are the flow's SDCs of release 1.1.1, unchanged, and the nine macros stand at release 1.1.1's locations and orientations (compared on both final databases).

The new power grid is clean in every check that reads it. ``grid`` and ``ir`` passed (0.106% on the worst rail with ideal supplies at the TopMetal1 pins), DRC passed on the whole deck (2,631 s) and LVS passed, so the Metal5 straps across the core (runs/metal5_grid_core.rst) are ready for the release. The clock stage's split pass and fanout check worked as intended (``clock eco check: 2647 clock nets within the fanout limit of 8``, ``eco clock buffers split: 0``).
