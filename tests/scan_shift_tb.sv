// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;
  localparam int WALK_BITS = 16;
  localparam int WALK_AT = 8;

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
  logic stokes_ready = 1'b0;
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
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  pda_top dut (.*);

  int length [CHAINS];
  bit invert [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  string first_seen [CHAINS];

  // Give bit k of a chain's stream: 0011 repeated over the chain's length, then a lone one among zeros
  function automatic logic stream_bit(int chain, int k);
    if (k < 0) begin
      return 1'bx;
    end
    if (k < length[chain]) begin
      return logic'((k % 4) >= 2);
    end
    return logic'(k == length[chain] + WALK_AT);
  endfunction

  // Run both clocks in phase
  always #(PERIOD_NS / 2) begin
    clk = ~clk;
    axi_clk = ~axi_clk;
  end

  initial begin
    string chains_file;
    int chains;
    int index;
    int chain_length;
    int inverted;
    int longest;
    int failed;
    string broken;

    // Read the chain lengths traced from the layout, a line of index, length and polarity each
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $fatal(1, "scan: no +chains file");
    end
    chains = $fopen(chains_file, "r");
    if (chains == 0) begin
      $fatal(1, "scan: cannot read %s", chains_file);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
    while ($fscanf(chains, "%d %d %d", index, chain_length, inverted) == 3) begin
      if (index >= 0 && index < CHAINS) begin
        length[index] = chain_length;
        invert[index] = inverted != 0;
      end
    end
    $fclose(chains);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("SCAN FAIL: chain %0d was not traced", chain);
        $fatal(1, "scan: chain %0d has no length", chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    $display("scan: shift mode, %0.1f ns on clk and axi_clk, scan_en and scan_mode high, resets inactive", PERIOD_NS);

    // Shift, driving each input half a period ahead of its edge
    // After shift k, scan_out of a chain of length L shows the bit that entered at shift k - L.
    for (int k = 0; k < 2 * longest + WALK_BITS; k++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = k < length[chain] + WALK_BITS ? stream_bit(chain, k) : 1'b0;
      end
      @(posedge clk);
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        logic expected;
        entered = k + 1 - length[chain];
        if (entered < 0 || entered >= length[chain] + WALK_BITS) begin
          continue;
        end
        expected = stream_bit(chain, entered) ^ invert[chain];
        if (scan_out[chain] !== expected) begin
          if (wrong[chain] == 0) begin
            first_wrong[chain] = k + 1;
            first_seen[chain] = $sformatf("%b for %b", scan_out[chain], expected);
          end
          wrong[chain]++;
        end
      end
      if ((k + 1) % 500 == 0) begin
        $display("scan: %0d shifts", k + 1);
      end
    end

    // Report each chain
    failed = 0;
    broken = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0) begin
        $display("scan: chain %0d, %0d flops, %0d bits out after exactly %0d shifts: PASS", chain, length[chain],
                 length[chain] + WALK_BITS, length[chain]);
      end else begin
        $display("scan: chain %0d, %0d flops: FAIL, %0d of %0d bits wrong, the first after shift %0d (%s)", chain,
                 length[chain], wrong[chain], length[chain] + WALK_BITS, first_wrong[chain], first_seen[chain]);
        failed++;
        broken = {broken, $sformatf(" %0d", chain)};
      end
    end
    if (failed > 0) begin
      $display("SCAN FAIL: broken chains%s", broken);
      $fatal(1, "scan: %0d chains broken", failed);
    end
    $display("SCAN PASS: %0d chains flushed", CHAINS);
    $finish;
  end

endmodule
