diff -ruN a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -29,7 +29,7 @@
   output logic         cmd_swap,
   output logic         cmd_start,
   output logic         cmd_clear,
-  output logic [4:0]   clear_mask,
+  output logic [5:0]   clear_mask,
   output logic [4:0]   cfg_nframes,
   output logic [15:0]  cfg_idle,
   output logic [9:0]   cfg_col,
@@ -43,7 +43,7 @@
   input  logic         live_complete,
   input  logic         spare_complete,
   input  logic         swap_pending,
-  input  logic [4:0]   errors,
+  input  logic [5:0]   errors,
   input  logic [19:0]  frames,
   input  logic [7:0]   discards,
   input  logic [7:0]   maps,
@@ -62,7 +62,7 @@
   localparam logic [5:0] ADDR_MAPS = 6'h0A;
   localparam logic [5:0] ADDR_RESULT = 6'h0B;
 
-  localparam int STATUS_BITS = 71;
+  localparam int STATUS_BITS = 72;
 
   logic                   aw_valid_in;
   logic                   w_valid_in;
@@ -85,10 +85,10 @@
   logic                   live_complete_sync;
   logic                   spare_complete_sync;
   logic                   swap_pending_sync;
-  logic [64:0]            field_sync;
-  logic [64:0]            field_prev;
+  logic [65:0]            field_sync;
+  logic [65:0]            field_prev;
   logic [1:0]             acc_state_shown;
-  logic [4:0]             errors_shown;
+  logic [5:0]             errors_shown;
   logic [19:0]            frames_shown;
   logic [7:0]             discards_shown;
   logic [7:0]             maps_shown;
@@ -191,7 +191,8 @@
   end
 
   // Synchronize every core status bit
