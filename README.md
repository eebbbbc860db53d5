# lawnmower-retx

A pre-silicon prototype of the retransmission server of a market-data gateway chip. The server logs every
packet of a 1 Gb/s feed into a sequence-indexed 4 MB history, serves range requests from 1,024 client sessions
on five gigabit ports, repacketizes each range to the client's size limit and paces every session with its
own token bucket under a 4 Gb/s egress cap.

The RTL is written as the chip carries it. It instantiates SRAM macros, clock gates, a divide-by-two
housekeeping clock, synchronizers and DDR I/O cells by name, and two cell libraries give those names meaning.
`lib/asic` holds behavioral models of the chip's cells. `lib/fpga` maps them to the Lattice LFE5U-85F-8BG756:
small macros become block RAM, clock gates become enables, the divided clock becomes a phase enable, and the
history banks move to two external 512K x 36 synchronous SRAMs behind a controller that keeps the chip's bank
structure and arbitration. The core runs at 50 MHz on the FPGA, one twentieth of the chip's 1 GHz, with the
real line rates on its ports.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | formats, rules, scheduling and pacing, resets, sizes and margins |
| `doc/interface.rst` | pins, register map, host bridge commands, outcomes where requests meet |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `runs/` | records of the runs that decided something |

## Layout

| path | contents |
|---|---|
| `rtl/` | chip RTL: ports, history, session engine, range readers, host side, `retx_core` |
| `lib/asic`, `lib/fpga` | the two cell libraries; `lib/fpga/sim` has simulation models of ECP5 primitives |
| `top/` | `retx_fpga_top` (PLLs, I/O cells, external SRAM) and `retx_asic_top` (on-chip history banks) |
| `fpga/` | file lists, the generated LPF and its generator, the flow script |
| `tb/` | top-level testbench with PHY, SRAM and USB bridge models; `tb/unit` has the unit testbenches |
| `ref/` | C++ reference model, scenario generator and checker |
| `model/` | Murphi models of the history ordering protocol and the session update pipeline |
| `tests/cases` | scenarios, checker cases, model counterexamples and the planted-fault table |
| `scripts/` | pin and crossing audits, report summaries, planted faults, content stamps |

## Build and test

The tools are those of the chip machine image: yosys with `read_slang`, nextpnr-ecp5, ecppack, Verilator,
Icarus Verilog, g++ and Python 3. `rumur` (Debian package) is needed for `make model` only.

```
make test                # what CI runs: lint, reference tests, unit benches, scenarios, four-state run, synthesis, pack, pins, planted faults
make pnr-seeds           # place and route on four seeds, with the clock route and crossing checks of each, outside CI
make model               # the Murphi models, outside CI
make unit-header         # the header writer's unit testbench and planted faults, outside CI
make sim-host            # the ecc, mdio, trace_capture, counters and trace_wrap scenarios on both forms
make sim-reset           # the five domain reset scenarios on both forms
make sim-closure         # the hold, replace and cap round-trip sweeps on both forms
make sim-burst           # line-rate request bursts and early-ending datagrams on both forms
make sim-lead            # first-frame latency with the read lead and the logger on both forms
make sim-dispatch        # first-frame order, the 10 us rule with discarded first frames and expired holds, and egress with one-record datagrams, on both forms
make mutant-unit         # the planted faults that the port unit benches judge
make long                # the full-length runs (long_full, long_wrap, long_pacing) on both forms, outside CI
make netlist-smoke       # a scenario on the synthesized netlist in Verilator, outside CI
make hold-probe          # nextpnr's hold report on a probe, and the summary failing on it
make release             # all of the above that lie outside CI, with place and route on four seeds,
                         # the summary of every clock and hold, crossings and the bitstream
```

`BUILD=dir` moves every build product; the default is `build/`. Each stage reruns when the content of its
inputs changes.

## Status

Figures below name the commit and run that made them. Runs are recorded in `runs/`. The CI-length figures
come from `.ci/run` on a clean clone with an empty HOME. The RTL is that of a54ea63. Its parent change fcc7706 keeps
a first frame of a replaced or provisioned session until it starts, also once it has been handed to the port, cuts
a first frame at the record that takes it past its budget, and takes RX_ER from the first preamble byte (run record
Dispatch scenarios, section First frames that never reach the wire), and a54ea63 keeps no first frame when a
provisioning moves its session to another port (doc/design_review.rst, rows 41 and 42); later commits change
documents and run records only. Scenario figures below were taken at fcc7706 unless a row names a54ea63; the
change of a54ea63 acts only on a provisioning that moves a session, and the CI set and the sets outside CI gave
the same results there. Before, 0c9c7f7 met every clock and hold on seed 3 alone (run record Place and route
24). Of the six seeds of fcc7706, seed 1, now the committed seed, meets every clock and hold with the clock route and crossing checks,
and its bitstream packs; seed 3 misses clk_tx at 124.5 MHz, seed 6 misses clk_core at 48.8 MHz, and seeds 2, 4
and 5 did not finish routing (run record Place and route 25). So the second seed that sign-off asks is missing for
fcc7706, and a54ea63 has not been placed, so sign-off of the current RTL is open (known issue 2). Figures of older rows that name an earlier commit were not
taken again at fcc7706 unless the row says so. Two targets are open: egress with one-record datagrams falls to
3.894 Gb/s on the FPGA form when short requests reach all five ports at once, against the 3.9 Gb/s check (known
issue 3), and the 10 us rule is missed behind four first frames of many records that their buckets do not hold
(known issue 35). The session bench's case `keptdrop` fails on a fault of the port drop sweep that is not mended
(known issue 34).

