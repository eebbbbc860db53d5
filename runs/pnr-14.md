# Place and route 14: merged registers, global resets and paths after placement

nextpnr-ecp5 0.11.1 prints no path before routing, and no placement of the closure RTL has routed, so the worst
paths were not known. `scripts/placement_paths.py` now ranks the same-clock paths of a placement from the
distances of its bels, with the net list that `fpga/placement_list.py` writes when NET_LIST is set. Its delay
figures are rough (a hop of d tiles costs about 0.08 ns a tile, a LUT 0.3 ns) and ran 10 to 20% above
nextpnr's own estimates here, so it is used to rank paths and find their cells, not to judge a clock. Every run
below is one placement on seed 4, with two threads, on a machine shared with simulations and other runs.

## Merged registers

The paths of the main branch's netlist (83a2c34, placement D2) began at flip-flops that served several units at
once:

```
27.34 ns  u_core.u_datapath.g_port[3].u_port.u_receive.u_xfifo_rx.u_rreset.stage (123, 27) -> u_core.u_datapath.u_session.slot_state_next... (10, 33)
15.35 ns  u_core.u_datapath.g_port[3].u_port.u_receive.g_hold.u_xfifo_raise.u_rreset.stage (78, 61) -> u_core.u_datapath.g_port[3].u_port.g_tx.hold_valid (122, 32)
12.39 ns  u_core.u_datapath.g_port[5].u_port.g_tx.u_tx.granted_first (81, 21) -> u_core.u_datapath.g_port[2].u_port.g_tx.u_tx.mac_valid (47, 16)
 9.89 ns  u_core.u_clock_reset.u_reset_sram.stage (89, 74) -> u_banks.u_data0.g_hold_pin[10].u_copy.LSR (5, 60)
```

Synthesis merges equal registers. A yosys run that stops after `opt_merge` showed the five ports' copies of the
microsecond count (`now_local`) and the grant's first bit of the five cap links merged into one register each,
and the equal reset synchronizers of different crossing FIFOs were merged later in the flow, so one flip-flop
of port 3 or port 5 reset logic on the far side of the die. The SRAM and TX domain resets each left one
synchronizer in the fabric for every flip-flop of their domain.

Commit 8bbc058 keeps every synchronizer, the time base copies and the cap links apart (`(* keep *)` on their
processes) and puts the SRAM and TX resets on global buffers, as the core reset already was (15 of 56 DCCAs).

## Entry registers and the time base

On the netlist of 8bbc058 (E1) the longest clk_core paths ran from port 5's flag `port_up` (x 104) into the
request parser and the session engine's slot tests (x 5 to 20), 11 cells, and from a bank's open-command
pointers through the full compare into the write strobe of the far data part's FIFO, 14 cells. The longest
clk_tx path was the time base's gray-to-binary decode, a chain of 16 LUTs. Commit 322be68 takes `port_up` into
an entry register of the session engine and registers the full flag, and ef36b86 writes the decode as one
parity per bit (5 levels in a test synthesis against 10 for the chained form).

## Results after placement

| run | netlist | placer, floorplan | wirelength | clk_core | clk_sram | clk_tx | slowest RXC | clk_usb |
|---|---|---|---|---|---|---|---|---|
| D1 | 83a2c34 | HeAP, SRAM regions | 648,055 | 44.99 | 92.22 | 94.38 | 123.05 | 148.79 |
| D2 | 83a2c34 | static, SRAM regions | 563,851 | 43.66 | 116.12 | 81.55 | 89.02 | 117.30 |
| W1 | 83a2c34 without `-nowidelut` | static, SRAM regions | 615,910 | 44.60 | 120.45 | 94.88 | 86.13 | 110.77 |
| E1 | 8bbc058 | static, SRAM regions | 597,011 | 46.29 | **200.44** | 100.29 | 104.80 | 145.96 |
| E2 | 8bbc058 | HeAP, SRAM regions | 658,754 | 39.89 | **156.03** | 100.19 | 123.81 | 153.16 |
| F1 | ef36b86 | static, SRAM regions | 580,392 | 43.39 | **202.96** | 107.68 | 106.69 | 119.20 |
| F2 | ef36b86 | static, SRAM regions and the crossbar at x 44-82, y 28-66 | 612,032 | 44.47 | **178.28** | 112.10 | 98.46 | 116.96 |
| G1 | ef36b86 | HeAP, the twelve regions of Place and route 13 | 694,880 | 40.62 | 143.53 | 124.64 | 150.49 | 145.96 |
| G2 | ef36b86 | static, the twelve regions | 619,874 | 40.82 | **195.58** | 103.53 | 110.55 | 142.23 |
| G3 | ef36b86 | HeAP, the twelve regions, seed 1 | 682,569 | 38.59 | **156.03** | 114.72 | **146.76** | **125.61** |
| H1 | ef36b86 | HeAP, the twelve regions, SRAM 0's link registers at fixed sites | 693,655 | 38.71 | **172.56** | **125.58** | **146.76** | **148.79** |
| I1 | 7be3ed1 (with the TX side of `runs/ooc-tx.md`) | as H1 | 691,769 | 28.79 | **240.44** | 122.38 | **125.83** | **131.87** |

