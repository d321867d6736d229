Run signoff_sixteenth: release 1.4
===================================

State: a clean clone of commit 65c4755 with an empty build folder and an empty HOME, ``make signoff-1.4 NUM_CORES=8 SIGNOFF_ARGS=--record``, pinned to cores 0 to 7, 26 December 06:56 to 09:18 UTC. signoff/pending was empty. The run built release 1.3 from synthesis (variant ``planned``, 06:56 to 08:16), then release 1.4's ECO on its final database (variant ``status_write``, 08:16 to 08:22), the final database, GDS and views, and the synthesis of release 1.4's patched copy. The sign-off command ran from about 08:24 to 09:04, and the project's scripts until 09:18. Release 1.3's stage inputs in this checkout equal those of run signoff_fifteenth (runs/stage_inputs.rst), and the release 1.3 final DEF that this run built is byte for byte that run's.

Verdict
-------

``SIGNOFF PASS rpr_fsu_status_write: 31 passed; not applicable: rebuilt, levels, record``

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    6 of 6 items passed, 22 s
   PASS  crossings    4 of 4 items passed, 83 s
   PASS  placement    3 of 3 items passed, 121 s
   PASS  antenna      1 of 1 items passed, 125 s
   PASS  frozen       11 of 11 items passed, 133 s
   PASS  grid         7 of 7 items passed, 205 s
   PASS  bench        16 of 16 items passed, 212 s
   PASS  parasitics   3 of 3 items passed, 220 s
   PASS  electrical   28 of 28 items passed, 220 s
   PASS  slack        63 of 63 items passed, 228 s
   PASS  coverage     3 of 3 items passed, 229 s
   PASS  corners      15 of 15 items passed, 231 s
   PASS  routing      6 of 6 items passed, 322 s
   PASS  power        3 of 3 items passed, 324 s
   PASS  ir           2 of 2 items passed, 400 s
   PASS  macros       15 of 15 items passed, 400 s
   PASS  gatesim      24 of 24 items passed, 405 s
   PASS  constrained  26 of 26 items passed, 416 s
   PASS  exceptions   3 of 3 items passed, 416 s
   PASS  clocks       21 of 21 items passed, 416 s
   PASS  sdc          33 of 33 items passed, 419 s
   PASS  rtl          6 of 6 items passed, 468 s
   PASS  mutants      2 of 2 items passed, 477 s
   PASS  lvs          12 of 12 items passed, 521 s
   PASS  equiv        6 of 6 items passed, 572 s
   PASS  drc          3 of 3 items passed, 2345 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       1 of 1 items passed, 99 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared

The record check was not applicable because the run wrote release 1.4's 14 figures into runs/signoff.csv. The notes are those of release 1.3's run, and the two surviving mutants are the same two (doc/verification.rst).

Goals and frozen check
----------------------

============================== ============ ===================
figure                         goal         signoff_sixteenth
============================== ============ ===================
cells added                    0            0
cells removed                  0            0
cells moved                    0            0
cells resized                  0            0
nets rerouted                  18           18
cell area (um2)                845,000      792,363
power, typical workload (mW)   46.0         42.958
clock network power (mW)       10.0         9.190
func setup, slow (ns)          +0.050       +0.091
hold, every mode (ns)          +0.030       +0.048
============================== ============ ===================

The frozen check passed its 11 items: ports, pins, pin order, outline, clock tree, placement and base layers against release 1.3's final database, and the wires, vias and fill on Via4, Metal5, TopVia1 and TopMetal1. The 18 nets rerouted are the 18 changed nets of the ECO's edit report (runs/eco_status_write.rst). The placed cells are 38,606, as in release 1.3, and the power rises by 0.004 mW over release 1.3's 42.954 mW. Equivalence against the synthesis of release 1.4's patched copy passed its 6 items, and the fault that removes the new term failed the bench as it must.

Project scripts
---------------

Every script passed with its failing case, and make exited 0:

::

   scan shift: PASS
   four-state: PASS, 1528 clk_core cycles checked
   worst difference 1.1 ps over 148 figures, tolerance 20 ps  (model check, each corner)
   divider phase: PASS
   reset hold check: PASS
   term check fails on the inverted refusal
   spare cells: 40 islands, 560 cells, 6,967 um2, cfg 1, core 21, ringlet 18, 4 used, written to runs/spare_cells.rst
   spare cell check fails on the unlisted used spare, the wrong net and the listed tie
   mask list: 7 of 34 layers differ, 0 beyond Metal1 to Metal4 and Via1 to Via3, 276 s
   mask list fails on the moved cell

The floorplan and scan check on the ECO's database passed (``floorplan and scan checks passed``, eight chains, 6,958 flops). The port margins of doc/integration_margins_1_4.rst are those of this run, and they differ from release 1.3's by at most 1 ps, on the configuration ports.

Clock report
------------

``make clock-report`` on release 1.4's final database, and on release 1.3's final database of the same build after the run (slow corner, then fast):

=============== ========================= ========================= =================
domain          release 1.3, slow (ns)    release 1.4, slow (ns)    fast, both (ns)
=============== ========================= ========================= =================
``clk_core``    2.111 to 2.512            2.111 to 2.512            0.915 to 1.081
``clk_ringlet`` 2.123 to 2.549            2.123 to 2.549            0.897 to 1.112
``clk_cfg``     2.313 to 2.638            2.314 to 2.639            1.041 to 1.166
between clocks  0.421                     0.422                     0.222, 0.223
=============== ========================= ========================= =================

The two releases differ by at most 0.001 ns, the report's resolution, in ``clk_cfg`` and in the crossings that reach it. The clock trees, their cells and their wires are release 1.3's (frozen check), so the difference comes from the extraction of the new wires beside the ``clk_cfg`` nets. It was not traced further.

Other checks after the run
--------------------------

- The abstract LEF of build/views_status_write is byte for byte release 1.3's (``cmp`` with run signoff_fifteenth's).
- ``make stage-inputs FLOW_VARIANT=planned`` in this checkout gave ``stage inputs: 20 of 20 stamps of planned equal`` against run signoff_fifteenth's stamps and against this run's own.
- ``make status-picture`` drew runs/eco_status_write.png from this run's final database.
