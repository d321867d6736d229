Khouribga-FSU specification
===========================

Khouribga-FSU (level and top module ``rpr_fsu``) is the flood, multicast and strip unit of a two-ringlet RPR MAC. It takes 64-bit beats from ringlet 0 and ringlet 1, decides for every frame whether it is stripped, copied to the client, sent on (transit), or copied and sent on, rewrites ``ttl`` and the header check of every transit frame, and sends client frames onto one ringlet or both. It also carries the traffic manager's 144-bit bus across the die through two registers. The block is built flat in IHP SG13G2 with nine SRAM macros. The ports, registers, frame format and every rule seen at the ports are in the Interface chapter. This chapter gives the structure, the timing inside the block, the floorplan and the budgets.

Clocks
------

One clock port, ``clk_core``, feeds the clock unit. A test multiplexer at the root selects ``scan_clk`` when ``test_mode`` is 1. The root clock drives the ``clk_core`` tree and a divider, a two-bit down counter (00, 11, 10, 01) that resets to 00. Its bit 0 gives ``clk_ringlet`` and its bit 1 gives ``clk_cfg``, so both rise on the 00 to 11 step and every fourth root edge is a rising edge of all three clocks. An up counter would raise bit 1 where bit 0 falls. Behind the divider a multiplexer in front of each divided tree selects the root clock in test mode, so every flop, the divider's included, runs on ``scan_clk`` during shift.

=============== ================ ======= ============= ============= =====
clock           source           period  setup uncert. hold uncert.  mode
=============== ================ ======= ============= ============= =====
``clk_core``    port             7.5 ns  0.225 ns      0.05 ns       func
``clk_ringlet`` divider bit 0    15 ns   0.45 ns       0.05 ns       func
``clk_cfg``     divider bit 1    30 ns   0.9 ns        0.05 ns       func
``scan_clk``    port             40 ns   1.2 ns        0.05 ns       shift
=============== ================ ======= ============= ============= =====

The sign-off modes are ``func`` (``test_mode`` 0, ``scan_en`` 0), ``shift`` (``test_mode`` 1, ``scan_en`` 1) and ``capture`` (``test_mode`` 1, ``scan_en`` 0). In capture every flop runs on ``scan_clk`` through the functional paths. The divided trees would then lose the divider's delay that they carry in ``func``, so a delay matched to the divider flop and its buffer stands in front of the test input of each divided multiplexer. Hold between the trees is repaired and signed off in ``capture`` as well.

Crossings between the three functional clocks are synchronous and are timed on their natural edges, so a path from ``clk_ringlet`` to ``clk_core`` and one from ``clk_core`` to ``clk_ringlet`` each get one ``clk_core`` period. There is no multicycle or false path between them. Only levels, counts, pointers and toggles cross between two clocks. A one-cycle pulse never crosses, because a ``clk_ringlet`` pulse is seen by two ``clk_core`` edges and a ``clk_core`` pulse can fall between two ``clk_ringlet`` edges. Logic in ``clk_core`` that must know the ``clk_ringlet`` phase uses ``ringlet_phase``, a ``clk_core`` flop that copies divider bit 0 and is 1 in the ``clk_core`` cycle that starts at a ``clk_ringlet`` rising edge.

Resets
------

Every input is synchronous to a clock of the block. ``rst_n`` holds the divider (through a synchronizer of its own on the root clock) and all three domains. ``rst_core_n``, ``rst_ringlet_n`` and ``rst_cfg_n`` reset one domain each. ``rst_n`` clears every flop asynchronously. A domain's own port is sampled by two flops on the domain's clock, which ``rst_n`` also clears. The first is the hold: it forces the domain's SRAM enables off and replaces every signal that leaves the domain by its reset value at the receivers, through timed logic. The second drives the domain's reset pins one cycle later. The clear is not timed into the other domains, because nothing outside the domain samples its flops while the hold is on, and its SRAMs cannot be written. Both flops are released by the port through the same two stages, so release is synchronous as before. In test mode each synchronizer output is replaced by the ``rst_n`` port, which the tester holds high, so that shifting a 0 through a synchronizer never clears its domain. The minimum lengths and what the ports do in reset are in the interface chapter.

Queue handshake
~~~~~~~~~~~~~~~

Each crossing queue (the add queue of each ringlet and the copy queue) has two sides, each in its own domain, and each side keeps two flags that the other side reads as levels:

