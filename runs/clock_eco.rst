Clock stage on the routed database
==================================

State: the routed database of build E of the third clock tree (``5_2_route.odb``, before any ECO), taken through the new clock stage (``flow/clock_eco.tcl``, ``make clock``) into ``5_3_clock.odb``, which the ECO now takes as ``ROUTED``. Every figure below is from ``make clock-report`` on the named database (sign-off's extraction, one corner a session) and from a typical-corner session on the same extraction that lists every register and SRAM clock pin whose slew exceeds 150 ps. All runs used 4 threads.

Cause
-----

On sign-off's extraction the slow corner missed for two reasons. The long tail of ``clk_ringlet`` came from a few clock nets of the gate tree whose branches run across the macro column. ``clknet_2_0_0_clk_ringlet`` (fanout 10, 697 fF) reached the add buffer's output gate in ringlet 1 with 0.42 ns of wire and a slew of 0.82 ns, and the weak ``sg13g2_slgcp_1`` then took 0.53 ns::

   1.785 ^ clkbuf_2_0_0_clk_ringlet/X (sg13g2_buf_16)
   2.208 ^ u_ringlet1_add_buffer/u_output_gate/u_cell/CLK (sg13g2_slgcp_1)
   2.740 ^ u_ringlet1_add_buffer/u_output_gate/u_cell/GCLK (sg13g2_slgcp_1)
   3.210 ^ u_ringlet1_add_buffer/add_data[44]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)

The same kind of branch gave the 8 clock pins over 150 ps at the typical corner (``u_ringlet0_receive/hold_data[0][167]`` at 356 ps on ``clknet_6_25__leaf_clk_ringlet_regs``). The insertion delay of every sink also carried 0.28 ns of the ``sg13g2_buf_4`` port buffer, which drives the 141 fF trunk to the clock unit.

Fix
---

The stage reads the wires from sign-off's extraction at the slow corner and walks the clock network from the port. On every net driven by a clock buffer, a load whose slew exceeds 0.30 ns (0.18 ns for a register or SRAM pin, which is about 150 ps at the typical corner) is taken off the net. Such loads are grouped within 150 um, and each group gets an ``sg13g2_buf_16`` halfway between the driver and the group. The port buffer becomes an ``sg13g2_buf_16``. The pass added 28 buffers, and the reroute of its 43 nets also mended the 64 antenna violations that the routed database already had.

Old antenna diodes on the changed nets are removed. The antenna repair names a new diode by the count of diodes, so a removed diode made the next name collide and crashed the repair (signal 11 in ``RepairAntennas::setDiodeLoc``), which was reproduced with one diode removed. The stage renames the last diodes into the gaps. The reroute now also clears the ``eco_reroute`` marks, so that the ECO reroutes only its own nets.

Results
-------

Slow corner, insertion range and skew within each domain, and the worst skew between clocks, in ns:

================ ======================= ======================= ======================= ==============
database         clk_core                clk_ringlet             clk_cfg                 between clocks
================ ======================= ======================= ======================= ==============
5_2_route        2.301-2.757, 0.456      2.472-3.210, 0.738      2.399-2.686, 0.287      0.822
wires pass       2.081-2.531, 0.451      2.187-2.938, 0.751      2.199-2.485, 0.286      0.770
balance, table   2.269-2.774, 0.505      2.299-2.909, 0.610      2.301-2.587, 0.286      0.533
balance, timed   2.290-2.876, 0.586      2.340-3.075, 0.735      2.304-2.590, 0.286      0.636
limit            2.7, 0.6                3.0, 0.6                3.0, 0.6                0.5
================ ======================= ======================= ======================= ==============

Fast corner, in ns, and the clock pin slew at the typical corner:

================ ================== ================== ================== ============== ===================
database         clk_core           clk_ringlet        clk_cfg            between clocks typical pins > 150 ps
================ ================== ================== ================== ============== ===================
5_2_route        0.979-1.218, 0.239 1.010-1.500, 0.490 1.044-1.197, 0.152 0.493          8, worst 356 ps
wires pass       0.910-1.144, 0.234 0.955-1.378, 0.423 0.979-1.131, 0.152 0.443          none, worst 124 ps
balance, table   0.964-1.232, 0.268 1.013-1.363, 0.350 1.023-1.175, 0.152 0.296          none, worst 124 ps
balance, timed   0.970-1.277, 0.307 1.061-1.488, 0.427 1.024-1.176, 0.152 0.403          none, worst 125 ps
================ ================== ================== ================== ============== ===================

