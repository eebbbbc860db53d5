# Full-length run long_full

`long_full` logs a 1 Gb/s feed of 13,000 records of 8 to 1,450 bytes (9.49 MB of history, 2.3 laps of the
4 MB history) while 1,024 sessions on five ports (40 Mb/s, depth 20,000 bytes) receive a new request every
10 us for 80 ms. Each form runs under `make long` (`$(BUILD)/long/<form>/long_full/report.md`) with the observers
of `tb/long_monitor.sv`, and the checker requires 3.9 Gb/s of egress from ready+5 ms to ready+82 ms.

The run was repeated on cf17b8d, whose egress cap no longer holds its level at the ceiling in the decision
cycle and the one after and has a ceiling of 3 bytes (specification, section Egress cap). The checker and the
emulator model that cap since a4bfdc9. The ASIC form ran twice on cf17b8d, once more with the session monitor's
idle lines of 91fe163, and both runs wrote the same `tx.log` byte for byte.

## Results

| figure | ASIC, 40dc440 | ASIC, cf17b8d | FPGA, 40dc440 |
|---|---|---|---|
| wall time | 1,568 s | 2,739 s and 3,164 s (shared machine) | 5,676 s |
| feed logged | 13,000 frames at 1.000 Gb/s | the same | the same |
| egress, ready+5 ms to ready+82 ms | 3.865 Gb/s | **3.869 Gb/s, below 3.9 Gb/s** | 3.860 Gb/s |
| cap level at its ceiling | 3.50% of the window (replayed with a ceiling of 3 bytes) | 3.30% | not replayed |
| SRAM, core side of the banks | 627.9 MB/s, highest 100 us 671.6 MB/s | 635.3 MB/s (519.2 read, 116.0 write), highest 683.3 MB/s | 632.9 MB/s |
| largest cap window | 51,262 of 51,538 bytes | 51,479 | 51,217 |
| first frames, 10 us rule | 7,999 qualifying, longest counted 3.932 us | 7,999, 3.782 us | 7,998, 4.444 us |
| reader wait for a bank grant | first 2 cycles, continuations 182 | first 18, continuations 236 (4.72 us) | 2 and 181 |
| dispatch to hand-off, continuations | mean 4.43 us, longest 12.46 us | mean 4.75 us, longest 13.60 us | 4.63 and 13.50 us |
| checker | throughput fails | throughput fails, 14 other groups pass | throughput fails |

```
FAIL throughput: 3.869 Gb/s from 10175.000 us to 87175.000 us
  3.869 Gb/s from 10175.000 us to 87175.000 us, below 3.900000 Gb/s
PASS cap window: largest 100 us window 51479 wire bytes of 51538
PASS latency: 7999 qualifying requests, longest counted wait 3.782 us, longest wait 19.956 us
PASS hold: 7999 holds, 699 continuations started under them
```

The FPGA form of cf17b8d was started and had simulated 8.2 ms of 89.175 ms after 25 minutes when this record
was written. Its report will be in `$(BUILD)/long/fpga/long_full/report.md`.

## Egress below the cap

The cap change gained 0.004 Gb/s. Refill can now be lost only while the level stands at its ceiling, and the
report's ceiling figure replays the level from the starts and samples that time every TX cycle against the
ports. The 3.30% of the window at the ceiling is the 0.131 Gb/s missing, and 3.9 Gb/s needs it below 2.5%.

```
| cap at its ceiling | 3.30% of the throughput window (0.132 Gb/s of refill lost): all on the wire 0.87%,
  every idle port held 1.22%, a port idle and not held 1.21% (by the best slot of those ports: a continuation
  ready 0.16%, a continuation being built 1.05%, a first frame alone 0.00%, nothing dispatched 0.00%) |
```