- ``run``: the side uses the queue. It is 0 in reset.
- ``drained``: the side has no frame in progress at its port and its own pointers are 0. It is 1 in reset.

A side whose ``run`` is 0 sets ``run`` when it sees the other side's ``drained`` at 1. A side whose ``run`` is 1 and that sees the other side's ``run`` at 0 finishes the frame in progress at its own port, returns its pointers to 0, sets ``drained`` and waits. It clears ``drained`` and uses the queue again when it sees the other side's ``run`` at 1. A side leaving reset can therefore reopen only after the other side has emptied the queue, and the other side can empty it only after it has seen the reset. At the start both sides leave reset drained, each reopens on the other's ``drained``, and the faster one waits, already drained, until the slower one runs.

Ringlet pipeline
----------------

The decision fields lie in beats 0 to 2. A frame is known to be at least 8 beats long only when beat 7 arrives, so the decision waits for it. Cycles are ``clk_ringlet`` cycles, and beat k of a frame is in the port register in cycle k.

======= ========================================================================================
cycle   work
======= ========================================================================================
0       beat 0 in the port register, destination hash
0 or 1  group filter read in the ringlet's first owned slot, destination compare
1       beat 1 in the port register, source hash
2       station table and window table read, filter bit registered
3       tables return (about 5.6 ns clock to output at the slow corner with OCV) and hold their outputs
3 to 7  tag compare, window test and header check, from the held table outputs and the hold line
7       beat 7 in the port register, or an earlier last beat, and the decision is registered
8       window write-back, beat 0 enters the transit register with ``ttl`` decremented
9       beat 0 at the transit port, beat 2 follows in cycle 11 with the regenerated header check
======= ========================================================================================

The header hold line is 8 beats deep, and every received beat leaves it 8 cycles after it entered, so the transit port repeats the receive port 9 cycles later with the beats of stripped frames made invalid. The bound is 12 cycles. The lookup-to-decision logic spans cycles 3 to 7 and is not pipelined further. The copy writer takes beats from the end of the hold line once the decision is known. A short frame ends before cycle 7, is decided at its last beat (stripped), discards its table reads and writes nothing back.

The window is read, tested and written back once per decided frame. A write-back is in cycle 8 of its frame and the next frame's read is in cycle 2 of that frame, at least cycle 10 of the previous one, so they are two cycles apart. A configuration access to a ringlet's tables waits for a cycle in which the ringlet reads neither table and no frame holds a window entry between read and write-back. Under back-to-back minimum frames every frame leaves cycle 9 free (between the write-back in cycle 8 and the next read in cycle 10), so a configuration access waits at most 7 cycles, and at most 9 when frames of one beat end just before the request. Under back-to-back frames of one beat a read takes place in every cycle, and a configuration access then waits until the stream ends. Such frames are malformed on a ring, so the wait is accepted. The group filter gives ringlet 0 the even cycles and ringlet 1 the odd ones, counted from the ``clk_ringlet`` domain reset. A frame reads in cycle 0 or 1, so its filter bit is registered by cycle 2. A pending filter read is replaced by the next frame's when its own frame has already ended, which only a frame of one beat can do, and that frame is stripped as short anyway. Back-to-back frames of two beats or less on both ringlets can hold off a configuration access to the filter until they end.

Units
-----

========================== =============================== =============================================================================================
unit                       domain                          content
========================== =============================== =============================================================================================
``clock_reset``            ``clk_core``                    divider, test clock multiplexers, reset synchronizers, behind ``clock_mux``, ``clock_gate`` and ``reset_sync``
``ringlet_receive`` (x2)   ``clk_ringlet``                 port register, header parse, header check, ``ttl`` decrement, hold line, transit output with regenerated header check
``ringlet_lookup`` (x2)    ``clk_ringlet``                 source hash, station table and window access, tag compare, window test and write-back, decision, configuration slot
``copy_writer`` (x2)       ``clk_ringlet``                 writes copies into the ringlet's copy banks, drops a copy that does not fit, commits a descriptor at the last beat
``add_buffer`` (x2)        ``clk_core`` write, ``clk_ringlet`` read  ``ADD_DEPTH`` entries of 66 bits (data, first, last), cut-through, side queue of last-beat byte counts, ringlet add port
``group_filter``           ``clk_ringlet``                 shared filter, slot arbiter, configuration slot
``copy_merge``             ``clk_ringlet`` write, ``clk_core`` read  descriptor queues, completion-order queue, copy bank read, client copy port
``add_dispatch``           ``clk_core``                    client add port, ringlet choice, header rewrite for each ringlet
``pass_through``           ``clk_core``                    two 144-bit registers
``cfg_handler``            ``clk_cfg``                     packet parser, registers, table access, counter read, responses
``counters``               each domain                     a bank of 32-bit counters with a read multiplexer
SRAM wrappers              as the user                     ``sram_sp_256x64``, ``sram_sp_256x32``, ``sram_tp_256x32``
========================== =============================== =============================================================================================

