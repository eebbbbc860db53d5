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
- 81e55db: each range reader, with its four block RAMs, in a box of its own in the lower half of the die.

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

Results follow below when the runs end.
