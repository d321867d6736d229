Protocol models
===============

The duplicate window's sequence rule, the order of table accesses in the
ringlet lookup, the window that both ringlets share and the completion order of
copies are checked in three Murphi models. The first two were written before
the RTL, and the shared window model follows the RTL of the cross write-back
cycle for cycle. The models are explicit-state and
cycle-exact where the specification gives cycles. Each is run at the smallest
size at which its requests collide, and every reduction from the RTL is listed
below.

``make model`` translates each model with rumur (the Debian package ``rumur``,
version 2025.02.02 when the results below were taken), compiles the verifier
with ``-O2 -mcx16`` and runs it under a five-minute limit. Everything is
written to ``build/model/``. The target also builds every variant listed
under `Counterexamples`_ and `Rejected rule changes`_ by applying one ``sed``
edit to a copy of a model, and it passes only if each variant stops with its
expected error. ``make model`` is not part of CI.

Sequence window and copy order
------------------------------

``model/window_messages.m`` holds one source station, one duplicate window
entry at the receiving station and two paths between them. The source sends
frames with consecutive, wrapping sequence numbers. Each frame takes the short
path, the long wrapped path, both paths or neither, so that a sequence number
arrives twice, once or not at all. Each path delivers in order, and the two
paths interleave freely within a skew bound. The window entry applies the
specified duplicate window rule to every arrival, starting from
the configured state ``last_seq`` = first expected - 1 and ``seen`` = 0.

The same model contains the completion order of copies. Both ringlets commit
a copy descriptor at a frame's last beat into one queue on clk_ringlet edges,
ringlet 0 first when both commit in one cycle. copy_merge runs on clk_core, at
two cycles per clk_ringlet cycle. It takes the queue head and sends that copy
whole from the ringlet's copy bank while ``client_copy_ready`` may stall it.

.. list-table:: Sizes of the window model
   :header-rows: 1

   * - item
     - model
     - RTL
   * - sequence number
     - 4 bits
     - 16 bits
   * - window width W
     - 4
     - 16
   * - window entries
     - 1 (one source)
     - 256 per ringlet
   * - skew bound, sequence numbers from the oldest copy in flight to the newest frame sent
     - 4
     - set by the ring
   * - consecutive frames that reach neither path
     - up to 3
     - set by the traffic
   * - copy bank capacity
     - 1 copy per ringlet
     - 32 copies of 8 beats per ringlet
   * - completion-order queue
     - 2 descriptors
     - see Decisions
   * - copy length
     - 2 beats
     - 8 to 188 beats

The model checks that:

- no sequence number is accepted twice
- every first arrival is accepted, so every sequence number that reaches the
  station is accepted exactly once
- ``last_seq`` always equals the newest accepted sequence number
- every copy reaches the client whole and in completion order
- no descriptor is committed to a full queue or names an empty copy bank

An arrival on a path that holds no frame, a client beat outside a frame and a
first beat inside a frame are errors.

With a skew bound of W and at most 2\ :sup:`N-1` - 1 - W consecutive lost
frames, the window is exact across any number of sequence number wraps. Both
limits were confirmed at a second size (5 bits, W = 4 and W = 6), where one
more frame of skew or of loss fails in the same way. At RTL size a first
arrival is accepted if it is at most 15 sequence numbers behind the newest
accepted one and less than 32,768 ahead of it. The paths may therefore skew by
at most 16 sequence numbers in flight. A second copy that arrived 32,768 or
more behind would be taken as new and accepted again, but the skew limit
already excludes it.

Lookup pipeline
---------------

``model/lookup_pipeline.m`` steps one ringlet's lookup through clk_ringlet
cycles with the station table, the duplicate window, the configuration
handshake and the group filter. Frames of any length arrive one beat per
cycle, back to back or with gaps, and the pipeline follows the specification
(Ringlet pipeline). The frame's station table and window read is issued in
cycle 2 and returns in cycle 3, also for a frame that has already ended. The
decision is registered in cycle 7 or at an earlier last beat, and a frame of 8
or more beats whose tag hits and whose
sequence number is accepted writes its window entry back in cycle 8. A
shorter frame drops its read and writes nothing.

