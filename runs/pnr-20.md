# Place and route 20: placement probe of 2d21ee6

The RTL of 2d21ee6 (first-frame lists, four TX slots with two continuations per port, the hold clock, the
stale first frame's turn, the sequence carry, the ECC count rule and the clock gates) has not been routed. To
see where it stands, the netlist that `.ci/run` synthesized at b93cf8d (the RTL of 2d21ee6) was placed once on
the committed seed 4 with the flow's settings and the floorplan of 2ead498, and stopped before routing:

```
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json retx_pnr.json --lpf fpga/retx.lpf --seed 4 \
  --placer static --router router1 --threads 2 --pre-place fpga/floorplan.py --no-route
```

The floorplan script placed the TX reset synchronizer and its source at their new fixed sites
(`floorplan: clk_tx reset synchronizer ... fed by u_core.u_clock_reset.tx_reset_TRELLIS_FF_Q`, 14 link and reset
registers at fixed sites), every region's fill stayed within its limits, and the placement took about 20
minutes (wirelength 648,166 after refinement).

## Estimate after placement

| clock | target | estimate |
|---|---|---|
| clk_core | 50 MHz | **29.14 MHz** |
| clk_sram | 150 MHz | 149.48 MHz |
| clk_tx | 125 MHz | 118.78 MHz |
| RXC of ports 0, 1, 2 | 125 MHz | 118.68, 130.17, 128.11 MHz |
| RXC of ports 3, 4, 5 | 125 MHz | 180.15, 187.97, 183.49 MHz |
| usb_clk | 60 MHz | 113.99 MHz |

Earlier placements in this flow estimated clk_core at 42.8 to 45.2 MHz (run records Place and route 15 and 16),
and routing has since come out above the estimate (c385a96 routed at 55.4 to 58.5 MHz, run record Place and
route 19). An estimate of 29.14 MHz therefore points at a long clk_core path that the new RTL brings. The
session engine alone reaches 66.17 to 69.49 MHz out of context (`runs/ooc-egress.md`), so the path most likely
runs between units, but nextpnr prints no critical path without routing, and the placement list that
`scripts/placement_paths.py` reads is written only before routing, so the path was not found. A second run with
`--pre-route fpga/placement_list.py --report --detailed-timing-report` and `--no-route` wrote neither the
list nor any critical path.

## Next

Route the placement, or place with the pre-route hook and routing enabled and stop after the list is written,
to find the clk_core path; the full `make pnr-seeds` of the new RTL follows once it is mended.
