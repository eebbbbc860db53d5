Retransmission server interface
===============================

This document gives what is seen at the pins and registers of the retransmission server, and the outcome
wherever two requests can meet on one address or resource. Formats and rules are given in the Retransmission
server specification.

Top-level ports
---------------

``retx_fpga_top`` has the ports below. Port p of a flat RGMII vector uses bits [4p+3:4p] of ``rgmii_rxd`` and
``rgmii_txd`` and bit p of the other vectors. Package pins are listed from the highest bit to the lowest.

=================== ===== ==== ======== ========== ========================================================
port                dir   bank standard clock      package pins
=================== ===== ==== ======== ========== ========================================================
osc_25m             in    0    LVCMOS33 25 MHz     B3 (PLL input)
usb_clkout          in    0    LVCMOS33 60 MHz     A17 (PCLK)
usb_d[7:0]          inout 0    LVCMOS33 usb        C15 A15 F16 E16 D16 C16 D17 B17
usb_rxf_n           in    0    LVCMOS33 usb        D15
usb_txe_n           in    0    LVCMOS33 usb        F15
usb_rd_n            out   0    LVCMOS33 usb        A14
usb_wr_n            out   0    LVCMOS33 usb        B14
usb_oe_n            out   0    LVCMOS33 usb        C14
usb_siwu_n          out   0    LVCMOS33 usb        D14
reset_n             in    1    LVCMOS33 none       F17
led[4:0]            out   1    LVCMOS33 hk         D19 C19 B19 A19 C18
rgmii_rxc[5:0]      in    2, 7 LVCMOS25 125 MHz    N30 P27 N27 N3 P6 N6 (PCLK)
rgmii_rx_ctl[5:0]   in    2, 7 LVCMOS25 rx p       H31 K29 N26 H2 K4 N7
rgmii_rxd[23:0]     in    2, 7 LVCMOS25 rx p       F31 E32 F32 H32 L32 L31 L30 J29 L29 N29 L27 P26
                                                   F2 E1 F1 H1 L1 L2 L3 J4 L4 N4 L6 P7
rgmii_txc[5:0]      out   2, 7 LVCMOS25 tx90       D32 K32 K28 D1 K1 K5
rgmii_tx_ctl[5:0]   out   2, 7 LVCMOS25 tx         C32 J32 K26 C1 J1 K7
rgmii_txd[23:0]     out   2, 7 LVCMOS25 tx         D30 D31 F30 E30 H30 J30 K30 K31 H27 H28 J27 K27
                                                   D3 D2 F3 E3 H3 J3 K3 K2 H6 H5 J6 K6
mdc[1:0]            out   2, 7 LVCMOS25 hk         D28 D5
mdio[1:0]           inout 2, 7 LVCMOS25 hk         C29 C4
phy_reset_n[5:0]    out   2, 7 LVCMOS25 hk         E29 D29 C30 E4 D4 C3
sram_a[18:0]        out   4    LVCMOS18 sram       AK29 AG30 AH30 AH28 AJ28 AG29 AG28 AL32 AM31 AJ31 AK31
                                                   AL30 AM30 AJ32 AK32 AK28 AL28 AM29 AM28
sram_ce_n           out   4    LVCMOS18 sram       AK30
sram_we_n           out   4    LVCMOS18 sram       AH32
sram_adv_ld_n       out   4    LVCMOS18 sram       AG32
sram_oe_n           out   4    LVCMOS18 sram       AJ29
sram0_clk           out   6    LVCMOS18 sram135    P4
sram0_dq[35:0]      inout 6    LVCMOS18 sram       AB6 AB5 AC6 AB7 W4 Y4 W5 Y5 Y6 Y7 W1 V1 U1 T1 Y3 W3 T2 R1
                                                   U3 U2 P1 N1 T3 R3 P3 P2 V7 V6 U4 U5 T4 T5 R4 U7 T6 T7
sram0_bw_n[3:0]     out   6    LVCMOS18 sram       AE6 AD6 AD7 AC7
sram1_clk           out   3    LVCMOS18 sram135    P29
sram1_dq[35:0]      inout 3    LVCMOS18 sram       AB27 AB28 AC27 AB26 W29 Y29 W28 Y28 Y27 Y26 W32 V32 U32 T32
                                                   Y30 W30 T31 R32 U30 U31 P32 N32 T30 R30 P30 P31 V26 V27
                                                   U29 U28 T29 T28 R29 U26 T27 T26
sram1_bw_n[3:0]     out   3    LVCMOS18 sram       AE27 AD27 AD26 AC26
=================== ===== ==== ======== ========== ========================================================

Ports 0 to 2 are in bank 7 and ports 3 to 5 in bank 2, and MDIO interface 0 and PHY resets 0 to 2 are in bank
7. The pins are generated from the device's I/O database by the pin planner in the FPGA directory.

