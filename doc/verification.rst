Verification
============

The block is verified at its ports by one self-checking testbench (``tb/rpr_fsu_tb.sv``, module ``rpr_fsu_tb``) and a reference model in Python (``model/rpr_fsu_model.py``). Both were written from the interface chapter, not from the RTL. The testbench instantiates ``rpr_fsu`` with its default parameters, drives ``clk_core`` only, and configures the block only through ``cfg_in`` and ``cfg_out`` packets.

The testbench and the model as committed are those of release 1.0 and still check release 1.0. Releases 1.1 and 1.1.1, which share the patches, change them by patches to a copy, as the Release 1.1 section describes, and release 1.4 adds its own patches after those (Release 1.4 section).

Testbench
---------

The testbench divides ``clk_core`` itself, starting from the release of ``rst_n`` as the Resets section of the interface chapter states, so the first ``clk_core`` rising edge after the divider's synchronizer releases is a rising edge of its own ``clk_ringlet`` and ``clk_cfg``. Ringlet and configuration inputs change only after those edges. Every output is sampled at each ``clk_core`` rising edge, and an output of the ``clk_ringlet`` or ``clk_cfg`` domain that changes on any other edge fails the run, so a divider in another phase is caught.

Each domain's reset state is tracked from the reset ports as the interface chapter gives it. ``rst_n`` acts at once. A domain's own port holds the domain at the first edge of its clock at which it is sampled low and clears it at the next edge. The domain's ports are checked as live at both edges and as idle from the edge after the clear. The testbench closes the add queues and counts the copies not yet started as lost from the hold, and drops its model of the domain after the clear. Release is on the second sampled-high edge, and the first transfer on the next edge. The following is checked in every cycle where the interface chapter defines it:

