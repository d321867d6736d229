ECO repairs and incremental route
=================================

State: the routed database of the final route record (``5_2_route.odb``, before any ECO), taken as ``ROUTED`` into ``make FLOW_VARIANT=eco2 NUM_CORES=4 final``. The ECO reads the wires as sign-off extracts them (ECO parasitics record) and runs seven repair sessions, one mode and corner each, then one routing step.

Repairs
-------

The repair sessions no longer route. Each marks the nets that it changed with a database property, and the routing step reroutes only the marked nets. The sessions, with their own figures before repair, were::

   eco func fast hold before: setup 2.299 ns, hold -0.138 ns, 0 slew, 40 capacitance
   eco hold pass 1: 145 pins, 145 delay cells in all
   eco hold pass 2: 21 pins, 166 delay cells in all
   eco hold pass 3: 2 pins, 168 delay cells in all
   eco capture fast hold before: setup 20.080 ns, hold -0.073 ns, 0 slew, 40 capacitance
   eco hold pass 1: 209 pins, 209 delay cells in all
   eco hold pass 2: 49 pins, 258 delay cells in all
   eco shift fast hold before: setup 20.080 ns, hold 0.050 ns, 0 slew, 40 capacitance
   eco func slow hold before: setup -1.847 ns, hold 0.162 ns, 128 slew, 120 capacitance
   eco func slow setup before: setup -1.847 ns, hold 0.162 ns, 128 slew, 120 capacitance
   eco clock buffers split: 18

Hold is mended at the capture pins. Every pin that misses hold by the margin (0.05 ns) gets a delay cell of its own, placed at the pin, and a pin that still misses gets another in the next pass. The reset and enable fanout nets, which carry the worst setup path, therefore take no hold delay on their trunks, and no pin takes a cell whose delay its setup slack cannot pay. An output port takes its cell in front of its port buffer. The old ECO's ``repair_timing -hold`` buffered whole load groups at the driver instead.

The setup session first splits every clock buffer that drives more than 8 sinks (the tree's padding left up to 16) by a twin on the same input, since ``repair_design`` leaves clock nets alone. It then runs ``repair_design`` and ``repair_timing -setup`` with the kept clock gates released from dont-touch, which ``repair_design`` needs to buffer their enables (RSZ-3006). The copy bank read data are buffered at the macro pins by ``repair_design``.

Routing
-------

The routing step removes the wires of the marked nets, runs ``detailed_route`` once, and then repairs antennas on the detailed wires, with at most two rounds in which the diodes' nets are routed again. Three faults were found on the way.

The first attempt repaired antennas ahead of the detailed route and stopped at the router's first iteration::

   [ERROR DRT-1231] Pin u_ringlet0_add_buffer/u_write_pointer_hold/_10_/Y does not have access point

Freeing the nets of every cell within 5 um of the pin, and dropping the stored access points, did not help. A DEF written after ``repair_antennas`` showed the cause: the pin's net, whose wires had been removed, carried a new wire made from its guides, off the tracks (``Metal2 ( 198000 1131947 ) ( 201720 * )``). The antenna repair makes such wires for nets without detailed wires and leaves them, and the router then finds no access to the pin. Diodes therefore go in after the detailed route.

The second attempt routed through (16 minutes for the first detailed route, 8 and 10 for two antenna rounds at 4 threads), but sign-off found 590 open nets and 2 shorts. The open nets were new nets of earlier sessions (``eco_hold_net_*``, the ``repair_design`` buffers' nets), and they had no guides. The incremental global route of a later session knows only the nets that existed with guides when it started, so disconnecting and connecting a pin did not make it route them. A net that had only lost or gained a pin kept its old guides, and one of them (``u_ringlet1_receive/_0726_``, now driving a ``repair_design`` buffer in the channel of band 5) was routed across the duplicate window macro on Metal5, through the supply straps. Each repair session now runs its own incremental global route around its edits, so every net that it creates or changes leaves the session with new guides. A check on the hold session's output found guides on all of its 1,175 marked nets, against none on the 590 new nets before.

Results
-------

``make FLOW_VARIANT=eco2 NUM_CORES=4 ROUTED=... final`` took 37 minutes: 17 s of extraction, 3 minutes for the seven repair sessions, 33 minutes for the routing step and 1 minute for the final stage. The routing step marked 3,650 nets. Its first detailed route took 13 minutes (3.7 of them for pin access, which every call repeats) and ended with no violation. Check_antennas then found 127 nets, the first diode round (245 diodes) left 10 and took 10.5 minutes, and the second (46 diodes) left 1 and took 7.5. Every detailed route ended with no violation. The old ECO rerouted every signal net in each session that repaired, four times in the second sign-off run, about 15 minutes each at 8 threads.

``signoff run signoff/rpr_fsu.toml --only timing,electrical,antenna,routing -j 4 -D variant=eco2`` on the final database, against the second sign-off run on the old ECO's database:

======================= ============================ ============================
figure                  old ECO (second sign-off)    this ECO
======================= ============================ ============================
setup, func slow        -2.202 ns, 214 ends, -77.41  -0.860 ns, 24 ends, -7.92
hold, slow              -0.348 ns, 7 ends            -0.134 ns, 2 ends
hold, fast              -0.155 ns, 37 ends           -0.059 ns, 11 ends
output hold, fast       -0.016 ns, 3 ends            met (+0.027 ns)
slew, slow              96                           59
capacitance, slow       121                          72
fanout                  12                           0
antenna nets            86                           1
routing                 clean                        clean
cells without fill      40,528                       41,118
======================= ============================ ============================

The worst setup path still runs from ``u_cfg_reset/running`` to ``u_ringlet1_lookup/update_value``. The remaining hold misses end on scan inputs (``u_ringlet0_receive/port_data[15]`` from ``u_ringlet0_add_buffer/add_data[50]``), which took delay cells in the fast sessions. Those sessions timed the new cells' nets without wires (EST-0027, no estimated parasitics), so the margin of 0.05 ns did not cover the routed wires. The copy bank read data still reach 278.7 fF against 64 fF: ``repair_design`` buffered them, but not at the macro pins, and the slow-corner slew misses now start at the station tables' enables (``A_MEN`` 0.93 ns against 0.595 ns). The remaining antenna net is ``ringlet1_frame_flood`` on Metal3 at a ratio of 316.

Not checked
-----------

A second ECO round on the routed result, which would read the new wires and mend the remaining hold and setup misses, was not run. A buffer placed at each copy bank read pin, the cure for the capacitance misses, is not in the script yet. DRC and LVS were not run on this database. The run time exceeds the aim of about 30 minutes, because each detailed route repeats pin access and the antenna rounds each cost a further route. The repair sessions alone take 3 minutes.
