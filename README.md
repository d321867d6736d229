# Khouribga-FSU

Khouribga-FSU (top module `rpr_fsu`) is the flood, multicast and strip unit of a two-ringlet RPR MAC in IHP SG13G2. It takes 64-bit beats from two 2.5 Gb/s ringlets, decides for every frame whether it is stripped, copied to the client or sent on, rewrites the TTL and header check of transit frames, suppresses the client copy of duplicates after a protection wrap through one sequence window shared by both ringlets, and sends client frames onto one ringlet or floods both. It also carries the traffic manager's 144-bit bus across the die. The block runs on a 133.3 MHz core clock with /2 and /4 domains, holds nine SRAMs and is built flat from RTL to GDS.

![Routed layout of release 1.1.1: the whole die with its rows and the nine SRAMs named, the two ECO gates marked, and a close view of each gate with its three changed nets](runs/eco_layout.png)

The picture is the final routed database of release 1.1.1 (run signoff_seventh, runs/signoff_seventh.rst), which is release 1.0's layout with two gates added, drawn by flow/eco_picture.tcl, the script of `make eco-picture`. On the right, each gate (red) with the nets of its A (green), B (yellow) and X (cyan) pins; ringlet 0 above, ringlet 1 below. runs/routed.png is the plain view of the same database (`make picture`).

The RTL was frozen at commit 8f81519. It changed once before release 1.0, for the clock unit (commit c74769b), whose divided clocks are made by clock gates on the root so that every clock branch passes the same cells at the same depth. The change was reviewed against the requirements (review rows 19 to 23). rtl/ holds release 1.0 and is locked. A later change to the function is made as an ECO on release 1.0's routed database, with its RTL, model and testbench changes as patches in eco/ that make applies to a copy in build/eco_source.

The block is built and signed off flat, so no hierarchy timing applies. Its outline is fixed at a 1,384.80 x 1,939.14 um core and a 1,404.96 x 1,961.82 um die.

## Releases

| release | commit | change | sign-off | command |
|---|---|---|---|---|
| 1.3 | 012a29d | release 1.2's rebuild (variant `planned`) with a clock tree built by plan for the floorplan (quadrant trees on double-width trunks, a copy of each clock gate at its register groups, one head and two leaves above every register, a routed trim of leaf and head sizes), 40 spare cell islands and planned buffer trees on the scan enable, domain resets and holds | run signoff_fifteenth: SIGNOFF PASS, then SIGNOFF PASS as a release (runs/signoff_fifteenth.rst, runs/release_1_3.rst); attempts signoff_tenth to signoff_fourteenth before it did not pass (runs/signoff_tenth.rst, runs/signoff_twelfth.rst) | `make signoff` (`make signoff-1.3`) |
| 1.2 | 713ae57 | a full rebuild of release 1.1.1's function (variant `recovery`): Metal5 straps across the core, clock buffers split in the clock stage, repeaters at sg13g2_buf_2, late clock gates lifted, hold and ECO recovery | runs signoff_eighth and signoff_ninth: SIGNOFF FAIL, not signed off; signoff_ninth met timing, DRC, LVS and antennas and missed the cell count and power goals (runs/signoff_ninth.rst) | `make signoff-1.2` |
| 1.1.1 | 288c368 | the change of release 1.1, made again on release 1.0's routed database with a route that moves no other net | run signoff_seventh: SIGNOFF PASS, then SIGNOFF PASS as a release (runs/release_1_1_1.rst) | `make signoff-1.1.1` |
| 1.1 | 5850471 | a duplicate no longer counts `hop_mismatch` (interface chapter, Receive decision), made as an ECO on release 1.0's routed database | run signoff_sixth: every check passed but one ECO goal, which stays pending (9 nets rerouted against 6), so not signed off (runs/release_1_1.rst) | `make signoff` at 5850471 |
| 1.0 | 1edebc7 | first release | run signoff_fifth: SIGNOFF PASS, then SIGNOFF PASS as a release (runs/release_1_0.rst) | `make signoff-1.0` |

