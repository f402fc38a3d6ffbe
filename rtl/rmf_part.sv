// Focusing partition
module rmf_part
  import rmf_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,
  input  logic                  wr_en,
  input  logic                  wr_bank,
  input  logic [8:0]            wr_addr,
  input  logic [31:0]           wr_data,
  input  logic                  cf_en,
  input  logic [1:0]            cf_sel,
  input  logic [PHASE_BITS-1:0] cf_data,
  input  logic                  ctl_go,
  input  logic                  ctl_bank,
  input  logic [2:0]            ctl_bin,
  output logic                  bm_valid,
  output logic                  bm_last,
  output logic [5:0]            bm_beam,
  output logic [W-1:0]          bm_re,
  output logic [W-1:0]          bm_im
);

  localparam int START_DEPTH = READ_DELAY - 2;

  logic                          wr_clk;
  logic                          wr_en_q;
  logic                          wr_bank_q;
  logic [8:0]                    wr_addr_q;
  logic [31:0]                   wr_data_q;
  logic                          cf_clk;
  logic                          cf_en_q;
  logic [1:0]                    cf_sel_q;
  logic [PHASE_BITS-1:0]         cf_data_q;
  logic                          ctl_go_q;
  logic                          ctl_bank_q;
  logic [2:0]                    ctl_bin_q;
  logic [START_DEPTH-1:0]        start_delay;
  logic [PHASE_BITS-1:0]         phase;
  logic signed [W-1:0]           phasor_cos;
  logic signed [W-1:0]           phasor_sin;
  logic                          sample_valid;
  logic                          sample_last;
  logic signed [SAMPLE_BITS-1:0] sample_re;
  logic signed [SAMPLE_BITS-1:0] sample_im;
  logic                          focused_valid;
  logic                          focused_last;
  logic signed [W-1:0]           focused_re;
  logic signed [W-1:0]           focused_im;
  logic                          beam_valid;
  logic                          beam_last;
  logic [5:0]                    beam_slot;
  logic signed [W-1:0]           beam_re;
  logic signed [W-1:0]           beam_im;

  // Leave scan stitching to the flow
  assign scan_out = 4'd0;

  // Register the sample write port
  rmf_clock_gate u_wr_gate (
    .clk(clk_core),
    .enable(wr_en),
    .scan_en(scan_en),
    .gated_clk(wr_clk)
  );

  always_ff @(posedge wr_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wr_bank_q <= 1'b0;
      wr_addr_q <= 9'd0;
      wr_data_q <= 32'd0;
    end else begin
      wr_bank_q <= wr_bank;
      wr_addr_q <= wr_addr;
      wr_data_q <= wr_data;
    end
  end

  // Register the seed port
  rmf_clock_gate u_cf_gate (
    .clk(clk_core),
    .enable(cf_en),
    .scan_en(scan_en),
    .gated_clk(cf_clk)
  );

  always_ff @(posedge cf_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cf_sel_q <= 2'd0;
      cf_data_q <= '0;
    end else begin
      cf_sel_q <= cf_sel;
      cf_data_q <= cf_data;
    end
  end

  // Register the enables and the focus control port
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wr_en_q <= 1'b0;
      cf_en_q <= 1'b0;
      ctl_go_q <= 1'b0;
      ctl_bank_q <= 1'b0;
      ctl_bin_q <= 3'd0;
    end else begin
      wr_en_q <= wr_en;
      cf_en_q <= cf_en;
      ctl_go_q <= ctl_go;
      if (ctl_go) begin
        ctl_bank_q <= ctl_bank;
        ctl_bin_q <= ctl_bin;
      end
    end
  end

  // Delay the first read until its phasor is ready
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[START_DEPTH-2:0], ctl_go_q};
    end
  end

  rmf_ping u_ping (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .write_enable(wr_en_q),
    .write_bank(wr_bank_q),
    .write_address(wr_addr_q),
    .write_data(wr_data_q),
    .read_start(start_delay[START_DEPTH-1]),
    .read_bank(ctl_bank_q),
    .read_bin(ctl_bin_q),
    .sample_valid(sample_valid),
    .sample_last(sample_last),
    .sample_re(sample_re),
    .sample_im(sample_im)
  );

  rmf_phase u_phase (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .seed_write(cf_en_q),
    .seed_select(cf_sel_q),
    .seed_data(cf_data_q),
    .load(ctl_go_q),
    .phase(phase)
  );

  rmf_sincos u_sincos (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .theta(phase[PHASE_BITS-1:PHASE_BITS-W-2]),
    .cos_out(phasor_cos),
    .sin_out(phasor_sin)
  );

  rmf_cmul u_cmul (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .in_valid(sample_valid),
    .in_last(sample_last),
    .sample_re(sample_re),
    .sample_im(sample_im),
    .phasor_cos(phasor_cos),
    .phasor_sin(phasor_sin),
    .out_valid(focused_valid),
    .out_last(focused_last),
    .out_re(focused_re),
    .out_im(focused_im)
  );

  rmf_fft64 u_fft (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .in_valid(focused_valid),
    .in_last(focused_last),
    .in_re(focused_re),
    .in_im(focused_im),
    .out_valid(beam_valid),
    .out_last(beam_last),
    .out_slot(beam_slot),
    .out_re(beam_re),
    .out_im(beam_im)
  );

  // Register the beam port with the bit-reversed slot
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bm_valid <= 1'b0;
      bm_last <= 1'b0;
      bm_beam <= 6'd0;
      bm_re <= '0;
      bm_im <= '0;
    end else begin
      bm_valid <= beam_valid;
      bm_last <= beam_valid & beam_last;
      bm_beam <= {beam_slot[0], beam_slot[1], beam_slot[2], beam_slot[3], beam_slot[4], beam_slot[5]};
      bm_re <= beam_re;
      bm_im <= beam_im;
    end
  end

endmodule
