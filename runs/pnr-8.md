# Place and route 8: three area cuts, the static placer and router2's alternate weights

Runs 5 to 7 left router2 at 27,000 to 49,000 overused wires. This run first tried the settings of the flow that
had not been tried, then cut the three units that the congestion map named, and placed the result with both
placers and both sets of router2 weights.

A placed design can be routed again without placing it anew: `nextpnr-ecp5 --no-pack --no-place` on the JSON
that `--write` gave after `--no-route`. The JSON keeps the first run's settings, among them `router`, which
overrides the command line, so that entry was set to `router2` in a copy.

## router1 and placement regions

Netlist of 5e1f0b4, `--placer heap`, seed 1 (the placement of run 7), `--router router1`. Router1 started with
259,417 arcs to route and had 227,330 left after 69,000 iterations and 104 minutes, about 450 fewer per 1,000
iterations, so it was stopped.

```
Info:       1000 |      104        895 |  104   895 |    259417|      12.48      12.48|
Info:      69000 |    11966      57033 |  172   828 |    227330|       2.32     103.72|
```

A pre-place script (`ctx.createRectangularRegion`, `ctx.constrainCellToRegion`) gave each range reader a region
of 31 x 32 tiles, four across and two down, to pull the readers apart. With the analytic placer the first
iteration had not finished after 20 minutes (45 s without regions), with every cell of the readers constrained,
with only their logic cells and flip-flops constrained, and with the ports and the crossbar given regions too.
With the static placer the strict legalisation had not finished after 15 minutes. All were stopped, so small
regions are not usable with this netlist and nextpnr-ecp5 0.11.1. A region that holds every logic bel of the
device except some rows works (placement screens, below). The region and screen scripts of these runs are not
part of the repository, because neither is used by the flow.

## Area cuts

The congestion map of the netlist of 9c90a4c (analytic placer, seed 1, eighth router2 iteration), read against
the placement with each tile's overuse shared out among its cells:

| unit | placed cells | share of overuse | overuse per cell |
|---|---|---|---|
| eight range readers | 30,170 | 51.0% | 0.97 |
| six ports | 28,168 | 13.9% | 0.28 |
| TX crossbar | 4,234 | 12.7% | 1.73 |
| request parser (with the ports' request descriptors) | 3,274 | 5.2% | 0.91 |
| session engine | 7,093 | 4.3% | 0.35 |
| history index | 4,221 | 3.9% | 0.52 |

Inside the readers, 16,000 overused wires were on nets of the cone that feeds the slot write word (header word
select, stream shifter and the header arithmetic). Three units were changed, each checked by its unit testbench,
lint and the 15 ASIC and 5 FPGA scenarios:

| unit, synthesized alone | before (9c90a4c) | after | change |
|---|---|---|---|
| counter bank, positions (LUT4 + 2 CCU2C) | 4,615 | 1,267 (8ae5065) | steps counted in LFSRs, visited counter merged by OR |
| counter bank, flip-flops | 1,578 | 3,371 | |
| range reader, positions | 3,019 | 2,877 (d74be86) | header fields and header word registered, slot word a 2:1 choice |
| range reader, Fmax out of context | 82.3 to 89.2 MHz | 93.9 to 97.5 MHz | |
| TX crossbar, cells | 4,532 | 2,815 (9573908) | one capture per reader, registered select per port |
| TX crossbar, flip-flops / LUT4 | 2,996 / 1,476 | 669 / 2,146 | |
| TX crossbar, sink pins | 14,480 | 9,449 | |

The crossbar was shown equal to the old one at every output by a yosys equivalence run (`equiv_make`,
`equiv_simple -seq 3`, `equiv_induct -seq 3`), which left 40 to 380 signals unproven on three planted faults.
That script is not part of the repository.

| whole design after packing | 9c90a4c | d74be86 | 192dfef |
|---|---|---|---|
| TRELLIS_COMB | 63,224 (75%) | 59,060 (70%) | 59,593 (71%) |
| TRELLIS_FF | 34,430 | 36,635 | 34,308 |
| DP16KD | 150 | 152 | 152 |

## Routing

Overused wires after router2 iterations 1 to 40, and the lowest count with its iteration. The runs of 192dfef
and f7cf988 with the static placer and the alternate weights were still running when they were stopped.

| netlist, placer, weights | 1 | 4 | 7 | 10 | 15 | 20 | 30 | 40 | lowest (iteration) |
|---|---|---|---|---|---|---|---|---|---|
| 9c90a4c, HeAP seed 1, default | 95,427 | 36,199 | 29,049 | 32,361 |  |  |  |  | 29,049 (7) |
| 9c90a4c, HeAP seed 1, alternate | 59,846 | 39,176 | 33,509 | 30,296 | 28,140 | 26,726 |  |  | 25,613 (26) |
| d74be86, HeAP seed 1, default | 97,162 | 40,958 | 36,451 |  |  |  |  |  | 36,062 (6) |
| d74be86 with wide-LUT muxes, HeAP seed 1, default | 97,200 | 40,882 |  |  |  |  |  |  | 40,882 (4) |
| 192dfef, HeAP seed 1, default | 91,286 | 31,879 | 22,245 | 21,909 |  |  |  |  | 21,434 (9) |
| 192dfef, static seed 1, default | 87,283 | 29,116 | 21,577 | 22,484 |  |  |  |  | 21,363 (8) |
| 192dfef, static seed 1, alternate | 54,968 | 32,808 | 25,992 | 23,217 | 19,969 | 18,764 | 17,350 |  | 16,820 (36) |
| 192dfef, static seed 2, alternate | 53,954 | 30,541 | 23,078 | 19,612 | 16,995 | 15,407 | 14,603 | 14,263 | 13,499 (45) |
| 192dfef, static seed 3, alternate | 54,261 | 30,383 | 22,993 | 19,516 | 17,283 | 15,801 | 14,343 | 14,344 | 14,193 (36) |
| f7cf988, static seed 2, alternate | 53,153 | 28,731 | 21,234 | 17,944 | 15,214 | 14,128 |  |  | 13,334 (24) |
| f7cf988, static seed 3, alternate | 53,507 | 30,407 | 23,520 | 20,652 | 18,002 |  |  |  | 16,685 (19) |

With the default weights router2 turns back up after seven to nine iterations on every placement. With the
alternate weights (`--router2-alt-weights`) it uses about 5% fewer wires and keeps falling, but by fewer
wires each iteration, and levels off at about 13,300 to 14,300 after 25 to 45 iterations on seeds 2 and 3.
The alternate weights also start router2 with about 55,000 overused wires instead of about 90,000. With the
alternate weights on 192dfef the static placer was ahead of the analytic placer at the fourth iteration on every
seed (30,383 to 32,808 against 34,334 and 35,857 for analytic seeds 2 and 3, which were then stopped), while
with the default weights the two placers came to the same 21,400. The cuts of the crossbar showed in the map (its overuse per cell fell from
1.73 to 1.04), while the cuts of d74be86 alone did not show in the figures, because the analytic placement of
that netlist came out worse. Synthesis with wide-LUT multiplexers gave the same overuse as without.

The reader changes of f7cf988 (no reset on the data registers and a reordered record alignment, 2,779 positions
against 2,877, 59,279 TRELLIS_COMB) lowered the overuse of seed 2 at every iteration (14,128 at the 20th against 15,407 on 192dfef, and
13,334 at the 24th), while seed 3 came out worse.

The flow's `pnr` target now uses the static placer with router2's alternate weights on two threads.

## Placement screens

A pre-place script that puts every logic bel of the device except some rows into one region, and constrains
every logic cell to it, keeps the placer off those rows while their routing stays free. With every sixth row of
the device screened, the analytic placer gave 38,400 overused wires at the fifth iteration and the static placer
46,795 at the third, both worse than without, because the static placer already spreads the logic evenly and
a screen over the whole device only makes every other tile fuller. A screen of every third row inside the hot
region alone (X 48 to 111, Y 16 to 63, see below) was worse as well: 60,004 and 43,390 overused wires at the
first and third iterations with the alternate weights, against 54,968 and 36,927 without it.

## Where the overuse is

The static placement of 192dfef, seed 2, after its 40th iteration (14,263 overused wires), summed over blocks of
16 x 16 tiles (rows X, columns Y), holds almost all of its overuse in X 48 to 111 and Y 16 to 63:

```
[[   0   58    2  140   74   20]
 [  38  152  104   86  202   36]
 [  46  895  202  118  176   18]
 [ 438 2128 1191  183  154   60]
 [1083 3216 3162 1287  345   56]
 [1159 3274 2524  875  206   22]
 [ 287 1787  778  296  148   30]
 [ 180  700  255  250  188   44]]
```

Overused wires by type: NONE (wires inside the tiles) 4,454, V02 2,798, H06 2,378, H02 1,565, H01 894, H00 689,
V06 669, V01 604, V00 212. Shared out among the cells of each tile:

| unit | placed cells | share of overuse | overuse per cell |
|---|---|---|---|
| eight range readers | 26,463 | 38.1% | 0.40 |
| six ports | 25,742 | 27.2% | 0.29 |
| request parser (with the ports' request descriptors) | 3,465 | 12.4% | 0.98 |
| counter bank | 7,105 | 3.7% | 0.14 |
| session engine | 6,167 | 3.6% | 0.16 |
| TX crossbar | 1,838 | 3.0% | 0.45 |
| trace buffer | 891 | 2.3% | 0.72 |
| history index | 2,817 | 2.3% | 0.22 |

The readers are placed as one block in that region (blue in `placement-pnr8.png`, drawn by
`scripts/placement_png.py` from the placement list of this run, other logic in red). The request parser, where
the five client ports' request descriptors of about 250 bits each meet in one multiplexer, now has the highest
overuse per cell, and the readers still carry the largest share. These two are the next cuts: the descriptor
path from the ports to the parser, and the readers' sequence datapath and record parser (their most overused
nets at the analytic placement of 192dfef were the 64-bit sequence adder and its operands with 6,245 wires,
the record parser's end-of-record logic with 2,296 and the slot write word with 2,277).

The design is still not routed, so there are no routed timing figures, crossing bounds or bitstream. Estimates
after the static placement of 192dfef (seed 1): clk_core 37.0, clk_sram 100.9, clk_tx 67.5, rgmii_rxc 96.5 to
173.3 and usb_clkout 164.7 MHz.
