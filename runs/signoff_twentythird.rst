Run signoff_twentythird: release 3.0 with patch 04 and the ECO route fix
========================================================================

State: a clean clone of commit 963ab9d with an empty build folder and an empty HOME, ``make signoff-3.0 NUM_CORES=8 SIGNOFF_ARGS=--record`` pinned to cores 0 to 6, 00:21 to 01:48 UTC. Its stages up to the clock stage have the same inputs as run signoff_twentysecond's, apart from the ECO route script, and they gave the same figures. The first ECO round's reroute now passed the kept tie net that stopped run signoff_twentysecond.

The ECO could not recover the timing that trial t6's placement left between the clocks. Its figures at the slow corner in func mode, against run signoff_twentyfirst's (commit 6b5d281, t4's placement, no patch 04):

================================================  ===================  ===================
step                                              signoff_twentyfirst  signoff_twentythird
================================================  ===================  ===================
routed wires before the ECO                       -0.726 ns            -1.875 ns
after the first round's setup session, estimated  -0.086 ns            -0.651 ns
first round's reroute, extracted                  -0.545 ns            -0.881 ns
last round's setup session, estimated             +0.019 ns            -0.833 ns
last round's route, extracted                     -0.249 ns            -0.881 ns
================================================  ===================  ===================

After the first round's reroute the failing endpoints were the crossings that trial t6 had left short and ``clk_core`` paths into ringlet 1's add buffer, not ringlet 1's window update, which patch 04 had cleared::

   u_copy_merge/ringlet1_descriptor_space$_DFF_PN0_/D              14.753   15.625   -0.872 (VIOLATED)
   u_copy_merge/g_descriptor[1].g_entry[3].u_gate/u_cell/GATE      14.410   15.235   -0.825 (VIOLATED)
   clock_gate_copy_48/GATE                                          8.019    8.900   -0.881 (VIOLATED)
   u_ringlet1_add_buffer/g_entry[15].u_gate/u_cell/GATE             8.041    8.908   -0.867 (VIOLATED)
   u_ringlet1_add_buffer/write_wrap$_DFFE_PN0P_/D                   8.356    8.882   -0.527 (VIOLATED)

The crossing from ``u_ringlet1_bank_release_hold/running`` to the copy merge's descriptor registers had -0.234 ns in trial t6 with the trial's 0.45 ns between clocks, and +0.46 ns after the route in run signoff_twentyfirst, where the trial had read +0.330 ns. Patch 04 thus fixed the window path, but the placement that came with it moved the bank release terms and the add buffer's write side apart from their registers. The placer's own timing view, which reads -14.4 ns into the copy banks' write enables (runs/filter1024_trial.rst), did not weigh those crossings.

The run then stopped at 01:48 UTC in the keep-out route at the end of the last ECO stage, and make ended with exit status 2. Each round cleared every spare gate pin, but each also took one or two of ringlet 1's ``read_source`` nets over the antenna rule, and the third round left two there::

   spare keep-out: 2 routed nets over the antenna rule: ringlet1_read_source\[9\], ringlet1_read_source\[20\]
   spare keep-out: nets over the antenna rule after three rounds

Sign-off and the project's scripts did not run. With the figures above the run could not have met the setup goal, and run signoff_twentyfirst's database (-0.281 ns) stays the derivative's best. The keep-out route's limit of three antenna rounds, which release 2.0 never reached, is an open item of the derivative.