| item | state |
|---|---|
| Top-level scenarios, ASIC form (Verilator, reference checker) | the 46 CI scenarios pass at fcc7706 (`make sim` on a copy of the tree, run record Dispatch scenarios): smoke, errors, gap, four_state, cap_all_ports, latency_full_load, the four pacing scenarios, the five domain resets, ecc, mdio, trace_capture, counters, hold_phase, replace_round_trip, cap_slot_refill, the six sequence carry and power-up ECC scenarios and eighteen of the nineteen dispatch scenarios; `first_order_bucket_discard_records_four` misses the 10 us rule (known issue 35) and runs outside CI; the 43 then in CI passed at 0c9c7f7; before, all 40 then in CI passed at 488a1f7 and c11eb4f (`.ci/run`), and the first 22 at 111ecb5, d88116e, 77defc3, 353fd73, 6d3b1ed and c385a96 |
| Top-level scenarios, FPGA form with the SRAM and PLL models | the 31 CI scenarios pass at fcc7706 (`make sim` on a copy of the tree): smoke, errors, reset_core, reset_sram, reset_tx, ecc, mdio, trace_capture, the six sequence carry and power-up ECC scenarios and seventeen of the nineteen dispatch scenarios; `egress_small_requests_together` misses its throughput check on this form (3.894 Gb/s, known issue 3) and `first_order_bucket_discard_records_four` the 10 us rule (known issue 35), and both run outside CI; the 28 then in CI passed at 0c9c7f7; before, all 26 then in CI passed at 488a1f7 and c11eb4f, and the first seven at 111ecb5, d88116e, 77defc3, 353fd73, 6d3b1ed and c385a96 |
| Scenarios outside CI | at fcc7706 and again at a54ea63, with the same results and figures (`make sim-dispatch sim-reset sim-lead sim-closure sim-burst sim-host` on a copy of the tree, run record Dispatch scenarios): every scenario passes on both forms except `egress_small_requests_together` and the phase sweep of `hold_phase` and `hold_phase_full` on the FPGA form, 47 of 49 and 137 of 145 steps, as at 0c9c7f7, ee66fef and 30f6229 (known issue 28), and `first_order_bucket_discard_records_four` on both forms (known issue 35); longest counted waits `latency_count_end`, `latency_logger_phase` and `latency_logger_idle` 5.557, 5.708 and 5.612 us (ASIC form) and 6.017, 6.016 and 5.936 us (FPGA form); `first_burst` 1.933 and 2.097 us, `first_burst_ports` 1.956 and 2.120 us, `first_burst_refill` 1.572 and 1.576 us, `trace_wrap` 2.516 and 2.696 us, the five domain resets 4.516 to 5.762 us |
| Dispatch scenarios (`sim-dispatch`; in CI on both forms except `egress_small_requests_together` on the FPGA form and `first_order_bucket_discard_records_four`) | at fcc7706 (run record Dispatch scenarios, section First frames that never reach the wire), ASIC and FPGA form: `first_order_withdraw_handed` (A and C, and in half the trials D, replaced between their hand-offs and cap grants, 32 trials stepped 8 ns) 5.596 and 5.920 us counted (at c788964 11.996 and 12.320 us, misses), `first_order_bucket_discard` (three frames that their buckets do not hold ahead of B) 1.972 and 2.136 us (11.508 and 12.216 us), `first_order_bucket_discard_records` (the same with ten records a frame) 9.828 and 9.896 us (11.268 and 11.736 us), `first_order_bucket_discard_records_four` (four such frames) **12.444 and 12.528 us for a short and 16.044 and 16.288 us for a full-size first datagram, misses** (known issue 35), `first_order_discard_late` and `first_order_discard_late_two` 5.596 and 5.920 us, `first_order_discard` 5.596 and 5.920 us, `first_order_replace_chain` 4.913 and 5.237 us, `first_slot_third_phase` 8.540 and 9.152 us, `latency_full_pair` 5.596 and 5.920 us, `latency_full_ports` 5.653 and 5.961 us, `latency_hold_expiry` 3.640 and 3.860 us, the four order scenarios, `egress_small` 3.999 Gb/s on both forms, `egress_small_requests` 3.940 and 3.965 Gb/s, and `egress_small_requests_together` 3.953 Gb/s in the chip form and 3.894 Gb/s on the FPGA form, a miss of its 3.9 Gb/s check (known issue 3); `first_burst`, `first_burst_ports` and `first_burst_refill` pass on both forms and `latency_full_load` on the ASIC form (3.970 Gb/s) |
| Every frame bit for bit, session buckets, cap window, one start per TX cycle, 10 us rule, hold rule | checked by the reference checker in each of those runs; the cap's round trip by `tb/cap_check.sv` and the bank arbiter's wait bound by a bound check in every scenario |
| Four-state run (Icarus, FPGA form, four_state) | no unknown control output after reset, 0 errors, in CI at c5b0b22 |
| Lint | both forms clean under Verilator `-Wall` (waivers in `lint.vlt`), yosys `read_slang` and Icarus, in CI at c5b0b22 |
| Unit testbenches | port (at fcc7706 the receive bench's cases with RX_ER on a preamble byte and on the SFD, which fail on c788964, pass in Icarus and Verilator, and the new planted fault `preamble_error` is caught; the full `tb/unit/port/run.sh` reported three failures, the Icarus run of `tb_port_tx` stopped by its 900 s limit on the loaded machine, which passed alone in 717 s, and the two cap rows of known issue 31; `tb/unit/port/run.sh`, with the hold lead check's bound corrected to 83.987 ns, and `tb/unit/port/equal.sh`, which compares `port_tx` with its text at an earlier commit under random inputs), history (`ci` mode in CI, and the full run with the case `ecc-written` on the branch of 731db03), session engine (at a54ea63 35 of 36 cases pass in Verilator and Icarus, with the cases `moveport` and `movedrop`, which fail on fcc7706, and the new fault row `move_kept` is caught, as are the rows on the rewritten keep line; at fcc7706 33 of 34 cases passed and all 51 planted faults then in the table were caught, with the new case `keephanded` for first frames kept after their hand-offs and `replace` and `orderflight` checking cancels of handed continuations; `keptdrop` fails in both, a listed miss (known issue 34); at 0c9c7f7 32 of 33 passed; before, 28 cases passed in Verilator and Icarus with the RTL of 30f6229, and all 44 planted faults then in the table are caught, 43 of them at 30f6229 and `stale_turn_kept` once the case `staleturn` looked at the third first frame, which with two turns is the one that waits for a stale frame's turn; the random case `turnstress`, which checks the two turns, the order of first-frame hand-offs and the order after TX resets against a model kept from the jobs, passes with the 28 in Verilator and alone in Icarus with the RTL of c5b0b22, and catches the fault `relist_dropped`, the 45th; 2da9d10 added a check of the due rule at every continuation job, before which the fault `due_ignored` was not caught), port TX with cases for the hold clock and the order of a port's two continuations (passing in Verilator and Icarus on the branch of f29cafa), reader (at fcc7706 the reader bench passes 70 of 70 runs with the budget cut in its model, and its planted faults `cut_ignored`, `cut_short` and `cut_counted` are caught; `reader_equal.sh` was not run) and crossbar (with `tb/unit/reader/equal.sh`, which compares `tx_crossbar` with its text at an earlier commit in the same way, and `tb/unit/reader/reader_equal.sh`, which runs `range_reader` beside its text at an earlier commit under the reader testbench), header writer (`make unit-header`; at fcc7706 it passes in Icarus and Verilator seeds 1 to 5 with cut results drawn, and `cut_written` and `cut_unmarked` are caught), time base (`make unit-timebase`, every Gray value of the TX copy and a planted fault, in CI), platform (`make unit-platform`, in CI since c385a96: the crossing FIFO, clock gate, clock and reset, host unit, counter bank and device model benches pass on both forms and all 22 planted faults are caught at 8c18a5f, the clock gate bench in Icarus and in Verilator; before it the script ran in no target and two of its faults no longer matched the FIFO's text), DP16KD model; each passed its regression and caught its planted faults on its branch, and the reader and crossbar run passed at 7494f8c on its branch and at 41b552b and a69fc52 on their branches |
| Protocol models | `make model` passes both Murphi models and their broken-rule runs at 5e1f0b4; they do not cover the registered arbiters, the logger's bursts or the split SRAM domain (known issue 12) |
| Pins and I/O cells | all 209 port bits in the planned banks with their I/O standards (`make pins`); every RGMII, bridge and MDIO pin path registered in its I/O cell except the 7 clock inputs (`make pack`, in CI at c5b0b22); budgets in doc/interface.rst, section I/O timing |
| Synthesis and packing | 65,434 TRELLIS_COMB (78%), 40,687 TRELLIS_FF, 159 DP16KD and 704 TRELLIS_RAMW at fcc7706 (run record Place and route 25, `make pack` in CI), 64,974 and 40,678 at 0c9c7f7, and 64,800 TRELLIS_COMB, 40,535 TRELLIS_FF, 159 DP16KD, 704 TRELLIS_RAMW at 30f6229, and 64,720 and 40,547 at c5b0b22 (`make pack` in CI), against 64,167 and 40,475 at 7a83917 and 61,196 and 39,454 at c385a96; the clock gates are enables with the same clock nets as before (1728e6b) |
| Planted faults | the four rows of `tests/mutations.tsv` in CI are caught at c5b0b22; rows 6 to 10, judged by the port benches in `make mutant-unit` outside CI (rows 6 to 8 one for each fixed departure, rows 9 and 10 drawn on `port_tx` after the hold clock), are all caught at c5b0b22, with the hold lead check judged since 7d081c2 (`runs/port-hold-lead.md`) |
| CI | `.ci/run` passed at 332cfb5 (documents only since a54ea63) in 1,243 s, at a54ea63 in 1,493 s and at 9f4c4fb (the RTL of fcc7706 with its scenarios) in 1,917 s on a clean clone with an empty HOME, on a machine that also ran place and route on six seeds and the full-length runs, so past the 20 minutes aimed at; at dfd59f0 in 615 s and at 0c9c7f7 in 697 s; before, at c11eb4f in 636 s and at 488a1f7 in 602 s (with `first_slot_third_phase`), at 15203db in 799 s, at c5b0b22 in 769 s and at 30f6229 in 986 s on a clean clone with an empty HOME, on a machine that also ran place and route and the full-length runs, at ee66fef in 780 s, at b93cf8d in 639 s and at 2d21ee6 in 799 s on a clean clone with an empty HOME, and before them at c385a96, 6d3b1ed, 353fd73, 77defc3 and d88116e in 13 to 20 minutes each; it starts by checking for 5 GB free under /tmp, since a full disk had failed an earlier run. At 9a33249 it passed in 584 s; later commits change records and documents only |
| Units out of context (goal a third above the clock) | at fcc7706 the session engine 72.24 and 67.78 MHz and the range reader 102.00 and 102.29 MHz on seeds 1 and 2 against 66.7 (`runs/ooc-session.md`); at 0c9c7f7 the session engine 71.87 and 71.52 MHz on seeds 1 and 2 against 66.7 (`runs/ooc-session.md`, 11,026 TRELLIS_COMB placed); at 30f6229 67.97 and 69.46 MHz on seeds 1 and 2 against 66.7 (`runs/ooc-session.md`); at ee66fef 69.26 and 69.05 MHz; at 2d21ee6 the session engine 69.49 and 66.17 MHz, and the five ports' TX side with the cap 134.52 MHz on seed 1 against 166.7 (known issue 2; at f43ed0a 68.32, 69.91 and 136.52 MHz, `runs/ooc-egress.md`); before those changes: history unit 79.9 and 80.4 MHz (`runs/ooc-bank-arbiter.md`); SRAM domain 212 to 219 MHz (`runs/ooc-sram.md`); one port's receive side 218 to 240 MHz; five ports' TX side with the cap **153.3 and 154.9 MHz** against 166.7 (395a239, `runs/ooc-tx.md`), and 131.72 and 154.37 MHz on one seed with and without the cap's flat choice, both limited by a port's TX event FIFO (74fcd68, run record Place and route 17); the egress cap alone 209.34 and 209.64 MHz at 74fcd68 against 192.38 and 189.54 before; range reader 104.30 and 101.99 MHz at a69fc52 against 90.26 and 95.53 at 41b552b, with no worst path through the record parser any more (run record Range reader routing demand, section Record parser from registers); crossbar 94.4 and 89.6, header writer 101.7 and 101.6 MHz (eb3fba4); session engine 69.9 and 69.9, pacer 85.5 and 82.3 MHz (`runs/ooc-session.md`) |
| Full-size place and route | at fcc7706 (run record Place and route 25, six seeds): **seed 1, now the committed seed, meets every clock and hold** (clk_core 52.5 MHz, clk_sram 200.2, clk_tx 127.8, usb_clk 115.9, every RXC 161.2 or more), keeps every clock on the global network, passes the crossing check with 107 synchronizer instances and no error, and its bitstream packs (1,751,025 bytes); **seed 3 misses clk_tx, 124.5 MHz against 125** (clk_core 52.8 MHz, clk_sram 190.0, usb_clk 122.9, every RXC 166.5 or more), and **seed 6 misses clk_core, 48.8 MHz against 50**, on range reader 3's record length into its result count (clk_sram 189.8 MHz, clk_tx 128.0, usb_clk 133.9, every RXC 170.6 or more); both meet hold, keep every clock on the global network and pass the crossing check with 107 synchronizer instances and no error; **seeds 2, 4 and 5 did not finish routing** (stopped by hand after about 15,300 s of router1), so the second seed that sign-off asks is missing. At 0c9c7f7 (run record Place and route 24, with a placement picture that outlines the floorplan's regions) seed 3 met every clock and hold with clk_core 54.4 MHz, clk_sram 196.0, clk_tx 128.8, usb_clk 139.8, every RXC 162.2 or more, the clock route and crossing checks and a packed bitstream (1,753,129 bytes), and seeds 1, 2 and 4 had not finished. Before, at eb2c258 (the RTL of c5b0b22, run record Place and route 23), seeds 1 and 4 met every check; 7a83917 closed on seeds 1 and 2 (run record Place and route 21) |
| Line coverage | 95.8% of the RTL's lines (3,910 of 4,083) with every one of 30 runs passing the checker (15 CI scenarios on both forms, 3e06a78, `scripts/coverage.sh --require 90`); `mdio_master.sv` (54.9%) and `trace_capture.sv` (56.0%) are exercised by the host scenarios, which this set leaves out |
| Full-length runs | at fcc7706 (`make long` on a copy of the tree, `runs/long-full.md`) `long_full` passes at **3.918 Gb/s** on the ASIC form with 4.136 us counted, `long_wrap` with 5.224 and 5.382 us and `long_pacing` pass on both forms; the FPGA form of `long_full` had not finished; none was run at a54ea63; at 0c9c7f7 `long_full` passes at **3.917 Gb/s** (ASIC form) and **3.919 Gb/s** (FPGA form) with 3.324 and 3.870 us counted, and `long_wrap` on the ASIC form with 5.224 us (clean clone, `runs/long-full.md`); `long_pacing` and the FPGA form of `long_wrap` were not run at 0c9c7f7; at 30f6229 all three pass on both forms (`make long` on a clean clone; c5b0b22 changed only the receive reset path after it): `long_full` at **3.921 Gb/s** (ASIC form) and **3.919 Gb/s** (FPGA form) against the 3.9 Gb/s check, every frame bit for bit, buckets, cap window (51,517 and 51,514 of 51,538 bytes) and the 10 us rule (3.666 and 3.320 us counted) (`runs/long-full.md`); `long_wrap` with 5.224 and 5.382 us counted (`runs/long-wrap.md`); `long_pacing` (`runs/long-pacing.md`). Before: 3.921 Gb/s (ASIC form, 2d21ee6 and ee66fef) and 3.922 Gb/s (FPGA form, a420564), and 3.869 Gb/s at cf17b8d with one continuation per port |
| Netlist smoke test | passes under Verilator on the netlist of 30f6229 (smoke, 14 of 14 groups) and before on that of cf17b8d, with the output registers that synthesis marks for I/O cells simulated as I/O cells (`runs/netlist-smoke.md`) |

## Known issues

1. **Area.** The design places 65,434 TRELLIS_COMB at fcc7706, 78% of the device and 26% above the requirements'
   estimate of 51,900 LUTs, with 40,687 flip-flops, 159 DP16KD and 704 TRELLIS_RAMW (run record Place and route
   25). It was 64,974 at 0c9c7f7, 64,720 at c5b0b22, 64,167 at 7a83917, 64,067 at 2d21ee6 and 61,196 at c385a96. The kept first
   frames, the first-frame dispatches per port, the list lengths and the released reader added about 200 to the
   session engine (`runs/ooc-session.md`), the two first-frame turns and the free-slot rule about 670, the fourth
   TX slot of each port, the second continuation and the hold clock about 2,300 (`runs/ooc-egress.md`), and the
   first-frame lists about 400. At b3897b2 the eight range readers took 13,421 LUT4 and 1,875 carry cells and the
   five client ports 10,250 LUT4. Block RAMs are 159 against 144.
2. **Timing and sign-off (open at a54ea63).** Place and route of fcc7706 ran on six seeds (run record Place and
   route 25). Seed 6 routed, after 11,872 s of router1, and misses clk_core: **48.8 MHz against 50**, on range
   reader 3's record length into its result count (3.47 ns of logic and 17.04 ns of routing), the path that held
   0c9c7f7's seed 3 to 54.4 MHz. Every other clock and hold meets its target on seed 6 (clk_sram 189.8 MHz, clk_tx
   128.0, usb_clk 133.9, every RXC 170.6 or more), every clock is on the global network and the crossing check
   passes with 107 synchronizer instances. Seed 3, the committed seed, routed after 14,949 s and misses clk_tx by
   0.03 ns: **124.5 MHz against 125**, on the egress cap's choice into its grant flag's enable (2.38 ns of logic and
   5.66 ns of routing, the cap path that left 3.0% at 0c9c7f7), with clk_core 52.8 MHz, hold met, global clocks
   and 107 crossings without error. Seed 1 routed after 16,484 s of router1 and meets every clock and hold
   (clk_core 52.5 MHz, clk_sram 200.2, clk_tx 127.8, usb_clk 115.9, every RXC 161.2 or more), keeps its clocks on
   the global network, passes the crossing check with 107 synchronizer instances and packs into a 1,751,025-byte
   bitstream; it is now the committed seed. Seeds 2, 4 and 5 were stopped by hand after about 15,300 s of router1,
   with about 42,000, 17,000 and 40,000 overused wires. So one layout of fcc7706 meets every clock, the second
   seed is missing, and
   a54ea63, whose RTL differs from it in the provisioning rule alone, has not been placed. The last layout that met
   every clock and hold is seed 3 of 0c9c7f7 (run record Place and route 24), whose other seeds had not finished
   either. The reader path's logic is 3.4 to 3.5 ns on both netlists and its routing 15 to 17 ns, because each
   reader's cells are placed over a wide span of the die; the floorplan has regions only for the ports, the
   crossbar, the cap and the SRAM side, and boxes for the readers (81e55db) slowed router1 past 7,300 s on every
   seed and were taken out. Router1 takes 3 to 4 hours a seed on these netlists. At eb2c258 (the RTL of c5b0b22,
   run record Place and route 23) seeds 1 and 4 met every check with clk_core 14% and 21% and clk_tx 10% and 7%.
   The TX hand-off valid still takes `tx_up` without a register, although the command crossing ignores a write
   while its write side is in reset. Out of context at fcc7706 the session engine reaches 72.24 and 67.78 MHz and
   the range reader 102.00 and 102.29 MHz against 66.7, and at 2d21ee6 the five ports' TX side with the cap 134.52
   MHz on seed 1 against 166.7 (`tb/unit/port/timing.sh block`), limited by `port_tx`'s slot-state logic (run
   records Place and route 15 to 25 give the history of these figures).
