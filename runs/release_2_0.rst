Release 2.0
===========

Release 2.0 is commit d2bd205: the 150 MHz grade of release 1.4's function (``clk_core`` at 6.667 ns with its /2 and /4), rebuilt from synthesis on release 1.4's outline and pins in variant ``grade150``. Its database is that of run signoff_twentieth (runs/signoff_twentieth.rst), and it is signed off.

Sign-off run
------------

``make signoff-2.0 NUM_CORES=8 SIGNOFF_ARGS=--record`` in a clean clone with an empty build folder and an empty HOME built the grade from synthesis of its patched copy to GDS and views, and judged ``signoff/rpr_fsu_grade150.toml`` with signoff/pending empty: ``SIGNOFF PASS rpr_fsu_grade150: 30 passed; not applicable: frozen, rebuilt, levels, record``. The project's own scripts all passed on its final database, each with its failing case, and make ended with exit status 0.

Release run
-----------

``signoff run signoff/rpr_fsu_grade150.toml --release -j 8 -D variant=grade150 --out build/signoff_release`` on the same checkout and build, after the plain run's make had ended, with HOME set to the plain run's empty folder, pinned to cores 7 to 14, 19:30 to 19:42 UTC, gave::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    6 of 6 items passed, 16 s
   PASS  equiv        6 of 6 items passed, 79 s
   PASS  placement    3 of 3 items passed, 116 s
   PASS  antenna      1 of 1 items passed, 145 s
   PASS  bench        16 of 16 items passed, 240 s
   PASS  grid         7 of 7 items passed, 242 s
   PASS  crossings    4 of 4 items passed, 253 s
   PASS  power        3 of 3 items passed, 265 s
   PASS  electrical   28 of 28 items passed, 275 s
   PASS  parasitics   3 of 3 items passed, 275 s
   PASS  slack        63 of 63 items passed, 276 s
   PASS  corners      15 of 15 items passed, 277 s
   PASS  coverage     3 of 3 items passed, 287 s
   PASS  routing      6 of 6 items passed, 289 s
   PASS  macros       15 of 15 items passed, 453 s
   PASS  gatesim      24 of 24 items passed, 454 s
   PASS  lvs          12 of 12 items passed, 460 s
   PASS  exceptions   3 of 3 items passed, 485 s
   PASS  constrained  26 of 26 items passed, 485 s
   PASS  clocks       21 of 21 items passed, 485 s
   PASS  ir           2 of 2 items passed, 488 s
   PASS  sdc          33 of 33 items passed, 488 s
   PASS  mutants      2 of 2 items passed, 532 s
   PASS  drc          3 of 3 items passed, 568 s
   PASS  rtl          6 of 6 items passed, 578 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 100 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rpr_fsu_grade150: 31 passed; not applicable: frozen, rebuilt, levels

The report says ``"release": true``. The 31 checks are the plain run's 30 and the record check, which compared the run's figures with the rows that the plain run wrote into runs/signoff.csv (16 of 16 items): setup +0.104 ns, hold +0.039 ns, 793,067 um2, 47.255 mW, 29,659 synthesized cells, 8 decision cycles and 9 cycles of transit latency.

After the release run, ``make grade150-paths``, ``make grade150-banks`` and ``make picture FLOW_VARIANT=grade150`` ran on the same final database for runs/grade150_paths.rst, the copy bank figures of runs/signoff_twentieth.rst and runs/grade150_layout.png.

``make signoff`` judges release 2.0 from this commit on (``make signoff-2.0``). Release 1.4 stays signed off as the 133.3 MHz grade (``make signoff-1.4``).
