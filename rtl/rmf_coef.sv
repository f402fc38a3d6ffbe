// Coefficient unit
module rmf_coef (
  input  logic        clk,
  input  logic        rst_n,

  // Configuration of a window, queued when its first sample is accepted
  input  logic        cfg_push,
  input  logic [23:0] cfg_pitch2,
  input  logic [23:0] cfg_wavenum0,
  input  logic [23:0] cfg_wavestep,
  input  logic [23:0] cfg_range_start,
  input  logic [23:0] cfg_range_step,
  input  logic [4:0]  cfg_slices,

  // Sequencer
  input  logic        ctl_go,
  output logic        seeds_ready,
  output logic        slice_first,
  output logic        slice_last,
  output logic        range_err,

  // Seeds to the partitions
  output logic [3:0]  cf_en,
  output logic [1:0]  cf_sel,
  output logic [27:0] cf_data
);

  localparam logic [27:0] MIN_RANGE = 28'h0004000;

  localparam logic [1:0] KIND_QF = 2'd0;
  localparam logic [1:0] KIND_PF = 2'd1;
  localparam logic [1:0] KIND_T = 2'd2;

  typedef struct packed {
    logic [23:0] pitch2;
    logic [23:0] wavenum0;
    logic [23:0] wavestep;
    logic [23:0] range_start;
    logic [23:0] range_step;
    logic [4:0]  slices;
  } window_t;

  typedef enum logic [1:0] {
    GEN_IDLE,
    GEN_DIVIDE,
    GEN_REQUEST,
    GEN_WAIT
  } gen_state_t;

  window_t     queue [2];
  window_t     queue_head;
  logic [1:0]  queue_count;
  logic        queue_write;
  logic        queue_read;
  logic        queue_pop;

  gen_state_t  gen_state;
  logic        gen_active;
  logic [23:0] gen_pitch2;
  logic [23:0] gen_wavenum0;
  logic [23:0] gen_wavestep;
  logic [23:0] gen_range_step;
  logic [27:0] gen_range;
  logic [4:0]  gen_slices;
  logic [3:0]  gen_slice;
  logic [27:0] gen_clamped;
  logic        gen_start;
  logic        gen_last;
  logic        slice_done;

  logic        divider_done;
  logic [30:0] divider_quotient;

  logic        buffer_valid;
  logic [27:0] buffer_range;
  logic [30:0] buffer_t;
  logic        buffer_first;
  logic        buffer_last;

  logic        current_valid;
  logic [27:0] current_range;
  logic [30:0] current_t;
  logic [23:0] current_wavestep;
  logic        current_first;
  logic        current_last;
  logic [2:0]  current_bin;
  logic [28:0] bin_wavenum;
  logic        move;

  logic        burst_active;
  logic [1:0]  burst_part;
  logic [1:0]  burst_phase;
  logic [28:0] part_wavenum;
  logic        burst_start;
  logic        burst_issue;

  logic        mul_in_valid;
  logic [3:0]  mul_in_tag;
  logic [30:0] mul_in_a;
  logic [30:0] mul_in_b;
  logic        mul_out_valid;
  logic [3:0]  mul_out_tag;
  logic [61:0] mul_product;
  logic        gen_grant;

  logic        qf_arrives;
  logic        pf_arrives;
  logic [41:0] qf;
  logic [28:0] pf_half;
  logic [1:0]  emit_part;
  logic [1:0]  emit_step;
  logic [39:0] d0_sum;
  logic [39:0] d2_sum;
  logic [41:0] phi_sum;

  // Queue the configuration of up to two waiting windows
  assign queue_pop = gen_state == GEN_IDLE && !gen_active && !buffer_valid && queue_count != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
    end else begin
      if (cfg_push) begin
        queue_write <= !queue_write;
      end
      if (queue_pop) begin
        queue_read <= !queue_read;
      end
      queue_count <= queue_count + 2'(cfg_push) - 2'(queue_pop);
    end
  end

  // Keep the free entry loaded, so the push only moves the pointer
  for (genvar i = 0; i < 2; i++) begin : g_queue
    always_ff @(posedge clk) begin
      if (queue_write == 1'(i) && queue_count != 2'd2) begin
        queue[i] <= {cfg_pitch2, cfg_wavenum0, cfg_wavestep, cfg_range_start, cfg_range_step, cfg_slices};
      end
    end
  end

  // Take the next window once the running one has started its last slice
  assign queue_head = queue[queue_read];
  assign slice_done = gen_state == GEN_WAIT && mul_out_valid && mul_out_tag[3:2] == KIND_T;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_active <= 1'b0;
    end else if (queue_pop) begin
      gen_active <= 1'b1;
    end else if (slice_done && gen_last) begin
      gen_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      gen_pitch2 <= queue_head.pitch2;
      gen_wavenum0 <= queue_head.wavenum0;
      gen_wavestep <= queue_head.wavestep;
      gen_range_step <= queue_head.range_step;
      gen_range <= 28'(queue_head.range_start);
      gen_slices <= queue_head.slices;
      gen_slice <= '0;
    end else if (slice_done) begin
      gen_range <= gen_range + 28'(gen_range_step);
      gen_slice <= gen_slice + 4'd1;
    end
  end

  assign gen_last = 5'(gen_slice) == gen_slices - 5'd1;

  // Clamp the slice range at 0.25 m and divide
  assign gen_start = gen_state == GEN_IDLE && gen_active && !buffer_valid;
  assign gen_clamped = (gen_range < MIN_RANGE) ? MIN_RANGE : gen_range;
  assign range_err = gen_start && gen_range < MIN_RANGE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_state <= GEN_IDLE;
    end else begin
      case (gen_state)
        GEN_IDLE: begin
          if (gen_start) begin
            gen_state <= GEN_DIVIDE;
          end
        end
        GEN_DIVIDE: begin
          if (divider_done) begin
            gen_state <= GEN_REQUEST;
          end
        end
        GEN_REQUEST: begin
          if (gen_grant) begin
            gen_state <= GEN_WAIT;
          end
        end
        GEN_WAIT: begin
          if (slice_done) begin
            gen_state <= GEN_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (gen_start) begin
      buffer_range <= gen_clamped;
      buffer_first <= gen_slice == 4'd0;
      buffer_last <= gen_last;
    end
  end

  rmf_divider u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (gen_start),
    .divisor  (buffer_range),
    .done     (divider_done),
    .quotient (divider_quotient)
  );

  // Hold the next slice until its seeds can start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
    end else if (slice_done) begin
      buffer_valid <= 1'b1;
    end else if (move) begin
      buffer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slice_done) begin
      buffer_t <= mul_product[53:23];
    end
  end

  // Start the next slice once bin 7 of the current one has gone
  assign move = buffer_valid && !current_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_bin <= '0;
      seeds_ready <= 1'b0;
    end else begin
      if (move) begin
        current_valid <= 1'b1;
        current_bin <= '0;
      end else if (ctl_go) begin
        current_bin <= current_bin + 3'd1;
        if (current_bin == 3'd7) begin
          current_valid <= 1'b0;
        end
      end
      if (ctl_go) begin
        seeds_ready <= 1'b0;
      end else if (emit_step == 2'd3 && emit_part == 2'd3) begin
        seeds_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      current_range <= buffer_range;
      current_t <= buffer_t;
      current_wavestep <= gen_wavestep;
      current_first <= buffer_first;
      current_last <= buffer_last;
      bin_wavenum <= 29'(gen_wavenum0);
    end else if (ctl_go) begin
      bin_wavenum <= bin_wavenum + 29'(current_wavestep);
    end
  end

  assign slice_first = current_first;
  assign slice_last = current_last;

  // Issue KB*T and KB*R of each partition's bin, three cycles apart
  assign burst_start = current_valid && !seeds_ready && !burst_active && emit_step == 2'd0 && !ctl_go;
  assign burst_issue = burst_active && burst_phase != 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
      burst_part <= '0;
      burst_phase <= '0;
    end else if (burst_start) begin
      burst_active <= 1'b1;
      burst_part <= '0;
      burst_phase <= '0;
    end else if (burst_active) begin
      if (burst_phase == 2'd2) begin
        burst_phase <= '0;
        burst_part <= burst_part + 2'd1;
      end else begin
        burst_phase <= burst_phase + 2'd1;
      end
      if (burst_phase == 2'd1 && burst_part == 2'd3) begin
        burst_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (burst_start) begin
      part_wavenum <= bin_wavenum;
    end else if (burst_active && burst_phase == 2'd1) begin
      part_wavenum <= part_wavenum + 29'({current_wavestep, 3'b000});
    end
  end

  // Share the multiplier, seeds first
  assign gen_grant = gen_state == GEN_REQUEST && !burst_issue;

  always_comb begin
    mul_in_valid = burst_issue || gen_grant;
    mul_in_a = 31'(part_wavenum);
    mul_in_b = 31'(current_t);
    mul_in_tag = {KIND_QF, burst_part};
    if (burst_issue && burst_phase == 2'd1) begin
      mul_in_b = 31'(current_range);
      mul_in_tag = {KIND_PF, burst_part};
    end else if (!burst_issue) begin
      mul_in_a = 31'(gen_pitch2);
      mul_in_b = divider_quotient;
      mul_in_tag = {KIND_T, 2'd0};
    end
  end

  rmf_multiplier #(
    .WIDTH    (31),
    .TAG_BITS (4)
  ) u_multiplier (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (mul_in_valid),
    .in_tag      (mul_in_tag),
    .in_a        (mul_in_a),
    .in_b        (mul_in_b),
    .out_valid   (mul_out_valid),
    .out_tag     (mul_out_tag),
    .out_product (mul_product)
  );

  // Keep QF and PF of one partition while its three seeds go out
  assign qf_arrives = mul_out_valid && mul_out_tag[3:2] == KIND_QF;
  assign pf_arrives = mul_out_valid && mul_out_tag[3:2] == KIND_PF;

  always_ff @(posedge clk) begin
    if (qf_arrives) begin
      qf <= mul_product[56:15];
      emit_part <= mul_out_tag[1:0];
    end
    if (pf_arrives) begin
      pf_half <= mul_product[28:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_step <= '0;
    end else if (qf_arrives) begin
      emit_step <= 2'd1;
    end else if (emit_step == 2'd3) begin
      emit_step <= 2'd0;
    end else if (emit_step != 2'd0) begin
      emit_step <= emit_step + 2'd1;
    end
  end

  // Round delta0 and delta2 from QF, then phi0 once PF is in
  assign d0_sum = {qf[38:0], 1'b0} - {qf[33:0], 6'b000000} + 40'h800;
  assign d2_sum = {qf[38:0], 1'b0} + 40'h800;
  assign phi_sum = {qf[29:0], 12'h000} - {qf[34:0], 7'h00} + qf + {pf_half, 13'h0000} + 42'h2000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cf_en <= '0;
    end else if (emit_step != 2'd0) begin
      cf_en <= 4'b0001 << emit_part;
    end else begin
      cf_en <= '0;
    end
  end

  always_ff @(posedge clk) begin
    case (emit_step)
      2'd1: begin
        cf_sel <= 2'd1;
        cf_data <= d0_sum[39:12];
      end
      2'd2: begin
        cf_sel <= 2'd2;
        cf_data <= d2_sum[39:12];
      end
      default: begin
        cf_sel <= 2'd0;
        cf_data <= phi_sum[41:14];
      end
    endcase
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(cfg_push && queue_count == 2'd2)) else $error("window configuration queue overrun");
      assert (!(ctl_go && !seeds_ready)) else $error("ctl_go before the seeds were written");
    end
  end

endmodule
