# TX side out of context

The TX side of the five client ports (every `port_tx`, the egress cap, the cap links and the TX ends of the
command, event and hold crossings) runs on clk_tx, 125 MHz on the FPGA. Its goal out of context is 166.7 MHz,
a third above the clock. It is timed as `port_block`, the five client ports with their cap links and the cap,
by `tb/unit/port/timing.sh block BUILD SEED`: yosys 0.69 `synth_ecp5`, then nextpnr-ecp5 0.11.1 `--85k
--package CABGA756 --speed 8 --out-of-context --threads 1`, clk_tx constrained to 166.7 MHz. The script lets
the router finish with `--timing-allow-fail` so that a missed figure is reported, and fails below 166.7 MHz.

## Results

| RTL | change | seed 1 (MHz) | seed 2 (MHz) | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|
| 3d03e35 | earlier record | 144.9 | | | |
| cf17b8d | before the changes | 140.37 | 138.12 | 16,039 | 15,657 |
| not committed | slot RAM output register only | 144.61 | | 16,063 | 15,337 |
| not committed | start decided a cycle ahead into a register, taken out | 126.58 | 138.12 | 16,148 | 15,305 |
| 1d50e4f | | 149.63 | 150.72 | 16,074 | 15,340 |

The goal is **not met**. The worst clk_tx path of each run is made of 5 to 8 LUT levels, of which 1.5 to
2.0 ns is logic and 5.0 to 6.0 ns is routing, because the placer spreads one port's TX logic over 20 to 25
rows without the floorplan's regions.

## Cause and fix

The slot RAM's DP16KD ran without its output register, so its read data arrived 4.10 ns after the clock, as
the same block RAM shows on clk_core in these runs:

```
Info:   clk-to-q  4.10  4.10 Source g_port[3].u_port.u_receive.u_xfifo_rx.g_ram.u_storage.g_block.memory.0.0.DOA2
```

`sram_2p` now has an OUTPUT_REGISTER option in both cell libraries (a register behind the array in the chip's
model, the DP16KD's own register on the FPGA), and the slot RAM uses it in place of `port_tx`'s word register
behind it, so the read still takes two cycles and nothing changes at the pins. Synthesis does not use the
DP16KD output register for an inferred memory, so the FPGA library builds the memory from DP16KD lanes itself.
No slot RAM path appears among the worst paths after the change.

At cf17b8d the worst path of seed 1 ran from the grant register through the start test into the MAC's byte
register, and that of seed 2 through the cap's choice into its level:

```
Info:   clk-to-q  0.40  0.40 Source g_port[0].u_port.g_tx.u_tx.granted_slot_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.12 Source g_port[0].u_port.g_tx.u_tx.mac_byte_TRELLIS_FF_Q_2.M
Info: 1.49 ns logic, 5.64 ns routing
Info:                          Sink u_cap.choice_LUT4_Z_1.D
Info:      setup  0.00  7.24 Source u_cap.level_next_LUT4_Z_1_B_TRELLIS_FF_Q.DI
Info: 1.96 ns logic, 5.28 ns routing
```

The MAC now loads its first preamble byte in every idle cycle and the TX output register clears the byte of
an idle cycle, so the start no longer reaches the byte register. The cap takes the pending decision from the
open test and a registered flag that says whether any port asks, which is exactly the condition under which
the choice is not empty, and keeps the charge less the 4 bytes of refill. Its latency, charge and level are
unchanged. With these changes seeds 1 and 2 reach 149.63 and 150.72 MHz. The worst path of both is now the command
register's take logic, from `queued` or a slot state through the slot state that the command selects and the
load into the slot table (8 LUT levels on seed 1), as on seed 2:

```
Info:   clk-to-q  0.40  0.40 Source g_port[1].u_port.g_tx.u_tx.queued_TRELLIS_FF_Q_13.Q
Info:      setup  0.00  6.64 Source g_port[1].u_port.g_tx.u_tx.granted_match_LUT4_B_Z_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_DI_1.DI
Info: 1.67 ns logic, 4.97 ns routing
```

Deciding the start one cycle ahead, from the grant in the link register, so that the start leaves a
flip-flop, made the start test itself the worst path (8 levels, 7.24 ns on seed 2, 126.58 MHz on seed 1) and
was taken out again.

## Checks

On 1d50e4f, `tb/unit/port/run.sh` passes its TX and cap benches in Icarus and Verilator with every broken
input and planted fault reported, and fails only the port RX bench's hold lead check (101 raises 84.7 to 85.0 ns
ahead against 88 ns), which fails the same way before these changes. The top-level scenarios smoke,
cap_all_ports, latency_full_load, pacing_request_phase, reset_tx, hold_phase and cap_slot_refill pass on the
ASIC form, and smoke and reset_tx on the FPGA form. The planted fault of the cap ceiling now reaches the clamp
through `CEILING - REFILL`, so it is reported by both its checks. `tb/unit/dp16kd/run.sh` compares a
768 x 64 memory with the output register against its netlist on the DP16KD model, and fails with a read
address bit swapped in the lanes (99,091 of 1.2 million reads differ) and when REGMODE_B is NOREG.

## Not checked

Only the runs in the table were made, one seed for two of the intermediate states. A bounded check of the old
and new cap against each other in yosys `sat` was started and timed out, so the cap's equivalence rests on the
benches and scenarios. The remaining paths of the command
take logic, the start fan-out and the cap's choice were not worked. No floorplan regions are applied out of
context, so the whole design's clk_tx after placement is left to the full place and route.
