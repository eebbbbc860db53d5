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
| cf17b8d | before the slot RAM register | 140.37 | 138.12 | 16,039 | 15,657 |
| not committed | slot RAM output register only | 144.61 | | 16,063 | 15,337 |
| not committed | start decided a cycle ahead into a register, taken out | 126.58 | 138.12 | 16,148 | 15,305 |
| 1d50e4f | slot RAM register, cap level | 149.63 | 150.72 | 16,074 | 15,340 |
| 27c8c0f | first-frame order and hold of a first frame merged | 143.37 | 132.78 | 16,591 | 15,555 |
| c1cef8c | one-hot slot states, decoded command and grant | 134.93 | 129.00 | 16,703 | 15,640 |
| 395a239 | per-slot grant compare, MAC windows and hold tests a cycle ahead | **153.30** | **154.85** | 16,793 | 15,825 |
| 09efd95 | ready state split by class, request bytes from flip-flops | 144.43 | 144.55 | 16,880 | 15,825 |
| db470d1 | quiet flag, one-bit frees | 147.69 | 139.33 | 16,888 | 15,830 |
| 6b87e52 | one ready state again, with the changes of 09efd95 and db470d1 | 147.45 | 148.37 | 17,023 | 15,830 |
| 68784b4 | `port_tx` of 395a239 again, not timed again because its timed sources equal those of 395a239 | as 395a239 | as 395a239 | | |

The goal is **not met**. The best version, 395a239 (kept at 68784b4), reaches 153.30 and 154.85 MHz, 7 to
8% short of 166.7 MHz. The worst clk_tx path of each run is made of 5 to 8 LUT levels, of which 1.5 to 2.0 ns
is logic and 5.0 to 6.0 ns is routing, because the placer spreads one port's TX logic over 20 to 25 rows
without the floorplan's regions.

## Slot RAM register and cap level (1d50e4f)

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

## Command take and slot states (c1cef8c to 68784b4)

The first-frame order sets and the hold of a first frame, merged after 1d50e4f, put the command take on more
paths: a load now also writes the order sets and the holds noted for the slot. At 27c8c0f both seeds fail on
it. Seed 1 runs from a slot state through `slot_open` and `load` into the enable of `slot_holds`, with a route
of 2.47 ns across 36 rows, and seed 2 from a slot state through the take into the slot state that the command
selects:

```
Info:   clk-to-q  0.40  0.40 Source g_port[0].u_port.g_tx.u_tx.hold_clear_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.97 Source g_port[0].u_port.g_tx.u_tx.load_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_Q_LUT4_D_Z_TRELLIS_FF_Q.CE
Info: 1.49 ns logic, 5.49 ns routing
Info:   clk-to-q  0.40  0.40 Source g_port[3].u_port.g_tx.u_tx.first_slot_LUT4_Z_1_C_LUT4_B_C_LUT4_B_Z_TRELLIS_FF_DI_2.Q
Info:      setup  0.00  7.53 Source g_port[3].u_port.g_tx.u_tx.first_slot_LUT4_Z_1_C_LUT4_B_C_LUT4_B_Z_TRELLIS_FF_DI_1_Q_TRELLIS_FF_Q.DI
Info: 1.67 ns logic, 5.86 ns routing
```

The take was a multiplexer of the 2-bit states of three slots by the command's slot number, then the load, then
a decode of the slot number again at every register that the load writes. The slot states are now one-hot, one
flip-flop per state, and the command register also holds the command decoded: one bit per slot for a
descriptor, a cancel, a slot beyond the table, and the length test. `slot_open` is then the test that the
command's slot bit meets no busy slot, and each slot's load is a single AND that enables its own registers. The
grant is registered as one bit per slot and class, so the start is one test per slot. The take, the start and
every timing rule keep their cycles.

That alone was worse (c1cef8c), because the grant's byte match now fed six registers through the slot RAM's
read, from a cap link register 17 rows away. At 395a239 a grant is compared with flip-flop copies of the three
slots' wire bytes at once, and the MAC's request and free windows, each hold's deadline and the session tests of
the next hold event are registered a cycle ahead, each computed from the same next-state terms as the register
that it follows. A cancel's quiet test drops the request register's valid bits, which are always clear while a
cancel is pending, because no request is made then. With these changes both seeds reach 153.30 and 154.85 MHz,
and the worst path moves to the cap request's byte counts, from the slot states through the first-frame order
test and the slot choice into the slot RAM's read:

```
Info:   clk-to-q  0.40  0.40 Source g_port[4].u_port.g_tx.u_tx.slot_desc_TRELLIS_FF_Q_10.Q
Info:      setup  0.00  6.52 Source g_port[4].u_port.g_tx.u_tx.cap_request_TRELLIS_FF_Q_21.DI
Info: 1.48 ns logic, 5.05 ns routing
Info:   clk-to-q  0.40  0.40 Source g_port[0].u_port.g_tx.u_tx.reject_first_LUT4_Z_1_B_TRELLIS_FF_Q_CE_TRELLIS_FF_CE.Q
Info:      setup  0.00  6.46 Source g_port[0].u_port.g_tx.u_tx.cap_request_TRELLIS_FF_Q_6.DI
Info: 1.48 ns logic, 4.98 ns routing
```

