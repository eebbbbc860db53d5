# Scenario sets outside CI at 7058953

The five scenario sets that CI leaves out were run on 7058953 in the order `sim-reset`, `sim-host`,
`sim-closure`, `sim-lead`, `sim-burst`, each as `make -k -j2 BUILD=<dir> <set>` from one build directory, so
the testbench of each form was built once, in the first set. `tb/run.sh` builds Verilator with `nproc` jobs,
so the runs were made with `OMP_NUM_THREADS=1`, which `nproc` honours, to keep within two jobs on the shared
machine. Every scenario is judged by `retx_ref check` of the same commit. The sets had last run at dc9711f (reset
and host), 7196a38 (closure), 834bff4 (read lead) and 27c8c0f (burst).

## Results

Every figure below is from 7058953. A counted wait is the checker's longest counted wait of the 10 us rule.

| set | scenario | ASIC form | FPGA form | earlier run |
|---|---|---|---|---|
| sim-reset | reset_core | pass, 4.492 us | pass, 4.776 us | both pass (dc9711f) |
| sim-reset | reset_rx | pass, 5.494 us | pass, 5.762 us | both pass (dc9711f) |
| sim-reset | reset_sram | pass, 4.492 us | pass, 4.776 us | both pass (dc9711f) |
| sim-reset | reset_tx | pass, 5.396 us | pass, 5.656 us | both pass (dc9711f) |
| sim-reset | reset_usb | pass, 5.132 us | pass, 5.480 us | both pass (dc9711f) |
| sim-host | ecc | pass, 5.412 us | pass, 5.600 us | both pass (dc9711f) |
| sim-host | mdio | pass, 4.757 us | pass, 5.041 us | both pass (dc9711f) |
| sim-host | trace_capture | pass, 2.652 us | pass, 3.000 us | both pass (dc9711f) |
| sim-host | counters | pass, 5.517 us, cap window 51,274 B | pass, 5.721 us, cap window 51,274 B | both pass (dc9711f) |
| sim-host | trace_wrap | pass, 2,660 requests, 2.492 us | pass, 2,630 requests, 2.976 us | both pass (dc9711f) |
| sim-closure | hold_phase | pass, 3.837 us, 49 of 49 steps on each port | **fail, phase sweep 48 of 49 steps on ports 1 and 3**, 4.017 us | both pass (7196a38) |
| sim-closure | hold_phase_full | pass, 3.837 us, 145 of 145 steps | **fail, phase sweep 140 of 145 steps on ports 1 and 3**, 4.017 us | both recorded as passing (7196a38) |
| sim-closure | replace_round_trip | pass, 3.836 us | pass, 4.016 us | both pass (7196a38) |
| sim-closure | cap_slot_refill | pass, 5.516 us, 33 continuations under holds | pass, 5.696 us, 51 continuations under holds | both pass (7196a38) |
| sim-lead | latency_count_end | pass, 5.533 us | pass, 6.001 us | ASIC form passes (834bff4), FPGA form not run |
| sim-lead | latency_logger_phase | pass, 5.693 us | pass, 6.008 us | 5.693 and 5.984 us (834bff4) |
| sim-lead | latency_logger_idle | pass, 5.597 us | pass, 5.920 us | 5.597 and 5.888 us (834bff4) |
| sim-burst | first_burst | fail (10 us), 3 of 120 late, 10.784 us | fail (10 us), 15 of 120 late, 15.392 us | the same figures (27c8c0f) |
| sim-burst | first_burst_ports | pass, 5.874 us | pass, 7.418 us | the same figures (27c8c0f) |
| sim-burst | first_burst_refill | fail (order), 5.874 us | fail (order), 6.038 us | the same figures (27c8c0f) |
| sim-burst | early_end | pass, 5.117 us, readout check passes | pass, 5.441 us, readout check passes | both pass (27c8c0f) |

Every bucket, cap window, one-start, hold and frame-content group passed in every scenario, and no testbench
reported an error. The largest 100 us cap window was 51,274 of 51,538 bytes (counters).

