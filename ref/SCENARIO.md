# Scenario description language

A scenario (`tests/cases/NAME.scn`) describes one top-level testbench run: the provisioning, the feed, the
requests, the host accesses, clock stops, domain resets and the end time. `retx_ref gen` expands it into the
event directory that the testbench replays (`host.ev`, `port0.ev` to `port5.ev`, `clocks.ev`), and the checker
expands it again to know what every injected frame was. The expansion is deterministic for a given file and
seed, so the same scenario always gives the same events.

A scenario holds one statement per line. Words are separated by blanks, and a `#` starts a comment that runs to
the end of the line. Keyword arguments (`at 5us`, `count 20`) may appear in any order after the statement name.

## Values

| kind | form | examples |
|---|---|---|
| number | decimal, or hexadecimal with `0x` | `1024`, `0x52545831` |
| range | two numbers joined by `..`, or one number | `8..1450`, `3` |
| time | number with `ns`, `us` or `ms` | `250ns`, `1.5us`, `2ms` |
| time after provisioning | `ready` or `ready+TIME` | `ready+40us` |
| rate | bit rate with `kbps`, `Mbps` or `Gbps`, or a bare number in register units of 1/256 byte per microsecond | `100Mbps`, `3200` |
| MAC address | six hexadecimal bytes joined by colons | `02:00:00:00:00:01` |
| IPv4 address | dotted decimal | `10.0.0.1` |

`ready` is the time at which the initial provisioning is written and has settled (the last initial write
plus the settle tolerance). Traffic placed at `ready` or later meets a fully provisioned server.

## Settings

