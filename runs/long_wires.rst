Long wires and SRAM pins
========================

State: two builds from the placed database on, each by ``make final NUM_CORES=8`` in the project's build folder, and each judged by ``signoff run signoff/rpr_fsu.toml --only parasitics,slack,clocks,electrical``. Build A is the working tree before commit a0f7775 with repeaters on nets that stay inside one strip. Build B is commit a0f7775 as committed (with the ECO sessions of that commit, before the merge of the clock stage, so without ``5_3_clock``). Neither build is from a clean checkout.

Cause
-----

The setup, slew and capacitance misses of run signoff_third were all long routed wires behind small drivers. The extracted capacitance per micron agrees with the placement estimate (median 0.182 fF/um on the 5,250 signal nets over 200 um, against 0.173 in the estimate), and the resistance is lower than estimated (1.0 against 2.07 ohm/um). The length is what the estimate gets wrong. A tenth of the long two-pin nets were routed at least 1.74 times their pin-to-pin distance, and the worst setup path had two of them:

=================================== ================ ============== ================
net                                 routed (um)      pins (um)      extracted (fF)
=================================== ================ ============== ================
``ringlet0_decide_ready``           984              473            199 (typical)
``u_ringlet1_lookup/_1000_``        963              637            196 (typical)
``ringlet1_read_data[17]``          1,186            239            259 (typical)
=================================== ================ ============== ================

The third is an SRAM read data pin. The SRAM pins face a channel, but the estimate draws the wire to the loads straight through the next macro, so repair put the first buffer on the far side of that macro and the route had to go round it. The ECO could not mend any of these, because repair cannot rebuffer a net whose wires come from the extracted SPEF (``RSZ-0075 makeBufferedNet failed`` for ``_2715_`` and ``_3572_`` in every pass).

Fix
---

Before placement repair, every SRAM output that drives a net gets an ``sg13g2_buf_8`` in the channel that its pins face, and every SRAM input whose driver stands over 300 um away gets an ``sg13g2_buf_4`` there (352 and 360 buffers). After the usual slew, capacitance and fanout repair, a second ``repair_design`` puts repeaters every 400 um on the nets whose pins span no SRAM. The SRAM clock pins and every clock net are kept out of both. The first try had put input buffers on the 13 SRAM clock pins and left the clock nets open to repair, and the tree builder's padding then ran 1,839, 806, 444 and 247 leaves in its four passes instead of 271, 76, 4 and 0. Both were changed before the next try, so which of the two caused it was not separated.

In the ECO, after setup repair, each driver on a path that still fails and that carries over 100 fF, and each driver of a net over its capacitance or slew limit, gets an ``sg13g2_buf_16`` beside it that takes over the wire. The new nets have no extracted wires in that session, so this is its last change, and hold is checked once more at both corners afterwards.

The first try of build A gave repeaters to every long net. Global route then overflowed by 356 at the ends of the channels beside the ringlet 0 copy banks, where the repeaters of nets crossing the column had been legalized into the channels (309 repeater cells in one channel against 135 before), so detailed routing was refused. Build A then limited repeaters to nets inside one strip, and build B to nets whose pins span no SRAM (951 nets, 1,517 repeaters). Both routed without overflow.

Results
-------

================================= ===================== ===================== ===================== =====================
sign-off check, slow corner       signoff_third         build A               build B               limit
================================= ===================== ===================== ===================== =====================
func setup                        -0.883 ns, 14 ends    -0.777 ns, 18 ends    +0.074 ns             0
hold, worst mode and corner       +0.013 ns             -0.184 ns, 1 end      -0.188 ns, 3 ends     0
slew misses                       11                    10                    0                     Liberty
capacitance misses                53 (B_DOUT 298 fF)    19 (hold gates 369 fF) 0                    Liberty
clock pin slew at typical         356 ps, 8 pins        196 ps, 3 pins        343 ps, 7 pins        150 ps
final cells                       37,708                not read              38,842
================================= ===================== ===================== ===================== =====================

The strong buffers were first tried by hand on build A's routed database (44 buffers, reroute and extraction): the ECO then read setup -0.127 ns with no slew miss. In build B the ECO added 42 of them, none on a failing path, because the repeaters had already taken the worst paths from -1.337 ns before the ECO to -0.623 ns.

Build B's hold misses are on paths whose nets the ECO had changed: a scan path from ``u_ringlet0_receive/hold_data[1][104]`` to ``u_ringlet0_lookup/capture_data[43]`` (-0.188 ns fast) behind a clock branch that the setup session split, and an SRAM data input of ``u_ringlet1_copy_bank_high`` (-0.130 ns slow, hold time 0.997 ns). The sessions time such nets without wires until the reroute, so commit 308a84a checks hold again on the extracted wires of the reroute and reroutes once more. The clock pin slew is left to the clock stage (runs/clock_eco.rst), which build B did not have.
