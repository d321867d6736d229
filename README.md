# Khouribga-FSU

Khouribga-FSU (top module `rpr_fsu`) is the flood, multicast and strip unit of a two-ringlet RPR MAC in IHP SG13G2. It takes 64-bit beats from two 2.5 Gb/s ringlets, decides for every frame whether it is stripped, copied to the client or sent on, rewrites the TTL and header check of transit frames, suppresses the client copy of duplicates after a protection wrap through one sequence window shared by both ringlets, and sends client frames onto one ringlet or floods both. It also carries the traffic manager's 144-bit bus across the die. The block runs on a 133.3 MHz core clock with /2 and /4 domains, holds nine SRAMs and is built flat from RTL to GDS.

![Routed layout: the nine SRAMs in one column between soft-blocked channels, ringlet logic west, client and core logic east](runs/routed.png)

The picture is the final routed database of run route_final (runs/route_final.rst).

The RTL is frozen at commit 8f81519 (its files last changed in commit 5953883), the commit that the routed design and the first sign-off run were built from. From there on an RTL change needs a reason from a report, a review or a failing test, written in its commit message.

## Targets and results

Sign-off figures are from the second run of `signoff run signoff/rpr_fsu.toml` (run signoff_second, runs/signoff_second.rst: every check but DRC, coverage and mutants) on the routed design of run route_final after the reordered ECO, and DRC from the first whole run (signoff_first, runs/signoff_first.rst), both of commit 8f81519's RTL, at the slow (1.08 V, 125 C), typical and fast corners with extracted parasitics, 5% OCV and the specification's uncertainty. Bench, coverage and mutant figures are from `make ci` on clean checkouts of commits 8f81519 and 0adfe1d. The clock tree and scan shift figures are from `make clock-report` and `make scan-shift` on the final database of run route_final, with its routed wires extracted.

| target | specification | result | run |
|---|---|---|---|
| functional setup, slow | 7.5 / 15 / 30 ns periods | -2.202 ns, 214 of 14,448 endpoints (missed) | signoff_second |
| hold, every mode | 0 ns, 50 ps uncertainty | -0.348 ns slow, -0.155 ns fast, worst on scan chain paths in every mode (missed) | signoff_second |
| scan shift and capture setup | 40 ns period | met | signoff_second |
| decisions on minimum frames | at most 8 ringlet cycles | 8.000 | make ci |
| transit latency | at most 12 ringlet cycles | 9 | make ci |
| insertion delay | 2.7 ns core, 3.0 ns divided | routed and extracted: slow 2.042 / 2.759 / 2.236 ns, fast 0.877 / 1.166 / 0.947 ns (met) | route_final |
| skew | 0.6 ns in a domain, 0.5 ns across | routed and extracted: slow 0.431 / 0.803 (missed) / 0.286 ns in domain, 1.009 ns across (missed); fast 0.183 / 0.341 / 0.125 ns, 0.419 ns across | route_final |
| starting utilization | 50% | 50.0% (core 1,384.80 x 1,939.14 um) | make ci (check-floorplan) |
| aspect ratio | 1.4:1, long side north-south | 1.400 | make ci (check-floorplan) |
| pin sides | ringlets west, client east, configuration north, pass-through north and south | held | make ci (check-floorplan) |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | held; global route without overflow, routing check clean | route_final, signoff_second |
| size | about 32,000 placed cells | 32,936 placed cells at ADD_DEPTH 16, 40,528 routed (tree, hold and ECO buffers) | make ci, route_final |
| coverage | 90% lines and branches | 99.8% lines, 98.5% branches | make ci |
| mutants | 26 of 30, 14 of 20 control | 26 of 30, 20 of 20 | make ci |
| equivalence, RTL match, crossings, structure | proved | passed | signoff_second |
| LVS | clean | passed | signoff_second |
| DRC | clean, no waiver | 38,906 minimum-area markers (router patches dropped by the ECO), 7 Metal2 width and spacing markers (missed) | signoff_first |
| antenna | no violation | 86 nets over (missed) | signoff_second |
| static IR drop | 3% per rail | 0.117% (1.4 mV), with ideal supplies at the block's TopMetal1 pins, at 50.1 mW | signoff_second |
| scan shift | every chain flushed, synchronizers zeroed | 8 chains, 6,918 flops, no mismatch on the final netlist and on the placed one | route_final, make ci (scan-shift) |
| four-state after reset | no unknown control output | none in 1,528 cycles | make ci (four-state) |
| domain clear held from other domains and SRAM enables | none reaches them | no endpoint; 1,022 before the held resets | make ci (reset-hold) |

