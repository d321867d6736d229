Integration notes
=================

``rpr_fsu`` is a hard block in IHP SG13G2 with one clock port, four reset ports, nine SRAMs inside and its supply pins on TopMetal1. It is built flat and handed to the chip as GDS, an abstract LEF, a timing model for each corner, the final netlist, SPEF for each corner and the constraints of its three modes. Release 1.0 (commit 1edebc7) is signed off (run signoff_fifth). Release 1.1 (commit 5850471) passed every check of run signoff_sixth but one goal of its ECO, the number of nets rerouted (9 against 6), so it is not signed off. Release 1.1.1 (commit 288c368) makes the same change with a route that moves no other net, and it is signed off (run signoff_seventh, runs/signoff_seventh.rst, and its release run, runs/release_1_1_1.rst). Release 1.3 (commit 012a29d) rebuilds release 1.1.1's function with a clock tree built by plan and the same pins, outline, clocks and budgets, and it is signed off (run signoff_fifteenth, runs/signoff_fifteenth.rst, and its release run, runs/release_1_3.rst). What the chip must still allow for is listed under Open items.

Release 2.1.1, the release to integrate at both grades, release 2.1 with antenna diodes at the SRAMs' pins, has the first section below, from run signoff_twentyeighth. Release 2.1 mends two faults of releases 1.4 and 2.0. The 1,024-entry group filter derivative (release 3.0, not signed off) has a section of its own, from run signoff_twentyfirst. The 150 MHz grade (release 2.0) has a section of its own, from run signoff_twentieth. Release 1.4's changes for the chip are in its section below, from run signoff_sixteenth, and release 1.3's clock arrivals, power, IR drop and port margins are in the section after it, from run signoff_fifteenth. The clock arrivals, chains, port margins, IR drop figures and open items of the later sections are taken from run signoff_seventh, the whole ``make signoff`` of release 1.1.1, and stand for release 1.1.1. Figures marked "make model-check" were measured by that target in the same run, on the final database with sign-off's parasitics of each corner.

Release 2.1.1, both grades
--------------------------

Release 2.1.1 is release 2.1 with an antenna diode beside every SRAM input pin and every gate that an SRAM output drives (2,597 sg13g2_antennanp), put in on release 2.1's routed database, since the SRAMs' own metal took a tie net of release 2.1 over the kit's antenna rule in the GDS (runs/antenna_strict.rst). Release 2.1 is release 2.0 with two function faults mended and the ``clk_core`` output ports taken to idle by the domain's hold, rebuilt from synthesis in variant ``mend150`` on release 2.0's outline, pins, grid, clocks and constraints. Release 2.1.1 is signed off at 150 MHz, and the same final database passes sign-off at 133.3 MHz against release 1.4's limits (run signoff_twentyeighth, runs/signoff_twentyeighth.rst, one ``make signoff`` from a clean checkout of commit 44f8cb4). It replaces release 2.1, and with it release 2.0 for the 150 MHz grade and release 1.4 for the 133.3 MHz grade, which both carry the two faults. Its views are written by ``make views FLOW_VARIANT=mend150`` into build/views_mend150.

What changes in function (interface chapter, Sequence window, Ringlet ports and Resets):

- A window update that one ringlet's table has taken when a ``clk_ringlet`` reset starts is written into the other ringlet's table as the domain leaves reset, so both tables hold it. Releases 1.0 to 2.0 could leave it in one table, so that a window read of targets 3 and 4 differed and the lost frame's second copy after a wrap was taken on one ringlet only.
- The frame after a frame cut past its decision is copied like any other, also after idle cycles, and a cut copy and a new one that cannot start count twice in ``copy_drop``. Releases 1.0 to 2.0 sent that frame on but never copied it. Driver software that counted on the old count needs no change, since ``copy_drop`` now counts every frame decided for copy and not committed, as the interface chapter states.
- ``pass_out``, the client copy port and ``client_add_ready`` reach their idle values at edge e + 1 of a ``clk_core`` domain reset through timed data paths, so the clear that follows changes none of their bits. A neighbour sees the same values at e + 2 as before.

What does not change: pins, pin order, pin layers and places, outline, supply pins, clocks, port budgets, resets, test modes, scan ports and the block grid are release 2.0's, and the abstract LEF is byte for byte release 1.4's (``make grade150-lef FLOW_VARIANT=mend150``). No register changes.

