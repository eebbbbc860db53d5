# Place and route 4: counters in block RAM, router1 and router2

Commit 2a34877, which moved the 144 counters into one block RAM behind the counter bank. `fpga/flow.sh synth`
(still with wide-LUT muxes), then two nextpnr runs side by side on the same netlist, seed 1,
`--placer static --threads 4`, one with `--router router1` and one with `--router router2`.

The counter bank removed 1,296 CCU2C and about 2,700 flip-flops. The hierarchical synthesis had put the
register bank's 144-way counter multiplexer at about 6,000 LUT4, but in the flattened netlist LUT4 fell by
only 1,106, so most of that multiplexer had already been shared.

| resource | run 2 (5132151) | run 4 (2a34877) | available |
|---|---|---|---|
| LUT4 after synthesis | 53,705 | 52,599 | |
| CCU2C | 8,226 | 6,930 | |
| TRELLIS_COMB after packing | 79,495 (95%) | 74,459 (89%) | 83,640 |
| TRELLIS_FF | 42,361 | 40,197 | 83,640 |
| DP16KD | 117 | 118 | 208 |

Placement took 889 s of annealing refinement after the static placer. Estimates after placement:

| clock | target (MHz) | run 4 |
|---|---|---|
| clk_core | 50 | 31.0 |
| clk_sram | 150 | 109.8 |
| clk_tx | 125 | 62.8 |
| rgmii_rxc[0..5] | 125 | 114.6, 84.5, 113.4, 67.3, 90.2, 152.3 |
| usb_clkout | 60 | 180.5 |

```
Info:     iter=1 wires=1258072 overused=115027 overuse=140181 archfail=NA
Info:     iter=3 wires=1341026 overused=67609 overuse=72661 archfail=NA
Info:     iter=5 wires=1381787 overused=59509 overuse=63684 archfail=NA
Info:     300000 |    71018     228699 |  275   721 |    206714|      15.09    2030.04|
```

Router2 came down faster than in run 2 (59,509 overused wires after five iterations against 78,393) but was
levelling off, and router1 still had 206,714 arcs to route after 300,000 iterations. Both were stopped after
about 40 minutes of routing. Nothing was routed, so there are no routed timing figures for this run.

## Cause and next step

The fabric is still too full. A count of the netlist before packing showed where the positions go besides
logic: 13,860 LUT positions in carry chains, 2,368 in distributed RAM (592 TRELLIS_DPR16X4, of which the
readers' reorder buffers are 272) plus 592 write-port slices, and about 4,500 positions that the packer adds
for flip-flops without a LUT of their own. A synthesis with `-nowidelut` of commit 7c3f593 (run 4's sources plus the source MAC moved into the
crossbar, which the unit runs put at 500 to 780 cells) gave 49,178 LUT4 and 71,102 TRELLIS_COMB, against
52,599 and 74,459 with wide-LUT muxes. The flow therefore synthesizes without them from commit 7d043ca on,
and memories of 1,024 bits or more go to block RAM.
