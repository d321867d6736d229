# Khouribga-FSU

Khouribga-FSU (top module `rpr_fsu`) is the flood, multicast and strip unit of a two-ringlet RPR MAC in IHP SG13G2. It takes 64-bit beats from two 2.5 Gb/s ringlets, decides for every frame whether it is stripped, copied to the client or sent on, rewrites the TTL and header check of transit frames, suppresses the client copy of duplicates after a protection wrap through one sequence window shared by both ringlets, and sends client frames onto one ringlet or floods both. It also carries the traffic manager's 144-bit bus across the die. The block runs on a 133.3 MHz core clock with /2 and /4 domains, holds nine SRAMs and is built flat from RTL to GDS.

![Routed layout: the nine SRAMs in one column between soft-blocked channels, ringlet logic west, client and core logic east](runs/routed.png)

The picture is the final routed database of run signoff_fifth (runs/signoff_fifth.rst), the database of release 1.0.

The RTL was frozen at commit 8f81519. It has changed once since then, for the clock unit (commit c74769b), whose divided clocks are now made by clock gates on the root so that every clock branch passes the same cells at the same depth. The change was reviewed against the requirements (review rows 19 to 23). An RTL change needs a reason from a report, a review or a failing test, written in its commit message.

The block is built and signed off flat, so no hierarchy timing applies. Its outline is fixed at a 1,384.80 x 1,939.14 um core and a 1,404.96 x 1,961.82 um die.

## Release 1.0

Release 1.0 is commit 1edebc7. Its build and sign-off are run signoff_fifth: `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` on a clean checkout of that commit, in an empty build folder and with an empty HOME, ended in SIGNOFF PASS, and the project's scan shift, four-state, clock report, model check, floorplan, divider phase and reset hold scripts passed. `signoff run signoff/rpr_fsu.toml --release` on the same build then gave SIGNOFF PASS as a release (runs/release_1_0.rst). Later commits change only the documents and run records.

## Targets and results