- transit ports, beat by beat, exactly 9 ``clk_ringlet`` cycles after the receive port, with ``ttl`` decremented, the header check regenerated, valid low for stripped frames and gaps
- ringlet add ports, frame by frame in acceptance order, with the rewritten ``ttl``, ``ttl_base`` and header check for each ringlet, no valid without a frame to send
- the client copy port, whole frames in the order of their last beats (ringlet 0 first on a tie), no valid without a copy to send, no idle cycle while ``client_copy_ready`` is held high
- ``client_add_ready`` low while the block is not configured, after a ``clk_ringlet`` reset until the queues reopen, and high again once configured with empty buffers
- after every ``clk_ringlet`` reset alone, ``client_add_ready`` high again within 16 ``clk_core`` cycles of the later of the domain leaving reset and the last beat of the discarded client frame, the next accepted client frame whole at its add port, and bit 1 of ``status`` read as 1
- ``cfg_in_ready`` low from a request's last word until its response is accepted, ``cfg_out_valid`` only while a response is owed, response header, status and data
- ``pass_out`` against ``pass_in`` with random data in every cycle, and ``scan_out`` known (it is 0 in the RTL and shows each chain's last flop in the final netlist, so no value is expected)
- ``clock_phase`` against the testbench's own divider in every ``clk_core`` cycle: 3 while ``rst_n`` is sampled low and until the first common rising edge, then 0, 1, 2 and 3 from each common rising edge on, whatever ``rst_core_n`` does
- after a ``clk_cfg`` reset, the client frame in progress accepted to its last beat and sent whole with the headers of its first beat, and ``client_add_ready`` low from the cycle after that last beat (or 3 ``clk_core`` cycles after the hold when no frame is in progress) until ``control`` is written again
- every port idle while its domain is in reset
- counters read back through the configuration network at quiet points, exact or within the bounds that the resets leave open

After power-up every run writes all 256 group filter words before it sets ``configured``, because the filter SRAM starts with any content and a random multicast can hit any word. The writes go back to back, with the one request outstanding that the interface allows, and take about 7,200 ``clk_core`` cycles.

The receive drivers send beats with no backpressure and no gap inside a frame. Frames carry a frame number in their payload, so every beat that reaches a port is matched to the frame it belongs to. Stimulus is random and seeded by ``+seed=N``. A watchdog ends a run that passes 400,000 ``clk_core`` cycles.

Runs
----

Each run is selected by ``+test=NAME``. The sign-off command adds ``+period_ns=7.5``.

.. list-table::
   :header-rows: 1
   :widths: 14 62 14

   * - run
     - content
     - design review finding
   * - ``workload``
     - Back-to-back minimum frames on both ringlets with client adds and copies, then every decision class at mixed lengths. Prints ``FIGURE decision_cycles`` (mean ``clk_ringlet`` cycles between decisions on each ringlet) and ``FIGURE transit_latency``. Gives the activity for power.
     - 3
   * - ``decisions``
     - Every rule of the decision table on both ringlets, unconfigured and configured, with counters and table entries compared against the reference model's script ``tests/cases/decisions.hex``. Duplicates are sent on, except one addressed to the station and one that arrives with ``ttl`` 1.
     -
   * - ``short_frames``
     - Frames of 1 to 7 beats mixed with minimum frames, back to back on both ringlets, from the reference model's script and then at random. The script ends with 1-beat frames each followed at once by an 8-beat multicast. Before the random part the testbench clears ``configured``, writes its own stations, windows and group filter words, and sets it again.
     - 3
   * - ``window``
     - Sequence numbers that wrap, duplicates over a short and a long path, late frames inside and outside the window, a first arrival 16 behind, a gap of 32,768 and the entry rewritten after it, against the reference model's script. Then the window shared by both ringlets: a flood accepted on ringlet 0 that returns on ringlet 1 (copied once, sent on by ringlet 1 and counted there as a duplicate), both copies of a flood decided at the same edge, one edge apart with either ringlet first and four edges apart, two sequence numbers decided at one edge, a ringlet 0 frame rejected at a shared edge because it carries the number its entry was written with, ringlet 0 frames 5 behind at a shared edge both new and already taken, and a write through target 3 read back through target 4 and the reverse, each followed by frames on the other ringlet. In release 1.1 the run ends with the hop cases.
     -
   * - ``add_paths``
     - Header rewrite for one-ringlet adds, the default ringlet, floods with unequal shares and with an empty share, frames of 1 to 3 beats, then frames of 188 beats on each ringlet and flooded while ``ringletN_add_ready`` is low at times. Last, a burst of 1-beat client frames with ``station_count`` and ``cleave_point`` at 1, where floods go to both ringlets and every other frame to none. Floods and discarded frames alternate until ``add_ringlet0``, ``add_ringlet1`` and ``add_discarded`` all read with bit 17 set.
     - 6, 7
   * - ``copy_order``
     - Long random run with many copies and a stalling client. The banks must be empty at the end, no copy may appear twice, and ``copied`` plus ``copy_drop`` must equal the copy decisions.
     - 9
   * - ``config_meet``
     - Register read-back, refused requests of every kind, table and counter reads during traffic, register writes during traffic, a filter write against frames of that group, a window write against the write-back of the same entry (the probe frames are floods, so the copy port shows whether the window took them), read back through both window targets, and copies committed on both ringlets in one cycle. Last, the five tables are written at one spare entry, each in turn after the others, every entry is read back after each write, and multicasts of a group on that entry are copied as the filter word alone gives.
     -
   * - ``config_wait``
     - Window and filter writes swept over the cycles of slot-filling traffic on both ringlets, with ringlet 1 at every lag behind ringlet 0 under minimum frames, writes held off by streams of 1-beat and 2-beat frames, and window writes swept over the cycles of a frame that uses the same entry.
     -
   * - ``reset_each``
     - Each reset alone in mid-traffic with copies and adds in flight, each followed by an access in the first cycle that the reset allows (a frame whose first beat lands on the release edge is lost, one on the next edge is taken). The ``clk_ringlet`` reset is applied during a copy, in the middle of a client frame and with the client port idle, and each is followed by the add queue reopen check. Writes of random values to four spare entries of both station tables, the window and the filter run throughout. Every single-domain reset is placed while a write still has request words to send, so that the write is in flight at the hold, and every written entry is read back after each reset. A write cut by a ``clk_cfg`` reset or ``rst_n`` may hold either value.
     - 4
   * - ``reset_min``
     - Random inputs before a minimum ``rst_n``, then every reset at its minimum length, swept over the ``clk_core`` cycles of a ``clk_cfg`` period while frames cross, the three domain resets together and all four together. Each ``clk_ringlet`` reset is followed by the add queue reopen check. Last, a ringlet 1 station write held off by a stream of 1-beat frames is cut by a ``clk_ringlet`` reset whose hold starts 0 to 5 cycles after the last beat, and by a ``clk_cfg`` reset at the next ``clk_cfg`` edge. Up to 3 cycles the tables are read in every cycle before the hold, and the hold keeps the SRAM enables off until the domain leaves reset, so the entry must keep its old value. A later hold must let at least one write through.
     - 4
   * - ``reset_cfg``
     - ``rst_cfg_n`` alone with transit traffic rich in ``ttl`` 1 frames, placed in a client frame whose first beats are already on a ringlet add port. The frame must be accepted to its last beat and leave whole with the ``ttl`` and ``ttl_base`` of its first beat. Registers read 0, expiry still strips, and no other add is accepted until ``control`` is written again.
     - 5

The twelve runs (``reset_min`` twice, with seeds 1 and 6) take about 6 s together on one thread after the build, 3.7 s of it in the ``add_paths`` burst of about 270,000 ``clk_core`` cycles.

Model counterexamples
---------------------

Every counterexample of the protocol models is a case at the ports.

======================== ================ =====================================================================================================================================================================================================================
counterexample           run              check
======================== ================ =====================================================================================================================================================================================================================
late_first_arrival       ``window``       After s+16, frame s on the same entry is a duplicate. After s+15, frame s is copied.
sequence_gap_wrap        ``window``       After s, the frames s+32,768, s+40,000 and s+65,500 are duplicates and s+65,537 is taken. After a second gap the entry is rewritten and the next frame is taken.
window_accepts_duplicate ``window``       The same sequence number twice in a row gives one copy and one duplicate.
filter_slot_one_beat     ``short_frames`` A 1-beat frame followed at once by an 8-beat multicast, repeated every 9 cycles so that the 1-beat frame starts in either slot. The multicast is copied when its own filter bit is set, and only then.
filter_short_frames      ``config_wait``  A filter write gets no response during 100 cycles of 2-beat frames on both ringlets. Once 8-beat frames follow, it is answered within 6 cycles plus the idle latency, and the next multicast of that group is copied.
filter_bound_3           ``config_wait``  Staggered 3-beat frames with either ringlet leading, on both parities. A filter write waits at most 4 cycles, and 4 is reached.
table_bound_8            ``config_wait``  Back-to-back 8-beat hits on both window targets, with ringlet 1 0 to 7 cycles behind ringlet 0 and at every phase. The wait is at most 6 cycles and reaches 6. Repeated 1, 1 and 8-beat frames are swept without a bound, since 1-beat frames end inside those waits.
table_short_frames       ``config_wait``  A window write gets no response during 100 1-beat frames. The second 8-beat frame after the stream is decided on the written entry.
config_during_hold       ``config_wait``  A window write to the entry of a frame in flight, swept over 19 start cycles of the frame. The frame is decided on the old or the new entry, and the entry reads back as written.
======================== ================ =====================================================================================================================================================================================================================

The wait of a write is the number of ``clk_ringlet`` cycles from its last request word to its first response word, less the same figure on an idle block. Requests and responses move on ``clk_cfg`` edges, so a wait of k blocked cycles reads as k rounded down or up to an even number. The window write bound of 6 blocked cycles and the filter bound of 3 are therefore checked as 6 and 4.

Reference model
---------------

``model/rpr_fsu_model.py`` holds the header check, the hashes, the decision rules with their counters, the sequence window, the transit and add rewrites, the copy order and the packet encoding. ``python3 model/rpr_fsu_model.py --self-test`` checks the CRC against 0x29B1 for the string 123456789 and a set of worked cases, and exits with 1 on any mismatch.

``model/make_cases.py`` writes the scripts in ``tests/cases`` (``decisions.hex``, ``short_frames.hex``, ``window.hex``, ``add_cases.hex``). Each line is an operation (configuration write, frame with its expected rule and copy, client frame with its expected headers per ringlet, drain, counter or table entry to read back). The testbench plays the script, reads every expected counter and table entry from the block and compares it with the model's value, and compares its own in-line model with the model's expected rule, copy and headers for each frame. The in-line model then checks the block in the random runs. The scripts must be regenerated with the script whenever the model changes.

Release 1.1
-----------

Release 1.1 changes one count. A frame that rule 5 rejects as a duplicate no longer counts ``hop_mismatch``, because after a wrap its second copy arrives over the other path with that path's hop count (Receive decision section of the interface chapter). The RTL, model and testbench changes are the patches ``eco/rtl.patch``, ``eco/model.patch`` and ``eco/tb.patch``. ``make eco-source`` applies them to a copy of ``rtl``, ``tb``, ``model`` and ``tests`` in ``build/eco_source``, and the ECO's design file and sign-off configuration (``signoff/rpr_fsu_hop_mismatch.toml``) point at that copy.

The model patch compares the hop count only when the window accepts the frame, and the testbench patch does the same in the in-line model. The model's self-test gains a check of the rule: frames accepted ahead and behind with another hop count count ``hop_mismatch``, while a duplicate with another hop count on ringlet 1 and a duplicate with an equal hop count on ringlet 0 count ``duplicate`` alone. The scripts in ``tests/cases`` do not change under the new model, since none of their duplicates carries another hop count. The testbench reads the committed scripts, so ``make eco-source`` also runs the self-test, writes the scripts again inside the copy and fails when they differ from the committed ones.

In the random mix of the patched testbench, a duplicate whose ``ttl`` is odd carries a hop count one above its station's, so about half of the random duplicates test the rule in every random run.

Hop cases
~~~~~~~~~

The ``window`` run ends with five cases on one fresh station, whose entry gives 5 hops on ringlet 0 and 9 on ringlet 1, with its window written to ``last_sequence`` 99. Before and after each case every counter of both ringlets is read at a quiet point. Each counter must move by exactly the count in the table, which was worked out by hand from the rule, and every counter not named must stay. A frame's hop count is ``ttl_base - ttl``, and frames are 8 beats long with ``ttl`` 12 unless stated. The pairs of the shared edge case are started together after a drain, and the run fails unless both frames of a pair are decided at one edge. In the fourth case the ringlet 1 frame must be decided one edge later. Last, the window entry must read ``last_sequence`` 105 with ``seen`` 0x013F (105 to 100 and 97 taken) through both window targets.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - case
     - frames (sequence number, hop count)
     - counts
   * - accepted with a differing hop count
     - Ringlet 0 sends 100 (6 hops), then ringlet 1 a flood 101 (12), then ringlet 0 sends 97 (9), which the window accepts 4 behind.
     - Ringlet 0: received 2, transit 2, ``hop_mismatch`` 2. Ringlet 1: received 1, transit 1, copied 1, ``hop_mismatch`` 1.
   * - duplicate with a differing hop count
     - Ringlet 0 with 9 hops sends 101, a flood 97 and 100 addressed to the station. Ringlet 1 with 5 hops sends 100, a flood 101 and a flood 97 with ``ttl`` 1.
     - Each ringlet: received 3, duplicate 3, transit 2.
   * - shared edge duplicate with a differing hop count
     - Three pairs decided at one edge: floods 102 (5 and 5), floods 103 (7 and 12), then 103 on ringlet 0 (7) against a flood 104 on ringlet 1 (12).
     - Ringlet 0: received 3, transit 3, copied 2, duplicate 1, ``hop_mismatch`` 1. Ringlet 1: received 3, transit 3, copied 1, duplicate 2, ``hop_mismatch`` 1.
   * - duplicate one edge behind with a differing hop count
     - A 1-beat frame on ringlet 1, then floods 105 on both ringlets (5 and 12).
     - Ringlet 0: received 1, transit 1, copied 1. Ringlet 1: received 2, short 1, transit 1, duplicate 1.
   * - duplicate with an equal hop count
     - Ringlet 0 sends 104 (5), ringlet 1 sends 102 addressed to the station (9).
     - Ringlet 0: received 1, transit 1, duplicate 1. Ringlet 1: received 1, duplicate 1.

Check against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-term-case`` shows that the hop cases catch the removal of the new term. It copies the sources with the model and testbench patches but without the RTL patch, so the copy holds release 1.0's RTL, and builds one bench from it and one from ``build/eco_source`` with ``verilator --binary --timing``. Both are built at the same time with two jobs each, and the generated code is compiled without optimization because the bench becomes one C++ file of about 27 MB that takes a quarter of an hour to optimize. The ``window`` run must fail on release 1.0's RTL with both of these messages:

- ``duplicate with a differing hop count: ringlet 0 hop_mismatch counted N``
- ``shared edge duplicate with a differing hop count: ringlet 1 hop_mismatch counted N``

It must then pass on the patched copy. The target takes about 80 s on a loaded machine. On release 1.0's RTL the run reports::

   duplicate with a differing hop count: ringlet 0 hop_mismatch counted 3, expected 0
   duplicate with a differing hop count: ringlet 1 hop_mismatch counted 3, expected 0
   shared edge duplicate with a differing hop count: ringlet 0 hop_mismatch counted 2, expected 1
   shared edge duplicate with a differing hop count: ringlet 1 hop_mismatch counted 3, expected 1
   duplicate one edge behind with a differing hop count: ringlet 1 hop_mismatch counted 1, expected 0

The random duplicates catch it as well. ``workload``, ``short_frames`` and ``copy_order`` of the patched testbench fail on release 1.0's RTL with ``hop_mismatch`` out of its bounds on both ringlets.

Release 1.4
-----------

Release 1.4 refuses a write to the read-only ``status`` register with status 1 and still takes its data word (Request and Registers sections of the interface chapter). Its patches are in ``eco/status_write`` and are applied after release 1.1's. ``make status-write-source`` builds the copy in ``build/eco_source_status_write``, and ``signoff/rpr_fsu_status_write.toml`` points at it. The model's ``serve`` refuses the write, and its self-test checks that the write is refused with its data word counted and no register changed, that ``status`` still reads back, that registers 0 to 5 are written and read back and that writes to targets 7 and 8 are still refused. The scripts in ``tests/cases`` do not change.

The testbench checks the rule in ``config_meet``, since the bench already holds twelve runs. After the run's traffic it writes ``status`` four times, and each write must be answered with status 1 and a header-only response. One write carries a data word that would read as a read request header if it were not taken. After the writes it reads ``status``, reads register 3, writes a counter target (refused as before), writes register 4 and reads back registers 0 to 5.

``make status-write-term-case`` builds the patched testbench with release 1.3's RTL and with release 1.4's copy. On release 1.3's RTL ``config_meet`` fails with ``write to status answered with status 0, expected 1 (refused)``, and on the copy it passes. Sign-off's fault ``tests/faults/status_term_removed.patch``, which removes the new term from the RTL patch, fails ``config_meet`` with the response header 10c1 where 11c1 is expected.

Release 2.0
-----------

Release 2.0 is release 1.4's function at 150 MHz. Its timing patches (``eco/grade150``, numbered 01 to 05) are applied after release 1.4's to the copy in ``build/eco_source_grade150`` (``make grade150-source``), and ``signoff/rpr_fsu_grade150.toml`` points at it. They move where a port's ready and the domains' running flags enter the logic and restructure ringlet 1's window test, and they change no port's behaviour and no register, so the model, the testbench and the scripts in ``tests/cases`` are release 1.4's, unchanged. ``make grade150-bench`` runs the locked bench, coverage and mutants on the copy at the grade's 6.667 ns, and CI runs it. It gave 8.0 decision cycles and a transit latency of 9.0 (bounds 8 and 12), 99.8% of lines and 98.3% of branches, and 29 of 30 mutants and 20 of 20 in control logic. The survivor holds ``held_window[5]`` at 0 in ringlet 1's first window test (``seen[behind]``), a line that no grade patch changes: the bench has no shared-edge case where ringlet 0's sequence lies behind the window with that bit set. Patch 05 was proved equal to the old ``ringlet_lookup`` for both ringlets by a SAT equivalence check in Yosys, which also failed on a deliberately broken copy. That check is not part of the repository. Sign-off's fault is release 1.4's ``tests/faults/status_term_removed.patch``, built into the grade's copy by ``make grade150-source``, and it fails the bench there.

Each hold gate of the grade keeps its own copy of its domain's running flop, with the synchronizer's D, clock and clear. The grade's reset hold check (flow/grade150/reset_hold_check.tcl) holds every such copy with the synchronizer, finds the copies by name and clock, and stops if a copy does not have the synchronizer's first stage in its fan-in. Its case cuts the add dispatch's own configuration values hold.

Release 2.1
-----------

Release 2.1 is release 2.0 with two function faults mended and the ``clk_core`` ports taken to idle by the domain's hold (design review rows 76 to 78). Its patches (``eco/mend150``: 01 to 03 the RTL, 04 the testbench) are applied after release 2.0's to the copy in ``build/eco_source_mend150`` (``make mend150-source``), and ``signoff/rpr_fsu_mend150.toml`` points at it. The model and the scripts in ``tests/cases`` are release 2.0's, since the mends give the behaviour that the interface chapter and the model already state.

The ``window`` run now ends with the window update at a ``clk_ringlet`` reset, once for each ringlet. Stations S and T, at different station indices, are valid in both station tables, and S's window entry is written with ``last_sequence`` = q - 2. S's 8-beat unicast with sequence q starts at edge n on one ringlet and is accepted at edge n + 7, and T's 8-beat frame starts at edge n + 6 on the other ringlet, so that its table read falls in the cycle of the write-back. ``rst_ringlet_n`` is driven low for the minimum of 4 ``clk_core`` cycles, so that the hold starts at edge n + 9, and the run checks each of these edges. After the reset S's entry is read through targets 3 and 4. The two reads must be equal and hold either the written entry or the update, and T's entry must be unchanged in both. On release 2.1 both tables hold the update.

The ``cut_frames`` run takes the place of the second ``reset_min`` seed (``+seed=6``), since the design check allows twelve runs. On each ringlet it sends eight beats of a flood with no last beat and then a whole 9-beat flood, once with no idle cycle between them and once with three. The second frame must reach the client copy port whole and in order, the cut frame must not, and the ringlet's counters must move by exactly 2 ``received``, 2 ``transit``, 1 ``copied``, 1 ``copy_drop`` and 2 ``station_miss``. The testbench's in-line model keeps a frame cut after its decision with its counts and transit beats, which leave without a last beat, and turns its copy into one ``copy_drop``. A first beat inside a frame that the testbench did not mean to cut still fails.

``make mend150-fault-cases`` builds release 2.1's testbench with release 2.0's RTL and with release 2.1's copy, and CI runs it. On release 2.0's RTL ``window`` fails with ``window update of ringlet 0 at a clk_ringlet reset: window entry 170 reads 00000000a2580001 through target 3 and 00000000a2560000 through target 4`` (and the same for ringlet 1), and ``cut_frames`` fails with ``the next frame was not copied`` and ``copied counted 0, expected 1`` in all four cases. ``copy_drop`` reads 1 there, which is the required value, so only ``copied`` fails. On the copy both runs pass. Sign-off's faults ``tests/faults/window_pending_cleared.patch`` (the waiting cross write cleared by the domain clear, as in release 2.0) and ``tests/faults/cut_copy_waits.patch`` (a new copy that waits for the cut copy's end) each fail the bench, and release 1.4's ``status_term_removed.patch`` still does.

