// Pipelined unsigned multiplier
module rmf_multiplier #(
  parameter int WIDTH = 31,
  parameter int TAG_BITS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic [TAG_BITS-1:0]   in_tag,
  input  logic [WIDTH-1:0]      in_a,
  input  logic [WIDTH-1:0]      in_b,
  output logic                  out_valid,
  output logic [TAG_BITS-1:0]   out_tag,
  output logic [2*WIDTH-1:0]    out_product
);

  localparam int DIGIT = 8;
  localparam int DIGITS = (WIDTH + DIGIT - 1) / DIGIT;
  localparam int PARTIAL = WIDTH + DIGIT;

  logic [WIDTH-1:0]          a_q;
  logic [DIGITS*DIGIT-1:0]   b_q;
  logic [PARTIAL-1:0]        partial_q [DIGITS];
  logic [2*WIDTH-1:0]        sum;
  logic [2*WIDTH-1:0]        product_q;
  logic [2:0]                valid_pipe;
  logic [TAG_BITS-1:0]       tag_pipe [3];

  // Register the operands
  always_ff @(posedge clk) begin
    a_q <= in_a;
    b_q <= (DIGITS*DIGIT)'(in_b);
  end

  // Form one partial product per 8-bit digit of b
  always_ff @(posedge clk) begin
    for (int d = 0; d < DIGITS; d++) begin
      partial_q[d] <= PARTIAL'(a_q) * PARTIAL'(b_q[d*DIGIT +: DIGIT]);
    end
  end

  // Add the shifted partial products
  always_comb begin
    sum = '0;
    for (int d = 0; d < DIGITS; d++) begin
      sum = sum + ((2*WIDTH)'(partial_q[d]) << (d * DIGIT));
    end
  end

  always_ff @(posedge clk) begin
    product_q <= sum;
  end

  // Carry valid and tag alongside
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe[0] <= in_tag;
    tag_pipe[1] <= tag_pipe[0];
    tag_pipe[2] <= tag_pipe[1];
  end

  assign out_valid = valid_pipe[2];
  assign out_tag = tag_pipe[2];
  assign out_product = product_q;

endmodule
