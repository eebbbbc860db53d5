# Place and route 17: every clock on the global network

`make pnr-seeds` on a clean clone of b133472, whose RTL is that of d88116e: the four clocks without block RAMs
on DCCAs of the FPGA top, and the three domain resets in general routing (run record Place and route 16). The
netlist has 61,014 TRELLIS_COMB, 39,442 TRELLIS_FF and 159 DP16KD. Static placer, router1, two threads a seed,
on a machine shared with a second four-seed run and simulations.

## Global lines

Every seed gives the same allocation. The eight clocks that reach block RAMs take lines 0 to 7, and the four
DCCAs of the netlist take lines 8 to 11:

```
Info:     routing clock net $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN using global 0
...
Info:     routing clock net $glbnet$clk_tx using global 6
Info:     routing clock net $glbnet$clk_core using global 7
Info:     routing clock net clk_sram using global 8
Info:     routing clock net clk_sram_pin using global 9
Info:     routing clock net clk_tx90 using global 10
Info:     routing clock net usb_clk using global 11
```

`scripts/check_clock_routes.py` on each routed netlist: `12 DCCA nets on the global network only`. This is the
first run of the design in which every net is routed.

## Timing

| clock | target (MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_core | 50.0 | 53.1 | stopped | 52.3 | 51.9 |
| clk_sram | 150.0 | 146.8 (missed) | | 123.5 (missed) | 185.7 |
| clk_tx | 125.0 | 119.8 (missed) | | 137.0 | 118.5 (missed) |
| usb_clk | 60.0 | 157.2 | | 135.5 | 131.5 |
| rgmii_rxc[0] to [5] | 125.0 | 144.1 or more | | 156.2 or more | 166.4 or more |
| hold | | none | | none | none |

Router1 took 3,537, 3,615 and 4,606 s on seeds 1, 3 and 4, with no overused wire. Seed 2 routed more slowly
and was stopped with 55,428 arcs left after 7,701 s, once the fixes below were committed.

No seed meets every clock. The misses have two causes.

### clk_sram: the SRAM reset net

On seeds 1 and 3 the worst clk_sram path is the SRAM domain's reset, from the synchronizer to a data part at
the die's edge:

```
Info:    routing  2.54  2.93 Net u_core.u_clock_reset.u_reset_sram.stage_TRELLIS_FF_DI_Q (57,40) -> (73,71)
Info:    routing  3.41  6.53 Net u_core.u_clock_reset.u_reset_sram.stage_TRELLIS_FF_DI_Q_LUT4_D_Z (73,71) -> (9,61)
Info:      setup  0.29  6.81 Source u_banks.u_data0.u_reset.LSR
```

(seed 1; seed 3: 8.10 ns, 7.23 ns of it routing.) nextpnr times a set/reset input against its clock, so a reset
net from the middle of the die to both data parts does not fit one SRAM cycle. Before d88116e the net was
a global buffer's and, being unrouted, was timed without wire. Fix (77defc3): the controller and each data part
take the reset through flip-flops of their own, one per link stage, each released a cycle after the one before
(specification, section Domain resets).

### clk_tx: the egress cap's choice

On seeds 1 and 4 the worst clk_tx path lies inside the egress cap, within four tiles, from a request register
through the round-robin choice into the grant registers, 11 LUT levels:

```
Info:      logic  0.18  5.19 Source u_core.u_datapath.u_egress_cap.choice_LUT4_Z_4.F
Info:    routing  0.37  5.56 Net u_core.u_datapath.u_egress_cap.choice[2] (66,16) -> (65,16)
...
Info:    routing  0.69  7.12 Net u_core.u_datapath.u_egress_cap.choice[3] (67,16) -> (64,16)
...
Info:      setup  0.00  8.35 Source u_core.u_datapath.u_egress_cap.granted_any_LUT4_C_Z_LUT4_Z_D_LUT4_C_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_2.CE
Info: 2.38 ns logic, 5.97 ns routing
```

The choice was written as a priority loop in which each lower port overrides the higher ones, and each choice
bit follows from the one above it (choice[2] into choice[3]). Fix (74fcd68): each bit is a flat sum of products
of the candidates and the round-robin mask. yosys proves the new cap equivalent to the old one
(`equiv_make`, `equiv_simple -seq 2`, `equiv_induct`, `equiv_status -assert`: 572 equivalence cells proven),
and the same proof with the fallback to the lowest candidate left unmasked ends with `Found 8 unproven $equiv
cells`. The cap alone out of context (`synth_ecp5 -nowidelut`, `--out-of-context --freq 167`) goes from 6 LUT
levels and 192.38 and 189.54 MHz on seeds 1 and 2 to 5 levels and 209.34 and 209.64 MHz. Its unit testbench
passes. The five client ports with the cap out of context (`tb/unit/port/timing.sh block`, seed 1 only) reach
131.72 MHz with the new cap and 154.37 MHz with the old one, against 166.7; in both the worst path is a port's
TX event FIFO write side, which starts with a 3.00 and a 2.84 ns hop across the block, and not the cap. That
figure moves with the placement of one FIFO, and a single seed does not rank the two forms of the cap.

### clk_core

Every seed meets clk_core by 4 to 6%, against the third that the out-of-context rule asks of a unit. The worst
path is inside a range reader on every seed, from its length register to the enable of its expected-length
register, 2.90 ns of logic and 15.95 to 16.38 ns of routing, with the reader spread between columns 55 and 117
on seed 4:

```
Info:    routing  3.88  4.27 Net u_core.u_datapath.g_reader[2].u_reader.length_low[3] (117,54) -> (62,77)
Info:    routing  3.29  10.40 Net u_core.u_datapath.g_reader[2].u_reader.length_high_LUT4_A_Z[2] (63,78) -> (114,60)
Info:    routing  3.23  14.80 Net u_core.u_datapath.g_reader[2].u_reader.record_open_LUT4_A_Z[3] (114,60) -> (55,68)
Info:      setup  0.00  19.28 Source u_core.u_datapath.g_reader[2].u_reader.expected_low_TRELLIS_FF_Q_5.CE
```

The three domain resets in general routing do not limit clk_core.

## The same flow on another netlist

A second four-seed run at the same time placed a netlist whose session scheduler differs (a first-frame queue
change that is not part of the design). Seed 2 met every clock (clk_core 54.5, clk_sram 155.2, clk_tx 127.4
MHz, hold none). Seed 4 missed clk_sram at 133.7 MHz on the same reset net, ending at a data part's pin hold
register (`u_banks.u_data0.g_hold_pin[8].u_copy.LSR`, 7.48 ns, 6.62 ns of it routing). Seeds 1 and 3 were
stopped in routing.
