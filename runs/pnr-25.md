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
