Run signoff_twentyfourth: release 2.1, stopped in the keep-out route at -0.071 ns
==================================================================================

State: a clean clone of commit 92d90d3 with an empty build folder and an empty HOME, ``make signoff-2.1 NUM_CORES=8 SIGNOFF_ARGS=--record`` pinned to cores 0 to 7, from 10:13 UTC. Release 2.1's patches 01 to 04, the counters' ``TWICE`` parameter and the last ECO round's setup target of +0.20 ns were in place (runs/mend150_first_layout.rst). Trial m3 (runs/mend150_trial.rst) was this placement.

First stop
----------

At 11:07 the first ECO round's setup session stopped::

   Error: eco.tcl, 335 can't use empty string as operand of "*"

Release 2.0's ``total_capacitance`` reads the high figure of ``report_net``'s range, and ``report_net`` gives a single figure where the low and the high capacitance are equal, so one driver on a failing path had none. Release 3.0's copies of the ECO scripts read that case. Commit 7ae5b5e links release 2.1's first round to release 3.0's ``eco.tcl`` and its last round to release 3.0's ``eco_last.tcl``, and the clone was brought to that commit and ``make signoff-2.1`` started again at 11:32. Only the stamp of ``6_1_eco`` changed, so the run went on from the first ECO round on the same routed database. The clone was brought to commit 2c3c777, which changes records and signoff/pending alone, at 12:50.

Second stop
-----------

The ECO read these figures at the slow corner::

   eco func slow setup before: setup -1.724 ns, hold 0.204 ns, 56 slew, 32 capacitance
   eco func slow electrical before: setup -0.881 ns, hold 0.007 ns, 1 slew, 0 capacitance
   eco func slow setup before: setup -0.248 ns, hold 0.173 ns, 0 slew, 0 capacitance
   eco setup target: 0.20 ns
   eco func slow electrical before: setup -0.071 ns, hold 0.173 ns, 0 slew, 0 capacitance

The first line is the routed database before the first round, the second its reroute, the third the input of the last round and the last its first route. The last round's ``repair_timing`` stopped at +0.073 ns against its target of +0.20 ns, with two endpoints still below the target, and the route took that to -0.071 ns. Hold stayed positive in every session.

At 12:53 the last round's keep-out route stopped in its first round::

   spare keep-out: 574 pins of 247 spare gates within 0.35 um of Metal2 of 398 nets outside their islands
   eco held route: 398 nets to route, every other net held as special wiring
   eco held route: 1 violations left
   Error: hop_mismatch_held_route.tcl, 59 the detailed router left 1 violations
   violation type: Short
           srcs: net:u_ringlet1_values_hold/_052_ net:clock_ringlet_west_south_trunk_net
           bbox = (215.9000, 817.9600) - (216.1000, 818.3600) on Layer Metal2

The ringlet clock trunk, of the non-default rule ``clock_trunk``, was among the 398 rerouted nets, since its Metal2 came within 0.150 um of ``spare_07_nand2_1_1/Y`` (keepout_before.rpt). The net ``u_ringlet1_values_hold/_052_`` was held as special wiring, and the router, from its 11th pass to its last, left the trunk short against it: held, that net could not step aside. No final database, GDS or views were written, and sign-off did not run.

Worst setup path of each clock pair on the last round's first route, with its extracted wires (``flow/grade150/pair_paths.tcl``):

============================  ========  ===================================================================================
pair                          slack     path
============================  ========  ===================================================================================
clk_ringlet to clk_ringlet    -0.071    ``u_ringlet0_receive/hold_data[6][50]`` to ``u_ringlet1_lookup/update_value[1]``
clk_core to clk_core          +0.109    ``client_copy_ready`` to ``u_copy_merge/client_copy_bytes[2]``
clk_cfg to clk_ringlet        +0.168    ``u_cfg_handler/station_middle[4]`` to ``u_ringlet1_lookup/update_value[1]``
clk_core to clk_ringlet       +0.272    ``u_add_dispatch/write_run[1]`` to ``u_ringlet1_add_buffer/add_data[35]``
clk_ringlet to clk_core       +0.285    ``u_ringlet0_add_buffer/read_run`` to ``clock_gate_copy_194/GATE``
clk_core to clk_cfg           +0.287    ``u_copy_merge/core_run`` to ``u_cfg_handler/response_data[48]``
============================  ========  ===================================================================================

The client counter of the first layout is no longer among them. The worst path is ringlet 1's window update at an edge shared with ringlet 0, as in release 3.0's first run, where synthesis had merged the select between ringlet 1's two window tests into the tests, so ringlet 0's late readiness passes many gates. Release 3.0's timing patch 04 keeps the select at the last gate, and as release 2.1's patch 05 it took this pair from +0.276 to +0.486 ns at placement (trial m4). Both faults of the run stay open for the next whole run: setup at the slow corner, with patch 05 in place, and the keep-out route's short between a rerouted trunk with a non-default rule and a held net.
