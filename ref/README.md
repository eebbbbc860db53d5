# Reference model and checker

`retx_ref` holds the C++ reference model of the retransmission server, the generator that expands a scenario
into testbench events, and the checker that judges a testbench run. The model is written from the interface
specification alone. It predicts every response and status frame bit for bit from the register writes, the
feed frames and the request frames, and it takes the times of those frames from what the testbench observed.
Where an outcome depends on hardware timing, the checker accepts exactly the outcomes that some timing
within stated tolerances could produce, and nothing else.

## Building and running

The programs use only the C++17 standard library and build with a plain Makefile. `BUILD` names the build
directory, either absolute or relative to `ref/` (default `../build/ref`).

| command | action |
|---|---|
| `make -C ref BUILD=dir` | builds `dir/retx_ref` and `dir/ref_test` |
| `make -C ref test BUILD=dir` | runs the unit tests, ending with `N passed, N failed` |
| `make -C ref scenarios BUILD=dir` | runs every top-level scenario except `long_*` through the emulator and the checker, with fixed and with random latencies. A phase sweep is placed for the design's latencies, so its group alone may fail here |
| `retx_ref gen SCENARIO EVENT_DIR` | writes `host.ev`, `port0.ev` to `port5.ev` and `clocks.ev` |
| `retx_ref check SCENARIO EVENT_DIR LOG_DIR` | checks `tx.log`, `rx.log`, `host.log` and `tb.log` in LOG_DIR |
| `retx_ref emulate SCENARIO EVENT_DIR LOG_DIR [SEED]` | writes the events and the logs of an ideal server, with fixed latencies or, given a nonzero seed, random ones within the tolerances |

The scenario language is described in SCENARIO.md. The checker regenerates the events from the scenario and
compares them with EVENT_DIR, so a stale event directory fails. It prints one line per check group, starting
with `PASS` or `FAIL`, followed by up to 25 indented details of each failure, and ends with
`N passed, N failed` counting groups. It exits with status 1 on any failed group. A missing log, a log line that
cannot be parsed or a scenario that cannot be read fails its group, and every later group then fails as not run.

## Event and log formats

Event times are integer nanoseconds. Register addresses and data in `host.ev` are hexadecimal without a prefix
(four and eight digits). Frame bytes are two-digit hexadecimal, destination MAC first, FCS last. A `G` line
carries the index of the byte with RX_ER asserted right after the byte count: `G t n index b0 ... b(n-1)`.
The checker reads `host.log` addresses and values as hexadecimal, with or without `0x`. Every line of
`tb.log` that begins with `ERROR` is a failure, and other lines are ignored.

## Model

### Ports

A frame with a bad FCS, RX_ER or fewer than 64 bytes counts as an FCS error. The model then applies the
address tests, all at fixed offsets: destination MAC equal to the port's own (client ports only), ethertype
0x0800, IPv4 protocol 17, destination IP equal to SERVER_IP (client ports only) and UDP destination port equal
to the feed or server port. A frame that fails one of them is ignored. A frame that passes them is malformed
when its version and IHL byte is not 0x45, it is fragmented, its header checksum is wrong, its total length is
below 28 or beyond the frame, or its UDP length differs from the total length minus 20. A feed payload of fewer
than 8 or more than MAX_FEED_PAYLOAD bytes is malformed. A request is malformed unless its total length is 48,
its version and type are 1, its session is below 1,024 and its count is not zero. Bytes after the IPv4 total
length are padding.

### Logger and history

The first feed payload accepted after a reset sets the newest sequence number. A payload with a higher
sequence number is logged (a gap when it is more than one higher), and any other is dropped as a duplicate.
Each record holds a 16-bit length and the payload, packed at a monotonic byte address that starts at zero.
A record is published when its frame has ended, at a time within the log tolerance.

