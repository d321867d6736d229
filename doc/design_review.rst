Design review
=============

The plan was reviewed before design work by readings that had only the requirements and the plan, each hunting one class of fault (ordinary operation, limits and mode changes, budgets). Every finding came with a failing case. The table keeps the result and names the test or run that covers each finding. Bench runs are named by their ``+test`` argument (see the verification chapter). The change of the clock unit to three domain clock gates was reviewed in the same way, by a reading that had only the requirements and the changed plan. It found no serious fault. Its five minor findings are rows 19 to 23.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A two-bit up counter raises its high bit where its low bit falls, so ``clk_cfg`` rose 7.5 ns after ``clk_ringlet``. STA with ``-divide_by`` assumes aligned edges and timed ``clk_cfg`` to ``clk_ringlet`` paths at 15 ns where silicon gives 7.5 ns, and the north port was one root period off the neighbours.
     - serious
     - Down counter 00, 11, 10, 01 that resets to 00. Both bits rise on the first edge after reset. The generated clocks' waveforms match.
     - Divider phase simulation (``make divider-phase``). The bench's ringlet and configuration drivers divide ``clk_core`` as the specification states and fail on another phase.
   * - 2
     - The reset synchronizers were on the chains, so shifting a 0 into a second stage cleared a whole domain in mid-shift. The divider was clocked ahead of the test multiplexers, so in shift it had no clock.
     - serious
     - In test mode each synchronizer output is replaced by ``rst_n``. The root test multiplexer sits ahead of the divider, and every flop runs on ``scan_clk`` in shift.
     - Scan shift simulation (``make scan-shift``) through all eight chains with zeros in every synchronizer stage, passing on the placed and the clock tree databases (Design for test chapter). The ``shift`` mode is timed at placement (runs/placement_d16.rst). Sign-off of the shift mode on the routed design has not run.
   * - 3
     - A frame of 5 to 7 beats has its last flag in cycles 4 to 6, after a decision registered in cycle 3, so it could only leave as a fragment.
     - serious
     - The decision waits for beat 7 or an earlier last beat (cycle 7). The hold line is 8 beats deep and the latency is 9 cycles. A short frame is stripped and writes nothing back.
     - Bench run ``short_frames`` (1 to 7 beats mixed with minimum frames on both ringlets, against the reference model) and ``FIGURE transit_latency`` in ``workload``.
   * - 4
     - A ringlet reset flushed the copy queue while ``copy_merge`` was in mid-frame, so the client saw a first beat without a last, or the writer reused entries still being read. A ringlet reset in mid add frame left a headless fragment.
     - serious
     - The side not in reset finishes the frame at its port, then drains. The side leaving reset reopens only after the drained flag reaches it. The interface chapter lists the frames lost.
     - Bench runs ``reset_each`` and ``reset_min``, with the client and ringlet monitors checking that every frame is whole.
   * - 5
     - A ``clk_cfg`` reset disabled strip at TTL expiry and left client adds open. A frame arriving with ``ttl`` 1 was decremented to 0 and sent on, and adds were stamped from a cleared station count.
     - serious
     - TTL expiry, TTL 0 on arrival and header check failure always strip. ``configured``, cleared by the ``clk_cfg`` reset, enables address strips, copies and ``client_add_ready``.
     - Bench run ``reset_cfg``.
   * - 6
     - A flood got ``ttl`` 3 on ringlet 0 and 4 on ringlet 1, but both copies carried the client's header check and ``ttl_base``, so the first neighbour discarded both.
     - serious
     - ``add_dispatch`` rewrites ``ttl``, ``ttl_base`` and the header check for each ringlet as it writes that ringlet's buffer.
     - Bench run ``add_paths`` (floods with unequal TTLs and one-ringlet adds, every added header checked).
   * - 7
     - With the TTL in a descriptor pushed at the last beat, a frame longer than ``ADD_DEPTH`` beats filled the buffer, dropped ``client_add_ready`` and never delivered its last beat.
     - serious
     - The add buffer is cut-through. The TTL goes into beat 0 as it is written, and only the last-beat byte count travels in a side queue.
     - Bench run ``add_paths`` (188-beat frames on each ringlet and flooded, ``ringletN_add_ready`` low at times).
   * - 8
     - The farthest sinks were 2,100 to 2,400 um from the east-edge clock port. With the whole divider delay as balancing delay, insertion came to about 2.9 ns at the slow corner against 2.7 ns.
     - serious
     - ``clk_core`` sinks kept east of the column's west edge, balancing delay only as needed for 0.5 ns cross-clock skew, double-width trunks, ringlet port registers toward the middle rows.
     - The clock script (``make clock-report``) after each tree build at both corners (runs/clock_tree_first.rst, runs/clock_tree_second.rst). The second tree meets the ``clk_core`` and ``clk_cfg`` insertion limits and every domain skew limit at both corners. It misses the ``clk_ringlet`` insertion limit at the slow corner (3.565 ns) and the skew between clocks at the slow corner (up to 1.135 ns) and on ``clk_core`` to ``clk_ringlet`` at the fast corner (0.638 ns), so the finding is still open.
   * - 9
     - A one-cycle pulse across the 2:1 boundary is seen twice (ringlet to core) or missed (core to ringlet), doubling a copy or leaking copy bank space.
     - minor
     - Only levels, counts, pointers and toggles cross. ``ringlet_phase`` serves ``clk_core`` logic that needs the ringlet phase.
     - Bench run ``copy_order`` (long random run, banks empty when traffic stops, no copy twice).
   * - 10
     - A frame starting on the other ringlet's slot read the filter a cycle late, putting the filter read into the decision path.
     - minor
     - Hash from the port register in cycle 0, read in the ringlet's first slot, bit registered by cycle 2.
     - Placed timing report of the filter read path (runs/).
   * - 11
     - Budgets left out uncertainty, skew and setup.
     - minor
     - The timing budgets of the specification are restated with them.
     - Placed slow-corner slack on these paths (runs/).
   * - 12
     - Cells were to be counted at synthesis against a placed target, while scan, ties, repair and trees add about 4,000.
     - minor
     - ``ADD_DEPTH`` set from the synthesis count plus the overhead measured at the first placement.
     - Size record in runs/.
   * - 13
     - The block took the whole 3% IR drop while the chip's drop comes on top.
     - minor
     - No change to the limit, which the requirements give to this block. It is measured from the block's supply pins with feed points at the chip's TopMetal2 crossings.
     - Sign-off ``ir`` check with those feed points. Belongs to the first full pass.
   * - 14
     - The client sends a 100-beat frame to ringlet 0 and the cut-through add buffer has already sent its first beats when ``rst_cfg_n`` clears ``configured``. ``client_add_ready`` fell in mid-frame, and ``ringlet0_add`` stayed inside an unfinished frame until software configured the block again.
     - serious
     - ``configured`` and room in both buffers are needed only before a frame's first beat. After it, ready depends only on room in the buffers the frame is written to, and the add path keeps the register values taken while ``configured`` was 1.
     - Bench run ``reset_cfg``, which places the reset in a client frame whose first beats are already on a ringlet add port and requires the frame whole with its first beat's ``ttl`` and ``ttl_base``. It fails on the RTL before the change and passes after it.
   * - 15
     - ``rst_ringlet_n`` alone in mid-traffic cleared thousands of flops through their asynchronous pins at times spread by the reset tree, while ``clk_core`` sampled copy descriptors and pointers directly and could take some old and some cleared bits. Address and enable flops of an SRAM could change at its clock edge and write a wrong station table entry. Default STA and a zero-delay simulation show neither.
     - serious
     - A domain port is sampled by its synchronizer. The domain is held at the first edge that samples it low (SRAM enables off, every signal that leaves the domain replaced by its reset value at the receivers) and cleared one edge later. Only ``rst_n`` still clears asynchronously.
     - ``make reset-hold`` on the placed database (1,022 endpoints before, none after, runs/reset_hold.rst) and its case ``make reset-hold-case``. The divider phase simulation checks the hold and clear sequence of a port.
   * - 16
     - The ringlet and configuration ports run on divided clocks that are made inside the block, and a neighbour had no way to see their phase at the boundary.
     - serious
     - ``clock_phase[1:0]``, a ``clk_core`` register reset by ``rst_n`` alone, gives the position in the divider's period, 0 after a common rising edge and 3 while the divider is in reset.
     - ``make divider-phase`` compares ``clock_phase`` with the divided clocks in every cycle, through a ``clk_core`` reset alone, and fails on the up counter case.
   * - 17
     - Station S floods sequence 5 on ringlet 0, and ringlet 0's lookup copies it and records 5 in its own window table. The next span breaks, the frame wraps and returns on ringlet 1, whose window never saw 5, so the client got the frame twice. Two copies of a flood on both ringlets that overlap after a change of topology did the same. A duplicate was also stripped, which would starve the stations behind this one after a wrap.
     - serious
     - Both ringlets share one window for each station index. Every update is written into both tables, frames in flight take every earlier update of the other ringlet, and at a shared decision edge ringlet 0 is tested first. A duplicate is only not copied, and it is sent on unless the destination or ``ttl`` 1 strips it.
     - Murphi model ``shared_window.m`` (2,234,910 states, three broken variants fail, models chapter) and bench run ``window`` (a flood returning on the other ringlet, both copies decided at the same edge and one and four edges apart, a write through one window target read back through the other), which fails on the RTL before the change. Placed timing of the same-edge path in runs/shared_window.rst.
   * - 18
     - In ``func`` the divided trees carry the divider's delay (0.2 ns fast, 0.5 ns slow), and the ``clk_core`` branch was padded to match. In capture (``test_mode`` 1, ``scan_en`` 0) the multiplexers bypass the divider while the padding stays, so a ``clk_ringlet`` to ``clk_core`` path repaired to zero hold in ``func`` missed by about 0.2 ns. No sign-off mode timed capture, and shift does not reach these paths.
     - serious
     - ``capture`` is a third timing mode (``flow/rpr_fsu_capture.sdc``), with hold repaired in its own fast-corner session and signed off at both corners. Each divided multiplexer's test input is driven through a matched delay, so the divided trees arrive within 0.06 ns of their ``func`` arrival in test mode.
     - Hold per mode at the fast corner in runs/clock_tree_second.rst (capture -0.153 ns before repair, +0.029 ns after), ``make mode-timing``, and the sign-off run's ``capture`` mode.
   * - 19
     - With all three domains behind the same gate model, the three clocks rise in the same simulation delta. Two passages of the plan still gave a rule and a bench expectation that relied on the divided clocks rising a delta after the root.
     - minor
     - Both passages are removed. The bench was run on the changed RTL unchanged.
     - Bench, 12 runs, on the RTL with the domain gates.
   * - 20
     - The plan did not say which reset clears the divider. Had ``rst_core_n`` reached it, a ``clk_core`` reset in mid-traffic would have restarted the count and given the divided clocks one 7.5 ns period, out of phase with the neighbours.
     - minor
     - The divider, its enables and its synchronizer take ``rst_n`` alone, and the synchronizer passes ``rst_n`` straight through in test mode, as stated in the Clocks section.
     - ``make divider-phase``, whose ``clk_core`` reset alone must leave the divided clocks and ``clock_phase`` running, and its failing case with a wrong ``clk_cfg`` enable.
   * - 21
     - Padding every leaf to the latest sink of all three domains can push ``clk_core`` sinks past their 2.7 ns limit when the ``clk_ringlet`` tree is the deepest.
     - minor
     - The clock report checks each domain against its own limit at both corners on the extracted final database.
     - ``make clock-report`` on the final database (Clock trees record in runs/).
   * - 22
     - The divided clocks are now high for only half a root period (3.75 ns). An SDC that declared them with ``-divide_by`` would time the SRAM clock pulse width against the wrong high time.
     - minor
     - The generated clocks are declared on the gate outputs with the edges 1, 2, 5 and 1, 2, 9 of the root, and the SRAM high time (3.75 ns against 0.4 ns) is in the budget table.
     - Sign-off ``slack`` (pulse width at every corner).
   * - 23
     - ``test_mode`` is static and untimed. Changed while the clocks run, it can give a runt pulse at the root, and the divider restarts from the count that the last shift left.
     - minor
     - ``test_mode`` changes only with ``clk_core`` and ``scan_clk`` stopped low and ``rst_n`` asserted across the change (Design for test chapter). Faults on the divider's enable paths are not tested by scan, which is recorded there.
     - Not covered by a test. It is a rule for the tester.

