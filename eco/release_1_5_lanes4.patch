diff --git a/rtl/axi_regs.sv b/rtl/axi_regs.sv
index 43ff404..c233916 100644
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -25,6 +25,7 @@ module axi_regs #(
   output logic         s_axi_rvalid,
   input  logic         s_axi_rready,
 
+  output logic         cmd_valid,
   output logic         cmd_apply,
   output logic         cmd_swap,
   output logic         cmd_start,
@@ -74,6 +75,7 @@ module axi_regs #(
   logic                   w_held;
   logic                   ar_held;
   logic                   write_go;
+  logic                   cfg_commit;
   logic [2:0]             gap_count;
   logic [2:0]             hold_count;
 
@@ -137,18 +139,16 @@ module axi_regs #(
   end
 
   // Capture address and data in their handshake cycle
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      write_addr <= 6'd0;
-    end else if (s_axi_awready) begin
+  // Neither reset clears them, because a write that has been decided reads them after its response edge, and a
+  // reset of either domain must not change what it writes.
+  always_ff @(posedge clk) begin
+    if (s_axi_awready) begin
       write_addr <= s_axi_awaddr;
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      write_data <= 26'd0;
-    end else if (s_axi_wready) begin
+  always_ff @(posedge clk) begin
+    if (s_axi_wready) begin
       write_data <= s_axi_wdata;
     end
   end
@@ -300,25 +300,33 @@ module axi_regs #(
     end
   end
 
-  // Raise command levels for one cycle
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      cmd_apply <= 1'b0;
-      cmd_swap <= 1'b0;
-      cmd_start <= 1'b0;
-      cmd_clear <= 1'b0;
+  // Decide each write once, in flops that axi_rst_n does not clear
+  // axi_rst_n can fall at any moment of a cycle and clears the handshake flops at once. The configuration registers
+  // and the core read only these two flops and the held address and data, so a write cut at its response edge acts
+  // whole or not at all.
+  always_ff @(posedge clk or negedge rst_cfg_n) begin
+    if (!rst_cfg_n) begin
+      cfg_commit <= 1'b0;
+      cmd_valid <= 1'b0;
     end else begin
-      cmd_apply <= apply_write;
-      cmd_swap <= swap_write;
-      cmd_start <= start_write;
-      cmd_clear <= clear_write;
+      cfg_commit <= cfg_write;
+      cmd_valid <= command_write;
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  // Copy the held command for the core, which reads it once cmd_valid has crossed
+  always_ff @(posedge clk or negedge rst_cfg_n) begin
+    if (!rst_cfg_n) begin
+      cmd_apply <= 1'b0;
+      cmd_swap <= 1'b0;
+      cmd_start <= 1'b0;
+      cmd_clear <= 1'b0;
       clear_mask <= 5'd0;
