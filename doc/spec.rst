Khouribga-FSU specification
===========================

Khouribga-FSU (level and top module ``rpr_fsu``) is the flood, multicast and strip unit of a two-ringlet RPR MAC. It takes 64-bit beats from ringlet 0 and ringlet 1, decides for every frame whether it is stripped, copied to the client, sent on (transit), or copied and sent on, rewrites ``ttl`` and the header check of every transit frame, and sends client frames onto one ringlet or both. It also carries the traffic manager's 144-bit bus across the die through two registers. The block is built flat in IHP SG13G2 with nine SRAM macros. The ports, registers, frame format and every rule seen at the ports are in the Interface chapter. This chapter gives the structure, the timing inside the block, the floorplan and the budgets.

The chapter describes releases 1.1 and 1.1.1, which are release 1.0 with one change made as an ECO on its routed database (1.1.1 routes the same change without moving any other net). A frame that rule 5 of the receive decision rejects as a duplicate no longer counts ``hop_mismatch`` (Interface, Receive decision).

Clocks
------

One clock port, ``clk_core``, feeds the clock unit. A test multiplexer at the root selects ``scan_clk`` when ``test_mode`` is 1. The root clock drives three clock gates (``sg13g2_slgcp_1``), one for each domain, and every flop and SRAM of the block is clocked through one of them. The ``clk_core`` gate is always enabled. The ``clk_ringlet`` and ``clk_cfg`` gates are enabled from a divider, a two-bit down counter (00, 11, 10, 01) on ``clk_core`` that resets to 00. The ``clk_ringlet`` gate passes the root edge that leaves a count with bit 0 at 0, and the ``clk_cfg`` gate the edge that leaves 00. Both divided clocks therefore rise on the 00 to 11 step, and every fourth root edge is a rising edge of all three clocks. Both enables are held low while the divider is in reset, so the divided clocks are quiet until the first edge after its release, which is a rising edge of both. A divided clock is high for half a root period and low for the rest of its own period. No logic uses its falling edge. In test mode the test input of every gate is held at 1, so every flop, the divider's included, runs on ``scan_clk``.

Because the three domains leave the root through the same gate cell at the same depth, their trees start together at every corner. The divider's clock-to-output delay is in the enable paths only and never in a clock path. An enable path starts at a ``clk_core`` sink, up to 2.7 ns into the tree, and ends at a gate next to the root, which leaves it about 4 ns at the slow corner. The divider and its synchronizer are reset by ``rst_n`` alone, never by ``rst_core_n``, so a ``clk_core`` domain reset never moves the phase of the divided clocks. Like the domain synchronizers, the divider's synchronizer passes ``rst_n`` straight through in test mode. The gates' latches hold an unknown value until the first low phase of the root clock, which is harmless because ``rst_n`` must be asserted while the clock runs.

=============== ================= ======= ============= ============= =====
clock           source            period  setup uncert. hold uncert.  mode
=============== ================= ======= ============= ============= =====
``clk_core``    port              7.5 ns  0.225 ns      0.05 ns       func
``clk_ringlet`` gate, count 00/10 15 ns   0.45 ns       0.05 ns       func
``clk_cfg``     gate, count 00    30 ns   0.9 ns        0.05 ns       func
``scan_clk``    port              40 ns   1.2 ns        0.05 ns       shift
=============== ================= ======= ============= ============= =====

The sign-off modes are ``func`` (``test_mode`` 0, ``scan_en`` 0), ``shift`` (``test_mode`` 1, ``scan_en`` 1) and ``capture`` (``test_mode`` 1, ``scan_en`` 0). In capture every flop runs on ``scan_clk`` through the functional paths and the same three gates, so the trees are the same as in ``func``. Hold between the trees is repaired and signed off in ``capture`` as well.

