Release 2.1.1
=============

Release 2.1.1 is release 2.1 with an antenna diode beside every SRAM input pin and every gate that an SRAM output drives, put in by the diode stage on release 2.1's last ECO stage database (variant ``mend150``). Its database is that of run signoff_twentyseventh (runs/signoff_twentyseventh.rst), whose stages ran at commit 4da7600 (release 2.1's) and, from the diode stage on, at commit 0d353f9; ``make signoff-2.1`` ran at commit 44f8cb4. It is signed off at 150 MHz, and the same database passes sign-off at 133.3 MHz against release 1.4's limits.

Release runs
------------

- 133.3 MHz: ``signoff run signoff/rpr_fsu_mend133.toml -j 4 --out build/signoff_release_133 --release`` on the copy of the build that the run's 133.3 MHz sign-off used, in a clone of 0d353f9, pinned to cores 8 to 14 beside a CI run, from 15:30 to 15:59 UTC, gave ``SIGNOFF PASS rpr_fsu_mend133: 31 passed; not applicable: frozen, rebuilt, levels``, with ``record 16 of 16 items passed`` and ``"release": true`` in its report. DRC took 1,384 s.
- 150 MHz: ``signoff run signoff/rpr_fsu_mend150.toml -j 8 -D variant=mend150 --out build/signoff_release --release`` on the run's build, in its clone at 44f8cb4, after ``make signoff-2.1`` had ended, pinned to cores 0 to 7, from 15:51 to 16:09 UTC, gave ``SIGNOFF PASS rpr_fsu_mend150: 31 passed; not applicable: frozen, rebuilt, levels``, with ``record 16 of 16 items passed`` and ``"release": true`` in its report. DRC took 744 s.

HOME was not empty in either run.