Targets are 50, 150, 125, 125 and 60 MHz. With the SRAM reset on a global buffer, clk_sram passes its target in
the estimate of every static placement and of E2. With the twelve regions and the analytic placer (G1) every
receive clock passes, clk_tx comes within 0.4 MHz of its target and clk_sram within 6.5 MHz, but clk_core falls to
40.6 MHz, because the range readers' paths (below) lie outside every region and are spread further. Synthesis without `-nowidelut` (W1) used 46,149 LUT4, 5,714 PFUMX and 1,128 L6MUX21
against 43,080 LUT4, and routed worse (25,847 overused wires at iteration 6 against D2's 16,770), so the flow
keeps `-nowidelut`. clk_core moves between 39.9 and 46.3 MHz from placement to placement, because its worst paths
are now spread over several units.

On G1 the longest clk_sram path was one hop of SRAM 0's service flag from the data part (x 11) to the first link
register beside the controller (x 95), 8.4 ns in the estimate, because the placer had put both link stages near
one end. Commit ac9040e places SRAM 0's eight link registers at fixed sites a third of the way from each end
(Retransmission server specification, section Floorplan). With them (H1) every clock but clk_core passes in the estimate after
placement, and clk_core's worst path runs inside range reader 7, whose cells spread from x 38 to x 98.

The netlist of 7be3ed1, which adds the reworked `port_tx` (I1), keeps clk_sram and every receive clock and loses
3.2 MHz of clk_tx on the same floorplan and seed. Its clk_core estimate falls to 28.8 MHz: the worst path runs
from port 2's receive FIFO block RAM (x 15, read without its output register, 4.1 ns clock to output) into the
read logic of port 3's FIFO at x 71, 11 cells, which points to logic that synthesis shares between the two ports'
core sides. Its cause was not traced.

## Routing

| iteration | D2 | E1 | F2 | G1 |
|---|---|---|---|---|
| 1 | 53,438 | 55,939 | 56,544 | 58,890 |
| 5 | 19,868 | 22,219 | 23,881 | 26,588 |
| 10 | 9,757 | 11,728 | 14,414 | 15,091 |
| 14 | 6,754 | 8,349 | 12,043 (stopped) | |
| 20 | 5,077 | 5,909 | | 9,160 |
| lowest | 4,916 (25), then up to 6,094 (38), stopped | 4,508 (30), then up to 7,008 (45), stopped | | 8,807 (22), then up to 9,482 (26), stopped |

Router2 turned at about 5,000 overused wires again. Its congestion map of D2 at iteration 38 put the overuse at x
80 to 124, y 36 to 60, where the TX sides of ports 3 to 5 and their crossbar selects lie, and 3,154 of the 12,240
overused wire uses on nets of the TX crossbar (the per-port captures, their load enable `grant_valid` with 702
loads a port, and the selects). Holding the crossbar to a central region (F2) routed worse at every iteration, so the region is not kept. The twelve regions (G1) routed worse
still. Their TX region on the right fills 56% of its LUT sites in the area of the overuse, which is the likely
cause; it was not tested.

## Paths that remain

On G1 the longest clk_core paths lie inside two range readers (from `done_now` and `result_count` through the
64-bit sequence sum into the last-record test and the record count, 69 to 71 cells, 29 to 30 ns in the estimate,
each reader spread over about 40 tiles), the bank's joint pop below, and the pacer's hold tag into port 5's
command crossing (11 cells). On F1 the longest clk_core paths are a bank's joint pop of its two read FIFOs and its tag FIFO, which reads the
valid flags of both data parts, at the two edges of the die, and drives both read pointers in one core cycle
(28.4 ns in the estimate), the session engine's hold release into the release register beside the port (26.6 ns,
15 cells), and the session engine's slot tests (25.4 ns, 14 cells). A range reader's 64-bit sequence sum into its
last-record test appears when the placer spreads a reader over 70 tiles (E2, 30.1 ns). The clk_tx paths of F1 are
`port_tx`'s command take (11.2 ns estimated against 8), and those of G1 the egress cap's choice (12 cells, 9.8 ns)
and the time base decode, still a chain of 11 LUTs there, because ABC shares the parities of the rewritten form. The hold release cannot take a plain entry register,
because the release interlock of the specification (section Order of releases and raises) tests the parser and
the port's receive side in the same cycle.

## Not done

Every routing run was stopped after 25 to 45 iterations, once its count of overused wires had turned upward. No
placement routed, so no figure here is a routed one, and no hold, crossing or seed check was made. Each row is
one placement on one seed, so the differences of a few MHz between rows are within what the seed alone moves.

`placement-pnr14.png` is G1's placement, one pixel block a tile, shaded by the share of its used LUT positions,
with the range readers in blue.
