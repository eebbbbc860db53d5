# Place and route 1: first full-size run

Sources as of the first integration (the units' first versions, before the area work), `fpga/flow.sh synth`
then `fpga/flow.sh pnr` with seed 1 and `--placer static` (router1, the default). The run was made from a copy
of the work tree taken at 15:11, before any RTL was committed, so it has no commit of its own. Its sources
differ from commit of the first RTL landing only in the units that were being reworked for area at the time.

## Result

Synthesis took 663 s. The design fits the device by cell count but is too full to route.

| resource | used | available | share |
|---|---|---|---|
| TRELLIS_COMB | 77,920 | 83,640 | 93% |
| TRELLIS_FF | 40,750 | 83,640 | 48% |
| DP16KD | 120 | 208 | 57% |
| MULT18X18D | 3 | 156 | 1% |
| TRELLIS_IO | 209 | 365 | 57% |
| IOLOGIC, SIOLOGIC | 148, 23 | 224, 141 | |
| EHXPLLL | 2 | 4 | |

The static placer and the annealing refinement took 1,222 s. The estimates after placement:

| clock | target (MHz) | estimate after placement (MHz) |
|---|---|---|
| clk_core | 50 | 35.2 |
| clk_sram | 150 | 75.8 |
| clk_tx | 125 | 64.2 |
| rgmii_rxc[0..5] | 125 | 115.2, 142.6, 123.4, 87.7, 135.9, 139.5 |
| usb_clkout | 60 | 150.7 |

Router1 started with 334,713 arcs and was still at about 210,000 overused wires after 3,448 s, falling by
less than 1,000 a minute. The run was stopped for the next one.

```
Info: 	        TRELLIS_COMB:   77920/  83640    93%
Info: SA placement time 1222.07s
Info: Max frequency for clock                   '$glbnet$clk_core': 35.21 MHz (FAIL at 50.00 MHz)
Info:     246000 |    45368     200631 |  242   758 |    225208|      10.86    1670.22|
```

## Cause

The logic is 50% above the estimate of the requirements (51,900 LUTs). By unit, from the out-of-context
syntheses of the same sources: eight range readers about 33,000 TRELLIS_COMB against 20,000, the session engine
12,456 against 7,500, the TX crossbar 2,644, six ports about 15,000 against 14,400, the history unit and SRAM
controller about 6,400 against 5,500. At 93% the placer has no room to keep the wide core paths short, and
the router cannot resolve the congestion.

## Fix for the next run

The range readers keep sequence numbers as offsets from the job's first sequence number, narrow the byte
shifter and the crossbar multiplexers, and the session engine shares its comparators. The egress cap grant is
registered (the five-port cap path was 120 MHz out of context). The crossing FIFO registers its full and empty
flags (its pointer logic limited `clk_sram`). The next run also uses router2, which handles congestion better
than router1.
