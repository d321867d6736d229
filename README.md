# Khouribga-FSU

Khouribga-FSU (top module `rpr_fsu`) is the flood, multicast and strip unit of a two-ringlet RPR MAC in IHP SG13G2. It takes 64-bit beats from two 2.5 Gb/s ringlets, decides for every frame whether it is stripped, copied to the client or sent on, rewrites the TTL and header check of transit frames, drops duplicates after a protection wrap through a per-source sequence window, and sends client frames onto one ringlet or floods both. It also carries the traffic manager's 144-bit bus across the die. The block runs on a 133.3 MHz core clock with /2 and /4 domains, holds nine SRAMs and is built flat from RTL to GDS.

![Placed layout: the nine SRAMs in one column, ringlet logic west, client and core logic east](runs/placed.png)

The picture is the placed and repaired database of run placement_d16 (runs/placement_d16.rst).

## Targets and results

Placed figures are from run ci_6baa82d (`make ci` on a clean checkout of commit 6baa82d), the clock tree figures from run clock_tree_second, the global route figures from run global_route_first, the bench, coverage and mutant figures from the commit that last changed doc/verification.rst, and the scan and four-state figures from the commit that added doc/dft.rst. Placed timing is at the slow corner (1.08 V, 125 C) with ideal clocks, scan flops, clock gates, 5% OCV and the specification's uncertainty.

| target | specification | result | run |
|---|---|---|---|
| clk_core setup | 7.5 ns period | WNS +0.141 ns placed | ci_6baa82d |
| clk_ringlet setup | 15 ns period | WNS +0.312 ns placed | ci_6baa82d |
| clk_cfg setup | 30 ns period | WNS +10.435 ns placed | ci_6baa82d |
| scan shift setup | 40 ns period | WNS +21.402 ns placed | ci_6baa82d |
| hold, fast corner | 0 ns, 50 ps uncertainty | after the second tree and hold repair in each mode: func +0.051 ns, shift +0.050 ns, capture +0.050 ns; func setup after it +0.005 ns | clock_tree_second |
| decisions on minimum frames | at most 8 ringlet cycles | 8.000 | bench workload |
| transit latency | at most 12 ringlet cycles | 9 | bench workload |
| starting utilization | 50% | 50.0% (core 1,365.12 x 1,912.68 um) | ci_6baa82d |
| aspect ratio | 1.4:1, long side north-south | 1.401 | ci_6baa82d |
| macros | nine, 719,000 um2 or more | nine, 719,893 um2 | ci_6baa82d |
| size | about 32,000 placed cells | 29,039 placed cells at ADD_DEPTH 16, the range's end (the specification's Size section corrects the plan); 35,826 after the tree and hold repair | ci_6baa82d, clock_tree_second |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | make bench |
| coverage | 90% lines and branches | 99.7% lines, 98.2% branches | make bench |
| scan shift | every chain flushed, synchronizers zeroed | 8 chains, 6,649 flops, 18,031 bits, no loss | make scan-shift |
| four-state after reset | no unknown control output | none in 1,528 cycles | make four-state |
| insertion delay | 2.7 ns core, 3.0 ns divided | slow 2.550 / 3.565 (missed) / 2.938 ns, fast 1.380 / 1.773 / 1.493 ns | clock_tree_second |
| skew | 0.6 ns in a domain, 0.5 ns across | slow 0.335 / 0.486 / 0.258 ns in domain, 1.135 across (missed); fast 0.323 / 0.324 / 0.208, 0.638 across (missed) | clock_tree_second |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | held by the floorplan check on the placed design; global route overflows by 4,771 over the SRAM column, not routed in detail | ci_6baa82d, global_route_first |
| static IR drop | 3% per rail | not run | |

## Status

Closed: the specification and review table, the Murphi models, the reference model, the full RTL, the testbench, constraints for the three modes, synthesis and the project's own stages through placement with repair, and placed setup timing at the slow corner in every mode.

Open, each listed in signoff/pending or below:

- Every design.json bench run passes. A sweep of other seeds found `+test=config_meet` failing at seeds 7 and 8, not yet diagnosed (doc/verification.rst).
- Mutants and coverage run in CI and pass. Coverage joined before the RTL freeze, which has not been declared.
- The Metal5 straps stand over the macros only. Core-wide straps stopped pdngen (runs/metal5_grid.rst).
- The second clock tree misses the clk_ringlet insertion delay at the slow corner (3.565 ns) and the skew between clocks at the slow corner (up to 1.135 ns) and, for clk_core to clk_ringlet, at the fast corner (0.638 ns). Hold in all three modes and functional setup are met on it (runs/clock_tree_second.rst).
- Global route overflows by 4,771, nearly all over the SRAMs, where buses cross the column north to south. Detailed routing, GDS, extraction and the whole sign-off run have not been run (runs/global_route_first.rst). The design is not signed off.

## Building and testing

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ihp-sg13g2 platform ($FLOW_HOME), the IHP SG13G2 PDK ($PDK_ROOT), Yosys with read_slang, Verilator 5, Python 3 and GNU make. `make model` also needs rumur (Debian package) and runs outside CI.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with repair and its checks, the early sign-off on the placed database, the floorplan and scan check, the divider phase, scan shift and four-state simulations, and each check's failing case |
| `make bench` | `signoff run signoff/rpr_fsu.toml --only lock,design,bench,coverage,mutants` |
| `make place` | ORFS synthesis, then floorplan, macros, pins, scan swap, grid, placement, chain stitching and repair into build/flow/base |
| `make early` | `signoff run --early` on the placed database |
| `make cts` | clock trees, hold repair in the func, capture and shift modes at the fast corner, and functional setup at the slow corner |
| `make clock-report` | insertion delay, skew in each domain and skew between clocks at both corners, against the specification's limits |
| `make mode-timing` | setup and hold of every mode at both corners (`TIMING_ODB` picks the database) |
| `make check-floorplan` | utilization, aspect, keep-outs, pin sides, macro orientation, chains and routing layers |
| `make divider-phase` | shows that the divider leaves reset with both divided clocks rising on the first edge |
| `make scan-shift` | traces the eight chains in the placed netlist and shifts random patterns through them (`SCAN_ODB` picks another database) |
| `make four-state` | Icarus simulation of the RTL through each reset, failing on an unknown control output |
| `make model` | the Murphi models and their deliberately broken variants |

`.ci/run` installs the packages it uses and calls `make ci`. Stages rerun when the content of their inputs changes. Every result rebuilds from the committed files.

## Documents

- doc/spec.rst: the specification, with clocks, resets, pipeline, units, floorplan and budgets
- doc/interface.rst: ports, frame format, decision rules, registers, packets, counters, requests that meet and resets
- doc/design_review.rst: the review table
- doc/models.rst: the Murphi models and their counterexamples
- doc/verification.rst: the testbench runs and the reference model
- doc/dft.rst: the scan chains and the scan shift and four-state simulations
- runs/: the table of runs and a record of each run that decided something
