Release 1.0
===========

Release 1.0 is commit 1edebc7, built and signed off by run signoff_fifth (runs/signoff_fifth.rst). The sections below keep the earlier attempts in the order they were made.

Third run
---------

State then: commit 6cc2907 and later documentation commits, whose build and sign-off are run signoff_third (runs/signoff_third.rst). Release 1.0 was not made.

``signoff run signoff/rpr_fsu.toml --release`` requires that nothing is pending, so it was not run. These pending rows hold the release bars open:

=================== =========================================================================
bar                 held open by
=================== =========================================================================
slack               func setup -0.883 ns at the slow corner on 14 endpoints
electrical          11 slew and 53 capacitance misses at the slow corner
clocks              clock pin slew of 356 ps against 150 ps at the typical corner on 8 flops
clock report        slow-corner insertion, ``clk_ringlet`` skew and skew between clocks
=================== =========================================================================

Every other check of the command passed in run signoff_third, and so did the project's own scripts but the clock report. The views of ``make views`` and the integration notes describe that database, with its open items listed under Not signed off. A clean-checkout rerun of ``make signoff`` for the release commit was not made.

Fourth run
----------

Run signoff_fourth (runs/signoff_fourth.rst) was started from a clean checkout of commit 308a84a. Its verdict was SIGNOFF FAIL, only because the pending rows for slack and clocks had nothing left under them. After they were removed, two rows hold the release open: one capacitance miss of 4.3 fF on ``u_access_hold/_189_/Y`` and the slow-corner clock skew of the project's clock report. ``signoff run --release`` was not run, and release 1.0 is not made.

Fifth run: release
------------------

Run signoff_fifth was started early in a session from a clean checkout of commit 1edebc7, in an empty build folder and with an empty HOME: ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``. It ended in SIGNOFF PASS (28 checks passed; ``lock``, ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable), and the project's scan shift, four-state, clock report, model check, floorplan, divider phase and reset hold scripts passed, each with its failing case. Its figures agree with the README's targets table, which was written from this run, and its runs/signoff.csv is the committed one.

``signoff run signoff/rpr_fsu.toml --release -j 8 -D variant=base --out build/signoff_release`` on the same checkout and build then gave::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rpr_fsu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

and its report reads ``"verdict": "PASS"``, ``"release": true`` and nothing not run. In a release of over 10,000 cells the DRC check runs without the kit's extra rules. The whole deck with them passed in the run itself. ``lock`` was not applicable because the run's checkout stood apart from the locked limits. ``signoff lock`` in the project's checkout at the same commit gave LOCK PASS.

Verdict: release 1.0 is made from commit 1edebc7, with nothing pending. What stays open is listed in the README and in the integration notes. None of it is a sign-off item. The tightest is the 13 ps left between clocks at the slow corner, which a second whole run with a raised pad floor missed by 3 ps (runs/clock_pad_floor.rst).
