# Place and route 13: regions that legalize

The floorplan of e1edae3 gave regions to the six receive sides, the TX sides of ports 1 and 2 and of ports 3 to
5, the egress cap and the three SRAM parts, and neither placer legalized it (Place and route 12). The runs below
find the cause and place the full floorplan. Every run placed netlist D of the present RTL (60,074 TRELLIS_COMB,
41,665 TRELLIS_FF, 159 DP16KD and 727 TRELLIS_RAMW after packing) with HeAP and timing weights on seed 4, one
thread and `--no-route`, on a machine shared with other placements. The figures are nextpnr's estimates after
placement, and nothing was routed.

## Cause

nextpnr-ecp5 lets the eight flip-flops of a PLC tile use one clock and one set/reset net only (and one clock
enable per slice of two). HeAP's strict legalizer first places the packed clusters (carry chains, then each LUT
with the flip-flop that it feeds) and only then the flip-flops that the packer left alone. Such a flip-flop fits
only in a tile of its own clock and set/reset or in an empty one, and it can evict a lone cell but never a
cluster. Inside a region its search stays within the region's box, so once the clusters of the region and of
the unconstrained logic around it hold every tile, two such flip-flops evict each other without end. In the
first iteration with the receive regions, 356,832 legalizations of 68,777 cells had run after about four
minutes, and two flip-flops of port 5's receive side (each alone in its clock and set/reset) had been placed 12,427 and
12,331 times.

Three properties of the receive regions meet there. Yosys maps synchronous resets to LSR, so a receive side
holds up to 23 clock and set/reset sets, some of one flip-flop. Counted in tiles, its flip-flops needed at
least 189 of the 240 tiles of e1edae3's receive5, although they filled only 72% of its flip-flop sites. And
1,018 of the 1,330 flip-flops of a client port's receive side are register and synchronizer stages fed by no
LUT, which the packer cannot pair, so they are legalized last. Of the design's 41,950 flip-flops, 24,043 were
legalized alone. The TX regions failed on the first property only: flip-flops of ports 4 and 5 alone in their
sets (`event_out`, 21,931 and 21,634 placements). The SRAM regions, which legalized, need at most 13% of their
tiles.

| run | regions | rule | result |
|---|---|---|---|
| 1 | SRAM (the flow's floorplan, 2c6f7db) | none | legal in 12 iterations, HeAP 541 s |
| 2 | SRAM, receive of e1edae3 (x 2-16, 110-124) | none | stopped after 11 min without a first iteration; churn on port 5's receive side |
| 3 | SRAM, receive widened (x 2-24, 102-124) | none | stopped after 14 min without a first iteration; port 3, two flip-flops 36,845 and 35,096 times |
| 4 | SRAM, TX of e1edae3 | none | stopped after 14 min without a first iteration; ports 4 and 5, sets of one flip-flop |
| 5 | SRAM, TX (x 25-52, 73-101) and cap | sets under 8 left out | legal in 10 iterations, then stopped to free a process |
| 6 | all twelve, receive of e1edae3 | sets under 8 left out | stopped after 9 min without a first iteration (170 to 177 of 210 to 240 tiles) |
| 7 | all twelve, receive widened | sets under 8 left out | first iteration 45 s, no second in 5 min; 177 flip-flops of one set on port 3 (192 flip-flops fed by flip-flops) |
| 8 | all twelve, receive widened | unpaired flip-flops left out of every region | legal in 18 iterations, HeAP 678 s |
| 9 | all twelve, receive widened | unpaired flip-flops left out of the receive regions | legal in 25 iterations, HeAP 836 s |
| 10 | as 9, the script of b9f66b9 | as 9 | legal in 25 iterations, HeAP 909 s, the placement of run 9 |

Runs 2 to 9 were traced with `--debug-placer`, which lists every legalization. The egress cap region was only
placed together with the others (runs 5 to 10), so its own share in a stall was not tried alone.

## Fix

The floorplan script (`fpga/floorplan.py`, b9f66b9) now takes all twelve regions with the receive boxes
widened to x 2-24 and 102-124 and the TX boxes of Place and route 12 (the right one x 73-101, y 4-52, because
x 74-101, y 4-50 held 60.6% of its LUT sites). It leaves flip-flops fed by no LUT out of the receive regions,
and flip-flops sharing their clock and set/reset with fewer than seven others in their region out of every
region, with their packed groups (5,693 cells). It counts a region's flip-flops in the tiles that their clock
and set/reset sets need and ends the run above 60% of the region's tiles, as it does for LUTs and distributed
RAM. A receive region now needs 45 to 47 of its 322 to 368 tiles, and the check was seen to fail on a receive1
box cut to x 2-5 (45 of 56 tiles, 762 LUTs on 448 sites).

Leaving the unpaired flip-flops out of every region (run 8) lost clk_tx and clk_core against run 9, so the TX,
cap and SRAM regions keep theirs. Run 10 reproduced run 9 to the wirelength of every iteration.

```
floorplan: region receive1 (2,26)-(24,40) holds 1075 cells: TRELLIS_COMB 762/2576, TRELLIS_FF 310 in 45/322 tiles, TRELLIS_RAMW 3/322
floorplan: region transmit_right (73,4)-(101,52) holds 8871 cells: TRELLIS_COMB 5835/10440, TRELLIS_FF 2850 in 375/1305 tiles, TRELLIS_RAMW 186/1305
floorplan: 5693 unpaired flip-flops and cells of control sets under 8 are left out
Info: HeAP Placer Time: 909.08s
Info: Max frequency for clock                     '$glbnet$clk_tx': 114.38 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                   '$glbnet$clk_sram': 122.28 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock                   '$glbnet$clk_core': 44.29 MHz (FAIL at 50.00 MHz)
```

| run | floorplan | clk_core | clk_sram | clk_tx | slowest RXC | clk_usb | wirelength |
|---|---|---|---|---|---|---|---|
| 1 | SRAM regions (2c6f7db) | 44.99 | 92.22 | 94.38 | 123.05 (port 0) | 148.79 | 648,055 |
| 8 | twelve, unpaired out of every region | 41.17 | 112.08 | 88.61 | 132.31 (port 1) | 123.59 | 687,526 |
| 9 | twelve, unpaired out of receive regions | 44.29 | 122.28 | 114.38 | 148.24 (port 2) | 126.79 | 714,086 |
| 10 | as 9 (b9f66b9) | 44.29 | 122.28 | 114.38 | 148.24 (port 2) | 126.79 | 714,086 |

Targets are 50, 150.0, 125, 125 and 60 MHz. Clock frequencies are in MHz, and the wirelength is nextpnr's
after refinement.

## Not done

Only seed 4 was placed, once for each floorplan, so the gains are not separated from seed noise. Nothing was
routed, so there is no routed timing, hold figure or crossing check, and `make pnr` (two threads, router2) was
not run. The static placer was not tried on the new floorplan. Netlist D was synthesized outside this
worktree, and its source commit is not recorded in it.
