`timescale 1ps/1fs

module DELAYF (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output reg Z,
  output CFLAG
);

  parameter DEL_MODE  = "USER_DEFINED";
  parameter DEL_VALUE = 0;

  // assumed step of the input delay line
  parameter real STEP_PS = 25.0;
  localparam integer MAX_STEPS = 127;

  integer steps;

  // output equal to the input until its first change
  initial begin
    steps = DEL_VALUE;
    Z = A;
    if (DEL_MODE != "USER_DEFINED") begin
      $display("ERROR DELAYF %m: DEL_MODE %s is not modelled", DEL_MODE);
      $finish;
    end
  end

  // load restores the parameter value, each move steps once
  always @(negedge LOADN)
    steps = DEL_VALUE;

  always @(posedge MOVE)
    if (LOADN) begin
      if (!DIRECTION && steps < MAX_STEPS)
        steps = steps + 1;
      else if (DIRECTION && steps > 0)
        steps = steps - 1;
    end

  assign CFLAG = DIRECTION ? steps == 0 : steps == MAX_STEPS;

  // Each change is carried by its own process, because a variable
  // intra-assignment delay is lost in Verilator. A zero delay is left out,
  // because Verilator delays it by one unit.
  task automatic carry(input value, input real delay);
    begin
      #(delay);
      Z = value;
    end
  endtask

  always begin
    @(A);
    if (steps == 0)
      Z = A;
    else
      fork
        carry(A, STEP_PS * steps);
      join_none
  end

endmodule