The mutant draw on release 2.1's copy left bit 7 of ``add_discarded``'s adder input inverted. The release script discards 6 frames and the burst of ``add_paths`` discards in sixteens, so every exact read fell on an even total, where that fault reads right. ``add_paths`` therefore sets ``station_count`` to 1 and ``cleave_point`` to 0, so that no ringlet gets a client frame, sends three short frames with ``client_add_ringlet`` 01, 11 and 00, and reads ``add_discarded`` after each (totals 7, 8 and 9). A copy of the RTL with the fault fails it with ``read 0000000000000087, expected 0000000000000007``. The draw then caught 29 of 30 mutants and 20 of 20 in control logic, with release 2.0's window survivor left.

Patch 05 (``eco/mend150/05_window_select.patch``) moves ringlet 1's window select into a module of its own and changes no function. ``make mend150-bench`` passed on the copy with it, with every run, 8 decision cycles and a transit latency of 9.

Not run: frames cut before beat 7 or longer than 8 beats, a cut near a full copy bank, and two drops in one cycle when the copy queue closes at a new first beat. The window case covers one reset timing, the cross write waiting in cycle 8 with the hold at n + 9.

Release 3.0
-----------

Release 3.0 is release 2.0 with the 1,024-word group filter (release 3.0 section of the specification). Its patches (``eco/filter1024``: 01 the RTL, 02 the model, 03 the testbench) are applied after release 2.0's to the copy in ``build/eco_source_filter1024`` (``make filter1024-source``), and ``signoff/rpr_fsu_filter1024.toml`` points at it. The model patch gives the model the new filter position and the refusal rules of the interface chapter, and its self-test checks the new hash answers. The testbench patch does the same in the in-line model.