The history image holds what the server holds: a 4 MB buffer of packed records, the 16,384-entry index
(valid bit, 10-bit tag, 3 lap bits and 22-bit byte address, slot = sequence bits 13 to 0) and the frontier,
the word-aligned end of the newest record written. Sequence number s is NOT_YET while nothing is logged or s is
above the newest. At dispatch (the lookup of a datagram's first sequence number, and every lookup of a MISSING
scan) it is MISSING when it is more than 16,383 below the newest, when its index entry is invalid or carries
another tag, or when its record lies within the guard of 65,536 bytes of being written over, that is when the
frontier minus the record's address exceeds 4,194,304 - 65,536 (modulo 2^25). The records after the first are
read on from the first record's address and are not looked up. The post-read check tests the address found at
dispatch for an overwrite without the guard (frontier minus address above 4,194,304) and not the index window,
so a record that leaves the index window while it is read is still sent. A record whose embedded sequence
number differs from the one expected reads as ERROR.

The checker cannot use one image, because the state of the history at the moment a datagram was built is known
only within a time window. It works on the list of logged records instead, where each record has the interval
in which it may be published and the interval in which a slot reuse, the window edge or the frontier may
remove it, once with the guard for the dispatch lookup and once without it, and it asks whether an outcome is
possible within the window. The unit tests require the image and the record list to give the same datagram for
thousands of ranges on a history that leaves the index window and wraps the buffer, and the emulator builds its
frames from the image.

### Datagrams

A range is served one datagram at a time from its next sequence number. When that record is available, a data
datagram carries it and the following records, each copied verbatim, while they fit the size limit less 20
bytes, stay within the range and at or below the newest, and follow without a gap. A record larger than the
size limit less 20 bytes gives a TOO_LARGE status for one sequence number. NOT_YET covers the rest of the range.
MISSING below the index window runs to the window edge. MISSING inside the window covers consecutive missing
sequence numbers, at most 64, and stops at the range end. ERROR covers one sequence number. FIRST is set on the
first datagram sent for a request, and LAST on the datagram that completes the range. The frame carries the
Ethernet, IPv4 and UDP headers of the specification with the port's MAC, SERVER_IP and the server port as the
source and the request's addresses as the destination.

### Requests and provisioning

A request for a disabled session or on a port other than its session's port is dropped. Any other request replaces
the session's range. The first datagrams of one port are served in the order in which their requests arrived, however
many wait, and the emulator keeps that order. A replacing request takes its place at its own arrival. A commit to SESS_COMMIT is rejected when the port is outside 1 to 5, the size limit is
outside MAX_FEED_PAYLOAD + 22 to 1,472, the rate is zero or the depth is below the size limit plus 66 or above
1,048,575. An accepted commit fills the bucket and drops the range in service. A first frame that has not been
handed to its port when its range is replaced or its session provisioned is still finished and, if its bucket
holds it, sent with the old request's fields, and the replacing request's first frame follows it. The emulator builds every frame at its
start, so it never sends such a frame, and the unit tests place one in its logs.

## Checks

| group | check |
|---|---|
| scenario | the scenario can be read; notes list provisioning that the server must reject |
| events | EVENT_DIR matches the scenario line for line |
| logs | all four logs exist and every line parses |
| rx frames | `rx.log` has one line per injected frame per port, no earlier than its event, with the frame's duration (except frames cut by an RXC stop) |
| frames | every response frame matches the model bit for bit, FCS included, in order within its session |
| unexpected frames | no frame that fails to parse, lies on the feed port, or belongs to no range in service |
| missing frames | every range that must be served is complete by the end (see below) |
| buckets | each session's bucket, replayed from the provisioning and the observed starts, never falls below zero |
| cap window | no 100 us window holds more than 51,538 wire bytes of frames started in it, across TX resets as well |
| tx starts | no two ports start frames in the same 8 ns TX cycle, and frames on one port are at least 88 ns apart |
| latency | every qualifying request's first datagram starts within 10 us of its last byte, excluded waits aside, and the first datagrams of qualifying requests on one port start in request order |
| hold | no continuation starts on a port after a qualifying request's last byte and before the first frame of the request's session starts there, unless it belongs to another session and its wire time fits in what is left of 10 us of counted time from that last byte |
| phase sweep | for each `phase_sweep` statement, every step of the sweep holds a qualifying request on its port whose port was busy at the request's header (below) |
| throughput | the rate of each `throughput` statement is reached (only when the scenario has one) |
| readout | only when the scenario has a `readout_bound`: the word reads between two points are within the readout bound of the datagrams started in between, and no datagram was built again or thrown away (below) |
| host reads | every read is answered in order, within the settle tolerance of its time (except around a USB stop), with the expected value where the scenario gives one |
| trace | only when the scenario reads a trace capture: every entry read is an event of the run (below), entries are in time order, the trigger entry and PRE_TRIGGER rule hold, and no event certainly recorded within the span read is missing |
| testbench errors | `tb.log` holds no `ERROR` line |

