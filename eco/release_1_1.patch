Release 1.1: error responses of the AXI4-Lite slave

make eco-src applies this patch with patch -p1 to a copy of rtl, tb, model and tests.

diff --git a/model/gen_cases.py b/model/gen_cases.py
index b974dbe..f2ed3fc 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -329,9 +329,31 @@ def tracker_text(log=None):
     return "\n".join(lines) + "\n"
 
 
+# AXI response map
+
+def axi_map_text(log=None):
+    lines = [HEADER,
+             "// One line per word offset, 0x00 to 0xFC. Hex digits from the left: the read response,",
+             "// the write response with the core ready and APPLY_BUSY low, the write response while",
+             "// the core is in reset, and 1 where the read data is 0 by rule."]
+    counts = {}
+    for offset in model.WORD_OFFSETS:
+        read = model.axi_response(model.READ, offset)
+        write = model.axi_response(model.WRITE, offset)
+        in_reset = model.axi_response(model.WRITE, offset, core_ready=False)
+        zero = int(read.rule == model.READ_ZERO)
+        digits = "%x%x%x%x" % (read.resp, write.resp, in_reset.resp, zero)
+        lines.append("%s  // 0x%02x %s" % (digits, offset, model.register_name(offset) or "unmapped"))
+        counts[digits] = counts.get(digits, 0) + 1
+    if log:
+        log("axi     " + ", ".join("%s on %d offsets" % pair for pair in sorted(counts.items())))
+    return "\n".join(lines) + "\n"
+
+
 def main():
     os.makedirs(CASES_DIR, exist_ok=True)
-    for name, build in (("demod_cases.mem", demod_text), ("tracker_cases.mem", tracker_text)):
+    for name, build in (("demod_cases.mem", demod_text), ("tracker_cases.mem", tracker_text),
+                        ("axi_map.mem", axi_map_text)):
         path = os.path.join(CASES_DIR, name)
         print("writing %s" % os.path.relpath(path))
         text = build(print)
diff --git a/model/pda_model.py b/model/pda_model.py
index 3b0eb38..59edfa4 100644
--- a/model/pda_model.py
+++ b/model/pda_model.py
@@ -252,3 +252,83 @@ def result_word(result, valid=True, sent=False):
     for bit, flag in enumerate(flags):
         word |= int(bool(flag)) << (16 + bit)
     return word
+
+
+# AXI4-Lite responses
+
+OKAY, SLVERR = 0, 2
+READ, WRITE = "read", "write"
+CMD_APPLY = 1
+
+# Read data and write effect of an access
+READ_VALUE, READ_ZERO, WRITE_TAKES_EFFECT, WRITE_IGNORED = "value", "zero", "effect", "ignored"
+
+AxiResponse = namedtuple("AxiResponse", "resp rule")
+
+REGISTERS = {
+    0x00: ("ID", "RO"),
+    0x04: ("CMD", "WO"),
+    0x08: ("STATUS", "RO"),
+    0x0C: ("ERROR", "RW1C"),
+    0x10: ("NFRAMES", "RW"),
+    0x14: ("PATCH", "RW"),
+    0x18: ("IDLE", "RW"),
+    0x20: ("FRAMES", "RO"),
+    0x24: ("DISCARDS", "RO"),
+    0x28: ("MAPS", "RO"),
+    0x2C: ("TRK_RESULT", "RO"),
+}
+for _index in range(16):
+    REGISTERS[0x40 + 4 * _index] = ("MATRIX[%d][%d]" % divmod(_index, 4), "RW")
+
+WORD_OFFSETS = range(0, 0x100, 4)
+UNMAPPED = tuple(offset for offset in WORD_OFFSETS if offset not in REGISTERS)
+
+
+def word_offset(address):
+    if not 0 <= address <= 0xFF:
+        raise ValueError("AXI addresses are 8 bits")
+    return address & 0xFC
+
+
+def register_name(address):
+    entry = REGISTERS.get(word_offset(address))
+    return entry[0] if entry else None
+
+
+def field_in_range(name, data):
+    if name == "NFRAMES":
+        return 1 <= data & 0x1F <= MAX_FRAMES
+    if name == "PATCH":
+        return 2 <= data & 0x3FF <= 998 and 2 <= (data >> 16) & 0x3FF <= 998
+    if name == "IDLE":
+        return data & 0xFFFF >= 16
+    return True
+
+
+# A data of None stands for a value in range, with APPLY clear for CMD
+def write_refused(name, core_ready, apply_busy, data):
+    if not core_ready:
+        return True
+    if name == "ERROR":
+        return False
+    if name == "CMD":
+        return apply_busy and data is not None and bool(data & CMD_APPLY)
+    return apply_busy or (data is not None and not field_in_range(name, data))
+
+
+def axi_response(kind, address, core_ready=True, apply_busy=False, data=None):
+    entry = REGISTERS.get(word_offset(address))
+    if kind == READ:
+        if entry is None:
+            return AxiResponse(SLVERR, READ_ZERO)
+        return AxiResponse(OKAY, READ_ZERO if entry[0] == "CMD" else READ_VALUE)
+    if kind != WRITE:
+        raise ValueError("an access is a read or a write")
+
+    # Read-only registers and unmapped offsets refuse whatever the core's state
+    if entry is None or entry[1] == "RO":
+        return AxiResponse(SLVERR, WRITE_IGNORED)
+    if write_refused(entry[0], core_ready, apply_busy, data):
+        return AxiResponse(SLVERR, WRITE_IGNORED)
+    return AxiResponse(OKAY, WRITE_TAKES_EFFECT)
diff --git a/model/test_pda_model.py b/model/test_pda_model.py
index 0b0d907..429fdcf 100644
--- a/model/test_pda_model.py
+++ b/model/test_pda_model.py
@@ -338,11 +338,119 @@ def test_granulation_estimate(number, shift):
     assert abs(result.y / 16 - shift[1]) <= 0.2
 
 
