Release 1.4 ECO: a write to ``status`` refused, with spare gates and Metal1 to Metal4
=====================================================================================

Release 1.4 changes one answer of the configuration handler. A write to the read-only ``status`` register (target 0, address 6) was answered with status 0 (done), and it is now refused with status 1, as a write to targets 6 to 8 is. Its data word is still taken (interface chapter, Request and Registers). In the RTL (eco/status_write/rtl.patch) the registers target's refusal term gains ``is_write & (address == 6)``. The change is made on release 1.3's final database (run signoff_fifteenth) by variant ``status_write``, with spare gates and Metal1 to Metal4 alone, as the design plan's section on release 1.4 sets out. The figures below are from the ECO stage (``6_2_eco``) of run signoff_sixteenth, the whole ``make signoff-1.4`` from a clean checkout. Trials s1 to s4 ran the same stage by hand on a copy of run signoff_fifteenth's database while its scripts were written.

Netlist edit
------------

The status bit of the response header register is ``u_cfg_handler/cfg_out_data[8]``. Its D input is ``nand2(_0585_, _0588_)``, where ``_0588_ = nand4`` of three state terms and of ``u_cfg_handler/_0587_`` on pin B of ``u_cfg_handler/_1747_``. scripts/status_terms.py evaluates every net of the handler's request decode over the 17 request register bits (opcode, target, address and ``address_high``) and compares it with the RTL's expressions for all 131,072 values:

::

   term target_registers: u_cfg_handler/_0797_ is the RTL's target_registers for all 131072 values of the request registers
   term is_write: cfg_access_write is the RTL's is_write for all 131072 values of the request registers
   term address_1: cfg_access_address\[1\] is the RTL's address_1 for all 131072 values of the request registers
   term address_2: cfg_access_address\[2\] is the RTL's address_2 for all 131072 values of the request registers
   term refused: u_cfg_handler/_0587_ is the RTL's refused for all 131072 values of the request registers

Where the old refusal is low and the target is the registers, the address is at most 6, so address bits 2 and 1 decode address 6. The new refusal is therefore ``refused | (target_registers & is_write & address[2] & address[1])``, built from four spare gates and fed to ``_1747_/B`` alone. The other loads of ``refused`` (the register write enables and the table access) keep the old term, which differs only on a write to address 6 of the registers target, where neither acts. Sign-off's equivalence check proves the final netlist against the synthesis of the patched RTL.

============== ============== ============================================================ ================
gate           spare          function                                                     from the handler
============== ============== ============================================================ ================
address_gate   spare_22 nand2 ``status_address_n = !(address[2] & address[1])``             448.0 um
request_gate   spare_24 nand2 ``status_request_n = !(target_registers & is_write)``         540.5 um
term_gate      spare_39 nor2  ``status_write = !(status_address_n | status_request_n)``     262.7 um
refusal_gate   spare_36 mux2  ``status_refused = status_write ? status_write : refused``    356.7 um
============== ============== ============================================================ ================

The distance is measured from the centre of the six cells that the edit connects to. A spare gate is used only when no other net's Metal2 lies within 0.35 um of any of its pins, read from release 1.3's DEF without the changed nets' wires (scripts/eco_branch.py shapes). The edit passed over 27 gates: both nand2 gates of islands 37, 39, 38, 35 and 36 and one of island 22, both nor2 gates of island 37, and the mux2 of islands 37, 39, 38 and 35. Their pins lie under clock leaf, reset, scan enable and data wires, for example ``spare_37_nand2_1_0``, whose A, B and Y lie under ``clock_leaf_1005_out``. So the gates come from four islands 263 to 541 um away, where the plan had expected the nearest ones. The edit report lists each gate passed over with the nets that block it.

No cell is added, removed, moved or resized, and no diode is inserted. Each spare input that is reconnected leaves its tie, and every tie keeps five loads. The used spares and every pin of them are listed in eco/used_spares.txt of the stage, which the spare cell check reads.

Changed nets
------------

The edit changes 18 nets: four new nets, five that gain a load (``_0587_`` also loses ``_1747_/B``) and nine spare ties that lose one. This count is the ``nets_rerouted`` goal. Every net that gains a load had at most three before the edit, against the fanout limit of 8. Wire length in um by layer in release 1.3 and after the ECO (scripts/eco_branch.py wires):

=================================== ====== ===== ====== ====== ====== ====== ======
net                                 kind   when  Metal2 Metal3 Metal4 Metal5 vias
=================================== ====== ===== ====== ====== ====== ====== ======
``status_address_n``                new    after 114.06 219.24 424.80 0      42
``status_request_n``                new    after 95.04  466.50 5.76   0      10
``status_write``                    new    after 357.18 152.70 27.72  0      40
``status_refused``                  new    after 6.30   186.36 190.68 0      14
``cfg_access_address[2]``           gains  1.3   7.14   17.76  0      0      4
\                                   \      after 310.20 121.56 13.86  0      29
``cfg_access_address[1]``           gains  1.3   30.42  23.52  0      0      6
\                                   \      after 154.74 146.28 163.44 0      25
``u_cfg_handler/_0797_``            gains  1.3   153.78 110.88 56.28  0      15
\                                   \      after 159.24 453.12 214.14 0      24
``cfg_access_write``                gains  1.3   26.52  35.04  0      0      8
\                                   \      after 150.90 434.64 2.88   0      19
``u_cfg_handler/_0587_``            gains  1.3   26.52  18.60  0      0      8
\                                   \      after 176.10 187.32 33.18  0      25
nine spare ties                     tie    1.3   84.48  201.96 0      0      129
\                                   \      after 78.54  186.60 0      0      111
=================================== ====== ===== ====== ====== ====== ====== ======

