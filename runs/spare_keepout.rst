Spare gate keep-out, first attempt
==================================

Release 2.0 is to keep every spare gate pin reachable for a later metal-only change: no net outside the gate's island may have Metal2 within 0.35 um of a pin of a spare gate (nand2, nor2, inv, mux2, a21oi, buf), while the island's own nets (ties, and the spare flop's chain, clock, reset and scan enable) may. The spare cell check gained an option that measures the rule (``scripts/spare_cells.py --keepout``, ``SPARE_KEEPOUT``), with a failing case (``make spare-keepout-case``, a wire of another net across ``spare_05_nand2_1_0/A``). Without the option its records of releases 1.3 and 1.4 are byte for byte as before.

Measured so, release 1.3's routed database has 569 of the 1,040 spare gate pins (249 of 360 gates) within reach of 397 other nets, 186 of them with the wire right over the pin, and its final database 576 pins of 254 gates. Release 1.4's ECO passed over 27 of these gates, the ones nearest its target. The final databases of runs signoff_seventeenth and signoff_eighteenth have 573 pins of 250 gates in reach of 404 nets and 576 pins of 249 gates in reach of 403 nets. Run signoff_eighteenth::

   FAIL: 249 spare gates with 576 pins in reach of Metal2 of 403 nets outside their islands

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
