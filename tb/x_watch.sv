`timescale 1ns/1ps

module x_watch #(
  parameter string NAME = "",
  parameter int    WIDTH = 1
) (
  input logic [WIDTH-1:0] value
);
  import tb_pkg::*;

  bit [WIDTH-1:0] seen;

  task automatic check();
    for (int i = 0; i < WIDTH; i++)
      if (!seen[i] && $isunknown(value[i])) begin
        seen[i] = 1'b1;
        error("x check", $sformatf("%s[%0d] is %b after reset", NAME, i, value[i]));
      end
  endtask

  always begin
    @(value);
    if (checking()) check();
  end

  initial begin
    wait (ready);
    if (check_from_ns > $time) #(check_from_ns - $time);
    check();
  end

endmodule
