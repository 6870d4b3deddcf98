// Register writes cut by the AXI reset

`timescale 1ns/1ps

// Pulse registers of the netlist under test, as the reset domain script finds them
`include "pulse_probes.svh"

module tb_reset_cut;

  localparam real PERIOD_NS = 11.43;
  localparam real STEP_NS = 0.02;
  localparam int RESET_CYCLES = 8;
  // Step k lets axi_rst_n fall k steps before the response edge E, or after it where k is negative.
  // The steps start 11 ns before E, past the specification's bound for a cut write, and go on to just before the
  // next edge, because a write decided at E must still act whole and the core samples a command at the two clk
  // edges after E.
  localparam int FIRST_STEP = 550;
  localparam int LAST_STEP = -1140;
  // The specification's bounds: a fall more than CUT_NS before E cuts the write, and one less than DECIDED_NS
  // before it, or after it, leaves the write decided
  localparam real CUT_NS = 10.0;
  localparam real DECIDED_NS = 0.3;
  localparam int TIMEOUT_CYCLES = 40;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CMD = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_NFRAMES = 8'h10;
  localparam logic [7:0] ADDR_MATRIX_1_2 = 8'h58;
  localparam logic [31:0] CMD_APPLY_START = 32'h0000_0005;

  real axi_lag_ns = 0.2;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic pix_valid = 1'b0;
  logic pix_sof = 1'b0;
  logic [1:0] pix_state = '0;
  logic [11:0] pix_data = '0;
  logic pix_ready;
  logic trk_valid = 1'b0;
  logic trk_sof = 1'b0;
  logic trk_eol = 1'b0;
  logic [11:0] trk_data = '0;
  logic stokes_valid;
  logic stokes_last;
  logic [31:0] stokes_data;
  logic stokes_ready = 1'b1;
  logic mir_valid;
  logic [6:0] mir_x;
  logic [6:0] mir_y;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  pda_top dut (.*);

  // Run the core clock and its divide-by-two, which lags at the ports
  initial begin
    void'($value$plusargs("axi_lag_ns=%f", axi_lag_ns));
    // Start the clocks once the resets have settled every cone, so that no first edge meets a settling input
    #(10 * PERIOD_NS);
    forever begin
      #(PERIOD_NS / 2.0) clk = 1'b1;
      #(axi_lag_ns) axi_clk = ~axi_clk;
      #(PERIOD_NS / 2.0 - axi_lag_ns) clk = 1'b0;
    end
  end

  // Note the last axi_clk edge before each write response
  realtime last_axi_edge;
  realtime response_edge;
  realtime response_rise;

  always @(posedge axi_clk) last_axi_edge = $realtime;

  always @(posedge s_axi_bvalid) begin
    response_edge = last_axi_edge;
    response_rise = $realtime;
  end

  // Count the core's apply and start pulses
  int apply_pulses;
  int start_pulses;

  always @(posedge `APPLY_PULSE) apply_pulses++;
  always @(posedge `START_PULSE) start_pulses++;

  // Write one register from a falling edge of axi_clk, as a master registered on it, and give up once axi_rst_n is
  // low
  // Inputs change half a period away from the edges that sample them, inside the port budgets.
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, output bit answered,
                           output logic [1:0] response);
    bit address_taken;
    bit data_taken;
    address_taken = 1'b0;
    data_taken = 1'b0;
    answered = 1'b0;
    response = 2'bxx;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    for (int cycle = 0; cycle < TIMEOUT_CYCLES && !answered && axi_rst_n; cycle++) begin
      @(posedge axi_clk);
      address_taken |= s_axi_awready === 1'b1;
      data_taken |= s_axi_wready === 1'b1;
      if (s_axi_bvalid === 1'b1) begin
        answered = 1'b1;
        response = s_axi_bresp;
      end
      @(negedge axi_clk);
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  // Read one register from a falling edge of axi_clk
  task automatic axi_read(input logic [7:0] address, output bit answered, output logic [31:0] data);
    bit address_taken;
    address_taken = 1'b0;
    answered = 1'b0;
    data = 'x;
    @(negedge axi_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    for (int cycle = 0; cycle < TIMEOUT_CYCLES && !answered; cycle++) begin
      @(posedge axi_clk);
      address_taken |= s_axi_arready === 1'b1;
      if (s_axi_rvalid === 1'b1) begin
        answered = 1'b1;
        data = s_axi_rdata;
      end
      @(negedge axi_clk);
      if (address_taken) s_axi_arvalid = 1'b0;
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  int faults = 0;
  int cuts = 0;

  task automatic fault(string text);
    faults++;
    $display("cut: FAIL %s", text);
  endtask

  task automatic write_ok(logic [7:0] address, logic [31:0] data);
    bit answered;
    logic [1:0] response;
    @(negedge axi_clk);
    axi_write(address, data, answered, response);
    if (!answered || response !== 2'b00)
      fault($sformatf("write of %08h to %02h answered %0d with response %b", data, address, answered, response));
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    bit answered;
    axi_read(address, answered, data);
    if (!answered) fault($sformatf("read of %02h not answered", address));
  endtask

  task automatic read_expect(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    $display("cut: %s reads %08h", what, data);
    if (data !== expected) fault($sformatf("%s reads %08h, expected %08h", what, data, expected));
  endtask

  // Wait until the core has finished an apply
  task automatic wait_apply_done();
    logic [31:0] status;
    for (int i = 0; i < 50; i++) begin
      read_register(ADDR_STATUS, status);
      if (status[1:0] === 2'b01) return;
      repeat (4) @(posedge axi_clk);
    end
    fault($sformatf("STATUS stays %08h, not ready and idle", status));
  endtask

  // Write once without a cut and take the time from the write's first falling edge to its response edge
  task automatic measure_response(logic [7:0] address, logic [31:0] data, string what, output realtime offset);
    bit answered;
    logic [1:0] response;
    realtime start;
    @(negedge axi_clk);
    start = $realtime;
    response_edge = 0;
    axi_write(address, data, answered, response);
    offset = response_edge - start;
    $display("cut: %s reference write answered %0d with response %b, response edge E at %.3f ns (start + %.3f ns), s_axi_bvalid rose %.3f ns after E",
             what, answered, response, response_edge, offset, response_rise - response_edge);
    if (!answered || response !== 2'b00 || response_edge <= start)
      fault($sformatf("%s reference write gives no response edge", what));
  endtask

  // Start a write from a falling edge with axi_rst_n falling k steps before its response edge, and release the reset
  // at least RESET_CYCLES core cycles later
  // The release comes half a core period away from every clock edge, so that the reset synchronizer is never raced.
  task automatic cut_write(logic [7:0] address, logic [31:0] data, realtime offset, int k, output realtime fall,
                           output bit answered);
    logic [1:0] response;
    realtime start;
    realtime edge_time;
    realtime release_time;
    @(negedge axi_clk);
    start = $realtime;
    edge_time = start + offset;
    fall = edge_time - k * STEP_NS;
    release_time = edge_time + ($ceil((fall - edge_time) / PERIOD_NS + RESET_CYCLES - 0.5) + 0.5) * PERIOD_NS;
    fork
      begin
        #(fall - $realtime);
        axi_rst_n = 1'b0;
      end
      axi_write(address, data, answered, response);
    join
    #(release_time - $realtime);
    axi_rst_n = 1'b1;
    repeat (4) @(posedge axi_clk);
    cuts++;
  endtask

  // Cut a configuration write at every step and read the register back
  task automatic sweep_register(logic [7:0] address, logic [31:0] old_value, logic [31:0] new_value,
                                logic [31:0] old_read, logic [31:0] new_read, string what);
    realtime offset;
    realtime fall;
    bit answered;
    logic [31:0] data;
    string verdict;
    write_ok(address, old_value);
    read_expect(address, old_read, $sformatf("%s before the reference write", what));
    measure_response(address, new_value, what, offset);
    read_expect(address, new_read, $sformatf("%s after the reference write", what));
    for (int k = FIRST_STEP; k >= LAST_STEP; k--) begin
      write_ok(address, old_value);
      cut_write(address, new_value, offset, k, fall, answered);
      read_register(address, data);
      verdict = data === old_read && k * STEP_NS >= DECIDED_NS ? "old ok" :
                data === new_read && k * STEP_NS <= CUT_NS ? "new ok" : "FAIL";
      $display("cut: %s k %0d fall E%+.3f ns at %.3f ns%s read %08h %s", what, k, -k * STEP_NS, fall,
               answered ? " answered" : "", data, verdict);
      if (verdict == "FAIL") faults++;
    end
  endtask

  // Cut a write of APPLY with START at every step and count the pulses of each in the core
  task automatic sweep_command();
    realtime offset;
    realtime fall;
    bit answered;
    logic [31:0] status;
    string verdict;
    wait_apply_done();
    apply_pulses = 0;
    start_pulses = 0;
    measure_response(ADDR_CMD, CMD_APPLY_START, "cmd", offset);
    wait_apply_done();
    $display("cut: cmd reference write raised %0d apply and %0d start pulses in the core", apply_pulses, start_pulses);
    if (apply_pulses != 1 || start_pulses != 1) fault("cmd reference write does not raise one pulse of each");
    for (int k = FIRST_STEP; k >= LAST_STEP; k--) begin
      wait_apply_done();
      apply_pulses = 0;
      start_pulses = 0;
      cut_write(ADDR_CMD, CMD_APPLY_START, offset, k, fall, answered);
      repeat (8) @(posedge clk);
      read_register(ADDR_STATUS, status);
      verdict = apply_pulses != start_pulses || apply_pulses > 1 ? "FAIL" :
                apply_pulses == 1 && k * STEP_NS <= CUT_NS ? "whole ok" :
                apply_pulses == 0 && k * STEP_NS >= DECIDED_NS ? "none ok" : "FAIL";
      $display("cut: cmd k %0d fall E%+.3f ns at %.3f ns%s apply %0d start %0d status %08h %s", k, -k * STEP_NS, fall,
               answered ? " answered" : "", apply_pulses, start_pulses, status, verdict);
      if (verdict == "FAIL") faults++;
    end
  endtask

  initial begin
    logic [31:0] id;

    // Reset both domains and release them mid-cycle
    $display("cut: both resets low for %0d core cycles", 2 * RESET_CYCLES);
    repeat (2 * RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (20) @(posedge axi_clk);
    read_register(ADDR_ID, id);
    $display("cut: ID reads %08h", id);
    if (id[31:8] !== 24'h504441) fault($sformatf("ID reads %08h", id));
    wait_apply_done();

    // Sweep the cuts
    // Old and new values differ in every bit of the field, so that a load of 0 or of a mix reads as neither.
    $display("cut: sweep begins, axi_rst_n falls from E%+.3f to E%+.3f ns in steps of %.3f ns", -FIRST_STEP * STEP_NS,
             -LAST_STEP * STEP_NS, STEP_NS);
    sweep_register(ADDR_NFRAMES, 32'd15, 32'd16, 32'd15, 32'd16, "nframes");
    sweep_register(ADDR_MATRIX_1_2, 32'h0001_5555, 32'h0002_AAAA, 32'h0001_5555, 32'hFFFE_AAAA, "matrix");
    sweep_command();

    $display("cut: done, %0d cuts, %0d faults", cuts, faults);
    $finish;
  end

endmodule
