`timescale 1ps/1fs

module DELAYG (
  input  A,
  output reg Z
);

  parameter DEL_MODE  = "USER_DEFINED";
  parameter DEL_VALUE = 0;

  // assumed step of the input delay line
  parameter real STEP_PS = 25.0;

  // The output starts equal to the input, because a pin that no write has yet
  // changed would otherwise read the simulator's random initial value.
  initial begin
    if (DEL_MODE != "USER_DEFINED") begin
      $display("ERROR DELAYG %m: DEL_MODE %s is not modelled", DEL_MODE);
      $finish;
    end
    Z = A;
  end

  // A zero delay is left out, because Verilator delays it by one unit. The
  // process waits on the event, or Verilator would treat it as
  // combinational logic.
  always begin
    @(A);
    if (DEL_VALUE == 0)
      Z <= A;
    else
      Z <= #(STEP_PS * DEL_VALUE) A;
  end

endmodule