+# AXI responses
+
+READ_ONLY = {0x00, 0x08, 0x20, 0x24, 0x28, 0x2C}
+CONFIGURATION = {0x10, 0x14, 0x18} | set(range(0x40, 0x80, 4))
+STATES = [(ready, busy) for ready in (True, False) for busy in (True, False)]
+
+
+def test_unmapped_groups():
+    groups = [0x1C] + list(range(0x30, 0x40, 4)) + list(range(0x80, 0x100, 4))
+    assert model.UNMAPPED == tuple(groups)
+    mapped = set(model.REGISTERS)
+    assert mapped == READ_ONLY | CONFIGURATION | {0x04, 0x0C}
+    assert len(mapped) + len(groups) == 64
+
+
+def test_reads():
+    for offset in model.WORD_OFFSETS:
+        response = model.axi_response(model.READ, offset)
+        if offset in model.UNMAPPED:
+            assert response == (model.SLVERR, model.READ_ZERO)
+        elif offset == 0x04:
+            assert response == (model.OKAY, model.READ_ZERO)
+        else:
+            assert response == (model.OKAY, model.READ_VALUE)
+
+
+def test_reads_ignore_core_state():
+    for offset in model.WORD_OFFSETS:
+        expected = model.axi_response(model.READ, offset)
+        for ready, busy in STATES:
+            assert model.axi_response(model.READ, offset, ready, busy) == expected
+
+
+@pytest.mark.parametrize("ready, busy", STATES)
+def test_refused_whatever_the_state(ready, busy):
+    for offset in sorted(READ_ONLY) + list(model.UNMAPPED):
+        for data in (None, 0, 0xFFFFFFFF, 0x00050010, 1):
+            assert model.axi_response(model.WRITE, offset, ready, busy, data) == (model.SLVERR, model.WRITE_IGNORED)
+
+
+def test_writes_when_ready_and_idle():
+    for offset in sorted(CONFIGURATION) + [0x04, 0x0C]:
+        assert model.axi_response(model.WRITE, offset) == (model.OKAY, model.WRITE_TAKES_EFFECT)
+
+
+def test_core_reset_refuses_every_write():
+    for offset in model.WORD_OFFSETS:
+        assert model.axi_response(model.WRITE, offset, core_ready=False).resp == model.SLVERR
+
+
+def test_apply_busy_refusals():
+    for offset in CONFIGURATION:
+        assert model.axi_response(model.WRITE, offset, apply_busy=True).resp == model.SLVERR
+    assert model.axi_response(model.WRITE, 0x04, apply_busy=True, data=1).resp == model.SLVERR
+    assert model.axi_response(model.WRITE, 0x04, apply_busy=True, data=7).resp == model.SLVERR
+    assert model.axi_response(model.WRITE, 0x04, apply_busy=True, data=6).resp == model.OKAY
+    assert model.axi_response(model.WRITE, 0x0C, apply_busy=True, data=0x1F).resp == model.OKAY
+
+
+@pytest.mark.parametrize("offset, data, expected", [
+    (0x10, 0, model.SLVERR), (0x10, 1, model.OKAY), (0x10, 16, model.OKAY),
+    (0x10, 17, model.SLVERR), (0x10, 31, model.SLVERR),
+    (0x14, 0x00020002, model.OKAY), (0x14, 0x03E603E6, model.OKAY),
+    (0x14, 0x00640001, model.SLVERR), (0x14, 0x006403E7, model.SLVERR),
+    (0x14, 0x00010064, model.SLVERR), (0x14, 0x03E70064, model.SLVERR),
+    (0x18, 15, model.SLVERR), (0x18, 16, model.OKAY), (0x18, 0xFFFF, model.OKAY), (0x18, 0, model.SLVERR),
+    (0x40, 0xFFFFFFFF, model.OKAY), (0x7C, 0x20000, model.OKAY),
+])
+def test_range_refusals(offset, data, expected):
+    assert model.axi_response(model.WRITE, offset, data=data).resp == expected
+
+
+@pytest.mark.parametrize("offset, data, expected", [
+    (0x10, 0x21, model.OKAY), (0x10, 0xFFFFFFE3, model.OKAY), (0x10, 0x20, model.SLVERR),
+    (0x10, 0xFFFFFFF1, model.SLVERR),
+    (0x14, 0xFC64FCC8, model.OKAY), (0x14, 0xFC64FC01, model.SLVERR), (0x14, 0xFC64FFE7, model.SLVERR),
+    (0x14, 0xFC01FCC8, model.SLVERR), (0x14, 0xFFE7FCC8, model.SLVERR),
+    (0x18, 0xFFFF01F4, model.OKAY), (0x18, 0xFFFF000F, model.SLVERR), (0x18, 0x10000, model.SLVERR),
+    (0x40, 0x5556AAAA, model.OKAY), (0x04, 0xFFFFFFF8, model.OKAY), (0x0C, 0xFFFFFFE0, model.OKAY),
+])
+def test_bits_outside_fields(offset, data, expected):
+    assert model.axi_response(model.WRITE, offset, data=data).resp == expected
+
+
+def test_command_bits_above_the_field():
+    assert model.axi_response(model.WRITE, 0x04, apply_busy=True, data=0xFFFFFFF8).resp == model.OKAY
+    assert model.axi_response(model.WRITE, 0x04, apply_busy=True, data=0xFFFFFFF9).resp == model.SLVERR
+
+
+def test_low_address_bits_ignored():
+    for offset in model.WORD_OFFSETS:
+        for kind in (model.READ, model.WRITE):
+            for ready, busy in STATES:
+                expected = model.axi_response(kind, offset, ready, busy)
+                for low in range(1, 4):
+                    assert model.axi_response(kind, offset + low, ready, busy) == expected
+    with pytest.raises(ValueError):
+        model.axi_response(model.READ, 0x100)
+
+
+def test_response_bit_zero_clear():
+    for address in range(256):
+        for ready, busy in STATES:
+            for kind in (model.READ, model.WRITE):
+                assert model.axi_response(kind, address, ready, busy).resp in (model.OKAY, model.SLVERR)
+
+
 # Committed vectors
 
 @pytest.mark.parametrize("name, build", [
     ("demod_cases.mem", gen_cases.demod_text),
     ("tracker_cases.mem", gen_cases.tracker_text),
+    ("axi_map.mem", gen_cases.axi_map_text),
 ])
 def test_cases_are_current(name, build):
     path = os.path.join(gen_cases.CASES_DIR, name)
