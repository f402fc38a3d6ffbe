// Register file testbench for LINES

module rmf_regs_lines_tb;

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_LINES = 8'h09;
  localparam logic [7:0] ADDR_UNMAPPED = 8'h0A;
  localparam logic [31:0] ID_VALUE = 32'h524D_4602;
  localparam logic [31:0] ADDR_ERR = 32'h10;

  // Bench timing
  localparam real CORE_HALF_NS = 3.7035;
  localparam real REG_HALF_NS = 20.0;
  localparam int ACK_TIMEOUT = 400;
  localparam int MAX_ERRORS = 8;
  localparam real TIME_LIMIT_NS = 5.0e6;

  // Count to the wrap and a few lines past it
  localparam int WRAP = 65536;
  localparam int PAST_WRAP = 5;
  localparam int PROGRESS = 8192;
  localparam int PROBE_CYCLES = 8;

  // Ports of rmf_regs, connected by name. The release 1.0 module has no
  // line_sent, so the same bench also builds against it.
  logic        clk_reg = 1'b0;
  logic        rst_reg_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        ctrl_enable;
  logic [23:0] cfg_pitch2;
  logic [23:0] cfg_wavenum0;
  logic [23:0] cfg_wavestep;
  logic [23:0] cfg_range_start;
  logic [23:0] cfg_range_step;
  logic [4:0]  cfg_slices;
  logic        sow_err = 1'b0;
  logic        nosow_err = 1'b0;
  logic        range_err = 1'b0;
  logic        window_done = 1'b0;
  logic        line_sent = 1'b0;

  rmf_regs dut (.*);

  // Bench state
  int errors = 0;
  int lines = 0;
  int windows = 0;
  bit pulsing = 1'b0;
  logic [31:0] random_state = 32'h1F2E_3D4C;

  // Clocks, asynchronous to each other
  initial begin
    #1.3;
    forever #(CORE_HALF_NS) clk_core = ~clk_core;
  end

  initial begin
    #7.1;
    forever #(REG_HALF_NS) clk_reg = ~clk_reg;
  end

  // Watchdog
  initial begin
    #(TIME_LIMIT_NS);
    fail("watchdog: run not finished");
    finish_run();
  end

  // Reporting
  function automatic void fail(input string message);
    $display("BENCH FAIL rmf_regs_lines_tb: %0t: %s", $realtime, message);
    errors++;
    if (errors >= MAX_ERRORS) finish_run();
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("rmf_regs_lines_tb: %0d lines since the last core reset", lines);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL rmf_regs_lines_tb: %0d errors", errors);
    end
    $finish;
  endfunction

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Register port host, four-phase
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    @(negedge clk_reg);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    wait_ack(address);
    value = reg_rdata;
    drop_request();
  endtask

  task automatic wait_ack(input logic [7:0] address);
    int edges;
    edges = 0;
    do begin
      @(posedge clk_reg);
      edges++;
    end while (!reg_ack && edges < ACK_TIMEOUT);
    if (!reg_ack) fail($sformatf("no reg_ack for address %h", address));
  endtask

  task automatic drop_request();
    int edges;
    @(negedge clk_reg);
    reg_req = 1'b0;
    edges = 0;
    do begin
      @(posedge clk_reg);
      edges++;
    end while (reg_ack && edges < ACK_TIMEOUT);
    if (reg_ack) fail("reg_ack did not fall after reg_req fell");

    // Let the core see the request go before the next one
    repeat (2) @(posedge clk_reg);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    reg_access(1'b0, address, 32'hFFFF_FFFF, value);
    if (value != expected) fail($sformatf("register %h read %h, expected %h", address, value, expected));
  endtask

  // The count is read at some moment of the access, so it lies between the bench counts at its two ends.
  function automatic void check_lines(input logic [31:0] value, input int low, input int high);
    if (value[31:16] != 0) fail($sformatf("LINES %h: bits 31 to 16 set", value));
    if (16'(value[15:0] - 16'(low)) > 16'(high - low))
      fail($sformatf("LINES %0d, expected %0d to %0d (mod 2^16)", value[15:0], 16'(low), 16'(high)));
  endfunction

  task automatic read_lines();
    logic [31:0] value;
    int low;
    low = lines;
    reg_access(1'b0, ADDR_LINES, 32'hFFFF_FFFF, value);
    check_lines(value, low, lines);
  endtask

  // Line pulses, one to four cycles apart, sometimes back to back
  task automatic send_lines(input int count);
    int gap;
    for (int n = 0; n < count; n++) begin
      @(negedge clk_core);
      line_sent = 1'b1;
      lines++;
      gap = int'(random_word() % 8);
      if (gap < 4) begin
        @(negedge clk_core);
        line_sent = 1'b0;
        repeat (gap) @(negedge clk_core);
      end
      if (lines % PROGRESS == 0) $display("rmf_regs_lines_tb: %0d lines sent, %0t", lines, $realtime);
    end
    @(negedge clk_core);
    line_sent = 1'b0;
  endtask

  // Keep lines moving until pulsing falls
  task automatic background_lines();
    pulsing = 1'b1;
    fork
      while (pulsing) send_lines(1);
    join_none
  endtask

  task automatic stop_lines();
    pulsing = 1'b0;
    repeat (10) @(negedge clk_core);
  endtask

  // A pulse seen at clk_core edge n + 1 after the clk_reg edge that captures a read, and whether the read sees it
  task automatic probe(input bit count_lines, input int n, output bit seen);
    logic [31:0] value;
    logic [15:0] count;
    int start_count;
    string name;
    name = count_lines ? "LINES" : "STATUS.WINDOWS";
    start_count = count_lines ? lines : windows;
    fork
      reg_access(1'b0, count_lines ? ADDR_LINES : ADDR_STATUS, 32'h0, value);
      begin
        @(posedge reg_req);
        @(posedge clk_reg);
        repeat (n) @(posedge clk_core);
        #0.1;
        if (count_lines) line_sent = 1'b1;
        else window_done = 1'b1;
        @(posedge clk_core);
        #0.1;
        line_sent = 1'b0;
        window_done = 1'b0;
      end
    join
    count = count_lines ? value[15:0] : value[31:16];
    if (count_lines) lines++;
    else windows++;
    if (count != 16'(start_count) && count != 16'(start_count + 1))
      fail($sformatf("%s read %0d with a pulse at edge %0d, expected %0d or %0d",
                     name, count, n + 1, start_count, start_count + 1));
    seen = count == 16'(start_count + 1);
  endtask

  // Count the probes that see their pulse, and check that a seen pulse is never followed by an earlier unseen one
  task automatic probe_edge(input bit count_lines, output int seen_count);
    bit seen;
    bit missed;
    string name;
    name = count_lines ? "LINES" : "STATUS.WINDOWS";
    seen_count = 0;
    missed = 1'b0;
    for (int n = 0; n < PROBE_CYCLES; n++) begin
      probe(count_lines, n, seen);
      if (seen && missed) fail($sformatf("%s probe %0d seen after an earlier one was missed", name, n));
      if (seen) seen_count++;
      else missed = 1'b1;
    end
    $display("rmf_regs_lines_tb: %s sees pulses up to %0d clk_core edges after the capture", name, seen_count);
  endtask

  task automatic check_delay();
    int lines_edge;
    int windows_edge;
    probe_edge(1'b0, windows_edge);
    probe_edge(1'b1, lines_edge);
    read_lines();
    if (lines_edge != windows_edge - 1)
      fail($sformatf("LINES sees a pulse up to edge %0d, expected %0d, one clk_core cycle behind STATUS.WINDOWS",
                     lines_edge, windows_edge - 1));
  endtask

  // Read requested before rst_reg_n rises, while lines keep moving
  task automatic reg_reset_alone();
    logic [31:0] value;
    int low;
    low = lines;
    background_lines();
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    repeat (3) @(posedge clk_reg);
    #(REG_HALF_NS * 0.4);
    reg_we = 1'b0;
    reg_addr = ADDR_LINES;
    reg_req = 1'b1;
    rst_reg_n = 1'b1;
    wait_ack(ADDR_LINES);
    value = reg_rdata;
    check_lines(value, low, lines);
    $display("rmf_regs_lines_tb: rst_reg_n alone: LINES %0d, %0d before the reset, %0d now",
             value[15:0], 16'(low), 16'(lines));
    drop_request();
    stop_lines();
    read_lines();
  endtask

  // Read held through the core reset, lines from the first cycle after it
  task automatic core_reset_alone();
    logic [31:0] value;
    $display("rmf_regs_lines_tb: rst_core_n alone with LINES at %0d", 16'(lines));
    @(negedge clk_core);
    line_sent = 1'b1;
    #(CORE_HALF_NS * 1.3);
    rst_core_n = 1'b0;
    line_sent = 1'b0;
    lines = 0;
    repeat (2) @(posedge clk_reg);
    @(negedge clk_reg);
    reg_we = 1'b0;
    reg_addr = ADDR_LINES;
    reg_req = 1'b1;
    repeat (3) @(posedge clk_reg);
    @(posedge clk_core);
    #(CORE_HALF_NS * 0.6);
    rst_core_n = 1'b1;
    background_lines();
    wait_ack(ADDR_LINES);
    value = reg_rdata;
    check_lines(value, 0, lines);
    $display("rmf_regs_lines_tb: rst_core_n alone: LINES %0d after the reset, %0d lines since", value[15:0], lines);
    drop_request();
    stop_lines();
    read_lines();
    read_expect(ADDR_ID, ID_VALUE);
  endtask

  // Main
  initial begin
    logic [31:0] value;

    // Both resets from time 0
    #0.5;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #100;
    rst_core_n = 1'b1;
    #100;
    rst_reg_n = 1'b1;

    $display("rmf_regs_lines_tb: ID, reset values and flags");
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_LINES, 32'h0);
    read_expect(ADDR_STATUS, 32'h0);

    $display("rmf_regs_lines_tb: count delay against STATUS.WINDOWS");
    check_delay();

    $display("rmf_regs_lines_tb: writes to LINES and flags");
    send_lines(3);
    read_lines();
    reg_write(ADDR_LINES, 32'hFFFF_FFFF);
    read_lines();
    reg_write(ADDR_LINES, 32'h0);
    read_lines();
    read_expect(ADDR_STATUS, {16'(windows), 16'h0});
    read_expect(ADDR_UNMAPPED, 32'h0);
    read_expect(ADDR_STATUS, {16'(windows), 16'h0} | ADDR_ERR);
    reg_write(ADDR_STATUS, ADDR_ERR);
    read_expect(ADDR_STATUS, {16'(windows), 16'h0});

    $display("rmf_regs_lines_tb: counting to the wrap, reads in flight");
    for (int k = 0; k < 4; k++) begin
      background_lines();
      repeat (3) read_lines();
      stop_lines();
      read_lines();
    end
    send_lines(WRAP - 1 - lines);
    read_expect(ADDR_LINES, 32'h0000_FFFF);
    send_lines(1);
    read_expect(ADDR_LINES, 32'h0000_0000);
    send_lines(PAST_WRAP);
    read_expect(ADDR_LINES, 32'(PAST_WRAP));
    $display("rmf_regs_lines_tb: wrapped at %0d lines", WRAP);

    $display("rmf_regs_lines_tb: resets alone");
    reg_reset_alone();
    core_reset_alone();

    finish_run();
  end

endmodule
