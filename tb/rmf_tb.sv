// Canal-RMF top-level testbench

module rmf_tb;

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_PITCH2 = 8'h03;
  localparam logic [7:0] ADDR_WAVENUM0 = 8'h04;
  localparam logic [7:0] ADDR_WAVESTEP = 8'h05;
  localparam logic [7:0] ADDR_RANGE_START = 8'h06;
  localparam logic [7:0] ADDR_RANGE_STEP = 8'h07;
  localparam logic [7:0] ADDR_SLICES = 8'h08;
  localparam logic [7:0] ADDR_LINES = 8'h09;
  localparam int REGISTERS = 10;
  localparam logic [31:0] ID_VALUE = 32'h524D_4602;

  // STATUS flags
  localparam int SOW_ERR = 0;
  localparam int NOSOW_ERR = 1;
  localparam int RANGE_ERR = 2;
  localparam int CFG_ERR = 3;
  localparam int ADDR_ERR = 4;
  localparam int FLAGS = 5;

  // Expected state of a flag
  localparam int MUST_CLEAR = 0;
  localparam int MUST_SET = 1;
  localparam int EITHER = 2;

  // Case files from tb/gen_cases.py
  localparam int TABLE_WORDS = 1024;
  localparam int INPUT_WORDS = 1 << 15;
  localparam int EXPECT_WORDS = 1 << 13;
  localparam int HEADER = 4;
  localparam int ROW = 11;
  localparam int IN_START = 0;
  localparam int IN_COUNT = 1;
  localparam int PROGRAM = 2;
  localparam int LINES = 8;
  localparam int SEGMENT_FLAGS = 9;
  localparam int EXPECT_START = 10;
  localparam logic [31:0] FLAG_SOW = 32'h1;
  localparam logic [31:0] FLAG_NOSOW = 32'h2;
  localparam logic [31:0] FLAG_RANGE = 32'h4;
  localparam logic [31:0] MAGIC = 32'h524D_4643;
  localparam logic [32:0] SENTINEL_INPUT = 33'h1_5EA1_F00D;
  localparam logic [31:0] SENTINEL_WORD = 32'h5EA1_F00D;

  // Stream geometry
  localparam int WINDOW = 2048;
  localparam int LINE_WORDS = 32;
  localparam int FIFO_SAMPLES = 8;
  localparam int MAX_SEGMENTS = 64;

  // Bench timing
  localparam real REG_HALF_NS = 20.0;
  localparam real RESET_SAMPLE_NS = 0.01;
  localparam int ACK_TIMEOUT = 400;
  localparam real RESET_AFTER_ACK_NS = 10.0;
  localparam int SETTLE_CYCLES = 200;
  localparam int MAX_ERRORS = 8;

  // Ports
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic sp_valid = 1'b0;
  logic sp_ready;
  logic sp_sow = 1'b0;
  logic [31:0] sp_data = '0;
  logic img_valid;
  logic img_ready = 1'b1;
  logic img_sow;
  logic img_eol;
  logic [31:0] img_data;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  rmf_top dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .sp_valid   (sp_valid),
    .sp_ready   (sp_ready),
    .sp_sow     (sp_sow),
    .sp_data    (sp_data),
    .img_valid  (img_valid),
    .img_ready  (img_ready),
    .img_sow    (img_sow),
    .img_eol    (img_eol),
    .img_data   (img_data),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run state
  string test = "workload";
  real core_period_ns = 7.407;
  longint cycle = 0;
  longint watchdog_cycles = 100000;
  int errors = 0;
  bit judge = 1'b0;
  bit trace = 1'b0;
  logic [31:0] random_state = 32'h2545_F491;

  // Case data
  logic [31:0] table_mem [TABLE_WORDS];
  logic [32:0] input_mem [INPUT_WORDS];
  logic [31:0] expect_mem [EXPECT_WORDS];
  int segment_count = 0;

  // Register model
  logic [31:0] model_reg [REGISTERS];
  int flag_state [FLAGS];
  int flag_events [FLAGS];
  bit flag_tainted [FLAGS];
  int core_epoch = 0;

  // Locks: one access on the port, and no configuration write while a start-of-window sample is offered
  bit reg_busy = 1'b0;
  bit cfg_busy = 1'b0;

  // Spectral input state
  bit sp_abort = 1'b0;
  bit drv_busy = 1'b0;
  int segments_begun = 0;
  int windows_filled = 0;
  int pending_samples = 0;
  bit sp_ready_steady = 1'b0;
  realtime program_done_time = 0;
  realtime sow_taken_time [MAX_SEGMENTS];

  // Image output state
  int out_segment = 0;
  int out_word = 0;
  int windows_done = 0;
  int windows_out = 0;
  int lines_sent = 0;
  longint words_seen = 0;
  longint sow_out_cycle [MAX_SEGMENTS];
  bit img_stalled = 1'b0;
  logic [31:0] stalled_data = '0;
  logic stalled_sow = 1'b0;
  logic stalled_eol = 1'b0;
  bit core_settled = 1'b0;
  int since_release = 0;
  longint line_end_cycle = -1;
  realtime core_edge_time = 0;
  realtime core_edge_period = 0;

  // Register port monitor state
  realtime reg_edge_time = 0;
  logic ack_prev = 1'b0;
  logic req_prev = 1'b0;
  logic [31:0] rdata_prev = '0;
  int core_fall_edges = 0;
  realtime ack_rise_time = 0;

  // Reset bench bookkeeping
  int resets_with_ack_high = 0;
  int resets_with_request_open = 0;
  int resets_with_lines = 0;

  // Read and core reset sweep
  localparam int SWEEP_BEFORE_RESET = 0;
  localparam int SWEEP_INTO_RESET = 1;
  localparam int SWEEP_AGAIN = 2;
  bit sweep_fell = 1'b0;
  realtime sweep_fall_time = 0;
  bit sweep_released = 1'b0;
  int sweep_outcome = 0;
  logic [31:0] sweep_value = '0;

  // Assert both resets by a falling edge before the first clock edge, so
  // that the asynchronous resets act at once on a netlist with a random start
  initial begin
    #0.5;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
  end

  // Clocks
  initial begin
    #1.3;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #7.1;
    forever #(REG_HALF_NS) clk_reg = ~clk_reg;
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  always @(posedge clk_core) begin
    core_edge_period = $realtime - core_edge_time;
    core_edge_time = $realtime;
  end

  // Watchdog
  always @(posedge clk_core) begin
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: run not finished after %0d cycles, %0d segments begun, %0d windows in, %0d out, segment %0d word %0d next, sp_ready %b img_valid %b",
                     watchdog_cycles, segments_begun, windows_filled, windows_out, out_segment, out_word,
                     sp_ready, img_valid));
      finish_run();
    end
  end

  // Reporting
  function automatic void fail(input string message);
    $display("BENCH FAIL %s: cycle %0d: %s", test, cycle, message);
    errors++;
    if (errors >= MAX_ERRORS) finish_run();
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("rmf_tb: %s: %0d image words checked, %0d windows, %0d lines", test, words_seen, windows_done,
               lines_sent);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test, errors);
    end
    $finish;
  endfunction

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Case table
  function automatic logic [31:0] row(input int segment, input int field);
    return table_mem[HEADER + ROW * segment + field];
  endfunction

  function automatic int lines_of(input int segment);
    return int'(row(segment, LINES));
  endfunction

  task automatic load_cases();
    string folder;
    int input_count;
    int expect_count;
    folder = {"tests/cases/", test, "/"};
    table_mem[0] = '0;
    $readmemh({folder, "windows.hex"}, table_mem);
    $readmemh({folder, "input.hex"}, input_mem);
    $readmemh({folder, "expect.hex"}, expect_mem);
    if (table_mem[0] != MAGIC) begin
      fail($sformatf("no case table in %s", folder));
      finish_run();
    end
    segment_count = int'(table_mem[1]);
    input_count = int'(table_mem[2]);
    expect_count = int'(table_mem[3]);
    if (segment_count > MAX_SEGMENTS || HEADER + ROW * segment_count >= TABLE_WORDS
        || input_count >= INPUT_WORDS || expect_count >= EXPECT_WORDS) begin
      fail($sformatf("case files in %s are larger than the bench memories", folder));
      finish_run();
    end
    if (table_mem[HEADER + ROW * segment_count] != SENTINEL_WORD
        || input_mem[input_count] != SENTINEL_INPUT
        || expect_mem[expect_count] != SENTINEL_WORD) begin
      fail($sformatf("case files in %s are incomplete", folder));
      finish_run();
    end
    $display("rmf_tb: %s: %0d segments, %0d samples, %0d expected words",
             test, segment_count, input_count, expect_count);
  endtask

  // Register model
  function automatic logic [31:0] reset_value(input int address);
    case (address)
      1: return 32'h0000_0000;
      3: return 32'h0003_46DC;
      4: return 32'h0032_0000;
      5: return 32'h0000_1999;
      6: return 32'h0002_0000;
      7: return 32'h0000_0CCD;
      8: return 32'h0000_0010;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic void model_reset();
    for (int a = 0; a < REGISTERS; a++) model_reg[a] = reset_value(a);
    for (int f = 0; f < FLAGS; f++) begin
      flag_state[f] = MUST_CLEAR;
      flag_events[f] = 0;
      flag_tainted[f] = 1'b0;
    end
  endfunction

  function automatic void flag_may(input int f);
    if (flag_state[f] == MUST_CLEAR) flag_state[f] = EITHER;
  endfunction

  function automatic void flag_set(input int f);
    flag_state[f] = MUST_SET;
  endfunction

  // A clear that meets an event still in flight leaves the flag open until the events settle.
  function automatic void flag_clear(input int f);
    if (flag_events[f] > 0) begin
      flag_state[f] = EITHER;
      flag_tainted[f] = 1'b1;
    end else begin
      flag_state[f] = MUST_CLEAR;
    end
  endfunction

  function automatic void flag_event_done(input int f);
    flag_events[f]--;
    if (!flag_tainted[f]) flag_set(f);
    if (flag_events[f] == 0) flag_tainted[f] = 1'b0;
  endfunction

  function automatic void model_write(input logic [7:0] address, input logic [31:0] data);
    case (address)
      ADDR_ID, ADDR_LINES: ;
      ADDR_CTRL: model_reg[1] = {31'b0, data[0]};
      ADDR_STATUS: begin
        for (int f = 0; f < FLAGS; f++) begin
          if (data[f]) flag_clear(f);
        end
      end
      ADDR_PITCH2, ADDR_WAVENUM0, ADDR_WAVESTEP, ADDR_RANGE_START, ADDR_RANGE_STEP:
        model_reg[address] = {8'b0, data[23:0]};
      ADDR_SLICES: begin
        if (data[4:0] == 0 || data[4:0] > 16) flag_set(CFG_ERR);
        else model_reg[8] = {27'b0, data[4:0]};
      end
      default: flag_set(ADDR_ERR);
    endcase
  endfunction

  // STATUS.WINDOWS and LINES are read at some moment of the access, so each lies between the counts at its two ends.
  function automatic void check_read(input logic [7:0] address, input logic [31:0] value,
                                     input int windows_low, input int windows_high,
                                     input int lines_low, input int lines_high);
    logic [31:0] expected;
    logic [15:0] windows;
    logic [15:0] lines;
    if (address >= REGISTERS) begin
      if (value != 0) fail($sformatf("unmapped address %h read %h", address, value));
      return;
    end
    if (address == ADDR_STATUS) begin
      for (int f = 0; f < FLAGS; f++) begin
        if (flag_state[f] == MUST_SET && !value[f])
          fail($sformatf("STATUS %h: flag %0d clear, expected set", value, f));
        if (flag_state[f] == MUST_CLEAR && value[f])
          fail($sformatf("STATUS %h: flag %0d set, expected clear", value, f));
      end
      if (value[15:5] != 0) fail($sformatf("STATUS %h: unused bits set", value));
      windows = value[31:16];
      if (16'(windows - 16'(windows_low)) > 16'(windows_high - windows_low))
        fail($sformatf("STATUS.WINDOWS %0d, expected %0d to %0d", windows, windows_low, windows_high));
      return;
    end
    if (address == ADDR_LINES) begin
      if (value[31:16] != 0) fail($sformatf("LINES %h: unused bits set", value));
      lines = value[15:0];
      if (16'(lines - 16'(lines_low)) > 16'(lines_high - lines_low))
        fail($sformatf("LINES %0d, expected %0d to %0d", lines, lines_low, lines_high));
      return;
    end
    expected = (address == ADDR_ID) ? ID_VALUE : model_reg[address];
    if (value != expected) fail($sformatf("register %h read %h, expected %h", address, value, expected));
  endfunction

  // Locks
  task automatic reg_acquire();
    while (reg_busy) @(reg_busy);
    reg_busy = 1'b1;
  endtask

  task automatic cfg_acquire();
    while (cfg_busy) @(cfg_busy);
    cfg_busy = 1'b1;
  endtask

  function automatic void cfg_release();
    cfg_busy = 1'b0;
  endfunction

  // Register port host
  task automatic reg_finish();
    int edges;
    edges = 0;
    @(negedge clk_reg);
    reg_req = 1'b0;
    reg_addr = 8'(random_word());
    reg_wdata = random_word();
    do begin
      @(posedge clk_reg);
      edges++;
    end while (reg_ack && edges < ACK_TIMEOUT);
    if (reg_ack) fail("reg_ack did not fall after reg_req fell");
    reg_busy = 1'b0;
  endtask

  // Returns on the edge at which reg_ack is seen, and finishes the handshake in the background.
  task automatic reg_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit acked);
    int edges;
    reg_acquire();
    @(negedge clk_reg);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    edges = 0;
    acked = 1'b0;
    forever begin
      @(posedge clk_reg);
      if (reg_ack) begin
        acked = 1'b1;
        break;
      end
      edges++;
      if (edges > ACK_TIMEOUT) begin
        fail($sformatf("no reg_ack for %s of address %h", write ? "a write" : "a read", address));
        break;
      end
    end
    read_data = reg_rdata;
    if (trace)
      $display("rmf_tb: %s %h %h at cycle %0d", write ? "write" : "read ", address, write ? data : read_data, cycle);
    fork
      reg_finish();
    join_none
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    reg_transfer(1'b1, address, data, unused, acked);
    if (acked && rst_core_n) model_write(address, data);
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] data);
    cfg_acquire();
    reg_write(address, data);
    cfg_release();
  endtask

  task automatic reg_read_check(input logic [7:0] address);
    logic [31:0] value;
    bit acked;
    int low;
    int high;
    int lines_low;
    int lines_high;
    low = windows_done;
    lines_low = lines_sent;
    reg_transfer(1'b0, address, random_word(), value, acked);
    high = windows_done;
    lines_high = lines_sent;
    if (acked && rst_core_n) begin
      check_read(address, value, low, high, lines_low, lines_high);
      if (address >= REGISTERS) flag_set(ADDR_ERR);
    end
  endtask

  task automatic check_all_registers();
    for (int a = 0; a < REGISTERS; a++) reg_read_check(8'(a));
  endtask

  // An input error flag is set once its sample leaves the FIFO, so it may read either way until it settles.
  task automatic sp_event(input int f);
    int epoch;
    epoch = core_epoch;
    flag_events[f]++;
    flag_may(f);
    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge clk_core);
        if (epoch == core_epoch) flag_event_done(f);
      end
    join_none
  endtask

  task automatic sow_taken(input int segment);
    logic [31:0] planned;
    for (int i = 0; i < 6; i++) begin
      planned = row(segment, PROGRAM + i);
      if (model_reg[3 + i] != planned)
        fail($sformatf("segment %0d started with register %h = %h, planned %h",
                       segment, 3 + i, model_reg[3 + i], planned));
    end
    if ((row(segment, SEGMENT_FLAGS) & FLAG_SOW) != 0) sp_event(SOW_ERR);
    if ((row(segment, SEGMENT_FLAGS) & FLAG_RANGE) != 0) begin
      flag_events[RANGE_ERR]++;
      flag_may(RANGE_ERR);
    end
    sow_taken_time[segment] = $realtime;
  endtask

  task automatic sample_taken(input int segment, input int n, input bit sow);
    if (trace && (n == 0 || n == int'(row(segment, IN_COUNT)) - 1))
      $display("rmf_tb: segment %0d sample %0d taken at cycle %0d", segment, n, cycle);
    if (n == 0) begin
      segments_begun = segment + 1;
      if (sow) sow_taken(segment);
      else sp_event(NOSOW_ERR);
    end
    pending_samples++;
    if (sow && n == WINDOW - 1) begin
      windows_filled++;
      pending_samples = 0;
    end
  endtask

  // Spectral input driver: inputs change on the falling edge and are judged on the rising one
  task automatic offer(input logic [32:0] word, output bit taken);
    taken = 1'b0;
    if (sp_abort) return;
    @(negedge clk_core);
    sp_valid = 1'b1;
    sp_sow = word[32];
    sp_data = word[31:0];
    forever begin
      @(posedge clk_core);
      if (sp_abort) break;
      if (sp_ready && rst_core_n) begin
        taken = 1'b1;
        break;
      end
    end
  endtask

  task automatic sp_idle();
    @(negedge clk_core);
    sp_valid = 1'b0;
    sp_sow = 1'b0;
    sp_data = random_word();
  endtask

  // Writes every configuration register that differs from the segment's plan and keeps the lock.
  task automatic program_segment(input int segment);
    logic [31:0] planned;
    cfg_acquire();
    for (int i = 0; i < 6; i++) begin
      planned = row(segment, PROGRAM + i);
      if (model_reg[3 + i] != planned) reg_write(8'(3 + i), planned);
    end
    program_done_time = $realtime;
  endtask

  // gap 1 offers a sample every cycle, 4 every fourth cycle, 0 a random gap of 0 to 3 cycles
  task automatic send_segment(input int segment, input int gap);
    int start;
    int count;
    int idle;
    bit sow;
    bit taken;
    start = int'(row(segment, IN_START));
    count = int'(row(segment, IN_COUNT));
    sow = input_mem[start][32];
    drv_busy = 1'b1;
    for (int n = 0; n < count; n++) begin
      if (n == 0 && sow) program_segment(segment);
      offer(input_mem[start + n], taken);
      if (taken) sample_taken(segment, n, sow);
      if (n == 0 && sow) cfg_release();
      if (!taken) break;
      idle = (gap == 0) ? int'(random_word() % 4) : gap - 1;
      if (idle > 0 || n == count - 1) sp_idle();
      repeat (idle) @(posedge clk_core);
    end
    if (!taken) sp_idle();
    drv_busy = 1'b0;
  endtask

  task automatic send_segments(input int first, input int last, input int gap);
    for (int s = first; s <= last; s++) begin
      if (sp_abort) break;
      send_segment(s, gap);
    end
  endtask

  // Image output checker
  function automatic void advance_output();
    while (out_segment < segment_count && out_word >= lines_of(out_segment) * LINE_WORDS) begin
      out_segment++;
      out_word = 0;
    end
  endfunction

  function automatic void segment_output_done(input int segment);
    windows_done++;
    windows_out++;
    if ((row(segment, SEGMENT_FLAGS) & FLAG_RANGE) != 0) flag_event_done(RANGE_ERR);
    $display("rmf_tb: %s: segment %0d, %0d lines checked, cycle %0d", test, segment, lines_of(segment), cycle);
  endfunction

  function automatic void take_word();
    logic [31:0] expected;
    logic expected_sow;
    logic expected_eol;
    if (out_segment >= segment_count || out_segment >= segments_begun) begin
      fail($sformatf("image word %h with no line due", img_data));
      return;
    end
    expected = expect_mem[int'(row(out_segment, EXPECT_START)) + out_word];
    expected_sow = (out_word == 0);
    expected_eol = (out_word % LINE_WORDS == LINE_WORDS - 1);
    if (img_data != expected || img_sow != expected_sow || img_eol != expected_eol)
      fail($sformatf("segment %0d line %0d word %0d: img_data %h sow %b eol %b, expected %h sow %b eol %b",
                     out_segment, out_word / LINE_WORDS, out_word % LINE_WORDS, img_data, img_sow, img_eol,
                     expected, expected_sow, expected_eol));
    if (out_word == 0) sow_out_cycle[out_segment] = cycle;
    out_word++;
    words_seen++;
    if (out_word == lines_of(out_segment) * LINE_WORDS) segment_output_done(out_segment);
    advance_output();
  endfunction

  // Spectral and image port monitor
  always @(posedge clk_core) begin
    if (judge) begin
      if (!rst_core_n) begin
        if (img_valid) fail("img_valid high during the core reset");
        if (sp_ready) fail("sp_ready high during the core reset");
        img_stalled = 1'b0;
        core_settled = 1'b0;
        since_release = 0;
      end else begin
        if (!core_settled) begin
          if (sp_ready) core_settled = 1'b1;
          else if (since_release >= 4) fail("sp_ready not high within 4 cycles of the core reset");
          since_release++;
        end else if (!sp_ready) begin
          // A bank is freed before its window's last line leaves, so the count held here is an upper bound.
          if (sp_ready_steady) fail("sp_ready dropped in the steady state");
          if (windows_filled - windows_out < 2 || pending_samples < FIFO_SAMPLES)
            fail($sformatf("sp_ready low with %0d windows held and %0d samples waiting",
                           windows_filled - windows_out, pending_samples));
        end
        if (img_stalled) begin
          if (!img_valid) fail("img_valid fell while img_ready was low");
          else if (img_data != stalled_data || img_sow != stalled_sow || img_eol != stalled_eol)
            fail("image word changed while img_ready was low");
        end
        if (img_valid && img_ready) take_word();
        if (img_valid && img_ready && img_eol) begin
          lines_sent++;
          line_end_cycle = cycle;
        end
        img_stalled = img_valid && !img_ready;
        stalled_data = img_data;
        stalled_sow = img_sow;
        stalled_eol = img_eol;
      end
    end
  end

  // Register port monitor
  always @(posedge clk_reg) reg_edge_time = $realtime;

  always @(posedge reg_ack) ack_rise_time = $realtime;

  always @(reg_ack) begin
    if (judge && rst_reg_n && $realtime != reg_edge_time)
      fail($sformatf("reg_ack changed to %b at %0t, between clk_reg edges", reg_ack, $realtime));
  end

  // Each sample is the value before the edge, so a rise seen now happened at the previous edge.
  always @(posedge clk_reg) begin
    if (judge) begin
      if (!rst_reg_n) begin
        if (reg_ack) fail("reg_ack high during the clk_reg reset");
        ack_prev = 1'b0;
      end else begin
        if (reg_ack && !ack_prev && !req_prev) fail("reg_ack rose without reg_req");
        if (!reg_ack && ack_prev && req_prev && rst_core_n) fail("reg_ack fell while reg_req was high");
        if (reg_ack && ack_prev && reg_rdata != rdata_prev) fail("reg_rdata changed while reg_ack was high");
        // The core reset clears reg_ack through a synchronizer and its D input, two or three edges after it falls.
        if (!rst_core_n && core_fall_edges >= 3 && reg_ack)
          fail("reg_ack still high three clk_reg edges into the core reset");
        ack_prev = reg_ack;
      end
      req_prev = reg_req;
      rdata_prev = reg_rdata;
      core_fall_edges = rst_core_n ? 0 : core_fall_edges + 1;
    end
  end

  // Check the outputs that a reset holds low at the first sample after its
  // assertion. Every reset of a run is asserted more than a nanosecond before
  // the next edge of its clock, so the sample comes before any edge acts.
  always @(negedge rst_core_n) begin
    if (judge) begin
      #(RESET_SAMPLE_NS);
      if (img_valid) fail("img_valid high just after the core reset was asserted");
      if (sp_ready) fail("sp_ready high just after the core reset was asserted");
    end
  end

  always @(negedge rst_reg_n) begin
    if (judge) begin
      #(RESET_SAMPLE_NS);
      if (reg_ack) fail("reg_ack high just after the clk_reg reset was asserted");
    end
  end

  // Core reset
  task automatic core_reset_begin();
    rst_core_n = 1'b0;
    core_epoch++;
    sp_abort = 1'b1;
    model_reset();
    windows_done = 0;
    windows_filled = 0;
    windows_out = 0;
    lines_sent = 0;
    pending_samples = 0;
  endtask

  task automatic core_reset_end(input int next_segment);
    wait (!drv_busy);
    sp_abort = 1'b0;
    out_segment = next_segment;
    out_word = 0;
    advance_output();
  endtask

  // Cycle waits
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_taken(input int segment, input int word);
    while (!(out_segment > segment || (out_segment == segment && out_word >= word))) @(posedge clk_core);
  endtask

  task automatic wait_windows(input int count);
    while (windows_done < count) @(posedge clk_core);
  endtask

  task automatic wait_output_done();
    while (out_segment < segment_count) @(posedge clk_core);
  endtask

  // Last word of a line
  task automatic hold_last_word();
    do begin
      @(negedge clk_core);
      img_ready = !(img_valid && img_eol);
    end while (img_ready);
  endtask

  // Moves a held last word `offset` clk_core edges after the first edge that follows the capture of a LINES read.
  // The capture edge is kept 0.5 ns from every clk_core edge, so that the order of the two edges is never a race.
  task automatic lines_step_point(input int offset, output bit counted);
    realtime capture;
    longint first;
    longint planned;
    logic [31:0] value;
    int lines_before;
    int edges;
    int k;
    hold_last_word();
    reg_acquire();
    repeat (4) @(posedge clk_reg);

    // Pick the capture edge
    forever begin
      @(posedge clk_reg);
      capture = $realtime + 2.0 * REG_HALF_NS;
      k = int'($floor((capture - core_edge_time) / core_edge_period)) + 1;
      if ($realtime - core_edge_time >= 0.5
          && core_edge_time + k * core_edge_period - capture >= 0.5
          && capture - (core_edge_time + (k - 1) * core_edge_period) >= 0.5) break;
    end
    first = cycle + longint'(k) - 1;
    planned = first + longint'(offset);
    lines_before = lines_sent;

    // Release the word at its planned edge
    fork
      begin
        do @(negedge clk_core); while (cycle != planned);
        img_ready = 1'b1;
      end
    join_none

    // Read LINES, captured at the chosen edge
    @(negedge clk_reg);
    reg_we = 1'b0;
    reg_addr = ADDR_LINES;
    reg_wdata = random_word();
    reg_req = 1'b1;
    edges = 0;
    forever begin
      @(posedge clk_reg);
      if (reg_ack) break;
      edges++;
      if (edges > ACK_TIMEOUT) begin
        fail("LINES read of the count step not acknowledged");
        break;
      end
    end
    value = reg_rdata;
    fork
      reg_finish();
    join_none

    if (line_end_cycle != planned)
      fail($sformatf("last word moved at cycle %0d, planned at %0d", line_end_cycle, planned));
    if (value[31:16] != 0 || (value[15:0] != 16'(lines_before) && value[15:0] != 16'(lines_before + 1)))
      fail($sformatf("LINES %h, expected %0d or %0d", value, lines_before, lines_before + 1));
    counted = value[15:0] == 16'(lines_before + 1);
    $display("rmf_tb: %s: LINES read captured before cycle %0d, last word at offset %0d, counted %b", test, first,
             offset, counted);

    // The count has risen one cycle after the word, before the capture edge
    if (offset <= -2 && !counted)
      fail($sformatf("LINES read missed a line whose count rose before its capture (offset %0d)", offset));
  endtask

  // Offsets -3 to 3 around the capture. A read must count every line up to some offset and none after it.
  task automatic lines_step();
    bit counted [7];
    int last;
    for (int i = 0; i < 7; i++) lines_step_point(i - 3, counted[i]);
    last = -4;
    for (int i = 0; i < 7; i++) if (counted[i]) last = i - 3;
    for (int i = 0; i < 7; i++) begin
      if (counted[i] != (i - 3 <= last)) fail($sformatf("LINES count step not monotonic at offset %0d", i - 3));
    end
    $display("rmf_tb: %s: LINES counts a line whose last word moves up to %0d clk_core edges after the capture", test,
             last);
  endtask

  // A core reset at the last word of a line: before the edge at which the word would move, or in the cycle after
  // it moved, as the count is about to rise. LINES must read 0 after the reset either way.
  task automatic reset_at_last_word(input int segment, input int line, input bit after, input int next_segment,
                                    input bit send_again);
    longint planned;
    wait_taken(segment, line * LINE_WORDS);
    reg_acquire();
    reg_busy = 1'b0;
    hold_last_word();
    repeat (2) @(negedge clk_core);
    img_ready = 1'b1;
    planned = cycle;
    if (after) begin
      @(posedge clk_core);
      #(core_period_ns * 0.3);
      if (line_end_cycle != planned) fail("last word did not move ahead of the core reset");
    end else begin
      #(core_period_ns * 0.25);
    end
    if (after)
      $display("rmf_tb: %s: core reset after the last word of segment %0d line %0d moved, %0d lines, cycle %0d", test,
               segment, line, lines_sent, cycle);
    else
      $display("rmf_tb: %s: core reset before the last word of segment %0d line %0d moves, %0d lines, cycle %0d", test,
               segment, line, lines_sent, cycle);
    core_reset_begin();
    if (!after) begin
      @(posedge clk_core);
      if (line_end_cycle == planned) fail("last word moved in the core reset");
    end

    // A read of LINES held through the end of the reset
    repeat (4) @(posedge clk_reg);
    fork
      reg_read_check(ADDR_LINES);
    join_none
    @(posedge clk_reg);
    core_reset_end(next_segment);
    if (send_again) begin
      fork
        send_segment(segment, 1);
      join_none
    end
    @(posedge clk_core);
    #(core_period_ns * 0.63);
    rst_core_n = 1'b1;
    reg_acquire();
    reg_busy = 1'b0;
    check_all_registers();
    if (send_again) reg_write(ADDR_CTRL, 32'h1);
  endtask

  // Bring-up: both resets from time 0, judged once they have acted
  task automatic bring_up(input bit enable);
    #30;
    judge = 1'b1;
    @(posedge clk_core);
    #(core_period_ns * 0.41);
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_reg);
    #(REG_HALF_NS * 0.9);
    rst_reg_n = 1'b1;
    check_all_registers();
    if (enable) reg_write(ADDR_CTRL, 32'h1);
  endtask

  // Workload: one sample every fourth cycle, 16 slices
  task automatic run_workload();
    longint longest;
    longint period;
    watchdog_cycles = 70000;
    bring_up(1'b1);
    fork
      send_segments(0, segment_count - 1, 4);
      begin
        wait (windows_filled >= 1);
        sp_ready_steady = 1'b1;
      end
      begin
        for (int k = 1; k <= segment_count; k++) begin
          wait_windows(k);
          reg_read_check(ADDR_STATUS);
          reg_read_check(ADDR_LINES);
        end
      end
    join
    wait_output_done();
    sp_ready_steady = 1'b0;
    longest = 0;
    for (int s = 1; s + 1 < segment_count; s++) begin
      period = sow_out_cycle[s + 1] - sow_out_cycle[s];
      $display("rmf_tb: workload: window %0d to %0d, %0d cycles", s, s + 1, period);
      if (period > longest) longest = period;
    end
    $display("FIGURE window_cycles %0d", longest);
    check_all_registers();
  endtask

  // Burst input, 5 and 15 slices, windows back to back
  task automatic run_burst();
    watchdog_cycles = 45000;
    bring_up(1'b1);
    send_segments(0, segment_count - 1, 1);
    wait_output_done();
    check_all_registers();
  endtask

  // Output stalls
  task automatic stall(input int low, input int high);
    @(negedge clk_core);
    img_ready = 1'b0;
    repeat (low) @(negedge clk_core);
    img_ready = 1'b1;
    repeat (high) @(negedge clk_core);
  endtask

  // Holds img_ready low until the line FIFO holds line s-1 and slice s is complete, then 27 up and 200 down.
  task automatic stall_full_fifo(input int segment, input int line);
    wait_taken(segment, line * LINE_WORDS);
    $display("rmf_tb: backpressure: line FIFO filled from segment %0d line %0d, cycle %0d", segment, line, cycle);
    stall(1100, 27);
    stall(200, 0);
  endtask

  task automatic run_backpressure();
    watchdog_cycles = 40000;
    bring_up(1'b1);
    fork
      send_segments(0, segment_count - 1, 1);
      begin
        // Random ready with short gaps during the first window
        while (windows_done < 1) begin
          @(negedge clk_core);
          img_ready = (random_word() % 4) != 0;
          if (random_word() % 64 == 0) stall(3 + int'(random_word() % 5), 0);
        end
        @(negedge clk_core);
        img_ready = 1'b1;

        // A few cycles inside a line, a whole line, several slices
        wait_taken(1, 2 * LINE_WORDS + 10);
        stall(5, 0);
        wait_taken(1, 3 * LINE_WORDS);
        stall(520, 0);
        wait_taken(1, 5 * LINE_WORDS);
        stall(2100, 0);

        // Full line FIFO inside a window and across the window boundary
        stall_full_fifo(2, 3);
        stall_full_fifo(2, 7);

        // Random ready to the end
        while (out_segment < segment_count) begin
          @(negedge clk_core);
          img_ready = (random_word() % 3) != 0;
        end
        img_ready = 1'b1;
      end
    join
    wait_output_done();
    check_all_registers();
  endtask

  // Core reset during a register write, at clk_reg offsets 0 to 13 from the request
  task automatic reset_write(input logic [7:0] address, input logic [31:0] data, input bit config_register);
    int edges;
    if (config_register) cfg_acquire();
    reg_acquire();
    @(negedge clk_reg);
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    edges = 0;
    forever begin
      @(posedge clk_reg);
      if (reg_ack) break;
      edges++;
      if (edges > ACK_TIMEOUT) begin
        fail("held write not acknowledged after the core reset");
        break;
      end
    end

    // An acknowledge seen while the core is in reset belongs to a write that the reset has cleared.
    if (rst_core_n) model_write(address, data);

    // Holding the request four more edges keeps reg_ack high where the reset can meet it.
    repeat (4) @(posedge clk_reg);
    @(negedge clk_reg);
    reg_req = 1'b0;
    edges = 0;
    do begin
      @(posedge clk_reg);
      edges++;
    end while (reg_ack && edges < ACK_TIMEOUT);
    reg_busy = 1'b0;
    if (config_register) cfg_release();
  endtask

  task automatic send_after_reset(input int probe, input int window, input int partial);
    if (probe >= 0) send_segment(probe, 1);
    if (!sp_abort) send_segment(window, 1);
    if (!sp_abort && partial >= 0) send_segment(partial, 2);
  endtask

  task automatic run_core_reset();
    int window_segment;
    int partial_segment;
    int probe_segment;
    int next;
    bit odd;
    logic [7:0] address;
    logic [31:0] data;
    watchdog_cycles = 70000;
    bring_up(1'b1);
    fork
      send_segments(0, 1, 1);
    join_none
    window_segment = 0;
    next = 2;
    for (int i = 0; i < 14; i++) begin
      odd = i % 2 == 1;

      // Write in flight as the running window's first line leaves, or its seventh, so that LINES is well above 0
      wait_taken(window_segment, (i == 12) ? 6 * LINE_WORDS + 1 : 1);
      address = odd ? ADDR_PITCH2 : ADDR_CTRL;
      data = odd ? 32'h00A5_0000 + 32'(i) : 32'h1;
      fork
        reset_write(address, data, odd);
      join_none
      @(posedge clk_reg);
      repeat (i) @(posedge clk_reg);
      @(posedge clk_core);
      #(core_period_ns * (0.2 + 0.05 * i));
      if (reg_ack) resets_with_ack_high++;
      else if (reg_req) resets_with_request_open++;
      if (lines_sent > 1) resets_with_lines++;
      $display("rmf_tb: core_reset: reset %0d at offset %0d, reg_req %b reg_ack %b, %0d lines, cycle %0d",
               i, i, reg_req, reg_ack, lines_sent, cycle);
      core_reset_begin();

      // Accesses already waiting on every port when the reset ends
      repeat (7) @(posedge clk_reg);
      if (!reg_busy) begin
        fork
          reg_read_check(odd ? ADDR_LINES : ADDR_ID);
        join_none
      end
      @(posedge clk_reg);
      probe_segment = odd ? next : -1;
      if (odd) next++;
      window_segment = next;
      next++;
      partial_segment = (i == 13) ? -1 : next;
      if (i != 13) next++;
      core_reset_end(window_segment);
      fork
        send_after_reset(probe_segment, window_segment, partial_segment);
      join_none
      @(posedge clk_core);
      #(core_period_ns * 0.63);
      rst_core_n = 1'b1;

      // Every register against the outcome of the write in flight
      reg_acquire();
      reg_busy = 1'b0;
      check_all_registers();
      if (model_reg[ADDR_CTRL] == 0) reg_write(ADDR_CTRL, 32'h1);
    end

    // Two more resets at a line's last word, the window sent again between them
    reset_at_last_word(window_segment, 3, 1'b0, window_segment, 1'b1);
    reset_at_last_word(window_segment, 2, 1'b1, segment_count, 1'b0);
    wait_output_done();
    check_all_registers();
    $display("rmf_tb: core_reset: %0d resets met reg_ack high, %0d an open request, %0d more than one line counted",
             resets_with_ack_high, resets_with_request_open, resets_with_lines);
    if (resets_with_ack_high == 0 || resets_with_request_open == 0)
      fail("the resets did not meet both an open request and a high reg_ack");
    if (resets_with_lines == 0) fail("no core reset met more than one line counted");
  endtask

  // Pulses rst_reg_n and raises a read of LINES as it rises. LINES must not drop with the clk_reg reset.
  task automatic reg_reset_read_lines(input int index);
    logic [31:0] value;
    int low;
    int edges;
    cfg_acquire();
    reg_acquire();
    low = lines_sent;
    if (low == 0 || out_segment >= segment_count) fail("clk_reg reset with LINES read not in mid-traffic");
    @(negedge clk_reg);
    $display("rmf_tb: reg_reset: reset with LINES read %0d, %0d lines, cycle %0d", index, low, cycle);
    rst_reg_n = 1'b0;
    repeat (3) @(posedge clk_reg);
    #(REG_HALF_NS * (0.3 + 0.2 * index));
    reg_we = 1'b0;
    reg_addr = ADDR_LINES;
    reg_wdata = random_word();
    reg_req = 1'b1;
    rst_reg_n = 1'b1;
    edges = 0;
    forever begin
      @(posedge clk_reg);
      if (reg_ack) break;
      edges++;
      if (edges > ACK_TIMEOUT) begin
        fail("LINES read after the clk_reg reset not acknowledged");
        break;
      end
    end
    value = reg_rdata;
    check_read(ADDR_LINES, value, windows_done, windows_done, low, lines_sent);
    fork
      reg_finish();
    join_none
    reg_acquire();
    reg_busy = 1'b0;
    cfg_release();
  endtask

  // Register port reset during a write, core traffic running on
  task automatic run_reg_reset();
    logic [7:0] first;
    logic [7:0] second;
    logic [31:0] first_data;
    logic [31:0] second_data;
    logic [31:0] old;
    logic [31:0] value;
    logic [31:0] unused;
    bit acked;
    int variant;
    int edges;
    bit ack_seen;
    watchdog_cycles = 40000;
    bring_up(1'b1);
    fork
      send_segments(0, segment_count - 1, 2);
    join_none
    wait (segments_begun >= 1);
    for (int i = 0; i < 14; i++) begin
      repeat (6) @(posedge clk_reg);
      cfg_acquire();
      reg_acquire();
      first = 8'(3 + i % 5);
      second = 8'(3 + (i + 2) % 5);
      first_data = 32'h00A5_0000 | 32'(i);
      second_data = 32'h005A_0000 | 32'(i << 4);
      old = model_reg[first];
      variant = i % 3;

      // Write of the first register, reset at offset i
      @(negedge clk_reg);
      reg_we = 1'b1;
      reg_addr = first;
      reg_wdata = first_data;
      reg_req = 1'b1;
      ack_seen = 1'b0;
      repeat (i) begin
        @(posedge clk_reg);
        if (reg_ack) ack_seen = 1'b1;
      end
      #(REG_HALF_NS * (0.15 + 0.12 * (i % 7)));
      $display("rmf_tb: reg_reset: reset %0d at offset %0d, variant %0d, reg_ack %b, seen %b, cycle %0d",
               i, i, variant, reg_ack, ack_seen, cycle);
      rst_reg_n = 1'b0;
      if (variant != 1) reg_req = 1'b0;
      repeat (3) @(posedge clk_reg);
      #(REG_HALF_NS * (0.3 + 0.2 * (i % 4)));

      // Variant 0 raises the second write one edge after the reset, 1 holds the first, 2 raises it at the release
      if (variant == 2) begin
        reg_addr = second;
        reg_wdata = second_data;
        reg_req = 1'b1;
      end
      rst_reg_n = 1'b1;
      if (variant == 0) begin
        @(posedge clk_reg);
        @(negedge clk_reg);
        reg_addr = second;
        reg_wdata = second_data;
        reg_req = 1'b1;
      end

      // A held write whose reg_ack was seen before the reset is not taken again while reg_req stays high
      if (variant == 1 && ack_seen) begin
        hold_without_ack(12, "clk_reg");
      end else begin
        edges = 0;
        forever begin
          @(posedge clk_reg);
          if (reg_ack) break;
          edges++;
          if (edges > ACK_TIMEOUT) begin
            fail("request after the clk_reg reset not acknowledged");
            break;
          end
        end
      end
      if (variant == 1) model_reg[first] = {8'b0, first_data[23:0]};
      else model_reg[second] = {8'b0, second_data[23:0]};
      fork
        reg_finish();
      join_none
      if (variant == 1) reg_write(second, second_data);

      // Every register: the first holds its old value or the new one, never a mix
      for (int a = 0; a < REGISTERS; a++) begin
        if (a == int'(first) && variant != 1) begin
          reg_transfer(1'b0, first, random_word(), value, acked);
          if (value != old && value != {8'b0, first_data[23:0]})
            fail($sformatf("register %h read %h after the clk_reg reset, expected %h or %h",
                           first, value, old, first_data));
          model_reg[first] = value;
        end else begin
          reg_read_check(8'(a));
        end
      end
      reg_acquire();
      reg_busy = 1'b0;
      cfg_release();
    end

    // LINES read raised as the clk_reg reset ends, one window apart, lines still leaving
    for (int i = 0; i < 3; i++) begin
      wait_windows(2 + i);
      wait_cycles(300 * i);
      reg_reset_read_lines(i);
    end
    wait_output_done();
    check_all_registers();
  endtask

  // Configuration sampled with the start-of-window sample
  task automatic run_config();
    watchdog_cycles = 45000;
    bring_up(1'b1);
    fork
      begin
        for (int s = 0; s < segment_count; s++) begin
          if (s == 7) begin
            wait_windows(7);
            wait_cycles(200);
            $display("rmf_tb: config: pause over, segment 7 programmed, cycle %0d", cycle);
          end
          send_segment(s, s < 5 ? 2 : 1);
        end
      end
      begin
        // Every geometry and range register written during segment 0's last slice
        wait_taken(0, 6 * LINE_WORDS + 1);
        if (segments_begun != 2) fail($sformatf("last-slice writes: %0d segments begun, expected 2", segments_begun));
        cfg_acquire();
        for (int i = 0; i < 5; i++) reg_write(8'(3 + i), row(2, PROGRAM + i));
        cfg_release();
        $display("rmf_tb: config: segment 0 last-slice writes done, cycle %0d", cycle);
        if (out_segment != 0 || out_word > 7 * LINE_WORDS)
          fail("last-slice writes ended after segment 0's last line began");

        // Wavenumber and slice count written while segment 2 is focused
        wait_taken(2, 3 * LINE_WORDS + 1);
        if (segments_begun != 4) fail($sformatf("mid-window writes: %0d segments begun, expected 4", segments_begun));
        cfg_acquire();
        reg_write(ADDR_WAVENUM0, row(4, PROGRAM + 1));
        reg_write(ADDR_SLICES, row(4, PROGRAM + 5));
        cfg_release();
        $display("rmf_tb: config: segment 2 mid-window writes done, cycle %0d", cycle);
      end
      begin
        // A write whose request rises just after segment 5's start-of-window sample
        wait (segments_begun >= 6);
        cfg_acquire();
        reg_write(ADDR_RANGE_START, row(6, PROGRAM + 3));
        cfg_release();
        if (sow_taken_time[5] - program_done_time > 3 * core_period_ns)
          fail("segment 5 was not taken right after its last register write");
        $display("rmf_tb: config: write after segment 5's flag done, cycle %0d", cycle);
      end
    join
    wait_output_done();
    check_all_registers();
  endtask

  // Error cases, CTRL.ENABLE and register fields
  task automatic run_errors();
    longint words_before;
    watchdog_cycles = 40000;
    bring_up(1'b0);

    // Samples before the first flag
    send_segment(0, 1);
    wait_cycles(SETTLE_CYCLES + 10);
    reg_read_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 32'h1 << NOSOW_ERR);
    reg_read_check(ADDR_STATUS);

    // SLICES outside 1 to 16 is not taken
    cfg_write(ADDR_SLICES, 32'd0);
    cfg_write(ADDR_SLICES, 32'd17);
    cfg_write(ADDR_SLICES, 32'd31);
    cfg_write(ADDR_SLICES, 32'd32);
    cfg_write(ADDR_SLICES, 32'hFFFF_FFFF);
    reg_read_check(ADDR_SLICES);
    reg_read_check(ADDR_STATUS);

    // LINES, whose read and write set no flag
    reg_read_check(ADDR_LINES);
    reg_write(ADDR_LINES, 32'hFFFF_FFFF);
    reg_read_check(ADDR_LINES);
    reg_read_check(ADDR_STATUS);

    // Unmapped addresses, the read-only ID and STATUS.WINDOWS
    reg_read_check(8'h0A);
    reg_read_check(8'h3F);
    reg_read_check(8'h80);
    reg_read_check(8'hFF);
    reg_write(8'h0A, 32'hFFFF_FFFF);
    reg_write(8'hF3, 32'h1234_5678);
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_0000);
    check_all_registers();

    // Write one to clear, flag by flag
    reg_write(ADDR_STATUS, 32'h1 << ADDR_ERR);
    reg_read_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 32'h1F);
    reg_read_check(ADDR_STATUS);

    // With CTRL.ENABLE low both banks fill and the input stops
    fork
      send_segments(1, 3, 1);
    join_none
    wait (segments_begun >= 4);
    while (sp_ready && drv_busy) @(posedge clk_core);
    if (!drv_busy) fail("a third window taken while both banks were full and CTRL.ENABLE low");
    wait_cycles(300);
    if (words_seen != 0) fail("image words with CTRL.ENABLE low");
    $display("rmf_tb: errors: banks full with CTRL.ENABLE low, %0d samples waiting, cycle %0d",
             pending_samples, cycle);
    reg_write(ADDR_CTRL, 32'h1);

    // Clearing CTRL.ENABLE lets the running window finish and holds the next
    wait_taken(2, 1);
    reg_write(ADDR_CTRL, 32'h0);
    wait_windows(2);
    wait (!drv_busy);
    words_before = words_seen;
    wait_cycles(1500);
    if (words_seen != words_before || img_valid) fail("a window started with CTRL.ENABLE low");
    reg_write(ADDR_CTRL, 32'h1);
    wait_windows(3);
    reg_read_check(ADDR_STATUS);

    // Start-of-window flag in mid-window, samples after a complete window
    send_segments(4, 7, 1);
    wait_output_done();
    wait_cycles(SETTLE_CYCLES + 10);
    check_all_registers();
    reg_write(ADDR_STATUS, (32'h1 << SOW_ERR) | (32'h1 << NOSOW_ERR));
    reg_read_check(ADDR_STATUS);

    // Writes to LINES once lines are counted
    if (lines_sent == 0) fail("no lines counted before the writes to LINES");
    reg_write(ADDR_LINES, 32'h0);
    reg_read_check(ADDR_LINES);
    reg_write(ADDR_LINES, 32'hFFFF_FFFF);
    reg_read_check(ADDR_LINES);
    reg_read_check(ADDR_STATUS);

    // Field widths, and SLICES at its limits
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    for (int i = 0; i < 5; i++) cfg_write(8'(3 + i), 32'hFFFF_FFFF);
    cfg_write(ADDR_SLICES, 32'd16);
    check_all_registers();
    for (int i = 0; i < 5; i++) cfg_write(8'(3 + i), 32'h0);
    cfg_write(ADDR_SLICES, 32'd1);
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    check_all_registers();
  endtask

  // One slice, full-scale samples at eighth-turn phases, range at its limits
  task automatic run_extremes();
    watchdog_cycles = 45000;
    bring_up(1'b1);
    fork
      send_segments(0, segment_count - 1, 1);
      begin
        // LINES read back to back through the three one-slice windows
        while (windows_done < 3) begin
          reg_read_check(ADDR_LINES);
          repeat (int'(random_word() % 4)) @(posedge clk_reg);
        end
      end
      begin
        wait_windows(8);
        reg_read_check(ADDR_STATUS);
        reg_write(ADDR_STATUS, 32'h1 << RANGE_ERR);
        wait_windows(9);
        reg_read_check(ADDR_STATUS);
      end
      begin
        // Count step against the read's capture, on the lines of the last window
        wait (out_segment == segment_count - 1);
        lines_step();
      end
    join
    wait_output_done();
    check_all_registers();
  endtask

  // Random input gaps, random img_ready and register reads, a new configuration for every window
  task automatic run_random();
    watchdog_cycles = 50000;
    bring_up(1'b1);
    fork
      send_segments(0, segment_count - 1, 0);
      begin
        while (out_segment < segment_count) begin
          @(negedge clk_core);
          img_ready = (random_word() % 8) != 0;
        end
        img_ready = 1'b1;
      end
      begin
        while (out_segment < segment_count) begin
          reg_read_check(8'(random_word() % REGISTERS));
          repeat (int'(random_word() % 16)) @(posedge clk_reg);
        end
      end
    join
    check_all_registers();
  endtask

  // Held requests
  // Waits for reg_ack on the request on the bus
  task automatic wait_ack(input string access);
    int edges;
    edges = 0;
    forever begin
      @(posedge clk_reg);
      if (reg_ack) break;
      edges++;
      if (edges > ACK_TIMEOUT) begin
        fail($sformatf("no reg_ack for %s", access));
        break;
      end
    end
  endtask

  // Performs an access and keeps reg_req high after its reg_ack, with the next access on the bus from the next cycle
  task automatic hold_after_ack(input bit write, input logic [7:0] address, input logic [31:0] data,
                                input bit next_write, input logic [7:0] next_address, input logic [31:0] next_data);
    reg_acquire();
    @(negedge clk_reg);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    wait_ack($sformatf("the held access to %h", address));
    if (write) model_write(address, data);
    @(negedge clk_reg);
    reg_we = next_write;
    reg_addr = next_address;
    reg_wdata = next_data;
    $display("rmf_tb: %s: access to %h acknowledged, reg_req held with %s of %h on the bus, cycle %0d", test,
             address, next_write ? "a write" : "a read", next_address, cycle);
  endtask

  // Keeps reg_req high for some clk_reg edges, in which reg_ack must stay low
  task automatic hold_without_ack(input int edges, input string reset_name);
    for (int e = 0; e < edges; e++) begin
      @(posedge clk_reg);
      if (reg_ack) begin
        fail($sformatf("reg_ack rose again for a request acknowledged before the %s reset and held through it",
                       reset_name));
        break;
      end
    end
  endtask

  // Pulses rst_core_n for 5 clk_reg cycles
  task automatic pulse_core_reset();
    @(posedge clk_core);
    #(core_period_ns * 0.3);
    $display("rmf_tb: %s: core reset, reg_req %b reg_ack %b, cycle %0d", test, reg_req, reg_ack, cycle);
    core_reset_begin();
    repeat (5) @(posedge clk_reg);
    core_reset_end(0);
    @(posedge clk_core);
    #(core_period_ns * 0.63);
    rst_core_n = 1'b1;
  endtask

  // Pulses rst_reg_n for 2 clk_reg cycles
  task automatic pulse_reg_reset();
    @(posedge clk_reg);
    #(REG_HALF_NS * 0.5);
    $display("rmf_tb: %s: clk_reg reset, reg_req %b reg_ack %b, cycle %0d", test, reg_req, reg_ack, cycle);
    rst_reg_n = 1'b0;
    repeat (2) @(posedge clk_reg);
    #(REG_HALF_NS * 0.5);
    rst_reg_n = 1'b1;
  endtask

  // Holds a write through a clk_reg reset that falls after reg_ack rises and before any edge samples it high.
  // The write is performed before reg_ack rises, and no edge sees reg_ack, so the request counts as not
  // acknowledged and must be taken again after the reset.
  task automatic reg_before_ack_reset(input logic [7:0] address, input logic [31:0] data);
    realtime rise;
    realtime fall;
    int edges;
    reg_acquire();

    // Raise the write and wait for reg_ack to rise
    @(negedge clk_reg);
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    @(posedge reg_ack);
    rise = $realtime;
    model_write(address, data);

    // Assert rst_reg_n before the next clk_reg edge
    #(RESET_AFTER_ACK_NS);
    fall = $realtime;
    rst_reg_n = 1'b0;
    $display("rmf_tb: %s: write to %h, reg_ack rose at %0.1f ns, rst_reg_n fell at %0.1f ns, cycle %0d", test,
             address, rise, fall, cycle);
    if (rise != reg_edge_time || fall - reg_edge_time >= 2.0 * REG_HALF_NS - 1.0)
      fail($sformatf("clk_reg reset at %0.1f ns not inside the cycle of the reg_ack rise at %0.1f ns (edge at %0.1f ns)",
                     fall, rise, reg_edge_time));

    // Hold the reset for 2 clk_reg cycles with the same write on the bus
    repeat (2) @(posedge clk_reg);
    #(RESET_AFTER_ACK_NS);
    rst_reg_n = 1'b1;
    $display("rmf_tb: %s: rst_reg_n rose at %0.1f ns, reg_req held, cycle %0d", test, $realtime, cycle);

    // Wait for the write to be taken again and acknowledged
    edges = 0;
    forever begin
      @(posedge clk_reg);
      edges++;
      if (reg_ack) break;
      if (edges > ACK_TIMEOUT) begin
        fail($sformatf("no reg_ack for the write to %h held through a clk_reg reset that fell before any edge saw its reg_ack",
                       address));
        break;
      end
    end
    if (reg_ack)
      $display("rmf_tb: %s: write to %h acknowledged at clk_reg edge %0d after the reset, cycle %0d", test,
               address, edges, cycle);

    // Drop reg_req and wait for reg_ack to fall
    reg_finish();
  endtask

  // Offers one sample without the start-of-window flag while no window is filling, which sets NOSOW_ERR
  task automatic send_stray_sample();
    bit taken;
    offer({1'b0, random_word()}, taken);
    if (taken) sp_event(NOSOW_ERR);
    else fail("sample without the start-of-window flag not taken");
    sp_idle();
  endtask

  // Host holding reg_req after reg_ack, the next access already on the bus, through each reset alone
  task automatic run_held_request();
    watchdog_cycles = 10000;
    bring_up(1'b0);

    // Core reset with a write held after its reg_ack and the next write on the bus
    hold_after_ack(1'b1, ADDR_PITCH2, 32'h0001_2345, 1'b1, ADDR_RANGE_STEP, 32'h000A_BCDE);
    repeat (2) @(posedge clk_reg);
    pulse_core_reset();
    hold_without_ack(12, "core");
    reg_finish();

    // Check that the next write was not performed and that every register holds its reset value
    reg_read_check(ADDR_RANGE_STEP);
    check_all_registers();
    $display("rmf_tb: held_request: core reset case done, cycle %0d", cycle);

    // Register port reset with the same held write, RANGE_STEP holding a written value
    reg_write(ADDR_RANGE_STEP, 32'h0000_1111);
    hold_after_ack(1'b1, ADDR_PITCH2, 32'h0001_2345, 1'b1, ADDR_RANGE_STEP, 32'h000A_BCDE);
    repeat (2) @(posedge clk_reg);
    pulse_reg_reset();
    hold_without_ack(12, "clk_reg");
    reg_finish();

    // Check that the next write was not performed and that the register file kept its values
    reg_read_check(ADDR_RANGE_STEP);
    check_all_registers();
    $display("rmf_tb: held_request: clk_reg reset case done, cycle %0d", cycle);

    // Set NOSOW_ERR and ADDR_ERR
    send_stray_sample();
    reg_read_check(8'h0A);
    wait_cycles(SETTLE_CYCLES + 10);
    reg_read_check(ADDR_STATUS);

    // Clear both with the write held, then a new NOSOW_ERR event before the clk_reg reset
    hold_after_ack(1'b1, ADDR_STATUS, (32'h1 << NOSOW_ERR) | (32'h1 << ADDR_ERR),
                   1'b1, ADDR_STATUS, (32'h1 << NOSOW_ERR) | (32'h1 << ADDR_ERR));
    send_stray_sample();
    wait_cycles(SETTLE_CYCLES + 10);
    pulse_reg_reset();
    hold_without_ack(12, "clk_reg");
    reg_finish();

    // Check that the clear was performed once, leaving ADDR_ERR clear and NOSOW_ERR set by the later event
    reg_read_check(ADDR_STATUS);
    check_all_registers();
    $display("rmf_tb: held_request: STATUS clear case done, cycle %0d", cycle);

    // Register port reset in the cycle in which reg_ack rises
    reg_write(ADDR_RANGE_STEP, 32'h0000_1111);
    reg_before_ack_reset(ADDR_RANGE_STEP, 32'h0002_5A5A);

    // Check that the write took effect and the register file kept its other values
    reg_read_check(ADDR_RANGE_STEP);
    check_all_registers();
    $display("rmf_tb: held_request: clk_reg reset before reg_ack was sampled case done, cycle %0d", cycle);
  endtask

  // Read and core reset sweep
  // A read raised 2 ns after a clk_reg edge, with rst_core_n falling `offset` ns after reg_req rises and held for
  // about 200 ns. A read that the reset drops is still held, so it must be taken again after the reset and return
  // the reset register file's value.
  task automatic read_reset_point(input logic [7:0] address, input int offset);
    reg_acquire();
    sweep_fell = 1'b0;
    sweep_released = 1'b0;
    @(posedge clk_reg);
    #(2.0);
    reg_we = 1'b0;
    reg_addr = address;
    reg_wdata = random_word();
    reg_req = 1'b1;
    fork
      begin
        #(offset);
        core_reset_begin();
        sweep_fell = 1'b1;
        sweep_fall_time = $realtime;
        #(200.0);
        core_reset_end(0);
        @(posedge clk_core);
        #(core_period_ns * 0.63);
        rst_core_n = 1'b1;
        sweep_released = 1'b1;
      end
      begin
        wait_ack($sformatf("the read of %h held through a core reset", address));
        sweep_value = reg_rdata;
        if (sweep_released) sweep_outcome = SWEEP_AGAIN;
        else if (sweep_fell && ack_rise_time > sweep_fall_time) sweep_outcome = SWEEP_INTO_RESET;
        else sweep_outcome = SWEEP_BEFORE_RESET;
        reg_finish();
      end
    join

    // Let the port see the core running again
    repeat (3) @(posedge clk_reg);
  endtask

  // Every acknowledged read must return the value from before the reset
  task automatic read_reset_sweep(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] expected;
    int count [3];
    int wrong;
    string outcome;
    for (int k = 0; k < 3; k++) count[k] = 0;
    wrong = 0;
    for (int offset = 59; offset <= 261; offset += 2) begin
      if (address != ADDR_ID) cfg_write(address, value);
      expected = (address == ADDR_ID) ? ID_VALUE : model_reg[address];
      read_reset_point(address, offset);
      count[sweep_outcome]++;

      // Check the value against the register file that performed the read
      if (sweep_outcome == SWEEP_AGAIN) begin
        outcome = "dropped, taken again after the reset";
        check_read(address, sweep_value, 0, 0, 0, 0);
      end else begin
        if (sweep_outcome == SWEEP_INTO_RESET) outcome = "reg_ack rose after rst_core_n fell";
        else outcome = "reg_ack rose before rst_core_n fell";

        // The fall is never on a clk_reg edge, so the second edge after it comes within two periods
        if (sweep_outcome == SWEEP_INTO_RESET && ack_rise_time - sweep_fall_time > 4.0 * REG_HALF_NS)
          fail($sformatf("read of %h: reg_ack rose %0.1f ns after rst_core_n fell, later than the second clk_reg edge",
                         address, ack_rise_time - sweep_fall_time));
        if (sweep_value != expected) begin
          if (wrong == 0)
            fail($sformatf("read of %h: %s, read %h, expected %h from before the reset (rst_core_n falling %0d ns %s)",
                           address, outcome, sweep_value, expected, offset, "after reg_req"));
          wrong++;
        end
      end
      $display("rmf_tb: read_reset_sweep: %h, rst_core_n falling %0d ns after reg_req: %s, read %h", address,
               offset, outcome, sweep_value);
    end

    // Counts over the sweep
    $display("rmf_tb: read_reset_sweep: %h: %0d offsets acknowledged, %0d with reg_ack rising after rst_core_n fell",
             address, count[SWEEP_BEFORE_RESET] + count[SWEEP_INTO_RESET], count[SWEEP_INTO_RESET]);
    $display("rmf_tb: read_reset_sweep: %h: %0d offsets dropped by the reset and taken again after it", address,
             count[SWEEP_AGAIN]);
    if (wrong > 0)
      fail($sformatf("%0d of %0d acknowledged reads of %h returned other data than the value before the reset",
                     wrong, count[SWEEP_BEFORE_RESET] + count[SWEEP_INTO_RESET], address));
    if (count[SWEEP_INTO_RESET] == 0 || count[SWEEP_AGAIN] == 0)
      fail($sformatf("the sweep of %h reached no acknowledge after rst_core_n fell, or no dropped read", address));
  endtask

  task automatic run_read_reset_sweep();
    watchdog_cycles = 40000;
    bring_up(1'b0);
    read_reset_sweep(ADDR_ID, ID_VALUE);
    read_reset_sweep(ADDR_RANGE_START, 32'h0033_72F2);
    check_all_registers();
  endtask

  // Main
  initial begin
    model_reset();
    for (int s = 0; s < MAX_SEGMENTS; s++) begin
      sow_out_cycle[s] = 0;
      sow_taken_time[s] = 0;
    end
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    trace = $test$plusargs("trace");
    $display("rmf_tb: test %s, clk_core period %0.3f ns", test, core_period_ns);

    // The register port tests send no windows, so they have no case files
    if (test != "held_request" && test != "read_reset_sweep") load_cases();
    advance_output();
    case (test)
      "workload": run_workload();
      "burst5", "burst15": run_burst();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "reg_reset": run_reg_reset();
      "config": run_config();
      "errors": run_errors();
      "extremes": run_extremes();
      "random": run_random();
      "held_request": run_held_request();
      "read_reset_sweep": run_read_reset_sweep();
      default: fail("unknown test");
    endcase
    wait_cycles(20);
    finish_run();
  end

endmodule
