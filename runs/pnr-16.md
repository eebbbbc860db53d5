# Place and route 16: router1

Every run below uses the netlist of 111ecb5 (61,173 TRELLIS_COMB, 39,442 TRELLIS_FF, 159 DP16KD), synthesized
again from the commits named and identical to it byte for byte. Runs named N are a placement of an earlier run
replayed by a pre-place script that binds every cell to the bel of that run's placement list, followed by
routing in the same process, so the clock constraints of the LPF stay in force. Two threads each, on a machine
shared with simulations and other placements.

## Router2 on run M4

Run M4 (Place and route 15, section Not done) is the static placement of seed 4 with the floorplan of cb5866b,
clk_core 44.13 MHz in nextpnr's estimate after placement. Its routing had not been finished. Replayed (N1) and
routed with the settings of the flow at 7058953 (router2 with its alternate weights, bounding box margin 8,
present-congestion weight growing by 1.05 an iteration, history weight 0.1):

| overused wires at iteration | 20 | 50 | 100 | lowest | 975 |
|---|---|---|---|---|---|
| N1 | 2,239 | 330 | 106 | 9 (511) | 34, stopped |

This placement fell further than any earlier one (786 was the lowest before), but router2 then moved between
about 10 and 40 overused wires for 460 iterations, and it gives up at iteration 1,000. A bounding box margin of
16 (N5, 388 at iteration 47) and of 30 with growth 1.03 (N6, 4,179 at iteration 15) fell more slowly and were
stopped.

## Router1

The same placement replayed and routed with router1, nextpnr's default router for the ECP5 (N2), routed
264,460 arcs in 1,952 s with no overused wire, and nextpnr's timing analysis after routing met every clock.
Six clock and reset nets were left without routing in this run, which nothing in nextpnr's report showed
(section The flow on four seeds):

```
Info: Routing complete.
Info: Router1 time 1951.73s
Info: Max frequency for clock '$glbnet$rgmii_rxc[5]$TRELLIS_IO_IN': 201.90 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc[4]$TRELLIS_IO_IN': 199.16 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc[3]$TRELLIS_IO_IN': 218.58 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc[2]$TRELLIS_IO_IN': 202.72 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc[1]$TRELLIS_IO_IN': 216.45 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc[0]$TRELLIS_IO_IN': 161.68 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                     '$glbnet$clk_tx': 140.31 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock   '$glbnet$usb_clkout$TRELLIS_IO_IN': 140.45 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock                   '$glbnet$clk_sram': 210.79 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock                   '$glbnet$clk_core': 56.58 MHz (PASS at 50.00 MHz)
```

The routed clk_core figure is above the estimate after placement (44.13 MHz), whose delay model for long wires
is pessimistic on this device. The worst clk_core path is the one that the estimate named, inside range reader 2:

```
Info:   clk-to-q  0.40  0.40 Source u_core.u_datapath.g_reader[2].u_reader.length_low_TRELLIS_FF_Q_2.Q
Info:    routing  2.77  3.16 Net u_core.u_datapath.g_reader[2].u_reader.length_low[3] (104,66) -> (75,86)
...
Info:    routing  2.90  9.23 Net ...g_reader[2].u_reader.length_high_LUT4_A_Z[3] (76,87) -> (109,63)
...
Info:    routing  2.57  12.47 Net ...g_reader[2].u_reader.record_open_LUT4_A_Z[3] (109,63) -> (72,77)
...
Info:      setup  0.00  17.67 Source u_core.u_datapath.g_reader[2].u_reader.result_count_TRELLIS_FF_Q_7.DI
Info: 3.29 ns logic, 14.38 ns routing
```

Four hops of 15 to 37 tiles carry 10 of its 17.67 ns, because the reader is spread over about 70 columns. The
flow now routes with router1 and writes the routed netlist (9300f2a), and router2's settings generator is gone.

## The flow on four seeds (9300f2a)

