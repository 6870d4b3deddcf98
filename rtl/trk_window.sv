// Tracker reference window

module trk_window (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              shift,
  input  logic [11:0]       ref_pixel,
  output logic [24:0][11:0] taps
);

  logic               gated_clk;
  logic [116:0][11:0] line_q;

  clock_gate u_gate (
    .clk    (clk),
    .en     (shift),
    .scan_en(scan_en),
    .gclk   (gated_clk)
  );

  // Shift the delay line, newest pixel at 0
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_q <= '0;
    end else begin
      line_q <= {line_q[115:0], ref_pixel};
    end
  end

  // Take shift (dx, dy) from reference pixel p + 28 dy + dx, which is 58 - 28 dy - dx behind the newest
  for (genvar dy = -2; dy <= 2; dy++) begin : g_row
    for (genvar dx = -2; dx <= 2; dx++) begin : g_col
      assign taps[5 * (dy + 2) + dx + 2] = line_q[58 - 28 * dy - dx];
    end
  end

endmodule
