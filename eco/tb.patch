--- a/tb/rmf_tb.sv
+++ b/tb/rmf_tb.sv
@@ -14,7 +14,7 @@
   localparam logic [7:0] ADDR_SLICES = 8'h08;
   localparam logic [7:0] ADDR_LINES = 8'h09;
   localparam int REGISTERS = 10;
-  localparam logic [31:0] ID_VALUE = 32'h524D_4602;
+  localparam logic [31:0] ID_VALUE = 32'h524D_4603;
 
   // STATUS flags
   localparam int SOW_ERR = 0;
@@ -180,6 +180,7 @@
   int resets_with_ack_high = 0;
   int resets_with_request_open = 0;
   int resets_with_lines = 0;
+  int readonly_writes_after_reset = 0;
 
   // Read and core reset sweep
   localparam int SWEEP_BEFORE_RESET = 0;
@@ -341,7 +342,7 @@
 
   function automatic void model_write(input logic [7:0] address, input logic [31:0] data);
     case (address)
-      ADDR_ID, ADDR_LINES: ;
+      ADDR_ID, ADDR_LINES: flag_set(ADDR_ERR);
       ADDR_CTRL: model_reg[1] = {31'b0, data[0]};
       ADDR_STATUS: begin
         for (int f = 0; f < FLAGS; f++) begin
@@ -1104,7 +1105,12 @@
       repeat (7) @(posedge clk_reg);
       if (!reg_busy) begin
         fork
-          reg_read_check(odd ? ADDR_LINES : ADDR_ID);
+          if (i % 4 < 2) begin
+            reg_read_check(odd ? ADDR_LINES : ADDR_ID);
+          end else begin
+            readonly_writes_after_reset++;
+            reg_write(odd ? ADDR_LINES : ADDR_ID, random_word());
+          end
         join_none
       end
       @(posedge clk_reg);
@@ -1126,6 +1132,10 @@
       reg_acquire();
       reg_busy = 1'b0;
       check_all_registers();
+      if (flag_state[ADDR_ERR] == MUST_SET) begin
+        reg_write(ADDR_STATUS, 32'h1 << ADDR_ERR);
+        reg_read_check(ADDR_STATUS);
+      end
       if (model_reg[ADDR_CTRL] == 0) reg_write(ADDR_CTRL, 32'h1);
     end
 
@@ -1139,6 +1149,9 @@
     if (resets_with_ack_high == 0 || resets_with_request_open == 0)
       fail("the resets did not meet both an open request and a high reg_ack");
     if (resets_with_lines == 0) fail("no core reset met more than one line counted");
+    $display("rmf_tb: core_reset: %0d writes to ID or LINES held through the end of a reset",
+             readonly_writes_after_reset);
+    if (readonly_writes_after_reset == 0) fail("no write to ID or LINES held through the end of a core reset");
   endtask
 
   // Pulses rst_reg_n and raises a read of LINES as it rises. LINES must not drop with the clk_reg reset.
@@ -1180,6 +1193,63 @@
     cfg_release();
   endtask
 
+  // Pulses rst_reg_n with a write to ID or LINES in flight, and raises a write to the other as it rises
+  task automatic reg_reset_write_readonly(input int index);
+    logic [7:0] first;
+    logic [7:0] second;
+    logic [31:0] data;
+    int edges;
+    first = (index % 2 == 0) ? ADDR_ID : ADDR_LINES;
+    second = (index % 2 == 0) ? ADDR_LINES : ADDR_ID;
+    cfg_acquire();
+    reg_acquire();
+    if (out_segment >= segment_count) fail("clk_reg reset with read-only writes not in mid-traffic");
+
+    // Write in flight as the reset falls, performed whole or not at all
+    @(negedge clk_reg);
+    reg_we = 1'b1;
+    reg_addr = first;
+    reg_wdata = random_word();
+    reg_req = 1'b1;
+    repeat (2 + 2 * index) @(posedge clk_reg);
+    #(REG_HALF_NS * 0.4);
+    $display("rmf_tb: reg_reset: reset with a write to %h in flight, reg_ack %b, cycle %0d", first, reg_ack, cycle);
+    rst_reg_n = 1'b0;
+    reg_req = 1'b0;
+    flag_may(ADDR_ERR);
+    repeat (3) @(posedge clk_reg);
+    #(REG_HALF_NS * 0.5);
+
+    // Write of the other raised as the reset ends
+    data = random_word();
+    reg_addr = second;
+    reg_wdata = data;
+    reg_req = 1'b1;
+    rst_reg_n = 1'b1;
+    edges = 0;
+    forever begin
+      @(posedge clk_reg);
+      if (reg_ack) break;
+      edges++;
+      if (edges > ACK_TIMEOUT) begin
+        fail("write after the clk_reg reset not acknowledged");
+        break;
+      end
+    end
+    model_write(second, data);
+    fork
+      reg_finish();
+    join_none
+    reg_acquire();
+    reg_busy = 1'b0;
+    cfg_release();
+
+    // Every register, then ADDR_ERR cleared
+    check_all_registers();
+    reg_write(ADDR_STATUS, 32'h1 << ADDR_ERR);
+    reg_read_check(ADDR_STATUS);
+  endtask
+
   // Register port reset during a write, core traffic running on
   task automatic run_reg_reset();
     logic [7:0] first;
@@ -1288,6 +1358,7 @@
       wait_windows(2 + i);
       wait_cycles(300 * i);
       reg_reset_read_lines(i);
+      reg_reset_write_readonly(i);
     end
     wait_output_done();
     check_all_registers();
@@ -1343,6 +1414,20 @@
     check_all_registers();
   endtask
 
+  // Writes one register, checks STATUS and every register, then clears the flags that the write set
+  task automatic write_table_register(input logic [7:0] address, input logic [31:0] data);
+    logic [31:0] clear;
+    cfg_write(address, data);
+    reg_read_check(ADDR_STATUS);
+    check_all_registers();
+    clear = '0;
+    for (int f = 0; f < FLAGS; f++) if (flag_state[f] == MUST_SET) clear[f] = 1'b1;
+    if (clear != 0) begin
+      reg_write(ADDR_STATUS, clear);
+      reg_read_check(ADDR_STATUS);
+    end
+  endtask
+
   // Error cases, CTRL.ENABLE and register fields
   task automatic run_errors();
     longint words_before;
@@ -1365,11 +1450,14 @@
     reg_read_check(ADDR_SLICES);
     reg_read_check(ADDR_STATUS);
 
-    // LINES, whose read and write set no flag
+    // LINES, whose read sets no flag and whose write sets ADDR_ERR
     reg_read_check(ADDR_LINES);
+    reg_read_check(ADDR_STATUS);
     reg_write(ADDR_LINES, 32'hFFFF_FFFF);
     reg_read_check(ADDR_LINES);
     reg_read_check(ADDR_STATUS);
+    reg_write(ADDR_STATUS, 32'h1 << ADDR_ERR);
+    reg_read_check(ADDR_STATUS);
 
     // Unmapped addresses, the read-only ID and STATUS.WINDOWS
     reg_read_check(8'h0A);
@@ -1388,6 +1476,17 @@
     reg_write(ADDR_STATUS, 32'h1F);
     reg_read_check(ADDR_STATUS);
 
+    // Every register of the table written in turn. Only ID and LINES set ADDR_ERR, only an illegal SLICES CFG_ERR.
+    write_table_register(ADDR_ID, 32'hFFFF_FFFF);
+    write_table_register(ADDR_CTRL, 32'hFFFF_FFFE);
+    write_table_register(ADDR_STATUS, 32'hFFFF_FFFF);
+    for (int a = 3; a < 8; a++) write_table_register(8'(a), {8'hFF, ~model_reg[a][23:0]});
+    write_table_register(ADDR_SLICES, 32'd0);
+    write_table_register(ADDR_SLICES, 32'h21);
+    write_table_register(ADDR_LINES, 32'h0);
+    write_table_register(ADDR_ID, 32'h0);
+    write_table_register(ADDR_LINES, 32'hFFFF_FFFF);
+
     // With CTRL.ENABLE low both banks fill and the input stops
     fork
       send_segments(1, 3, 1);
--- a/tb/rmf_regs_lines_tb.sv
+++ b/tb/rmf_regs_lines_tb.sv
@@ -7,7 +7,7 @@
   localparam logic [7:0] ADDR_STATUS = 8'h02;
   localparam logic [7:0] ADDR_LINES = 8'h09;
   localparam logic [7:0] ADDR_UNMAPPED = 8'h0A;
-  localparam logic [31:0] ID_VALUE = 32'h524D_4602;
+  localparam logic [31:0] ID_VALUE = 32'h524D_4603;
   localparam logic [31:0] ADDR_ERR = 32'h10;
 
   // Bench timing
@@ -335,8 +335,16 @@
     read_lines();
     reg_write(ADDR_LINES, 32'hFFFF_FFFF);
     read_lines();
+    read_expect(ADDR_STATUS, {16'(windows), 16'h0} | ADDR_ERR);
+    reg_write(ADDR_STATUS, ADDR_ERR);
     reg_write(ADDR_LINES, 32'h0);
     read_lines();
+    read_expect(ADDR_STATUS, {16'(windows), 16'h0} | ADDR_ERR);
+    reg_write(ADDR_STATUS, ADDR_ERR);
+    reg_write(ADDR_ID, 32'h0);
+    read_expect(ADDR_ID, ID_VALUE);
+    read_expect(ADDR_STATUS, {16'(windows), 16'h0} | ADDR_ERR);
+    reg_write(ADDR_STATUS, ADDR_ERR);
     read_expect(ADDR_STATUS, {16'(windows), 16'h0});
     read_expect(ADDR_UNMAPPED, 32'h0);
     read_expect(ADDR_STATUS, {16'(windows), 16'h0} | ADDR_ERR);
