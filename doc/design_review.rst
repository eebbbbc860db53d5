Design review
=============

The architecture plan was reviewed against the requirements by working concrete cases through it. Each row is
a fault shown with its failing case, the fix made to the plan or the reason for none, and the test or run that
covers it. Scenario names refer to ``tests/cases``, unit testbenches to ``tb/unit`` and model runs to the
targets of ``model/Makefile``.

Faults in the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Frames waiting for their session's bucket sit in readers. Two re-requests from sessions with empty
       buckets hold both reserved readers for about 3 ms, and a full-bucket request on an idle port waits up to
       3 ms for a reader. A shared first-frame FIFO lets ten requests on port 1 delay one on port 2 by 25 us.
     - high
     - Only due sessions are dispatched, finished frames go to per-port TX slots, first frames are chosen round
       robin over ports with at most one per port being built.
     - ``pacing_empty_buckets``, ``pacing_one_port_burst``
   * - 2
     - Eligibility ignored conformance. One 1 Mb/s session among 199 at 50 Mb/s on port 1 holds the single
       continuation slot for about 10 ms per visit, and the port carries 200 Mb/s instead of its share of the
       cap.
     - high
     - Round robin over pending, due and port room.
     - ``pacing_mixed_rates``, session unit case ``mixed``
   * - 3
     - A port starts a 1,538-byte continuation at a boundary while a first frame is being built, so the first
       frame starts 13.3 us after the request. A replaced range's prepared frame blocks the new first frame for
       a whole frame time.
     - high
     - While a request's hold is outstanding on a port, the port starts only continuations that end before
       its deadline (see 14). A replacing request discards the prepared frame, never charged.
     - ``pacing_request_phase``, session unit case ``replace``
   * - 4
     - Round-robin bank arbitration with four readers active gives a first frame 0.43 words per cycle, 184 words
       take 432 cycles and the total is 507 cycles, over the 500-cycle limit. With eight readers it is 18.8 us.
     - high
     - Arbiter order logger, first-frame readers by age, then round robin. With the banks no longer the limit,
       the budget is set by the slot write path of one word per cycle, about 280 cycles (Retransmission server
       specification, section The 10 us rule).
     - ``latency_full_load``, history unit test ``saturate``
   * - 5
     - Read data returns through one response FIFO popped once per core cycle (400 MB/s), while readout at the
       cap needs 59.5 M words/s, so egress saturates near 3.4 Gb/s.
     - high
     - One response FIFO per bank, both popped every cycle (800 MB/s).
     - ``long_full`` (full-length run)
   * - 6
     - Several ports see the cap level reach zero in one TX cycle and all start. Five 1,538-byte frames
       charge 7,690 bytes at once and a 100 us window holds 53,830 bytes against 51,538. A first frame waits
       behind four continuations at the cap.
     - medium
     - One start per TX cycle, charged before the next grant, ready first frames ahead of continuations.
     - ``cap_all_ports``, cap window check in every scenario, port unit testbench ``tb_egress_cap``
   * - 7
     - Index entries had no sequence tag. After a feed gap from 100,000 to 110,000, slot 100,001 still held
       seq 83,617 and was served for 100,001. With 102-byte records the oldest-record walk fell 40,000 records
       behind and overwritten bytes were served.
     - high
     - Index entries hold the byte address, 3 lap bits and a 10-bit tag. Availability comes from the tag and
       the frontier distance, and readers compare each embedded sequence number.
     - ``gap``, ``long_wrap``, history unit tests ``gap`` and ``window``
   * - 8
     - A reset of one side of a crossing FIFO desynchronized its pointers. After a pulled cable on port 2 the
       core saw 3,096 stale entries, a core reset alone replayed stale SRAM commands as writes, and an SRAM
       reset alone left read tags outstanding forever.
     - medium
     - Crossing FIFOs reset as a whole and are released when both sides are out of reset, outstanding tags
       return with an error.
     - ``reset_core``, ``reset_sram``, ``reset_tx``, ``reset_rx``, ``reset_usb``, platform unit testbench
       ``cdc_fifo_tb``
   * - 9
     - Every SRAM DQ pin needed output registers on ``clk_sram`` and an input register on a phase-shifted clock
       in one I/O cell, but an ECP5 I/O cell takes one clock, so packing stops at the first DQ pin.
     - medium
     - All DQ registers on ``clk_sram``, capture point set with DELAYF input delays.
     - CI pack step (``make pack``), and the SRAM interface timing budget (Retransmission server interface,
       section SRAM interface)
   * - 10
     - After the host raises the largest feed payload, a session with a 522-byte limit meets a 1,000-byte
       record that never fits, and its reader stalls.
     - low
     - A record that cannot fit is reported as TOO_LARGE and skipped.
     - ``errors``
   * - 11
     - A record that ends in the middle of a word is followed by a rewrite of that whole word, which also
       overwrites the oldest record's length prefix in the rest of the word. A byte-exact write pointer still
       passes the distance check for that record, and a corrupt length is served.
     - high
     - ``frontier`` is the end of the highest word whose write is granted, so a partial-word write counts as
       an overwrite of the whole word.
     - ``model/history_frontier_exact``, history unit test ``wrap``, ``long_wrap``
   * - 12
     - The due test uses the wire bytes of a frame at the size limit, so a short first datagram waits for a
       full-size frame's tokens. At 5 Mb/s with 1,538 bytes to gather that is 2.5 ms.
     - high
     - First frames are dispatched without a due test and handed at once if the bucket holds their exact
       length. Otherwise they wait for that length and are not subject to the 10 us limit.
     - ``pacing_empty_buckets``, session unit case ``first``
   * - 13
     - A reset of the SRAM domain discards granted writes still in the command FIFOs while the frontier and the
       index already count them, so the old bytes at those addresses are served as valid records.
     - high
     - Write completions are reported back, and the logger holds a loss window over every granted write not
       known to be complete. Overlapping records read as LOST.
     - ``reset_sram``, ``model/history_no_loss_window``, history unit test ``sram-reset``
   * - 14
     - A continuation frame starts just after a request's last byte and before the request reaches the
       session engine, so no first frame is being built yet and the first frame waits a whole continuation
       (12.3 us).
     - high
     - The hold starts when the port's RX recognizes the request, before its FCS, in the TX domain.
     - ``pacing_request_phase``, port unit testbench ``tb_port_tx``
   * - 15
     - A range that starts in a long run of missing records is scanned entry by entry, so a status datagram
       for 100,000 missing sequence numbers takes hundreds of microseconds of index lookups.
     - medium
     - Below the index window the lookup returns the run length to the window edge. Inside it a status covers
       at most 64 missing entries (the scan limit).
     - ``gap``
   * - 16
     - A reset of the TX domain loses the frames in the TX slots and the START and DONE events in flight, so
       sessions wait for start reports that never come and their slots stay taken.
     - high
     - TX recovery charges every handed, unreported frame if it was not charged, frees its slot and returns its
       session to pending from the frame's first sequence number.
     - ``reset_tx``, ``model/session_tx_reset``, session unit case ``txreset``

