# Session engine and TX side out of context with four slots

Egress with datagrams of one 8-byte record (96 wire bytes) was limited by one continuation per port between
dispatch and start and by a scheduler that waited for each dispatch to retire, and the hold protected a first
frame for 10 us of wall time. The fix gives each port four TX slots and two continuations, overlaps the
scheduler's searches, and counts the hold on the time of the 10 us rule (specification, sections TX slots, First
and continuation frames and Hold rule). The session engine and the TX side were timed again alone, with the
commands of `runs/ooc-session.md` (yosys `synth_ecp5 -nowidelut`, nextpnr-ecp5 `--freq 67`) and of
`runs/ooc-tx.md` (`tb/unit/port/timing.sh block`), on main's RTL of 676073c and on the branch.

## Results

| unit, RTL | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_COMB placed | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|
| session engine, 676073c | 6,233 | 498 | 4,488 | 8,693 | 72.79 MHz | not run |
| session engine, 4070f3a | | | | 9,616 | 66.60 MHz | not run |
| session engine, f43ed0a | 7,166 | 500 | 4,744 | 9,708 | 68.32 MHz | 69.91 MHz |
| TX side (`port_block`), 676073c | 10,906 | 1,689 | 15,969 | 16,982 | 131.72 MHz | not run |
| TX side (`port_block`), f43ed0a | 11,718 | 1,869 | 16,455 | 18,254 | 136.52 MHz | not run |

At 4070f3a each port's hand-off queue was one RAM of twenty entries addressed by port x 3 plus the entry, and
synthesis put that product in a MULT18X18D on the session engine's worst path (`handoff_tag` through the
multiplier into the queue's write address, 3.07 ns in the multiplier alone). f43ed0a gives each port a queue
RAM of its own, and the session engine meets 67 MHz on both seeds, 3 to 4 MHz below main's seed 1. The TX
side's worst path at f43ed0a is port 4's command take (a slot's empty flag through `slot_open`, the load and the
command register's valid into the cancel register's enable, 6 LUT levels, 1.49 ns logic and 5.84 ns routing),
the part of `port_tx` that limits main as well. Neither unit reached its goal of a third above its clock before
the change, and the TX side stays about 18% short of 166.7 MHz.

The fourth slot costs about 760 LUT4 in the session engine (a synthesis of the branch with three slots gave
6,405) and most of the 812 LUT4 that the TX side grew. Together with the hold clock, the overlapped scheduler
and the hand-off queue, the two units grow by about 2,290 TRELLIS_COMB and 740 flip-flops, which would take the
design from the 61,196 TRELLIS_COMB of run record Place and route 19 to about 63,500 (76% of the device). The
slot RAM of each port stays at four DP16KD.

## Egress and counted waits

In a scenario of ten sessions, two per client port, at size limit 30 with one 8-byte record per datagram, egress
over 300 us rose from 2.245 to 3.999 Gb/s in the chip form and from 2.051 to 3.996 Gb/s on the FPGA form.
Six requests back to back on one port behind a continuation of 1,480 wire bytes had a longest counted wait of
11.886 us in the chip form, and 4.336 us (4.724 us on the FPGA form) with the hold on counted time and no
continuation beside a waiting first frame. Three full-size first frames discarded by replacing requests ahead of
a short one left it at 14.373 us counted in the chip form, and at 11.893 us (12.057 us on the FPGA form) once a
stale build gave up its turn, which the specification derives as the least that one first frame in build per
port allows. These scenarios were written for the measurement and are not in `tests/cases/`.

## Not run

Only the runs in the table were made. The RTL of d91dd42, which adds the order of a port's two continuations to
`port_tx` and the count of dispatches in the pipeline to the session engine's port room, and main's first-frame
lists merged at 2f469ac were not timed out of context. Nothing was placed and routed in full, so the whole design's area,
clk_core and clk_tx with the floorplan are not known, and the place-and-route sign-off of run record Place and
route 19 no longer applies to this RTL. `long_full` was not run.

## At 2d21ee6

The merged RTL of 2d21ee6 (the first-frame lists, the count of dispatches in the pipeline, the order of a port's
two continuations, the sequence carry and the clock gates on top of the runs above) was timed again in the same
way, the session engine on seeds 1 and 2 and the TX side on seed 1.

| unit | TRELLIS_COMB placed | TRELLIS_FF | Fmax seed 1 | Fmax seed 2 | goal |
|---|---|---|---|---|---|
| session engine | 10,306 | 4,865 | 69.49 MHz | 66.17 MHz | 66.7 MHz |
| TX side (`port_block`) | 18,386 | not read | 134.52 MHz | not run | 166.7 MHz |

The session engine misses its goal on seed 2, on a path through the slot table's recovery and hand-off flags
(`recover_hit` into `slot_handed_next`), and meets it on seed 1. The TX side's worst path starts in port 2's
first-slot choice, the part of `port_tx` that limited it before. Neither unit has a third of margin, and the
whole design has not been placed and routed.