The bucket replay uses the observed start of each frame, its wire bytes (frame length plus 24), the
session's rate with continuous refill and its depth as the ceiling, and starts full at each accepted commit.
Because the server charges on its microsecond time base, a level below zero by no more than 1.1 us of refill is
attributed to that quantum.

A request qualifies for the 10 us rule when the replayed bucket, less 1.1 us of refill, holds the wire bytes of
its first datagram at the request's last byte. For this test only, every reset of the TX domain charges each
session enabled at the end of its window two frames at the size limit at that time. The server charges a frame
that was handed to a port and not reported done, or one whose cancel was unanswered at the reset, and the
replay charges no cut frame. A later and larger charge can only lower the replayed level, so the replay
never credits the session with tokens that the server did not have. A request whose last byte lies in a TX
reset window or within the time in which its session's rate refills two frames at the size limit after it is
not checked.

A request's first datagram starts with the earliest frame that carries it. A TX reset can cut that frame on the
wire, and the session then sends the datagram again, so a cut frame that starts after the last byte and names the
request in a whole response header (TX reset row of the timing-dependent outcomes) also counts. The latency and
order tests then take the cut frame's start, and the wire bytes that its IPv4 total length gives.

Three waits are excluded from a qualifying request's delay. The first is the rest of the frame under way on its
port at the last byte plus the inter-frame gap. The first datagram of an earlier request on the same port that
starts after the last byte counts as a frame under way as well, for its whole length plus the gap. This includes
the first datagram of a replaced range that starts after its replacement, also for the replacing request of its
own session, whose first frame is dispatched only after that start. The second is
every interval in which the egress cap level replayed from the observed starts is negative. The replay refills 4
bytes per 8 ns up to a ceiling of 3 bytes and charges each start at once, which gives the cap's own level from the
third TX cycle after its decision. The third is the wait for the session's own bucket when another frame of the
session started after the last byte, up to 1 us after the replayed bucket again holds the first datagram.

A qualifying request's first datagram that starts ahead of that of a qualifying request received earlier on the
same port fails, unless the earlier request's first datagram waited for its own bucket. A replaced request is not
checked for latency, so its late first datagram is never out of order. A first datagram waited for its
bucket when another frame of its session started after the request's last byte and left the replayed bucket, less
1.1 us of refill, short of the first datagram. A charge that leaves enough for it costs the request no place. The
specification keeps the request order however many first frames wait. The latency summary gives the number of
requests that had eight or more first frames of their port waiting ahead of them, counted as the accepted requests
of the port that arrived earlier and were still waiting at the request's last byte. A request waits until its
first datagram starts or, if it never sends one, until the last byte of the next request of its session that is
not optional, which replaces it. Requests of one port are accepted in the order in which they arrived, so a
replacement that arrived earlier had been accepted earlier.