Faults found by the protocol models
-----------------------------------

The protocol models (Retransmission server specification, section Protocol models) found three more faults
in the design as first stated. They are fixed in that specification.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 17
     - A reader takes the next record after the newest one of its dispatch check, parsing its header from a
       word read before that record was written. After an SRAM reset the stale bytes are a dropped copy of the
       expected record with a matching embedded sequence number.
     - high
     - A datagram stops at the newest sequence number sampled by its dispatch check.
     - ``model/history_live_newest``, ``history_newest_at_dispatch``
   * - 18
     - A record dropped at an SRAM reset stays in the byte stream when the logger continues at the frontier,
       and a reader streaming on from the previous record serves the partly written record.
     - high
     - The logger rewinds to the dropped record's start and keeps the frontier.
     - ``model/history_drop_skips``, ``model/history_no_rewind``, ``history_dropped_record``
   * - 19
     - A TX reset that ends before the TX down operation reaches S6 lets the restarted port accept a hand-off,
       and the recovery frees the slot of a frame that the port then sends.
     - medium
     - Hand-offs and cancels are held until the recovery has ended. A requested reset lasts at least 1.28 us,
       which also covers the case.
     - ``model/session_early_handoff``, ``session_tx_reset_handoff``

Faults in the later changes
---------------------------

