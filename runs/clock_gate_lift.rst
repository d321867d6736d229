Late clock gates lifted in the tree stage
=========================================

State: the recovery variant's tree stage (``flow/recovery/cts.tcl``, a copy of the flow's with the step below) run alone by ``openroad -threads 4`` on ``3_3_repair.odb`` of an 8-thread recovery build at commit 39b0c83 (the clean checkout of run signoff_ninth, before its fast-forward), each trial into a folder of its own. Every figure is from ``flow/recovery/clock_report.tcl`` at the slow corner on the trial's ``4_1_cts.odb``, with placement parasitics as that script reads an unrouted database, so they show the tree's structure and not its routed delays.

Cause
-----

The tree builder is given every gated clock net and builds each net's tree on its own (the flow's tree stage, "trees by net"), so a functional clock gate hangs on a leaf net of its domain's tree like a register, and the gate's own tree then adds up to three buffer levels below it: a root buffer behind the weak ``sg13g2_slgcp_1``, a level of eight branch buffers and the leaves. On release 1.2's placement the registers behind three groups of gates were the latest of their domains at the tree stage, and again once routed (runs/signoff_eighth.rst, runs/clock_split.rst):

- ``u_ringlet0_lookup`` entry and capture gates (``clk_ringlet``): 3.17 to 3.39 ns on the routed database of a 4-thread build before the clock stage, against a domain bulk of 2.40 to 2.75 ns; the entry gate's CLK came at 2.46 ns from ``clknet_leaf_5_clk_ringlet``, and the three levels below it took 0.93 ns;
- the sixteen entry gates of ``u_ringlet0_add_buffer`` (``clk_core``), in the west strip, on two leaves fed over 800 um of trunk from ``clkbuf_2_2_0_clk_root``: 2.9 to 3.0 ns at the tree stage against a ``clk_core`` median of 2.73 ns;
- the entry gates of ``u_ringlet1_add_buffer`` (``clk_core``), 2.82 ns in trial cktrial's clock stage database.

The flow's tree stage pads leaves that are early against the common median, and nothing in it takes a late branch earlier. The clock stage on the routed database lifts branch buffers that sit at the end of a long shared wire, and not clock gates, so these subtrees set the late end of ``clk_core`` and ``clk_ringlet`` and with it the skew between clocks.

Change
------

After the builder and the fanout split, and before the domain delay and the leaf padding, each functional clock gate's latest sink is measured against its domain's median sink. For a gate later than the median by more than ``clock_gate_lift_margin``, each net above its leaf net whose driver is a tree buffer is a candidate, with the estimate of the gate's latest sink when driven from it: the latest sink less the arrival at the gate's CLK, plus the arrival at the candidate's driver, a buffer stage (``clock_gate_lift_stage``) and the wire from that driver to the gate at the clock stage's delay per um of clock wire (``clock_lift_wire_per_um``, 0.4 ps/um). Candidates that bring the gate nearer the median are taken nearest first. The gates that take the same net are shared out, latest first, into groups of at most the cluster size (8) within the gate cluster diameter (120 um) of the group's first gate, and each group gets one ``sg13g2_buf_16`` beside the net's driver that drives the group's CLK pins, so that the trunk gains one load and no wire. No net is taken to the fanout limit; a gate that finds no room tries its next candidate, or joins a lift buffer of an earlier round on the net. A leaf buffer that loses all its loads is removed. The step runs ``clock_gate_lift_rounds`` rounds, measured again each time, since a lift buffer loads its trunk and moves the other leaves on it. Each lift is logged as ``clock gate lift: GATE from NET to NET by BUFFER, latest sink, median, estimate``, and each gate's figures per round as ``clock gate lift round N``.

Trials
------

========================= =========================== ============ ================== ================== ==============
trial                     settings                    gates/bufs   clk_core           clk_ringlet        between clocks
========================= =========================== ============ ================== ================== ==============
flow's tree stage         none                        0 / 0        2.429-2.975, 0.546 2.441-3.229, 0.789 0.646
T1                        halfway, margin 0.15, 1     6 / 5        2.475-3.004, 0.529 2.473-3.031, 0.559 0.483
T2                        at driver, margin 0.10, 1   6 / 5        2.475-2.954, 0.479 2.512-3.009, 0.498 0.430
T3                        margin 0.05, 2 rounds       9 / 7        2.475-2.946, 0.472 2.495-3.009, 0.515 0.430
T4                        T3, joins earlier buffers   10 / 7       2.475-2.940, 0.465 2.495-3.009, 0.515 0.430
T5 (kept)                 wire in estimate, 0.0, 3    72 / 21      2.445-2.885, 0.440 2.397-3.009, 0.612 0.441
========================= =========================== ============ ================== ================== ==============

Columns: insertion range and skew in ns at the slow corner, placement parasitics; the clk_cfg domain was 2.528-2.791 ns in every trial. "between clocks" is the clock report's worst skew over the register pairs of paths between two clocks.

