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