@@ -399,3 +507,15 @@ def test_tracker_file_as_read():
         assert max(block[:1568]) <= 4095
         word = model.result_word(model.track(block[:784], block[784:1568]))
         assert block[1568] == word and word & 0x30000 == 0x10000
+
+
+def test_axi_map_as_read():
+    with open(os.path.join(gen_cases.CASES_DIR, "axi_map.mem")) as handle:
+        lines = [line.split("//")[0].strip() for line in handle.read().splitlines()]
+    words = [int(line, 16) for line in lines if line]
+    assert len(words) == 64
+    for offset, word in zip(model.WORD_OFFSETS, words):
+        assert word >> 12 == (model.SLVERR if offset in model.UNMAPPED else model.OKAY)
+        assert (word >> 8) & 15 == (model.OKAY if offset in CONFIGURATION | {0x04, 0x0C} else model.SLVERR)
+        assert (word >> 4) & 15 == model.SLVERR
+        assert word & 15 == int(offset in model.UNMAPPED or offset == 0x04)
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
diff --git a/tb/tb_pda.sv b/tb/tb_pda.sv
index 5277265..ae0cd33 100644
--- a/tb/tb_pda.sv
+++ b/tb/tb_pda.sv
@@ -37,6 +37,7 @@ module tb_pda;
   localparam int OKAY = 0;
   localparam int SLVERR = 2;
   localparam int LOST = -1;
+  localparam int EITHER = -2;
 
   localparam int ALIGN = 0;
   localparam int ACCUM = 1;
@@ -115,6 +116,25 @@ module tb_pda;
   int demod_cases = 0;
   int tracker_cases = 0;
 