Figures are from run signoff_fifth, the whole `make signoff` (`signoff run signoff/rpr_fsu.toml` and the project's own scripts on the final database) on a clean checkout of commit 1edebc7 at 8 threads, at the slow (1.08 V, 125 C), typical and fast corners with extracted parasitics, 5% OCV and the specification's uncertainty. The clock figures are from `make clock-report` in the same run, on sign-off's extraction.

| target | specification | result | run |
|---|---|---|---|
| functional setup, slow | 7.5 / 15 / 30 ns periods | met, +0.072 ns | signoff_fifth |
| hold, every mode and corner | 0 ns, 50 ps uncertainty | met, worst +0.051 ns | signoff_fifth |
| scan shift and capture setup | 40 ns period | met, +11.253 ns | signoff_fifth |
| decisions on minimum frames | at most 8 ringlet cycles | 8.000 | signoff_fifth |
| transit latency | at most 12 ringlet cycles | 9 | signoff_fifth |
| insertion delay | 2.7 ns core, 3.0 ns divided | slow 2.602 / 2.826 / 2.646 ns, fast 1.161 / 1.302 / 1.186 ns | signoff_fifth |
| skew | 0.6 ns in a domain, 0.5 ns across | slow 0.406 / 0.548 / 0.298 ns, 0.487 ns across; fast 0.219 / 0.298 / 0.153 ns, 0.263 ns across | signoff_fifth |
| port register skew, clock pin slew | sign-off's limits | met, port skew 0.323 ns, clock pin slew 129.1 ps at typical | signoff_fifth |
| slew, capacitance, fanout | Liberty and SDC limits | met | signoff_fifth |
| die area | at most 2,756,300 um2 | 2,756,279 um2, fixed outline | signoff_fifth |
| starting utilization | 50% | 49.9% | signoff_fifth (check-floorplan) |
| aspect ratio | 1.4:1, long side north-south | 1.400 | signoff_fifth (check-floorplan) |
| pin sides | ringlets west, client east, configuration north, pass-through north and south | held | signoff_fifth (check-floorplan) |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | held, routing check clean | signoff_fifth |
| size | about 32,000 placed cells | 28,355 synthesized, 38,922 placed with tree, repeater, hold and ECO buffers | signoff_fifth |
| coverage | 90% lines and branches | 99.8% lines, 98.5% branches | signoff_fifth |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | signoff_fifth |
| gate-level runs | every run on both netlists | 24 of 24 | signoff_fifth |
| equivalence, RTL match, crossings, structure | proved | passed | signoff_fifth |
| DRC | clean, no waiver | clean, whole deck | signoff_fifth |
| LVS | clean | passed | signoff_fifth |
| antenna | no violation | none | signoff_fifth |
| static IR drop | 3% per rail | 0.067% (0.80 mV) at 50.0 mW, with ideal supplies at the block's TopMetal1 pins | signoff_fifth |
| timing model against block | within 20 ps | 1.2 ps worst over 148 figures at each corner | signoff_fifth (model-check) |
| scan shift | every chain flushed, synchronizers zeroed | 8 chains, 6,918 flops, no mismatch on the final netlist | signoff_fifth (scan-shift) |
| four-state after reset | no unknown control output | none in 1,528 cycles | signoff_fifth (four-state) |
| divider phase | both divided clocks rise on the first edge | passed | signoff_fifth (divider-phase) |
| domain clear held from other domains and SRAM enables | none reaches them | no endpoint | signoff_fifth (reset-hold) |

## Status

The design is signed off. Run signoff_fifth ended in SIGNOFF PASS with every check passed, the whole DRC deck included, and every project script passed with its failing case. signoff/pending is empty. The release run passed as well.

Closed: the specification, the review table with every finding covered, the Murphi models, the reference model, the RTL, the testbench with 12 passing runs on the RTL and both netlists, coverage and mutants, constraints for the `func`, `shift` and `capture` modes, the project's own stages from synthesis to GDS, buffers at the SRAM pins and repeaters on long wires, a clock stage on the routed database that meets the clock limits at both corners, an ECO that reads sign-off's parasitics and reroutes only what it changed, setup and hold in every mode and corner, slew, capacitance, routing, DRC, LVS and antennas, the hand-off views with a checked timing model, and the integration notes.

Open, none of them a sign-off item:

- The margin between clocks at the slow corner is 13 ps (0.487 ns against 0.5). The same flow with a raised `clk_core` pad floor, run at 6 threads, missed it by 3 ps on the final database, because the ECO splits clock buffers over the fanout limit after the clock stage has balanced the tree (runs/clock_pad_floor.rst). Moving that split into the clock stage is the next step and was not run. The release rebuilds exactly at 8 threads.
- Two mutants survive (doc/verification.rst): bit 21 of a ringlet counter, which no run reaches in the time allowed, and one bit of ringlet 1's repeat of the window test whose fault shows only in a cycle that cannot occur at a shared edge.
- The Metal5 straps stand over the macros only (runs/metal5_grid.rst), the IR drop is measured with ideal supplies at the block's pins, and the SRAM figures rest on the kit's SRAM Liberty views.

## Building and testing

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ihp-sg13g2 platform ($FLOW_HOME), the IHP SG13G2 PDK ($PDK_ROOT), Yosys with read_slang, Verilator 5, Python 3 and GNU make. `make model` also needs rumur (Debian package) and runs outside CI.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with repair and its checks, the early sign-off on the placed database, the floorplan and scan check, the reset hold check, the divider phase, scan shift and four-state simulations, and each check's failing case |
| `make bench` | `signoff run signoff/rpr_fsu.toml --only lock,design,bench,coverage,mutants` |
| `make place` | ORFS synthesis, then floorplan, macros, pins, scan swap, grid, placement, chain stitching and repair into build/flow/base |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | fixed outline, die area, utilization, aspect, keep-outs, pin sides, macro orientation, chains and routing layers |
| `make reset-hold` | STA on the placed database with clear arcs on: no held domain's clear reaches another domain or its own SRAM enables |
| `make divider-phase` | shows that the divider leaves reset with both divided clocks rising on the first edge |
| `make scan-shift` | traces the eight chains in the placed netlist and shifts random patterns through them (`SCAN_ODB` picks another database) |
| `make four-state` | Icarus simulation of the RTL through each reset, failing on an unknown control output |
| `make route` | the clock trees, hold repair in the three modes, setup recovery, global route with antenna repair and detailed route |
| `make clock` | the clock stage on the routed database, on sign-off's extraction: long clock branches cut, then late branches given a driver of their own or moved to a nearer buffer and early leaves padded, each pass rerouted |
| `make views` | the ECO, the final database, GDS through KLayout, the abstract LEF, a timing model for the slow, typical and fast corners (each in a session of its own), the netlist, SPEF of each corner and the SDC of each mode, into build/views |
| `make model-check` | the timing model of each corner against the block's own timing at sampled ports of every interface |
| `make signoff` | everything above, then `signoff run signoff/rpr_fsu.toml` and the scan shift, four-state, clock, model, floorplan, divider phase and reset hold scripts, each with its failing case (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make clock-report` | insertion delay and skew of each domain and between clocks, one corner a session (`CLOCK_ODB` picks the database) |
| `make mode-timing` | setup and hold of each mode at each corner, one session each |
| `make blocked-nets` | the nets that a macro separates from north to south on the placed database |
| `make model` | the Murphi models and their deliberately broken variants |

`.ci/run` installs the packages it uses and calls `make ci`. Stages rerun when the content of their inputs changes. Every result rebuilds from the committed files.

## Documents

- doc/spec.rst: the specification, with clocks, resets, pipeline, units, floorplan and budgets
- doc/interface.rst: ports, frame format, decision rules, registers, packets, counters, requests that meet and resets
- doc/design_review.rst: the review table
- doc/models.rst: the Murphi models and their counterexamples
- doc/verification.rst: the testbench runs and the reference model
- doc/dft.rst: the scan chains and the scan shift and four-state simulations
- doc/integration.rst: the integration notes for the chip team, with the outline, pins, clocks, port budgets, resets, test modes, power, views and open items
- runs/: the table of runs and a record of each run that decided something
