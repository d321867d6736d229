Release 1.0
===========

State: commit 6cc2907 and later documentation commits, whose build and sign-off are run signoff_third (runs/signoff_third.rst). Release 1.0 is not made.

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