The new hash moves every group filter write and multicast decision of ``decisions.hex`` and ``short_frames.hex``, which releases 1.0 to 2.0 read from ``tests/cases``. The derivative therefore carries its own two files in ``eco/filter1024/cases``, written by its patched model, and its testbench reads them from there. ``make filter1024-source`` writes the scripts again inside the copy and fails when ``decisions.hex`` or ``short_frames.hex`` differs from the derivative's set or any other script differs from ``tests/cases``. ``window.hex`` and ``add_cases.hex`` do not change.

After power-up every run writes all 1,024 filter words. The ``filter_wide`` run checks the wider filter. It writes three sets of four words that differ only in address bits 8 and 9 (among them 255, 511, 767 and 1,023, and 256, 512 and 768), each word with its own value, and reads all four of each set back. Each word then gets a multicast that hits and one that misses, at ``ttl`` 1 and above 1, on both ringlets, and the copy and strip decisions are checked. A filter write or read at address 1,023 must be done and one at 1,024 refused, and station, window, register and counter requests at addresses with bit 8 or 9 set must be refused with no table changed. Random traffic follows. The design check allows twelve runs, so ``filter_wide`` takes the place of the second ``reset_min`` seed (``+seed=6``) in the derivative's list; the eleven other runs are release 2.0's.

