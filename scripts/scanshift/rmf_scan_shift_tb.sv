// Scan shift testbench
`timescale 1ns / 1ps

module rmf_scan_shift_tb;

  parameter int CHAINS = 4;
  parameter int CYCLES = 1000;
  localparam realtime PERIOD = 40.0ns;
  localparam int REPORT_EVERY = 250;

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  string             pattern_file;

  // Hold scan_en, test_mode and the resets, and drive both clocks in phase
  `include "scan_shift_dut.svh"

  // Shift one bit a cycle into every chain and print the outputs before each edge
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file)) begin
      $display("SHIFT FAIL: no +pattern file");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    $display("scanshift: shifting %0d cycles into %0d chains", CYCLES, CHAINS);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #(PERIOD / 2);
      $display("SHIFT %0d %b", cycle, scan_out);
      shift_clock = 1'b1;
      #(PERIOD / 2);
      shift_clock = 1'b0;
      if (cycle % REPORT_EVERY == REPORT_EVERY - 1) begin
        $display("scanshift: %0d of %0d cycles", cycle + 1, CYCLES);
      end
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
