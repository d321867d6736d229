Run signoff_seventeenth: first whole run of release 2.0
=======================================================

State: a clean clone of commit 320496f (grade patches 01 to 05, trial t3), an empty build folder (build_R) and an empty HOME, ``make signoff-2.0 NUM_CORES=8 SIGNOFF_ARGS=--record`` pinned to eight cores, 11:57 to 14:00 UTC. It is the grade's first whole run, so the grade's RTL patch series froze at 01 to 05 with it.

Verdict::

   SIGNOFF FAIL rpr_fsu_grade150 (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, levels, record
   fail slew/func/typ_1p20V_25C: 163.88 ps (at most 150), u_ringlet1_add_buffer/g_entry[12].stored[36]$_DFF_P_/CLK; 14 of 6980 pins over

Every other check passed, the goals among them (9 of 9), and so did every project script with its failing case but the clock report::

   clk_core       3350      4      2.140      2.668    0.528     2.65
   FAIL clk_core insertion 2.668 ns over 2.65 ns

Figures
-------

======================================= ================ ==================
figure                                  result           goal or limit
======================================= ================ ==================
func setup, slow                        +0.099 ns        +0.050
hold, every mode and corner             +0.051 ns        +0.030
cell area                               793,297 um2      870,000
power, typical workload                 47.282 mW        52.0
clock network power                     10.252 mW        11.5
static IR drop                          0.096%           3%
synthesized / placed cells              29,659 / 39,070  64,000
DRC, LVS, antenna                       clean            clean
bench decisions / transit latency       8.0 / 9.0        8 / 12
coverage lines / branches               99.8% / 98.3%    90%
mutants, all / control                  29/30, 20/20     26/30, 14/20
model check, worst at any corner        0.8 ps           20 ps
clock pin slew, typical                 163.88 ps        150 ps
``clk_core`` latest sink, slow          2.668 ns         2.65 ns
skew in a domain, slow                  0.528 ns         0.55 ns
skew between clocks, slow / fast        0.360 / 0.176 ns 0.45 ns
======================================= ================ ==================

The stage inputs of releases 1.0, 1.1.1, 1.3 and 1.4 were equal to their committed stamps (19, 3, 20 and 3), and the grade's reset hold, scan shift, four-state, divider phase, floorplan, spare cell (without the keep-out check, which the grade's route does not make yet) and model checks passed.

From placement to the routed database
-------------------------------------

After the tree and its repairs the design read +0.274 ns at the slow corner with placement parasitics. The routed database read -1.704 ns before the ECO. The worst paths ran through nets that the placement repair leaves alone because their pins lie on both sides of an SRAM, which the estimate draws straight across the macro and the router takes round it: ``u_ringlet1_receive/hold_data[6][55]`` drove 0.385 pF with 2.41 ns of transition. Paths into clock gate copies lost about 0.78 ns to the copies' earlier clock, which the trials with ideal clocks do not see (``u_add_dispatch/port_ringlet[1]`` to ``clock_gate_copy_93/GATE``, -0.645 ns). The ECO's setup sessions took it to -0.157 ns (strong buffers on 87 drivers, then repair), and the last round to +0.099 ns. The last failing family before the last round ran from ``u_ringlet0_receive/hold_data[6][16]`` through ringlet 0's source compare and readiness to ringlet 1's ``update_value`` (-0.157 ns).

Clock tree
----------

The latest ``clk_core`` sinks were the copy banks' capture flops in the channels, each below a gate copy (``sg13g2_slgcp_1``) fed by a tap of ``sg13g2_buf_8`` that drove 0.319 pF at 0.249 ns of transition. The trim pass may not change a gate copy and found no leaf step, so it stopped at 2.662 ns, and the ECO's reroutes left 2.668 ns. The trim had also taken its slew limit from the worst routed sink (0.296 ns at the slow corner) and stepped leaves down to ``sg13g2_buf_2`` to slow the earliest sinks, which left 14 clock pins over sign-off's 150 ps at the typical corner (0.267 ns at slow against 0.164 ns at typical on the worst pin).

Two fixes went into the grade's trim pass (commits 47dfef1 and 3dffe87). A latest sink with no other step left may step its tap up to ``sg13g2_buf_16``, and every step keeps each clock pin within 0.22 ns at the slow corner (or no worse than the routed tree gave it), after the sinks over that limit get a stronger leaf. On this run's trim input the pass ended at 2.572 ns with a worst clock pin slew of 0.184 ns before its steps, against 2.662 and 0.296 ns. Run signoff_eighteenth takes both.