Crossings between the three functional clocks are synchronous and are timed on their natural edges, so a path from ``clk_ringlet`` to ``clk_core`` and one from ``clk_core`` to ``clk_ringlet`` each get one ``clk_core`` period. There is no multicycle or false path between them. Only levels, counts, pointers and toggles cross between two clocks. A one-cycle pulse never crosses, because a ``clk_ringlet`` pulse is seen by two ``clk_core`` edges and a ``clk_core`` pulse can fall between two ``clk_ringlet`` edges. Logic in ``clk_core`` that must know the ``clk_ringlet`` phase uses ``ringlet_phase``, which is 1 in the ``clk_core`` cycle that starts at a ``clk_ringlet`` rising edge. It is the inverse of bit 0 of ``clock_phase``, the ``clk_core`` register behind the port of that name, which loads the negated divider count (00, 01, 10, 11 against the divider's 00, 11, 10, 01) and holds 3 while the divider is in reset. ``clk_ringlet`` rises at the start of the cycles in which ``clock_phase`` reads 0 or 2, and ``clk_cfg`` at the start of those in which it reads 0. Only ``rst_n`` resets it, so a domain reset never moves either phase.

Resets
------

Every input is synchronous to a clock of the block. ``rst_n`` clears every flop asynchronously, and holds the divider through a synchronizer of its own on ``clk_core``. ``rst_core_n``, ``rst_ringlet_n`` and ``rst_cfg_n`` reset one domain each and never act asynchronously. The minimum lengths and what the ports do in reset are in the interface chapter.

A domain reset alone clears thousands of flops through their asynchronous pins at times spread by the reset tree. A flop of a running domain, or an SRAM, that is clocked inside that spread would take some old and some cleared bits of a pointer or descriptor, and an SRAM whose address flops change at its clock edge can write a wrong entry. Default STA does not follow clear-to-output arcs, and a zero-delay simulation clears every flop at once, so neither shows it. The domain is therefore held for one cycle before it is cleared, and nothing outside it looks at it while it is held.

Synchronizer
~~~~~~~~~~~~

Each domain has a ``reset_sync`` with two flops on the domain's clock, both cleared by ``rst_n``. The first samples the domain's port and ``rst_n``. The second follows the first when it falls, and rises only at a second edge that samples the port high. The hold is active while either flop is 0. It is taken from a third flop that loads the sampled port and the first flop together, which equals both flops high at every edge, so that the wide hold fanout starts at a flop rather than a gate. The second flop drives the domain's reset pins. For a port sampled low at edge e and high from edge r on:

============ ============= =========== =========== ====== ===================
edge         port sampled  first flop  second flop hold   domain flops
============ ============= =========== =========== ====== ===================
e            low           0           1           on     running
e + 1        any           as sampled  0           on     cleared
r            high          1           0           on     cleared
r + 1        high          1           1           off    running
============ ============= =========== =========== ====== ===================

A port that falls again before r + 1 clears the first flop, and the second stays 0, so the domain stays cleared. In test mode the hold is the inverse of ``rst_n`` and the reset pins take ``rst_n``, which the tester holds high, so shifting a 0 through a synchronizer never holds or clears its domain. The phase registers of the clock unit belong to no domain and are reset by ``rst_n`` alone.

Hold
~~~~

The hold of a domain forces the domain's SRAM enables off and replaces every signal that leaves the domain by its reset value where it is received. Each crossing passes a ``hold_gate``, a multiplexer to a constant under the source domain's hold, on the receiving side, so the path from the hold flop to the receiver is an ordinary timed path. The clear at e + 1 then changes nothing that another domain samples, and no SRAM of the domain is enabled at the edge at which its address flops clear. The hold and the clear end at the same edge.

.. list-table::
   :header-rows: 1

   * - signals
     - from
     - to
     - seen while held
     - gate
   * - configuration values (station address, count, cleave point, ``configured``, default ringlet)
     - ``clk_cfg``
     - ``clk_ringlet``, ``clk_core``
     - 0
     - ``u_values_hold``
   * - table access request and fields
     - ``clk_cfg``
     - ``clk_ringlet``
     - 0
     - ``u_access_hold``
   * - counter ``read_index``
     - ``clk_cfg``
     - ``clk_ringlet``, ``clk_core``
     - 0
     - ``u_read_index_hold``
   * - table access acknowledges and read data
     - ``clk_ringlet``
     - ``clk_cfg``
     - 0
     - ``u_access_answer_hold``
   * - ringlet counter read values
     - ``clk_ringlet``
     - ``clk_cfg``
     - 0
     - ``u_ringlet_count_hold``
   * - client counter read value
     - ``clk_core``
     - ``clk_cfg``
     - 0
     - ``u_client_count_hold``
   * - copy bank free pointers (``bank_release``)
     - ``clk_core``
     - ``clk_ringlet``
     - 0
     - ``u_bank_release_hold``
   * - add queue write side ``run`` and ``drained``
     - ``clk_core``
     - ``clk_ringlet``, ``clk_cfg``
     - ``run`` 0, ``drained`` 1
     - ``u_add_write_hold``
   * - add queue read side ``run`` and ``drained``
     - ``clk_ringlet``
     - ``clk_core``, ``clk_cfg``
     - ``run`` 0, ``drained`` 1
     - ``u_add_read_hold``
   * - add buffer write pointer
     - ``clk_core``
     - ``clk_ringlet``
     - 0
     - ``add_buffer.u_write_pointer_hold``
   * - add buffer read pointers (entries and side queue)
     - ``clk_ringlet``
     - ``clk_core``
     - 0
     - ``add_buffer.u_read_pointer_hold``
   * - copy queue ringlet side ``run``, ``drained`` and order pointer
     - ``clk_ringlet``
     - ``clk_core``
     - 0, 1, 0
     - ``copy_merge.u_ringlet_side_hold``
   * - copy queue core side ``run``, ``drained`` and descriptor read pointers
     - ``clk_core``
     - ``clk_ringlet``
     - 0, 1, 0
     - ``copy_merge.u_core_side_hold``
   * - copy path open (status bit 0), both parts
     - both
     - ``clk_cfg``
     - 0
     - ``copy_merge.u_*_status_hold``

Status bit 1 (add path open) is formed from the gated add queue flags. Storage without a reset (add buffer entries and last-beat byte counts, copy descriptors and completion-order bits) is read across domains without a gate, because a clear does not change it, and its readers are stopped by the gated flags and pointers. The copy banks take the ``clk_ringlet`` hold on the write port and the ``clk_core`` hold on the read port. The station tables, window tables and group filter take the ``clk_ringlet`` hold through the ``scan_en`` input of ``ringlet_lookup`` and ``group_filter``, which already forces their SRAM enables off. Their clock gates then run freely in the held cycle, which loads nothing that outlives the clear.

A ``clk_cfg`` reset clears ``configured`` while a client frame may be in progress. ``add_dispatch`` takes the configuration values only in cycles in which ``configured`` is 1, and its ready for a frame that has started depends only on room in the buffers, so the frame is accepted to its last beat with the values under which it started.

Reset hold check
~~~~~~~~~~~~~~~~

``make reset-hold`` (``flow/reset_hold_check.tcl``) loads the placed database with the ``func`` constraints and enables the preset and clear arcs of the flops. For each domain in turn it sets every synchronizer flop except the clear flop to 0 by case analysis, which puts the hold at its active value (case analysis does not pass through a flop, so the hold flop itself must be set), and lists every path from the second flop that passes a flop's clear pin and ends at a flop, clock gate or SRAM pin of another clock, or at an SRAM enable pin of the domain's own clock. Any such path fails the check, and so does a domain for which no clear arc is followed. Its report is ``build/flow/base/reset_hold.rpt``.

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
3       tables return (about 5.6 ns clock to output at the slow corner with OCV), the window entry, the tag compare result and the hop count are registered
3 to 7  the held window entry takes every update that the read missed, header check from the hold line
7       beat 7 in the port register, or an earlier last beat, window test, the decision and the window update are registered
8       window write-back, update offered to the other ringlet, beat 0 enters the transit register with ``ttl`` decremented
9       beat 0 at the transit port, beat 2 follows in cycle 11 with the regenerated header check
======= ========================================================================================

The header hold line is 8 beats deep, and every received beat leaves it 8 cycles after it entered, so the transit port repeats the receive port 9 cycles later with the beats of stripped frames made invalid. The bound is 12 cycles. The decision logic in cycle 7 starts from registers only, so the SRAM clock-to-output delay is not on the decision path. The copy writer takes beats from the end of the hold line once the decision is known. A short frame ends before cycle 7, is decided at its last beat (stripped), discards its table reads and writes nothing back.

Shared window
~~~~~~~~~~~~~

Each ringlet's window table holds a copy of the one window that both ringlets share. A frame that the window accepts loads its entry index and updated entry into the ringlet's update registers at its decision edge. In cycle 8 the update is written into the ringlet's own table and offered to the other ringlet as a cross write. The update registers change only at the ringlet's next accepted decision, at least 8 cycles later, so an offered cross write needs only a pending flag to wait.

A table takes the cross write in the first cycle in which it neither writes back an update of its own nor makes the read of a frame that goes on past beat 2. The read of a frame that has ended by beat 2 gives way to the cross write, because its data is never used. Such reads are at least 4 cycles apart and a write-back is never followed by a read in the next cycle, so a cross write is made in the cycle it is offered or in the next one. Configuration accesses give way to cross writes.

A frame's read misses the updates that reach its table after cycle 1. The held window entry, registered in cycle 3, therefore takes every cross write offered for its entry from cycle 3 on and every configuration write to it. A cross write offered in cycle 2 cannot be made in that cycle, because the table is read, so it is offered again in cycle 3. In cycle 7 a cross write offered in that cycle replaces the held entry in the test. The frame is then tested against the entry as updated by every frame of either ringlet decided at an earlier edge.

When frames of both ringlets with the same station index are decided at the same edge, ringlet 1 must be tested against ringlet 0's update. Neither ringlet decided a frame in the 7 cycles before, so neither takes the bypass in cycle 7, and both held entries contain the same updates. Ringlet 1 repeats ringlet 0's window test on its own held entry and tests its frame on the result, and ringlet 0's readiness (configured, past rule 4, station hit), entry index and sequence number select between the two finished tests. No window result crosses between the lookups within a cycle, which keeps the decision path inside each lookup's channel.

Ringlet 1's update from such an edge already contains ringlet 0's. Ringlet 0's cross write, offered to ringlet 1 in the cycle of ringlet 1's own write-back to the same entry, is therefore dropped, since writing it a cycle later would undo the newer entry. Ringlet 0 makes ringlet 1's cross write in the cycle after its own write-back, which leaves the newer entry in both tables.

Configuration accesses
~~~~~~~~~~~~~~~~~~~~~~

A configuration access is made in a cycle that meets its condition:

==================== ================================================================================================= ==============
access               condition                                                                                         blocked cycles
==================== ================================================================================================= ==============
station table (1, 2) the ringlet reads neither table, and no frame holds its station entry between cycle 3 and cycle 8 7 (9)
window read (3, 4)   the named ringlet's window is not read, written back or offered a cross write                     4
window write (3, 4)  neither ringlet reads its tables, writes back, decides a frame or has a cross write offered       6
==================== ================================================================================================= ==============

A window write is made in both tables in the same cycle and is taken by the held entry of every frame in flight with that index. Because no frame is decided in that cycle and no older update is still on its way, every update decided before it is already in both tables and every update decided after it contains it. A window read returns the named table's entry, which then holds every update decided before the cycle of the read.

The waits are in ``clk_ringlet`` cycles in which the access is blocked, and they hold while no frame shorter than 8 beats ends during the wait. For the station table the bound is 7 under back-to-back minimum frames and 9 when 1-beat frames end just before the request. Short frames can hold an access off for longer. Under back-to-back frames of one beat a read takes place in every cycle and every access to that ringlet's tables, and every window write, waits until the stream ends. Back-to-back frames of 4 beats on both ringlets, offset by 2 cycles, hold off a window write in the same way, because their reads and decisions fill every cycle. Such frames are malformed on a ring, so these waits are accepted.

Group filter slots
~~~~~~~~~~~~~~~~~~

The group filter gives ringlet 0 the even cycles and ringlet 1 the odd ones, counted from the ``clk_ringlet`` domain reset. A frame reads in cycle 0 or 1, so its filter bit is registered by cycle 2. A pending filter read is replaced by the next frame's when its own frame has already ended, which only a frame of one beat can do, and that frame is stripped as short anyway. Back-to-back frames of two beats or less on both ringlets can hold off a configuration access to the filter until they end.

Units
-----

======================== ======================================== ================================================================================================================================
unit                     domain                                   content
======================== ======================================== ================================================================================================================================
``clock_reset``          ``clk_core``                             root test multiplexer, domain clock gates, divider, reset synchronizers, behind ``clock_mux``, ``clock_gate`` and ``reset_sync``
``ringlet_receive`` (x2) ``clk_ringlet``                          port register, header parse, header check, ``ttl`` decrement, hold line, transit output with regenerated header check
``ringlet_lookup`` (x2)  ``clk_ringlet``                          source hash, station table and window access, tag compare, window test, write-back and cross write, decision, configuration slot
``copy_writer`` (x2)     ``clk_ringlet``                          writes copies into the ringlet's copy banks, drops a copy that does not fit, commits a descriptor at the last beat
``add_buffer`` (x2)      ``clk_core`` write, ``clk_ringlet`` read ``ADD_DEPTH`` entries of 66 bits (data, first, last), cut-through, side queue of last-beat byte counts, ringlet add port
``group_filter``         ``clk_ringlet``                          shared filter, slot arbiter, configuration slot
``copy_merge``           ``clk_ringlet`` write, ``clk_core`` read descriptor queues, completion-order queue, copy bank read, client copy port
``add_dispatch``         ``clk_core``                             client add port, ringlet choice, header rewrite for each ringlet
``pass_through``         ``clk_core``                             two 144-bit registers
``cfg_handler``          ``clk_cfg``                              packet parser, registers, table access, counter read, responses
``counters``             each domain                              a bank of 32-bit counters with a read multiplexer
SRAM wrappers            as the user                              ``sram_sp_256x64``, ``sram_sp_256x32``, ``sram_tp_256x32``
======================== ======================================== ================================================================================================================================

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

Shared window, between the two ``ringlet_lookup`` instances (``clk_ringlet``). Each instance drives the signals below, and the other takes them as ``other_*``:

================================ =========================================================================================
signal                           meaning
================================ =========================================================================================
``update_valid``                 the write-back cycle of an accepted frame (cycle 8), one cycle long
``update_index[7:0]``            entry of the last accepted frame, held until the next one
``update_value[31:0]``           updated entry of the last accepted frame, held until the next one
``window_busy``                  the ringlet reads its tables, writes back, decides or has a cross write offered this cycle
``decide_ready``                 a frame is decided this cycle, configured, past rule 4 and with a station hit
``decide_index[7:0]``            entry of the frame being decided
``decide_sequence[15:0]``        sequence number of the frame being decided
================================ =========================================================================================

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

``commit`` comes at the edge that writes the copy's last beat into the bank. ``descriptor_space`` is read only at the copy's first beat, so ``copy_merge`` must keep that space until the commit.

The copy writer writes beat k of a copy at ``(write_pointer + k) mod 256`` and may write while ``write_pointer - bank_release`` (modulo 512) is below 256. It drops a copy that meets a full bank or finds no descriptor space at its first beat, and it then returns its write pointer to the copy's start.

Memories
--------

=================== ================================= ==================== ============ ================================ ========================
instance            macro                             size (um)            per          written                          read
=================== ================================= ==================== ============ ================================ ========================
station table       RM_IHPSG13_1P_256x64_c2_bm_bist   784.48 x 118.78      ringlet      configuration                    lookup, cycle 2
window table        RM_IHPSG13_1P_256x32_c2_bm_bist   416.64 x 118.78      ringlet      write-back, cross write, config. lookup, cycle 2
copy bank low       RM_IHPSG13_2P_256x32_c2_bm_bist   702.83 x 136.97      ringlet      port A, ``clk_ringlet``          port B, ``clk_core``
copy bank high      RM_IHPSG13_2P_256x32_c2_bm_bist   702.83 x 136.97      ringlet      port A, ``clk_ringlet``          port B, ``clk_core``
group filter        RM_IHPSG13_1P_256x32_c2_bm_bist   416.64 x 118.78      shared       configuration                    both ringlets
=================== ================================= ==================== ============ ================================ ========================

The two window tables hold copies of one shared window (see Shared window). Each is written by its own ringlet's write-back, by the other ringlet's cross write and by configuration writes to target 3 or 4, and it is read by its own lookup and by configuration reads of its own target. The low bank holds data bits 31:0 and the high bank bits 63:32. Every macro has A_DLY and B_DLY tied to 1, its BIST inputs tied inactive, its bit masks at all ones, and its enables forced off while ``scan_en`` is high. The nine macros take 719,893 um2.

Floorplan
---------

The outline is fixed. The core was sized at RTL freeze for a starting utilization of 50%, counted as the scan-inserted netlist's cell area plus the macro area over the core area, in a rectangle of 1.4:1 with the long side north to south, and rounded to the site width (0.48 um) and the row height (3.78 um): 1,384.80 x 1,939.14 um. The die adds 10.08 um on the west and east sides and 11.34 um (three rows) on the south and north sides: 1,404.96 x 1,961.82 um, 2,756,263 um2, against the specification's limit of 2,756,300 um2. The flow holds these figures (flow/settings.tcl), so a synthesis or repair change moves the utilization, never the outline; the floorplan check fails a core of another size, a larger die, or a starting utilization more than 0.02 from 50%.

The nine macros stand in one column, in five bands from north to south. On the core of the final design (1,384.80 x 1,939.14 um) the column runs from x = 302.40 um to x = 1,086.88 um, with its west side on the global router's 7.2 um grid. The two station tables are flush with the north and south edges of the core. Macros stay in R0 or MX so that their pins face a horizontal channel of 80 um, and the two macros of a band face each other across it. The height that is left is shared by the four gaps between the bands (98.8 um each on that core).

===== ============================================================= =========================================================
band  macros                                                        pins in the channel
===== ============================================================= =========================================================
1     ringlet 0 station table (R0) over window table (MX)           ringlet 0 lookup
2     ringlet 0 copy bank low (R0) over copy bank high (MX)         ringlet 0 copy writer (port A), copy merge (port B)
3     group filter (R0)                                             filter arbiter
4     ringlet 1 copy bank high (R0) over copy bank low (MX)         as band 2
5     ringlet 1 window table (R0) over station table (MX)           as band 1
===== ============================================================= =========================================================

The 416.64 um and 702.83 um macros are flush with the column's west side. No signal crosses a macro from north to south, because the macros block Metal1 to Metal4 and Metal5 runs east to west. A net with cells in two channels, or in a channel and a gap, would need a detour through a strip, and the global router takes the blocked routing cells instead. The channels and the gaps are therefore soft placement blockages. The global placer puts no logic in them, so every unit lies in the west strip, the east strip or east of the narrower macros, and only repair and tree buffers are legalized into a channel next to the pins they drive. The data buses run along the channels to the macro pins on Metal3, and west to east routes cross the column in the channels, in the gaps and over the macros on Metal5.

The ringlet logic fills the west strip, ringlet 0 in the north half and ringlet 1 in the south half. The ``clk_core`` logic (client ports, copy merge, add buffer entries) and the pass-through fill the east strip. The pass-through bus runs along the column's east side, with its first register near the north edge and its second near the south edge. The configuration pins are on the north edge west of the column.

The clock and test ports are at the middle of the east edge. The clock unit (the root multiplexer and the three domain gates, each with its tree driver) stands in band 3 just east of the group filter, about halfway between the ringlet logic in the west strip and the ``clk_core`` logic in the east strip, so that the ``clk_ringlet`` and ``clk_core`` trunks are about equally long. The port buffer stands at the clock port and drives the trunk from the port to the unit.

Port budgets
------------

The functional port delays are the specification's, counted from the mean clock arrival at the port registers:

=========================== ============ =============== ===================================
interface                   edge         clock           input and output delay
=========================== ============ =============== ===================================
ringlet 0 and ringlet 1     west         ``clk_ringlet`` 6.0 ns
client                      east         ``clk_core``    3.4 ns
configuration network       north        ``clk_cfg``     15.0 ns
pass-through                north, south ``clk_core``    4.1 ns
=========================== ============ =============== ===================================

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
divider count to the divided clock gates        about 4 ns after the ``clk_core`` tree     divider flops placed near the clock unit
SRAM clock high time on the divided clocks      3.75 ns against 0.4 ns (SRAM Liberty)      pulse width timed at every corner by sign-off
=============================================== ========================================== =====================================================

Clock trees
-----------

Insertion delay is at most 2.7 ns to ``clk_core`` sinks and 3.0 ns to ``clk_ringlet`` and ``clk_cfg`` sinks. Skew is at most 0.6 ns within a domain, and 0.5 ns between launch and capture flops on every path between two clocks, at the slow and the fast corner. SRAM clock pins count as sinks of their domain.

Every branch from the root to a sink passes the root multiplexer, one domain gate and the ``sg13g2_buf_16`` beside it that drives the domain's tree, so the three domains differ only in their trees below that buffer. Every clock net, the nets behind the functional clock gates included, is built as a tree of its own without the tree builder's balancing chains. Before the trees are built each functional clock gate is moved to the middle of its sinks, so that its parent tree reaches it where its own tree starts. A tree buffer with more than 8 sinks is split in two. A domain whose median sink leads the latest domain median gets ``sg13g2_buf_8`` stages between its tree driver and its tree (``clk_cfg``, whose tree has fewer levels, and ``clk_ringlet``). A leaf whose sinks still lead that median by more than 0.25 ns, mostly the SRAM clock pins on short branches, is then padded with delay cells in front of its leaf buffer, or in front of the sink where the leaf buffer also drives clock gates. The divider flops are ordinary ``clk_core`` sinks. The clock report reads the routed wires as sign-off extracts them, with the kit's cut resistances.

Planned distribution (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 builds every domain's tree by plan, with no tree builder, so that balance comes from the structure and not from pads, delay stages or lifts after the fact. The clock unit stands east of the group filter at about (744, 1021) um, near the die's middle, and its port buffer is an ``sg13g2_buf_16``. The release limits are tighter than the ones above: at most 2.65 ns to ``clk_core`` sinks and 2.95 ns to the divided ones, 0.55 ns of skew in a domain and 0.45 ns between clocks, at both corners.

The sinks of a domain are split into four quadrants: the west and the east strip (split at x = 700 um, so channel sinks join the nearer strip), each cut at the die's middle row. A quadrant with fewer than eight heads joins the domain's largest quadrant. Every path from a domain's drive buffer to a sink then passes these cells:

=================== ============================ ============================================ ==================================
level               cell                         loads                                        wire from its driver
=================== ============================ ============================================ ==================================
drive               ``sg13g2_buf_16``            one trunk repeater for each quadrant          330 to 600 um along the unit's row
trunk repeater      ``sg13g2_buf_16``            the quadrant's root                           280 to 590 um along the strip
root                ``sg13g2_buf_16``            2 to 4 nodes                                  200 to 400 um
upper node          ``sg13g2_buf_16``            2 to 4 lower nodes                            150 to 300 um
lower node          ``sg13g2_buf_8``             2 to 4 taps                                   100 to 200 um
tap                 ``sg13g2_buf_8``             up to 4 heads                                 50 to 150 um
head                gate copy or delay cell      two leaf buffers beside it                    a few um, up to 70 um legalized
leaf                ``sg13g2_buf_8`` gated,      at most 8 sinks                               gated up to 350 um across,
                    ``sg13g2_buf_4`` free                                                      free up to 250 um across
=================== ============================ ============================================ ==================================

Every quadrant has the root, both node levels and the tap level, whatever its size (24 to 120 heads on release 1.3's placement, where one quadrant could take 256). A node takes at least two children, so that every level drives a wire. The SRAMs block every routing layer but Metal5, which runs east to west over them, so a trunk crosses the macro column along the clock unit's row and turns north or south only in its strip. Its repeater stands at that turn, and the drive and trunk nets are routed at twice the minimum width and spacing. The detailed router cannot take the kept wires of nets with such a rule in an incremental route (it finds their pins unconnected, DRT-0206), so every incremental route of the clock stage and the ECO routes those twelve nets again whole. Every hand-built net above the heads has at most four loads, so that the clock stage's split pass, which counts antenna diodes as loads and cuts nets over eight, takes none of them.

A head is a copy of the register group's clock gate (``sg13g2_slgcp_1`` on the gate's own enable, with its test enable on the planned scan enable tree), or an ``sg13g2_dlygate4sd1_1`` where the registers have no gate. The delay cell with two ``sg13g2_buf_4`` leaves matches a gate copy with two ``sg13g2_buf_8`` leaves to within about 0.03 ns at the slow corner. A gate's registers are cut by quadrant into groups of at most 16 within 350 um, and free registers into groups of at most 16 within 250 um, each group split between the head's two leaves. Each SRAM clock pin has a head and leaf of its own at the pin. Gating at the leaves keeps every register behind the same cells. The workload enables a gated register in about 1.5% of cycles (run signoff_ninth's activity, weighted by sinks: ``clk_core`` 1.5%, ``clk_ringlet`` 1.7%, ``clk_cfg`` 12.4%), so gated leaf nets may be long while free ones are kept compact, and the part that switches on every edge is the tree down to the heads.

After the tree is built, a quadrant whose sinks' median arrival at the slow corner leads the latest quadrant's median gets one ``sg13g2_buf_4`` pass above its root for each 0.19 ns of the lead, rounded. This is the tree stage's only balancing step. The placement estimate (which takes the clock nets as Metal4 wires) misjudges a routed quadrant by up to about 0.2 ns: the east strip's Metal4 and Metal2 are 60 to 80% used once routed, against 30 to 55% in the west strip, and the east trunk and root nets detour to up to twice their length (runs/clock_plan_1_3.rst). What is left is taken by the clock stage's trim pass on the routed wires (below). Every net of the tree is named apart from the buffer that drives it, since Verilog and the SPEF keep both in one namespace. The clock stage on the routed database runs the split pass and then the trim pass (``flow/planned/clock_trim.tcl``), which adds no cell. On sign-off's extraction at the slow corner, it takes in turn the latest and the earliest clock pin of the three domains together and steps one size: the two leaves of its head together, its free head (``sg13g2_buf_4``, ``sg13g2_dlygate4sd1_1`` and ``sg13g2_dlygate4sd2_1`` share one width), or its leaf alone. A step is kept only where it moves that pin the way wanted, keeps every pin that it moves within the spread and keeps every clock pin's slew within the tree's worst before the pass. Below a gate copy a stronger leaf loads the weak ``sg13g2_slgcp_1`` and comes later, so leaves are tried both ways. Each side stops when its extreme pin has no step left, or at a spread of 0.40 ns. Resized cells are legalized with every other cell locked, and their nets are routed again.

Arrival at the slow corner with placement parasitics, from tree-stage trial t20 on release 1.3's own placement (runs/clock_plan_1_3.rst): mux output 0.49 ns, domain gate 0.73 ns, drive 0.93 ns, trunk repeater about 1.2 ns, taps 1.6 to 1.9 ns, sinks 2.08 to 2.42 ns. Routed and extracted (trial r2), the sinks came at 2.10 to 2.55 ns.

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

Release 2.1: window update, copy after a cut, port hold
-------------------------------------------------------

Release 2.1 is release 2.0 with three RTL patches (eco/mend150) and nothing else: the clocks, budgets, outline, pins, SRAMs, floorplan and flow are release 2.0's, and the layout is rebuilt from synthesis in flow variant ``mend150``. It is the release to integrate for both grades. It is signed off against release 2.0's limits at 150 MHz (signoff/rpr_fsu_mend150.toml), and its layout is judged against release 1.4's limits at 133.3 MHz as well (signoff/rpr_fsu_mend133.toml). Every budget of the 133.3 MHz grade is an absolute time or a longer period than the 150 MHz grade's.

Window update at a ``clk_ringlet`` reset (patch 01). A ringlet that reads its own table in the cycle of the other ringlet's write-back takes the other's update one cycle later (``cross_pending``). In releases up to 2.0 the hold forced the window enables off in that cycle and the clear then dropped the flag and the update registers, so the update stayed in one table. In release 2.1 ``cross_pending``, ``update_index`` and ``update_value`` of ``ringlet_lookup`` are cleared by ``rst_n`` alone, and the flag takes no new offer while the window memories are off. A write that waits when the hold starts is made in the first cycle after the domain leaves reset, ahead of any read and of a configuration access, which waits for it. The update clock gate takes ``scan_en`` itself as its test input, so it no longer runs freely in the held cycle.

Copy after a cut frame (patch 02). A first beat that cuts a copy in progress starts its own copy at the cut copy's start in the cycle that abandons the cut one, where releases up to 2.0 started none. The bank is never full at a copy's start, since the release pointer does not pass it. A cut copy and a new first beat that cannot start are two drops in one cycle. The drop events are registered, and the counter module counts two in one cycle where its parameter ``TWICE`` sets the bit, which is ringlet counter 3 (``copy_drop``) alone.

Port hold (patch 03). ``pass_out``, the client copy port registers and ``client_add_ready`` are cleared by the ``clk_core`` domain clear after edge e + 1, and the neighbours sample them at e + 2. In release 2.1 a ``hold_gate`` copy of the domain's running flop beside each group takes these registers to their idle values at edge e + 1 through their data inputs, so the clear changes none of their bits and the paths are timed like any other. The reset hold check finds the new copies by name (``u_pass_through/u_out_hold``, ``u_copy_merge/u_port_hold`` and ``u_add_dispatch/u_port_hold``).

Release 3.0: 1,024-entry group filter
-------------------------------------

Release 3.0 is a derivative of release 2.0 for rings that carry many multicast groups. Its group filter is a 1,024 x 32 SRAM (32,768 bits) in place of the 256 x 32 macro (8,192 bits). Everything else is release 2.0's: the function, the clocks (``clk_core`` at 6.667 ns, ``clk_ringlet`` at 13.334 ns and ``clk_cfg`` at 26.668 ns), the absolute port budgets, the other eight SRAMs, the pin sides and order, the planned clock distribution, the spare islands and the flow. The release is rebuilt from synthesis in flow variant ``filter1024`` and judged by signoff/rpr_fsu_filter1024.toml against its own locked limits (signoff/rpr_fsu_filter1024.limits.toml).

The requirements fix one 256x32 group filter. That memory is the base product's, releases 1.0 to 2.0. Release 3.0 has the filter stated in this section, and every other requirement holds for it unchanged.

Sources
~~~~~~~

The derivative starts from release 2.0's copy (rtl/ with the patches of releases 1.1, 1.4 and 2.0) and applies its own patch series in eco/filter1024 last:

=============================== =====================================================
patch                           content
=============================== =====================================================
01_group_filter_1024.patch      RTL: filter position, address width, wrapper
02_model.patch                  reference model and its self-test answers
03_tb.patch                     testbench
04_window_select.patch          RTL: ringlet 1's window select in a module of its own
=============================== =====================================================

``make filter1024-source`` builds the copy in build/eco_source_filter1024. The stimulus files in tests/cases hold filter writes and expected decisions at the base product's filter positions, and releases 1.0 to 2.0 read them, so they do not change. The derivative reads its own ``decisions.hex`` and ``short_frames.hex`` in eco/filter1024/cases, which its patched model writes.

Group filter memory
~~~~~~~~~~~~~~~~~~~

=================== ================================= ==================== ============ ================================ ========================
instance            macro                             size (um)            per          written                          read
=================== ================================= ==================== ============ ================================ ========================
group filter        RM_IHPSG13_1P_1024x32_c2_bm_bist  416.64 x 336.46      shared       configuration                    both ringlets
=================== ================================= ==================== ============ ================================ ========================

The macro is as wide as the 256-word one and 217.68 um taller. It takes 140,183 um2 against 49,488 um2, so the nine macros take 810,587 um2. Its wrapper ``sram_sp_1024x32`` replaces ``sram_sp_256x32`` in ``group_filter`` and is built like the other wrappers. A_DLY is tied to 1, the BIST inputs are tied inactive, the bit mask is all ones, and the memory enable is held off while ``scan_en`` is high.

Slot arbitration, the cycle in which the filter bit is registered, the holds and the resets are those of the base product (Group filter slots, Hold). The filter's access hold (``u_filter_access_hold``) carries the wider address and grows from 78 to 80 bits.

Filter position and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The filter position takes 15 bits of ``fold(d)``. The 10-bit filter word comes from bits 15:6 and the 5-bit filter bit from bits 9:5, and bits 4:0 are XORed into the low five bits of each (``filter_word`` and ``filter_bit`` in ``rpr_fsu_pkg``, rule in Interface, Hashes). A change of any single bit of ``fold(d)`` moves the position, and all 32,768 positions are reached. The station index does not change.

``cfg_handler`` takes the entry of a request to target 5 from bits 9:0 of the address word, and the other targets from bits 7:0 (Interface, Request). ``cfg_access_address`` is 10 bits wide. The station and window tables receive bits 7:0 through their access holds, and they never see an entry above 255, because a request to them with any of bits 15:8 set is refused.

Outline
~~~~~~~

The outline was sized at the derivative's first synthesis by the rule of the Floorplan section: a starting utilization of 50% counted with the scan-inserted cells, a 1.4:1 rectangle with the long side north to south, the site width and row height, and release 1.0's die margins of 10.08 um on the west and east sides and whole rows on the south and north sides. The variant's settings (flow/filter1024/settings.tcl) hold the core, so a later synthesis or repair change moves the utilization, not the outline, and the floorplan check holds the derivative's own core and die limit.

============================== ============================ ============================
figure                         release 2.0                  release 3.0
============================== ============================ ============================
scan-inserted standard cells                                628,327 um2, 6,956 flops
macros                         719,893 um2                  810,587 um2
core                           1,384.80 x 1,939.14 um       1,433.76 x 2,007.18 um
starting utilization           0.500                        0.500
die                            1,404.96 x 1,961.82 um       1,453.92 x 2,029.86 um
die area limit                 2,756,300 um2                3,060,000 um2
============================== ============================ ============================

The derivative's die takes 2,951,254 um2. Its limit holds up to 680,000 um2 of scan-inserted cells, and its macro area must be at least 810,000 um2.

Floorplan
~~~~~~~~~

The macro column keeps its five bands, with the 1,024-word filter alone in band 3, placed in R0 with its origin at (331.20, 886.62) um. Its pins are on its south edge and face the channel that the filter arbiter and the clock unit use. The column runs from x = 331.20 um to x = 1,115.68 um, because it keeps a 0.49 share of the free width on its west side, snapped to the global router's 7.2 um grid. The channels stay 80 um high, and the taller filter leaves 61.4 um for each gap between bands (98.8 um in release 2.0). West-east routes therefore have fewer Metal1 to Metal4 tracks through the column outside the channels.

============== ============== ==============
strip          release 2.0    release 3.0
============== ============== ==============
west           about 292 um   about 321 um
east           about 308 um   about 328 um
============== ============== ==============

Ringlet 0 stays in the north half and ringlet 1 in the south half of the west strip, and the ``clk_core`` logic and the pass-through corridor stay in the east strip. The pins keep their sides, order and layers and are spread over the new edges by the rules of release 1.0, so the abstract LEF is new. The power grid keeps its widths and pitches.

The clock unit stands east of the filter in band 3 at the die's middle row (y = 1,013.04 um, on the row grid) and not at the filter's middle, so that the north and south quadrants are alike. The quadrants are split between the strips at x = 728.8 um, which keeps release 1.3's place in the column, 397.6 um east of its west side. Release 1.3's tree stage derives each quadrant's tree and pass buffers from the placed sinks. The release limits of the planned distribution apply unchanged (2.65 ns to ``clk_core`` sinks, 2.95 ns to the divided ones, 0.55 ns of skew in a domain and 0.45 ns between clocks, at both corners). The 40 spare islands are placed by release 1.3's rule on the new floorplan, and release 2.0's keep-out route keeps other nets' Metal2 0.35 um from every spare gate pin.

Budgets
~~~~~~~

Every budget not listed here is release 2.0's.

.. list-table::
   :header-rows: 1

   * - path
     - budget at the slow corner
     - plan
   * - group filter read to the filter bit register (``clk_ringlet``)
     - 13.334 - 0.4 = 12.934 ns. The macro's A_CLK to A_DOUT at one flop's load is 7.25 ns in its slow Liberty (5.13 ns for the 256x32), 7.61 ns with 5% OCV.
     - bit select and filter bit register beside the macro's pins in band 3
   * - lookup hash to the filter's address and enable (``clk_ringlet``)
     - 12.934 ns less the macro's setup, over up to about 1,000 um from the west strip
     - arbiter in band 3, one registered stage

The release goals are those of release 2.0: setup of at least +0.050 ns and hold of at least +0.030 ns in every mode and corner, a cell area of at most 870,000 um2, and at most 52.0 mW, of which at most 11.5 mW in the clock network, on the typical workload.
