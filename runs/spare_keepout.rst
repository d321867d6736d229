Spare gate keep-out
===================

Release 2.0 is to keep every spare gate pin reachable for a later metal-only change: no net outside the gate's island may have Metal2 within 0.35 um of a pin of a spare gate (nand2, nor2, inv, mux2, a21oi, buf), while the island's own nets (ties, and the spare flop's chain, clock, reset and scan enable) may. The spare cell check gained an option that measures the rule (``scripts/spare_cells.py --keepout``, ``SPARE_KEEPOUT``), with a failing case (``make spare-keepout-case``, a wire of another net across ``spare_05_nand2_1_0/A``). Without the option its records of releases 1.3 and 1.4 are byte for byte as before.

Measured so, release 1.3's routed database has 569 of the 1,040 spare gate pins (249 of 360 gates) within reach of 397 other nets, 186 of them with the wire right over the pin, and its final database 576 pins of 254 gates. Release 1.4's ECO passed over 27 of these gates, the ones nearest its target. The final databases of runs signoff_seventeenth and signoff_eighteenth have 573 pins of 250 gates in reach of 404 nets and 576 pins of 249 gates in reach of 403 nets. Run signoff_eighteenth::

   FAIL: 249 spare gates with 576 pins in reach of Metal2 of 403 nets outside their islands

First attempt: obstructions in the routed database
---------------------------------------------------

A keep-out pass after the detailed route was tried on a copy of release 1.3's ``5_2_route.odb`` at 4 threads. It put temporary Metal2 obstructions over each pin's box grown by 0.35 um, with holes for the island's own and the supply wires, destroyed the wires of the nets in reach and of the nets near the obstructions, routed them again incrementally, checked, and removed the obstructions.

========================= ========== ================ ================
                          before     after round 1    after round 2
========================= ========== ================ ================
pins in reach             569        4                10
real router violations    none       1 (Metal2 short) 27
nets rerouted                        431              64
time                                 17 min           15 min
========================= ========== ================ ================

It does not converge. Every detailed route also rips up the island's own nets, which then land against the obstructions, so the router spends its iterations on those markers (uncapped, one iteration covered a fifth of the die in 15 minutes), and the gaps around the old island wires let other nets back in. Wider holes let other nets through, narrower ones did not converge, and holding the island nets as special nets stopped the router (DRT-0053). The pass is therefore not in the grade's flow, and the grade's spare gates are as exposed as release 1.3's. The next attempt is the route that release 1.4's ECO used: route the nets in reach in a scratch database that holds every other wire, the island's included, as fixed, and splice their wires back.

Second attempt: the held route, in the flow
-------------------------------------------

The grade's last ECO stage (6_2_eco) now ends with a keep-out route (Makefile, ``KEEPOUT_ROUTE``; flow/grade150/keepout_select.tcl, keepout_splice.tcl and spare_keepout.tcl; scripts/keepout_wires.py). It works as release 1.1.1's ECO route does, so that the router cannot move the islands' own wires:

1. The select step reads the last ECO route's database, runs the router's rule check over the die (``drc_before.rpt``), finds the nets in reach by the spare cell check's measure, marks them, and writes the design without their wires, with a Metal2 blockage over every spare gate pin's box grown by 0.35 um (1,040 blockages), and the nets' own guides from their last global route.
2. scripts/eco_branch.py ``hold`` turns every other net, the islands' ties, chain, clock and scan enable nets among them, into special wiring, which the routers take as fixed, and flow/hop_mismatch_held_route.tcl routes the marked nets alone on their guides in that scratch database.
3. scripts/keepout_wires.py writes their routed wires as wire encoder calls, keeping the tapered (default width) segments of a trunk of double width, and keepout_splice.tcl copies them into the marked database. It stops if a spare gate pin is still in reach, or if the router's rule check over the die, in a session of its own, finds a marker that the input did not have, other than a notch of a double-width trunk against itself (the input already holds 33 of those and one min width marker, run signoff_eighteenth's final database among them, which sign-off's decks pass). scripts/eco_branch.py ``compare`` then checks the spliced wiring against the routed DEF shape for shape.
4. A routed net over the antenna rule gets diodes from ``repair_antennas -diode_only`` in sites of removed fill, no other cell moving, and is routed again in the next round with the nets whose Metal2 lies within 1 um of a new diode (``keepout_diode_reach``), up to three rounds.

Trials on run signoff_eighteenth's ``6_2_eco.odb`` (final database routing equal to its ``6_final.odb``), at 6 or 7 threads. Timing is the functional mode on the trial's own extraction, one corner a session.

================= ============================================== ============================ ===================== ======================
trial             route of the marked nets                       rounds                       slow setup (ns)       fast hold (ns)
================= ============================================== ============================ ===================== ======================
input                                                                                         +0.111                +0.053
k1                global route of the scratch database,           403 nets, then 6 with 7     -0.012                +0.035
                  jumpers from ``repair_antennas -jumper_only``   diodes; 6 min a round
k2                own guides                                      403 nets, then 8 with 27    not timed             not timed
                                                                  diodes: 1 spacing marker
                                                                  to a held neighbour
k3 (the flow)     own guides, diodes' neighbours routed again     403 nets, then 68 (8 with   +0.104                +0.054
                                                                  27 diodes and 60
                                                                  neighbours); 9 min in all
