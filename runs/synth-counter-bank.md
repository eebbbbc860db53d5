# Counter bank synthesis

The counter bank took 4,615 positions (LUT4 + 2 x CCU2C) in a synthesis of the unit alone, against about
2,000 LUTs for the whole host unit. Its cost was one pending adder per counter, eight bits wider than the
step, one comparator per counter for the visit and a 144-way select of the pending count.

The bank now counts every step, or every carry out of the low bits of a wider counter, in an 8-bit LFSR that
is never cleared. The RAM keeps the LFSR place and low bits of the last visit beside the total, and a table
gives the place of the visited state. An inverted one-hot ring clears the captures of the counters that are
not visited through the flip-flops' synchronous reset, so OR trees collect the visited counter. The samples
keep their order, their totals and the lag of 146 core cycles.

The unit was synthesized alone with `synth_ecp5 -nowidelut`, and the whole design with `fpga/flow.sh synth`
and packed by `nextpnr-ecp5 --pack-only`. Positions count LUT4 + 2 x CCU2C + 4 x TRELLIS_DPR16X4. Nets are the
nets of the unit's netlist with at least one sink, and fanout is the sum of their sinks.

| counter_bank alone | 9c90a4c | 03e77f1 |
|---|---|---|
| LUT4 | 2,911 | 901 |
| CCU2C | 852 | 183 |
| positions | 4,615 | 1,267 |
| TRELLIS_FF | 1,578 | 3,371 |
| DP16KD | 1 | 3 |
| nets | 7,184 | 5,240 |
| fanout | 17,753 | 15,463 |
| Fmax out of context, seeds 1, 2, 3 (MHz) | 103.95, 117.51, 103.78 | 121.45, 119.32, 117.88 |

| whole design | 9c90a4c | 03e77f1 |
|---|---|---|
| LUT4 | 43,738 | 41,766 |
| CCU2C | 5,894 | 5,192 |
| TRELLIS_DPR16X4 | 666 | 666 |
| positions | 58,190 | 54,814 |
| TRELLIS_FF | 34,677 | 36,442 |
| DP16KD | 150 | 152 |
| TRELLIS_COMB after packing | 63,224 (75%) | 59,368 (70%) |
| TRELLIS_FF after packing | 34,430 | 36,195 |

Out of context the unit is timed by nextpnr-ecp5 at 50 MHz on one thread. The slowest path after the change
runs from the table's block RAM through the carry difference to the stage-two register (8.24 ns on seed 1).
Before, it ran from the counter RAM through the 32-bit update back into the RAM (9.64 ns on seed 3).

The log table is a constant that a function builds from the LFSR. Synthesis puts this 256 x 16 constant in
one DP16KD, while a table of 256 x 8 bits built the same way went to 316 LUT4. A case statement with a
`rom_style` attribute also went to block RAM, but it added 255 branches to line coverage.

At 03e77f1 `make lint` passed, `tb/unit/platform/run.sh` passed with the new counter bank testbench and every
planted fault detected, `make -j3 sim-asic` passed all 15 scenarios and `make sim-fpga` all 5. The counter
bank testbench was also run against the bank of 9c90a4c, which passes it, so the samples are the same in
order, value and lag.
