Retransmission server specification
===================================

The retransmission server logs every packet of the gateway feed into a circular history and serves range
requests for it. The feed arrives on port 0. Client sessions send requests on ports 1 to 5, and the server
answers each request with datagrams that carry the requested records, paced by the session's token bucket and
by a global egress cap. The history holds 4 MB of byte-packed records and the index covers the last 16,384
sequence numbers. Up to 1,024 sessions are provisioned by the host through the register bus.

The chip form runs the core at 1 GHz with on-chip history banks. The prototype on the LFE5U-85F-8BG756 runs the
core at 50 MHz, keeps the history in two external 512K x 36 synchronous SRAMs and runs the six ports at their
real line rate of 1 Gb/s. Both forms are built from one source, and everything in this specification holds for
both unless a section names one form. Times in core cycles are given for the 50 MHz prototype.

All multi-byte fields are big-endian. Byte 0 of a 64-bit word is held in bits [63:56].

Data path
---------

A feed frame is received by port 0, crosses into the core and is appended to the history by the feed logger,
which then publishes the record's index entry. A request frame is received by a client port, reduced by the
port to a request descriptor and passed to the session engine, which checks it against the session table and
marks the session pending. The session scheduler hands datagram jobs to eight range readers. A reader looks up
the index, reads records through the bank arbiter, writes them directly into a TX slot of the session's port
and reports the result. The header writer then writes the frame's headers into the same slot, and only then does
the session engine see the result. It hands the frame to the port with the first microsecond at which the
session's bucket holds it, and the port starts it when the egress cap grants it.

Formats
-------

Frames
~~~~~~

Frames are Ethernet II without VLAN tags. On the wire a frame carries 7 bytes of 0x55, the SFD 0xD5, the frame and
its FCS. A received frame may carry any number of 0x55 bytes before its SFD, including none. In this specification
the frame length counts the destination MAC address through the last payload byte and excludes the FCS. The wire
bytes of a frame are its frame length plus 24 (FCS 4, preamble and SFD 8, inter-frame gap 12). Every bucket, the
egress cap and the TX counters count wire bytes.

Feed frame
~~~~~~~~~~

A feed frame is accepted when all of the following hold. The destination MAC address is not tested.

* ethertype 0x0800, IPv4 version 4 and IHL 5, MF clear and fragment offset 0, protocol 17,
* a valid IPv4 header checksum,
* UDP destination port equal to the feed port (UDP_PORTS[31:16]),
* UDP length equal to 8 plus the payload length and consistent with the IPv4 total length,
* a payload of 8 to MAX_FEED_PAYLOAD bytes (MAX_FEED_PAYLOAD is at most 1,450),
* a good FCS.

The UDP checksum is not tested. The payload is the gateway packet and begins with its 64-bit sequence number.

.. table:: Classification of received frames

   ======================================================= ===================== ==================
   frame                                                   port 0                ports 1 to 5
   ======================================================= ===================== ==================
   bad FCS or RX_ER                                        FCS error             FCS error
   ethertype, protocol, UDP port or address mismatch       ignored               ignored
   header checksum, IPv4 version or IHL, fragment, length  malformed             malformed
   payload below 8 or above MAX_FEED_PAYLOAD bytes         malformed             not applicable
   request version, type, session or count out of range    not applicable        malformed
   ======================================================= ===================== ==================

A frame that fails several tests is counted once, under the first row that applies. The address test of a
client port compares the destination MAC address with the port's own address (PORT_MAC of that port) and the
destination IP address with SERVER_IP. Bytes after the IPv4 total length (Ethernet padding) are ignored on every
port, so a request frame that carries such bytes is taken and served.

Sequence rule of the feed logger. The first accepted packet after a core reset sets the newest sequence number.
A packet whose sequence number is newest + 1 is logged. A larger sequence number is a gap, which is counted and
logged. A sequence number at or below newest is dropped and counted as a duplicate. Sequence numbers are
compared as unsigned 64-bit numbers and do not wrap. Once 2^64 - 1 has been logged, every packet is a duplicate
until the next core reset.

History record
~~~~~~~~~~~~~~

A record is a 16-bit payload length followed by the payload. Records are packed byte after byte, without
alignment, into 64-bit words. Each record is written at a monotonic byte address ``maddr`` of 25 bits, which is
3 lap bits above the 22-bit byte address of the 4 MB history. The word address is ``maddr[21:3]`` and the bank
is ``maddr[3]``, so consecutive words alternate between the two banks.

Index entry
~~~~~~~~~~~

The index has 16,384 entries of 36 bits. The entry of sequence number s is at slot ``s[13:0]``.

======== ===============================================
bits     field
======== ===============================================
35       valid
34:25    tag, ``s[23:14]``
24:22    lap bits of the record's ``maddr``
21:0     byte address of the record's ``maddr``
======== ===============================================

Three lap bits are enough, because the index spans at most 16,384 records of at most 1,452 bytes, which is
23,789,568 bytes and less than the 33,554,432 bytes of the ``maddr`` range. The record's length comes from its
own prefix.

Request datagram
~~~~~~~~~~~~~~~~

The UDP payload of a request is exactly 20 bytes, so its UDP length is 28 and its IPv4 total length is 48.

====== ===========================================
bytes  field
====== ===========================================
0      version 0x01
1      type 0x01
2-3    session, 0 to 1,023
4-7    request identifier
8-15   first sequence number
16-17  count, 1 to 65,535
18-19  reserved, ignored
====== ===========================================

The range is first to first + count - 1 modulo 2^64, so a range that passes 2^64 - 1 continues at 0 (a NOT_YET
for a range from 2^64 - 2 with a count of 8 runs to 5). The reply address of the request is its source MAC
address, source IP address and source UDP port.

Response frame
~~~~~~~~~~~~~~

Every response is one frame with the fields below. The UDP payload is the 20-byte response header followed, in
a data datagram, by whole records copied verbatim from the history, length prefix included. A status datagram
carries no records. A response frame is 62 to 1,514 bytes long, so it never needs padding, and takes 86 to
1,538 wire bytes.

====== ==========================================================
bytes  field
====== ==========================================================
0-5    destination MAC address, the reply MAC address
6-11   source MAC address, PORT_MAC of the sending port
12-13  0x0800
14     0x45
15     0x00
16-17  IPv4 total length, 28 + UDP payload length
18-19  identification 0x0000
20-21  0x4000 (DF set, offset 0)
22     TTL 64
23     protocol 17
24-25  IPv4 header checksum
26-29  source IP address, SERVER_IP
30-33  destination IP address, the reply IP address
34-35  UDP source port, UDP_PORTS[15:0]
36-37  UDP destination port, the reply UDP port
38-39  UDP length, 8 + UDP payload length
40-41  UDP checksum 0x0000 (not computed, which UDP over IPv4 allows)
42-61  response header
62-    records (data datagram only)
====== ==========================================================

The IPv4 header checksum is the ones' complement of the ones' complement sum of the ten 16-bit words of bytes
14 to 33 with bytes 24 and 25 taken as zero.

Response header
~~~~~~~~~~~~~~~

====== ==================================================================================
bytes  field
====== ==================================================================================
0      version 0x01
1      type, 0x02 data or 0x03 status
2-3    flags. Bit 0 FIRST, bit 1 LAST, bits 11:8 reason (status only), other bits zero
4-5    session
6-7    count. Data: records in the datagram. Status: sequence numbers reported
8-11   request identifier
12-19  first sequence number. Data: that of the first record. Status: the first one reported
====== ==================================================================================

========= ====== =====================================================================
reason    value  meaning
========= ====== =====================================================================
NOT_YET   1      newer than the newest logged sequence number
MISSING   2      older than the history, overwritten, or lost in a feed gap
ERROR     3      uncorrectable ECC error, SRAM reset, or embedded sequence number mismatch
TOO_LARGE 4      the record does not fit a datagram at the session's size limit
========= ====== =====================================================================

FIRST is set in the first datagram sent after a request is accepted. LAST is set in the datagram with which
the range is complete.

Sessions and requests
---------------------

Provisioning
~~~~~~~~~~~~

The host writes SESS_INDEX, SESS_CFG, SESS_RATE and SESS_DEPTH and then SESS_COMMIT (see the interface
document). The commit checks the values in the order below and rejects the first one that fails with its
result code. A rejected commit changes nothing.

====== ============ ==================================================================
result name         accepted values
====== ============ ==================================================================
0      ok
1      bad port     port 1 to 5
2      bad size     size limit (UDP payload bytes) from MAX_FEED_PAYLOAD + 22 to 1,472
3      bad rate     rate 1 to 65,535
4      bad depth    depth at least size limit + 66
====== ============ ==================================================================

The checks apply to a disabled session as well. The rate is in wire bytes per microsecond with 8 fraction bits,
so one unit is 1/256 byte/us (31.25 kb/s) and 65,535 units are 2.048 Gb/s. The depth is in bytes, at most
1,048,575. The smallest depth is the wire bytes of a frame at the size limit (42 bytes of headers, 24 bytes on
the wire). The size limit range makes sure that a record of MAX_FEED_PAYLOAD bytes (1,452 bytes with its
prefix) fits a datagram together with the 20-byte response header.

An accepted commit writes the session's configuration, sets its bucket full (level = depth, at the current
microsecond), starts a new generation and drops any pending range and prepared frame of the session, as a
replacing request does (below).

Request descriptors
~~~~~~~~~~~~~~~~~~~

A client port reduces each request frame that passes the frame tests to a descriptor of 221 bits (its port,
source MAC address, source IP address and UDP port, session, request identifier, first sequence number and count)
and holds it in one register until the request parser has taken it. The next request frame waits in the port's
crossing FIFO until then. The descriptor goes to the parser in four beats of 56 bits, lowest bits first, each with
its own valid and ready handshake, so that each port runs 58 signals to the parser rather than the whole
descriptor.

A descriptor is served only if its frame started after the port's RX domain last left reset. When the port's
RX crossing is reset (a reset of the RX domain, including RXC loss, or of the core), the port withdraws a held
descriptor of which the parser has taken no beat, and the parser gives up its grant of that port. A descriptor
that is being taken when the port goes down is taken to its last beat and dropped by the parser, which drops
every descriptor whose port was not up in one of its beat cycles.

The parser grants one port at a time, round robin over the ports that are up, and takes its four beats in four
cycles. In the next cycle it writes the assembled request into one of its four entries for the session pipeline
and can grant the next port. An entry is freed when the session pipeline commits the request, about ten cycles
after it was written, so four entries let the parser take one descriptor every five core cycles (10 M
requests/s). Five ports that each receive request frames back to back (86 wire bytes, 0.688 us each) bring 7.3 M
requests/s. When all five ports hold a request, the last one is granted 20 cycles after the first.

Request rules
~~~~~~~~~~~~~

A request that passes the frame tests is checked against its session.

* A disabled session drops it, counted as disabled. An unprovisioned session counts as disabled.
* A request received on a port other than the session's port is dropped, counted as wrong port.
* Otherwise it is accepted. The reply address, the request identifier and the range are stored, the session
  becomes pending with a first frame due, and any range in service is replaced.

Replacing a range discards the session's prepared continuation, whether it is still being built or waiting for its
hand-off, and withdraws a continuation that has been handed to the port and not started. A discarded frame is
never charged. A first frame that has not started is kept, whether it is being built, waits for its hand-off or
has been handed, so that its build is never lost to the port's later first frames (section The 10 us rule). A
first frame being built is finished with the fields of the request that it answers and tested against the bucket
(section First and continuation frames). If the bucket holds it, it is handed to the port and sent and charged
like any frame, and if not, it is discarded. A kept frame that waits for its hand-off or has been handed is sent
and charged. A frame already under way finishes and is charged. A handed continuation is withdrawn with a cancel.
The port answers "discarded" (CANCELLED) if the frame never started and no grant of the egress cap for it can
still arrive, or "already granted" (START) if the cap has granted it, and then the frame is sent and charged like
any started frame (see TX side). The session's new first frame is dispatched only after the answer, or after the
kept frame's START or discard, and its request keeps the place in its port's first-frame list that it took when it
was accepted (section First and continuation frames). A request for a session whose range is complete starts a new
range in the same way. A provisioning keeps a first frame only when it leaves the session on the same port. One
that moves the session discards the frame like a continuation (made stale, withdrawn or cancelled), because the
session's next first frame on the new port would otherwise wait for the frame to start on the old one, and every
first frame of the new port would wait behind it.

Datagram building
~~~~~~~~~~~~~~~~~

Each job builds exactly one datagram for one session, starting at the session's next sequence number
(``next_seq``). The reader first looks up ``next_seq`` in the index (the dispatch check) and samples the newest
sequence number in the same lookup.

A data datagram holds consecutive records from ``next_seq`` whose embedded sequence number equals the expected
one, as many whole records as fit in size limit - 20 bytes. It stops at the end of the range, at the newest
sequence number sampled by the dispatch check, before a record that fails a check and before a gap (an embedded
sequence number ahead of the expected one). Records that are published after the dispatch check belong to the
next datagram, because a word read earlier can hold stale bytes of a record published since.

When the record at ``next_seq`` cannot be sent, the datagram is a status datagram.

========= ==================================================================================================
reason    sequence numbers covered
========= ==================================================================================================
NOT_YET   ``next_seq`` to the end of the range, and the range ends
MISSING   the run of missing sequence numbers from ``next_seq``. Below the index window the run extends to the
          window edge. Otherwise it covers up to 64 consecutive missing index entries (the scan limit). The run
          is capped at the end of the range and at 65,535
ERROR     one sequence number
TOO_LARGE one sequence number
========= ==================================================================================================

A range partly outside the history is therefore served as status datagrams for its old part (MISSING), data
datagrams for the part held, and one status datagram for its new part (NOT_YET). A record that cannot fit a
datagram at the session's size limit, which can happen after MAX_FEED_PAYLOAD is raised, is reported as
TOO_LARGE and skipped, so it never stalls a reader.

Post-read check. After the last read of a datagram is granted, the reader checks the datagram's bytes again with
a post-read check lookup (see Availability). It names the first record by the ``maddr`` that the dispatch check
returned, with a span of the bytes of the records taken (2 for a status datagram built from read data). The
check does not test the index window, so a record that leaves the window of 16,384 sequence numbers while it is
read is still sent. If the answer is not OK, the frame is discarded and the reader builds the same job again
from ``next_seq``, whose dispatch check then reports the lost part. The rebuild takes at most one record, and a
LOST answer to its check makes it an ERROR status for that sequence number. An uncorrectable ECC error or an
embedded sequence number mismatch in record k ends the datagram before record k when k > 0, and makes the
datagram an ERROR status for that sequence number when k = 0. A read answered with the error flag after an SRAM
reset is treated as an uncorrectable error. A read request stays up with its address and tag until it is
granted, also once the parser needs no more words, and the post-read check waits for it.

