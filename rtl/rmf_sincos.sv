// Phasor generator
module rmf_sincos
  import rmf_pkg::*;
  import rmf_tables_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [W+1:0]        theta,
  output logic signed [W-1:0] cos_out,
  output logic signed [W-1:0] sin_out
);

  localparam int CW = W + 4;
  localparam logic signed [CW-1:0] X0 = CW'(cordic_x0(W));

  logic signed [CW-1:0] x [CORDIC_STEPS + 1];
  logic signed [CW-1:0] y [CORDIC_STEPS + 1];
  logic signed [CW-1:0] z [CORDIC_STEPS];
  logic [1:0]           quadrant [CORDIC_STEPS + 1];
  logic signed [CW-1:0] x_round;
  logic signed [CW-1:0] y_round;
  logic signed [W-1:0]  c;
  logic signed [W-1:0]  s;

  // Start on the cosine axis with the angle inside the quadrant
  assign x[0] = X0;
  assign y[0] = '0;
  assign z[0] = {2'b00, theta[W-1:0], 2'b00};
  assign quadrant[0] = theta[W+1:W];

  // Rotate two iterations a cycle
  for (genvar i = 0; i < CORDIC_STEPS; i++) begin : g_step
    localparam logic signed [CW-1:0] ATAN = CW'(cordic_atan(W, i));

    logic                 positive;
    logic signed [CW-1:0] x_next;
    logic signed [CW-1:0] y_next;
    logic signed [CW-1:0] z_next;

    assign positive = !z[i][CW-1];
    assign x_next = positive ? x[i] - (y[i] >>> i) : x[i] + (y[i] >>> i);
    assign y_next = positive ? y[i] + (x[i] >>> i) : y[i] - (x[i] >>> i);
    assign z_next = positive ? z[i] - ATAN : z[i] + ATAN;

    if (i % 2 == 1 || i == CORDIC_STEPS - 1) begin : g_register
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          x[i + 1] <= '0;
          y[i + 1] <= '0;
          quadrant[i + 1] <= 2'd0;
        end else begin
          x[i + 1] <= x_next;
          y[i + 1] <= y_next;
          quadrant[i + 1] <= quadrant[i];
        end
      end

      // Drop the angle after the last iteration
      if (i < CORDIC_STEPS - 1) begin : g_angle
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            z[i + 1] <= '0;
          end else begin
            z[i + 1] <= z_next;
          end
        end
      end
    end else begin : g_pass
      assign x[i + 1] = x_next;
      assign y[i + 1] = y_next;
      assign z[i + 1] = z_next;
      assign quadrant[i + 1] = quadrant[i];
    end
  end

  // Round away the three guard bits
  assign x_round = x[CORDIC_STEPS] + CW'(4);
  assign y_round = y[CORDIC_STEPS] + CW'(4);
  assign c = x_round[W+2:3];
  assign s = y_round[W+2:3];

  // Map the quadrant and register the phasor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_out <= '0;
      sin_out <= '0;
    end else begin
      case (quadrant[CORDIC_STEPS])
        2'd0: begin
          cos_out <= c;
          sin_out <= s;
        end
        2'd1: begin
          cos_out <= -s;
          sin_out <= c;
        end
        2'd2: begin
          cos_out <= -c;
          sin_out <= -s;
        end
        default: begin
          cos_out <= s;
          sin_out <= -c;
        end
      endcase
    end
  end

endmodule
