# Place and route 9: a placement that is not timing-driven and a wider router2 bounding box

Run 8 left router2 at about 13,300 overused wires on the netlist of f7cf988 (59,279 TRELLIS_COMB, 34,308
TRELLIS_FF, 152 DP16KD, 666 TRELLIS_RAMW). This run placed the same netlist without timing weights and let
router2 search further outside each net's bounding box. Placements were written with `--no-route --write` and
routed again from the written JSON, as in run 8.

## Settings of router2

Router2 reads its tuning from the design's settings and has no command line option for it, so the settings were
added to the top module's `settings` entry of the JSON (`router2/bbMargin/x`, `router2/bbMargin/y`,
`router2/histCongWeight`, `router2/heatmap`). `fpga/pnr_settings.py` now does this for the flow.

## Placement

| placer, seed | wirelength after placement |
|---|---|
| static, seed 2, timing-driven | 551,341 |
| static, seed 2, `--no-tmdriv` | 530,886 |
| static, seed 3, `--no-tmdriv` | 529,801 |

The analytic placer gave the same result for `--placer-heap-beta` 0.72, 0.75 and 0.80 on seed 1 (about 22,000
overused wires at the 36th iteration), and its seed 2 was worse (25,000), so it was dropped.

## Routing

Overused wires at router2 iterations, all with the alternate weights:

| placement, router2 settings | overused wires (iteration) |
|---|---|
| static seed 2, timing-driven, default margin (3) | 14,172 (20) |
| static seed 2, timing-driven, margin 8 | 12,820 (24), 11,463 (56), level |
| static seed 2, not timing-driven, margin 3 | 7,884 (36), 5,852 (96) |
| static seed 2, not timing-driven, margin 8 | 5,607 (76), 4,918 (138), 4,233 (179), still falling by 10 to 17 an iteration |
| static seed 1, not timing-driven, margin 8 | 4,711 (136) |
| static seed 3, not timing-driven, margin 8 | 8,001 (36), stopped |
| static seed 2, not timing-driven, margin 12, history weight 2.0 | 12,200 (25), slower start, stopped |

The placement without timing weights is what helps most. It spreads the cells of each net less and leaves
router2 about half the overuse of a timing-driven placement, and a margin of 8 tiles gives router2 room to go
round the hot region. With both, the count kept falling well past the 13,300 where every earlier run had levelled
off. Every run was stopped before router2 finished.

## The flow's runs on four seeds (ddf4abe)

`make pnr-seeds` at ddf4abe placed the netlist on seeds 1 to 4 and routed it with the settings above, two threads
each. Placement took about 9 minutes, and router2 then needed one to three minutes an iteration.

| seed | wirelength after placement | overused wires (iteration) | lowest |
|---|---|---|---|
| 1 | 520,874 | 12,642 (10), 8,850 (20), 7,101 (40), 5,880 (70), 5,482 (100), 5,390 (106) | 5,096 (103) |
| 2 | 530,886 | 13,039 (10), 9,655 (20), 7,832 (39), stopped | |
| 3 | 529,801 | 12,946 (10), 9,817 (20), 8,209 (37), stopped | |
| 4 | 519,066 | 11,529 (10), 8,643 (20), 6,387 (40), 5,070 (80), 4,881 (100), 4,939 (107) | 4,600 (87) |

Seeds 2 and 3 were stopped at about the 38th iteration to free the machine for the runs below, and seeds 1 and 4
after about 106 iterations and four hours. From about the 70th iteration their counts no longer fell, but
moved up and down by a few hundred wires around 5,000 (seed 4) and 5,400 (seed 1).

## Congestion weights

