// Tracker difference accumulator

module trk_pe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] live,
  input  logic [11:0] tap,
  input  logic        accumulate,
  input  logic        restart,
  output logic [21:0] sad
);

  logic [21:0] acc_q;
  logic [12:0] difference;
  logic        negative;
  logic [11:0] inverted;
  logic [21:0] base;

  // Add the absolute difference as its ones' complement plus a carry in
  assign difference = {1'b0, live} - {1'b0, tap};
  assign negative   = difference[12];
  assign inverted   = difference[11:0] ^ {12{negative}};
  assign base       = restart ? 22'd0 : acc_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_q <= 22'd0;
    end else if (accumulate) begin
      acc_q <= base + {10'd0, inverted} + {21'd0, negative};
    end
  end

  assign sad = acc_q;

endmodule
