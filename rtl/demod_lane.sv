// Demodulation lane

module demod_lane #(
  parameter int SOURCES = 1,
  localparam int STEP_BITS = (SOURCES == 2) ? 4 : 3,
  localparam int COEFS = 4 * SOURCES
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    coef_load,
  input  logic [COEFS*18-1:0]     cfg_coef,

  input  logic                    active,
  input  logic [STEP_BITS-1:0]    step,
  input  logic [SOURCES*48-1:0]   word,
  output logic [41:0]             product
);

  localparam int HALF_BITS = $clog2(2 * SOURCES);
  localparam int COEF_BITS = $clog2(COEFS);

  logic                     coef_clk;
  logic                     pipe_clk;
  logic [COEFS-1:0][17:0]   coef_q;

  logic [HALF_BITS-1:0]     half_index;
  logic [COEF_BITS-1:0]     coef_index;
  logic [2*SOURCES-1:0][23:0] halves;

  logic [23:0]              op_sum_q;
  logic [17:0]              op_coef_q;
  logic [32:0]              stage1_low_q;
  logic [32:0]              stage1_high_q;
  logic [41:0]              prod_q;

  logic [8:0][32:0]         low_rows;
  logic [8:0][32:0]         high_rows;
  logic [32:0]              low_save;
  logic [32:0]              low_carry;
  logic [32:0]              high_save;
  logic [32:0]              high_carry;
  logic [32:0]              low_next;
  logic [32:0]              high_next;

  // Decode the step into a bank sum half and a coefficient
  if (SOURCES == 2) begin : gen_two_sources
    assign half_index = {step[0], step[3]};
    assign coef_index = {step[0], step[2:1]};
  end else begin : gen_one_source
    assign half_index = step[2];
    assign coef_index = step[1:0];
  end

  assign halves = word;

  // Matrix shadow
  // Keep the clock running during reset, so that a reset held from power-up still clears the copy.
  clock_gate u_coef_gate (
    .clk    (clk),
    .en     (coef_load | ~rst_n),
    .scan_en(scan_en),
    .gclk   (coef_clk)
  );

  always_ff @(posedge coef_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_q <= '0;
    end else begin
      coef_q <= cfg_coef;
    end
  end

  // Clock the pipeline only while values pass through
  clock_gate u_pipe_gate (
    .clk    (clk),
    .en     (active),
    .scan_en(scan_en),
    .gclk   (pipe_clk)
  );

  // Select operands
  always_ff @(posedge pipe_clk) begin
    op_sum_q  <= halves[half_index];
    op_coef_q <= coef_q[coef_index];
  end

  // Form the partial products of the low and high coefficient halves
  // The high half is signed, so its top row has the weight -256: it is inverted, and the 1 that completes
  // the negation goes into bit 0 of row 1, which the shift leaves free.
  always_comb begin
    for (int row = 0; row < 9; row++) begin
      low_rows[row]  = op_coef_q[row] ? 33'(33'(op_sum_q) << row) : 33'd0;
      high_rows[row] = op_coef_q[9+row] ? 33'(33'(op_sum_q) << row) : 33'd0;
    end
    high_rows[8]    = ~high_rows[8];
    high_rows[1][0] = 1'b1;
  end

  // Reduce the rows to a sum and a carry word
  // The carry-save array is written out in full adders, so that synthesis keeps its form and the equivalence
  // check can match it gate for gate; a product written with * is recoded in radix 4 and cannot be proved.
  always_comb begin
    low_save   = low_rows[0];
    low_carry  = low_rows[1];
    high_save  = high_rows[0];
    high_carry = high_rows[1];
    for (int row = 2; row < 9; row++) begin
      {low_save, low_carry} = {low_save ^ low_carry ^ low_rows[row],
                               ((low_save & low_carry) | (low_save & low_rows[row]) | (low_carry & low_rows[row])) << 1};
      {high_save, high_carry} = {high_save ^ high_carry ^ high_rows[row],
                                 ((high_save & high_carry) | (high_save & high_rows[row]) | (high_carry & high_rows[row])) << 1};
    end
  end

  // Add the sum and carry words
  assign low_next  = low_save + low_carry;
  assign high_next = high_save + high_carry;

  always_ff @(posedge pipe_clk) begin
    stage1_low_q  <= low_next;
    stage1_high_q <= high_next;
  end

  // Join the halves
  always_ff @(posedge pipe_clk) begin
    prod_q <= {stage1_high_q, 9'd0} + {9'd0, stage1_low_q};
  end

  assign product = prod_q;

endmodule
