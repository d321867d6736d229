# Khouribga-FSU

Khouribga-FSU (top module `rpr_fsu`) is the flood, multicast and strip unit of a two-ringlet RPR MAC in IHP SG13G2. It takes 64-bit beats from two 2.5 Gb/s ringlets, decides for every frame whether it is stripped, copied to the client or sent on, rewrites the TTL and header check of transit frames, suppresses the client copy of duplicates after a protection wrap through one sequence window shared by both ringlets, and sends client frames onto one ringlet or floods both. It also carries the traffic manager's 144-bit bus across the die.

The block runs on a core clock (`clk_core`) with /2 and /4 domains (`clk_ringlet` and `clk_cfg`), holds nine SRAMs and is built and signed off flat from RTL to GDS, so no hierarchy timing applies. Release 2.1.1 is the release to integrate, at both grades: one layout, signed off at 150 MHz (`clk_core` at 6.667 ns) and judged and passed at 133.3 MHz (7.5 ns) against that grade's limits. It is release 2.1 with an antenna diode beside every SRAM input pin and every gate that an SRAM output drives, since the SRAMs' own metal took a tie net of release 2.1 over the kit's antenna rule in the GDS, where sign-off's antenna check does not look. Release 2.1 is release 2.0's function with two function faults mended, a window update that reached one of the two window tables only when a `clk_ringlet` reset met a cross write that waits, and the frame after a frame cut past its decision that was never copied, and with the `clk_core` output ports taken to idle by the domain's hold. It is rebuilt from synthesis on release 2.0's outline, pins and flow. Releases 1.0 to 2.0 and release 3.0 carry both faults: release 1.4 (the earlier 133.3 MHz grade, release 1.3 with one change by metal layers alone) and release 2.0 (the earlier 150 MHz grade) stay signed off as they were made, and are replaced by release 2.1.1. All of them keep release 1.0's outline, a 1,384.80 x 1,939.14 um core in a 1,404.96 x 1,961.82 um die. Release 3.0 is release 2.0 with a 1,024-entry group filter SRAM in place of the 256-entry one, on an outline of its own (a 1,453.92 x 2,029.86 um die), and is not signed off. rtl/ holds release 1.0 and is locked, and later changes to the function are patches in eco/ that make applies to a copy of the sources in build/.

<img src="runs/mend150_layout.png" width="360" alt="Release 2.1.1, run signoff_twentyseventh: the routed die with the nine SRAMs in one column">

Release 2.1.1's final database (run signoff_twentyseventh, whose final DEF run signoff_twentyeighth made again byte for byte): the die with its nine SRAMs in one column of five bands, ringlet logic in the west strip and the core clock logic in the east strip, drawn by `make picture FLOW_VARIANT=mend150`.

## Targets and results

Each figure is from the release's whole sign-off run from a clean checkout, at 8 threads, at the slow (1.08 V, 125 C), typical and fast corners with extracted parasitics, 5% OCV and the specification's uncertainty. Goals and limits are in parentheses.

| release | `clk_core` | run (commit) | setup, slow | hold, worst | cell area (um2) | power, clock network (mW) | die area (um2) |
|---|---|---|---|---|---|---|---|
| 1.4 | 7.5 ns | signoff_sixteenth (65c4755) | +0.091 ns (+0.050) | +0.048 ns (+0.030) | 792,363 (845,000) | 42.958, 9.190 (46.0, 10.0) | 2,756,279 (2,756,300) |
| 2.0 | 6.667 ns | signoff_twentieth (d2bd205) | +0.104 ns (+0.050) | +0.039 ns (+0.030) | 793,067 (870,000) | 47.255, 10.259 (52.0, 11.5) | 2,756,279 (2,756,300) |
| 2.1.1, 150 MHz | 6.667 ns | signoff_twentyeighth (44f8cb4) | +0.237 ns (+0.050) | +0.056 ns (+0.030) | 824,329 (870,000) | 47.801, 11.011 (52.0, 11.5) | 2,756,279 (2,756,300) |
| 2.1.1, 133.3 MHz | 7.5 ns | signoff_twentyeighth (44f8cb4), same layout | +1.045 ns (+0.050) | +0.056 ns (+0.030) | 824,329 (845,000) | 42.500, 9.790 (46.0, 10.0) | 2,756,279 (2,756,300) |
| 2.1, 150 MHz | 6.667 ns | signoff_twentysixth (c204535) | +0.240 ns (+0.050) | +0.057 ns (+0.030) | 810,166 (870,000) | 47.781, 11.010 (52.0, 11.5) | 2,756,279 (2,756,300) |
| 2.1, 133.3 MHz | 7.5 ns | signoff_twentysixth (c204535), same layout | +1.048 ns (+0.050) | +0.057 ns (+0.030) | 810,166 (845,000) | 42.482, 9.789 (46.0, 10.0) | 2,756,279 (2,756,300) |
| 3.0, not signed off | 6.667 ns | signoff_twentyfirst (6b5d281), SIGNOFF FAIL | -0.281 ns (+0.050) | +0.049 ns (+0.030) | 788,482 (870,000) | 45.658, 10.255 (52.0, 11.5) | 2,951,254 (3,060,000) |

