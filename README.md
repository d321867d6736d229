# Khouribga-FSU

Khouribga-FSU (top module `rpr_fsu`) is the flood, multicast and strip unit of a two-ringlet RPR MAC in IHP SG13G2. It takes 64-bit beats from two 2.5 Gb/s ringlets, decides for every frame whether it is stripped, copied to the client or sent on, rewrites the TTL and header check of transit frames, suppresses the client copy of duplicates after a protection wrap through one sequence window shared by both ringlets, and sends client frames onto one ringlet or floods both. It also carries the traffic manager's 144-bit bus across the die.

The block runs on a 133.3 MHz core clock (`clk_core`) with /2 and /4 domains (`clk_ringlet` and `clk_cfg`), holds nine SRAMs and is built and signed off flat from RTL to GDS, so no hierarchy timing applies. Its outline is fixed at a 1,384.80 x 1,939.14 um core and a 1,404.96 x 1,961.82 um die. Release 2.0 is the chip's 150 MHz grade of the same function (`clk_core` at 6.667 ns), rebuilt from synthesis on the same outline and pins, and is signed off. Release 1.4, the 133.3 MHz grade, is release 1.3 with one change made by metal layers alone. It has 38,606 placed cells, 560 of them in 40 spare islands kept for such changes, of which it uses four gates. rtl/ holds release 1.0 and is locked, and later changes to the function are patches in eco/ that make applies to a copy of the sources in build/.

<img src="runs/eco_status_write.png" width="480" alt="Release 1.4, run signoff_sixteenth: the die with the changed nets and the four used spare gates, and a close view of each used gate">

Release 1.4's final database (run signoff_sixteenth) with the SRAMs named, the 18 nets that its metal-only change touches and the four spare gates that it uses, beside a close view of each gate, drawn by `make status-picture`.

## Targets and results