| set | scenarios | wall time |
|---|---|---|
| sim-reset | 10, with the reference model and both testbench builds (about 6 minutes on one job each) | 870 s |
| sim-host | 10, trace_wrap alone 3,065 s on the FPGA form | 3,214 s |
| sim-closure | 8, hold_phase_full alone 1,128 s on the FPGA form | 1,766 s |
| sim-lead | 6 | 438 s |
| sim-burst | 8 | 301 s |

The machine was shared with place and route runs, with a load of 5 to 9 on 15 cores.

## Phase sweep of hold_phase on the FPGA form

hold_phase and hold_phase_full fail only their phase sweep group on the FPGA form. Every hold, latency and
bucket group passes, so no rule of the design is broken, but the scenarios no longer place a request in the
first steps of the sweep:

```
FAIL phase sweep: port 3, 140 of 145 steps of 8 ns from -0.160 us to 1.000 us after the last byte, 140 requests, 132 of them ahead of the busy session's next continuation
  5 steps without a request, from -0.160 us, -0.152 us, -0.144 us, -0.136 us, -0.128 us
```

A request's step is the time from its last byte to the end of the frame that is on the wire at its header,
160 ns before the last byte. Each trial moves the request 24 ns (8 ns in hold_phase_full) later against the
busy session's 868-byte first frame, so the step falls with every trial and only the last trials reach the
lowest steps. That first frame starts 4.016 us after its request's last byte on the FPGA form and 3.836 us in
the ASIC form. In the last trial the FPGA form reaches -0.120 us on port 3 and -0.119 us on port 1, while the
ASIC form reaches -0.156 and -0.155 us before its last trials. The sweeps were placed at 7196a38, where the
first frame started 3.896 us (FPGA) and 3.732 us (chip) after the last byte.

The start moved later in two steps. It was measured at each commit with a copy of hold_phase cut to five
trials (not kept in the repository), and the full scenarios were run where the table names them.

| commit | FPGA form, first frame start | ASIC form, first frame start | FPGA hold_phase | FPGA hold_phase_full |
|---|---|---|---|---|
| 7196a38 (branch of the sweep scenarios) | 3.896 us | 3.732 us | pass, lowest step -0.144 us | port 3 fails, 144 of 145 steps |
| 437171b (their merge) | 4.000 us | | fail, 48 of 49 steps | |
| a1e9eb9 | 4.000 us | | fail, 48 of 49 steps | fail, 142 of 145 steps |
| 7474b14 | 4.016 us | | fail, 48 of 49 steps | |
| 7058953 | 4.016 us | 3.836 us | fail, 48 of 49 steps | fail, 140 of 145 steps |

The first 104 ns came with the RTL that the merge brought to the branch, the closure changes made on the main
line since the branch began, which were not separated further. The ASIC form moved by the same 104 ns between
7196a38 and 7058953. The FPGA form has therefore failed hold_phase since the merge, where the set was not run.
The last 16 ns come from 7474b14, which passes the SRAM controller's address and control outputs through two
link registers (`sram_nobl_ctrl`, `history_banks_fpga`), so every read reaches the SRAM two `clk_sram`
cycles (13.3 ns) later. The ASIC form has no such stages.