3. **Egress at the cap (target not met on the FPGA form when short requests reach every port at once).** The
   figures below are those of fcc7706 and a54ea63 as well, whose changes did not take this case up. At
   0c9c7f7 datagrams of one 8-byte record reach 3.999 Gb/s on both forms (`egress_small`), 3.940 and 3.965 Gb/s
   with one short request per port every 5 us, the ports 1 us apart (`egress_small_requests`), and 3.953 Gb/s in
   the chip form but **3.894 Gb/s on the FPGA form** against the 3.9 Gb/s check when the five ports' short requests
   come at the same instant (`egress_small_requests_together`, run record Dispatch scenarios, section Replaced
   first frames kept). That scenario runs in CI on the ASIC form only and in `make sim-dispatch` on both. Three
   changes, each from probes of the run, raised the FPGA form from 3.809 Gb/s (0b572c9): first-frame dispatches of
   different ports in the pipeline together (3.830), the free-slot rule counting waiting first frames exactly from
   S6, so a continuation already in the pipeline is no longer dropped when a short request arrives on its port
   (3.891), and a reader released by S6 counted free for the next cycle's dispatch (3.894). Two more forms were run
   and not kept: a continuation search after every first-frame dispatch (3.845 FPGA, 3.901 chip) and proposals
   held while every free reader is promised to a dispatch in the pipeline (3.894 FPGA, 3.907 chip). What limits
   it is the readout path's margin for one-record datagrams (specification, section SRAM bandwidth): each build
   holds a reader for about 54 core cycles on the FPGA form, the five first frames take five of the eight readers
   and five headers at first-frame priority, and each port's two continuations cover only about 0.1 to 0.5 us
   more than a continuation's own dispatch-to-start time. `long_full` passes at 3.917 Gb/s (ASIC form) and
   3.919 Gb/s (FPGA form) at 0c9c7f7 (3.921 and 3.919 Gb/s at 30f6229). These rest on two continuations per port in four
   TX slots; with one, `long_full` gave 3.869 Gb/s at cf17b8d (`runs/long-full.md`).
