# Place and route 21: finding the clk_core path of 2d21ee6, and two floorplans

Place and route 20 estimated clk_core at 29.14 MHz after placing the RTL of 2d21ee6 and printed no path. This
run record finds the paths, gives the RTL and floorplan changes that follow from them, and holds the results of
`make pnr-seeds` on clean clones of the two commits that carry them.

## Finding the paths

nextpnr 0.11.1 writes the placement list of `fpga/placement_list.py` only from its pre-route hook, which does
not run with `--no-route`. The placement of Place and route 20 was therefore made again with routing enabled
and `NET_LIST` set, and stopped once the two lists were written; `scripts/placement_paths.py` then ranks the
paths. Every placement below used the flow's settings (`--placer static --router router1 --threads 2`, the
LPF of the commit and a pre-place floorplan script), and was stopped after the lists.

The longest clk_core paths of the netlist of 2d21ee6, with the floorplan of 2ead498:

| seed | nextpnr's estimate | `placement_paths.py` | longest path |
|---|---|---|---|
| 4 | 29.14 MHz | 42.23 ns, 13 cells | inside range reader 5: `length_low` at X106/Y39 through the record length carry at X45/Y75 and the parse decision at X109/Y33 and X45/Y72 to `expected_low` at X112/Y30 |
| 1 | 39.12 MHz | 30.85 ns, 17 cells | inside range reader 4, its `length_low` at X114/Y24 |
| 2 | 34.30 MHz | 35.56 ns, 18 cells | inside range reader 5, its `length_low` at X109/Y23 |
| 3 | 36.74 MHz | 33.35 ns, 20 cells | inside range reader 4, its `length_low` at X112/Y24 |

On every seed the placer spread one or more of the eight range readers over the die. Reader 4's data
registers (`prev_data`, `length_low`, `low_byte`) stood at x 112 to 123 and y 4 to 35, in the free sites of the
receive regions at the right edge, while its block RAMs and the rest of its logic stood at the bottom. No range
reader is in a floorplan region, and the readers' block RAMs are left to follow their logic.

Behind the readers, seed 4 had a second family of 14-cell paths (30 to 31 ns): from the core-side reset stage of
port 1's TX command crossing at X49/Y27 through `tx_up`, `tx_ok`, `usable`, `first_open` and `dispatch_commit`
into the slot state of the session engine (x 86 to 119). `dispatch_commit` itself stood at X67/Y45, pulled
towards the readers by the clock enables of the 252 flip-flops of the job register. Out of context the engine
has neither path: its input `tx_up` is untimed there, and the job register has no far loads.

## Changes

- 425aa3d: the dispatch tests take `tx_up` through a register, as `port_up`; the job register loads on every
  dispatch in S6 while `job_open` is high, so its enable no longer waits for the dispatch decision.
- e8bc9e0 (a 10 us rule fault, not timing): a stale build loses its reader's first-frame priority. Its
  `reader_stale` AND adds one LUT input at the crossbar's first-frame test.
- 7a83917: the SRAM link's reset flip-flops take fixed sites below their link tiles. Placements of 425aa3d put
  the second stage's copy beside the first stage's tile, 29 tiles from the tile that it resets, and
  nextpnr estimated clk_sram at 105.49 to 127.10 MHz on them.
- 81e55db: each range reader, with its four block RAMs, in a box of its own in the lower half of the die;
  taken out again in f3f74a7 (below).

## Placements of the changes

Netlist of 425aa3d (the job register and `tx_up` change), seed 4 unless named, stopped after the lists:

| floorplan | nextpnr's clk_core | clk_tx | clk_sram | `placement_paths.py` clk_core, longest family |
|---|---|---|---|---|
| 2ead498 | 39.86 MHz | 95.56 | 127.10 | 29.93 ns, inside range reader 6 (readers 2, 5 and 7 next) |
| reader boxes of 31 by 17 or 18 tiles | 45.33 MHz | 112.80 | 105.49 | 26.41 ns, TX crossbar grant to range reader 4; then SRAM data part 0's core-side logic into the history unit |
| the same, seed 1 | 40.64 MHz | 93.34 | 106.18 | 29.71 ns, SRAM data part 0's core-side logic into the history unit |
| reader boxes of 21 columns (x 21 to 105), 80% fill allowed | 38.32 MHz | 112.17 | 115.29 | 31.54 ns, data part 0's core side into the history unit |
| the same, seed 1 | 34.77 MHz | 114.64 | 121.36 | 34.81 ns, the same family |
| boxes of 31 columns and one TX region per port | 38.50 MHz | 113.75 | 109.79 | 31.39 ns, the same family |
| boxes of 21 columns and one TX region per port | 34.84 MHz | 95.56 | 115.29 | not listed |

With the boxes no reader path is among the longest, but the readers fill the lower half of the die, where the
history unit stood, and the history unit and the SRAM data parts' core-side crossing logic move into a band at
y 45 to 60 that spans the die. Data part 0's core-side logic then stands beside data part 1 at the right edge,
and its paths into the history unit's logger, index and store (6 to 9 cells) cross the die. The narrower boxes,
which leave the two edges to the data parts and the history unit, split the history unit between the two edges
and made that family longer. Per-port TX regions did not shorten the clk_tx paths. The estimates vary by several
nanoseconds from one placement to the next, so one placement per variant decides only between large
differences.

For comparison, the netlists that routed at 55.4 to 58.5 MHz in Place and route 19 (c385a96) had been estimated
at 42.8 to 45.2 MHz in earlier placements of this flow.

## Runs

`make pnr-seeds` on a clean clone of each of two commits, started together:

- 7a83917: the RTL changes and the link reset sites, with the floorplan of 2ead498 otherwise;
- 81e55db: the same with the reader boxes of 31 columns.

