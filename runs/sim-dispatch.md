# Dispatch scenarios on the design of 676073c

`make sim-dispatch` runs seven scenarios on both forms. Five test the first-frame order of the specification's
section First and continuation frames (a replacing request takes a new place at its own acceptance, and the
order holds while fewer than eight first frames wait) and the 10 us rule with discarded first frames. One tests
the 10 us rule where a hold ends before its first frame is ready, and one tests egress at the cap with datagrams
of one 8-byte record. The runs below were made at 4f63170, whose design is that of 676073c, with `make -k -j1
sim-dispatch`, judged by the checker of a1eb2ea. The machine was shared, with a load of about 13 on 15 cores.

## Results

Every scenario fails exactly one group on both forms and passes every frame, bucket, cap window, TX start and
hold group. The emulator's logs pass all seven, with fixed latencies and with two sets of random ones.

| scenario | case | ASIC form | FPGA form | simulated | wall, ASIC and FPGA |
|---|---|---|---|---|---|
| `first_order_replace` | C (full-size), A, B and A again back to back on port 1, A's second request short in four trials and full-size in four | fail: A's second first frame starts ahead of B's in 8 of 8 trials; with it full-size B starts 28.83 us after its last byte, 13.46 us counted | fail: the same trials; 29.13 us, 13.76 us counted | 558 us | 12.1 s, 63.6 s |
| `first_order_rerequest` | four sessions of port 2 re-requested at random every 2 us or more, a fifth every 23 us | fail: later re-requests go ahead of the fifth session's request in 4 of its 15 requests | fail: the same in 3 of 15, and two requests count 10.44 us | 516 us | 13.6 s, 58.3 s |
| `first_order_in_flight` | A streams 1,400-byte records, A's second request arrives while its continuation waits in the port, B follows back to back, requests of disabled sessions on the four other ports end near A's | fail: B's first frame starts 1.02 us ahead of A's in 11 of 20 trials | fail: the same 11 trials, 1.02 to 1.16 us ahead | 778 us | 20.4 s, 85.0 s |
| `first_order_overflow` | twelve requests back to back on port 4, then A and B once seven first frames have started | fail: B ahead of A in 3 of 3 trials, 18.4 us ahead in the second | fail: the same | 566 us | 13.5 s, 57.4 s |
| `first_order_discard` | A, C and D full-size and B short back to back, A, C and D again 3.0, 7.5 and 12.0 us after A's last byte | fail: B 14.41 us counted in 3 of 3 trials, A's second request 13.82 us | fail: B 15.51 us, A's second request 15.08 us, C's second 11.07 us | 314 us | 7.7 s, 26.5 s |
| `latency_hold_expiry` | six requests back to back on port 3 (records of 56 to 1,400 bytes) | fail: the fifth request's first frame 34.33 us after its last byte, 11.89 us counted, the sixth 11.66 us, in 3 of 3 trials | fail: 34.70 us, 12.11 us counted, the sixth 12.02 us | 458 us | 11.0 s, 45.6 s |
| `egress_small` | ten sessions, size limit 30, each asking for every record of a feed of 8-byte payloads | fail: 2.258 Gb/s against 3.9 | fail: 2.068 Gb/s | 486 us | 12.0 s, 51.5 s |

```
FAIL latency: 60 qualifying requests, longest counted wait 5.397 us, longest wait 5.397 us, 0 behind eight or more first frames not started
  port 1: first frame of session 21 request id 41 at 135.891 us goes ahead of session 20 request id 21 at 136.915 us, which had 0 earlier first frames not started at its last byte
FAIL latency: 12 qualifying requests, longest counted wait 14.412 us, longest wait 14.836 us, 0 behind eight or more first frames not started
  session 53 request id 10: first frame 14.412 us after the last byte, 14.412 us counted
FAIL throughput: 2.068 Gb/s from 126.000 us to 426.000 us
```