-  assign status_core = {result, maps, discards, frames, errors, acc_state,
+  // ERROR.BORDER stands above the older fields, so that their synchronizers keep their bits
+  assign status_core = {errors[5], result, maps, discards, frames, errors[4:0], acc_state,
                         swap_pending, spare_complete, live_complete, live_sel,
                         apply_busy, core_ready};
 
@@ -210,7 +211,7 @@
   assign live_complete_sync = status_sync[3];
   assign spare_complete_sync = status_sync[4];
   assign swap_pending_sync = status_sync[5];
-  assign field_sync = status_sync[70:6];
+  assign field_sync = status_sync[71:6];
 
   // Take a multi-bit field only when two samples in a row agree
   always_ff @(posedge clk or negedge rst_n) begin
@@ -233,8 +234,8 @@
       if (field_sync[1:0] == field_prev[1:0]) begin
         acc_state_shown <= field_sync[1:0];
       end
-      if (field_sync[6:2] == field_prev[6:2]) begin
-        errors_shown <= field_sync[6:2];
+      if ({field_sync[65], field_sync[6:2]} == {field_prev[65], field_prev[6:2]}) begin
+        errors_shown <= {field_sync[65], field_sync[6:2]};
       end
       if (field_sync[26:7] == field_prev[26:7]) begin
         frames_shown <= field_sync[26:7];
@@ -284,7 +285,7 @@
   assign apply_write = write_go & is_cmd & ~refused & write_data[0];
   assign swap_write = write_go & is_cmd & ~refused & write_data[1];
   assign start_write = write_go & is_cmd & ~refused & write_data[2];
-  assign clear_write = write_go & is_error & ~refused & (write_data[4:0] != 5'd0);
+  assign clear_write = write_go & is_error & ~refused & (write_data[5:0] != 6'd0);
   assign command_write = apply_write | swap_write | start_write | clear_write;
 
   // Answer the write
@@ -317,9 +318,9 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      clear_mask <= 5'd0;
+      clear_mask <= 6'd0;
     end else if (clear_write) begin
-      clear_mask <= write_data[4:0];
+      clear_mask <= write_data[5:0];
     end
   end
 
@@ -437,7 +438,7 @@
         ADDR_CMD: read_value = 32'd0;
         ADDR_STATUS: read_value = {24'd0, swap_pending_sync, spare_complete_sync, live_complete_sync,
                                    live_sel_sync, acc_state_shown, busy, core_ready_sync};
-        ADDR_ERROR: read_value = {27'd0, errors_shown};
+        ADDR_ERROR: read_value = {26'd0, errors_shown};
         ADDR_NFRAMES: read_value = {27'd0, cfg_nframes};
         ADDR_PATCH: read_value = {6'd0, cfg_row, 6'd0, cfg_col};
         ADDR_IDLE: read_value = {16'd0, cfg_idle};
diff -ruN a/rtl/core_ctrl.sv b/rtl/core_ctrl.sv
--- a/rtl/core_ctrl.sv
+++ b/rtl/core_ctrl.sv
@@ -7,7 +7,7 @@
   input  logic        cmd_swap,
   input  logic        cmd_start,
   input  logic        cmd_clear,
-  input  logic [4:0]  clear_mask,
+  input  logic [5:0]  clear_mask,
   input  logic [4:0]  cfg_nframes,
   input  logic [15:0] cfg_idle,
   input  logic [9:0]  cfg_col,
@@ -27,7 +27,8 @@
   input  logic        ev_gap,
   input  logic        ev_region_cut,
   input  logic        ev_swap_refused,
-  output logic [4:0]  errors
+  input  logic        ev_border,
+  output logic [5:0]  errors
 );
 
   logic [3:0] command_level;
@@ -39,8 +40,8 @@
   logic       swap_edge;
   logic       start_edge;
   logic       clear_edge;
-  logic [4:0] events;
-  logic [4:0] cleared;
+  logic [5:0] events;
+  logic [5:0] cleared;
 
   // Synchronize the command levels
   assign command_level = {cmd_clear, cmd_start, cmd_swap, cmd_apply};
@@ -120,12 +121,12 @@
   end
 
   // Keep sticky errors, a new event winning over a clear
-  assign events = {ev_swap_refused, ev_region_cut, ev_gap, ev_stray, ev_early_sof};
-  assign cleared = clear_edge ? clear_mask : 5'b00000;
+  assign events = {ev_border, ev_swap_refused, ev_region_cut, ev_gap, ev_stray, ev_early_sof};
+  assign cleared = clear_edge ? clear_mask : 6'b000000;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      errors <= 5'b00000;
+      errors <= 6'b000000;
     end else begin
       errors <= (errors & ~cleared) | events;
     end
diff -ruN a/rtl/pda_top.sv b/rtl/pda_top.sv
--- a/rtl/pda_top.sv
+++ b/rtl/pda_top.sv
@@ -68,7 +68,7 @@
   logic         cmd_swap;
   logic         cmd_start;
   logic         cmd_clear;
-  logic [4:0]   clear_mask;
+  logic [5:0]   clear_mask;
   logic [4:0]   cfg_nframes;
   logic [15:0]  cfg_idle;
   logic [9:0]   cfg_col;
@@ -85,7 +85,7 @@
   logic         matrix_done;
   logic         swap;
   logic         start;
-  logic [4:0]   errors;
+  logic [5:0]   errors;
 
   logic [1:0]   acc_state;
   logic [19:0]  frames;
@@ -102,6 +102,7 @@
   logic [21:0]  result;
   logic         ev_region_cut;
   logic         ev_swap_refused;
+  logic         ev_border;
 
   // Synchronize the resets
   reset_sync u_core_reset (
@@ -194,6 +195,7 @@
     .ev_gap         (ev_gap),
     .ev_region_cut  (ev_region_cut),
     .ev_swap_refused(ev_swap_refused),
+    .ev_border      (ev_border),
     .errors         (errors)
   );
 
@@ -249,7 +251,8 @@
     .swap_pending   (swap_pending),
     .result         (result),
     .ev_region_cut  (ev_region_cut),
-    .ev_swap_refused(ev_swap_refused)
+    .ev_swap_refused(ev_swap_refused),
+    .ev_border      (ev_border)
   );
 
   // Scan chains are stitched after placement
diff -ruN a/rtl/tracker.sv b/rtl/tracker.sv
--- a/rtl/tracker.sv
+++ b/rtl/tracker.sv
@@ -20,7 +20,8 @@
   output logic        swap_pending,
   output logic [21:0] result,
   output logic        ev_region_cut,
-  output logic        ev_swap_refused
+  output logic        ev_swap_refused,
+  output logic        ev_border
 );
 
   logic [11:0]       pixel;
@@ -159,7 +160,8 @@
     .mir_valid(mir_valid),
     .mir_x    (mir_x),
     .mir_y    (mir_y),
-    .result   (result)
+    .result   (result),
+    .ev_border(ev_border)
   );
 
 endmodule
diff -ruN a/rtl/trk_subpix.sv b/rtl/trk_subpix.sv
--- a/rtl/trk_subpix.sv
+++ b/rtl/trk_subpix.sv
@@ -11,7 +11,8 @@
   output logic              mir_valid,
   output logic [6:0]        mir_x,
   output logic [6:0]        mir_y,
-  output logic [21:0]       result
+  output logic [21:0]       result,
+  output logic              ev_border
 );
 
   // Axis 0 is x (columns), axis 1 is y (rows)
@@ -23,12 +24,14 @@
   logic [1:0][21:0]      lower;
   logic [1:0][21:0]      upper;
   logic [1:0][2:0]       position;
+  logic                  on_border;
   logic [1:0][21:0]      rise_lower;
   logic [1:0][21:0]      rise_upper;
 
   // Only one result is in flight, and step_q[k] marks its cycle 5 + k
   logic [4:0]            step_q;
   logic                  send_q;
+  logic                  withheld_q;
   logic [1:0][23:0]      remainder_q;
   logic [1:0][22:0]      curve_q;
   logic [1:0][4:0]       quotient_q;
@@ -95,6 +98,8 @@
   assign upper[1]    = element(col_line, min_row + 3'd1);
   assign position[0] = min_col;
   assign position[1] = min_row;
+  assign on_border   = (position[0] == 3'd0) | (position[0] == 3'd4)
+                     | (position[1] == 3'd0) | (position[1] == 3'd4);
 
   always_comb begin
     for (int a = 0; a < 2; a++) begin
@@ -115,6 +120,7 @@
     if (!rst_n) begin
       step_q      <= 5'd0;
       send_q      <= 1'b0;
+      withheld_q  <= 1'b0;
       remainder_q <= '0;
       curve_q     <= '0;
       quotient_q  <= '0;
@@ -126,7 +132,9 @@
       one_result : assert (!(min_valid && (step_q != 5'd0)));
       step_q <= {step_q[3:0], min_valid};
       if (min_valid) begin
-        send_q <= min_send;
+        // Withhold a result whose minimum lies on the grid's border, since its shift was not measured
+        send_q     <= min_send & ~on_border;
+        withheld_q <= min_send & on_border;
         for (int a = 0; a < 2; a++) begin
           // Load n and d / 2 of each axis
           remainder_q[a] <= {2'b00, (lower[a] >= upper[a]) ? lower[a] - upper[a] : upper[a] - lower[a]};
@@ -200,6 +208,7 @@
     end
   end
 
+  assign ev_border = step_q[4] & withheld_q;
   assign mir_valid = mir_valid_q;
   assign mir_x     = mir_x_q;
   assign mir_y     = mir_y_q;