The two SRAMs form one 72-bit word. ``sram0_dq[31:0]`` holds data[31:0] and ``sram0_dq[35:32]`` ECC bits 3:0,
``sram1_dq[31:0]`` holds data[63:32] and ``sram1_dq[35:32]`` ECC bits 7:4. The SRAMs are of the pipelined NoBL
type (ADV/LD#, read data two clocks after the address, write data two clocks after the write command, BW# with
the data, OE# asynchronous). Every SRAM pin is registered in its I/O cell on ``clk_sram``, and ``sram0_clk``
and ``sram1_clk`` run 2.5 ns later (section SRAM interface).

RGMII pins carry data on both edges. TXC is driven from ``clk_tx90``, so TX data changes 2 ns before each TXC
edge. RX data is captured on the RXC edges of each port.

``led[0]`` blinks at about 0.75 Hz while the housekeeping clock runs. ``led[1]`` is the feed port's port_up,
``led[2]`` is high while any client port is up, ``led[3]`` is the SRAM domain's up state and ``led[4]`` the
bridge's.

``retx_asic_top`` has the same ports without ``osc_25m`` and the ``sram_*`` ports, and adds the inputs
``clk_core`` (50 MHz in the prototype's timing), ``clk_tx`` and ``clk_tx90`` (125 MHz, the second 90 degrees
later). Its history banks are on-chip macros.

SRAM interface
--------------

The SRAM domain (``clk_sram``, 150 MHz) is built of three parts, each placed beside the pins that it drives, so
that no bus wider than a strobe crosses the die at 150 MHz. ECC is computed and checked in the core, and each
data part handles only its own 36 bits.

=========== ========================== ==== ==========================================================================
part        instance in retx_fpga_top  bank contents
=========== ========================== ==== ==========================================================================
controller  ``u_banks.u_controller``   4    command FIFOs of both history banks, command choice, A, CE#, WE#,
                                            ADV/LD# and OE# registers, strobes to the data parts
data part 0 ``u_banks.u_data0``        6    SRAM 0 DQ output, output-enable and input registers, BW#, CLK,
                                            write-data and read-data FIFOs of both history banks for word bits
                                            {67:64, 31:0}
data part 1 ``u_banks.u_data1``        3    the same for SRAM 1 and word bits {71:68, 63:32}
=========== ========================== ==== ==========================================================================

Every history bank command accepted in a core cycle writes its two data halves, if it is a write, into the
write-data FIFOs of the two data parts at the end of that cycle, and its address and direction into the
controller's command FIFO at the end of the next. The write data is therefore in the data parts before the
controller can see the command. The controller issues at most one command per ``clk_sram`` cycle on the shared
address and control pins. A history bank is SRAM address bit A[0], and it is issued at most every second cycle.
BW# is held low, so every write covers all four byte lanes of both parts.

One cycle after it chooses a command, the controller sends each data part a registered strobe (valid, write,
bank), five cycles ahead of the command's bus cycle. The strobe passes two link registers on its way, because
SRAM 0's data part lies across the die from the controller and one 150 MHz cycle does not cover that route, and
the controller's address and control outputs wait the same two cycles. SRAM 1's part gets the same stages, so
both parts stay in step. Each part's service flag returns to the controller through two link registers as well.
The data part registers the strobe again, takes the head
of that bank's write-data FIFO for a write, and answers every command into that bank's read-data FIFO in strobe
order: a read with its captured data, a write once its data has been driven. The core pops the two halves of a
bank and that bank's tag FIFO together once all three hold data, for both banks in every core cycle, so a write
is reported complete only after both parts have driven it. The cycles below count ``clk_sram`` edges from the
edge at which the command enters its output registers.

===== ==============================================================================
edge  step
===== ==============================================================================
-3    command chosen in the cycle before, issue and strobe registers loaded
-2    first address and control delay register, first strobe link register
-1    second address and control delay register, second strobe link register
0     A, CE#, WE# output registers; strobe registered in each data part
1     write word and per-pin drive enables registered in the data parts
2     DQ output and output-enable registers (write data on the bus)
3     DQ input registers (read data), ``CAPTURE_CYCLES`` of ``history_banks_fpga``
4     capture register
5     entry written into the bank's read-data FIFO
===== ==============================================================================

The controller keeps the order of the commands of each history bank and inserts one idle cycle at every change
of bus direction, from read to write and from write to read. A command is issued when it keeps the direction of
the previous command or when the previous cycle was idle. After an idle cycle the command that changes the
direction goes first, and otherwise the two history banks alternate. Because a history bank is issued at most
every second cycle, a command that waits for the other direction sees an idle cycle within two cycles. The
bandwidth that this gives is derived in the Retransmission server specification, section SRAM bandwidth.

The five crossing FIFOs of a history bank (command, two write-data halves, two read-data halves) share one joint
reset from the core and SRAM domain resets. The core side serves the bank one core cycle after all five are out
of reset on its side, and the controller starts once its command FIFOs are out of reset and both data parts
report theirs. After a reset of the SRAM domain OE# and BW# are held high until the controller runs.

Timing budget
~~~~~~~~~~~~~

The SRAM clock pins are driven through ODDRX1F from a PLL copy of ``clk_sram`` that is φ = 2.5 ns later (1.5
VCO periods of PLL A). The figures marked assumed come from the data sheet class of the parts and from a board
that has not been built. They must be replaced by the figures of the chosen SRAM and of the board, and the budget
repeated.

=================================================================== =============== ========
figure                                                              value           status
=================================================================== =============== ========
clock period T                                                      6.667 ns        design
SRAM clock phase φ                                                  2.5 ns          design
FPGA output register clock-to-pad, LVCMOS18, every SRAM output      3.0 to 5.5 ns   assumed
ODDRX1F clock-to-pad of the SRAM clock pins                         as above        assumed
DQ output disable after the clock edge                              as above        assumed
skew between any two SRAM output pins, board matching included      ±0.5 ns         assumed
board flight, each way                                              0.3 to 0.7 ns   assumed
SRAM clock to data valid tCO (200 MHz class pipelined NoBL part)    3.0 ns max      assumed
SRAM data output hold tDOH                                          1.3 ns min      assumed
SRAM clock to high impedance tCHZ                                   3.0 ns max      assumed
SRAM clock to low impedance tCLZ                                    1.3 ns min      assumed
SRAM setup of address, control and data                             1.4 ns min      assumed
SRAM hold of address, control and data                              0.4 ns min      assumed
FPGA input register setup and hold with no input delay              0.5 ns each     assumed
DELAYG step                                                         25 ps           assumed
=================================================================== =============== ========

Because the clock pins leave the FPGA with the same clock-to-pad delay as the other outputs, only the skew counts
at the SRAM inputs, and the SRAM takes a command at the clock edge φ after the command's output register edge.
The SRAM drives the read data tCO after the next clock edge and holds it until tDOH after the edge after that, so
read data occupies the bus in the same cycle as the write data of a write command would. The read data valid
window at the FPGA pin starts no later than T + φ + 5.5 + 0.7 + 3.0 + 0.7 = 3T - 0.93 ns and ends no earlier than
2T + φ + 3.0 + 0.3 + 1.3 + 0.3 = 3T + 0.73 ns after the command's output register edge, so it is only 1.67 ns
wide, because the whole spread of the output delay reaches the read data through the forwarded clock.

The two turnaround rows compare the drivers at the FPGA pin, with the flight both ways. After a read followed by
an idle cycle and a write, the SRAM releases DQ tCHZ after the clock edge that follows its data, and the write
data leaves the output registers 4T after the read. After a write followed by an idle cycle and a read, the FPGA
drives the write data until its next ``clk_sram`` edge, 3T after the write, and the SRAM turns its outputs on tCLZ
after the edge that follows the read command, which it takes 2T + φ after the write.

================================================================================= ===================================
path                                                                              slack
================================================================================= ===================================
address, control and write data setup at the SRAM, φ - skew - 1.4                 +0.60 ns
address, control and write data hold at the SRAM, T - φ - skew - 0.4              +3.27 ns
read data setup at the capture register at 3T                                     +0.43 ns, +0.33 ns with DEL_VALUE 4
read data hold at the capture register at 3T                                      +0.23 ns, +0.33 ns with DEL_VALUE 4
DQ release after a read against the next write, 2T - φ - 2 x 0.7 - 3.0 - skew      +5.93 ns
DQ release after a write against the next read, φ + 1.3 + 2 x 0.3 - skew           +3.90 ns
================================================================================= ===================================

Without the idle cycles the bus would be shared. A write directly after a read would overlap the read data by up
to 0.73 ns (T - φ - 2 x 0.7 - 3.0 - skew), and a read directly after a write would meet the write data for up to
2.77 ns (1.3 + 2 x 0.3 - (T - φ) - skew). The SRAM setup needs φ >= 1.9 ns, and the read capture at 3T with no
input delay needs φ between 2.27 ns and 2.93 ns. At φ = 1.667 ns (one VCO period, 90 degrees) the setup at the
SRAM would fail by 0.23 ns.

The simulation models in ``lib/fpga/sim`` give every SRAM output register and ODDRX1F an assumed clock-to-pad
delay of 4.0 ns, so in a simulation the SRAM takes each command φ after its output register edge, as in the
budget. With the testbench's SRAM figures (output hold 1.5 ns, valid 3.4 ns, no flight) the read data is valid
at the FPGA pin from 2T + 3.23 ns to 3T + 1.33 ns, and a read directly after a write would meet the write data
for 2.67 ns, which the SRAM model reports as contention.

``DQ_DELAY`` (the DEL_VALUE of every DQ input) is 0 and is to be set to the centre of the window once the
board's figures are known.

I/O timing
----------

Every pin of the RGMII ports, the host bridge and MDIO is registered in its I/O cell, apart from the exceptions
listed at the end of this section. RGMII uses IDDRX1F and ODDRX1F, and the bridge and MDIO use the input, output
and tristate flip-flops of the IOLOGIC. The budgets below take the device figures from the speed grade 8 timing
database of Project Trellis (IOLOGIC and PIO entries, minimum to maximum) and from nextpnr-ecp5 0.11.1. nextpnr's
own model of these paths is coarse. It times no path to or from a pin, it gives the route from a clock pin to its
DCC a fixed 0.25 ns and the DCC and the primary clock network none, and it gives every I/O cell delay a fixed
placeholder. The insertion delay of the primary clock network is therefore an assumed figure, and the budgets
state the range of it over which they hold.

Figures marked assumed come from data-sheet classes of the board parts, from the device where neither tool has a
figure, and from a board that has not been built. They must be replaced by the figures of the chosen parts and of
the board, and the budgets repeated.

===================================================================== ================ ======== ====================
figure                                                                value            status   source
===================================================================== ================ ======== ====================
input buffer, pad to PADDI, LVCMOS25                                  0.826 to 0.876   read     Trellis PIO
output buffer, PADDO to pad, LVCMOS25                                 1.736 to 1.766   read     Trellis PIO
input buffer, pad to PADDI, LVCMOS33                                  0.921 to 0.970   read     Trellis PIO
output buffer, PADDO to pad, LVCMOS33                                 1.819 to 2.193   read     Trellis PIO
output enable, PADDT to pad, LVCMOS33                                 2.113 to 2.542   read     Trellis PIO
IDDRX1F setup and hold of DI                                          0.305, 0.197     read     Trellis IOLOGIC
IDDRX1F setup and hold at the falling clock edge                      0.305, 0.197     assumed  as the rising edge
ODDRX1F clock to IOLDO                                                0.739 to 0.743   read     Trellis IOLOGIC
input flip-flop setup and hold of DI                                  0.317, 0.258     read     Trellis IOLOGIC
output flip-flop clock to IOLDO                                       1.018            read     Trellis IOLOGIC
tristate flip-flop clock to IOLTO                                     0.763            read     Trellis IOLOGIC
PIO to IOLOGIC input, IOLOGIC output to PIO                           0.050, 0.100     read     nextpnr
fabric flip-flop clock to Q                                           0.329 to 0.395   read     nextpnr
fabric flip-flop hold of its data input                               0.231            read     nextpnr
routed, bridge input pins to their fabric registers                   0.756 to 1.401   read     routed seed 4
clock insertion X, clock pin PADDI to a register's clock              1.0 to 2.5       assumed  nextpnr: 0.25
skew between the two TX clock nets at one port's I/O cells            ±0.3             assumed
phase error of PLL B between CLKOP and CLKOS                          ±0.1             assumed
duty-cycle distortion of a TX half period                             ±0.2             assumed
board flight, each way                                                0.3 to 0.7       assumed
board skew between a clock and its data, one RGMII direction          ±0.1             assumed
===================================================================== ================ ======== ====================

All values are in ns. The routed figures come from the timing report of seed 4 in the run record Place and route
10, whose bridge registers were still in the fabric. No place and route has been run since the bridge pins and
MDIO moved into the I/O cells.

RGMII receive
~~~~~~~~~~~~~

The design assumes that every PHY runs with its internal RGMII clock delays off, in both directions. Its receive
data then changes within ±0.5 ns of each RXC edge (RGMII 2.0 class, assumed), with RXC high or low for at least
3.6 ns (45% duty cycle, assumed). RXC enters on a PCLK pin and reaches the IDDRX1F cells of its port through the
primary clock network, while the data reaches them directly from the pad. The insertion delay of the clock
therefore delays the capture edge against the data by Δ, and Δ plays the part of the clock delay that a PHY or a
board trace would otherwise add. With the figures above, Δ runs from 0.826 + 1.0 - 0.876 - 0.05 = 0.90 ns to
0.876 + 2.5 - 0.826 - 0.05 = 2.50 ns.

At the pins the data of one half period is valid from 0.6 ns after an RXC edge to 3.0 ns after it, board skew
included. The capture needs 0.305 ns of setup and 0.197 ns of hold at the IDDRX1F, so it holds for Δ between
0.905 ns and 2.803 ns.

=========================================================================== ==========================
path                                                                        slack
=========================================================================== ==========================
setup at the IDDRX1F, Δmin - 0.6 - 0.305                                    -0.005 ns
hold at the IDDRX1F, 3.0 - Δmax - 0.197                                     +0.30 ns
with the PHY's receive delay on, hold, 1.0 - Δmax - 0.197                   -1.70 ns
=========================================================================== ==========================

The capture has no margin at the low end of the assumed insertion delay. With the PHY's receive clock delay on,
the PHY guarantees only 1.0 ns of setup and hold at the FPGA pins (RGMII 2.0 class, assumed), and the capture
edge, already delayed by Δ, would meet the next data transition. That mode holds only for Δ below 0.80 ns, and
the delay-off mode is the one assumed.

An input delay on the data and control inputs cannot add the missing setup. A DELAYG of D (25 ps a step, at most
127 steps, assumed) moves the data window at the IDDRX1F later by D, so the capture holds for Δ - D between 0.905
ns and 2.803 ns. Setup at the low end needs D of at most -0.005 ns, and a capture centred over the assumed range
would need D = 1.70 - 1.854 = -0.154 ns. Capturing each half period on the RXC edge after it would need D
between Δmax + 0.6 + 0.197 = 3.297 ns and Δmin + 3.6 - 0.6 - 0.305 = 3.595 ns, beyond the 3.175 ns of the delay
line. With the PHY's receive delay on, the capture holds for Δ - D between -0.695 ns and 0.803 ns. That window
is 1.498 ns wide, against the 1.6 ns spread of Δ, so the best value (66 steps, 1.65 ns) leaves -0.05 ns of setup
at Δmin and -0.05 ns of hold at Δmax. The RGMII inputs therefore have no input delay.

=========================================================================== ==========================
input delay D on the data and control inputs                                worst slack over Δ
=========================================================================== ==========================
delay off, D = 0, capture on the launching edge                             -0.005 ns
delay off, D = 3.175 ns (127 steps), capture on the next edge               -0.122 ns
delay on, D = 1.65 ns (66 steps)                                            -0.055 ns
=========================================================================== ==========================

Positive margin over the whole range needs the capture edge between 0.005 ns and 0.303 ns later against the data
than Δ alone gives, which only the board or the PHY can add (0.15 ns centres the capture with ±0.15 ns). Once the
insertion delay of the board has been measured, a DELAYG of D = Δ - 1.854 ns centres the capture in the delay-off
mode where Δ exceeds 1.854 ns, and D = Δ - 0.054 ns in the delay-on mode.

The testbench's PHY model drives receive data 2.0 ns ahead of each RXC edge, as a PHY with its receive delay on
would. That suits the simulation models, whose clocks have no insertion delay, and differs from the mode assumed
for the board.

RGMII transmit
~~~~~~~~~~~~~~

TXD and TX_CTL leave ODDRX1F cells on ``clk_tx``, and TXC leaves an ODDRX1F on ``clk_tx90`` with its rising half
fixed high and its falling half low. ``clk_tx90`` is the CLKOS output of PLL B, 1.25 VCO periods of 1.6 ns (2.0
ns, 90 degrees) behind CLKOP, so every TXC edge leaves 2.0 ns after the data transition that precedes it. Both
kinds of pin use the same cell, buffer and standard, so the read figures differ by at most 0.004 ns in the
ODDRX1F and 0.030 ns in the buffer. With the assumed clock skew, PLL phase error and board skew, the TXC edge lies
2.0 ± 0.534 ns after the data transition at the PHY, and the next transition follows 3.8 ns after the first at
the least. A PHY with its transmit delay off needs 1.0 ns of setup and 1.0 ns of hold (RGMII 2.0 class,
assumed).

=========================================================================== ==========================
path                                                                        slack
=========================================================================== ==========================
setup at the PHY, 2.0 - 0.534 - 1.0                                         +0.47 ns
hold at the PHY, 3.8 - 2.534 - 1.0                                          +0.27 ns
=========================================================================== ==========================

With the PHY's transmit delay on, it would add about 2 ns to a clock that is already centred, and sample near
the next data transition. The data paths into the ODDRX1F cells are ordinary ``clk_tx`` paths, timed by nextpnr.

USB FIFO bridge
~~~~~~~~~~~~~~~

The bridge is taken to be of the 60 MHz synchronous FIFO class (T = 16.667 ns). Its outputs RXF#, TXE# and D change
1.0 ns to 7.15 ns after its CLKOUT edge, and it needs 8.0 ns of setup and no hold on RD#, WR#, OE# and D (assumed,
and the testbench's bridge model uses the 7.15 ns and the 8.0 ns). CLKOUT enters on a PCLK pin, and the FPGA's
bridge registers are clocked 0.921 + X to 0.970 + X after CLKOUT reaches that pin.

The flags and read data are captured in input flip-flops of their I/O cells on the falling CLKOUT edge, and the
bridge logic takes them from there on the next rising edge. The bridge's data is valid at the input flip-flop
from 8.87 ns after its rising CLKOUT edge (7.15 + 0.7 + 0.970 + 0.05) until 2.271 ns after the next one, while
the falling-edge capture falls between 10.554 ns and 12.503 ns. The rising-edge fabric registers used before
were clocked up to 4.17 ns after the bridge's edge, while new data can reach them 2.98 ns after that edge.

RD#, WR#, OE#, SIWU# and the write data leave output flip-flops of their I/O cells on the rising CLKOUT edge,
and the data enable leaves the tristate flip-flop of each data pin. The bridge logic loads every pin register
from its next bus state in every cycle and counts the bytes moved from its bus state, so no pin register feeds
the fabric. Each data pin has its own enable register, a device flip-flop of the FPGA top level loaded from the
bridge logic's next enable, because synthesis would merge eight equal registers into one that no I/O cell can
hold. The enable registers are high to release the bus, the sense of the PIO's tristate input, so no inverter
lies between them and the pads. The output and tristate flip-flops of one I/O cell share one clock enable and one
reset, so the data and enable registers have no enable, and the falling-edge captures take the bridge's reset.
The simulation model of the device flip-flop gives the enable the 4.0 ns clock-to-pad delay of the SRAM outputs,
well inside the bridge's setup. An output of the bridge must reach the bridge's pin by T - 8.0 = 8.667 ns after its CLKOUT edge. With
both board flights, a strobe or data bit reaches it at most 1.4 + 0.970 + X + 1.018 + 0.100 + 2.193 = 5.681 + X
ns after that edge, and the data enable at most 1.4 + 0.970 + X + 0.763 + 0.100 + 2.542 = 5.775 + X ns.

=========================================================================== ==========================
path                                                                        slack
=========================================================================== ==========================
read data and flags, setup at the falling-edge capture                      +1.37 ns
read data and flags, hold at the falling-edge capture                       +6.18 ns
before: hold at a rising-edge fabric capture, X = 1.0 to 2.5                +0.08 to -1.42 ns
RD#, WR#, OE#, SIWU# and write data, setup at the bridge, 2.986 - X         +1.99 to +0.49 ns
first byte of each answer, data enable, setup at the bridge, 2.892 - X      +1.89 to +0.39 ns
hold at the bridge, any output                                              +5.46 ns
before: first byte of each answer from fabric registers, -0.211 - X         -1.21 to -2.71 ns
=========================================================================== ==========================

The first byte of each read answer is the tightest output, because its data enable and data are launched in the
same cycle as WR# and the driver turns on through the slower tristate path. The earliest change reaches the
bridge 0.3 + 0.921 + 1.0 + 1.018 + 0.100 + 1.819 + 0.3 = 5.46 ns after its edge, and the bridge needs no hold.
The path from the input flip-flops to the bridge logic has half a cycle (8.333 ns) and has not been routed yet.

MDIO
~~~~

MDC, MDIO and its enable leave output and tristate flip-flops of their I/O cells on ``clk_core``, one cycle after
the MDIO master's signals, and MDIO enters an input flip-flop on ``clk_core`` ahead of the master's two-stage
synchronizer. MDC is low for 240 ns and high for 160 ns of its 400 ns period, and MDIO changes at the falling
edge. All three outputs take the same cell and buffer, so their pins move together to within the board skew.
The master takes read data four ``clk_core`` cycles (80 ns) before MDC rises at the pin, that is 320 ns after the
previous rising edge. A PHY of the clause 22 class needs 10 ns of setup and 10 ns of hold and drives read data
at most 300 ns after MDC rises (assumed). The pad, board and insertion figures above amount to less than 5 ns.

=========================================================================== ==========================
path                                                                        slack
=========================================================================== ==========================
MDIO setup at the PHY, 240 - 10 - 5                                         +225 ns
MDIO hold at the PHY, 160 - 10 - 5                                          +145 ns
read data setup at the master, 320 - 300 - 5                                +15 ns
read data hold at the master                                                +80 ns
=========================================================================== ==========================

Before the pins were registered, read data was taken 40 ns later against MDC, with 55 ns of setup.

I/O cell registers
~~~~~~~~~~~~~~~~~~

``scripts/check_io_registers.py`` reads the netlist that nextpnr writes after packing and fails unless every
path of every RGMII, bridge and MDIO pin is registered in its I/O cell, or is one of the exceptions below in
exactly the state given. The pack stage of the build runs it. It lists the SRAM pins and does not judge them.

=================================== ============ =============================================================
pin and path                        state        reason
=================================== ============ =============================================================
``rgmii_rxc[5:0]`` input            clock        drives the primary clock network of its port
``usb_clkout`` input                clock        drives the primary clock network of the bridge
=================================== ============ =============================================================

Host bridge
-----------

The host talks to the server through the USB FIFO bridge. Every command starts with one byte from the host.

================== ================================================ =============================
command            bytes from the host                              answer
================== ================================================ =============================
write              0x57, A[15:8], A[7:0], D[31:24], D[23:16],       none
                   D[15:8], D[7:0]
read               0x52, A[15:8], A[7:0]                            D[31:24], D[23:16], D[15:8],
                                                                    D[7:0]
================== ================================================ =============================

Any other first byte is skipped. Commands are executed in order, and a read's answer is sent before the next
command is executed. A command whose bytes are cut by a loss of CLKOUT is lost, and the host repeats it. A write
to SESS_COMMIT while a commit is busy stalls the bridge until that commit has ended.

The bridge works on the rising CLKOUT edge. Its outputs change on that edge, and its inputs are captured in
their I/O cells on the falling edge before it and taken on it.
A byte moves at an edge before which both the strobe (RD# or WR#) and the flag (RXF# or TXE#) were low. OE#
falls one cycle before RD#, and WR# is high for one cycle after each byte written. SIWU# is pulsed low for one
CLKOUT cycle after the fourth byte of each read answer, so the bridge sends the answer at once.

Register map
------------

Registers are 32 bits wide at byte addresses. Only word-aligned addresses are mapped. Unmapped and unaligned
addresses, and unused bits, read as 0 and ignore writes. Reset values are 0 unless given. All registers except the
counters live in the housekeeping domain and keep their values through a reset of the core alone.

=============== ================ ======= ===================================================================
address         name             access  contents
=============== ================ ======= ===================================================================
0x0000          ID               R       0x52545831
0x0004          STATUS           R       [5:0] port_up, [6] tx up, [7] sram up, [8] PLL A lock, [9] PLL B lock
0x0008          RESET_CTRL       W       request pulses, [0] core, [1] sram, [2] tx, [8+p] rx port p. Reads 0
0x0010          SERVER_IP        RW      server IP address
0x0014          UDP_PORTS        RW      [15:0] server UDP port, [31:16] feed UDP port
0x0018          MAX_FEED_PAYLOAD RW      [10:0], reset value 1,450. A write whose bits [10:0] exceed 1,450
                                         stores 1,450 (0x10064 stores 100)
0x0020 + 8p     PORT_MAC_HI p    RW      [15:0] MAC bytes 0 and 1 of port p
0x0024 + 8p     PORT_MAC_LO p    RW      MAC bytes 2 to 5 of port p
0x0100          SESS_INDEX       RW      [9:0] session
0x0104          SESS_CFG         RW      [31] enable, [26:24] port, [10:0] size limit
0x0108          SESS_RATE        RW      [15:0] rate
0x010C          SESS_DEPTH       RW      [19:0] depth
0x0110          SESS_COMMIT      W, R    write any value to commit. Read: [31] busy, [2:0] last result
0x0200-0x02FF   MDIO             RW      MDIO master
0x0400-0x047F   TRACE            RW      trace capture control and readout
0x1000 + 4i     COUNTER i        R       counter i, 0 to 143
=============== ================ ======= ===================================================================

STATUS bits are synchronized to the housekeeping clock one by one, so bits read together can come from different
cycles. A PLL lock bit is set once the PLL has been locked for 64 housekeeping cycles (2.56 us). A RESET_CTRL bit
requests a reset of its domain, which the reset sequencer holds for at least 1.28 us. The order of the counters
is given in the Retransmission server specification, section Counters. A counter read while the core is in reset
answers 0xDEADDEAD. A counter read waits in the core for the counter bank's next visit of that counter, at most 144 core
cycles, and returns the value written at that visit, so a read returns the counter's value of one core cycle.

In the chip form, which has no SRAM domain and takes its clocks as inputs without a PLL, bit 1 of RESET_CTRL has
no effect, STATUS[7] reads 1 while the core is out of reset, and STATUS[9:8] read 1.

A commit takes SESS_INDEX, SESS_CFG, SESS_RATE and SESS_DEPTH as they are when SESS_COMMIT is written.
SESS_COMMIT reads busy until the session engine has applied or rejected the values, and then gives the result
code listed in the Retransmission server specification, section Provisioning. A write to SESS_COMMIT while busy
waits until the commit in progress has ended, so no commit is lost, and the commands behind it wait too. Writes
to the other session registers while busy affect only the next commit. A commit that a core reset interrupts is
offered again once the core is out of reset.

MDIO registers
~~~~~~~~~~~~~~

=========== =========== ====== ================================================================================
address     name        access contents
=========== =========== ====== ================================================================================
0x0200      MDIO_CMD    W      [28] interface (0 or 1), [27:26] op (01 write, 10 read, other values ignored),
                               [25:21] PHY address, [20:16] register, [15:0] write data. Starts a clause 22
                               frame, ignored while busy
0x0200      MDIO_CMD    R      [31] busy, [15:0] data of the last read
0x0204      PHY_RESET   RW     [5:0] PHY p held in reset (phy_reset_n[p] low) while bit p is set. All PHYs are
                               held in reset while the housekeeping domain is in reset
=========== =========== ====== ================================================================================

MDC runs at 2.5 MHz (the housekeeping clock divided by 10) and only during a frame. MDIO changes after the
falling MDC edge, and read data is taken 80 ns before the rising edge at the pin (section I/O timing).

Trace registers
~~~~~~~~~~~~~~~

The trace unit records up to 4,096 entries of 108 bits, one in every core cycle in which its input is valid
while a capture runs. Offsets are from 0x0400.

====== ============= ====== =====================================================================================
offset name          access contents
====== ============= ====== =====================================================================================
0x00   CONTROL       W      [0] arm, [1] stop, [2] trigger now. Write 1 to request, reads as 0
0x04   STATUS        R      [0] running, [1] triggered, [2] done, [28:16] entries held
0x08   PRE_TRIGGER   RW     [11:0] entries kept before the trigger entry
0x0C   TRIGGER_INDEX R      [11:0] index of the trigger entry
0x10   VALUE0-3      RW     trigger value, bits [31:0] at 0x10 up to bits [107:96] in [11:0] at 0x1C
0x20   MASK0-3       RW     trigger mask, laid out as VALUE
0x30   READ_INDEX    RW     [11:0] entry to read. A write loads that entry into DATA0 to DATA3
0x40   DATA0-3       R      entry, bits [31:0] at 0x40 up to bits [107:96] in [11:0] at 0x4C
====== ============= ====== =====================================================================================

An entry holds the microsecond count ``now_us`` in bits [107:84], the event kind in [83:80] and the event's
fields in [79:0], with unused bits zero. One event is recorded per core cycle, and of several events in one cycle
only the first kind in the table below is recorded, and of one kind the lowest port or reader number. Ports are
numbered 1 to 5.

==== ============================================ ===================================================================
kind event                                        fields
==== ============================================ ===================================================================
1    a frame starts on a client port              [49:47] port, [46:37] session, [36:35] slot, [34:24] wire bytes,
                                                  [23:0] start microsecond
2    the request parser has assembled a request   [79:77] port, [76:67] session, [66:51] request identifier [15:0],
                                                  [50:16] first sequence number [34:0], [15:0] count
3    the session engine takes a reader's result   [65:63] reader, [62:53] session, [52] status, [51:41] frame length,
                                                  [40:1] frame sequence number [39:0], [0] range done
4    port 0 passes a feed frame's first word      [63:0] the word (the packet's sequence number)
==== ============================================ ===================================================================

A request is recorded in the cycle after the request parser takes the last of its four descriptor beats, at least
five core cycles after its port offered the descriptor. A reader's result is recorded when the session engine
takes it, which is after its header is written. A feed frame is recorded as soon as port 0 passes its first word,
also when the frame fails later.

The trigger fires on the first entry after arming for which (entry AND MASK) = (VALUE AND MASK), or on the next
entry recorded after a trigger request. Arming clears the previous capture. Before the trigger the buffer is a
ring. After the trigger entry the unit keeps the newest min(PRE_TRIGGER, entries held) entries before it, captures
4,095 - PRE_TRIGGER more and sets done. A stop ends a capture at once. Index 0 is the oldest entry held. VALUE,
MASK and PRE_TRIGGER must not change while a capture runs, and readout is for a stopped capture.

Meeting points
--------------

The table gives the outcome wherever two requests can meet on one address or resource, or states that their
order is free. "Order free" means that either order can occur and both outcomes are correct.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - meeting
     - outcome
   * - both history banks in one cycle
     - Each bank grants one access per cycle on its own. One requestor can be granted on both banks in the same
       cycle. The order between the banks is free.
   * - two requestors on one bank
     - The logger first, then the readers with first-frame priority in the order in which they raised it, then
       the other readers round robin. Grants of one bank execute in grant order. A reader has first-frame
       priority while it builds a first frame whose wire bytes so far are within its job's budget, and it cuts the
       frame at the record that takes them past the budget.
   * - logger write and reader read of one word in one cycle
     - The write is granted and the read is granted in a later cycle and returns the written data. A read
       granted before a rewrite of a partial word returns the same bytes for every record that ends in that
       word.
   * - lookup and publish of the same index slot in one cycle
     - The lookup sees the new entry but the old newest sequence number. The new sequence number reads
       NOT_YET and the one 16,384 below reads MISSING, which are the verdicts before and after the publish.
   * - index lookups of several readers in one cycle
     - One lookup per cycle. Readers with first-frame priority first, then round robin.
   * - frame words of several readers and the header writer for one port in one cycle
     - One write per port and cycle. Readers with first-frame priority go first, round robin within each
       class. Readers write disjoint slots. Header words always have priority.
   * - results of several readers waiting for their headers
     - One header at a time. Results with first-frame priority first, round robin within each class. The
       session engine sees a result only after its header is written.
   * - request against a continuation being built
     - The slot is marked stale and the session may dispatch again. The reader's result is discarded and its
       slot freed.
   * - request against a first frame being built, waiting for its hand-off, or handed and not started
     - The frame is kept, also at each later replacing request of the session. A frame being built is finished
       with the old request's fields and tested against the bucket. If the bucket holds it, it is handed to the
       port and sent and charged like any frame, and the new range's first frame is dispatched after its START.
       If not, or if its reader cut it at its budget, it is discarded without a charge, and the new range's first
       frame can be dispatched at once. A frame that waits for its hand-off or has been handed is sent and
       charged, and the new range's first frame is dispatched after its START.
   * - request against a continuation waiting for its hand-off
     - The frame is withdrawn and never handed. A hand-off handshake in the same cycle as the request's
       decision counts as done, and the frame is then treated as handed.
   * - request against a continuation handed and not started
     - A cancel is sent. The port answers "discarded" (CANCELLED) if the frame has not started and no egress
       cap grant for it can still arrive, and the frame is never sent or charged. It answers "already granted"
       (START, then DONE) if the frame started before the cancel or a grant for it arrives within 7 TX cycles
       of the port's last request, and the frame is sent and charged. The session dispatches again only after
       CANCELLED or START.
   * - request against a frame under way
     - The frame finishes and is charged. The new range starts with a first frame.
   * - two requests of one session in consecutive cycles
     - Both are accepted in arrival order, and the later one replaces the earlier one's range.
   * - bucket updates of one session in consecutive cycles
     - Every operation sees the bucket, time and flags left by the operation issued just before it, through
       the pipeline's bypasses, so the result equals applying the operations one at a time in issue order.
       Issue order is TX down, TX recovery, TX events (round robin over ports), reader results (round robin),
       accepts, dispatch, provisioning, timing wheel, port drop, refresh.
   * - dispatch behind a change of the session's range
     - A dispatch that has an accept, reader result or TX recovery of its session one or two places ahead is
       aborted and proposed again. A first-frame dispatch is also dropped and proposed again when a change of
       its session's place, or a restore on its port, was decided after the scheduler chose it.
   * - cap grants of several ports in one TX cycle
     - At most one grant per TX cycle, only at a level of 0 or more, ready first frames before continuations
       among the requests in the cap's input registers, round robin within each class. The granted port starts
       the frame that the grant names 4 TX cycles after the decision, the same on every port, or drops the
       grant, whose charge stands. No grant is made in the 8 TX cycles after a grant, and the charge is in the
       level before the next one.
   * - first frames of several requests on one port
     - Dispatched in the order in which their requests were accepted, however many wait, two of them built at once,
       handed to the port in the order of their dispatch and started in the order in which the port took their
       descriptors. A replacing request takes a new place behind every request accepted before it, and a session
       whose older frame has not started (a continuation that waits for the answer to its cancel, or a kept first
       frame) keeps its place while the port waits. A first frame discarded for its bucket takes a new place when
       its bucket holds the wire bytes that its result reported. A disabled, provisioned or dropped
       session loses its place.
   * - dispatch lookup near the overwrite edge
     - A dispatch lookup or MISSING scan answers MISSING once ``frontier`` is more than 4,128,768 bytes past the
       record (the guard of 65,536 bytes). The post-read check tests the bytes read by their address, without
       the guard and without the index window.
   * - start of a continuation during a hold
     - The continuation starts only if it ends before the oldest hold's deadline and no hold outstanding is of its
       own session. A hold's deadline comes after 1,250 TX cycles of its own count: the count stops while a first
       frame of the port is on the wire with its gap, while a first frame of the port that may start waits for the
       cap with the egress cap level negative, and, for a hold raised during a frame on the wire, until that
       frame's gap ends. A negative level while no first frame of the port waits for the cap does not stop it
       (Retransmission server specification, section Hold rule). A continuation is dispatched on a port only if it
       leaves a free slot for each first frame of the port that waits for dispatch, up to two. A first frame is not
       held. A hold event that enters the port's TX logic after the continuation's request and at least two TX
       cycles before its start cycle stops the start, the port drops the grant, and the cap keeps the grant's
       charge. A hold event that enters in the cycle before the start cycle, or later, does not stop it.
   * - hold ends against holds of the same session
     - A first frame ends the oldest hold of its session among those live when the port took its descriptor,
       and never a hold raised after that. A release ends every hold of its session and is dropped wherever it
       could meet a later request of its port (Retransmission server specification, section Hold rule). A request frame that fails ends only the hold that it raised. Raises and fails reach the TX side
       in frame order, and a release that reaches it within 16 TX cycles of a raise is dropped.
   * - descriptor with a frame length outside 62 to 1,514 bytes
     - The port answers CANCELLED without a cancel and never starts the frame.
   * - descriptor for a slot whose frame is still ready, sending or cancelling
     - The descriptor waits in the port until the slot is empty, and the commands behind it wait too. After a
       core reset this delays a new frame behind the frame that was on the wire at the reset.
   * - port-down flush against a frame start
     - The flush discards the port's prepared frames. A frame in a reader, a first frame too, is marked stale,
       and one waiting for its hand-off is withdrawn. A frame whose START is processed first is under way,
       finishes and is charged. A handed frame is cancelled, and the port then either
       answers CANCELLED or has started it (sent and charged). Both orders are correct.
   * - TX reset against frames and events in flight
     - Events in flight are lost. Frames handed and not reported DONE are charged if not charged. A frame of the
       session's current generation that was ready or under way returns its session to pending from the frame's
       first sequence number. A restored first frame, and one that was being built, returns to the head of its
       port's first-frame list, in the order in which the first frames were dispatched. A frame of a replaced range
       (older generation, or cancelling) is freed and never restored. No hand-off or cancel is sent until the
       recovery has ended. The egress cap restarts at a level of -1,538 bytes.
   * - SRAM reset against outstanding reads and writes
     - Every outstanding command returns with the error flag. Reads go to their readers as errors, and writes
       form the loss window, which ends at the first byte of the record dropped at the reset. The logger
       writes the next record from there. Lookups wait until the window is complete.
   * - two SRAM resets before the first window has expired
     - The windows merge into one that runs from the start of the first to the end of the second and expires
       when ``frontier`` is 4,194,304 bytes past its end.
   * - post-read check against a write granted in its grant cycle
     - The check sees the write in ``frontier``, as a dispatch lookup does, so bytes overwritten before the
       check read as MISSING.
   * - provisioning against traffic of the same session
     - Provisioning is applied only in an empty session pipeline and nothing is issued behind it until it has
       been written. It drops the session's range and prepared continuation like a replacing request. If it leaves
       the session on its port, it keeps a first frame that has not started, which is still sent and charged to the
       new bucket. If it moves the session to another port, that frame is discarded like a continuation (made
       stale in its reader, withdrawn before its hand-off or cancelled after it).
   * - register write against a hardware update of the same field
     - The only fields that hardware updates are STATUS, the busy and result bits of SESS_COMMIT, the counters
       and the RESET_CTRL pulses, none of which a write changes. A write to SESS_COMMIT while busy waits. A
       write to MAX_FEED_PAYLOAD, SERVER_IP, UDP_PORTS or a PORT_MAC applies to frames whose tests are made
       after the write reaches the unit that makes them (the core for MAX_FEED_PAYLOAD and the feed port, a
       client port's receive side for its PORT_MAC, SERVER_IP and the server port), and its order with a frame
       in progress is free. A response frame
       carries one value of SERVER_IP, so its source IP address and header checksum always agree.
   * - counter read against a counter update in the same cycle
     - Order free. The read returns the value before or after the update.
