// FFT twiddle multiplier
module rmf_fft_twiddle
  import rmf_pkg::*;
  import rmf_tables_pkg::*;
#(
  parameter int STAGE = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic                in_last,
  input  logic [5:0]          in_index,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  output logic                out_valid,
  output logic                out_last,
  output logic [5:0]          out_index,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im
);

  // Find the table exponent of a frame position
  function automatic int exponent(input int position);
    int group;
    int member;
    int order;
    if (STAGE == 1) begin
      group = position / 16;
      member = position % 16;
      order = (group % 2) * 2 + group / 2;
      return member * order;
    end
    group = (position % 16) / 4;
    member = position % 4;
    order = (group % 2) * 2 + group / 2;
    return 4 * member * order;
  endfunction

  // Pack the coefficients by frame position, position 0 in the low word
  function automatic logic [64*W-1:0] build_re();
    logic [64*W-1:0] table_re;
    for (int p = 0; p < 64; p++) begin
      table_re[p*W +: W] = W'(twiddle_re(W, exponent(p)));
    end
    return table_re;
  endfunction

  function automatic logic [64*W-1:0] build_im();
    logic [64*W-1:0] table_im;
    for (int p = 0; p < 64; p++) begin
      table_im[p*W +: W] = W'(twiddle_im(W, exponent(p)));
    end
    return table_im;
  endfunction

  localparam logic [64*W-1:0] COEFFICIENT_RE = build_re();
  localparam logic [64*W-1:0] COEFFICIENT_IM = build_im();

  logic [5:0]            next_position;
  logic signed [W-1:0]   coefficient_re;
  logic signed [W-1:0]   coefficient_im;
  logic                  product_valid;
  logic                  product_last;
  logic [5:0]            product_index;
  logic signed [2*W-1:0] product_ac;
  logic signed [2*W-1:0] product_bd;
  logic signed [2*W-1:0] product_ad;
  logic signed [2*W-1:0] product_bc;
  logic signed [2*W:0]   rounded_re;
  logic signed [2*W:0]   rounded_im;

  localparam logic signed [2*W:0] HALF = 1 << (W - 2);

  // Fetch the coefficient one cycle ahead. Frames are contiguous, so the
  // next value is the following position, or position 0 after an idle cycle.
  assign next_position = in_valid ? in_index + 6'd1 : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_re <= '0;
      coefficient_im <= '0;
    end else begin
      coefficient_re <= COEFFICIENT_RE[next_position*W +: W];
      coefficient_im <= COEFFICIENT_IM[next_position*W +: W];
    end
  end

  // Register the four products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_last <= 1'b0;
      product_index <= 6'd0;
      product_ac <= '0;
      product_bd <= '0;
      product_ad <= '0;
      product_bc <= '0;
    end else begin
      product_valid <= in_valid;
      product_last <= in_last;
      product_index <= in_index;
      product_ac <= in_re * coefficient_re;
      product_bd <= in_im * coefficient_im;
      product_ad <= in_re * coefficient_im;
      product_bc <= in_im * coefficient_re;
    end
  end

  // Add, round half up and drop W-1 fraction bits
  assign rounded_re = product_ac - product_bd + HALF;
  assign rounded_im = product_ad + product_bc + HALF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_index <= 6'd0;
      out_re <= '0;
      out_im <= '0;
    end else begin
      out_valid <= product_valid;
      out_last <= product_last;
      out_index <= product_index;
      out_re <= rounded_re[2 * W - 2:W - 1];
      out_im <= rounded_im[2 * W - 2:W - 1];
    end
  end

endmodule
