# Place and route 19: the crossing fixes

`make pnr-seeds` on a clean clone of c385a96, after the crossing errors of Place and route 18, then `make pnr`
and `make bit` for the committed seed 4.

## Changes since 7561723

- b08932d: each SRAM data part and the controller take the core reset through a core flip-flop of their own,
  so that the joint reset of each of their crossing FIFOs is made beside the FIFO from two flip-flops that lie
  beside it. At 7561723 the joint reset of the controller's command FIFOs and of SRAM 1's data-part FIFOs
  reached the SRAM side's synchronizers 7.47 to 8.55 ns after the core reset's edge.
- c385a96: the SRAM and TX synchronizers take their asynchronous input from one core flip-flop each, the second
  of two that carry the request high-true and that a lost lock or the button sets at once, with no gate
  between flip-flop and synchronizer (specification, section Domain resets). The floorplan script puts the
  SRAM synchronizer at slice A of X104/Y78, beside its loads (the controller's reset copy and the first link
  reset stages), and its source flip-flop at slice A of X104/Y77 (section Floorplan). It finds the three cells
  by connection, as the only SRAM-clocked flip-flops whose set/reset comes straight from a core-clocked
  flip-flop. At 7561723 the synchronizer's input was a gate of pll_a_ready, held[1], the button and the lock,
  and the placer had put the synchronizer at the die's bottom edge, 6.90 to 8.99 ns after the core edge.

The floorplan script's new check was run once on a bad input: nextpnr with the script of c385a96 on the
netlist of 7561723, whose synchronizer takes its set/reset from a LUT, stops before placement with

```
floorplan: ERROR: the SRAM reset synchronizer is not one core flip-flop driving the set/reset of two SRAM flip-flops: {}
```

On c385a96 it reports
`floorplan: SRAM reset synchronizer u_core.u_clock_reset.u_reset_sram.stage_TRELLIS_FF_DI, u_core.u_clock_reset.u_reset_sram.stage_TRELLIS_FF_Q fed by u_core.u_clock_reset.sram_reset_TRELLIS_FF_Q`
and `11 link and reset registers at fixed sites` on every seed.

## Results

`scripts/pnr_summary.py` over the seeds (61,196 TRELLIS_COMB, 39,454 TRELLIS_FF, 159 DP16KD, 712
TRELLIS_RAMW), with `scripts/check_clock_routes.py` (`12 DCCA nets on the global network only` on every seed)
and `scripts/check_crossings.py` on each:

| clock | target (MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_core | 50.0 | 57.3 | 56.6 | 55.4 | 58.5 |
| clk_sram | 150.0 | 200.3 | 210.7 | 197.4 | 199.6 |
| clk_tx | 125.0 | **115.9 (missed)** | 137.5 | **116.0 (missed)** | 141.6 |
| usb_clk | 60.0 | 148.7 | 140.2 | 134.0 | 126.2 |
| rgmii_rxc[0] to [5], lowest | 125.0 | 166.0 | 165.6 | 164.0 | 162.3 |
| hold | | none | none | none | none |
| crossing errors | | 0 | 0 | 0 | 0 |
| router1 (s) | | 9,964 | 6,457 | 13,052 | 8,719 |

`make pnr-seeds` exits with an error, as it must with two seeds missing a clock. The committed seed 4 and seed 2 close: every clock and hold met, every net routed, every clock net on the
global network and every crossing synchronized and within its bound. `make pnr` passes on seed 4:

```
| clk_core | 50.0 | 58.5 |
| clk_sram | 150.0 | 199.6 |
| clk_tx | 125.0 | 141.6 |
| hold | | none |
check_clock_routes.py: 12 DCCA nets on the global network only
crossings: 107 synchronizer instances, 0 errors
```

and `make bit` packs its configuration (`ecppack --compress`, 1.70 MB).

Worst paths (nextpnr's critical path report):

| seed | clock | path | delay | routing |
|---|---|---|---|---|
| 2 | clk_core | range reader 4, `length_low` into `issue_limit` | 17.66 ns | 14.67 ns |
| 4 | clk_core | session engine, `result_named` into `cancel_next` | 17.10 ns | 14.00 ns |
| 2 | clk_tx | egress cap, choice into its grant registers | 7.27 ns | 5.08 ns |
| 4 | clk_tx | port 4's slot read address | 7.06 ns | 5.05 ns |
| 1 | clk_tx | port 4's slot read address through the first-slot choice, 8 LUT levels | 8.63 ns | 6.61 ns |
| 3 | clk_tx | TX domain reset, synchronizer at X15/Y11 to port 3's hold crossing reset at X103/Y24 | 8.62 ns | 7.76 ns |
| 4 | clk_sram | controller's next write into a command pop | 5.01 ns | 3.54 ns |

Seed 1's miss lies in port 4's TX slot logic, the part of the TX side that also limits it out of context
(known issue 2): the path runs from X94 to X104, outside the transmit_right region (x 73 to 101), through cells
of port 4's TX logic that the floorplan leaves unconstrained (derived names, unpaired flip-flops). Router1
took two to four times as long as at 7561723 on every seed; no overused wire remained.

Seed 3 misses clk_tx on the TX domain's reset: its synchronizer stands at X15/Y11, in the top left corner of
the die, and one of its LUT loads at X107/Y52, so the reset runs 8.62 ns (7.76 ns routing) from the
synchronizer to the set/reset of port 3's hold crossing at X103/Y24. The synchronizer's core source flip-flop
of c385a96 stands at X9/Y32, by the left edge, and the synchronizer lies near
it; at 7561723 the same synchronizer stood at X28/Y16 with its loads reached in time. The fix that follows is
the SRAM synchronizer's: fixed sites for the TX synchronizer and its source in the middle of the TX side (the
cap's region lies between the two TX regions), or one reset copy per TX region as the SRAM parts have. Neither
has been made.

## Crossings

At 7561723 every seed had 14 errors at SRAM-domain reset synchronizers (run record Place and route 18). At
c385a96 none has any. Seed 4, the same instances as in that record (worst routed delay in ns, bound 6.67):

```
| $glbnet$clk_core | clk_sram | u_banks.u_controller.g_bank[0].u_xfifo_command | 6 | 1.33 | 6.67 |
| $glbnet$clk_core | clk_sram | u_banks.u_data1.g_bank[0].u_xfifo_write | 6 | 1.19 | 6.67 |
| $glbnet$clk_core | clk_sram | u_core.u_clock_reset.u_reset_sram.stage_TRELLIS_FF_Q (reset synchronizer, LSR) | 1 | 0.84 | 6.67 |
| clk_sram | $glbnet$clk_core | u_banks.u_controller.g_bank[0].u_xfifo_command | 10 | 1.52 | 6.67 |
| clk_sram | $glbnet$clk_core | u_banks.u_data1.g_bank[0].u_xfifo_write | 10 | 1.54 | 6.67 |
crossings: 107 synchronizer instances, 0 errors
```

| seed | SRAM synchronizer | controller's command FIFOs | SRAM 1's data part FIFOs | TX synchronizer | closest of all |
|---|---|---|---|---|---|
| 1 | 1.04 | 1.40 | 1.11 | 1.90 | 7.39 of 8.00, port 0's receive reset |
| 2 | 0.84 | 1.35 | 1.19 | 2.55 | 7.37 of 8.00, port 0's receive reset |
| 4 | 0.84 | 1.33 | 1.19 | 2.68 | 7.66 of 8.00, port 0's receive reset |
| 3 | 0.84 | 1.41 | 1.32 | 2.09 | 7.60 of 8.00, port 0's receive FIFO |

(core to SRAM direction, worst instance of each group; the TX synchronizer's bound is 8.00.) The closest
crossing on every seed is now port 0's receive reset: the reset sequencer's `held[3]` with the button through
a gate into the receive side's synchronizers beside its pins, 7.37 to 7.66 ns against the receive clock's
8.00. It has not been given a flip-flop source like the SRAM and TX synchronizers.

## Placement

![placement of seed 4 with the floorplan's regions](placement-pnr19.png)

`placement-pnr19.png` is seed 4's placement at c385a96 (`scripts/placement_png.py` on its placement list with
`--regions fpga/floorplan.py`), shaded by the share of each tile's used LUT positions, with the eight range
readers in blue and the floorplan's fifteen regions outlined in green.