The wires pass is the committed stage (``CLOCK_ECO_PASSES := wires``), run by hand on the code of commit a5a5843. It meets both insertion limits at the slow corner, every fast-corner limit and the typical clock pin slew. The skew within ``clk_ringlet`` (0.751 ns) and between clocks (0.770 ns, ``u_clock_reset/u_core_reset/running`` to ``u_ringlet1_add_buffer/add_data[44]``) still miss at the slow corner. The new branch buffer in front of the ringlet 1 output gate gave the gate a sharp edge (0.10 ns), but the wire from ``clkbuf_2_0_0_clk_ringlet`` to the buffer, placed halfway inside the macro column, still took 0.27 ns, so that tail only moved by the port buffer's gain.

Padding pass
------------

A second pass (``balance``) pads early branches on the re-extracted arrivals of the first. Its target is the common median, or 0.33 ns below the latest sink where that is later, and each branch whose latest sink leads the target gets a chain of buffers or delay cells in front of it. It was tried twice and is left out of the stage:

- With a fixed table of cell delays (``balance, table``, 147 cells on 71 branches) the skews came close, but an ``sg13g2_dlygate4sd1_1`` in front of ``clkbuf_regs_2_`` added 0.55 ns where 0.30 was expected, and the ``clk_core`` insertion rose to 2.774 ns.
- With each chain timed in the session after insertion (``balance, timed``, the stage's code at the time of ``make clock``, 163 nets), the in-session estimate agreed with the table within 0.012 ns on average, but the routed result was later by up to 0.35 ns (``clk_core`` 2.876 ns, ``clk_ringlet`` 3.075 ns). The session times the changed nets without their extracted wires, so its estimate is not fit to decide padding.

``make clock`` was run once with ``CLOCK_ECO_PASSES := wires balance`` (``make -o .../5_2_route.odb NUM_CORES=4 CLOCK_ECO_DIR=... clock``) and took 32 minutes at 4 threads: about 23 minutes for the wires pass reroute with its two antenna rounds and 8 minutes for the padding pass reroute. The wires pass alone takes about 25 minutes. The rule with the wires pass alone was not run through ``make`` again after the passes were cut to ``wires``.

Lift pass
---------

State: the routed database of the wires pass of run signoff_fourth (``clock_eco/wires_routed.odb`` of that clean build of 308a84a), taken through the lift pass by ``flow/clock_eco.tcl`` with ``CLOCK_ECO_PASS=lift`` on the extraction of that database, rerouted by ``flow/eco_route.tcl`` and judged by ``flow/clock_report.tcl`` at each corner, all at 8 threads. The first try was built by ``make clock`` with the pass list cut to ``lift``. The later tries ran the same three scripts by hand into a scratch folder, since an ECO run held the build folder. The committed stage runs ``wires lift`` from ``5_2_route.odb``, which gives the same input to the lift pass.

Cause. On sign-off's extraction in signoff_fourth the late ``clk_ringlet`` sinks came from three kinds of branch, read from the clock paths of the latest sinks and from a count of the sinks over 2.80 ns grouped by the worst wire on their path:

- long shared wires: ``clknet_2_0_0_clk_ringlet`` carries 429 fF of wire to eight loads, and its far loads saw 0.23 to 0.34 ns of wire and slews up to 0.66 ns. The ringlet 1 add buffer's gate branch (``clock_branch_11``) reached its input 0.28 ns after the driver, while the same branch of ringlet 0 on a straight wire took 0.04 ns. After that was mended, 105 of the 113 sinks over 2.80 ns hung on ``clock_branch_3`` (the ringlet 0 lookup's held gate), 0.14 ns behind ``clkbuf_2_2_0_clk_ringlet``.
- a leaf far from its tree: ``clkbuf_leaf_80_clk_ringlet_regs`` at x = 275 um hangs, through a wires-pass buffer, on ``clkbuf_6_25__f_clk_ringlet_regs`` at x = 907 um, 13 levels from the port with no long wire left, so its eight ``u_ringlet1_receive/hold_data[1]`` sinks arrive at 2.89 ns.
- crossings with early sinks: ``u_clock_reset/u_ringlet_reset/running`` (``clk_ringlet``, 2.66 ns) reaches ``u_ringlet0_add_buffer/write_index`` and ``u_copy_merge`` registers on the earliest ``clk_core`` leaves (2.12 to 2.15 ns), and the ``clk_cfg`` registers (from 2.24 ns) reach the late ringlet lookup registers, 0.52 ns after them.