The configuration side raises ``req`` with one access on a clk_cfg edge, which
is every second clk_ringlet edge, and holds it until it sees ``ack``. The
ringlet side performs the access in a cycle in which the lookup neither reads
nor holds an entry, sets ``ack``, and clears it once ``req`` has fallen. Since
both window tables hold one shared window, configuration accesses to the window
no longer follow this rule, and the table part of this model makes station
table accesses only. Window accesses are checked in the shared window model. Both
phase relations between clk_cfg edges and the filter slots are checked.

The group filter is shared by both ringlets. Ringlet 0 owns the even
clk_ringlet cycles and ringlet 1 the odd ones, counted from reset. A frame
reads the filter in its ringlet's first slot at or after its first beat, and a
configuration access to the filter takes a cycle whose owner does not read.
The table checks and the filter checks share only the configuration port, so
each start state checks one of them. Their state counts then add instead of
multiplying.

.. list-table:: Sizes of the lookup model
   :header-rows: 1

   * - item
     - model
     - RTL
   * - station table and window entries
     - 2
     - 256
   * - sequence number, window width
     - 2 bits, W = 1
     - 16 bits, W = 16
   * - station tags
     - 2
     - 64-bit entries
   * - values written by configuration
     - 2 per table
     - any
   * - configuration accesses in flight
     - 1
     - 1
   * - frame length
     - 1 beat and longer
     - 1 beat and longer
   * - ringlets
     - ringlet 0 for the tables, both for the filter
     - 2

The model checks that:

- each table is accessed at most once per cycle
- a write-back never follows a configuration write to its entry that was
  performed after the frame's read
- every frame decision, the table contents and every configuration read equal
  the result of performing all accesses one at a time in the order performed
- a configuration access to the tables is performed after at most 9 blocked
  cycles, unless a frame of 1 or 2 beats ends while it waits
- no filter read is lost, every frame still running in cycle 2 has its filter
  bit registered by then, and the filter is accessed at most once per cycle
- a configuration access to the filter is performed after at most 4 blocked
  cycles, unless a frame of 1 or 2 beats ends on either ringlet while it waits

An acknowledge without a request and a frame that starts while the previous
one still holds the lookup are errors.

Shared window
-------------

``model/shared_window.m`` steps both ringlets' lookups through clk_ringlet
cycles with both window tables, the update registers, the cross write with its
pending flag and drop rule, the held entries with their forwarding, the cycle 7
bypass, ringlet 1's repeat of ringlet 0's test at a shared edge, and
configuration window writes and reads with the handshake of the lookup
pipeline model. Each rule is the RTL's (see Shared window and Configuration
accesses in the specification). Frames of any length arrive on both ringlets,
back to back or with gaps and at every offset between the ringlets. A frame
that goes on past beat 2 chooses its entry at its read in cycle 2 and its
sequence number at its decision in cycle 7, since nothing before the decision
depends on the number. A frame that has ended by beat 2 still reads in its
cycle 2 and gives way to a cross write. A shadow window, updated in the
specified order (by decision edge, ringlet 0 first at a shared edge, a
configuration write in the cycle it is made), is the reference.

.. list-table:: Sizes of the shared window model
   :header-rows: 1

   * - item
     - model
     - RTL
   * - window entries
     - 2
     - 256
   * - sequence number, window width
     - 3 values, W = 1
     - 16 bits, W = 16
   * - value written by configuration
     - 1
     - any
   * - ringlets
     - 2
     - 2
   * - frame length
     - 1 beat and longer
     - 1 beat and longer

The model checks that:

- each window table is accessed at most once per cycle
- every decision of either ringlet equals the shadow's
- every configuration read equals the shadow entry
- both tables equal the shadow whenever no update is still to be written
- an offered cross write never meets another, and the update registers are
  never replaced while the other ringlet still has to write them
- a window write is made after at most 6 blocked cycles and a window read after
  at most 4, unless a frame shorter than 8 beats ends while it waits