Antennas on the merged GDS: the diodes add no pin and change no pin shape. Read with the SRAMs' own metal and gates by the stricter copy of the kit's deck (``make antenna-strict``, a driver or a diode counted only from the metal that joins it), no SRAM gate is over the rule, and six standard-cell gates read 200.4 to 201.1 against 200, cumulative to Metal4 (run signoff_twentyeighth). Release 2.1's layout read 222.4 on a tie net into u_ringlet0_copy_bank_low's SRAM; releases 1.0 to 2.0 were not measured this way.

What changes for the chip: the timing models, the clock arrivals, the power and the port margins. The mean clock arrivals at the slow corner are 2.096 ns (``clk_core``), 2.135 ns (``clk_ringlet``) and 2.285 ns (``clk_cfg``) and the latest sinks 2.407, 2.497 and 2.529 ns. On the typical workload the block draws 47.801 mW at 150 MHz, 11.011 mW of it in the clock network, and 42.500 mW at 133.3 MHz (9.790 mW), and the static IR drop is 0.107% at 150 MHz with ideal supplies at the TopMetal1 pins. Func setup is met by +0.237 ns at the slow corner at 150 MHz and by +1.045 ns at 133.3 MHz, and hold by +0.056 ns in every mode and corner. The cell area is 824,329 um2 in 42,833 placed cells, against release 2.1's 810,166 um2 in 40,231 and release 2.0's 793,067 um2 in 39,112. The port margins at 150 MHz follow (generated by ``make model-check`` in the run). The reset inputs ``rst_n`` and ``rst_core_n`` keep the least setup margin, 0.382 ns, and the client inputs the next, 0.458 ns on ``client_copy_ready``.

.. include:: integration_margins_2_1.rst

The hand-off SDCs now carry each mode at each corner with the port delays as numbers (``rpr_fsu_<mode>_<corner>.sdc``, the mean arrival behind each number in a comment), so a plain STA session loads them (``make view-sdc-check``). They are written at the 150 MHz grade's clocks. A chip at 133.3 MHz sets ``clk_core`` to 7.5 ns with the same port delays in ns, which are absolute, and the setup uncertainties of release 1.4's constraints (flow/rpr_fsu_func.sdc).

Release 3.0, the 1,024-entry group filter
-----------------------------------------

Release 3.0 is release 2.0 with a 1,024 x 32 group filter (RM_IHPSG13_1P_1024x32_c2_bm_bist) on an outline of its own, rebuilt from synthesis in variant ``filter1024``. It is not signed off: its first whole run (run signoff_twentyfirst, commit 6b5d281, runs/signoff_twentyfirst.rst) missed setup by 0.281 ns at the slow corner, and the run of its timing patch missed by more (doc/releases.rst). The figures below are those of run signoff_twentyfirst and stand for that commit's database. A chip that plans for the derivative can take the outline, pins and clocks from here, while timing and power may still change with the patched layout.

========= =================== ===================== ========================================
area      width x height (um) lower left (um)       note
========= =================== ===================== ========================================
die       1,453.92 x 2,029.86 0, 0                  2,951,254 um2
core      1,433.76 x 2,007.18 10.08, 11.34          rows of 3.78 um, sites of 0.48 um
========= =================== ===================== ========================================

The pins keep release 2.0's sides, order and layers and are spread over the new edges by the same rules, so every pin moves and the abstract LEF is new. The pin table below is generated from run signoff_twentyfirst's final database by ``make pin-table FLOW_VARIANT=filter1024``. The supply pins are the TopMetal1 straps, with release 2.0's widths and pitches over the larger die.

The function differs from release 2.0 in the group filter alone. A multicast's filter position is a 10-bit word and a 5-bit bit taken from all 16 bits of ``fold(d)`` (interface chapter, Hashes), so a chip's driver that fills the filter must use the derivative's hash. A configuration request to target 5 takes its entry from bits 9:0 of the address word (0 to 1,023) and is refused with any of bits 15:10 set. Every other target is unchanged and is still refused above 255. The clocks, port budgets, resets and test modes are release 2.0's.

On the typical workload at the grade's clocks the block drew 45.658 mW, 10.255 mW of it in the clock network, and the static IR drop was 0.064% with ideal supplies at the TopMetal1 pins. The latest clock sinks at the slow corner were 2.446 ns (``clk_core``) and 2.456 ns (``clk_ringlet``), with 0.366 ns between clocks, and the model check agreed with the block within 1.0 ps at every corner. The hand-off SDCs of the derivative carry each mode for each corner with the port delays as numbers (``make filter1024-view-sdc``), so that they load in a plain STA session, and ``make filter1024-view-sdc-check`` reads them so.

The port margins of run signoff_twentyfirst at the grade's clocks:

.. include:: integration_margins_3_0.rst

.. include:: integration_pins_3_0.rst

Release 2.0, the 150 MHz grade
------------------------------

