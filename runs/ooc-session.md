# Session engine and pacer out of context

The requirements name the session scheduler, which chooses among 1,024 sessions, and the time-shared bucket
update as two of the three hard places for closure. Both were timed alone at clk_core against 67 MHz, the core's
50 MHz plus a third. The session engine contains the scheduler, the session table, the request parser and the
pacer. The pacer alone contains the bucket RAM and its read-modify-write pipeline with the bypass history, the
timing wheel and the reciprocal unit.

Each unit was synthesized from `rtl/retx_pkg.sv`, `rtl/session/session_pkg.sv`, `lib/fpga/sram_2p.sv` and its
own files under `rtl/session/`, then placed and routed on seeds 1 and 2:

```
yosys -p "read_slang --top UNIT FILES; synth_ecp5 -nowidelut -top UNIT -json UNIT.json; stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --threads 1 --freq 67 --seed N \
  --json UNIT.json --report UNIT_seedN.json --log UNIT_seedN.log
```

The RTL is that of commit 40dc440, whose build allowance of 7 us adds one registered product to the pacer
(`allowance_s5`, rate x 7, which synthesis puts in a fourth MULT18X18D), and of its parent 1d5c9e4, which is
main's RTL with the 4 us allowance. Yosys 0.69 and the
installed nextpnr-ecp5 were used, and every run ended with `Program finished normally`.

## Results

| unit, commit | LUT4 | CCU2C | TRELLIS_FF | DP16KD | MULT18X18D | TRELLIS_COMB placed | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|---|---|
| session engine, 40dc440 | 6,270 | 499 | 4,456 | 27 | 4 | 8,738 | 69.87 MHz | 69.88 MHz |
| session engine, 1d5c9e4 | 6,140 | 497 | 4,433 | 27 | 3 | 8,604 | 71.70 MHz | 73.45 MHz |
| pacer, 40dc440 | 1,122 | 311 | 1,825 | 5 | 4 | 2,026 | 85.49 MHz | 82.32 MHz |
| pacer, 1d5c9e4 | 1,151 | 309 | 1,802 | 5 | 3 | 2,051 | 83.97 MHz | 86.21 MHz |

Every run meets 67 MHz after routing. nextpnr's estimates after placement were lower for the session engine
(57.9 and 64.9 MHz at 40dc440, 62.5 and 60.7 MHz at 1d5c9e4) and above 67 MHz for the pacer. The earlier figures
of the session engine, 72.4 and 72.2 MHz, were taken at 0b7879d with 8,602 TRELLIS_COMB placed.

## Worst paths

```
session engine 40dc440 seed 1
  clk-to-q  0.40  0.40 Source slot_prior_next_LUT4_Z_20_A_TRELLIS_FF_Q_1.Q
  setup     0.00 14.31 Source slot_stale_next_LUT4_Z_3_A_TRELLIS_FF_Q_1.DI
  3.10 ns logic, 11.22 ns routing
session engine 40dc440 seed 2
  clk-to-q  4.26  4.26 Source u_scheduler.u_merge_ram.g_block.memory.0.0.DOB13
  setup     0.00 14.31 Source u_scheduler.queue_push_index_..._TRELLIS_FF_CE.M
  6.06 ns logic, 8.25 ns routing
pacer 40dc440 seed 1
  clk-to-q  0.40  0.40 Source level_match_TRELLIS_FF_Q_2.Q
  setup     0.00 11.70 Source level_recent.0.5$DPRAM_COMB3.WD
  3.46 ns logic, 8.24 ns routing
```

The session engine's worst paths run through its own slot state update (seed 1, from the slot's prior state
through the cancel and dispatch decision into the stale flags) and through the scheduler's merge RAM into its
queue push index (seed 2). Neither passes through the pacer. The pacer's worst path is the bucket loop itself,
from the bypass match of stage S4 into the write data of the level history in distributed RAM, and the
allowance register is not on it. The 1.8 and 3.6 MHz that the session engine lost against its parent lie in
paths that the change does not touch, so they come from a different placement of a netlist that ABC built
differently (134 more TRELLIS_COMB), not from the allowance.

## First-frame lists, 0a01071

The session engine was run again in the same way at 0a01071, whose scheduler keeps a linked list per port in
place of the first-frame queue, and at its parent 676073c, whose session RTL is that of main. Yosys 0.69 and the
installed nextpnr-ecp5, seeds 1 and 2, every run `Program finished normally`.

| session engine | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_DPR16X4 | DP16KD | TRELLIS_COMB placed | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|---|---|
| 676073c, queue of eight | 6,233 | 498 | 4,488 | 205 | 27 | 8,693 | 72.79 MHz | 69.26 MHz |
| 0a01071, lists | 6,413 | 516 | 4,583 | 184 | 27 | 8,807 | 72.58 MHz | 69.81 MHz |