Two frames started in one cycle's read, an acknowledge without a request and a
configuration write in a cycle with a decision are errors.


Results
-------

All three models pass. The window_messages figures are from one run of
``make model`` with 15 threads, in which a verifier generated for one thread
took 150 s. The lookup_pipeline figures (after its table part was limited to
station table accesses) and the shared_window figures are from runs with 2
threads.

.. list-table::
   :header-rows: 1

   * - model
     - result
     - states
     - rules fired
     - time
   * - window_messages
     - no error
     - 12,367,872
     - 96,565,176
     - 18 s
   * - lookup_pipeline
     - no error
     - 2,874,973
     - 7,372,172
     - 56 s
   * - shared_window
     - no error
     - 2,234,910
     - 5,692,518
     - 26 s

Decisions
---------

The models were run with the following choices, which the specification must
state.

- Every frame reads both tables in its cycle 2, also when its last beat came
  in cycle 0 or 1, and drops the result. Such a frame holds nothing.
- A frame that goes on past beat 2 holds its entry from cycle 3 to its
  write-back in cycle 8, or to the cycle of its last beat if it is shorter
  than 8 beats. The first free cycle after a short frame is the one after its
  last beat.
- The hold blocks configuration reads as well as writes on the station table,
  because a station table write between the read and the write-back changes
  the tag compare. Window accesses by configuration were first arbitrated the
  same way for each ringlet. With a window shared by both ringlets that gives
  no bounded wait, because a write must reach both tables and back-to-back
  minimum frames leave each ringlet one free cycle in 8, at offsets that need
  not meet.
- The window output is registered in cycle 3 and the held entry takes every
  update that its read missed, so a window access no longer needs the hold. A
  configuration write is made in both tables at once and taken by the held
  entries, in a cycle without a decision, read or write-back on either ringlet
  and without a cross write waiting.
- A cross write takes a cycle in which its table has no needed read and no
  own write-back, and a read of a frame that has ended by beat 2 gives way to
  it. It is then made in the cycle offered or the next, and one pending flag
  suffices.
- Ringlet 1 drops ringlet 0's cross write when it is offered in the cycle of
  ringlet 1's own write-back to the same entry (see shared_no_drop).
- Under back-to-back 8-beat frames the only free cycle is cycle 1 of each
  frame, and a configuration access to the station table is blocked for at most 7
  cycles. Up to two reads of 1-beat frames that ended just before the request
  can add 2 cycles, so the bound for any traffic without a 1- or 2-beat frame
  during the wait is 9 blocked cycles. Under back-to-back 1-beat frames a read
  falls in every cycle, and an access waits until the stream ends (see
  table_short_frames). This is accepted because such frames are malformed.
- A pending filter read is dropped when its frame has ended. The stated rule
  loses a read (see filter_slot_one_beat), and a frame shorter than 8 beats is
  stripped and needs no filter bit.
- A configuration access to the filter can wait without limit while both
  ringlets receive back-to-back frames of 1 or 2 beats (see
  filter_short_frames). This is accepted because such frames are malformed.
  Without frames of 1 or 2 beats the access is performed after at most 4
  blocked cycles.
- The completion-order queue must hold an entry for every descriptor that
  both ringlets can have queued at once, so that a commit never finds it
  full. With descriptor queues of 8 frames for each ringlet that is 16.
  Without the descriptor limit it would be 64 (256-beat banks, copies of at
  least 8 beats).
- The window rule is exact only within the limits given under `Sequence
  window and copy order`_. A source must never advance its sequence number by
  32,768 or more between two frames that reach a station. The interface
  chapter states this limit and leaves recovery to software, which rewrites
  the entry (see sequence_gap_wrap).

Counterexamples
---------------

Each counterexample is a variant built by ``make model`` under the name
given. Sequence numbers below are at RTL size, with ``s`` the first expected
number written by configuration.

