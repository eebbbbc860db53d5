`timescale 1ns/1ps

// Each memory runs twice from the same random stimulus, as sram_2p and as its synthesized netlist on the
// DP16KD model, and the read data must agree in every cycle. Reads never meet a write to the same word,
// which sram_2p leaves undefined.
module dp16kd_tb;

  logic clock = 1'b0;
  always #5 clock = ~clock;

  int mismatches = 0;
  int compared = 0;

`define MEMORY(WORDS, BITS) \
  logic                     write_``WORDS``_``BITS, read_``WORDS``_``BITS; \
  logic [$clog2(WORDS)-1:0] waddr_``WORDS``_``BITS, raddr_``WORDS``_``BITS; \
  logic [BITS-1:0]          wdata_``WORDS``_``BITS, model_``WORDS``_``BITS, netlist_``WORDS``_``BITS; \
  logic                     valid_``WORDS``_``BITS = 1'b0; \
  rtl_``WORDS``_``BITS u_rtl_``WORDS``_``BITS (.wclk(clock), .we(write_``WORDS``_``BITS), .waddr(waddr_``WORDS``_``BITS), \
    .wdata(wdata_``WORDS``_``BITS), .rclk(clock), .re(read_``WORDS``_``BITS), .raddr(raddr_``WORDS``_``BITS), \
    .rdata(model_``WORDS``_``BITS)); \
  net_``WORDS``_``BITS u_net_``WORDS``_``BITS (.wclk(clock), .we(write_``WORDS``_``BITS), .waddr(waddr_``WORDS``_``BITS), \
    .wdata(wdata_``WORDS``_``BITS), .rclk(clock), .re(read_``WORDS``_``BITS), .raddr(raddr_``WORDS``_``BITS), \
    .rdata(netlist_``WORDS``_``BITS)); \
  always @(posedge clock) begin \
    if (valid_``WORDS``_``BITS) begin \
      compared++; \
      if (model_``WORDS``_``BITS !== netlist_``WORDS``_``BITS) begin \
        mismatches++; \
        if (mismatches <= 10) \
          $display("ERROR %0d x %0d at %0t ns: sram_2p %h, netlist %h", WORDS, BITS, $time, \
                   model_``WORDS``_``BITS, netlist_``WORDS``_``BITS); \
      end \
    end \
    valid_``WORDS``_``BITS <= 1'b1; \
    write_``WORDS``_``BITS <= $urandom % 2 == 0; \
    read_``WORDS``_``BITS  <= $urandom % 3 != 0; \
    waddr_``WORDS``_``BITS <= $clog2(WORDS)'($urandom % WORDS); \
    raddr_``WORDS``_``BITS <= $clog2(WORDS)'($urandom % WORDS); \
    wdata_``WORDS``_``BITS <= BITS'({$urandom, $urandom, $urandom}); \
  end \
  always @(negedge clock) \
    if (write_``WORDS``_``BITS && read_``WORDS``_``BITS && waddr_``WORDS``_``BITS == raddr_``WORDS``_``BITS) \
      raddr_``WORDS``_``BITS = raddr_``WORDS``_``BITS ^ 1'b1;

  `MEMORY(1024, 18)
  `MEMORY(2048, 9)
  `MEMORY(512, 36)
  `MEMORY(1024, 64)
  `MEMORY(256, 64)
  `MEMORY(768, 64)

  initial begin
    #2000000;
    if (mismatches == 0 && compared > 0)
      $display("PASS dp16kd: %0d reads compared", compared);
    else
      $display("FAIL dp16kd: %0d of %0d reads differ", mismatches, compared);
    $finish;
  end

endmodule
