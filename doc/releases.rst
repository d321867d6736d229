Release history
===============

Khouribga-FSU (``rpr_fsu``) is built flat from RTL to GDS in IHP SG13G2, and every release keeps the outline, pins, clocks and port budgets of release 1.0. A release changes the function by an ECO on a routed database, or rebuilds the layout from synthesis in a flow variant of its own. Release 2.1, which mends two function faults of releases 1.0 to 2.0, is signed off at both grades, 150 MHz and 133.3 MHz, and release 2.1.1, release 2.1 with antenna diodes at the SRAMs' pins, is signed off at both grades and is the release to integrate. Release 2.0, the earlier 150 MHz grade of release 1.4's function, and release 1.4, the earlier 133.3 MHz grade, stay signed off as they were made. Release 3.0, the 1,024-entry group filter derivative, is not signed off.

The RTL was frozen at commit 8f81519. It changed once before release 1.0, for the clock unit (commit c74769b), whose divided clocks are made by clock gates on the root so that every clock branch passes the same cells at the same depth. The change was reviewed against the requirements (review rows 19 to 23). rtl/ holds release 1.0 and is locked. A later change to the function is made as an ECO on a routed database, with its RTL, model and testbench changes as patches in eco/ that make applies to a copy in build/eco_source.

=========== ======== ========================================= ========================================================
release     commit   sign-off                                  make target
=========== ======== ========================================= ========================================================
2.1.1       44f8cb4  signoff_twentyeighth, SIGNOFF PASS at     ``make signoff`` (``make signoff-2.1``),
                     150 MHz and at 133.3 MHz, release runs    ``make signoff-2.1-133``
                     SIGNOFF PASS
2.1         c204535  signoff_twentysixth, SIGNOFF PASS at      ``make signoff-2.1`` and ``make signoff-2.1-133``
                     150 MHz and at 133.3 MHz, release runs    at c204535
                     SIGNOFF PASS
3.0         963ab9d  not signed off: signoff_twentyfirst,       ``make signoff-3.0``
                     SIGNOFF FAIL on setup (-0.281 ns)
2.0         d2bd205  signoff_twentieth, SIGNOFF PASS, release   ``make signoff-2.0``
                     run SIGNOFF PASS
1.4         65c4755  signoff_sixteenth, SIGNOFF PASS, release  ``make signoff-1.4``
                     run SIGNOFF PASS
1.3         012a29d  signoff_fifteenth, SIGNOFF PASS, release  ``make signoff-1.3``
                     run SIGNOFF PASS
1.2         713ae57  signoff_eighth and signoff_ninth, SIGNOFF ``make signoff-1.2``
                     FAIL
1.1.1       288c368  signoff_seventh, SIGNOFF PASS, release    ``make signoff-1.1.1``
                     run SIGNOFF PASS
1.1         5850471  signoff_sixth, SIGNOFF FAIL on one goal   ``make signoff`` at 5850471
1.0         1edebc7  signoff_fifth, SIGNOFF PASS, release run  ``make signoff-1.0``
                     SIGNOFF PASS
=========== ======== ========================================= ========================================================

Release 2.1.1
-------------

Release 2.1.1 (variant ``mend150``) is release 2.1 with an antenna diode beside every SRAM input pin and every gate that an SRAM output drives. The SRAMs' own metal and gates lie inside their layouts, which the router's ``check_antennas`` and sign-off's antenna check do not read, and the kit's antenna deck counts a driver that only a higher metal joins to a gate. A copy of the kit's deck that counts a driver or a diode only from the metal that joins it (``make antenna-strict``), run on the GDS with the SRAMs' layouts merged, read release 2.1's layout at 222.4 on Metal2, against the rule's 200, on pin ``A_BIST_ADDR[2]`` of u_ringlet0_copy_bank_low's SRAM, a tie net (runs/antenna_strict.rst). Releases 1.0 to 2.0 and release 3.0 join the same SRAM pins by the same kind of route and were not measured.

Its diode stage (6_3_diodes, flow/mend150/macro_diodes.tcl) runs on release 2.1's last ECO stage database, so every stage before it is release 2.1's and unchanged. It puts 2,597 sg13g2_antennanp on 1,070 nets, one beside each of the 2,245 SRAM input pins that a net reaches and each of the 352 gates that SRAM outputs drive, legalizes them with every other cell held, and routes those nets again with the ECO route and the keep-out route; a diode further than 40 um from its pin stops the stage. The final stage reads its database. The sign-off tool's notes on closing (``signoff help closing``) put such diodes in before global routing; here they go in on the routed database, so that release 2.1's placement, trees and routes stay as they were signed off and only the diodes' nets and two nets near spare gates are routed again. ``make antenna-strict`` and its failing case (an inverter with 240 um2 of Metal1 on its input, read at 994.9) are among ``make signoff-2.1``'s scripts.

