Release 1.1
===========

Release 1.1 is commit 5850471: release 1.0 with the ECO ``hop_mismatch`` (runs/eco_hop_mismatch.rst), after which a duplicate no longer counts ``hop_mismatch``. Its database is that of run signoff_sixth (runs/signoff_sixth.rst). It is not signed off, because one goal of the ECO is missed.

Sign-off run
------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` judged ``signoff/rpr_fsu_hop_mismatch.toml``. Every check passed but ``goals``, which failed on ``nets_rerouted`` (9, at most 6), and the project's own scripts all passed on the ECO's database. The miss was then listed in signoff/pending.

Release run
-----------

``signoff run signoff/rpr_fsu_hop_mismatch.toml --release -j 6 -D variant=hop_mismatch --out build/signoff_release`` on the same checkout and build, with the pending row in place, gave::

   FAIL  goals        7 of 8 items passed, 0 s
           fail nets_rerouted: 9 (at most 6) [open: 9 against 6 (run signoff_sixth): ...]
   PASS  faults       1 of 1 items passed, 147 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL rpr_fsu_hop_mismatch (not signed off): 31 passed; failed: goals; not applicable: rebuilt, levels

A release admits no open row, so the pending goal fails it. Every other check passed, ``lock`` and ``record`` (16 of 16 figures agree with runs/signoff.csv) among them, and DRC ran the main deck without the kit's extra rules (868 s), as a release of over 10,000 cells does. The whole deck passed in run signoff_sixth.

Verdict
-------

Release 1.1 goes out from the database of run signoff_sixth, not signed off. The function, timing, electrical, physical and verification checks all pass on it. The one open row is the ECO's own goal on the number of rerouted nets: the detailed router moved the wires of three nets beside the new gates, one of them the clock leaf ``clknet_leaf_201_clk_ringlet_regs``, whose cells, sinks and clock report are unchanged. Four other routes were tried (one stopped after its first pass), and the best moved two neighbours (8 nets). Release 1.0 (commit 1edebc7, run signoff_fifth) stays signed off, and ``make signoff-1.0`` rebuilds and judges it alone.
