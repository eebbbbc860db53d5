# Netlist smoke test

The netlist test runs the top-level testbench under Verilator on the synthesized FPGA netlist
(`scripts/sim_netlist.sh --sim verilator`, `make netlist-smoke`), with yosys's ECP5 models (`cells_sim.v`) and
the project's models under `lib/fpga/sim`. Icarus had not finished elaborating the netlist after 45 minutes, and
the installed `DP16KD` is a blackbox, so `lib/fpga/sim/DP16KD.v` and a Verilator pad model go ahead of the
library. `tb/unit/dp16kd/run.sh` compares the block RAM model with `sram_2p` synthesized in five shapes.

## Results

| | netlist of main (67e2c2f7) | netlist of cf17b8d |
|---|---|---|
| scenario | four_state, 200 us | smoke, 1,254 us |
| Verilator build | 54 and 58 minutes, 3.7 GB | 62 minutes |
| simulation | 15 to 24 s | 520 s |
| checker | frames and missing frames fail, ERROR status for every range | 14 of 14 groups pass |
| counters | `history.ecc_corrected` 4, `history.ecc_uncorrectable` 3 of 214 reads | 6 host reads as the model |

```
run.sh: verilator fpga ev: 1254000 ns simulated in 519.9 s, 0 errors
PASS frames: 88 frames of 4 sessions match the model
PASS latency: 6 qualifying requests, longest counted wait 4.356 us, longest wait 4.356 us
14 passed, 0 failed
sim_netlist: PASS smoke on retx_netlist.v under verilator
```

The `tx.log` of the netlist run is identical byte for byte, start times included, to that of the RTL FPGA form
run with zero-delay output registers (below).

## Pin timing of the output registers

The RTL instantiates every SRAM output, tristate and byte-write register, and those of MDIO and the USB data
release, as `OFS1P3DX` or `OFS1P3BX`. In the RTL run `io_registers.v` gives them the assumed clock-to-pad delay
of 4 ns, the same as the `ODDRX1F` that drives the SRAM clock. Synthesis maps them to `TRELLIS_FF`, whose library
model switches at the clock edge, while the SRAM clock cell is the project's `ODDRX1F` model in both runs. In the
netlist the address, control and write data therefore change 4 ns earlier against the SRAM clock. The SRAM clock
leaves `clk_sram_pin` 2.5 ns after `clk_sram` and its pin 4 ns later, so a value launched at a `clk_sram` edge is
sampled 6.5 ns later and changes again 0.167 ns after that sample, against the SRAM's hold of 0.5 ns.

The RTL FPGA form run with the delay of `io_registers.v` set to zero showed the effect on this design: 20 hold
errors from both SRAM models (`A or WE# changed 0.167 ns after CLK (hold 0.5 ns)`, and the same for CE#, ADV/LD#,
DQ and BW#), with every frame matching the model. The script now takes the 189 registers that synthesis marks
with `ioff_dir "output"` back to `OFS1P3DX` and `OFS1P3BX` in a copy of the netlist and lists `io_registers.v`
ahead of the library. It fails when the synthesis JSON marks no register, when a marked register has another
cell type or mode, or when one is missing from the netlist, and both failures were seen on hand-made inputs.

## Hierarchical probes

The first build on the netlist of cf17b8d failed at once. The testbench's cap check, its domain reset watches and
the bound bank arbiter check refer into `u_dut.u_core` and `history_store`, which the flat netlist does not keep.
A build with `TB_NETLIST`, which the script sets, leaves them out. A scenario that times a stimulus to a domain
reset cannot run on the netlist, and the cap's grant-to-start assertion is not checked there. The checker's cap
window and TX start checks at the pins still run.

## ECC errors of the earlier netlist

The bit errors in the SRAM words of the run of 67e2c2f7 were not reproduced. That netlist was made before the
SRAM domain was split into a controller and two data parts and was not run again, and its run reported no hold
error, while zero-delay output registers give hold errors and no bit error on the present design. The cause of
those errors therefore remains unknown, and nothing in the RTL of cf17b8d is implicated by this run.

## 30f6229

`make netlist-smoke` on a clean clone of 30f6229 synthesized the design and ran `smoke` on its netlist under
Verilator: 1,254 us simulated in 215.4 s, 0 testbench errors, 14 of 14 checker groups passing
(`sim_netlist: PASS smoke on retx_netlist.v under verilator`). c5b0b22 changed only the receive reset path after
this run.

## Not run

Only `smoke` ran on the netlist. The four-state scenario, the reset scenarios and the full-length runs were not
run on it, and no timing annotation (SDF) was used, so the run checks the logic of the netlist and the assumed
pin delays only.
