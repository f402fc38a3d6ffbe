--- a/rtl/rmf_regs.sv
+++ b/rtl/rmf_regs.sv
@@ -29,7 +29,7 @@
   input  logic        line_sent
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h524D4602;
+  localparam logic [31:0] ID_VALUE = 32'h524D4603;
 
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_CTRL = 8'h01;
@@ -234,7 +234,7 @@
   assign status_set[1] = nosow_err;
   assign status_set[2] = range_err;
   assign status_set[3] = write && addr_capture == ADDR_SLICES && (wdata_capture[4:0] == 5'd0 || wdata_capture[4:0] > 5'd16);
-  assign status_set[4] = access && !addr_valid;
+  assign status_set[4] = access && (!addr_valid || (we_capture && (addr_capture == ADDR_ID || addr_capture == ADDR_LINES)));
   assign status_clear = (write && addr_capture == ADDR_STATUS) ? wdata_capture[4:0] : 5'd0;
 
   always_ff @(posedge clk_core or negedge rst_core_n) begin
