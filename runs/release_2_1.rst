Release 2.1
===========

Release 2.1 is commit a973b57: release 2.0's function with the window update at a ``clk_ringlet`` reset and the copy after a cut frame mended and the ``clk_core`` ports taken to idle by the domain's hold, rebuilt from synthesis on release 2.0's outline, pins and flow in variant ``mend150``. Its database is that of run signoff_twentyfifth (runs/signoff_twentyfifth.rst). It is signed off at 150 MHz, and the same database passes sign-off at 133.3 MHz against release 1.4's limits, so it is the release to integrate at both grades.

Sign-off runs
-------------

``make signoff-2.1 NUM_CORES=8 SIGNOFF_ARGS=--record`` at a973b57 gave ``SIGNOFF PASS rpr_fsu_mend150: 30 passed; not applicable: frozen, rebuilt, levels, record`` with every project script passing with its failing case, and make ended with exit status 0. ``signoff run signoff/rpr_fsu_mend133.toml --record`` on the same build gave ``SIGNOFF PASS rpr_fsu_mend133: 30 passed; not applicable: frozen, rebuilt, levels, record``. The run stopped three times before, and the record says at which commits it went on.

Release run
-----------

``signoff run signoff/rpr_fsu_mend150.toml --release -j 7 -D variant=mend150 --out build/signoff_release`` on the same checkout and build, after the plain run's sign-off and while its make ran the last project scripts, with HOME set to the plain run's empty folder, pinned to cores 8 to 14, from about 18:20 to 18:32 UTC, gave::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    6 of 6 items passed, 21 s
   PASS  equiv        6 of 6 items passed, 64 s
   PASS  antenna      1 of 1 items passed, 86 s
   PASS  crossings    4 of 4 items passed, 119 s
   PASS  placement    3 of 3 items passed, 160 s
   PASS  grid         7 of 7 items passed, 160 s
   PASS  bench        16 of 16 items passed, 243 s
   PASS  electrical   28 of 28 items passed, 306 s
   PASS  parasitics   3 of 3 items passed, 306 s
   PASS  slack        63 of 63 items passed, 309 s
   PASS  corners      15 of 15 items passed, 309 s
   PASS  power        3 of 3 items passed, 337 s
   PASS  coverage     3 of 3 items passed, 338 s
   PASS  ir           2 of 2 items passed, 418 s
   PASS  lvs          12 of 12 items passed, 487 s
   PASS  drc          3 of 3 items passed, 529 s
   PASS  routing      6 of 6 items passed, 554 s
   PASS  macros       15 of 15 items passed, 558 s
   PASS  gatesim      24 of 24 items passed, 560 s
   PASS  mutants      2 of 2 items passed, 613 s
   PASS  exceptions   3 of 3 items passed, 617 s
   PASS  constrained  26 of 26 items passed, 617 s
   PASS  clocks       21 of 21 items passed, 617 s
   PASS  sdc          33 of 33 items passed, 619 s
   PASS  rtl          6 of 6 items passed, 643 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       3 of 3 items passed, 125 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rpr_fsu_mend150: 31 passed; not applicable: frozen, rebuilt, levels

The report says ``"release": true``. The 31 checks are the plain run's 30 and the record check, which compared the run's figures with the rows that the plain run wrote into runs/signoff.csv (16 of 16 items).

``signoff run signoff/rpr_fsu_mend133.toml --release -j 7 --out build/signoff_release_133`` in the second clone of a973b57 that holds the 133.3 MHz rows of runs/signoff.csv, on the same build, pinned to cores 8 to 14, 18:32 to 18:44 UTC, gave ``SIGNOFF PASS rpr_fsu_mend133: 31 passed; not applicable: frozen, rebuilt, levels``, with the record check at 16 of 16 and ``"release": true``.

``make signoff`` judges release 2.1 from this commit on (``make signoff-2.1``, and ``make signoff-2.1-133`` at 133.3 MHz). Releases 2.0 and 1.4 stay signed off as they were made, with both faults.
