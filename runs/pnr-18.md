# Place and route 18: the SRAM reset copies and the flat cap choice

`make pnr-seeds` on clean clones, after the two fixes of Place and route 17.

## 77defc3: set/reset conflict at the link registers

The SRAM reset copies of 77defc3 gave each link stage its own reset. The floorplan fixes SRAM 0's link registers
at two tiles, each holding the strobes' first stage and the service flag's second, or the reverse, and two
flip-flops of one slice share their set/reset. Every seed placed, then stopped at nextpnr's validity check:

```
ERROR: post-placement validity check failed for Bel 'X40/Y86/SLICEA.K0' (no cell)
ERROR: Found two arcs with same sink wire X40/Y86/LSR1_SLICE: u_banks.g_link[0].g_stage[2].u_reset_Q_LUT4_D_Z (0) vs u_banks.g_link[0].g_stage[1].u_reset_Q_LUT4_D_Z (1)
ERROR: Routing design failed.
```

The run of 74fcd68 (the flat cap choice on top of it) was stopped during placement for the same reason. Fix
(7561723): the service flag's stage k takes the reset of the strobes' stage LINK_STAGES + 1 - k, the one it
shares a slice with. Every link register holds 0 and is fed 0 when released, so the order of the releases does
not matter.

## 7561723: every clock met on four seeds, the crossing check fails

`make pnr-seeds` on a clean clone of 7561723 (61,086 TRELLIS_COMB, 39,447 TRELLIS_FF, 159 DP16KD), then
`make pnr` and `make bit` for the committed seed 4. Router1 took 2,572, 3,733, 3,154 and 3,347 s on seeds 1 to 4,
with no overused wire, and every routed netlist passes `scripts/check_clock_routes.py` (`12 DCCA nets on the
global network only`). `scripts/pnr_summary.py` over the four seeds:

| clock | target (MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_core | 50.0 | 53.5 | 59.0 | 57.1 | 60.8 |
| clk_sram | 150.0 | 183.9 | 203.3 | 195.6 | 191.5 |
| clk_tx | 125.0 | 143.5 | 130.9 | 141.8 | 135.9 |
| usb_clk | 60.0 | 129.8 | 139.4 | 136.7 | 154.9 |
| rgmii_rxc[0] to [5], lowest | 125.0 | 162.4 | 154.9 | 172.7 | 156.0 |
| hold | | none | none | none | none |

This is the first run of the design in which every clock and hold are met with every net routed, and it does
so on all four seeds. The SRAM reset copies moved clk_sram's worst path off the reset: on seed 4 it is now a
data part's write FIFO, 5.22 ns (3.93 ns routing). clk_tx's worst path on seeds 2 and 4 is still the cap's
choice into its grant registers (7.64 and 7.36 ns), and on seeds 1 and 3 a port's TX side (6.97 and 7.05 ns).
clk_core's worst path is inside a range reader on seed 4 (16.45 ns, 13.03 ns of it routing).

`ecppack` packs seed 4's configuration (`make bit`) and seed 3's, 1.69 MB each.

### Crossings

`make pnr` on seed 4 fails at the crossing check, and so does the check on the other three seeds, each with
14 errors in the same three places:

```
| $glbnet$clk_core | clk_sram | u_banks.u_controller.g_bank[0].u_xfifo_command | 10 | 7.75 | 6.67 |
| $glbnet$clk_core | clk_sram | u_banks.u_data0.g_bank[0].u_xfifo_write | 10 | 4.86 | 6.67 |
| $glbnet$clk_core | clk_sram | u_banks.u_data1.g_bank[0].u_xfifo_write | 10 | 7.77 | 6.67 |
| $glbnet$clk_core | clk_sram | u_core.u_clock_reset.u_reset_sram.stage_TRELLIS_FF_Q (reset synchronizer, LSR) | 2 | 7.37 | 6.67 |
ERROR u_core.u_clock_reset.u_reset_sram.stage_TRELLIS_FF_Q (reset synchronizer, LSR): routed delay 7.37 ns exceeds 6.67 ns
crossings: 107 synchronizer instances, 14 errors
```

| seed | SRAM reset synchronizer | controller's command FIFOs | SRAM 1's data part FIFOs |
|---|---|---|---|
| 1 | 7.52 | 7.81 | 8.01 |
| 2 | 7.32 | 7.49 | 7.47 |
| 3 | 8.99 | 8.40 | 8.55 |
| 4 | 7.37 | 7.75 | 7.86 |

(worst routed delay in ns against the SRAM clock's 6.67.) Every one is the asynchronous reset input of a reset
synchronizer in the SRAM domain, driven from the core domain:

- the data parts' and the controller's FIFOs: the joint reset of `cdc_fifo` (its two sides' resets combined in
  one LUT) takes the core reset, which now reaches its loads through general routing, and the LUT net that
  leads into the SRAM side's synchronizer runs from the middle of the die to bank 3 or bank 4. SRAM 0's data
  part (bank 6) stays within the bound on every seed (4.86 ns on seed 4);
- the SRAM domain's own synchronizer: its input combines the PLL lock with the reset sequencer's `held[1]`, a
  core register, and the synchronizer is placed toward the SRAM reset copies that it drives.

Every data crossing (Gray pointers, synchronizer stages) is within its bound. No bound was changed. The fix
that follows from the nets is a core-domain copy of the core reset inside each data part and the controller,
so that the joint reset LUT and both of its inputs lie beside the FIFOs, and a placement of the SRAM domain's
synchronizer beside the register that requests it; neither has been made or placed.

![placement of seed 3](placement-pnr18.png)

`placement-pnr18.png` is seed 3's placement at 7561723 (`scripts/placement_png.py` on its placement list),
shaded by the share of each tile's used LUT positions, with the eight range readers in blue.