## Results on 7a83917

`make pnr-seeds` on the clean clone of 7a83917 took 129.6 minutes of wall time (synthesis, then the four seeds
four at a time beside the run on 81e55db). `scripts/pnr_summary.py` over the seeds (64,167 TRELLIS_COMB,
40,475 TRELLIS_FF, 159 DP16KD, 704 TRELLIS_RAMW), with `scripts/check_clock_routes.py` (`12 DCCA nets on the
global network only` on every seed) and `scripts/check_crossings.py` on each:

| clock | target (MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_core | 50.0 | 59.5 | 50.1 | 57.8 | 57.5 |
| clk_sram | 150.0 | 192.1 | 214.4 | 190.9 | 197.7 |
| clk_tx | 125.0 | 136.1 | 132.3 | 137.7 | **122.5** |
| usb_clk | 60.0 | 123.9 | 133.9 | 129.5 | 133.2 |
| lowest RXC | 125.0 | 182.5 | 164.6 | 171.4 | 180.6 |
| hold | | none | none | none | none |
| crossing errors | | 0 | 0 | **4** | 0 |
| router1 | | 6,755 s | 5,511 s | 6,427 s | 2,258 s |

Seeds 1 and 2 meet every clock and hold, every clock is on the global network, and the crossing check passes
with 107 synchronizer instances; the target fails on the other two:

```
ERROR u_core.u_datapath.g_port[0].u_port.u_receive.u_rsync_rx: routed delay 8.17 ns exceeds 8.00 ns
ERROR u_core.u_datapath.g_port[0].u_port.u_receive.u_xfifo_rx: routed delay 8.12 ns exceeds 8.00 ns
crossings: 107 synchronizer instances, 4 errors                                        (seed 3)
ERROR: Max frequency for clock                     '$glbnet$clk_tx': 122.53 MHz (FAIL at 125.00 MHz)   (seed 4)
```

Worst paths from each seed's report:

| seed | clock | path | logic | routing |
|---|---|---|---|---|
| 1 | clk_core | range reader 7's `fetch_index` into its reorder buffer's block RAM, 9 cells, 16.81 ns | 1.62 ns | 14.54 ns |
| 1 | clk_tx | port 1's `raise_recent` into its `cap_request`, 7 cells, 7.35 ns | 1.26 ns | 5.69 ns |
| 2 | clk_core | range reader 0's `length_low` into `expected_low`, 13 cells, 19.98 ns | 2.48 ns | 17.10 ns |
| 2 | clk_tx | a port's TX slot logic, 8 cells, 7.56 ns | 1.44 ns | 5.72 ns |
| 3 | clk_core | the history store's `entry_first` into a bank arbiter's stage data, 14 cells, 17.30 ns | 2.52 ns | 14.38 ns |
| 4 | clk_tx | the egress cap's choice into `granted_any`'s enable, 11 cells, 8.16 ns | 1.98 ns | 5.79 ns |

The closest crossing on seed 1 is port 0's receive reset into its RX synchronizer, 7.87 ns against 8.00 (port
3's 7.58 ns next); it is the one that fails on seed 3. Its set/reset still comes from the reset sequencer
through a gate with the button, which the SRAM and TX synchronizers no longer have.

Seed 1 becomes the committed seed (1879594), with seed 2 as the other seed that closes. `make pnr` with seed 1
passes on the clone (summary, clock routes, `crossings: 107 synchronizer instances, 0 errors`), and `make bit`
packs its configuration into a 1,737,568-byte bitstream. The placement picture `placement-pnr21.png` is seed
1's, with the floorplan's regions outlined.

The margins are thin: clk_core has 19% on seed 1 and 0.1% on seed 2 (a range reader's record length into its
parse decision, 17.10 ns of routing for 13 cells), clk_tx 9% and 6%, and port 0's receive reset crossing 1.6%
on seed 1. Only the RXCs and usb_clk have the third asked of a unit out of context; clk_sram has 28% on seed 1.

## The run on 81e55db

The same run on the clone of 81e55db (the reader boxes) placed all four seeds with nextpnr estimates of 41.50 to
44.04 MHz for clk_core, above those of 7a83917 (36.46 to 45.99), but router1 was slower on every seed: after
7,300 s it had 21,516, 66,593, 118,133 and 46,924 arcs left on seeds 1 to 4, where every seed of 7a83917 had
finished. The boxes were taken out again (f3f74a7), so the committed flow is that of 7a83917.

## Paths after placement on 81e55db, seed 4

A second placement of 81e55db on seed 4 with `NET_LIST` set gave exactly the placement of the run (the two
placement lists are equal), so `placement_paths.py` ranks the run's own placement. nextpnr's estimate is 43.17 MHz.
The longest clk_core families:

| estimate | cells | family |
|---|---|---|
| 28.01 ns | 13 | port 1's TX command crossing reset stage (X42/Y20) through `tx_up`, port 3's and port 1's command crossing write (`txd_valid` takes `tx_up` unregistered) and the session engine's hand-off flags into the pacer's due test |
| 27.63 ns | 13 | range reader 0's `check_needed` (X32/Y71) through the readers' `result_urgent` and the header writer's choice into `pick_index` |
| 26.72 ns | | the history index into range reader 7 |
| 26.27 ns | | the session engine's `result_named` (X37/Y38) through its result decision at x 84 to 113 into `hold_release_session` |
| 26.19 ns | | the session engine's slot state into its stale flags |

The session engine has no region and spreads from x 37 to x 113. The write side of a port's command crossing
ignores a write while it is in reset (`w_ready` is low then), so `txd_valid` would not need the unregistered
`tx_up`; that change is not made.