hold_phase_full fails on port 3 even at 7196a38. Port 3's steps fall on whole multiples of 8 ns on the FPGA form
(port 1's lie 1 ns off, down to -0.159 us at 7196a38), and a frame that ends exactly at the header is not on
the wire, so the first step, -0.160 to -0.152 us, cannot be reached on that port however many trials run. One
more trial would cover hold_phase again, and five more would cover port 1 of hold_phase_full. The scenarios
were not changed.

## Read lead scenarios

The ASIC form gives the figures that the specification states (section The 10 us rule) for
latency_logger_phase and latency_logger_idle, 5.693 and 5.597 us. The FPGA form gives 6.008 and 5.920 us
against the 5.984 and 5.888 us stated, so the two are 0.088 us apart instead of 0.096 us. At 1b1981e, before the
merge of 7474b14, the FPGA form gave the stated 5.984 and 5.888 us, and at that merge (e3ea105) 6.008 and
5.920 us, so the SRAM link stages account for the change. latency_count_end passes on both forms.

## Burst scenarios

first_burst, first_burst_ports and first_burst_refill give the figures of 27c8c0f on both forms to the
nanosecond (run record First-frame order under line-rate request bursts). first_burst fails the 10 us rule in
its burst of one-record data datagrams, 3 of 120 requests on the ASIC form (10.244 to 10.784 us counted) and
15 of 120 on the FPGA form (10.396 to 15.392 us). first_burst_refill fails the first-frame order on port 1:

```
  port 1: first frame of session 32 request id 202 at 595.227 us goes ahead of session 0 request id 201 at 596.187 us, which had 3 earlier first frames not started at its last byte
```

The FPGA form starts the two frames at 595.391 and 596.351 us.

## Not run

The full-length runs, the netlist run, the unit testbenches, `make model`, `make mutant-unit` and the CI
stages were not run at 7058953. The scenarios at the earlier commits of the table were run with the testbench
and file lists of those commits and the scenario files and checker of 7058953.

## 353fd73

The five sets ran again at 353fd73, which adds the global buffers of d88116e, the SRAM reset copies of
77defc3 and the cap's flat choice of 74fcd68, in the same way (`make -k -j3`, `OMP_NUM_THREADS=1`, one build
directory), in 466, 3,791, 1,455, 395 and 252 s. Every scenario gives the result and the longest counted wait
of the table above on both forms, to the nanosecond: the same passes, the FPGA form's phase sweeps of
`hold_phase` and `hold_phase_full` fail with 48 of 49 and 140 of 145 steps on ports 1 and 3, `first_burst`
fails the 10 us rule (10.784 and 15.392 us) and `first_burst_refill` the first-frame order on both forms. The
reset copies delay the release of the FPGA form's SRAM controller and data parts by one to three SRAM cycles,
which no figure shows. 7561723, which changes only which reset the SRAM link registers' service flag takes,
has not run the sets.

## c385a96

The five sets ran at c385a96 (the core-reset copies of b08932d and the SRAM and TX synchronizers' core
flip-flops) on a clean clone in the same way, in 651, 3,606, 1,537, 403 and 263 s, beside four
place-and-route runs. Every scenario again gives the result and the longest counted wait of 353fd73 on both
forms: `sim-reset`, `sim-host` and `sim-lead` pass (`latency_logger_phase` and `latency_logger_idle` 5.693 and
5.597 us on the ASIC form, 6.008 and 5.920 us on the FPGA form), `sim-closure` fails only the FPGA form's phase
sweeps (48 of 49 and 140 of 145 steps on ports 1 and 3), `first_burst` fails the 10 us rule (10.784 and
15.392 us) and `first_burst_refill` the first-frame order on both forms. The SRAM and TX domain resets now
follow a request two core cycles later than before, which no figure shows; the five domain reset scenarios
pass on both forms.

## 2d21ee6

The five sets and `make sim-dispatch`'s `first_order_discard` ran at 2d21ee6 (the first-frame lists, four TX
slots with two continuations per port, the hold clock, the stale first frame's turn, the sequence carry, the ECC
count rule and the clock gates) in one build folder of the main checkout, with `make -k -j4` for `sim-reset`,
`sim-closure`, `sim-burst` and `sim-lead` and `make -k -j2` for `sim-host`, beside CI and unit runs.

