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

Figures below come from commit bbc5c53 (synthesis, placement and routing runs) and f7cf988 (scenarios) unless a row names another. Runs are
recorded in `runs/`.

| item | state |
|---|---|
| Top-level scenarios, ASIC form (Verilator, reference checker) | all 15 CI-length scenarios pass at f7cf988: smoke, errors, gap, four_state, cap_all_ports, latency_full_load, pacing_empty_buckets, pacing_mixed_rates, pacing_one_port_burst, pacing_request_phase, reset_core, reset_rx, reset_sram, reset_tx, reset_usb |
| Top-level scenarios, FPGA form with the SRAM and PLL models | the five CI scenarios pass at f7cf988 (smoke, errors, reset_core, reset_sram, reset_tx), and all 15 pass in the coverage build of 09e3c9c |
| Every frame bit for bit, session buckets, cap window, one start per TX cycle, 10 us rule | checked by the reference checker in each of those runs |
| Four-state run (Icarus, FPGA form, four_state) | no unknown control output after reset (`make four-state`, f7cf988) |
| Lint | both forms clean under Verilator `-Wall` (waivers in `lint.vlt`), yosys `read_slang` and Icarus |
| Unit testbenches | port, history (`ci` mode), session engine, reader, platform: each passes its own regression and catches its planted faults; the history unit's full mode has three failing cases (known issue 14) |
| Protocol models | `make model` passes both Murphi models and their broken-rule runs at 5e1f0b4 (see the specification, Protocol models) |
| Pins | all 209 port bits placed in the planned banks with their I/O standards (`make pins`) |
| Synthesis and packing | 58,424 TRELLIS_COMB (69%), 33,545 TRELLIS_FF, 152 DP16KD, 667 TRELLIS_RAMW at bbc5c53 (the placement log of `runs/pnr-9.md`), against 59,279 (70%) and 34,308 at f7cf988; in CI |
| Planted faults | the four rows of `tests/mutations.tsv` (three RTL, one LPF) are caught, each by a scenario, unit or pin check; a drawn row whose fault did not build was removed and another drawn, and row 2 follows its line into the history store |
| CI | `.ci/run` on a clean clone with an empty HOME passed at commit bbc5c53 in 12 min 59 s, with two place-and-route runs beside it on the machine (and at ede4922 in 12 min 4 s) |
| Full-size place and route | **not met**: the design is placed at 69% of the device and does not route. With the flow's settings (static placer without timing weights, router2's alternate weights, a bounding box margin of 8) the overuse of f7cf988 moved around 5,000 wires after 70 to 106 iterations (lowest 4,600, seed 4), and the netlist of bbc5c53 on seed 4 is 5 to 22% lower at the same iteration (seed 1 about the same); pushed by a growing present-congestion weight it reaches 2,769 overused wires (bbc5c53, seed 4, 17th iteration) against 5,681 for f7cf988, and then turns back up (`runs/pnr-9.md`); no routed timing, crossing bounds or bitstream exist |
| Clocks | **not met**: no clock has been shown to close in the full design |
| Line coverage | 95.2% of the RTL's lines with coverage points (3,383 of 3,554) and 97.1% of the cell libraries', from all 15 scenarios on both forms at 09e3c9c, every run passing the checker (`scripts/coverage.sh --require 90`); Verilator puts no points on continuous assignments |
| Netlist smoke test, full-length runs, four seeds, routed crossing bounds | **not run** at this commit (see the known issues) |

## Known issues

1. **Area and routing.** The design synthesizes to 59,279 TRELLIS_COMB cells at commit f7cf988, 70% of the
   device and 14% above the requirements' estimate of 51,900 LUTs (79,495 at commit 5132151, 63,134 at
   6c66560). The range readers (2,720 positions each when synthesized alone at 97cc23e, 2,779 at f7cf988,
   against 2,500) are the largest unit above its estimate. The design does not route. With the static placer and router2's alternate weights
   the overuse levels off at about 13,300 to 14,300 wires after 25 to 45 iterations (seeds 2 and 3, lowest
   13,334 at f7cf988), while router2's default weights turn back up at about 21,000 after eight iterations, and
   the analytic placer does worse than the static one (`runs/pnr-8.md`). The overuse lies in one region where
   the readers are placed. The readers carry 38% of it and the request parser, where the five ports' request
   descriptors met in one multiplexer, had the highest overuse per cell. The descriptors now reach the parser
   in 56-bit beats (280 data bits from the five ports instead of 1,105, and the trace's own request
   multiplexer is gone) at a cost of 145 TRELLIS_COMB (`runs/synth-request-beats.md`). Its effect on routing is given
   below. Router1, small placement
   regions (the placers did not finish their first iteration) and a screen over the whole device did not
   help. Single-unit synthesis figures move by up to 5% with ABC's choices, so small changes were judged by
   averages.

   Placed without timing weights and routed with a router2 bounding box margin of 8 tiles, the overuse no
   longer levels off at 13,300 but moves around 5,000 wires after 70 to 106 iterations (f7cf988, seeds 1 and 4,
   four hours each). A present-congestion weight that grows each iteration reaches about 5,700 within 15
   iterations and then turns back up at every growth rate tried. With the request descriptors in beats and the
   reader cuts of bbc5c53 (58,424 TRELLIS_COMB), the lowest count of that run fell to 2,769 on seed 4, the ports
   and the session engine nearly left the congestion map, and the readers (46%), the done and job buses
   between the readers and the session engine (24%) and the TX crossbar (11%) hold the rest (`runs/pnr-9.md`).
   Seeds differ widely. Seed 1 had about a third more overuse than seed 4 on the new netlist, and more on the
   old one too, so the committed seed (`fpga/seed`) is now 4.
