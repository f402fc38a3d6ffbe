// FFT butterfly with delay feedback
module rmf_fft_butterfly
  import rmf_pkg::*;
#(
  parameter int SPAN_LOG = 5,
  parameter bit ROTATE = 1'b0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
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

  localparam int SPAN = 1 << SPAN_LOG;

  logic                combine;
  logic                rotate;
  logic                frame_start;
  logic                frame_active;
  logic                frame_last;
  logic [5:0]          frame_position;
  logic                next_valid;
  logic                next_last;
  logic [5:0]          next_index;
  logic                shift;
  logic                delay_clk;
  logic signed [W-1:0] delay_re [SPAN];
  logic signed [W-1:0] delay_im [SPAN];
  logic signed [W-1:0] front_re;
  logic signed [W-1:0] front_im;
  logic signed [W-1:0] partner_re;
  logic signed [W-1:0] partner_im;
  logic signed [W:0]   sum_re;
  logic signed [W:0]   difference_re;
  logic signed [W:0]   plus_im;
  logic signed [W:0]   minus_im;
  logic signed [W:0]   sum_im;
  logic signed [W:0]   difference_im;
  logic signed [W-1:0] push_re;
  logic signed [W-1:0] push_im;

  // Combine in the second half of each group pair
  assign combine = in_valid & in_index[SPAN_LOG];

  // Rotate the later operand by -j
  if (ROTATE) begin : g_rotate
    assign rotate = in_index[SPAN_LOG + 1] & in_index[SPAN_LOG];
  end else begin : g_no_rotate
    assign rotate = 1'b0;
  end

  // Track the output frame. It trails the input by SPAN cycles and runs on
  // after the input stops, so the stage drains without the next frame.
  assign frame_start = in_valid & (in_index == 6'(SPAN));
  assign next_valid = frame_start | frame_active;
  assign next_index = frame_start ? 6'd0 : frame_position;
  assign next_last = frame_start ? in_last : frame_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      frame_position <= 6'd0;
      frame_last <= 1'b0;
    end else if (frame_start) begin
      frame_active <= 1'b1;
      frame_position <= 6'd1;
      frame_last <= in_last;
    end else if (frame_active) begin
      frame_active <= frame_position != 6'd63;
      frame_position <= frame_position + 6'd1;
    end
  end

  // Shift the delay line whenever a frame enters or leaves
  assign shift = in_valid | next_valid;

  rmf_clock_gate u_delay_gate (
    .clk(clk),
    .enable(shift),
    .scan_en(scan_en),
    .gated_clk(delay_clk)
  );

  assign front_re = delay_re[SPAN - 1];
  assign front_im = delay_im[SPAN - 1];

  // Fold the -j rotation into the adders. Negating the operand first would
  // overflow at -2^(W-1).
  assign partner_re = rotate ? in_im : in_re;
  assign partner_im = rotate ? in_re : in_im;

  assign sum_re = front_re + partner_re;
  assign difference_re = front_re - partner_re;
  assign plus_im = front_im + partner_im;
  assign minus_im = front_im - partner_im;
  assign sum_im = rotate ? minus_im : plus_im;
  assign difference_im = rotate ? plus_im : minus_im;

  // Feed the difference back, or park the first operand
  assign push_re = combine ? difference_re[W:1] : in_re;
  assign push_im = combine ? difference_im[W:1] : in_im;

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < SPAN; k++) begin
        delay_re[k] <= '0;
        delay_im[k] <= '0;
      end
    end else begin
      delay_re[0] <= push_re;
      delay_im[0] <= push_im;
      for (int k = 1; k < SPAN; k++) begin
        delay_re[k] <= delay_re[k - 1];
        delay_im[k] <= delay_im[k - 1];
      end
    end
  end

  // Register the sum, or the stored difference of the previous group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_index <= 6'd0;
      out_re <= '0;
      out_im <= '0;
    end else begin
      out_valid <= next_valid;
      out_last <= next_last;
      out_index <= next_index;
      out_re <= combine ? sum_re[W:1] : front_re;
      out_im <= combine ? sum_im[W:1] : front_im;
    end
  end

endmodule
