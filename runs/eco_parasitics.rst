ECO parasitics
==============

State: the final database of the second sign-off run, unchanged, placed as ``build/flow/eco2/6_final.odb`` with the synthesized netlist of the same build. ``signoff run signoff/rpr_fsu.toml --only timing -j 4 -D variant=eco2`` judged it, and ``make FLOW_VARIANT=eco2 NUM_CORES=4 eco-timing`` read the same database in the ECO's own sessions.

Cause
-----

The ECO sessions of the second sign-off run read func setup at +0.893 ns where sign-off read -2.202 ns. A session on the same database that repeats the old ECO's commands shows why::

   no parasitics: 0.893
   platform rules, extraction only: 0.893
   platform rules, SPEF read: -1.227

``extract_parasitics`` fills the database's own parasitic records and never reaches the timer, so the old ECO timed every net without wires. Reading its SPEF back gives -1.227 ns, still about 1 ns short of sign-off, because the platform's ``rcx_patterns.rules`` differ from the kit's reference rules, the cuts have no resistance and the capacitance is not scaled for the slow corner.

A second fault hid 1,447 clock nets. The tree builder escapes the slashes in the names of its nets and buffers under a kept module (``clknet_0_u_add_dispatch\/check_clk``), and the SPEF reader found none of them (STA-1650), so the clock trees of the gated groups were timed without wires.

Fix
---

``flow/parasitics.tcl`` extracts as sign-off does. The cut resistances are set on the technology (Cont 22, Via1 to Via4 20, TopVia1 4 and TopVia2 2.2 ohm), the kit's ``IHP_rcx_patterns.rules`` are read at model index 0, and one nominal SPEF is written. Each corner's SPEF is that file with its capacitance unit scaled to 1.12 pF (``slow``), 1 pF (``typ``) or 0.88 pF (``fast``). The names are made plain before extraction and before the SPEF is read, as sign-off's own export does. The SPEF declares ``|`` as its divider, because a slash in a flat name would be read as a module boundary, and it is read with ``read_spef -corner`` under the flow's OpenSTA corner names (``slow``, ``typ``, ``fast``, from ``read_corner``). Each ECO session loads one corner and one mode, then the SPEF, then the SDC, in sign-off's order, with on-chip variation, recovery and removal, and gated clock checks enabled. ``flow/final.tcl`` writes ``6_final_slow.spef``, ``6_final_typ.spef`` and ``6_final_fast.spef``, and keeps ``6_final.spef`` as the typical one. The extraction stops when the nominal SPEF does not carry a capacitance unit of 1 pF, so that no file is scaled twice, and ``make eco-parasitics-case`` shows that on a stand-in extractor that writes 1.12 pF.

Results
-------

The extracted SPEF equals sign-off's line for line, apart from its date. Worst setup and worst hold (all minimum checks) in ns:

======= ======= ============ ============ ============ ============
mode    corner  setup, ECO   setup, sign  hold, ECO    hold, sign
======= ======= ============ ============ ============ ============
func    slow    -2.202       -2.202       -0.348       -0.348
func    typ     1.150        1.150        -0.237       -0.237
func    fast    2.157        2.157        -0.155       -0.155
shift   slow    8.338        8.338        -0.348       -0.348
shift   typ     15.877       15.877       -0.237       -0.237
shift   fast    20.041       20.041       -0.155       -0.155
capture slow    8.338        8.338        -0.348       -0.348
capture typ     15.877       15.877       -0.237       -0.237
capture fast    20.041       20.041       -0.155       -0.155
======= ======= ============ ============ ============ ============

The slew and capacitance counts agree as well (func slow 96 and 121, typ 2 and 71, fast 0 and 41). Sign-off's timing group took 2.5 minutes at 4 jobs. Extraction takes 17 s, and one ECO session reads the database, the SPEF and the SDC in about 25 s.

Not checked
-----------

The fanout count was not compared, because ``sta::max_fanout_violation_count`` still crashes this OpenROAD build. The output hold figure at the fast corner in shift and capture (-0.016 ns) is below the worst hold and so not in the table.