The 133.3 MHz figures are from run signoff_sixteenth, the whole `make signoff-1.4` of release 1.4 (release 1.3 built from synthesis, the ECO on its final database, then `signoff run signoff/rpr_fsu_status_write.toml` and the project's own scripts on the final database) at 8 threads, at the slow (1.08 V, 125 C), typical and fast corners with extracted parasitics, 5% OCV and the specification's uncertainty. The clock figures are from `make clock-report` in the same run, on sign-off's extraction. Release 1.4's ECO is recorded in runs/eco_status_write.rst, and release 1.3's figures beside release 1.1.1's and 1.2's are in runs/signoff_fifteenth.rst. Release 1.1.1's own table is in runs/signoff_seventh.rst, and release 1.2's is in runs/signoff_ninth.rst. The 150 MHz figures are from run signoff_twentieth of release 2.0 (runs/signoff_twentieth.rst), the whole `make signoff-2.0` from a clean checkout of commit d2bd205, at the grade's clocks (6.667, 13.334 and 26.668 ns, setup uncertainty 3% of each period) with the same port budgets in ns.

| target | specification | release 1.4, 133.3 MHz | run | release 2.0, 150 MHz (signoff_twentieth) |
|---|---|---|---|---|
| functional setup, slow | 7.5 / 15 / 30 ns periods | met, +0.091 ns (release goal +0.050) | signoff_sixteenth | met, +0.104 ns (goal +0.050) |
| hold, every mode and corner | 0 ns, 50 ps uncertainty | met, worst +0.048 ns (release goal +0.030) | signoff_sixteenth | met, worst +0.039 ns (goal +0.030) |
| scan shift and capture setup | 40 ns period | met, +12.759 ns | signoff_sixteenth | met, +14.341 ns |
| decisions on minimum frames | at most 8 ringlet cycles | 8.000 | signoff_sixteenth | 8.000 |
| transit latency | at most 12 ringlet cycles | 9 | signoff_sixteenth | 9 |
| insertion delay | 2.7 ns core, 3.0 ns divided (release: 2.65 / 2.95 at slow) | slow 2.512 / 2.549 / 2.639 ns, fast 1.081 / 1.112 / 1.166 ns | signoff_sixteenth | slow 2.559 / 2.510 / 2.460 ns, fast 1.118 / 1.122 / 1.040 ns |
| skew | 0.6 ns in a domain, 0.5 ns across (release: 0.55 / 0.45 at each corner) | slow 0.401 / 0.427 / 0.325 ns, 0.422 ns across; fast 0.165 / 0.216 / 0.125 ns, 0.223 ns across | signoff_sixteenth | slow 0.457 / 0.389 / 0.297 ns, 0.318 ns across; fast 0.216 / 0.207 / 0.116 ns, 0.150 ns across |
| port register skew, clock pin slew | sign-off's limits | met, port skew 0.187 ns, clock pin slew 97.1 ps at typical | signoff_sixteenth | met, port skew 0.241 ns, clock pin slew 98.8 ps at typical |
| slew, capacitance, fanout | Liberty and SDC limits | met | signoff_sixteenth | met |
| die area | at most 2,756,300 um2 | 2,756,279 um2, fixed outline | signoff_sixteenth | 2,756,279 um2, release 1.4's outline |
| starting utilization | 50% | 50.0% | signoff_sixteenth (check-floorplan) | 50.0% (same outline) |
| aspect ratio | 1.4:1, long side north-south | 1.400 | signoff_sixteenth (check-floorplan) | 1.400 |
| pin sides | ringlets west, client east, configuration north, pass-through north and south | held; abstract LEF byte for byte release 1.3's and 1.1.1's | signoff_sixteenth (check-floorplan) | held; abstract LEF byte for byte release 1.4's (make grade150-lef) |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | held, routing check clean | signoff_sixteenth | held, routing check clean |
| size | about 32,000 placed cells | 28,591 synthesized from release 1.3's patched RTL, 38,606 placed with tree, repeater, hold, ECO and 560 spare cells (runs/cell_account_1_3.rst) | signoff_fifteenth and signoff_sixteenth | 29,659 synthesized, 39,112 placed (27 keep-out diodes) |
| cell area | release goal 845,000 um2 | 792,363 um2, spares included | signoff_sixteenth | 793,067 um2 (goal 870,000) |
| power, typical workload | release goal 46.0 mW, clock network 10.0 mW | 42.958 mW, clock network 9.190 mW | signoff_sixteenth | 47.255 mW, clock network 10.259 mW (goals 52.0, 11.5) |
| coverage | 90% lines and branches | 99.8% lines, 98.5% branches (release 1.4's patched RTL) | signoff_sixteenth | 99.8% lines, 98.3% branches |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 (release 1.4's patched RTL) | signoff_sixteenth | 29 of 30, 20 of 20 |
| gate-level runs | every run on both netlists | 24 of 24 | signoff_sixteenth | 24 of 24 |
| equivalence, RTL match, crossings, structure | proved | passed, against release 1.4's patched RTL and its synthesis | signoff_sixteenth | passed, against the grade's patched RTL |
| DRC | clean, no waiver | clean, 862 KLayout rules (sign-off notes that density was not checked) | signoff_sixteenth | clean |
| LVS | clean | passed | signoff_sixteenth | passed |
| antenna | no violation | none | signoff_sixteenth | none |
| static IR drop | 3% per rail | 0.077% (0.92 mV) at 42.958 mW, with ideal supplies at the block's TopMetal1 pins, Metal5 straps across the core | signoff_sixteenth | 0.096% (1.15 mV) at 47.255 mW |
| timing model against block | within 20 ps | 1.1 ps worst over 148 figures at each corner | signoff_sixteenth (model-check) | 0.8 ps worst at each corner |
| scan shift | every chain flushed, synchronizers zeroed | 8 chains, 6,958 flops (40 of them spare), no mismatch on the final netlist | signoff_sixteenth (scan-shift) | passed on the final netlist |
| four-state after reset | no unknown control output | none in 1,528 cycles, release 1.4's patched RTL | signoff_sixteenth (four-state) | none in 1,528 cycles |
| divider phase | both divided clocks rise on the first edge | passed | signoff_sixteenth (divider-phase) | passed |
| domain clear held from other domains and SRAM enables | none reaches them | no endpoint | signoff_sixteenth (reset-hold) | no endpoint (the grade's check holds the local running copies) |
| spare cells | about 1% of the cells, for metal-only changes | 40 islands, 560 cells, 6,967 um2, fixed, flops chained, 4 gates used by release 1.4 (runs/spare_cells.rst) | signoff_sixteenth (spare-cells) | 40 islands, 560 cells; no other net's Metal2 within 0.35 um of the 1,040 spare gate pins (runs/spare_cells_2_0.rst) |

The IR drop is measured with ideal supplies at the block's pins, and the SRAM figures rest on the kit's SRAM Liberty views.

## Releases

| release | commit | change | sign-off | make target |
|---|---|---|---|---|
| 2.0 | d2bd205 | the 150 MHz grade of release 1.4's function (variant `grade150`), rebuilt from synthesis with five timing patches of its own and its spare gates kept clear | signoff_twentieth, SIGNOFF PASS and release SIGNOFF PASS | `make signoff` (`make signoff-2.0`) |
| 1.4 | 65c4755 | metal-only ECO on release 1.3 (variant `status_write`) that refuses a write to the read-only `status` register, with four spare gates and Metal1 to Metal4 | signoff_sixteenth, SIGNOFF PASS and release SIGNOFF PASS | `make signoff-1.4` |
| 1.3 | 012a29d | release 1.2's rebuild (variant `planned`) with a clock tree planned for the floorplan, 40 spare islands and planned buffer trees | signoff_fifteenth, SIGNOFF PASS and release SIGNOFF PASS | `make signoff-1.3` |
| 1.2 | 713ae57 | full rebuild of release 1.1.1's function (variant `recovery`) with Metal5 straps across the core | signoff_eighth and signoff_ninth, SIGNOFF FAIL (signoff_ninth on the placed cell and power goals), not signed off | `make signoff-1.2` |
| 1.1.1 | 288c368 | release 1.1's change made again on release 1.0's routed database with a route that moves no other net | signoff_seventh, SIGNOFF PASS and release SIGNOFF PASS | `make signoff-1.1.1` |
| 1.1 | 5850471 | a duplicate no longer counts `hop_mismatch`, as an ECO on release 1.0's routed database | signoff_sixth, SIGNOFF FAIL on one ECO goal (9 nets rerouted against 6), not signed off | `make signoff` at 5850471 |
| 1.0 | 1edebc7 | first release | signoff_fifth, SIGNOFF PASS and release SIGNOFF PASS | `make signoff-1.0` |

Each release's change, runs, pictures and open items are described in the release history (doc/releases.rst).

## Status

Release 2.0, the 150 MHz grade, is signed off, and `make signoff` judges it (`make signoff-2.0`). Its figures above come from commit d2bd205, built in run signoff_twentieth from a clean checkout with an empty build folder and an empty HOME: SIGNOFF PASS with signoff/pending empty and every project script passing with its failing case, and the release run that followed passed (runs/release_2_0.rst). Release 1.4 stays signed off as the 133.3 MHz grade (`make signoff-1.4`), with its figures from commit 65c4755, built in run signoff_sixteenth the same way, and its release run passed. Releases 1.0, 1.1.1 and 1.3 stay signed off as they were made. Release 1.1 missed one ECO goal and release 1.2 missed its placed cell and power goals, so neither is signed off.

Run signoff_nineteenth, the same command at commit e5dcb9d, gave SIGNOFF PASS but failed the spare keep-out (runs/signoff_nineteenth.rst); commit d2bd205 adds the keep-out route to the grade's last ECO stage (runs/spare_keepout.rst).

Closed: the specification, the review table with every finding covered, the Murphi models, the reference model, the RTL, the testbench with 12 passing runs on the RTL and both netlists, coverage and mutants, constraints for the `func`, `shift` and `capture` modes, the project's own stages from synthesis to GDS, buffers at the SRAM pins and repeaters on long wires, a clock stage on the routed database that meets the clock limits at both corners, an ECO that reads sign-off's parasitics and reroutes only what it changed, setup and hold in every mode and corner, slew, capacitance, routing, DRC, LVS and antennas, the hand-off views with a checked timing model, the integration notes, and releases 1.1 and 1.1.1 as a functional ECO with its patched bench, frozen check and views, 1.1.1 with a route that holds every other net's wires. Release 1.3 adds the planned clock tree with its trim pass, the spare islands and the planned buffer trees. Release 1.4 adds a metal-only change with spare gates, whose changed nets keep their wires, with the term proof, the mask list and the spare cell check of used spares. Release 2.0 adds the grade's timing patches with their trials, capture flops at the copy banks, a trim pass that steps taps and holds clock pin slew, a keep-out route that holds every other wire and keeps other nets' Metal2 clear of the spare gates' pins, and checks of the abstract, the stage inputs of earlier releases in a clean build and the spare keep-out.

Open in release 2.0:

- The read enables' crossing term starts at local running copies instead of a register of its own (doc/releases.rst).
- Paths into gate copies' enables carry the copies' early clock: the worst path (+0.104 ns) runs into one (runs/grade150_paths.rst). Hold is +0.039 ns against the goal of +0.030.
- The keep-out route repairs no timing and took setup from +0.111 to +0.104 ns; its rule check lets a double-width trunk's notches against itself pass to sign-off's DRC, which passed them (runs/spare_keepout.rst).
- One mutant survives on ringlet 1's first window test (doc/verification.rst).

Open in release 1.4:

- The Metal2 rule of the spare choice passed over every gate of the four islands nearest to the configuration handler, so the used gates stand 263 to 541 um away, and two long branches needed a Metal4 jumper against the antenna rule (review rows 58 and 59). The term keeps more than 22 ns of setup slack.
- No mutant of the sign-off draw lies on the new term. Eight hand-made mutants of it fail the patched bench.
- Release 1.3's open items stand: the margin between clocks at the slow corner is 29 ps (0.422 ns against 0.45), the ECO and its last round subtract a setup target in ns from a slack in seconds, and two mutants survive on both RTLs (doc/verification.rst).

The open items of every release, the earlier ones included, are listed in the release history.

## Building and testing

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ihp-sg13g2 platform ($FLOW_HOME), the IHP SG13G2 PDK ($PDK_ROOT), Yosys with read_slang, Verilator 5, Python 3 and GNU make. `make model` also needs rumur (Debian package) and runs outside CI.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks for release 1.0 and, on the patched copies, for releases 1.1 and 1.1.1, for release 1.4 and for release 2.0, the checks that each patched bench fails on the RTL before its change, the flow through placement with repair and its checks, the early sign-off on the placed database, the floorplan and scan check, the reset hold check, the divider phase, scan shift and four-state simulations, and each check's failing case |
| `make bench` | `signoff run signoff/rpr_fsu.toml --only lock,design,bench,coverage,mutants` |
| `make eco-source` | the copy of rtl, tb, model and tests in build/eco_source with the patches of eco/ applied, the patched model's self-test, and a check that the model's scripts in tests/cases do not change |
| `make eco-bench` | `signoff run signoff/rpr_fsu_hop_mismatch.toml --only lock,design,bench,coverage,mutants` on the patched copy |
| `make eco-term-case` | the patched bench's `window` run, which must fail on release 1.0's RTL and pass on the patched copy |
| `make status-write-source` | the copy in build/eco_source_status_write with release 1.1's patches and then release 1.4's (eco/status_write) applied, the model's self-test and the same check of tests/cases |
| `make status-write-bench` | `signoff run signoff/rpr_fsu_status_write.toml --only lock,design,bench,coverage,mutants` on release 1.4's copy |
| `make status-write-term-case` | release 1.4's `config_meet` run, which must fail on release 1.3's RTL (a write to `status` answered as done) and pass on release 1.4's copy |
| `make grade150-source` | release 2.0's copy in build/eco_source_grade150: release 1.4's copy with the grade's timing patches (eco/grade150, in number order) applied last, the model's self-test and the check of tests/cases |
| `make grade150-bench` | `signoff run signoff/rpr_fsu_grade150.toml --only lock,design,bench,coverage,mutants` on the grade's copy at 6.667 ns (in `make ci`) |
| `make grade150-trial` | the grade's trial to placement and its setup by clock pair with ideal clocks and 0.45 ns more uncertainty between clocks (runs/grade150_trial.rst) |
| `make grade150-paths`, `make grade150-banks`, `make grade150-lef` | on the grade's final database: the worst setup path by clock pair, the copy banks' read paths and capture flop distances, and the abstract against release 1.4's (with `make grade150-lef-case`) |
| `make stage-inputs-releases` | the stage inputs of releases 1.0, 1.1.1, 1.3 and 1.4 against their committed stamps (runs/stamps), in a build without their databases, with its case |
| `make place` | ORFS synthesis, then floorplan, macros, pins, scan swap, grid, placement, chain stitching and repair into build/flow/base |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | fixed outline, die area, utilization, aspect, keep-outs, pin sides, macro orientation, chains and routing layers |
| `make reset-hold` | STA on the placed database with clear arcs on: no held domain's clear reaches another domain or its own SRAM enables |
| `make divider-phase` | shows that the divider leaves reset with both divided clocks rising on the first edge |
| `make scan-shift` | traces the eight chains in the placed netlist and shifts random patterns through them (`SCAN_ODB` picks another database) |
| `make four-state` | Icarus simulation of the RTL through each reset, failing on an unknown control output |
| `make route` | the clock trees, hold repair in the three modes, setup recovery, global route with antenna repair and detailed route |
| `make clock` | the clock stage on the routed database, on sign-off's extraction: long clock branches cut, then late branches given a driver of their own or moved to a nearer buffer and early leaves padded, each pass rerouted (release 1.3, `FLOW_VARIANT=planned`: the split pass, then the trim pass of leaf and free head sizes) |
| `make views` | the ECO, the final database, GDS through KLayout, the abstract LEF, a timing model for the slow, typical and fast corners (each in a session of its own), the netlist, SPEF of each corner and the SDC of each mode, into build/views (with `FLOW_VARIANT=hop_mismatch`, release 1.1.1's into build/views_hop_mismatch) |
| `make model-check` | the timing model of each corner against the block's own timing at sampled ports of every interface |
| `make signoff` | the newest signed-off release (`make signoff-2.0`) |
| `make signoff-2.0` | release 2.0: variant `grade150` from synthesis of the grade's copy to GDS and views, then `signoff run signoff/rpr_fsu_grade150.toml` and the project's scripts with their failing cases, the abstract check, the spare cell check with the keep-out and the stage inputs of the earlier releases included |
| `make signoff-1.4` | release 1.4: release 1.3 built from synthesis (`make signoff-1.3`'s stages), then the `status_write` ECO on its final database (term check, spare choice, edit, cut-back, held route of the branches on Metal2 to Metal4, splice with the rule and antenna checks, timing of every mode at both corners before and after), its final database, GDS and views, the synthesis of release 1.4's copy, then `signoff run signoff/rpr_fsu_status_write.toml` and the project's scripts with their failing cases, the term check, the spare cell check with the used spares and the mask list included |
| `make signoff-1.3` | release 1.3: variant `planned` from synthesis of the patched copy to GDS and views (spare islands, planned fanout trees, the planned clock tree, the clock stage's split and trim passes, the ECO and its last round), then `signoff run signoff/rpr_fsu_planned.toml` and the scan shift, four-state, clock, model, port margins, floorplan, divider phase, reset hold, clock fanout and spare cell scripts with their failing cases |
| `make signoff-1.2` | release 1.2: variant `recovery`, the same way with `signoff run signoff/rpr_fsu_recovery.toml`; release 1.2's open rows are in its records, not in signoff/pending |
| `make signoff-1.1.1` | release 1.1.1: release 1.0's database, the `hop_mismatch` ECO on it (edit, the changed nets routed with every other net held, the router's rule check over their region, timing of every mode at both corners before and after), its final database, GDS and views, the patched RTL's synthesis, then `signoff run signoff/rpr_fsu_hop_mismatch.toml` and the scan shift, four-state, clock, model, port margins, floorplan, divider phase and reset hold scripts on the ECO's database, each with its failing case (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make signoff-1.0` | the same for release 1.0 alone, with `signoff run signoff/rpr_fsu.toml` |
| `make grid-picture` | the layout picture runs/grid_layout.png of a final database with its power grid (`GRID_PICTURE_ODB` picks another database) |
| `make cell-account` | the cells added after synthesis by stage and kind, with area and workload power from sign-off's power report (runs/cell_account.rst for release 1.1.1, runs/cell_account_1_2.rst for run signoff_eighth, runs/cell_account_ninth.rst for run signoff_ninth, runs/cell_account_1_3.rst for release 1.3) |
| `make spare-cells` | checks the spare islands of a planned database (every cell, tie, fixed placement, open output, chained flop) and writes runs/spare_cells.rst (`SPARE_ODB` picks the database, `SPARE_USED` the list of used spare pins of an ECO), with `make spare-cells-case` and `make spare-used-case`; `SPARE_KEEPOUT` also fails a spare gate pin that another net's Metal2 reaches, with `make spare-keepout-case` |
| `make clock-picture` | the picture runs/clock_tree_1_3.png of a planned database's clock trees: macros named, each domain's trunks and tree nets down to the taps as lines from driver to load, taps, gate copies and spare islands marked (`CLOCK_PICTURE_ODB` picks the database), with `make clock-picture-case` |
| `make stage-inputs` | a build's stage stamps against those that the checkout writes (`STAGE_STAMPS` picks the folder, `STAGE_BUILD` the build that wrote them), with `make stage-inputs-case` |
| `make mask-list` | the GDS layers of release 1.4 that differ from release 1.3's, by a KLayout XOR per layer, failing on any layer beyond Metal1 to Metal4 and Via1 to Via3 (`MASK_BEFORE`, `MASK_AFTER`), with `make mask-list-case` |
| `make status-picture` | the picture runs/eco_status_write.png of release 1.4's final database: the die with the changed nets and the used spares, and a close view of each used spare |
| `make eco-picture` | the layout picture of the ECO's final database, runs/eco_layout.png: the whole die with rows, macros named and the new gates marked, and a close view of each gate with its changed nets (with `FLOW_VARIANT=hop_mismatch`) |
| `make port-margins` | the port margins table of the integration notes (doc/integration_margins.rst), from the files of `make model-check` |
| `make clock-report` | insertion delay and skew of each domain and between clocks, one corner a session (`CLOCK_ODB` picks the database) |
| `make mode-timing` | setup and hold of each mode at each corner, one session each |
| `make blocked-nets` | the nets that a macro separates from north to south on the placed database |
| `make model` | the Murphi models and their deliberately broken variants |

`.ci/run` installs the packages it uses and calls `make ci`. Stages rerun when the content of their inputs or the thread count changes, so every target that reaches a stage must be run with the same `NUM_CORES` (8 by default). Every result rebuilds from the committed files.

## Documents

- doc/spec.rst: the specification, with clocks, resets, pipeline, units, floorplan and budgets
- doc/interface.rst: ports, frame format, decision rules, registers, packets, counters, requests that meet and resets
- doc/design_review.rst: the review table
- doc/models.rst: the Murphi models and their counterexamples
- doc/verification.rst: the testbench runs and the reference model
- doc/dft.rst: the scan chains and the scan shift and four-state simulations
- doc/integration.rst: the integration notes for the chip team, with the outline, pins, clocks, port budgets, resets, test modes, power, views and open items (with the generated tables doc/integration_pins.rst and doc/integration_margins*.rst)
- doc/releases.rst: the release history, with each release's change, sign-off runs, pictures and open items
- eco/: the patches of releases 1.1 and 1.1.1 (RTL, model, testbench), their design file and make rules, and in eco/status_write those of release 1.4
- runs/eco_status_write.rst: release 1.4's ECO, with the spares chosen, the changed nets' wires before and after, the route's trials, timing before and after and the mask list
- runs/README.rst: the table of runs, with runs/signoff.csv holding the figures that sign-off's record check compares
- runs/signoff_*.rst and runs/release_*.rst: the sign-off and release runs of each release
- runs/: a record of each other run that decided something, and the cell accounts, the spare cell list and the layout pictures
