Release 2.1.1
=============

Release 2.1.1 is release 2.1 with an antenna diode beside every SRAM input pin and every gate that an SRAM output drives, put in by the diode stage on release 2.1's last ECO stage database (variant ``mend150``). Its database is that of run signoff_twentyeighth (runs/signoff_twentyeighth.rst), one ``make signoff`` from a clean checkout of commit 44f8cb4, whose final DEF and netlist are byte for byte those of run signoff_twentyseventh. It is signed off at 150 MHz, and the same database passes sign-off at 133.3 MHz against release 1.4's limits.

Release runs
------------

Both ran on a copy of run signoff_twentyeighth's build folder, made after its 150 MHz sign-off and project scripts had ended, in a second clean clone of 44f8cb4 with an empty HOME, pinned to cores 8 to 14, while the run's ``make signoff-2.1-133`` went on in its own clone and build folder on cores 0 to 7.

- 150 MHz: ``signoff run signoff/rpr_fsu_mend150.toml -j 7 -D variant=mend150 --out build/signoff_release --release``, from 00:06 to 00:22 UTC, gave ``SIGNOFF PASS rpr_fsu_mend150: 31 passed; not applicable: frozen, rebuilt, levels``, with ``record 16 of 16 items passed`` and ``"release": true`` in its report. DRC took 696 s.
- 133.3 MHz: ``signoff run signoff/rpr_fsu_mend133.toml -j 7 --out build/signoff_release_133 --release``, from 00:22 UTC, to 00:37 UTC, gave ``SIGNOFF PASS rpr_fsu_mend133: 31 passed; not applicable: frozen, rebuilt, levels``, with ``record 16 of 16 items passed`` and ``"release": true`` in its report. DRC took 653 s.

Their reports give the figures of run signoff_twentyeighth: setup +0.237 ns at 150 MHz and +1.045 ns at 133.3 MHz, hold +0.056 ns, power 47.801 and 42.500 mW, IR drop 0.107% and 0.095%.
