Release 1.4
===========

Release 1.4 is commit 65c4755: release 1.3's final database with one change made by metal layers alone, in variant ``status_write``. A write to the read-only ``status`` register is refused with status 1, and its data word is still taken (runs/eco_status_write.rst). Its database is that of run signoff_sixteenth (runs/signoff_sixteenth.rst), and it is signed off.

Sign-off run
------------

``make signoff-1.4 NUM_CORES=8 SIGNOFF_ARGS=--record`` in a clean clone with an empty build folder and an empty HOME built release 1.3 from synthesis and the ECO on it, and judged ``signoff/rpr_fsu_status_write.toml`` with signoff/pending empty: ``SIGNOFF PASS rpr_fsu_status_write: 31 passed; not applicable: rebuilt, levels, record``. The project's own scripts all passed on its final database, each with its failing case.

Release run
-----------

``signoff run signoff/rpr_fsu_status_write.toml --release -j 7 -D variant=status_write --out build/signoff_release`` on the same checkout and build, with HOME set to the plain run's folder, pinned to cores 0 to 6, 09:21 to 09:35 UTC, gave::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    6 of 6 items passed, 22 s
   PASS  placement    3 of 3 items passed, 95 s
   PASS  frozen       11 of 11 items passed, 135 s
   PASS  antenna      1 of 1 items passed, 162 s
   PASS  crossings    4 of 4 items passed, 238 s
   PASS  grid         7 of 7 items passed, 255 s
   PASS  bench        16 of 16 items passed, 273 s
   PASS  parasitics   3 of 3 items passed, 280 s
   PASS  electrical   28 of 28 items passed, 286 s
   PASS  slack        63 of 63 items passed, 291 s
   PASS  routing      6 of 6 items passed, 292 s
   PASS  corners      15 of 15 items passed, 303 s
   PASS  coverage     3 of 3 items passed, 306 s
   PASS  power        3 of 3 items passed, 340 s
   PASS  exceptions   3 of 3 items passed, 386 s
   PASS  constrained  26 of 26 items passed, 386 s
   PASS  clocks       21 of 21 items passed, 386 s
   PASS  sdc          33 of 33 items passed, 389 s
   PASS  gatesim      24 of 24 items passed, 392 s
   PASS  macros       15 of 15 items passed, 394 s
   PASS  ir           2 of 2 items passed, 456 s
   PASS  lvs          12 of 12 items passed, 542 s
   PASS  rtl          6 of 6 items passed, 583 s
   PASS  mutants      2 of 2 items passed, 587 s
   PASS  drc          3 of 3 items passed, 619 s
   PASS  equiv        6 of 6 items passed, 669 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       1 of 1 items passed, 99 s
   PASS  record       16 of 16 items passed, 0 s

The report says ``"release": true``. The 32 checks are the plain run's 31 and the record check, which compared the run's figures with the rows that the plain run wrote into runs/signoff.csv (16 of 16 items).

An earlier release run on the same checkout and build, 09:05 to 09:18 UTC, also gave ``SIGNOFF PASS rpr_fsu_status_write: 32 passed``. It started while the plain run's last project scripts (the four-state case to the mask list case) were still running, because its wait matched an ``exit 0`` line of the four-state log that the plain run's log repeats. Those scripts wrote only their own reports and rebuilt build/eco_source, which release 1.4's configuration does not read, so the run above was made again with nothing else running, and it is the one that stands.
