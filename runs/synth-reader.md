# Range reader routing demand

Router2's congestion map of the whole design (run 9) put 30% of the overuse on the eight range readers. Their
most overused nets were the decoded header select (named after the last-record flag by synthesis), the header
word fields, the output word, the parser's record enable (named after the step's last word), the header word
register and the done decision. One reader alone had 2,163 LUT4, 308 CCU2C and 1,236 flip-flops, and 39% of its
sink pins were on nets with a fanout above 16, among them the reset with 478 flip-flops.

Three changes were made, each keeping every port of the reader the same in every cycle:

1. Registers that are loaded before their first use (the datagram, stream, parser, header and scan registers)
   lost their asynchronous reset. The state, epoch, rebuild flag, done_valid, the output queue count, the
   outstanding read counts and the counter steps keep theirs. The reset of one reader now reaches 63
   flip-flops.
2. The header word is the OR of the eight words under the registered one-hot select, written straight into
   the output word. The 64-bit header word register and the select's decode from the advance decision are
   gone. The header still waits two cycles after the last change of the result, so every field has held for a
   cycle when its word is written, and the server UDP port is registered so that a word carries the value of
   the cycle before its write, as before.
3. The 64-bit cursor register went. In the stream the shared sequence adder takes the record count as its
   offset, and its sum is compared with the record's embedded sequence number.

## Reader alone

`synth_ecp5 -nowidelut -top range_reader` on `rtl/retx_pkg.sv`, `lib/fpga/sram_2p.sv` and the reader. Positions
count LUT4 + 2 x CCU2C. Sink pins are cell inputs, counted without the clock, which is a global net. Out of
context the reader was placed and routed by `nextpnr-ecp5 --out-of-context --freq 50 --threads 1`, and routed
wires are the wires bound to its nets other than the clock.

| range_reader alone | 98cdea4 | 2d9bd53 (reset) | 1309f47 (header) | 97cc23e (cursor) |
|---|---|---|---|---|
| LUT4 | 2,163 | 2,169 | 2,162 | 2,104 |
| CCU2C | 308 | 308 | 308 | 308 |
| positions | 2,779 | 2,785 | 2,778 | 2,720 |
| TRELLIS_FF | 1,236 | 1,235 | 1,187 | 1,123 |
| DP16KD | 4 | 4 | 4 | 4 |
| sink pins | 10,940 | 10,705 | 10,722 | 10,348 |
| on nets with fanout above 16 | 3,525 (32.2%) | 3,048 (28.5%) | 3,163 (29.5%) | 3,152 (30.5%) |
| the same with the clock counted | 4,769 (39.1%) | 4,291 (35.9%) | 4,358 (36.6%) | 4,283 (37.3%) |
| reset sinks | 478 | 63 | 63 | 63 |
| Fmax out of context, seeds 1 and 2 (MHz) | 92.3, 91.9 | 86.0, 86.9 | 91.0, 91.1 | 83.1, 89.0 |
| routed wires out of context, seeds 1 and 2 | 35,358, 35,624 | 34,716, 34,594 | 35,404, 35,207 | 34,019, 33,748 |

ABC moves single-unit figures by a few percent between runs of equal logic, so only the flip-flops, the reset
sinks and the sink pins of the last change are clear differences. Out of context the reader has the device to
itself, so routed wires hardly change. The slowest path after the last change starts at the record start offset
and runs through the parser's record end arithmetic, not through the sequence adder.

## Whole design

`fpga/flow.sh synth` at 97cc23e gives 58,120 TRELLIS_COMB and 33,292 TRELLIS_FF after packing, against 59,279
and 34,308 at 98cdea4, with 152 DP16KD on both. Both netlists were placed and routed on seed 2 with the
settings of run 9 (`--placer static --no-tmdriv --router router2 --router2-alt-weights --threads 2`, router2
bounding box margin 8) and `--router2-heatmap`. Two placements of the netlist of 98cdea4 gave the same overuse
at every iteration that both reached (39), so a run repeats exactly.

| overused wires at router2 iteration | 1 | 10 | 20 | 30 | 55 |
|---|---|---|---|---|---|
| 98cdea4 | 49,894 | 13,039 | 9,655 | 8,758 | 7,134 |
| 97cc23e | 49,282 | 11,753 | 8,379 | 7,473 | 5,589 |

| congestion by net, iteration 55 | 98cdea4 | 97cc23e |
|---|---|---|
| all nets | 14,404 | 11,226 |
| nets of the eight readers | 4,092 (28.4%) | 2,994 (26.7%) |
| header select (decoded, then registered) | 1,298 | 392 |
| header word register | 423 | none |
| parser record enable | 392 | none |
| done decision | 220 | 2 |
| output word | 625 | 467 |
| header word fields | 520 | 411 |
| sequence adder | 143 | 283 |

