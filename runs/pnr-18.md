# Place and route 18: the SRAM reset copies and the flat cap choice

`make pnr-seeds` on clean clones, after the two fixes of Place and route 17.

## 77defc3: set/reset conflict at the link registers

The SRAM reset copies of 77defc3 gave each link stage its own reset. The floorplan fixes SRAM 0's link registers
at two tiles, each holding the strobes' first stage and the service flag's second, or the reverse, and two
flip-flops of one slice share their set/reset. Every seed placed, then stopped at nextpnr's validity check:

```
ERROR: post-placement validity check failed for Bel 'X40/Y86/SLICEA.K0' (no cell)
ERROR: Found two arcs with same sink wire X40/Y86/LSR1_SLICE: u_banks.g_link[0].g_stage[2].u_reset_Q_LUT4_D_Z (0) vs u_banks.g_link[0].g_stage[1].u_reset_Q_LUT4_D_Z (1)
ERROR: Routing design failed.
```

The run of 74fcd68 (the flat cap choice on top of it) was stopped during placement for the same reason. Fix
(7561723): the service flag's stage k takes the reset of the strobes' stage LINK_STAGES + 1 - k, the one it
shares a slice with. Every link register holds 0 and is fed 0 when released, so the order of the releases does
not matter.
