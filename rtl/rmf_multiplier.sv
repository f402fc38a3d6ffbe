// Iterative shift-and-add multiplier
module rmf_multiplier #(
  parameter int WIDTH = 31,
  parameter int FIELD = 24
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic                   load,
  input  logic [WIDTH-1:0]       multiplicand,
  input  logic [FIELD-1:0]       multiplier,
  output logic                   done,
  output logic [WIDTH+FIELD-1:0] product
);

  // Two multiplier bits a cycle, so a product is done 13 cycles after its
  // start at FIELD = 24
  localparam int STEPS = FIELD / 2;
  localparam int STEP_BITS = $clog2(STEPS);

  logic                 busy;
  logic [STEP_BITS-1:0] step;
  logic [WIDTH-1:0]     factor;
  logic [WIDTH-1:0]     high;
  logic [FIELD-1:0]     low;
  logic [WIDTH+1:0]     sum;

  // Count the steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        step <= STEP_BITS'(STEPS - 1);
      end else if (busy) begin
        step <= step - 1'b1;
        if (step == '0) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Add the multiplicand times the lowest two multiplier bits and shift the
  // product right. The high half stays below the multiplicand, so the sum
  // fits two bits more.
  assign sum = (WIDTH+2)'(high)
             + (WIDTH+2)'(factor & {WIDTH{low[0]}})
             + ((WIDTH+2)'(factor & {WIDTH{low[1]}}) << 1);

  // Keep the multiplicand unless a new one is loaded
  always_ff @(posedge clk) begin
    if (start) begin
      high <= '0;
      low <= multiplier;
      if (load) begin
        factor <= multiplicand;
      end
    end else if (busy) begin
      high <= sum[WIDTH+1:2];
      low <= {sum[1:0], low[FIELD-1:2]};
    end
  end

  assign product = {high, low};

endmodule
