Capacitance after the ECO's reroute
===================================

State: the clock database of run signoff_fourth (``5_3_clock.odb`` of that clean build of 308a84a), taken through the ECO and final stages of commit 29b1945 by ``make final NUM_CORES=6`` in a build folder of its own (``make -o`` on the copied clock database), then judged by ``signoff run signoff/rpr_fsu.toml --only parasitics,slack,clocks,electrical -j 6``. Six threads were used because another run held eight, so the figures are not those of a clean build at eight threads.

Cause
-----

Run signoff_fourth left one capacitance miss: ``u_access_hold/_189_/Y`` (``sg13g2_nor2_2``) at 304.3 fF against its 300 fF limit at the slow corner. The ECO's own reading of its last hold database (``13_shift_slow_hold.odb``, on the extraction of the first reroute) gave 304.28 fF for the same pin, so the ECO and sign-off agree. In the ECO's setup session, which reads the extraction from before any ECO, the net was under its limit, so the strong buffer pass, which took only nets already over their limit, left it. The input of the setup session already had 99 driver pins above 0.9 of their limit, 64 of them over it, and after the reroute 17 stood above 0.9 (``report_check_types -max_capacitance`` on each database). Whether the reroute or the later hold delay cells took ``_189_`` over its limit was not separated.

Fix
---

- In the setup session the strong buffer pass also takes every net above 0.9 of its capacitance limit (``eco_cap_ratio``), read from ``report_check_types -max_capacitance`` in fF. A pin list that cannot be read stops the session.
- After the first reroute and its extraction, an ``electrical`` session at the slow corner runs the same pass alone on the new wires, before the hold sessions. Its buffers are rerouted with theirs.

Results
-------

======================================= ===================== =====================
figure                                  signoff_fourth        this build
======================================= ===================== =====================
strong buffers, setup session           41                    87
strong buffers, electrical session      not run               7
capacitance misses (sign-off, slow)     1, 304.3 fF           0
slew misses                             0                     0
func setup, slow                        +0.040 ns             +0.020 ns
hold, worst mode and corner             +0.051 ns             +0.052 ns
clocks check                            passed                passed
======================================= ===================== =====================

The electrical check failed only on the pending row for this miss, which had nothing left under it; the row was then removed. The clock report was not run on this build, whose clock database is the one of signoff_fourth.
