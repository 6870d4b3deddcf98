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

  logic [32:0]              low_next;
  logic signed [32:0]       high_next;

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

  // Form the product of the sum with the low and high coefficient halves
  assign low_next  = {9'd0, op_sum_q} * {24'd0, op_coef_q[8:0]};
  assign high_next = $signed({9'd0, op_sum_q}) * $signed({{24{op_coef_q[17]}}, op_coef_q[17:9]});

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
