// Canal-RMF partition testbench

module rmf_part_tb;

  import rmf_pkg::*;

  // Frame geometry
  localparam int BEAMS = 64;
  localparam int BINS = 8;
  localparam int SAMPLES = BEAMS * BINS;
  localparam int SLICES = 2;
  localparam int CONTENTS = 3;

  // Port timing
  // The last read of a bin is done at most 78 edges after the edge that
  // registers ctl_go. The read data register, the multiply (3), the FFT (73)
  // and the output register follow it.
  localparam int GO_SPACING = 64;
  localparam int LAST_BEAM_LIMIT = 78 + 1 + 3 + 73 + 1;
  localparam int BANK_FREE_DELAY = 80;

  // Run length
  localparam int WINDOWS = 13;
  localparam int RESETS = 3;
  localparam int DRAIN_CYCLES = 400;
  localparam longint WATCHDOG_CYCLES = 40000;
  localparam int MAX_ERRORS = 8;
  localparam real RESET_SAMPLE_NS = 0.01;
  localparam real DRIVE_DELAY_NS = 0.5;
  localparam real RESET_MARGIN_NS = 1.2;

  // Ports
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic wr_en = 1'b0;
  logic wr_bank = 1'b0;
  logic [8:0] wr_addr = '0;
  logic [31:0] wr_data = '0;
  logic cf_en = 1'b0;
  logic [1:0] cf_sel = '0;
  logic [PHASE_BITS-1:0] cf_data = '0;
  logic ctl_go = 1'b0;
  logic ctl_bank = 1'b0;
  logic [2:0] ctl_bin = '0;
  logic bm_valid;
  logic bm_last;
  logic [5:0] bm_beam;
  logic [W-1:0] bm_re;
  logic [W-1:0] bm_im;

  rmf_part dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .wr_en      (wr_en),
    .wr_bank    (wr_bank),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .cf_en      (cf_en),
    .cf_sel     (cf_sel),
    .cf_data    (cf_data),
    .ctl_go     (ctl_go),
    .ctl_bank   (ctl_bank),
    .ctl_bin    (ctl_bin),
    .bm_valid   (bm_valid),
    .bm_last    (bm_last),
    .bm_beam    (bm_beam),
    .bm_re      (bm_re),
    .bm_im      (bm_im)
  );

  // Run state
  real core_period_ns = 7.407;
  int run_seed = 1;
  longint cycle = 0;
  int errors = 0;
  logic [31:0] random_state = 32'h2545_F491;

  // Fill state
  bit fill_active = 1'b0;
  int fill_window = 0;
  int fill_index = 0;
  bit fill_force = 1'b0;
  int filled_windows = 0;
  longint bank_last_go [2];

  // Focus state: the next ctl_go, and the cycles that write its seeds
  int issued_windows = 0;
  int focus_slice = 0;
  int focus_bin = 0;
  longint next_go_cycle = 0;
  longint seed_cycle [3];
  longint spare_cycle = 0;
  bit seed_done [3];

  // Ctl_go on its way to a frame
  typedef struct {
    int content;
    int slice;
    int bin;
    longint go_cycle;
  } go_t;
  go_t pending [$];

  // Monitor state
  bit in_frame = 1'b0;
  int slot = 0;
  go_t frame_go;
  logic [W-1:0] frame_re [BEAMS];
  logic [W-1:0] frame_im [BEAMS];
  bit await_first_beam = 1'b1;
  int frames = 0;
  int frames_compared = 0;
  int beam_delay = -1;

  // Beams of each content, slice and bin, as first seen
  logic [W-1:0] expected_re [CONTENTS][SLICES][BINS][BEAMS];
  logic [W-1:0] expected_im [CONTENTS][SLICES][BINS][BEAMS];
  bit recorded [CONTENTS][SLICES][BINS];

  // Reset plan
  int reset_window [RESETS] = '{4, 7, 10};
  int reset_slot [RESETS];
  real reset_fraction [RESETS] = '{0.23, 0.47, 0.78};
  int resets_done = 0;
  int compared_after [RESETS] = '{0, 0, 0};

  // Clock
  initial begin
    #1.3;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  // Watchdog
  always @(posedge clk_core) begin
    if (cycle == WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: %0d windows issued, %0d filled, %0d frames, %0d pending", issued_windows,
                     filled_windows, frames, pending.size()));
      finish_run();
    end
  end

  // Reporting
  function automatic void fail(input string message);
    $display("BENCH FAIL seed %0d: cycle %0d: %s", run_seed, cycle, message);
    errors++;
    if (errors >= MAX_ERRORS) finish_run();
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("rmf_part_tb: seed %0d: %0d frames, %0d compared with an earlier frame, %0d resets", run_seed,
               frames, frames_compared, resets_done);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL seed %0d: %0d errors", run_seed, errors);
    end
    $finish;
  endfunction

  // Random numbers
  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [31:0] mix(input logic [31:0] value);
    value ^= value >> 16;
    value *= 32'h7FEB_352D;
    value ^= value >> 15;
    value *= 32'h846C_A68B;
    value ^= value >> 16;
    return value;
  endfunction

  // Samples and seeds are functions of the content, so a content that
  // comes back must give the beams that it gave before.
  function automatic logic [31:0] sample_word(input int content, input int bin, input int element);
    logic [31:0] word;
    word = mix(32'(run_seed) * 32'h9E37_79B9 ^ 32'((content << 12) | (bin << 6) | element));
    if (word[31:16] == 16'h0) word[31:16] = 16'h0001;
    if (word[15:0] == 16'h0) word[15:0] = 16'h0001;
    return word;
  endfunction

  function automatic logic [PHASE_BITS-1:0] seed_word(input int content, input int slice, input int bin,
                                                      input int select);
    logic [31:0] word;
    word = mix(32'(run_seed) * 32'h85EB_CA77 ^ 32'h4000_0000 ^ 32'((content << 12) | (slice << 8) | (bin << 2) |
                                                                      select));
    if (word[PHASE_BITS-1:0] == '0) word = 32'h1;
    return word[PHASE_BITS-1:0];
  endfunction

  function automatic int content_of(input int window);
    return window % CONTENTS;
  endfunction

  function automatic logic [5:0] bit_reverse(input logic [5:0] value);
    logic [5:0] reversed;
    for (int i = 0; i < 6; i++) reversed[i] = value[5 - i];
    return reversed;
  endfunction

  // Plan the seed writes and the earliest cycle of the next ctl_go. The
  // first seed goes in the first cycle when the plan starts after a reset.
  function automatic void plan_next_go(input longint start, input bit first_now);
    int gap;
    int offset [4];
    int pick;
    bit taken [GO_SPACING + 40];
    pick = int'(random_word() % 8);
    gap = GO_SPACING + (pick < 4 ? 0 : pick < 7 ? int'(random_word() % 6) : 30);
    foreach (taken[i]) taken[i] = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (i == 0 && first_now) begin
        offset[i] = 0;
      end else begin
        do offset[i] = 1 + int'(random_word() % (gap - 1)); while (taken[offset[i]]);
      end
      taken[offset[i]] = 1'b1;
    end
    for (int s = 0; s < 3; s++) begin
      seed_cycle[s] = start + offset[s];
      seed_done[s] = 1'b0;
    end
    spare_cycle = start + offset[3];
    next_go_cycle = start + gap;
  endfunction

  // Drive one cycle of the top's side of the ports
  // Inputs change DRIVE_DELAY_NS after the rising edge, as from the top's
  // flops, so the bench never races the partition's own input registers.
  task automatic drive_cycle();
    int content;
    int bank;
    bit written;

    // Fill one sample a cycle at most, element-major as the spectral stream orders it
    if (!fill_active && fill_window < issued_windows + 2 && fill_window == filled_windows &&
        cycle >= bank_last_go[fill_window % 2] + BANK_FREE_DELAY) begin
      fill_active = 1'b1;
      fill_index = 0;
    end
    if (fill_active && (fill_force || random_word() % 8 < 5)) begin
      wr_en = 1'b1;
      wr_bank = 1'(fill_window % 2);
      wr_addr = {3'(fill_index % BINS), 6'(fill_index / BINS)};
      wr_data = sample_word(content_of(fill_window), fill_index % BINS, fill_index / BINS);
      fill_force = 1'b0;
      fill_index++;
      if (fill_index == SAMPLES) begin
        fill_active = 1'b0;
        fill_window++;
        filled_windows = fill_window;
      end
    end else begin
      wr_en = 1'b0;
      wr_bank = 1'(random_word());
      wr_addr = 9'(random_word());
      wr_data = random_word();
    end

    // Seeds of the next bin, with a write to the ignored select among them
    content = content_of(issued_windows);
    written = 1'b0;
    if (issued_windows < WINDOWS) begin
      for (int s = 0; s < 3; s++) begin
        if (cycle == seed_cycle[s]) begin
          cf_en = 1'b1;
          cf_sel = 2'(s);
          cf_data = seed_word(content, focus_slice, focus_bin, s);
          seed_done[s] = 1'b1;
          written = 1'b1;
        end
      end
      if (cycle == spare_cycle) begin
        cf_en = 1'b1;
        cf_sel = 2'd3;
        cf_data = PHASE_BITS'(random_word());
        written = 1'b1;
      end
    end
    if (!written) begin
      cf_en = 1'b0;
      cf_sel = 2'(random_word());
      cf_data = PHASE_BITS'(random_word());
    end

    // Ctl_go once the window is filled and the seeds are in
    if (issued_windows < WINDOWS && cycle >= next_go_cycle && filled_windows > issued_windows &&
        seed_done[0] && seed_done[1] && seed_done[2]) begin
      bank = issued_windows % 2;
      ctl_go = 1'b1;
      ctl_bank = 1'(bank);
      ctl_bin = 3'(focus_bin);
      pending.push_back('{content, focus_slice, focus_bin, cycle});
      bank_last_go[bank] = cycle;
      focus_bin++;
      if (focus_bin == BINS) begin
        focus_bin = 0;
        focus_slice++;
        if (focus_slice == SLICES) begin
          focus_slice = 0;
          issued_windows++;
          $display("rmf_part_tb: cycle %0d: window %0d issued, %0d frames so far", cycle, issued_windows - 1,
                   frames);
        end
      end
      plan_next_go(cycle, 1'b0);
    end else begin
      ctl_go = 1'b0;
      ctl_bank = 1'(random_word());
      ctl_bin = 3'(random_word());
    end
  endtask

  // Restart the top's side after a reset. The next window is filled anew,
  // and its first sample and first seed go in the first cycle.
  function automatic void restart(input int window);
    issued_windows = window;
    focus_slice = 0;
    focus_bin = 0;
    fill_window = window;
    filled_windows = window;
    fill_active = 1'b0;
    fill_force = 1'b1;
    bank_last_go[0] = -1000;
    bank_last_go[1] = -1000;
    plan_next_go(cycle, 1'b1);
  endfunction

  // Outputs that a reset holds at 0
  function automatic void check_cleared(input string when);
    if (bm_valid !== 1'b0 || bm_last !== 1'b0 || bm_beam !== '0 || bm_re !== '0 || bm_im !== '0)
      fail($sformatf("%s: bm_valid %b bm_last %b bm_beam %0d bm_re %h bm_im %h, all must be 0", when, bm_valid,
                     bm_last, bm_beam, bm_re, bm_im));
  endfunction

  // Frame monitor
  always @(posedge clk_core) begin
    if (await_first_beam && !(rst_core_n && bm_valid)) begin
      check_cleared(rst_core_n ? "after the reset, before the first beam" : "while the reset is held");
    end else if (bm_valid) begin
      await_first_beam = 1'b0;
      if (!in_frame) begin
        if (pending.size() == 0) begin
          fail("bm_valid high with no ctl_go outstanding");
        end else begin
          frame_go = pending.pop_front();
          in_frame = 1'b1;
          slot = 0;
          if (beam_delay < 0) begin
            beam_delay = int'(cycle - frame_go.go_cycle - 1);
            $display("rmf_part_tb: first beam %0d edges after the edge that registers ctl_go", beam_delay);
          end else if (cycle - frame_go.go_cycle - 1 != beam_delay) begin
            fail($sformatf("first beam %0d edges after the registered ctl_go, earlier frames %0d",
                           cycle - frame_go.go_cycle - 1, beam_delay));
          end
        end
      end
      if (in_frame) begin
        if (bm_beam !== bit_reverse(6'(slot)))
          fail($sformatf("bm_beam %0d in slot %0d of a frame, expected %0d", bm_beam, slot, bit_reverse(6'(slot))));
        if (bm_last !== (frame_go.bin == BINS - 1))
          fail($sformatf("bm_last %b in the frame of local bin %0d", bm_last, frame_go.bin));
        frame_re[slot] = bm_re;
        frame_im[slot] = bm_im;
        slot++;
        if (slot == BEAMS) begin
          if (cycle - frame_go.go_cycle - 1 > LAST_BEAM_LIMIT)
            fail($sformatf("last beam %0d edges after the registered ctl_go, at most %0d allowed",
                           cycle - frame_go.go_cycle - 1, LAST_BEAM_LIMIT));
          end_frame();
        end
      end
    end else if (in_frame) begin
      fail($sformatf("bm_valid low in slot %0d of a frame", slot));
      in_frame = 1'b0;
    end
  end

  // Compare a frame with the one that the same content gave before
  function automatic void end_frame();
    int c;
    int s;
    int b;
    int nonzero;
    int mismatches;
    in_frame = 1'b0;
    frames++;
    c = frame_go.content;
    s = frame_go.slice;
    b = frame_go.bin;
    nonzero = 0;
    for (int k = 0; k < BEAMS; k++)
      if (frame_re[k] != '0 || frame_im[k] != '0) nonzero++;
    if (nonzero == 0) fail($sformatf("every beam 0 in the frame of content %0d slice %0d bin %0d", c, s, b));
    if (!recorded[c][s][b]) begin
      for (int k = 0; k < BEAMS; k++) begin
        expected_re[c][s][b][k] = frame_re[k];
        expected_im[c][s][b][k] = frame_im[k];
      end
      recorded[c][s][b] = 1'b1;
    end else begin
      mismatches = 0;
      for (int k = 0; k < BEAMS; k++) begin
        if (frame_re[k] != expected_re[c][s][b][k] || frame_im[k] != expected_im[c][s][b][k]) begin
          if (mismatches == 0)
            fail($sformatf("content %0d slice %0d bin %0d slot %0d: beam (%0d, %0d), earlier (%0d, %0d)", c, s, b,
                           k, $signed(frame_re[k]), $signed(frame_im[k]), $signed(expected_re[c][s][b][k]),
                           $signed(expected_im[c][s][b][k])));
          mismatches++;
        end
      end
      frames_compared++;
      if (resets_done > 0) compared_after[resets_done - 1]++;
    end
  endfunction

  // Reset in mid-frame
  // The assertion falls between clock edges, at least RESET_MARGIN_NS
  // ahead of the next rising edge. The release follows a rising edge by
  // DRIVE_DELAY_NS, as the output of the top's synchronizer does.
  task automatic core_reset(input int index, input real offset_ns);
    int hold;
    $display("rmf_part_tb: cycle %0d: reset %0d asserted %0.3f ns after the edge, beam slot %0d of local bin %0d, bm_re %0d bm_im %0d",
             cycle, index, offset_ns, slot, frame_go.bin, $signed(bm_re), $signed(bm_im));
    rst_core_n = 1'b0;
    wr_en = 1'b0;
    cf_en = 1'b0;
    ctl_go = 1'b0;
    pending.delete();
    in_frame = 1'b0;
    await_first_beam = 1'b1;
    #(RESET_SAMPLE_NS);
    check_cleared($sformatf("%0.0f ps after the reset was asserted", RESET_SAMPLE_NS * 1000.0));

    hold = 3 + int'(random_word() % 4);
    repeat (hold) begin
      @(negedge clk_core);
      check_cleared("at a falling edge while the reset is held");
      @(posedge clk_core);
    end

    #(DRIVE_DELAY_NS);
    rst_core_n = 1'b1;
    restart(issued_windows + 1);
    drive_cycle();
    resets_done++;
    $display("rmf_part_tb: cycle %0d: reset %0d released after %0d cycles, window %0d refilled", cycle, index,
             hold, issued_windows);
  endtask

  function automatic bit reset_due(input int index);
    return index < RESETS && issued_windows == reset_window[index] && focus_slice == 1 && in_frame &&
           slot >= reset_slot[index] && bm_valid && bm_re != '0 && bm_im != '0;
  endfunction

  // Main
  initial begin
    real offset_ns;
    void'($value$plusargs("seed=%d", run_seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    random_state = mix(32'(run_seed) ^ 32'h5EED_0000);
    if (random_state == '0) random_state = 32'h1;
    $display("rmf_part_tb: seed %0d, clk_core period %0.3f ns", run_seed, core_period_ns);
    foreach (recorded[c, s, b]) recorded[c][s][b] = 1'b0;

    // Spread the resets over the frame: early, middle and late beams
    reset_slot[0] = 1 + int'(random_word() % 20);
    reset_slot[1] = 21 + int'(random_word() % 21);
    reset_slot[2] = 42 + int'(random_word() % 20);

    // Assert the reset before the first edge, so that it acts at once on a random start
    #0.5;
    rst_core_n = 1'b0;
    repeat (4) @(posedge clk_core);
    #(DRIVE_DELAY_NS);
    rst_core_n = 1'b1;
    restart(0);
    drive_cycle();

    forever begin
      @(posedge clk_core);
      #(DRIVE_DELAY_NS);
      if (issued_windows == WINDOWS && pending.size() == 0 && !in_frame) break;
      drive_cycle();

      // Look for the planned reset point
      offset_ns = core_period_ns * reset_fraction[resets_done % RESETS];
      if (offset_ns > core_period_ns - RESET_MARGIN_NS) offset_ns = core_period_ns - RESET_MARGIN_NS;
      #(offset_ns - DRIVE_DELAY_NS);
      if (reset_due(resets_done)) core_reset(resets_done, offset_ns);
    end

    // Drain and sum up
    repeat (DRAIN_CYCLES) @(posedge clk_core);
    if (in_frame || pending.size() != 0) fail($sformatf("%0d frames never came out", pending.size()));
    if (resets_done != RESETS) fail($sformatf("%0d of %0d resets done", resets_done, RESETS));
    for (int i = 0; i < resets_done; i++)
      if (compared_after[i] == 0) fail($sformatf("no frame after reset %0d compared with an earlier frame", i));
    finish_run();
  end

endmodule