None of the changed nets had Metal5 in release 1.3, and none has any now. No net has Metal1 wire in either.

Route
-----

Each changed net keeps its release 1.3 wires. From a pin that leaves a net, ``scripts/eco_branch.py cut`` takes down the wire pieces that served only that pin, back to a branch point or a pin that stays, and never at or above Via4. It took down 2 to 7 pieces on each of the ten nets that lose a pin (``_0587_`` from 26.52 to 14.70 um of Metal2). The held route then routes only the branches. ``scripts/eco_branch.py hold`` writes a scratch DEF in which every other net is special wiring. A net that gains a pin keeps its new pins and one block pin made of the kept Metal2 to Metal4 shapes that touch the one nearest to the new pin, and the rest of its kept wires is held with its old pins as a special net of its own. In that database the global and the detailed route run on Metal2 to Metal4 for the nine nets to route (flow/status_write/held_route.tcl). The splice (flow/hop_mismatch_splice.tcl, release 1.1.1's) writes the kept wires and the branches into the edited database and runs the router's rule check over each changed net's region. ``scripts/eco_branch.py compare`` then shows that the spliced wiring is the kept wires and the routed branches, shape for shape.

Three routes ran. Each held route ended with no violation.

===== =================================================== =============================================
route jumpers                                              splice
===== =================================================== =============================================
1     none                                                18 regions clean, antenna: ``_0797_`` into ``spare_24_nand2_1_1/A``, Metal3 ratio 290 against 200
2     ``_0797_`` at x = 741.6 um                          18 regions clean, antenna: ``status_request_n`` into ``spare_39_nor2_1_0/B``
3     ``_0797_``, ``status_request_n`` at x = 1157.4 um   18 regions clean, no antenna violation
===== =================================================== =============================================

A jumper is a blockage on Metal2 and Metal3, a quarter routing cell wide and 17 cells high, across the net's longest Metal3 guide three cells from the gate, in the scratch database alone. The branch crosses it on Metal4, which breaks the Metal3 run that the gate sees before Metal4 is made.

A sign-off run on trial s4's database (before the ``nets_rerouted`` goal was set, with a placeholder of 0) passed every check but that goal, which read 18, and the record check, which had no row yet. Trials s1 to s4 found the method:

- s1: an incremental global route on release 1.3's database kept each changed net's stored guides and gave the new nets none, so a branch had no guide to its new pin. The global route moved into the scratch database (review row 61).
- s2: with only the nearest kept shape as the block pin and the rest of the kept wires left out of the scratch database, the splice's rule check found a short between ``cfg_access_address[2]`` and ``_0797_`` on Metal3 and a same-net spacing violation at the end of ``_0797_``'s block pin. The kept wires are now held as their own special nets, and the block pin takes every shape that touches the nearest one on its layer.
- s3: the route was clean and the splice found the antenna violation on ``_0797_``. Guides that left Metal3 out of one routing cell did not stop the router, which routed the same Metal3 run again. A blockage in the scratch database did.
- s4: an antenna check in the scratch database flagged ``cfg_access_address[1]`` and ``cfg_access_write`` too, because the kept wires there are not joined to their driver, and a jumper for ``cfg_access_address[1]`` shorted at its blocked pin row. The check is now made on the edited database after the splice (review row 60).

Timing
------

Every mode at both corners on sign-off's extraction of release 1.3's final database and of the routed ECO database (flow/status_write/timing.tcl, one mode and corner a session):

======= ====== =============== =============== =============== ===============
mode    corner setup, 1.3 (ns) setup, 1.4 (ns) hold, 1.3 (ns)  hold, 1.4 (ns)
======= ====== =============== =============== =============== ===============
func    slow   +0.091          +0.091          +0.168          +0.168
func    fast   +2.518          +2.518          +0.050          +0.050
shift   slow   +12.759         +12.758         +0.178          +0.178
shift   fast   +21.667         +21.667         +0.048          +0.048
capture slow   +12.759         +12.758         +0.168          +0.168
capture fast   +21.667         +21.667         +0.048          +0.048
======= ====== =============== =============== =============== ===============

No mode has a slew or capacitance violation before or after. The status bit's D input keeps +7.443 ns of setup slack at the slow corner (+7.444 before), and its worst path runs through the state terms, not the new term. The used spares' outputs have at least +22.067 ns of setup slack and +2.394 ns of hold slack at the slow corner, and +0.827 ns of hold slack at the fast corner, in the ``clk_cfg`` domain of 30 ns.

Masks
-----

``make mask-list`` compares release 1.4's GDS with release 1.3's, layer by layer:

============== ==== ============== ===== =======
layer          GDS  XOR area (um2) texts allowed
============== ==== ============== ===== =======
Metal1.drawing 8/0  0.011          0     yes
Metal2.drawing 10/0 264.564        0     yes
Via1.drawing   19/0 0.217          0     yes
Via2.drawing   29/0 4.368          0     yes
Metal3.drawing 30/0 443.760        0     yes
Via3.drawing   49/0 2.310          0     yes
Metal4.drawing 50/0 205.964        0     yes
============== ==== ============== ===== =======

Seven of 34 layers differ and none beyond Metal1 to Metal4 and Via1 to Via3. The changed nets have no Metal1 wire, so the Metal1 difference of 0.011 um2 lies in via enclosures or patches at pins; it was not traced further. The check's failing case moves one inverter by one site and fails on Activ, GatPoly, Cont and pSD.

Not checked
-----------

The branches' cut layers of the kept wires are left out of the scratch database, so the held route does not see them. Only the splice's rule check over each region and sign-off's DRC cover them. The edit does not choose between gate functions or islands to shorten the branches. It takes the nearest gate of each kind that passes the Metal2 rule.