Release 2.0 is release 1.4's function for the chip's faster grade, rebuilt from synthesis in variant ``grade150``. It is signed off (commit d2bd205, run signoff_twentieth, runs/signoff_twentieth.rst and runs/release_2_0.rst) and carries both faults that release 2.1 mends; release 2.1 replaces it for the 150 MHz grade and release 1.4 for the 133.3 MHz grade. The figures below are those of run signoff_twentieth, and its views are written by ``make views`` into build/views_grade150.

================= ============ ======================== =================
clock             period (ns)  setup uncertainty (ns)   hold uncertainty
================= ============ ======================== =================
``clk_core``      6.667        0.200                    0.05
``clk_ringlet``   13.334       0.400                    0.05
``clk_cfg``       26.668       0.800                    0.05
``scan_clk``      40.0         1.2                      0.05
================= ============ ======================== =================

``clk_ringlet`` and ``clk_cfg`` come from the same divider as in release 1.4, and the constraints are in flow/grade150/rpr_fsu_func.sdc, with shift and capture unchanged. The port budgets stay in absolute ns (ringlets 6.0, client 3.4, configuration 15.0, pass-through 4.1, resets and test ports as before), because the neighbours' delays do not change with this block's clock.

What does not change: pins, pin order, pin layers and places, outline, supply pins, resets, test modes, scan ports and the block grid are release 1.4's, and the abstract LEF is byte for byte release 1.4's (``make grade150-lef``). No port's cycle behaviour and no register changes. The timing models are written at the grade's clocks, one corner a session, and the model check passed within 0.8 ps at each corner. The spare islands are release 1.3's, and no Metal2 of a net outside an island lies within 0.35 um of a spare gate's pin (runs/spare_cells_2_0.rst), so a later metal-only change can reach every spare gate.

What changes for the chip: the timing models, the clock arrivals (means at the slow corner 2.073 ns for ``clk_core``, 2.099 ns for ``clk_ringlet`` and 2.153 ns for ``clk_cfg``, the latest sinks 2.559, 2.510 and 2.460 ns), the power and the port margins. On the typical workload at the grade's clocks the block draws 47.255 mW, 10.259 mW of it in the clock network, and the static IR drop is 0.096% with ideal supplies at the TopMetal1 pins. Func setup is met by +0.104 ns at the slow corner and hold by +0.039 ns in every mode and corner. The client inputs keep the least setup margin, 0.346 ns on ``client_copy_ready``.

.. include:: integration_margins_2_0.rst

Release 1.4
-----------

Release 1.4 is signed off and was the release to integrate for the 133.3 MHz grade until release 2.1, which mends two faults that it carries (commit 65c4755, run signoff_sixteenth, runs/signoff_sixteenth.rst, runs/eco_status_write.rst and runs/release_1_4.rst). It changes one answer of the configuration handler. A write to the read-only ``status`` register (target 0, address 6) was answered with status 0 (done) up to release 1.3, and from release 1.4 it is refused with status 1, as a write to targets 6 to 8 is. Its data word is still taken, so the request length and ``cfg_in_ready`` are as before, and the write changes nothing in either release. Software that writes ``status`` must take status 1 as the answer. Reads of ``status`` and every other request are answered as before (interface chapter, Request and Registers).

The change is made on release 1.3's routed database by metal layers alone, with four spare gates of release 1.3's spare islands. No cell is added, removed, moved or resized, and sign-off's frozen check holds the ports, pins, pin order, outline, clock trees, placement and base layers of release 1.3, and its wires and vias on Via4, Metal5, TopVia1 and TopMetal1. A chip that has taken release 1.3's base masks needs these masks again (``make mask-list``, XOR of the two GDS files per layer), and every other mask is release 1.3's:

============== ==== ==============
layer          GDS  XOR area (um2)
============== ==== ==============
Metal1         8/0  0.011
Via1           19/0 0.217
Metal2         10/0 264.564
Via2           29/0 4.368
Metal3         30/0 443.760
Via3           49/0 2.310
Metal4         50/0 205.964
============== ==== ==============

The abstract LEF is byte for byte release 1.3's. The timing models, netlist, SPEF and SDC are written again by ``make views`` into build/views_status_write, and the model check passed within 1.1 ps at each corner. The clock report gives release 1.3's arrivals and skews to within 0.001 ns at both corners (runs/signoff_sixteenth.rst), so release 1.3's clock table below stands. On the typical workload the block draws 42.958 mW, 9.190 mW of it in the clock network. Func setup is met by +0.091 ns at the slow corner and hold by +0.048 ns in every mode and corner, as in release 1.3. The used spares are marked in runs/spare_cells.rst. Thirty-six islands are untouched, and the four used islands keep their other gates for later changes.

