module sram_2p #(
  parameter int WORDS = 1024,
  parameter int BITS  = 32
) (
  input  logic                     wclk,
  input  logic                     we,
  input  logic [$clog2(WORDS)-1:0] waddr,
  input  logic [BITS-1:0]          wdata,
  input  logic                     rclk,
  input  logic                     re,
  input  logic [$clog2(WORDS)-1:0] raddr,
  output logic [BITS-1:0]          rdata
);

  // A memory of 1,024 bits or more goes to block RAM even when it is shallow. Distributed RAM would take
  // a slice and a half for every 16 x 4 bits, and the fabric is the scarce resource, not block RAM.
  // A read of the word being written in the same cycle is undefined, as in the chip's macro. Simulation
  // returns X for it, and synthesis is told not to build logic that would return the old word.
  if (WORDS * BITS >= 1024) begin : g_block
    (* ram_style = "block", no_rw_check *) logic [BITS-1:0] memory [WORDS];

    always_ff @(posedge wclk)
      if (we)
        memory[waddr] <= wdata;

    always_ff @(posedge rclk)
      if (re)
`ifdef SYNTHESIS
        rdata <= memory[raddr];
`else
        rdata <= we && waddr == raddr ? 'x : memory[raddr];
`endif
  end else begin : g_distributed
    (* no_rw_check *) logic [BITS-1:0] memory [WORDS];

    always_ff @(posedge wclk)
      if (we)
        memory[waddr] <= wdata;

    always_ff @(posedge rclk)
      if (re)
`ifdef SYNTHESIS
        rdata <= memory[raddr];
`else
        rdata <= we && waddr == raddr ? 'x : memory[raddr];
`endif
  end

endmodule