Run signoff_twentyeighth (runs/signoff_twentyeighth.rst), one ``make signoff`` from a clean checkout of commit 44f8cb4 with an empty build folder and an empty HOME, without a stop, gave ``SIGNOFF PASS rpr_fsu_mend150`` with setup +0.237 ns and every project script passing with its failing case, and ``make signoff-2.1-133`` on the same database gave ``SIGNOFF PASS rpr_fsu_mend133``. The strict antenna check passed: no SRAM gate is over the rule. The release runs of both configurations passed on a copy of its build folder (runs/release_2_1_1.rst). Its final DEF and netlist are byte for byte those of run signoff_twentyseventh (runs/signoff_twentyseventh.rst), the release's first build, whose stages ran at commits 4da7600 and 0d353f9 and whose sign-off ran at 44f8cb4.

Open items of release 2.1.1:

- Six standard-cell gates (twelve gate shapes) read 200.4 to 201.1 in the strict deck, cumulative to Metal4, above the rule's 200 and within the 220 that may stand; their drivers join them only on Metal5. They are release 2.1's, unchanged.
- An SRAM input's diode stands in the rows outside the SRAMs' 15 um halo, 18 to 35 um from its pin, joined by the pin's own Metal2 in the routes that the strict deck read.
- Release 2.1's open items below stand.

Release 2.1
-----------

Release 2.1 (variant ``mend150``) is release 2.0 with two function faults mended and the ``clk_core`` ports taken to idle by the domain's hold, rebuilt from synthesis on release 2.0's outline, pins, flow and constraints (specification, Release 2.1), to serve both grades. It is signed off at 150 MHz and its layout passes sign-off at 133.3 MHz against release 1.4's limits, so it replaces releases 2.0 and 1.4 as the release to integrate. Releases 1.0 to 2.0 and release 3.0 carry both faults:

- A window update can reach one window table only. When a ``clk_ringlet`` reset is first sampled at the edge after a ringlet's write-back, and the other ringlet read its own table in the write-back cycle, the other table never takes the update (design review row 76).
- The frame after a frame cut past its decision is sent on but never copied, and the two frames count once in ``copy_drop``, with or without idle cycles between them (design review row 77).