The hold test follows the Hold rule of the specification. The hold is in the port's table at least 84 ns
before the request's last byte and stops every start at least 60 ns before it at the pins, so a continuation
that starts after the last byte was started in spite of the hold. The hold counts the time that the latency
test counts, which leaves out the frame under way at the last byte, the port's first datagrams that start after
it, each with its gap, and every interval in which the replayed cap level is negative. The port's own hold clock
leaves out a negative level only while a first frame of the port waits for the cap, so it is at least as strict. A continuation that starts
once 10 us have been counted is not tested. One that starts earlier passes when its whole wire time fits in the
rest of the 10 us, as the port's test at its start requires, so its own negative cap level does not count for it. The test applies to the requests of the
latency test and is skipped for a request with four or more other request frames on its port within 10 us of
its last byte, because a fifth hold takes the place of the newest. The latency test alone cannot show a late
hold on a lightly loaded port, because a full-size continuation holds the cap level negative for 3.1 us of its
12.3 us, which is excluded.

A phase sweep measures, for each qualifying request on its port, where the frame under way at the request's
header (160 ns before the last byte) ends, as the start of the next frame relative to the last byte. Each step
of the sweep must hold one such request. A request counts as held when its first frame starts ahead of the next
continuation of the busy session.

A readout point compares the rise of `history.sram_reads` since the previous point (or since the start) with
the words of the records of the datagrams started in between plus 159 / 8 words a datagram, the larger row of
the words read per datagram in the specification's section Datagram building, because the logs do not say
where a datagram ended. The bound covers each datagram built once, so the point fails when
`session.first_waits`, `session.stale_results` or a reader's `rebuilds` has risen. It also fails, as not judged, when a frame starts within the counter tolerance of
its reads or a core, SRAM or TX reset came before them, because reads and datagrams can then fall on different
sides of the point.

The cap level leaves a TX reset at -1,538 bytes, one maximum frame of debt, so the window bound holds across the
reset and the cap window is checked without an exemption.

A range still unfinished at the end is missing frames unless its session started a frame or received the
request within the tail tolerance before the end, or its replayed bucket could not hold a frame at the size
limit until then.

## Timing-dependent outcomes

| case | resolution |
|---|---|
| records logged in the same microsecond as a lookup | A datagram is built between the request's last byte (first datagram) or the session's previous start (later datagrams) and its own start. It may include any record published possibly before its start, and may stop before any record not certainly published by the earlier bound. NOT_YET, MISSING below the window and the window edge are judged against every newest sequence number possible in that interval. |
| overwrite races | A record may read as written over from the start of the frame whose words could pass its address plus 4 MB (with 1,456 bytes of margin for words of frames that are later dropped), and does read so once that record is certainly published. Between the two, both outcomes are accepted. |
| replaced range | Frames of the replaced range may start until the new request's last byte plus the accept tolerance, so any prefix of its datagrams may have been sent, including none. A first frame that has not started at the replacement is still sent, so the first datagram alone may start later, with the old request's fields, as long as no datagram of a later request of the session has started before it. Core reset and port down windows end it as before. The new range begins with a FIRST datagram. A request that sent nothing by that time is not checked for latency. |
| provisioning | A commit takes effect within the settle tolerance of its write. The range in service ends with any prefix, with frames allowed until then, and its first datagram may start later as in a replaced range. A request within that interval of a change to its session or to the addressing is optional. |
| optional request | An optional request may be served or not. If served, its datagrams are checked as usual, and it need not be complete. |
| core reset | The window runs from the RESET_CTRL write for the settle and reset tolerances, extended past any host write inside it by the settle tolerance. Ranges accepted before it end with any prefix. Requests and feed frames in it may or may not take effect. A datagram built across it may carry any status and any logged records. Records logged before it may afterwards read as MISSING or ERROR. Requests for sessions not provisioned again after it are optional. Reads in it may return 0xDEADDEAD, and counter lower bounds fall to zero after it. |
| SRAM reset | Feed records whose frames ended from 20 us before the window to its end may be dropped (MISSING) or read as ERROR. A datagram built across the window may end early or report ERROR for any record. |
| TX reset | Frames that are under way at some time in the window and fail to parse are cut frames and are ignored, also when they started before the write. A session may resend from the first datagram of any frame that started from 13 us before the window to its end, with FIRST either way on a resent first datagram. The resend may come as late as 20 us after the window plus the time in which the session's rate refills three frames at its size limit, because the reset charges the frames that it may have hidden. A cut frame of at least 62 bytes that holds the Ethernet, IPv4 and UDP headers from the port to a request's client, with a valid IPv4 header checksum, and a response header with FIRST set and the request's session, identifier and first sequence number, started that request's first datagram. When it starts after the request's last byte and ahead of the whole first datagram, the latency and order tests take its start, and it stays out of the frames test. A cut frame whose headers do not parse or do not match is ignored. |
| RXC stop, rx reset | The port is down from the stop (or the write) to its end plus the link tolerance. Frames received on it in that time may be lost. Ranges of its sessions accepted before it end with any prefix. |
| timed frames | A frame that the scenario times to a domain's reset or release (`timed`) must take effect, in or out of any window, and a timed feed frame is never a possible loss of an SRAM reset. A timed request after a core reset finds its session unprovisioned until the session's next commit. |
| latency near a reset | The 10 us rule is not applied to a request whose last byte lies within 10 us before or inside a core, SRAM, TX window, or a down window of its own port or the feed port. |
| USB stop | A read issued within 2 us before the stop may be lost. Every other read must be answered. |
| counter reads | A counter must read between the count of events certainly done by the read time less the counter tolerance and the count of events possibly done by the read time. |

