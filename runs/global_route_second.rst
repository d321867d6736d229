Second global route
===================

State: commit f866b18 (RTL as in the first global route record) with the floorplan changes below, ``ADD_DEPTH`` 16, 8 threads. The first global route ended with 4,771 units of overflow, 88% of them over the SRAMs.

Cause
-----

The macros block Metal1 to Metal4 and Metal5 runs east to west, so no route crosses a macro from north to south. A net whose cells all lie between the west and east sides of the column, on both sides of a macro, therefore needs a detour through a strip of several hundred microns, and the router does not find it. ``make blocked-nets`` (``flow/blocked_nets.tcl``) counts these nets on the placed database: a net counts when a macro lies between its lowest and highest cell and covers its whole x range. The first floorplan had 1,062 of them. The global placer had put logic into the channels, the gaps between bands and the north and south margins of the column (about 250 ``ringlet0_lookup`` cells in the channel of the ringlet 0 copy banks, and ``cfg_handler``, ``add_dispatch`` and counter cells around the group filter), because wirelength alone draws them there::

   blocked nets 1062
   92 u_ringlet1_lookup/
   48 station_address
   45 cfg_access_data
   44 ringlet1_frame_destination
   40 u_copy_merge/g_capture

Steps
-----

============================================================ ============== =========================== ======================
floorplan                                                    blocked nets   overflow, no tree           overflow, after tree
============================================================ ============== =========================== ======================
first (margins and gaps with rows)                           1,062          not run                     4,771
channels fenced for their units (exclusive regions)          placer failed  none                        none
station tables flush with the core, gaps blocked             738            6,276                       not run
channels and gaps as soft blockages                          292            0 (58 s)                    43 (8 min 52 s)
column on the router's grid, Metal2 0.55, Metal3 0.4         295            not run                     0 (2 min 4 s)
============================================================ ============== =========================== ======================

Exclusive regions for the channels, each holding the unit whose macros face it, stopped the global placer at its first iteration::

   [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
   Automatically adjusting to uniform density -0.0100.
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

It computed a negative free area for every region, with or without the keep-outs inside them, so regions were dropped. With the station tables flush with the north and south core edges there are no margins, and hard blockages over the gaps left the channels as the only rows inside the column. The placer then filled the channels with any logic, and 738 nets still crossed a macro.

Soft blockages over the channels and the gaps keep the global placer out of both, while repair and tree buffers can still be legalized into them next to the pins they drive. Every unit then lies in a strip or east of the narrower macros. The remaining 292 nets (295 on the final placement of this record) are mostly buffer nets and wrapper nets at the macro pins. Without the tree the router ended with no overflow. After the tree and hold repair it left 43 units, all at the column's edges: at the corners of the copy banks and along the column's west side, where the router closes a whole 7.2 um routing cell that a macro overlaps by 0.48 um, at the east ends of the copy bank channels (horizontal capacity 20 to 22 against a demand one higher) and at the ringlet pins on the west edge. The column's west side now lies on the router's cell grid, and the Metal2 and Metal3 adjustments fall from 0.65 and 0.5 to 0.55 and 0.4. The route then ended with no overflow.

Result
------

With the tree and hold repair of commit f866b18's clock stage, in the global route stage's own session (both corners loaded, so the divided clocks' hold is pessimistic)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          199012        111960           56.26%             0 /  0 /  0
   Metal3          367683        196874           53.54%             0 /  0 /  0
   Metal4          398655        170407           42.75%             0 /  0 /  0
   Metal5          521154         94191           18.07%             0 /  0 /  0
   Total          1486504        573432           38.58%             0 /  0 /  0
   slack setup slow clk_core     wns   -0.257 tns     -2.016 failing     19
   slack setup slow clk_ringlet  wns    0.049 tns      0.000 failing      0
   slack setup slow clk_cfg      wns   -0.962 tns     -3.875 failing      8

Antenna repair found 334 violations, inserted jumpers and 352 diodes in the first round, and ended with none after four rounds. The first global route read -2.334, -5.118 and -1.266 ns of setup in the same session. Placement setup (ideal clocks, after repair) was +0.13 ns with the soft blockages and +0.01 ns with the column on the router's grid, against +0.14 ns on the first floorplan. The clock tree limits were not measured on this placement.

Trial detailed route and ECO
----------------------------

The detailed route stage on this global route ended with no violation, in 6 min 38 s of routing at 8 threads. This database carries the RTL of commit f866b18, so it served only to try the stages after it, in a stage folder of its own.

The first ECO script mended the nets of new and moved cells only. Reading the routed database back, the router stopped at once on its own off-track jogs to the ports and macro pins::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.48, 805.98) end=(19.2, 805.56), layer Metal3 on net ringlet1_transit_data[42]

With those nets also removed, it routed every net again on top of the old wires and reported 591,947 violations in its first pass, so it was stopped. The ECO now removes every signal wire and routes the whole design again from the incremental global route, which took about 10 minutes and ended with no violation. Setup at the slow corner with extracted parasitics went from -0.17 ns (TNS -2.23 ns) to -0.12 ns (TNS -1.51 ns) in the func session. In the func hold session, 1,241 endpoints took hold buffers and the incremental global route stopped with congestion (GRT-0116), so that route now ends with ``-allow_congestion`` and leaves the rest to the detailed router, which then reached no violation. That session was stopped before it was saved, because the merged design's run had to start.
