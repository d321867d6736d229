Run signoff_twentyfirst: release 3.0, the first whole run, SIGNOFF FAIL on setup
================================================================================

State: a clean clone of commit 6b5d281 with an empty build folder and an empty HOME, ``make signoff-3.0 NUM_CORES=8 SIGNOFF_ARGS=--record`` pinned to cores 7 to 14, 21:26 to 23:41 UTC. Nothing in the clone changed while it ran. The derivative's RTL was patch 01, and the placement was trial t4's (runs/filter1024_trial.rst).

Sign-off gave::

   SIGNOFF FAIL rpr_fsu_filter1024 (not signed off): 28 passed; failed: slack, goals; not applicable: frozen, rebuilt, levels, record

and ``make signoff-3.0`` ended with exit status 2 because of it. Every project script passed with its failing case: the scan shift through every chain, four-state, clock report, model check (1.0 ps at worst), port margins, floorplan, divider phase, reset hold, clock fanout, the spare cell check with the keep-out (1,040 gate pins clear by 0.35 um), and the stage inputs of releases 1.0, 1.1.1, 1.3, 1.4 and 2.0 (19, 3, 20, 3 and 20 stamps equal). LVS with the 1,024-word macro's layout passed, and DRC was clean.

Setup
-----

The slack check failed at the slow corner in func mode::

   setup/func/slow_1p08V_125C: -0.28066 ns (at least 0), u_ringlet0_receive/hold_data[5][34]$_DFF_P_/Q to u_ringlet1_lookup/update_value[10]$_DFF_PN0_/D; 15 of 14950 endpoints miss, by 1.608 ns in all

On the extracted wires of the last ECO round's route, before the keep-out route, the failing endpoints were eight of ringlet 1's window update registers (-0.249 ns at worst) and four gate copies' enables in ``clk_core`` (-0.032 ns), the latter as in release 2.0. The ECO read -0.726 ns on the routed wires before its sessions (release 2.0: -1.704 ns), -0.171 ns after its first round, and +0.019 ns estimated after the last round's setup session, but -0.249 ns on the extracted wires of the last round's route. The window path from ringlet 0's hold line runs 45 gates deep: ringlet 0's readiness reaches ringlet 1's lookup at 8.1 ns and 20 more gates follow it, mostly ``_1`` and ``_2`` cells with short wires, so the ECO's sizing and buffering could not shorten it. In release 2.0 the same pair had +0.453 ns. The lookup's RTL is the same, but its synthesis took ringlet 0's readiness as arriving at the clock and merged the final select into the two window tests. Timing patch 04 (runs/filter1024_trial.rst) takes the select out into a module of its own.

Figures
-------

======================================= ==================== ===============
figure                                  signoff_twentyfirst  goal or limit
======================================= ==================== ===============
func setup, slow                        -0.281 ns            +0.050
hold, every mode and corner             +0.049 ns            +0.030
cell area                               788,482 um2          870,000
power, typical workload                 45.658 mW            52.0
clock network power                     10.255 mW            11.5
static IR drop                          0.064%               3%
synthesized / placed cells              28,777 / 38,617      64,000
macro area                              810,587 um2          810,000 at least
die area                                2,951,254 um2        3,060,000
clock pin slew, typical                 88.6 ps              150 ps
``clk_core`` latest sink, slow / fast   2.446 / 1.037 ns     2.65
divided latest sinks, slow              2.456 / 2.446 ns     2.95
skew in a domain, slow                  0.393 ns             0.55
skew between clocks, slow / fast        0.366 / 0.152 ns     0.45
model check, worst at any corner        1.0 ps               20 ps
spare gate pins in reach of other nets  none                 none
DRC, LVS, antenna                       clean                clean
======================================= ==================== ===============

The bench gave 8.0 decision cycles and a transit latency of 9.0, coverage 99.8% of lines and 98.3% of branches, and mutants 29 of 30 and 20 of 20 in control logic. The faults check passed with the dropped-bits fault. The keep-out route found 569 pins of 240 spare gates in reach of 412 nets, cleared them in two rounds with 2 diodes, and left no pin in reach. DRC was the longest check (2,382 s).
