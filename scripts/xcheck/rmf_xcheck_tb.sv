// Four-state reset testbench
`timescale 1ns / 1ps

module rmf_xcheck_tb;

  localparam realtime CORE_PERIOD = 7.407ns;
  localparam realtime REG_PERIOD = 40.0ns;
  localparam realtime CORE_DRIVE = 1.0ns;
  localparam realtime REG_DRIVE = 2.0ns;
  localparam int REPORT_LIMIT = 3;
  parameter logic [31:0] ID_VALUE = 32'h524D4601;
  localparam int WINDOW_SAMPLES = 2048;
  localparam int LINE_WORDS = 32;
  localparam int DRAIN_CYCLES = 4000;
  localparam int ACCESSES = 8;

  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_reg_n = 1'b1;

  logic        sp_valid = 1'b0;
  logic        sp_ready;
  logic        sp_sow = 1'b0;
  logic [31:0] sp_data = '0;

  logic        img_valid;
  logic        img_ready = 1'b0;
  logic        img_sow;
  logic        img_eol;
  logic [31:0] img_data;

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  int          samples = WINDOW_SAMPLES;
  int          timeout_us = 200;
  int          failures = 0;
  int          accepted = 0;
  int          words = 0;
  int          expected_words;
  int          acks = 0;
  logic        core_checking = 1'b0;
  logic        reg_checking = 1'b0;
  logic        done = 1'b0;
  logic [31:0] read_data;
  string       dump_file;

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

  // Run both clocks from time zero, clk_reg offset so that the edges drift
  always #(CORE_PERIOD / 2) clk_core = !clk_core;

  initial begin
    #(3.1ns);
    forever #(REG_PERIOD / 2) clk_reg = !clk_reg;
  end

  // Report the first few unknown values of each output
  typedef enum int {
    SP_READY,
    IMG_VALID,
    IMG_SOW,
    IMG_EOL,
    IMG_DATA,
    REG_ACK,
    REG_RDATA,
    ID_READ
  } output_t;

  int          unknown [ID_READ + 1];
  int          unknowns = 0;

  task automatic flag(input output_t which, input string name, input string value);
    failures++;
    unknown[which]++;
    if (which != ID_READ) unknowns++;
    if (unknown[which] <= REPORT_LIMIT) begin
      $display("XCHECK FAIL %0.3f ns: %s is %s", $realtime, name, value);
    end
  endtask

  // Check the core outputs at every clk_core edge
  always @(posedge clk_core) begin
    if (core_checking && !done) begin
      if ($isunknown(sp_ready)) flag(SP_READY, "sp_ready", $sformatf("%b", sp_ready));
      if ($isunknown(img_valid)) flag(IMG_VALID, "img_valid", $sformatf("%b", img_valid));
      if ($isunknown(img_sow)) flag(IMG_SOW, "img_sow", $sformatf("%b", img_sow));
      if ($isunknown(img_eol)) flag(IMG_EOL, "img_eol", $sformatf("%b", img_eol));
      if (img_valid === 1'b1 && $isunknown(img_data)) flag(IMG_DATA, "img_data", $sformatf("%h", img_data));
    end
  end

  // Check the register port outputs at every clk_reg edge
  always @(posedge clk_reg) begin
    if (reg_checking && !done) begin
      if ($isunknown(reg_ack)) flag(REG_ACK, "reg_ack", $sformatf("%b", reg_ack));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) flag(REG_RDATA, "reg_rdata", $sformatf("%h", reg_rdata));
    end
  end

  // Count the transfers, so that a run without traffic cannot pass
  always @(posedge clk_core) begin
    if (sp_valid === 1'b1 && sp_ready === 1'b1) accepted++;
    if (img_valid === 1'b1 && img_ready === 1'b1) words++;
  end

  always @(posedge reg_ack) begin
    acks++;
  end

  // Toggle img_ready at random
  always @(posedge clk_core) begin
    img_ready <= #(CORE_DRIVE) ($urandom % 4) != 0;
  end

  // One four-phase access on the register port
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] result);
    @(posedge clk_reg);
    #(REG_DRIVE);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1) @(posedge clk_reg);
    result = reg_rdata;
    #(REG_DRIVE);
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) @(posedge clk_reg);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
    $display("xcheck: %0.0f ns: wrote %08h to register %02h", $realtime, data, address);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    access(1'b0, address, 32'd0, data);
    $display("xcheck: %0.0f ns: read %08h from register %02h", $realtime, data, address);
  endtask

  // Offer samples of one window from its start, with gaps
  task automatic offer_samples(input int count);
    for (int n = 0; n < count; n++) begin
      @(posedge clk_core);
      #(CORE_DRIVE);
      sp_valid = 1'b1;
      sp_sow = n == 0;
      sp_data = $urandom;
      do @(posedge clk_core); while (sp_ready !== 1'b1);
      #(CORE_DRIVE);
      sp_valid = 1'b0;
      sp_sow = 1'b0;
      if ($urandom % 2) @(posedge clk_core);
    end
  endtask

  task automatic offer_stray_sample();
    @(posedge clk_core);
    #(CORE_DRIVE);
    sp_valid = 1'b1;
    sp_data = $urandom;
    do @(posedge clk_core); while (sp_ready !== 1'b1);
    #(CORE_DRIVE);
    sp_valid = 1'b0;
  endtask

  // Assert both resets before the first clock edge, hold them with the
  // clocks running, then release them apart
  initial begin
    void'($value$plusargs("samples=%d", samples));
    void'($value$plusargs("timeout_us=%d", timeout_us));

    // Record one partition for the scan of its signals
    if ($value$plusargs("dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(0, dut.u_part0);
    end

    #(0.5ns);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    $display("xcheck: %0.3f ns: resets asserted, %0d samples to offer", $realtime, samples);

    // Stop a run that hangs
    fork
      begin
        #(1us * timeout_us);
        $display("XCHECK FAIL: no end after %0d us", timeout_us);
        $finish;
      end
    join_none

    repeat (40) @(posedge clk_core);
    #(CORE_DRIVE);
    rst_core_n = 1'b1;
    $display("xcheck: %0.0f ns: rst_core_n released", $realtime);

    // Offer a sample without a start-of-window flag from the first cycle
    // after the core reset, which the block must take and discard
    fork
      offer_stray_sample();
    join_none

    repeat (3) @(posedge clk_reg);
    #(REG_DRIVE);
    rst_reg_n = 1'b1;
    $display("xcheck: %0.0f ns: rst_reg_n released", $realtime);

    // Read the ID from the first clk_reg cycle after the reset, and start
    // checking two cycles after both resets have ended
    fork
      begin
        repeat (2) @(posedge clk_core);
        core_checking = 1'b1;
        $display("xcheck: %0.0f ns: checking sp_ready and img_*", $realtime);
      end
      begin
        repeat (2) @(posedge clk_reg);
        reg_checking = 1'b1;
        $display("xcheck: %0.0f ns: checking reg_ack and reg_rdata", $realtime);
      end
      read_register(8'h00, read_data);
    join
    if (read_data !== ID_VALUE) begin
      flag(ID_READ, "ID register", $sformatf("%h", read_data));
    end

    // Configure one slice a window and start focusing
    write_register(8'h08, 32'd1);
    write_register(8'h01, 32'd1);

    // Offer samples while the register port reads back
    fork
      offer_samples(samples);
      begin
        read_register(8'h08, read_data);
        read_register(8'h02, read_data);
        read_register(8'h40, read_data);
        read_register(8'h02, read_data);
      end
    join
    $display("xcheck: %0.0f ns: %0d samples accepted", $realtime, accepted);

    // Wait for the line of a complete window, then let the outputs settle
    expected_words = samples >= WINDOW_SAMPLES ? LINE_WORDS : 0;
    for (int cycle = 0; cycle < DRAIN_CYCLES && words < expected_words; cycle++) begin
      @(posedge clk_core);
    end
    repeat (100) @(posedge clk_core);
    read_register(8'h02, read_data);
    done = 1'b1;
    if (words != expected_words) begin
      $display("XCHECK FAIL: %0d of %0d image words seen", words, expected_words);
      failures++;
    end
    if (accepted != samples + 1) begin
      $display("XCHECK FAIL: %0d of %0d samples accepted", accepted, samples + 1);
      failures++;
    end
    if (acks != ACCESSES) begin
      $display("XCHECK FAIL: %0d of %0d register accesses acknowledged", acks, ACCESSES);
      failures++;
    end
    $display("xcheck: %0d samples, %0d register accesses, %0d image words, %0d unknown values",
             accepted, acks, words, unknowns);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
