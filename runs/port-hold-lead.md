# Port hold lead in the planted-fault targets

`make mutant-port` runs the port RX and TX benches alone under Verilator and judges the port rows of the
planted-fault table in `make mutant-unit`. At 676073c it passed `--excuse tb_port_rx:lead` to
`tb/unit/port/run.sh`, which passes a run whose every reported check is excused. A hold raise that reached the
TX side's hold table later than the RX bench's bound (16.5 RX cycles at 100 ppm fast less 6 TX cycles, 83.987
ns, specification section Hold rule) was therefore reported as excused, and both targets passed. At 7d081c2 the
target passes no excuse, and the lead check counts like every other check of the two benches.

## What was run

Verilator 5.046, with the bench sources of 7d081c2, which are those of 676073c:

- `tb/unit/port/run.sh DIR --bench tb_port_rx tb_port_tx`, with no excuse, on the design at 676073c.
- `make mutant-port` and `make mutant-unit MUTANT_JOBS=2` on the design at 7d081c2.
- The same two targets on a copy with one more register on the raise path, the hold crossing `u_xfifo_raise`
  of `rtl/port/port_rx.sv` built with `.RAM(1'b1)`, once with the Makefile of 676073c and once with that of
  7d081c2. Each copy was made outside the repository and committed as a scratch repository, because
  `mutate.py` copies the files that git lists.

```
hold lead over the request's last byte at least 83.999 ns in 199 requests, 91 releases
hold lead over the request's last byte at least 75.999 ns in 199 requests, 91 releases
ERROR [lead] 1036000 hold raised 76.998 ns before its request's last byte, 83.987 needed
```

## Results

The design measures a least lead of 83.999 ns in 199 requests and passes both benches with no excuse. The copy
measures 75.999 ns, and 198 of its 199 requests are under 83.987 ns.

| copy with the RAM crossing | Makefile of 676073c | Makefile of 7d081c2 |
|---|---|---|
| `make mutant-port` | passes, `excused in tb_port_rx: [lead] 198` | fails, `reported by tb_port_rx: [lead] 198` |
| `make mutant-unit` | passes, rows 6 to 8 caught | fails, the baseline fails and rows 6 to 8 are errors |

On the design at 7d081c2 `make mutant-port` passes, and `make mutant-unit` passes its baseline and catches rows
6, 7 and 8 (3 passed, 0 failed). None of the three rows is reported by the lead check.

## Not run or not changed

The late raise is not a row of `tests/mutations.tsv`. Rows are drawn by `mutate.py` from its fixed operators,
and none of them gives the crossing its RAM option. The port script's own planted fault `raise_stage` makes the
same change, but the script's full run was not run here. `run.sh --bench` still passes a run whose every reported
check is excused when it is given `--excuse`, and no target gives it one now. No top-level scenario, synthesis
or place and route was run, since only a test target changed.