4. **I/O budgets.** RGMII receive has -0.005 ns of setup at the low end of the assumed clock insertion delay
   (1.0 ns), and a DELAYG cannot add it: the board or the PHY must add 0.005 to 0.3 ns of clock delay
   (doc/interface.rst, section RGMII receive). The testbench's PHY model drives data 2 ns ahead of RXC, as a
   PHY with its delay on would. Every budget rests on assumed figures that doc/interface.rst marks; nextpnr's
   own I/O timing model gives placeholders.
5. **First frames under a line-rate burst on one port.** Requests arrive every 0.688 us, and a port builds two
   first frames at once, so its first frames follow at most that far apart: at 30f6229 `first_burst` (three bursts
   of 40 requests on one port) starts status datagrams 688 to 704 ns apart and data datagrams of 96 wire bytes back
   to back, with 1.933 us (ASIC form) and 2.097 us (FPGA form) counted, and `first_burst_ports` (the bursts on all
   five ports at once) 1.988 and 2.152 us. The hand-off period was measured at the request rate only, so a burst of
   first frames whose build alone exceeds 0.688 us of write path and is shorter than its wire time was not run.
6. **Readout bound.** The range reader reads at most 16 words past what the parser needs (0e0c9ae), so
   datagrams that end at their size limit, range end or sampled newest fit a bound of 62.2 M words per second.
   First frames of two or more records and datagrams that end before a gap, a failed check or a record that
   does not fit keep the 16-word lead, and a stream of them at the cap reads up to 110 M words per second,
   more than the bank arbiter's 100 M grants, so egress would then fall below the cap. Continuations that end
   at their count are up to 47 cycles slower in the reader bench. The reference model's `history.sram_reads`
   bound and the top-level readout check (`early_end`) both hold every datagram to the table's larger row,
   (B + 159) / 8 words, because the logs do not say where a datagram ended.
