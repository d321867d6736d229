First sign-off run
==================

State: ``signoff run signoff/rpr_fsu.toml -j 12 --record`` (39 minutes, most of it the DRC deck) on the routed design of the final route record (commit 8f81519), in all three modes (``func``, ``shift``, ``capture``) at the slow, typical and fast corners.

Results
-------

=========================================================== ==================================================================
passed                                                      lock, design, size, structure, equiv, crossings, placement, bench, parasitics, corners, coverage, grid, exceptions, constrained, macros, sdc, mutants, rtl, lvs
failed                                                      antenna, gatesim, electrical, slack, clocks, routing, drc
could not run                                               power, ir
not applicable                                              rebuilt, frozen
=========================================================== ==================================================================

The netlist is proved equal to the synthesized one and to the RTL, every crossing has its scheme, and LVS passes on the GDS.

Misses and causes
-----------------

- slack. Functional setup at the slow corner is -2.111 ns on 199 of 14,448 endpoints, worst from ``u_cfg_reset/running`` to ``u_ringlet1_lookup/update_value[15]``. The ECO's setup session ran first and read +0.893 ns, and the three hold sessions after it added buffers that it never saw. Hold misses by -0.390 ns at the slow corner and -0.183 ns at the fast corner, worst on a scan chain path into a scan data pin (``u_ringlet0_receive/hold_data[0][238]`` to ``u_ringlet0_lookup/entry_source[33]/SCD``), which is timed in every mode. Clock skew between the two flops is larger at the slow corner, where no session repaired hold. ``clock_phase`` misses output hold by 0.014 ns in shift and capture at the fast corner.
- electrical. 117 pins over the slew limit at the slow corner (worst 3.369 ns on ``u_ringlet_count_hold``), behind chains of ``sg13g2_buf_1`` fanout buffers on the reset and hold nets::

     3  153.3106    0.5010    0.4466    3.4985 ^ u_clock_reset/u_core_reset/_19_/Y (sg13g2_nand2_2)
     4  240.3577    1.5195    1.2644    5.3593 ^ fanout4125/X (sg13g2_buf_1)

  126 pins over capacitance, worst the copy bank read data (``u_ringlet1_copy_bank_low/u_macro/B_DOUT[16]``, 314.9 fF against 64 fF), whose wires run from the channel to the capture flops in the east strip. 12 clock buffers drive 16 sinks against 8.
- routing. 8,318 Metal2, 928 Metal3 and 225 Metal4 minimum-area violations, 13 Metal2 spacing and one notch. The command notes that no wire has a patch: the ECO wrote its database after ``extract_parasitics``, which drops the detailed router's patches.
- drc. The kit's deck finds the same missing patches (33,225 Metal2, 4,232 Metal3 and 1,449 Metal4 minimum-area markers), five Metal2 spacing markers and two Metal2 width markers at one notch (922.61, 619.15). The SRAMs are black boxes to the deck, and density was not checked.
- antenna. 81 nets over the ratio (worst 266 on ``cfg_access_data[5]``). The ECO routes every net again but does not repair antennas.
- gatesim. Every run on the final netlist failed at its first cycle on ``scan_out is 08, expected 0``: the bench expected ``scan_out`` at 0, which holds in the RTL only. On the synthesized netlist ``short_frames`` failed from a random and from an all-ones start with a copy that the bench did not expect. The bench writes only the filter words that it uses, and a random multicast hit a word whose content the start had set.
- power and ir could not run, because the workload failed on the final netlist on ``scan_out`` as above.
- clocks. Port register skew on ``clk_ringlet`` 0.537 ns against 0.5 ns at the slow corner, ``scan_clk`` port skew 2.265 ns against 1.2 ns (the divider flops, which shift on the root clock), and clock pin slew 221 ps against 150 ps on five ringlet port registers at the typical corner.

Fixes that followed
-------------------

The ECO now repairs hold in each mode first, the chains' hold at the slow corner too, and ends with ``repair_design`` and setup repair at the slow corner. A session writes its database before extraction, and a session with nothing to mend passes its input file on. The bench requires only a known value on ``scan_out``. Writing all 256 filter words before ``configured`` moved the tags of the configuration responses and eight runs then failed on a response header, so that bench change was taken back and the gate-level miss stays listed. Antenna repair in the ECO, clock buffers above fanout 8 and the clock unit's place were not changed.

The run wrote its figures to runs/signoff.csv (``--record``): setup slack -2.111 ns, hold slack -0.390 ns, 865,099 um2 of cells, 4.70 m of wire, 28,457 synthesized cells.
