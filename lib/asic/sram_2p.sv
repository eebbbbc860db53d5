module sram_2p #(
  parameter int WORDS = 1024,
  parameter int BITS  = 32,
  parameter bit OUTPUT_REGISTER = 1'b0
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
  logic [BITS-1:0] array_data;

  always_ff @(posedge wclk)
    if (we)
      memory[waddr] <= wdata;

  // a read of the word being written in the same cycle is undefined in the macro, and returns X here
  always_ff @(posedge rclk)
    if (re)
      array_data <= we && waddr == raddr ? 'x : memory[raddr];

  // the macro's pipelined read option adds an output register that loads in every cycle
  if (OUTPUT_REGISTER) begin : g_output_register
    always_ff @(posedge rclk)
      rdata <= array_data;
  end else begin : g_direct
    assign rdata = array_data;
  end

endmodule