Release 1.3 clock plan
----------------------

The plan of release 1.3 had one reading before it was filed, whose five findings are rows 24 to 28. Once the planned distribution was written into the Clock trees section and first tried at the tree stage, it had a second reading, other than its author's, which hunted faults in the structure, the gate copies, routing, electrical limits, power and legality, on the text, the code and a trial database. That reading came after the first tree-stage trials (t1 to t15) and not before them. Its findings are rows 29 to 40. Rows 41 to 44 are the other risks of the new tree. Rows 45 to 48 are faults that the first sign-off attempts of release 1.3 found (run signoff_tenth), which no reading had.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 24
     - A tree builder given the domain roots buffers a hand-built trunk again and pads every branch to the slowest gated one (1.0 to 1.3 ns and more in the first tree trials). Given the tap nets, it balances nothing between them.
     - serious
     - No tree builder. Every level down to the leaf buffers is built by plan, and one step adds pass buffers to a quadrant as a whole (Clock trees in the specification).
     - Clock report at both corners on the routed database, after route and after the clock stage (runs/clock_plan_1_3.rst).
   * - 25
     - A gate copy driving eight flops directly gives about 180 ps of clock pin slew at typical with their wiring, against sign-off's 150 ps.
     - serious
     - A copy drives two leaf buffers beside it, each with at most eight sinks.
     - Sign-off's clocks check on the final database.
   * - 26
     - The clock stage's split pass counts antenna diodes as loads and cuts a clock net over eight pins, so a hand-built net that picks up diodes is rebuilt after the tree was judged.
     - serious
     - Every hand-built net above the heads drives at most four loads.
     - The split pass's log on the clock stage and the ECO's clock split check (``eco clock buffers split: 0``).
   * - 27
     - Spare flops kept out of the chains fail the floorplan and scan shift checks, and an unclocked spare flop fails sign-off's constrained check.
     - serious
     - Spare flops are scan flops with a tied data input, clocked by their domain and stitched into its chains.
     - ``make check-floorplan``, ``make spare-cells`` and its failing case, ``make scan-shift`` on the final database, sign-off's constrained check.
   * - 28
     - Release 1.2's open rows would still stand at release 1.3's recorded run and its release run, which allows nothing open.
     - serious
     - Release 1.2's rows leave the pending list before release 1.3's recorded run; its misses stay in its records and the README.
     - Release 1.3's release run.
   * - 29
     - The clock stage's lift pass stopped on the planned tree (no ``cfg_delay`` chain), and with that removed it would pad leaves, lift branches and buffer trunk legs, so that some quadrants gain a stage.
     - serious
     - The planned variant's clock stage runs the split pass alone.
     - The clock stage's logs of the planned variant.
   * - 30
     - Five of nine trunk repeaters stood in the channels of the macro column, and their north to south legs could not cross the copy banks: with a global route the quadrant medians ran from 2.296 to 2.697 ns and ``clk_core`` ended at 2.829 ns.
     - serious
     - A trunk runs along the clock unit's row, over the macros on Metal5, and turns north or south only in its strip, where its repeater stands. The trunk nets take a double-width rule.
     - Clock report on the routed trial database (runs/clock_plan_1_3.rst).
   * - 31
     - The first trial left 78 ps of ``clk_core`` insertion margin at placement, and the estimate's clock wire differs from routed wires, so routing could exceed 2.65 ns.
     - serious
     - Trunk geometry as above, the tree stage's estimate on Metal4 wires, and a target of about 2.45 ns at the tree stage (trial t20: 2.42 ns).
     - Clock report after route and on the final database.
   * - 32
     - 293 leaves drive exactly eight sinks, so one antenna diode takes a leaf over the fanout limit and the split pass or the ECO's clock split adds copies on the head's net.
     - serious
     - Left at eight. No clock net carried a diode after detailed routing of the first routed trial (0 of 2,317 clock drivers); where one does, the split copies stand beside the leaf, on the same head, so the stage count is unchanged.
     - The split pass's log on the clock stage and the ECO's clock split check. Open until the final database shows them.
   * - 33
     - A free ``sg13g2_buf_2`` leaf drove the window SRAM's clock pin alone, 149 um away, with 0.307 ns of slew at typical after a global route.
     - serious
     - Free leaves are ``sg13g2_buf_4``, and every SRAM clock pin has a head and a leaf of its own at the pin.
     - Sign-off's clocks check on the final database.
   * - 34
     - Gate copies spread an enable net over up to 1,387 um with weak drivers, and a copy's clock leads its sinks by about 0.4 ns, so the enable pins became the worst ``clk_core`` setup endpoints under a global route (-0.12 ns).
     - moderate
     - Repair in the tree stage and the ECO's setup sessions buffer and size these nets like any other.
     - Sign-off's slack check (clock gating setup and hold at every copy, every mode and corner) on the final database.
   * - 35
     - Two-level quadrants had a pass buffer with no wire where three-level quadrants had a level that drives a wire, and the specification named the wrong cell for one level.
     - moderate
     - Every quadrant is built to the full depth, a node takes at least two children, and the specification lists each level's cell.
     - Per-quadrant arrival figures in runs/clock_plan_1_3.rst.
   * - 36
     - The first trial ran older scripts than those read, the cited record did not exist, and the stage's summary line mixed domains.
     - moderate
     - Trials rerun on the current scripts, each recorded with its settings in runs/clock_plan_1_3.rst.
     - The record.
   * - 37
     - The first trials had no spare cells, whose 40 flops become free sinks at the channel ends.
     - moderate
     - Trials from t16 on use release 1.3's own placement with the islands.
     - Trials t16 to t20 in runs/clock_plan_1_3.rst.
   * - 38
     - The clock power estimate of the trials could not be confirmed from the plan.
     - moderate
     - The estimate takes each copy's activity from its gate (a gated leaf's input switches about 450 times less often than a free one's). The figure that counts is sign-off's.
     - Sign-off's power check (clock group) on the final database.
   * - 39
     - The specification described a trunk rule and figures that the code did not follow.
     - minor
     - Corrected with the trunk change.
     - The specification's Clock trees section.
   * - 40
     - Legalization moved 126 heads and nodes by more than 10 um (72 um at worst).
     - minor
     - Stated in the specification. No cell lands in a macro or its halo.
     - ``check_placement`` in the tree stage.
   * - 41
     - The enable of every gate copy must meet the clock gating check at both corners in every mode.
     - serious
     - As row 34.
     - Sign-off's slack check on the final database.
   * - 42
     - Every copy must keep its test enable, so that shift and capture clock every register.
     - serious
     - Each copy's test enable joins the planned scan enable tree at its nearest leaf, and the tree is checked within its limits in the tree stage.
     - ``make scan-shift`` through all eight chains on the final netlist, sign-off's shift and capture timing.
   * - 43
     - Copied gates and spare cells must not break equivalence or structure.
     - serious
     - A copy is the same cell on the same enable and test enable. Spare inputs are tied and their outputs open.
     - Sign-off's equiv, rtl and structure checks on the final netlist.
   * - 44
     - Hold in shift and capture must hold on the new tree.
     - serious
     - Hold is repaired in each mode at the fast corner in the tree stages and the ECO.
     - Sign-off's slack check in shift and capture.
   * - 45
     - The tree stage put every gate copy's test enable, and the gate's own, on the planned scan enable tree. The lookups' four gates and the group filter's capture gate take ``ringlet_memory_off`` (the scan enable or the ringlet hold) instead, so 416 registers loaded while their ringlet was held.
     - serious
     - Each copy keeps its gate's own test enable net where that net is not the scan enable tree.
     - Sign-off's equiv and rtl checks (416 and 725 registers differed on run signoff_tenth). The fixed tree has not yet run through sign-off.
   * - 46
     - Every net of the planned tree and the planned fanout trees bore its driver's name. Verilog keeps both in one namespace, so yosys stopped on the final netlist, and the extraction lost 1,999 nets: the clock stage, the ECO and every clock report read them without wires.
     - serious
     - Nets are named apart from their drivers where they are made, and the final stage renames any net that still shares an instance's name.
     - Sign-off's parasitics check and the yosys-based checks. Clock reports of the earlier routed trials read again on renamed copies (runs/clock_plan_1_3.rst).
   * - 47
     - The spare gates and ties are kept from placement on, and ``global_connect`` passes over kept cells, so 1,040 supply pins were on no net.
     - serious
     - The final stage connects supply pins with every kept cell released, and stops on a supply pin left on no net.
     - Sign-off's grid check; the final stage's own check.
   * - 48
     - Trunk and drive nets on a double-width rule: the ECO's second incremental route stopped with their pins unvisited (DRT-0206), also with the rule taken off the nets before it.
     - serious
     - First the trunks kept the minimum width, and the quadrants of a domain then routed up to 0.25 ns apart. Now every incremental route routes the nets with a non-default rule again whole, which the router takes (a replay of the failing route on its input database, runs/clock_plan_1_3.rst), and the rule is back.
     - The replay; the ECO stage of the next recorded run.
   * - 49
     - The east strip's Metal4 and Metal2 are 60 to 80% used once routed, against 30 to 55% in the west strip, and the east trunk and root nets detour to up to twice their length. The placement estimate sees none of it, so a quadrant's routed arrival can be 0.2 ns off the estimate that set its pass buffers.
     - serious
     - The clock stage's trim pass narrows the routed spread by leaf and free head sizes, with no new cell.
     - ``make clock-report`` after the clock stage and on the final database of the next recorded run.
   * - 50
     - The trim pass resizes clock cells after the routed timing that the tree stage and the first hold repair saw.
     - moderate
     - The ECO that follows repairs hold and setup on the extracted wires of the trimmed tree, in every mode and at both corners.
     - Sign-off's slack check on the final database.
   * - 51
     - Every ECO route routes the twelve trunk and drive nets again, so the trunks that the trim pass measured can route differently, and antenna diodes can land on them.
     - moderate
     - None beyond reading the clock report on the final database.
     - ``make clock-report`` on the final database.
   * - 52
     - The ECO's hold sessions act only when a mode's worst hold slack is below zero, while release 1.3 asks for +0.030 ns at sign-off. Run signoff_twelfth's last round saw +0.004 ns in shift at the fast corner and left it, and sign-off read +0.009 ns in shift and capture.
     - serious
     - The last round's hold sessions act below +0.040 ns and repair every pin below the flow's 0.05 ns hold margin, and the last round checks capture mode at the fast corner too.
     - Sign-off's hold goal on the final database of the next recorded run; a replay of the last round's shift session on run signoff_twelfth's database put delay cells at 4 pins.
   * - 53
     - The antenna repair of an incremental route legalizes its diodes and set a spare flop of firm placement to PLACED in place (``spare_04_sdfrbpq_1_0``, run signoff_twelfth's clock stage), so the spare cell check failed on the final database.
     - moderate
     - Every incremental route gives cells of fixed or firm placement their status back and stops if one moved.
     - ``make spare-cells`` on the final database of the next recorded run.

Release 1.4 metal-only ECO
--------------------------

The plan of release 1.4, a metal-only ECO on release 1.3's routed database, had one reading before it was filed. Its four findings are rows 54 to 57. Rows 58 to 61 are faults that the first trials of the ECO found on release 1.3's final database (trials s1 to s4, runs/eco_status_write.rst), which the reading did not have.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 54
     - A changed net stripped whole and routed again moves its Metal5 and Via4 wires. The new term reads nets that also leave the configuration handler across the macro column, where Metal5 carries west-east signals, so sign-off's frozen check on Metal5 and Via4 fails, and a route capped at Metal4 with Metal5 guides stops (DRT-0155).
     - serious
     - A changed net keeps its release 1.3 wires. The segment to a pin that leaves it is cut back below Via4 (``scripts/eco_branch.py cut``), and only the branch to each new pin is routed, on Metal2 to Metal4, in a scratch database in which the kept wires are fixed.
     - Sign-off's frozen check with layers Via4, Metal5, TopVia1 and TopMetal1; ``make mask-list``; the router's rule check over each changed net's region and the shape-for-shape comparison of the spliced wires, in the ECO stage.
   * - 55
     - A spare chosen by distance alone can have its pins under another net's Metal2, which the held route cannot move.
     - serious
     - A spare gate is used only when no other net's Metal2 lies within 0.35 um of any pin that the edit connects, read from release 1.3's DEF without the changed nets' wires. Otherwise the same gate of the next nearest island is used.
     - The edit report (spares passed over and chosen); the held route's empty violation report; sign-off's DRC and LVS.
   * - 56
     - A net tapped for the new term can already drive eight loads, and no buffer may be added under the fanout limit of 8.
     - minor
     - Every net that gains a load has at most seven before the edit, and the edit stops otherwise. The edit report gives each count.
     - The edit report; sign-off's electrical check.
   * - 57
     - The spare cell check fails an island whose cells have logic inputs or a driven output, so it fails on every used spare.
     - minor
     - The check reads the ECO's list of used spare pins, checks those on their listed nets with the island's ties still placed, checks the rest as before, and fails a used spare that is not listed.
     - ``make spare-cells`` on the ECO's final database, with ``make spare-used-case``.
   * - 58
     - The Metal2 rule of row 55 passed over every gate of the four islands nearest to the configuration handler, whose pins lie under clock leaf, reset and data nets. The chosen gates stand 263 to 541 um from the handler's cells, and the branches to them start 352 to 557 um from the kept wires that they join.
     - moderate
     - None in the edit. The term runs in the ``clk_cfg`` domain, whose 30 ns period leaves more than 22 ns of setup slack at each used spare's output.
     - The timing of every mode at both corners before and after the edit, in the ECO stage.
   * - 59
     - Two long branches break the antenna rule: ``u_cfg_handler/_0797_`` into ``spare_24_nand2_1_1/A`` (Metal3 ratio 290 against 200) and then ``status_request_n`` into ``spare_39_nor2_1_0/B``. No diode may be added.
     - serious
     - The splice lists the changed nets over the rule, and the next held route blocks Metal2 and Metal3 across each such net's longest Metal3 guide three routing cells from the gate, so that the branch takes a Metal4 jumper there. Up to three routes.
     - The splice's antenna check in the ECO stage; sign-off's antenna check.
   * - 60
     - An antenna check in the scratch database flags nets that pass on the real one, because the kept wires there are not joined to their driver, and jumpers added for those nets made a short at a blocked pin row.
     - moderate
     - The antenna check is made on the edited database after the splice, and only the nets that fail there get jumpers.
     - The splice's antenna check.
   * - 61
     - The incremental global route on release 1.3's database kept each changed net's old guides and gave the new nets none, so a branch had no guide to its new pin.
     - moderate
     - The global route runs in the scratch database on Metal2 to Metal4, where the nets to route are the only regular nets, each joined to its kept wires through a block pin on them.
     - The held route's guide counts and empty violation report in the ECO stage.

Release 2.0, the 150 MHz grade
------------------------------

The plan of release 2.0 had one reading before it was filed, across ordinary operation, limits and mode changes, and budgets. Its seven findings are rows 62 to 68 (findings 23 to 29 of that reading). Row 69 is a fault that the first whole run of the grade found.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 62
     - ``client_copy_ready`` used 3.574 ns in release 1.3 against the grade's 3.067 ns (6.667 - 3.4 - 0.2), about 0.51 ns short before the port's driver. It fed ``port_free``, ``skid_push``, ``skid_pop`` and ``port_load``, and through them the clock gate enables of the skid entries and the port register and the skid counters.
     - serious
     - Grade patch 01: the port register loses its clock gate, the skid pointers and count take next values prepared for the port free and stalled, and the ready only selects among them. The skid entry gates write a captured beat whether or not it is pushed, so their enable no longer waits for the ready. The port's valid and ready behaviour is unchanged.
     - The grade's port margins (doc/integration_margins_2_0.rst, ``make port-margins`` on the grade's final database); the locked bench's ``copy_order`` run and the rest of ``make grade150-bench`` on the grade's copy.
   * - 63
     - The trial gate let the whole flow start about 0.6 ns short: placement times ideal clocks, and this project lost 0.14 to 0.26 ns between placement and the routed database.
     - serious
     - The whole flow starts at placed setup of at least +0.25 ns in every clock pair, with paths between clocks carrying 0.45 ns more uncertainty in the trial.
     - The trials t0 to t3 by clock pair (runs/grade150_trial.rst), beside the signed-off setup of the whole runs.
   * - 64
     - An early ``B_CLK`` on the copy banks costs the crossings into their ``B_MEN`` and ``B_REN``, adds to the skew between clocks and fights the trim pass, and is not needed: the bank's clock to output leaves about 0.45 ns after the flop's setup at one flop's load.
     - serious
     - No deliberately early sink. The capture flops stand at the ``B_DOUT`` pins with no buffer between. The ringlet side of the read enables starts at a local copy of the ringlet's running flop (grade patch 03) instead of the clock unit's hold tree.
     - Signed-off setup of the copy bank reads and of the ``B_MEN`` and ``B_REN`` endpoints at the slow corner; the clock report's skew between clocks at both corners.
   * - 65
     - The planned spare rule cannot be met on spare flops or on tied gate inputs: a chained flop's D lies within 0.35 um of its own SCD wiring, and a gate's unconnected output lies as close to its tied inputs.
     - serious
     - The rule is held against nets that do not connect to the island, at the pins of the spare gates only, and spare flops keep their chain and clock connections. The grade's last ECO stage routes the nets in reach again with every other wire, the islands' own included, held as fixed, around a Metal2 blockage over each pin's keep-out (runs/spare_keepout.rst).
     - ``make spare-cells`` with ``SPARE_KEEPOUT=0.35`` on run signoff_twentieth's final database: all 1,040 spare gate pins clear (runs/spare_cells_2_0.rst), with its failing case ``make spare-keepout-case``; the scan shift simulation through every chain in the same run.
   * - 66
     - The plan put release 1.3's worst path (``running`` to ``order_write[3]``) in ``clk_core``, but ``order_write`` is clocked by ``clk_ringlet``.
     - minor
     - The row is a crossing, with 6.667 ns less the ringlet's uncertainty and the skew between clocks. Grade patch 03 starts it at a local copy of the running flop.
     - Setup by clock pair in the trials and in the signed-off timing.
   * - 67
     - Release 1.3's long-wire stage puts an ``sg13g2_buf_8`` on every SRAM output and the channels are soft placement blockages, so the copy banks' read data would again run out to capture flops in the strips.
     - minor
     - The grade's placement puts each capture flop in the channel right past the keep-out at its ``B_DOUT`` pin, firm, and the grade's placement repair gives those outputs no buffer.
     - The placed distance from each ``B_DOUT`` pin to its capture flop (at most 26.6 um, runs/grade150_trial.rst) and the path's signed-off setup.
   * - 68
     - Release 1.4's fault is built by release 1.4's source target, so the grade's bench would pass with the fault planted and the faults check would fail.
     - minor
     - The grade's sign-off configuration builds the fault with ``make grade150-source``, into the grade's own copy.
     - Sign-off's faults check on signoff/rpr_fsu_grade150.toml.
   * - 69
     - The capture flops in the channels hang below gate copies fed by taps of ``sg13g2_buf_8`` that drive 0.32 pF at 0.25 ns of slew. The trim pass could not step a gate copy, and the first whole run's final database put the latest ``clk_core`` sink at 2.668 ns against the release's 2.65 ns.
     - moderate
     - The grade's trim pass may step a latest sink's tap up to ``sg13g2_buf_16`` when it has no leaf or head step left.
     - The clock report at both corners on the grade's final database.