7. **Two first frames on one port.** Two qualifying requests on one port 0.688 us apart cannot both start
   within 10 us when the first one's first frame is longer than about 1,015 wire bytes. The specification
   records the arithmetic and counts the earlier first frame as a frame under way, as the checker does.
8. **Hold rule remainders.** A first frame ends a later request's hold only when its own has ended by its
   start, which means it started 10 us or more after its request's raise, or that raise went to the overflow
   hold. A replaced request's frame ends the old hold while the replacing request's hold stands to its
   deadline, which keeps the port's continuations back up to 10 us of counted time longer, and that can be more
   than 10 us of wall time (egress only, not measured). A hold counts its 10 us on the port's hold clock, which
   stops while a first frame of the port is on the wire with its gap and while one waits for the cap with the
   level negative. It does not stop for a negative level while no first frame of the port waits for the cap, so
   a hold can end before 10 us of its request's counted time when the cap is busy while the port's first frames
   are still being built, and a continuation can then start ahead of a first frame that is not ready. This was
   reasoned, not measured. The hold lead bound of the port RX bench
   (83.987 ns) is the design's minimum, so any added stage on the raise path fails it.
9. **Planted faults for the fixed departures.** Rows 6 to 8 run outside CI (`make mutant-unit`), because they
   added 3.6 minutes to CI. Rows 6 and 8 were drawn on lines of the fix merges that are not the fix itself (the
   RXC divider, the feed port's UDP test), row 7 is caught by a deadlock rather than the core reset case, and
   the parser half of departure 3 has no unit test. `make mutant-port` excuses no check of the port benches, so
   a raise path with one more register fails it and makes every port row of `make mutant-unit` an error, but
   none of rows 6 to 8 is itself reported by the hold lead check. The design's least lead is 83.999 ns against
   the bound of 83.987 ns, which is the design's own worst case by arithmetic, so a bench run that met the exact
   worst phase at 100 ppm fast could fail by rounding of its 1 ps steps. The port script's full run
   (`tb/unit/port/run.sh` without `--bench`: lint, both simulators, broken inputs and its own planted faults
   `raise_stage` and `late_raise`) is in no make target, and `late_raise` is caught mainly by the hold and
   release checks rather than the lead check. `run.sh --bench` still passes a run whose every reported check is
   excused when it is given `--excuse`, which no target does.
10. **Counters.** Every counter lags its events by up to 146 core cycles (2.92 us), because the counter bank
    visits one counter per cycle. TX frame counters count frames reported done, so a frame cut by a TX reset is
    not counted, which is what the register map defines.
11. **Receive domains after a core reset.** Each RX domain leaves reset about 16 RXC cycles after the core,
    because the RXC monitor counts every port as lost until it sees its clock; a frame that starts before then
    is dropped. The specification states this, and `reset_core` times its accesses to the RX domain's release.
12. **Protocol models.** The history model covers five records, two banks and one reader; the session model
    one session on one port. Neither covers the registered arbiters, the logger's bursts or the split SRAM
    domain.
13. **Models of board parts.** The SRAM, USB bridge, RGMII and MDIO figures are assumed from data-sheet
    classes, as listed in tb/README.md and doc/interface.rst. The MDIO PHY model's power-up register values
    are a testbench convention. The DELAYG and DELAYF models start with their output equal to the input, since
    a DQ pin that no write had changed read Verilator's random initial value.
14. **Collisions in two-port RAMs.** A read of the word being written returns X in both cell libraries, and
    every scenario passes with that model. The scenarios exercise such collisions only in the pacer's bucket
    RAM, the scheduler's merge RAM and the flags RAM, so other memories are covered by reasoning alone.
15. **Initialization instead of reset.** The scheduler's word summaries and round-robin pointers and several
    session engine RAMs are cleared by the 1,024-cycle initialization that follows every core reset, and the
    range reader resets only its state, epoch, flags and counts (`runs/synth-reader.md`).
16. **Arguments without proofs.** In the split SRAM domain, write data reaching a data part before its
    command reaches the controller rests on a one-core-cycle lead and bounded synchronizer skew, and renewing a
    FIFO head in time rests on each bank issuing at most every second cycle; simulation-only checks guard both
    (`synthesis translate_off`). The 16-cycle shadow in which the TX side drops a release after a raise is
    derived and the port bench passed with a shadow as small as 4 cycles. A header is marked written one cycle
    before its last word reaches the slot, which relies on the session pipeline being longer. The loss window's
    merge was compared with the old logic by a SAT miter that is not part of the repository. The egress cap's
    rewritten level logic (1d50e4f) rests on the benches and scenarios, because a bounded equivalence check
    timed out. The restructured command take, grant and hold tests of `port_tx` (c1cef8c, 395a239) were
    compared with the earlier `port_tx` on random inputs (`tb/unit/port/equal.sh`), not proved equal, and its
    cancel answer no longer tests the request register, which no request fills while a cancel is pending.
    The crossbar's select ahead of its register (7494f8c) was compared with the crossbar of 3749359 in the same
    way (`tb/unit/reader/equal.sh`, run record TX crossbar select). Its slot, address and data outputs differ from
    that form in one cycle with valid low after a reset that falls while a grant is registered.
    The range reader's sequence check from registers (41b552b) was compared with the reader of aeaac12 under the
    reader testbench (`tb/unit/reader/reader_equal.sh`), every output in every cycle, and its record parser from
    registers (7c15bfc, a69fc52) with the reader of 8b445bc in the same way.
17. **Dropped releases.** A release that the hold rules drop leaves its holds to their 10 us deadline, which can
    cut continuation throughput on a port with frequent dropped or bucket-starved requests; not measured.
18. **Due allowance.** The due test allows 7 us (derived in the specification, First and continuation frames).
    A larger allowance keeps frames of smaller size limits waiting in their slot for up to about 6 us.
19. **Register writes during a frame.** The receive side's copies of PORT_MAC, SERVER_IP and UDP_PORTS are
    synchronized bit by bit, so a frame arriving during a write can be judged against a mix of old and new
    bits. The specification states this.
20. **Shared machine.** `tb/run.sh` and the unit runs build Verilator with their own job counts, whatever the
    make job count, and the FPGA form of the full-length runs simulated at about 200 s a millisecond on a loaded
    machine.
21. **Counter bank table and size.** The counter bank's 256 x 16 LFSR log table is a constant that synthesis
    puts in one DP16KD by its memory mapping choice, and nothing checks where it goes. The LFSR bound holds for
    at most 254 counters, which no elaboration check enforces (there are 144).
22. **Unit testbench seeds.** The reader unit testbench's random job mix for a given seed changes with RTL
    edits, so runs of different RTL versions with one seed are not comparable.
23. **nextpnr's hold analysis.** nextpnr 0.11.1 checks hold and prints each violation, and
    `scripts/pnr_summary.py` fails on any (`make hold-probe` shows both). For two clocks that it relates
    through a common source it applies the clock-to-clock delay with the sign reversed: on the probe it
    reports a violation where the launch clock is the late one and none where the capture clock is late. The
    design's clocks come from separate global buffers.
24. **Crossings into reset synchronizers.** `scripts/check_crossings.py` accepts crossings into the asynchronous
    reset of a reset synchronizer by its source attribute. Synthesis had merged equal synchronizers of different
    units, and the ports' time base copies and the cap links' grant bits, into single flip-flops whose loads
    spanned the die; since 8bbc058 they are kept apart (run record Place and route 14), which nothing but that
    record's placement shows.
25. **Reference model limits.** A request whose range reaches 2^64 - 1 makes the emulator send hundreds of
    frames and the checker reports wrong FIRST flags, so the sequence-wrap case leaves such requests out. The
    emulator sends every job to reader 0. The trace checker excuses a missing event when an entry of a
    higher-priority kind shares its microsecond. The checker judges the first-frame order only between
    qualifying requests, so a later request whose bucket was not full can overtake an earlier one unflagged.
26. **Netlist runs.** The netlist build leaves out the cap check, the domain reset watches and the bank
    arbiter's bound check, which reach into the RTL hierarchy, so it cannot run scenarios timed to a domain
    reset. It was not run with the DP16KD output register of ee313a4. The FPGA memory wrapper's output register
    option handles at most 1,024 words.
27. **Review findings still open.** The five changes made after the closure review were worked through against
    their sections (doc/design_review.rst, section Changes after the closure review). The crossbar's per-port
    capture (since replaced by the select ahead of its register), the SRAM link stages and the TX slot RAM register
    with the cap level logic showed no fault, and so did the three later changes worked through in the same way:
    the crossbar's select ahead of its register, the two-step time base decode and the range reader's sequence
    registers. Rows 38 to 40 are open: the start of a second first frame on one port is 0.30 us later than the
    specification states (limit about 980 wire bytes, not 1,015), size-limit datagrams read above the readout
    bound's first row (76.8 M words per second measured at the cap against 62.2 M), and a continuation that ends at
    its count takes 257 cycles against the 208 of the build allowance. The reset and synthesis changes of 8bbc058,
    the session engine's entry register on `port_up` and the registered full flag of the history banks (322be68)
    had no such review. The first-frame lists, the four TX slots with two continuations and the overlapped
    continuation search, the hold clock, the stale first frame's turn, the sequence carry and the ECC count rule
    were read against the specification at a420564, with two scenarios simulated; that reading did not cover the
    pacer, the timing wheel, the header writer or the whole reader. It found the stale builds' priority (mended in
    e8bc9e0, scenario `first_order_replace_chain`) and the interface document's hold count (mended in b48f1f5), and
    left the points of known issue 33. Row 37 (first frames beyond a queue of eight overtaken) describes the lists
    that replaced that queue, and row 36 (bursts of short first frames) the two first-frame turns. The two turns,
    the hand-off queue's age gate, the relisting after a TX reset and the free-slot rule for continuations
    (30f6229) were read against the specification at eb2c258, whose RTL is that of c5b0b22, apart from their
    writing, with the session bench's random case `turnstress` and probe scenarios: no fault was found in the
    turns, the age gate or the relisting, and the reading left the third first frame's slot wait and the checker's
    TX reset window of known issue 33. It read the session engine, scheduler and package in full and the parts of
    the datapath, `port_tx`, the range reader and the checker that these touch; it did not cover the pacer, the
    timing wheel or the interface document in full. The changes of 0c9c7f7 (kept first frames, first-frame dispatches of several ports in the pipeline, the exact
    count of waiting first frames and the reader released by S6) had no reading apart from their writing; the session
    bench's cases for them were written from their rules by a separate pass and are listed in known issue 31. The
    changes of fcc7706 (first frames kept until they start, the reader's budget cut, RX_ER from the preamble) were
    worked through against their sections (doc/design_review.rst, section First frames kept until they start,
    and the budget cut): rows 41 and 42, a provisioning that moves a session with a kept first frame, were mended
    in a54ea63, and rows 43 and 44 were document faults, mended. That reading covered the session engine, the
    reader, the header writer and the receive MAC's framing, and not the timing wheel, `port_tx`, the request
    parser or the Murphi models.
28. **Phase sweep on the FPGA form.** `hold_phase` and `hold_phase_full` were placed at 7196a38, where the FPGA
    form's first frame started 3.896 us after the request. It starts 4.000 us after it since the merge 437171b and
    4.016 us since 7474b14, so the last trial reaches only -0.120 us, and `hold_phase` misses its first step and
    `hold_phase_full` its first five on ports 1 and 3 (`runs/sim-sets.md`). Every other check of those runs
    passes. Port 3's steps fall on an 8 ns grid on the FPGA form, so more trials cannot reach its first step of
    `hold_phase_full`. The scenarios have not been changed. The specification's section The 10 us rule still
    gives the FPGA read lead figures of before 7474b14 (5.984 and 5.888 us against 6.008 and 5.920).
29. **ECC counts.** Counters 8 and 9 count a read's errors only when `frontier` had passed its word since the
    core reset when the read was granted (specification, section ECC). Errors in words written before the last
    core reset and not since are not counted. A write lost at a reset of the SRAM domain pauses all counting
    until `frontier` is a whole history past where it stood at the reset, which with the feed idle lasts until
    logging resumes. A version that left out only the lost words' addresses made the history unit's worst path
    (75.13 MHz out of context against 78.03) and is not in the design. The history bench's memories cannot hold
    bad power-up check bits, so only the FPGA form's top-level runs, whose SRAM model starts with random contents,
    test power-up words directly. `ecc_power_up_errors` expects exactly one count of each kind, which holds
    because no datagram's read lead reaches a planted word that it does not carry (28 words apart against a
    bound of 25), and `carry_recover` needs its TX reset to meet the datagram that crosses a multiple of 65,536,
    which it did in two to four of its four sessions.