The lists cost 114 placed TRELLIS_COMB and 95 flip-flops, and no block RAM, because the two link RAMs take the
two DP16KD that the first-frame half of the bitmaps gave up. Both meet 67 MHz after routing. Neither worst path
at 0a01071 passes through the lists: seed 1 runs from the scheduler's merge RAM through the continuation merge
into a summary flip-flop (5.72 ns logic, 8.06 ns routing), and seed 2 through the slot table's dispatch decision
into the stale flags (2.91 ns logic, 11.41 ns routing), like seed 1 at 40dc440.

## ee66fef

The session engine of ee66fef (the RTL of e8bc9e0: `tx_up` through a register, the job register's enable, the
`build_stale` output) was synthesized and placed and routed in the same way on seeds 1 and 2 at 67 MHz. Both
runs meet it after routing: 69.26 and 69.05 MHz, with 10,163 TRELLIS_COMB placed (2d21ee6: 69.49 and 66.17 MHz,
10,306). nextpnr's estimates after placement were 58.53 and 63.61 MHz. The worst paths run from the session
table's S6 flags into the scheduler's word summaries (seed 1, 35 steps) and from the slot state into the pacer's
due flag (seed 2, 33 steps).

## Two first-frame turns, 30f6229

The session engine of 30f6229 (two first-frame turns per port with an age gate on the hand-off queue and on the
younger frame's priority, the recovery's relisting of first frames that were being built, and the free-slot
rule for continuations beside waiting first frames) was synthesized and placed and routed in the same way on
seeds 1 and 2 at 67 MHz. Both runs meet it after routing: 67.97 and 69.46 MHz, with 10,831 TRELLIS_COMB placed
(8,283 LUT4 and 4,926 flip-flops, against 7,615 and 4,866 at ee66fef). nextpnr's estimates after placement were
60.06 and 63.75 MHz. Both worst paths run from the session table's S6 flags into the scheduler's list registers
(16 and 17 cells, 11.33 and 10.83 ns of routing).

Two earlier forms of the change missed the goal, and the design was changed for the reasons they showed:

| session engine | Fmax seed 1 | Fmax seed 2 | worst path |
|---|---|---|---|
| both first frames with priority, relisting from the slot's next state | 62.39 MHz | 65.06 MHz | slot table's recovery flags through the S6 decision into the pacer's due flag |
| younger frame without priority, relisting by flag alone | 69.10 MHz | 71.80 MHz | (no free-slot rule yet) |
| with the free-slot rule as a count compare and a 10-bit head and tail compare | 64.94 MHz | 65.92 MHz | `tx_ok` and the port room into the dispatch decision |
| 30f6229: free slots as pair and triple terms, head equal to tail registered | 67.97 MHz | 69.46 MHz | S6 flags into the scheduler's list registers |

## Kept first frames and first frames of several ports, 0c9c7f7

The session engine of 0c9c7f7 (first frames kept through a replacement, a first-frame dispatch in the pipeline per
port with its own void flag, the list length kept per port for the free-slot rule, and `job_open` for the reader
that S6 releases) was synthesized and placed and routed in the same way on seeds 1 and 2 at 67 MHz, on a clean
clone. Both runs meet it after routing: 71.87 and 71.52 MHz, with 11,026 TRELLIS_COMB placed (8,328 LUT4, 607
CCU2C, 197 TRELLIS_DPR16X4 and 5,057 flip-flops, against 8,283 LUT4 and 4,926 flip-flops at 30f6229). nextpnr's
estimates after placement were 64.37 and 66.97 MHz. Both worst paths run from the scheduler's merge RAM into the
session table's flag history (25 and 23 cells, 6.24 and 6.06 ns of logic, 7.67 and 7.92 ns of routing); none
passes through the new registers. The 16 extra CCU2C and about 130 flip-flops are the five list lengths and their
adders, the per-port first-frame flags and sessions, and the kept flags of the slot entries.

## First frames kept until they start, and the budget cut, fcc7706

The session engine of fcc7706 (a handed first frame kept too, and a cut reader result discarded for its bucket)
and the range reader (the cut at the record past the budget) were synthesized and placed and routed in the same
way on seeds 1 and 2 at 67 MHz, on a copy of the tree, on a machine that also ran place and route on six seeds.

| unit | seed 1 | seed 2 | TRELLIS_COMB placed | flip-flops |
|---|---|---|---|---|
| session engine | 72.24 MHz | 67.78 MHz | 11,051 | 5,058 |
| range reader | 102.00 MHz | 102.29 MHz | 2,691 | 1,003 |

Every run meets 67 MHz after routing. Seed 2's worst session engine path runs from a slot entry's result select
through the S6 reader-result decision into the scheduler's word summary (18 cells, 3.74 ns of logic and 11.01 ns of
routing), seed 1's into the scheduler's S7 first-frame update (17 cells, 3.56 and 10.28 ns). Seed 2 keeps 1.2% above
the goal of 66.7 MHz, against 7.3% at 0c9c7f7, and the difference is in routing. The reader is within 2% of its
figures at a69fc52 (104.30 and 101.99 MHz).

## Not run

Only seeds 1 and 2 were run, and only out of context, where each unit has the device to itself and its ports
have no placement. In the full design clk_core reaches 33.6 MHz on the committed seed, and its worst path runs
between units (README known issue 2).