``make filter1024-filter-case`` builds the derivative's testbench with release 2.0's RTL and with the derivative's copy. On release 2.0's RTL ``filter_wide`` fails with ``filter write to word 256 answered with status 1, expected 0 (done)`` (the clear of all 1,024 words at power-up already fails there), and on the copy it passes. CI runs it. Sign-off's fault ``tests/faults/filter_bits_dropped.patch`` ties the macro's address bits 9:8 to 0 in the wrapper, so that words 256 to 1,023 land on words 0 to 255. It fails ``filter_wide``, which reads back word 255 after its aliases were written, and the other eleven runs pass with it.

Timing patch 04 (``eco/filter1024/04_window_select.patch``) moves ringlet 1's select between its two window tests into a module of its own (``window_select``) and changes no function. ``signoff run signoff/rpr_fsu_filter1024.toml --only lock,design,bench`` passed on the copy with it, with 8 decision cycles and a transit latency of 9, and the whole run of commit 87d1557 ran every check on it.

The mutant draw on the copy left the survivor of release 2.0, bit 5 of the held window entry in ringlet 1's first window test. No test was added for it. As the Mutants section gives, it changes a result only when a cross write from ringlet 0 meets ringlet 1's decision cycle at a shared edge, which the design cannot produce, because two decisions of one ringlet are at least 8 cycles apart. Release 2.0's note above, that the bench has no such shared-edge case, does not hold: the ``window`` run has ringlet 0 frames 5 behind at a shared edge, both new and already taken, and the mutant passes them. The survivor is therefore taken as equivalent at the ports and stays listed. No mutant of the draw lies on the new refusal term; a hand-made copy that applies the filter's rule for bits 15:10 to every target fails ``filter_wide``, and was run by hand.

