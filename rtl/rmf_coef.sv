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

  typedef struct packed {
    logic [23:0] pitch2;
    logic [23:0] wavenum0;
    logic [23:0] wavestep;
    logic [23:0] range_start;
    logic [23:0] range_step;
    logic [4:0]  slices;
  } window_t;

  // Preparation of a slice: the reciprocal, then five products in turn
  typedef enum logic [2:0] {
    PREP_IDLE,
    PREP_DIVIDE,
    PREP_T,
    PREP_K0T,
    PREP_KST,
    PREP_K0R,
    PREP_KSR
  } prep_state_t;

  window_t     queue [2];
  window_t     queue_head;
  logic [1:0]  queue_count;
  logic        queue_write;
  logic        queue_read;
  logic        queue_pop;

  prep_state_t prep_state;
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
  logic [27:0] slice_range;
  logic        slice_done;

  logic        divider_done;
  logic [30:0] divider_quotient;

  logic        mul_start;
  logic        mul_load;
  logic [30:0] mul_multiplicand;
  logic [23:0] mul_multiplier;
  logic        mul_done;
  logic [54:0] mul_product;

  logic        buffer_valid;
  logic [54:0] buffer_k0t;
  logic [54:0] buffer_kst;
  logic [28:0] buffer_k0r;
  logic [28:0] buffer_ksr;
  logic        buffer_first;
  logic        buffer_last;

  logic        current_valid;
  logic        current_first;
  logic        current_last;
  logic [2:0]  current_bin;
  logic        move;

  logic [56:0] bin_q;
  logic [54:0] step_q;
  logic [56:0] part_q;
  logic [28:0] bin_r;
  logic [28:0] step_r;
  logic [28:0] part_r;
  logic [56:0] next_bin_q;
  logic [28:0] next_bin_r;

  logic        emit_active;
  logic        emit_start;
  logic [1:0]  emit_part;
  logic [1:0]  emit_step;
  logic        emit_end;
  logic [41:0] qf;
  logic [28:0] pf_half;
  logic [39:0] d0_sum;
  logic [39:0] d2_sum;
  logic [41:0] phi_sum;

  // Queue the configuration of up to two waiting windows
  assign queue_pop = prep_state == PREP_IDLE && !gen_active && !buffer_valid && queue_count != 2'd0;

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
  assign gen_start = prep_state == PREP_IDLE && gen_active && !buffer_valid;
  assign gen_clamped = (gen_range < MIN_RANGE) ? MIN_RANGE : gen_range;
  assign range_err = gen_start && gen_range < MIN_RANGE;

  always_ff @(posedge clk) begin
    if (gen_start) begin
      slice_range <= gen_clamped;
      buffer_first <= gen_slice == 4'd0;
      buffer_last <= gen_last;
    end
  end

  rmf_divider u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (gen_start),
    .divisor  (slice_range),
    .done     (divider_done),
    .quotient (divider_quotient)
  );

  // Form P*INV, then K0*T and KS*T, then K0*R and KS*R. A slice takes 32
  // cycles of division and 13 for each product, 97 in all.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_state <= PREP_IDLE;
    end else begin
      case (prep_state)
        PREP_IDLE: begin
          if (gen_start) begin
            prep_state <= PREP_DIVIDE;
          end
        end
        PREP_DIVIDE: begin
          if (divider_done) begin
            prep_state <= PREP_T;
          end
        end
        PREP_T: begin
          if (mul_done) begin
            prep_state <= PREP_K0T;
          end
        end
        PREP_K0T: begin
          if (mul_done) begin
            prep_state <= PREP_KST;
          end
        end
        PREP_KST: begin
          if (mul_done) begin
            prep_state <= PREP_K0R;
          end
        end
        PREP_K0R: begin
          if (mul_done) begin
            prep_state <= PREP_KSR;
          end
        end
        default: begin
          if (mul_done) begin
            prep_state <= PREP_IDLE;
          end
        end
      endcase
    end
  end

  assign slice_done = prep_state == PREP_KSR && mul_done;

  // Start each product on the end of the step before. T stays in the
  // multiplier for KS*T, and R for KS*R.
  assign mul_start = (prep_state == PREP_DIVIDE) ? divider_done : (mul_done && prep_state != PREP_KSR);

  always_comb begin
    mul_load = 1'b0;
    mul_multiplicand = divider_quotient;
    mul_multiplier = gen_wavestep;
    case (prep_state)
      PREP_DIVIDE: begin
        mul_load = 1'b1;
        mul_multiplier = gen_pitch2;
      end
      PREP_T: begin
        mul_load = 1'b1;
        mul_multiplicand = mul_product[53:23];
        mul_multiplier = gen_wavenum0;
      end
      PREP_KST: begin
        mul_load = 1'b1;
        mul_multiplicand = 31'(slice_range);
        mul_multiplier = gen_wavenum0;
      end
      default: begin
      end
    endcase
  end

  rmf_multiplier #(
    .WIDTH (31),
    .FIELD (24)
  ) u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (mul_start),
    .load         (mul_load),
    .multiplicand (mul_multiplicand),
    .multiplier   (mul_multiplier),
    .done         (mul_done),
    .product      (mul_product)
  );

  // Hold the four products of the next slice until its seeds can start
  always_ff @(posedge clk) begin
    if (mul_done) begin
      case (prep_state)
        PREP_K0T: buffer_k0t <= mul_product;
        PREP_KST: buffer_kst <= mul_product;
        PREP_K0R: buffer_k0r <= mul_product[28:0];
        PREP_KSR: buffer_ksr <= mul_product[28:0];
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
    end else if (slice_done) begin
      buffer_valid <= 1'b1;
    end else if (move) begin
      buffer_valid <= 1'b0;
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
      end else if (emit_end) begin
        seeds_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      current_first <= buffer_first;
      current_last <= buffer_last;
    end
  end

  assign slice_first = current_first;
  assign slice_last = current_last;

  // Step through the bins by addition. Partition p takes bin 8p + j for
  // local bin j, so the sums step by 8*KS within a local bin and by KS
  // from one local bin to the next. Only the low bits that reach QF and
  // PF are kept.
  assign next_bin_q = bin_q + 57'(step_q);
  assign next_bin_r = bin_r + step_r;

  always_ff @(posedge clk) begin
    if (move) begin
      bin_q <= 57'(buffer_k0t);
      step_q <= buffer_kst;
      part_q <= 57'(buffer_k0t);
      bin_r <= buffer_k0r;
      step_r <= buffer_ksr;
      part_r <= buffer_k0r;
    end else if (emit_active && emit_step == 2'd2) begin
      if (emit_part == 2'd3) begin
        bin_q <= next_bin_q;
        part_q <= next_bin_q;
        bin_r <= next_bin_r;
        part_r <= next_bin_r;
      end else begin
        part_q <= part_q + {step_q[53:0], 3'b000};
        part_r <= part_r + {step_r[25:0], 3'b000};
      end
    end
  end

  // Write the three seeds of each partition after the ctl_go of the bin before
  assign emit_start = current_valid && !seeds_ready && !emit_active;
  assign emit_end = emit_active && emit_step == 2'd2 && emit_part == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_active <= 1'b0;
      emit_part <= '0;
      emit_step <= '0;
    end else if (emit_start) begin
      emit_active <= 1'b1;
      emit_part <= '0;
      emit_step <= '0;
    end else if (emit_active) begin
      if (emit_step == 2'd2) begin
        emit_step <= '0;
        emit_part <= emit_part + 2'd1;
        emit_active <= emit_part != 2'd3;
      end else begin
        emit_step <= emit_step + 2'd1;
      end
    end
  end

  // Round delta0 and delta2 from QF, and phi0 from QF and PF
  assign qf = part_q[56:15];
  assign pf_half = part_r;
  assign d0_sum = {qf[38:0], 1'b0} - {qf[33:0], 6'b000000} + 40'h800;
  assign d2_sum = {qf[38:0], 1'b0} + 40'h800;
  assign phi_sum = {qf[29:0], 12'h000} - {qf[34:0], 7'h00} + qf + {pf_half, 13'h0000} + 42'h2000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cf_en <= '0;
    end else if (emit_active) begin
      cf_en <= 4'b0001 << emit_part;
    end else begin
      cf_en <= '0;
    end
  end

  always_ff @(posedge clk) begin
    case (emit_step)
      2'd0: begin
        cf_sel <= 2'd1;
        cf_data <= d0_sum[39:12];
      end
      2'd1: begin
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
      assert (!(move && emit_active)) else $error("slice moved while seeds were written");
    end
  end

endmodule
