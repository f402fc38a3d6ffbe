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

  logic                          word_valid;
  logic                          word_last;
  logic signed [SAMPLE_BITS-1:0] word_re;
  logic signed [SAMPLE_BITS-1:0] word_im;
  logic                          product_valid;
  logic                          product_last;
  logic signed [PW-1:0]          product_ic;
  logic signed [PW-1:0]          product_qs;
  logic signed [PW-1:0]          product_is;
  logic signed [PW-1:0]          product_qc;
  logic signed [PW:0]            rounded_re;
  logic signed [PW:0]            rounded_im;

  // Register the word chosen among the read macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_last <= 1'b0;
      word_re <= '0;
      word_im <= '0;
    end else begin
      word_valid <= in_valid;
      word_last <= in_last;
      word_re <= sample_re;
      word_im <= sample_im;
    end
  end

  // Register the four products, where the phasor meets its sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_last <= 1'b0;
      product_ic <= '0;
      product_qs <= '0;
      product_is <= '0;
      product_qc <= '0;
    end else begin
      product_valid <= word_valid;
      product_last <= word_last;
      product_ic <= word_re * phasor_cos;
      product_qs <= word_im * phasor_sin;
      product_is <= word_re * phasor_sin;
      product_qc <= word_im * phasor_cos;
    end
  end

  // Add the products with the rounding half and keep Q2.(W-2)
  assign rounded_re = (PW+1)'(product_ic) - (PW+1)'(product_qs) + HALF;
  assign rounded_im = (PW+1)'(product_is) + (PW+1)'(product_qc) + HALF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_re <= '0;
      out_im <= '0;
    end else begin
      out_valid <= product_valid;
      out_last <= product_last;
      out_re <= rounded_re[W+SAMPLE_BITS-1:SAMPLE_BITS];
      out_im <= rounded_im[W+SAMPLE_BITS-1:SAMPLE_BITS];
    end
  end

endmodule