## Trace entries

The expected events are the feed frames that pass port 0 (kind 4, from the frame start plus 58 byte times to the log tolerance after its end), the request frames that pass a client port (kind 2, within the accept tolerance after the last byte), the response frames in `tx.log` (kind 1, within the accept tolerance after the start) and their reader results (kind 3, between the session's previous start and this start). A kind 3 entry that no frame shows is the result of a replaced range, which the session engine takes and discards, when its sequence number lies in the range that a request of its session replaced within the 20 us before the entry or during it. Slot and reader numbers are not tested. The entries' time base is the offset that fits the start microsecond of every kind 1 entry against the frame starts of its port, session and length, and a capture fails when no offset fits them all or when the offsets that fit lie more than 1.4 us apart. An event missing from the span read is excused when an entry of a lower kind shares its microsecond, since one entry is recorded per cycle. The emulator answers trace reads from an ideal unit that records every event at the start of its interval.

## Tolerances

| name | default | meaning |
|---|---|---|
| `log` | 5 us | a feed record is published at most this long after its frame ends |
| `accept` | 3 us | a request takes effect at most this long after its last byte |
| `settle` | 10 us | a register write takes effect at most this long after its event time |
| `reset` | 20 us | a domain reset requested through RESET_CTRL has ended this long after the write settles |
| `link` | 20 us | a port or the bridge is back this long after its clock returns |
| `counter` | 20 us | a counted event is visible in its counter this long after it |
| `tail` | 200 us | activity within this time of the end excuses an unfinished range |

## Counters for `expect model`

| name | count |
|---|---|
| `portP.rx_good` | frames on port P that pass every port check |
| `portP.rx_fcs` | frames on port P with a bad FCS, RX_ER or a runt length |
| `portP.rx_ignored` | frames on port P that fail an address test |
| `portP.rx_malformed` | frames on port P that fail a header, length or content test |
| `portP.tx_frames` | frames on port P in `tx.log`, except those cut by a TX reset, which are not sent to their last byte. A whole frame near a TX reset may be missing, because its DONE can be lost |
| `portP.tx_bytes` | wire bytes of those frames |
| `logger.records` | feed payloads logged |
| `logger.gaps`, `logger.duplicates` | feed payloads logged after a gap, and dropped as duplicates |
| `session.disabled`, `session.wrong_port`, `session.accepted` | request outcomes |
| `session.provisioned` | commits that pass the provisioning checks |
| `session.unexpected` | zero, because no TX event or reader result may go unmatched |
| `history.ecc_corrected`, `history.ecc_uncorrectable` | reads of words with a planted error: one for every datagram that carries the record and every ERROR status for it, and possibly one for a datagram that ends just before it |
| `portP.rx_overflows`, `portP.rxc_losses`, `logger.short`, `logger.long`, `logger.bad_frames`, `logger.sram_drops`, `logger.truncated` | zero without resets, RXC stops of 1.5 to 2.5 us counted or not, feed frames with a bad FCS or RX_ER after a header that passes |
| `history.sram_resets`, `history.reads_lost`, `history.writes_lost`, `history.sram_writes` | SRAM resets requested; lost words, zero without SRAM resets; every word that a published record touches |
| `history.lookups`, `history.sram_reads`, session engine counters 3 to 13, `readerR.*` | from the datagrams in `tx.log`: two lookups a data datagram and one or more a status datagram, at most (B + 159) / 8 word reads a datagram of B record bytes and never more than (size limit - 6) / 8, the larger row of the specification's words read per datagram (section Datagram building), one dispatch, hand-off and start per datagram, one completion per LAST. Exact only in a quiet run (no reset, clock stop, second request of a session or planted error before the read), otherwise lower bounds. A reader counter alone lies in 0 to the total, and the eight readers' counts of one kind, read together, must add up to it |

Any other name with `expect model` fails the host reads group. A scenario maps a name to a counter index with
`counter NAME INDEX`. The scenarios in tests/cases/ share `counters.inc`, which names every counter of the
counter bus: `portP.*` at 8P to 8P + 7, `logger.*` and `history.*` at 48 to 63, `session.*` at 64 to 79 and
`readerR.*` at 80 + 8R to 87 + 8R, each in the order of its unit's counter list.

## Unit tests

`ref_test` first checks the byte utilities against known values (the CRC-32 check value, an IPv4 header
checksum), the frame classification for every fault kind, and the datagram rules on hand-built histories:
packing to the size limit, NOT_YET, the scan limit, a feed gap, the window edge, a reused slot, the frontier at
word granularity, the guard at the overwrite edge and the acceptance of timing-dependent alternatives. The
counter bounds are tested on their own, including the refusal of a counter that the model does not predict. Every datagram that the rules build must
also pass the checker's validation. The history image and the record list must then agree on several thousand
random ranges of a history that leaves the index window and wraps the buffer, and the same comparison must see
a planted change of the size limit. The cap replay must give the level that the specification's Egress cap
section gives, 83 bytes short for 166 ns after an 86-byte start from the ceiling, and must never show a start of
back-to-back 86-byte grants while its level is negative. The emulator grants from the same level, so the
`cap_rate` scenario, whose 97-byte frames fill the cap from five ports, must reach 3.95 Gb/s (4.000 with a
ceiling of 3, 3.880 with a ceiling of 0).

It then takes each scenario in tests/cases/ref/. The emulator's logs must pass the checker, with fixed
latencies and with three sets of random publish, accept and build times within the tolerances, and each
mutation listed in the scenario's `.case` file must fail the named group, or pass where the group is `none`.
A scenario with a `phase_sweep` must also fail the phase sweep group, and no other, once a sweep of 21 us is added.

| mutation | change to the emulated logs |
|---|---|
| `wrong_byte` | one record byte of a data datagram flipped, FCS recomputed |
| `bad_fcs` | FCS of the first frame corrupted |
| `late_first` | a first datagram and everything after it on its port started 12 us later |
| `late_first_last`, `late_first_after_reset` | the same for the last first datagram, or the first one that starts more than 30 us after the RESET_CTRL write, 25 us later |
| `first_order` | two first datagrams of different sessions that follow each other on one port change places |
| `burst_order`, `burst_order_late` | the first datagrams of port 1 re-timed 1.2 us apart, and the last two that follow each other whose earlier request had fewer than eight earlier first datagrams not started at its last byte change places, or the first two whose earlier request had eight or more |
| `missing_frame` | the last datagram of a range removed |
| `extra_frame` | a copy of the last frame sent 50 us later |
| `same_cycle` | two ports start in one TX cycle |
| `hold_break` | the first full-size continuation that follows a request's first frame on its port moved to 320 ns after the request's last byte |
| `bucket_overdraw` | a session's third frame moved up to right after its second |
| `cap_overdraw` | every port sends back to back |
| `clear_first`, `drop_first` | FIRST cleared on, or removal of, the first datagram of a session's second request |
| `late_old_first`, `late_old_first_wait` | the first datagram of a replaced range moved to 500 ns after the replacement's deadline, with its later datagrams removed and the frames ahead of it moved up into its place (must pass), and then the replacing request's first datagram delayed 10.5 us more |
| `late_old_continuation`, `old_first_after_new` | the same with the replaced range's second datagram kept behind its first, or with its first datagram after that of the replacing request |
| `status_count`, `status_reason` | a status datagram's count decremented, or its reason changed |
| `resend`, `late_resend`, `cut_frame`, `cut_before` | after a TX reset, a frame sent again 1 us or 60 us after the write, a cut copy of it, or a frame under way at the write cut there and sent again (all must pass) |
| `cut_first`, `cut_first_other`, `cut_first_checksum`, `cut_first_short` | a first datagram under way at the write to RESET_CTRL cut 500 ns after it and sent again in full 6 us later, with the frames behind it (must pass), and the same with the cut frame naming another request identifier, with a wrong IPv4 header checksum, or cut after 61 bytes |
| `drop_rx`, `tb_error`, `host_value`, `host_value_last`, `host_missing`, `late_read` | an rx line removed, an `ERROR` line added, the first or the last read value changed, a read removed, a read answered 30 us late |
| `extra_reads`, `model_reads`, `rebuilt`, `readout_busy` | the last readout point's `history.sram_reads`, or the last one compared with the model, raised by 21 words a datagram, its `reader3.rebuilds` raised by one, or the last frame moved to the time of its reads |

A mutation passes its test only if the run got past the scenario, events, logs and rx frames groups, unless
one of those is the group named. Fixed logs in tests/cases/ref/NAME/VARIANT/ (kept as `tx.in`, `rx.in`,
`host.in` and `tb.in`, and copied into the build directory under their log names) must fail exactly the groups
listed in their `expect` file, one per line (or `pass`): correct logs, a wrong byte, a late first frame, a
missing frame, a bucket overdraw, missing logs and an unparsable line. Finally a changed event file must fail `events`, and an unreadable scenario must fail every group.

## Limits

The tolerances are the model's assumptions about the design's latencies, not figures of the specification,
and a scenario can change them. Where the specification does not say which counter a faulty frame reaches, the
model decides: a wrong version and IHL byte, a fragment, and a feed payload outside its limits count as
malformed, and a runt counts as an FCS error. These choices affect only counter reads.

The model treats every record as free of ECC errors except those that a scenario plants with `ecc_error`. The checker's record
list does not model a tag alias (a slot holding a sequence number 2^24 away, which the image reports as
ERROR), so the checker accepts an ERROR status only around an SRAM or core reset or for a record logged before
a core reset.

The bucket replay starts full at the write time of a commit, so a frame of the same session inside the settle
tolerance of its own commit can be misjudged. The cap window is judged in testbench time, so a positive
oscillator offset in a scenario at the cap makes a compliant design exceed it by the offset.

A request replaced or provisioned before its first datagram started is not checked for latency. Its first datagram
counts as late when it starts after the replacing request's last byte plus the accept tolerance or after the commit
plus the settle tolerance, the times that end the rest of its range. One that starts earlier is checked. Two requests of one session with the same identifier and range
within the accept tolerance of each other may be matched to the wrong one, and so may a late first datagram of a
replaced range that is followed by the first datagram of a replacing request with the same fields.
A range that stalls is reported only when the stall began more than the tail tolerance before the end, so
scenarios leave the traffic room to finish.

Two full-size first frames on one port cannot both start within 10 us of requests that arrive together, because
the second waits 12.3 us of wire time. The checker counts that wait as a frame under way. A first datagram that
waits behind an earlier request's first datagram which has not been identified (a resend after a TX reset, or a
request replaced before it sent anything) gets no such allowance. Where an earlier request's first datagram was cut
by a TX reset and sent again, only the frame sent in full counts as under way, and the cut frame only while it is
under way at the last byte.
