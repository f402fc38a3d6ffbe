// Focusing complex multiplier
module rmf_cmul
  import rmf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          in_valid,
  input  logic                          in_last,
  input  logic signed [SAMPLE_BITS-1:0] sample_re,
  input  logic signed [SAMPLE_BITS-1:0] sample_im,
  input  logic signed [W-1:0]           phasor_cos,
  input  logic signed [W-1:0]           phasor_sin,
  output logic                          out_valid,
  output logic                          out_last,
  output logic signed [W-1:0]           out_re,
  output logic signed [W-1:0]           out_im
);

  localparam int PW = SAMPLE_BITS + W;
  localparam logic signed [PW:0] HALF = 1 << (SAMPLE_BITS - 1);

  logic                 product_valid;
  logic                 product_last;
  logic signed [PW-1:0] product_ic;
  logic signed [PW-1:0] product_qs;
  logic signed [PW-1:0] product_is;
  logic signed [PW-1:0] product_qc;
  logic                 sum_valid;
  logic                 sum_last;
  logic signed [PW:0]   sum_re;
  logic signed [PW:0]   sum_im;
  logic signed [PW:0]   rounded_re;
  logic signed [PW:0]   rounded_im;

  // Register the four products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_last <= 1'b0;
      product_ic <= '0;
      product_qs <= '0;
      product_is <= '0;
      product_qc <= '0;
    end else begin
      product_valid <= in_valid;
      product_last <= in_last;
      product_ic <= sample_re * phasor_cos;
      product_qs <= sample_im * phasor_sin;
      product_is <= sample_re * phasor_sin;
      product_qc <= sample_im * phasor_cos;
    end
  end

  // Register the real and imaginary sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_last <= 1'b0;
      sum_re <= '0;
      sum_im <= '0;
    end else begin
      sum_valid <= product_valid;
      sum_last <= product_last;
      sum_re <= product_ic - product_qs;
      sum_im <= product_is + product_qc;
    end
  end

  // Round half up to Q2.(W-2)
  assign rounded_re = sum_re + HALF;
  assign rounded_im = sum_im + HALF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_re <= '0;
      out_im <= '0;
    end else begin
      out_valid <= sum_valid;
      out_last <= sum_last;
      out_re <= rounded_re[W+SAMPLE_BITS-1:SAMPLE_BITS];
      out_im <= rounded_im[W+SAMPLE_BITS-1:SAMPLE_BITS];
    end
  end

endmodule