30. **Clock gates.** The trace capture's state and input register, its setup registers and the MDIO master's
    shifter stand behind three gates (specification, section Clocks). The platform bench `clock_gate_tb`
    compares both cell libraries cycle by cycle, but nothing behind the capture gate is read while it is closed,
    so a flip-flop there that ignored its enable would change no output, and of that gate's planted faults only
    the reset one is caught, and only from one of four Verilator start states. The MDIO master's input
    synchronizer samples on housekeeping edges in the chip form and on core edges on the FPGA form, a difference
    that the bench keeps out by changing MDIO data at falling MDC edges only. `tb/unit/platform/lint.sh`, which
    no target runs, fails on `reset_sync`'s `TREE` parameter.
31. **Checks of the dispatch changes.** The session bench's due check judges a continuation at the microsecond in
    which its job is first offered, so a dispatch decided in the last cycle of a microsecond that was one
    microsecond early would pass, and only the case `single` dispatches continuations at the boundary of the rule.
    Its case `firstslot` counts held slots from jobs and the port's DONE and CANCELLED answers, which is exact only
    without discarded results, and its reader model builds every frame in a fixed time, so the younger first
    frame's lack of priority is judged by the top-level scenarios alone. The bench's cases pass in Verilator and
    Icarus (status table); `turnstress` runs 500 us in Icarus against 3,000 us in Verilator, one seed each, and
    does not judge how soon a freed turn is used. The Murphi session model was not
    updated for the lists, the overlapped continuation search or the two first-frame turns. The port script's full
    run reports the planted faults `cap_rogue` and `cap_priority` as "pattern not found", and
    `tb/unit/port/equal.sh` no longer applies, because `port_tx`'s behaviour changed.
