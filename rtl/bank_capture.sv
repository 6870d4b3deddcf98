// Bank read capture row

module bank_capture (
  input  logic        clk,
  input  logic [47:0] rdata,
  output logic [47:0] cap
);

  logic [47:0] cap_q;

  // Take the read data with nothing in front of the flops, because it
  // arrives late in the cycle
  always_ff @(posedge clk) begin
    cap_q <= rdata;
  end

  assign cap = cap_q;

endmodule