2. **Timing.** No clock closes in the full design, and no routed figures exist. After the static placement of
   commit 192dfef (seed 1) the estimates were clk_core 37.0, clk_sram 100.9, clk_tx 67.5, rgmii_rxc 96.5 to
   173.3 and usb_clkout 164.7 MHz (`runs/pnr-8.md`). Out of context: the history unit 76.2 to 77.6 MHz, the
   session engine 72.4 and 72.2 MHz (0b7879d, seeds 1 and 2), one range reader 83.1 and 89.0 MHz (97cc23e, seeds 1 and 2), the crossbar
   103.0 and 113.0 MHz (9573908, seeds 1 and 2), the counter bank 117.9 to 121.5 MHz (8ae5065), each against
   67 MHz (50 MHz plus a third), one client port 172.7 MHz on clk_tx, five client ports with the cap 136.6 to
   146.3 MHz on clk_tx against 167 MHz (limited by the TX-side reset synchronizers of the crossing FIFOs, which
   synthesis merges into one heavily loaded flip-flop, and the CRC update), and the SRAM domain 180.4 to 188.2
   MHz against an aim of 200 MHz (reset fanout and the crossing FIFO pointers). The clk_tx estimate in the
   full design is about half of the unit figures, so the TX paths between the ports, the cap and the crossing
   FIFOs across the device are the first to examine once the design routes. The flow's placer no longer weighs timing (`runs/pnr-9.md`), which may
   cost frequency once the design routes.
3. **SRAM write-then-read overlap.** With the assumed data-sheet figures the FPGA keeps driving a write's data
   up to 2.77 ns into the SRAM's turn-on for the read that follows it in the same pair (doc/interface.rst,
   SRAM interface). The simulation models hide it, because ODDRX1F has no clock-to-pad delay in them. An idle
   cycle between a write and a read would cost the bandwidth that the requirement needs (600 against 625 MB/s),
   and moving the SRAM clock phase needs more input delay than DELAYG has. Not resolved.
4. **Two first frames on one port.** Two qualifying requests on one port 0.688 us apart cannot both start
   within 10 us when the first one's first frame is longer than about 1,060 wire bytes, because the second
   waits for the first on the wire. The specification records the arithmetic and counts the earlier first
   frame as a frame under way, as the checker does.
5. **Netlist smoke test.** `scripts/sim_netlist.sh` runs a scenario on the synthesized netlist under Icarus,
   but Icarus had not finished elaborating the 110 MB netlist after 45 minutes, so there is no result.
6. **Coverage.** The lines never executed are listed in the coverage summary. The lowest files are
   `mdio_master.sv` (54.9%, the scenarios issue no MDIO read) and `trace_capture.sv` (56.0%, few trigger
   modes are exercised). `scripts/coverage.sh` reports a figure even when a run fails the checker, so the
   figure counts only together with the per-run verdicts that its summary lists.
7. **Not run at this commit:** the full-length runs (`long_full`, `long_wrap`) on the RTL, a routed design on
   four seeds, the routed crossing bounds (`scripts/check_crossings.py`, which needs a routed report) and the
   bitstream.
8. **Bank grants under load.** In reset_tx a reader waited 32 us for its SRAM reads (123 grants in about
   1,625 cycles of requests) while other readers were served. The latency checks pass, but the arbiter's
   fairness between continuation readers has not been examined.
9. **Due allowance.** The due test allows 4 us for a frame to be built, while a full-size frame now takes
   about 5.5 us from dispatch to start.
10. **Hold timing.** A request's hold reaches the TX side about three TX cycles after the request's last byte,
    so a continuation that starts in that gap is not held back.