| set | ASIC form | FPGA form |
|---|---|---|
| `sim-reset` | all five pass | all five pass |
| `sim-host` | all five pass, `trace_wrap` included | all five pass, `trace_wrap` included |
| `sim-lead` | pass: 5.557, 5.708 and 5.612 us (`latency_count_end`, `latency_logger_phase`, `latency_logger_idle`) | pass: 6.017, 6.016 and 5.936 us |
| `sim-closure` | all four pass | `replace_round_trip` and `cap_slot_refill` pass; `hold_phase` 47 of 49 and `hold_phase_full` 137 of 145 phase sweep steps on ports 1 and 3 |
| `sim-burst` | all four pass; `first_burst` 9.769 us, `first_burst_ports` 5.240 us, `first_burst_refill` 1.692 us counted | `first_burst` fails, 13 of 120 requests over 10 us, the longest 14.456 us; `first_burst_ports` (8.968 us), `first_burst_refill` (1.696 us) and `early_end` pass |
| `first_order_discard` | fails, B 11.972 us counted | fails, B 12.136 us counted |

Against c385a96, `first_burst` now passes on the ASIC form (10.784 us before) and has 13 rather than 15 late
requests on the FPGA form, and `first_burst_refill` passes on both forms, now that the first-frame order is kept
for every number of waiting first frames and judged for every request. The read lead waits grew by 8 to 24 ns
and the FPGA form's phase sweeps lost one and three steps (known issue 29). Neither change was analysed.

## ee66fef

`sim-lead`, `sim-burst`, `sim-host` and `sim-closure` ran on the RTL of ee66fef (the RTL of e8bc9e0: `tx_up`
through a register, the job register's enable, stale builds without first-frame priority) in one build folder
with `make -k -j4`; `sim-reset` and `sim-dispatch` ran on the same RTL before (run record Dispatch scenarios).
Every figure of the table of 2d21ee6 above came out the same: the read lead waits (5.557, 5.708 and 5.612 us on
the ASIC form, 6.017, 6.016 and 5.936 us on the FPGA form), `first_burst` (9.769 us on the ASIC form; 14.456 us
and `FAIL latency` on the FPGA form), `first_burst_ports` (5.240 and 8.968 us), `first_burst_refill` (1.692 and
1.696 us), and on the FPGA form the phase sweeps of `hold_phase` (47 of 49 steps) and `hold_phase_full` (137 of
145) on ports 1 and 3. `early_end`, `replace_round_trip`, `cap_slot_refill` and the host scenarios pass on both
forms; `trace_wrap` passes on both forms (3.001 us counted on the FPGA form).


## 30f6229

The five sets, `make sim` and `make sim-dispatch` ran at 30f6229 (two first-frame turns per port, continuations
beside waiting first frames by free slots) on a clean clone with `make -k -j8`, beside place and route and the
full-length runs.

| set | ASIC form | FPGA form |
|---|---|---|
| `sim-reset` | all five pass | all five pass |
| `sim-host` | all five pass, `trace_wrap` included | all five pass, `trace_wrap` included |
| `sim-lead` | pass: 5.557, 5.708 and 5.612 us | pass: 6.017, 6.016 and 5.936 us |
| `sim-closure` | all four pass | `replace_round_trip` and `cap_slot_refill` pass; `hold_phase` 47 of 49 and `hold_phase_full` 137 of 145 phase sweep steps on ports 1 and 3 |
| `sim-burst` | all four pass; `first_burst` 1.933 us, `first_burst_ports` 1.988 us, `first_burst_refill` 1.692 us counted | all four pass; `first_burst` 2.097 us, `first_burst_ports` 2.152 us, `first_burst_refill` 1.696 us |

`first_burst` now passes on the FPGA form (13 of 120 requests over 10 us and 14.456 us before), and its longest
counted waits fell from 9.769 to 1.933 us (ASIC form) and `first_burst_ports`' from 5.240 and 8.968 us to 1.988
and 2.152 us, because the next first frame of a port is built while the one before it is (specification, section
The 10 us rule, A burst of requests on one port). The read lead waits and the phase sweeps are those of ee66fef.

`make sim` and `sim-reset` ran again on a clean clone of c5b0b22, whose receive reset synchronizers take their
set/reset from core flip-flops: every scenario passes on both forms, the reset scenarios with longest counted
waits of 4.516 to 5.494 us (ASIC form) and 4.776 to 5.762 us (FPGA form) as at 30f6229.