## Status

The design is not signed off. Every miss of the sign-off run stands in signoff/pending with its figure and cause, and runs/signoff_first.rst and runs/signoff_second.rst give the diagnosis.

Closed: the specification, the review table with every finding covered, the Murphi models, the reference model, the RTL (frozen), the testbench with 12 passing runs, coverage and mutants in CI, constraints for the `func`, `shift` and `capture` modes, the project's own stages from synthesis through placement, clock trees, hold repair in every mode, global and detailed routing, the ECO stage, GDS and the hand-off views (`make views`), and a whole sign-off run in all three modes at every corner.

Open:

- Functional setup and chain hold. The ECO's own extraction reads the failing paths as met (func setup +0.893 ns, chain hold +0.01 ns at the slow corner), while sign-off reads -2.202 ns and -0.348 ns, so its repairs aim at a lighter load. The ECO should read sign-off's parasitics instead (runs/signoff_second.rst).
- Slew, capacitance and fanout: weak fanout buffers on the reset and hold nets, the copy bank read data wires from the channels to the strips, and clock buffers that the tree's own moves left with 16 sinks.
- 86 antenna violations after the ECO's full reroute, which has no antenna repair.
- DRC ran on the first database only, whose 38,906 minimum-area markers came from patches that the ECO dropped. The routing check of the second database is clean, and DRC was not run on it.
- Clock skew at the slow corner: within `clk_ringlet` (0.803 ns) and between clocks (up to 1.009 ns), with the clock unit at the east edge about 1,000 um from the ringlet sinks (runs/route_final.rst). Port register skew on `clk_ringlet` and `scan_clk` also misses.
- The last ECO session, the final stage and the GDS of the second run were run by hand after OpenROAD crashed in the fanout count, which the ECO no longer calls; `make views` has not rebuilt that database.
- Two mutants survive (doc/verification.rst), the Metal5 straps stand over the macros only (runs/metal5_grid.rst), and the SRAM figures rest on the kit's SRAM Liberty views.

## Building and testing

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ihp-sg13g2 platform ($FLOW_HOME), the IHP SG13G2 PDK ($PDK_ROOT), Yosys with read_slang, Verilator 5, Python 3 and GNU make. `make model` also needs rumur (Debian package) and runs outside CI.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with repair and its checks, the early sign-off on the placed database, the floorplan and scan check, the reset hold check, the divider phase, scan shift and four-state simulations, and each check's failing case |
| `make bench` | `signoff run signoff/rpr_fsu.toml --only lock,design,bench,coverage,mutants` |
| `make place` | ORFS synthesis, then floorplan, macros, pins, scan swap, grid, placement, chain stitching and repair into build/flow/base |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | utilization, aspect, keep-outs, pin sides, macro orientation, chains and routing layers |
| `make reset-hold` | STA on the placed database with clear arcs on: no held domain's clear reaches another domain or its own SRAM enables |
| `make divider-phase` | shows that the divider leaves reset with both divided clocks rising on the first edge |
| `make scan-shift` | traces the eight chains in the placed netlist and shifts random patterns through them (`SCAN_ODB` picks another database) |
| `make four-state` | Icarus simulation of the RTL through each reset, failing on an unknown control output |
| `make route` | the clock trees, hold repair in the three modes, setup recovery, global route with antenna repair and detailed route |
| `make views` | the ECO sessions, the final database, GDS through KLayout, the abstract LEF, a timing model for the slow, typical and fast corners (each in a session of its own), the netlist, SPEF and the SDC of each mode, into build/views |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/rpr_fsu.toml` and the scan shift, four-state, clock, floorplan and divider phase scripts on the final database (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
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
