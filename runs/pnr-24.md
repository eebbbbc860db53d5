# Place and route 24: kept first frames and the scheduler's first frames per port, 0c9c7f7

`make pnr-seeds` ran on a clean clone of 0c9c7f7, whose RTL keeps a first frame that is replaced or provisioned
before its hand-off, lets first-frame dispatches of different ports share the pipeline, counts a port's waiting
first frames exactly for the continuations' free slots and opens the job register for a reader released by S6
(run record Dispatch scenarios). Constraints, floorplan and flow are those of eb2c258. The machine also ran CI
once, the scenario sets outside CI, two full-length runs and the session engine out of context during the
first two hours.

## Results

The netlist places 64,974 TRELLIS_COMB (77%, 254 more than c5b0b22), 40,678 TRELLIS_FF, 159 DP16KD and 704
TRELLIS_RAMW. Every seed passed the placer's strict legalisation this time, seed 2 included. Seed 3 finished;
`scripts/pnr_summary.py`, `scripts/check_clock_routes.py` and `scripts/check_crossings.py` on it:

| clock | target (MHz) | seed 3 | c5b0b22, seed 1 |
|---|---|---|---|
| clk_core | 50.0 | 54.4 | 57.2 |
| clk_sram | 150.0 | 196.0 | 207.0 |
| clk_tx | 125.0 | 128.8 | 137.6 |
| usb_clk | 60.0 | 139.8 | 120.8 |
| lowest RXC | 125.0 | 162.2 | 168.0 |
| hold | | none | none |
| clock routes | | global only | global only |
| crossing errors | | 0 of 107 | 0 of 107 |
| wirelength after placement | | 645,253 | 648,813 |
| router1 | | 9,924 s | 10,824 s |

```
| clk_core | 50.0 | 54.4 |
| clk_tx | 125.0 | 128.8 |
| hold | | none |
check_clock_routes.py: 12 DCCA nets on the global network only
crossings: 107 synchronizer instances, 0 errors
```

Seed 3 meets every clock and hold, keeps all 12 clock nets on the global network and passes the crossing check;
the largest crossing delay is port 0's receive crossing FIFO, 6.24 ns against 8.00 ns. The commands of `make pnr`
(the summary, clock route and crossing checks) were run by hand on its outputs, and `ecppack --compress`, the
command of `make bit`, packed it into a 1,753,129-byte bitstream. The committed seed is now 3 (`fpga/seed`). The
worst clk_core path is range reader 0's record length into its result count (33 cells, 3.42 ns of logic and
14.97 ns of routing), as on seed 1 of c5b0b22, and the worst clk_tx path the egress cap's choice into its level
(27 cells, 2.56 and 5.21 ns). clk_core keeps 8.1% and clk_tx 3.0%.

Seeds 1, 2 and 4 were still in router1 when this record was written, after about 13,200 s, with 9,967, 35,629
and 21,229 overused wires (20,895, 41,390 and 25,082 at about 10,500 s); seed 3 had gone from 11,154 overused
wires at 7,520 s to a complete route at 9,924 s. nextpnr's estimates
after placement were below the targets on every seed (clk_core 35.4 to 37.8 MHz), as on earlier netlists, so
they say nothing about the routed figures.

## Placement picture

`placement-pnr24.png` is seed 3 (`scripts/placement_png.py`, with the floorplan's regions outlined).

![placement of seed 3](placement-pnr24.png)

## Not run

Seeds 1, 2 and 4 had not finished routing, so the sign-off's second seed is missing and `make pnr-seeds` had not
reported; their figures are not known.