First-frame priority. A first frame's job carries a budget (``job.budget``), the session bucket's level in whole
bytes at dispatch, saturated at 2,047. A continuation's budget is 0. While the wire bytes of the frame so far
(its headers and the records taken, plus 24) stay within the budget, the reader asks for priority at the index,
at the bank arbiter and on the write path into the TX slots. Once a record takes the frame past the budget, the
bucket cannot send the frame at once, and the reader drops to ordinary priority for the rest of the build. A
budget below 86 gives no priority at all. A rebuild after a failed post-read check starts again with priority,
and a continuation frame never has it. The reader's priority flag is a register. It is set in the first cycle of
the build and falls one cycle after the record that takes the frame past its budget. On the write path into a
port's TX slots, readers with priority are served ahead of the others and round robin within each class, so a
first frame is never slowed by a continuation being written to the same port. The header writer's words always
ask with priority, so a first frame's words can alternate with the eight header words of a continuation frame of
its port.

Read lead. The reader parses its records as their words leave the reorder buffer, one word per cycle, and it
decides on a record once it holds the word in which the record starts and the two after it. It issues reads
ahead of the parser, one per bank and cycle, and the reorder buffer holds 32 words. The words up to two past the
one in which the next record starts are needed, and reads run at most 16 words (the lead) past them. The lead
covers the read round trip, so a frame of short records is still read at one word per cycle. Without
first-frame priority the reads also stay within 8 words of the end that the records still allowed would reach if
each were 10 bytes, the smallest record, so a datagram that ends at its range end or at the sampled newest reads
at most 8 words past its records. Once the last allowed record is taken, reads stop at its last word, and they
never pass the words of the size limit. A first frame keeps the 8-word limit for its last allowed record only,
because under that limit each record waits one read round trip for the parse of the one before it. The limit
lags the parser by one cycle, which can only hold reads back.

Words read for one datagram whose records take B bytes (a record dropped for an uncorrectable error counts in
B), and never more than (size limit - 6) / 8:

======================================================================================== ================
datagram                                                                                 words read
======================================================================================== ================
ends at its size limit, or at its range end or the sampled newest without first-frame    (B + 78) / 8
priority or with one record
ends before a gap, a failed check or a record that does not fit, or is a first frame of  (B + 159) / 8
two or more records that ends at its range end or the sampled newest
======================================================================================== ================

The reader testbench counts every build's reads against this table. Its case ``early`` builds datagrams that
end at each of these points, and its case ``speed`` builds full frames of records of 8 to 1,450 bytes, ended by
the size limit and by the count. At a read latency of 12 cycles a first frame took 208 to 222 cycles and a
continuation 208 to 257, the most for eight records of 178 bytes that end at their count. Before the lead was
limited every frame took 208 to 213 cycles, and a datagram of three words that ends at its range end read 31
words.

History
-------

Logging
~~~~~~~

The logger keeps the partial last word of the history in a register and writes only whole words. When the next
record's bytes fill the partial word, the logger writes that word again, with the earlier record's bytes
unchanged. Its words enter the write queue of their bank (section Bank arbiter) in bursts. A burst ends with
its eighth word or with the record's last word, and the bank arbiters grant none of its words before it has
ended. A record is published (index entry written, newest sequence number advanced) in the cycle after its
last word write is granted, which is the first cycle in which both write queues are empty. A lookup that
answers OK is therefore always ordered after every write of the record. The logger starts a record only once
its feed frame has ended and passed its tests. Outside resets and the index clear, a record is published at
most 1.2 us plus 26 ns per word that it touches after the frame's last byte at the RX pins, or after the
publish of the record before it when that is later.

``frontier`` is the ``maddr`` just past the highest word whose write has been granted. It is word aligned,
advances at the grant and never moves back, also not when the logger rewinds after a dropped record. A word
write therefore counts as an overwrite of the whole word, including the bytes of the partial word beyond the
last byte written, which hold the oldest record's bytes from the previous lap.

The index is held in 16 parts of 1,024 entries, selected by ``slot[13:10]``. After a core reset all parts are
cleared at once in 1,024 cycles (20.5 us). A 1 Gb/s feed brings at most 320 words in that time, which the ingest
buffer of 512 words holds, so the feed is not stalled. Until the clear has ended, lookups answer NOT_YET and no
record is published.

Availability
~~~~~~~~~~~~

A lookup of sequence number s with span n (the bytes from the record's start that the reader has read or will
read, 2 at the dispatch check and in a MISSING scan) answers one of the verdicts below, tested in this order.

======== ================================================================================================
verdict  condition
======== ================================================================================================
NOT_YET  nothing logged since the core reset, or s above newest
MISSING  s below newest - 16,383, or the entry is invalid, or its tag differs from ``s[23:14]``, or the
         record is not intact, or it lies within the guard
LOST     some byte of [a, a + max(n, 1)) lies in the SRAM loss window
OK       otherwise
======== ================================================================================================

With a = the entry's ``maddr`` and all arithmetic modulo 2^25, the record is intact when
frontier - a <= 4,194,304 and frontier - a >= n. The first test finds the record overwritten, and the second
makes sure that every byte of the span has been written. The record lies within the guard when
frontier - a > 4,194,304 - 65,536 = 4,128,768. The guard keeps a datagram from starting with a record that the
logger is about to overwrite. At the full feed rate of 125 MB/s the logger needs about 524 us to write 65,536
bytes, far longer than a datagram takes to read.

A post-read check is a lookup with ``ix_req_check`` set. Its ``ix_req_seq[24:0]`` carries the ``maddr`` a of the
datagram's first record as the dispatch check returned it, and the higher bits are ignored. It tests the bytes
[a, a + n) alone. The verdict is MISSING when they are not intact by the rule above, LOST when some byte of
[a, a + max(n, 1)) lies in the SRAM loss window, and OK otherwise. The index window, the entry, its tag and the
guard are not tested, and the lookup returns a as its address. The check follows the bytes rather than the
sequence number, because the index entry can change between the two lookups (its slot reused by a sequence
number 16,384 higher) while the bytes already read stay intact.

A stale index entry can carry the right tag only after a feed gap of 2^24 or more sequence numbers. Its record
then fails the embedded sequence number check and is reported as ERROR.

Lookups. Each reader has one lookup entry in the index. ``ix_req_ready`` is a register that is high while the
entry is empty, so a lookup is taken in any cycle in which ``ix_req_valid`` and ``ix_req_ready`` are both high.
The lookup arbiter grants one entry per cycle, entries with priority first and round robin within each class,
and loads the granted request into a register that addresses the index parts in the next cycle. The verdict
uses newest, ``frontier``, the loss window and a publish to the same slot as they are in that read cycle, and
it reaches the reader five cycles after its lookup was taken. A reader can therefore present a lookup every two
cycles, and a MISSING scan of 64 entries takes at least 128 cycles. The hold of the section SRAM loss window is
registered before the arbiter. A lookup granted in the cycle in which the hold rises reads one cycle later,
and a lost word enters the window no earlier than four cycles after its bank is seen down, so that lookup
sees the same window as one made before the bank went down.

SRAM loss window
~~~~~~~~~~~~~~~~

A reset of the SRAM domain discards the granted commands still in the bank command FIFOs. The history store
reports write completions back to the logger in order. At the reset, every outstanding command returns with
the error flag. Read responses go back to their readers. For writes, the logger holds a loss window
[from, to) in ``maddr`` terms. It runs from the start of the oldest word whose write came back with the error
flag to the end of the newest one, but never past the logger's restart point, which is the first byte of the
record dropped at the reset, or the end of the last record when none was being logged. A word that lies wholly
at or beyond the restart point is left out. A window still held is merged with the new one into a single window
that covers both and the bytes between them. While the window is held, its start is moved up so that it never
lies more than a history (4,194,304 bytes) behind ``frontier``, because every byte further back reads as
MISSING anyway. Its distance from ``frontier`` therefore stays within the ``maddr`` range when resets of the
SRAM domain follow each other less than a history apart, and the window still covers every byte that was lost
within the last history. Records that overlap the window read as LOST until ``frontier``
has passed ``to`` by a whole history (4,194,304 bytes), after which they read as MISSING anyway. Lookups are
held while a bank is down and writes granted to it are still without a response, and until the last of those
responses has entered the window, so no lookup sees an incomplete window.

A record still being logged at the reset is dropped, not published, and counted. The logger rewinds to the
dropped record's first byte, with the partial word as it was when that record began, so that the next record
overwrites the dropped one. A dropped record must not stay in the byte stream, because its length prefix and
embedded sequence number (that of the next expected packet) are already written, and a reader streaming on from
the previous record would take it for that sequence number. The window ends at the restart point because every
byte from there on is written again by later records, and the record written over the dropped one therefore
does not read as LOST. ``frontier`` keeps its value over the rewind, because the dropped record's granted
writes did overwrite the old bytes up to it.

ECC
~~~

Each 64-bit word is stored with a (72,64) SECDED code in the four spare bits of each SRAM. A single-bit error is
corrected and counted. A double-bit error is counted and makes the record an ERROR. The chip form uses the same
code in its 72-bit macros.

Only reads of words written since the core reset are counted, because reads run ahead of the newest record
(section Datagram building) into words that can still hold their power-up contents. A word counts as written
once ``frontier`` has passed it, that is when it lies behind ``frontier`` in the first lap after the core reset,
and always once ``frontier`` has gone round the history. The bank arbiter decides this at the read's grant, in
order with the logger's writes, and the read's bank tag carries the result. The rule is exact as long as no
write is lost. A write lost at a reset of the SRAM domain leaves its word with older contents, which are
power-up contents in the first lap, so no error is counted from the return of a lost write until ``frontier``
is a whole history (4,194,304 bytes) past the point it had then reached. By that time every word has been
written again. Errors in that time, and errors in words written before the last core reset and not since, are
not counted.

Bank arbiter
~~~~~~~~~~~~

Each bank grants at most one access per core cycle, so the two banks together grant at most two. A requestor
may present one request to each bank in the same cycle. The order within a bank is the logger first, then the
readers with first-frame priority in the order in which they raised it, then the other readers round robin.
Grants of one bank execute in grant order. There is no order between the banks, and none is needed, because
a record's publish follows all its grants and every reader read is ordered after the publish that it relies
on.

The arbiters decide on registers alone, and every grant loads a register in the history store. Each reader has
one entry of two places per bank. The arbiter sees only the head, and the second place refills the head at its
grant. ``rd_ready`` is a register that is high while the second place is free, so a read is taken in any cycle
in which ``rd_valid`` and ``rd_ready`` are both high, and a reader can present one read per bank in every
cycle. With a single place a reader could issue only one read per bank every two cycles. That is one word per
cycle, the rate of its write path into the TX slots, with nothing left to catch up after a cycle lost to the
logger or an older first frame, and a first-frame reader beside seven busy readers and the feed at line rate
read 0.886 words per cycle in the unit case ``stream``. With two places it read 1.692, which is the share
that the logger leaves (section The 10 us rule), and its reorder buffer fills ahead of its writes. The second
places take 16 x 27 flip-flops. The first-frame flag is registered as well. The logger
has a write queue of four words per bank, and a bank requests for the logger while its queue holds a word of
an ended burst. A grant loads the bank's command stage of two entries, which presents the command on
``bank_cmd_*`` until ``bank_cmd_ready``. The arbiter grants only while the stage will have room in the next
cycle, which it knows from a register, so ``bank_cmd_ready`` reaches the stage alone. A read takes two cycles
more than a direct grant, one in the head of its entry and one in the stage.

A post-read check of a reader is not granted by the index while that reader has a read in either place of an
entry. Its
``frontier`` is then sampled after the grant of every read that it covers, as the ordering rules require. A
reader presents its post-read check no earlier than the cycle after its last read is taken.

Bursts. Eight consecutive words alternate between the banks, so a burst puts up to four words in each write
queue, and each bank grants them in consecutive cycles ahead of every read. They reach each bank's command FIFO
as a run, and both runs are present together. A record that is dropped at an SRAM reset is taken out of the
write queues as well, because its words are written again after the logger has rewound.

Wait of a continuation read. Let a read of a reader without first-frame priority wait W cycles in the head of
its entry. A read in the second place waits for the head's grant first.
In every cycle in which the bank's stage has room the bank grants one request, so W = S + F + L + R, where S
counts the cycles without room, F the grants to first-frame readers, L the grants to the logger and R the
round-robin grants to other readers. The round-robin pointer moves past every winner, so R is at most 7. The
write queue holds at most 4 words when the wait begins, and the logger adds at most one word per cycle. Its
words alternate between the banks except where a record's last word is written again as the next record's
first, which at least three cycles separate, so at most W / 2 + 1 of them go to one bank, and L is at most
W / 2 + 5. Together W <= S + F + 12 + W / 2, so

   W <= 24 + 2 (S + F).

The chip form has S = 0. F is bounded only by first-frame traffic. A reader keeps first-frame priority for at most
the wire bytes of its budget, and at most one first frame per port has the priority at a time, so F is at most the
reads of five first frames while a new first frame cannot start on a port. The unit testbench and a check that the
top-level testbench can bind into the history store assert the bound, together with at most seven round-robin
grants to others. In the unit run ``saturate`` (eight readers, two of them with first-frame priority in 30% of
their cycles, feed at line rate) the longest wait was 64 cycles, and 15 cycles among waits without stalls and
first-frame grants. First-frame readers take more grants since they present a read in every cycle, which lengthens
the waits that F counts.

SRAM controller
~~~~~~~~~~~~~~~

In the FPGA form each bank grant becomes one command in that bank's crossing FIFO into the SRAM domain. The
controller keeps the order of the commands of each bank, so the SRAM executes them in grant order, and it
interleaves the two banks freely. It inserts one idle cycle at every change of bus direction, from read to write
and from write to read, to keep the SRAM's and the FPGA's drivers apart (Retransmission server interface, section
SRAM interface). A read returns its word and tag once both SRAM halves have delivered their 36 bits. A write is
reported complete only once both halves of its data have been driven onto the bus, so a write that a reset of
the SRAM domain cuts before both halves were driven returns with the error flag and enters the loss window. All
crossing FIFOs of a bank share one reset, so such a reset discards the commands and halves in all of them
together.

Scheduling and pacing
---------------------

Session bucket
~~~~~~~~~~~~~~

Each session has a bucket level in bytes with 8 fraction bits. It refills at the session's rate up to its depth
and is charged the wire bytes of a frame when the frame starts on the wire, at the start time that the port
reports (a microsecond of ``now_us``). A frame is handed to its port with ``earliest_us``, the first whole
microsecond at which the bucket holds the frame's wire bytes, rounded up so that it is never early. The port
does not start the frame before then.

As a consequence the wire bytes of a session's frames that start in any interval of length T microseconds are
at most depth + rate x (T + 1) bytes. The extra microsecond covers the rounding of start times to the
microsecond. The rate and depth bound a session's frames from above only, and how close a session comes to its
rate is not specified.

A session has at most one frame between dispatch and its start on the wire.