32. **Points found in the documents.** The logging latency bound in the specification (1.2 us plus 26 ns per word)
    is derived from the RTL and checked by no test, and for a full 183-word record it exceeds the checker's 5 us
    log tolerance. A feed frame cut by a crossing reset before its first data word records a trace entry of kind 4
    whose word is 0. The receive side drops a frame with a byte other than 0x55 before its SFD without counting it.
33. **Points left by the reading of the dispatch changes.** A port samples whether a frame is on the wire
    (`hold_behind`) only when a hold is raised, so a continuation that starts between the raise and the request's
    last byte (84 to 92 ns) counts on that hold's clock although the 10 us rule leaves it out; no scenario shows a
    miss from it. The hand-off queue can present a younger continuation of a port before an older one, which was
    not shown to occur. A continuation beside waiting first frames leaves free slots for at most two of them, and
    nothing keeps a slot for a first frame that arrives after continuations hold them: when the frame under way
    and two continuations hold three of a port's four TX slots and A (full-size) and B (short) take the two turns
    and the last slot, C gets its turn at A's hand-off but its slot only when A's frame has left the wire, so C's
    build no longer overlaps A's wire time and counts. `first_slot_third_phase` (in CI) meets this at many
    phases and passes with longest counted waits of 8.516 us (ASIC form) and 9.152 us (FPGA form) at 0c9c7f7,
    1.484 and 0.848 us inside the rule (8.540 and 9.152 us at eb2c258); the arithmetic of the 10 us rule's section does not cover it. After
    a TX reset, the session of a first frame that was being built is back at its list's head but is dispatched
    only when that frame's stale result has been taken, so the port's first frames wait up to one build. The rule
    is waived after a TX reset only until the session's rate has refilled two frames (about 2 us for a 200-byte
    size limit at the top rate), so by arithmetic such a wait can reach about 6 to 8 us counted; this was not
    run. The checker cannot show a miss of that kind: its TX reset window runs from the reset's register write to
    its settle and reset tolerances after it, plus the two-frame refill (`ref/model.cpp`, `ref/checker.cpp`),
    which is wider than the specification's. These were found by reading, except the slot wait, which the
    scenario shows.