-    end else if (clear_write) begin
+    end else begin
+      cmd_apply <= is_cmd & write_data[0];
+      cmd_swap <= is_cmd & write_data[1];
+      cmd_start <= is_cmd & write_data[2];
+      cmd_clear <= is_error & (write_data[4:0] != 5'd0);
       clear_mask <= write_data[4:0];
     end
   end
@@ -345,12 +353,12 @@ module axi_regs #(
     end
   end
 
-  // Write the configuration registers through their own clock gates
+  // Write the configuration registers through their own clock gates, one edge after the decision
   // Open the gates during reset as well, so that a reset which never toggles
   // still clears these flops at a clock edge.
-  assign nframes_write = (cfg_write & (write_addr == ADDR_NFRAMES)) | ~rst_cfg_n;
-  assign patch_write = (cfg_write & (write_addr == ADDR_PATCH)) | ~rst_cfg_n;
-  assign idle_write = (cfg_write & (write_addr == ADDR_IDLE)) | ~rst_cfg_n;
+  assign nframes_write = (cfg_commit & (write_addr == ADDR_NFRAMES)) | ~rst_cfg_n;
+  assign patch_write = (cfg_commit & (write_addr == ADDR_PATCH)) | ~rst_cfg_n;
+  assign idle_write = (cfg_commit & (write_addr == ADDR_IDLE)) | ~rst_cfg_n;
 
   clock_gate u_nframes_gate (
     .clk    (clk),
@@ -403,7 +411,7 @@ module axi_regs #(
     logic        matrix_clk;
     logic [17:0] coefficient;
 
-    assign matrix_write[i] = (cfg_write & is_matrix & (write_addr[3:0] == i[3:0])) | ~rst_cfg_n;
+    assign matrix_write[i] = (cfg_commit & is_matrix & (write_addr[3:0] == i[3:0])) | ~rst_cfg_n;
 
     clock_gate u_gate (
       .clk    (clk),
diff --git a/rtl/core_ctrl.sv b/rtl/core_ctrl.sv
index 88848b8..2d8dabd 100644
--- a/rtl/core_ctrl.sv
+++ b/rtl/core_ctrl.sv
@@ -3,6 +3,7 @@
 module core_ctrl (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        cmd_valid,
   input  logic        cmd_apply,
   input  logic        cmd_swap,
   input  logic        cmd_start,
@@ -30,10 +31,9 @@ module core_ctrl (
   output logic [4:0]  errors
 );
 
-  logic [3:0] command_level;
-  logic [3:0] command_sync;
-  logic [3:0] command_prev;
-  logic [3:0] command_edge;
+  logic       command_sync;
+  logic       command_prev;
+  logic       command_edge;
   logic [2:0] ready_delay;
   logic       apply_edge;
   logic       swap_edge;
@@ -42,17 +42,13 @@ module core_ctrl (
   logic [4:0] events;
   logic [4:0] cleared;
 
-  // Synchronize the command levels
-  assign command_level = {cmd_clear, cmd_start, cmd_swap, cmd_apply};
-
-  for (genvar i = 0; i < 4; i++) begin : g_command
-    sync2 u_sync (
-      .clk  (clk),
-      .rst_n(rst_n),
-      .d    (command_level[i]),
-      .q    (command_sync[i])
-    );
-  end
+  // Synchronize the command strobe
+  sync2 u_sync (
+    .clk  (clk),
+    .rst_n(rst_n),
+    .d    (cmd_valid),
+    .q    (command_sync)
+  );
 
   // Hold commands off until the synchronizers and edge register have refilled
   always_ff @(posedge clk or negedge rst_n) begin
@@ -68,17 +64,18 @@ module core_ctrl (
   // Detect rising edges
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      command_prev <= 4'b0000;
+      command_prev <= 1'b0;
     end else begin
       command_prev <= command_sync;
     end
   end
 
-  assign command_edge = command_sync & ~command_prev & {4{core_ready}};
-  assign apply_edge = command_edge[0];
-  assign swap_edge = command_edge[1];
-  assign start_edge = command_edge[2];
-  assign clear_edge = command_edge[3];
+  // Take the command's bits, which hold still while its strobe crosses
+  assign command_edge = command_sync & ~command_prev & core_ready;
+  assign apply_edge = command_edge & cmd_apply;
+  assign swap_edge = command_edge & cmd_swap;
+  assign start_edge = command_edge & cmd_start;
+  assign clear_edge = command_edge & cmd_clear;
 
   // Copy the configuration at the apply edge
   always_ff @(posedge clk or negedge rst_n) begin
diff --git a/rtl/pda_top.sv b/rtl/pda_top.sv
index f214cbf..c2112ed 100644
--- a/rtl/pda_top.sv
+++ b/rtl/pda_top.sv
@@ -64,6 +64,7 @@ module pda_top #(
   logic         rst_core_n;
   logic         rst_axi_n;
 
+  logic         cmd_valid;
   logic         cmd_apply;
   logic         cmd_swap;
   logic         cmd_start;
@@ -142,6 +143,7 @@ module pda_top #(
     .s_axi_rresp   (s_axi_rresp),
     .s_axi_rvalid  (s_axi_rvalid),
     .s_axi_rready  (s_axi_rready),
+    .cmd_valid     (cmd_valid),
     .cmd_apply     (cmd_apply),
     .cmd_swap      (cmd_swap),
     .cmd_start     (cmd_start),
@@ -170,6 +172,7 @@ module pda_top #(
   core_ctrl u_ctrl (
     .clk            (clk),
     .rst_n          (rst_core_n),
+    .cmd_valid      (cmd_valid),
     .cmd_apply      (cmd_apply),
     .cmd_swap       (cmd_swap),
     .cmd_start      (cmd_start),
diff --git a/tb/tb_pda.sv b/tb/tb_pda.sv
index ae0cd33..daff258 100644
--- a/tb/tb_pda.sv
+++ b/tb/tb_pda.sv
@@ -33,6 +33,7 @@ module tb_pda;
   localparam int ERR_GAP = 4;
   localparam int ERR_REGION_CUT = 8;
   localparam int ERR_SWAP_REFUSED = 16;
+  localparam int ERROR_FIELD = 32'h1F;
 
   localparam int OKAY = 0;
   localparam int SLVERR = 2;
@@ -1066,6 +1067,24 @@ module tb_pda;
     end
   endfunction
 
+  // A write is decided at the axi_clk edge that raises its response. If axi_rst_n falls after that edge the
+  // write acts in full, and if it falls before it the write has no effect.
+  realtime clk_rose_at = 0;
+  realtime bvalid_rose_at = 0;
+  longint bvalid_rose_cycle = 0;
+  realtime axi_fell_at = 0;
+
+  always @(posedge clk) clk_rose_at = $realtime;
+
+  always @(posedge s_axi_bvalid) begin
+    bvalid_rose_at = $realtime;
+    bvalid_rose_cycle = cycle;
+  end
+
+  function automatic bit write_decided(realtime began);
+    return bvalid_rose_at > began && bvalid_rose_at < axi_fell_at;
+  endfunction
+
   // Streamed accesses keep a valid high from one access to the next. The
   // front of each queue is on the bus, and moves to the due queue at its
   // handshake. An access cut by axi_rst_n is dropped with its expectation.
@@ -1581,6 +1600,7 @@ module tb_pda;
   task automatic reset_pulse(bit core, bit axi, int clocks = MIN_RESET);
     if (core) rst_n = 1'b0;
     if (axi) axi_rst_n = 1'b0;
+    if (axi) axi_fell_at = $realtime;
     #0.5;
     if (checking && core) begin
       if (pix_ready !== 1'b0 || stokes_valid !== 1'b0 || mir_valid !== 1'b0)
@@ -1829,6 +1849,7 @@ module tb_pda;
       "reset_both": run_reset_both();
       "reset_sweep": run_reset_sweep();
       "tracker": run_tracker();
+      "clear_cut": run_clear_cut();
       "config": run_config();
       "frames": run_frames();
       "frame_errors": run_frame_errors();
@@ -2369,6 +2390,24 @@ module tb_pda;
     return matrix_word(18'(random_word()));
   endfunction
 
+  function automatic logic [7:0] configuration_address(int index);
+    case (index % 4)
+      0: return ADDR_NFRAMES;
+      1: return ADDR_PATCH;
+      2: return ADDR_IDLE;
+      default: return ADDR_MATRIX + 8'(4 * random_range(0, 15));
+    endcase
+  endfunction
+
+  // Data in range for a configuration register, other than its present value
+  function automatic logic [31:0] fresh_data(logic [7:0] address);
+    logic [31:0] present;
+    logic [31:0] data;
+    void'(known_read(address, present));
+    do data = write_data(address, 1'b1); while (data == present);
+    return data;
+  endfunction
+
   function automatic logic [7:0] low_bits(logic [7:0] address);
     return {address[7:2], 2'(random_word())};
   endfunction
@@ -2915,7 +2954,8 @@ module tb_pda;
       int phase = random_range(0, 1);
       int delay = random_range(0, 6);
       int index = random_range(0, 15);
-      logic [31:0] data = matrix_word(18'(random_word()));
+      logic [31:0] data = fresh_data(ADDR_MATRIX + 8'(4 * index));
+      realtime began;
       note($sformatf("round %0d: axi_rst_n alone, %0d axi cycles into a transfer", round, delay));
       frame_send(0, KIND_RANDOM, 1, 1'b0);
       traffic_stop = 1'b0;
@@ -2924,6 +2964,7 @@ module tb_pda;
         camera_traffic();
       join_none
       clk_wait(random_range(500, 3000));
+      began = $realtime;
       fork
         begin
           if (round % 2 == 0) reg_write(ADDR_MATRIX + 8'(4 * index), data, resp);
@@ -2937,10 +2978,14 @@ module tb_pda;
       // first access in the first cycle after release
       read_expect(ADDR_NFRAMES, 32'd5, 32'hFFFF_FFFF, "first read after axi_rst_n");
       if (round % 2 == 0) begin
+        bit acted = resp == OKAY || write_decided(began);
+        note($sformatf("round %0d: the matrix write %s", round,
+                       acted ? string'("was decided") : string'("was cut before its response")));
+        if (acted) reg_matrix[index] = data[17:0];
         read_value(ADDR_MATRIX + 8'(4 * index), value);
-        if (resp == LOST && value == data) reg_matrix[index] = data[17:0];
         if (value !== matrix_word(reg_matrix[index]))
-          fail($sformatf("matrix %0d reads %08h after a cut write of %08h", index, value, data));
+          fail($sformatf("matrix %0d reads %08h after a write of %08h that axi_rst_n %s", index, value, data,
+                         acted ? string'("cut after its response edge") : string'("cut before its response")));
       end
       clk_wait(400);
       traffic_stop = 1'b1;
@@ -3005,7 +3050,7 @@ module tb_pda;
     write_ok(ADDR_NFRAMES, 32'd6);
     read_expect(ADDR_NFRAMES, 32'd6, 32'hFFFF_FFFF, "first write after a cut refused write");
 
-    // A configuration write takes effect when its response is raised, so the
+    // A configuration write is decided when its response is raised, so the
     // cut response leaves the new value in the register.
     note("axi_rst_n with an IDLE write response waiting for bready");
     bready_mode = 0;
@@ -3024,6 +3069,20 @@ module tb_pda;
     reg_idle = 200;
     read_expect(ADDR_IDLE, 32'd200, 32'hFFFF_FFFF, "IDLE after its cut write response");
 
+    // The register takes the value at the edge after the response edge, so the fall comes before it
+    note("axi_rst_n half a nanosecond after an IDLE write's response edge");
+    fork
+      reg_write(ADDR_IDLE, 32'd250, resp);
+      begin
+        wait (s_axi_bvalid);
+        #0.5;
+        reset_pulse(1'b0, 1'b1);
+      end
+    join
+    if (resp != LOST) fail($sformatf("IDLE write cut in its response cycle answered %0d", resp));
+    reg_idle = 250;
+    read_expect(ADDR_IDLE, 32'd250, 32'hFFFF_FFFF, "IDLE after axi_rst_n in its response cycle");
+
     note("axi_rst_n with a write address accepted and its data not sent");
     fork
       axi_access(1'b1, ADDR_IDLE, 32'd400, resp, value, 4'hF, 0, 40);
@@ -3070,8 +3129,7 @@ module tb_pda;
     command(CMD_SWAP);
     reset_at_phase(1'b0, 1'b1, 1);
     settle();
-    read_value(ADDR_STATUS, value);
-    swap_pending = value[7];
+    check_status("after a SWAP taken before axi_rst_n");
     camera_random();
     camera_random();
     settle();
@@ -3136,6 +3194,23 @@ module tb_pda;
       check_status($sformatf("round %0d after a frame", round));
       check_errors($sformatf("round %0d after a frame", round));
     end
+
+    // rst_n clears the configuration and loses commands in flight, whether or not the write was decided
+    note("both resets in each cycle of a command or configuration write");
+    for (int offset = 2; offset < 22; offset++) begin
+      logic [7:0] address = offset % 2 == 0 ? ADDR_CMD : configuration_address(offset / 2);
+      logic [31:0] data = offset % 2 == 0 ? CMD_APPLY | CMD_SWAP | CMD_START : fresh_data(address);
+      fork
+        reg_write(address, data, resp);
+        begin
+          clk_wait(offset);
+          #(axi_lag_ns + 0.5);
+          reset_pulse(1'b1, 1'b1);
+        end
+      join
+      check_clean_core($sformatf("both resets %0d cycles into a write of %08h to %02h", offset, data, address));
+    end
+
     note("normal work after the resets");
     prepare_core(400);
     camera_random();
@@ -3147,11 +3222,17 @@ module tb_pda;
   //--------------------------------------------------------------------------
 
   int sweep_span = 36;
-  realtime clk_rose_at = 0;
-  realtime bvalid_rose_at = 0;
-
-  always @(posedge clk) clk_rose_at = $realtime;
-  always @(posedge s_axi_bvalid) bvalid_rose_at = $realtime;
+  real late_fall_ns = 0.42;
+
+  function automatic string command_name(int bits);
+    case (bits)
+      CMD_APPLY: return "APPLY";
+      CMD_SWAP: return "SWAP";
+      CMD_START: return "START";
+      CMD_APPLY | CMD_START: return "APPLY with START";
+      default: return $sformatf("CMD %0h", bits);
+    endcase
+  endfunction
 
   task automatic sweep_command(int bits, bit core, int offset);
     int resp;
@@ -3161,6 +3242,8 @@ module tb_pda;
     int new_idle;
     realtime began;
     bit acted;
+    bit started;
+    string name = command_name(bits);
 
     // preconditions
     if (bits == CMD_START) begin
@@ -3179,6 +3262,16 @@ module tb_pda;
       settle();
       check_status("sweep SWAP setup");
     end else begin
+      // A START must show in ALIGN before an idle gap could, so the core takes a long IDLE first
+      if (bits & CMD_START) begin
+        if (core_idle < 3000) begin
+          write_ok(ADDR_IDLE, 32'd3000);
+          apply();
+        end
+        frame_send(0, KIND_RANDOM, 1, 1'b0);
+        settle();
+        check_errors("sweep APPLY with START setup");
+      end
       old_idle = core_idle;
       new_idle = old_idle == 300 ? 700 : 300;
       write_ok(ADDR_IDLE, 32'(new_idle));
@@ -3191,12 +3284,10 @@ module tb_pda;
       begin
         clk_wait(offset);
         #(axi_lag_ns + 0.5);
-        // A command whose response is cut reaches the core when a clk edge came between the two
-        acted = bvalid_rose_at > began && clk_rose_at > bvalid_rose_at;
         reset_pulse(core, !core, MIN_RESET);
       end
     join
-    if (resp == OKAY) acted = 1'b1;
+    acted = resp == OKAY || write_decided(began);
     wait_core_ready();
     settle();
 
@@ -3241,22 +3332,64 @@ module tb_pda;
       check_status("sweep after SWAP, axi_rst_n and two regions");
       check_errors("sweep SWAP");
     end else begin
+      started = value[3:2] == 2'(ACCUM);
+      if (bits & CMD_START) begin
+        if (started != acted)
+          fail($sformatf("sweep %s at offset %0d: ACC_STATE %0d, the command %s", name, offset, value[3:2],
+                         acted ? string'("reached the core") : string'("was cut")));
+        acc_state = int'(value[3:2]);
+      end
       wait_apply_done();
       idle_probe(measured);
       acc_state = ACCUM;
       if (measured >= new_idle && measured <= new_idle + 60) core_idle = new_idle;
       else if (measured >= old_idle && measured <= old_idle + 60) core_idle = old_idle;
-      else fail($sformatf("sweep APPLY: idle gap of %0d cycles, IDLE was %0d or %0d", measured, old_idle, new_idle));
+      else fail($sformatf("sweep %s: idle gap of %0d cycles, IDLE was %0d or %0d", name, measured, old_idle,
+                          new_idle));
       if (resp == OKAY && core_idle == old_idle) note("APPLY answered OKAY was cut by axi_rst_n");
       if ((core_idle == new_idle) != acted)
-        fail($sformatf("sweep APPLY at offset %0d: IDLE %0d in the core, the command %s", offset, core_idle,
+        fail($sformatf("sweep %s at offset %0d: IDLE %0d in the core, the command %s", name, offset, core_idle,
                        acted ? string'("reached the core") : string'("was cut")));
-      check_errors("sweep APPLY");
+      if ((bits & CMD_START) && started != (core_idle == new_idle))
+        fail($sformatf("sweep %s at offset %0d: %s acted alone", name, offset,
+                       started ? string'("START") : string'("APPLY")));
+      check_errors($sformatf("sweep %s", name));
       read_expect(ADDR_IDLE, 32'(new_idle), 32'hFFFF_FFFF, "sweep APPLY register");
-      check_status("sweep after APPLY and axi_rst_n");
+      check_status($sformatf("sweep after %s and axi_rst_n", name));
     end
   endtask
 
+  // Configuration write with axi_rst_n placed offset cycles after it starts, early or late in the clk cycle.
+  // The register must end with the written value exactly when the write was decided.
+  task automatic sweep_configuration(int offset, bit late, inout int decided);
+    logic [7:0] address = configuration_address(offset);
+    logic [31:0] data = fresh_data(address);
+    logic [31:0] expected;
+    logic [31:0] value;
+    longint started = cycle;
+    realtime began;
+    int resp;
+    bit acted;
+    began = $realtime;
+    fork
+      reg_write(address, data, resp);
+      begin
+        clk_wait(offset);
+        #(late ? period_ns - late_fall_ns : axi_lag_ns + 0.5);
+        reset_pulse(1'b0, 1'b1, MIN_RESET);
+      end
+    join
+    acted = resp == OKAY || write_decided(began);
+    if (acted) decided++;
+    if (acted && resp == LOST) write_effect(address, data, started);
+    void'(known_read(address, expected));
+    read_value(address, value);
+    if (value !== expected)
+      fail($sformatf("write of %08h to %02h cut %0d cycles in%s: reads %08h, the write %s, so %08h expected", data,
+                     address, offset, late ? string'(" late") : string'(""), value,
+                     acted ? string'("was decided") : string'("was cut"), expected));
+  endtask
+
   task automatic status_phase_events();
     logic [31:0] value;
     for (int phase = 0; phase < 4; phase++) begin
@@ -3282,7 +3415,8 @@ module tb_pda;
   endtask
 
   task automatic run_reset_sweep();
-    int commands [3] = '{CMD_APPLY, CMD_SWAP, CMD_START};
+    int commands [4] = '{CMD_APPLY, CMD_SWAP, CMD_START, CMD_APPLY | CMD_START};
+    int decided = 0;
     watchdog_cycles = 1_500_000;
     void'($value$plusargs("sweep=%d", sweep_span));
     power_on();
@@ -3295,8 +3429,8 @@ module tb_pda;
     status_phase_events();
     foreach (commands[c])
       for (int core = 0; core < 2; core++) begin
-        note($sformatf("sweep %s across %0d cycles with %s", commands[c] == CMD_APPLY ? "APPLY" :
-                       commands[c] == CMD_SWAP ? "SWAP" : "START", sweep_span, core ? "rst_n" : "axi_rst_n"));
+        note($sformatf("sweep %s across %0d cycles with %s", command_name(commands[c]), sweep_span,
+                       core ? "rst_n" : "axi_rst_n"));
         for (int offset = 0; offset < sweep_span; offset++) begin
           sweep_command(commands[c], core != 0, offset);
           if (core != 0) begin
@@ -3305,6 +3439,16 @@ module tb_pda;
           end
         end
       end
+
+    note($sformatf("sweep configuration writes across %0d cycles with axi_rst_n, early and late in the cycle",
+                   sweep_span));
+    for (int offset = 0; offset < sweep_span; offset++)
+      for (int late = 0; late < 2; late++) sweep_configuration(offset, late != 0, decided);
+    note($sformatf("%0d of %0d configuration writes decided", decided, 2 * sweep_span));
+    if (decided == 0 || decided == 2 * sweep_span)
+      fail("the configuration sweep missed the response edge");
+    check_configuration("after the configuration sweep");
+    check_status("after the configuration sweep");
   endtask
 
   //--------------------------------------------------------------------------
@@ -3553,6 +3697,80 @@ module tb_pda;
     check_status("at the end");
   endtask
 
+  //--------------------------------------------------------------------------
+  // clear_cut: axi_rst_n in each cycle of an ERROR clear's crossing
+  //--------------------------------------------------------------------------
+
+  // A clear is decided at the axi_clk edge that raises its response, and once decided it acts in the core although
+  // axi_rst_n cuts the response. axi_rst_n falls early or late in each clk cycle of the write, which clears
+  // REGION_CUT alone or every other bit. The regions start three rows into the frame, so that the one after the
+  // cut region is no closer than 64 cycles.
+  task automatic run_clear_cut();
+    int span = 24;
+    int acted_count = 0;
+    watchdog_cycles = 600_000;
+    void'($value$plusargs("sweep=%d", span));
+    power_on();
+    read_lanes();
+    patch_set(6, 5, 36, 34);
+    for (int step = 0; step < 4 * span; step++) begin
+      int offset = step / 4;
+      bit late = step % 4 >= 2;
+      bit cut_alone = step % 2 == 0;
+      int bits = cut_alone ? ERR_REGION_CUT : ERROR_FIELD & ~ERR_REGION_CUT;
+      int resp;
+      bit acted;
+      realtime began;
+      longint fall_cycle;
+      realtime fall_after;
+      logic [31:0] value;
+      string where;
+      if (!cut_alone) frame_send(0, KIND_RANDOM, 1, 1'b0);
+      camera_build(camera_frame_width, camera_frame_height, patch_column, patch_row, 1'b0);
+      camera_play(10 * camera_frame_width, 0, 80);
+      camera_random();
+      check_errors($sformatf("offset %0d, before the clear", offset), 1'b0);
+
+      // clear with axi_rst_n placed offset cycles after the write starts, released 8 to 10 cycles later
+      began = $realtime;
+      fork
+        reg_write(ADDR_ERROR, bits, resp);
+        begin
+          clk_wait(offset);
+          #(late ? period_ns - late_fall_ns : axi_lag_ns + 0.5);
+          fall_cycle = cycle;
+          fall_after = $realtime - clk_rose_at;
+          if (s_axi_bvalid === 1'b1 && s_axi_bresp !== 2'(OKAY))
+            fail($sformatf("clear of %02h answered %0d", bits, s_axi_bresp));
+          reset_pulse(1'b0, 1'b1, MIN_RESET + offset % 3);
+        end
+      join
+      acted = resp == OKAY || write_decided(began);
+      if (acted && resp == LOST) expected_error &= ~bits;
+      if (acted) acted_count++;
+      if (resp == OKAY && !write_decided(began))
+        where = $sformatf("clear of %02h sent after axi_rst_n", bits);
+      else if (acted)
+        where = $sformatf("clear of %02h with its response raised in cycle n, axi_rst_n %0.2f ns after edge n + %0d",
+                          bits, fall_after, fall_cycle - bvalid_rose_cycle);
+      else
+        where = $sformatf("clear of %02h cut %0d cycles in, %0.2f ns after a clk edge, before its response", bits,
+                          offset, fall_after);
+      note($sformatf("offset %0d%s: response %0d, %s", offset, late ? string'(" late") : string'(""), resp, where));
+
+      // read ERROR 60 cycles after the release
+      clk_wait(60);
+      read_value(ADDR_ERROR, value);
+      if (value !== 32'(expected_error))
+        fail($sformatf("%s: ERROR reads %02h 60 cycles after the release, expected %02h", where, value,
+                       expected_error));
+      check_errors(where);
+      check_status(where);
+    end
+    if (acted_count == 0 || acted_count == 4 * span)
+      fail($sformatf("%0d of %0d clears acted, so the sweep missed the response edge", acted_count, 4 * span));
+  endtask
+
   //--------------------------------------------------------------------------
   // config: matrix writes without apply, axi_rst_n in an accumulation, apply
   // deferred in DEMOD, refusals while busy, output backpressure, N = 2
@@ -3736,7 +3954,7 @@ module tb_pda;
   //--------------------------------------------------------------------------
 
   task automatic run_frame_errors();
-    watchdog_cycles = 200_000;
+    watchdog_cycles = 1_400_000;
     power_on();
     read_lanes();
     write_ok(ADDR_IDLE, 32'd256);
@@ -3809,6 +4027,42 @@ module tb_pda;
     check_errors("start after stray pixels");
     check_status("start after stray pixels");
     check_counters("start after stray pixels");
+
+    note("every ERROR bit set by its own event, then each cleared alone");
+    write_ok(ADDR_IDLE, 32'd256);
+    apply();
+    clk_wait(400);
+    command(CMD_START);
+    settle();
+    frame_send(0, KIND_RANDOM);
+    clk_wait(400);
+    if (expected_error != ERR_GAP) fail("the model saw no GAP after a gap in ACCUM with a frame counted");
+    check_errors("gap after a counted frame", 1'b0);
+    check_counters("gap after a counted frame");
+    frame_send(1, KIND_RANDOM, 300);
+    frame_send(2, KIND_RANDOM, 64);
+    clk_wait(400);
+    frame_send(0, KIND_RANDOM, 5, 1'b0, 7000);
+    command(CMD_SWAP);
+    camera_build(camera_frame_width, camera_frame_height, patch_column, patch_row, 1'b0);
+    camera_play(12 * 28, 0, 80);
+    camera_random(0, 64);
+    settle();
+    if (expected_error != ERROR_FIELD)
+      fail($sformatf("the model expected ERROR %02h, not every bit, before the clears", expected_error));
+    check_errors("every bit set", 1'b0);
+    write_ok(ADDR_ERROR, ERR_GAP);
+    check_errors("after clearing GAP alone", 1'b0);
+    write_ok(ADDR_ERROR, ERR_EARLY_SOF);
+    check_errors("after clearing EARLY_SOF alone", 1'b0);
+    write_ok(ADDR_ERROR, ERR_STRAY);
+    check_errors("after clearing STRAY alone", 1'b0);
+    write_ok(ADDR_ERROR, ERR_REGION_CUT);
+    check_errors("after clearing REGION_CUT alone", 1'b0);
+    write_ok(ADDR_ERROR, ERR_SWAP_REFUSED);
+    check_errors("after clearing SWAP_REFUSED alone", 1'b0);
+    read_expect(ADDR_ERROR, 32'd0, 32'hFFFF_FFFF, "ERROR cleared bit by bit");
+    check_status("after the clears");
   endtask
 
   //--------------------------------------------------------------------------