The parameter ``ADD_DEPTH`` (8 to 16) sets the add buffer entries per ringlet. It is 16, the top of the range (see Size). Every register group of eight or more flops with a load enable is clocked through a ``clock_gate`` (sg13g2_slgcp_1, test enable ``scan_en``).

Internal interfaces
~~~~~~~~~~~~~~~~~~~

These signals connect units written separately, and their names are used in ``rpr_fsu``.

Configuration values, ``clk_cfg`` registers read as levels by the other domains: ``station_address[47:0]``, ``station_count[7:0]``, ``cleave_point[7:0]``, ``configured``, ``default_ringlet``.

Table access, from ``cfg_handler`` (``clk_cfg``) to both ``ringlet_lookup`` and ``group_filter`` (``clk_ringlet``), a four-phase level handshake:

================================ ======= =========================================================================
signal                           from    meaning
================================ ======= =========================================================================
``cfg_access_request``           cfg     held high with the fields below until the acknowledge is seen
``cfg_access_target[3:0]``       cfg     target code of the interface chapter (1 to 5)
``cfg_access_write``             cfg     1 write, 0 read
``cfg_access_address[7:0]``      cfg     entry
``cfg_access_data[63:0]``        cfg     write data, right-aligned for 32-bit tables
``*_cfg_ack``                    unit    set once the access has been made, held until the request falls
``*_cfg_read_data[63:0]``        unit    read data, valid while the acknowledge is high, 0 otherwise
================================ ======= =========================================================================

A unit serves the request when its target is one of its own, the request is high and its acknowledge is low. After a ``clk_ringlet`` reset with the request still high the access is made again, which is harmless because an access is idempotent. ``cfg_handler`` starts a new request only after it has seen the acknowledge low.

Counters: ``counters #(.COUNT(n))`` has ``clk``, ``rst_n``, ``increment[n-1:0]`` (one-cycle pulses in its own domain), ``read_index[3:0]`` from ``cfg_handler`` and ``read_value[31:0]``, a multiplexer of the counter flops. Ringlet events are ``ringletN_events[12:0]`` in the index order of the interface chapter, and client events are ``client_events[3:0]``.

Copy path, per ringlet, between ``copy_writer`` and ``copy_merge``:

================================ ============ =====================================================================
signal                           domain       meaning
================================ ============ =====================================================================
``commit``                       ringlet      one-cycle pulse at a copy's last beat
``commit_start[7:0]``            ringlet      bank address of beat 0
``commit_beats[8:0]``            ringlet      beats, 1 to 256
``commit_bytes[2:0]``            ringlet      ``bytes`` of the last beat
``copy_open``                    ringlet      the copy queue is open; at 0 the writer abandons its frame and returns its write pointer to 0
``descriptor_space``             ringlet      the ringlet's descriptor queue can take a commit now
``bank_release[8:0]``            core         free pointer of the bank, one past the last beat read, with a wrap bit
================================ ============ =====================================================================

``commit`` comes at the edge that writes the copy's last beat into the bank. ``descriptor_space`` is read only at the copy's first beat, so ``copy_merge`` must keep that space until the commit. A ``clk_core`` signal read by ``clk_ringlet`` logic changes only on a ``clk_core`` edge that is not a ``clk_ringlet`` edge, or is first registered on ``clk_ringlet``, because in a zero-delay simulation the divided clocks rise a delta after the root and their flops would otherwise take the new value where the silicon takes the old one.

The copy writer writes beat k of a copy at ``(write_pointer + k) mod 256`` and may write while ``write_pointer - bank_release`` (modulo 512) is below 256. It drops a copy that meets a full bank or finds no descriptor space at its first beat, and it then returns its write pointer to the copy's start.

Memories
--------