The port margins of run signoff_sixteenth, generated like the table under Port budgets. They differ from release 1.3's by at most 1 ps, on the configuration ports:

.. include:: integration_margins_1_4.rst

Release 1.3
-----------

Release 1.3 is signed off (commit 012a29d, run signoff_fifteenth, runs/signoff_fifteenth.rst and runs/release_1_3.rst), and release 1.4 replaces it for integration. It rebuilds release 1.1.1's function from synthesis with a clock tree built by plan, spare cell islands and planned buffer trees on the scan enable, resets and holds (specification, Clock trees). Its views are written by ``make views`` into build/views_planned, and they replace release 1.1.1's for the chip.

What did not change: pins, pin order, pin layers and places, outline, supply pins, clocks, resets, test modes, scan ports, constraints and port budgets are release 1.1.1's, and the abstract LEF of run signoff_fifteenth is byte for byte release 1.1.1's. The block grid is release 1.2's, with Metal5 straps across the core between the Metal1 rails and the TopMetal1 straps, which stay the supply pins.

What changed for the chip: the timing models, written from the new placement and tree, and the clock arrivals, power and IR drop below. The scan chains hold 40 spare flops more (6,958 flops in eight chains), each in its own domain's chains. The spare islands (runs/spare_cells.rst) are for metal-only changes of the block.

=============== ====================== ====================== ====================== ============================
domain          mean, slow (ns)        mean, typical (ns)     mean, fast (ns)        latest sink, slow / fast (ns)
=============== ====================== ====================== ====================== ============================
``clk_core``    2.096                  1.345                  0.908                  2.512 / 1.081
``clk_ringlet`` 2.124                  1.360                  0.913                  2.549 / 1.112
``clk_cfg``     2.261                  1.480                  1.017                  2.638 / 1.166
=============== ====================== ====================== ====================== ============================

The means are those of ``make model-check`` (the timing model against the block within 1.1 ps at each corner), and the latest sinks those of ``make clock-report``, both on sign-off's extraction of run signoff_fifteenth's final database. The skew within each domain is at most 0.427 ns at the slow corner and 0.216 ns at the fast one, and 0.421 and 0.222 ns between clocks, within the release's limits of 0.55 and 0.45 ns; every latest sink lies within 2.65 ns (``clk_core``) and 2.95 ns (divided clocks) at the slow corner. On the typical workload the block draws 42.954 mW, 9.189 mW of it in the clock network (release 1.1.1: 50.0 and 13.67 mW). The static IR drop is 0.077% (0.92 mV) on the worst rail with ideal supplies at the TopMetal1 pins. Func setup is met by +0.091 ns at the slow corner and hold by +0.048 ns in every mode and corner.

The port margins of run signoff_fifteenth, generated like the table under Port budgets:

.. include:: integration_margins_1_3.rst

Release 1.2
-----------

Release 1.2 is a rebuild of release 1.1.1's function from synthesis, and it is not signed off (runs signoff_eighth and signoff_ninth, runs/signoff_ninth.rst). Its views are written by ``make views`` into build/views_recovery, but they are not for integration. What follows says what release 1.2 would change for the chip, as run signoff_ninth measured it.

Pins, pin order, outline, supply pins, clocks, resets, test modes, constraints and port budgets are those of release 1.1.1, and the abstract LEF of run signoff_ninth is byte for byte release 1.1.1's. The block grid gains Metal5 straps across the whole core, 1.0 um wide, every 37.8 um for each net, between the Metal1 rails and the TopMetal1 straps, which stay the supply pins. The static IR drop on that grid was 0.111% (1.33 mV) on the worst rail at 48.254 mW, with ideal supplies at the TopMetal1 pins as before. The timing models change with the new placement. The mean clock arrivals at the slow corner were 2.351 ns (``clk_core``), 2.323 ns (``clk_ringlet``) and 2.370 ns (``clk_cfg``), and at the fast corner 1.045, 1.026 and 1.044 ns (``make model-check``, 1.4 ps worst difference at the slow corner, 1.5 ps at the fast). The port margins of that run are in doc/integration_margins_1_2.rst, generated like the table under Port budgets; the client inputs keep the least setup margin, 0.355 ns against 0.652 ns in the first attempt. The run met func setup (+0.078 ns) and hold (+0.042 ns) in every mode and corner, but its clock tree misses the release's own limits at the slow corner (0.693 ns of skew in ``clk_core``, 0.640 ns between clocks), and it misses the release's goals for the cell count and power.

Release 1.1.1
-------------

