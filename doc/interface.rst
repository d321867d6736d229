Interface
=========

This chapter gives what is seen at the ports and registers of ``rpr_fsu``. Cycle counts are rising edges of the clock named in each section. A transfer on a valid/ready port takes place at a rising edge where both valid and ready are high. An output holds valid and its beat unchanged from the cycle in which valid rises until the transfer, also across a reset of another domain, so a frame whose first beat is offered is in progress. An input may drop valid between beats or words and may change a beat that has not been taken. Every output is driven by a register, and no input reaches an output without passing a register.

The chapter describes releases 1.1 and 1.1.1, which have the same function and differ from release 1.0 only in that a duplicate (rule 5 of the receive decision) no longer counts ``hop_mismatch``.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

==================== ====== ===== ===================================================================
port                 dir    edge  description
==================== ====== ===== ===================================================================
``clk_core``         in     east  root clock, 133.3 MHz (7.5 ns)
``scan_clk``         in     east  scan shift clock, 25 MHz (40 ns), used only when ``test_mode`` is 1
``rst_n``            in     east  block reset, active low, released on a ``clk_core`` rising edge
``rst_core_n``       in     east  ``clk_core`` domain reset, active low, synchronous to ``clk_core``
``rst_ringlet_n``    in     east  ``clk_ringlet`` domain reset, active low, synchronous to ``clk_ringlet``
``rst_cfg_n``        in     east  ``clk_cfg`` domain reset, active low, synchronous to ``clk_cfg``
``test_mode``        in     east  1 selects ``scan_clk`` for every flop and bypasses the reset synchronizers
``scan_en``          in     east  1 shifts the scan chains and forces every SRAM enable off
``scan_in[7:0]``     in     east  scan chain inputs
``scan_out[7:0]``    out    east  scan chain outputs, 0 in the RTL, the last flop of each chain once stitched
``clock_phase[1:0]`` out    east  position of the ``clk_core`` cycle in the divider's period
==================== ====== ===== ===================================================================

``clk_ringlet`` (66.7 MHz) and ``clk_cfg`` (33.3 MHz) are made inside the block by passing every second or fourth ``clk_core`` pulse, so each is high for half a ``clk_core`` period. Both rise together on the first ``clk_core`` rising edge after the divider leaves reset, and every fourth ``clk_core`` rising edge is a rising edge of all three clocks. Ports on the divided clocks are timed against these edges.

``clock_phase`` gives the phase at the boundary, so that a neighbour can align its own divided clocks to the block's. It is driven by a ``clk_core`` register and is 0 in the ``clk_core`` cycle that starts at a rising edge of all three clocks, then 1, 2 and 3 in the following cycles. ``clk_ringlet`` also rises at the start of the cycle in which it is 2. While the divider is in reset it is 3, because the first ``clk_core`` rising edge after the divider leaves reset is a common rising edge. Only ``rst_n`` resets it, so a reset of the ``clk_core`` domain alone does not disturb it. It is timed like the client ports, with 3.4 ns of output delay on ``clk_core``.