First and continuation frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A first frame (the first datagram of an accepted request) is dispatched without a due test, ahead of every
continuation, round robin over ports. A port has two turns for first frames. A first frame holds one from its
dispatch until the port takes its hand-off, so two first frames of a port can be built at once, and the next one is
built while the earlier ones wait in the port or are on the wire. The younger of two first frames being built asks
the index, the banks and the port's TX write path without a first frame's priority until the older one has been
handed to the port or made stale, so the older one is built as fast as if it were alone. The younger one takes what
the older leaves, and is partly built when it gains the priority. A first frame's job carries its budget, the
bucket level at dispatch. The reader cuts the frame at the record that takes its wire bytes past the budget, and
reports the wire bytes up to the end of that record. A budget below the 86 wire bytes of an empty datagram cuts a
data datagram before its first record. A status datagram is never cut. When a frame is built, its exact wire bytes are known. If the
bucket holds them, it is handed to the port. If not, or if the frame was cut, the frame is discarded (never
charged, ``next_seq`` unchanged), its slot is freed and the session waits until its bucket holds that length, and
then the frame is built again. A frame that its bucket did not hold at dispatch thus takes the port's TX write path
only for the records within its budget. Such a request is not subject to the 10 us limit, because its bucket did
not allow it. A replacing request or a provisioning of its session leaves a first frame that has not started as it
is (section Request rules). A first frame that is made stale while it is built, by a port drop or a TX reset, gives up its turn at
once, in the operation that makes it stale. Its reader still finishes the
frame into its slot, which stays reserved until the reader's result is taken, but from the second core cycle after
the frame is marked stale the reader asks the index, the banks and the port's TX write path without a first frame's
priority, so the port's other first frames go ahead of it.

First frames of one port are dispatched in the order in which the session pipeline accepted their requests. A built
first frame enters the port's hand-off queue, which presents it only while no first frame of the port dispatched
before it is still being built or waits for its hand-off, so the port takes first frames in the order of their
dispatch. The port starts them in the order in which it took their descriptors (section TX side), so a later
request never overtakes an earlier one on the same port, however many wait. Each port keeps a list of the sessions
whose first frames wait for dispatch, in acceptance order. An accepted request places its session at the tail, and
a replacing request removes the session's earlier place first, so a session holds at most one place. Only the head
of the list is a first-frame candidate. A head that cannot be dispatched yet, because an older frame of its session
has not started, keeps its place, and the port dispatches no first frame until that frame is answered (section
Request rules). A handed continuation is answered by its cancel's answer, which takes the cancel round trip, and a
kept first frame by its START or its discard for its bucket. A kept first frame is always on the session's own
port, because a provisioning that moves the session keeps nothing, so it is an earlier first frame of that port.
A session leaves the list when its first frame is dispatched, when the session is provisioned (which includes
disabling it) and when its port drops its sessions. A first frame discarded for its bucket takes a new place at the
tail when its bucket holds the wire bytes that its result reported (up to the end of the record at which a cut frame
was cut), behind every request accepted meanwhile. A TX recovery returns the first frames that it restores and those that
were being built to the head of their ports' lists in their former order (section Domain resets).

The lists are doubly linked over session numbers, in two two-port RAMs of 1,024 x 10 bits (next and previous
session), with each port's head and tail in registers and a listed flag among the session's flags. The session
pipeline decides each list operation in S6 from the flags, and the operations reach the lists in that order through
a FIFO of 16 entries. The lists take one operation per cycle, and two cycles for one that removes a session and
places it again, because each link RAM takes one write per cycle. Issue stops while the FIFO holds more than six
entries. Up to nine operations can be issued or in the pipeline behind a count of six, so the FIFO never holds more
than 15. A port's head is chosen only while none of the port's list operations is in S7, the FIFO or the lists, and
a first-frame dispatch is dropped in S6 when a list operation of its session, or a restore on its port, was decided
after the choice. It is proposed again. The removal that a dispatch decides is in the list four cycles after the
dispatch's S6, and the port's next head can be chosen from then.

A continuation frame is dispatched when the session is pending, not first, has no frame in flight, is due, and its
port has a free continuation slot. While first frames of a port wait for dispatch (the port's list holds a
session), a continuation of the port is dispatched only if it leaves a free slot for each of them, counting at most
two, so a continuation never takes a slot that the port's first frames need. The scheduler counts the sessions of
each port's list as the S6 operations that add or remove them are decided, so the count that a dispatch in S6 sees
includes every list operation ahead of it, although the list itself takes a few cycles more. A first frame that is being built does not hold the port's continuations back. A session is due when its bucket will
hold the wire bytes of a frame at its size limit within the build allowance of 7 us. A 1,024-bit due vector holds
the due bits, and a timing wheel of 1 us slots sets a session's bit when that time comes. Continuations are chosen
round robin by a two-level find-first-set over pending, due and port room. The scheduler starts its next search as
soon as a continuation's dispatch is taken, and masks the sessions of up to two continuation dispatches still in
the pipeline out of the word that it searches, until two cycles after each retires in S7, when a word read after
the dispatch's bitmap update reaches the search. It makes no choice in the cycle after a continuation's dispatch is
taken, and the port room that it reads counts the dispatches from S0 to S6 of each port against the port's
continuations and free slots, so a proposal does not lose to a dispatch of its port that is still in the pipeline.
It can thus propose a continuation every 4 or 5 core cycles. A port's next first frame is chosen only after the
port's last first-frame dispatch has retired in S7, because the list removal that the dispatch decides must reach
the list first. The other ports' first frames and continuations are chosen meanwhile, so first frames that arrive
together on the five ports are dispatched 3 to 6 cycles apart, at the rate at which the parser takes their
requests. Because several dispatches can be in the pipeline at once, a dispatch takes its reader in S6, the one
found free in the cycle before or the one whose result S6 took in the cycle before, and only while no job waits
for its reader. Otherwise the dispatch does
nothing, and the session stays ready for the next proposal.

The build allowance is the time from a due bit to the start of its frame on a port that has nothing else to
send, so that the frame is ready when its bucket first holds it. It is set for a frame at the largest size
limit, because the due test compares the bucket with a frame at the size limit.

========================================================================= ==================
step                                                                      time
========================================================================= ==================
due bit after the moment at which bucket and allowance cover the frame    up to 1 us
wheel pop, evaluation, scheduler proposal, dispatch operation, job        20 cycles
reader, 1,514-byte frame (section The 10 us rule)                         199 cycles
header writer, result to header written                                   11 cycles
done operation, hand-off, crossing to TX, cap grant, preamble             22 cycles
total                                                                     1 us + 252 cycles
========================================================================= ==================

The wheel sets a due bit in the first whole microsecond after the exact moment, which is up to 1 us late. The
earliest start is rounded up to a whole microsecond as well, so it can only delay the frame and is not
counted. The reader's row assumes that the reader has the banks to itself. Readers that build continuations
at the same time share the banks' two grants per cycle, and with five full-size continuations built together
the time from dispatch to hand-off was 5.5 us on average and 6.4 us at most, against 4.5 us for a first frame,
whose reads have priority.
The allowance is the total of 6.0 us rounded up to 7 us, which leaves the shared banks about 1 us. The refill
over the allowance, rate x 7, is computed one pipeline stage ahead of the due test.

A shorter allowance makes a frame late for its bucket. A session whose depth is a single frame then loses the
refill of the difference at every frame, because its bucket is full while the frame is still being built.
With the 4 us used before, more than half of such frames waited 1.1 us to 4.6 us after their bucket held them, with the
port free and the cap level not negative, and with 7 us none waited more than 0.6 us. A longer allowance keeps
a frame that is ready early in its port's continuation slot until its earliest start, and no other
continuation of that port can be dispatched meanwhile. For a frame at the largest size limit that wait is at
most about 2 us, while the frame before it takes 12.3 us on the wire, so a port that sends back to back loses
no time. A session with a smaller size limit builds its frame sooner, and its frame can wait in the slot for up
to about 6 us.

The timing wheel has 1,024 slots of 1 us. A wait longer than 1,000 us is entered at 1,000 us, and when that
slot comes due the session is evaluated again and entered for the rest of its wait. A first frame discarded for
its bucket waits in the wheel the same way until its bucket holds the frame. Every evaluation is exact, so a
wake that comes early costs one more pass through the session pipeline.

TX slots
~~~~~~~~

Each client port has four TX slots of 2,048 bytes (256 words). A slot is reserved at dispatch and is free again
when its frame has left the wire or has been withdrawn, so a reader writes its frame straight into the port's slot
RAM. A port has at most two first frames being built or waiting for their hand-off, besides stale first frames
whose readers have not finished, and at most two continuation frames being built, ready or withdrawn, which belong
to different sessions because a session has one frame between dispatch and start. The slots can thus hold the frame
under way, a first frame that waits for its start and the next two first frames being built, or the frame under way
and two continuations with a first frame being built. A frame that finds no free slot waits for one, and a
continuation leaves free slots for the first frames that wait for dispatch (section First and continuation frames).
Word k of a slot holds frame bytes 8k to 8k + 7. A descriptor whose frame length is outside 62 to 1,514 bytes is
never sent. The port answers it with CANCELLED, as if it had been cancelled, and the slot is free again.

