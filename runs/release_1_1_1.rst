Release 1.1.1
=============

Release 1.1.1 is commit 288c368: release 1.0 with the ECO ``hop_mismatch`` made with the held route (runs/eco_hop_mismatch_1_1_1.rst), after which a duplicate no longer counts ``hop_mismatch``. Its function is that of release 1.1. Its database is that of run signoff_seventh (runs/signoff_seventh.rst), and it is signed off.

Sign-off run
------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` judged ``signoff/rpr_fsu_hop_mismatch.toml`` with signoff/pending empty: SIGNOFF PASS, 31 checks passed, ``rebuilt``, ``levels`` and ``record`` not applicable, every ECO goal met (2 cells added, 0 removed, 0 moved, 6 nets rerouted). The project's own scripts all passed on the ECO's database, each with its failing case.

Release run
-----------

``signoff run signoff/rpr_fsu_hop_mismatch.toml --release -j 8 -D variant=hop_mismatch --out build/signoff_release`` on the same checkout and build, with an empty HOME (07:07 to 07:18, 11 minutes), gave::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 118 s
   PASS  drc          3 of 3 items passed, 567 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       1 of 1 items passed, 104 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rpr_fsu_hop_mismatch: 32 passed; not applicable: rebuilt, levels

Its report says ``"release": true``. ``record`` compared the 16 figures with the rows that run signoff_seventh wrote into runs/signoff.csv, and all agree. DRC ran the main deck of 590 rules without the kit's extra rules, as a release of over 10,000 cells does; the plain run of signoff_seventh ran 862 rules and was clean.

Verdict
-------

Release 1.1.1 is signed off: the plain run and the release run both gave SIGNOFF PASS on the database of run signoff_seventh. It replaces release 1.1 for the chip, with the same function, pins, outline and clocks and views written again from its own database (integration notes, Release 1.1.1). Release 1.1 (commit 5850471, run signoff_sixth) stays as it was made, not signed off. Release 1.0 (commit 1edebc7, run signoff_fifth) stays signed off, and ``make signoff-1.0`` rebuilds and judges it alone.