| share of the window at the ceiling | time | cause |
|---|---|---|
| all five ports on the wire | 0.87% | no port can start. A ceiling above 4 bytes would break the window bound of 51,537 bytes |
| every idle port held | 1.22% | the hold rule keeps back continuations that would end after a first frame's deadline, while the first frame is built (mean 3.46 us) |
| a port idle, its continuation being built | 1.05% | the port's single continuation slot is still being built |
| a port idle, its continuation ready | 0.16% | earliest start, round trip, or the report's approximate holds |

The third row is the part that a design change can recover. A port holds one continuation, and the next one is
dispatched only when that continuation starts and frees its slot. Dispatch to hand-off takes 4.75 us on average,
and 22% of the 27,535 continuations took 6 us or more, because readers of continuations wait for the banks
behind the logger and first frames (up to 236 cycles per grant). A frame of W wire bytes covers 8W ns, so a
frame under about 600 wire bytes (4.8 us) cannot cover the build of the one after it. Such frames are 8.8% of
the 33,197 starts in the window (4.4% under 300 bytes), mostly the last datagram of a range and status
datagrams. Of the idle time with a continuation being built while the cap stood at its ceiling, summed over
ports, 1.04% of the window followed a frame under 300 wire bytes, 0.18% one of 300 to 600 and 0.13% one of 600 to
900.

A second continuation slot per port would let the next continuation be built while the previous one waits for
the cap, so a short frame would be followed at once. The slot RAM would grow from three to four slots of 256
words, which by the block arithmetic still fits the four DP16KD of each port (two of 512 words in depth and two of
36 bits in width, not synthesized),
and the scheduler's port room would count two continuation slots. Recovering all of the 1.05% gives about
3.91 Gb/s, which clears 3.9 Gb/s by about 0.01 Gb/s only, because the first two rows stay. The change was not
made or simulated. The target is unchanged and the throughput check stands failed.

## Build allowance

On 40dc440 the same run with the 4 us allowance of 1d5c9e4 (ASIC form, 1,597 s) wrote a `tx.log` identical
byte for byte to that of the 7 us allowance. Every bucket holds far more than a frame at the cap, so the due
test never decides here. `long_pacing` shows the allowance at work.

## Two continuations per port

At 2d21ee6 each port has four TX slots and two continuations between dispatch and start (specification, section
TX slots), and the run passes every checker group on the ASIC form, the throughput check included. It was run
with `make long-asic`'s rule for this scenario in the main checkout (`build/long/asic/long_full/report.md`).

| figure | cf17b8d | 2d21ee6 |
|---|---|---|
| egress, 10.175 to 87.175 ms | 3.869 Gb/s | 3.921 Gb/s (98.0% of the cap) |
| cap at its ceiling | 3.30% | 1.98% |
| all five ports on the wire | 0.87% | 1.00% |
| every idle port held for a first frame | 1.22% | 0.80% |
| a port idle and not held | 1.21% | 0.18% |
| largest cap window | 51,479 bytes | 51,511 bytes (bound 51,538) |
| worst first-frame latency | 3.782 us counted | 3.000 us counted over 7,999 qualifying requests |
| continuations, dispatch to hand-off | mean 4.75 us | mean 4.76 us, longest 16.82 us |
| wall time | 1,568 s | 1,797 s |

```
| egress | 3.921 Gb/s from 10175.000 to 87175.000 us, 98.0% of the cap |
PASS: long_full on the asic form
15 passed, 0 failed
```

The time with a port idle and not held fell from 1.21% to 0.18%, of which 0.15% is a port whose continuation is
ready and waits for its earliest start.

The FPGA form ran with `make long` in the main checkout at a420564, whose RTL is that of 2d21ee6, and passes
every checker group, the throughput check included:

| figure | FPGA form, a420564 |
|---|---|
| egress, 10.175 to 87.175 ms | 3.922 Gb/s (98.0% of the cap) |
| cap at its ceiling | 1.95%: all on the wire 0.98%, every idle port held 0.86%, a port idle and not held 0.11% |
| largest cap window | 51,529 bytes (bound 51,538) |
| worst first-frame latency | 3.198 us counted over 7,998 qualifying requests |
| continuations, dispatch to hand-off | mean 5.05 us, longest 15.70 us |
| wall time | 8,213 s |

