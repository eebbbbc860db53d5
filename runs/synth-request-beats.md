# Request descriptors in beats

The routing runs of `runs/pnr-8.md` put the highest overuse per cell at the request parser. Each of the five
client ports presented its whole request descriptor (221 bits) to the parser, which picked one with a 5:1
multiplexer, and the trace logic picked the request event's 80 bits from the same buses with a second one.

Each port now shifts its held descriptor out in four beats of 56 bits with a valid and ready handshake per
beat, and the parser assembles the granted one in a register. The trace takes the request event from that
register. A first version kept the parser's two entries. An entry is then reserved from the grant until the
session pipeline commits the request, about fifteen cycles, and the parser took only one descriptor per 7.5
cycles, below the 6.88 cycles per request of five ports that receive request frames back to back. The session
unit's new `rate` case showed it, and the parser now has four entries.

The whole design was synthesized with `fpga/flow.sh synth` and packed by `nextpnr-ecp5 --pack-only`. The session
engine and one client port (PORT=1) were synthesized alone with `synth_ecp5 -nowidelut`, and the session engine
was placed and routed out of context at 67 MHz on seeds 1 and 2. Signals were counted in the elaborated
hierarchy (`read_slang --keep-hierarchy`, `proc`, `opt_clean`) as the bits of the client port instances'
outputs that reach the session engine or other logic of `retx_datapath`.

| whole design | 98cdea4 | 0b7879d |
|---|---|---|
| LUT4 | 42,975 | 43,116 |
| CCU2C | 4,707 | 4,706 |
| TRELLIS_DPR16X4 | 666 | 667 |
| TRELLIS_FF | 34,555 | 34,808 |
| DP16KD | 152 | 152 |
| TRELLIS_COMB after packing | 59,279 (70%) | 59,424 (71%) |
| TRELLIS_FF after packing | 34,308 | 34,561 |

| units and signals | 98cdea4 | 0b7879d |
|---|---|---|
| session engine alone, TRELLIS_COMB after placement | 9,065 | 8,602 |
| session engine alone, TRELLIS_FF | 4,205 | 4,433 |
| session engine alone, Fmax seeds 1 and 2 (MHz) | 72.16, 71.32 | 72.39, 72.24 |
| one client port alone, LUT4 | 1,673 | 1,836 |
| request data bits from the five ports into the session engine | 1,105 | 280 |
| port request bits also read by the trace multiplexer | 1,326 | 0 |
| request event bits from the session engine to the trace register | 0 | 81 |
| 100 requests on five ports, session unit `rate` (cycles) | 547 | 495 |

The figure of 1,326 counts all six ports' descriptors, because the trace multiplexer's 3-bit port index
reaches port 0 as well. With two entries the `rate` case took 742 cycles and failed.

The design grows by 145 TRELLIS_COMB and 253 flip-flops. The session engine alone shrinks by 463 TRELLIS_COMB
and the trace multiplexer is gone, while every port gains about 160 LUT4 for the shift of its descriptor
register. Keeping the top beat
on a shift rather than clearing it saved 78 LUT4 per port. The request path is four cycles longer, and in the
session unit's `first` case the slowest first dispatch came 35 cycles after the last beat was taken, against 25
cycles after the descriptor was taken before. The extra ten cycles were a continuation dispatch already in the
pipeline when the request was accepted, a collision that the old timing happened to miss.

The full design has not been placed and routed with this change, so its effect on the overuse is not known.
