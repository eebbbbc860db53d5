# Top-level scenario runs during integration

All runs are Verilator builds of `tb_top` judged by `retx_ref check`, on the ASIC form (`fpga/files_asic.f`)
unless the FPGA form (`fpga/files_fpga_sim.f`) is named. Each paragraph gives the failure, its cause and the fix
that followed.

## Index clear after reset

The first end-to-end run of smoke (ASIC form, before the units were committed) failed 3 of 13 groups.

```
FAIL frames: 8 frames of 4 sessions match the model
  session 0 tx.log line 1 at 155.691 us: NOT_YET for 1000, which was logged
FAIL host reads: 6 reads, 6 with expected values
  counter port0.rx_good read at 954.755 us is 38, model allows 80..80
```

The index was cleared one entry per cycle after a core reset, 16,384 cycles (328 us), and the logger held the
feed meanwhile, so port 0 lost frames to its full crossing FIFO and early requests saw NOT_YET. The index is now
16 parts cleared in parallel in 1,024 cycles (commit 7a42190). smoke, errors, gap and pacing_request_phase then
passed.

## Session stuck after a TX reset

reset_tx failed with `session 3 request id 64 (43 count 25, last byte at 484.591 us) never answered`. A
continuation of session 3 was being built when the TX domain reset. Its slot entry became stale, a replacing
request skipped stale entries when it dropped the prepared frame, and the stale result no longer matched the
session's generation, so the frame-in-flight flag was never cleared. The drop now clears it for a stale entry
of the current generation (commit b0de723). A second failure in the same run, `counter port3.tx_frames ... is
56, model allows 57..57`, was the checker counting a frame cut by the reset; the port counts frames reported
done (commit 53b95f4).

## SRAM read capture on the FPGA form

Every FPGA-form scenario answered with ERROR status datagrams (`ERROR status for 1000 without a possible
cause`). A pipelined NoBL SRAM drives read data after the edge that follows the address edge, so the data is on
the bus in the third `clk_sram` cycle after the command, while the controller sampled in the fourth, when the
bus was already released. The history unit's own SRAM model had the same wrong latency, which is why its tests
had passed. Capture is now in the third cycle (commit 5a9731b).

## Frames kept across a core reset

reset_core on the FPGA form failed with `session 3 tx.log line 192 at 719.923 us: no request in service could
produce it`. A frame handed to port 4 before the core reset waited in its TX slot for an earliest start on the
old time base, which restarts at the reset, and went out 366 us later. The TX side now empties every slot not
on the wire while its command crossing is out of service (commit 0b55fa4).

## Results

| scenario | ASIC form | FPGA form |
|---|---|---|
| smoke | pass | pass |
| errors | pass | pass |
| gap | pass | pass |
| four_state | pass | pass |
| cap_all_ports | pass | pass |
| latency_full_load | pass | pass |
| pacing_empty_buckets | pass | pass |
| pacing_mixed_rates | pass | pass |
| pacing_one_port_burst | pass | pass |
| pacing_request_phase | pass | pass |
| reset_core | pass | pass |
| reset_rx | pass | pass |
| reset_sram | pass | pass |
| reset_tx | pass | pass |
| reset_usb | pass | pass |

The ASIC column is from commit 53b95f4. The FPGA column is from commit 5a9731b, with reset_core, reset_tx and
smoke rerun on both forms at commit 0b55fa4. A CI-length scenario takes 13 to 27 s on the ASIC form and 60 to
95 s on the FPGA form. long_wrap and long_full have not been run on the RTL.
