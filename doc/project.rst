Results and build targets
=========================

Khouribga-FSU is built flat from RTL to GDS and judged by the installed ``signoff`` command together with the project's own scripts. Release 2.1.1 (release 2.1 with an antenna diode beside every SRAM input and every gate an SRAM output drives), the release to integrate, is one layout signed off at 150 MHz and passing sign-off at 133.3 MHz against that grade's limits. Before it, two grades of release 1.4's function were signed off, release 1.4 at 133.3 MHz and release 2.0 at 150 MHz, both with the two function faults that release 2.1 mends. All keep release 1.0's outline, a 1,384.80 x 1,939.14 um core in a 1,404.96 x 1,961.82 um die. Release 3.0, the derivative with a 1,024-entry group filter, is release 2.0 on an outline of its own (specification, Release 3.0). Each release's change, runs, pictures and open items are in the release history.

Targets and results
-------------------

Release 2.1.1's figures are from run signoff_twentyeighth (runs/signoff_twentyeighth.rst): one ``make signoff`` from a clean checkout of commit 44f8cb4 with an empty build folder and an empty HOME at 8 threads (``signoff run signoff/rpr_fsu_mend150.toml`` and the project's own scripts), then ``make signoff-2.1-133`` on the same build, which judges the same final database at the 133.3 MHz grade's clocks, constraints and limits (``signoff run signoff/rpr_fsu_mend133.toml``). The clock figures are from ``make clock-report`` and the model check from ``make model-check`` in the same run. Release 2.1's figures (run signoff_twentysixth, a clean checkout of commit c204535) differ by a few ps, by 14,163 um2 of cell area (the 2,597 diodes of 5.44 um2 and the router's own repair diodes) and by 0.02 mW.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - target
     - specification (release limit or goal)
     - release 2.1.1, 150 MHz
     - release 2.1.1, 133.3 MHz
   * - functional setup, slow
     - periods of the grade (goal +0.050 ns)
     - met, +0.237 ns
     - met, +1.045 ns
   * - hold, every mode and corner
     - 0 ns, 50 ps uncertainty (goal +0.030 ns)
     - met, +0.056 ns
     - met, +0.056 ns
   * - scan shift and capture setup
     - 40 ns period
     - met, +16.269 ns
     - met, +16.269 ns
   * - decisions on minimum frames, transit latency
     - at most 8 and 12 ringlet cycles
     - 8.000, 9
     - 8.000, 9
   * - latest sinks, slow / fast
     - 2.7 ns core, 3.0 ns divided (release: 2.65 / 2.95)
     - slow 2.407 / 2.497 / 2.529 ns, fast 1.031 / 1.056 / 1.067 ns (``clk_core``, ``clk_ringlet``, ``clk_cfg``)
     - the same layout
   * - skew in a domain, slow / fast
     - 0.6 ns (release: 0.55)
     - slow 0.328 / 0.391 / 0.313 ns, fast 0.141 / 0.152 / 0.122 ns
     - the same layout
   * - skew between clocks, port skew, clock pin slew
     - 0.5 ns (release: 0.45), sign-off's limits
     - worst crossing pair 0.390 ns slow, 0.161 ns fast; sign-off's clock skew 0.429 ns, port skew 0.286 ns, clock pin slew 100.2 ps
     - the same
   * - cell area
     - 870,000 um2 (150 MHz), 845,000 um2 (133.3 MHz)
     - 824,329 um2, 42,833 placed cells (30,404 synthesized), 2,597 of them the SRAMs' antenna diodes
     - 824,329 um2
   * - power, clock network power
     - 52.0 and 11.5 mW (150 MHz), 46.0 and 10.0 mW (133.3 MHz)
     - 47.801, 11.011 mW
     - 42.500, 9.790 mW
   * - static IR drop
     - 3%
     - 0.107%
     - 0.095%
   * - die area, macro area
     - at most 2,756,300 um2; at least 719,000 um2
     - 2,756,279 um2, 719,893 um2
     - the same
   * - coverage, mutants
     - sign-off's bars
     - 100.0% of lines, 98.3% of branches, 29 of 30 and 20 of 20 in control logic
     - the same
   * - DRC, LVS, antennas, gate-level runs
     - clean, passing
     - clean, passing; on the GDS with the SRAMs' own metal (``make antenna-strict``) no SRAM gate over the rule, six standard-cell gates at 200.4 to 201.1 against 200, within 220
     - clean, passing
   * - timing model against the block
     - 20 ps
     - 1.0 ps worst at each corner
     - not run at 133.3 MHz

The 133.3 MHz column is sign-off's own run of the final database at that grade; the project's scripts ran at 150 MHz, and the clock and model figures are of the layout and stand for both.

The 133.3 MHz figures are from run signoff_sixteenth, the whole ``make signoff-1.4`` of release 1.4. It built release 1.3 from synthesis, ran the ECO on its final database, and then ran ``signoff run signoff/rpr_fsu_status_write.toml`` and the project's own scripts on the final database, at 8 threads, at the slow (1.08 V, 125 C), typical and fast corners with extracted parasitics, 5% OCV and the specification's uncertainty. The clock figures are from ``make clock-report`` in the same run, on sign-off's extraction. Release 1.4's ECO is recorded in runs/eco_status_write.rst, and release 1.3's figures beside release 1.1.1's and 1.2's are in runs/signoff_fifteenth.rst. Release 1.1.1's own table is in runs/signoff_seventh.rst, and release 1.2's is in runs/signoff_ninth.rst.

The 150 MHz figures are from run signoff_twentieth of release 2.0 (runs/signoff_twentieth.rst), the whole ``make signoff-2.0`` from a clean checkout of commit d2bd205. It ran at the grade's clocks (6.667, 13.334 and 26.668 ns, setup uncertainty 3% of each period) with the same port budgets in ns.

.. list-table::
   :header-rows: 1
   :widths: 16 18 24 14 28

   * - target
     - specification
     - release 1.4, 133.3 MHz
     - run
     - release 2.0, 150 MHz (signoff_twentieth)
   * - functional setup, slow
     - 7.5 / 15 / 30 ns periods
     - met, +0.091 ns (release goal +0.050)
     - signoff_sixteenth
     - met, +0.104 ns (goal +0.050)
   * - hold, every mode and corner
     - 0 ns, 50 ps uncertainty
     - met, worst +0.048 ns (release goal +0.030)
     - signoff_sixteenth
     - met, worst +0.039 ns (goal +0.030)
   * - scan shift and capture setup
     - 40 ns period
     - met, +12.759 ns
     - signoff_sixteenth
     - met, +14.341 ns
   * - decisions on minimum frames
     - at most 8 ringlet cycles
     - 8.000
     - signoff_sixteenth
     - 8.000
   * - transit latency
     - at most 12 ringlet cycles
     - 9
     - signoff_sixteenth
     - 9
   * - insertion delay
     - 2.7 ns core, 3.0 ns divided (release: 2.65 / 2.95 at slow)
     - slow 2.512 / 2.549 / 2.639 ns, fast 1.081 / 1.112 / 1.166 ns
     - signoff_sixteenth
     - slow 2.559 / 2.510 / 2.460 ns, fast 1.118 / 1.122 / 1.040 ns
   * - skew
     - 0.6 ns in a domain, 0.5 ns across (release: 0.55 / 0.45 at each corner)
     - slow 0.401 / 0.427 / 0.325 ns, 0.422 ns across; fast 0.165 / 0.216 / 0.125 ns, 0.223 ns across
     - signoff_sixteenth
     - slow 0.457 / 0.389 / 0.297 ns, 0.318 ns across; fast 0.216 / 0.207 / 0.116 ns, 0.150 ns across
   * - port register skew, clock pin slew
     - sign-off's limits
     - met, port skew 0.187 ns, clock pin slew 97.1 ps at typical
     - signoff_sixteenth
     - met, port skew 0.241 ns, clock pin slew 98.8 ps at typical
   * - slew, capacitance, fanout
     - Liberty and SDC limits
     - met
     - signoff_sixteenth
     - met
   * - die area
     - at most 2,756,300 um2
     - 2,756,279 um2, fixed outline
     - signoff_sixteenth
     - 2,756,279 um2, release 1.4's outline
   * - starting utilization
     - 50%
     - 50.0%
     - signoff_sixteenth (check-floorplan)
     - 50.0% (same outline)
   * - aspect ratio
     - 1.4:1, long side north-south
     - 1.400
     - signoff_sixteenth (check-floorplan)
     - 1.400
   * - pin sides
     - ringlets west, client east, configuration north, pass-through north and south
     - held; abstract LEF byte for byte release 1.3's and 1.1.1's
     - signoff_sixteenth (check-floorplan)
     - held; abstract LEF byte for byte release 1.4's (``make grade150-lef``)
   * - routing layers
     - signals Metal1 to Metal5, grid Metal5 and TopMetal1
     - held, routing check clean
     - signoff_sixteenth
     - held, routing check clean
   * - size
     - about 32,000 placed cells
     - 28,591 synthesized from release 1.3's patched RTL, 38,606 placed with tree, repeater, hold, ECO and 560 spare cells (runs/cell_account_1_3.rst)
     - signoff_fifteenth and signoff_sixteenth
     - 29,659 synthesized, 39,112 placed (27 keep-out diodes)
   * - cell area
     - release goal 845,000 um2
     - 792,363 um2, spares included
     - signoff_sixteenth
     - 793,067 um2 (goal 870,000)
   * - power, typical workload
     - release goal 46.0 mW, clock network 10.0 mW
     - 42.958 mW, clock network 9.190 mW
     - signoff_sixteenth
     - 47.255 mW, clock network 10.259 mW (goals 52.0, 11.5)
   * - coverage
     - 90% lines and branches
     - 99.8% lines, 98.5% branches (release 1.4's patched RTL)
     - signoff_sixteenth
     - 99.8% lines, 98.3% branches
   * - mutants
     - 26 of 30, 14 of 20 control
     - 28 of 30, 20 of 20 (release 1.4's patched RTL)
     - signoff_sixteenth
     - 29 of 30, 20 of 20
   * - gate-level runs
     - every run on both netlists
     - 24 of 24
     - signoff_sixteenth
     - 24 of 24
   * - equivalence, RTL match, crossings, structure
     - proved
     - passed, against release 1.4's patched RTL and its synthesis
     - signoff_sixteenth
     - passed, against the grade's patched RTL
   * - DRC
     - clean, no waiver
     - clean, 862 KLayout rules (sign-off notes that density was not checked)
     - signoff_sixteenth
     - clean
   * - LVS
     - clean
     - passed
     - signoff_sixteenth
     - passed
   * - antenna
     - no violation
     - none
     - signoff_sixteenth
     - none
   * - static IR drop
     - 3% per rail
     - 0.077% (0.92 mV) at 42.958 mW, with ideal supplies at the block's TopMetal1 pins, Metal5 straps across the core
     - signoff_sixteenth
     - 0.096% (1.15 mV) at 47.255 mW
   * - timing model against block
     - within 20 ps
     - 1.1 ps worst over 148 figures at each corner
     - signoff_sixteenth (model-check)
     - 0.8 ps worst at each corner
   * - scan shift
     - every chain flushed, synchronizers zeroed
     - 8 chains, 6,958 flops (40 of them spare), no mismatch on the final netlist
     - signoff_sixteenth (scan-shift)
     - passed on the final netlist
   * - four-state after reset
     - no unknown control output
     - none in 1,528 cycles, release 1.4's patched RTL
     - signoff_sixteenth (four-state)
     - none in 1,528 cycles
   * - divider phase
     - both divided clocks rise on the first edge
     - passed
     - signoff_sixteenth (divider-phase)
     - passed
   * - domain clear held from other domains and SRAM enables
     - none reaches them
     - no endpoint
     - signoff_sixteenth (reset-hold)
     - no endpoint (the grade's check holds the local running copies)
   * - spare cells
     - about 1% of the cells, for metal-only changes
     - 40 islands, 560 cells, 6,967 um2, fixed, flops chained, 4 gates used by release 1.4 (runs/spare_cells.rst)
     - signoff_sixteenth (spare-cells)
     - 40 islands, 560 cells; no other net's Metal2 within 0.35 um of the 1,040 spare gate pins (runs/spare_cells_2_0.rst)

The IR drop is measured with ideal supplies at the block's pins, and the SRAM figures rest on the kit's SRAM Liberty views.

Release 3.0 is judged against the same targets and release 2.0's goals, with its own outline limits: a macro area of at least 810,000 um2 and a die area of at most 3,060,000 um2 (signoff/rpr_fsu_filter1024.limits.toml).

Make targets
------------

``.ci/run`` installs the packages it uses and calls ``make ci``. Stages rerun when the content of their inputs or the thread count changes, so every target that reaches a stage must be run with the same ``NUM_CORES`` (8 by default). Every result rebuilds from the committed files.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - command
     - what it does
   * - ``make signoff``
     - the newest signed-off release (``make signoff-2.0``)
   * - ``make signoff-2.1``
     - release 2.1.1: variant ``mend150`` from synthesis of its copy to GDS and views, with the diode stage, then ``signoff run signoff/rpr_fsu_mend150.toml`` and the project's scripts with their failing cases, the abstract check, the spare cell check with the keep-out, the hand-off SDC check, the fault cases and the stage inputs of the earlier releases included
   * - ``make signoff-2.1-133``
     - release 2.1.1's layout (the same stages) judged at the 133.3 MHz grade's clocks, constraints and limits: ``signoff run signoff/rpr_fsu_mend133.toml``
   * - ``make signoff-3.0``
     - release 3.0: variant ``filter1024`` from synthesis of the derivative's copy to GDS and views, then ``signoff run signoff/rpr_fsu_filter1024.toml`` and the project's scripts with their failing cases, the spare cell check with the keep-out and the stage inputs of the earlier releases included
   * - ``make signoff-2.0``
     - release 2.0: variant ``grade150`` from synthesis of the grade's copy to GDS and views, then ``signoff run signoff/rpr_fsu_grade150.toml`` and the project's scripts with their failing cases, the abstract check, the spare cell check with the keep-out and the stage inputs of the earlier releases included
   * - ``make signoff-1.4``
     - release 1.4: release 1.3 built from synthesis (``make signoff-1.3``'s stages), then the ``status_write`` ECO on its final database (term check, spare choice, edit, cut-back, held route of the branches on Metal2 to Metal4, splice with the rule and antenna checks, timing of every mode at both corners before and after), its final database, GDS and views, the synthesis of release 1.4's copy, then ``signoff run signoff/rpr_fsu_status_write.toml`` and the project's scripts with their failing cases, the term check, the spare cell check with the used spares and the mask list included
   * - ``make signoff-1.3``
     - release 1.3: variant ``planned`` from synthesis of the patched copy to GDS and views (spare islands, planned fanout trees, the planned clock tree, the clock stage's split and trim passes, the ECO and its last round), then ``signoff run signoff/rpr_fsu_planned.toml`` and the scan shift, four-state, clock, model, port margins, floorplan, divider phase, reset hold, clock fanout and spare cell scripts with their failing cases
   * - ``make signoff-1.2``
     - release 1.2: variant ``recovery``, the same way with ``signoff run signoff/rpr_fsu_recovery.toml``. Release 1.2's open rows are in its records, not in signoff/pending.
   * - ``make signoff-1.1.1``
     - release 1.1.1: release 1.0's database, the ``hop_mismatch`` ECO on it (edit, the changed nets routed with every other net held, the router's rule check over their region, timing of every mode at both corners before and after), its final database, GDS and views, the patched RTL's synthesis, then ``signoff run signoff/rpr_fsu_hop_mismatch.toml`` and the scan shift, four-state, clock, model, port margins, floorplan, divider phase and reset hold scripts on the ECO's database, each with its failing case (``SIGNOFF_ARGS=--record`` renews runs/signoff.csv)
   * - ``make signoff-1.0``
     - the same for release 1.0 alone, with ``signoff run signoff/rpr_fsu.toml``

Tests and sources
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - command
     - what it does
   * - ``make ci``
     - the test command: sign-off's lock, design, bench and coverage checks for release 1.0 and, on the patched copies, for releases 1.1 and 1.1.1, for release 1.4 and for releases 2.0 and 2.1, the same with mutants for release 3.0, the checks that each patched bench fails on the RTL before its change, and on release 2.1's variant and copy the flow through placement with repair and its checks, the early sign-off on the placed database, the floorplan and scan check, the reset hold check, the divider phase, scan shift and four-state simulations, each with its failing case
   * - ``make bench``
     - ``signoff run signoff/rpr_fsu.toml --only lock,design,bench,coverage,mutants``. In ``make ci`` this and the bench targets of releases 1.1 to 2.0 run without mutants (``SIGNOFF_FUNCTION``), since the mutant runs of the signed-off releases are part of their ``make signoff-X``
   * - ``make eco-source``
     - the copy of rtl, tb, model and tests in build/eco_source with the patches of eco/ applied, the patched model's self-test, and a check that the model's scripts in tests/cases do not change
   * - ``make eco-bench``
     - ``signoff run signoff/rpr_fsu_hop_mismatch.toml --only lock,design,bench,coverage,mutants`` on the patched copy
   * - ``make eco-term-case``
     - the patched bench's ``window`` run, which must fail on release 1.0's RTL and pass on the patched copy
   * - ``make status-write-source``
     - the copy in build/eco_source_status_write with release 1.1's patches and then release 1.4's (eco/status_write) applied, the model's self-test and the same check of tests/cases
   * - ``make status-write-bench``
     - ``signoff run signoff/rpr_fsu_status_write.toml --only lock,design,bench,coverage,mutants`` on release 1.4's copy
   * - ``make status-write-term-case``
     - release 1.4's ``config_meet`` run, which must fail on release 1.3's RTL (a write to ``status`` answered as done) and pass on release 1.4's copy
   * - ``make grade150-source``
     - release 2.0's copy in build/eco_source_grade150: release 1.4's copy with the grade's timing patches (eco/grade150, in number order) applied last, the model's self-test and the check of tests/cases
   * - ``make grade150-bench``
     - ``signoff run signoff/rpr_fsu_grade150.toml --only lock,design,bench,coverage,mutants`` on the grade's copy at 6.667 ns (in ``make ci``)
   * - ``make mend150-source``
     - release 2.1's copy in build/eco_source_mend150: release 2.0's copy with eco/mend150's patches (RTL and testbench) applied last, the model's self-test and the check of tests/cases
   * - ``make mend150-bench``, ``make mend150-function``
     - ``signoff run signoff/rpr_fsu_mend150.toml`` on release 2.1's copy: the function checks in ``SIGNOFF_FUNCTION`` (in ``make ci`` without mutants), or lock, design, bench, coverage and mutants in full
   * - ``make mend150-fault-cases``
     - release 2.1's testbench on release 2.0's RTL, where ``window`` and ``cut_frames`` must fail, and on release 2.1's copy, where both must pass (in ``make ci``)
   * - ``make filter1024-source``
     - release 3.0's copy in build/eco_source_filter1024: release 2.0's copy with the derivative's patches (eco/filter1024: RTL, model, testbench) applied last, the patched model's self-test, and a check that the patched model writes the derivative's own stimulus files in eco/filter1024/cases (tests/cases does not change)
   * - ``make filter1024-bench``
     - ``signoff run signoff/rpr_fsu_filter1024.toml --only lock,design,bench,coverage,mutants`` on the derivative's copy
   * - ``make stage-inputs-releases``
     - the stage inputs of releases 1.0, 1.1.1, 1.3, 1.4 and 2.0 against their committed stamps (runs/stamps), in a build without their databases, with its case
   * - ``make model``
     - the Murphi models and their deliberately broken variants

Flow and checks
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - command
     - what it does
   * - ``make place``
     - ORFS synthesis, then floorplan, macros, pins, scan swap, grid, placement, chain stitching and repair into build/flow/base
   * - ``make early``
     - ``signoff run --early`` on the placed database
   * - ``make check-floorplan``
     - fixed outline, die area, utilization, aspect, keep-outs, pin sides, macro orientation, chains and routing layers
   * - ``make reset-hold``
     - STA on the placed database with clear arcs on: no held domain's clear reaches another domain or its own SRAM enables
   * - ``make divider-phase``
     - shows that the divider leaves reset with both divided clocks rising on the first edge
   * - ``make scan-shift``
     - traces the eight chains in the placed netlist and shifts random patterns through them (``SCAN_ODB`` picks another database)
   * - ``make four-state``
     - Icarus simulation of the RTL through each reset, failing on an unknown control output
   * - ``make route``
     - the clock trees, hold repair in the three modes, setup recovery, global route with antenna repair and detailed route
   * - ``make clock``
     - the clock stage on the routed database, on sign-off's extraction: long clock branches cut, then late branches given a driver of their own or moved to a nearer buffer and early leaves padded, each pass rerouted (release 1.3, ``FLOW_VARIANT=planned``: the split pass, then the trim pass of leaf and free head sizes)
   * - ``make diodes`` (``FLOW_VARIANT=mend150``)
     - release 2.1.1's diode stage on the last ECO stage's database: an antenna diode beside every SRAM input pin and every gate that an SRAM output drives, legalized with every other cell held, then the ECO route and the keep-out route of their nets (flow/mend150/macro_diodes.tcl, 6_3_diodes.odb)
   * - ``make antenna-strict``, ``make antenna-strict-case``
     - the kit's antenna deck, copied at run time so that a driver or a diode counts only from the metal that joins it, on the GDS with the SRAMs' layouts merged; scripts/antenna_strict.py fails on a ratio above 220 (rule 200) or any item of the other rules and lists the rest (runs/antenna_strict.rst). The case is an inverter with 240 um2 of Metal1 on its input
   * - ``make views``
     - the ECO, the final database, GDS through KLayout, the abstract LEF, a timing model for the slow, typical and fast corners (each in a session of its own), the netlist, SPEF of each corner and the SDC of each mode, into build/views (with ``FLOW_VARIANT=hop_mismatch``, release 1.1.1's into build/views_hop_mismatch)
   * - ``make model-check``
     - the timing model of each corner against the block's own timing at sampled ports of every interface
   * - ``make port-margins``
     - the port margins table of the integration notes (doc/integration_margins.rst), from the files of ``make model-check``
   * - ``make clock-report``
     - insertion delay and skew of each domain and between clocks, one corner a session (``CLOCK_ODB`` picks the database)
   * - ``make mode-timing``
     - setup and hold of each mode at each corner, one session each
   * - ``make blocked-nets``
     - the nets that a macro separates from north to south on the placed database
   * - ``make grade150-trial``
     - the grade's trial to placement and its setup by clock pair with ideal clocks and 0.45 ns more uncertainty between clocks (runs/grade150_trial.rst)
   * - ``make grade150-paths``, ``make grade150-banks``, ``make grade150-lef``
     - on the grade's final database: the worst setup path by clock pair, the copy banks' read paths and capture flop distances, and the abstract against release 1.4's (with ``make grade150-lef-case``). With ``FLOW_VARIANT=mend150`` the abstract check reads release 2.1's views.
   * - ``make mend150-trial``
     - release 2.1's trial to placement, as ``make grade150-trial`` (runs/mend150_trial.rst)
   * - ``make view-sdc``, ``make view-sdc-check``
     - the hand-off SDCs of releases 2.1 and 3.0: each mode at each corner with the port delays as numbers and the mean arrival behind each in a comment, written into the views, and each read by plain ``sta`` with the kit's libraries and the final netlist, failing on a warning or error, with ``make view-sdc-case`` (the flow's own SDC fails it)
   * - ``make filter1024-trial``
     - the derivative's trial to placement and its setup at the slow corner by clock pair, with the extra uncertainty between clocks
   * - ``make filter1024-paths``, ``make filter1024-banks``
     - on the derivative's final database: the worst setup path by clock pair and the copy banks' read paths
   * - ``make cell-account``
     - the cells added after synthesis by stage and kind, with area and workload power from sign-off's power report (runs/cell_account.rst for release 1.1.1, runs/cell_account_1_2.rst for run signoff_eighth, runs/cell_account_ninth.rst for run signoff_ninth, runs/cell_account_1_3.rst for release 1.3)
   * - ``make spare-cells``
     - checks the spare islands of a planned database (every cell, tie, fixed placement, open output, chained flop) and writes runs/spare_cells.rst (``SPARE_ODB`` picks the database, ``SPARE_USED`` the list of used spare pins of an ECO), with ``make spare-cells-case`` and ``make spare-used-case``. ``SPARE_KEEPOUT`` also fails a spare gate pin that another net's Metal2 reaches, with ``make spare-keepout-case``.
   * - ``make stage-inputs``
     - a build's stage stamps against those that the checkout writes (``STAGE_STAMPS`` picks the folder, ``STAGE_BUILD`` the build that wrote them), with ``make stage-inputs-case``
   * - ``make mask-list``
     - the GDS layers of release 1.4 that differ from release 1.3's, by a KLayout XOR per layer, failing on any layer beyond Metal1 to Metal4 and Via1 to Via3 (``MASK_BEFORE``, ``MASK_AFTER``), with ``make mask-list-case``

Pictures
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - command
     - what it does
   * - ``make status-picture``
     - the picture runs/eco_status_write.png of release 1.4's final database: the die with the changed nets and the used spares, and a close view of each used spare
   * - ``make clock-picture``
     - the picture runs/clock_tree_1_3.png of a planned database's clock trees: macros named, each domain's trunks and tree nets down to the taps as lines from driver to load, taps, gate copies and spare islands marked (``CLOCK_PICTURE_ODB`` picks the database), with ``make clock-picture-case``
   * - ``make grid-picture``
     - the layout picture runs/grid_layout.png of a final database with its power grid (``GRID_PICTURE_ODB`` picks another database)
   * - ``make eco-picture``
     - the layout picture of the ECO's final database, runs/eco_layout.png: the whole die with rows, macros named and the new gates marked, and a close view of each gate with its changed nets (with ``FLOW_VARIANT=hop_mismatch``)