## Scenario notes

In `first_order_in_flight` the order fails only when the parser takes A's second request late enough that B's
request is accepted before the answer to the cancel of A's continuation. The requests of the four other ports
were placed by a run of 60 trials with their offset moved 1 ns per trial (ASIC and FPGA forms alike): 13 trials
failed, 11 of them with port 2's request ending 8 ns before to 11 ns after A's last byte, and the scenario keeps
that range in 20 trials.

In `first_order_overflow` the first version gave A a lower session number than B and passed on the ASIC form,
because after the overflow the design takes ready first frames by session number from a round-robin pointer.
B now has the lower number.

In `first_order_rerequest` two FPGA-form requests count 10.44 us because replaced first frames were built and
discarded ahead of them while the port was idle, the cause that `first_order_discard` tests. The order failures
alone fail the scenario on both forms.

The egress figure is the rate of the throughput check from 20 us after the last request to 300 us later, while
every session still has records to send and the feed is logged at 1 Gb/s. The emulator, which keeps one start
per TX cycle under the cap, gives 3.999 to 4.001 Gb/s. The check asks for 3.9 Gb/s, as `long_full` and the CI cap
scenarios do.

## Checker

The checker of 676073c left requests out of the order test once eight requests of their port had been replaced
before sending, and excused an earlier request whenever another frame of its session started after its last
byte. On the same logs it passed `first_order_rerequest` on the ASIC form with 48 of 52 qualifying requests not
judged, and it did not judge two of the eight trials of `first_order_replace`. The checker of a1eb2ea judges
them (its README, section Checks). On logs of 676073c it prints the same lines as the old one for every other
scenario in tests/cases/ on both forms, except `pacing_empty_buckets`, whose latency summary counts 0 instead of
1 request behind eight or more first frames on both forms, with the verdict unchanged. The verdicts on those
logs are those of `runs/sim-sets.md`: `first_burst` and `first_burst_refill` fail on both forms, and
`hold_phase` and `hold_phase_full` fail their phase sweep on the FPGA form.

## With the acceptance-order dispatch of 7cd3fce

The scenarios and checker of this record were merged with 7cd3fce, whose scheduler dispatches the first frames
of a port in acceptance order for any number waiting, and `make -k -j2 sim-dispatch ref-test` was run on the
merge (not committed). The reference tests pass (185 of 185). The four order scenarios pass on both forms, and
the other three fail as before.

| scenario | ASIC form | FPGA form |
|---|---|---|
| `first_order_replace` | pass, 5.597 us counted | pass, 5.921 us |
| `first_order_rerequest` | pass, 5.684 us | pass, 6.328 us |
| `first_order_in_flight` | pass, 5.413 us | pass, 5.601 us |
| `first_order_overflow` | pass, 4.476 us | pass, 4.800 us |
| `first_order_discard` | fail, B 14.348 us counted | fail, B 15.496 us |
| `latency_hold_expiry` | fail, 11.894 us | fail, 12.094 us |
| `egress_small` | fail, 2.248 Gb/s | fail, 2.061 Gb/s |

## At 2d21ee6

At 2d21ee6, which adds the stale first frame's turn, the hold clock, no continuation beside a waiting first
frame and two continuations per port in four TX slots, six of the seven pass on both forms in `.ci/run` on a
clean clone (799 s), and `first_order_discard`, run with `make sim-dispatch`'s rule in the main checkout,
fails on both forms. It is left out of CI and listed in the README's known issues, because the specification
derives its wait as the limit of one first frame in build per port (section The 10 us rule).

| scenario | ASIC form | FPGA form |
|---|---|---|
| `first_order_replace` | pass, 5.597 us counted | pass, 5.921 us |
| `first_order_rerequest` | pass, 4.708 us | pass, 5.032 us |
| `first_order_in_flight` | pass, 5.413 us | pass, 5.601 us |
| `first_order_overflow` | pass, 4.476 us | pass, 4.800 us |
| `first_order_discard` | fail, B 11.972 us counted | fail, B 12.136 us |
| `latency_hold_expiry` | pass, 4.400 us | pass, 4.764 us |
| `egress_small` | pass, 4.001 Gb/s | pass, 4.001 Gb/s |

