Metal5 straps across the core
=============================

State: the power grid stage with Metal5 straps in the core grid beside the Metal1 rails and the TopMetal1 straps, tried from ``2_4_scan.odb`` in scratch sessions with 8 threads.

The straps were 2.0 um wide at a pitch of 37.8 um (ten rows), set between two rails, so that no rail lies under a strap and the two nets take 14.2% of the Metal5 tracks. The core grid connected Metal1 to TopMetal1 and Metal5 to TopMetal1, and the macro grid connected the SRAM pins on Metal4 to Metal5. ``pdngen`` stopped after 30 seconds with::

   [WARNING PDN-0178] Remaining channel (10.0800, 22.4600) - (1348.3200, 38.0200) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

There were 175 such channels, with or without the macro grid. Each spans the rails of one net from about 8 um below to 5 um above a Metal5 strap of the other net, across the whole core or the west strip. ``pdngen`` treats those rails as cut off from TopMetal1, although the via stacks there are clear of the strap by 0.6 um or more. With ``set_debug_level PDN ChannelBisect 1`` the channel repair was seen searching 16 levels of strap offsets for every channel, each ending in a failed width check. That search over several hundred channels is the likely cause of the earlier run that had not finished after 35 minutes.

A second ``pdngen`` pass that adds the Metal5 straps after the rails are built does finish (3 seconds, ``check_power_grid`` clean on VDD and VSS), but its TopMetal1 straps coincide with the existing ones and are dropped. The Metal5 straps are then trimmed to the macros, so the result is the committed grid. An ``-existing`` grid refuses straps (PDN-0188).

The committed grid therefore keeps Metal5 straps over the macros only. Straps across the whole core are open.
