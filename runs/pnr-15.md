# Place and route 15: names, crossing sides and the static placer

Every run below is one placement on seed 4 (L2 on seed 2) with two threads, on a machine shared with other
placements and simulations, followed by router2 with the flow's settings until its count of overused wires had
turned upward. Clock figures are nextpnr's estimates after placement, and no run routed.

| netlist | commit | TRELLIS_COMB | TRELLIS_FF | change |
|---|---|---|---|---|
| I | 7be3ed1 | 60,230 | 42,119 | reworked TX side (run record Place and route 14) |
| J | 91a85de | 60,176 | 39,074 | crossbar select ahead of its register (run record TX crossbar select) |
| K | 12e79b0 | 59,961 | 39,098 | time base decode in two registered steps |
| L | d2173f8 | 61,098 | 39,618 | reader sequence check from registers (`runs/synth-reader.md`) |

## Names that pulled logic across the die

The worst clk_core path of run I1 (28.79 MHz) ran from port 2's receive FIFO block RAM into a LUT named after
port 3's receive FIFO at x 97. Its inputs were port 2's read pointer and write pointer synchronizer, so the LUT
computed port 2's empty flag. Synthesis names a LUT after a neighbouring net, and a chain of such names
(`fetch_LUT4_Z_D_LUT4_Z_...`) can start in another unit. The floorplan gave regions by name prefix, so 1,066
cells with names derived from port 3's `fetch` net, most of them core-side logic, were held in port 3's receive
region, which held 2,118 cells against about 1,070 for the other receive regions. Commit 91a85de keeps the
region of a derived name only where the plain-named cells on the same small nets confirm it. The receive
regions then held 921 to 1,017 cells each, and the same netlist on the same settings (I2) estimated clk_core at
41.40 MHz. The first placement of I2 did not legalize: a synchronizer flip-flop of SRAM 1's write FIFO, fed by no
LUT, churned in its data part's region. Flip-flops fed by no LUT are now left out of every region (aeaac12), as
they already were in the receive regions.

## Crossing sides

On J1 the worst clk_tx path (99.08 MHz) ran from the read address of port 4's hold crossing, held in the receive
region by its name, to the TX logic at x 101, and the worst clk_core path from port 2's command crossing reset in
the TX region through the session engine's hand-off test (15 cells, 82 tiles). A region now names its clock, and
a flip-flop of another clock is left out with its packed cells (5b71b4e and the two commits before it). A
crossing's distributed RAM that the region's clock writes goes with its read side, because it is read without a
register. The read sides of the SRAM data parts' read FIFOs are left out by the same rule.

The worst clk_tx path of I2 and J2 was the time base's Gray decode, still a chain of 14 cells after ef36b86.
Commit 12e79b0 decodes it in two registered steps, so a port sees each microsecond one TX cycle later.

## Results after placement

| run | netlist | placer, floorplan | wirelength | clk_core | clk_sram | clk_tx | slowest RXC | clk_usb |
|---|---|---|---|---|---|---|---|---|
| I1 | I | HeAP, twelve regions (Place and route 14) | 691,769 | 28.79 | 240.44 | 122.38 | 125.83 | 131.87 |
| I2 | I | HeAP, derived names confirmed, unpaired flip-flops out | 675,849 | 41.40 | 207.08 | 116.78 | 150.49 | 116.62 |
| J1 | J | as I2 | 685,818 | 39.92 | 200.44 | 99.08 | 141.60 | 134.07 |
| J2 | J | HeAP, receive and SRAM regions keep their clock only | 680,339 | 45.18 | 231.05 | 106.03 | 150.63 | 121.91 |
| J3 | J | static, as J2 | 639,070 | 49.16 | 185.63 | 116.86 | 116.12 | 111.00 |
| J4 | J | HeAP, TX regions and cap keep clk_tx only | 650,923 | 41.71 | 235.57 | 105.41 | 153.75 | 119.92 |
| K1 | K | HeAP, crossing RAMs with their read side (5b71b4e) | 643,591 | 45.16 | 239.06 | 129.99 | 159.72 | 138.33 |
| K2 | K | static, as K1 | 602,090 | **50.36** | **187.79** | **133.53** | **126.73** | **160.49** |