Tolerances
----------

Where the interface chapter leaves the order free, the testbench accepts either outcome and narrows it when a port shows which one was taken:

- Frames decided within 16 ``clk_core`` cycles of a change of ``configured`` may be decided with either value. A ``clk_cfg`` hold changes ``configured`` as the ringlets see it at the hold edge itself, so a frame decided at that edge is included.
- A filter or window write made during traffic may be seen by frames read between the request and the response, and the outcomes must switch only once.
- A frame waiting in a queue may still start at its port up to 6 ``clk_core`` cycles after a reset of the other domain.
- A copy may be dropped only when the testbench's estimate of the bank or descriptor queue is within 24 beats or 3 frames of full, or while the copy path reopens after a reset.
- A duplicate that is sent on counts as both ``duplicate`` and ``transit`` by the Receive decision section of the interface chapter. The testbench's in-line model and the reference model's scripts still accept the ``transit`` counter with or without it. Only the hop cases of release 1.1 check it exactly.
- A counter read during traffic must lie between the count 24 ``clk_ringlet`` cycles before the request and the count 24 cycles after the response.
- A register or table read during traffic is compared with the testbench's model as it stood in the cycle of the response, before a reset asserted at that edge clears the model.
- While ``control`` is written with ``configured`` at 1, the client is held between frames, because a frame accepted during the write may take either default ringlet. While ``configured`` is 0, a frame accepted during the write takes the new default ringlet, since no frame is accepted before the new value is in force.
- For a ``clk_cfg`` reset the client is held between frames from the cycle the port is driven low, and a frame whose first beat was offered but not taken is withdrawn, because the interface chapter does not say which register values a first beat taken during the hold gets.
- The add queues reopen within 16 ``clk_core`` cycles. After a ``clk_ringlet`` reset four levels cross in turn (the client side's ``drained``, the ringlet side's ``run``, the client side reopening, and the registered ``client_add_ready``), and each is taken within two ``clk_ringlet`` cycles. The block takes 5 cycles.

Not covered
-----------

- Test mode, scan shift and ``scan_clk`` (``test_mode`` and ``scan_en`` are held at 0). The scan shift simulation covers them.
- Receive beats that break the framing rule (valid outside a frame), except the beats that follow a first beat lost in reset.
- The values on data, ``first``, ``last`` and ``bytes`` outputs while valid is low, and ``bytes`` on beats other than the last on the add and copy ports, since the interface chapter does not define them.
- ``hop_mismatch`` on frames stripped by rules 2 to 4 or received while not configured. No run sends such a frame with a station hit and a differing hop count, so a block that counts them is not caught. Short frames (rule 1) with a hit and a differing hop count do come from the random mix, in ``workload``, ``short_frames``, ``config_meet`` and ``reset_each``, and must not count.
- The exact cycle in which a queue reopens after a reset. The add queues are held to the bound above, and the copy queue only to the order of events.
- The ``status`` register except at quiet points, where both paths must read open, and after the add queues reopen, where bit 1 must read 1.

Mutants
-------

The sign-off mutant check has led to the following cases.

=========================================================================== ================================================================================
mutant                                                                      case
=========================================================================== ================================================================================
group filter serving table requests of other targets                        ``config_meet``, five tables written at one entry and read back after each write
client side of the add queues never draining after a ``clk_ringlet`` reset  ``reset_each`` and ``reset_min``, reopen check after each ``clk_ringlet`` reset
bit 17 of the client counter read value held at 0                           ``add_paths``, burst that takes three client counters past 2^17
ringlet 1 station table enable not forced off by the ``clk_ringlet`` hold   ``reset_min``, station write cut by a ``clk_ringlet`` and a ``clk_cfg`` reset
``ahead != 0`` held at 1 in ringlet 1's repeat of ringlet 0's window test   ``window``, ringlet 0 frame rejected at a shared edge with the number its entry was written with
bit 7 of client counter 2 (``add_discarded``) inverted at its adder (2.1)   ``add_paths``, three frames that no ringlet gets, each read back at an odd total
=========================================================================== ================================================================================

