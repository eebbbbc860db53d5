// files: lib/fpga/sim/DELAYF.v lib/fpga/sim/DELAYG.v
// simulators: icarus verilator
`timescale 1ps/1fs

module delay_model_tb;

  logic a = 1'b0;
  logic loadn = 1'b1;
  logic move = 1'b0;
  logic direction = 1'b0;
  logic z_fixed, z_zero, z_dynamic, cflag;

  DELAYG #(.DEL_VALUE(8)) u_fixed (.A(a), .Z(z_fixed));
  DELAYG #(.DEL_VALUE(0)) u_zero (.A(a), .Z(z_zero));
  DELAYF #(.DEL_VALUE(4)) u_dynamic (.A(a), .LOADN(loadn), .MOVE(move), .DIRECTION(direction), .Z(z_dynamic), .CFLAG(cflag));

  int errors;
  realtime rise;
  realtime fixed_delay, zero_delay, dynamic_delay;

  always @(posedge z_fixed) fixed_delay = $realtime - rise;
  always @(posedge z_zero) zero_delay = $realtime - rise;
  always @(posedge z_dynamic) dynamic_delay = $realtime - rise;

  task automatic pulse_and_check(input real fixed, input real dynamic);
    #(1000);
    rise = $realtime;
    a = 1'b1;
    #(1000);
    a = 1'b0;
    if (fixed_delay != fixed || zero_delay != 0.0 || dynamic_delay != dynamic) begin
      $display("ERROR delays %0.1f %0.1f %0.1f, expected %0.1f 0 %0.1f", fixed_delay, zero_delay, dynamic_delay, fixed, dynamic);
      errors++;
    end
  endtask

  initial begin
    pulse_and_check(200.0, 100.0);
    repeat (3) begin
      #(100) move = 1'b1;
      #(100) move = 1'b0;
    end
    pulse_and_check(200.0, 175.0);
    direction = 1'b1;
    repeat (10) begin
      #(100) move = 1'b1;
      #(100) move = 1'b0;
    end
    if (!cflag) begin
      $display("ERROR no limit flag at zero steps");
      errors++;
    end
    pulse_and_check(200.0, 0.0);
    #(100) loadn = 1'b0;
    #(100) loadn = 1'b1;
    pulse_and_check(200.0, 100.0);
    $display("delay_model_tb: %0d errors", errors);
    if (errors == 0)
      $display("PASS");
    $finish;
  end

endmodule