Three further versions removed that path, and each reached only 139 to 148 MHz. Taking the request's byte counts
from the flip-flop copies and splitting the ready state by class (09efd95) made the slot states' own enable the
worst path, eight LUT levels from the reject choice through the cancel answer into the state. The one-bit frees
and a registered quiet flag (db470d1) left it at eight levels. With one ready state again (6b87e52) the worst
paths became the request's slot choice into the byte multiplexer and the MAC's count through the slot RAM's read
address into the CRC, both eight levels:

```
Info:   clk-to-q  0.40  0.40 Source g_port[4].u_port.g_tx.u_slots.g_lanes.read_address_LUT4_Z_4_C_CCU2C_S1_B1_LUT4_C_Z_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  6.78 Source g_port[4].u_port.g_tx.u_tx.mac_crc_TRELLIS_FF_Q_6_DI_LUT4_Z_B_LUT4_D_Z_TRELLIS_FF_Q_DI_LUT4_Z_1_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_2_A_LUT4_C_Z_TRELLIS_FF_Q_3.DI
Info: 1.84 ns logic, 4.95 ns routing
```

nextpnr reports one path per clock, so the paths behind the worst were found from the successive runs and from
the LUT levels into every clk_tx register of `port_tx` after ABC (synthesis of `port_tx` alone up to its `check`
step). At 395a239 no register is more than 5 levels deep. At 5 levels are the MAC's state and count and the
session tests of the next hold event, and at 4.5 the command register's take loop, the slot states, the holds
noted at a load and the hold table's deadline compares. At 27c8c0f the slot states reached 5.5 levels through
the take into the slot states, `slot_holds`, the earliest-start test and the request's valid bits. In
`port_block`, ABC maps the same logic into chains of up to 8 LUTs, and which chain is worst changes with every
netlist. The figure is therefore limited by the port's slot-state logic as a whole (take, answers, order sets
and slot choice, each 4 to 8 levels) under about 5 ns of routing per path, not by one path. What remains is to
keep each port's TX logic together, which the floorplan's regions did not do for the whole design
(`runs/pnr-12.md`), or to give the slot choice and the answers a pipeline stage, which would add a TX cycle
between a slot's test and its start in the specification's table of the cap's round trip (section Egress cap),
and was not done.

## Checks

On 1d50e4f, `tb/unit/port/run.sh` passes its TX and cap benches in Icarus and Verilator with every broken
input and planted fault reported, and fails only the port RX bench's hold lead check (101 raises 84.7 to 85.0 ns
ahead against 88 ns), which fails the same way before these changes. The top-level scenarios smoke,
cap_all_ports, latency_full_load, pacing_request_phase, reset_tx, hold_phase and cap_slot_refill pass on the
ASIC form, and smoke and reset_tx on the FPGA form. The planted fault of the cap ceiling now reaches the clamp
through `CEILING - REFILL`, so it is reported by both its checks. `tb/unit/dp16kd/run.sh` compares a
768 x 64 memory with the output register against its netlist on the DP16KD model, and fails with a read
address bit swapped in the lanes (99,091 of 1.2 million reads differ) and when REGMODE_B is NOREG.

At 68784b4, whose `port_tx` is that of 395a239, `tb/unit/port/equal.sh 27c8c0f` finds no differing output of
`port_tx` against its text at 27c8c0f on four seeds of 500,000 TX cycles (535 to 763 starts, 120 to 166
CANCELLED events and 3,335 to 3,865 refused grants each), and reports a fault planted in the cancel test. Each
version from c1cef8c on passed the same comparison before it was timed (c1cef8c and 395a239 with the bench
before it was committed). `make lint` passes both forms. `tb/unit/port/run.sh`
passes every bench in Verilator and reports every broken input and planted fault, with the `slot_busy`, `guard`
and `failed_request` faults drawn on their rewritten lines. Its Icarus run of the TX bench was stopped by the
script's 900 s limit while three of these jobs and other place-and-route runs shared the machine, and passed
alone in 632 s (`PASS tb_port_tx`, cap check 452 starts at 5 cycles after their grants, 0 errors). The seven
CI scenarios of the FPGA form (`make sim-fpga`) and the 22 of the ASIC form (`make sim-asic`), which together
are `make sim`, pass at 68784b4. Row 7 of `tests/mutations.tsv`, whose line is now `slot_open`'s one-hot test,
is caught by `mutate.py run --only 7` (the port benches pass without it, and with it `tb_port_tx` stops on its
settle and time-out checks, as before).

## Not checked

Only the runs in the table were made, on seeds 1 and 2. The equivalence of `port_tx` rests on random inputs
and not on a proof, and the cancel answer without the request register's valid bits rests on no request being
made while a cancel is pending. A bounded check of the old and new cap against each other in yosys `sat` was
started and timed out, so the cap's equivalence rests on the benches and scenarios. No version above reaches
166.7 MHz, and the paths behind the worst of each run were judged by their LUT levels, not by a timing report.
No floorplan regions are applied out of context, so the whole design's clk_tx after placement is left to the
full place and route.
