module rate_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] rate,
  output logic        done,
  output logic [16:0] inverse,
  output logic [3:0]  shift
);

  // inverse + 1 = ceil(2^32 / normalized rate), normalized rate = rate << (15 - shift)
  logic [3:0]  log2_rate;
  logic [15:0] normalized;

  always_comb begin
    log2_rate = '0;
    for (int bit_index = 0; bit_index < 16; bit_index++)
      if (rate[bit_index])
        log2_rate = 4'(bit_index);
    normalized = rate << (4'd15 - log2_rate);
  end

  // The numerator is 2^32 + normalized rate - 1. The rate is never zero, so the normalized rate has its
  // top bit set, the low 18 bits of the numerator are the normalized rate - 1 and the division starts
  // with the remainder 2^14.
  logic        busy;
  logic [4:0]  count;
  logic [17:0] numerator;
  logic [16:0] remainder;
  logic [16:0] quotient;
  logic [15:0] divisor;

  wire [17:0] trial = {remainder, numerator[count]} - {2'b00, divisor};
  wire [17:0] next_quotient = {quotient, !trial[17]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      done      <= 1'b0;
      count     <= '0;
      numerator <= '0;
      remainder <= '0;
      quotient  <= '0;
      divisor   <= '0;
      inverse   <= '0;
      shift     <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy      <= 1'b1;
        count     <= 5'd17;
        numerator <= {2'b00, normalized - 16'd1};
        remainder <= 17'h04000;
        divisor   <= normalized;
        quotient  <= '0;
        shift     <= log2_rate;
      end else if (busy) begin
        quotient <= next_quotient[16:0];
        if (!trial[17])
          remainder <= trial[16:0];
        else
          remainder <= {remainder[15:0], numerator[count]};
        if (count == 5'd0) begin
          busy    <= 1'b0;
          done    <= 1'b1;
          inverse <= 17'(next_quotient - 18'd1);
        end else begin
          count <= count - 1'b1;
        end
      end
    end
  end

endmodule