Its patches (eco/mend150) are applied after release 2.0's, in the order of their numbers: 01 keeps the waiting cross write through the domain clear, 02 starts the new copy in the cycle that abandons the cut one and counts two drops in one cycle, 03 takes ``pass_out``, the client copy port and ``client_add_ready`` to idle at edge e + 1 through their data inputs (review row 78), 04 adds the testbench's ``window_reset`` case to the ``window`` run and the ``cut_frames`` run, each failing on release 2.0's RTL (``make mend150-fault-cases``), and 05 is release 3.0's timing patch 04, which keeps ringlet 1's window select at its last gate. Every file in flow/mend150 links to release 2.0's, except the ECO rounds, which are release 3.0's copies that read a net's capacitance where ``report_net`` gives one figure, and four wrappers of release 2.1's own: the last round (a setup target of +0.20 ns, a strong load of 40 fF, and strong buffers alone on the first route's extracted wires), the keep-out selection (held nets freed after a held route's violations, scripts/keepout_freed.py), and the final stage (the placed status of spare cells checked against the placement database and given back). In the Makefile, release 2.1's last round repairs setup and hold again on its first route's extracted wires, and its keep-out route allows three held routes a round and six antenna rounds. The hand-off SDCs carry the port delays as numbers (``make view-sdc``), and CI places and checks this variant (review rows 79 and 80). The stage inputs of releases 1.0, 1.1.1, 1.3, 1.4 and 2.0 are unchanged.

Trials m1 to m3 (runs/mend150_trial.rst) reached every clock pair at +0.263 ns or more at placement. The first layout (runs/mend150_first_layout.rst) read -0.088 ns after its last ECO round's route, on a client counter's increment, which led to the counters' ``TWICE`` parameter and the higher setup target of the last round. Run signoff_twentyfourth (runs/signoff_twentyfourth.rst), the whole run of commit 92d90d3 from a clean checkout, stopped in its first ECO round, where release 2.0's script failed to read a net's capacitance that ``report_net`` gives as one figure. It went on from that stage at commit 7ae5b5e with release 3.0's copies of the ECO scripts, read -0.071 ns of setup after its last round's route, on ringlet 1's window update at an edge shared with ringlet 0, and stopped in the keep-out route, where the router left the rerouted ringlet clock trunk short against a held net. Patch 05 followed and took the window pair from +0.276 to +0.486 ns at placement (trial m4), with no pair below +0.272 ns, and the keep-out route now frees such a held net (trial k4, runs/spare_keepout.rst).

Run signoff_twentyfifth (runs/signoff_twentyfifth.rst) stopped four times, and its stops gave release 2.1's last round its repair on the first route's extracted wires, its strong load of 40 fF and its six antenna rounds, and the final stage its spare status step. Run signoff_twentysixth (runs/signoff_twentysixth.rst), one ``make signoff`` from a clean checkout of commit c204535 with an empty build folder and an empty HOME at 8 threads, without a stop, gave ``SIGNOFF PASS rpr_fsu_mend150`` with every project script passing with its failing case, and ``make signoff-2.1-133`` on the same final database gave ``SIGNOFF PASS rpr_fsu_mend133``. Its last round read +0.217 ns after its setup session and +0.177 ns on its first route, its keep-out route took four rounds and freed no net, and sign-off read +0.240 ns. The release runs of both configurations passed on the same build (runs/release_2_1.rst).

.. figure:: ../runs/mend150_layout.png
   :width: 360

   Release 2.1's final database (run signoff_twentysixth), drawn by ``make picture FLOW_VARIANT=mend150``.

Open items of release 2.1:

- The keep-out route's freeing of held nets has run only in trial k4, on run signoff_twentyfourth's database.
- The final stage mends the placement status that release 2.0's global route leaves on a spare flop beside a new antenna diode, and the global route is not changed, so that release 2.0's stage inputs stay the same.
- The worst setup path, +0.240 ns at 150 MHz, runs into a clock gate copy's enable, whose clock comes early.
- The ``clk_ringlet`` and ``clk_cfg`` clears reach their own output ports through clear arcs that no check times.
- Not run: frames cut before beat 7 or longer than 8 beats, a cut near a full copy bank, and two drops in one cycle when the copy queue closes at a new first beat (verification chapter).
- The window survivor mutant of release 2.0 (verification chapter).

Release 3.0
-----------

Release 3.0 (variant ``filter1024``) is release 2.0 with the 1,024-entry group filter (RM_IHPSG13_1P_1024x32_c2_bm_bist) on an outline of its own, judged against its own locked limits (signoff/rpr_fsu_filter1024.limits.toml, signoff/rpr_fsu_filter1024.toml). It is not signed off, and ``make signoff`` judges release 2.1.

The derivative's patches (eco/filter1024) are applied after release 2.0's: 01 the filter position over 15 bits of ``fold(d)``, the 10-bit address of target 5 and the wrapper ``sram_sp_1024x32``, 02 the model, 03 the testbench with the ``filter_wide`` run, and 04 a timing patch that keeps ringlet 1's window select at the last gate. The derivative reads its own ``decisions.hex`` and ``short_frames.hex`` (eco/filter1024/cases). The core was sized at the first synthesis, 1,433.76 x 2,007.18 um at a starting utilization of 0.500, in a die of 2,951,254 um2 (runs/filter1024_trial.rst). The variant runs release 2.0's stage scripts through links in flow/filter1024, with its own masters (masters.tcl, which also reaches synthesis on the command line), band list, outline, clock unit at the die's middle row, timing-driven placement, held route and ECO scripts. The stage inputs of releases 1.0, 1.1.1, 1.3, 1.4 and 2.0 are unchanged (``make stage-inputs-releases``, 19, 3, 20, 3 and 20 stamps equal in run signoff_twentyfirst).

Trials t1 to t4 reached +0.270 ns in every clock pair at placement with timing-driven placement (t4). Run signoff_twentyfirst (runs/signoff_twentyfirst.rst), the first whole run, from a clean checkout of commit 6b5d281, gave SIGNOFF FAIL on setup alone: -0.281 ns at the slow corner on ringlet 1's window update, with every other check and every project script passing, DRC and LVS with the new macro clean, 788,482 um2, 45.658 mW and 10.255 mW in the clock network. The first run froze the patch series at 01 to 03, and patch 04 followed from its report (review row 75). Its trials t5 to t7 raised the window pair from +0.270 to +0.532 ns but left four crossings from ringlet 1's bank release flag to the copy merge at -0.234 ns, the best of three. Run signoff_twentysecond, a clean checkout of commit 87d1557, stopped in its first ECO round's reroute with ODB-0372 on a spare island's tie net, a net kept dont-touch (runs/signoff_twentysecond.rst). Commit 963ab9d clears and restores that mark in the variant's ECO route. Run signoff_twentythird of that commit passed the reroute, but its ECO ended at -0.881 ns on the extracted wires of its last route, and the run then stopped in the keep-out route with two nets still over the antenna rule after three rounds (runs/signoff_twentythird.rst): patch 04 cleared the window path, while t6's placement left the crossings from ringlet 1's bank release flag and the paths into ringlet 1's add buffer short, and the ECO could not recover them. Run signoff_twentyfirst's database (-0.281 ns) stays the derivative's best.

.. figure:: ../runs/filter1024_layout.png
   :alt: Release 3.0 routed layout

   Release 3.0, run signoff_twentyfirst: the final database with every macro named and the group filter outlined, drawn by ``make filter1024-picture``.

Open items of release 3.0:

- Setup at the slow corner: -0.281 ns in run signoff_twentyfirst, against the goal of +0.050 ns. It stands in signoff/pending.
- Patch 04 needs a placement that keeps the crossings of trial t4. With t6's placement the crossings and the add buffer's write side ended 0.88 ns short in run signoff_twentythird. Two whole runs have tried for setup so far, t4's placement without patch 04 (-0.281 ns) and patch 04 with t6's placement (-0.881 ns on the ECO's last route). A third, with patch 04 on a placement that keeps the crossings, has not been made.
- The keep-out route stops after three antenna rounds, and run signoff_twentythird's database reached that limit with two of ringlet 1's ``read_source`` nets.
- The placer's timing view reads about -10 ns on paths into the copy banks' write enables (runs/filter1024_trial.rst), so timing-driven placement weighs paths that are not critical.
- ``duplicates`` finds near copies in flow/filter1024: eco.tcl, eco_last.tcl and eco_route.tcl (one fix each), macro_place.tcl (the band list from the settings), held_route.tcl (the masters), the library readers and the clock unit's placing procedure in stage.tcl, and the picture's annotation procedure. They stay so, because the earlier releases' stage inputs must not change.
- The mutant that survives on ringlet 1's first window test also survives in the derivative, and the verification chapter gives why no test at the ports can kill it.

Release 2.0
-----------

Release 2.0 (variant ``grade150``) is the 150 MHz grade of release 1.4's function: ``clk_core`` at 6.667 ns with its /2 and /4, rebuilt from synthesis on release 1.4's outline, pins and grid and judged against its own locked limits (signoff/rpr_fsu_grade150.limits.toml, signoff/rpr_fsu_grade150.toml). Release 1.4 stayed the 133.3 MHz grade beside it, and release 2.1 replaces both.

Five timing patches of the grade's own (eco/grade150, 01 to 05) are applied after release 1.4's, and the locked bench passes on the copy unchanged. The client ports' ready only selects next values in front of ungated flops (01 and 02), every hold gate keeps a local copy of its domain's running flop so that each crossing starts nearby (03 and 04), and ringlet 1's second window test at a shared edge runs in parallel with the first (05). Trials to placement (runs/grade150_trial.rst) took the worst clock pair from -1.014 ns to +0.244 ns with ideal clocks and 0.45 ns more uncertainty between clocks, 6 ps short of the trial's goal on one crossing after three trials with a change of their own. The copy banks' capture flops stand at their ``B_DOUT`` pins with no buffer, and the grade's own flow files fix release 1.3's ECO trigger units, share one legalization procedure between the clock stage's passes and let the trim pass step a tap and hold clock pin slew.

Run signoff_seventeenth (runs/signoff_seventeenth.rst), the first whole run, froze the patch series and failed only on the clock pin slew at typical and on the clock report (``clk_core`` at 2.668 ns against 2.65). Run signoff_eighteenth (runs/signoff_eighteenth.rst), with the trim pass's two fixes, gave SIGNOFF PASS with every project script passing, but the grade's spare gates were not kept clear of other nets' Metal2 (576 pins of 249 gates in reach), and that run had been moved to a later commit during its route. Run signoff_nineteenth (runs/signoff_nineteenth.rst), a clean run of one commit, gave the same figures and the same keep-out failure.

The grade's last ECO stage now ends with a keep-out route (runs/spare_keepout.rst): the nets in reach are routed again on their own guides in a scratch database that holds every other wire as fixed, around a Metal2 blockage over each spare gate pin's keep-out, as release 1.1.1's ECO routed its nets, and their wires are copied back with a rule check. Nets that the route takes over the antenna rule get diodes in removed fill and are routed again. A first pass that put obstructions into the routed database and rerouted in place had not converged, and a held route with the scratch database's own global route had lengthened a ringlet clock trunk and missed setup.

Run signoff_twentieth (runs/signoff_twentieth.rst) built release 2.0 from a clean checkout of commit d2bd205 with an empty build folder and an empty HOME, at 8 threads. It gave SIGNOFF PASS with signoff/pending empty, every project script passed with its failing case, the spare cell check with the keep-out among them, and the release run then gave SIGNOFF PASS (runs/release_2_0.rst): +0.104 ns of setup, +0.039 ns of hold, 47.255 mW, 10.259 mW in the clock network and 793,067 um2, against goals of +0.050, +0.030, 52.0, 11.5 and 870,000. ``make signoff-2.0`` judges release 2.0, and release 1.4 stays signed off as the earlier 133.3 MHz grade (``make signoff-1.4``). Both are replaced by release 2.1 for integration.

.. figure:: ../runs/grade150_layout.png
   :alt: Release 2.0 routed layout

   Release 2.0, run signoff_twentieth: the final database, drawn by flow/picture.tcl.

Open items of release 2.0:

- The survivor mutant on ringlet 1's first window test (verification chapter).
- Paths into gate copies' enables carry the copies' early clock, which the trials with ideal clocks do not see. The worst path of the release (+0.104 ns) runs into one (runs/grade150_paths.rst).
- ``duplicates`` finds the grade's eco.tcl, eco_last.tcl, clock_split.tcl, clock_trim.tcl, repair.tcl and reset_hold_check.tcl to be near copies of release 1.2's and 1.3's scripts, each with its one change, and the legalization procedure still repeated in the release scripts; it also finds the keep-out route's wire encoder procedures (flow/grade150/keepout_splice.tcl) and guide writing (flow/grade150/keepout_select.tcl) to be near copies of release 1.1.1's ECO route scripts. They stay so, because the earlier releases' stage inputs must not change.
- The read enables' crossing term is not registered as the plan says. Their ringlet side starts at the local running copies of patch 03, with +0.186 ns or more at ``B_MEN`` and ``B_REN`` (runs/signoff_twentieth.rst).
- The keep-out route repairs no timing: it took setup from +0.111 to +0.104 ns and the worst crossing from ``clk_ringlet`` into ``clk_core`` from +0.173 to +0.116 ns. Its rule check lets notches of a double-width trunk against itself pass to sign-off's DRC (four new ones on ``clock_ringlet_east_north_trunk_net``, which DRC passed), and its message on a failing keep-out counts pin and net pairs as pins.

Release 1.4
-----------

Release 1.4 (commit 65c4755, variant ``status_write``) is a metal-only ECO on release 1.3's routed database. The configuration handler now refuses a write to the read-only ``status`` register with status 1 and still takes its data word, where release 1.3 answered it with status 0 (interface chapter, Request and Registers). The RTL, model and testbench changes are patches in eco/status_write, applied after release 1.1's to a copy of the sources. The ECO (runs/eco_status_write.rst) proves the terms that it taps against the request registers, makes the new term from four spare gates (two nand2, a nor2 and a mux2 of islands 22, 24, 39 and 36), and changes 18 nets. The changed nets keep their release 1.3 wires, and only the branches to the new pins are routed, on Metal2 to Metal4, in a scratch database that holds every other wire as fixed. Two long branches took a Metal4 jumper against the antenna rule. No cell is added, removed, moved or resized, and only Metal1 to Metal4 and Via1 to Via3 change.

Run signoff_sixteenth (runs/signoff_sixteenth.rst) built release 1.3 from synthesis and then the ECO, from a clean checkout of commit 65c4755 with an empty build folder and an empty HOME, at 8 threads. It gave SIGNOFF PASS for ``signoff/rpr_fsu_status_write.toml`` with signoff/pending empty, and every project script passed with its failing case, the term check, the spare cell check with the used spares and the mask list included. The release run then gave SIGNOFF PASS (runs/release_1_4.rst). It replaced release 1.3 as the release to integrate, and ``make signoff`` judged it until release 2.0; ``make signoff-1.4`` judges it, and it was the 133.3 MHz grade until release 2.1.

The picture below is the final database of run signoff_sixteenth, drawn by ``make status-picture`` (flow/status_write/picture.tcl).

.. figure:: ../runs/eco_status_write.png
   :alt: Release 1.4 used spares and changed nets

   Release 1.4, run signoff_sixteenth: the die with the SRAMs named, the changed nets highlighted and the four used spare gates named, and a close view of each used gate with the nets on its pins.

============================== ============ ===================
figure                         release goal signoff_sixteenth
============================== ============ ===================
cells added, removed, moved    0            0
or resized
nets rerouted                  18           18
power, typical workload (mW)   46.0         42.958
clock network power (mW)       10.0         9.190
cell area (um2)                845,000      792,363
func setup, slow (ns)          +0.050       +0.091
hold, every mode (ns)          +0.030       +0.048
============================== ============ ===================

The clock report gives release 1.3's figures to within 0.001 ns at both corners, and the abstract LEF is byte for byte release 1.3's.

Open items of release 1.4:

- The Metal2 rule of the spare choice passed over every gate of the four islands nearest to the configuration handler, so the used gates stand 263 to 541 um away and the branches run up to 557 um. The term has more than 22 ns of setup slack in the ``clk_cfg`` domain, but two branches needed antenna jumpers (review rows 58 and 59).
- The held route does not see the cuts of the kept vias where a branch joins a kept wire. The splice's rule check over each changed net's region and sign-off's DRC cover them.
- No mutant of the sign-off draw lies on the new term. Eight hand-made mutants of it each fail the patched bench (doc/verification.rst), and the fault that removes the term fails it in sign-off.
- The held route and the timing sessions of release 1.4 repeat parts of release 1.1.1's scripts, and scripts/eco_branch.py repeats scripts/eco_def.py's path reader with tapers added, because release 1.1.1's stage inputs must not change.
- Release 1.3's open items stand, since release 1.4 keeps its clock trees and ECO results.

Release 1.3
-----------

Release 1.3 (commit 012a29d) is release 1.2's rebuild with a clock tree built by plan for the floorplan, in variant ``planned`` (flow/planned, Clock trees in the specification). It has quadrant trees on double-width trunks, a copy of each clock gate at its register groups, one head and two leaves above every register, a routed trim of leaf and head sizes, 40 spare cell islands and planned buffer trees on the scan enable, the domain resets and the domain holds.

Each domain's sinks are split into four quadrants. The quadrants are reached from the clock unit by trunks at twice the minimum width and spacing, which cross the macro column along the unit's row and turn in their strip. Every register and SRAM clock pin sits behind the same cells below the quadrant's root: two node levels, a tap, a head (a copy of its clock gate, or a delay cell where it has none) and a leaf buffer. No tree builder, leaf pad, dummy load or lift remains. The clock stage only steps leaf and free head sizes on the routed wires. This trim pass took the three domains' spread from 0.542 to 0.397 ns on the routed database in 17 steps on 23 cells. Spare islands (runs/spare_cells.rst) and the planned buffer trees come in at placement. The tree-stage and routed trials are in runs/clock_plan_1_3.rst.

Run signoff_fifteenth (runs/signoff_fifteenth.rst) built the release from a clean checkout of commit 012a29d with an empty build folder and an empty HOME, at 8 threads. It gave SIGNOFF PASS with signoff/pending empty, and the release run then gave SIGNOFF PASS (runs/release_1_3.rst). Runs signoff_tenth to signoff_fourteenth before it did not pass. They found and fixed the faults that kept the release from passing (runs/signoff_tenth.rst, runs/signoff_twelfth.rst). ``make signoff-1.3`` judges release 1.3, which replaced release 1.1.1 as the release to integrate until release 1.4.

The picture below is the final database of run signoff_fifteenth, drawn by ``make clock-picture`` (flow/clock_picture.tcl).

.. figure:: ../runs/clock_tree_1_3.png
   :alt: Release 1.3 clock trees and spare islands

   Release 1.3, run signoff_fifteenth: the die with the SRAMs named, each domain's trunks and tree nets down to the taps drawn from driver to load, the taps, the clock gate copies and the spare islands.

Its final database meets every target of the release (runs/signoff_fifteenth.rst).

============================== ============ ===================
figure                         release goal signoff_fifteenth
============================== ============ ===================
power, typical workload (mW)   46.0         42.954
clock network power (mW)       10.0         9.189
cell area (um2)                845,000      792,363
func setup, slow (ns)          +0.050       +0.091
hold, every mode (ns)          +0.030       +0.048
============================== ============ ===================

The clock report gives these arrivals. The release's limits are 2.65 ns of core insertion, 2.95 ns of divided insertion, 0.55 ns of skew in a domain and 0.45 ns between clocks.

=============== ============================ =================
domain          slow (ns)                    fast, skew (ns)
=============== ============================ =================
``clk_core``    2.111 to 2.512, skew 0.401   0.165
``clk_ringlet`` 2.123 to 2.549, skew 0.427   0.216
``clk_cfg``     2.313 to 2.638, skew 0.325   0.125
between clocks  0.421                        0.222
=============== ============================ =================

Open items of release 1.3:

- The clock margins are thin where the east strip's congestion reaches the tree. Every incremental route routes the twelve double-width drive and trunk nets again whole, since the detailed router cannot always take their kept wires (DRT-0206). In the clock stage of runs signoff_twelfth and signoff_fifteenth the ``clk_cfg`` trunk came out 197 um longer with an antenna diode, which set ``clk_cfg`` 0.155 ns later. The margin between clocks at the slow corner is 29 ps (runs/clock_plan_1_3.rst, review rows 49 to 51).
- The east strip's Metal4 and Metal2 are 60 to 80% used, and its trunk and root nets detour to up to twice their length.
- The trim pass cannot take a late domain's insertion down below a gate copy.
- The ECO of releases 1.2 and 1.3 and its last round decide whether to run a setup session by subtracting a target in ns from a slack in seconds, so every setup session runs. It is left as the runs built it (runs/signoff_fifteenth.rst).

Release 1.2
-----------

Release 1.2 (commit 713ae57) is a full rebuild of release 1.1.1's function in a flow variant of its own, ``recovery``. It has Metal5 straps across the core, clock buffers split in the clock stage, repeaters at sg13g2_buf_2, late clock gates lifted, and hold and ECO recovery. It is built from synthesis of the patched RTL, and its stage scripts and settings are in flow/recovery (runs/cell_account.rst, runs/recovery_placement.rst, runs/metal5_grid_core.rst, runs/clock_split.rst, runs/clock_gate_lift.rst). Its outline, pins, constraints, modes and macro placement are release 1.1.1's, and the stage inputs of releases 1.0 and 1.1.1 are unchanged (runs/stage_inputs.rst). ``make signoff-1.2`` builds it and runs ``signoff run signoff/rpr_fsu_recovery.toml``.

Run signoff_eighth built it from a clean checkout. It failed on setup (-0.281 ns at the slow corner), one antenna ratio and three of the release's goals, and the clock report missed at both corners.

Run signoff_ninth started from a clean checkout advanced in steps to commit 713ae57 (runs/signoff_ninth.rst). It met func setup (+0.078 ns) and hold (+0.042 ns) with DRC, LVS, antenna and electrical checks clean and a cell area of 851,801 um2. Both runs ended in SIGNOFF FAIL, so release 1.2 is not signed off.

============================================ ============ =============
figure, run signoff_ninth                    release goal result
============================================ ============ =============
placed cells                                 35,200       39,599
power, typical workload (mW)                 47.5         48.254
``clk_core`` insertion, slow (ns)            2.65         2.860
``clk_core`` skew, slow (ns)                              0.693
between clocks, slow (ns)                                 0.640
============================================ ============ =============

Its clock report met every limit at the fast corner and missed at the slow one. The new grid passed every check that reads it (grid, IR drop 0.111%, DRC and LVS).

Each miss stood in signoff/pending with its figure and cause, after three attempts at each, so release 1.2 stays as made and not signed off. Its rows left signoff/pending before release 1.3's recorded run, and its open rows are kept in its records.

The picture below is run signoff_ninth's final database, drawn by ``make grid-picture`` (flow/grid_picture.tcl). It shows the die with rows, the SRAMs named and the Metal5 and TopMetal1 straps, and a close view of the core with the rails, straps and via stacks.

.. figure:: ../runs/grid_layout.png
   :alt: Release 1.2 power grid

   Release 1.2 attempt, run signoff_ninth: the whole die with the Metal5 straps across the core and the TopMetal1 straps, and a 120 um close view of the grid beside the group filter SRAM.

Open items of release 1.2:

- The tree misses at the slow corner. The tree stage's gate lift (runs/clock_gate_lift.rst) took the routed tree's late end in, but after the clock stage the ``u_ringlet1_add_buffer`` entry gates of the west strip still come 0.3 ns after the ``clk_core`` median, and ``u_copy_merge/core_run`` to ``order_write[2]`` sets 0.640 ns between clocks. The same lift on the routed database over-lifted gates and was left out.
- The cell count has a floor of about 34,900 from the fanout limit, ties, port and SRAM pin buffers and trees before hold and antenna repair (runs/recovery_placement.rst).
- The power is 0.75 mW over the goal, and most of the clock network's 13.90 mW is in an sg13g2_buf_16 on every tree leaf.

Release 1.1.1
-------------

Release 1.1.1 (commit 288c368) makes the change of release 1.1 again on release 1.0's routed database, with a route that moves no other net. It is the same ECO with a new placement of the two gates and a new route (runs/eco_hop_mismatch_1_1_1.rst). Each gate takes the nearest fill sites whose pins no other net's Metal2 wire covers. The six changed nets are routed in a scratch database in which every other net, clock nets included, is fixed special wiring. Only their wires are copied back into the ECO's database, and the router's rule check over their region finds no violation. ``make signoff-1.1.1`` rebuilds it.

Run signoff_seventh is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` with an empty HOME in a clean checkout and an empty build folder. Its record (runs/signoff_seventh.rst) says how the checkout was advanced once release 1.0's stages had been built, and holds release 1.1.1's own table of figures. It gave SIGNOFF PASS for ``signoff/rpr_fsu_hop_mismatch.toml`` with every ECO goal met (2 cells added, 0 removed, 0 moved, 6 nets rerouted), signoff/pending empty and every project script passing on the ECO's database with its failing case. ``signoff run --release`` on the same build then gave SIGNOFF PASS (runs/release_1_1_1.rst).

Release 1.1.1 changes the function, pins, outline and clocks of release 1.1 in nothing, and its timing models and views replace release 1.1's. It stays signed off as it was made. It was the release to integrate until release 1.3 was signed off.

The picture below is the final routed database of release 1.1.1 (run signoff_seventh), which is release 1.0's layout with two gates added. It is drawn by flow/eco_picture.tcl, the script of ``make eco-picture``. On the right, each gate (red) is shown with the nets of its A (green), B (yellow) and X (cyan) pins, ringlet 0 above and ringlet 1 below. runs/routed.png is the plain view of the same database (``make picture``).

.. figure:: ../runs/eco_layout.png
   :alt: Release 1.1.1 routed layout with the ECO gates

   Routed layout of release 1.1.1: the whole die with its rows and the nine SRAMs named, the two ECO gates marked, and a close view of each gate with its three changed nets.

Release 1.1
-----------

Release 1.1 (commit 5850471) is the ECO ``hop_mismatch`` on release 1.0's routed database (runs/eco_hop_mismatch.rst). After it, a duplicate no longer counts ``hop_mismatch`` (interface chapter, Receive decision). It adds one sg13g2_and2_1 for each ringlet in sites that held fill, in front of the ``hop_mismatch`` counter register, and reroutes the six nets that it changes. Sign-off's frozen check holds ports, pins, pin order, outline, clock trees and the placement of every cell of release 1.0. Its figures meet three of the ECO's goals (2 cells added, none removed or moved) and miss the fourth, because the detailed router rerouted 9 nets against the 6 that the netlist change touches. It is built by ``make signoff`` at commit 5850471.

Run signoff_sixth is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` with an empty HOME in a clean checkout and an empty build folder (runs/signoff_sixth.rst says how the checkout was advanced once release 1.0's stages had been built). For ``signoff/rpr_fsu_hop_mismatch.toml`` it passed 30 checks, the lock, the frozen check, the fault, the gate-level runs and the whole DRC deck among them. It failed only the goal ``nets_rerouted`` (9, at most 6), which stood in signoff/pending until release 1.1.1. The release run read it as open, and the plain run was not repeated with it. The project's scan shift, four-state (on the patched RTL), clock report, model check, port margins, floorplan, divider phase and reset hold scripts passed on the ECO's database. ``signoff run --release`` cannot pass while the row is open (runs/release_1_1.rst).

Release 1.1 stays as it was made. It is not signed off, for 9 nets rerouted against 6.

Open items of releases 1.1 and 1.1.1:

- Two mutants survive on both RTLs (doc/verification.rst). One is bit 21 of a ringlet counter, which no run reaches in the time allowed. The other is one bit of ringlet 1's repeat of the window test, whose fault shows only in a cycle that cannot occur at a shared edge. No mutant of the draw lies on the new term of releases 1.1 and 1.1.1. Its removal is a sign-off fault of the ECO configuration, which the bench catches, and ``make eco-term-case`` shows the same on release 1.0's RTL.
- The views of releases 1.1 and 1.1.1 read the SPEF as the flow does, and their clock arrivals are up to 0.123 ns later than release 1.0's (integration notes, Release 1.1).

Release 1.0
-----------

Release 1.0 (commit 1edebc7) is the first release. Run signoff_fifth gave SIGNOFF PASS, and the release run then gave SIGNOFF PASS (runs/release_1_0.rst). Release 1.0 stays signed off. ``make signoff-1.0`` builds and signs off release 1.0 alone.

The stages of release 1.0 are unchanged, so ``make`` at 8 threads rebuilds its layout exactly. In run signoff_seventh the final DEF and netlist were byte for byte those of signoff_sixth, though the database files differed from signoff_sixth's in scattered bytes from the clock stage on (runs/signoff_seventh.rst).

Open items of releases 1.0 to 1.1.1:

- The margin between clocks at the slow corner is 13 ps (0.487 ns against 0.5) in releases 1.0 to 1.1.1. The clock buffer split now runs in release 1.2's clock stage, and the closure ECO splits none there (runs/clock_split.rst), but release 1.2's tree missed by far more for other causes. The releases rebuild exactly at 8 threads.
- Release 1.0's timing models were written with 2,039 gated clock nets left without parasitics by a plain SPEF read.
- In releases 1.0 to 1.1.1 the Metal5 straps stand over the macros only (runs/metal5_grid.rst). Release 1.2's straps cross the core.
- The IR drop is measured with ideal supplies at the block's pins, and the SRAM figures rest on the kit's SRAM Liberty views.