Release 1.1.1 has the function of release 1.1: a frame that rule 5 rejects as a duplicate does not count ``hop_mismatch``. It is the same ECO on release 1.0's routed database, one gate for each ringlet in sites that held fill, with the gates in other fill sites and a route that changes only the six nets that the gates touch (runs/eco_hop_mismatch_1_1_1.rst). Pins, pin order, outline, supply pins, clocks, resets, test modes and scan chains are those of releases 1.0 and 1.1, and sign-off's frozen check held the pins, the clock trees, the placement of every cell of release 1.0 and the wires of every other net. The views were written again from release 1.1.1's final database, keep release 1.1's ports and arcs, and replace release 1.1's.

Release 1.1
-----------

Release 1.1 changes the function alone. A frame that rule 5 rejects as a duplicate no longer counts ``hop_mismatch`` (interface chapter, Receive decision). The change is an ECO on release 1.0's routed database that adds one gate for each ringlet in sites that held fill. Pins, pin order, outline, supply pins, clocks, resets, test modes and scan chains are those of release 1.0, and sign-off's frozen check holds the pins, the clock trees and the placement of every cell of release 1.0. The views keep release 1.0's ports and arcs.

The timing models of release 1.1 are not those of release 1.0 with a gate added. Release 1.0's models and model-check figures were written with a plain SPEF read, which left 2,039 gated clock nets without their parasitics, so their clock arrivals were too early. Release 1.1's views read each corner's SPEF as the flow does. The mean arrivals rise by 0.021 to 0.123 ns and the clock tree arcs by up to 0.098 ns, and the chip must take release 1.1's models even for a block built from release 1.0.

Outline
-------

The outline is fixed (specification, Floorplan). The die's lower left corner is the origin of the abstract.

========= =================== ===================== ========================================
area      width x height (um) lower left (um)       note
========= =================== ===================== ========================================
die       1,404.96 x 1,961.82 0, 0                  2,756,263 um2
core      1,384.80 x 1,939.14 10.08, 11.34          rows of 3.78 um, sites of 0.48 um
========= =================== ===================== ========================================

The margin between the core and the die holds the pins and no cell.

Pins
----

The signal pins are 0.20 um wide and 0.72 um deep, on Metal2 on the north and south edges and on Metal3 on the west and east edges. The ringlets are on the west edge, the client ports, clock, resets and test ports on the east edge, the configuration network and ``pass_in`` on the north edge, and ``pass_out`` on the south edge. The table below is generated from the final database by ``make pin-table`` (flow/pin_table.tcl) and must not be edited by hand.

.. include:: integration_pins.rst

Clocks
------

``clk_core`` (133.3 MHz, 7.5 ns) is the block's only functional clock port. The clock unit makes ``clk_ringlet`` (66.7 MHz) and ``clk_cfg`` (33.3 MHz) from it inside the block. Both rise on the first ``clk_core`` rising edge after the divider leaves reset, and every fourth ``clk_core`` rising edge is a rising edge of all three clocks (Interface, Clocks, resets and test). A neighbour that divides the same ``clk_core`` from the same reset is therefore in phase with the block. The ringlet ports are timed on ``clk_ringlet`` and the configuration ports on ``clk_cfg``. Every other functional port is on ``clk_core``.

``clock_phase[1:0]`` tells a neighbour where the ``clk_core`` cycle lies in the divider's period. It comes from a ``clk_core`` register and is timed like a client output.

=============== ====================================== ============================
``clock_phase`` ``clk_core`` cycle                     rising edge at its start
=============== ====================================== ============================
0               starts at a common edge of all three   ``clk_ringlet``, ``clk_cfg``
1               second                                 none
2               third                                  ``clk_ringlet``
3               fourth, and while the divider is reset none
=============== ====================================== ============================

Only ``rst_n`` resets ``clock_phase``, so a domain reset never moves it.

Insertion delay
~~~~~~~~~~~~~~~

Neighbours on the same tree balance to the mean clock arrival at each domain's registers, because the port budgets count from it. The table gives that mean from ``make model-check`` and the latest sink from ``make clock-report``, both on sign-off's extraction. Inside the block every domain leaves the root through the same clock gate cell (specification, Clocks), so the three domains track each other over the corners.

=============== ====================== ====================== ====================== ============================
domain          mean, slow (ns)        mean, typical (ns)     mean, fast (ns)        latest sink, slow / fast (ns)
=============== ====================== ====================== ====================== ============================
``clk_core``    2.234                  1.454                  0.997                  2.602 / 1.161
``clk_ringlet`` 2.303                  1.500                  1.037                  2.826 / 1.302
``clk_cfg``     2.304                  1.494                  1.024                  2.646 / 1.186
=============== ====================== ====================== ====================== ============================

