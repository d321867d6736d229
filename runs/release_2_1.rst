Release 2.1
===========

Release 2.1 is commit c204535: release 2.0's function with the window update at a ``clk_ringlet`` reset and the copy after a cut frame mended and the ``clk_core`` ports taken to idle by the domain's hold, rebuilt from synthesis on release 2.0's outline, pins and flow in variant ``mend150``. Its database is that of run signoff_twentysixth (runs/signoff_twentysixth.rst). It is signed off at 150 MHz, and the same database passes sign-off at 133.3 MHz against release 1.4's limits, so it is the release to integrate at both grades.

Sign-off runs
-------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean checkout of c204535 gave ``SIGNOFF PASS rpr_fsu_mend150: 30 passed; not applicable: frozen, rebuilt, levels, record`` with every project script passing with its failing case, and make ended with exit status 0. ``make signoff-2.1-133 NUM_CORES=8 SIGNOFF_ARGS=--record`` on the same build then gave ``SIGNOFF PASS rpr_fsu_mend133: 30 passed; not applicable: frozen, rebuilt, levels, record``.

Release run
-----------

``signoff run signoff/rpr_fsu_mend150.toml --release -j 7 -D variant=mend150 --out build/signoff_release`` on the same clone and build, after ``make signoff`` had ended and while ``make signoff-2.1-133`` ran its sign-off, with HOME set to the run's empty folder, pinned to cores 8 to 14, from 22:38 to 22:56 UTC, gave::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    6 of 6 items passed, 42 s
   PASS  equiv        6 of 6 items passed, 103 s
   PASS  placement    3 of 3 items passed, 238 s
   PASS  bench        16 of 16 items passed, 244 s
   PASS  crossings    4 of 4 items passed, 250 s
   PASS  parasitics   3 of 3 items passed, 299 s
   PASS  electrical   28 of 28 items passed, 305 s
   PASS  slack        63 of 63 items passed, 310 s
   PASS  corners      15 of 15 items passed, 320 s
   PASS  antenna      1 of 1 items passed, 324 s
   PASS  coverage     3 of 3 items passed, 358 s
   PASS  grid         7 of 7 items passed, 479 s
   PASS  exceptions   3 of 3 items passed, 503 s
   PASS  clocks       21 of 21 items passed, 503 s
   PASS  constrained  26 of 26 items passed, 503 s
   PASS  sdc          33 of 33 items passed, 505 s
   PASS  power        3 of 3 items passed, 533 s
   PASS  routing      6 of 6 items passed, 572 s
   PASS  lvs          12 of 12 items passed, 659 s
   PASS  macros       15 of 15 items passed, 701 s
   PASS  gatesim      24 of 24 items passed, 735 s
   PASS  ir           2 of 2 items passed, 742 s
   PASS  mutants      2 of 2 items passed, 795 s
   PASS  rtl          6 of 6 items passed, 841 s
   PASS  drc          3 of 3 items passed, 859 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       3 of 3 items passed, 203 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rpr_fsu_mend150: 31 passed; not applicable: frozen, rebuilt, levels

The report says ``"release": true``. The 31 checks are the plain run's 30 and the record check, which compared the run's figures with the rows that the plain run wrote into runs/signoff.csv (16 of 16 items). A first start of this command at 22:24 UTC, as ``make signoff`` began its project scripts, was stopped after its design check, because those scripts write the patched copy of the sources again (build/eco_source_mend150) while a sign-off reads it.

``signoff run signoff/rpr_fsu_mend133.toml --release -j 8 --out build/signoff_release_133`` on the same clone and build, after ``make signoff-2.1-133`` had written the 133.3 MHz rows of runs/signoff.csv, pinned to cores 0 to 7, from 23:33 to 23:51 UTC, gave ``SIGNOFF PASS rpr_fsu_mend133: 31 passed; not applicable: frozen, rebuilt, levels``, with the record check at 16 of 16 and ``"release": true``.

``make signoff`` judges release 2.1 (``make signoff-2.1``, and ``make signoff-2.1-133`` at 133.3 MHz). Releases 2.0 and 1.4 stay signed off as they were made, with both faults.