Release 1.3 is release 1.2's rebuild with a clock tree built by plan, in variant `planned` (flow/planned, Clock trees in the specification). Each domain's sinks are split into four quadrants, reached from the clock unit by trunks at twice the minimum width and spacing that cross the macro column along the unit's row and turn in their strip, and every register and SRAM clock pin sits behind the same cells below the quadrant's root: two node levels, a tap, a head (a copy of its clock gate, or a delay cell where it has none) and a leaf buffer. No tree builder, leaf pad, dummy load or lift remains; the clock stage only steps leaf and free head sizes on the routed wires (the trim pass, the three domains' spread from 0.542 to 0.397 ns on the routed database in 17 steps on 23 cells). Spare islands (runs/spare_cells.rst) and planned buffer trees on the scan enable, the domain resets and the domain holds come in at placement. The tree-stage and routed trials are in runs/clock_plan_1_3.rst, and the picture below, drawn by `make clock-picture` (flow/clock_picture.tcl), is the final database of run signoff_fifteenth. Run signoff_fifteenth (runs/signoff_fifteenth.rst) built it from a clean checkout of commit 012a29d with an empty build folder and an empty HOME, at 8 threads, and gave SIGNOFF PASS with signoff/pending empty; the release run then gave SIGNOFF PASS (runs/release_1_3.rst). Runs signoff_tenth to signoff_fourteenth before it found and fixed the faults that kept it from passing (runs/signoff_tenth.rst, runs/signoff_twelfth.rst).

![Release 1.3, run signoff_fifteenth: the die with the SRAMs named, each domain's trunks and tree nets down to the taps drawn from driver to load, the taps, the clock gate copies and the spare islands](runs/clock_tree_1_3.png)

Release 1.2 is built from synthesis of the patched RTL in a flow variant of its own, `recovery`, whose stage scripts and settings are in flow/recovery (runs/cell_account.rst, runs/recovery_placement.rst, runs/metal5_grid_core.rst, runs/clock_split.rst, runs/clock_gate_lift.rst). Its outline, pins, constraints, modes and macro placement are release 1.1.1's, and the stage inputs of releases 1.0 and 1.1.1 are unchanged (runs/stage_inputs.rst). Run signoff_eighth built it from a clean checkout and failed on setup (-0.281 ns at the slow corner), one antenna ratio and three of the release's goals, and the clock report missed at both corners. Run signoff_ninth, from a clean checkout advanced in steps to commit 713ae57 (runs/signoff_ninth.rst), met func setup (+0.078 ns) and hold (+0.042 ns) with DRC, LVS, antenna and electrical checks clean and a cell area of 851,801 um2, and missed the release's goals for placed cells (39,599 against 35,200) and power (48.254 mW against 47.5); its clock report met every limit at the fast corner and missed at the slow one (0.640 ns between clocks). The new grid passed every check that reads it (grid, IR drop 0.111%, DRC and LVS). The picture below is run signoff_ninth's final database, drawn by `make grid-picture` (flow/grid_picture.tcl): the die with rows, SRAMs named and the Metal5 and TopMetal1 straps, and a close view of the core with the rails, straps and via stacks.

![Release 1.2 attempt, run signoff_ninth: the whole die with the Metal5 straps across the core and the TopMetal1 straps, and a 120 um close view of the grid beside the group filter SRAM](runs/grid_layout.png)

Release 1.1.1 is the same ECO with a new placement of the two gates and a new route (runs/eco_hop_mismatch_1_1_1.rst). Each gate takes the nearest fill sites whose pins no other net's Metal2 wire covers, and the six changed nets are routed in a scratch database in which every other net, clock nets included, is fixed special wiring; only their wires are copied back into the ECO's database, and the router's rule check over their region finds no violation. Run signoff_seventh is `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` with an empty HOME in a clean checkout and an empty build folder (runs/signoff_seventh.rst says how the checkout was advanced once release 1.0's stages had been built). It gave SIGNOFF PASS for `signoff/rpr_fsu_hop_mismatch.toml` with every goal met (2 cells added, 0 removed, 0 moved, 6 nets rerouted), signoff/pending empty and every project script passing on the ECO's database, and `signoff run --release` then gave SIGNOFF PASS (runs/release_1_1_1.rst). Release 1.1.1 changes the function, pins, outline and clocks of release 1.1 in nothing, and its timing models and views replace release 1.1's.

Release 1.1 is the ECO `hop_mismatch` (runs/eco_hop_mismatch.rst). It adds one sg13g2_and2_1 for each ringlet in sites that held fill, in front of the `hop_mismatch` counter register, and reroutes the six nets that it changes. Sign-off's frozen check holds ports, pins, pin order, outline, clock trees and the placement of every cell of release 1.0. Its figures meet three of the ECO's goals (2 cells added, none removed or moved) and miss the fourth: the detailed router rerouted 9 nets against the 6 that the netlist change touches. The stages of release 1.0 are unchanged, so `make` at 8 threads rebuilds its layout exactly: in run signoff_seventh the final DEF and netlist were byte for byte those of signoff_sixth, though the database files differed from signoff_sixth's in scattered bytes from the clock stage on (runs/signoff_seventh.rst). `make signoff-1.0` builds and signs off release 1.0 alone.

Run signoff_sixth is `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` with an empty HOME in a clean checkout and an empty build folder (runs/signoff_sixth.rst says how the checkout was advanced once release 1.0's stages had been built). For `signoff/rpr_fsu_hop_mismatch.toml` it passed 30 checks, the lock, the frozen check, the fault, the gate-level runs and the whole DRC deck among them, and failed only the goal `nets_rerouted` (9, at most 6), which stood in signoff/pending until release 1.1.1 (the release run read it as open, and the plain run was not repeated with it). The project's scan shift, four-state (on the patched RTL), clock report, model check, port margins, floorplan, divider phase and reset hold scripts passed on the ECO's database. `signoff run --release` cannot pass while the row is open (runs/release_1_1.rst).

## Targets and results

Figures are from run signoff_fifteenth, the whole `make signoff-1.3` of release 1.3 (`signoff run signoff/rpr_fsu_planned.toml` and the project's own scripts on the final database) at 8 threads, at the slow (1.08 V, 125 C), typical and fast corners with extracted parasitics, 5% OCV and the specification's uncertainty. The clock figures are from `make clock-report` in the same run, on sign-off's extraction. Release 1.3's figures beside release 1.1.1's and 1.2's are in runs/signoff_fifteenth.rst; release 1.1.1's own table is in runs/signoff_seventh.rst, release 1.2's in runs/signoff_ninth.rst.

| target | specification | result | run |
|---|---|---|---|
| functional setup, slow | 7.5 / 15 / 30 ns periods | met, +0.091 ns (release goal +0.050) | signoff_fifteenth |
| hold, every mode and corner | 0 ns, 50 ps uncertainty | met, worst +0.048 ns (release goal +0.030) | signoff_fifteenth |
| scan shift and capture setup | 40 ns period | met, +12.759 ns | signoff_fifteenth |
| decisions on minimum frames | at most 8 ringlet cycles | 8.000 | signoff_fifteenth |
| transit latency | at most 12 ringlet cycles | 9 | signoff_fifteenth |
| insertion delay | 2.7 ns core, 3.0 ns divided (release: 2.65 / 2.95 at slow) | slow 2.512 / 2.549 / 2.638 ns, fast 1.081 / 1.112 / 1.166 ns | signoff_fifteenth |
| skew | 0.6 ns in a domain, 0.5 ns across (release: 0.55 / 0.45 at each corner) | slow 0.401 / 0.427 / 0.325 ns, 0.421 ns across; fast 0.165 / 0.216 / 0.125 ns, 0.222 ns across | signoff_fifteenth |
| port register skew, clock pin slew | sign-off's limits | met, port skew 0.187 ns, clock pin slew 97.1 ps at typical | signoff_fifteenth |
| slew, capacitance, fanout | Liberty and SDC limits | met | signoff_fifteenth |
| die area | at most 2,756,300 um2 | 2,756,279 um2, fixed outline | signoff_fifteenth |
| starting utilization | 50% | 50.0% | signoff_fifteenth (check-floorplan) |
| aspect ratio | 1.4:1, long side north-south | 1.400 | signoff_fifteenth (check-floorplan) |
| pin sides | ringlets west, client east, configuration north, pass-through north and south | held; abstract LEF byte for byte release 1.1.1's | signoff_fifteenth (check-floorplan) |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | held, routing check clean | signoff_fifteenth |
| size | about 32,000 placed cells | 28,591 synthesized from the patched RTL, 38,606 placed with tree, repeater, hold, ECO and 560 spare cells (runs/cell_account_1_3.rst) | signoff_fifteenth |
| cell area | release goal 845,000 um2 | 792,363 um2, spares included | signoff_fifteenth |
| power, typical workload | release goal 46.0 mW, clock network 10.0 mW | 42.954 mW, clock network 9.189 mW | signoff_fifteenth |
| coverage | 90% lines and branches | 99.8% lines, 98.5% branches (patched RTL) | signoff_fifteenth |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 (patched RTL) | signoff_fifteenth |
| gate-level runs | every run on both netlists | 24 of 24 | signoff_fifteenth |
| equivalence, RTL match, crossings, structure | proved | passed, against the patched RTL and its synthesis | signoff_fifteenth |
| DRC | clean, no waiver | clean, 862 KLayout rules (sign-off notes that density was not checked) | signoff_fifteenth |
| LVS | clean | passed | signoff_fifteenth |
| antenna | no violation | none | signoff_fifteenth |
| static IR drop | 3% per rail | 0.077% (0.92 mV) at 42.954 mW, with ideal supplies at the block's TopMetal1 pins, Metal5 straps across the core | signoff_fifteenth |
| timing model against block | within 20 ps | 1.1 ps worst over 148 figures at each corner | signoff_fifteenth (model-check) |
| scan shift | every chain flushed, synchronizers zeroed | 8 chains, 6,958 flops (40 of them spare), no mismatch on the final netlist | signoff_fifteenth (scan-shift) |
| four-state after reset | no unknown control output | none in 1,528 cycles, patched RTL | signoff_fifteenth (four-state) |
| divider phase | both divided clocks rise on the first edge | passed | signoff_fifteenth (divider-phase) |
| domain clear held from other domains and SRAM enables | none reaches them | no endpoint | signoff_fifteenth (reset-hold) |
| spare cells | about 1% of the cells, for metal-only changes | 40 islands, 560 cells, 6,967 um2, fixed, flops chained (runs/spare_cells.rst) | signoff_fifteenth (spare-cells) |

## Status

Release 1.1.1 is signed off; release 1.3 (below) is signed off too and replaces it as the release to integrate. Release 1.2 is not signed off. Its second attempt, run signoff_ninth, met every timing, electrical, DRC, LVS and antenna check and missed two of the release's goals, 39,599 placed cells against 35,200 and 48.254 mW against 47.5, and its clock report misses at the slow corner (0.693 ns of skew in `clk_core`, 0.640 ns between clocks, 2.860 ns `clk_core` insertion against 2.65). Each stands in signoff/pending with its figure and cause, after three attempts at each, so release 1.2 stays as made and not signed off. Run signoff_seventh gave SIGNOFF PASS for `signoff/rpr_fsu_hop_mismatch.toml`, every ECO goal met and nothing pending, and every project script passed on the ECO's database with its failing case; `signoff run --release` on the same build gave SIGNOFF PASS (runs/release_1_1_1.rst). Release 1.0 stays signed off (run signoff_fifth). Release 1.1 stays as it was made: not signed off, for 9 nets rerouted against 6 (run signoff_sixth).

Release 1.3 (commit 012a29d, run signoff_fifteenth) is signed off and is the release to integrate: `make signoff` judges it. Its final database meets every target of the release (runs/signoff_fifteenth.rst): power 42.954 mW against 46.0 (9.189 mW in the clock network, against 10.0), cell area 792,363 um2 against 845,000, func setup +0.091 ns and hold +0.048 ns against +0.050 and +0.030, and its clock report at the slow corner gives `clk_core` 2.111 to 2.512 ns (skew 0.401), `clk_ringlet` 2.123 to 2.549 ns (skew 0.427), `clk_cfg` 2.313 to 2.638 ns (skew 0.325) and 0.421 ns between clocks (at most 2.65 ns core insertion, 2.95 divided, 0.55 in a domain and 0.45 between clocks; fast corner: skews 0.165, 0.216 and 0.125 ns, 0.222 ns between clocks). Release 1.1.1 stays signed off as it was made, and `make signoff-1.1.1` rebuilds it. Release 1.2 stays not signed off.

Closed: the specification, the review table with every finding covered, the Murphi models, the reference model, the RTL, the testbench with 12 passing runs on the RTL and both netlists, coverage and mutants, constraints for the `func`, `shift` and `capture` modes, the project's own stages from synthesis to GDS, buffers at the SRAM pins and repeaters on long wires, a clock stage on the routed database that meets the clock limits at both corners, an ECO that reads sign-off's parasitics and reroutes only what it changed, setup and hold in every mode and corner, slew, capacitance, routing, DRC, LVS and antennas, the hand-off views with a checked timing model, the integration notes, and releases 1.1 and 1.1.1 as a functional ECO with its patched bench, frozen check and views, 1.1.1 with a route that holds every other net's wires.

Open:

- Release 1.3's clock margins are thin where the east strip's congestion reaches the tree: every incremental route routes the twelve double-width drive and trunk nets again whole, since the detailed router cannot always take their kept wires (DRT-0206), and in the clock stage of runs signoff_twelfth and signoff_fifteenth the `clk_cfg` trunk came out 197 um longer with an antenna diode, which set `clk_cfg` 0.155 ns later; the margin between clocks at the slow corner is 29 ps (runs/clock_plan_1_3.rst, review rows 49 to 51). The east strip's Metal4 and Metal2 are 60 to 80% used, and its trunk and root nets detour to up to twice their length. The trim pass cannot take a late domain's insertion down below a gate copy.
- The ECO of releases 1.2 and 1.3 and its last round decide whether to run a setup session by subtracting a target in ns from a slack in seconds, so every setup session runs; it is left as the runs built it (runs/signoff_fifteenth.rst).
- The margin between clocks at the slow corner is 13 ps (0.487 ns against 0.5) in releases 1.0 to 1.1.1. The clock buffer split now runs in release 1.2's clock stage, and the closure ECO splits none there (runs/clock_split.rst), but release 1.2's tree missed by far more for other causes. The releases rebuild exactly at 8 threads.
- Release 1.2's tree at the slow corner: the tree stage's gate lift (runs/clock_gate_lift.rst) took the routed tree's late end in, but after the clock stage the `u_ringlet1_add_buffer` entry gates of the west strip still come 0.3 ns after the `clk_core` median, and `u_copy_merge/core_run` to `order_write[2]` sets 0.640 ns between clocks. The same lift on the routed database over-lifted gates and was left out.
- Release 1.2's cell count has a floor of about 34,900 from the fanout limit, ties, port and SRAM pin buffers and trees before hold and antenna repair (runs/recovery_placement.rst), and its power is 0.75 mW over the goal, most of the clock network's 13.90 mW in an sg13g2_buf_16 on every tree leaf.
- Two mutants survive on both RTLs (doc/verification.rst): bit 21 of a ringlet counter, which no run reaches in the time allowed, and one bit of ringlet 1's repeat of the window test whose fault shows only in a cycle that cannot occur at a shared edge. No mutant of the draw lies on the new term of releases 1.1 and 1.1.1. Its removal is a sign-off fault of the ECO configuration, which the bench catches, and `make eco-term-case` shows the same on release 1.0's RTL.
- Release 1.0's timing models were written with 2,039 gated clock nets left without parasitics by a plain SPEF read. The views of releases 1.1 and 1.1.1 read the SPEF as the flow does, and their clock arrivals are up to 0.123 ns later (integration notes, Release 1.1).
- In releases 1.0 to 1.1.1 the Metal5 straps stand over the macros only (runs/metal5_grid.rst). Release 1.2's straps cross the core. The IR drop is measured with ideal supplies at the block's pins, and the SRAM figures rest on the kit's SRAM Liberty views.

## Building and testing

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ihp-sg13g2 platform ($FLOW_HOME), the IHP SG13G2 PDK ($PDK_ROOT), Yosys with read_slang, Verilator 5, Python 3 and GNU make. `make model` also needs rumur (Debian package) and runs outside CI.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks for release 1.0 and, on the patched copy, for releases 1.1 and 1.1.1, the check that the patched bench fails on release 1.0's RTL, the flow through placement with repair and its checks, the early sign-off on the placed database, the floorplan and scan check, the reset hold check, the divider phase, scan shift and four-state simulations, and each check's failing case |
| `make bench` | `signoff run signoff/rpr_fsu.toml --only lock,design,bench,coverage,mutants` |
| `make eco-source` | the copy of rtl, tb, model and tests in build/eco_source with the patches of eco/ applied, the patched model's self-test, and a check that the model's scripts in tests/cases do not change |
| `make eco-bench` | `signoff run signoff/rpr_fsu_hop_mismatch.toml --only lock,design,bench,coverage,mutants` on the patched copy |
| `make eco-term-case` | the patched bench's `window` run, which must fail on release 1.0's RTL and pass on the patched copy |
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
| `make signoff` | the newest signed-off release (`make signoff-1.3`) |
| `make signoff-1.3` | release 1.3: variant `planned` from synthesis of the patched copy to GDS and views (spare islands, planned fanout trees, the planned clock tree, the clock stage's split and trim passes, the ECO and its last round), then `signoff run signoff/rpr_fsu_planned.toml` and the scan shift, four-state, clock, model, port margins, floorplan, divider phase, reset hold, clock fanout and spare cell scripts with their failing cases |
| `make signoff-1.2` | release 1.2: variant `recovery`, the same way with `signoff run signoff/rpr_fsu_recovery.toml`; release 1.2's open rows are in its records, not in signoff/pending |
| `make signoff-1.1.1` | release 1.1.1: release 1.0's database, the `hop_mismatch` ECO on it (edit, the changed nets routed with every other net held, the router's rule check over their region, timing of every mode at both corners before and after), its final database, GDS and views, the patched RTL's synthesis, then `signoff run signoff/rpr_fsu_hop_mismatch.toml` and the scan shift, four-state, clock, model, port margins, floorplan, divider phase and reset hold scripts on the ECO's database, each with its failing case (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make signoff-1.0` | the same for release 1.0 alone, with `signoff run signoff/rpr_fsu.toml` |
| `make grid-picture` | the layout picture runs/grid_layout.png of a final database with its power grid (`GRID_PICTURE_ODB` picks another database) |
| `make cell-account` | the cells added after synthesis by stage and kind, with area and workload power from sign-off's power report (runs/cell_account.rst for release 1.1.1, runs/cell_account_1_2.rst for run signoff_eighth, runs/cell_account_ninth.rst for run signoff_ninth, runs/cell_account_1_3.rst for release 1.3) |
| `make spare-cells` | checks the spare islands of a planned database (every cell, tie, fixed placement, open output, chained flop) and writes runs/spare_cells.rst (`SPARE_ODB` picks the database), with `make spare-cells-case` |
| `make clock-picture` | the picture runs/clock_tree_1_3.png of a planned database's clock trees: macros named, each domain's trunks and tree nets down to the taps as lines from driver to load, taps, gate copies and spare islands marked (`CLOCK_PICTURE_ODB` picks the database), with `make clock-picture-case` |
| `make stage-inputs` | a build's stage stamps against those that the checkout writes (`STAGE_STAMPS` picks the folder), with `make stage-inputs-case` |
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
- doc/integration.rst: the integration notes for the chip team, with the outline, pins, clocks, port budgets, resets, test modes, power, views and open items
- eco/: the patches of releases 1.1 and 1.1.1 (RTL, model, testbench), their design file and make rules
- runs/: the table of runs and a record of each run that decided something