## Replacing requests of one session, e8bc9e0

`first_order_replace_chain` sends, on port 1, three, four and two back-to-back requests of one session for
full-size records, four trials each, so that each request replaces the one before it while its first frame is
built and only the last first frame starts. On a420564 the stale builds kept their first-frame priority, the
live first frame shared the port's TX write path with them, and the chip form failed the scenario (`FAIL
latency: 12 qualifying requests, longest counted wait 14.949 us`, 11.85 to 11.92 us for the last of three
requests and 14.93 to 14.95 us for the last of four; 12.12 to 12.18 and 15.27 to 15.30 us on the FPGA form).
From e8bc9e0 a stale build's reader has no first-frame priority, and the scenario passes on both forms with
the checker's 14 groups, `make sim` (the CI set), `sim-reset` and the rest of `sim-dispatch` passing beside it
on that commit's RTL:

| scenario | ASIC form | FPGA form |
|---|---|---|
| `first_order_replace_chain` | pass, 5.613 us counted | pass, 5.937 us |
| `first_order_discard` | fail, B 11.972 us counted | fail, B 12.136 us |

`first_order_discard` is unchanged: its waits are the dispatch turns of the frames that replacements discard,
not their priority. The scenario joins CI on both forms.

## Not run

The `long_*` runs were not run, and `trace_wrap` was run on the ASIC form only. Before 2d21ee6, `first_order_discard`,
`latency_hold_expiry` and `egress_small` had not been run on a design that mends their cases.

## Two first-frame turns, 30f6229

Before 30f6229 a port built one first frame at a time, and its list kept the head while that frame was built.
A frame that a replacing request discarded held the port's turn from its dispatch to that request's acceptance,
and the list's head in build kept every new continuation of its port back. The RTL of e22fb0e (that of ee66fef)
and 30f6229 were run with the same scenarios, the new ones written from the specification's rules:

| scenario | e22fb0e, ASIC form | e22fb0e, FPGA form | 30f6229, ASIC form | 30f6229, FPGA form |
|---|---|---|---|---|
| `first_order_discard` | fail, 11.972 us counted | fail, 12.136 us | pass, 7.268 us | pass, 7.272 us |
| `egress_small_requests` | fail, 3.840 Gb/s | fail, 3.661 Gb/s | pass, 3.963 Gb/s | pass, 3.965 Gb/s |
| `first_order_discard_late` | fail, 12.332 us | fail, 12.456 us | fail, 11.332 us | fail, 11.456 us |
| `latency_full_pair` | pass, 5.596 us | pass, 5.920 us | pass, 5.596 us | pass, 5.920 us |
| `latency_full_ports` | pass, 5.774 us | pass, 5.961 us | pass, 5.774 us | pass, 5.961 us |
| `latency_hold_expiry` | pass, 4.400 us | pass, 4.764 us | pass, 3.640 us | pass, 3.860 us |
| `first_order_replace_chain` | pass, 5.613 us | pass, 5.937 us | pass, 5.597 us | pass, 5.921 us |
| `egress_small` | pass, 4.001 Gb/s | pass, 4.001 Gb/s | pass, 3.999 Gb/s | pass, 3.999 Gb/s |

`first_order_replace`, `first_order_rerequest`, `first_order_in_flight` and `first_order_overflow` pass on both
forms at 30f6229 (5.597, 4.428, 5.413 and 4.476 us on the ASIC form, 5.921, 4.752, 5.601 and 4.800 us on the FPGA
form). Every figure of e22fb0e was run at e22fb0e, with the new scenarios copied in.

`egress_small_requests` keeps the ten one-record ranges of `egress_small` and adds one request for one record per
port every 5 us, from four other sessions of each port in turn and 1 us apart between ports. At e22fb0e the short
requests took all that they asked for and the loss was in the long ranges, evenly over ports and time. Taking the
head off the list at dispatch alone gave 3.912 Gb/s (ASIC form) and 3.881 Gb/s (FPGA form), because a port still
dispatched no continuation from a request's acceptance to its first frame's dispatch. Letting a continuation
through while it leaves a free slot for each waiting first frame gave the figures of the table.

In `first_order_discard` C's frame, partly built beside A's and given the priority when A2 discards A, is handed
to the port before C2 is accepted, and B follows it on the wire. A form of the design in which both first frames
of a port kept the priority and took turns at the TX write path passed it with 9.420 and 9.544 us, and raised
`latency_full_pair` to 8.636 and 9.040 us, because the older frame was written at half rate; the younger frame
now gives way. `first_order_discard_late` places the replacing requests of A, C and D just before each frame's
hand-off (4.3 us after A's last byte for A, then d and 2d later, with d from 2.6 to 4.0 us over eight trials).
Its trials with d of 3.2 us or more miss the 10 us rule, B's first datagram starting 10.068 to 11.332 us (ASIC
form) and 10.096 to 11.456 us (FPGA form) after its last byte with nothing on the wire; the specification (section
The 10 us rule) shows that no design that keeps the order and writes whole frames at one word per cycle can meet
it, and the scenario stays out of CI.

```
FAIL latency: 32 qualifying requests, longest counted wait 11.332 us, longest wait 11.332 us, 0 behind eight or more first frames not started
  session 63 request id 32: first frame 11.332 us after the last byte, 11.332 us counted
