Metal5 straps across the core, second attempt
=============================================

State: the power grid stage of the recovery variant with Metal5 east-west straps in the core grid, tried in scratch sessions from the base layout's ``2_4_scan.odb`` of release 1.1.1. The TopMetal1 straps (5.0 um, pitch 75.6 um, offset 13.6 um) and the Metal1 rails are those of the committed grid. The SRAM supply pins on Metal4 connect to the core's Metal5 straps through a macro grid that holds only the Metal4 to Metal5 connection.

Cause
-----

A rail reaches TopMetal1 through a via stack at each TopMetal1 strap of its net. The stack's Metal5 pad is 3.98 um by 0.62 um (``via5_6_5000_440_1_5_840_840``), centred on the rail. ``pdngen`` drops the stack where that pad overlaps a Metal5 strap or comes within about 0.8 um of one, and it does so for a strap of either net. A strap crosses the whole row, so every stack of the rail beside it (or under it) is dropped, the rail is left with no connection at all, and the channel repair cannot give it one::

   [WARNING PDN-0178] Remaining channel (10.0800, 11.1200) - (287.0400, 22.9000) on Metal1 for nets: VDD
   [WARNING PDN-0178] Remaining channel (10.0800, 26.2400) - (287.0400, 41.8000) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

The Metal5 spacing table of the tech LEF asks for 0.24 um at these widths, so the distance that ``pdngen`` keeps is not the layer's spacing rule. It was bracketed by trial rather than read from the tool: a pad 0.78 um from the strap is dropped and one 0.98 um away is kept. In the earlier attempt (2.0 um straps between two rails) the pads stood 0.58 um from the straps, which is why the via stacks there looked clear.

Approaches
----------

Rows run from 0 at the core's south edge, 3.78 um apart, with VSS on even rails and VDD on odd ones.

Straps over rails of their own net. Straps 2.0 um wide at a pitch of 37.8 um (ten rows) were centred on VDD rail 1 and VSS rail 6 and repeated every ten rows, with Metal1 to TopMetal1 and Metal5 to TopMetal1 connections. ``pdngen`` stopped with 176 channels, each covering the rail under a strap and the rails of the same net two rows either side. The rail under a strap of its own net is cut off just like one under a strap of the other net. A trial at a pitch of 75.6 um placed both nets' straps on VDD rails and then gave 88 channels, all of them VDD. Adding a Metal1 to Metal5 connection beside the other two gave the same 176 channels.

Connection order Metal1, Metal5, TopMetal1. With the Metal1 to TopMetal1 stacks replaced by Metal1 to Metal5 and Metal5 to TopMetal1, a rail can only reach a strap that lies on top of it, because both run east-west. ``pdngen`` reported 26 channels, each covering both nets across a whole band of rows between two macros or over the rows beside them.

Narrower straps between rails. Straps centred halfway between two rails (rails 1 and 2, then every ten rows, the other net 18.9 um higher) keep each pad at 1.89 um minus half the strap width minus 0.31 um from the strap. At 2.0 um and 1.6 um ``pdngen`` stopped with 176 channels after about 50 seconds. At 1.2 um and 1.0 um it finished in under half a second, and ``check_power_grid`` passed on VDD and VSS with the macro grid in place.

Results
-------

Each ``pdngen`` row ran ``openroad -threads 1`` in the trial script, except the first trial (4 threads) and the two connection-order trials (2 threads). The times are ``pdngen``'s own, measured in the session. The failed runs ended within about 50 seconds of wall time for the whole session.

================================================ =========== ======== ================= ============== =========== =============
grid                                             pdngen      channels check_power_grid  Metal5 blocked GR overflow IR VDD / VSS
================================================ =========== ======== ================= ============== =========== =============
2.0 um over own-net rails, Metal1 to TopMetal1   failed      176      not run           not run        not run     not run
2.0 um over own-net rails, Metal1 to Metal5      failed      26       not run           not run        not run     not run
2.0 um between rails (earlier attempt)           failed      176      not run           not run        not run     not run
1.6 um between rails                             failed      176      not run           not run        not run     not run
1.2 um between rails                             0.36 s      0        clean             not measured   not run     not run
1.0 um between rails (chosen)                    0.34 s      0        clean             10.01%         0           0.77% / 0.51%
committed grid, Metal5 over the SRAMs only       not rerun   0        clean             4.99%          0           0.55% / 0.50%
================================================ =========== ======== ================= ============== =========== =============

The chosen grid was then run as the stage script itself, ``env FLOW_VARIANT=recovery STAGE_DIR=<scratch> openroad -no_init -no_splash -exit -threads 4 flow/recovery/pdn.tcl`` on a copy of ``2_4_scan.odb``, and took 5.9 s of wall time for the whole stage::

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Its TopMetal1 straps and pins match the committed grid's exactly (18 VDD and 19 VSS boxes), and so does the count of rail via stacks (3,179 VDD and 3,247 VSS).

The routing and drop figures come from ``4_2_hold.odb`` of the base layout with 2 threads. For the chosen grid, the VDD and VSS special wires and pins were removed and the grid commands of ``flow/recovery/pdn.tcl`` were run on the placed design. Global routing then ran with the commands and settings of the global route stage, with the same commands repeated on the unchanged database. Metal5 blocked is the length of Metal5 tracks inside the core that lie within 0.34 um (half a wire plus the spacing) of a supply strap, divided by the length of all Metal5 tracks inside the core. The router's Metal5 resources fell from 659,163 to 619,451::

   unchanged  Metal5          579522         89680           15.47%             0 /  0 /  0
              Total          1723146        641857           37.25%             0 /  0 /  0
   new grid   Metal5          539863         88370           16.37%             0 /  0 /  0
              Total          1682816        640229           38.05%             0 /  0 /  0

The static drop was computed with ``analyze_power_grid`` on the same placed databases, in sessions set up as sign-off's drop run is set up. The layer resistances were sign-off's, the sources were the TopMetal1 straps, and every instance took its power from sign-off's typical workload report of release 1.1.1 (38,030 instances matched, 48.7 mW). The unchanged database was given ``global_connect`` first, because the cells added after its power grid stage have no supply connection in it. Both grids have their worst VDD point at the same place, the east edge at (1392.5, 953.1) um, beside the clock port buffer (1.19070 V with the new grid, 1.19338 V without).

Outcome
-------

``flow/recovery/pdn.tcl`` uses 1.0 um Metal5 straps at ten rows' pitch, centred between two rails, with the SRAM pins joined to them by a Metal4 to Metal5 connection. ``scripts/check_floorplan.py`` passed on the placed database with the new grid (``flow/settings.tcl``, with the new grid's ``2_5_pdn.odb`` as the floorplan database). That includes its limit of 15% on the Metal5 tracks taken over each SRAM.

Not checked
-----------

- The new grid shows a worst drop 2.7 mV higher than the committed one on VDD, and 0.1 mV on VSS, although it adds Metal5 straps and removes no via. The cause was not found, so the drop with the new grid should be read from sign-off once the recovery variant has been built.
- The 0.55% found for the unchanged grid is far from sign-off's 0.067% on the final database. Sign-off's worst point is at the same east edge corner, but there the clock port buffer has moved 36 um west by the final database. The figures in this record compare the two grids with each other and not with sign-off.
- Detailed routing, DRC and LVS were not run with the new grid.
- The 1.2 um grid was not routed, and the width at which ``pdngen`` starts to drop stacks was bracketed between 1.2 um and 1.6 um only.