With the alternate weights router2 starts with a present-congestion weight of 5 and multiplies it by 0 after the
first iteration, so from then on only the history term drives the negotiation, with a weight of 0.5. The placement
of seed 4 (written with `--no-route --write`, the same wirelength as the flow's run) was routed again with the
weights changed in the netlist's settings, margin 8 unless a row says otherwise:

| settings | 1 | 5 | 10 | 15 | 20 | lowest (iteration) |
|---|---|---|---|---|---|---|
| flow's settings (seed 4 above) | 49,239 | 17,502 | 11,529 | 9,676 | 8,643 | 4,746 (86) |
| history weight 1.0 | 48,982 | 16,162 | 11,520 | | | 10,348 (14), stopped |
| history weight 2.0 | 48,982 | 16,891 | | | | 13,542 (9), stopped |
| present weight times 1.02 each iteration | 48,986 | 11,175 | 6,654 | | | 5,925 (13), stopped |
| times 1.05 | 48,986 | 10,945 | 6,491 | 5,781 | 6,262 | 5,681 (14), then up to 7,535 (23) |
| times 1.05, margin 12 | 48,812 | 11,425 | 6,497 | 5,954 | 6,832 | 5,954 (15) |
| times 1.1 | 48,986 | 10,974 | 6,582 | 5,993 | 7,322 | 5,850 (14) |
| times 1.1, margin 12 | 48,812 | 11,126 | 6,469 | 5,762 | | 5,762 (15), then up to 6,710 (19) |
| times 1.2 | 48,986 | 10,854 | 6,740 | 6,437 | 7,437 | 6,306 (14) |
| times 1.5 | 48,986 | 9,941 | 6,336 | 6,679 | | 6,172 (11), then up to 7,597 (18) |

A higher history weight is slower at every iteration. A present-congestion weight that keeps growing reaches
about 6,000 overused wires in 10 to 15 iterations, where the flow's settings need about 50, but every such run
turns back up after its 14th or 15th iteration, whatever the growth rate and margin. So about 5,700 overused
wires is what this placement leaves when router2 is pushed hard, and the flow keeps the alternate weights, whose
count is lower after 80 iterations. The remaining overuse has to come from the netlist or the placement, not
from the router's weights.

At the 14th iteration of the run with growth 1.05 (12,072 net-wire counts, heat map of that iteration):

| unit | share |
|---|---|
| range readers | 38.2% |
| client ports | 16.9% |
| buses between units in the datapath (reader done results 873, reader job 686, TX write data 91) | 14.9% |
| session engine | 10.7% |
| history unit | 4.7% |
| trace buffer | 4.2% |
| TX crossbar | 2.1% |

Overused wires by type at its 10th iteration: V02 1,275, H06 1,208, NONE 1,199, H02 973, H01 539, H00 494,
V01 388, V06 334. Inside the readers the most overused nets are the logic cones of the last-record flag, the
done condition, the output word and the step's last word. The done results of the eight readers meet in two
8:1 multiplexers in the session engine and one in the trace source, and one job register feeds all eight readers.

## Netlist with the request beats and the reader cuts

The request descriptors now reach the parser in four beats (`runs/synth-request-beats.md`), and the range reader
drops the reset of its datagram registers, chooses the header word with the registered select and compares the
record's sequence number with a shared sum. The two together give 58,424 TRELLIS_COMB (69%), 33,545 TRELLIS_FF,
152 DP16KD and 667 TRELLIS_RAMW after packing, against 59,279, 34,308, 152 and 666. Placed with the flow's
options on seeds 4 and 1 (wirelength 504,785 and 529,833) and routed with the flow's settings and with the
present-congestion weight growing by 1.05 an iteration:

| netlist, seed, settings | 1 | 5 | 10 | 15 | 20 | 30 | lowest (iteration) |
|---|---|---|---|---|---|---|---|
| before, seed 4, flow | 49,239 | 17,502 | 11,529 | 9,676 | 8,643 | 7,036 | 4,600 (87) |
| after, seed 4, flow | 48,498 | 16,246 | 10,514 | 8,271 | 6,936 | 5,472 | 5,257 (37), still running |
| before, seed 1, flow | 49,357 | 18,495 | 12,642 | 10,220 | 8,850 | 7,696 | 5,096 (103) |
| after, seed 1, flow | 49,591 | 18,481 | 12,200 | 10,342 | 9,066 | 7,770 | 7,192 (32), still running |
| before, seed 4, times 1.05 | 48,986 | 10,945 | 6,491 | 5,781 | 6,262 | | 5,681 (14) |
| after, seed 4, times 1.05 | 48,437 | 9,784 | 4,278 | 3,032 | 2,838 | | 2,769 (17), then up to 3,631 (26) |
| after, seed 1, times 1.05 | 49,389 | 11,650 | 6,440 | | | | 5,385 (14), stopped |

The cuts halve the lowest overuse on seed 4 when router2 is pushed hard, and lower it by 5 to 22% at the same
iteration with the flow's settings, while seed 1 stays about where it was. Seed 1 comes out far worse than
seed 4 on the new netlist. The two runs with the flow's settings were still running when this record was
written. At the lowest point
of the run with growth 1.05 on seed 4 (17th iteration, 5,566 net-wire counts), the heat map by net gives:

| unit | share | before (14th iteration above) |
|---|---|---|
| range readers | 2,554 (45.9%) | 4,613 |
| buses between units (done results 560, job 335, TX write data 274) | 1,316 (23.6%) | 1,802 |
| TX crossbar | 616 (11.1%) | 259 |
| client ports | 426 (7.7%) | 2,035 |
| session engine | 203 (3.6%) | 1,291 |
| trace buffer | 107 (1.9%) | 512 |

Overused wires by type: V02 571, H02 492, NONE 446, H06 444, V06 288, H01 217. The ports and the session engine
have almost left the map, so the descriptor path was the right cut. Inside the readers the largest nets are now
the output word (543), the header words and their select (666), the reorder buffer's read data (226) and the
header settle logic (204). `placement-pnr9.png` shows the placement of the new netlist on seed 4,
drawn by `scripts/placement_png.py` from its placement list, with the readers in blue. They still sit as one
block in the lower middle of the device. The next cuts are these, the done results of the eight readers (two 8:1
multiplexers in the session engine and one in the trace source) and the job register that feeds all eight
readers.

## Earlier overuse by net

Overuse by net on static seed 2 without timing weights, margin 8, at the 55th iteration (13,236 net-wire counts),
read from router2's heat map (`router2/heatmap`) and grouped by unit:

| unit | share | largest nets (overused wires) |
|---|---|---|
| range readers | 30% | last-record flag logic 1,218, header words 521, output word 514, step last word 398, header data 379, done 260 |
| client ports | 25% | slot write data 511, RX FIFO read data 376, request word 281, counter events 313, hold fail 121 |
| session engine | 11% | request parser granted descriptor 338, captured 139, next job 104, result 93, done stage 82 |
| TX crossbar | 5.5% | captured word 306, pair 154 |
| others | | done bus 620, trace buffer 399 and entry 85, job bus 341, configuration 187, MDIO 207, PLL lock 145 |

Overused wires by type: NONE (inside the tiles) 1,939, V02 1,267, H06 1,159, H02 738, H01 464. The overuse stays
in X 48 to 111 and Y 16 to 63, where the readers are placed.

One range reader alone has 2,163 LUT4, 308 CCU2C, 1,236 flip-flops and 4 DP16KD (2,779 positions), and 39% of
its sink pins are on nets with a fanout above 16 (reset 478, job accept enable 324, output fire 132).

## Change to the flow

The `pnr` target now places with `--placer static --no-tmdriv` and routes with router2's alternate weights and a
bounding box margin of 8 tiles in X and Y. Timing is reported as before, but the placer no longer weighs it, so the
routed frequencies are expected to be lower than a timing-driven placement would give.

The committed seed is now 4 instead of 1, because seed 4 came out with less overuse than seed 1 on both
netlists, and `make pnr-seeds` runs seeds 1 to 4.

Not run in this record: a routed design, timing, crossing bounds and the bitstream.
