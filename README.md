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
make unit-header         # the header writer's unit testbench and planted faults, outside CI
make release             # full-size place and route on four seeds, crossings, bitstream, outside CI
```

`BUILD=dir` moves every build product; the default is `build/`. Each stage reruns when the content of its
inputs changes.

## Status

Figures below come from commit b3f9da4 (synthesis, placement and routing runs, whose RTL is that of c1d6bb8) and a1efd3c
(scenarios and unit runs, the same RTL as c1d6bb8) unless a row names another. Runs are
recorded in `runs/`.

| item | state |
|---|---|
| Top-level scenarios, ASIC form (Verilator, reference checker) | all 15 CI-length scenarios pass at a1efd3c: smoke, errors, gap, four_state, cap_all_ports, latency_full_load, pacing_empty_buckets, pacing_mixed_rates, pacing_one_port_burst, pacing_request_phase, reset_core, reset_rx, reset_sram, reset_tx, reset_usb |
| Top-level scenarios, FPGA form with the SRAM and PLL models | the five CI scenarios pass at a1efd3c (smoke, errors, reset_core, reset_sram, reset_tx), and all 15 pass in the coverage build of the same RTL (run at e9dd8c0) |
| Every frame bit for bit, session buckets, cap window, one start per TX cycle, 10 us rule | checked by the reference checker in each of those runs |
| Four-state run (Icarus, FPGA form, four_state) | no unknown control output after reset (`make four-state`, a1efd3c) |
| Lint | both forms clean under Verilator `-Wall` (waivers in `lint.vlt`), yosys `read_slang` and Icarus |
| Unit testbenches | port, history (`ci` mode), session engine, reader, header writer (`make unit-header`), platform: each passes its own regression and catches its planted faults; the session engine, reader and header writer runs at a1efd3c, the others at earlier commits; the history unit's full mode has three failing cases (known issue 14) |
| Protocol models | `make model` passes both Murphi models and their broken-rule runs at 5e1f0b4 (see the specification, Protocol models) |
| Pins | all 209 port bits placed in the planned banks with their I/O standards (`make pins`) |
| Synthesis and packing | 55,440 TRELLIS_COMB (66%), 31,943 TRELLIS_FF, 159 DP16KD, 667 TRELLIS_RAMW at b3f9da4 (`runs/pnr-10.md`), against 58,424 (69%) at bbc5c53; in CI |
| Planted faults | the four rows of `tests/mutations.tsv` (three RTL, one LPF) are caught, each by a scenario, unit or pin check; a drawn row whose fault did not build was removed and another drawn, and row 2 follows its line into the history store |
| CI | `.ci/run` on a clean clone with an empty HOME passed at commit d17a0fe in 12 min 48 s and at 71e1507 in 12 min 47 s (and at bbc5c53 in 12 min 59 s) |
| Full-size place and route | **routed, timing not met**: `make pnr-seeds` at b3f9da4 places and routes the whole design on all four seeds (187 to 389 router2 iterations, 13 to 17 minutes of routing each), and router1's legality check passes; nextpnr then ends with timing errors, so `make pnr` fails (`runs/pnr-10.md`); the configuration of seed 4 packs into a bitstream |
| Clocks | **not met**: seed 4 (committed) reaches clk_core 33.6 MHz (target 50), clk_sram 102.9 (150), clk_tx 49.6 (125), rgmii_rxc 120.8 to 148.3 (125, two of six missed) and usb_clkout 135.9 (60); no seed meets clk_core, clk_sram or clk_tx; no hold violation reported (known issue 2) |
| Line coverage | 95.5% of the RTL's lines with coverage points (3,532 of 3,700; the header writer 100%, the range reader 94.3%) and 97.1% of the cell libraries', from all 15 scenarios on both forms with the RTL of c1d6bb8 (run at e9dd8c0), every run passing the checker (`scripts/coverage.sh --require 90`); Verilator puts no points on continuous assignments |
| Routed crossing bounds | seeds 4 (committed) and 3: every crossing ends in a synchronizer and is within its bound (81 synchronizer instances, `scripts/check_crossings.py` with the netlist); **not met** on seeds 1 and 2, where SRAM bank 0's command FIFO crossing exceeds its 6.67 ns bound (known issue 25) |
| Netlist smoke test, full-length runs | **not run** at this commit (see the known issues) |

## Known issues

1. **Area.** The design synthesizes to 55,440 TRELLIS_COMB cells at commit b3f9da4, 66% of the device and 6.8%
   above the requirements' estimate of 51,900 LUTs (58,424 at bbc5c53, 59,279 at f7cf988, 79,495 at 5132151).
   By unit (`runs/pnr-10.md`), the client ports (15,260 against 14,400), the session engine with its parser and
   table (6,500 against 4,000), the history wrapper with the SRAM controller (4,249 against 2,500) and the host
   side with the logic that synthesis names after no unit (5,101 against 2,000) are above their estimates, and
   the readers with the crossbar and the header writer (19,396 against 20,000) are below. Block RAMs are 159
   against 144, seven of them for the header writer's job fields. The design routes since the header words moved
   from the readers into one header writer and router2's history weight was lowered to 0.1 with a present weight
   growing by 1.05 an iteration. Before, the overuse levelled off at about 1,200 to 5,000 wires, whatever the
   weights (`runs/pnr-8.md` to `runs/pnr-10.md`).
2. **Timing.** No seed meets clk_core, clk_sram or clk_tx, and each seed misses one to three of the six RX
   clocks (`runs/pnr-10.md`, b3f9da4). Best figures over the four seeds, against their targets: clk_core 35.7 MHz
   (50), clk_sram 102.9 (150), clk_tx 50.8 (125), the RX clocks 106.7 to 148.3 (125). The worst paths of seed 4:
   clk_core 29.7 ns from a reader's first-frame priority through `ix_req_priority` to the crossbar's urgent
   choice and grant and the header writer's word load, three units in one cycle because the crossbar's grant is
   combinational; clk_tx 20.2 ns from the synchronized microsecond count `now_us_tx` through a port's TX load
   decision to the egress cap's first-frame choice; clk_sram 9.7 ns on the SRAM controller's `issue_select`,
   8.3 ns of it wire; rgmii_rxc[3] 8.3 ns in the RX field extractor's frame end and register enables. Every path
   is mostly wire, and the placer does not weigh timing (`--no-tmdriv`). A timing-driven placement of seed 4
   estimated clk_core 42.8, clk_tx 67.4 and clk_sram 96.1 MHz after placement, but router2 did not finish it in
   1,070 iterations (lowest 5 overused wires, `runs/pnr-10.md`). Out of context (earlier commits) the units reached: the history unit 76.2 to 77.6 MHz, the
   session engine 72.2 and 72.4, one range reader 84.2 and 87.1 (c1d6bb8), the header writer 109.7, the crossbar
   103.0 and 113.0 (9573908, before the header writer became its ninth source), the counter bank 117.9 to 121.5 (each against 67 MHz), five client ports with the cap 136.6 to
   146.3 MHz on clk_tx against 167, and the SRAM domain 180.4 to 188.2 MHz against 200. This is the first routed
   run, and so the first attempt at each clock.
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
7. **Not run at this commit:** the full-length runs (`long_full`, `long_wrap`) on the RTL and the netlist smoke
   test. The bitstream was packed from the configuration that nextpnr wrote before it ended with its timing
   errors, and is not a release.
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
20. **Shared machine.** `tb/run.sh` builds Verilator with `-j $(nproc)`, `tb/unit/reader/run.sh` with
    `-j 3` and `tb/unit/session/run.sh` with `-j 8`, whatever the make job count.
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
    their valid signal is low now carry other values than before. The header word logic has since left the
    reader (known issue 27).
25. **Crossings into the reset synchronizers.** The routed design of seed 4 has 14 crossings that end at the
    asynchronous reset (LSR) of a reset synchronizer stage: the TX, SRAM and USB reset synchronizers of the
    clock and reset unit, named `u_reset_*`, and a stage of the USB bridge's FIFO reset synchronizers that
    synthesis merged with its twin and named after the net it drives (`rsp_up`). `scripts/check_crossings.py`
    knew synchronizers by name only and failed on them. It now also takes the netlist given to nextpnr and
    accepts a crossing into the LSR of a flip-flop whose source attribute is `lib/fpga/reset_sync.sv`, and it
    passes on seeds 4 and 3 with 81 synchronizer instances, all within their bounds (6f95df1; it fails on a
    report with such a crossing moved to another flip-flop). On seeds 1 and 2 the crossing of SRAM bank 0's
    command FIFO from clk_core to clk_sram takes 7.17 and 6.86 ns of routed delay against its bound of 6.67 ns
    (one clk_sram period), so the check fails there (6.09 ns on seed 4).
26. **Header writer.** One header writer writes the eight header words of every frame, one header every eight
    cycles. At the cap, datagrams of the minimum 86 wire bytes come one every 8.6 cycles, so the margin is 7%.
    Header words always ask for the write path with priority, so a first frame's words are slowed by 8 cycles
    for each continuation header of its port written meanwhile, and a full-size first frame starts about 366
    cycles (7.3 us) after its request in the worst case worked through in the specification (section The 10 us
    rule). The reader's row of that budget assumes the reader's 17 cycles of overhead as before; in
    `latency_full_load` the longest counted wait rose from 5.189 to 5.309 us. The header writer takes UDP_PORTS
    of the cycle before a word's transfer, where the reader took that of the cycle before it queued the word;
    they differ only if the register is written while the word waits. Its output registers other than
    `txw_valid` have no reset and are X until the first header. Its unit testbench (`make unit-header`, about six
    minutes) is not part of CI; it models the crossbar and the session engine instead of instantiating them,
    drives data results with reason 0 only, cannot tell the result's copies of session, port and slot from the
    job's, and shows the RAM's undefined same-address read only in its Icarus run.
27. **Range reader result.** The header fields of the reader's result are checked by its unit testbench against
    the testbench's model of the datagram. `tail` is undefined for a status datagram, whose frame ends before it,
    and is checked for data datagrams only. After a rebuilt record fails its check with LOST, `urgent` keeps the
    record's priority rather than the status frame's, and after an ECC error drops an open record `urgent` can
    read low although the frame fits, which the testbench cannot check. The removal of the header logic was
    compared with the previous reader in lock step (six seeds of 4,000 jobs, identical while slots accept every
    cycle) by a harness that is not part of the repository, not by a proof.
