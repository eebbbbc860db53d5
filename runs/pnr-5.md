# Place and route 5: area cuts in every unit

Two netlists after the area work, each synthesized with `fpga/flow.sh synth` (now `-nowidelut`) and placed
with `--placer static --router router2 --threads 4`:

- 5a, commit a51781c: the counter bank, the source MAC in the crossbar, block RAM for memories of 1,024 bits
  or more, no collision logic around block RAM, and the reworked session engine and history unit.
- 5b, commit 6c66560: 5a plus the reworked receive and transmit sides of the ports.

| resource | run 4 (2a34877) | 5a (a51781c) | 5b (6c66560) | available |
|---|---|---|---|---|
| logic LUT4 before packing | 52,599 | 45,202 | | |
| carry LUT positions | 13,860 | 13,422 | | |
| TRELLIS_COMB after packing | 74,459 (89%) | 66,078 (79%) | 63,134 (75%) | 83,640 |
| TRELLIS_FF | 40,197 | 35,248 | 34,365 | 83,640 |
| DP16KD | 118 | 150 | 150 | 208 |
| TRELLIS_RAMW | 592 | 516 | 666 | 10,455 |

The per-group figures of 5b from a hierarchical synthesis (`read_slang --keep-hierarchy`, `synth_ecp5
-nowidelut -noflatten`, counting LUT4 + 2 CCU2C + 4 TRELLIS_DPR16X4 positions, so the sum is above the
flattened figure) are below. The counter bank is the one group that grew against its estimate.

| group | positions | requirements' estimate |
|---|---|---|
| eight range readers | 24,213 | 20,000 |
| six ports and the cap | 11,142 | 14,400 |
| session engine, scheduler, pacer | 8,523 | 7,500 |
| host unit (of which the counter bank 4,617) | 5,913 | 2,000 |
| history unit and SRAM controller | 4,729 | 5,500 |
| crossing FIFOs | 2,585 | |
| crossbar | 1,597 | |
| trace capture (640) and the datapath glue, mostly the trace event select (1,148) | 1,788 | 2,500 |

Estimates after placement of 5a (seed 1, 571 s of annealing):

| clock | target (MHz) | run 4 | 5a |
|---|---|---|---|
| clk_core | 50 | 31.0 | 34.5 |
| clk_sram | 150 | 109.8 | 102.0 |
| clk_tx | 125 | 62.8 | 70.2 |
| rgmii_rxc[0..5] | 125 | 67.3 to 152.3 | 96.1 to 162.9 |
| usb_clkout | 60 | 180.5 | 183.5 |

```
5a  Info:     iter=1 wires=1110753 overused=94873 overuse=115170 archfail=NA
5a  Info:     iter=4 wires=1195727 overused=39445 overuse=41396 archfail=NA
5a  Info:     iter=6 wires=1220021 overused=34957 overuse=36639 archfail=NA
5a  Info:     iter=7 wires=1232180 overused=35661 overuse=37305 archfail=NA
5b  Info:     iter=1 wires=1102128 overused=95909 overuse=117777 archfail=NA
5b  Info:     iter=2 wires=1151511 overused=68870 overuse=76214 archfail=NA
```

Router2 on 5a levelled off at about 35,000 overused wires and rose again at its seventh iteration, so it was
stopped. 5b started from the same count of overused wires although it has 2,900 fewer cells, which points to a
cause other than the cell count.

## Cause

A count of the fanout of every net in the 5b netlist found the core reset (`rst_core_n`, inverted in one
LUT) driving the LSR input of 13,005 flip-flops. Only the twelve clocks had been promoted to global networks,
so that net was routed in the general fabric to every corner of the device. The next largest reset nets have
996 (housekeeping) and 565 loads. Commit 5e1f0b4 puts the core reset on a global network through a DCCA (a
test design showed that nextpnr routes a DCCA output to LSR and LUT inputs), which is recorded in run 6.
