// 64-point streaming FFT
module rmf_fft64
  import rmf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic                in_last,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  output logic                out_valid,
  output logic                out_last,
  output logic [5:0]          out_slot,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im
);

  logic [5:0] in_index;

  logic                bf1_valid;
  logic                bf1_last;
  logic [5:0]          bf1_index;
  logic signed [W-1:0] bf1_re;
  logic signed [W-1:0] bf1_im;
  logic                bf2_valid;
  logic                bf2_last;
  logic [5:0]          bf2_index;
  logic signed [W-1:0] bf2_re;
  logic signed [W-1:0] bf2_im;
  logic                tw1_valid;
  logic                tw1_last;
  logic [5:0]          tw1_index;
  logic signed [W-1:0] tw1_re;
  logic signed [W-1:0] tw1_im;
  logic                bf3_valid;
  logic                bf3_last;
  logic [5:0]          bf3_index;
  logic signed [W-1:0] bf3_re;
  logic signed [W-1:0] bf3_im;
  logic                bf4_valid;
  logic                bf4_last;
  logic [5:0]          bf4_index;
  logic signed [W-1:0] bf4_re;
  logic signed [W-1:0] bf4_im;
  logic                tw2_valid;
  logic                tw2_last;
  logic [5:0]          tw2_index;
  logic signed [W-1:0] tw2_re;
  logic signed [W-1:0] tw2_im;
  logic                bf5_valid;
  logic                bf5_last;
  logic [5:0]          bf5_index;
  logic signed [W-1:0] bf5_re;
  logic signed [W-1:0] bf5_im;

  // Count positions within the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_index <= 6'd0;
    end else if (in_valid) begin
      in_index <= in_index + 6'd1;
    end
  end

  // Check that frames are 64 consecutive samples
  always @(posedge clk) begin
    if (rst_n && in_index != 6'd0) begin
      assert (in_valid);
    end
  end

  // Combine spans 32 and 16, then twiddle
  rmf_fft_butterfly #(.SPAN_LOG(5), .ROTATE(1'b0)) u_bf1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_last(in_last),
    .in_index(in_index),
    .in_re(in_re),
    .in_im(in_im),
    .out_valid(bf1_valid),
    .out_last(bf1_last),
    .out_index(bf1_index),
    .out_re(bf1_re),
    .out_im(bf1_im)
  );

  rmf_fft_butterfly #(.SPAN_LOG(4), .ROTATE(1'b1)) u_bf2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(bf1_valid),
    .in_last(bf1_last),
    .in_index(bf1_index),
    .in_re(bf1_re),
    .in_im(bf1_im),
    .out_valid(bf2_valid),
    .out_last(bf2_last),
    .out_index(bf2_index),
    .out_re(bf2_re),
    .out_im(bf2_im)
  );

  rmf_fft_twiddle #(.STAGE(1)) u_tw1 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(bf2_valid),
    .in_last(bf2_last),
    .in_index(bf2_index),
    .in_re(bf2_re),
    .in_im(bf2_im),
    .out_valid(tw1_valid),
    .out_last(tw1_last),
    .out_index(tw1_index),
    .out_re(tw1_re),
    .out_im(tw1_im)
  );

  // Combine spans 8 and 4, then twiddle
  rmf_fft_butterfly #(.SPAN_LOG(3), .ROTATE(1'b0)) u_bf3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(tw1_valid),
    .in_last(tw1_last),
    .in_index(tw1_index),
    .in_re(tw1_re),
    .in_im(tw1_im),
    .out_valid(bf3_valid),
    .out_last(bf3_last),
    .out_index(bf3_index),
    .out_re(bf3_re),
    .out_im(bf3_im)
  );

  rmf_fft_butterfly #(.SPAN_LOG(2), .ROTATE(1'b1)) u_bf4 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(bf3_valid),
    .in_last(bf3_last),
    .in_index(bf3_index),
    .in_re(bf3_re),
    .in_im(bf3_im),
    .out_valid(bf4_valid),
    .out_last(bf4_last),
    .out_index(bf4_index),
    .out_re(bf4_re),
    .out_im(bf4_im)
  );

  rmf_fft_twiddle #(.STAGE(2)) u_tw2 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(bf4_valid),
    .in_last(bf4_last),
    .in_index(bf4_index),
    .in_re(bf4_re),
    .in_im(bf4_im),
    .out_valid(tw2_valid),
    .out_last(tw2_last),
    .out_index(tw2_index),
    .out_re(tw2_re),
    .out_im(tw2_im)
  );

  // Combine spans 2 and 1
  rmf_fft_butterfly #(.SPAN_LOG(1), .ROTATE(1'b0)) u_bf5 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(tw2_valid),
    .in_last(tw2_last),
    .in_index(tw2_index),
    .in_re(tw2_re),
    .in_im(tw2_im),
    .out_valid(bf5_valid),
    .out_last(bf5_last),
    .out_index(bf5_index),
    .out_re(bf5_re),
    .out_im(bf5_im)
  );

  rmf_fft_butterfly #(.SPAN_LOG(0), .ROTATE(1'b1)) u_bf6 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(bf5_valid),
    .in_last(bf5_last),
    .in_index(bf5_index),
    .in_re(bf5_re),
    .in_im(bf5_im),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_index(out_slot),
    .out_re(out_re),
    .out_im(out_im)
  );

endmodule
