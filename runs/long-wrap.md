# Full-length run long_wrap

`long_wrap` logs 20,000 records of 8 to 30 bytes, which leave the 16,384-entry index window, then 3,200
records of 1,450 bytes (4.65 MB), which wrap the history, and then asks ten sessions at 800 Mb/s for ranges
across the overwritten edge and the window. Two counter reads check the logged records against the model. The
run uses `make long` and the observers of `tb/long_monitor.sv`.

| figure | ASIC, 40dc440 | ASIC, cf17b8d | FPGA, 40dc440 |
|---|---|---|---|
| wall time | 992 s for 58.066 ms | 1,770 s (shared machine) | 3,415 s |
| feed logged | 23,200 frames at 0.981 Gb/s, `logger.records` 23,200 | the same | the same |
| SRAM, core side | 103.0 MB/s, highest 100 us 353.7 MB/s | 103.0 MB/s, highest 356.9 MB/s | 103.0 MB/s, highest 354.8 MB/s |
| largest cap window | 39,396 of 51,538 bytes | 39,396 | 39,396 |
| first frames, 10 us rule | 50 qualifying, longest counted 4.656 us | 50, 5.351 us | 50, 4.776 us |
| reader wait for a bank grant | first frames 1 cycle, continuations 29 | 1 and 27 | 1 and 22 |
| dispatch to hand-off, continuations | | mean 4.31 us, longest 8.46 us | mean 4.16 us, longest 5.88 us |
| checker | 13 of 13 groups pass | 14 of 14 pass (the hold group is new) | 13 of 13 pass |

The FPGA run of 40dc440 finished after the earlier record was written. On cf17b8d the longest counted wait of a
first frame rose from 4.656 to 5.351 us, within the 10 us rule. The run has no throughput statement, so the
egress cap change shows only through the different start times.

The first report of the cf17b8d run failed although every checker group passed, because the report's new cap
ceiling figure required a throughput window. The figure now reads "no throughput statement" (542e208), and the
report was made again from the same run directory and passes.

```
PASS latency: 50 qualifying requests, longest counted wait 5.351 us, longest wait 12.325 us
PASS hold: 50 holds, 0 continuations started under them
14 passed, 0 failed
```

## Not run

The FPGA form of cf17b8d had not started when this record was written. It follows `long_full` on that form
under `make long-fpga`.

## a420564

`make long` in the main checkout at a420564, whose RTL is that of 2d21ee6 (the first-frame lists, four TX slots
with two continuations per port, the hold clock, the sequence carry and the ECC count rule). Both forms pass
every checker group:

| figure | ASIC form | FPGA form |
|---|---|---|
| wall time | 930 s for 58.066 ms | 4,767 s |
| feed logged | 23,200 frames at 0.981 Gb/s | the same |
| largest cap window | | 39,826 of 51,538 bytes |
| first frames, 10 us rule | 50 qualifying, longest counted 5.224 us | 50, 5.382 us |

With the RTL of ee66fef (stale builds without first-frame priority, `tx_up` through a register, the job
register's enable) the ASIC form passes every group with the same figures, 5.224 us counted, in 843 s. The FPGA
form was not run with it.


## 30f6229

`make long` on a clean clone of 30f6229 (two first-frame turns per port, continuations beside waiting first
frames by free slots), beside place and route: `long_wrap` passes every group on both forms with the same
figures as at a420564, 5.224 us (ASIC form) and 5.382 us (FPGA form) counted over 50 qualifying requests and a
largest cap window of 39,826 bytes, in 1,214 s and 5,965 s. c5b0b22 changed only the receive reset path after
this run.
