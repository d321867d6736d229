Antenna ratios on the GDS with the SRAMs' own metal and gates: release 2.1 and release 2.1.1
===========================================================================================

The router's ``check_antennas`` and sign-off's antenna check read the SRAMs through their LEF views, so the metal and gates inside an SRAM's layout are not counted, and the kit's antenna deck counts a driver that only a higher metal joins to the gate. ``make antenna-strict`` runs a copy of the kit's deck, written from it at run time, that counts a driver or a diode only from the metal that joins it, on the whole GDS with the SRAMs' layouts merged, and ``scripts/antenna_strict.py`` reads its report. A cumulative ratio above 220 (the rule is 200) fails, and so does any item of the rules without a ratio; items between 200 and 220 are listed and stand. Its failing case, ``make antenna-strict-case``, is one sg13g2_inv_1 with 240 um2 of Metal1 on its input, read at a ratio of 994.9.

Release 2.1's layout
--------------------

State: an empty build folder under /var/cache at commit 4da7600, whose flow is release 2.1's (commit c204535), ``make final gds FLOW_VARIANT=mend150 NUM_CORES=8``, 10:52 to 13:05 UTC. The copy of the deck ran on the GDS with 7 threads from 13:06 to 13:18 UTC. Each gate is listed under every layer from the first one over the rule up; a gate of two poly fingers is two shapes.

=============================== =================================================== ==================================
gate shapes (centre, um)        ratio, cumulative                                   where
=============================== =================================================== ==================================
(677.78, 1448.52), (677.78,     222.4 on Metal2 (221.5 of it Metal2), no driver     inside u_ringlet0_copy_bank_low's
1450.33)                        or diode joined below Metal3                        SRAM, pin A_BIST_ADDR[2], a tie net
(1336.49, 1919.22) and 1917.51  201.1 to Metal4                                     standard cells, east strip
(107.69, 1414.74) and 1416.45   201.0 to Metal4                                     standard cells, west strip
(1240.00, 1424.01) and 1422.30  200.5 to Metal4                                     standard cells, east strip
(1100.39, 1450.30), (1100.65,   200.5 to Metal4                                     standard cells, east strip
1448.70)
(1185.55, 537.90) and 539.53    200.5 to Metal4                                     standard cells, east strip
(1071.31, 785.10) and 783.47    200.4 to Metal4                                     standard cells, east strip
=============================== =================================================== ==================================

The SRAM gate fails the check (``antenna strict: FAIL: 2 gates above 220``). The six standard-cell gates lie between the rule and 220; in each the driver joins the net only on Metal5.

The diode stage
---------------

Release 2.1.1's diode stage (``make diodes FLOW_VARIANT=mend150``, flow/mend150/macro_diodes.tcl, stage 6_3_diodes) runs on the last ECO stage's database, after release 2.1's stages, which it leaves as they are:

- one sg13g2_antennanp beside each of the 2,245 SRAM input pins that a net reaches and beside each of the 352 gates that the SRAMs' outputs drive, 2,597 in all, on 1,070 nets;
- each diode is put at its pin, or at its gate, and legalized with every other cell held, so it takes the nearest free site: 1.3 um of displacement on average and 32.5 um at most. No row lies within the SRAMs' 15 um halo, so an input's diode stands 18 to 35 um from its pin (mean 22.7 um over all diodes, worst 34.34 um, against the stage's stop at 40 um);
- the 1,070 nets go through the ECO route (flow/mend150/eco_route.tcl, release 2.0's): 0 violations after the detailed route, one net over the router's antenna rule, mended in two rounds of its diodes;
- the keep-out route then routed 2 nets that reached spare gate pins, with 0 violations left, no net freed and no net over the antenna rule.

Release 2.1.1's layout
----------------------

The GDS of run signoff_twentyseventh (runs/signoff_twentyseventh.rst), read by the same copy of the deck with 3 threads from 14:35 to 14:52 UTC and again by ``make antenna-strict`` in ``make signoff-2.1`` with 8 threads from 15:30 to 15:47 UTC: 48 items, 12 gate shapes, ``antenna strict: pass, 12 gate shapes between the rule and 220``. No SRAM gate is over the rule. The twelve shapes are the six standard-cell gates of release 2.1's table above, with the same ratios (200.4 to 201.1, cumulative to Metal4): their nets are not among the diode stage's, and they stand within 220.
