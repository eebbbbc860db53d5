# Place and route 2: commit 5132151, router2

`make synth` then `make pnr` on commit 5132151 (the first commit with every unit integrated), seed 1,
`--placer static --router router2 --threads 4`, with the detailed timing report.

Synthesis took 675 s. The area work on the readers and the session engine was more than taken back by the
ports (registered cap grant, session holds) and the history unit (16 index parts), so the design grew.

| resource | run 1 | run 2 | available |
|---|---|---|---|
| TRELLIS_COMB | 77,920 | 79,495 | 83,640 |
| TRELLIS_FF | 40,750 | 42,361 | 83,640 |
| DP16KD | 120 | 117 | 208 |
| MULT18X18D | 3 | 3 | 156 |

Placement took 1,435 s. Estimates after placement:

| clock | target (MHz) | run 1 | run 2 |
|---|---|---|---|
| clk_core | 50 | 35.2 | 32.0 |
| clk_sram | 150 | 75.8 | 82.1 |
| clk_tx | 125 | 64.2 | 73.7 |
| rgmii_rxc[0..5] | 125 | 87.7 to 142.6 | 72.4 to 106.2 |
| usb_clkout | 60 | 150.7 | 153.8 |

```
Info: 	        TRELLIS_COMB:   79495/  83640    95%
Info: SA placement time 1435.23s
Info: Max frequency for clock                   '$glbnet$clk_core': 31.96 MHz (FAIL at 50.00 MHz)
Info:     iter=4 wires=1461578 overused=77843 overuse=83790 archfail=NA
Info:     iter=5 wires=1481389 overused=78393 overuse=84414 archfail=NA
```

Router2 needed about 6 minutes an iteration on the loaded machine. Overused wires went from 127,798 after its
first iteration to 77,843 after the fourth and rose again to 78,393 after the fifth. It had not routed by the time the work was landed, so no routed
timing, hold figure, crossing bound or bitstream exists for this commit. The placement, drawn with
scripts/placement_png.py (each pixel block one tile, darker when more of its bels are used), covered the whole
device. The picture kept in runs/ is that of run 6.

The cause is the same as in run 1, logic well above the estimate. Run 3 tests whether area alone is the limit.
