module sram_1rw #(
  parameter int WORDS = 1024,
  parameter int BITS  = 32
) (
  input  logic                     clk,
  input  logic                     ce,
  input  logic                     we,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [BITS-1:0]          wdata,
  output logic [BITS-1:0]          rdata
);

  logic [BITS-1:0] memory [WORDS];

  always_ff @(posedge clk) begin
    if (ce && we)
      memory[addr] <= wdata;
    if (ce && !we)
      rdata <= memory[addr];
  end

endmodule