With the first three cases every mutant of the draw before the merge was caught. The draw on the merged RTL left four survivors, and the last two cases catch two of them. A copy of the RTL with each of these two faults fails the run named in the table. Two survivors remain:

- Bit 21 of the ringlet counter read value held at 0 at ``u_ringlet_count_hold``, which is bit 21 of a ringlet 1 counter. The counters are read-only and cleared only by a reset, so the bit needs 2^21 frames on ringlet 1. At one 1-beat frame per ``clk_ringlet`` cycle that takes about 4.2 million ``clk_core`` cycles, about 58 s at the testbench's rate of about 72,000 cycles per second, while all runs together must stay under 40 s.
- Bit 5 of the held window entry held at 0 in the ``seen[behind]`` test of ringlet 1's repeat of ringlet 0's window test. It changes only the verdict on a ringlet 0 frame exactly 5 behind whose ``seen`` bit is set, from rejected to accepted. That update sets a bit that is already set, so ringlet 1 is still tested on the entry as read, as without the fault. The two results differ only when a cross write meets the decision cycle, which cannot happen at a shared edge (Shared window section of the specification). A copy of the RTL with this fault passes every run, although the ``window`` run has ringlet 0 frames 5 behind at a shared edge, both new and already taken.

``copy_sent`` is not taken past 2^17, because that needs about 131,000 copies of 8-beat frames and about 1,000,000 ``clk_core`` cycles. A fault in bit 17 or above of the read path of that counter alone, and in the upper bits of the ringlet counters, is therefore not caught.

Known weaknesses
----------------

No mutant of the release 1.1 draw lies on the new term, so its removal is caught only through ``make eco-term-case``, which is not part of the sign-off command. That target builds with the kit's Verilog cell models, not with the models that sign-off derives from Liberty, and runs only ``window``. The hop cases use one station and fixed sequence numbers. After a reset the random sequence numbers move 64 ahead, so no duplicate with another hop count meets a window entry that the reset left without its last write-back.

No mutant of the release 1.4 draw lies on its new term either. Eight hand-made mutants of the term (the write inverted or held high, the comparison inverted or held, and address 7, 4, 2 and 14 in place of 6) each fail ``config_meet`` on the copy. They were run by hand and are not part of the sign-off command.

The configuration waits are seen only through the response, to the nearest two ``clk_ringlet`` cycles, and they assume that a write on an idle block always takes the same time, which the ``config_wait`` run checks. The copy drop rule is checked loosely, as a drop near a full bank is accepted without proof that the bank was full. ``client_add_ready`` is required high only when both add buffers are empty, so a buffer that reports full too early by a few entries is not caught. The reset runs use frames of at most 12 beats so that a reset can be placed between frames. Duplicates and hop mismatches during the reset runs are limited, because the window entries of stations in flight are uncertain after a reset and the sequence numbers are moved 64 ahead to settle them.

``+test=config_meet +seed=7`` and ``+seed=8`` used to fail with "a group frame missed the filter write that an earlier frame had seen". The fault was the testbench's. Its check compared every group frame decided after the filter write, and the frames that read as missing the write were group frames of 5 and 6 beats, stripped by rule 1 and never copied. The check now compares only frames that reach rule 7 or 8, and seeds 1 to 40 no longer report it.

The resets together are run once, at one phase of the ``clk_cfg`` period, and not swept over the ``clk_core`` cycles of a crossing. The station write cut takes the read cycle of a 1-beat frame from the Ringlet pipeline section of the specification. It holds only the lags up to 3 to an outcome and accepts either value after a later hold, so it does not check the cycle in which the write is made. The window probe reads an unresolved outcome as rejected when an optional copy is dropped near a full bank. The wait bounds of the station tables (7 and 9 cycles) and of window reads (4 cycles) are not checked.

Results
-------

On the merged RTL, ``signoff run signoff/rpr_fsu.toml --only lock,design,bench`` gave 9 passing runs and 3 failing ones. The three faults were the testbench's, and the RTL follows the specification in each case.

``config_wait`` reported "window 0 writes were never held off by a frame's hold, longest 4". The check came from the window hold of a single ringlet, which the shared window removed. A window write now waits at most 6 blocked cycles (Configuration accesses section of the specification). With both ringlets started together the wait is 4 at most, and it reaches 6 only when ringlet 1 runs two cycles behind ringlet 0, where its cross write meets ringlet 0's read and is offered again. The sweep over minimum frames therefore covers every lag of ringlet 1 and checks the bound of 6, which is reached on both window targets.

``reset_each`` reported "1 of 3 resets of domain 1 met no table write in flight". Each ``clk_ringlet`` reset was placed when a write was busy, but the port is sampled up to a ``clk_ringlet`` cycle later, and a write already in its response could end first. The resets now wait for a write that still has request words to send.

``reset_cfg`` reported "client copy frame 6bf96640b38f3553 from ringlet 1 is not the next copy expected". A multicast on ringlet 0 was decided at ``clk_core`` cycle 2179, the edge at which the ``clk_cfg`` hold took effect. Through ``u_values_hold`` the lookup saw ``configured`` at 0 in that decision cycle and did not copy the frame, as the Hold section requires. The testbench opened its ``configured`` window only after the decisions of that edge, so it expected the copy and found it missing at the next copy, after the reconfiguration. The window is now opened before the decisions of the hold edge.