11. **Counters.** Every counter lags its events by up to 146 core cycles (2.92 us), because the counter bank
    visits one counter per cycle. Port TX counters count frames reported done, so a frame cut by a TX reset is
    not counted.
12. **Protocol models.** The history model covers five records, two banks and one reader; the session model
    one session on one port. What they leave out is listed in the specification, Protocol models.
13. **Models of board parts.** The MDIO side has no PHY model (reads return ones), and the SRAM, USB bridge and
    RGMII figures are assumed from data-sheet classes, as listed in tb/README.md and doc/interface.rst.
14. **History unit, full mode.** Three Icarus runs of the FPGA form in `tb/unit/history/run.sh` full mode
    (saturate, reset, sram-reset) fail with DQ contention reported by the SRAM model. They fail the same way at
    commit 2ae77de, and look like the write-then-read overlap of known issue 3. CI runs the `ci` mode, which
    leaves them out.
15. **Collisions in two-port RAMs.** A read of the word being written returns X in both cell libraries, and
    every scenario passes with that model. The scenarios exercise such collisions only in the pacer's bucket
    RAM, the scheduler's merge RAM and the flags RAM (counted in smoke, latency_full_load and reset_core), so
    other memories are covered by reasoning alone.
16. **Initialization instead of reset.** The scheduler's word summaries and round-robin pointers are distributed
    RAM cleared by the 1,024-cycle initialization that follows every core reset, and several session engine
    RAMs (slot frame fields, the session copy, the bypass records) are read only for entries written since the
    reset. This is exact because initialization always follows a reset. Only the range reader's state, epoch,
    rebuild flag, done_valid, output queue count, read counts and counter steps have a reset
    (`runs/synth-reader.md`), so after a core reset its outputs driven from them show old values
    while their valid signals are low.
17. **Sequence wrap.** When the newest sequence number is 2^64 - 1, the feed logger accepts every sequence
    number, where the specification's sequence rule drops those at or below newest.
18. **Loss window.** If resets of the SRAM domain follow each other less than a history apart, the loss window
    never expires, and once its start lies more than 2^25 bytes behind the frontier its distance wraps and the
    LOST test misjudges records.
19. **TX slot after a core reset.** `port_tx` accepts a descriptor into a slot that is still sending, which can
    happen after a core reset because the core no longer knows what the TX side is sending. The new frame is
    then lost when the old frame's DONE frees the slot.
20. **Shared machine.** `tb/run.sh` builds Verilator with `-j $(nproc)` and `tb/unit/reader/run.sh` with
    `-j 4`, whatever the make job count.
21. **Counter bank table and size.** The counter bank's 256 x 16 LFSR log table is a constant that synthesis
    puts in one DP16KD by its memory mapping choice (a 256 x 8 table built the same way went to 316 LUT4), and
    nothing checks where it goes. The LFSR bound holds for at most 254 counters, which no elaboration check
    enforces (there are 144).
22. **Unit testbench seeds.** The reader unit testbench's random job mix for a given seed changes with RTL
    edits that leave every port cycle the same, so runs of different RTL versions with one seed are not
    comparable. The crossbar testbench checks fairness bounds, not the exact round-robin order. The order of
    the crossbar of 9573908 was shown equal to the previous one by an equivalence run that is not part of the
    repository.
23. **Request path.** A request descriptor passes from its port to the request parser in four beats, so the
    request path is four cycles longer and the parser takes one descriptor every five cycles, 38% above the
    rate of five ports that receive request frames back to back. In the session unit's `first` case the
    slowest first dispatch came 35 cycles after the descriptor was taken (its bound is 40), because a
    continuation dispatch already in the pipeline went first. The 10 us budget's parser row of 29 cycles is
    the usual figure, not a bound. By reading the RTL (no test covers it), a descriptor that its port still
    holds when port_up falls stays in the port's register and is served once the port is back, although the
    specification serves only requests from frames that start after the RX domain's release. It needs the
    parser to leave the descriptor for the 2 us in which the RXC monitor decides, which it normally takes
    within 25 cycles.
24. **Range reader equivalence.** Of the three reader cuts of `runs/synth-reader.md`, only the removal of
    resets was proven equal to the previous reader (yosys `equiv_induct` with reset released). The removal of
    the header word and cursor registers was checked by running the new reader in lock step with the old one in
    the unit testbench (six seeds, 4,000 jobs each, no difference on any port), not by a proof, and the
    lock-step and equivalence scripts are not part of the repository. Output fields that nothing samples while
    their valid signal is low now carry other values than before. The shared sequence adder now also feeds the
    record check, so its nets carry more of the overuse, and the header word multiplexer and the output word
    remain the readers' most congested nets.
