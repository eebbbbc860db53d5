# Place and route 3: six range readers, exploratory

A copy of commit 5132151 with two of the eight range readers left out of `retx_datapath` (their lanes tied off
at the session engine, the history unit and the crossbar), to learn whether the design routes with less logic.
The change was made in the copy only and is not part of the design. Same flow and seed as run 2.

| resource | run 2 (eight readers) | run 3 (six readers) |
|---|---|---|
| TRELLIS_COMB | 79,495 (95%) | 69,595 (83%) |
| TRELLIS_FF | 42,361 | 39,193 |
| DP16KD | 117 | 117 |
| synthesis time | 675 s | 489 s |
| placement time | 1,435 s | 666 s |

Two readers cost about 9,900 cells, about 4,950 each in the full design against the 3,910 of one reader placed
alone, because every reader also widens the bank arbiter, the index port and the crossbar.

| clock | target (MHz) | estimate after placement |
|---|---|---|
| clk_core | 50 | 34.8 |
| clk_sram | 150 | 83.6 |
| clk_tx | 125 | 75.1 |
| rgmii_rxc[0..5] | 125 | 91.8 to 155.4 |

```
Info:     iter=5 wires=1241687 overused=28779 overuse=29759 archfail=NA
Info:     iter=7 wires=1260751 overused=26405 overuse=27329 archfail=NA
Info:     iter=10 wires=1283183 overused=29116 overuse=30207 archfail=NA
Info:     iter=14 wires=1307856 overused=35446 overuse=36888 archfail=NA
```

Router2 fell to 26,405 overused wires by its seventh iteration and then rose again to 35,446 by the fourteenth, so even at 83% the
design does not route with this flow. Area is therefore not the only limit. The congestion was not located in
this run; the wide paths that cross the die (the readers' 64-bit slot writes into five ports, the history
responses broadcast to every reader, and the session scheduler's 1,024-bit vectors) are the first suspects.
The estimates after placement are still far below every core-side target, so the clock targets would be
missed even if the design routed.
