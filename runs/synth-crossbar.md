# TX crossbar select

Each client port of the TX crossbar kept its own capture of all nine source words (9 x 76 bits), loaded with
`grant_valid` in the cycle in which the sources see their grants, and selected the granted word from that
capture in the next cycle. In the placements of run record Place and route 14 the captures and their load
enables (702 loads a port) were among the most congested nets beside the ports.

At 7494f8c each port applies the same chain of one LUT per source pair to the live source heads in the grant
cycle, with the registered grant, and registers only the selected word. The register is loaded in every cycle.
Without a grant the chain gives zero, so the slot, address and data outputs read zero between writes as
before. A version loaded only on `grant_valid` keeps the last word instead, and `tb/unit/reader/equal.sh`
reports 1,687,644 differing port cycles on seed 1 for it.

The crossbar was synthesized alone with `read_slang rtl/retx_pkg.sv rtl/reader/tx_crossbar.sv --top
tx_crossbar; synth_ecp5 -nowidelut -top tx_crossbar; stat`.

| tx_crossbar alone | 3749359 | 7494f8c |
|---|---|---|
| cells | 6,730 | 3,534 |
| LUT4 | 2,815 | 2,689 |
| TRELLIS_FF | 3,915 | 845 |

The 3,070 flip-flops removed are the five ports' captures less their selected words, with the select's delayed
grant (5 x (608 + 6)). The remaining 845 are the selected words, the grants, the round-robin pointers, the port
outputs, `txw_ready` and the reset flag.

`tb/unit/reader/equal.sh 3749359` passed at 101fa98 with four seeds of 500,000 cycles, and it reported its
planted fault.

```
PASS tb_crossbar_equal seed 1, 500000 cycles, 0 differing, 812107 writes, 217146 header writer grants, 194146 back to back, 575290 port cycles with two or more requests, 9290 with a first-frame request meeting another, 31 resets, 20 excused after a reset
PASS tb_crossbar_equal seed 4, 500000 cycles, 0 differing, 735060 writes, 216188 header writer grants, 183400 back to back, 510673 port cycles with two or more requests, 7150 with a first-frame request meeting another, 13 resets, 3 excused after a reset
```

The excused cycles are the one difference between the two forms. When a reset falls while a grant is
registered, the old form selects from its stale capture two edges later and the new form from the live heads,
both with the port's valid low. `tb/unit/reader/run.sh` and `make lint` passed at 7494f8c.

The path from a source's address through the slot word flags and the five chain links now reaches the
register in the grant cycle, where it used to end at the capture. Neither its delay in a placement nor the
crossbar's out-of-context frequency was measured, and the whole design was not synthesized or placed.
