# First-frame order under line-rate request bursts

All runs are Verilator builds of `tb_top` at 27c8c0f for the design, judged by `retx_ref check` as
`make sim-burst` runs them. The scheduler trace below came from an observer bound into `session_scheduler` for
these runs only, which printed each first-frame bit change, queue push, dispatch and queue pop of one port.

## Order fault in first_burst_ports

first_burst_ports failed its latency group on both forms, although every counted wait was within 10 us:

```
FAIL latency: 400 qualifying requests, longest counted wait 5.874 us, longest wait 27.244 us
  port 1: first frame of session 32 request id 33 at 572.147 us goes ahead of session 21 request id 22 at 581.947 us
```

Port 1's first frames left about every 1.2 us while its requests arrived every 0.688 us, so the first frames
waiting for dispatch grew by about one every two requests. The accept of session 21 (request 22, last byte at
561.038 us) reached the scheduler at 561.541 us with the port's queue holding eight sessions, 13 to 20, none of
them dispatched yet (session 13 was taken at 561.821 us). The queue refused the entry and set its overflow, and
it refused sessions 22 to 39 as well, because the overflow stays set until no first frame of the port is ready.
After session 20 left the queue at 569.841 us the port fell back to the round-robin scan of its ready bits.
Dispatches from the queue never move the scan's pointer, so it still stood at word 0, bit 31, where
initialization leaves it, and the scan began at word 1. It dispatched sessions 32 to 39 from 571.181 us and
then wrapped to sessions 21 to 31, the first of them at 580.981 us. The FPGA form sent the same order.

The specification (section First and continuation frames) keeps the request order for up to eight first frames
waiting for dispatch on a port and leaves the order of further ones free. Session 21 and every later request of
the burst found eight or more waiting, so the design's order is allowed, and the checker, which failed every
overtaking on a port, was stricter than the specification. It now judges the order only for a request with
fewer than eight earlier first datagrams of its port not started at its last byte (f78c6a3). A started frame has
been dispatched, so that count bounds the first frames waiting ahead of the request from above. For request 22
it is 9 against the 8 of the trace, and requests 0 to 17 of port 1 remain judged. The checker case `burst`
re-times a burst's first datagrams 1.2 us apart and fails latency when the last request with seven ahead is
overtaken, and passes when the first request with eight ahead is, which the old rule failed.

## Order fault in first_burst_refill

The overflow that stays set is a departure of its own. first_burst_refill sends the bursts of first_burst_ports
and then two requests on port 1, for session 0 (last byte at 591.094 us) and session 32 (591.790 us), while
sessions 30 and 31 of the burst still wait. Both accepts found the queue empty with its overflow set, so neither
was queued. The scan took session 31 with bit 31 of word 0, then session 32 at 594.261 us and session 0 at
595.221 us. Session 0's request found at most three first frames waiting, so its order must be kept, and the
checker fails the run on both forms (the FPGA form starts the two frames at 595.391 and 596.351 us):

```
  port 1: first frame of session 32 request id 202 at 595.227 us goes ahead of session 0 request id 201 at 596.187 us, which had 3 earlier first frames not started at its last byte
```

No fix has been made. The queue would have to take a request whenever fewer than eight first frames of its port
are ready, which needs a count of each port's ready first frames in the scheduler, and the older first frames
that wait in the scan could then be passed by later queued ones for as long as the queue does not drain.

## Results

Figures of the latency group at 27c8c0f, with the order rule of f78c6a3.

| scenario | form | longest counted wait | over 10 us | not judged for order | latency group, old rule | latency group, new rule |
|---|---|---|---|---|---|---|
| first_burst | ASIC | 10.784 us | 3 of 120 | 51 | fail (10 us) | fail (10 us) |
| first_burst | FPGA | 15.392 us | 15 of 120 | 53 | fail (10 us) | fail (10 us) |
| first_burst_ports | ASIC | 5.874 us | 0 of 400 | 250 | fail (order) | pass |
| first_burst_ports | FPGA | 7.418 us | 0 of 400 | 254 | fail (order) | pass |
| first_burst_refill | ASIC | 5.874 us | 0 of 202 | 118 | fail (order) | fail (order) |
| first_burst_refill | FPGA | 6.038 us | 0 of 202 | 116 | fail (order) | fail (order) |

early_end passes on both forms, its readout check included. `make lint ref-test sim` passed at cb9c222 (lint of
both forms, 173 reference unit tests, the 22 ASIC and 7 FPGA CI scenarios, among them counters with the
`history.sram_reads` bound of 2cf4b62). The scenarios of `sim-host`, `sim-reset`, `sim-closure`,
`sim-lead` and `long`, the unit testbenches and the rest of CI were not run.

## First-frame lists, 0a01071

At 0a01071 each port keeps its waiting first frames in a linked list in acceptance order, in place of the queue
of eight and its overflow scan (specification, section First and continuation frames). `make sim-burst` was run
on both forms with the checker of f78c6a3, whose order rule still leaves out a request with eight or more earlier
first frames not started at its last byte. make stopped at the FPGA form's first_burst, after the other seven
had finished.

| scenario | form | longest counted wait | over 10 us | not judged for order | latency group | at 27c8c0f |
|---|---|---|---|---|---|---|
| first_burst | ASIC | 9.769 us | 0 of 120 | 47 | pass | fail, 10.784 us, 3 over |
| first_burst | FPGA | 14.456 us | 13 of 120 | 49 | fail (10 us) | fail, 15.392 us, 15 over |
| first_burst_ports | ASIC | 5.240 us | 0 of 400 | 240 | pass | pass, 5.874 us |
| first_burst_ports | FPGA | 8.968 us | 0 of 400 | 248 | pass | pass, 7.418 us |
| first_burst_refill | ASIC | 1.692 us | 0 of 202 | 110 | pass | fail (order) |
| first_burst_refill | FPGA | 1.696 us | 0 of 202 | 111 | pass | fail (order) |

early_end passes on both forms (5.133 and 5.457 us). first_burst_refill no longer fails the order rule. The
FPGA form's first_burst still misses the 10 us rule in its burst of one-record data datagrams, sessions 27 to
39 of the third burst, from 10.461 to 14.456 us counted, which is the dispatch period of known issue 5, not the
order:

```
FAIL latency: 120 qualifying requests, longest counted wait 14.456 us, longest wait 30.729 us, 49 behind eight or more first frames not started
  session 39 request id 80: first frame 30.729 us after the last byte, 14.456 us counted
```

The longest counted wait of first_burst_ports on the FPGA form grew from 7.418 to 8.968 us. Its cause was not
analysed. The orders of the requests not judged were
not checked by the checker, only by the session engine bench (case `orderrandom`, up to 19 waiting).
