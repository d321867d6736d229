Release 2.1, first layout
=========================

The first layout of release 2.1 was built in the working build from trial m2's placement (runs/mend150_trial.rst), with the RTL of commit 6e44c96, at 8 threads (``make views FLOW_VARIANT=mend150``). It was stopped by hand in the last ECO round, after the round's first route, once the setup figure on the extracted wires was known. A clean run of commit fa78cca with the same stage inputs, started beside it, was stopped at the same time.

The stages ran as release 2.0's did. Global route had no overflow, and detailed route ended with 0 violations. The ECO read these figures at the slow corner::

  eco func slow setup before: setup -3.396 ns, hold 0.173 ns, 42 slew, 31 capacitance
  eco func slow electrical before: setup -0.981 ns, hold 0.080 ns, 1 slew, 2 capacitance
  eco func slow setup before: setup -0.602 ns, hold 0.173 ns, 0 slew, 0 capacitance
  eco func slow electrical before: setup -0.088 ns, hold 0.174 ns, 0 slew, 0 capacitance

The first line is the routed database before the first round, the second its reroute, the third the input of the last round and the fourth the last round's first route. Release 2.0's run signoff_twentieth read -1.704 ns before the first round and ended at +0.111 ns before its keep-out route. The last round's setup session repaired to +0.082 ns against its target of +0.08 ns, and the route took that to -0.088 ns.

Worst path of each clock pair on the last round's first route (``flow/grade150/pair_paths.tcl`` on its extracted wires):

============================  ========  ===================================================================================
pair                          slack     path
============================  ========  ===================================================================================
clk_core to clk_core          -0.088    ``u_client_counters/g_counter[0].value[0]`` to ``value[31]``
clk_ringlet to clk_core       +0.068    ``u_ringlet1_add_buffer/u_read_pointer_hold/running`` to ``client_add_ready``
clk_ringlet to clk_ringlet    +0.092    ``u_ringlet0_receive/hold_data[4][34]`` to ``u_ringlet1_lookup/update_value[13]``
clk_core to clk_ringlet       +0.135    ``u_ringlet1_bank_release_hold/running`` to ``u_ringlet1_copy_writer/write_pointer[8]``
clk_cfg to clk_ringlet        +0.333    ``u_cfg_handler/station_middle[3]`` to ``u_ringlet1_lookup/update_value[13]``
============================  ========  ===================================================================================

The worst path is the client counter's 32-bit increment, whose capture flop is clocked 0.365 ns before its launch flop (2.020 against 2.385 ns), through a chain of nand4_1 and nor3_2 stages with slews of 0.4 to 0.5 ns. Patch 02 had made every counter of the counter module able to count two, so the client counters, which never do, carried that input through their increment as well. Two changes followed:

- The counter module counts two only where its parameter ``TWICE`` sets the bit, which is ringlet counter 3 (``copy_drop``) alone, so the client counters and the other ringlet counters are release 2.0's increments again.
- Release 2.1's last ECO round (flow/mend150/eco_last.tcl) repairs setup to +0.20 ns instead of +0.08 ns, to leave room for the route's loss of about 0.17 ns.

Hold stayed positive in every session (+0.173 ns slow, +0.036 ns fast before the last round's fast session), and no stage stopped.
