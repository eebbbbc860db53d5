# Place and route 6: core reset on a global network, congestion map

Commit 5e1f0b4, `fpga/flow.sh synth`, then seeds 1 and 2 side by side with `--placer static --router router2
--threads 4`. Seed 1 also wrote router2's congestion maps (`--router2-heatmap`).

| resource | 5b (6c66560) | run 6 (5e1f0b4) |
|---|---|---|
| TRELLIS_COMB | 63,134 (75%) | 63,158 (75%) |
| TRELLIS_FF | 34,365 | 34,365 |
| DCCA | 12 | 13 |

| clock | target (MHz) | seed 1 | seed 2 |
|---|---|---|---|
| clk_core | 50 | 31.2 | 35.8 |
| clk_sram | 150 | 109.4 | 105.1 |
| clk_tx | 125 | 59.9 | 71.0 |
| rgmii_rxc[0..5] | 125 | 86.7 to 187.6 | 77.9 to 179.6 |
| usb_clkout | 60 | 168.2 | 201.9 |

Annealing took 606 s (seed 1) and 739 s (seed 2).

```
seed 1  Info:     iter=1 wires=1075780 overused=95259 overuse=116989 archfail=NA
seed 1  Info:     iter=3 wires=1151771 overused=53881 overuse=57897 archfail=NA
seed 2  Info:     iter=1 wires=1074403 overused=95504 overuse=116978 archfail=NA
seed 2  Info:     iter=4 wires=1169230 overused=48782 overuse=52191 archfail=NA
```

With the core reset on a global network the first iterations overuse as many wires as without it (5b: 95,909
and 68,870 after the first two), so the reset net was not the cause of the congestion. The DCCA stays, because
a 13,005-load net in the fabric costs routing and timing whatever else limits the design.

## Congestion map

Router2's maps after its third iteration (seed 1) put the overuse in general routing, not in one resource.
Wires used by two or more nets, by type: 16,034 wires that nextpnr gives no routing class (WIRE_TYPE_NONE, inside the
tiles), 11,012 V02, 8,944 H06, 5,915 H02, 3,934 H01, 2,668 V06 and 2,437 H00. No net is overused on more
than 384 wires. The overuse is regional. Summed over blocks of 16 x 16 tiles (X across, Y down from the top
edge), one block holds 10% of it and the upper middle of the die most of the rest:

| X \ Y | 0 | 16 | 32 | 48 | 64 | 80 |
|---|---|---|---|---|---|---|
| 0 | 455 | 718 | 975 | 1,281 | 1,440 | 1,074 |
| 16 | 780 | 883 | 809 | 630 | 653 | 529 |
| 32 | 1,829 | 4,089 | 1,385 | 601 | 657 | 541 |
| 48 | 2,800 | 7,540 | 2,014 | 825 | 1,163 | 752 |
| 64 | 4,717 | 11,708 | 7,132 | 2,487 | 882 | 1,072 |
| 80 | 3,524 | 6,668 | 6,531 | 3,874 | 1,237 | 493 |
| 96 | 1,713 | 4,512 | 4,722 | 3,083 | 1,008 | 431 |
| 112 | 1,041 | 3,085 | 3,925 | 1,516 | 1,087 | 907 |

The placement of seed 1 is drawn in `placement-pnr6.png` (scripts/placement_png.py).

## Next step

The design is placed at 75% and does not route because a region of the fabric is overfull, while the device
as a whole has room. The wide paths that meet there (the eight readers' 64-bit writes into the crossbar and
five ports, the two 64-bit history responses broadcast to eight readers, and the session engine between them)
are the candidates. Run 7 (`runs/pnr-7.md`) tests whether spreading the logic with the analytic placer at
a lower target density is enough.