late_first_arrival
   Frames s to s+15 are delayed on one path while s+16 arrives first on the
   other path and is accepted. Frame s then arrives for the first time, 16
   behind the newest, and is dropped as too old. The ``window`` run
   configures an entry on each ringlet, sends s+16 and then s, and expects s
   to be counted as a duplicate. It repeats with s+15 and then s and expects
   both to be copied.

sequence_gap_wrap
   Frame s is accepted and the next 32,767 sequence numbers never reach the
   station, because the frames went to nearer stations or were lost. Frame
   s+32,768 arrives, is taken as 32,768 behind and is dropped. Later frames
   are dropped as well until the sequence number wraps past s, except those 1
   to 15 behind s whose seen bit is clear, so up to 32,769 frames in a row are
   lost. The ``window`` run sends s, then s+32,768, s+40,000 and s+65,500
   and expects only s to be accepted. It then sends s+65,537, which equals
   s+1 modulo 2\ :sup:`16`, and expects it to be accepted. After a second
   gap of more than 32,768 the next frame is dropped, and once the entry is
   rewritten as the interface chapter requires, the same frame is accepted.
   A corrected rule adds an aging period per entry. An entry that has accepted
   nothing for one period accepts its next frame and restarts from it
   (``last_seq`` = s, ``seen`` = 1). The period must be longer than the
   largest skew between the two paths and shorter than the time a source
   needs to send 32,752 minimum frames, about 3.9 ms at 8 clk_ringlet cycles
   per frame.

filter_slot_one_beat
   This is a counterexample to the filter rule as first stated. On ringlet 0,
   a 1-beat frame starts in an odd cycle, so its read waits for the next even
   cycle. A frame starts in that even cycle and claims the same slot, and one
   of the two reads is lost. The ``short_frames`` run sends, on each
   ringlet, a 1-beat frame followed at once by an 8-beat multicast, eight
   times in a row. The pair takes 9 cycles, so the 1-beat frame starts in
   either slot in turn, and the two frames always have different filter
   bits. The multicast must be copied when its own bit is set and only then,
   and the 1-beat frame must be stripped and counted as short.

filter_short_frames
   Ringlet 0 receives 2-beat frames starting in even cycles and ringlet 1
   receives 2-beat frames starting in odd cycles, back to back. Every slot
   then carries a read, and a configuration write to the filter waits as long
   as the stream lasts. The ``config_wait`` run holds this stream for 100
   cycles with a filter write pending and checks that no response arrives.
   It then sends one 8-beat frame on each ringlet and expects the response
   within 6 cycles plus the latency of a write on an idle block. The
   multicast of the written group that follows on each ringlet must see the
   new word.

filter_bound_3
   Both ringlets receive 3-beat frames staggered so that four consecutive
   slots carry a read, starting in the cycle in which a filter request first
   reaches clk_ringlet. The access is performed in the fifth cycle. The
   ``config_wait`` run sends the pattern with either ringlet leading and in
   both slot phases, and places a filter write at every cycle of it. No
   write may be answered more than 4 clk_ringlet cycles later than on an
   idle block, and the 4 cycles must be reached.

table_bound_8
   Two 1-beat frames arrive in consecutive cycles and an 8-beat frame follows
   at once. A configuration write to the window reaches clk_ringlet in the
   cycle of the first short frame's read. The two short reads, the long
   frame's read, its hold and its write-back block 9 cycles, and the write is
   performed in cycle 9 of the long frame. The ``config_wait`` run repeats
   this pattern and also sweeps a request over all 8 phases of back-to-back
   8-beat frames, on both window tables. The transit port must keep its
   9-cycle latency, so the decision rate stays at one frame every 8 cycles.
   No write may be answered more than 10 (this pattern) or 8 (minimum frames)
   clk_ringlet cycles later than on an idle block, which is a wait of 9 or 7
   cycles rounded to the clk_cfg edges.

table_short_frames
   Frames of 1 and 2 beats follow each other while a configuration write
   waits, and their reads, each in the frame's cycle 2, block the tables for
   more than 9 cycles. With 1-beat frames only, a read falls in every cycle.
   The ``config_wait`` run sends 100 back-to-back 1-beat frames with a window
   write pending and checks that no response arrives. Two 8-beat frames
   follow at once. The last 1-beat read falls in cycle 1 of the first, so the
   write is performed in its cycle 9 at the latest, and the second frame
   must be decided on the written entry.

