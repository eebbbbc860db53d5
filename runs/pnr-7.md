# Place and route 7: analytic placer

The netlist of run 6 (commit 5e1f0b4), seed 1, placed with `--placer heap --placer-heap-beta 0.7` (meant as a
target density of 70% per region against the default of 90%) and routed with router2, to test whether
spreading the logic relieves the region that run 6 found overfull. The placement was dumped before routing
(a `--pre-route` script writing each cell's bel) so that the congestion map could be read against the units.

HeAP took 552 s and the annealing refinement 873 s. Estimates after placement:

| clock | target (MHz) | run 6, static, seed 1 | run 7 |
|---|---|---|---|
| clk_core | 50 | 31.2 | 39.9 |
| clk_sram | 150 | 109.4 | 96.1 |
| clk_tx | 125 | 59.9 | 58.6 |
| rgmii_rxc[0..5] | 125 | 86.7 to 187.6 | 106.4 to 201.9 |
| usb_clkout | 60 | 168.2 | 196.7 |

| iteration | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 |
|---|---|---|---|---|---|---|---|---|
| overused wires, run 6 static seed 1 | 95,259 | 67,700 | 53,881 | 48,814 | | | | |
| overused wires, run 7 | 93,030 | 62,091 | 45,097 | 35,722 | 31,291 | 29,098 | 28,379 | 29,028 |

The analytic placer cut the overuse faster and further than the static placer on the same netlist, and the
iterations took about three minutes instead of eight, but router2 levelled off again at about 28,000 overused
wires, rose at its eighth iteration and stood at 31,908 after the tenth. The design is still not routed.

Two more runs went side by side. With `--placer-heap-beta 0.6` and seed 1, every iteration so far overused
exactly as many wires as with 0.7 (93,030 to 29,098 over six iterations), so the density setting made no
difference, and the gain over run 6 comes from the analytic placer itself. Seed 2 at 0.7 came to 92,521,
61,432, 43,753, 34,005, 28,959 and 26,747 over its first six iterations. Both were stopped there when the
work was landed.

## Where the overuse is

After the fourth iteration the two most congested blocks of 16 x 16 tiles hold 12.5% of the overuse, and the
cells placed in them are:

| block (X, Y) | overused wires | logic cells | units with the most cells |
|---|---|---|---|
| 80 to 95, 48 to 63 | 4,577 | 2,594 | all eight range readers (581, 391, 366, 251, 222, 206, 174, 166) |
| 80 to 95, 16 to 31 | 4,524 | 2,166 | TX crossbar 912, port 3 644, port 1 198, port 2 156 |

The readers are pulled together by what they share (the two 64-bit history responses broadcast to all of
them, the index port and the arbiter), and the crossbar sits between them and the five ports' TX slots with
8 x 64-bit inputs and 5 x 64-bit outputs. These are the paths to restructure next: the response broadcast and
the crossbar, for example by giving each port its own write path and placing the readers' write queues next
to it, so that fewer wide buses cross the same region.