Fix. The lift pass takes branches whose latest sink is over the target of the stage (2.622 ns here):

- a branch buffer whose wire from its driver takes 0.12 ns or more gets a copy of that driver beside the driver, on the driver's input net, and that copy drives it alone. Only a driver whose own input comes from a clock buffer is copied, and none of the branch's sinks may fall below the earliest sink.
- a late branch buffer moves to the clock buffer within 150 um that carries the same clock through the same gates, is not below it, has room under the fanout limit of 8 and brings its input at least 0.15 ns earlier on an estimate of 0.4 ps per um of wire. Deepest branches go first, none above or below a changed branch changes too, and none of its sinks may fall below the median.
- every leaf whose sinks are all earlier than 2.20 ns gets one ``sg13g2_buf_8`` in front of it, and the ``clk_cfg`` root delay chain one more stage (``cfg_delay_2``).

Slow corner, insertion range and skew in ns, and the worst skew of each failing crossing:

============================ ======================= ======================= ======================= ===============================================
database                     clk_core                clk_ringlet             clk_cfg                 crossings
============================ ======================= ======================= ======================= ===============================================
signoff_fourth, 6_final      2.110-2.599, 0.490      2.249-2.975, 0.726      2.247-2.544, 0.297      core to ringlet 0.754, cfg to ringlet 0.621
lift, wire limit 0.15        2.124-2.601, 0.478      2.256-2.915, 0.659      2.243-2.536, 0.293      ringlet to core -0.533, cfg to ringlet 0.615
lift, copies on a gate       2.124-2.601, 0.478      2.273-3.166, 0.893      2.243-2.536, 0.293      ringlet to core -0.529, cfg to ringlet 0.902
lift, moves                  2.124-2.601, 0.478      2.273-2.788, 0.515      2.243-2.536, 0.293      ringlet to core -0.525, cfg to ringlet 0.524
lift, committed              2.207-2.597, 0.390      2.273-2.804, 0.532      2.343-2.636, 0.293      none; worst core to ringlet 0.459
signoff_fifth, 6_final       2.196-2.602, 0.406      2.278-2.826, 0.548      2.348-2.646, 0.298      none; worst ringlet to core -0.487
limit                        2.7, 0.6                3.0, 0.6                3.0, 0.6                0.5
============================ ======================= ======================= ======================= ===============================================

The first try lifted two branches (``clock_branch_11`` and ``clkbuf_leaf_216_clk_ringlet_regs``) and met the ``clk_core`` to ``clk_ringlet`` limit. The second lowered the wire limit to 0.12 ns and added moves, but copied ``clkbuf_0_u_ringlet1_lookup/update_clk`` four times onto the output of its ``sg13g2_slgcp_1`` gate, which then drove four ``sg13g2_buf_16`` inputs, and its latest sink came in at 3.166 ns, against 2.788 ns in the next try, which made copies only where a clock buffer drives the net. The committed pass lifted four branches, moved eleven, put a buffer in front of seven leaves and added one chain stage. At the fast corner the committed database reads ``clk_core`` 0.947-1.160, ``clk_ringlet`` 1.001-1.295, ``clk_cfg`` 1.030-1.180 ns, and at most 0.260 ns between clocks. The clock report of the committed database passes at both corners, with 0.041 ns left under the tightest limit (``clk_core`` to ``clk_ringlet``). The reroute of the 33 marked nets took two antenna rounds and about 10 minutes. On the final database of run signoff_fifth, a clean build of commit 1edebc7 at 8 threads, the clock report on the clock stage's database (``5_3_clock.odb``, slow corner, 3 threads) gave the same figures as the committed try, and after the ECO the report passes at both corners with 13 ps left between clocks (last row; runs/signoff_fifth.rst). The ECO took 11 ps off the earliest ``clk_core`` sink, added 22 ps to the latest ``clk_ringlet`` sink and moved ``clk_ringlet`` to ``clk_core`` from -0.437 to -0.487 ns. A run with a raised ``clk_core`` pad floor lost its margin in the ECO's clock buffer split and missed by 3 ps (runs/clock_pad_floor.rst).

Not done
--------

The padding pass (``balance``) stays out of the stage. The lift pass reads each estimate from arrivals before any of its own changes, and the moves were judged only by the clock report after the reroute.