```

`make sim` (the CI set, 39 scenarios on the ASIC form and 25 on the FPGA form) passes at 30f6229, and the session
bench's results are in the README.

## A port's third first frame behind continuations, eb2c258

A reading of the two first-frame turns against the specification found that nothing keeps a TX slot for a first
frame that arrives after continuations hold the slots. `first_slot_third_phase` builds the case on port 2: six
sessions keep it busy with full-size continuations, so the frame under way and two ready continuations hold three
of its four slots, and trials of A (full-size), B (short) and C (full-size), back to back, meet the continuations
at many phases. A and B take the two turns and the last slot; C gets its turn at A's hand-off and its slot only
when A's frame has left the wire. The scenario was run on a tree whose RTL is that of eb2c258 (and c5b0b22):

| form | result | qualifying requests | longest counted wait |
|---|---|---|---|
| ASIC | 14 of 14 checks pass | 64 | 8.540 us |
| FPGA | 14 of 14 checks pass | 64 | 9.152 us |

A probe run of the same trials without the six continuation sessions, not kept, gave C 4.24 to 4.34 us (ASIC
form) and 4.56 to 4.66 us (FPGA form), estimated from the TX log. The FPGA form keeps 0.848 us of the 10 us rule. The scenario runs in CI on both forms as a guard of that margin.

## Replaced first frames kept, and first frames of several ports at once, 0c9c7f7

Two cases were run at the pins of both forms against the design of 0b572c9. In `first_order_discard_late` A, C and
D ask for 1,450-byte records and B for a short one, back to back on port 4, and A, C and D are replaced just before
each frame's hand-off. The scenario gained 16 trials at the latest replacement times at which that design still
discarded each frame (A2 4.850 to 5.218 us, C2 8.690 to 9.059 us, D2 12.530 to 12.909 us after A's last byte), and
`first_order_discard_late_two` leaves D unreplaced. `egress_small_requests_together` is `egress_small_requests`
with the five ports' short requests at the same instant every 5 us, sessions 80 to 99 in blocks of four a port.

| scenario, form | 0b572c9 | 0c9c7f7 |
|---|---|---|
| `first_order_discard_late`, ASIC | FAIL, 11.332 us counted (B) | 5.596 us |
| `first_order_discard_late`, FPGA | FAIL, 11.656 us | 5.920 us |
| `first_order_discard_late_two`, ASIC | FAIL, 11.860 us (D) | 5.596 us |
| `first_order_discard_late_two`, FPGA | FAIL, 12.184 us | 5.920 us |
| `egress_small_requests_together`, ASIC | FAIL, 3.899 Gb/s | 3.953 Gb/s |
| `egress_small_requests_together`, FPGA | FAIL, 3.809 Gb/s | **FAIL, 3.894 Gb/s** |
| `egress_small_requests`, ASIC / FPGA | 3.963 / 3.965 Gb/s | 3.940 / 3.965 Gb/s |

Replaced first frames. The late trials replace a frame after its build, while it waits in the hand-off side pipe,
so keeping only frames in readers (aa59bf4) still left 11.332 us; keeping every first frame not yet handed
(ce9d6ae) gives the wait of a single full-size first frame in all 24 trials. The frames of A, C and D now start
back to back, then B's and those of A2, C2 and D2:

```
F 4 110187 122391 1518 ... (A, request 1)      F 4 147099 148023 108 ... (B)
F 4 122491 134695 1518 ... (C)                 F 4 148123 149047 108 ... (A2)
F 4 134795 146999 1518 ... (D)
```

The checker had to accept a replaced request's first datagram after the replacing request's accept tolerance
(815eb1e), and `reset_tx` then failed in the chip form, 10.696 us counted for session 5's
request 42: its first datagram started 7.9 us after the last byte, a TX reset cut it, and the recovery sent it
again, which a later request had discarded before. The checker now takes a first datagram's start from a cut frame
whose header names it (af8aced), and `reset_tx` passes with 5.436 us.

Egress with short requests on every port at once. Probes of dispatches, reader results, hand-offs and S6 drops on
the FPGA form (not kept) showed, in each 5 us period, the five first frames dispatched 60 to 120 ns apart once the
scheduler no longer waited for each one's retire, but continuation dispatches still stopping for 0.84 us: a
continuation already in the pipeline was dropped in S6 because its port's new list operation counted as two
waiting first frames, and was proposed again only after every port's first frame. The five first frames then take
five of the eight readers (a one-record build holds a reader for about 54 cycles on this form) and five headers
at first-frame priority, 8 cycles each, and the wires idle together for about 0.45 us before the first frames
start. Each change was run on both forms:

| change | ASIC | FPGA |
|---|---|---|
| 0b572c9 | 3.899 Gb/s | 3.809 Gb/s |
| first-frame dispatches of different ports together (ce9d6ae) | 3.930 | 3.830 |
| waiting first frames counted exactly from S6 (6dd8bfb) | 3.937 | 3.891 |
| a reader released by S6 counted free in the next cycle (0c9c7f7) | 3.953 | 3.894 |
| and a continuation search after every first-frame dispatch (not kept) | 3.901 | 3.845 |
| and proposals held while every free reader is promised (not kept) | 3.907 | 3.894 |

Alternating first frames and continuations gave readers to continuations that the first frames, which take the
wires next, needed sooner. Holding proposals removed the drops without freeing a reader sooner. The FPGA form's
miss stays in README known issue 3.

`make sim` on a copy of 0c9c7f7's tree passes every CI scenario except `egress_small_requests_together` on the
FPGA form and `reset_tx` in the chip form, which passes with the checker of af8aced. `first_burst`,
`first_burst_ports` and `first_burst_refill` pass on both forms (1.933 to 2.120 us counted) and `latency_full_load`
on the ASIC form (3.970 Gb/s).

On a clean clone of 0c9c7f7, `make sim-reset sim-lead sim-closure sim-burst sim-host` passes every scenario on both
forms except the phase sweep of `hold_phase` and `hold_phase_full` on the FPGA form (47 of 49 and 137 of 145
steps, the figures of ee66fef and 30f6229). `long_full` (ASIC form) passes at 3.917 Gb/s with 3.324 us counted and
`long_wrap` (ASIC form) with 5.224 us.

## First frames that never reach the wire, fcc7706

Two cases were run at the pins of both forms against the design of 0c9c7f7 (main at c788964). In
`first_order_withdraw_handed` A, C and D ask for 1,450-byte records and B for a short one, back to back on port 2,
and A and C ask again while each frame waits in the port for its cap grant, with the replacements stepped 8 ns per
trial across both forms' windows (16 to 24 ns wide), and in half of the 32 trials D as well. The design withdrew
those frames with a cancel, and their builds held D's. In `first_order_bucket_discard` A, C and D, whose buckets
hold 1,425 to 1,442 bytes after a short datagram each, ask for full-size records ahead of B. Their frames were
built in full and then discarded for their buckets, and B waited for their results in dispatch order.
`first_order_bucket_discard_records` makes each of those frames ten records of 143 bytes.

fcc7706 keeps a first frame of a replaced or provisioned session until it starts, whether it is being built, waits
for its hand-off or has been handed, and the range reader cuts a first frame at the record that takes it past its
budget, the bucket level at dispatch. The cut result gets no header and is discarded for its bucket whatever the
level at the result.

| scenario, form | c788964 | fcc7706 |
|---|---|---|
| `first_order_withdraw_handed`, ASIC | FAIL, 11.996 us counted (D) | 5.596 us |
| `first_order_withdraw_handed`, FPGA | FAIL, 12.320 us (D) | 5.920 us |
| `first_order_bucket_discard`, ASIC | FAIL, 11.508 us (B) | 1.972 us |
| `first_order_bucket_discard`, FPGA | FAIL, 12.216 us (B) | 2.136 us |
| `first_order_bucket_discard_records`, ASIC | FAIL, 11.268 us (B) | 9.828 us |
| `first_order_bucket_discard_records`, FPGA | FAIL, 11.736 us (B) | 9.896 us |
| `first_order_bucket_discard_records_four`, ASIC | not run | **FAIL, 12.444 us (short B), 16.044 us (full-size B)** |
| `first_order_bucket_discard_records_four`, FPGA | not run | **FAIL, 12.528 us, 16.288 us** |

A frame of one full-size record is cut after its first words, so it costs B nothing. A frame of ten records is cut
at the tenth and has written its first nine, about 160 words at one per core cycle, into the port's TX slot by
then. Each such frame costs a later request about 2.6 us (3.2 us of the write path less the 0.688 us by which its
request comes later), so three pass and four fail (README known issue 35). The cut is the only attempt made.

`make sim` on a copy of fcc7706's tree passes every CI scenario on both forms, with the figures of 0c9c7f7:
`first_order_discard_late` and `first_order_discard_late_two` 5.596 and 5.920 us, `first_order_replace_chain`
4.913 and 5.237 us, `egress_small_requests` 3.940 and 3.965 Gb/s, `reset_tx` 5.436 and 5.696 us. `make
sim-dispatch sim-reset sim-lead sim-closure sim-burst sim-host` fails only where it failed at 0c9c7f7:
`egress_small_requests_together` on the FPGA form (3.894 Gb/s, the ASIC form 3.953 Gb/s) and the phase sweep of
`hold_phase` and `hold_phase_full` on the FPGA form (47 of 49 and 137 of 145 steps).

At a54ea63, which keeps no first frame when a provisioning moves its session, `.ci/run` passed on a clean clone and
the sets outside CI gave the same results and figures as at fcc7706, `trace_wrap` 2.516 and 2.696 us included, with
`first_order_bucket_discard_records_four` failing on both forms (16.044 and 16.288 us) as listed.
