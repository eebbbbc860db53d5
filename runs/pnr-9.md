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
round the hot region. With both, the count kept falling where every earlier run had levelled off. The runs were
stopped at the end of the working session, not by router2, so none has finished.

## Where the overuse is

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

Not run in this record: a routed design, timing, crossing bounds and the bitstream.