table_bound_8, table_short_frames and config_during_hold were found while the
window was arbitrated like the station table. The lookup model now reaches
them with station table accesses. A window write now waits at most 6 blocked
cycles under any traffic of frames of 8 beats or more (see Shared window), and
1-beat streams still hold it off. The ``config_wait`` run now checks window
writes against that bound under back-to-back 8-beat frames, at every lag of
ringlet 1 behind ringlet 0, and sends the pattern of table_bound_8 without a
bound, because its 1-beat frames end during the wait.

Rejected rule changes
---------------------

Two deliberate errors in the first two models, and three in the shared window
model, show that the checks can fail.

window_accepts_duplicate
   The window accepts d = 0. The same sequence number arrives on both paths
   back to back and is accepted twice. The ``window`` run sends one sequence
   number twice in a row on each ringlet and expects one copy and one
   duplicate.

config_during_hold
   The arbiter blocks configuration only in the read cycle. A frame reads
   window entry 0 in cycle 2 and finds a duplicate. A configuration write
   reinitializes the entry in cycle 4, so in the order performed the frame
   comes after the write and must be accepted. With other values the first
   error found is a write-back in cycle 8 that overwrites the configuration
   write, or a station table write that changes the tag compare. The
   ``config_wait`` run writes the window entry of a frame in flight with a
   value that makes the frame a duplicate, with the frame started at 19
   successive cycles around the request. The frame may be decided on either
   entry, and the entry must read back as written, which fails when a
   write-back lands after the configuration write. Station table writes are
   not swept.

shared_no_forwarding
   The held entry ignores cross writes and the cycle 7 bypass is removed. A
   frame is read on one ringlet while a frame of the same source is accepted
   on the other, and it is decided on the old entry, which is the double copy
   after a wrap that the shared window exists to stop.

shared_no_same_edge
   Ringlet 1 does not take ringlet 0's update at a shared edge. Frames with the
   same sequence number and station index decided at the same edge on both
   ringlets are both accepted.

shared_no_drop
   Ringlet 1 writes ringlet 0's update from a shared edge one cycle after its
   own write-back, so its table ends with the older entry while ringlet 0's
   holds the newer one.

shared_write_bound_5, shared_read_bound_3
   The model finds traffic of frames of 8 beats or more in which a window write
   waits 6 blocked cycles and a window read 4, so both bounds are reached. By
   the conditions of the specification, back-to-back minimum frames with
   ringlet 1 two cycles behind ringlet 0 block 6 consecutive cycles in every 8
   for window writes.

What the models leave out
-------------------------

The window model has one source and one entry, so a copy that arrives on the
other ringlet meets a different entry and is not compared. The entry is not
reconfigured while frames are in flight, and the station tag is assumed to
hit. Skew is counted in sequence numbers, not in time. The copy model does not
carry data or lengths, holds one copy per bank and leaves out one-sided
resets and the drop of a copy that does not fit in its bank.

The shared window model leaves out the station table (every frame of 8 beats
or more hits), the other decision rules, the group filter, the hold line,
station table accesses, configuration register writes and all resets. Its
window is one bit wide, so the seen bits are not modelled, and the window rule
itself is checked in the window model. It shows that the tables stay equal to
one shared window and that the bounds hold, not that the RTL matches the model,
which the scratch testbench and the port-level bench cover.

The lookup model checks one ringlet's tables. Ringlet 1 only requests filter
slots. The filter contents, the hold line, the transit output, the copy writer
and all resets are left out. The window rule runs at 2 bits with W = 1
because the rule itself is checked in the window model, and the lookup model
only needs entries that change when a frame is accepted. The starvation
checks exempt any wait during which a frame of 1 or 2 beats ends, so they do
not show that only 1-beat frames can starve the tables. That follows from a
read being due in a cycle only if a frame started two cycles earlier.