Two continuations per port are needed for short datagrams. A continuation takes about 85 core cycles (1.7 us)
from its dispatch to its start (scheduler proposal, dispatch operation and job 8 cycles, reader and header 46,
hand-off 6, crossing and cap grant 11, and 14 from the START event until the next dispatch sees the port's room).
With one continuation at a time a port sends one frame per 1.7 us, which for datagrams of one 8-byte record (96
wire bytes) is 0.45 Gb/s a port, and ten sessions on five ports reached 2.25 Gb/s in the chip form and 2.05 Gb/s
on the FPGA form. Two give up to 0.90 Gb/s a port, against the 0.80 Gb/s that each of five ports needs at the cap,
and the same ten sessions reach 4.00 Gb/s in both forms. The fourth slot keeps three slots for the first frames
while two continuations wait, for example for a hold, so that first frames have the slots that they had beside
one continuation in three slots. The slot RAM of 1,024 x 64 bits takes the same four DP16KD lanes of 1,024 x 18 as
three slots did.

The reader writes words 8 and up, and the header writer words 0 to 7 (see Header writer). The header writer
leaves the source MAC address (bytes 6 to 11, in words 0 and 1) zero, and the TX crossbar that carries the
writes to the ports puts in the PORT_MAC of the port that it writes to.

The TX crossbar takes registered requests from its nine sources (the eight readers and the header writer) and
gives each port at most one write per cycle. A source offers the word at the head of its queue and shows whether
a second word waits behind it, each with its port, and whether it has first-frame priority. In each cycle the
crossbar chooses, for every port, among the sources that ask for it, writes with priority first and round robin
within each class, and registers the grant. The source sees the grant in the next cycle and takes the word off
its head at the end of that cycle, when the crossbar registers the word selected for each port. A source whose
grant is still to be seen asks with its second word, so a source that is granted in every cycle moves one word
per cycle. The word then leaves the crossbar from a second register. A word granted in cycle c is therefore
written into the slot at the end of cycle c + 3.

A reader queues up to three words and takes a word from its stream only while fewer than three are queued, so the
grant reaches its queue and never its stream, and three words keep one write per cycle while it is granted in
every cycle. The header writer queues two words and also queues a word into a full queue in a cycle in which it
sees a grant. A header is marked written in the cycle after its last word is taken, and that word is in the slot
at the end of the next cycle. The frame's hand-off passes the session pipeline and the hand-off side pipe after
the mark, so the port never reads a slot word before it is written.

Header writer
~~~~~~~~~~~~~

One header writer serves the eight readers. When a reader accepts a job, the header writer keeps the job's
session, port, slot, FIRST flag, reply addresses, request identifier and ``next_seq`` for that reader, together
with SERVER_IP of the same cycle, so the source IP address and the header checksum always use one value. A
reader's result carries what the header needs from the build: status or data, reason, count, the bytes of the
records taken, LAST, frame bytes 62 and 63 (the start of the first record, which share word 7 with the header)
and whether the frame still has first-frame priority.

Once a reader's result is waiting, the header writer writes the eight header words of its frame into the slot
and marks the header written. Its words ask for the write path with priority whatever the frame, because a
header without priority would wait behind a first frame that holds its port, and every header behind it would
wait as well. Results with priority are taken ahead of
the others, round robin within each class. The session engine sees a reader's result only after its header is
written, and the mark is cleared when the session engine takes the result. The header writer takes one header
every eight cycles when the crossbar grants every word. The UDP source port is UDP_PORTS of the cycle before
the crossbar takes word 4.

The order of the eight words is not specified (the header writer queues word 3, which holds the header checksum,
last). One header is written at a time, and the next result is chosen and its job fields read while the last
words of the current one are queued. The header is marked written in the cycle after the crossbar takes its last
word (section TX slots). A result raised in cycle 0 that finds the header writer idle has its first word offered
in cycle 3, and its header is marked written in cycle 12 when the crossbar grants every word at once.

The job fields are kept in a two-port RAM of eight words, one per reader. A reader with a waiting result cannot
accept a job, so the field word of a waiting result is never written while it is read.

Egress cap
~~~~~~~~~~

The cap lives in the TX clock domain. Its level is in bytes, rises by 4 in every 8 ns TX cycle (4 Gb/s) and is
held at a ceiling of 3. In each TX cycle at most one port is granted a start, and only while the level is not
negative. Ready first frames go ahead of continuations, round robin among ports within each class. A grant
charges the frame's wire bytes before the next grant.

The cap is one unit (``u_egress_cap`` in the data path) with registered requests and grants. Each client port
keeps a request register with one first frame and one continuation that it offers, each with its slot and wire
bytes. The request crosses CAP_LINK_STAGES = 2 link registers (``g_cap_link[p].u_link``) and enters the cap's
input register. The cap decides from its input registers and loads the grant register of the chosen port with
the class, slot and wire bytes of the request that it answers. Every port's grant register also carries, in
every cycle, whether the level is negative, counting the charge of a decision from the cycle after it, for the
ports' hold clocks (section Hold rule). The grant crosses two link registers back and
enters the port's grant register, from which the port starts the frame. Every client port has the same link
stages whatever its distance from the cap, so a port beside the cap carries stages that it does not need for
timing, and the latency from decision to start is the same on every port.

========= ==================================================================================
TX cycle  step of a frame decided in cycle d
========= ==================================================================================
d - 4     the port tests its slots (earliest start, hold, MAC idle by cycle d + 4)
d - 3     port request register
d - 2     first link register
d - 1     second link register
d         cap input register, decision
d + 1     cap grant register
d + 2     first link register
d + 3     second link register
d + 4     port grant register, start test, start
d + 5     first preamble byte in the MAC
d + 6     port TX output register (``tx_enable`` rises)
d + 7     first preamble nibble at the TX pins, from the DDR output cell
========= ==================================================================================

The TX enable of a granted frame therefore rises exactly 5 TX cycles after the cap's grant register holds the
grant, on every port, and the testbench asserts this for every start (the cap check). A port asks 8 TX cycles
(CAP_ROUND_TRIP + 1, with CAP_ROUND_TRIP = 2 x CAP_LINK_STAGES + 3) before its MAC is idle, from gap byte 4 on,
so that a frame granted at once follows the previous one after exactly the 12-byte gap.

After a decision the cap makes no decision for 8 TX cycles, until the granted port's request has come back
without the granted frame. The charge is in the level by then, and a request is never granted twice. The cap
sees each port's requests four cycles after the port tested them, and first frames go ahead of continuations
among the requests in its input registers.

The charge is taken from the grant registers and applied in cycle d + 2. The cap keeps it less the 4 bytes of
refill, and keeps whether any port asks in a flag beside its input registers, so the level does not wait on
the choice of port. The level is not held at the ceiling in cycles d and d + 1, so a decision at level L (0 to 3) gives L + 4 and L + 8 in those two cycles and L + 12 - W
after the charge of a frame of W wire bytes. That is the level that a charge made at the decision itself would
give in cycle d + 3, and the level is exact from then on. No decision falls in cycles d + 1 and d + 2, because of
the quiet cycles. The smallest frame (86 wire bytes) keeps the next decision back for at least 21 cycles, so the
quiet cycles cost no egress.

While ports ask, the next decision comes in the first cycle in which the level is 0 or more, which is at most 3,
so no refill is lost at the ceiling. The wire bytes decided from one decision to another therefore equal the
refill between them, up to the 3 bytes of the level, and the cap sustains exactly 4 Gb/s with frames of any
length. The ceiling of 3 is needed for this, because a frame whose wire bytes are not a multiple of 4 leaves the
rest of its last refill in the level. With a ceiling of 0, frames of 86 wire bytes follow one another every 22
cycles (3.91 Gb/s), and with the charge applied one cycle late as well, every 23 cycles (3.74 Gb/s). The cap
unit testbench measures 4.000 Gb/s with 86- and with 1,538-byte frames.

A grant names the slot, class and wire bytes of the request. The port starts exactly that frame, and only if
the slot still holds a ready frame of that class and byte count that may start in that cycle. Otherwise it drops
the grant and the charge stands. A port drops a grant when a hold raised since its test stops a continuation
(see Hold rule), when a core reset has dropped the frame, or when the slot's frame changed. A request names
exactly one frame per class, so a frame that fills another slot during the round trip is not started on a grant
that was made for a shorter one, and every start is charged its own wire bytes. A dropped grant lowers the cap's
egress, and the port asks again with whatever it holds.

The window rule follows from the level that a charge at the decision would give, which equals the cap's level in
every decision cycle. Let g be the first and e the last decision in a window of 100 us, 12,500 TX cycles, so
that e - g is at most 12,499 cycles. From cycle g to the cycle after e the level rises by at most 4 bytes a
cycle and falls by the charges, so the wire bytes decided are at most 4 (e - g + 1) plus the level at g less the
level after e. The level at g is at most 3. The level after e is at least 4 - 1,538 = -1,534, because a decision
needs a level of at least 0 and charges at most 1,538. The wire bytes of the frames decided in any window of
100 us are therefore at most 50,000 + 3 + 1,534 = 51,537, within the limit of 51,538. Every frame starts 7
TX cycles after its decision on every port, so the frames that start in a window are those decided in the same
window shifted by 7 cycles, and the bound holds for starts. A window is any interval [t, t + 100 us), and each
frame counts at its start time, the first preamble nibble at the TX pins. The same shift keeps the starts of
two decisions apart, so at most one frame starts in a TX cycle.

A reset of the TX domain sets the level to -1,538, the debt of one maximum frame, and clears every link and grant
register. The level of an immediate charge is never lower than -1,534, and the cap's own level never lower than
12 - 1,538 = -1,526, so the reset never raises it, and the bound holds for windows across a reset as well. The
first frame after the reset therefore starts no earlier than 385 TX cycles (3.1 us) after it.

TX side
~~~~~~~

Each client port's TX logic (``g_port[p].u_port.g_tx.u_tx`` in the data path) holds the four slots, its cap
request and grant registers and the MAC. It takes commands from the core through one crossing, descriptors and
cancels in their order.

A descriptor is taken only into an empty slot. A descriptor for a slot whose frame is still ready, sending or
waiting for its CANCELLED answer waits at the head of the crossing, and the commands behind it wait too. The
core never hands a frame to a busy slot in normal operation. After a core reset it does, because the core no
longer knows that a frame started before the reset is still on the wire. That frame finishes, its DONE is
reported to the restarted core, and the new frame then loads into the slot and is sent in turn. A command that
the port holds when the command crossing goes out of service is dropped with the core's other frames.

A port can hold up to four first frames at once. It offers the first frames to the cap in the order in which
it took their descriptors, and a first frame is not offered while one taken before it is still ready, even when
its own earliest start has come. Of its two continuations it offers the one taken first whenever that one may
start, and the other only while it may not, so that a continuation never waits behind the frames that follow
the other in its slot. Each slot keeps the set of ready first frames, and the set of ready continuations,
that were taken before it, and a slot taken later is removed from every set.

Each port compares a frame's ``earliest_us`` with its own registered copy of the TX time base. The time base
crosses from the core as a Gray code through a two-stage synchronizer, is decoded in two registered steps in the
TX domain and is registered again in each port, so a port sees each microsecond about 7 TX cycles after the core.
A port that sees time late starts frames late, never early. The START event reports the port's copy at the
start cycle, which is up to one microsecond before the first preamble nibble at the pins and so charges the
session no later than the frame started.

The TX events are START (the frame started, with its start time and wire bytes), DONE (its last byte left) and
CANCELLED (the frame was withdrawn and never sent). Outside resets, every handed frame is answered with exactly
one of START and CANCELLED. The START of a frame goes out in the cycle after its start, ahead of any other event.

Discard of a handed frame. A replacing request discards the session's prepared continuation, and a continuation
already handed to the port is withdrawn with a cancel (see Request rules). A port drop withdraws a handed frame of
either kind in the same way. When the port takes the cancel it stops asking the
cap from the next cycle. The cap may have decided on a request made before then, so the port waits until no
grant for any of its requests can still arrive, which is CAP_ROUND_TRIP = 7 TX cycles after the last cycle in
which its request register held a request. Its answer is then one of these:

* "already granted", when a grant for the frame arrives in that time, or the frame had started before the
  cancel was taken. The frame starts on its grant, its START is the answer, and the frame is sent in full and
  charged at its start like any started frame. No separate CANCELLED follows.
* "discarded", when no grant for the frame arrives. The port answers CANCELLED, frees the slot and never sends
  the frame, and the frame is never charged. A grant that was dropped for a hold counts as no grant.

The session engine treats the frame as in flight until one of the two answers, so the replacing request's first
frame is dispatched only after the answer and its earliest start includes the charge of a frame that was
already granted. On a port that is idle with the cap level at 0, a request is granted at once, so a cancel
taken in the cycle in which the port's request first holds the frame, or later, is answered "already granted",
and a cancel taken before that cycle is answered "discarded". The port's unit testbench takes a cancel in each
TX cycle from three cycles before the request to four cycles after the start and checks both outcomes, and that
a frame is on the wire exactly when its START was reported.

Hold rule
~~~~~~~~~

When a client port's receive side recognizes a request for this server, it raises a hold in the port's
TX domain before the request has passed its FCS. The hold lasts 10 us of its own clock (see the hold clock
below), which leaves out most of the waits that the 10 us rule leaves out. A request is recognized when the destination MAC address is
the port's PORT_MAC, the destination IP address is SERVER_IP, the UDP destination port is the server port of
UDP_PORTS, the Ethertype is IPv4 and the protocol UDP, version and type match, and the session number is below
1,024. The hold carries the request's session.

The receive side tests the addresses against its own copy of the three registers, each bit synchronized into the
RX clock on its own, and sends the result to the core with the frame. The hold and the request descriptor
therefore follow one verdict. The copy passes a core register, two synchronizer stages and the address
compare, so a register write applies to frames whose byte 45 arrives at least 70 ns after the write. A frame
received during the write can meet a mix of old and new bits, as it can while the host writes the two halves of
PORT_MAC.

The hold is raised from frame byte 45, the session's low byte, and crosses from the RX clock into the TX domain
through a crossing of its own. The raise passes the registers below, timed from the falling RXC edge at which
the second nibble of byte 45 is sampled at the pins. The raise is written into the crossing 3.5 RX cycles after
that edge. The first synchronizer stage takes it up to one TX cycle later, and each register after it adds one
TX cycle.

=========================================================  =====  ===================
register                                                   clock  after byte 45
=========================================================  =====  ===================
IDDR output                                                RX     4 ns
byte stage (``rx_byte``)                                   RX     12 ns
raise register (``hold_raise``)                            RX     20 ns
crossing write pointer                                     RX     28 ns
first synchronizer stage                                   TX     28 to 36 ns
second synchronizer stage                                  TX     36 to 44 ns
empty flag                                                 TX     44 to 52 ns
merge register (see below)                                 TX     52 to 60 ns
entry register of the port's TX logic (``held``)           TX     60 to 68 ns
hold table                                                 TX     68 to 76 ns
=========================================================  =====  ===================

The request's last byte (byte 65, the end of its FCS) is sampled 160 ns after byte 45, so the hold is in the
table 84 to 92 ns (at least 10.5 TX cycles) before it. In clock cycles the lead is 16.5 RX cycles less 5 to 6 TX
cycles, which is at least 83.987 ns with the receive clock 100 ppm fast. The hold event enters the port's TX
logic from the merge register two TX cycles before the table write, so the first start cycle that it stops (see
below) is the one that begins with the table write.

A continuation that starts at the TX pins after the request's last byte must be held. Its first preamble nibble
reaches the pins 3 TX cycles after its start cycle begins (section Egress cap), so the hold must be in the table
24 ns before the last byte. The lead leaves 60 ns (7.5 TX cycles) of margin over that need, and 52 ns when a
synchronizer stage resolves one cycle late. A continuation whose start is decided after the last byte also
starts after it, so it is held as well. The port unit testbench requires a lead of 16.5 RX cycles at 100 ppm
fast less 6 TX cycles for every request, so one more register anywhere on the path fails it.

While holds are outstanding, the port starts a continuation frame only if the frame will end (its wire bytes at
8 ns each) before the oldest hold's deadline, and never a continuation of a session that has a hold outstanding.
That session's replacing request is on its way, and its cancel will follow. First frames are never held.

Hold clock. Each hold counts down 1,250 TX cycles. The count stops while a first frame of the port is on the
wire with its inter-frame gap, and while a first frame of the port that may start waits for the cap with the
cap level negative, because the 10 us rule counts neither. A hold raised while a frame or its gap is on the wire
starts to count when that frame's gap has ended, because the rule does not count the frame under way either.
The cap sends the sign of its level with every grant register, taking a decision's charge from the cycle after
the decision (section Egress cap), and it reaches the port through the grant links, five TX cycles late, so the
port's count stops for as many cycles as the level is negative. The count falls by at most one a cycle, so a
continuation whose wire time is shorter than the count left at its test ends while the hold stands, and the test
keeps its meaning. The overflow hold counts the same way.

A negative level while no first frame of the port waits for the cap does not stop the count. The 10 us rule
leaves that time out as well, so a hold can end before 10 us of its request's counted time when the cap is busy
while the port's first frames are still being built, and a continuation can then start ahead of a first frame
that is not ready. The count does not stop there, because the hold of a replaced request, which no first frame
ends, would then keep every long continuation of its port back for as long as the cap stays busy, which at the
cap can be for many milliseconds.

The port unit testbench requires a long continuation beside a first frame of another session to wait for 10 us
plus that frame's wire time, and one behind a frame under way at the raise to wait for 10 us after that frame's
gap. It requires a hold beside a first frame that waits for the cap while four other ports keep the level
negative to end 10 us after its raise plus the first frame's wire time and the negative level while it waited.

The port's TX logic registers the hold events on entry. It tests a continuation against the holds twice, when
it asks the egress cap and again in the cycle before the start, against the hold table of three cycles before
the start and with every hold raised in the last three cycles counted as standing. A continuation's grant that
fails the second test is dropped, and the cap keeps its charge. A hold event that enters the port's TX logic
two or more TX cycles before the start cycle therefore stops the start however long the request waited at the
cap.

A hold ends when its deadline passes, and earlier on any of these:

* a first frame of its session starts on the port, which ends one hold of that session (below),
* the session engine releases the session for a request that it was given and dropped (session disabled, wrong
  port), or for a first frame that it discarded because the bucket did not hold it, which ends every hold of
  that session (under the order rules below),
* the request frame that raised the hold fails after all (bad FCS, RX_ER, malformed, truncated, or lost to a
  full crossing), which ends that hold alone,
* a reset of the core, of the TX domain or of the port's RX domain, which ends every hold of the port.

The receive side sends a fail behind its raise through the same crossing, so raises and fails of a port reach
the TX side in frame order, and a fail always belongs to the newest hold. A request cut by a reset of the RX domain
needs no fail, because the reset ends the port's holds and drops the port's sessions. A descriptor that the
parser drops (section Request descriptors) belongs to a port whose RX domain was reset in the same way.

Each port keeps four holds with their sessions and counts, and one overflow hold. A raise that finds all four
live sets the overflow hold, or restarts its count if it is already live. While the overflow hold is live, the
port starts no continuation at all. The overflow hold has no session, so it ends only at its deadline or with a
reset, and a fail, a release or a first frame leaves it standing. A fail whose raise went to the overflow hold
ends no hold. The four holds are never overwritten, so every request keeps its own protection for its full
10 us, and a request in the overflow hold is protected at least as strongly as by a hold of its own.

Up to 15 raises fit in 10 us on one port (86 wire bytes each), so the other choice is 15 holds. The continuation
test compares every hold with every slot (a 12-bit deadline compare and a 10-bit session compare, registered),
which is 60 of each per port against 16 for four holds, and the table's counters and sessions grow in the same
ratio. The overflow hold costs one 11-bit counter per port. Its price is egress on that port alone, because
continuations wait up to 10 us of counted time after the fifth raise, even those that would end before every
deadline. The port
unit testbench sends five requests back to back whose fifth fails, and again with the fifth's session released,
releases the first three sessions and requires a long continuation of another session to wait for the fourth
deadline.

Hold of a first frame. When the port takes a first frame's descriptor, it notes the live holds of the frame's
session. When the frame starts, it ends the oldest of those that is still live, and no other. A request's hold is
raised before its last byte, and its first frame is dispatched only after the request was accepted, so the
frame's own hold is among those noted. A hold raised after the descriptor was taken belongs to a later request
and is never ended by this frame. A later request of the same session whose hold was raised before that, which
can happen when it races the hand-off of the frame that it replaces, raised the newer hold, so the frame ends
its own older one and the later request keeps its protection. The frame ends the later request's hold only when
its own hold has already ended, which takes a frame that starts 10 us or more of counted time after its
request's raise, or a
raise that went to the overflow hold. The order of the entries' raises is kept as a matrix of older-than bits, which
a raise updates for the entry that it takes.

A request that is replaced before its first frame is dispatched, or whose kept first frame is discarded for its
bucket, leaves its hold in the table, because no first frame of its own starts and no release follows. The first
frame of a later request of the session then ends that older hold and leaves its own standing until its deadline. That keeps continuations of the port back for up to 10 us of counted time longer and costs
egress only.
The port unit testbench requires a first frame to end the single hold of its session, the older of two holds
raised before its hand-off, and not a hold of its session raised after its hand-off.

Order of releases and raises. Releases come from the core through the port's release crossing and can reach the
TX side after the raise of a later request, which the receive side sends directly. A release for an earlier
request of a session would then end the hold of a later request of the same session. Releases are therefore
dropped, never delayed, in three cases:

* The session engine sends no release for a port while a later request of that port is in the parser. For a
  request dropped at its accept, a later request is one being taken or in an entry behind it. For a first frame
  discarded for its bucket, it is any request of the port in the parser, because each is later than the
  accepted one.
* The port's core side sends no release while an entry waits at the output of its RX crossing, a frame has
  entered the core and not yet ended, or a descriptor waits for the parser.
* The TX side drops a release that reaches it within 16 TX cycles of a raise.

The third case covers a request whose raise has reached the TX side but which the core side cannot see yet.
The request's first entry (byte 38) is written into the RX crossing 6 RX cycles (48 ns) before its raise is
written into the hold crossing, and is at the crossing's output in the core at most 80 ns after its write
(two synchronizer stages with up to one cycle of phase, the empty flag and the RAM read). The raise reaches the
merge register at least 16 ns after its write. The core side thus sees the request at most 16 ns after its raise
reaches the TX side. A release that passed the core side's test in a core cycle before that reaches the TX side
at most 44 ns after the start of that cycle, so at most 60 ns (7.5 TX cycles) after the raise, or 88 ns with one
more synchronizer cycle of metastability on each side. The 16 cycles (128 ns) leave 40 ns of margin.

Once a later request has been committed by the session pipeline, no release for an earlier request of its
session follows. A dropped earlier request is committed, and released, before the later one, and an accepted
later request either makes the result of an earlier first frame stale or keeps that frame, and a kept frame that
its bucket does not hold is discarded without a release. A dropped release leaves holds that end at their deadline or with a first frame of their session, which
can only keep continuations back longer.

Raises, fails and releases merge into one event per TX cycle ahead of the hold table. The merge and the table
are held in reset while either of the port's two hold crossings is out of service. Both crossings are reset
with the port's RX crossing (a reset of the RX domain or of the core) and with the TX domain, each as a whole
under the crossing rule of section Domain resets, so both are out of service whenever the receive logic, the
core or the TX domain is in reset.

The 10 us rule
~~~~~~~~~~~~~~

A request qualifies when its session's bucket holds the wire bytes of its first datagram at the moment the
request's last byte (the end of its FCS at the RX pins) arrives. The first datagram of a qualifying request
starts (first preamble nibble at the TX pins) within 10 us of that last byte, not counting four waits:

* the rest of the frame already under way on that port when the last byte arrived, and the whole first datagram
  of every earlier request on that port that starts after the last byte, with its inter-frame gap,
* the time during which the egress cap level was negative,
* the time in which the frame waited for its own ``earliest_us``,
* when a frame of the session's earlier request is charged after the last byte (a kept first frame, section
  Request rules) and leaves the bucket below the first datagram's wire bytes, the time from the last byte until
  the bucket holds them again, and 1 us more for the dispatch and build that follow.