Targets are 50, 150, 125, 125 and 60 MHz. K2 meets every clock in the estimate after placement, the first
placement to do so. The same netlist and floorplan with HeAP (K1) misses clk_core at 45.16 MHz, its worst path
inside range reader 2 (66 cells, the 64-bit sequence sum into the record acceptance), which netlist L removes. In
K2 the worst paths of `scripts/placement_paths.py` are a bank's joint pop of the read FIFOs of both data parts
(8 cells from x 16 to x 118) and the session scheduler's update into its state (14 cells), both within the
clock in nextpnr's own estimate. With the static placer, flip-flops left out of the receive regions were placed
up to 40 tiles from their port in J3 (port 1's receive synchronizer reset at x 39, 9.89 ns in the estimate), and
HeAP kept them beside the port. The flow now uses the static placer (e380345).

## Routing

| overused wires at iteration | 5 | 10 | 15 | 20 | 30 | 40 | lowest | stopped |
|---|---|---|---|---|---|---|---|---|
| J1 | 24,816 | 13,711 | 10,080 | 9,220 | 11,665 | | 9,220 (20) | 35, 14,522 |
| J2 | 30,138 | 20,585 | 18,690 | 19,713 | | | 18,690 (15) | 22, 21,077 |
| J3 | 24,612 | 13,081 | 9,826 | 7,818 | 9,412 (31) | | 7,797 (22) | 31 |
| K1 | 25,863 | | | | | | | 6, 22,238 |
| K2 | 20,774 | 9,662 | 5,608 | 3,417 | 1,842 | 1,285 | **1,186 (44)** | 62, 3,068 |

I2, on the old crossbar, had 13,621 overused wires at iteration 20 against J1's 9,220 on the same settings. K2
fell to 1,186, the lowest of any placement of this design (4,508 before, run E1), and then rose again. At its
44th iteration 2,376 overused wire uses remained, in two places: x 96 to 119, y 24 to 47, beside the receive
sides of ports 3 and 4, and x 32 to 55, y 24 to 39, in the left TX region. The first box held 938 LUTs and 325
flip-flops of the crossbar, the selects of all five ports, next to port 3's receive and TX logic. The most
overused nets were the receive extractors' (435), `port_tx`'s (360), the readers' (239), the crossbar's selects
and grants (216) and the source words `txw_data` (204).

## Crossbar regions and the range reader

Netlist L adds the range reader's sequence registers. Its placements on the flow's settings, with and without
regions for the crossbar's selects (cb5866b), gave:

| run | placer, floorplan | wirelength | clk_core | clk_sram | clk_tx | slowest RXC | clk_usb |
|---|---|---|---|---|---|---|---|
| L4 | static, seed 4, floorplan of 5b71b4e | 621,919 | 44.41 | 165.48 | 118.58 | 104.80 | 201.65 |
| L2 | static, seed 2, as L4 | 584,993 | 42.77 | 179.24 | 148.96 | 152.04 | 113.26 |
| L4x | static, seed 4, with the crossbar regions | 582,110 | 42.98 | 180.47 | 138.10 | 147.73 | 114.06 |

| overused wires at iteration | 5 | 10 | 15 | 20 | 30 | 40 | 50 | lowest |
|---|---|---|---|---|---|---|---|---|
| L4 | 23,546 | 12,992 | 9,707 | 8,530 (stopped) | | | | 8,519 (19) |
| L2 | 19,723 | 8,722 | 5,163 | 3,184 | 2,134 | 2,643 | | 2,106 (32) |
| L4x | 18,688 | 7,935 | 4,348 | 2,628 | 1,436 | 935 | 848 | **811 (51)** |

On seed 4 the crossbar regions cut the overuse at iteration 20 from 8,530 to 2,628, and L4x fell to 811
overused wires, the lowest so far, before it rose again. A copy of L4 with router2's history weight at 0.5
instead of 0.1 had 12,705 overused wires at iteration 9 against 14,308. The clk_core estimate of netlist L is 42.8
to 44.4 MHz against K2's 50.36. Its worst paths lie inside spread range readers again, now from the record start
offset `next_start` through the record end arithmetic into the record acceptance (15 to 22 cells), the path that
the reader's own run record names as its slowest out of context once the sequence sum left it, and in the
session engine's slot tests.

## Router settings and timing weights

Router2 of nextpnr 0.11.1 scales the congestion cost of an arc by max(0.05, 1 - c^2), where c is the arc's
criticality, so an arc on a path that misses its clock sees a twentieth of the congestion cost of an uncritical
one. Every placement here misses clk_core in its estimate or comes within 0.4 MHz of it, which made the critical
arcs a likely cause of the turn. The router reads the same `timing_driven` setting as the placer, and nextpnr's
Python interface cannot change it between the two. A pre-place script that binds every cell to the bel of an
earlier run's placement list reproduced L4x exactly (wirelength 582,110, the same clock estimates), so L4x's
placement could be routed with `--no-tmdriv` (L4xr). Each row below routes on the flow's settings except where
it says otherwise.

| run | placement | router | 5 | 10 | 20 | 30 | 40 | 50 | lowest | stopped |
|---|---|---|---|---|---|---|---|---|---|---|
| L4x | timing-driven | timing-driven | 18,688 | 7,935 | 2,628 | 1,436 | 935 | 848 | 811 (51) | 81, 3,704 |
| L4xr | L4x's, replayed | without timing | 12,438 | 4,953 | 1,772 | 1,065 | 792 | 926 | **786 (48)** | 65, 2,083 |
| L4xrh | L4x's, replayed | without timing, history weight 0.5 | 10,297 | 3,900 | 1,752 | | | | 1,691 (21) | 21 |
| L4xh | timing-driven, as L4x | timing-driven, history weight 0.5 | 15,421 | 6,148 | 2,518 | 1,932 | | | 1,777 (28) | 35, 2,004 |
| L4xn | without timing (`--no-tmdriv`) | without timing | 13,946 | 6,104 | 2,429 | 2,206 | | | 2,178 (29) | 38, 2,599 |

Without timing weights the router fell faster on the same placement and reached about the same floor, 786 against
811, and it turned there as well. The criticality scaling is therefore not the cause of the turn. At L4xr's 64th
iteration the overused wires were general routing (H02 442, NONE 367, V06 313, V02 312, H06 216), not the tiles'
input wires, spread over about 1,900 nets. A placement without timing weights (L4xn) estimated clk_core at 35.12
MHz and clk_sram at 92.45 and routed worse. The history weight of 0.5 lowered the early iterations and left the
floor where it was on L4xh. The remaining overuse lies where the placement is dense, so the next steps are in the
placement and the logic, not in the router's weights.

![placement of K2](placement-pnr15.png)

`placement-pnr15.png` is K2's placement, one pixel block a tile, shaded by the share of its used LUT positions,
with the range readers in blue.

## Not done

No run routed, so there is no routed timing, hold figure or crossing check. The netlist of 111ecb5, whose reader
parser reads only flip-flops (104.30 and 101.99 MHz out of context, run record Range reader routing demand,
section Record parser from registers; 61,173 TRELLIS_COMB, 39,442 TRELLIS_FF), was placed once on seed 4 with the
floorplan of cb5866b (M4, wirelength 573,523): clk_core 44.13, clk_sram 173.31, clk_tx 135.78, slowest RXC 136.80,
clk_usb 130.70 MHz. Its worst clk_core paths still lie inside a range reader, from the registered record length
`length_low` at x 107 through 13 to 16 cells into `result_count` at x 41 and the sequence register's enable, so
the reader is spread over about 70 tiles and shallower logic alone has not closed it. Its routing was not
finished. Each row is one placement on one
seed. The HeAP rows before K2 and the static rows differ in more than the placer, and only K1 and K2 compare the
placers on the same netlist and floorplan.
