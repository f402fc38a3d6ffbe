// Focusing phase accumulator
module rmf_phase
  import rmf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  seed_write,
  input  logic [1:0]            seed_select,
  input  logic [PHASE_BITS-1:0] seed_data,
  input  logic                  load,
  output logic [PHASE_BITS-1:0] phase
);

  logic [2:0]            shadow_write;
  logic [2:0]            shadow_clk;
  logic [PHASE_BITS-1:0] shadow_phase;
  logic [PHASE_BITS-1:0] shadow_delta;
  logic [PHASE_BITS-1:0] shadow_delta2;
  logic                  stepping;
  logic [5:0]            step_count;
  logic                  recurrence_enable;
  logic                  recurrence_clk;
  logic                  delta2_clk;
  logic [PHASE_BITS-1:0] delta;
  logic [PHASE_BITS-1:0] delta2;

  // Decode the seed select
  assign shadow_write[0] = seed_write & (seed_select == 2'd0);
  assign shadow_write[1] = seed_write & (seed_select == 2'd1);
  assign shadow_write[2] = seed_write & (seed_select == 2'd2);

  // Hold the seeds of the next bin
  for (genvar k = 0; k < 3; k++) begin : g_shadow_gate
    rmf_clock_gate u_gate (
      .clk(clk),
      .enable(shadow_write[k]),
      .scan_en(scan_en),
      .gated_clk(shadow_clk[k])
    );
  end

  always_ff @(posedge shadow_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_phase <= '0;
    end else begin
      shadow_phase <= seed_data;
    end
  end

  always_ff @(posedge shadow_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_delta <= '0;
    end else begin
      shadow_delta <= seed_data;
    end
  end

  always_ff @(posedge shadow_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_delta2 <= '0;
    end else begin
      shadow_delta2 <= seed_data;
    end
  end

  // Count the 63 steps that follow a load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stepping <= 1'b0;
      step_count <= 6'd0;
    end else if (load) begin
      stepping <= 1'b1;
      step_count <= 6'd0;
    end else if (stepping) begin
      stepping <= step_count != 6'd62;
      step_count <= step_count + 6'd1;
    end
  end

  // Check one load in 64 cycles
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(load && stepping));
    end
  end

  // Step or load the recurrence. The add and the load select stay the only
  // logic here, because the recurrence updates every cycle and cannot be
  // pipelined.
  assign recurrence_enable = load | stepping;

  rmf_clock_gate u_recurrence_gate (
    .clk(clk),
    .enable(recurrence_enable),
    .scan_en(scan_en),
    .gated_clk(recurrence_clk)
  );

  rmf_clock_gate u_delta2_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(delta2_clk)
  );

  always_ff @(posedge recurrence_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      delta <= '0;
    end else if (load) begin
      phase <= shadow_phase;
      delta <= shadow_delta;
    end else begin
      phase <= phase + delta;
      delta <= delta + delta2;
    end
  end

  always_ff @(posedge delta2_clk or negedge rst_n) begin
    if (!rst_n) begin
      delta2 <= '0;
    end else begin
      delta2 <= shadow_delta2;
    end
  end

endmodule
