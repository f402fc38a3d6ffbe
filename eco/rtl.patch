--- a/rtl/rmf_regs.sv
+++ b/rtl/rmf_regs.sv
@@ -25,10 +25,11 @@
   input  logic        sow_err,
   input  logic        nosow_err,
   input  logic        range_err,
-  input  logic        window_done
+  input  logic        window_done,
+  input  logic        line_sent
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h524D4601;
+  localparam logic [31:0] ID_VALUE = 32'h524D4602;
 
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_CTRL = 8'h01;
@@ -39,6 +40,7 @@
   localparam logic [7:0] ADDR_RANGE_START = 8'h06;
   localparam logic [7:0] ADDR_RANGE_STEP = 8'h07;
   localparam logic [7:0] ADDR_SLICES = 8'h08;
+  localparam logic [7:0] ADDR_LINES = 8'h09;
 
   // clk_reg side
   logic        core_running;
@@ -61,6 +63,8 @@
   logic        addr_valid;
   logic [4:0]  status_flags;
   logic [15:0] windows;
+  logic        line_seen;
+  logic [15:0] lines;
   logic [4:0]  status_set;
   logic [4:0]  status_clear;
 
@@ -169,6 +173,7 @@
       ADDR_RANGE_START: read_value = {8'd0, cfg_range_start};
       ADDR_RANGE_STEP: read_value = {8'd0, cfg_range_step};
       ADDR_SLICES: read_value = {27'd0, cfg_slices};
+      ADDR_LINES: read_value = {16'd0, lines};
       default: begin
         read_value = '0;
         addr_valid = 1'b0;
@@ -224,5 +229,18 @@
       end
     end
   end
+
+  // Count the lines sent, one cycle after each last word moves
+  always_ff @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      line_seen <= 1'b0;
+      lines <= '0;
+    end else begin
+      line_seen <= line_sent;
+      if (line_seen) begin
+        lines <= lines + 16'd1;
+      end
+    end
+  end
 
 endmodule
--- a/rtl/rmf_top.sv
+++ b/rtl/rmf_top.sv
@@ -47,6 +47,7 @@
   logic              nosow_err;
   logic              range_err;
   logic              window_done;
+  logic              line_sent;
 
   logic              bank_full;
   logic              focus_bank;
@@ -126,9 +127,13 @@
     .sow_err         (sow_err),
     .nosow_err       (nosow_err),
     .range_err       (range_err),
-    .window_done     (window_done)
+    .window_done     (window_done),
+    .line_sent       (line_sent)
   );
 
+  // Last word of a line moving at the image port
+  assign line_sent = img_valid && img_ready && img_eol;
+
   // Spectral input into the ping memories
   rmf_input u_input (
     .clk          (clk_core),