The changes made to the plan after these reviews (the post-read check, the first-frame budget, request holds,
TX recovery, the cap's reset level, the loss window and the timing wheel) were reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 20
     - A request that starts at the oldest record of the index window, with the feed at full rate. While the
       record is read the logger publishes more records, the record falls below newest - 16,383, and the
       post-read check by sequence number answers MISSING. The next datagram starts at the new oldest record,
       and the request never gets data.
     - high
     - The post-read check names the first record by its ``maddr`` and tests only the bytes read, not the
       index window. A dispatch lookup answers MISSING within 65,536 bytes of the overwrite edge, so a record
       that passes it cannot be overwritten while it is read.
     - history unit tests ``check`` and ``wrap``
   * - 21
     - A record dropped at an SRAM reset stayed in the byte stream. Its length prefix and embedded sequence
       number (the next expected one) were written, and a reader streaming on from the previous record took
       the partial record for that sequence number.
     - high
     - The logger rewinds to the dropped record's first byte and restores the partial word, so the next record
       overwrites it.
     - history unit test ``sram-reset``, ``model/history_no_rewind``
   * - 22
     - Two requests on one port 0.688 us apart, each with a full-size first frame. The second frame waits
       12.3 us of wire time for the first and starts about 14.0 us of counted time after its request. The 10 us
       limit holds only while the first one's first frame is at most about 1,060 wire bytes.
     - medium
     - None possible at the line rate. The arithmetic is recorded as a contradiction between the requirement's
       10 us and the line rate (Retransmission server specification, section The 10 us rule). First frames of
       one port are served in request order, and an earlier request's first datagram counts as a frame under
       way for a later one.
     - session unit case ``order``, the reference checker's latency group (mutation ``first_order``)
   * - 23
     - Sessions with nearly empty buckets re-request on four ports. Their first frames, which will be discarded
       for their bucket, take first-frame priority at the index, the banks and the slot write path, and a
       qualifying first frame on the fifth port waits behind them.
     - high
     - A first frame's job carries the bucket level at dispatch (``job.budget``). The reader drops to ordinary
       priority once the frame passes its budget. The TX crossbar serves first-frame writes ahead of others.
     - reader unit testbenches ``range_reader_tb`` and ``tx_crossbar_tb``
   * - 24
     - Holds carried no session. A first frame or a release ended a hold that belonged to another request, and
       holds that nothing ended stood for their full 10 us. A full-size continuation takes 12.3 us and cannot
       start while any hold is outstanding, so a port with steady requests started none.
     - high
     - A hold carries its request's session. A first frame ends the oldest hold of its session that was live
       when the port took its descriptor, and the session engine releases a session's holds when it drops the
       request or discards its first frame for the bucket.
     - port unit testbench ``tb_port_tx``, session unit case ``holds``
   * - 25
     - A replacing request raises its hold, but the replaced range's continuation is ready and ends before the
       hold's deadline, so the port starts it before the cancel arrives, and the new first frame waits a whole
       frame time.
     - medium
     - The port starts no continuation of a session that has a hold outstanding.
     - port unit testbench ``tb_port_tx``
   * - 26
     - A TX reset while the cancel of a replaced frame is outstanding. The recovery returned the session to
       pending from the replaced frame's first sequence number, so the new range was extended from an old
       frame. A reset shorter than the recovery also let hand-offs reach the restarted port.
     - high
     - The recovery restores only frames of the session's current generation that were ready or under way.
       A replaced frame is freed, and charged if it was handed. Hand-offs and cancels are held until the
       recovery has ended.
     - session unit cases ``txreplace`` and ``txgate``, ``reset_tx``
   * - 27
     - The cap level was reset to 0 at a TX reset, which forgot the charge of a frame granted just before it.
       A 100 us window across the reset then held up to 53,076 wire bytes against 51,538.
     - medium
     - The cap level leaves a TX reset at -1,538 bytes, one maximum frame of debt.
     - port unit testbench ``tb_egress_cap``
   * - 28
     - A second SRAM reset before the first loss window expired replaced that window. Records in the first
       window read as OK again, and their lost bytes were served.
     - high
     - The two windows merge into one that covers both and the bytes between them.
     - history unit test ``sram-merge``
   * - 29
     - The timing wheel's horizon was not stated. A session at 5 Mb/s waits 2.46 ms for a full-size frame,
       which a wheel of 1,024 slots of 1 us cannot hold, so its wake time would fall into a slot that comes
       due too early or too late.
     - low
     - The wheel has 1,024 slots of 1 us. A longer wait is entered at 1,000 us, and the session enters the
       wheel again when that slot comes due.
     - session unit case ``mixed``

Faults in later changes
-----------------------

Three later changes to the architecture were worked through in the same way: the counter bank, which holds
every counter in one block RAM and visits one counter per cycle (the largest step of every source against its
pending width, the 146-cycle lag, reads across and just after a core reset and during the clearing pass), the
source MAC address put into response frames by the TX crossbar (the byte layout of slot words 0 and 1, every
write that can reach those words, a PORT_MAC write during a frame), and two-port RAMs whose read of the word
being written is undefined (every ``sram_2p`` instance). The first two showed no fault. The third showed one.
The counter bank's later form, which counts steps in LFSRs that are never cleared and keeps their last place in
the RAM, was worked through as well (a one-bit counter stepping in every cycle of its 144-cycle visit period, the
widest step of every wide counter, a place that wraps past the end of the sequence, the first visit after a core
reset and the visit in the first cycle after it) and showed no fault. Its testbench ``counter_bank_tb`` steps
every counter at its largest step in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 30
     - The scheduler's search reads a bitmap word while an S7 update of a session in the same 32-session word
       writes it. The FPGA memory returns an undefined word, so the search can propose a session that is not
       ready (the dispatch is refused in S6 and about ten cycles are lost) or pass over ready sessions until
       the round robin comes back to them. With about 200 sessions on a port, about one search read in seven
       meets a write while the pipeline is busy.
     - low
     - Each search read keeps whether it met a write of its word and the written word, which is taken in place
       of the RAM output.
     - not exercised: an instrumented run of smoke, latency_full_load and reset_core saw no search read meet a
       write. The scenarios and the session unit testbench pass with the change.

The header writer, which takes the header words out of the eight readers, was worked through in the same way.
At the cap, datagrams of the minimum 86 wire bytes come at 5.8 M per second, one every 8.6
core cycles, against one header every 8 cycles, and at that size the readers write no slot words, so the crossbar
takes every header word at once. One case did fail: a header without priority stopped the header writer while a
reader writing a first frame held its port, for up to the 182 words of a full-size frame (an instrumented run of
``latency_full_load`` saw 200 cycles from result to header written), and a first frame whose header waited behind
it started about 500 cycles after its request. Header words now always ask with priority, so a header takes at
most 16 cycles and a first frame starts within about 368 cycles (Retransmission server specification, section The
10 us rule). The header writer's unit testbench checks that every header word asks with priority. A job
accept by the reader whose field word is being read cannot happen while its result waits, and the read is held
off in that cycle anyway. SERVER_IP is kept with the job fields, so a register write while a header waits cannot
make the address and the checksum disagree.

Closure changes
---------------

The first routed run missed clk_core, clk_sram and clk_tx by large factors, with every worst path mostly wire
between units. The plan was changed in four ways: registered unit boundaries with registered arbiters, a
registered egress cap round trip, the SRAM domain split by edge with an idle cycle at every change of bus
direction, and a floorplan. The changes were worked through before their RTL. Bandwidth with the idle cycle
held (a write fraction of at most 0.20, about 106 M of 150 M SRAM cycles per second with every write isolated),
as did bank order through the split, the strobe lead against the skew between the two halves, resets of either
side with strobes in flight, and the 10 us budget with registered arbiters. Five faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 31
     - With the core and TX stages registered, a request's hold reaches the TX side of port 3 about 0.9 us
       after the request's last byte. A 1,538-byte continuation granted 0.45 us after that byte starts at
       0.5 us, and the first frame, ready at 4 us, starts at 12.8 us. About 6% of first frames on a busy port
       miss 10 us.
     - high
     - The port's receive side raises the hold when it recognizes the request's header, against its own copy
       of the addresses, through a crossing from its RX clock into the TX domain, at least 84 ns (10.5 TX
       cycles) before the last byte. The parser lifts it when it drops the request, and a port drops a cap
       grant that would break a hold (the charge stays).
     - port unit testbench ``tb_port_rx`` (hold lead and release phase checks), ``tb_port_tx``,
       ``pacing_request_phase``
   * - 32
     - Session 7 (depth 1,600 bytes, 10 Mb/s, full) has a 1,538-byte continuation granted by the cap when a
       replacing request is accepted. The core treats the frame as discarded and uncharged and dispatches the
       first frame with an earliest start of now. The continuation starts anyway, the first frame follows at
       about 12.4 us, and the session exceeds its bucket by about 1,460 bytes.
     - high
     - A port that takes a cancel stops asking the cap and waits until no grant can still arrive. A frame
       granted meanwhile starts and is reported as started, so it is charged, and the replacing request's first
       frame is dispatched only after the START or CANCELLED answer.
     - port unit testbench ``tb_port_tx`` (cancels in every TX cycle of the round trip)
   * - 33
     - Port 2 asks with a 168-byte continuation. A 1,538-byte first frame fills another slot during the round
       trip, the cap grants the old request and charges 168 bytes, and the port starts the first frame. 1,370
       bytes go uncharged, and a 100 us window can hold 52,908 bytes against 51,538.
     - medium
     - A request names its slot and wire bytes, the grant echoes them, and the port starts exactly that frame
       or drops the grant, which stays charged.
     - port unit testbench ``tb_egress_cap`` (a slot refilled inside the round trip), ``cap_all_ports``
   * - 34
     - The cap beside bank 2 reaches ports 3 to 5 in 3 TX cycles and ports 1 and 2 in 5. A window opened by a
       port 1 start and closed by a 1,538-byte port 4 start granted 12,501 cycles later holds 51,542 bytes,
       above 51,538.
     - medium
     - Every port reaches the cap through the same number of link registers each way, so the grant-to-start
       latency is 5 TX cycles on every port.
     - ``cap_check`` in every top-level scenario (latency, one start per TX cycle, window),
       ``tb_egress_cap``
   * - 35
     - An SRAM reset in mid-record drops granted words 90 to 97 held in the split controller's FIFOs. The
       record is finished and published, and a read passes the tag, distance, sequence and ECC checks on the
       previous lap's words.
     - high
     - A write is complete only once the controller has driven both halves, and the loss window covers every
       write not known to be complete, as before the split.
     - history unit test ``sram-reset`` and ``sram-repeat``, ``reset_sram`` on the split controller

Changes after the closure review
--------------------------------

Five changes made after the closure review were worked through in the same way, each against the figures of its
own sections: the dispatch of a port's next first frame at the hand-off of the one before, with the start order
of first frames in the port (Retransmission server specification, sections First and continuation frames, TX
side and The 10 us rule), the range reader's read lead of 16 words and the readout bound (sections Datagram
building and SRAM bandwidth), the TX crossbar's capture of the source words for each port (section TX slots),
the link registers on the SRAM strobes and service flags with the address and control pins delayed to match
(Retransmission server interface, section SRAM interface, and the specification's section Floorplan), and the TX
slot RAM's output register with the egress cap's level logic (sections Memories and multipliers and Egress cap).

The last three showed no fault. For the crossbar the cases were a reader granted in every cycle, the header
writer granted by port 2 and then by port 3 in the next cycle, a cycle in which a port has no grant and its copy
is not loaded, and the flip-flops of the five copies (5 x 9 x 76 bits less the one shared copy, 2,736, against
the 2,716 more that synthesis reports). For the SRAM links they were the edge table counted again (strobe at edge
-3, five cycles ahead of the bus cycle, capture at edge 3 unchanged because the pins and the data parts move
together), a write held in a link register at a reset of the SRAM domain (cleared, answered with the error flag
and so in the loss window), a core reset with two commands in the delay and link registers (they reach the pins
while the history restarts), the start after a reset (the parts' flags reach the controller three cycles late
while commands wait in FIFOs of 32 entries, with at most 16 open per bank), and a round trip longer by two SRAM
cycles against those 16 open commands. For the TX side they were the new level logic compared with the old one
term by term (a decision is pending when the cap is open and any port asks, or a grant was made in the cycle
before, and the debit is the charge less 4), a decision at level 3 for a frame of 86 wire bytes (levels 7, 11 and
-71, the next decision 21 cycles later, 4.000 Gb/s), the window bound of 51,537 bytes, the level of -1,538 after a
TX reset (no start before 385 TX cycles), and a slot word read at preamble byte 5 and loaded at byte 7 with the
block RAM's output register enabled in every cycle, so the array is read at the same edge as before and the
crossing of the slot RAM keeps its margin.

The first two changes showed the five faults below. In the first, the dispatch period of 0.90 us and the growth
of 0.050 us per request held for bursts of status datagrams served in order (``first_burst`` measures 0.906 us),
and so did the order sets of three first frames in one port with the oldest one cancelled. In the second, the
words read by datagrams that end at their range end (9 for one 10-byte record against 11, 13 for four against
14), the 9 words and 10 cycles of a first frame's last record, the lead of 16 words against the logger's bursts of
4 cycles, and the figures of 62.2 M, 110 M and 105.5 M words and 107.5 M SRAM cycles per second held as stated.
The runs named in rows 36, 37 and 39 were made on the chip form at commit 27c8c0f, outside CI.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 36
     - Forty requests arrive back to back on one port, each for one 10-byte record, so every first frame is a
       data datagram of 96 wire bytes (0.768 us). The burst arithmetic of the 10 us rule takes the dispatch
       period of a status datagram (0.90 us) for every datagram, so datagrams of 113 wire bytes or more are said
       to leave back to back and bursts shorter than about 160 requests to meet the rule. A data datagram's
       period also holds the read round trip, the parse and the post-read check, and ``first_burst`` shows
       1.294 us from start to start. The counted wait then grows by (1.294 - 0.688) (1.294 - 0.768) / 1.294 =
       0.246 us per request and passes 10 us at the 38th request (10.784 us counted at the 40th).
     - medium
     - A port builds two first frames at once, the younger without first-frame priority, so the next first
       frame is dispatched and looked up while the one before is built, and the hand-off period is shorter
       than 0.688 us for status and data datagrams alike (specification, section The 10 us rule).
     - ``first_burst`` (status datagrams 688 to 704 ns apart, data datagrams back to back)
   * - 37
     - Eighty requests for NOT_YET status arrive back to back on port 1 from sessions 99 down to 20. The
       backlog grows by about 0.24 first frames per request, the port's queue of eight is full at the 34th
       request, and the rest are dispatched by the round-robin scan of the bitmap, which takes the ready
       sessions above its pointer in session order. Later requests then go ahead of earlier ones, and their
       first datagrams count against the earlier ones' 10 us. The specification keeps request order for eight
       waiting first frames only, but derives the burst limit as if every first frame were served in order.
       In a run of this burst, 13 of the 80 requests waited more than 10 us, the longest 18.267 us counted. The
       same scan causes the order fault of ``first_burst_ports``: port 1's queue was full at request 22, and the
       scan began above session 31, where the pointer stands after reset, so sessions 32 to 39 went ahead of
       sessions 21 to 31. The other ports' starts held the cap negative for most of that wait, so there only
       the order check fails.
     - medium
     - Each port keeps its sessions in a linked list in acceptance order, and only the head is a first-frame
       candidate, so request order holds for any number of waiting first frames and the burst arithmetic
       holds as derived (specification, section First and continuation frames).
     - order check of ``first_burst_ports`` and ``first_burst_refill``, session engine cases
       ``orderoverflow`` and ``orderrandom``. No committed scenario shows the waits yet.
   * - 38
     - Two requests 0.688 us apart on one port, the first answered by a first frame of 1,000 wire bytes that
       ends at its count with a record longer than 64 bytes. The budget of the 10 us rule gives that frame's
       start as 121 + (W - 24) / 8 cycles, 4.86 us, so the second frame starts 4.86 - 0.688 + 8.0 - 2.0 = 10.17
       us after its request in counted time. The section on two first frames takes the start as 2.06 us + 2.5 ns
       x W, 0.30 us earlier than that budget (0.10 us for a shorter last record), and finds 9.87 us, within 10
       us up to about 1,015 wire bytes.
     - low
     - Open. The start is 2.36 us + 2.5 ns x W (2.16 us when the last record is at most 64 bytes), so the
       second frame is within 10 us up to about 980 wire bytes of the first (1,003), and two full-size first
       frames start about 14.7 us apart in counted time. The exclusion of an earlier first datagram stands.
     - none needed, because the reference checker counts the earlier first datagram as under way
   * - 39
     - A session with a size limit of 311 bytes reads a range of 146-byte records, so each datagram carries one
       record and ends because the next one does not fit the 145 bytes left. The table of words read puts a
       datagram that ends at its size limit in the first row, (146 + 78) / 8 = 28 words, and the readout at the
       cap is derived from that row as at most 62.2 M words per second. The lead runs 16 words into the record
       that does not fit, up to the words of the size limit, so each datagram reads up to 38 words. One
       session's 40 such datagrams read 1,425 words against 1,120, and with 727-byte records at a size limit of
       1,472 they read 4,330 against 4,025. At the cap that is 76.8 M and 66.6 M words per second, and by the
       second row up to 82 M. With a 1 Gb/s feed of 144-byte payloads the banks then carry 89 M to 94 M of
       their 100 M grants per second, against the 77.3 M of the bandwidth table.
     - medium
     - Open. The first row is to keep only datagrams that end at their range end or the sampled newest, and a
       datagram that ends at its size limit is to be counted in the second row, never above (size limit - 6) /
       8 words, as the reader testbench already counts it. The readout bound then becomes about 82 M words per
       second, and the demand about 94 M grants and 118 M SRAM cycles per second with every write isolated,
       which the arbiter and the controller still carry.
     - not covered, because the readout check of ``early_end`` holds every datagram to the second row
   * - 40
     - A continuation that ends at its count with eight records of 178 bytes reads each of its last records only
       after the record before is parsed, because its reads stay within 8 words of the end that the records
       still allowed would reach. The reader testbench measures 257 cycles for it against 208 for a full frame
       (section Datagram building). The build allowance counts the reader at 199 cycles, totals 1 us + 252
       cycles (6.04 us) and rounds up to 7 us to leave the shared banks about 1 us. With 49 cycles more the
       total is 1 us + 301 cycles (7.02 us), so the frame is late for its bucket with the banks to itself, and
       up to about 1.9 us late with five continuations built together (6.4 us against 4.5 us from dispatch to
       hand-off). A session whose depth is one frame loses that refill at the last frame of each range, up to
       about 490 bytes at 2.048 Gb/s.
     - low
     - Open. The allowance is to be derived from the slowest build, about 8 us, or a continuation is to keep
       the 8-word limit for its last allowed record only, as a first frame does, which moves such datagrams to
       the second row of the words read.
     - reader unit testbench, case ``speed`` (the 257 cycles). No scenario measures the frame's wait for its
       bucket.

Later changes
-------------

Three later changes were worked through in the same way, each against its own sections, and showed no fault.

The TX crossbar now selects the granted word for each port from the live source heads in the cycle in which
the source sees its grant and registers only that word, so the per-port capture reviewed above is gone (section
TX slots). The cases were a grant registered at the end of cycle c, the source's take at the end of c + 1 and the
slot write at the end of c + 3, as stated, a reader granted in two cycles in a row by one port and by two ports,
the header writer's word 4 with the UDP ports of the cycle before, no grant (the select gives zero), and a reset
in each cycle of that pipeline. A reset in c + 1 leaves the word's data, with its valid low, different from the
old form's, and nothing writes it.

The TX copy of the time base is decoded in two registered steps, so a port sees each microsecond 52 to 60 ns
after the core edge, about 7 TX cycles (section TX side). The cases were a microsecond edge between a frame's
earliest start and its start test (the port's copy only increases, so no frame starts early), a START reported
in the cycle of a tick (its time is still within the microsecond before the first preamble nibble), the bucket
bound across two starts (the lag enters both and cancels), the trace checker's window (22 ns of margin left), a
first frame's 10 us budget (its earliest start is its issue time, which the port's copy passes before the frame
reaches the port), the hold deadlines (counted in TX cycles) and the first 385 TX cycles after a TX reset. An
exhaustive run over the 2^24 values of the code passed, and a copy without the top group's parity failed from
count 2^20 on. No committed run had reached a count above 2^17, so ``tb/unit/timebase/run.sh`` now runs that
sweep in CI.

The range reader compares a record's sequence number with a low-byte register that counts with the record count
and with the upper bits of ``next_seq`` or a registered ``next_seq`` + 2^8, chosen by the low byte's carry
(section Datagram building). The cases were a job whose ``next_seq`` ends in 0xFF, carries across bit 8 and
across runs of ones up to bit 17, a range that ends at 2^64 - 1, 255 records in a datagram, a rejected record
followed by a new stream, a rebuild, and a reset. A comparison of the old and new tests over 431,706 cases gave
no difference.

First frames kept until they start, and the budget cut
-------------------------------------------------------

The changes of fcc7706 were worked through against the sections Request rules, First and continuation frames, TX
side, Hold rule, TX recovery and The 10 us rule of the Retransmission server specification and the interface's
outcomes where requests meet: a replacing request or a provisioning keeps a first frame of its session that has
been handed and not started, a range reader cuts a first frame at the record that takes it past its budget, and
the receive MAC takes RX_ER from the first preamble byte. The cases that showed no fault were a kept handed frame
at a TX reset (freed, never restored, in_flight cleared, charged once) and at a port drop on its own port
(cancelled), further replacements of the session, the port's first-frame turns and hand-off order, the free-slot
rule, repeated cuts of one session (each rebuild takes at least one more record, so none livelocks), a cut with a
budget below an empty datagram, an ECC error in the crossing record, status datagrams, a stale cut result after a
TX reset, the header writer's mark for a cut result around its take, and RX_ER in each receive state. The faults
are below.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 41
     - Session 630's first frame is handed to port 1 and waits there, and a provisioning moves 630 to port 2.
       The frame is kept, so in_flight stays set. A request of 630 and then one of 631 arrive on the idle port 2,
       and 630 heads port 2's list but cannot be dispatched, so port 2 dispatches no first frame until the kept
       frame starts on port 1, which takes whatever that frame waits for there.
     - medium
     - Mended in a54ea63: a provisioning keeps a first frame only when it leaves the session on its port, and a
       move discards the frame like a continuation.
     - session unit case ``moveport`` (fails on fcc7706), fault row ``move_kept``
   * - 42
     - The same move, and then port 1 loses RXC with the frame still in its slot. The drop tests the session's
       new port, so the frame is neither cancelled nor withdrawn, and it starts and is charged once port 1 is
       back.
     - medium
     - Mended by the fix of row 41.
     - session unit case ``movedrop`` (fails on fcc7706)
   * - 43
     - A session's full-size first frame is handed and kept, and the replacing request asks for a short record
       while the bucket holds it. The kept frame's charge leaves the bucket below the short datagram's wire bytes,
       so the new first frame is cut twice and waits about 38 us for its refill. The reference checker excludes
       that refill, but the section The 10 us rule named only three exclusions.
     - low
     - The section now states the exclusion.
     - none needed, because the checker already applies it
   * - 44
     - Four statements were no longer true: the list head waited only for a cancel's answer, a request whose
       first frame was discarded for its bucket left its hold, a replaced frame whose cancel was outstanding was
       the only one charged unseen at a TX reset, and an accepted later request always made an earlier first
       frame's result stale.
     - low
     - Reworded in the sections First and continuation frames, Hold rule and TX recovery.
     - none needed

Top-level results
-----------------

The top-level scenarios were run in Verilator and judged by the reference checker. The ASIC form passes all 15
scenarios of CI length at commit 53b95f4. The FPGA form, with the SRAM and PLL models, passes the same 15 at
commit 5a9731b after the SRAM read capture was moved to the third cycle, and reset_core, reset_tx and smoke pass
on both forms again at commit 0b55fa4 after the TX slots are emptied on a core reset (the record of these runs
is in ``runs/sim-1.md``). After the area work all 15 pass on both forms in the coverage build of commit
09e3c9c. CI runs all 15 on the ASIC form and five on the FPGA form. The full-length scenarios
``long_wrap`` and ``long_full`` have not been run on the RTL.

============================================================================= ========= ============
scenario                                                                      ASIC form FPGA form
============================================================================= ========= ============
``smoke``, ``errors``, ``gap``, ``four_state``, ``cap_all_ports``             pass      pass
``latency_full_load``, ``pacing_empty_buckets``, ``pacing_mixed_rates``       pass      pass
``pacing_one_port_burst``, ``pacing_request_phase``                           pass      pass
``reset_core``, ``reset_rx``, ``reset_sram``, ``reset_tx``, ``reset_usb``     pass      pass
``long_wrap``, ``long_full``                                                  not run   not run
============================================================================= ========= ============