=============== ======================================================== ======
run             before                                                   after
=============== ======================================================== ======
``config_wait`` fail, window writes never held off, longest 4            pass
``reset_each``  fail, 1 of 3 ``clk_ringlet`` resets met no write         pass
``reset_cfg``   fail, copy of a frame decided at the hold edge expected  pass
other nine      pass                                                     pass
=============== ======================================================== ======

The bound of 6 was seen to fail when lowered to 5, and the reached check when the lag of ringlet 1 was held at 0. ``reset_each``, ``reset_cfg`` and ``config_wait`` also pass with seeds 2 to 9.

With these changes the same command passes 16 of 16 bench items, every one of the twelve runs included. The decision figure is 8 cycles and the transit latency 9 cycles. The four reset runs had stood in ``signoff/pending`` since the two-step resets and now leave it, and so do coverage and the mutants, which had waited for them. ``--only coverage`` gives 99.8% of lines (849 of 851) and 98.5% of branches (389 of 395). ``--only mutants`` catches 26 of 30 mutants over all modules and 20 of 20 control mutants, above the limits of 85% and 70%. The slowest run, ``add_paths``, takes about 16 s on one thread with an unoptimized build.

Before these rules changed, ``signoff run signoff/rpr_fsu.toml --only lock,design,bench,coverage,mutants`` at the commit that added this section: every one of the twelve runs passes, 99.7% of lines and 98.2% of branches are covered, and 30 of 30 mutants over all modules and 20 of 20 control mutants are caught, with 14 drawn mutants set aside by the command's own rule (a RAM's idle pins, unused reads or scan mode). The decision figure is 8.000 cycles and the transit latency 9 cycles.

Gate-level runs
~~~~~~~~~~~~~~~

The gate-level check starts the registers, the memories and the testbench's own variables at random values or at all ones. ``short_frames`` failed there on both netlists for two reasons, both of them the testbench's.

The run copied a multicast whose filter word it had never written, while the interface chapter requires the whole filter to be written before ``configured``. Every run now writes all 256 words after power-up. A first attempt passed the entry number through an 8-bit cast of a signed ``int``, so entries 128 to 255 went out with the address words 0xFF80 to 0xFFFF. The block refused them, as the Request section of the interface chapter requires for an address with a bit of 15:8 set, and eight runs reported ``response header 1159, expected 1059``. The tags and the count of outstanding requests were never at fault, and the entry number is now passed as it is.

The random part of the run used the testbench's station list without writing it. Its sources stood at the start values of the variables, 0 on RTL and all ones at gate level, where a source of all ones hit station entry 0, whose SRAM word started at all ones and which the testbench takes as unwritten. The window then rejected floods that the testbench expected to be copied (``client copy frame 1e76dc1aed7700b7 from ringlet 1 is not the next copy expected``). The run now writes its stations while unconfigured before the random part.

The netlists are the synthesized netlist and the final database of the second sign-off run.

================================= ======================================= ======================== ======================
run                               before                                  filter written           after
================================= ======================================= ======================== ======================
``short_frames``, synthesized     fails from random and all-ones starts   fails from all ones      passes from every start
``short_frames``, final           fails from random and all-ones starts   fails from all ones      passes from every start
other eleven runs, both netlists  pass                                    pass                     pass
================================= ======================================= ======================== ======================

With these changes ``signoff run signoff/rpr_fsu.toml --only bench,coverage,mutants`` passes 16 of 16 bench items, covers 99.8% of lines (849 of 851) and 98.5% of branches (389 of 395), and catches 28 of 30 mutants over all modules and 20 of 20 control mutants. The two survivors are the ones above. ``--only gatesim`` passes 24 of 24 items, every run on both netlists from three random starts and from all ones.

Release 1.1 runs
~~~~~~~~~~~~~~~~

``make eco-source`` followed by ``signoff run signoff/rpr_fsu_hop_mismatch.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_eco_tb`` judges the patched copy (run ``signoff_eco_tb``). ``signoff run signoff/rpr_fsu.toml --only design,bench -j 4 --out build/signoff_base_tb`` judges release 1.0's RTL with the testbench as committed (run ``signoff_base_tb``).

=============================== ===================================== =====================================
check                           release 1.0, ``signoff_base_tb``      release 1.1, ``signoff_eco_tb``
=============================== ===================================== =====================================
lock                            not run                               pass
design                          14 of 14 items                        14 of 14 items
bench                           16 of 16 items, twelve runs pass      16 of 16 items, twelve runs pass
decision figure, latency        8 cycles, 9 cycles                    8 cycles, 9 cycles
simulation time of the runs     7.0 s, ``window`` 0.27 s              6.0 s, ``window`` 0.29 s
lines covered                   not run                               99.8% (850 of 852)
branches covered                not run                               98.5% (389 of 395)
mutants over all modules        not run                               28 of 30 caught
control mutants                 not run                               20 of 20 caught
=============================== ===================================== =====================================

A further 19 drawn mutants were set aside by the command's own rule (a RAM's idle pins, unused reads or scan mode) and drawn again. The two survivors are the two of release 1.0 in the Mutants section (bit 21 of the ringlet counter read value at ``u_ringlet_count_hold``, and bit 5 of the held window entry in ringlet 1's repeat of ringlet 0's window test). The simulation times were taken on a loaded machine with 4 threads. Gate-level runs of release 1.1 were not part of these runs.
