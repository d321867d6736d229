First global route
==================

State: the global route stage (``flow/global_route.tcl``, database ``5_1_grt.odb``) on the tree and hold repair of the first clock tree record, with signals and clocks on Metal2 to Metal5 and the layer adjustments 0.65 (Metal2), 0.5 (Metal3) and 0.15 (Metal4, Metal5). The stage keeps the router's total overflow in the database, and the detailed route stage refuses to start unless it is 0.

Trunk rule
----------

The first attempt carried a double width and double spacing rule on the 992 trunk nets of the clock trees (Metal4 and Metal5). The router never finished. After every 50 congestion iterations it dropped the rule from a few nets and began again::

   [INFO GRT-0102] Start extra iteration 49/50
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_2_1_clk_ringlet
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_0_clk_cfg
   [INFO GRT-0102] Start extra iteration 1/50

After 161 iterations in four rounds (about 25 minutes) it had dropped the rule from 15 nets, and it was stopped. A second build was stopped in its first round for the same reason. The trunks are now routed with the default rule, because at this rate the rule would need several hours of rounds, and the overflow below does not come from the clock nets.

Overflow
--------

Without the trunk rule the router ended after its 50 iterations (14 minutes 10 seconds, 8 threads)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          161887        101336           62.60%             1 /  2 / 934
   Metal3          301838        192769           63.87%             3 /  1 / 461
   Metal4          400123        182037           45.50%             1 /  3 / 2541
   Metal5          520298        176254           33.88%             5 /  1 / 835
   Total          1384146        652396           47.13%            10 /  7 / 4771
   global route overflow 4771

Usage is 47%, so the overflow is local. Of the 4,771 units, 4,215 lie over the SRAMs in routing cells that have no capacity in the overflowing direction, 3,282 of them vertical, and most over the four two-port copy banks. The nets there are buses that run north to south across the column (``cfg_access_data``, ``ringlet0_read_data`` and ``ringlet1_read_data``, ``ringlet0_frame_destination`` and ``ringlet1_frame_destination``, ``station_address``, ``u_copy_merge/g_capture[].stored``, ``ringlet0_tail_data``). A further 462 units lie in the channels of the column and 69 in the west strip. A scratch run on the tree of the previous commit gave 4,594 with the same distribution.

The macros block Metal1 to Metal4, so a vertical route over them has no track at all. The floorplan leaves north to south routes only the west strip, the east strip and the corridor, and these buses are placed on both sides of a band. The router took the blocked cells rather than the detour.

Timing at global route
----------------------

With global-route parasitics, in the stage's session with both corners (so the divided clocks' hold is pessimistic):

============ ================ ================ ============= =============
clock        setup WNS slow   setup TNS slow   hold WNS fast hold TNS fast
============ ================ ================ ============= =============
clk_core     -2.334           -30.610          -0.437        -18.791
clk_ringlet  -5.118           -52.804          -1.131        -281.196
clk_cfg      -1.266           -1.881           -2.318        -114.745
============ ================ ================ ============= =============

These figures include the detours and the wires forced over the macros, and they are not a basis for repair.

Antennas
--------

The stage's antenna repair found 289 violations, inserted 107 jumpers on 96 nets and then 222 diodes for the 195 that remained, and began to reroute 1,201 nets. The reroute had not ended after 12 minutes on the congested route, and the run was stopped, so ``5_1_grt.odb`` was not saved. The stage now repairs antennas only when the overflow is 0 and otherwise saves the database with its overflow. With an overflow of 4,771 written into a copy of ``4_2_hold.odb``, the detailed route stage stops as intended::

   Error: detail_route.tcl, 9 global route has overflow, detailed routing is not started

Next steps
----------

Detailed routing was not started. The buses that cross the column have to be kept to one side of it by placement (fences or soft blockages over the column for the logic that drives them, and their drivers and loads kept in the west strip) before the global route is judged again. The antenna repair, the fill, the ECO stage, the final database and the GDS have not been run on this design.