First frames of one port are served in the order in which their requests were accepted, however many wait
(section First and continuation frames), so an earlier request's first datagram is a frame under way for a later
one. A request whose first frame is discarded for its bucket does not qualify, and a later request's counted
wait includes the time for which an earlier request waits at the head of the list for the answer to its
session's cancel.

The rule does not apply to a request whose last byte arrives within 10 us before a reset of the core, the SRAM
or the TX domain or during it, or while its own port is down, because its first datagram can be lost or built
again. After a reset of the TX domain it also does not apply until the session's rate has refilled two frames at
its size limit. The TX recovery charges a handed frame that may never have started, and a frame cut on the wire
by the reset was charged in full, so for that time the bucket can hold up to two such frames less than the
frames seen on the wire leave. A TX reset ends when the recovery sequence has ended and tx_up is high. A
first datagram that a TX reset cuts on the wire and that the recovery sends again has started at its first
start, which is what the rule judges.

Budget of one first frame, in core cycles of 20 ns:

==================================================================================== ======
step                                                                                 cycles
==================================================================================== ======
RX MAC, field extractor, crossing into the core                                      21
request parser, accept operation, scheduler proposal, dispatch operation, job        29
reader, dispatch lookup to result, 1,514-byte frame (182 words after the header)     216
feed logger, bursts ahead of the reader's first and last reads                       8
header writer, result to header written                                              12
reader done operation, hand-off side pipe, crossing to TX, cap grant, preamble       25
total                                                                                311
==================================================================================== ======

The write path into a port's TX slots takes one 64-bit word per cycle, so the frame's words rather than the bank
reads set the reader's time. A frame of 1,514 bytes is 190 words. The reader writes the 182 words after the header
and needs about 17 cycles more for its lookup, the read latency and the post-read check, as when it wrote the header
words itself (207 cycles for 190 words), and one cycle more, because its last word leaves its queue in the cycle
after its grant (section TX slots). The registered arbiters add 6 cycles to that row. The lookup arbiter adds 2 to
the dispatch lookup and 2 to the post-read check, which follows the frame's last words, and the bank arbiter adds 2
to the first read (the head of its entry and the command stage). The two places of each reader entry keep the reads
ahead of the words, so the words still set the reader's time. A first frame that ends at its count reads only 9
words of its last allowed record before it has parsed that record's length (section Datagram building), and then
waits one read round trip for the rest. That adds 10 cycles to the row. In the scenario ``latency_count_end`` (first
frames of 8 records of 178 bytes and of 16 records of 88 bytes that end at their count) the longest counted wait
grew by 10 cycles on the FPGA form and by 3 in the chip form when the lead was limited. The receive row includes the
registered write into the RX crossing, and the last row the egress cap's registered round trip (section Egress cap)
and the port's registered copy of the microsecond count, about 3 core cycles together. The header writer's row was
measured in simulation for a result that finds it idle (section Header writer), and each header that it writes ahead
of this one adds 8 cycles. One full-size first frame thus starts within about 311 cycles (6.2 us) of its request. A
frame of W wire bytes takes about 111 + (W - 24) / 8 cycles, and 10 more if its last record is longer than about 64
bytes. The parser's row includes the five cycles in which the descriptor is granted and its four beats are taken.

The logger has priority at both banks. While it writes a record it adds at most one word per cycle to its write
queues, so a burst of 8 words, which takes both banks for 4 cycles, comes at most every 8 cycles (about every 9.4 at
the 0.85 words per cycle that it reaches). Between bursts the banks give the reader two words per cycle (section
Bank arbiter), so over a burst period it can read at least the one word per cycle that its write path takes, and its
lead of 16 words carries it through each burst. The logger therefore delays a first frame only where a burst holds
its first read or its last read, which the post-read check waits for, by at most 4 cycles each. The logger row is
this bound. The scenario ``latency_logger_phase`` requests single-record first frames at 60 phases 10 cycles apart
through the record period of a 1 Gb/s feed of maximum payloads, and ``latency_logger_idle`` makes the same requests
with the feed idle. Their longest counted waits were 5.693 and 5.597 us in the chip form and 5.984 and 5.888 us on
the FPGA form, 5 cycles apart in both. The history unit case ``stream`` bounds the share that the logger leaves a
reader with first-frame priority (at least 1.65 words per cycle with the feed at line rate), and the bank arbiter
check bound into the history store asserts the logger's priority and the waits of the other readers in every
Verilator top-level run.

Header waits. A header waits for the crossbar only while a reader writes a first frame into another slot of the
same port, and the two then take turns, so no header takes more than 16 cycles. A first frame's header waits for
at most the header under way and the headers of the first frames of the four other ports, which are taken ahead
of every header without priority, 80 cycles in all. With its own header at 17 cycles (16 and the cycle from its
last word to its mark), a full-size first frame then starts about 396 cycles (7.9 us) after its request. A first
frame's own words are slowed by 8 cycles for each continuation header of its port written meanwhile.

First frames on different ports. Readers write into the slots of their own ports in parallel. The banks give the
readers 1.70 words per cycle (two grants per cycle less the logger's 0.30 words per cycle at a 1 Gb/s feed of
maximum payloads, see the sizes below), readers with first-frame priority in age order. An older first frame
therefore delays a younger one by at most 1 / 1.70 = 0.59 cycles per word that it reads. Once started, the older
frame holds the cap level negative for 2 ns per wire byte, which is 0.8 cycles per word, and that time is not
counted. A younger frame that is read to its end while an older one is still being read gains no cap time,
but it reads at 0.70 words per cycle while the older one reads at one, so it is still read within the 190
cycles of a full-size frame. Their headers are written one at a time, which delays the last of five by at most
32 cycles. While the logger writes a record, the readers keep only about 1.15 words per cycle, and the 0.30
words per cycle above are its average. Five full-size first frames are read within about 550 cycles, and in
any 550 cycles the logger takes at most one record's 183 grants, because its records start 606 cycles apart,
against the 165 that the average allows, so the last frame can be read 9 cycles later. First frames that arrive
together on the five ports therefore each start within about 364 cycles (7.3 us) of counted time, which includes
the 20 cycles that the last request waits in the parser and the 10 cycles of the last frame's count.

Two first frames on one port. A second request that arrives 0.688 us after the first (one request frame of 86 wire
bytes at 8 ns per byte) has its first frame built beside the first one, without first-frame priority until the
first one has been handed to the port, and started after the first one ends. With W the wire bytes of the first
request's first frame, that frame starts at most 2.06 us + 2.5 ns x W after its request, takes 8 ns x W on the wire
and holds the cap negative for 2 ns x W. Counted without the exclusion for an earlier first datagram, the second
frame starts 1.37 us + 8.5 ns x W after its request, which is within 10 us only while W is at most about 1,015 wire
bytes. Two full-size first frames on one port cannot both start within 10 us, because the second waits 12.3 us of
wire time (1,538 wire bytes at 8 ns) for the first and starts about 14.4 us of counted time after its request. The
requirement's 10 us and the 1 Gb/s line rate contradict each other in this case. The requirement's 10 us is kept,
and an earlier request's first datagram on the same port counts as a frame under way. Because the younger frame
gives way, the older one is built as fast as alone: in the scenario ``latency_full_pair`` (two full-size requests
0.688 us apart on an idle port, eight trials) the first request's first frame starts 5.596 us after its last byte
in the chip form and 5.920 us on the FPGA form, as a single request's does, and in ``latency_full_ports`` (three
such requests on each of the five ports at once, with the feed logged at 1 Gb/s) the longest counted wait is 5.774
and 5.961 us.

A burst of requests on one port. Request frames of 86 wire bytes arrive back to back on one port, one every a =
0.688 us, and each is answered by a first datagram that takes w on the wire. The port's first frames follow one
another at the longer of w and the hand-off period P, the time from one first frame's hand-off to the next one's. A
first frame alone takes about 45 core cycles (0.90 us) from its dispatch to its hand-off for a status datagram, and
more for a data datagram, but the next first frame is dispatched and looked up while the one before is still built,
so P is shorter than a for both. In ``first_burst`` (bursts of 40 requests on one port) status datagrams of 86 wire
bytes start 688 to 704 ns apart and data datagrams of 96 wire bytes back to back, 768 ns apart, on both forms.

When w is at least P, the port sends first frames back to back, every wait beyond a frame's own build is the wire
time of earlier first datagrams, and the counted wait stays at that of a single request. When w is shorter, the
port falls behind by P - a per request and is idle for P - w of every P. The k-th request of the burst then waits
W(k) = W(0) + k (P - a), of which about W(k) / P earlier first datagrams that start after its last byte are
excluded, w each. The counted wait therefore grows by (P - a) (P - w) / P per request while P is longer than a, and
not at all while P is at most a. The longest counted wait in ``first_burst`` is 1.933 us in the chip form and 2.097
us on the FPGA form.

Continuations ahead of a waiting first frame. A continuation starts ahead of a qualifying request's first frame
only while that frame is not ready, and only if it ends before the request's hold has counted 10 us (section Hold
rule). The hold's clock stops for the port's first frames on the wire and for a negative cap level while one of
them waits for the cap, and a continuation dispatched while first frames of the port wait for dispatch leaves a
free slot for each of them, up to two, so a continuation never takes a slot that a waiting first frame needs. In
the scenario ``latency_hold_expiry`` six requests back to back on one port with full buckets, whose first frames
hold records of 56, 1,151, 447, 519, twice 695 and 40 bytes, the second range going on with a continuation of two
695-byte records, have a longest counted wait of 3.640 us in the chip form and 3.860 us on the FPGA form.

First frames replaced before they start. A first frame whose request is replaced, or whose session is
provisioned, before the frame has started is still sent (section Request rules), whether it is being built, waits
for its hand-off or has been handed. It keeps its turn and its priority, so the port's later first frames wait for
it as for the first datagram of any earlier request, whose wire time is not counted, and its build overlaps their
builds as if it had not been replaced. Discarding such a frame, before or after its hand-off, would leave its build
on the port's TX write path with nothing on the wire. Let k requests for full-size records arrive back to back on
one port, each replaced just before or just after its hand-off, and then a request for a short record. The write path begins the first of those frames about 1.3 us after the first request's last byte
(reception, parse, acceptance, dispatch and lookup, 67 core cycles in the budget above) and needs 3.8 us for each,
so the short request would wait at least 1.3 + 3.11k us, more than 10 us from k = 3, and a faster write path of w
words per cycle would only move that to 1.3 + (3.8/w - 0.688)k us.