T1 put each lift buffer halfway between the ancestor's driver and the gates. That lengthened the trunk, and the slew at the trunk's other leaves rose to 0.63 ns (``clkbuf_leaf_3_clk_root``), which made the add buffer entries that stayed there later. From T2 on the buffer stands beside the driver. Without the wire term (T2 to T4) the estimate took a lift buffer as 0.15 ns, so one level up looked 0.3 ns early for the ``u_ringlet0_add_buffer`` entries, whose new buffer drives 1,000 um to them, and only 2 to 4 of the 16 were lifted; with the wire term (T5) all sixteen were, in groups, and ``clk_core`` came to 2.885 ns. T5 lifts many gates that were only a little late, which narrows ``clk_core``; its ``clk_ringlet`` range is wider at both ends than T4's: the group filter SRAM pin at 2.397 ns (padded by the tree stage from ``clknet_2_0_0_clk_ringlet``) and one leaf, ``clkbuf_leaf_211_clk_ringlet_regs``, driven over 800 um from ``clkbuf_6_37_0_clk_ringlet_regs`` at 3.009 ns, which is in every trial and which the clock stage's wires pass takes on the routed database. T5 is what the recovery variant keeps. Run signoff_ninth's own tree stage, at 8 threads, gave T5's figures to the picosecond.

Routed
------

The kept settings ran in run signoff_ninth (commit 0d8ea2e, 8 threads). ``make clock-report`` style figures from ``flow/recovery/clock_report.tcl`` on sign-off's extraction of each database, slow corner, against release 1.2's earlier routes:

=============================== ================== ================== ================== ==============
database                        clk_core           clk_ringlet        clk_cfg            between clocks
=============================== ================== ================== ================== ==============
4-thread build, 5_2_route       2.217-3.005, 0.788 2.322-3.392, 1.069 2.502-2.733, 0.232 0.882
signoff_ninth, 5_2_route        2.308-2.996, 0.688 2.336-3.041, 0.705 2.537-2.773, 0.236 0.655
signoff_eighth, 5_3_clock       2.246-2.990, 0.744 2.137-2.861, 0.724 2.462-2.701, 0.239 0.694
cktrial, 5_3_clock              2.186-2.842, 0.657 2.137-2.861, 0.724 2.462-2.701, 0.239 0.547
signoff_ninth, 5_3_clock        2.171-2.834, 0.662 2.174-2.931, 0.757 2.421-2.658, 0.238 0.705
=============================== ================== ================== ================== ==============

The first row is the routed database of a build of commit 3a3e2f9 at 4 threads, with the flow's tree stage on release 1.2's placement; being a 4-thread build, its placement and route are not bit for bit those of an 8-thread one. Before the clock stage the gate lift took the late end of ``clk_ringlet`` from 3.392 to 3.041 ns and the worst skew between clocks from 0.882 to 0.655 ns. After the clock stage, though, run signoff_ninth's tree is no better than trial cktrial's: ``clk_core`` ends at 2.834 ns, and the ``u_ringlet1_add_buffer`` entry gates, lifted onto ``clknet_2_0_0_clk_root`` at the tree stage, still come in 0.3 ns after the ``clk_core`` median once routed, since the estimate's wire term and the placement parasitics under the gates fall short of the routed delays. The worst pair between clocks is ``u_copy_merge/core_run`` (``clk_core``, early) to ``u_copy_merge/order_write[2]`` (``clk_ringlet``, late).

The lifts also make the lifted gates' clocks earlier, and with them the setup checks at their enables: the worst setup endpoint of the ECO's sessions in run signoff_ninth is the enable of ``u_ringlet0_add_buffer/g_entry[7].u_gate`` (-0.062 ns after the first reroute, +0.054 ns after the second setup session).

Routed gate lift, tried and left out
------------------------------------

The same step was tried in the clock stage's lift pass on the extracted arrivals (runs/clock_gate_lift_routed.patch against flow/recovery/clock_eco.tcl, as a pass the gate lift's groups and estimate with the lift target in place of the median). Trial B ran that lift pass on run signoff_ninth's ``clock_eco/wires_routed.odb`` with its extraction, then ``flow/recovery/eco_route.tcl``, at 4 threads into a scratch folder; trial B2 ran the lift pass once more on B's result. Figures as above, slow corner:

=============================== ================== ================== ================== ==============
database                        clk_core           clk_ringlet        clk_cfg            between clocks
=============================== ================== ================== ================== ==============
B, lift pass with gates         2.131-2.729, 0.598 2.129-2.885, 0.756 2.422-2.660, 0.238 0.666
B2, second lift pass            2.172-2.729, 0.557 2.104-2.908, 0.804 2.561-2.764, 0.203 0.691
=============================== ================== ================== ================== ==============

B lifted 19 gates by 7 buffers and brought the latest ``clk_core`` sink to 2.729 ns, but it lifted the ``u_ringlet0_lookup`` entry gate onto the ringlet root's delay chain and two ``u_ringlet1_add_buffer`` entries onto ``clknet_0_clk_root``, and those came in at 2.13 ns against estimates of 2.52 and 2.42 ns: a gate that gets a strong buffer of its own also gets a sharper clock edge, and its own tree then runs faster than the estimate, which takes that tree's delay as it was. B2 padded what B had made early and lifted three more gates, and the spread of ``clk_ringlet`` grew. The step does not converge in one or two passes with this estimate, so it is not in the flow. At the fast corner both trials met every limit (0.311 and 0.329 ns between clocks).

Not done
--------

The tree stage trials were judged with placement parasitics only, and none of them was routed on its own; the routed figures of the kept settings are those of run signoff_ninth. An estimate that also takes the change of a lifted gate's own tree, or a balance that times each edit on the routed wires before the next, was not written.