34. **Port drop sweep and slot entry 0 (design fault, not mended).** When a client port drops its sessions, the
    sweep over the slot entries moves its index on in the first cycle of the sweep if that cycle has `slow_phase`
    high, before the registered candidate of entry 0 (port 1, slot 0) has been offered, so that entry is never
    discarded by the entry sweep. A frame there that is in a reader or waits for its hand-off is then discarded
    only when the sweep over the sessions reaches its session, up to about 20 us later, and by then it can have
    been handed, started and charged after the drop. The session bench's case `keptdrop` shows it at one of the
    two cycle parities, in Verilator and Icarus; no top-level scenario was run for it. The fault dates from the
    entry sweep (2b60b6f) and is not mended at fcc7706, whose changes were limited to the first-frame and receive
    defects that it mends.
35. **First frames of many records that their buckets do not hold (10 us rule missed).** A first frame whose
    bucket does not hold it is cut at the record that takes it past its budget (specification, First and
    continuation frames), but its records within the budget still take the port's TX write path, one word per
    core cycle, and the port's later first frames wait for its result in dispatch order. A full-size frame of ten
    143-byte records is cut at the tenth and costs a later qualifying request about 2.6 us. At fcc7706
    `first_order_bucket_discard_records` (three such frames ahead) passes with 9.828 us counted (ASIC form) and
    9.896 us (FPGA form), and `first_order_bucket_discard_records_four` (four) fails on both forms: 12.428 to
    12.444 us and 12.512 to 12.528 us counted for a short first datagram, 16.028 to 16.044 us and 16.272 to 16.288
    us for a full-size one. It runs in `make sim-dispatch` and outside CI, a listed miss. The cut is the one
    attempt made. Meeting the rule needs the frame's wire bytes, or a bound that decides the bucket test, before
    the build, for example from the index's addresses of the frame's records, and was not tried.
36. **RX_ER across a one-byte gap.** `rgmii_rx` collects RX_ER from the first preamble byte on and clears it only
    in a cycle outside the frame with RX_DV low, so if RX_DV fell for a single byte between two frames, RX_ER in
    the first would make the second an FCS error too. Receive gaps are far longer than one byte, and no case
    covers it; it was found by reading.