| statement | meaning |
|---|---|
| `seed N` | seed of every random choice in the file (default 1) |
| `end TIME` | end of the run, written as the `E` event; every required frame must have been sent by then |
| `tolerance NAME TIME` | sets a timing tolerance of the checker (see the checker's README) |
| `host_start TIME` | time of the first initial register write (default 30 us) |
| `host_gap TIME` | spacing of host operations (default 400 ns); an operation that comes too soon is delayed |
| `include FILE` | reads another file, relative to this one |
| `counter NAME INDEX` | names counter INDEX of the counter bus (address 0x1000 + 4 x INDEX) for reads |

## Provisioning

| statement | meaning |
|---|---|
| `server ip IP udp N` | server IP address and UDP port (defaults 10.0.0.1 and 9000) |
| `feed_source udp N [mac MAC] [ip IP] [source_udp N]` | feed UDP port (default 5000) and the feed frames' source addressing |
| `mac P MAC` | MAC address of port P (default 02:00:00:00:00:0P) |
| `max_feed_payload N` | initial MAX_FEED_PAYLOAD (written only when given, otherwise the reset value 1,450 applies) |
| `max_feed_payload N at TIME` | a later write of MAX_FEED_PAYLOAD |
| `session S port P size N rate R depth N [disabled] [client_mac MAC] [client_ip IP] [client_udp N]` | provisions session S in the initial block |
| `sessions A..B port P\|ports P1,P2,... size N rate R depth N` | provisions a block of sessions on one port, or on the ports in turn |
| `session S ... at TIME` | provisions again at TIME with the fields given, the others as before |

The initial block is written from `host_start` on, one write per `host_gap`, in this order: SERVER_IP,
UDP_PORTS, MAX_FEED_PAYLOAD (if given), the twelve port MAC registers, then for each session SESS_INDEX,
SESS_CFG, SESS_RATE, SESS_DEPTH and SESS_COMMIT. A read of ID follows the block, and the checker requires every
read to be answered within the settle tolerance of its time, so a host interface that falls behind the scenario's
times is reported rather than misjudged. A session's client addressing defaults to MAC
02:c1:00:00:00:00, IP 10.1.0.0 and UDP port 20000, each plus the session number. `disabled` commits the
session with its enable bit clear. Provisioning that the server must reject (a bad port, size limit, rate or
depth) is written all the same, and the checker reports it as a note.

## Feed traffic (port 0)

| statement | meaning |
|---|---|
| `feed at TIME [seq N\|next] [size N] [fault KIND]` | one feed packet with a payload of `size` bytes (default 100) |
| `feed_run at TIME [seq N\|next] count C [size A..B] [rate R] [skip_after K skip J] [dup_after K] [fault KIND every K]` | C packets with consecutive sequence numbers and random payload sizes in A..B |
| `frame port P at TIME bytes HEX ... [badfcs]` | a raw frame, FCS appended by the generator |

A feed payload begins with its 64-bit sequence number, and the remaining bytes are pseudo-random from the seed
and the sequence number. `seq next` (the default) continues after the last good packet generated so far. A
run's packets are spaced so that the feed port carries `rate` (default 1 Gb/s) in wire bytes. `skip_after K
skip J` adds J to the sequence number after the K-th packet, which makes a feed gap. `dup_after K` sends the
K-th packet twice. `fault KIND every K` inserts a faulty copy of every K-th packet ahead of the good one, so
the sequence stays complete.

Frames are placed on each port in time order, at least 12 byte times apart. Frames shorter than 60 bytes are
padded. The generator computes every IPv4 header checksum and every FCS.

## Requests (ports 1 to 5)

| statement | meaning |
|---|---|
| `request at TIME session S first N [count C] [id I] [port P] [fault KIND]` | one request; the port defaults to the session's port, `port` sends it elsewhere |
| `request_load at TIME until TIME every TIME sessions A..B first A..B\|recent A..B [count A..B] [in_order]` | one request per interval, for a random session (or each in turn with `in_order`) |

Request identifiers count up from 1 unless `id` is given. `recent A..B` picks the first sequence number B to
A below the newest sequence number whose feed frame has ended by the request's time. The request frame carries the session's
client addressing as its reply address.

## Faults

| kind | frame change | feed port | client port |
|---|---|---|---|
| `badfcs` | FCS corrupted | FCS error | FCS error |
| `rxer` | RX_ER asserted in the middle of the frame (`G` event) | FCS error | FCS error |
| `ethertype` | ethertype 0x86DD | ignored | ignored |
| `proto` | IPv4 protocol 6 | ignored | ignored |
| `udpport` | UDP destination port changed | ignored | ignored |
| `mac` | destination MAC changed | | ignored |
| `ip` | destination IP changed | | ignored |
| `csum` | IPv4 header checksum wrong | malformed | malformed |
| `ipversion` | version and IHL byte 0x46 | malformed | malformed |
| `fragment` | MF flag set | malformed | malformed |
| `udplen` | UDP length inconsistent with the IPv4 total length | malformed | malformed |
| `short` | payload of 4 bytes | malformed | |
| `long` | payload one byte above MAX_FEED_PAYLOAD | malformed | |
| `version`, `type` | request version 2, request type 2 | | malformed |
| `session` | session 1,024 | | malformed |
| `count0` | count 0 | | malformed |

## Host accesses, stops and resets

| statement | meaning |
|---|---|
| `write at TIME ADDRESS VALUE` | a register write |
| `read at TIME REGISTER [expect VALUE\|expect model]` | a register read; REGISTER is an address, a register name from the register map, or a counter name |
| `reset core\|sram\|tx at TIME [reprovision]` | writes the domain's bit of RESET_CTRL; `reprovision` repeats the initial block after the reset tolerance |
| `reset rx P at TIME` | writes bit 8 + P of RESET_CTRL |
| `rxc_stop port P at TIME for TIME` | stops RXC of port P (`K` event) |
| `usb_stop at TIME for TIME` | stops the bridge CLKOUT (`U` event) |
| `read_counters at TIME expect model` | reads every counter named with `counter`, in index order, 3.2 us apart, each compared with the model |
| `ecc_error at TIME seq N bits B[,B...]` | inverts code word bits B (0 to 71) of the middle word of record N in the history (`memory.ev`); one bit is corrected, two make the record an ERROR |
| `trace_arm at TIME pre P [value HEX mask HEX]` | writes PRE_TRIGGER, VALUE0 to VALUE3 and MASK0 to MASK3 (108-bit hexadecimal entries, zero by default) and then arms the trace capture |
| `trace_trigger at TIME`, `trace_stop at TIME` | a trigger request or a stop of the capture last armed |
| `trace_dump at TIME entries A..B` | reads STATUS and TRIGGER_INDEX, then for each entry writes READ_INDEX and reads DATA0 to DATA3, 600 ns per access |
| `drift rx P PPM [PPM]` | RXC of port P drifts linearly between the two offsets over the run |
| `drift osc PPM`, `drift usb PPM` | offsets of the board oscillator and of the bridge CLKOUT |

`feed`, `request` and `read` take `timed reset:DOMAIN` or `timed release:DOMAIN` (DOMAIN one of `core`, `sram`, `tx`,
`usb`, `rx0` to `rx5`). The frame or read then waits from its time for the next reset or release of that domain's reset
in the design and starts in the first cycle after it, as the testbench describes. The reference model requires
such a frame to take effect whatever the reset windows of the checker allow, and a request timed to a core reset
finds its session unprovisioned until the session's next commit.

Registers may be named in `read` and `write` by their names in the register map, with the trace registers as `TRACE_CONTROL` to `TRACE_DATA3`. `ecc_error` finds the record's address from the feed packets generated before it, so it holds only when no core reset comes first. `expect model` compares a named counter with the model's count (see the checker's README for the names).
Counters are read when the traffic that they count has settled.

## Checks

| statement | meaning |
|---|---|
| `throughput from TIME to TIME at_least R` | the wire bytes of frames started in the interval must reach rate R |
| `phase_sweep port P from TIME to TIME [step TIME]` | every step (default 8 ns) from the first offset to the second, relative to a request's last byte and either of them negative, must hold the end of a frame under way on port P at the header of a qualifying request of that port |
| `readout_bound at TIME` | reads `history.sram_reads`, `session.first_waits`, `session.stale_results` and `reader0.rebuilds` to `reader7.rebuilds` from TIME on, 3.2 us apart, each compared with the model. The word reads since the previous point must stay within the words read per datagram of the specification's section Datagram building, taken at its larger row, (B + 159) / 8 words for each datagram of B record bytes started in between. The counters must be named with `counter` |

Every scenario gets the checker's standard checks, listed in the checker's README.

## Example

```
seed 1
max_feed_payload 1000
session 0 port 1 size 1472 rate 200Mbps depth 20000
session 1 port 2 size 1022 rate 100Mbps depth 8000

feed_run at ready seq 1000 count 80 size 8..1000 rate 800Mbps
request at ready+100us session 0 first 1000 count 30
request at ready+120us session 1 first 1010 count 1 fault csum
read at ready+20us ID expect 0x52545831
end ready+1ms
```