Release 3.0, the 1,024-entry group filter
-----------------------------------------

The plan of release 3.0 had one reading before it was filed, across ordinary operation, limits and mode changes, and budgets. It found two serious and three minor faults, rows 70 to 74 (findings 30 to 34 of that reading), and the plan was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 70
     - The stimulus files in tests/cases expect copies at the base product's filter positions. In ``decisions.hex`` a ringlet 0 multicast to b9b6442e3d43 (fold 0xc0db) hits word 0x1b, bit 27, which line 18 of the file writes, so a copy is expected. The derivative looks that address up at word 0x318, bit 29, decides no copy, and the bench stops at the first such frame. This affects 4 of the 8 expected multicast copies in ``decisions.hex`` and 36 of 158 in ``short_frames.hex``. Writing new files into tests/cases would change inputs that releases 1.0 to 2.0 read and the lock holds, and the source check would stop on them. The model's self-test also expects the old positions.
     - serious
     - The derivative keeps its own ``decisions.hex`` and ``short_frames.hex`` in eco/filter1024/cases, written by its patched model, and its source check compares the model's output with them. tests/cases stays as it is. The model patch changes the self-test's known hash answers.
     - The derivative's bench on its copy with its own stimulus files (``make filter1024-bench``); ``signoff lock`` with tests/cases unchanged; the benches of releases 1.0 to 2.0 in CI, unchanged.
   * - 71
     - Release 2.0's stage scripts cannot place or time the new macro. ``flow/stage.tcl`` reads Liberty for the 1P_256x64, 1P_256x32 and 2P_256x32 masters only, and ``flow/macro_place.tcl`` looks for band 3 as ``*group_filter*`` of RM_IHPSG13_1P_256x32 and stops when nothing matches. ``MACROS`` in ``flow/config.mk`` and the Makefile's LEF and GDS lists name the same three masters, and the floorplan check fails a die above 2,756,300 um2. All of these files are stage inputs of releases 1.0 to 2.0.
     - serious
     - The variant takes its masters, Liberty, LEF, GDS and band list from its own files in flow/filter1024 and passes the macro list to synthesis on the command line. The floorplan check reads the die limit and the core from the variant's settings. The shared files are not edited.
     - The derivative's whole run (synthesis, macro placement, LVS with the new macro's GDS, the floorplan check on its own core); ``make stage-inputs-releases`` for releases 1.0 to 2.0.
   * - 72
     - Each strip grows by about 30 um, not 20, as the column's west side moves from x = 302.40 um to about 331.20 um. With the clock unit left 40 um north of the old middle, the farthest sinks of the north quadrants would move about 110 um and those of the south quadrants about 30 um. The difference of 0.04 to 0.07 ns between north and south would fall to the trim pass alone, against release 2.0's 0.457 ns of ``clk_core`` skew and a limit of 0.55 ns.
     - minor
     - The strip widths are corrected. The clock unit stands at the new die's middle row, and the trunks are sized for each quadrant from the placed sinks.
     - The clock report at both corners on the derivative's final database (insertion, skew in each domain and between clocks), in the derivative's whole run.
   * - 73
     - The planned filter test cannot catch the planned fault. A test that writes word 300 and sends a hit and a miss to it still passes with address bits 9:8 dropped, because the write and both lookups then land on word 44 together.
     - minor
     - Each tested word is written together with the three words that differ from it in bit 8, bit 9 or both, with other values. All four are read back, and each gets a hit and a miss. A fault that drops address bits 9:8 in the group filter (tests/faults/filter_bits_dropped.patch) is built into the derivative's copy and must fail the bench.
     - Sign-off's faults check on signoff/rpr_fsu_filter1024.toml, with the dropped-bits fault in the derivative's copy.
   * - 74
     - The requirements fix one 256x32 group filter, so the derivative's memory does not match them as written.
     - minor
     - The specification states that the requirements' filter is the base product's (releases 1.0 to 2.0) and gives the derivative's own filter in its section on release 3.0. Every other requirement holds for the derivative unchanged.
     - The specification, section Release 3.0: 1,024-entry group filter.
   * - 75
     - The derivative's first whole run (runs/signoff_twentyfirst.rst) missed setup by 0.281 ns on ringlet 1's window update. Ringlet 0's readiness reaches ringlet 1's lookup at 8.1 ns, and synthesis, which takes a module's inputs as arriving at the clock, had merged the select between the two window tests into the tests, so 20 gates followed it. The same RTL had +0.453 ns in release 2.0.
     - serious
     - Timing patch 04 puts the select into a module of its own, which hierarchical synthesis keeps, so the readiness passes one AND and the select. The trial's window pair went from +0.270 to +0.532 ns.
     - The derivative's second whole run (commit 87d1557) and its setup at the slow corner.
   * - 76
     - A ``clk_ringlet`` reset first sampled at the edge after ringlet 0's window write-back, while ringlet 1 read its own table in the write-back cycle, leaves the update in ringlet 0's table alone. Ringlet 1's cross write waits one cycle, the hold forces every window enable off in that cycle, and the clear drops the waiting flag and the update registers. Window reads of targets 3 and 4 then differ (0xbfe40001 against 0xbfe20000), and the lost frame's second copy after a wrap is taken on one ringlet and rejected on the other. Releases 1.0 to 2.0 and 3.0 carry it.
     - serious
     - Release 2.1 (eco/mend150/01_window_reset.patch): the waiting flag and the update registers are cleared by ``rst_n`` alone and take no new offer while the window memories are off, so the waiting write is made as the domain leaves reset.
     - Bench run ``window`` (its ``window_reset`` part, both tables read back after the reset) in ``make mend150-fault-cases``, failing on release 2.0's RTL and passing on release 2.1's, and sign-off's fault ``tests/faults/window_pending_cleared.patch``.
   * - 77
     - After a frame cut past its decision, the copy writer abandons the cut copy in the cycle of the new first beat but starts the new copy only when it is not copying, so the next frame is sent on but never copied, and ``copy_drop`` counts one for two frames. The same happens after idle cycles, which a neighbour's reset leaves, and two drops in one cycle count once when the copy queue closes at a new first beat. Releases 1.0 to 2.0 and 3.0 carry it.
     - serious
     - Release 2.1 (eco/mend150/02_copy_after_cut.patch): the new first beat starts its copy at the cut copy's start in the cycle that abandons it, and the ringlet counters take two ``copy_drop`` counts in one cycle.
     - Bench run ``cut_frames`` (a cut after 8 beats with no idle cycle and with idle cycles, on both ringlets) in ``make mend150-fault-cases``, failing on release 2.0's RTL and passing on release 2.1's, and sign-off's fault ``tests/faults/cut_copy_waits.patch``. The two drops in one cycle at a closing queue are read from the code and not run.
   * - 78
     - The ``clk_core`` domain clear reaches ``pass_out``, the client copy port and ``client_add_ready`` through the flops' clear pins after edge e + 1, and the neighbours sample them at e + 2. Sign-off times recovery and removal but no clear arc, and the reset hold check skips output ports, so nothing bounds clear to port against 2.37 ns (``pass_out``) or 3.07 ns (client ports) at 150 MHz.
     - serious
     - Release 2.1 (eco/mend150/03_port_hold.patch): a local copy of the domain's running flop takes each of these port registers to its idle value at edge e + 1 through its data input, so the clear that follows changes no bit that a neighbour samples.
     - Setup and hold of the new data paths in release 2.1's sign-off, the reset hold check, which finds the new copies, and the bench's reset runs, which check the ports at e + 2.
   * - 79
     - The hand-off constraints of releases 1.4 and 2.0 source the sign-off install's ``sdc.tcl`` for ``at_mean_arrival``, so a plain STA session at chip level cannot load them.
     - minor
     - Release 2.1's views carry each mode's constraints for each corner with the port delays as numbers, the mean arrival in a comment (``make view-sdc``, as release 3.0's).
     - ``make view-sdc-check`` (all nine files in plain ``sta``) and ``make view-sdc-case`` (the flow's own SDC fails it) in release 2.1's sign-off.
   * - 80
     - CI placed and checked release 1.0's variant, so a change that breaks the delivered release's constraints or hold copies passed it.
     - minor
     - ``make ci`` runs the flow through placement, the placed-design checks, the early sign-off, the divider phase, scan shift and four-state simulations on release 2.1's variant and sources.
     - ``make ci``.
