// Range reciprocal divider
module rmf_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [27:0] divisor,
  output logic        done,
  output logic [30:0] quotient
);

  // The divisor is at least 2^14, so the quotient of 2^44 fits 31 bits
  // and the remainder after the leading 14 dividend bits is 2^13.
  localparam logic [27:0] FIRST_REMAINDER = 28'h0002000;

  logic        busy;
  logic [27:0] remainder;
  logic [4:0]  step;
  logic [28:0] doubled;
  logic [29:0] trial;

  assign doubled = {remainder, 1'b0};
  assign trial = {1'b0, doubled} - {2'b00, divisor};

  // Restore one quotient bit a cycle, divisor held by the caller
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        step <= 5'd30;
      end else if (busy) begin
        step <= step - 5'd1;
        if (step == 5'd0) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= FIRST_REMAINDER;
      quotient <= '0;
    end else if (busy) begin
      if (!trial[29]) begin
        remainder <= trial[27:0];
      end else begin
        remainder <= doubled[27:0];
      end
      quotient <= {quotient[29:0], !trial[29]};
    end
  end

endmodule
