# Place and route 12: the closure RTL at full size

The closure RTL was placed on the whole device for the first time with every unit boundary registered. No run
of this record routed, so it has no routed timing, and the figures below are nextpnr's estimates after
placement. All runs used seed 4, two threads and router2, on a machine shared with simulations.

| netlist | commit | TRELLIS_COMB | TRELLIS_FF | DP16KD | TRELLIS_RAMW |
|---|---|---|---|---|---|
| A | cf17b8d (main with the closure branches merged) | 58,774 (70%) | 38,929 | 159 | 727 |
| B | b3897b2 (A with one crossbar capture per port) | 58,757 | 41,645 | 159 | 727 |
| C | e3ea105 (B with first frames dispatched at hand-off, the bounded read lead and the SRAM link stages) | 59,840 (71%) | 41,982 | 159 | 727 |

## Regions

The floorplan of `runs/pnr-11.md` held 80% of the flip-flops of four receive regions, and both placers had
failed to legalize it. The receive regions were widened to x 2-24 and 102-124 (at most 42% of their
flip-flops), the TX regions moved inward (x 25-52 and 74-101) and the fill limit set to 60%.

| run | placer | regions | result on netlist A |
|---|---|---|---|
| 1 | HeAP, timing weights | all twelve, widened | first iteration in 37 s, then the second did not finish in 25 minutes, stopped |
| 2 | static, timing weights | the same | strict legalization of 65,896 cells ran for over 50 minutes, stopped |
| 3 | HeAP, timing weights | the three SRAM regions only (netlist B) | legalized in every iteration, HeAP 1,072 s and refinement 1,061 s |

The flow keeps the three SRAM regions (`fpga/floorplan.py`, specification, section Floorplan). Which of the
other nine regions stalls the legalizer was not found.

## Placement without regions, and routing

| run | netlist | placer | router2 settings | wirelength after placement | estimate clk_core / clk_sram / clk_tx (MHz) | overused wires |
|---|---|---|---|---|---|---|
| 4 | A | HeAP, timing weights | flow (growth 1.05, history 0.1, alternate weights) | 610,205 | 45.0 / 86.8 / 90.7 | 5,946 at iteration 26, 9,159 at 42, stopped |
| 5 | A | static, timing weights | flow | 556,171 | 42.1 / 99.6 / 83.7 | 699 at 44, 4,813 at 108, stopped |
| 6 | A | static, timing weights | router2 defaults | 556,171 | the same | 1,983 at 21, 3,210 at 30, stopped |
| 7 | A | static, no timing weights | flow | 507,957 | 33.8 / 68.7 / 68.4 | 396 at 44, 2,309 at 106, stopped |
| 8 | A | static, timing weights | flow without alternate weights | 556,171 | 42.1 / 99.6 / 83.7 | 1,246 at 38, stopped |
| 9 | B | static, no timing weights | flow | 557,746 | 33.4 / 67.0 / 65.1 | 3,363 at 25, 3,844 at 34, stopped |
| 10 | B | static, timing weights | flow | 587,982 | 46.4 / 111.3 / 83.7 | 6,176 at 24, stopped |
| 11 | B | HeAP, SRAM regions | flow | 613,597 | 44.3 / 97.8 / 92.8 | 9,108 at 18, stopped |
| 12 | C | static, timing weights | flow | 605,945 | 46.2 / 126.1 / 82.4 | 7,294 lowest in 38 iterations, stopped |
| 13 | C | HeAP, SRAM regions | flow | 639,610 | 43.8 / 102.2 / 91.6 | 9,142 lowest in 30 iterations, stopped |

Router2 fell to a few hundred overused wires and then rose again in every run that got that far, as the
present-congestion weight grew. Run 10 of `runs/pnr-10.md` on the netlist of b3f9da4 (55,440 TRELLIS_COMB)
routed after 312 iterations with the same router settings on a placement without timing weights, so the closure RTL's 3,300 more LUTs and 7,000 more
flip-flops at 70% of the device leave the router without the room it needed then. The receive clocks were
estimated above 125 MHz on the analytic placements with the SRAM regions (132.4 MHz or more on run 13), and
below it on some static placements (rgmii_rxc[1] and [3] at 110.4 and 121.4 MHz on run 5, 103.9 and 100.7 on
run 12).

## Congestion in the crossbar

Router2's heat map of run 7 at iteration 106 put 2,209 of its overuse on nets of `u_tx_crossbar` (`take_odd`,
`take_pair`, the chains that select `port_txw_addr` and the shared `captured` register), in the tiles around
x 84-108, y 36-60. Every port's select read the one capture register of all nine sources. The crossbar now
captures a copy for each port, loaded only in that port's grant cycle (b3897b2, 2,716 flip-flops more and the
same LUTs). On netlist B the crossbar left the list of congested units (run 9 at iteration 14: the five client
ports 2,869, the trace buffer 674, the request parser 498), but the total did not fall, and the timing-driven
estimate of clk_core rose from 42.1 to 46.4 MHz and of clk_sram from 99.6 to 111.3.

## SRAM link stages

The strobes from the SRAM controller (bank 4) to SRAM 0's data part (bank 6) crossed the die in one clk_sram
cycle, and so did the data parts' service flags back. Both now pass two link registers, and the controller's
pins wait the same two cycles (7474b14, Retransmission server interface, section SRAM interface). On netlist C
the static placement's estimate of clk_sram rose from 111.3 to 126.1 MHz (runs 10 and 12). The TX side's slot
RAM output register of `runs/ooc-tx.md` (ee313a4) came after netlist C and was not placed.

## Not done

No run routed, so there is no routed timing, no hold figure and no crossing check of the closure RTL, and
`make pnr` has not passed. Post-placement estimates come without critical paths (nextpnr 0.11.1 prints paths
only after routing), so the worst paths of these placements are not known. The next steps are a netlist with
fewer LUTs (the eight range readers take 13,421 LUT4 and 1,875 carry cells, the five ports 10,250 LUT4) and a
router run long enough to finish, which here would take hours a run.

`placement-pnr12.png` is run 11's placement (netlist B, HeAP with the SRAM regions, the flow's setting), one
pixel block a tile, shaded by the share of its used sites; it fills the whole die.
