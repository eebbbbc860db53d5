# Full-length run long_pacing and the build allowance

The due test let a session be dispatched when its bucket would hold a frame at its size limit within 4 us,
while a full-size frame took about 5.5 us from dispatch to start. `long_pacing` holds ten sessions whose depth
is exactly one frame (1,538 wire bytes), so any frame that is late for its bucket costs the session its rate.
Sessions 0 to 4 (200 to 800 Mb/s, one per port) are served together and share the cap and the banks, and
sessions 5 to 9 (the same rates) are served one at a time. The report counts, for each continuation, the time
after its replayed bucket held it during which its port had nothing on the wire and the replayed cap level
was not negative.

Both runs are on the ASIC form with the observers of `tb/long_monitor.sv`. The 4 us run used the pacer of
1d5c9e4 with everything else of the branch. The 7 us run is `make long` at 40dc440; its report failed only
because the scenario read no `logger.records`, which was added afterwards (every checker group passed).

| figure | 4 us (1d5c9e4) | 7 us (40dc440) |
|---|---|---|
| continuations waiting more than 1.1 us, port free and cap not negative | 1,373 of 2,227 | 0 of 2,227 |
| longest such wait | 4.62 us | 0.62 us |
| dispatch to hand-off, continuations | mean 5.28 us, longest 8.38 us | mean 5.33 us, longest 6.40 us |
| sessions 5 to 9 alone, achieved of configured (Mb/s) | 202.8/200, 392.4/400, 566.9/600, 655.2/700, 731.1/800 | 206.7/200, 405.0/400, 593.9/600, 691.5/700, 776.8/800 |
| sessions 0 to 4 together (Mb/s) | 188.3, 329.1, 507.8, 623.7, 624.2 | 193.7, 385.7, 577.8, 587.3, 587.6 |
| checker | every group passes | every group passes |
| wall time | 524 s for 33.066 ms | 522 s |

Alone, a session with 7 us reaches its rate within the time base's quantum (the earliest start is rounded up
to a whole microsecond, at most 1 us a frame, 2.9% at 800 Mb/s), while with 4 us the 800 Mb/s session lost
8.6%. Figures above the configured rate come from the start of the first frame, which the full bucket at the
commit pays for. Served together, sessions 3 and 4 stay at 587 Mb/s with 7 us. Their frames are ready on time
(no own wait above 0.62 us), and they wait for the cap, whose level stays negative for 3.1 us after every
full-size grant, so a session of one-frame depth loses refill to the cap, which the requirement allows. With
4 us the frames were late and took different phases, and the two sessions met the cap less often.

The specification derives the 7 us in section First and continuation frames. The change puts the product
rate x 7 in a register one stage ahead of the due test, which synthesis maps to one more MULT18X18D
(`runs/ooc-session.md`).

## Run on cf17b8d

The run was repeated on the ASIC form of cf17b8d, with the egress cap of section Egress cap (ceiling of 3 bytes,
level not held at the ceiling in the decision cycle and the one after) and the cap model of a4bfdc9 in the
checker. Every checker group passes.

| figure | 7 us (40dc440) | cf17b8d |
|---|---|---|
| continuations waiting more than 1.1 us, port free and cap not negative | 0 of 2,227 | 0 of 2,227 |
| longest such wait | 0.62 us | 0.62 us |
| dispatch to hand-off, continuations | mean 5.33 us, longest 6.40 us | mean 5.48 us, longest 6.56 us |
| sessions 5 to 9 alone (Mb/s) | 206.7, 405.0, 593.9, 691.5, 776.8 | 206.8, 405.1, 593.9, 691.6, 776.9 |
| sessions 0 to 4 together (Mb/s) | 193.7, 385.7, 577.8, 587.3, 587.6 | 193.7, 385.8, 577.8, 587.3, 587.6 |
| largest cap window | | 33,836 of 51,538 bytes |
| wall time | 522 s | 902 s (shared machine) |

Sessions 3 and 4 still stay at 587 Mb/s when served together. Their frames are ready on time, and they lose
refill while the cap level is negative after the other sessions' full-size grants, which the cap change does not
alter.

## Not run

The FPGA form of cf17b8d was started and had not finished when this record was written. Its report will be in
`$(BUILD)/long/fpga/long_pacing/report.md`. Sessions with size limits below the largest, whose frames wait in
their slot for longer, were not measured.

## a420564

`make long` in the main checkout at a420564 (the RTL of 2d21ee6): `long_pacing` passes all 14 checker groups on
both forms, 33.066 ms simulated in 518 s (ASIC form) and 2,655 s (FPGA form). With the RTL of ee66fef the ASIC
form passes all 14 groups in 471 s; the FPGA form was not run with it.


## 30f6229

`make long` on a clean clone of 30f6229, beside place and route: `long_pacing` passes all 14 checker groups on
both forms, 33.066 ms simulated in 665 s (ASIC form) and 3,479 s (FPGA form), largest cap window 33,836 bytes.
c5b0b22 changed only the receive reset path after this run.