Every latest sink lies within the specification's insertion limits (2.7 ns for ``clk_core``, 3.0 ns for the divided clocks) at both corners, and the skew within each domain and between clocks meets 0.6 and 0.5 ns, with 13 ps left between clocks at the slow corner (``make clock-report``, run signoff_seventh, equal to release 1.0's). The timing model gives the ``clk_core`` tree as clock tree arcs on the ``clk_core`` pin, at nominal delay: 2.005 to 2.393 ns slow, 1.292 to 1.565 ns typical and 0.868 to 1.078 ns fast (rising edge).

Divided ports in the model
~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing model has one clock pin, ``clk_core``, and every arc is related to it. An arc of a ringlet port or ``rst_ringlet_n`` counts from the ``clk_core`` edge that is a ``clk_ringlet`` rising edge, and an arc of a configuration port or ``rst_cfg_n`` from the edge that is a ``clk_cfg`` rising edge. The chip's constraints must therefore give these paths the divided clock's period. Between a neighbour's ``clk_ringlet`` register and a ringlet pin of the model, ``set_multicycle_path 2 -setup`` and ``set_multicycle_path 1 -hold`` apply, counted on the ``clk_core`` side (``-end`` into the block, ``-start`` out of it). Paths to and from the configuration pins take 4 and 3 in the same way.

Port budgets
------------

The specification gives every functional port an input or output delay outside the block, counted from the mean clock arrival of the port's clock (specification, Port budgets). Every input is driven by sg13g2_buf_4 and every output carries 10 fF in the block's own sign-off.

The table gives the margin left against each budget on the sampled ports of ``make model-check``, with 5% OCV and the specification's uncertainty. The setup margin of an input is the port clock's period less the setup uncertainty, the budget, the mean arrival and the block's setup requirement at the pin. That of an output is the period and the mean arrival less the budget, the uncertainty and the clock-to-output delay. The hold margin of an input is the mean arrival less the hold requirement and 50 ps, and that of an output is the early clock-to-output delay less the mean arrival and 50 ps. Like the timing model, these figures leave out the driving cell, so a port driven by sg13g2_buf_4 has somewhat less setup margin.

The table below is generated by scripts/port_margins.py from the block's OCV figures and the mean arrivals that ``make model-check`` wrote for the slow and fast corners, and must not be edited by hand.

.. include:: integration_margins.rst

The margins are those of run signoff_seventh, on the final database of release 1.1.1, and every sampled port meets its budget at both corners.

Pass-through bus
~~~~~~~~~~~~~~~~

``pass_in[143:0]`` to ``pass_out[143:0]`` is exactly two ``clk_core`` cycles. A word that the traffic manager launches on edge n - 1 is sampled at ``pass_in`` on edge n, stands at ``pass_out`` after edge n + 1 and is taken by the mapper on edge n + 2 (Interface, Traffic manager bus). Each side has 4.1 ns outside the block. Inside, ``pass_in`` to the first register and the second register to ``pass_out`` have 3.175 ns each at the slow corner (specification, Timing budgets), met with the margins in the table. Both registers are cleared by the ``clk_core`` domain reset, which holds ``pass_out`` at 0.

Resets
------

``rst_n`` is the block reset. The chip asserts it asynchronously and releases it on a ``clk_core`` rising edge. It resets the divider and all three domains. ``rst_core_n``, ``rst_ringlet_n`` and ``rst_cfg_n`` reset one domain each and are synchronous to that domain's clock. The minimum lengths are the Interface chapter's (Resets), in ``clk_core`` cycles:

================== ======= ===============================================
reset              minimum reason
================== ======= ===============================================
``rst_n``          8       two ``clk_cfg`` cycles, so every synchronizer samples it
``rst_core_n``     2       two ``clk_core`` cycles
``rst_ringlet_n``  4       two ``clk_ringlet`` cycles
``rst_cfg_n``      8       two ``clk_cfg`` cycles
================== ======= ===============================================

At power-up, ``rst_n`` is asserted with ``clk_core`` running and released first. The divider starts on the first ``clk_core`` rising edge after its own synchronizer releases it, and that edge is a common rising edge, so ``clock_phase`` reads 3 until then and 0 in the cycle that follows. The domain resets may be held with ``rst_n`` or left high. No order is needed between them, because a queue between two domains reopens only when the side leaving reset has seen the other side drained (specification, Queue handshake).

A domain reset takes effect in two steps on its own clock. At the first edge at which the port is sampled low the domain is held, and at the next edge it is cleared. The domain leaves reset on the second edge at which the port is sampled high. While a domain is in reset, its ports take no transfer and offer none:

================= ============================================================================
domain in reset   at the ports
================= ============================================================================
``clk_ringlet``   received beats are discarded, transit and add ports idle (valid low)
``clk_core``      ``client_add_ready`` and ``client_copy_valid`` low, ``pass_out`` 0
``clk_cfg``       ``cfg_in_ready`` and ``cfg_out_valid`` low
================= ============================================================================

The other two domains go on. The frames that a reset of one domain alone cuts or loses, and how the add and copy queues drain and reopen, are given in the Interface chapter (Resets, One domain alone). Note that a ``clk_core`` reset alone ends a frame in progress at a ringlet add port with one beat that has last set, data 0 and bytes 0, which the next station discards as a bad frame, and that a ``clk_cfg`` reset alone clears ``configured``, so ``client_add_ready`` stays low until the configuration is written again.

Test mode
---------

The block is full scan with eight chains. In test mode the root multiplexer puts every flop, the divider's included, on ``scan_clk``, so ``clk_core`` is not used, and the reset synchronizers are replaced by ``rst_n``, which the tester must hold high. ``scan_en`` at 1 shifts the chains, opens every clock gate and forces every SRAM enable off (Design for test).

========== ============= =========== ============== ============ ============================================================
mode       ``test_mode`` ``scan_en`` clock          constraints  port delays
========== ============= =========== ============== ============ ============================================================
func       0             0           ``clk_core``   func SDC     as under Port budgets, test ports 3.0 ns on ``clk_core``
shift      1             1           ``scan_clk``   shift SDC    every port but ``scan_clk``, 12.0 ns on ``scan_clk``
capture    1             0           ``scan_clk``   capture SDC  as in shift
========== ============= =========== ============== ============ ============================================================

``scan_clk`` runs at 25 MHz (40 ns) with 1.2 ns of setup and 50 ps of hold uncertainty. The chains below were traced by the scan shift script on the final database of run signoff_seventh. No chain mixes clock domains, and none ends on a synchronizer's first stage. The scan shift simulation on that final netlist shifted all eight chains with no mismatch.

===== =============== ====== =============== ================
chain domain          length scan input      scan output
===== =============== ====== =============== ================
0     ``clk_core``    1,107  ``scan_in[0]``  ``scan_out[0]``
1     ``clk_core``    1,107  ``scan_in[1]``  ``scan_out[1]``
2     ``clk_core``    1,107  ``scan_in[2]``  ``scan_out[2]``
3     ``clk_ringlet`` 837    ``scan_in[3]``  ``scan_out[3]``
4     ``clk_ringlet`` 837    ``scan_in[4]``  ``scan_out[4]``
5     ``clk_ringlet`` 837    ``scan_in[5]``  ``scan_out[5]``
6     ``clk_ringlet`` 834    ``scan_in[6]``  ``scan_out[6]``
7     ``clk_cfg``     252    ``scan_in[7]``  ``scan_out[7]``
===== =============== ====== =============== ================

The 6,918 flops of the final database are all on a chain. A full load takes 1,107 shifts, 44.3 us at 25 MHz. The capture mode is timed by sign-off but not simulated, and no fault coverage has been measured.

Power
-----

The block has one supply, VDD at 1.2 V, with VSS. Its supply pins are the TopMetal1 straps in the pin table, 5.00 um wide and running north to south over the whole core height, with VDD and VSS alternating every 37.8 um. Below them, the rows' Metal1 rails reach the straps through via stacks, and Metal5 straps (2.0 um at a 40 um pitch) run east to west over the SRAMs, where they join the macros' Metal4 supply pins. The block has no ring and nothing on TopMetal2. The chip connects its TopMetal2 grid to the straps with vias where its straps cross them.

The static IR drop limit is 3% of 1.2 V (36 mV) per rail, and it is the block's own share. The chip's drop comes on top of it. Run signoff_seventh measured 0.80 mV (0.067%) on the worst rail at 50.0 mW, the power of the testbench's sustained workload at the typical corner. The supplies were ideal along the whole length of every TopMetal1 strap, so the block's figure takes 2.2% of its budget on that model. The feed points where the chip's TopMetal2 straps cross the TopMetal1 straps have not been modelled, and the drop will be larger with them.

Keep-outs and routing layers
----------------------------

======================= =============================================================================
layer                   use over the block
======================= =============================================================================
Metal1 to Metal5        the block's signals and grid, obstructed over the whole die in the abstract
TopMetal1               the block's supply straps (the VDD and VSS pins), the space between them obstructed
TopMetal2               free for the chip, which must cross the TopMetal1 straps with its grid
======================= =============================================================================

