# Place and route 10: the header writer, and router2's history weight

Run 9 left router2 at about 3,700 overused wires after 84 iterations on the netlist of bbc5c53 (seed 4, the
flow's settings), no longer falling. Two changes were made. Router2's congestion weights were tried again on
that placement, and the header words were moved out of the eight range readers into one header writer. The
design of c1d6bb8 then routed on seed 4.

## Router2's weights

The placement of bbc5c53 on seed 4 (static placer without timing weights, wirelength 504,785) was routed again
with the present-congestion weight growing by 1.05 an iteration (starting at 5) and lower history weights,
bounding box margin 8. Placements were written with `--no-route --write` and routed in a second process.

| settings | 1 | 10 | 20 | 30 | 40 | lowest (iteration) |
|---|---|---|---|---|---|---|
| flow of run 9 (present weight 0 after the first iteration, history 0.5) | 48,498 | 10,514 | 6,936 | 5,472 | 5,052 | 3,668 (83) |
| growth 1.05, history 0.5 | 48,437 | 4,278 | 2,838 | | | 2,769 (17), then up |
| constant 5, history 0.5 | 48,238 | 4,480 | | | | 3,043 (14), stopped |
| growth 1.02, history 0.25 | 48,355 | 4,612 | 2,107 | | | 1,826 (26), then up |
| growth 1.03, history 0.1 | 48,226 | 5,210 | 2,094 | | | 1,824 (27), level |
| growth 1.05, history 0.1 | 48,332 | 5,124 | 1,881 | 1,265 | | 1,228 (33), then up to 1,464 (39) |
| growth 1.05, history 0.05 | 48,226 | 5,543 | 2,110 | 1,298 | 1,256 | 1,172 (37), then up |
| growth 1.05, history 0.02 | 48,226 | 6,325 | 2,694 | 1,604 | 1,317 | 1,217 (44), then up to 2,418 (71) |

A lower history weight lets the growing present weight work longer before the count turns up, down to about 0.05.
Every run on this netlist still turned up at about 1,200 overused wires, so the weights alone did not route it.

## Header writer

Router2's heat map of run 9 had the readers' header word multiplexer, its one-hot select and settle control, the
output word and the header sum among the most overused nets. The eight header words of every frame are now
written by one header writer (Retransmission server specification, section Header writer), which keeps the job
fields of each reader in an 8 x 240 two-port RAM and takes the result fields from the reader's result record.
The reader writes data words only.

`synth_ecp5 -nowidelut` of each unit alone:

| unit | LUT4 | CCU2C | flip-flops | DP16KD | Fmax out of context, seeds 1 and 2 (MHz) |
|---|---|---|---|---|---|
| range reader, f9beb35 | 2,104 | 308 | 1,123 | 4 | 83.1, 89.0 |
| range reader, c1d6bb8 | 1,705 | 275 | 874 | 4 | 84.2, 87.1 |
| header writer, c1d6bb8 | 676 | 18 | 194 | 7 | 109.7, 109.7 |

The whole design packs to 55,440 TRELLIS_COMB (66%), 31,943 TRELLIS_FF, 159 DP16KD and 667 TRELLIS_RAMW, against
58,424, 33,545, 152 and 667 at bbc5c53. The seven new block RAMs hold the header writer's job fields. Seed 4
places with a wirelength of 447,166 against 504,785.

A probe before the change synthesized the design with the header words forced to zero (54,242 TRELLIS_COMB, 145
DP16KD, the session table's reply fields trimmed away). The static placer did not finish it on seeds 4 and 1. The
block RAM overlap stayed at 21 to 22% for over 5,000 iterations while the penalty grew, and both runs were
stopped. The netlist of c1d6bb8, with 159 block RAMs, places normally.

## Routing the netlist of c1d6bb8

Placed with the flow's options and routed in a second process, margin 8:

| seed, settings | 1 | 10 | 20 | 50 | 100 | 200 | 300 | end |
|---|---|---|---|---|---|---|---|---|
| 4, growth 1.05, history 0.1 | 42,949 | 2,896 | 687 | 90 | 42 | 6 | 1 | routed at iteration 312 |
| 4, growth 1.05, history 0.05 | 43,062 | 3,529 | 897 | 96 | 60 | 29 | 15 | 3 at 461, stopped |
| 1, growth 1.05, history 0.05 | 43,557 | 3,641 | 1,009 | 107 | 65 | 25 | 11 | 6 at 339, stopped |
| 4, flow of run 9 | 43,270 | 5,813 | 2,959 | | | | | 1,268 at 48, stopped |

Seed 4 with growth 1.05 and history weight 0.1 routed with no overused wire after 312 iterations and 827 s of
router2, and router1's legality check passed. The flow now uses these weights (b3f9da4). A design routed from
a written placement in a second process has lost its clock constraints (nextpnr checked it against 12 MHz), so
the timing below comes from the flow's own runs only.

## The flow's runs on four seeds (b3f9da4)

`make pnr-seeds` at b3f9da4 synthesized the netlist again (the same 55,440 TRELLIS_COMB) and placed and routed it
on seeds 1 to 4 in one process each, two threads each, in 39 minutes. Every seed routed, and router1's legality
check passed on each. nextpnr then ended with errors for the clocks below their targets, so make reports the
stage as failed and leaves the configuration as `retx.config.tmp`. `ecppack --compress` packs that configuration
of seed 4 into a bitstream of 1,550,097 bytes.

| seed | wirelength after placement | router2 iterations | router2 time (s) |
|---|---|---|---|
| 1 | 460,064 | 299 | 1,032 |
| 2 | 455,389 | 187 | 804 |
| 3 | 456,918 | 389 | 767 |
| 4 | 447,166 | 354 | 863 |

Achieved frequency against target, from each report by `scripts/pnr_summary.py`:

| clock | target (MHz) | seed 4 | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|
| clk_core | 50.0 | 33.6 | 35.7 | 30.4 | 31.7 |
| clk_sram | 150.0 | 102.9 | 93.5 | 84.4 | 96.7 |
| clk_tx | 125.0 | 49.6 | 50.8 | 48.8 | 49.3 |
| rgmii_rxc[0] | 125.0 | 141.5 | 141.3 | 147.9 | 130.2 |
| rgmii_rxc[1] | 125.0 | 140.7 | 131.9 | 142.1 | 135.9 |
| rgmii_rxc[2] | 125.0 | 148.3 | 132.2 | 126.1 | 128.4 |
| rgmii_rxc[3] | 125.0 | 120.8 | 141.6 | 106.7 | 124.6 |
| rgmii_rxc[4] | 125.0 | 122.2 | 123.4 | 145.2 | 111.4 |
| rgmii_rxc[5] | 125.0 | 127.7 | 146.9 | 146.4 | 120.3 |
| usb_clkout | 60.0 | 135.9 | 145.6 | 133.2 | 116.5 |

No seed meets clk_core, clk_sram or clk_tx, and each seed misses one to three of the receive clocks. nextpnr reported no
hold violation. The worst paths of seed 4:

| clock | period | logic, routing (ns) | path |
|---|---|---|---|
| clk_core | 29.7 ns | 3.8, 25.9 | a reader's first-frame priority (`job_q.first` and `over_budget`) through `ix_req_priority` (6.0 ns of wire) to the crossbar's urgent choice, its grant and the header writer's word load |
| clk_tx | 20.2 ns | 4.7, 15.5 | the synchronized microsecond count `now_us_tx` (3.4 ns of wire) through a port's TX load decision to the egress cap's first-frame choice |
| clk_sram | 9.7 ns | 0.8, 9.0 | the SRAM controller's `issue_select`, 8.3 ns of wire to the issue data register |
| rgmii_rxc[3] | 8.3 ns | 1.1, 7.2 | the RX field extractor's frame end through `end_ignored` (4.2 ns of wire) to the destination MAC register enables |
| rgmii_rxc[4] | 8.2 ns | 1.7, 6.5 | the RX frame push through the crossing FIFO's write pointer back to itself |

Every path is mostly wire, which the placement without timing weights does not shorten. The clk_core path
crosses three units in one cycle, because the crossbar's grant is combinational from the requests and the header
writer loads its next word from the grant.

## A timing-driven placement

The same netlist was placed on seed 4 by the static placer with timing weights (no `--no-tmdriv`) and routed in
the same process with the flow's router2 settings. The wirelength after placement was 510,769 against 447,166,
and the estimates after placement were clk_core 42.8 MHz, clk_tx 67.4 and clk_sram 96.1, against 33.8, 51.0 and
84.9 for the flow's placement. Router2 reached 6,486 overused wires at iteration 10, 202 at 50, 21 at 300 and
5 at 522, then moved between 6 and 59 until it was stopped at iteration 1,070 after about 90 minutes. The flow
keeps the placement without timing weights, which routes, and the timing-driven one is the first thing to try
again once the worst paths are cut.

## Crossings

`scripts/check_crossings.py` on the report of seed 4 found 74 synchronizer instances, each within its bound (the
largest, 7.23 ns against 8.00, is port 0's RX reset synchronizer), and failed with 14 crossings that reach a
flip-flop outside a synchronizer instance. Each ends at the asynchronous reset (LSR) of a reset synchronizer
stage. Twelve are in the TX, SRAM and USB reset synchronizers of the clock and reset unit, whose instance names
(`u_reset_*`) the check did not count as synchronizers. Two end at a stage of the USB bridge's FIFO reset
synchronizers, which synthesis merged with its twin and named `rsp_up` after the net that it drives (its source
attribute is `lib/fpga/reset_sync.sv`).

The check now also reads the netlist given to nextpnr and accepts a crossing into the LSR of a flip-flop whose
source is the reset synchronizer. It then passes on seeds 4 and 3 with 81 synchronizer instances and no error.
On seeds 1 and 2 it fails, because the crossing of SRAM bank 0's command FIFO from clk_core to clk_sram has 7.17
and 6.86 ns of routed delay against one clk_sram period (6.67 ns). With one of the reset crossings of seed 4
moved to another flip-flop of the report, or with a netlist without reset synchronizers, it fails.

## Utilization against the estimate

From the placement list of seed 4 by `scripts/unit_utilization.py`. LUT positions are TRELLIS_COMB cells. The
session engine's scheduler and slot table are counted with the request parser and session table, the crossbar
and the header writer with the readers, and logic that synthesis names after no unit (the trace source and the
counter bank among it) with the host row.

| unit | count | LUT positions | estimate | flip-flops | block RAMs | estimate |
|---|---|---|---|---|---|---|
| RGMII MAC, speed bridge, counters | 6 | 15,260 | 14,400 | 11,569 | 32 | 24 |
| Feed logger, gap check, index | 1 | 2,059 | 3,000 | 975 | 34 | 36 |
| Token-bucket pacer, egress cap | 1 | 2,066 | 3,500 | 1,829 | 5 | 8 |
| Request parser, session table | 1 | 6,500 | 4,000 | 3,271 | 22 | 12 |
| Range reader and repacketizer | 8 | 19,396 | 20,000 | 7,337 | 39 | 32 |
| History wrapper, bank arbiter, SRAM controller | 1 | 4,249 | 2,500 | 1,933 | 0 | 4 |
| Trace capture | 1 | 809 | 2,500 | 432 | 24 | 24 |
| Host bridge, register bus, clocks, resets | 1 | 5,101 | 2,000 | 4,597 | 3 | 4 |
| total | | 55,440 | 51,900 | 31,943 | 159 | 144 |

`placement-pnr10.png` shows the placement of seed 4, drawn by `scripts/placement_png.py` from its placement
list, with the readers in blue.

## Not run or not met

Every clock but usb_clkout misses on at least one seed, and clk_core, clk_sram and clk_tx miss on all four, so
`make pnr` fails. The crossing bounds are missed on seeds 1 and 2. The bitstream was packed from the
configuration that nextpnr wrote before it ended with the timing errors. The netlist smoke test and the
full-length runs were not run.