The scenario ``first_order_discard`` sends requests of sessions A, C and D for 1,450-byte records and then B for a
short record, back to back on one port, so that B's last byte comes 2.064 us after A's, and replacing requests A2,
C2 and D2 whose last bytes come 3.0, 7.5 and 12.0 us after A's. ``first_order_discard_late`` sends the same mix
with A2, C2 and D2 just before each hand-off, in 24 trials: eight spacings from 4.3 us, and the latest times at
which a design that discards the frames still discarded each of them in either form (A2 4.850 to 5.218 us, C2
8.690 to 9.059 us and D2 12.530 to 12.909 us after A's last byte). ``first_order_discard_late_two`` leaves D
unreplaced, so D's own full-size first datagram follows those of A and C. ``first_order_withdraw_handed`` replaces
A's and C's frames between their hand-offs and their cap grants, and in half of its 32 trials D's as well, with
the replacements stepped 8 ns per trial across both forms' windows, which are two or three TX cycles wide. In all
four the frames of A, C and D start back to back, followed by B's and those of the replacing requests, and the
longest counted wait is that of a single full-size first frame, 5.596 us in the chip form and 5.920 us on the FPGA
form (run record Dispatch scenarios). A design that discarded the frames before their hand-offs counted up to
11.332 and 11.656 us for B and 11.860 and 12.184 us for D, and one that withdrew them after their hand-offs 11.996
and 12.320 us for D.

First frames that their buckets do not hold. Such a request does not qualify, but its first frame is dispatched
and built like any other, and the port's later first frames wait for its result in dispatch order. The reader cuts
it at the record that takes it past its budget (section First and continuation frames), so the frame takes the
port's TX write path only for the records within its budget. A frame of one full-size record is cut after its
first words. In ``first_order_bucket_discard`` sessions A, C and D, whose buckets hold 1,425 to 1,442 bytes after a
short datagram each, ask for full-size records ahead of B's short request, and B counts 1.972 us in the chip form
and 2.136 us on the FPGA form, where a design that built such frames in full counted 11.508 and 12.216 us. A frame
of many short records is cut only at the record that passes its budget, so its earlier records take up to 3.8 us
of the write path. In ``first_order_bucket_discard_records`` the frames of A, C and D hold ten records of 143 bytes
and are cut at the tenth, and B counts 9.828 and 9.896 us. Each such frame costs a later request about 2.6 us, and
the rule is missed from four of them: in ``first_order_bucket_discard_records_four`` B counts up to 12.444 us for a
short record and 16.044 us for a full-size one in the chip form, and 12.528 and 16.288 us on the FPGA form. Meeting
the rule there needs a first frame's wire bytes before its build, which the index's record addresses could give
(README, known issue 35).

A session's own replacing requests, back to back, keep the first frame that was dispatched before the next of
them was accepted. Each later request replaces the one before it in the port's list, and the last one's first frame
is dispatched after the kept frame's START and built during its wire time. The scenario
``first_order_replace_chain`` sends three and four full-size requests of one session back to back, and two, four
times each; the longest counted wait is 4.913 us in the chip form and 5.237 us on the FPGA form.

Resets and clocks
-----------------

Clocks
~~~~~~

========== ========== ============================ ==================================================
clock      MHz        source                       use
========== ========== ============================ ==================================================
clk_core   50         PLL A                        every core unit
clk_sram   150        PLL A                        SRAM controller, and a copy 2.5 ns (135 degrees) later
                                                   for the SRAM CLK pins
clk_tx     125        PLL B                        TX MACs and egress cap, and a 90 degree copy for TXC
clk_rx0-5  125 +-100  RXC pins                     one domain per port
           ppm
clk_usb    60         bridge CLKOUT pin            host bridge
clk_hk     25         ``clock_div2`` of clk_core   register bank, MDIO, reset sequencer
========== ========== ============================ ==================================================

The time base ``now_us`` (24 bits) counts microseconds in the core, one tick every 50 core cycles, and a
Gray-coded copy is carried into the TX domain. Times compare modulo 2^24. A time t has passed when
``now - t``, taken as a signed number, is at least 0.

The housekeeping clock is a divided clock and not a separate domain. In the chip it is a flop divider. On the
FPGA ``clk_hk`` is ``clk_core`` itself and every housekeeping register is enabled in every second cycle by the
divider's phase enable, so every port between the core and housekeeping logic sees either the divided clock or
``clk_core`` with that phase. A housekeeping register changes only at an enabled edge, so its output holds for
two core cycles. A core signal that a housekeeping register samples is held for at least two core cycles
before it is sampled, which the provisioning and counter handshakes do by loading their data a core cycle
before they raise their acknowledge.

The chip gates the clock of three groups of flip-flops that are idle for long stretches, each through a
``clock_gate`` cell. The cell latches its enable while the clock is low and passes the clock while the latched
enable is high.

============= ======== ============================================= ==========================================
gate          clock    flip-flops behind it                          enable
============= ======== ============================================= ==========================================
trace capture clk_core capture state and input register              a capture runs, or an arm request arrives
trace setup   clk_hk   trigger value and mask, pre-trigger count,    a host write to a trace register
                       read index, request toggles
MDIO shifter  clk_hk   busy flag, frame, bit count, output enable    a frame starts, or a bit ends (every tenth
                                                                     housekeeping cycle of a frame)
============= ======== ============================================= ==========================================

Every enable is also high while the gate's reset is asserted, and the test enable is tied low because the
design has no scan mode. Every flip-flop behind a gate tests the gate's enable in its own logic as well. On the
FPGA ``clock_gate`` passes its clock unchanged, so each gate becomes those enables and adds no clock net.

Domain resets
~~~~~~~~~~~~~

Every domain has its own reset, asserted asynchronously and released synchronously. A reset of one domain alone
is requested through RESET_CTRL, by RXC loss on a port or by USB CLKOUT loss. The reset sequencer holds each
requested domain reset for at least 1.28 us (32 housekeeping cycles), longer than three cycles of the slowest
clock that observes it, so that every neighbour sees the domain down. The board reset button and a PLL's loss
of lock reset everything behind that PLL. The reset sequencer itself is reset only by the button and at
power-up.

A crossing FIFO is reset as a whole when either of its sides is reset and is released only when both sides are
out of reset. Until then it presents not ready on its write side and empty on its read side, and it tells each
side whether it is in service. No port therefore accepts a transfer while the logic behind it is in reset, and
the first transfer after a reset ends is taken in the first cycle in which both sides are out of reset.

On the FPGA, every domain reset reaches its loads through general routing. Of the device's sixteen global lines
only lines 0 to 7 reach fabric inputs, and the core clock, the TX clock and the six receive clocks, which clock
block RAMs, take all eight. The SRAM clock, the SRAM pin clock, the TXC copy and the bridge's CLKOUT clock only
flip-flops, distributed RAM and I/O cells and take four of lines 8 to 15 through global buffers (DCCA) instantiated
in the FPGA top, which nextpnr routes after the buffers that it inserts itself. A check of the routed netlist fails
when a global buffer's net uses any wire of general routing or has no routing. The SRAM domain's reset reaches its
two data parts, which lie at the edges of the die, through one flip-flop per link stage, and its controller through
one flip-flop of its own. Each is cleared together with the one before it and released one SRAM cycle after it, so
no reset net crosses the die within the 6.67 ns period. The controller therefore leaves reset one SRAM cycle after
the domain's synchronizer, each data part two cycles after it and the SRAM side of the data parts' FIFOs three
cycles after it. The controller issues nothing until both parts' up flags have come back through the link stages,
so no command meets a data part in reset. The ASIC form has no such copies; its reset tree is built in layout. On
the FPGA, the core side of each data part's and of the controller's command FIFOs takes the core reset through a
core flip-flop of that part or of the controller, released one core cycle after the core's own reset, so that a
FIFO's joint reset is made beside the FIFO from two flip-flops that lie beside it. The SRAM and TX synchronizers
take their asynchronous input from one core flip-flop each, in both forms. Two core flip-flops in a row carry a
request (PLL not yet ready, or the domain's reset request) high-true, and a lost lock of the domain's PLL or the
button sets both at once. The synchronizer's set/reset input is therefore never a gate of several signals that
change on one edge, and a request reaches the domain two core cycles later than a gate would carry it, well inside
the 1.28 us for which the sequencer holds it. On the FPGA the SRAM synchronizer and its flip-flop stand at fixed
sites beside the controller (section Floorplan). Each port's two receive reset synchronizers, the RXC divider's and
the port's own, take their asynchronous input from one core flip-flop each in the same way. The sequencer's hold of
the RX domain and the button set both flip-flops at once, and the port's own flip-flop takes the loss monitor's
state on every core edge, so a loss of RXC or its return reaches the RX domain one core cycle after the monitor has
seen it. Synchronizers, the ports' copies of the microsecond count and the cap's link registers are kept apart in
synthesis, which would otherwise merge equal registers of different units into one flip-flop whose loads span the
die.

.. list-table::
   :header-rows: 1
   :widths: 8 40 40 12

   * - domain
     - effect of its reset alone
     - what its neighbours see
     - test
   * - core
     - Every core unit restarts. Sessions return to unprovisioned, the history restarts empty (the index is
       cleared in 1,024 cycles, during which lookups answer NOT_YET), and the core's counters clear.
     - STATUS keeps reading and counter reads answer 0xDEADDEAD. The ports drop received frames while their
       crossing FIFOs are down, which lasts until the RXC monitor has seen each port's clock again (below). Each client port drops every frame handed to it and not yet started, because
       the core no longer knows it and the time base its earliest start refers to restarts. A frame already
       on the wire finishes, and a frame handed into its slot after the reset waits for it. Every request
       hold ends.
     - ``reset_core``
   * - sram
     - Commands in the bank FIFOs are discarded, outstanding reads return with the error flag, the loss window
       covers the outstanding writes, and the record being logged is dropped.
     - STATUS sram up falls. Readers get error responses and report ERROR. The logger holds the feed until the
       banks return, and port 0 counts the frames lost to its full crossing FIFO.
     - ``reset_sram``
   * - tx
     - Every TX MAC and the egress cap restart. Frames in the TX slots and TX events in flight are lost.
     - STATUS tx up falls, and the session engine recovers (below). The cap restarts at a level of -1,538.
     - ``reset_tx``
   * - rx p
     - Port p's receiver restarts, and a frame in progress is lost. A client port's request holds end, and a
       descriptor waiting in the port is withdrawn.
     - port_up p falls. For a client port the session engine drops the port's sessions. For port 0 the logger
       drops the record in progress and counts it as truncated.
     - ``reset_rx``
   * - usb
     - The bridge restarts, and a command in progress is lost.
     - The register bank's answer to a read in progress is dropped.
     - ``reset_usb``

Each test resets its domain in mid-traffic and times an access to the reset. After a core reset a feed frame on
port 0 starts on the pins in the first RXC cycle in which both sides of the port's crossing are out of reset and
must be logged as the first packet after the reset, and a request that starts in the same way on a client port
must find its session unprovisioned. A feed frame and a request that arrive
while the SRAM domain is in reset are held, and their first bank accesses wait for the first cycle in which both
sides of the bank crossings are out of reset. The record must be logged and the request served. A request that
starts in the first RXC cycle after the TX domain or the port's RX domain leaves reset must be served in full, and
so must a request that arrives while the TX domain is in reset, whose first frame is handed to the port as soon as
the recovery allows. A host read whose first byte is offered in the first CLKOUT cycle after the USB domain leaves
reset must be answered.

TX recovery. When tx_up falls, the session engine stops dispatch and every hand-off and cancel to the ports until
its recovery sequence has ended. Every frame that was handed to a port and not reported DONE is charged as sent if
it was not charged, because the reset hides whether it started. Its slot is freed. A session whose frame was ready
or under way and whose generation is current returns to pending from that frame's first sequence number, with its
first flag restored. Frames that were ready or cancelling are recovered before frames under way, so that a session
with both ends at the earlier frame. A restored first frame's session is placed at the head of its port's
first-frame list. A frame being built is marked stale, and its reader's result is discarded. The session of a first
frame that was being built is placed at the head of the list by the recovery as well, and its slot stays reserved
until that result has been taken, after which the session's first frame is built again. The first frames of one
port are recovered youngest first, by the order of their dispatch that each slot keeps, so they return to the list
in their former order, ahead of every request accepted after them. A replaced continuation whose cancel was
outstanding at the reset, and a kept first frame that had been handed, are charged by the recovery, the two cases
in which a frame of a replaced range is charged without having been seen to start. Dispatch resumes when the sequence has ended and tx_up is high.

RXC loss and return. A core-side monitor holds a port's RX domain in reset while it sees no RXC edge for 2 us, and
port_up falls. The port's sessions are dropped (pending ranges, prepared frames and places in the port's
first-frame list discarded, buckets keep their state), dispatch to the port stops, and every other port keeps
serving. When RXC returns, the RX domain leaves reset, port_up rises, and the port accepts requests again from the
next frame that starts after the release. A descriptor that waited in the port or in the parser's assembly is not
served (section Request descriptors), and the port's holds end. A session of the port needs a new request to be
served again.

The monitor counts every port as lost from a core reset until it sees the port's RXC, because it cannot tell a live
clock from a stopped one before an edge has crossed. The monitor samples RXC divided by two through a two-stage
synchronizer in clk_core, and the port's reset flip-flop and the RX domain's own reset synchronizer follow, so each
RX domain leaves reset about 16 RXC cycles (132 ns) after the core does. A frame that starts on the pins before
that release is dropped whole, as during any reset of the RX domain. The ``reset_core`` test times its feed frame
and request to the release of the RX domain, not of the core.

USB clock loss. The same monitor holds the USB domain in reset while CLKOUT is absent. A command that was being
received is lost, and the host repeats it. The register bank and the core are unaffected.

Counters
--------

The counters are read at COUNTER i (address 0x1000 + 4i). Every counter is 32 bits wide, counts from zero after
a reset of the core and wraps. The names are those of the test scenarios' counter list.

Each unit presents the events of a cycle as one step per counter, registered, and the counter bank in the host
unit holds the totals of the 144 counters in a RAM of 256 x 56 bits. A counter whose steps are one bit wide counts
them in an 8-bit LFSR that is never cleared. A wider counter adds its steps into low bits as wide as its widest
step (9 bits for rx_overflows, 11 for tx_bytes, 2 for the history word counts, 3 for session.handed and
session.cancels_sent, 16 for records sent) and counts their carries in the LFSR. The bank visits one counter per
core cycle in turn. The RAM keeps the LFSR's place in its sequence and the low bits of every counter as they were
at the last visit, and the visit adds the difference to the total. A table of 256 x 16 bits gives the place of
an LFSR state and of its successor. A counter carries at most once a cycle, and so at most 144 times between two
visits, which is within the 255 states of the LFSR. A counter lags its events by at most 146 core cycles
(2.92 us): one cycle in the unit's step register, up to 143 cycles until the visit, and two cycles for the
update. The first pass after a reset of the core takes the stored values as zero, which clears the RAM.

.. list-table:: Port counters, index 8p + k for port p
   :header-rows: 1
   :widths: 6 18 76

   * - k
     - name
     - counts
   * - 0
     - rx_good
     - received frames that pass every test of the port and are passed on whole (port 0: feed frames to the
       logger, ports 1 to 5: requests to the session engine)
   * - 1
     - rx_fcs
     - received frames with a bad FCS or RX_ER
   * - 2
     - rx_ignored
     - received frames that fail an address, ethertype, protocol or UDP port test
   * - 3
     - rx_malformed
     - received frames that pass those tests and fail a header checksum, version, length, session or count
       test, or are cut short. Port 0 finds a feed payload outside 8 to MAX_FEED_PAYLOAD bytes from its UDP
       length and counts it here
   * - 4
     - rx_overflows
     - received frames cut because the crossing into the core was full. Such a frame is counted here alone
   * - 5
     - tx_frames
     - frames reported DONE, that is sent to their last byte
   * - 6
     - tx_bytes
     - wire bytes of the frames counted in tx_frames
   * - 7
     - rxc_losses
     - losses of RXC, counted when the monitor has seen no RXC edge for 2 us. A port whose RXC has not run since
       the reset of the core is not counted

.. list-table:: History counters, index 48 + k
   :header-rows: 1
   :widths: 6 24 70

   * - k
     - name
     - counts
   * - 0
     - logger.records
     - records published
   * - 1
     - logger.gaps
     - packets logged with a sequence number more than one above newest
   * - 2
     - logger.duplicates
     - packets dropped with a sequence number at or below newest
   * - 3
     - logger.short
     - payloads that reach the logger with fewer than 8 bytes
   * - 4
     - logger.long
     - payloads that reach the logger with more than MAX_FEED_PAYLOAD bytes
   * - 5
     - logger.bad_frames
     - feed frames that end with a bad FCS or a failed test after their payload has started. RX_ER anywhere in
       a frame counts as a failure at its end, so a feed frame with RX_ER in its IPv4 header whose payload has
       started is counted here
   * - 6
     - logger.sram_drops
     - records dropped at a reset of the SRAM domain
   * - 7
     - logger.truncated
     - feed frames cut by a loss of port 0 while they were received
   * - 8
     - history.ecc_corrected
     - words read with a corrected single-bit error, of the words written since the core reset (section ECC)
   * - 9
     - history.ecc_uncorrectable
     - words read with an uncorrectable error, of the words written since the core reset (section ECC)
   * - 10
     - history.sram_resets
     - times the banks went out of service (resets of the SRAM domain)
   * - 11
     - history.reads_lost
     - word reads returned with the error flag after a reset of the SRAM domain
   * - 12
     - history.writes_lost
     - word writes returned with the error flag after a reset of the SRAM domain
   * - 13
     - history.lookups
     - index lookups granted, dispatch checks, MISSING scans and post-read checks alike
   * - 14
     - history.sram_reads
     - word reads granted
   * - 15
     - history.sram_writes
     - word writes granted, rewrites of a partial word included

Counters 3 and 4 normally stay zero, because port 0 counts such frames as malformed from their UDP length.
Counters 8, 9, 11, 12, 14 and 15 count words of both banks and can rise by two in one cycle.

.. list-table:: Session engine counters, index 64 + k
   :header-rows: 1
   :widths: 6 24 70

   * - k
     - name
     - counts
   * - 0
     - session.accepted
     - requests accepted
   * - 1
     - session.disabled
     - requests dropped because the session is disabled
   * - 2
     - session.wrong_port
     - requests dropped because they arrived on a port other than the session's
   * - 3
     - session.replaced
     - accepted requests whose session was pending or had a frame between dispatch and start
   * - 4
     - session.first_waits
     - first frames discarded because the bucket did not hold them
   * - 5
     - session.dispatched
     - jobs dispatched to readers
   * - 6
     - session.handed
     - frames handed to a port (txd)
   * - 7
     - session.started
     - START events that match a handed or cancelling frame
   * - 8
     - session.cancels_sent
     - cancels sent to a port (txx)
   * - 9
     - session.cancelled
     - CANCELLED events that match a cancelling frame
   * - 10
     - session.stale_results
     - reader results discarded because their frame was dropped or belongs to an older generation
   * - 11
     - session.completed
     - reader results that complete their range and are kept for hand-off
   * - 12
     - session.port_drops
     - sessions that were pending or had a frame in flight when their port was dropped
   * - 13
     - session.rewound
     - frames of the current generation that the TX recovery returned to pending
   * - 14
     - session.provisioned
     - commits applied
   * - 15
     - session.unexpected
     - TX events and reader results that match no slot entry in the state that expects them, and continuation
       frames discarded by the continuation guard

Counter 15 stays zero except after a reset of the core. It then counts every TX event that reaches the restarted
core for a frame handed before the reset: the DONE of each frame that was on the wire at the reset (section TX
side), and any event that a port had not yet passed on when the reset began, such as the START of a frame that had
just started. A range that a TX reset rewinds after its last datagram was handed counts in counter 11 again when
that datagram is built again.

.. list-table:: Reader counters, index 80 + 8r + k for reader r
   :header-rows: 1
   :widths: 6 18 76

   * - k
     - name
     - counts
   * - 0
     - data
     - data datagrams
   * - 1
     - records
     - records in those data datagrams
   * - 2
     - not_yet
     - NOT_YET status datagrams
   * - 3
     - missing
     - MISSING status datagrams
   * - 4
     - error
     - ERROR status datagrams
   * - 5
     - too_large
     - TOO_LARGE status datagrams
   * - 6
     - rebuilds
     - jobs built again after a failed post-read check, counted once per job
   * - 7
     - read_errors
     - datagrams ended early or made an ERROR status by a read error (an uncorrectable ECC error or an error
       response after a reset of the SRAM domain)

A reader counts a datagram when it reports the job done, also when the session engine then discards the frame
(a stale result, or a first frame that its bucket does not hold). A first frame cut at its budget is not
counted.

Sizes and margins
-----------------

SRAM bandwidth
~~~~~~~~~~~~~~

On the FPGA the two SRAMs share the address and control pins and work as one 72-bit memory, so one SRAM cycle
moves one 64-bit word of either bank. The controller issues one command per cycle while the bus direction stays
the same and inserts one idle cycle at every change of direction. With R reads and W writes per second, and
every write between reads (the worst order), the controller needs at most R + 3W cycles per second, or 1 + 2f
cycles per access at a write fraction f. Writes in runs, as the logger issues them, need fewer. A bank is
issued at most every second cycle (75 M commands per second), and either bank carries about half of the
accesses, because consecutive words lie in alternate banks.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - figure
   * - raw bus, 8 bytes at 150 MHz
     - 1,200 MB/s
   * - controller at f = 0.20, every write isolated, 1.4 cycles per access
     - 857 MB/s (107 M accesses/s)
   * - controller with reads and writes alternating, 2 cycles per access
     - 600 MB/s
   * - arbiter, two grants per core cycle
     - 800 MB/s
   * - return path, two response FIFOs each popped every core cycle
     - 800 MB/s
   * - logging, 1 Gb/s feed of 1,450-byte payloads, 183 word writes per 1,516 wire bytes
     - 121 MB/s (0.30 words per cycle)
   * - readout at the 4 Gb/s cap, (B + 78) / 8 words for B record bytes per datagram (section Datagram
       building), the most at 1,386 record bytes per 1,472 wire bytes
     - 497 MB/s (1.24 words per cycle)
   * - demand
     - 618 MB/s
   * - SRAM cycles at the demand, R + 3W = 62.2 M + 3 x 15.1 M
     - 107.5 M of 150 M per second

Write fraction. A record of payload P bytes touches at most (P + 16) / 8 words, and at 1 Gb/s a feed frame of
P bytes takes P + 66 wire bytes (84 for the smallest payloads, which are padded). The logger therefore writes
at most W = 125 M x (P + 16) / (8 (P + 66)) words per second, which grows with P, from 4.5 M (at most three
words for each of 1.49 M records of 8 bytes, 3.3 M on average) to 15.1 M at 1,450 bytes.

Readout at the cap reads at most R = 62.2 M words per second whatever the record sizes, as long as datagrams
end at their size limit, their range end or the sampled newest (the first row of the table of words read in
section Datagram building). The cap allows 500 M / D datagrams of D = B + 86 wire bytes per second, and each
reads at most (B + 78) / 8 words, which gives 62.5 M x (D - 8) / D. The words of the largest size limit, 183,
cut this off for long datagrams, so the most is 62.2 M at D = 1,472, and 59.5 M at D = 1,538. The shortest data
datagrams, of one 8-byte record (D = 96), read 57.3 M words per second at the cap, one datagram every 9.6 core
cycles, which the rest of the readout path sustains: the header writer takes a header every 8 cycles, the
scheduler proposes a continuation every 4 or 5 cycles, and each port carries two continuations between dispatch
and start (section TX slots). That margin is thin. A one-record datagram holds its reader for about 54 core
cycles on the FPGA form, from the job to the result that the session pipeline takes, so at the cap the eight
readers are about 70% busy, and a port's two continuations cover about 1.9 us of its share of the wire against
1.4 to 1.8 us from a continuation's dispatch to its start. When short requests reach all five ports at once,
their five first frames take five readers and five headers at first-frame priority, the continuations behind
them start later, and the ports' wires fall idle together for a few tenths of a microsecond (README known
issue 3). The largest write
fraction W / (R + W) is therefore 0.20, with the largest payloads, against 0.07 with the smallest. If every
write were isolated between reads, the bus would need R + 3 W SRAM cycles per second, which is 107.5 M of the
150 M available (72%) in the worst case and 75.7 M with the smallest payloads. The logger's bursts (section
Bank arbiter) keep a burst's writes together in both bank FIFOs, so with the controller serving them as one run
there are at most two idle cycles per burst. That is one burst per record and one per eight words: 81.1 M
cycles per second with the largest payloads and 68.5 M with the smallest (1.49 M records of 2.25 words on
average). Rebuilt datagrams read again and are not counted. The full-length run measures the sustained figure.