The sequence adder now feeds the record check as well and carries more of the overuse, while the nets that
were cut carry none. Only seed 2 was compared, and the run of 97cc23e was stopped after iteration 57.

## Not taken

A copy of the header select for each 16-bit lane of the header word (32 more flip-flops, no select driving
more than 19 bits) left the reader alone at 2,114 LUT4, 1,147 flip-flops and 10,420 sink pins, routed 34,228
and 33,848 wires out of context at 81.7 and 83.6 MHz, no clear difference from 97cc23e. The static placer did
not converge on its whole design on seed 2 (3,264 iterations, where the other netlists took about 560), so it
was stopped and the copy was left out. A one-hot state register, and taking the offered job in every idle
cycle so that the job load enable is the state alone, gave no clear difference alone either and were left out
as well.

## Equivalence

Change 1 was shown equal to 98cdea4 by yosys (`equiv_make`, `equiv_struct`, `equiv_simple`, `equiv_induct -seq
2`) with the reset held released, every one of 5,283 signals proven. With the TTL of the IP header changed in
the copy under test the same run leaves 3,110 signals unproven. Changes 2 and 3 add and remove registers whose
values agree only in reachable states, so induction cannot prove them. They were instead run in lock step with
the reader of 2d9bd53 and of 98cdea4 under the unit testbench, every port compared in every cycle and data
ports while their valid is asserted: six seeds of 4,000 jobs each, 1.9 million cycles and 1.1 million slot
writes, without a difference. The lock step catches a header written one cycle early, which the unit testbench
itself passes. A bounded yosys `sat` run from a reset was tried, but 30 cycles did not finish in 80 minutes,
and 12 cycles cover no header word. The equivalence and lock-step scripts are not part of the repository.

## Tests

At 97cc23e `tb/unit/reader/run.sh` passed with every broken input caught, `make lint` passed, `make sim-asic`
passed all 15 scenarios and `make sim-fpga` all 5, `make four-state` reported no unknown control output, and
`make mutants` caught all four planted faults.

After a core reset the reader's data ports (index request fields, read addresses, slot write fields and the
done record) show values left from before the reset while their valid signals are low, as the job fields
already did.

## Sequence check from registers

In the placements of run record Place and route 14 each reader is spread over 40 to 70 tiles, and the longest
clk_core paths of the design lie inside readers. They start at the state, `result_count` or `record_count`,
pass the offset select of the shared sequence adder, its 64-bit carry chain and the 64-bit compare with the
record's embedded sequence number (`step_seq_ok`), and end in the record acceptance that loads `record_count`,
`record_is_last` and `result_count`: 69 to 71 cells and 29 to 30 ns against 20 in the estimate.

At 41b552b the compare reads registers only. A record must carry next_seq + record_count, and a datagram takes
at most 255 records, so the low byte and its carry fit a 9-bit register (`expected_low`), loaded with
next_seq[7:0] at the stream start and counted with `record_count`. The upper 56 bits are compared both with
next_seq[63:8] and with next_seq[63:8] + 1, which a register (`carried_high`) takes from `job_q` in every cycle
without a load enable, and the carry picks one of the two results. The adder keeps the scan lookups, the
post-read check, the done record and `ix_req_seq`, whose value in the stream is unchanged.

