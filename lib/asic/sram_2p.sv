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

  logic [BITS-1:0] memory [WORDS];

  always_ff @(posedge wclk)
    if (we)
      memory[waddr] <= wdata;

  // a read of the word being written in the same cycle is undefined in the macro, and returns X here
  always_ff @(posedge rclk)
    if (re)
      rdata <= we && waddr == raddr ? 'x : memory[raddr];

endmodule
