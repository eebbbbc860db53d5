# Place and route 22: two first-frame turns (30f6229) and the receive reset synchronizers (c5b0b22)

30f6229 gave each port two first-frame turns and let continuations through beside waiting first frames while
they leave free slots (run record Dispatch scenarios). Out of context the session engine met 67 MHz (67.97 and
69.46 MHz, run record Session engine and pacer out of context), and `make pnr-seeds` ran on a clean clone of
30f6229 with the flow and floorplan of 7a83917.

## Results on 30f6229

The netlist places 64,800 TRELLIS_COMB (77%) and 40,535 TRELLIS_FF, against 64,167 and 40,475 at 7a83917, with
159 DP16KD and 704 TRELLIS_RAMW as before. `scripts/pnr_summary.py`, `scripts/check_clock_routes.py` and
`scripts/check_crossings.py` on seeds 1, 3 and 4:

| clock | target (MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_core | 50.0 | 56.5 | not placed | 57.0 | 51.1 |
| clk_sram | 150.0 | 186.3 | | 199.6 | 192.2 |
| clk_tx | 125.0 | 134.0 | | 133.5 | 135.6 |
| usb_clk | 60.0 | 132.0 | | 129.8 | 134.9 |
| lowest RXC | 125.0 | 162.7 | | 161.2 | 157.9 |
| hold | | none | | none | none |
| clock routes | | global only | | global only | global only |
| crossing errors | | 0 | | **2** | **1** |
| router1 | | 3,627 s | | 3,753 s | 3,922 s |

Seed 1, the committed seed, meets every clock and hold and passes the crossing check (107 synchronizer
instances, 0 errors). Seeds 3 and 4 meet every clock and hold and fail the crossing check on a port's receive
reset synchronizers, the weak point that known issue 2 named:

```
ERROR u_core.u_datapath.g_port[1].u_port.u_receive.u_rsync_rx: routed delay 8.72 ns exceeds 8.00 ns
ERROR u_core.u_datapath.g_port[1].u_port.u_receive.u_rsync_rxc_divider: routed delay 8.11 ns exceeds 8.00 ns
crossings: 107 synchronizer instances, 2 errors                                        (seed 3)
ERROR u_core.u_datapath.g_port[2].u_port.u_receive.u_rsync_rx: routed delay 8.12 ns exceeds 8.00 ns
crossings: 107 synchronizer instances, 1 errors                                        (seed 4)
```

Seed 2 did not get past placement: its log stood at `Info: Strict legalising 69580 cells...` from about eight
minutes after its start, and the process was stopped after 102 minutes of CPU time, so `pnr_summary.py` failed
on its missing report (`seed2/report.json is missing`). The same legaliser loop, flip-flops that evict each
other, is the one that run records Place and route 13 and 15 describe.

The worst clk_core paths are a range reader's record length into its parse decision (seeds 1 and 4, 16 and 15
cells, 14.43 and 16.52 ns of routing) and the history index's first-frame priority through a reader into the
TX crossbar's grant (seed 3, 16 cells, 14.44 ns of routing); no session engine path is among them. The worst
clk_tx paths are a port's TX reject logic (seed 1, 5.63 ns of routing) and the egress cap's choice (seeds 3
and 4).

The receive reset synchronizers' stages were placed up to 38 tiles from their receive regions (seed 3 put port
1's at x 51, y 69), fed through a gate of the sequencer's hold, the button and the loss monitor.

## The receive reset synchronizers, c5b0b22

c5b0b22 gives each of a port's two receive reset synchronizers a core flip-flop of its own as its set/reset
source, as the SRAM and TX synchronizers have (specification, section Domain resets), and the floorplan puts the
two flip-flops and the four stages of each port in three tiles of one column in the port's receive region
(section Floorplan). `make pnr-seeds` ran on a clean clone of c5b0b22:

The floorplan found each port's two synchronizers and their core flip-flops (`floorplan: port 0's receive reset
synchronizers at X13/Y49 to X13/Y51` and so on, `52 link and reset registers at fixed sites`), and the netlist
places 64,720 TRELLIS_COMB and 40,547 TRELLIS_FF. nextpnr estimated clk_core at 41.49, 38.43 and 44.34 MHz on
seeds 1, 3 and 4 after placement, as it had 37.88 to 40.49 MHz for 30f6229. Router1 was slower than on 30f6229:
after 5,190 s it still had 56,200, 85,748 and 40,926 overused wires on seeds 1, 3 and 4, and after about 7,450 s
36,541, 64,300 and 25,629, where every seed of 30f6229 had finished by 3,922 s. The run had not finished when this
record was written. Seed 2 stopped again
at `Strict legalising 69473 cells...`, six minutes after its start. No routed result of c5b0b22 exists, so its
crossing delays are not known.

The same RTL passed `.ci/run` (769 s), `make sim` and `make sim-reset` on both forms, the port benches
(`make mutant-port`) and the port rows of `make mutant-unit` (rows 6 to 10 caught).

## Placement picture

`placement-pnr22.png` is seed 1 of 30f6229 (`scripts/placement_png.py`, with the floorplan's regions outlined).

## Not run

Seeds 1, 3 and 4 of c5b0b22 were not routed to the end, and seed 2 was placed on neither commit, so for neither
commit does a second seed meet every clock, hold and crossing. `make pnr` on the clone of 30f6229 passes with
seed 1 (summary, clock routes, `crossings: 107 synchronizer instances, 0 errors`), and `make bit` packs it into a
1,736,775-byte bitstream; `make pnr` and `make bit` were not run on c5b0b22.