The reader was synthesized alone with `read_slang rtl/retx_pkg.sv lib/fpga/sram_2p.sv
rtl/reader/range_reader.sv --top range_reader; synth_ecp5 -nowidelut -top range_reader; stat` and placed and
routed with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 67 --threads 1` on seeds
1 and 2. Path cells are counted as nextpnr lists them, a CCU2C once for each half, as in the placement estimate.

| range_reader alone | aeaac12 | 41b552b |
|---|---|---|
| LUT4 | 1,708 | 1,789 |
| CCU2C | 301 | 334 |
| TRELLIS_FF | 959 | 1,024 |
| DP16KD | 4 | 4 |
| sink pins | 8,760 | 9,173 |
| on nets with fanout above 16 | 2,574 (29.4%) | 2,460 (26.8%) |
| Fmax, seed 1 (MHz) | 73.24 | 90.26 |
| Fmax, seed 2 (MHz) | 75.70 | 95.53 |
| worst path, seed 1 | state to `result_count`, 65 cells | `next_start` to the `issue_limit` enable, 19 cells |
| worst path, seed 2 | state to a state enable, 65 cells | `next_start` to a state enable, 19 cells |

Before the change both seeds report the same path, a state flip-flop (named by synthesis after a load), 11
LUT4 and 27 CCU2C of the adder:

```
Info:   clk-to-q  0.40  0.40 Source done_ready_LUT4_B_Z_LUT4_D_Z_LUT4_B_Z_LUT4_D_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q.Q
Info:      logic  0.29  5.48 Source seq_sum_CCU2C_S1_22$CCU2_COMB1.F
Info:      logic  0.18  10.00 Source parse_take_LUT4_Z.F
Info:      setup  0.00  13.65 Source result_count_TRELLIS_FF_Q_10.DI
Info: 4.48 ns logic, 9.17 ns routing
```

After it the worst path of both seeds runs from the next record's start (`next_start`) through the step
alignment, the 12-bit record margin (`step_margin`, 4 CCU2C) and the parser decision, 10 LUT4 in all. It was
there before, behind the sum.

```
Info:   clk-to-q  0.40  0.40 Source next_start_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  11.08 Source issue_limit_TRELLIS_FF_Q_5.CE
Info: 3.01 ns logic, 8.07 ns routing
```

The change adds 65 flip-flops, 81 LUT4 and 33 CCU2C to each reader. Only `expected_low` is a new load of the
parser decision, where the 64-bit cursor removed at 97cc23e had loaded 64 flip-flops from it. Much of the LUT
growth is the mapping for a shorter depth: the reader of aeaac12 with its compare pointed at `job_q` (a wrong
reader, synthesized for the count only) already takes 1,769 LUT4. The forms below were synthesized and placed
in the same way and not committed.

| form | LUT4 | CCU2C | TRELLIS_FF | sink pins | Fmax, seeds 1 and 2 (MHz) |
|---|---|---|---|---|---|
| 64-bit expected number, counted at each record | 1,857 | 333 | 1,023 | 9,477 | 90.24, 94.51 |
| `carried_high` or next_seq[63:8] picked before one compare | 1,879 | 334 | 1,024 | 9,390 | 94.73, 93.73 |
| 6-bit length of the carry run, decoded into a flip mask | 1,886 | 308 | 974 | 9,280 | 77.71, 78.20 |
| the same, decoded by groups of eight | 1,971 | 306 | 974 | 9,674 | 96.96, 89.21 |

The run length saves 50 flip-flops, but its mask needs about two LUTs a bit, so it has more LUTs and sink pins
than the kept form. Its first form was mapped with 10 LUT levels from the run length to the compare result and
18 from next_seq to the run length.

`tb/unit/reader/reader_equal.sh aeaac12` (01bb415) runs the reader beside its text at aeaac12 under the reader
unit testbench, which the reference drives, and compares every output in every cycle, data outputs also while
their valid is low. With `+carry=1` (30431d8) the testbench places the history across a multiple of a random
power of two from 2^17 to 2^61. Every run below passed with no differing cycle at 41b552b.

| run | cycles | data datagrams | records in them | status datagrams | ending the range | carrying into bit 16 or above |
|---|---|---|---|---|---|---|
| seed 1, 40,000 jobs | 2,854,364 | 16,310 | 38,848 | 23,766 | 9,579 | 350 |
| seed 2, 40,000 jobs | 2,998,441 | 19,072 | 51,247 | 21,004 | 9,776 | 1,682 |
| seed 3, 40,000 jobs | 3,097,924 | 20,349 | 54,405 | 19,727 | 9,871 | 1,888 |
| seed 4, 40,000 jobs | 3,190,269 | 21,102 | 56,853 | 18,974 | 10,026 | 458 |
| seed 7, slots ready 25%, 10,000 jobs | 1,691,330 | 5,322 | 13,806 | 4,754 | 2,448 | 67 |
| speed runs | 20,912 | 96 | 2,724 | 0 | 48 | |
| early-ending datagrams | 2,361 | 38 | 68 | 0 | 12 | |

On each of seeds 1 to 4 the data datagrams ended 11,042 to 15,652 times at the size limit, 2,887 to 4,008
times at the range end and 1,405 to 3,444 times at a record whose sequence number or length failed, and 170 to
341 jobs had their first record rejected for it. The planted fault, a carry in `carried_high` that stops short
of bit 17, gave 2,845,548 differing cycles on seed 1 from cycle 8,657 on, while the testbench itself passed.

At 41b552b `tb/unit/reader/run.sh` passed with every broken input and planted fault caught (no fault line was
rewritten), and `make lint` passed. The whole design was not synthesized, placed or routed, so the paths of the
spread readers were not estimated again, and no top-level scenario was run. The equality rests on the random
runs above and on the registers matching the sum in every stream cycle, and it was not proved.

## Record parser from registers

After 41b552b the longest reader paths ran from `next_start` through the three-level record alignment, the
record end and margin arithmetic and the parser decision into the registers that the record acceptance loads.
Out of context both seeds ended in an enable (`issue_limit` on seed 1, a state flip-flop on seed 2) after 18
cells, 10 of them LUT4.

The parser now reads only flip-flops for the record at `next_start`. A record's prefix and sequence number lie
in the two words that move up at the shift before its step, so at every shift those two words are aligned at
the offset that `next_start` will have, and the results are registered. The offset is the new record end when
a start is seen and `next_start[2:0]` otherwise, which is exact because a start that is not taken ends the
parse. The registers hold the length (`length_low`, `length_high`), one match bit for each of the upper seven
sequence bytes against `next_seq` and against `carried_high`, and the low sequence byte. At offset 7 the low
byte lies in the newest word, so it is compared at the step from `use_data`. `step_word` became a register as
well. The 192-bit window and `prev2_data` are gone. At 7c15bfc only the length was registered, and at a69fc52
the sequence bytes and `step_word` followed.

The reader was synthesized and placed alone as in the previous section, on seeds 1 and 2 at `--freq 67`.

| range_reader alone | 8b445bc | 7c15bfc (length) | a69fc52 (sequence, step_word) |
|---|---|---|---|
| LUT4 | 1,789 | 1,823 | 1,766 |
| CCU2C | 334 | 334 | 334 |
| TRELLIS_FF | 1,024 | 1,020 | 1,002 |
| DP16KD | 4 | 4 | 4 |
| Fmax, seed 1 (MHz) | 90.26 | 98.19 | 104.30 |
| Fmax, seed 2 (MHz) | 95.53 | 95.90 | 101.99 |
| worst path, seed 1 | `next_start` to the `issue_limit` enable, 18 cells | `prev_data` to the `issue_limit` enable, 11 cells | `scan_target` to a state enable, 17 cells |
| worst path, seed 2 | `next_start` to a state enable, 18 cells | `next_start` to the `issue_limit` enable, 12 cells | `job_q` to the `scan_target` reset, 65 cells |

At 7c15bfc the worst path of both seeds was the sequence compare (alignment, 56-bit compare, carry select and
decision, all LUT4). At a69fc52 no worst path passes through the parser. Seed 1 reports the scan's answer count
(6 CCU2C halves and 11 LUT4), and seed 2 reports the lookup's 64-bit `newest_distance` (62 CCU2C halves and
3 LUT4), which was there before and is mostly carry chain:

```
Info:   clk-to-q  0.40  0.40 Source job_q_TRELLIS_FF_Q_19.Q
Info:      setup  0.29  9.81 Source scan_target_TRELLIS_FF_Q_4.LSR
Info: 4.03 ns logic, 5.77 ns routing
```

The reader loses 23 LUT4 and 22 flip-flops against 8b445bc. The 64 flip-flops of `prev2_data` paid for the 42
new ones, and the alignment moved to the shift instead of being duplicated.

| form not taken | LUT4 | TRELLIS_FF | Fmax, seeds 1 and 2 (MHz) | worst path |
|---|---|---|---|---|
| 7c15bfc with a one-hot copy of `next_start[2:0]` picking the sequence number as an AND-OR | 1,963 | 1,028 | 93.89, 96.49 | `length_low` to an enable, 14 and 16 cells |
| a69fc52 without the `step_word` register | 1,793 | 994 | 101.21, 101.95 | `use_index` to a sequence match bit, 11 cells |

`tb/unit/reader/reader_equal.sh 8b445bc` passed at 7c15bfc and at a69fc52 with the same figures as in the
previous section (seeds 1 to 4 of 40,000 jobs with `+carry=1`, 2,854,364 to 3,190,269 cycles, 350 to 1,888
datagrams carrying into bit 16 or above, the slow-slot, speed and early-ending runs), with no differing cycle.
Its planted carry, on a line that was not rewritten, gave 2,845,548 differing cycles from cycle 8,657 on. At
a69fc52 `make lint` passed, and `tb/unit/reader/run.sh` passed with every broken input and all 15 faults planted
in the reader caught. No fault line of `tb/unit/reader/run.sh` or `tests/mutations.tsv` was rewritten.

The reader's own paths were measured out of context only. The whole design was not synthesized, placed or
routed, so the paths of the spread readers in a full placement were not estimated again, and no top-level
scenario was run. Sink pins were not counted. Only the worst path of each run is reported, so the longest
remaining path into the record acceptance was not measured.
