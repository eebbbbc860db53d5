# Place and route 23: the receive reset synchronizers of c5b0b22, routed to the end

`make pnr-seeds` ran again on a clean clone of eb2c258, whose RTL, constraints and flow are those of c5b0b22
(run record Place and route 22, where the run was stopped before any seed had finished routing). Synthesis wrote
a netlist byte for byte equal to that of the c5b0b22 run, and the static placer gave every seed the same
placement as before (the same system potential and HPWL at each iteration), so this run is that placement routed
to the end. It had the machine to itself but for one CI run, a placement probe and short simulations; router1 made its iterations
about 1.45 times as fast as in the first run of c5b0b22, which had shared the machine with simulations.

## Results

The netlist places 64,720 TRELLIS_COMB (77%), 40,547 TRELLIS_FF, 159 DP16KD and 704 TRELLIS_RAMW.
`scripts/pnr_summary.py`, `scripts/check_clock_routes.py` and `scripts/check_crossings.py` on each seed:

| clock | target (MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_core | 50.0 | 57.2 | not placed | routing | 60.7 |
| clk_sram | 150.0 | 207.0 | | routing | 200.8 |
| clk_tx | 125.0 | 137.6 | | routing | 133.8 |
| usb_clk | 60.0 | 120.8 | | routing | 132.5 |
| lowest RXC | 125.0 | 168.0 | | routing | 152.5 |
| hold | | none | | routing | none |
| clock routes | | global only | | routing | global only |
| crossing errors | | 0 | | routing | 0 |
| wirelength after placement | | 648,813 | | 671,605 | 631,940 |
| router1 | | 10,824 s | | 25,441 overused wires at 15,001 s | 7,339 s |

Seed 1, the committed seed, and seed 4 meet every clock and hold, keep all 12 clock nets on the global network
and pass the crossing check (107 synchronizer instances, 0 errors). `make pnr` passes on seed 1 and `make bit`
packs it into a 1,747,188-byte bitstream.

```
| clk_core | 50.0 | 57.2 | 60.7 |
| hold | | none | none |
check_clock_routes.py: 12 DCCA nets on the global network only          (seeds 1 and 4)
crossings: 107 synchronizer instances, 0 errors                          (seeds 1 and 4)
```

The receive reset synchronizers, which took 8.11 to 8.72 ns on two seeds of 30f6229, now take 0.84 to 1.08 ns
from their core flip-flops on both seeds. The largest crossing delay is now port 0's receive crossing FIFO,
7.56 ns (seed 1) and 7.21 ns (seed 4) against 8.00 ns; it was 7.37 ns on seed 1 of 30f6229.

The worst clk_core path of seed 1 is range reader 0's record length into its result byte count (16 cells,
3.24 ns of logic and 14.23 ns of routing), and that of seed 4 the session scheduler's list-filled register into
its chosen word (15 cells, 2.91 and 13.57 ns). The worst clk_tx paths are a port's hold-raise and cap request
logic (seed 1, 5.61 ns of routing) and a port's TX reject logic (seed 4, 5.64 ns).

Seed 2 stopped again at `Info: Strict legalising 69473 cells...`, about six minutes after its start, as in the
first run of c5b0b22 and on 30f6229; it was stopped after 36 minutes, so `pnr_summary.py` fails on its missing
report and `make pnr-seeds` fails. A run of the same placement with `--debug-placer` and `--no-route` printed
nothing from the static placer's strict legaliser in nine minutes, so the cells that it moves were not named.
That legaliser has no end for a cell that finds no legal site; the flip-flops that evicted each other under
HeAP (run record Place and route 13) are the likely cause, which was not shown here.

The placement's wirelength after placement is 632,000 to 672,000 on seeds 1, 3 and 4, against 600,000 to
610,000 for 30f6229 and 589,000 to 641,000 for 7a83917, and router1 took 2 to 3 times as long as on 30f6229. The
c5b0b22 change adds 12 flip-flops and fixes 36 cells, so the larger wirelength is read as the spread that any
change of the netlist gives the placer, as between 7a83917 and 30f6229; no run separated the fixed sites from
that spread.

## Placement picture

`placement-pnr23.png` is seed 1 (`scripts/placement_png.py`, with the floorplan's regions outlined).

![placement of seed 1](placement-pnr23.png)

## Not run

Seed 2 was not placed. Seed 3 was still in router1 when this record was written, with 25,441 overused wires
after 15,001 s (36,537 at 10,889 s), so none of its figures is known, and the run was ended there.

6e9eba5 changed only comments in `rtl/port/port_rx.sv` and `fpga/floorplan.py`; `fpga/flow.sh synth` on it wrote
a netlist byte for byte equal to the one placed here.