=================== ================================= ==================== ============ ================================ ========================
instance            macro                             size (um)            per          written                          read
=================== ================================= ==================== ============ ================================ ========================
station table       RM_IHPSG13_1P_256x64_c2_bm_bist   784.48 x 118.78      ringlet      configuration                    lookup, cycle 2
window table        RM_IHPSG13_1P_256x32_c2_bm_bist   416.64 x 118.78      ringlet      write-back, configuration        lookup, cycle 2
copy bank low       RM_IHPSG13_2P_256x32_c2_bm_bist   702.83 x 136.97      ringlet      port A, ``clk_ringlet``          port B, ``clk_core``
copy bank high      RM_IHPSG13_2P_256x32_c2_bm_bist   702.83 x 136.97      ringlet      port A, ``clk_ringlet``          port B, ``clk_core``
group filter        RM_IHPSG13_1P_256x32_c2_bm_bist   416.64 x 118.78      shared       configuration                    both ringlets
=================== ================================= ==================== ============ ================================ ========================

The low bank holds data bits 31:0 and the high bank bits 63:32. Every macro has A_DLY and B_DLY tied to 1, its BIST inputs tied inactive, its bit masks at all ones, and its enables forced off while ``scan_en`` is high. The nine macros take 719,893 um2.

Floorplan
---------

The core is sized for a starting utilization of 50%, counted as the scan-inserted netlist's cell area plus the macro area over the core area, in a rectangle of 1.4:1 with the long side north to south. The figures of the first synthesis and placement, and the core that follows from them, are in runs/.

The nine macros stand in one column from about x = 300 um to x = 1,085 um, in five bands from north to south. Macros stay in R0 or MX so that their pins face a horizontal channel, and macros that share logic face each other across one channel:

===== ============================================================= =========================================================
band  macros                                                        channel logic
===== ============================================================= =========================================================
1     ringlet 0 station table (R0) over window table (MX)           ringlet 0 lookup
2     ringlet 0 copy bank low (R0) over copy bank high (MX)         ringlet 0 copy writer, copy read capture flops
3     group filter                                                  filter arbiter, clock unit
4     ringlet 1 copy bank high (R0) over copy bank low (MX)         as band 2
5     ringlet 1 window table (R0) over station table (MX)           as band 1
===== ============================================================= =========================================================

The 416.64 um macros are flush with the column's west side. No signal crosses a macro from north to south, because Metal5 runs east to west and the macros block Metal1 to Metal4. North to south routes run in the west strip, the east strip or the corridor. West to east routes cross the column in the channels and over the macros on Metal5. The ringlet logic fills the west strip, ringlet 0 in the north half and ringlet 1 in the south half. The ``clk_core`` logic (client ports, copy merge, add dispatch, add buffer entries) and the pass-through fill the east strip. The pass-through bus runs in a corridor about 80 um wide along the column's east side, with its first register near the north edge and its second near the south edge. The copy read data goes east from bands 2 and 4, and the add buffer read data (66 bits for each ringlet) goes west through band 3.

The clock and test ports are at the middle of the east edge, and the clock unit sits in band 3 on the way from the port to the column. The ``clk_core`` sinks are kept east of the column's west edge, within about 1,300 um of the port. The ``clk_ringlet`` trunk runs west through band 3 and then north and south in the west strip.

Port budgets
------------

The functional port delays are the specification's, counted from the mean clock arrival at the port registers:

=========================== ======= =============== ===================================
interface                   edge    clock           input and output delay
=========================== ======= =============== ===================================
ringlet 0 and ringlet 1     west    ``clk_ringlet`` 6.0 ns
client                      east    ``clk_core``    3.4 ns
configuration network       north   ``clk_cfg``     15.0 ns
pass-through                north, south ``clk_core`` 4.1 ns
=========================== ======= =============== ===================================

The reset ports are budgeted as inputs of their own domain's clock: ``rst_n`` and ``rst_core_n`` at 3.0 ns on ``clk_core``, ``rst_ringlet_n`` at 6.0 ns on ``clk_ringlet`` and ``rst_cfg_n`` at 15.0 ns on ``clk_cfg``. In ``func`` the test ports (``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``) are budgeted at 3.0 ns on ``clk_core``, and ``test_mode`` and ``scan_en`` are also held at 0 by case analysis. In ``shift`` every port but ``scan_clk`` is budgeted at 12.0 ns on ``scan_clk``, input and output. Every input is driven by sg13g2_buf_4, every output carries 10 fF, and the fanout limit is 8.

