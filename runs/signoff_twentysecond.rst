Run signoff_twentysecond: release 3.0 with patch 04, stopped in the ECO's reroute
=================================================================================

State: a clean clone of commit 87d1557 (timing patch 04 over run signoff_twentyfirst's commit) with an empty build folder and an empty HOME, ``make signoff-3.0 NUM_CORES=8 SIGNOFF_ARGS=--record`` pinned to cores 0 to 6, 23:16 to 23:52 UTC. The placement was trial t6's (runs/filter1024_trial.rst).

The first ECO round stopped in its reroute, after its nine repair sessions, and make ended with exit status 2::

   eco route: 2563 nets to reroute, 12 nets with a non-default rule routed again
   [ERROR ODB-0372] Attempt to disconnect iterm spare_29_sdfrbpq_1_0/RESET_B of dont_touch net spare_29_high_0
   Error: eco_route.tcl, 89 ODB-0372

The reroute disconnects each marked net from one pin and connects it again, so that the incremental global route gives it a guide, and it clears the instance's dont-touch mark for that. ``spare_29_high_0``, the tie-high net of spare island 29, carries a dont-touch mark of its own (159 nets of the database do), which the script did not clear. The setup session had marked 1,590 nets, far more than in run signoff_twentyfirst, and the tie net was among them. Sign-off and the project's scripts did not run.

The ECO's figures up to the stop, against run signoff_twentyfirst's:

================================================  ===================  ====================
figure (func, slow corner)                        signoff_twentyfirst  signoff_twentysecond
================================================  ===================  ====================
setup on the routed wires before the ECO          -0.726 ns            -1.875 ns
setup after the first setup session, estimated    -0.086 ns            -0.651 ns
================================================  ===================  ====================

Before the ECO the worst endpoint was ringlet 0's ``rule_events[8]`` (-1.875 ns), followed by gate copies' enables in ``clk_ringlet`` near -0.99 ns. Ringlet 1's window update, the limit of run signoff_twentyfirst, was no longer among the worst.

Fix: commit 963ab9d. The variant's ECO route (flow/filter1024/eco_route.tcl, release 1.2's with the change) also clears the net's own mark around the disconnect and restores it after. A session on the stopped database read the mark on ``spare_29_high_0`` and cleared it. Run signoff_twentythird of commit 963ab9d was started at 00:21 UTC.
