`timescale 1ps/1fs

// The installed TRELLIS_IO model tests its enable against z, which Verilator
// cannot build, so Verilator runs use this pad instead of cells_io.vh.
module BB (
  input  I,
  input  T,
  output O,
  inout  B
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
