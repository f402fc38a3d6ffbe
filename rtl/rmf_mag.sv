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

  // Split the gain multiply by bytes of KINV over the last two stages. The
  // half LSB of the final shift enters the low byte as a constant, because
  // (floor(x KINV / 2^16) + 2^(W-11)) >> (W-10) equals
  // (x KINV + 2^(W+5)) >> (W+6).
  localparam int SHIFT = W + 6;
  localparam int LOW_BITS = X_BITS + 8;
  localparam int PRODUCT_BITS = X_BITS + 16;
  localparam logic [LOW_BITS-1:0] ROUND = LOW_BITS'(1) << (SHIFT - 1);

  // Multiply by a constant byte as a sum of shifted copies
  function automatic logic [PRODUCT_BITS-1:0] times_byte(logic [X_BITS-2:0] x, logic [7:0] k);
    logic [PRODUCT_BITS-1:0] sum;
    sum = '0;
    for (int i = 0; i < 8; i++) begin
      if (k[i]) begin
        sum = sum + (PRODUCT_BITS'(x) << i);
      end
    end
    return sum;
  endfunction

  logic [STAGES-1:0] valid_pipe;
  logic [1:0]        flags_pipe [STAGES];

  logic  re_negative;
  logic  im_negative;
  logic  same_sign;
  logic signed [SUM_BITS-1:0] re_complement;
  logic signed [SUM_BITS-1:0] im_complement;
  logic signed [SUM_BITS-1:0] re_toward;
  word_t x_first;
  word_t y_first;
  word_t x_mid [5];
  word_t y_mid [5];
  word_t x_next [5];
  word_t y_next [5];
  word_t x_q [5];
  word_t y_q [4];

  logic [X_BITS-2:0]       x_last;
  logic [X_BITS-2:0]       x_high_q;
  logic [LOW_BITS-1:0]     low_q;
  logic [PRODUCT_BITS-1:0] product;
  logic [PRODUCT_BITS-1:0] scaled;
  logic [15:0]             mag_q;

  // Take the absolute value of I with iteration 0, which adds |y| to x and
  // moves y toward zero by x. From x = 4|I| and y = 4Q this gives
  // 4(|I| + |Q|) and 4(Q - I) or 4(Q + I), each a single add, so the stage
  // does not wait for the negation before its first iteration. A negative
  // part is inverted and the one of its negation goes in as a carry.
  assign re_negative = in_re < 0;
  assign im_negative = in_im < 0;
  assign same_sign = re_negative == im_negative;
  assign re_complement = in_re ^ {SUM_BITS{re_negative}};
  assign im_complement = in_im ^ {SUM_BITS{im_negative}};
  assign re_toward = in_re ^ {SUM_BITS{same_sign}};
  assign x_first = (word_t'(re_complement) + word_t'(im_complement) + word_t'(2'(re_negative) + 2'(im_negative))) <<< 2;
  assign y_first = (word_t'(in_im) + word_t'(re_toward) + word_t'(same_sign)) <<< 2;

  // Run two iterations a stage
  always_comb begin
    x_mid[0] = fit(x_first, X_BITS);
    y_mid[0] = fit(y_first, y_bits(1));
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

  // Multiply by the low byte of KINV and add the rounding
  assign x_last = x_q[4][X_BITS-2:0];

  always_ff @(posedge clk) begin
    low_q <= LOW_BITS'(times_byte(x_last, KINV[7:0])) + ROUND;
    x_high_q <= x_last;
  end

  // Add the high byte and scale
  assign product = PRODUCT_BITS'(low_q) + (times_byte(x_high_q, KINV[15:8]) << 8);
  assign scaled = product >> SHIFT;

  always_ff @(posedge clk) begin
    mag_q <= scaled[15:0];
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