Datagrams of the second row of that table read up to 10 words more. If every datagram at the cap were of that
kind, readout would read 62.5 M x (D + 73) / D words per second, 110 M at D = 96 (one 10-byte record) and 67 M at
D = 1,000, and with logging that is more than the arbiter's 100 M grants per second at small D. Egress then
falls below the cap, while logging keeps its priority. In a session's own stream such datagrams are rare, because
one that ends before a gap is followed by a MISSING status that reads nothing, and one that ends before a record
that does not fit is followed by the datagram that carries that record. A gap after every 10-byte record gives
58 M words per second, and a feed that alternates payloads of 8 and 1,450 bytes gives 62.5 M. The workload that
approaches the bound is a stream of first frames of two or more short records each, for example requests for
two 10-byte records at the cap, which read 105.5 M words per second at D = 106. A datagram that ends at an
uncorrectable error has read the dropped record as well, and such datagrams are left out of the bound.

The requirement states the demand as 625 MB/s (125 MB/s of feed and 500 MB/s of egress at line rate), which
bounds the 618 MB/s above, and the SRAM capacity as 840 MB/s, a 64-bit path at 150 MHz at 70% efficiency. At
the demand's write fraction the controller carries 857 MB/s with every write isolated (71% efficiency), above the
stated 840 MB/s, and the demand takes 72% of the SRAM cycles. Alternating reads and writes would give 600 MB/s,
but a write fraction of 0.5 cannot occur at the demand, because logging is at most a fifth of it. The arbiter's
two grants per core cycle cap the core side at 800 MB/s, so more than 800 MB/s cannot be used. The return path
needs 62.2 M words/s at the cap, and one response FIFO popped once per cycle (50 M words/s) would not carry it.
In the chip form each bank is a single-port macro with one access per core cycle, so the 800 MB/s figure holds
at 50 MHz and scales with the core clock.

Memories and multipliers
~~~~~~~~~~~~~~~~~~~~~~~~

The LFE5U-85F has 83,640 LUTs, 208 DP16KD block RAMs of 18 Kbit and 156 18 x 18 multipliers. The main memories
map as below. Every ``sram_2p`` of 1,024 bits or more takes block RAM, also when it is shallow, because
distributed RAM takes a slice and a half of fabric for every 16 x 4 bits. The readers' reorder buffers (eight
readers, two 16 x 65 memories each, 32 DP16KD) are such memories. Smaller FIFOs take distributed RAM.

A read of the word being written in the same cycle returns undefined data in the chip's two-port macro, and the
FPGA memories are built the same way, without the logic that would return the old word. Both cell libraries return
X for such a read in simulation. A unit that can read a word in the cycle it is written takes the value from a
bypass or discards the read. The session pipeline's RAMs, the scheduler's merge RAM and the first-frame list links
are such units, and the index parts and the ingest buffer move the read address off the written word.

An ``sram_2p`` can be built with an output register (OUTPUT_REGISTER), the pipelined read option of the chip's
macro. A read then returns its word two cycles after the address instead of one, in both cell libraries. The
FPGA library builds such a memory from DP16KD lanes of 1,024 x 18 with the block RAM's own output register,
because synthesis does not use that register for an inferred memory. The TX slots use the option, so the
block RAM's clock to output of about 4.1 ns is no longer on a TX path, and the port reads each slot word two
cycles ahead of its first byte.

================================== ====================== ===========================================
memory                             size                   DP16KD
================================== ====================== ===========================================
index, 16 parts                    16 x 1,024 x 36        32 (1,024 x 18 each)
ingest buffer of the logger        512 x 64               2
TX slots, per client port          1,024 x 64             4 (5 ports, 20), output register on
RX crossing FIFO, per port         256 x 70               2 (6 ports, 12)
session configuration              1,024 x 72             4
session bucket                     1,024 x 54             3
session flags                      1,024 x 22             2
session request                    1,024 x 192            11
session next_seq                   1,024 x 64             4
scheduler bitmaps                  2 x 256 x 32           2
first-frame list links             2 x 1,024 x 10         2
timing wheel                       1,024 + 1,024 links    2
trace buffer                       4,096 x 108            24 (1,024 x 18 each)
reader reorder buffers             8 x 2 x 16 x 65        32 (2 each)
counter bank totals                256 x 56               2
counter bank LFSR log table        256 x 16 (constant)    1
total                                                     155
================================== ====================== ===========================================

The requirement's estimate of 144 block RAMs leaves 24 for FIFOs and rounding, and either figure is within the
208 of the device. The synthesis report gives the figure that counts. The session table and pacer take 30 block
RAMs rather than the 20 of the requirement's table, because the request, next_seq and scheduler RAMs that the
session engine uses add up to more than the estimate. The multipliers serve three products of the session
pipeline (rate x elapsed time in S3, and the reciprocal and rate x (t - 1) products of the earliest-time side
pipe), against the requirement's four, and the synthesis report gives the count.

Pins and banks
~~~~~~~~~~~~~~

The CABGA756 package has 365 user I/O pins. Bank 8 (13 pins) is the configuration bank.

===== ============= ====== ======================================================== ========
bank  edge          VCCIO  use                                                      pins
===== ============= ====== ======================================================== ========
0     top           3.3 V  USB FIFO bridge, 25 MHz oscillator                       16 of 56
1     top           3.3 V  reset button, LEDs                                       6 of 48
7     left, upper   2.5 V  RGMII ports 0 to 2, MDC and MDIO 0, PHY resets 0 to 2    41 of 48
2     right, upper  2.5 V  RGMII ports 3 to 5, MDC and MDIO 1, PHY resets 3 to 5    41 of 48
6     left, lower   1.8 V  SRAM 0 DQ[35:0], BW#[3:0], CLK                           41 of 64
3     right, lower  1.8 V  SRAM 1 DQ[35:0], BW#[3:0], CLK                           41 of 64
4     bottom        1.8 V  shared A[18:0], CE#, WE#, ADV/LD#, OE#                   23 of 24
===== ============= ====== ======================================================== ========

