`timescale 1ps/1fs

module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);

  assign CLKO = CE ? CLKI : 1'b0;

endmodule
