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
make test                # what CI runs: lint, reference tests, scenarios, four-state run, synthesis, pack, pins, planted faults
make model               # the Murphi models, outside CI
make release             # full-size place and route on four seeds, crossings, bitstream, outside CI
```

`BUILD=dir` moves every build product; the default is `build/`. Each stage reruns when the content of its
inputs changes.

## Status

Figures below come from commit 0b55fa4 unless a row names another. Runs are recorded in `runs/`.

| item | state |
|---|---|
| Top-level scenarios, ASIC form (Verilator, reference checker) | all 15 CI-length scenarios pass: smoke, errors, gap, four_state, cap_all_ports, latency_full_load, pacing_empty_buckets, pacing_mixed_rates, pacing_one_port_burst, pacing_request_phase, reset_core, reset_rx, reset_sram, reset_tx, reset_usb |
| Top-level scenarios, FPGA form with the SRAM and PLL models | the same 15 pass (smoke, errors, reset_sram and the rest at 5a9731b, reset_core, reset_tx and smoke again at 0b55fa4) |
| Every frame bit for bit, session buckets, cap window, one start per TX cycle, 10 us rule | checked by the reference checker in each of those runs |
| Four-state run (Icarus, FPGA form, four_state) | no unknown control output after reset (`make four-state`) |
| Lint | both forms clean under Verilator `-Wall` (waivers in `lint.vlt`), yosys `read_slang` and Icarus |
| Unit testbenches | port, history, session engine, reader, platform: each passes its own regression and catches its planted faults |
| Protocol models | `make model` passes both Murphi models and their broken-rule runs (see the specification, Protocol models) |
| Pins | all 209 port bits placed in the planned banks with their I/O standards (`make pins`) |
| Synthesis and packing | synthesize and pack for the LFE5U-85F-8BG756 in CI |
| Planted faults | the four rows of `tests/mutations.tsv` (three RTL, one LPF) are caught, each by a scenario, unit or pin check; a drawn row whose fault did not build was removed and another drawn |
| CI | `.ci/run` on a clean clone with an empty HOME passed at commit a8c012d in 11 min 17 s |
| Full-size place and route | **not met**: logic is at 95% of the device and the design does not route (`runs/pnr-1.md`, `runs/pnr-2.md`) |
| Clocks | **not met**: no clock has been shown to close in the full design |
| Line coverage, netlist smoke test, full-length runs, four seeds, routed crossing bounds | **not run** at this commit (see the known issues) |

## Known issues

1. **Area.** The design synthesizes to 79,495 TRELLIS_COMB cells at commit 5132151, 95% of the device and
   53% above the requirements' estimate of 51,900 LUTs. Out-of-context figures per unit against the estimate:
   eight range readers and the crossbar 32,378 against 20,000, the session engine 11,689 against 7,500, five
   client ports and the cap about 12,000 against 12,000, the history unit about 5,300 against 5,500 (plus the
   SRAM controller). Two full placements have been made and neither routed (`runs/pnr-1.md`, `runs/pnr-2.md`).
   An exploratory run with six readers came to 69,595 cells, 83%, and did not route either, so area is not the
   only limit (`runs/pnr-3.md`). The readers' 64-bit
   sequence arithmetic, byte shifters and header selects and the session engine's wide slot and pipeline
   registers are the places to cut next.
2. **Timing.** No clock closes in the full design. After placement at commit 5132151 the estimates were far
   below target (see `runs/pnr-2.md`). Out of context: the history unit 71.5 to 73.7 MHz, the session engine
   67.9 and 72.4 MHz, one range reader 91.7 MHz, the crossbar 85.5 MHz (each against 67 MHz, 50 MHz plus a
   third), the crossing FIFO 275 MHz or better, the SRAM controller 163 to 187 MHz against an aim of 200 MHz
   (before the crossing FIFO change), and five client ports with the cap 148.6 and 121.4 MHz on clk_tx against
   167 MHz (121.4 MHz fails even 125 MHz).
3. **SRAM write-then-read overlap.** With the assumed data-sheet figures the FPGA keeps driving a write's data
   up to 2.77 ns into the SRAM's turn-on for the read that follows it in the same pair (doc/interface.rst,
   SRAM interface). The simulation models hide it, because ODDRX1F has no clock-to-pad delay in them. An idle
   cycle between a write and a read would cost the bandwidth that the requirement needs (600 against 625 MB/s),
   and moving the SRAM clock phase needs more input delay than DELAYG has. Not resolved.
4. **Two first frames on one port.** Two qualifying requests on one port 0.688 us apart cannot both start
   within 10 us when the first one's first frame is longer than about 1,070 wire bytes, because the second
   waits for the first on the wire. The specification records the arithmetic and counts the earlier first
   frame as a frame under way, as the checker does.
5. **Netlist smoke test.** `scripts/sim_netlist.sh` runs a scenario on the synthesized netlist under Icarus,
   but Icarus had not finished elaborating the 110 MB netlist after 45 minutes, so there is no result.
6. **Coverage.** `scripts/coverage.sh` measured 92.3% of the RTL's lines with the six CI scenarios and
   four_state on both forms, but on sources before the fixes of this commit, when those runs failed the
   checker. It has not been rerun on passing runs.
7. **Not run at this commit:** the full-length runs (`long_full`, `long_wrap`) on the RTL, place and route on
   four seeds, the routed crossing bounds (`scripts/check_crossings.py`, which needs a routed report), the
   bitstream, and `make model` after the latest RTL changes.
8. **Bank grants under load.** In reset_tx a reader waited 32 us for its SRAM reads (123 grants in about
   1,625 cycles of requests) while other readers were served. The latency checks pass, but the arbiter's
   fairness between continuation readers has not been examined.
9. **Due allowance.** The due test allows 4 us for a frame to be built, while a full-size frame now takes
   about 5.4 us from dispatch to start.
10. **Hold timing.** A request's hold reaches the TX side about three TX cycles after the request's last byte,
    so a continuation that starts in that gap is not held back.
11. **Counters.** Every counter lags its events by up to 146 core cycles (2.92 us), because the counter bank
    visits one counter per cycle. Port TX counters count frames reported done, so a frame cut by a TX reset is
    not counted.
12. **Protocol models.** The history model covers five records, two banks and one reader; the session model
    one session on one port. What they leave out is listed in the specification, Protocol models.
13. **Models of board parts.** The MDIO side has no PHY model (reads return ones), and the SRAM, USB bridge and
    RGMII figures are assumed from data-sheet classes, as listed in tb/README.md and doc/interface.rst.