The total is 209 pins, against the requirement's estimate of about 205. The requirement places the SRAMs at
1.8 V on the bottom edge, whose only user bank (bank 4) has 24 pins, while the two SRAMs need 105 (72 DQ, 8 BW#,
2 CLK, 19 address and 4 control). The 1.8 V supply and the board's placement are kept. Bank 4 takes the shared
address and control (23 pins), and the data of each SRAM goes to the lower bank of the nearer side edge (banks
6 and 3, 41 pins each), also at 1.8 V. The PHYs keep 2.5 V on the upper banks of the side edges and the bridge
3.3 V on the top.

Floorplan
~~~~~~~~~

The FPGA form is placed with region constraints that a nextpnr pre-place script (``fpga/floorplan.py``) applies
before nextpnr's static placement. Coordinates are tiles of the LFE5U-85F grid, x from 0 (left edge) to
126 and y from 0 (top edge) to 95. Each region holds the cells whose instance path begins with its prefix, and
every cell that the packer keeps with one of them (the rest of a carry chain, a LUT and the flip-flop that it
feeds, the cells of one distributed RAM). Block RAMs and multipliers lie in fixed rows (block RAM at y = 22, 46,
70 and 82) and follow their logic unconstrained.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - region
     - tiles
     - instances
   * - receive0 to receive2
     - x 2-24; y 41-57, 26-40 and 8-25
     - ``g_port[0]`` to ``g_port[2]`` ``.u_port.u_receive``, beside bank 7
   * - receive3 to receive5
     - x 102-124; y 41-57, 26-40 and 8-25
     - ``g_port[3]`` to ``g_port[5]`` ``.u_port.u_receive``, beside bank 2
   * - transmit_left
     - x 25-52; y 4-50
     - ``g_port[1]`` and ``g_port[2]`` ``.u_port.g_tx``
   * - transmit_right
     - x 73-101; y 4-52
     - ``g_port[3]`` to ``g_port[5]`` ``.u_port.g_tx``
   * - egress_cap
     - x 54-72; y 4-20
     - ``u_core.u_datapath.u_egress_cap``
   * - crossbar_left
     - x 25-56; y 51-58
     - ``u_core.u_datapath.u_tx_crossbar.g_port[0]`` and ``g_port[1]``, the selects of ports 1 and 2
   * - crossbar_right
     - x 70-101; y 53-60
     - ``u_core.u_datapath.u_tx_crossbar.g_port[2]`` to ``g_port[4]``, the selects of ports 3 to 5
   * - sram_control
     - x 92-124; y 82-93
     - ``u_banks.u_controller``, beside bank 4
   * - sram_data0
     - x 2-20; y 58-88
     - ``u_banks.u_data0``, beside bank 6
   * - sram_data1
     - x 106-124; y 58-88
     - ``u_banks.u_data1``, beside bank 3

The receive side of each port lies beside its pins, and the TX logic of ports 1 and 2 and of ports 3 to 5
beside its bank with the egress cap between the two. The crossbar's select for each port lies between the
range readers and that side's TX region, because each select reads the words of all nine sources and, placed
freely, all five gathered beside one port's logic. The cap's requests and grants cross to every port through
the same two link registers in each direction (section Egress cap). The SRAM controller drives the shared
address and control pins of bank 4, and each data part drives and captures its own SRAM's 36 data bits, so only
the strobes and the service flags cross the die at 150 MHz, each through two link registers (Retransmission
server interface, section SRAM interface). Every other unit is placed without a region. Most paths between
units leave and enter a register, but not all: the TX crossbar's grant returns to the range readers in the cycle
of their requests, the readers' results reach the header writer's choice in the same way, and the session
engine's hand-off valid to the ports takes ``tx_up`` without a register. With the readers and the session engine
free, such paths can span the die (run record Place and route 21).

A region names the clock of its flip-flops (the receive clock of its port, clk_tx for the TX regions and the
cap, clk_sram for the SRAM parts). A flip-flop of another clock in a region is the far side of a crossing, such
as the core side of a port's command crossing or the read side of a data part's read FIFO, and it is left out
with its packed cells, so that it lies beside the logic that it serves. A crossing's distributed RAM is read
without a register, so where the region's clock writes it, it is left out with its read side.

The eight flip-flops of a PLC tile share one clock and one set/reset, and the two of a slice one clock enable.
nextpnr's analytic placer legalizes a flip-flop that the packer did not pair with a LUT after every paired cell,
only in a tile of its own clock and set/reset or in an empty one, and it cannot evict a pair to make room. Two
kinds of flip-flop are therefore left out of every region and placed by their connections:

- flip-flops fed by no LUT (register and synchronizer stages), which are about three quarters of a client
  port's receive flip-flops;
- flip-flops that share their clock and set/reset with fewer than seven others in their region, with their
  packed groups.

Synthesis names a LUT, and a flip-flop without a register name of its own, after a neighbouring net, and a
chain of such names can begin in another unit. A cell whose name was derived through more than one neighbour
keeps the region of its prefix only if that region is the most common one among the cells with plain names
that share its nets of up to 32 loads.

The script ends the run when a region holds no cell, when it keeps no flip-flop of its clock, when its LUTs or distributed RAMs fill more than 60% of
their sites, or when its flip-flops need more than 60% of its PLC tiles, counted as whole tiles for each clock
and set/reset and as slices for each clock enable.

SRAM 0's eight link registers are placed at fixed sites, because the placer left one of their three hops across the
whole die. The tile at x 69, y 86 holds the first strobe stage and the second stage of the service flag, and the
tile at x 40, y 86 the second strobe stage and the first flag stage, so each hop spans about a third of the way
from the controller (x 92 and beyond) to the data part (x 20 and below). Each stage's copy of the SRAM domain
reset, which drives its tile's set/reset, stands in slice A of the tile below it (x 69, y 87 and x 40, y 87). The
SRAM domain's reset synchronizer stands in slice A of the tile at x 104, y 78, beside the controller's reset copy
and the first link reset stages, its only loads, and the core flip-flop that drives its set/reset input (section
Domain resets) in slice A of the tile at x 104, y 77, so that the core-to-SRAM crossing is one short net. The TX
domain's reset synchronizer and its core flip-flop stand in the same way at x 63, y 30 and x 63, y 29, in the
middle of the TX side between its two regions and above the egress cap, because its loads span both sides of the
die. The script finds these cells by their connections, as the only flip-flops of the domain's clock whose
set/reset comes straight from a core-clocked flip-flop, and ends the run unless it finds exactly one such flip-flop
driving two in each domain. Each port's two receive reset synchronizers stand in the same way in three tiles of one
column of its receive region, the RXC divider's in the row below and the port's in the row above the tile whose
slice A holds the two core flip-flops: column 13 for ports 0 to 2 and column 113 for ports 3 to 5, around rows 50,
32 and 16 for ports 0 and 3, 1 and 4, and 2 and 5. The script finds them by their connections as well and ends the
run unless each RXC has exactly two such core flip-flops, each driving the two stages of one synchronizer. The
script ends the run when a fixed cell is not in the design.

PLL settings
~~~~~~~~~~~~

Both PLLs take the 25 MHz oscillator with an input divider of 1, so the phase detector runs at 25 MHz. A VCO
phase step (CPHASE) is one VCO period and a fine step (FPHASE) is one eighth of it.

===== ======= ========= ================ ========== ============================================
PLL   VCO     feedback  output           divider    phase
===== ======= ========= ================ ========== ============================================
A     600 MHz CLKOP x 2 CLKOP, clk_core  12 (50)    reference
A                       CLKOS, clk_sram  4 (150)    same as CLKOP
A                       CLKOS2, SRAM CLK 4 (150)    1.5 VCO periods later, 2.5 ns, 135 degrees
B     625 MHz CLKOP x 5 CLKOP, clk_tx    5 (125)    reference
B                       CLKOS, TXC       5 (125)    1.25 VCO periods later, 2.0 ns, 90 degrees
===== ======= ========= ================ ========== ============================================

The VCO of PLL B is 625 MHz rather than the 500 MHz that also divides to 125 MHz, because 90 degrees of 8 ns is
1.25 periods of 1.6 ns and is then exact in fine steps. Both VCOs lie in the 400 to 800 MHz range of the device.

Protocol models
---------------

Two Murphi models check the two protocols whose ordering rules carry the design, and ``make -C model`` runs
them with rumur. Each run must end with no error found within five minutes. The same targets also run each
model with one design rule broken and require the model to find the fault, so that every check is seen to fail
on a bad design.

History ordering model
~~~~~~~~~~~~~~~~~~~~~~

``model/history_order.m`` models the feed logger, the index, the frontier, the loss window, two banks with a
command FIFO each (two entries), and one range reader, at message level. A word is two bytes, the history
four words, the index four entries, and records are two or three bytes, so a record straddles words and banks,
a partial word is rewritten, and the logger overtakes the reader within a few records. Each run logs five
records with at most one feed gap and at most one SRAM reset, then starts over. The reader takes jobs of one or
two records at any time, and the model treats every byte that is not an embedded sequence number as able to
look like one.

The model checks that a datagram never carries a byte that is not its record's (data and order, including the
records' sequence), that read data only ever arrives for an outstanding tag (ownership), and that no state is
left from which nothing can progress (deadlock). Grant order is free between the logger and the reader, which
covers the arbiter's fixed priority.

It leaves out ECC errors, which reach the reader by the same path as the error responses of an SRAM reset, a
second reader, whose reads never conflict with the first, and the chip form's fixed one-cycle banks, which are
the FIFO model with a FIFO of one.

Session pipeline model
~~~~~~~~~~~~~~~~~~~~~~

``model/session_pipeline.m`` models the session update pipeline cycle by cycle: stages S0 to S7, the RAM reads
at the end of S0 and the writes at the end of S7, the last_us, level and flag bypasses with their exact source
windows, the dispatch abort on the request and next_seq RAMs, the scheduler's one proposal at a time (exact for one
session, because the scheduler never proposes a session whose dispatch is still in the pipeline), the slot
table, the hand-off side pipe of five stages, the hand-off and cancel queues, and the TX recovery sequence. One
session on one client port is served by one reader. The port (command FIFO, start, done, cancel), the reader,
requests, the timing wheel's wake-ups and the microsecond tick (at most one per four cycles) act between any two
cycles. Buckets are scaled to a depth of 2 and frames of 1 or 2 at a rate of 1 per microsecond. The model runs
in three configurations (two requests, one request with a port loss, one request with a TX reset).

It checks that every value taken through a bypass is the one written by the operation issued just before
(the bypasses), that a frame starts only when its bucket holds it, that a session never has two frames between
dispatch and start, that a replaced frame is never handed to the port and never charged unless it started or
the TX recovery charged it as described above, that a free slot holds no frame at the port, that no TX event or
reader result arrives for a slot state that does not expect it, and that every run ends with all slots free
(slots never lost, no deadlock).

It leaves out a second session (sessions share only the slot table, which changes in S6 alone, and the
first-frame lists, which apply the decisions of S6 in their order and are not modelled), provisioning
(issued only into an empty pipeline), the refresh sweep (whose only purpose is to keep the elapsed time below
its saturation) and the egress cap (a delay of the port's start, which the model's free start timing covers).

Model results
~~~~~~~~~~~~~

================== ================================================= ============ ========
run                configuration                                     states       seconds
================== ================================================= ============ ========
history_order      five records, one gap, one SRAM reset             14,892,225   57
session_replace    two requests                                      14,804,045   97
session_port_loss  one request, one RXC loss                         8,440,287    48
session_tx_reset   one request, one TX reset                         4,059,828    21
================== ================================================= ============ ========

Every run ended with no error found. The times were taken with 15 threads on a machine shared with other
jobs.

Each run below breaks one rule and must report the error that the model makefile gives for it. Each found
its fault within 30 s, and ``model/trace.py`` prints a counterexample one rule per line. The test case under
``tests/cases/model`` describes the sequence found and has a scenario for the top-level testbench.

========================== ================================================= =============================
run                        rule broken                                       test case
========================== ================================================= =============================
history_frontier_exact     frontier kept exact to the byte                   history_partial_word
history_no_recheck         no post-read check                                history_loss_window
history_overtaken          no post-read check, no SRAM reset                 history_overtaken_reader
history_no_loss_window     no loss window at an SRAM reset                   history_loss_window
history_no_rewind          dropped record left where it was                  history_dropped_record
history_drop_skips         logger continues at the frontier after a drop     history_dropped_record
history_no_drain           reader rebuilds with reads outstanding            history_late_read_data
history_no_fifo_order      bank executes out of grant order                  history_bank_order
history_live_newest        datagram stops at the live newest                 history_newest_at_dispatch
session_short_level_bypass level bypass misses the fourth written record     session_level_bypass
session_no_range_abort     no dispatch abort behind a range change           session_range_abort
session_early_handoff      hand-offs during the TX recovery                  session_tx_reset_handoff
session_stale_ignored      stale reader results not discarded                session_stale_result
session_strict_replaced    no exception for a cancel outstanding at a        session_replaced_at_tx_reset
                           TX reset
========================== ================================================= =============================

Findings of the models
~~~~~~~~~~~~~~~~~~~~~~

The models found three faults in the design as first stated, and each is fixed in this specification.

1. A datagram that continues past the newest record of its dispatch check can use stale bytes. The reader
   reads the word that holds the end of the newest record and the start of the next one, the logger then
   publishes the next record, and the reader, testing the live newest sequence number, parses the next record's
   header from the word read earlier. After an SRAM reset the stale bytes can be a dropped copy of exactly the
   expected record, so the embedded sequence number matches. Fix: a datagram stops at the newest sequence
   number sampled by its dispatch check.
2. A record dropped at an SRAM reset stays in the byte stream if the logger continues at the frontier. Its
   prefix and embedded sequence number are those of the next expected packet, and a reader streaming on from
   the previous record takes the partly written record for it. Fix: the logger rewinds to the dropped
   record's start, and ``frontier`` keeps its value, because the dropped record's granted writes did overwrite
   the old bytes up to it.
3. A TX domain reset that ends before the TX down operation reaches S6 lets the restarted port accept a
   hand-off. The recovery then frees the slot and charges the frame while the port still holds it and starts
   it. Fix: hand-offs and cancels are held from the fall of tx_up until the recovery sequence has ended. The
   1.28 us of a requested reset also cover it, because the TX down operation passes S6 about 10 cycles after
   tx_up falls.

The models also settled these rules. A reader waits for every outstanding read before it builds a job again,
or tags its reads so that late data of a discarded build is recognized. The post-read check is a lookup
granted after the last read grant with the span of all bytes read, including the header of a record that was
read and not taken. A replaced frame whose cancel is outstanding at a TX reset is charged, because the bucket
must not be exceeded. The model keeps times as ages that saturate, and two saturated ages lose their
difference, so the model allows at most one microsecond tick in four cycles (the design has one in 50).

Each counterexample is kept as a test case under ``tests/cases/model``. Every scenario of those test cases was
expanded by the reference model's generator and passed its checker against the reference model's own
emulator. Their runs on the RTL are not recorded here.