+  // response map: read, write with the core ready and idle, write in core reset, read data 0
+  logic [15:0] axi_map [0:63];
+
+  function automatic int map_read(logic [7:0] address);
+    return int'(axi_map[address[7:2]][15:12]);
+  endfunction
+
+  function automatic int map_write(logic [7:0] address, bit core_in_reset = 1'b0);
+    return core_in_reset ? int'(axi_map[address[7:2]][7:4]) : int'(axi_map[address[7:2]][11:8]);
+  endfunction
+
+  function automatic bit map_read_zero(logic [7:0] address);
+    return axi_map[address[7:2]][3:0] != 4'd0;
+  endfunction
+
+  function automatic bit map_unmapped(logic [7:0] address);
+    return map_read(address) == SLVERR;
+  endfunction
+
   //--------------------------------------------------------------------------
   // Clocks
   //--------------------------------------------------------------------------
@@ -1046,6 +1066,69 @@ module tb_pda;
     end
   endfunction
 
+  // Streamed accesses keep a valid high from one access to the next. The
+  // front of each queue is on the bus, and moves to the due queue at its
+  // handshake. An access cut by axi_rst_n is dropped with its expectation.
+  typedef struct {
+    logic [7:0] address;
+    logic [31:0] data;
+    int resp;
+    bit data_known;
+    longint issued;
+  } stream_access_t;
+
+  bit stream_on = 1'b0;
+  stream_access_t stream_reads [$];
+  stream_access_t stream_writes [$];
+  stream_access_t reads_due [$];
+  stream_access_t writes_due [$];
+  bit stream_aw_done;
+  bit stream_w_done;
+  int stream_responses = 0;
+
+  function automatic void stream_clear();
+    stream_reads.delete();
+    stream_writes.delete();
+    reads_due.delete();
+    writes_due.delete();
+    stream_aw_done = 1'b0;
+    stream_w_done = 1'b0;
+  endfunction
+
+  function automatic bit stream_idle();
+    return stream_reads.size() == 0 && stream_writes.size() == 0 && reads_due.size() == 0 &&
+           writes_due.size() == 0;
+  endfunction
+
+  function automatic void stream_read_response();
+    stream_access_t entry;
+    if (reads_due.size() == 0) begin
+      fail("read response with no streamed read due");
+      return;
+    end
+    entry = reads_due.pop_front();
+    stream_responses++;
+    if (int'(s_axi_rresp) != entry.resp)
+      fail($sformatf("streamed read of %02h gave response %0d, expected %0d", entry.address, s_axi_rresp,
+                     entry.resp));
+    if (entry.data_known && s_axi_rdata !== entry.data)
+      fail($sformatf("streamed read of %02h gave %08h, expected %08h", entry.address, s_axi_rdata, entry.data));
+  endfunction
+
+  function automatic void stream_write_response();
+    stream_access_t entry;
+    if (writes_due.size() == 0) begin
+      fail("write response with no streamed write due");
+      return;
+    end
+    entry = writes_due.pop_front();
+    stream_responses++;
+    if (entry.resp == EITHER ? s_axi_bresp[0] !== 1'b0 : int'(s_axi_bresp) != entry.resp)
+      fail($sformatf("streamed write of %08h to %02h gave response %0d, expected %0d", entry.data, entry.address,
+                     s_axi_bresp, entry.resp));
+    if (s_axi_bresp == 2'(OKAY)) write_effect(entry.address, entry.data, entry.issued);
+  endfunction
+
   always @(posedge axi_clk) begin
     if (!axi_rst_n) begin
       s_axi_awvalid <= 1'b0;
@@ -1056,6 +1139,38 @@ module tb_pda;
         master_state = 0;
         master_pending = 1'b0;
       end
+      stream_clear();
+    end else if (stream_on) begin
+      if (s_axi_rvalid && s_axi_rready) stream_read_response();
+      if (s_axi_bvalid && s_axi_bready) stream_write_response();
+
+      // read address channel
+      if (s_axi_arvalid && s_axi_arready) reads_due.push_back(stream_reads.pop_front());
+      if (stream_reads.size() > 0) begin
+        s_axi_araddr <= stream_reads[0].address;
+        s_axi_arvalid <= 1'b1;
+      end else begin
+        s_axi_arvalid <= 1'b0;
+      end
+
+      // write address and data channels
+      if (s_axi_awvalid && s_axi_awready) stream_aw_done = 1'b1;
+      if (s_axi_wvalid && s_axi_wready) stream_w_done = 1'b1;
+      if (stream_aw_done && stream_w_done) begin
+        writes_due.push_back(stream_writes.pop_front());
+        stream_aw_done = 1'b0;
+        stream_w_done = 1'b0;
+      end
+      if (stream_writes.size() > 0) begin
+        s_axi_awaddr <= stream_writes[0].address;
+        s_axi_wdata <= stream_writes[0].data;
+        s_axi_wstrb <= 4'hF;
+        s_axi_awvalid <= !stream_aw_done;
+        s_axi_wvalid <= !stream_w_done;
+      end else begin
+        s_axi_awvalid <= 1'b0;
+        s_axi_wvalid <= 1'b0;
+      end
     end else begin
       case (master_state)
         0: if (master_pending) begin
@@ -1171,6 +1286,9 @@ module tb_pda;
       b_waiting = 1'b0;
       r_waiting = 1'b0;
     end else if (checking) begin
+      if (s_axi_bresp[0] !== 1'b0 || s_axi_rresp[0] !== 1'b0)
+        fail($sformatf("response bit 0 set: bresp %b, rresp %b", s_axi_bresp, s_axi_rresp));
+
       if (b_waiting && (!s_axi_bvalid || s_axi_bresp !== b_held))
         fail("write response changed before it was taken");
       if (r_waiting && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} !== r_held))
@@ -1254,6 +1372,15 @@ module tb_pda;
       fail($sformatf("%s: %02h reads %08h, expected %08h (mask %08h)", what, address, data, expected, mask));
   endtask
 
+  task automatic read_refused(logic [7:0] address, string what);
+    logic [31:0] data;
+    int resp;
+    reg_read(address, data, resp);
+    if (resp != SLVERR || data !== 32'd0)
+      fail($sformatf("%s: read of %02h gave %08h with response %0d, expected 0 with SLVERR", what, address, data,
+                     resp));
+  endtask
+
   // Read so that s_axi_rvalid is first high in the target cycle, or in the next where the axi_clk
   // edges fall so, and give the cycle in which it was. The read leaves eight cycles before.
   task automatic read_in_cycle(logic [7:0] address, longint target, output logic [31:0] data,
@@ -1642,14 +1769,23 @@ module tb_pda;
   //--------------------------------------------------------------------------
 
   task automatic load_vectors();
-    $readmemh("tests/cases/demod_cases.mem", demod_vectors);
-    $readmemh("tests/cases/tracker_cases.mem", tracker_vectors);
+    string cases_dir = "tests/cases";
+    // Take the cases from a patched copy when the bench runs from another folder
+    void'($value$plusargs("cases=%s", cases_dir));
+    $readmemh({cases_dir, "/demod_cases.mem"}, demod_vectors);
+    $readmemh({cases_dir, "/tracker_cases.mem"}, tracker_vectors);
     demod_cases = int'(demod_vectors[0]);
     tracker_cases = int'(tracker_vectors[0]);
     if (demod_cases <= 0 || demod_cases > 64 || $isunknown(demod_vectors[0]))
       fail("demod_cases.mem missing or malformed");
     if (tracker_cases <= 0 || tracker_cases > 32 || $isunknown(tracker_vectors[0]))
       fail("tracker_cases.mem missing or malformed");
+    $readmemh({cases_dir, "/axi_map.mem"}, axi_map);
+    foreach (axi_map[i])
+      if ($isunknown(axi_map[i]) || axi_map[i][12] || axi_map[i][8] || axi_map[i][4]) begin
+        fail("axi_map.mem missing or malformed");
+        break;
+      end
     for (int c = 0; c < demod_cases; c++) begin
       logic signed [17:0] row [4];
       int unsigned sums [4];
@@ -1687,6 +1823,7 @@ module tb_pda;
     case (test_name)
       "workload": run_workload();
       "axi": run_axi();
+      "axi_errors": run_axi_errors();
       "reset_core": run_reset_core();
       "reset_axi": run_reset_axi();
       "reset_both": run_reset_both();
@@ -1991,7 +2128,7 @@ module tb_pda;
     read_expect(ADDR_ERROR, 32'd0, 32'hFFFF_FFFF, "ERROR reset value");
     read_expect(ADDR_TRK_RESULT, 32'd0, 32'hFFFF_FFFF, "TRK_RESULT reset value");
     read_expect(ADDR_CMD, 32'd0, 32'hFFFF_FFFF, "CMD reads 0");
-    foreach (unmapped[i]) read_expect(8'(unmapped[i]), 32'd0, 32'hFFFF_FFFF, "unmapped address");
+    foreach (unmapped[i]) read_refused(8'(unmapped[i]), "unmapped address");
 
     note("back-to-back reads and writes with ready held high");
     responses_before = b_count;
@@ -2072,13 +2209,13 @@ module tb_pda;
     note("read-only and unmapped writes");
     foreach (read_only[i]) begin
       read_value(8'(read_only[i]), value);
-      write_ok(8'(read_only[i]), ~value);
+      write_expect(8'(read_only[i]), ~value, SLVERR, "read-only register");
       read_expect(8'(read_only[i]), value, read_only[i] == ADDR_STATUS ? 32'h0000_00F3 : 32'hFFFF_FFFF,
                   "read-only register after a write");
     end
     foreach (unmapped[i]) begin
-      write_ok(8'(unmapped[i]), 32'hFFFF_FFFF);
-      read_expect(8'(unmapped[i]), 32'd0, 32'hFFFF_FFFF, "unmapped address after a write");
+      write_expect(8'(unmapped[i]), 32'hFFFF_FFFF, SLVERR, "unmapped address");
+      read_refused(8'(unmapped[i]), "unmapped address after a write");
     end
     check_configuration("after read-only writes");
 
@@ -2176,6 +2313,393 @@ module tb_pda;
     check_counters("at the end");
   endtask
 
+  //--------------------------------------------------------------------------
+  // axi_errors: the response map, streamed and held responses, each reset
+  //--------------------------------------------------------------------------
+
+  localparam logic [7:0] READ_ONLY [6] = '{ADDR_ID, ADDR_STATUS, ADDR_FRAMES, ADDR_DISCARDS, ADDR_MAPS,
+                                           ADDR_TRK_RESULT};
+
+  function automatic bit is_configuration(logic [7:0] address);
+    logic [7:0] word_address = {address[7:2], 2'b00};
+    return word_address == ADDR_NFRAMES || word_address == ADDR_PATCH || word_address == ADDR_IDLE ||
+           (word_address >= ADDR_MATRIX && word_address <= 8'h7C);
+  endfunction
+
+  function automatic bit is_read_only(logic [7:0] address);
+    foreach (READ_ONLY[i])
+      if ({address[7:2], 2'b00} == READ_ONLY[i]) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // Read data that the bench knows: zero by rule, ID and the configuration
+  function automatic bit known_read(logic [7:0] address, output logic [31:0] data);
+    logic [7:0] word_address = {address[7:2], 2'b00};
+    data = '0;
+    if (map_read_zero(address)) return 1'b1;
+    if (word_address == ADDR_ID) data = {24'h504441, 8'(lanes)};
+    else if (word_address == ADDR_NFRAMES) data = 32'(reg_nframes);
+    else if (word_address == ADDR_PATCH) data = reg_patch;
+    else if (word_address == ADDR_IDLE) data = 32'(reg_idle);
+    else if (word_address >= ADDR_MATRIX && word_address <= 8'h7C)
+      data = matrix_word(reg_matrix[(word_address - ADDR_MATRIX) >> 2]);
+    else return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // Data for a write: a fresh value in range, or the register's own value
+  function automatic logic [31:0] write_data(logic [7:0] address, bit fresh);
+    logic [7:0] word_address = {address[7:2], 2'b00};
+    logic [31:0] data;
+    if (map_unmapped(address) || is_read_only(address)) begin
+      case (random_range(0, 2))
+        0: return 32'hFFFF_FFFF;
+        1: return 32'h0005_0010;
+        default: return random_word();
+      endcase
+    end
+    if (word_address == ADDR_CMD || word_address == ADDR_ERROR) return 32'd0;
+    if (!fresh) begin
+      void'(known_read(address, data));
+      return data;
+    end
+    if (word_address == ADDR_NFRAMES) return 32'(random_range(1, 16));
+    if (word_address == ADDR_PATCH) return {6'd0, 10'(random_range(2, 998)), 6'd0, 10'(random_range(2, 998))};
+    if (word_address == ADDR_IDLE) return 32'(random_range(16, 65535));
+    return matrix_word(18'(random_word()));
+  endfunction
+
+  function automatic logic [7:0] low_bits(logic [7:0] address);
+    return {address[7:2], 2'(random_word())};
+  endfunction
+
+  function automatic logic [7:0] random_unmapped();
+    logic [7:0] address;
+    do address = 8'(4 * random_range(0, 63)); while (!map_unmapped(address));
+    return address;
+  endfunction
+
+  function automatic logic [7:0] random_mapped();
+    logic [7:0] address;
+    do address = 8'(4 * random_range(0, 63)); while (map_unmapped(address));
+    return address;
+  endfunction
+
+  function automatic logic [7:0] random_writable();
+    logic [7:0] address;
+    do address = random_mapped(); while (is_read_only(address));
+    return address;
+  endfunction
+
+  function automatic void stream_read(logic [7:0] address, bit configuration_known = 1'b1);
+    stream_access_t entry;
+    entry.address = address;
+    entry.resp = map_read(address);
+    entry.data_known = known_read(address, entry.data);
+    if (!configuration_known && is_configuration(address)) entry.data_known = 1'b0;
+    entry.issued = cycle;
+    stream_reads.push_back(entry);
+  endfunction
+
+  function automatic void stream_write(logic [7:0] address, logic [31:0] data, int resp);
+    stream_access_t entry;
+    entry.address = address;
+    entry.data = data;
+    entry.resp = resp;
+    entry.data_known = 1'b0;
+    entry.issued = cycle;
+    stream_writes.push_back(entry);
+  endfunction
+
+  // Write that leaves the register file as it is, answered by the map
+  function automatic void stream_write_same(logic [7:0] address);
+    stream_write(low_bits(address), write_data(address, 1'b0), map_write(address));
+  endfunction
+
+  task automatic stream_begin();
+    while (axi_lock) flag_wait();
+    axi_lock = 1'b1;
+    stream_clear();
+    stream_on = 1'b1;
+  endtask
+
+  task automatic stream_wait(string what);
+    for (int i = 0; i < 1000 && !stream_idle(); i++) @(posedge axi_clk);
+    if (!stream_idle()) begin
+      fail($sformatf("%s: %0d reads and %0d writes unanswered", what, stream_reads.size() + reads_due.size(),
+                     stream_writes.size() + writes_due.size()));
+      stream_clear();
+    end
+  endtask
+
+  task automatic stream_end();
+    stream_wait("end of the stream");
+    axi_wait(8);
+    stream_on = 1'b0;
+    axi_lock = 1'b0;
+  endtask
+
+  // Read and write one word offset against the map, then read it back
+  task automatic offset_check(logic [7:0] address, bit core_in_reset);
+    logic [31:0] first_read;
+    logic [31:0] second_read;
+    logic [31:0] expected;
+    logic [31:0] data;
+    logic [31:0] mask;
+    int resp;
+    string where = core_in_reset ? "in core reset" : "core ready";
+    reg_read(low_bits(address), first_read, resp);
+    if (resp != map_read(address))
+      fail($sformatf("%s: read of %02h gave response %0d, the map gives %0d", where, address, resp, map_read(address)));
+    if (known_read(address, expected) && first_read !== expected)
+      fail($sformatf("%s: read of %02h gave %08h, expected %08h", where, address, first_read, expected));
+
+    data = is_read_only(address) ? ~first_read : write_data(address, 1'b1);
+    if (core_in_reset && address == ADDR_CMD) data = CMD_SWAP | CMD_START;
+    reg_write(low_bits(address), data, resp);
+    if (resp != map_write(address, core_in_reset))
+      fail($sformatf("%s: write of %08h to %02h gave response %0d, the map gives %0d", where, data, address, resp,
+                     map_write(address, core_in_reset)));
+    if (map_unmapped(address)) begin
+      data = ~data;
+      reg_write(low_bits(address), data, resp);
+      if (resp != SLVERR)
+        fail($sformatf("%s: write of %08h to %02h gave response %0d", where, data, address, resp));
+    end
+
+    reg_read(low_bits(address), second_read, resp);
+    mask = address == ADDR_STATUS ? 32'h0000_00F3 : 32'hFFFF_FFFF;
+    if (resp != map_read(address))
+      fail($sformatf("%s: read-back of %02h gave response %0d", where, address, resp));
+    if (is_read_only(address) && (second_read & mask) !== (first_read & mask))
+      fail($sformatf("%s: %02h reads %08h after a refused write, %08h before", where, address, second_read,
+                     first_read));
+    if (known_read(address, expected) && second_read !== expected)
+      fail($sformatf("%s: %02h reads %08h after a write, expected %08h", where, address, second_read, expected));
+  endtask
+
+  task automatic streams_ready_high();
+    note("back-to-back reads, writes, then both, with ready held high");
+    for (int i = 0; i < 24; i++) stream_read(low_bits(8'(4 * random_range(0, 63))));
+    stream_wait("back-to-back reads");
+    for (int i = 0; i < 24; i++) stream_write_same(8'(4 * random_range(0, 63)));
+    stream_wait("back-to-back writes");
+    for (int i = 0; i < 32; i++) begin
+      stream_read(low_bits(i % 2 == 0 ? random_unmapped() : random_mapped()));
+      stream_write_same(i % 3 == 0 ? random_mapped() : random_unmapped());
+    end
+    stream_wait("back-to-back reads and writes");
+
+    note("a read and a write in the same cycle");
+    for (int i = 0; i < 8; i++) begin
+      logic [7:0] read_address;
+      logic [7:0] write_address;
+      case (i % 4)
+        0: begin read_address = random_unmapped(); write_address = read_address; end
+        1: begin read_address = random_unmapped(); write_address = random_writable(); end
+        2: begin read_address = random_mapped(); write_address = random_unmapped(); end
+        default: begin read_address = ADDR_CMD; write_address = READ_ONLY[random_range(0, 5)]; end
+      endcase
+      stream_read(low_bits(read_address));
+      stream_write_same(write_address);
+      stream_wait("read and write in one cycle");
+    end
+  endtask
+
+  task automatic streams_held();
+    note("refused responses held with rready and bready low");
+    rready_mode = 0;
+    bready_mode = 0;
+    axi_wait(1);
+    stream_read(low_bits(random_unmapped()));
+    stream_read(ADDR_ID);
+    stream_write(low_bits(random_unmapped()), 32'hFFFF_FFFF, SLVERR);
+    stream_write(READ_ONLY[random_range(0, 5)], random_word(), SLVERR);
+    stream_write_same(random_writable());
+    for (int i = 0; i < 100 && !(s_axi_rvalid && s_axi_bvalid); i++) @(posedge axi_clk);
+    axi_wait(6);
+    #0.5;
+    if (s_axi_rvalid !== 1'b1 || s_axi_rresp !== 2'(SLVERR) || s_axi_rdata !== 32'd0)
+      fail($sformatf("held read: rvalid %b, rresp %0d, rdata %08h", s_axi_rvalid, s_axi_rresp, s_axi_rdata));
+    if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== 2'(SLVERR))
+      fail($sformatf("held write: bvalid %b, bresp %0d", s_axi_bvalid, s_axi_bresp));
+
+    // take the reads while the refused write stays held
+    rready_mode = 1;
+    for (int i = 0; i < 100 && (stream_reads.size() > 0 || reads_due.size() > 0); i++) @(posedge axi_clk);
+    axi_wait(3);
+    #0.5;
+    if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== 2'(SLVERR))
+      fail($sformatf("write held across reads: bvalid %b, bresp %0d", s_axi_bvalid, s_axi_bresp));
+    bready_mode = 1;
+    stream_wait("held responses");
+
+    note("mixed offsets with random rready and bready");
+    rready_mode = 2;
+    bready_mode = 2;
+    for (int i = 0; i < 40; i++) begin
+      if (random_word() % 4 != 0) stream_read(low_bits(8'(4 * random_range(0, 63))));
+      if (random_word() % 4 != 0) stream_write_same(8'(4 * random_range(0, 63)));
+    end
+    stream_wait("random ready");
+    rready_mode = 1;
+    bready_mode = 1;
+    axi_wait(2);
+  endtask
+
+  // Each round cuts or carries an access with one reset, then reads its
+  // target and writes another offset in the first cycle after release.
+  task automatic reset_rounds(bit core);
+    logic [7:0] targets [$];
+    logic [7:0] writable [6] = '{ADDR_NFRAMES, ADDR_PATCH, ADDR_IDLE, ADDR_MATRIX, ADDR_CMD, ADDR_ERROR};
+    string name = core ? "rst_n" : "axi_rst_n";
+    targets = '{ADDR_CMD, 8'h1C, 8'(8'h30 + 4 * random_range(0, 3)), 8'(8'h80 + 4 * random_range(0, 31))};
+    for (int i = 0; i < 64; i++)
+      if (!map_unmapped(8'(4 * i)) && 8'(4 * i) != ADDR_CMD) targets.push_back(8'(4 * i));
+
+    foreach (targets[round]) begin
+      int delay = round % 8;
+      bit hold = round % 3 == 1;
+      int phase = random_range(0, 1);
+      logic [7:0] read_address = targets[round];
+      logic [7:0] write_address;
+      int write_resp;
+      string caught = hold ? "refused responses held" : "ready high";
+      if (map_unmapped(read_address) || read_address == ADDR_CMD)
+        write_address = writable[round % 6] + (writable[round % 6] == ADDR_MATRIX ? 8'(4 * random_range(0, 15)) : 8'd0);
+      else if (round % 2 == 0)
+        write_address = random_unmapped();
+      else
+        write_address = READ_ONLY[random_range(0, 5)];
+      if (round < 4 || round % 8 == 0)
+        note($sformatf("%s round %0d: %s, reset %0d cycles in, then %02h read and %02h written", name, round,
+                       caught, delay, read_address, write_address));
+
+      // Access pair caught by the reset. rst_n is held longer, so that the
+      // pair is answered before release and the next read goes out at once.
+      rready_mode = hold ? 0 : 1;
+      bready_mode = hold ? 0 : 1;
+      axi_wait(1);
+      stream_read(low_bits(random_unmapped()), 1'b0);
+      stream_write(low_bits(round % 2 == 0 ? random_unmapped() : READ_ONLY[random_range(0, 5)]), 32'hFFFF_FFFF,
+                   SLVERR);
+      if (hold)
+        for (int i = 0; i < 100 && !(s_axi_rvalid && s_axi_bvalid); i++) @(posedge axi_clk);
+      fork
+        begin
+          axi_wait(delay);
+          reset_at_phase(core, !core, phase, core ? 2 * MIN_RESET + 8 : MIN_RESET);
+        end
+        begin
+          while (core ? rst_n : axi_rst_n) @(rst_n or axi_rst_n);
+          axi_wait(2);
+          rready_mode = 1;
+          bready_mode = 1;
+        end
+      join
+
+      // first cycle after release
+      if (!stream_idle()) note($sformatf("%s round %0d: the caught accesses are still open at release", name, round));
+      write_resp = map_write(write_address);
+      if (core && write_resp == OKAY) write_resp = EITHER;
+      stream_read(low_bits(read_address));
+      stream_write(low_bits(write_address), write_data(write_address, 1'b1), write_resp);
+      stream_wait($sformatf("first accesses after %s", name));
+    end
+  endtask
+
+  // Every accepted clear and command must act, also between refused
+  // writes. IDLE is set to its maximum first, so that no idle gap in ALIGN
+  // hides a START that a refused write let through.
+  task automatic command_stream();
+    note("error bits from stray pixels, a cut region and a refused swap");
+    write_ok(ADDR_IDLE, 32'd65535);
+    frame_send(0, KIND_RANDOM, 2, 1'b0);
+    command(CMD_SWAP);
+    camera_build(camera_frame_width, camera_frame_height, patch_column, patch_row, 1'b0);
+    camera_play(12 * 28, 0, 80);
+    camera_random(0, 64);
+    settle();
+    if (expected_error != (ERR_STRAY | ERR_REGION_CUT | ERR_SWAP_REFUSED))
+      fail("the model expected other error bits than STRAY, REGION_CUT and SWAP_REFUSED");
+    check_errors("before the command stream", 1'b0);
+    check_status("before the command stream");
+
+    note("APPLY, then APPLY with START while busy: refused, and no START");
+    stream_begin();
+    stream_write(ADDR_CMD, CMD_APPLY, OKAY);
+    stream_write(low_bits(ADDR_CMD), CMD_APPLY | CMD_START, SLVERR);
+    stream_end();
+    wait_apply_done();
+    check_status("after APPLY with START refused");
+
+    note("back-to-back clears and commands among refused writes");
+    stream_begin();
+    stream_write(ADDR_ERROR, ERR_STRAY, OKAY);
+    stream_write(low_bits(ADDR_ERROR), ERR_REGION_CUT, OKAY);
+    stream_write(low_bits(random_unmapped()), 32'h0000_001F, SLVERR);
+    stream_write(READ_ONLY[random_range(0, 5)], 32'h0000_001F, SLVERR);
+    stream_write(ADDR_CMD, CMD_SWAP, OKAY);
+    stream_write(low_bits(ADDR_CMD), CMD_START, OKAY);
+    stream_write(ADDR_ERROR, ERR_SWAP_REFUSED, OKAY);
+    stream_end();
+    check_errors("after the command stream", 1'b0);
+    check_status("after the command stream");
+  endtask
+
+  task automatic core_reset_offsets();
+    note("every word offset while the core is in reset");
+    @(posedge clk);
+    #(axi_lag_ns + 0.5);
+    rst_n = 1'b0;
+    clk_wait(MIN_RESET);
+    for (int i = 0; i < 64; i++) offset_check(8'(4 * i), 1'b1);
+    write_expect(low_bits(random_unmapped()), 32'hFFFF_FFFF, SLVERR, "unmapped write in core reset");
+    write_expect(READ_ONLY[random_range(0, 5)], 32'h0000_0000, SLVERR, "read-only write in core reset");
+    read_expect(ADDR_NFRAMES, 32'd1, 32'hFFFF_FFFF, "mapped read in core reset");
+    read_expect(ADDR_CMD, 32'd0, 32'hFFFF_FFFF, "CMD read in core reset");
+    rst_n = 1'b1;
+  endtask
+
+  task automatic run_axi_errors();
+    watchdog_cycles = 300_000;
+    power_on();
+    read_lanes();
+
+    note("every word offset against the response map, core ready and idle");
+    for (int i = 0; i < 64; i++) offset_check(8'(4 * i), 1'b0);
+    check_configuration("after the offset pass");
+    check_status("after the offset pass");
+    check_errors("after the offset pass");
+    check_counters("after the offset pass");
+    command_stream();
+
+    note("CMD and each unmapped group, low address bits set");
+    read_expect(low_bits(ADDR_CMD), 32'd0, 32'hFFFF_FFFF, "CMD read");
+    read_refused(low_bits(8'h1C), "unmapped offset 1c");
+    read_refused(low_bits(8'(8'h30 + 4 * random_range(0, 3))), "unmapped group 30 to 3c");
+    read_refused(low_bits(8'(8'h80 + 4 * random_range(0, 31))), "unmapped group 80 to fc");
+
+    stream_begin();
+    streams_ready_high();
+    streams_held();
+    note("axi_rst_n alone in an access, then first-cycle accesses");
+    reset_rounds(1'b0);
+    note("rst_n alone in an access, then first-cycle accesses");
+    reset_rounds(1'b1);
+    stream_end();
+    note($sformatf("%0d streamed responses checked", stream_responses));
+    wait_core_ready();
+    check_configuration("after the reset rounds");
+    check_status("after the reset rounds");
+    check_errors("after the reset rounds");
+
+    core_reset_offsets();
+    wait_core_ready();
+    check_clean_core("after the core reset pass");
+    check_counters("after the core reset pass");
+  endtask
+
   //--------------------------------------------------------------------------
   // Traffic used by the reset runs
   //--------------------------------------------------------------------------
@@ -2193,7 +2717,10 @@ module tb_pda;
     logic [31:0] value;
     int resp;
     while (!traffic_stop) begin
-      reg_read(8'(4 * random_range(0, 31)), value, resp);
+      logic [7:0] address = 8'(4 * random_range(0, 31));
+      reg_read(address, value, resp);
+      if (resp != LOST && resp != map_read(address))
+        fail($sformatf("read of %02h in traffic gave response %0d", address, resp));
       axi_wait(random_range(0, 20));
     end
   endtask
@@ -2456,7 +2983,7 @@ module tb_pda;
     join
     bready_mode = 1;
     if (resp != LOST) fail($sformatf("write cut by axi_rst_n answered %0d", resp));
-    read_expect(8'h30, 32'd0, 32'hFFFF_FFFF, "unmapped address after a cut write");
+    read_refused(8'h30, "unmapped address after a cut write");
     check_configuration("after the cut responses");
 
     note("axi_rst_n with a refused write response waiting for bready");
diff --git a/tests/cases/axi_map.mem b/tests/cases/axi_map.mem
new file mode 100644
index 0000000..28e5f94
--- /dev/null
+++ b/tests/cases/axi_map.mem
@@ -0,0 +1,68 @@
+// Generated by model/gen_cases.py from fixed seeds. Do not edit by hand.
+// One line per word offset, 0x00 to 0xFC. Hex digits from the left: the read response,
+// the write response with the core ready and APPLY_BUSY low, the write response while
+// the core is in reset, and 1 where the read data is 0 by rule.
+0220  // 0x00 ID
+0021  // 0x04 CMD
+0220  // 0x08 STATUS
+0020  // 0x0c ERROR
+0020  // 0x10 NFRAMES
+0020  // 0x14 PATCH
+0020  // 0x18 IDLE
+2221  // 0x1c unmapped
+0220  // 0x20 FRAMES
+0220  // 0x24 DISCARDS
+0220  // 0x28 MAPS
+0220  // 0x2c TRK_RESULT
+2221  // 0x30 unmapped
+2221  // 0x34 unmapped
+2221  // 0x38 unmapped
+2221  // 0x3c unmapped
+0020  // 0x40 MATRIX[0][0]
+0020  // 0x44 MATRIX[0][1]
+0020  // 0x48 MATRIX[0][2]
+0020  // 0x4c MATRIX[0][3]
+0020  // 0x50 MATRIX[1][0]
+0020  // 0x54 MATRIX[1][1]
+0020  // 0x58 MATRIX[1][2]
+0020  // 0x5c MATRIX[1][3]
+0020  // 0x60 MATRIX[2][0]
+0020  // 0x64 MATRIX[2][1]
+0020  // 0x68 MATRIX[2][2]
+0020  // 0x6c MATRIX[2][3]
+0020  // 0x70 MATRIX[3][0]
+0020  // 0x74 MATRIX[3][1]
+0020  // 0x78 MATRIX[3][2]
+0020  // 0x7c MATRIX[3][3]
+2221  // 0x80 unmapped
+2221  // 0x84 unmapped
+2221  // 0x88 unmapped
+2221  // 0x8c unmapped
+2221  // 0x90 unmapped
+2221  // 0x94 unmapped
+2221  // 0x98 unmapped
+2221  // 0x9c unmapped
+2221  // 0xa0 unmapped
+2221  // 0xa4 unmapped
+2221  // 0xa8 unmapped
+2221  // 0xac unmapped
+2221  // 0xb0 unmapped
+2221  // 0xb4 unmapped
+2221  // 0xb8 unmapped
+2221  // 0xbc unmapped
+2221  // 0xc0 unmapped
+2221  // 0xc4 unmapped
+2221  // 0xc8 unmapped
+2221  // 0xcc unmapped
+2221  // 0xd0 unmapped
+2221  // 0xd4 unmapped
+2221  // 0xd8 unmapped
+2221  // 0xdc unmapped
+2221  // 0xe0 unmapped
+2221  // 0xe4 unmapped
+2221  // 0xe8 unmapped
+2221  // 0xec unmapped
+2221  // 0xf0 unmapped
+2221  // 0xf4 unmapped
+2221  // 0xf8 unmapped
+2221  // 0xfc unmapped
