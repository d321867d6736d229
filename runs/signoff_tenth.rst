Run signoff_tenth: release 1.3, first attempt
==============================================

State: a clean clone with an empty build folder and an empty HOME, ``make signoff-1.3 NUM_CORES=8 SIGNOFF_ARGS=--record``, pinned to cores 0 to 7. The checkout was fast-forwarded between attempts, and each attempt reran the stages whose inputs had changed. Times are UTC, 25 December.

=========== ========= ================================================================================================================
attempt     commit    what happened
=========== ========= ================================================================================================================
a, 20:20    f5d95c7   stopped by hand in ``5_1_grt`` to take the delay step by domain (below)
a, 20:24    c2ff2b6   ``6_1_eco`` stopped: the ECO's second route (``hold_route``) ended with DRT-0206, the pins of the nine trunk nets and
                      the three drive nets, all with the double-width rule, unvisited
b, 21:19    564d8a4   trunks at the minimum width, from an empty build folder; every stage built; sign-off stopped by hand after 5 min
c, 22:12    4b180b6   nets renamed apart from their drivers at the final stage; stopped by hand at once for the supply pins
d, 22:13    9f80e8d   supply pins of kept cells connected at the final stage; sign-off ran to the end (below)
=========== ========= ================================================================================================================

Attempt b's sign-off found four faults of the planned variant, each a check that could not run or read the design as it is:

- Every net of the planned trees bore the name of the buffer that drives it, and Verilog keeps nets and instances in one namespace. Yosys stopped on the final netlist (``Cannot add cell `\cfg_hold_branch_1_1'``) in the rtl, structure, equiv, crossings, power, ir and gatesim checks, and sign-off's parasitics check found 1,982 of 37,883 loaded nets with no or partial parasitics. The flow's own extraction loses these nets the same way, so the clock stage, the ECO sessions and every clock report of the planned variant so far read the tree nets and the planned fanout trees without wires (runs/clock_plan_1_3.rst).
- The spare gates and ties are kept (dont-touch) from placement on, and ``global_connect`` passes over kept cells: 1,040 supply pins were on no net (grid check).

Attempt d renamed the 1,999 clashing nets and connected the supply pins at the final stage, so its checks read the whole design. It still ran the ECO on the incomplete parasitics.

Attempt d
---------

``SIGNOFF FAIL rpr_fsu_planned (not signed off): 26 passed; failed: equiv, rtl, slack, goals``. Release 1.3 is not signed off.

::

   FAIL  slack        60 of 63 items passed, 242 s
         fail setup/func/slow_1p08V_125C: -0.61718 ns (at least 0), u_clock_reset/u_ringlet_reset/running$_DFF_PN0_/Q to clock_gate_copy_122/GATE
         fail hold/func/fast_1p32V_m40C: -0.022113 ns (at least 0), ... to u_ringlet1_copy_bank_low/u_macro/A_DIN[30]
   FAIL  equiv        5 of 6 items passed, 270 s
         fail registers: 416 of 6920 registers' next states differ from the synthesised netlist
   FAIL  rtl          5 of 6 items passed, 464 s
   PASS  drc          3 of 3 items passed, 2344 s
   FAIL  goals        7 of 9 items passed, 0 s
         fail setup_slack_ns: -0.61718 (at least 0.05)
         fail hold_slack_ns: -0.022113 (at least 0.03)

Every other check passed: lock, design, size, structure, placement, antenna, grid, bench (16 of 16), parasitics, electrical (28 of 28), crossings, corners, routing, power, coverage, ir, macros, constrained, exceptions, clocks, sdc, gatesim (24 of 24), mutants (28 of 30, the two listed survivors), lvs, drc (whole deck) and faults. The record check was not applicable, since the run failed, and wrote no rows.

================================= ================== ================== ==================
figure                            release 1.1.1      release 1.2        release 1.3 try
                                  (signoff_seventh)  (signoff_ninth)    (signoff_tenth d)
================================= ================== ================== ==================
placed cells                      38,924             39,599             38,255
cell area (um2)                   881,989            851,801            787,740
power, typical workload (mW)      50.0               48.254             42.564
clock network (mW)                13.67              13.90              9.209
registers / logic / SRAMs (mW)    -                  19.42 / 14.37 /    19.60 / 13.19 /
                                                     0.56               0.56
func setup, slow (ns)             +0.072             +0.078             -0.617
hold, every mode (ns)             +0.051             +0.042             -0.022
static IR drop                    0.067%             0.111%             0.070%
clock pin slew, typical (ps)      129.1              -                  106.8
port skew (ns)                    0.323              0.352              0.325
================================= ================== ================== ==================

The release 1.3 goals for power (46.0 mW), clock power (10.0 mW) and cell area (845,000 um2) are met. The abstract LEF of the attempt's views is byte for byte release 1.1.1's (``cmp`` against run signoff_seventh's), so every pin keeps its layer, place and order. Its clock report on the final database:

=============== ======================= ======================= =====================
domain          slow (ns)               fast (ns)               limit
=============== ======================= ======================= =====================
clk_core        2.118-2.647, skew 0.528 0.923-1.139, skew 0.216 2.65, skew 0.55
clk_ringlet     2.197-2.792, skew 0.595 0.949-1.225, skew 0.276 2.95, skew 0.55
clk_cfg         2.217-2.446, skew 0.228 0.972-1.059, skew 0.087 2.95, skew 0.55
between clocks  0.458                   0.186                   0.45
=============== ======================= ======================= =====================

It misses the ``clk_ringlet`` skew by 45 ps and the limit between clocks by 8 ps at the slow corner (against release 1.2's 0.692 and 0.640 ns), and meets every limit at the fast corner. The project's scripts passed with their failing cases (scan shift, four-state, model check, port margins, floorplan and scan check, divider phase, reset hold), but for the clock report and the clock fanout case, whose bad database looked for a leaf net named as the tree builder names it and found none; the case now takes the planned tree's leaves too, and fails as it should on a copy of trial r3's clock stage database (``clock_leaf_919_out has 9 loads``). The spare cell check did not run, since make stopped at the clock fanout case.

The build folder's stages 2_1 to 5_1 were written over at 23:04 by a make in a development checkout whose build folder was set to this one; stages 5_2 to 6_final, the sign-off folder and the logs of the attempts are the run's.

Faults found
------------

- **Test enables of nine gates.** The tree stage moved every gate copy's test enable, and the original gate's, onto the planned scan enable tree. The four clock gates of each ringlet lookup and the group filter's capture gate take ``ringlet_memory_off`` (the scan enable or the ringlet hold) as their test enable, which keeps those registers clocked while the ringlet is held. equiv found 416 registers whose next state differs from the synthesized netlist (the lookups' capture, entry, update, held and decide registers and the group filter's capture registers), and rtl 725 against the RTL. The gate-level bench passed 24 of 24 runs, since no run holds a ringlet while those registers must load.
- **Enable timing.** func setup at the slow corner missed by 0.617 ns from ``u_clock_reset/u_ringlet_reset/running`` to ``clock_gate_copy_122/GATE`` (37 endpoints, 12.7 ns in all), and hold by 0.022 ns at one SRAM data pin. The ECO had repaired on parasitics that lacked the planned nets, so it saw neither.

The fixes are in the tree stage and the planned fanout trees (every net named apart from its driver, and each copy keeps its gate's own test enable net where that is not the scan enable), and they have not yet run through sign-off.

Pictures: runs/clock_tree_1_3.png (``make clock-picture``) and runs/grid_layout_1_3.png (``make grid-picture GRID_PICTURE_PNG=runs/grid_layout_1_3.png``), both of the second attempt's final database, whose cells and wires the later attempts kept.