Release 2.1.1 meets every other target of the specification in the same run, as releases 1.4, 2.0 and 2.1 did in theirs: 8.000 ringlet cycles per decision on minimum frames, a transit latency of 9 cycles, clock insertion and skew within the release limits at both corners, DRC, LVS and antennas clean (sign-off notes that density was not checked), no SRAM gate over the antenna rule on the GDS with the SRAMs' own metal (`make antenna-strict`), static IR drop of 0.107% at 150 MHz (0.095% at 133.3 MHz), a timing model within 1.0 ps of the block, and coverage, mutants, gate-level runs, scan shift, four-state, divider phase, reset hold, hand-off SDC and spare cell checks passing. The IR drop is measured with ideal supplies at the block's pins, and the SRAM figures rest on the kit's SRAM Liberty views. The whole table of targets against results, with the run behind each figure, is in doc/project.rst. Every release with its commit, sign-off run and make target is in the release history (doc/releases.rst).

## Status

Release 2.1.1 (variant `mend150`, eco/mend150) is signed off, and `make signoff` judges it (`make signoff-2.1`). Its figures above come from run signoff_twentyeighth (runs/signoff_twentyeighth.rst): one `make signoff` from a clean checkout of commit 44f8cb4 with an empty build folder and an empty HOME at 8 threads, without a stop, gave SIGNOFF PASS at 150 MHz (signoff/rpr_fsu_mend150.toml) with every project script passing with its failing case, the strict antenna check among them, and `make signoff-2.1-133`, run after it on the same final database, gave SIGNOFF PASS at 133.3 MHz (signoff/rpr_fsu_mend133.toml, release 1.4's limits). Its final DEF and netlist are byte for byte those of run signoff_twentyseventh (runs/signoff_twentyseventh.rst), the first build of the release, whose stages ran at three commits. The release runs (`signoff run ... --release`) of both configurations passed on a copy of the run's build folder (runs/release_2_1_1.rst), and `.ci/run` with an empty HOME on a clean clone of commit 44f8cb4 passed in 1,082 s on 7 cores. signoff/pending holds release 3.0's rows alone.

Its diode stage (6_3_diodes, flow/mend150/macro_diodes.tcl, `make diodes FLOW_VARIANT=mend150`) runs on release 2.1's last ECO database: 2,597 sg13g2_antennanp, one beside each of the 2,245 SRAM input pins that a net reaches and each of the 352 gates that SRAM outputs drive, legalized with every other cell held and their 1,070 nets routed again by the ECO route and the keep-out route. The sign-off tool's notes on closing (`signoff help closing`) put such diodes in before global routing; here they go in on the routed database, so that release 2.1's placement, trees and routes stay as they were signed off. `make antenna-strict` runs a copy of the kit's antenna deck, written from it at run time, that counts a driver or a diode only from the metal that joins it to a gate, on the GDS with the SRAMs' layouts merged; it read release 2.1's layout at 222.4 on Metal2 (rule 200) on a tie net into u_ringlet0_copy_bank_low's SRAM, and release 2.1.1's with no SRAM gate over the rule (runs/antenna_strict.rst). It fails above 220, and its failing case is an inverter with 240 um2 of Metal1 on its input. Both are among `make signoff-2.1`'s scripts.

Release 2.1 (commit c204535) stays signed off as it was made (run signoff_twentysixth, runs/signoff_twentysixth.rst, a clean checkout and an empty HOME, SIGNOFF PASS at both grades, and its release runs, runs/release_2_1.rst), with the SRAM antenna fault that release 2.1.1 mends.

Release 2.1's patches mend the window update at a `clk_ringlet` reset (01), copy the frame after a cut frame and count two drops in one cycle (02), take `pass_out`, the client copy port and `client_add_ready` to idle at edge e + 1 through timed paths, so that the `clk_core` clear changes nothing that a neighbour samples (03), add the testbench's `window_reset` case and `cut_frames` run, which fail on release 2.0's RTL and pass on release 2.1's (04, `make mend150-fault-cases`), and keep ringlet 1's window select at its last gate, as release 3.0's patch 04 does (05). Its hand-off SDCs carry the port delays as numbers (`make view-sdc`, read in plain `sta` by `make view-sdc-check`, both among `make signoff-2.1`'s scripts), and CI places and checks release 2.1's variant (`.ci/run` with an empty HOME on a clean clone of commit c204535 passed in 874 s on 7 cores, beside the sign-off run). The release runs (`signoff run ... --release`) of both configurations passed as well (runs/release_2_1.rst). Its flow is release 2.0's with three changes of its own in the last ECO stage and one in the final stage (doc/releases.rst): the keep-out route frees a held net that a held route leaves in a violation, and allows six antenna rounds; the last round buffers drivers of 40 fF and more on failing paths, and repairs again on its first route's extracted wires; and the final stage gives a spare cell that the global route's antenna repair left PLACED its placed status back, stopping on one that moved.

Release 2.1's layout needs none of the ECO scripts of releases 1.1.1 and 1.4 (flow/hop_mismatch_eco.tcl, hop_mismatch_route.tcl, hop_mismatch_splice.tcl and hop_mismatch_timing.tcl, flow/status_write and scripts/status_terms.py). They stay in the tree, outside release 2.1's build and CI, and run with `make signoff-1.1.1` and `make signoff-1.4` at commits 288c368 and 65c4755 and at this one, whose stage inputs for those releases are the same.

Release 2.0, the earlier 150 MHz grade, stays signed off (`make signoff-2.0`), with both faults. Its figures above come from commit d2bd205, built in run signoff_twentieth from a clean checkout with an empty build folder and an empty HOME: SIGNOFF PASS with signoff/pending empty and every project script passing with its failing case, and the release run that followed passed (runs/release_2_0.rst). Release 1.4 stays signed off as the earlier 133.3 MHz grade (`make signoff-1.4`), with both faults and its figures from commit 65c4755, built in run signoff_sixteenth the same way, and its release run passed. Releases 1.0, 1.1.1 and 1.3 stay signed off as they were made. Release 1.1 missed one ECO goal and release 1.2 missed its placed cell and power goals, so neither is signed off. Release 3.0, the 1,024-entry group filter derivative, is not signed off. Its first whole run (run signoff_twentyfirst, commit 6b5d281, runs/signoff_twentyfirst.rst) passed every check and project script but setup, -0.281 ns at the slow corner on ringlet 1's window update, which stands in signoff/pending. Timing patch 04 follows from that report. The run of its commit 87d1557 stopped in the ECO's reroute on a spare island's tie net (runs/signoff_twentysecond.rst), and the run of the fix, commit 963ab9d (run signoff_twentythird, runs/signoff_twentythird.rst), cleared the window path but ended its ECO at -0.881 ns on crossings that its placement left short. Run signoff_twentyfirst's database stays the derivative's best.

Run signoff_nineteenth, the same command at commit e5dcb9d, gave SIGNOFF PASS but failed the spare keep-out (runs/signoff_nineteenth.rst). Commit d2bd205 adds the keep-out route to the grade's last ECO stage (runs/spare_keepout.rst).

Closed: the specification, the review table with every finding covered, the Murphi models, the reference model, the RTL, the testbench with 12 passing runs on the RTL and both netlists, coverage and mutants, constraints for the `func`, `shift` and `capture` modes, the project's own stages from synthesis to GDS, buffers at the SRAM pins and repeaters on long wires, a clock stage on the routed database that meets the clock limits at both corners, an ECO that reads sign-off's parasitics and reroutes only what it changed, setup and hold in every mode and corner, slew, capacitance, routing, DRC, LVS and antennas, the hand-off views with a checked timing model, the integration notes, and releases 1.1 and 1.1.1 as a functional ECO with its patched bench, frozen check and views, 1.1.1 with a route that holds every other net's wires. Release 1.3 adds the planned clock tree with its trim pass, the spare islands and the planned buffer trees. Release 1.4 adds a metal-only change with spare gates, whose changed nets keep their wires, with the term proof, the mask list and the spare cell check of used spares. Release 2.0 adds the grade's timing patches with their trials, capture flops at the copy banks, a trim pass that steps taps and holds clock pin slew, a keep-out route that holds every other wire and keeps other nets' Metal2 clear of the spare gates' pins, and checks of the abstract, the stage inputs of earlier releases in a clean build and the spare keep-out. Release 2.1 adds the two function mends with their tests, the port hold, hand-off SDCs with numbers and their plain `sta` check, CI on the delivered variant, and one layout signed off at both grades. Release 2.1.1 adds a diode stage on the routed database that puts an antenna diode beside every SRAM input and every gate an SRAM output drives, and the antenna check of the GDS with the SRAMs' own metal and gates.

Open in release 2.1.1 (and, but for the second and third, in release 2.1):

- Six standard-cell gates read 200.4 to 201.1 in the strict antenna deck, cumulative to Metal4, above the kit's rule of 200 and within the 220 that may stand; their drivers join them only on Metal5. They are the same in release 2.1 (runs/antenna_strict.rst).
- An SRAM input's diode stands in the rows outside the SRAMs' 15 um halo, 18 to 35 um from its pin, not beside it; the strict deck found every SRAM gate protected.
- Releases 1.0 to 2.0 and 3.0 join the same SRAM pins by the same kind of route and were not measured by the strict deck.
- The keep-out route's freeing of held nets was run on run signoff_twentyfourth's database (runs/spare_keepout.rst, trial k4) and not needed in runs signoff_twentysixth to signoff_twentyeighth, whose held routes left no violation.
- The final stage mends the placement status that release 2.0's global route leaves on a spare flop beside a new antenna diode; the global route itself is not changed, so that release 2.0's stage inputs stay the same.
- The worst setup path, +0.237 ns at 150 MHz (+0.240 ns in release 2.1), still runs from `u_add_dispatch/port_ringlet[1]` into a clock gate copy's enable, whose clock comes early (run signoff_twentyeighth; the worst path of each clock pair on the same layout is in runs/signoff_twentyfifth.rst).
- One mutant survives on ringlet 1's window test, as in release 2.0 (doc/verification.rst).
- Not run in the bench: frames cut before beat 7 or longer than 8 beats, a cut near a full copy bank, and two drops in one cycle when the copy queue closes at a new first beat (doc/verification.rst).
- The `clk_ringlet` and `clk_cfg` clears still reach their own output ports through clear arcs. They must arrive within 6.9 and 10.9 ns of the clock at 150 MHz (period less output budget and uncertainty), and no check times those paths.

Open in release 3.0:

- Setup at the slow corner: -0.281 ns in run signoff_twentyfirst, its best. Patch 04 clears the window path, but the placement that came with it left crossings 0.88 ns short (runs/signoff_twentythird.rst, doc/releases.rst).
- The placer's timing view reads about -10 ns into the copy banks' write enables, so timing-driven placement weighs paths that are not critical (runs/filter1024_trial.rst).
- Near copies of release scripts in flow/filter1024, kept so that the earlier releases' stage inputs stay unchanged (doc/releases.rst).

Open in release 2.0 (and release 1.4 where it applies), both replaced by release 2.1:

- Both carry the two function faults that release 2.1 mends.
- The `clk_core` clear reaches `pass_out`, the client copy port and `client_add_ready` through clear arcs that no check times, and the hand-off SDCs source the sign-off install for their port delays, so a plain STA session cannot load them. Release 2.1 mends both.
- The read enables' crossing term starts at local running copies instead of a register of its own (doc/releases.rst).
- Paths into gate copies' enables carry the copies' early clock, and the worst path (+0.104 ns) runs into one (runs/grade150_paths.rst). Hold is +0.039 ns against the goal of +0.030.
- The keep-out route repairs no timing and took setup from +0.111 to +0.104 ns. Its rule check lets a double-width trunk's notches against itself pass to sign-off's DRC, which passed them (runs/spare_keepout.rst).
- One mutant survives on ringlet 1's first window test (doc/verification.rst).

Open in release 1.4:

- The Metal2 rule of the spare choice passed over every gate of the four islands nearest to the configuration handler, so the used gates stand 263 to 541 um away, and two long branches needed a Metal4 jumper against the antenna rule (review rows 58 and 59). The term keeps more than 22 ns of setup slack.
- No mutant of the sign-off draw lies on the new term. Eight hand-made mutants of it fail the patched bench.
- Release 1.3's open items stand: the margin between clocks at the slow corner is 29 ps (0.422 ns against 0.45), the ECO and its last round subtract a setup target in ns from a slack in seconds, and two mutants survive on both RTLs (doc/verification.rst).

The open items of every release, the earlier ones included, are listed in the release history, and the testbench's known weaknesses and what it does not cover are in doc/verification.rst.

## Building and testing

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ihp-sg13g2 platform ($FLOW_HOME), the IHP SG13G2 PDK ($PDK_ROOT), Yosys with read_slang, Verilator 5, Python 3 and GNU make. `make model` also needs rumur (Debian package) and runs outside CI.

| command | what it does |
|---|---|
| `make signoff` | the newest signed-off release (`make signoff-2.1`) |
| `make signoff-2.1` | release 2.1.1 (release 2.1 at commit c204535): variant `mend150` from synthesis of its copy to GDS and views, with the diode stage, then `signoff run signoff/rpr_fsu_mend150.toml` and the project's scripts with their failing cases |
| `make signoff-2.1-133` | release 2.1.1's layout judged at the 133.3 MHz grade: the same stages, then `signoff run signoff/rpr_fsu_mend133.toml` (after `make signoff-2.1`, only the sign-off runs) |
| `make signoff-3.0` | release 3.0: variant `filter1024` from synthesis of the derivative's copy to GDS and views, then `signoff run signoff/rpr_fsu_filter1024.toml` and the project's scripts with their failing cases |
| `make signoff-2.0` | release 2.0: variant `grade150` from synthesis of the grade's copy to GDS and views, then `signoff run signoff/rpr_fsu_grade150.toml` and the project's scripts with their failing cases |
| `make signoff-1.4` | release 1.4: release 1.3 from synthesis, the `status_write` ECO on its final database, then `signoff run signoff/rpr_fsu_status_write.toml` and the project's scripts with their failing cases |
| `make ci` | the test command: sign-off's lock, design, bench and coverage checks of releases 1.0, 1.1 and 1.1.1, 1.4, 2.0 and 2.1, the same with mutants for release 3.0, the patched benches' failing cases (release 2.1's `window` and `cut_frames` on release 2.0's RTL among them), and on release 2.1's variant the flow through placement, the early sign-off, and the floorplan, scan, reset hold, divider phase, scan shift and four-state checks with their failing cases. The mutant runs of releases 1.0 to 2.1 are part of their `make signoff-X` |
| `make bench` | `signoff run signoff/rpr_fsu.toml --only lock,design,bench,coverage,mutants` on release 1.0 |
| `make eco-bench`, `make status-write-bench`, `make grade150-bench`, `make mend150-bench` | the same checks of releases 1.1 and 1.1.1, 1.4, 2.0 and 2.1 on their patched copies |
| `make filter1024-bench` | the same checks of release 3.0 (`signoff/rpr_fsu_filter1024.toml`) on the derivative's copy, which `make filter1024-source` builds in build/eco_source_filter1024 |

`.ci/run` installs the packages it uses and calls `make ci`. Every target that reaches a stage must be run with the same `NUM_CORES` (8 by default). The sign-off targets of the earlier releases, the flow stages, the checks and the pictures are listed in doc/project.rst.

## Documents

- doc/spec.rst: the specification, with clocks, resets, pipeline, units, floorplan and budgets, and the section on release 3.0
- doc/interface.rst: ports, frame format, decision rules, registers, packets, counters, requests that meet and resets
- doc/design_review.rst: the review table
- doc/models.rst: the Murphi models and their counterexamples
- doc/verification.rst: the testbench runs and the reference model
- doc/dft.rst: the scan chains and the scan shift and four-state simulations
- doc/integration.rst: the integration notes for the chip team, with the outline, pins, clocks, port budgets, resets, test modes, power, views and open items (with the generated tables doc/integration_pins.rst and doc/integration_margins*.rst)
- doc/releases.rst: the release history, with each release's change, sign-off runs, pictures and open items
- doc/project.rst: the whole table of targets against results and every make target
- eco/: the patches of releases 1.1 and 1.1.1 (RTL, model, testbench), their design file and make rules, in eco/status_write those of release 1.4, in eco/grade150 the timing patches of release 2.0, and in eco/filter1024 the patches of release 3.0 with its own stimulus files
- runs/eco_status_write.rst: release 1.4's ECO, with the spares chosen, the changed nets' wires before and after, the route's trials, timing before and after and the mask list
- runs/README.rst: the table of runs, with runs/signoff.csv holding the figures that sign-off's record check compares
- runs/signoff_*.rst and runs/release_*.rst: the sign-off and release runs of each release
- runs/: a record of each other run that decided something, and the cell accounts, the spare cell list and the layout pictures
