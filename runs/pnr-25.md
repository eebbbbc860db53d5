# Place and route 25: first frames kept until they start and cut at their budget, fcc7706

The synthesis and place-and-route commands of `make pnr-seeds` ran on a clean clone of fcc7706 on six seeds at once
(`make -k -j6` of the six `retx.config` targets, so that two seeds more than the four of `SEEDS` could stand in for
slow ones). The RTL keeps a first frame of a replaced or provisioned session until it starts, cuts a first frame
at the record that takes it past its budget and takes RX_ER from the preamble (run record Dispatch scenarios,
section First frames that never reach the wire). Constraints, floorplan and flow are those of 0c9c7f7. For its
first three hours the machine also ran the scenario sets, CI twice, the full-length runs and unit benches, with
a load of about 19 on 15 cores, so each nextpnr had about 70% of a core.

## Results

The netlist places 65,434 TRELLIS_COMB (78%, 460 more than 0c9c7f7), 40,687 TRELLIS_FF, 159 DP16KD and 704
TRELLIS_RAMW. Every seed passed the placer's strict legalisation, with wirelengths after placement of 629,224 to
648,230 (645,253 for seed 3 of 0c9c7f7). nextpnr's estimates after placement were below the targets on every seed,
as before, and say nothing about the routed figures.

Overused wires in router1, from the routers' progress lines:

| seed | about 4,700 s | about 7,300 s | about 10,000 s |
|---|---|---|---|
| 1 | 65,459 | 39,121 | 23,614 |
| 2 | 117,450 | 76,266 | 60,417 |
| 3 | 64,296 | 38,336 | 25,392 |
| 4 | 74,642 | 43,854 | 30,864 |
| 5 | 111,889 | 71,145 | 56,457 |
| 6 | 49,895 | 30,918 | 15,186 |

Seed 3 of 0c9c7f7 had 11,154 overused wires at 7,520 s and finished at 9,924 s; these seeds lag it by about
3,000 s of wall time, in part from the shared machine.

Seeds 6 and 3 routed, after 11,872 s and 14,949 s of router1, and each misses one clock.

Seed 3, the committed seed, misses clk_tx by 0.03 ns (`ERROR: Max frequency for clock '$glbnet$clk_tx': 124.46 MHz
(FAIL at 125.00 MHz)`), on the egress cap's choice into the enable of its grant flag (15 cells, 2.38 ns of logic and
5.66 ns of routing), the path that kept 3.0% at 0c9c7f7. Its clk_core reaches 52.8 MHz on range reader 3's record
length path (3.24 ns of logic, 15.69 ns of routing), clk_sram 190.0, usb_clk 122.9 and every RXC 166.5 MHz or more,
with no hold violation; the clock route check finds the 12 DCCA nets on the global network only and the crossing
check 107 synchronizer instances and no error.

Seed 6 routed first. nextpnr failed it on clk_core (`ERROR: Max frequency for clock
'$glbnet$clk_core': 48.76 MHz (FAIL at 50.00 MHz)`), so its target failed in make and no bitstream was packed.
`scripts/pnr_summary.py`, `scripts/check_clock_routes.py` and `scripts/check_crossings.py` were run by hand on
its outputs:

```
| clk_core | 50.0 | 48.8 (missed) |
| clk_sram | 150.0 | 189.8 |
| clk_tx | 125.0 | 128.0 |
| usb_clk | 60.0 | 133.9 |
| rgmii_rxc[0] | 125.0 | 170.6 |
| hold | | none |
check_clock_routes.py: 12 DCCA nets on the global network only
crossings: 107 synchronizer instances, 0 errors
```

| clock | target (MHz) | fcc7706 seed 3 | fcc7706 seed 6 | 0c9c7f7 seed 3 |
|---|---|---|---|---|
| clk_core | 50.0 | 52.8 | **48.8** | 54.4 |
| clk_sram | 150.0 | 190.0 | 189.8 | 196.0 |
| clk_tx | 125.0 | **124.5** | 128.0 | 128.8 |
| usb_clk | 60.0 | 122.9 | 133.9 | 139.8 |
| lowest RXC | 125.0 | 166.5 | 170.6 | 162.2 |
| hold | | none | none | none |
| router1 | | 14,949 s | 11,872 s | 9,924 s |

The worst clk_core path is range reader 3's record length (`length_low`) through the step end, `record_is_last`,
`record_next` and the take decision into `parse_done`'s enable and `result_count`, with 3.47 ns of logic and
17.04 ns of routing, the path of 0c9c7f7's seed 3 (3.42 and 14.97 ns) on another reader. The budget cut adds the
cut's priority ahead of the parser step on those registers, which leaves the logic within 0.05 ns; the 2 ns more of
routing come from the reader's placement. In the placement picture the readers' cells (blue) cover most of the
lower half of the die.

## Placement picture

`placement-pnr25.png` is seed 6 (`scripts/placement_png.py`, with the floorplan's regions outlined and the range
readers' share in blue).

![placement of seed 6](placement-pnr25.png)

## Not finished

Seed 1 routed last, after 16,484 s of router1, and meets every clock and hold: clk_core 52.5 MHz, clk_sram 200.2,
clk_tx 127.8, usb_clk 115.9 and every RXC 161.2 MHz or more (`scripts/pnr_summary.py`). The clock route check finds
the 12 DCCA nets on the global network only, the crossing check 107 synchronizer instances and no error, and
`ecppack --compress` packs it into 1,751,025 bytes; these are the commands of `make pnr` and `make bit`, run by
hand. It is now the committed seed (`fpga/seed`). Seeds 2, 4 and 5 were stopped by hand at about 15,300 s of
router1, with 41,980, 16,956 and 39,946 overused wires, to free the machine for CI. `make pnr-seeds` did not
report. The router's logs give no location of the
overuse, so where the congestion lies was not found.

## Not met

One seed of fcc7706 meets every clock, so the second seed of the sign-off is missing, and a54ea63 (the
provisioning rule) was not placed. The two misses are of 0.5 ns and 0.03 ns, on the two paths that were already the thinnest at 0c9c7f7,
and both are routing: the reader's parse path spans its reader's cells over half the die, and the cap's choice
runs into its grant registers across the TX region. What was not tried: registers in the reader's record count path
(the count and `parse_done` from a registered take), the reader's cells kept within a region of their own without
the boxes that slowed router1 at 81e55db, and more seeds.
