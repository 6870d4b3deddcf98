Release 1.1: error responses of the AXI4-Lite slave

make eco-src applies this patch with patch -p1 to a copy of rtl, tb, model and tests.

diff --git a/rtl/axi_regs.sv b/rtl/axi_regs.sv
index 4e5426c..43ff404 100644
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -99,6 +99,7 @@ module axi_regs #(
   logic                   is_error;
   logic                   is_matrix;
   logic                   is_cfg;
+  logic                   is_writable;
   logic                   nframes_valid;
   logic                   patch_valid;
   logic                   idle_valid;
@@ -119,6 +120,8 @@ module axi_regs #(
   logic                   idle_clk;
   logic [17:0]            read_coefficient;
   logic [31:0]            read_value;
+  logic                   read_unmapped;
+  logic                   read_error;
 
   // Register the request inputs
   always_ff @(posedge clk or negedge rst_n) begin
@@ -257,6 +260,7 @@ module axi_regs #(
   assign is_matrix = write_addr[5:4] == 2'b01;
   assign is_cfg = is_matrix | (write_addr == ADDR_NFRAMES) | (write_addr == ADDR_PATCH)
                 | (write_addr == ADDR_IDLE);
+  assign is_writable = is_cfg | is_cmd | is_error;
 
   assign nframes_valid = (write_data[4:0] != 5'd0) & (write_data[4:0] <= 5'd16);
   assign patch_valid = (write_data[9:0] >= 10'd2) & (write_data[9:0] <= 10'd998)
@@ -290,7 +294,7 @@ module axi_regs #(
       s_axi_bresp <= 2'b00;
     end else if (write_go) begin
       s_axi_bvalid <= 1'b1;
-      s_axi_bresp <= refused ? 2'b10 : 2'b00;
+      s_axi_bresp <= (refused | ~is_writable) ? 2'b10 : 2'b00;
     end else if (s_axi_bready) begin
       s_axi_bvalid <= 1'b0;
     end
@@ -424,11 +428,13 @@ module axi_regs #(
 
   always_comb begin
     read_value = 32'd0;
+    read_unmapped = 1'b0;
     if (read_addr[5:4] == 2'b01) begin
       read_value = {{14{read_coefficient[17]}}, read_coefficient};
     end else begin
       case (read_addr)
         ADDR_ID: read_value = {24'h504441, LANES[7:0]};
+        ADDR_CMD: read_value = 32'd0;
         ADDR_STATUS: read_value = {24'd0, swap_pending_sync, spare_complete_sync, live_complete_sync,
                                    live_sel_sync, acc_state_shown, busy, core_ready_sync};
         ADDR_ERROR: read_value = {27'd0, errors_shown};
@@ -440,7 +446,7 @@ module axi_regs #(
         ADDR_DISCARDS: read_value = {24'd0, discards_shown};
         ADDR_MAPS: read_value = {24'd0, maps_shown};
         ADDR_RESULT: read_value = {10'd0, result_shown};
-        default: read_value = 32'd0;
+        default: read_unmapped = 1'b1;
       endcase
     end
   end
@@ -458,14 +464,16 @@ module axi_regs #(
     if (!rst_n) begin
       s_axi_rvalid <= 1'b0;
       s_axi_rdata <= 32'd0;
+      read_error <= 1'b0;
     end else if (ar_held) begin
       s_axi_rvalid <= 1'b1;
       s_axi_rdata <= read_value;
+      read_error <= read_unmapped;
     end else if (s_axi_rready) begin
       s_axi_rvalid <= 1'b0;
     end
   end
 
-  assign s_axi_rresp = 2'b00;
+  assign s_axi_rresp = {read_error, 1'b0};
 
 endmodule
