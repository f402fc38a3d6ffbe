// Canal-RMF top level
module rmf_top
  import rmf_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,

  input  logic        sp_valid,
  output logic        sp_ready,
  input  logic        sp_sow,
  input  logic [31:0] sp_data,

  output logic        img_valid,
  input  logic        img_ready,
  output logic        img_sow,
  output logic        img_eol,
  output logic [31:0] img_data,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic              core_rst_n;
  logic              reg_rst_n;

  logic              ctrl_enable;
  logic [23:0]       cfg_pitch2;
  logic [23:0]       cfg_wavenum0;
  logic [23:0]       cfg_wavestep;
  logic [23:0]       cfg_range_start;
  logic [23:0]       cfg_range_step;
  logic [4:0]        cfg_slices;

  logic              window_open;
  logic              sow_err;
  logic              nosow_err;
  logic              range_err;
  logic              window_done;
  logic              line_sent;

  logic              bank_full;
  logic              focus_bank;
  logic              bank_take;
  logic              bank_release;
  logic              release_bank;

  logic              seeds_ready;
  logic              slice_first;
  logic              slice_last;
  logic              line_first;
  logic              line_last;

  logic [3:0]        wr_en;
  logic              wr_bank;
  logic [8:0]        wr_addr;
  logic [31:0]       wr_data;
  logic [3:0]        cf_en;
  logic [1:0]        cf_sel;
  logic [27:0]       cf_data;
  logic              ctl_go;
  logic              ctl_bank;
  logic [2:0]        ctl_bin;

  logic [3:0]        part_valid;
  logic [3:0]        part_last;
  logic [3:0][5:0]   part_beam;
  logic [3:0][W-1:0] part_re;
  logic [3:0][W-1:0] part_im;
  logic [15:0]       part_scan_out;

  logic              room;
  logic              reserve;
  logic              sum_valid;
  logic [1:0]        sum_flags;
  logic [W+4:0]      sum_re;
  logic [W+4:0]      sum_im;
  logic              mag_valid;
  logic [1:0]        mag_flags;
  logic [15:0]       mag_value;
  logic              word_pop;

  // Synchronize the resets, bypassed in test mode
  rmf_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  rmf_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_n_in  (rst_reg_n),
    .test_mode (test_mode),
    .rst_n_out (reg_rst_n)
  );

  // Register port and register file
  rmf_regs u_regs (
    .clk_reg         (clk_reg),
    .rst_reg_n       (reg_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .ctrl_enable     (ctrl_enable),
    .cfg_pitch2      (cfg_pitch2),
    .cfg_wavenum0    (cfg_wavenum0),
    .cfg_wavestep    (cfg_wavestep),
    .cfg_range_start (cfg_range_start),
    .cfg_range_step  (cfg_range_step),
    .cfg_slices      (cfg_slices),
    .sow_err         (sow_err),
    .nosow_err       (nosow_err),
    .range_err       (range_err),
    .window_done     (window_done),
    .line_sent       (line_sent)
  );

  // Last word of a line moving at the image port
  assign line_sent = img_valid && img_ready && img_eol;

  // Spectral input into the ping memories
  rmf_input u_input (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .sp_valid     (sp_valid),
    .sp_ready     (sp_ready),
    .sp_sow       (sp_sow),
    .sp_data      (sp_data),
    .window_open  (window_open),
    .sow_err      (sow_err),
    .nosow_err    (nosow_err),
    .bank_full    (bank_full),
    .focus_bank   (focus_bank),
    .bank_take    (bank_take),
    .bank_release (bank_release),
    .release_bank (release_bank),
    .wr_en        (wr_en),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data)
  );

  // Slice ranges and bin seeds
  rmf_coef u_coef (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .cfg_push        (window_open),
    .cfg_pitch2      (cfg_pitch2),
    .cfg_wavenum0    (cfg_wavenum0),
    .cfg_wavestep    (cfg_wavestep),
    .cfg_range_start (cfg_range_start),
    .cfg_range_step  (cfg_range_step),
    .cfg_slices      (cfg_slices),
    .ctl_go          (ctl_go),
    .seeds_ready     (seeds_ready),
    .slice_first     (slice_first),
    .slice_last      (slice_last),
    .range_err       (range_err),
    .cf_en           (cf_en),
    .cf_sel          (cf_sel),
    .cf_data         (cf_data)
  );

  // Bin issue to the partitions
  rmf_seq u_seq (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .enable       (ctrl_enable),
    .seeds_ready  (seeds_ready),
    .slice_first  (slice_first),
    .slice_last   (slice_last),
    .bank_full    (bank_full),
    .focus_bank   (focus_bank),
    .bank_take    (bank_take),
    .bank_release (bank_release),
    .release_bank (release_bank),
    .word_pop     (word_pop),
    .line_first   (line_first),
    .line_last    (line_last),
    .ctl_go       (ctl_go),
    .ctl_bank     (ctl_bank),
    .ctl_bin      (ctl_bin)
  );

  // Four partitions, one per quarter of the band
  rmf_part u_part0 (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (part_scan_out[3:0]),
    .wr_en      (wr_en[0]),
    .wr_bank    (wr_bank),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .cf_en      (cf_en[0]),
    .cf_sel     (cf_sel),
    .cf_data    (cf_data),
    .ctl_go     (ctl_go),
    .ctl_bank   (ctl_bank),
    .ctl_bin    (ctl_bin),
    .bm_valid   (part_valid[0]),
    .bm_last    (part_last[0]),
    .bm_beam    (part_beam[0]),
    .bm_re      (part_re[0]),
    .bm_im      (part_im[0])
  );

  rmf_part u_part1 (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (part_scan_out[7:4]),
    .wr_en      (wr_en[1]),
    .wr_bank    (wr_bank),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .cf_en      (cf_en[1]),
    .cf_sel     (cf_sel),
    .cf_data    (cf_data),
    .ctl_go     (ctl_go),
    .ctl_bank   (ctl_bank),
    .ctl_bin    (ctl_bin),
    .bm_valid   (part_valid[1]),
    .bm_last    (part_last[1]),
    .bm_beam    (part_beam[1]),
    .bm_re      (part_re[1]),
    .bm_im      (part_im[1])
  );

  rmf_part u_part2 (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (part_scan_out[11:8]),
    .wr_en      (wr_en[2]),
    .wr_bank    (wr_bank),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .cf_en      (cf_en[2]),
    .cf_sel     (cf_sel),
    .cf_data    (cf_data),
    .ctl_go     (ctl_go),
    .ctl_bank   (ctl_bank),
    .ctl_bin    (ctl_bin),
    .bm_valid   (part_valid[2]),
    .bm_last    (part_last[2]),
    .bm_beam    (part_beam[2]),
    .bm_re      (part_re[2]),
    .bm_im      (part_im[2])
  );

  rmf_part u_part3 (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (part_scan_out[15:12]),
    .wr_en      (wr_en[3]),
    .wr_bank    (wr_bank),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .cf_en      (cf_en[3]),
    .cf_sel     (cf_sel),
    .cf_data    (cf_data),
    .ctl_go     (ctl_go),
    .ctl_bank   (ctl_bank),
    .ctl_bin    (ctl_bin),
    .bm_valid   (part_valid[3]),
    .bm_last    (part_last[3]),
    .bm_beam    (part_beam[3]),
    .bm_re      (part_re[3]),
    .bm_im      (part_im[3])
  );

  // The partitions' chains pass through, the top's own are stitched by the flow
  assign scan_out = {4'd0, part_scan_out};

  // Accumulate the four beam streams, with valid, beam and last of partition 0
  rmf_accum u_accum (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .bm_valid   (part_valid[0]),
    .bm_last    (part_last[0]),
    .bm_beam    (part_beam[0]),
    .bm_re      (part_re),
    .bm_im      (part_im),
    .line_first (line_first),
    .line_last  (line_last),
    .room       (room),
    .reserve    (reserve),
    .sum_valid  (sum_valid),
    .sum_flags  (sum_flags),
    .sum_re     (sum_re),
    .sum_im     (sum_im)
  );

  rmf_mag u_mag (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .in_valid  (sum_valid),
    .in_flags  (sum_flags),
    .in_re     (sum_re),
    .in_im     (sum_im),
    .out_valid (mag_valid),
    .out_flags (mag_flags),
    .out_mag   (mag_value)
  );

  rmf_output u_output (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .mag_valid   (mag_valid),
    .mag_flags   (mag_flags),
    .mag_value   (mag_value),
    .reserve     (reserve),
    .room        (room),
    .popped      (word_pop),
    .window_done (window_done),
    .img_valid   (img_valid),
    .img_ready   (img_ready),
    .img_sow     (img_sow),
    .img_eol     (img_eol),
    .img_data    (img_data)
  );

  // Check that the partitions stay in lockstep
  always @(posedge clk_core) begin
    if (core_rst_n) begin
      for (int p = 1; p < 4; p++) begin
        assert (part_valid[p] == part_valid[0]) else $error("partition %0d bm_valid differs from partition 0", p);
        assert (!part_valid[0] || (part_beam[p] == part_beam[0] && part_last[p] == part_last[0]))
          else $error("partition %0d beam or last differs from partition 0", p);
      end
    end
  end

  // Measure each line from the last ping read of its slice to its first word
  // on img_*. The partition takes the last read READ_DELAY + 63 edges after it
  // registers the ctl_go of bin 7. Only a line that is alone in flight is
  // judged, and a line held up by img_ready is not measured.
  localparam int LATENCY_LIMIT = 100;
  localparam int LAST_READ = READ_DELAY + 63;

  logic        latency_last_bin;
  logic        latency_tracking;
  int          latency_edges;
  logic [3:0]  latency_pending;
  logic        latency_line_start;
  logic        latency_word_seen;
  logic        latency_line_appears;
  logic        latency_first_word;

  assign latency_last_bin = ctl_go && ctl_bin == 3'd7;
  assign latency_line_appears = img_valid && latency_line_start && !latency_word_seen;
  assign latency_first_word = latency_tracking && latency_line_appears && latency_pending == 4'd1;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      latency_tracking <= 1'b0;
      latency_edges <= 0;
      latency_pending <= '0;
      latency_line_start <= 1'b1;
      latency_word_seen <= 1'b0;
    end else begin
      latency_edges <= latency_edges + 1;
      if (latency_last_bin) begin
        latency_tracking <= 1'b1;
        latency_edges <= 0;
      end else if (latency_first_word || (img_valid && !img_ready)) begin
        latency_tracking <= 1'b0;
      end

      if (latency_last_bin && !latency_line_appears) begin
        latency_pending <= latency_pending + 4'd1;
      end else if (!latency_last_bin && latency_line_appears) begin
        latency_pending <= latency_pending - 4'd1;
      end

      if (img_valid && img_ready) begin
        latency_line_start <= img_eol;
        latency_word_seen <= 1'b0;
      end else if (latency_line_appears) begin
        latency_word_seen <= 1'b1;
      end
    end
  end

  always @(posedge clk_core) begin
    if (core_rst_n && latency_first_word && !latency_last_bin) begin
      assert (latency_edges + 1 - LAST_READ <= LATENCY_LIMIT)
        else $error("image line left %0d cycles after its last ping read, limit %0d", latency_edges + 1 - LAST_READ, LATENCY_LIMIT);
    end
  end

endmodule