`make pnr-seeds` at 9300f2a synthesized the netlist again (identical to 111ecb5's), and seed 4 placed exactly as
M4 (the same placement list). Each seed placed and routed with router1 in one process, two threads each, in
about 100 minutes on the shared machine. `scripts/pnr_summary.py`:

| clock | target (MHz) | seed1 (MHz) | seed2 (MHz) | seed3 (MHz) | seed4 (MHz) |
|---|---|---|---|---|---|
| clk_core | 50.0 | 57.3 | 61.0 | 53.0 | 56.2 |
| clk_sram | 150.0 | 210.4 | 210.8 | 217.1 | 209.1 |
| clk_tx | 125.0 | 135.0 | 124.6 (missed) | 127.7 | 139.4 |
| usb_clkout | 60.0 | 125.3 | 164.9 | 121.7 | 138.4 |
| rgmii_rxc[0] | 125.0 | 172.6 | 171.3 | 182.7 | 155.0 |
| rgmii_rxc[1] | 125.0 | 200.4 | 206.9 | 208.2 | 205.3 |
| rgmii_rxc[2] | 125.0 | 203.9 | 195.6 | 209.8 | 201.4 |
| rgmii_rxc[3] | 125.0 | 195.3 | 217.0 | 193.6 | 203.3 |
| rgmii_rxc[4] | 125.0 | 203.1 | 194.4 | 190.2 | 205.8 |
| rgmii_rxc[5] | 125.0 | 205.0 | 225.5 | 193.7 | 206.4 |
| hold | | none | none | none | none |

These figures do not close the design. The routed netlists, read by the new clock routing check, hold six nets
driven by a global buffer (DCCA) with no routing at all: clk_core, clk_tx, rgmii_rxc[1] and the core, SRAM and TX
reset trees. nextpnr's timing analysis reported them neither as unrouted nor as failing, and the bitstream of
such a configuration would leave the logic on those nets without its clock or reset. The same holds for every
earlier run of the closure RTL, whose logs show the same nine lines of global routing.

![placement of seed 4](placement-pnr16.png)

`placement-pnr16.png` is seed 4's placement (run M4), shaded by the share of each tile's used LUT positions,
with the range readers in blue.

## Global lines

The ECP5 has sixteen global lines. nextpnr's global router (ecp5/globals.cc of nextpnr 0.11.1, read) gives a
buffer whose net feeds only clock inputs of flip-flops, distributed RAM and I/O cells the lowest free line, and
a buffer whose net feeds any other input, a block RAM clock or a set/reset among them, one of lines 0 to 7; when
lines 0 to 7 are taken it skips that buffer and leaves its net unrouted. It routes the buffers it inserts in
the reverse order of insertion, which is the smallest clock load first, and the buffers of the netlist after
them. In this design the SRAM pin clock, the TXC copy and the USB clock, which need no fabric line, took lines
0 to 2 first. The design has eight clocks that clock block RAMs (clk_core, clk_tx and six receive clocks) and
three reset trees on DCCAs of their own: eleven nets for eight lines.

A test design with six receive-like clocks and two larger clocks on block RAMs, and four clocks on DCCAs of the
netlist, confirmed the order: the eight inserted buffers took lines 0 to 7 and the four netlist buffers lines 8
to 11, and the clock routing check passed it. Commit d88116e therefore instantiates DCCAs in the FPGA top for
clk_sram, the SRAM pin clock, the TXC copy and the USB clock (the bridge's clock net is now `usb_clk`), and the
three domain resets leave their synchronizers into general routing, as the other resets do. That netlist was
not placed or routed.

`scripts/check_clock_routes.py` (28e1977) reads the routed netlist that the flow now writes and fails when a
DCCA net has no routing or uses any wire of general routing; `make hold-probe` shows it passing the probe's
clock and failing it with a planted fabric wire. On the routed netlists of 9300f2a it stops at the first DCCA
net without routing.

## Other placements of the same netlist

Estimates after placement (MHz), and router2 on the flow's settings where it ran:

| run | placement | wirelength | clk_core | clk_sram | clk_tx | slowest RXC | clk_usb | router2 |
|---|---|---|---|---|---|---|---|---|
| M4 | static, seed 4, floorplan of cb5866b | 573,523 | 44.13 | 173.31 | 135.78 | 136.80 | 130.70 | N1 above |
| M1 | as M4, seed 1 | 612,925 | 43.03 | 237.25 | 129.99 | 137.97 | 103.12 | 6,924 at best (21), stopped |
| M2 | as M4, seed 2 | 586,326 | 43.66 | 199.40 | 121.91 | 140.37 | 137.38 | 1,803 at best (40), stopped |
| N3 | HeAP, seed 4, maximum density 0.7 | 711,768 | | | | | | not run |
| N4 | static, seed 4, no floorplan | 572,347 | 50.38 | 107.61 | 109.73 | 101.91 | 135.19 | 4,562 at best (29), stopped |
| R4 | static, seed 4, floorplan with eight overlapping range reader regions | 650,468 | 44.69 | 185.63 | 102.22 | 139.16 | 94.71 | 9,585 at best (18), stopped |

R4 held each range reader in a box of 27 x 28 tiles, four across and two deep between the SRAM data parts,
overlapping its neighbours by 6 to 7 tiles. Its clk_core estimate did not improve and its wirelength rose by 13%,
so the reader regions are not in the floorplan. Without a floorplan (N4) clk_core improves in the estimate, but
clk_sram, clk_tx and three receive clocks miss theirs.

## Not done

The netlist of d88116e, with every clock on a global line and the resets in general routing, has not been
placed or routed, so no commit has a routed result with every net routed. The reset trees add general routing
that router1 has not yet been given (the core reset alone has about 5,900 loads), and the bitstream, the crossing
check and `make pnr` were not run on any seed. The worst clk_core path of the 9300f2a runs stays inside a range
reader spread over about 70 columns, with 12% slack on seed 4.