Ringlet ports (west edge, ``clk_ringlet``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the two ringlets (N = 0, 1) has the following ports. Ringlet 0 stands in the north half of the west edge and ringlet 1 in the south half.

=============================== ====== =================================================================
port                            dir    description
=============================== ====== =================================================================
``ringletN_rx_valid``           in     a beat is present
``ringletN_rx_first``           in     first beat of a frame
``ringletN_rx_last``            in     last beat of a frame
``ringletN_rx_bytes[2:0]``      in     valid bytes in the last beat, 0 meaning 8, ignored on other beats
``ringletN_rx_data[63:0]``      in     beat data, byte 0 in bits 63:56
``ringletN_transit_valid``      out    transit beat present
``ringletN_transit_first``      out    as the receive side
``ringletN_transit_last``       out
``ringletN_transit_bytes[2:0]`` out
``ringletN_transit_data[63:0]`` out
``ringletN_add_valid``          out    added beat present
``ringletN_add_ready``          in     the ringlet accepts an added beat
``ringletN_add_first``          out
``ringletN_add_last``           out
``ringletN_add_bytes[2:0]``     out
``ringletN_add_data[63:0]``     out
=============================== ====== =================================================================

The receive port has no ready. A beat is taken at every ``clk_ringlet`` rising edge where ``ringletN_rx_valid`` is high. Within a frame, valid must be high in every cycle from the first beat to the last, except that a frame cut upstream by a reset may be followed by idle cycles before the first beat that cuts it here. Gaps are allowed only between frames. A frame may have one beat (first and last set together). A beat with valid high outside a frame, and a first beat inside a frame, break this rule. A beat outside a frame is discarded. A first beat inside a frame starts a new frame. A frame cut before its beat 7 is counted only as ``received`` and is neither sent on nor copied. A frame cut later keeps the counts of its decision and is not copied (``copy_drop`` when it was decided for copy), and the beats received before the cut are sent on, without a last beat, when its decision sends it on. The frame that cuts it is decided and copied like any other. Releases 1.0 to 2.0 and release 3.0 lose the copy of a frame that cuts a frame past its beat 7, also after idle cycles, and count the two frames once in ``copy_drop``. The transit port has no ready either. The add port is a valid/ready port, and ``ringletN_add_valid`` may fall between beats of a frame.

Client ports (east edge, ``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================== ====== =================================================================
port                            dir    description
=============================== ====== =================================================================
``client_add_valid``            in     the client offers a beat
``client_add_ready``            out    the block accepts the beat
``client_add_first``            in     first beat of a frame
``client_add_last``             in     last beat of a frame
``client_add_bytes[2:0]``       in     valid bytes in the last beat, 0 meaning 8
``client_add_data[63:0]``       in     beat data
``client_add_ringlet[1:0]``     in     read with the first beat: 01 ringlet 0, 10 ringlet 1, 11 flood on both, 00 the default ringlet of the control register
``client_copy_valid``           out    a copied beat is offered
``client_copy_ready``           in     the client accepts it
``client_copy_first``           out
``client_copy_last``            out
``client_copy_bytes[2:0]``      out    valid bytes of the last beat, 0 on other beats
``client_copy_data[63:0]``      out
``client_copy_ringlet``         out    the ringlet the copy was received on
=============================== ====== =================================================================

Configuration network (north edge, ``clk_cfg``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================== ====== ==========================================
port                     dir    description
======================== ====== ==========================================
``cfg_in_valid``         in     request word offered
``cfg_in_ready``         out    request word accepted
``cfg_in_data[15:0]``    in     request word
``cfg_out_valid``        out    response word offered
``cfg_out_ready``        in     response word accepted
``cfg_out_data[15:0]``   out    response word
======================== ====== ==========================================

Traffic manager bus (``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pass_in[143:0]`` enters on the north edge and ``pass_out[143:0]`` leaves on the south edge. The bus passes two registers. A word sampled at ``pass_in`` on rising edge n into the first stands at ``pass_out`` after rising edge n + 1, from the second, so a word launched by the traffic manager on edge n - 1 is taken by the mapper on edge n + 2, exactly two cycles later. Both registers are cleared by the ``clk_core`` domain reset.

Frame format
------------

Frames on the ringlet and client ports share one header, which occupies beats 0 to 2.

===== ======== ================================================
beat  bits     field
===== ======== ================================================
0     63:56    ``ttl``
0     55:48    ``base_control``
0     47:0     ``destination`` (the group bit is bit 40)
1     63:16    ``source``
1     15:8     ``ttl_base``
1     7:0      ``extended_control`` (flood indication in 6:5)
2     63:48    ``header_check``
2     47:32    ``sequence``
2     31:0     payload
3 on  63:0     payload
===== ======== ================================================

The header check is the CRC-16 with polynomial 0x1021, initial value 0xFFFF, no reflection and no final inversion, computed over the 16 bytes of beats 0 and 1, beat 0 bits 63:56 first and each byte most significant bit first. Over the ASCII string 123456789 this CRC gives 0x29B1. A frame whose ``header_check`` differs from the CRC of its beats 0 and 1 is a header check failure.

A frame is a flood when its flood indication (``extended_control[6:5]``) is not 00. It is a multicast when it is not a flood and ``destination[40]`` is 1. A minimum frame has 8 beats. Frames of 1 to 7 beats are short frames.

Hashes
~~~~~~

The station index of a frame is taken from its source address ``s`` and the filter position from its destination address ``d``. With ``fold(a) = a[47:32] ^ a[31:16] ^ a[15:0]``:

- station index = ``fold(s)[15:8] ^ fold(s)[7:0]``
- filter word = ``fold(d)[15:8] ^ fold(d)[7:0]``
- filter bit = ``fold(d)[12:8] ^ fold(d)[4:0]``

In release 3.0 the group filter has 1,024 words, and the filter position is taken as follows:

- filter word = ``fold(d)[15:6] ^ {5'b00000, fold(d)[4:0]}`` (10 bits)
- filter bit = ``fold(d)[9:5] ^ fold(d)[4:0]``

The station index is the same in every release.

Receive decision
----------------

Every frame received on a ringlet gets one decision with two results: transit (the frame leaves on the same ringlet's transit port) and copy (the frame goes to the client copy port). The rules are applied in this order, and the first that matches decides. ``configured`` is bit 0 of the control register, and ``station`` is the station address.

=== ============================================================== ======= ===== =====================
#   condition                                                      transit copy  counter
=== ============================================================== ======= ===== =====================
1   fewer than 8 beats                                             no      no    short
2   header check failure                                           no      no    header_error
3   ``ttl`` is 0 on arrival                                        no      no    ttl_zero
4   configured and ``source`` equals ``station``                   no      no    source_strip
5   configured, station hit and the sequence window rejects        (t)     no    duplicate
6   configured and ``destination`` equals ``station``              no      yes   destination_strip
7   ``ttl`` is 1 on arrival                                        no      (c)   ttl_expired
8   any other frame                                                yes     (c)   transit
=== ============================================================== ======= ===== =====================

(t) means that the frame is sent on unless ``destination`` equals ``station`` or ``ttl`` is 1 on arrival. A duplicate that returns after a wrap must still reach the stations behind this one, so only its copy is suppressed. A duplicate that is sent on counts both ``duplicate`` and ``transit``. (c) means that the frame is copied when configured and it is a flood, or a multicast whose filter bit is 1. A station hit means that the station table entry at the frame's station index is valid and its tag equals ``source``. When configured and a station hit and the frame reached rule 6, 7 or 8, the window accepted the frame and its updated entry is written back to the window tables of both ringlets. A frame that is configured, passes rules 1 to 4 and misses the station table counts a ``station_miss``. A frame that is configured, passes rules 1 to 4 and hits the station table with ``ttl_base - ttl`` (modulo 256) different from the entry's hop count counts a ``hop_mismatch`` unless rule 5 rejects it. After a wrap the second copy of a frame arrives over the other path with that path's hop count, which station software would otherwise read as a change of topology. Neither count changes the decision.

Transit frames leave with ``ttl`` decremented by one in beat 0 and the header check of beat 2 regenerated over the new beats 0 and 1. All other bits, and ``first``, ``last`` and ``bytes``, are unchanged. The first beat of a frame sampled at the receive port on ``clk_ringlet`` rising edge n stands at the transit port after rising edge n + 9, and the following beats follow one a cycle. The transit latency is therefore 9 ``clk_ringlet`` cycles. Copies carry the frame exactly as received.

Sequence window
~~~~~~~~~~~~~~~

Each window table entry holds ``last_sequence`` in bits 31:16 and ``seen`` in bits 15:0. Bit i of ``seen`` means that sequence number ``last_sequence - i`` has been accepted. For a received sequence number ``q``, let ``ahead = (q - last_sequence) mod 65536``:

- ``ahead`` = 0: rejected.
- 1 to 32767: accepted. ``seen`` becomes ``(seen << ahead) | 1`` (1 when ``ahead`` is 16 or more) and ``last_sequence`` becomes ``q``.
- 32768 to 65535: ``behind = 65536 - ahead``. Accepted when ``behind`` is at most 15 and ``seen[behind]`` is 0, and ``seen[behind]`` is then set. Otherwise rejected.

Both ringlets share one window for each station index. Each ringlet's window table holds a copy of it, and every update is written into both. An update that one table has taken when a ``clk_ringlet`` reset starts is written into the other table as the domain leaves reset. In releases 1.0 to 2.0 and release 3.0 it is lost in the other table when the reset starts while that table's write waits behind a read of its own. A frame is tested against the entry as updated by every frame, of either ringlet, that was decided at an earlier ``clk_ringlet`` rising edge. A frame of 8 beats or more is decided at the edge at which its beat 7 is sampled at the receive port. When frames of both ringlets with the same station index are decided at the same edge, the ringlet 0 frame is tested first and the ringlet 1 frame is tested against its update. A frame that returns on the other ringlet after a wrap, and the second copy of a flood on both ringlets that overlaps the first after a change of topology, are therefore duplicates. A configuration write to either window table (target 3 or 4) writes the entry into both tables, and a read returns the entry of the named table.

A frame that the window has accepted stays marked as seen when it is later lost in a reset or its copy is dropped, so its second copy after a wrap is not copied either.

Software initializes an entry to ``last_sequence`` = the first expected number minus 1 and ``seen`` = 0 when it writes the station entry. The two paths after a wrap may differ by at most 16 sequence numbers in flight, since a first arrival more than 15 behind the newest accepted number is rejected. When a source's sequence number advances by 32,768 or more while none of its frames reaches this station, its later frames read as old and are rejected until the number passes the entry again, so software must rewrite the entry of a station that returns after such a gap.

Add path
--------

A client frame is sent on ringlet 0, ringlet 1 or both, as ``client_add_ringlet`` of its first beat selects. The block rewrites the header of each ringlet's copy as the copy is written into that ringlet's add buffer:

============ ===================================== =========================================
ringlet      ``ttl`` and ``ttl_base``              when
============ ===================================== =========================================
one ringlet  ``station_count - 1``                 01, 10, or 00 through the default ringlet
flood, 0     ``cleave_point``                      11
flood, 1     ``station_count - 1 - cleave_point``  11
============ ===================================== =========================================

Arithmetic is modulo 256. ``ttl`` (beat 0 bits 63:56) and ``ttl_base`` (beat 1 bits 15:8) get the value, and ``header_check`` (beat 2 bits 63:48) is regenerated over the rewritten beats 0 and 1. A ringlet whose value is 0 does not get the frame. The other bits pass unchanged. A frame of fewer than 3 beats has only the fields it contains rewritten.

Before a frame's first beat, ``client_add_ready`` is high when the block is configured, both add queues are open and both add buffers have room. After the first beat it no longer depends on ``configured``. It is high when the buffers that the frame is written to have room for the next beat, up to the frame's last beat, so a frame that has started is accepted to its end with the register values taken at its first beat. A frame is sent on the ringlet add port in order and cut-through. Frames on one ringlet leave in the order in which they were accepted.

Copy path
---------

Copies of both ringlets leave on the client copy port whole (first to last without a beat of another frame in between) and in the order in which their last beats were received. When the last beats of copies on both ringlets are received in the same ``clk_ringlet`` cycle, the ringlet 0 copy leaves first. A copy that does not fit into its ringlet's copy bank (256 beats) or finds its descriptor queue (8 frames) full at its first beat is dropped and counted as ``copy_drop``, and so is a copy cut by the copy queue closing. A copy counts as queued 13 ``clk_ringlet`` cycles after the edge that takes its last beat. When ``client_copy_ready`` is held high, copies leave at one beat per ``clk_core`` cycle with no idle cycle between queued frames.

Configuration network
---------------------

Requests and responses are packets of 16-bit words. The first word is the header, with the opcode in bits 15:12, the target in bits 11:8 and a tag in bits 7:0.

Request
~~~~~~~

======= ==================================================================
word    content
======= ==================================================================
0       header: opcode (1 write, 2 read), target, tag
1       address: register number or table entry in bits 7:0, bits 15:8 zero
2 on    write data, most significant word first (writes only)
======= ==================================================================

======= ================================= ======= =========== =============
target  resource                          width   data words  access
======= ================================= ======= =========== =============
0       registers                         16      1           read, write
1       ringlet 0 station table           64      4           read, write
2       ringlet 1 station table           64      4           read, write
3       ringlet 0 window table            32      2           read, write
4       ringlet 1 window table            32      2           read, write
5       group filter                      32      2           read, write
6       ringlet 0 counters                32      2           read
7       ringlet 1 counters                32      2           read
8       client counters                   32      2           read
======= ================================= ======= =========== =============

A write has as many data words as the target's width needs. A read has none. A request with another opcode or a target above 8 is taken as two words long and answered with status 1. So is a request whose address has a bit of 15:8 set, or names a register or counter that does not exist, and a write to targets 6 to 8 or, from release 1.4, to ``status``. The data words of a refused write are still taken.

In release 3.0 a request to target 5 takes its filter entry, 0 to 1,023, from bits 9:0 of the address word and is refused when any of bits 15:10 is set. A request to any other target keeps its register number or entry in bits 7:0 and is refused when any of bits 15:8 is set, as in releases 1.0 to 2.0.

Response
~~~~~~~~

Every request gets one response. Its header repeats the opcode and tag and carries the status in bits 11:8 (0 done, 1 refused). A completed read follows with the data words, most significant first. A write is answered with the header alone once the write has taken place in its resource. Requests are served one at a time, in order, and ``cfg_in_ready`` is low from the last word of a request until its response has been accepted.

Registers
~~~~~~~~~

======== ======================= ====== ============================================================
address  name                    access bits
======== ======================= ====== ============================================================
0        ``station_high``        rw     station address 47:32
1        ``station_middle``      rw     station address 31:16
2        ``station_low``         rw     station address 15:0
3        ``station_count``       rw     7:0 stations on the ring, 15:8 read as 0
4        ``cleave_point``        rw     7:0 ringlet 0 share of a flood, 15:8 read as 0
5        ``control``             rw     0 ``configured``, 1 default ringlet (0 ringlet 0, 1 ringlet 1), 15:2 read as 0
6        ``status``              r      0 copy queue open on both sides, 1 both add queues open on both sides, 15:2 read as 0
======== ======================= ====== ============================================================

Each ``status`` bit reads 0 from a reset of a domain on either side of its queues until they reopen.

A write to ``status`` changes nothing. From release 1.4 it is refused with status 1, and its data word is still taken. Releases up to 1.3 answer it with status 0.

Every register is cleared by the ``clk_cfg`` domain reset. ``configured`` enables source strip, destination strip, the sequence window, copies and ``client_add_ready``. Software must write it last, after the registers and tables. Rules 1 to 3 and 7 of the receive decision do not depend on it. The ringlets use the register values in force when a frame is decided, and the add path uses those in force when a frame's first beat is accepted.

Tables
~~~~~~

============== ====================================================================
table          entry
============== ====================================================================
station        63:16 tag (station source address), 15:8 hop count, 7:1 zero, 0 valid
window         31:16 ``last_sequence``, 15:0 ``seen``
group filter   32 bits, bit i set means that frames whose filter bit is i are copied
============== ====================================================================

The SRAM contents are not cleared by any reset. Software must write every station entry it uses (a zero entry is invalid), each window entry of a valid station, and the filter, before setting ``configured``.

Counters
~~~~~~~~

Every counter is 32 bits, counts modulo 2^32, is read-only and is cleared by the reset of its domain (the ringlet counters by the ``clk_ringlet`` domain reset, the client counters by the ``clk_core`` domain reset). A counter read returns a value that the counter held during the request.

============= ======================= ===================================================
ringlet index name                    counts frames
============= ======================= ===================================================
0             ``received``            taken at the receive port (first beat)
1             ``transit``             sent on the transit port
2             ``copied``              committed to the copy queue
3             ``copy_drop``           decided for copy and not committed
4             ``short``               rule 1
5             ``header_error``        rule 2
6             ``ttl_zero``            rule 3
7             ``source_strip``        rule 4
8             ``duplicate``           rule 5
9             ``destination_strip``   rule 6
10            ``ttl_expired``         rule 7
11            ``station_miss``        configured, past rule 4, station table miss
12            ``hop_mismatch``        station hit with another hop count, not rule 5
============= ======================= ===================================================

============ ======================= ===================================================
client index name                    counts frames
============ ======================= ===================================================
0            ``add_ringlet0``        written into the ringlet 0 add buffer
1            ``add_ringlet1``        written into the ringlet 1 add buffer
2            ``add_discarded``       accepted at the client port and written to no buffer
3            ``copy_sent``           sent whole on the client copy port
============ ======================= ===================================================

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is as follows.

===================================================== ===================================================================================
case                                                  outcome
===================================================== ===================================================================================
group filter access by configuration and a ringlet    Ringlet 0 owns the even ``clk_ringlet`` cycles and ringlet 1 the odd ones, counted from the ``clk_ringlet`` domain reset. The cycle that starts at the edge at which the domain leaves reset is even. A frame reads the filter in the first cycle its ringlet owns at or after its first beat. A configuration access takes a cycle whose owner has no read. A frame uses the word that it read, so a configuration write in an earlier cycle is seen and one in a later cycle is not.
configuration write and window write-back, one entry  A configuration write to a window entry (target 3 or 4) is made in both window tables in one ``clk_ringlet`` cycle in which neither ringlet decides a frame, reads its tables or writes back and no cross write is waiting. Every frame of either ringlet decided before that cycle has then been written back to both tables, and every frame decided after it is tested on the written entry, also when its read came earlier. The write is never overwritten by an older update. A configuration access to a station table takes place only in a cycle in which that ringlet reads neither table and no frame holds its station entry between the read and its write-back, so a frame read before a station write is decided on the old entry and one read after it on the new one.
window write-back of one ringlet and of the other     The update decided later is left in both tables. When frames of both ringlets with the same station index are decided at the same edge, the ringlet 1 frame is tested against the ringlet 0 update, and the ringlet 1 update is left in both tables.
other ringlet's update and a configuration access     A ringlet's window update is written into the other ringlet's table in the cycle of its own write-back or in the next one, ahead of a configuration access to that table, which waits. A window write waits at most 6 ``clk_ringlet`` cycles and a window read at most 4 while no frame shorter than 8 beats ends during the wait.
both ringlets commit a copy in one cycle              Ringlet 0's copy is queued and sent first.
table read-back during traffic                        A read of a station, window or filter entry returns the entry as it stood in the cycle of the access. A window read includes the updates of every frame of either ringlet decided before that cycle. Traffic is not delayed by it.
counter read during traffic                           The value is sampled in one cycle of the counter's clock while the request is served. Counts made after that cycle are not included.
configuration write of a register during traffic      Frames decided after the write see the new value. The order against a frame in flight is free within one ``clk_cfg`` cycle.
===================================================== ===================================================================================

Resets
------

``rst_n`` is asserted asynchronously and resets the divider and all three domains at once. A reset of one domain through its own port takes effect in two steps on the domain's clock. At the first rising edge at which the port is sampled low (edge e) the domain is held: its SRAM enables are forced off and the other domains see its signals at their reset values. At edge e + 1 its flops are cleared. From release 2.1 the ``clk_core`` hold takes ``pass_out``, the client copy port and ``client_add_ready`` to their idle values at edge e + 1 through timed paths, so the clear changes nothing that a neighbour samples. Its own ports go on as before up to and including edge e + 1, and then take no transfer and offer none until the domain leaves reset. The domain leaves reset on the second rising edge of its clock at which the domain's reset port (and ``rst_n``) is sampled high, and the hold ends at the same edge. A port that is low at one sampled edge is therefore enough to reset the domain, and the minimum lengths below make sure that every other domain sees the hold. Received ringlet beats are taken from the following rising edge on. A ready output rises at that following edge at the earliest, so the first transfer on a valid/ready port is one edge later, and on the queue ports only after the queue has reopened. ``rst_n`` resets the divider and all three domains. The divider starts with the first ``clk_core`` rising edge after its own synchronizer releases it, and that edge is a rising edge of ``clk_ringlet`` and ``clk_cfg``. With ``rst_n`` released ahead of a ``clk_core`` edge with its input setup met, that is the third ``clk_core`` rising edge from the release.

Minimum reset lengths, in ``clk_core`` cycles (low for at least this many consecutive rising edges of ``clk_core``):

================== ======== =============================================================
reset              minimum  reason
================== ======== =============================================================
``rst_n``          8        two ``clk_cfg`` cycles, so every synchronizer samples it
``rst_core_n``     2        two ``clk_core`` cycles
``rst_ringlet_n``  4        two ``clk_ringlet`` cycles
``rst_cfg_n``      8        two ``clk_cfg`` cycles
================== ======== =============================================================

While a domain is in reset, its ports take no transfer and offer none:

================= ============================================================================================
domain in reset   at the ports
================= ============================================================================================
``clk_ringlet``   received beats are discarded; transit and add ports idle (valid low)
``clk_core``      ``client_add_ready`` and ``client_copy_valid`` low; ``pass_out`` 0
``clk_cfg``       ``cfg_in_ready`` and ``cfg_out_valid`` low
================= ============================================================================================

A frame in progress at a port of the domain in reset is cut there without its last beat. A frame whose first beat is discarded is lost with its later beats.

One domain alone
~~~~~~~~~~~~~~~~

Two queues cross between domains: the add queues (``clk_core`` writes, ``clk_ringlet`` reads) and the copy queue (``clk_ringlet`` writes, ``clk_core`` reads). When the domain on one side of a queue is reset, the other side finishes the frame in progress at its own port and then empties the queue. The side leaving reset reopens the queue only when it has seen that the other side has emptied it.

- ``clk_ringlet`` alone. Every frame in the receive pipeline and every copy not yet started at the client copy port is lost. A copy in progress at the client copy port, which is every copy whose first beat has been read from the bank (the copy at the port and at most the next one), is sent to its last beat from the copy bank. A client frame in progress at the client add port is accepted and discarded up to its last beat (counted as ``add_discarded`` alone), and ``client_add_ready`` then stays low until the add queues reopen. Every frame waiting in the add buffers is lost.
- ``clk_core`` alone. Every copy queued or in progress is lost, and copies decided until the copy queue reopens are dropped (``copy_drop``). The queue has reopened when ``status`` bit 0 reads 1. A frame in progress at a ringlet add port is ended with one beat that has last set, data 0 and bytes 0, so that the next station discards it as a bad frame. Every other frame in the add buffers is lost, and the client frame in progress at the client add port is lost.
- ``clk_cfg`` alone. Every register is cleared, so ``configured`` is 0: copies stop, source and destination strips and the window test stop, and ``client_add_ready`` falls. A request in progress is lost and a response in progress is cut. A client frame in progress at the client add port is accepted to its last beat and sent with the register values taken at its first beat. A first beat taken after the hold starts and before ``client_add_ready`` falls gets the values in force before the reset. ``client_add_ready`` then stays low until ``configured`` is set again. A table access already handed to the ringlet domain is either done or not done.

Rules 1 to 3 and 7 keep stripping through a ``clk_cfg`` reset, since they need no configuration.
