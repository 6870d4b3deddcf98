// Unknown control outputs after reset

`timescale 1ns/1ps

module reset_x_tb #(
  parameter int LANES = 2
);

  localparam real PERIOD_NS = 11.43;
  localparam real AXI_LAG_NS = 0.2;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int OUTPUTS = 9;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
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

  pda_top #(.LANES(LANES)) dut (.*);

  // Run the core clock and its divide-by-two, which lags at the ports
  initial begin
    forever begin
      #(PERIOD_NS / 2.0) clk = 1'b1;
      #(AXI_LAG_NS) axi_clk = ~axi_clk;
      #(PERIOD_NS / 2.0 - AXI_LAG_NS) clk = 1'b0;
    end
  end

  // Sample the control outputs in the middle of every core cycle
  string names [OUTPUTS] = '{"pix_ready", "stokes_valid", "stokes_last", "mir_valid", "s_axi_awready",
                             "s_axi_wready", "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid"};
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  int cycle = 0;
  int samples = 0;
  bit sampling = 1'b0;
  string phase = "reset";

  always @(negedge clk) begin
    logic [OUTPUTS-1:0] value;
    cycle++;
    if (sampling) begin
      value = {s_axi_rvalid, s_axi_bvalid, s_axi_arready, s_axi_wready, s_axi_awready, mir_valid, stokes_last,
               stokes_valid, pix_ready};
      samples++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(value[i])) begin
          if (unknown[i] == 0) begin
            first_unknown[i] = cycle;
            $display("x_check: %s is %b in cycle %0d (%s)", names[i], value[i], cycle, phase);
          end
          unknown[i]++;
        end
      end
    end
  end

  // Write one register and take the response at once
  task automatic axi_write(logic [7:0] address, logic [31:0] data);
    int waited;
    @(posedge axi_clk);
    #1;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    waited = 0;
    while ((s_axi_awvalid || s_axi_wvalid) && waited < 50) begin
      @(posedge axi_clk);
      if (s_axi_awready === 1'b1) begin
        s_axi_awvalid <= 1'b0;
      end
      if (s_axi_wready === 1'b1) begin
        s_axi_wvalid <= 1'b0;
      end
      #1;
      waited++;
    end
    while (s_axi_bvalid !== 1'b1 && waited < 50) begin
      @(posedge axi_clk);
      #1;
      waited++;
    end
    @(posedge axi_clk);
    #1;
    s_axi_bready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    $display("x_check: write of %08h to %02h answered %b after %0d AXI cycles", data, address, s_axi_bresp, waited);
  endtask

  // Read one register
  task automatic axi_read(logic [7:0] address);
    int waited;
    @(posedge axi_clk);
    #1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    waited = 0;
    while (s_axi_arvalid && waited < 50) begin
      @(posedge axi_clk);
      if (s_axi_arready === 1'b1) begin
        s_axi_arvalid <= 1'b0;
      end
      #1;
      waited++;
    end
    while (s_axi_rvalid !== 1'b1 && waited < 50) begin
      @(posedge axi_clk);
      #1;
      waited++;
    end
    $display("x_check: read of %02h gave %08h after %0d AXI cycles", address, s_axi_rdata, waited);
    @(posedge axi_clk);
    #1;
    s_axi_rready = 1'b0;
    s_axi_arvalid = 1'b0;
  endtask

  // Send a short burst of detector pixels from the start of a frame
  task automatic detector_burst(int pixels);
    for (int i = 0; i < pixels; i++) begin
      @(posedge clk);
      #1;
      pix_valid = 1'b1;
      pix_sof = i == 0;
      pix_state = 2'd1;
      pix_data = 12'(i * 37);
    end
    @(posedge clk);
    #1;
    pix_valid = 1'b0;
    pix_sof = 1'b0;
  endtask

  // Send a few camera rows from the start of a frame
  task automatic camera_rows(int rows, int columns);
    for (int row = 0; row < rows; row++) begin
      for (int column = 0; column < columns; column++) begin
        @(posedge clk);
        #1;
        trk_valid = 1'b1;
        trk_sof = row == 0 && column == 0;
        trk_eol = column == columns - 1;
        trk_data = 12'(row * 64 + column);
      end
      @(posedge clk);
      #1;
      trk_valid = 1'b0;
      trk_sof = 1'b0;
      trk_eol = 1'b0;
    end
  endtask

  initial begin
    int failed;

    // Assert both resets with every flop unknown
    $display("x_check: both resets low for %0d cycles", 2 * RESET_CYCLES);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (2) @(posedge clk);
    sampling = 1'b1;
    repeat (2 * RESET_CYCLES) @(posedge clk);
    #1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    // Hold the inputs idle
    phase = "idle";
    $display("x_check: resets released, %0d idle cycles", IDLE_CYCLES);
    repeat (IDLE_CYCLES) @(posedge clk);

    // Send a little traffic to every port
    phase = "traffic";
    $display("x_check: register accesses, pixels and camera rows");
    axi_read(8'h00);
    axi_write(8'h10, 32'd1);
    axi_write(8'h14, {6'd0, 10'd4, 6'd0, 10'd4});
    axi_read(8'h08);
    axi_write(8'h04, 32'd1);
    fork
      detector_burst(64);
      camera_rows(4, 40);
      repeat (40) @(posedge clk) stokes_ready <= ~stokes_ready;
    join
    axi_read(8'h08);
    axi_read(8'h20);
    stokes_ready = 1'b1;

    // Hold the inputs idle again
    phase = "idle after traffic";
    repeat (IDLE_CYCLES / 3) @(posedge clk);
    sampling = 1'b0;

    // Report each output
    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] == 0) begin
        $display("x_check: %s known in all %0d samples: PASS", names[i], samples);
      end else begin
        $display("x_check: %s FAIL, unknown in %0d of %0d samples, first in cycle %0d", names[i], unknown[i],
                 samples, first_unknown[i]);
        failed++;
      end
    end
    if (failed > 0) begin
      $display("X CHECK FAIL: %0d control outputs unknown", failed);
      $fatal(1, "x_check: %0d control outputs unknown", failed);
    end
    $display("X CHECK PASS: %0d control outputs known over %0d cycles", OUTPUTS, samples);
    $finish;
  end

endmodule
