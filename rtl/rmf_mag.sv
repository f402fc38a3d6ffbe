// Beam magnitude
module rmf_mag
  import rmf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [1:0]          in_flags,
  input  logic signed [W+4:0] in_re,
  input  logic signed [W+4:0] in_im,
  output logic                out_valid,
  output logic [1:0]          out_flags,
  output logic [15:0]         out_mag
);

  localparam int SUM_BITS = W + 5;
  localparam int BITS = SUM_BITS + 5;
  localparam int STAGES = 7;
  localparam int ROUND_SHIFT = W - 10;
  localparam logic [15:0] KINV = 16'(rmf_tables_pkg::mag_kinv());

  typedef logic signed [BITS-1:0] word_t;

  function automatic word_t rotate_x(word_t x, word_t y, int i);
    if (y >= 0) begin
      return x + (y >>> i);
    end
    return x - (y >>> i);
  endfunction

  function automatic word_t rotate_y(word_t x, word_t y, int i);
    if (y >= 0) begin
      return y - (x >>> i);
    end
    return y + (x >>> i);
  endfunction

  // Keep the low bits of a value and extend its sign
  function automatic word_t fit(word_t value, int bits);
    return word_t'(value <<< (BITS - bits)) >>> (BITS - bits);
  endfunction

  // x stays below 1.2 * 2^(W+7) over the ten iterations. After iteration
  // k > 0, |y| is at most 2^(W+6) and at most 1.17 * 2^(W+8-k), because the
  // residual angle after iteration k-1 is within atan(2^-(k-1)). Holding each
  // value to that width shortens the carry chains and changes no result.
  localparam int X_BITS = W + 9;

  function automatic int y_bits(int k);
    return (W + 10 - k < W + 8) ? W + 10 - k : W + 8;
  endfunction

  logic [STAGES-1:0] valid_pipe;
  logic [1:0]        flags_pipe [STAGES];

  word_t x0;
  word_t y0;
  word_t x_mid [5];
  word_t y_mid [5];
  word_t x_next [5];
  word_t y_next [5];
  word_t x_q [5];
  word_t y_q [4];

  logic [BITS+15:0]  product;
  logic [BITS-1:0]   scaled_q;
  logic [BITS-1:0]   rounded;
  logic [15:0]       mag_q;

  // Take the absolute value of I and scale both by four
  assign x0 = (in_re < 0) ? -(word_t'(in_re) <<< 2) : (word_t'(in_re) <<< 2);
  assign y0 = word_t'(in_im) <<< 2;

  // Run two iterations a stage
  always_comb begin
    x_mid[0] = fit(rotate_x(x0, y0, 0), X_BITS);
    y_mid[0] = fit(rotate_y(x0, y0, 0), y_bits(1));
    x_next[0] = fit(rotate_x(x_mid[0], y_mid[0], 1), X_BITS);
    y_next[0] = fit(rotate_y(x_mid[0], y_mid[0], 1), y_bits(2));
    for (int s = 1; s < 5; s++) begin
      x_mid[s] = fit(rotate_x(x_q[s-1], y_q[s-1], 2 * s), X_BITS);
      y_mid[s] = fit(rotate_y(x_q[s-1], y_q[s-1], 2 * s), y_bits(2 * s + 1));
      x_next[s] = fit(rotate_x(x_mid[s], y_mid[s], 2 * s + 1), X_BITS);
      y_next[s] = fit(rotate_y(x_mid[s], y_mid[s], 2 * s + 1), y_bits(2 * s + 2));
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      x_q[s] <= x_next[s];
      y_q[s] <= y_next[s];
    end
    x_q[4] <= x_next[4];
  end

  // Correct the gain, then round and saturate
  assign product = {16'd0, x_q[4]} * {{BITS{1'b0}}, KINV};
  assign rounded = scaled_q + BITS'(1 << (W - 11));

  // The largest beam sum gives about 46,330 at W = 12 and 13, so only
  // W = 11, where the scale doubles, can reach the 16-bit limit.
  localparam bit SATURATE = W == 11;

  always_ff @(posedge clk) begin
    scaled_q <= product[BITS+15:16];
    if (SATURATE && rounded[BITS-1:ROUND_SHIFT] > 65535) begin
      mag_q <= 16'hFFFF;
    end else begin
      mag_q <= rounded[ROUND_SHIFT+15:ROUND_SHIFT];
    end
  end

  // Carry valid and flags alongside
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    flags_pipe[0] <= in_flags;
    for (int s = 1; s < STAGES; s++) begin
      flags_pipe[s] <= flags_pipe[s-1];
    end
  end

  assign out_valid = valid_pipe[STAGES-1];
  assign out_flags = flags_pipe[STAGES-1];
  assign out_mag = mag_q;

endmodule