Timing budgets
~~~~~~~~~~~~~~

Budgets are after setup uncertainty, before OCV and clock skew unless stated.

=============================================== ========================================== =====================================================
path                                            budget at the slow corner                  plan
=============================================== ========================================== =====================================================
copy bank read port to capture flop             7.275 ns, of which the macro takes 5.6     capture flops against the bank's pins
client ports                                    7.5 - 3.4 - 0.225 = 3.875 ns               port flops at the east edge
``pass_in`` to first register, second to out    7.5 - 4.1 - 0.225 = 3.175 ns each          registers within about 600 um of their pins
pass-through middle stage                       7.275 ns over up to 1,900 um               repeaters in the corridor
add buffer entry to ringlet add output          7.5 - 0.45 - 0.5 = 6.55 ns over 1,000 um   read multiplexer beside the entries, one wire west
ringlet ports                                   15 - 6.0 - 0.45 = 8.55 ns                  port registers up to about 1,000 um from their pins
crossings between clocks                        one ``clk_core`` period, skew at most 0.5  balanced trees, hold repair at the fast corner
=============================================== ========================================== =====================================================

Clock trees
-----------

Insertion delay is at most 2.7 ns to ``clk_core`` sinks and 3.0 ns to ``clk_ringlet`` and ``clk_cfg`` sinks. Skew is at most 0.6 ns within a domain, and 0.5 ns between launch and capture flops on every path between two clocks, at the slow and the fast corner. SRAM clock pins count as sinks of their domain. The divider's clock-to-output delay (about 0.5 ns slow and 0.2 ns fast with its buffer) lies only in the divided trees, and the ``clk_core`` tree carries only the balancing delay that keeps cross-clock skew within 0.5 ns at both corners (about 0.1 to 0.25 ns).

The root multiplexer, the divider flops, the divider's buffers and both divided multiplexers stand together beside the divider, and each multiplexer drives one ``sg13g2_buf_16`` that drives its tree. The divider flops take the clock from the root buffer, ahead of the ``clk_core`` tree. Every clock net, the nets behind the clock gates included, is built as a tree of its own without the tree builder's balancing chains. A leaf that arrives early against the latest sink of its domain is then padded with delay cells in front of its leaf buffer, or in front of the sink where the leaf buffer also drives clock gates.

Power
-----

Metal1 rails follow the rows. Metal5 straps run east to west across the whole core and over the macros, where they connect the SRAM supply pins (VDD!, VDDARRAY!, VSS! on Metal4). TopMetal1 straps run north to south and are the block's supply pins. TopMetal2 is left to the chip, so the block has no ring. The static drop limit is 3% of 1.2 V per rail, measured from the block's supply pins with the feed points where the chip's TopMetal2 straps cross the TopMetal1 straps. The Metal5 straps take at most 15% of the Metal5 tracks over the macros. In the current grid the Metal5 straps stand over the macros only, and the rows reach the TopMetal1 straps through via stacks, because pdngen could not repair the channels of core-wide Metal5 straps (runs/). The static drop of this grid has not been measured yet.

Size
----

The requirements plan about 32,000 placed cells. The first synthesis gave 23,398 cells with ``ADD_DEPTH`` at 12, nine macros and 104 clock gates included, and placement with repair added 15% (26,926 placed cells). One add buffer entry is worth about 228 cells for both ringlets, so the top of the range, 16, gives the count nearest the plan, 27,837 placed cells before the clock trees. The planned size is therefore corrected to about 28,000 placed cells before the clock trees and hold repair. The design is neither padded nor cut. The figures and their runs are in runs/.

Scan
----

Every flop is a scan flop (sg13g2_sdfrbpq). Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``, stitched by placement. No chain mixes clock domains, and none ends on a synchronizer's first stage.

Verification figures
--------------------

The testbench's workload run prints ``FIGURE decision_cycles X``, the mean ``clk_ringlet`` cycles per decision over back-to-back minimum frames on both ringlets, and ``FIGURE transit_latency X``, the largest number of ``clk_ringlet`` cycles from a frame's first beat in to its first beat out. The specification bounds them at 8 and 12.

The window rule, the completion order and the table and filter slot rules were model-checked before the RTL was written. The models, their sizes, what they leave out and their counterexamples are in the Protocol models chapter.