================= ============================================== ============================ ===================== ======================

In k1 the scratch database's own global route sent ``clock_ringlet_east_north_trunk_net`` from 480 um of Metal2 and 227 um of Metal3 over Metal4 and Metal5 (877 um, 60 vias), and the ringlet clock came about 0.12 ns later at the east north quadrant's sinks, which took a ringlet to core path to -0.012 ns. On their own guides the nets only step round the blockages. In k2 the held neighbour of a new diode left the router one spacing marker; k3 routes those neighbours again too. A first splice check that ran the rule check before and after the splice in one session read 42 new shorts in k2's second round, which were the check's stale copy of the design: the check reads the design once a session, so the two checks now run in separate sessions, and the stage stops on a second check in one session.

k3's first round leaves 8 nets over the antenna rule and four new notch markers of the rerouted ``clock_ringlet_east_north_trunk_net`` against itself; its second round leaves no net over the rule and adds no marker, so the four notches stay in the result. No spare gate pin is in reach after either round.

The splice's two checks were each seen to fail on a bad input, by hand on k3's first round: with no wires copied (an empty ``route_wires.tcl``, every marked net keeping its old wires) it stopped with ``802 pins still in reach after the route`` (the figure counts pin and net pairs, not pins), and with one marked net's wire drawn as a Metal2 segment across a copy bank it stopped with ``the splice made 1 new rule violations`` (a short with ``u_ringlet1_copy_bank_high/u_macro``). The spare cell check's own failing case is ``make spare-keepout-case``.

Not done: the keep-out route does not repair timing; it relies on the nets keeping their channels, and sign-off's timing judges the result. The diodes that the second round adds go only where the splice found a routed net over the rule; the router's rule check is not sign-off's DRC, and the notches that it tolerates on double-width trunks are left to sign-off's decks.

Release 2.1: held nets freed after a held route's violations
------------------------------------------------------------

Run signoff_twentyfourth (runs/signoff_twentyfourth.rst) stopped in its keep-out route's first round: the router left ``clock_ringlet_west_south_trunk_net``, a rerouted trunk of the rule ``clock_trunk`` whose Metal2 came within 0.150 um of ``spare_07_nand2_1_1/Y``, short against ``u_ringlet1_values_hold/_052_`` on Metal2 at (215.90, 817.96) to (216.10, 818.36), from its 11th pass to its last. That net was held as special wiring and could not step aside. Release 2.1's rounds (Makefile, the ``mend150`` form of ``KEEPOUT_ROUTE``) therefore make a held route again after one that leaves violations: scripts/keepout_freed.py lists the held nets that the violation report names, and flow/mend150/keepout_select.tcl (release 2.0's selection through a link) routes them with the nets in reach, on their own guides, up to three held routes a round. The failed attempt's logs and report keep its number (``attempt1_*``).

Trial k4, on that run's ``eco_last/routed_2.odb`` with the recipe itself (``make`` with the stage's folder given on the command line), 4 threads, 13:49 to 14:26 UTC:

- Round 1, attempt 1: 398 nets, 1 violation left, the short above. ``keepout_freed.py`` freed ``u_ringlet1_values_hold/_052_``.
- Round 1, attempt 2: 399 nets, 0 violations after the router's 6th pass; spliced, with the trunk's tapered segments; nets over the antenna rule went to round 2.
- Round 2: 4 diodes on 1 net and 14 neighbours (15 nets), spliced; ``ringlet0_read_source[0]`` still over the rule.
- Round 3: 3 diodes on that net and 9 neighbours (10 nets), spliced; no net over the rule, and "no other net's Metal2 within 0.35 um of 1040 spare gate pins".

k4 was not timed: that database is release 2.1 without patch 05, which no longer builds. The stop conditions of ``keepout_freed.py`` were each seen to fail (exit 1) by hand on copies of that report: the same report with the net already freed ("every held net in the violations was freed before"), with both nets in the routed list ("names no held net"), with ``bbox =`` garbled ("not understood"), an empty report, a missing report, and a short against an obstruction.