With the RTL of ee66fef (stale builds without first-frame priority, `tx_up` through a register, the job
register's enable) the ASIC form passes every group with the same figures as at 2d21ee6: 3.921 Gb/s, cap window
51,511 bytes, 3.000 us counted over 7,999 qualifying requests, in 1,411 s (`make long-asic` in a build folder of
that RTL). The FPGA form was not run with it.

## 30f6229

`make long` on a clean clone of 30f6229 (two first-frame turns per port, continuations beside waiting first
frames by free slots), beside place and route. `long_full` passes every group on both forms:

| item | ASIC form | FPGA form |
|---|---|---|
| egress, 10.175 to 87.175 ms | 3.921 Gb/s | 3.919 Gb/s |
| cap at its ceiling | 1.97% of the window | 2.05% |
| largest cap window | 51,517 bytes (bound 51,538) | 51,514 bytes |
| worst first-frame latency | 3.666 us counted over 7,997 qualifying requests | 3.320 us over 7,998 |
| first frames, dispatch to hand-off | mean 3.44 us, longest 4.80 us | mean 3.65 us, longest 5.10 us |
| wall time | 2,199 s | 10,022 s |

Against ee66fef and a420564 the egress is the same within 0.003 Gb/s, and the longest counted wait grew by
0.666 us (ASIC form) and 0.122 us (FPGA form); which request set it was not analysed. c5b0b22 changed only the
receive reset path after this run.

## Not run

The FPGA form of cf17b8d had not finished, and the netlist was not run with this scenario. Only seed 1 of the
testbench's random initial state was used. The hold windows of the ceiling figure run from 160 ns before a
request's last byte to the next first frame on its port or 10 us, which approximates the port's own table.

## 0c9c7f7

`long_full` ran on both forms and `long_wrap` on the ASIC form on a clean clone of 0c9c7f7 (kept first frames,
first-frame dispatches of several ports, the exact free-slot count), beside place and route on four seeds:

| run | throughput | cap window | longest counted wait | checks |
|---|---|---|---|---|
| `long_full`, ASIC | 3.917 Gb/s | 51,503 of 51,538 bytes | 3.324 us | 15 of 15 |
| `long_full`, FPGA | 3.919 Gb/s | 51,489 of 51,538 bytes | 3.870 us | 15 of 15 |
| `long_wrap`, ASIC | | | 5.224 us | 14 of 14 |

At 30f6229 the same runs gave 3.921 and 3.919 Gb/s. `long_pacing` and the FPGA form of `long_wrap` were not run.

## fcc7706

`make long` ran on a copy of fcc7706's tree (first frames kept until they start, the budget cut, RX_ER from the
preamble), beside place and route on six seeds:

| run | throughput | cap window | longest counted wait | checks | wall time |
|---|---|---|---|---|---|
| `long_full`, ASIC | 3.918 Gb/s | 51,502 of 51,538 bytes | 4.136 us | 15 of 15 | 3,456 s |
| `long_wrap`, ASIC | | 39,826 | 5.224 us | 14 of 14 | 2,193 s |
| `long_wrap`, FPGA | | 39,826 | 5.382 us | 14 of 14 | 9,533 s |
| `long_pacing`, ASIC | | 33,836 | | 14 of 14 | 1,171 s |
| `long_pacing`, FPGA | | 33,836 | | 14 of 14 | 5,570 s |

The longest counted wait of `long_full` grew from 3.324 to 4.136 us in the chip form; which request set it was not
analysed. The FPGA form of `long_full` had not finished when this was written. None of these was run at a54ea63,
whose change acts only on a provisioning that moves a session.