The chip must not route over the block below TopMetal2 and must connect every signal pin at its edge on its own layer. The chip has no routing channel around the block, which is why the traffic manager's bus crosses it. Signal pins keep 20 um from every corner of the die.

Views
-----

``make views`` writes every view from the final database into build/views, one corner a session for the timing model; ``make views FLOW_VARIANT=planned`` writes release 1.3's into build/views_planned (the views to integrate, from the final database of run signoff_fifteenth, with the same files as below), and ``make views FLOW_VARIANT=hop_mismatch`` writes release 1.1.1's into build/views_hop_mismatch. The sizes and estimates named in the table come from the final database of run signoff_seventh. ``make model-check`` compares the timing model with the block after ``make views``, and ``make pin-table`` writes the pin table above.

=============================================== ========================================= ==================================================================
file                                            content                                   source and estimate
=============================================== ========================================= ==================================================================
``rpr_fsu.gds``                                 layout                                    KLayout stream of the final DEF with the cells' and SRAMs' layouts
``rpr_fsu.lef``                                 abstract                                  write_abstract_lef, with the TopMetal1 cover cut back to leave the straps as pins
``rpr_fsu_slow.lib``                            timing model, 1.08 V, 125 C               func mode, slow SPEF, no driving cell, one corner loaded
``rpr_fsu_typ.lib``                             timing model, 1.2 V, 25 C                 as slow, typical SPEF
``rpr_fsu_fast.lib``                            timing model, 1.32 V, -40 C               as slow, fast SPEF
``rpr_fsu.v``                                   final netlist without fill                written by the final stage
``rpr_fsu_slow.spef``, ``_typ``, ``_fast``      parasitics of each corner                 sign-off's extraction rules and each corner's capacitance scale
``rpr_fsu_func.sdc``, ``_shift``, ``_capture``  constraints of each mode                  the flow's own, read with the netlist and SPEF
=============================================== ========================================= ==================================================================

The timing model is an abstract of the block and an estimate. Each arc agrees with the block's own timing on the same parasitics within 1.2 ps at every corner (``make model-check``, 148 figures on 48 ports, tolerance 20 ps). The tolerance covers the model's interpolation between its load points and is well below the 50 ps hold uncertainty, so a lost arc, a wrong corner or a wrong clock shows. The model has these limits:

- It holds nominal delays, because write_timing_model leaves out the block's 5% OCV. A cell delay derate at the chip applies to the model's clock-to-output arcs as to any cell's, so the chip's own OCV covers them (the block's OCV added up to 0.233 ns to them at the slow corner on the database of run signoff_second). The setup and hold requirements are timing checks, which a cell delay derate leaves unchanged. On the database of run signoff_second, OCV added up to 0.465 ns to a setup requirement and 0.284 ns to a hold requirement at the slow corner, and 0.187 and 0.123 ns at the fast corner. The chip must keep this margin at the block's inputs or time the block from its netlist and SPEF.
- It gives one clock-to-output delay for each output, which serves for hold as well, because every output is driven from one register and its shortest and longest paths differ by at most 8 ps.
- Its arcs count from the ``clk_core`` pin and hold the block's clock tree, for a chip that times with propagated clocks. With an ideal clock, OpenSTA takes the clock tree arcs out of them, the longest from a clock-to-output delay and the shortest into a setup requirement.
- It covers the func mode only. Shift and capture are timed with the netlist, the SPEF and the shift and capture constraints.
- The SRAMs inside are timed from the kit's Liberty views, whose fast view is characterised at -55 C against the cells' -40 C.

The constraint files source the sign-off command's sdc.tcl for the mean clock arrival (``at_mean_arrival``), so they can be read only where that command is installed. They name the block's own pins and ports and are meant for timing the block flat within the chip.

Open items
----------

Run signoff_seventh passed every sign-off check, setup and hold in every mode and corner, slew, capacitance, fanout, clock pin slew, port register skew, DRC, LVS, antennas, the ECO's goals and the gate-level runs included, and the project's clock report met every limit at both corners. These items are not sign-off misses, but the chip must know them:

====================================== ==========================================================================================
item                                   figure and run
====================================== ==========================================================================================
skew between clocks, slow              0.487 ns against 0.5, 13 ps left (make clock-report, signoff_seventh); a run of the same flow with a raised pad floor missed by 3 ps (runs/clock_pad_floor.rst)
IR drop feed points                    measured with ideal supplies along the straps, not at the chip's TopMetal2 crossings
timing model                           setup and hold requirements without the block's OCV (see Views)
====================================== ==========================================================================================
