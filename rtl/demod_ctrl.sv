// Demodulation sequencer

module demod_ctrl #(
  parameter int LANES = 4,
  parameter int DEPTH = 16,
  localparam int STEPS = 32 / LANES,
  localparam int STEP_BITS = $clog2(STEPS)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 map_start,
  input  logic                 hold,
  input  logic                 binning_busy,
  input  logic                 fifo_pop,

  input  logic                 matrix_req,
  output logic                 matrix_load,
  output logic                 matrix_done,

  output logic                 read_en,
  output logic [10:0]          read_addr,
  output logic                 reads_done,

  output logic [STEP_BITS-1:0] step,
  output logic                 lane_active,

  output logic                 value_valid,
  output logic                 value_done,
  output logic                 value_last
);

  localparam int CREDIT_BITS = $clog2(DEPTH + 1);
  localparam logic [CREDIT_BITS-1:0] WORD_VALUES = CREDIT_BITS'(8);
  localparam logic [STEP_BITS-1:0] LAST_STEP = STEP_BITS'(STEPS - 1);

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] DRAIN = 2'd1;
  localparam logic [1:0] READ  = 2'd2;

  logic [1:0]             phase_q;
  logic [10:0]            address_q;
  logic [STEP_BITS-1:0]   pace_q;
  logic [CREDIT_BITS-1:0] credit_q;
  logic                   issue;
  logic                   final_read;

  logic                   read_en_q;
  logic [10:0]            read_addr_q;
  logic                   read_last_q;
  logic                   data_valid_q;
  logic                   data_last_q;

  logic                   step_valid_q;
  logic [STEP_BITS-1:0]   step_q;
  logic                   step_last_q;

  logic                   op_valid_q;
  logic                   op_last_q;
  logic                   stage1_valid_q;
  logic                   stage1_last_q;
  logic                   prod_valid_q;
  logic                   prod_last_q;

  logic                   busy;
  logic                   matrix_pending_q;
  logic                   matrix_wanted;
  logic                   matrix_done_q;

  // Issue a read when the lanes are free and the FIFO has room for its eight values
  assign issue      = (phase_q == READ) && (pace_q == '0) && (credit_q >= WORD_VALUES);
  assign final_read = issue && (address_q == 11'h7FF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q   <= IDLE;
      address_q <= 11'd0;
    end else begin
      case (phase_q)
        IDLE: begin
          if (map_start) begin
            phase_q <= DRAIN;
          end
        end
        DRAIN: begin
          address_q <= 11'd0;
          if (!binning_busy) begin
            phase_q <= READ;
          end
        end
        default: begin
          if (issue) begin
            address_q <= address_q + 11'd1;
          end
          if (final_read) begin
            phase_q <= IDLE;
          end
        end
      endcase
    end
  end

  // Space reads one word's steps apart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pace_q <= '0;
    end else if (issue) begin
      pace_q <= LAST_STEP;
    end else if (pace_q != '0) begin
      pace_q <= pace_q - 1'b1;
    end
  end

  // Take eight credits per read and return one per FIFO pop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= CREDIT_BITS'(DEPTH);
    end else begin
      credit_q <= credit_q - (issue ? WORD_VALUES : '0) + CREDIT_BITS'(fifo_pop);
    end
  end

  // Register the read and follow it to the capture rows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en_q    <= 1'b0;
      read_addr_q  <= 11'd0;
      read_last_q  <= 1'b0;
      data_valid_q <= 1'b0;
      data_last_q  <= 1'b0;
    end else begin
      read_en_q    <= issue;
      read_last_q  <= final_read;
      data_valid_q <= read_en_q;
      data_last_q  <= read_last_q;
      if (issue) begin
        read_addr_q <= address_q;
      end
    end
  end

  // Step through the word's values while the capture rows hold it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid_q <= 1'b0;
      step_q       <= '0;
      step_last_q  <= 1'b0;
    end else if (data_valid_q) begin
      step_valid_q <= 1'b1;
      step_q       <= '0;
      step_last_q  <= data_last_q;
    end else if (step_valid_q) begin
      step_valid_q <= step_q != LAST_STEP;
      step_q       <= step_q + 1'b1;
    end
  end

  // Carry each value's tags beside the lane pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid_q     <= 1'b0;
      op_last_q      <= 1'b0;
      stage1_valid_q <= 1'b0;
      stage1_last_q  <= 1'b0;
      prod_valid_q   <= 1'b0;
      prod_last_q    <= 1'b0;
    end else begin
      op_valid_q     <= step_valid_q;
      op_last_q      <= step_valid_q && step_last_q && (step_q == LAST_STEP);
      stage1_valid_q <= op_valid_q;
      stage1_last_q  <= op_last_q;
      prod_valid_q   <= stage1_valid_q;
      prod_last_q    <= stage1_last_q;
    end
  end

  // Mark the second half of each value when two lanes share it
  if (LANES == 2) begin : gen_halves
    logic op_done_q;
    logic stage1_done_q;
    logic prod_done_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        op_done_q     <= 1'b0;
        stage1_done_q <= 1'b0;
        prod_done_q   <= 1'b0;
      end else begin
        op_done_q     <= step_q[0];
        stage1_done_q <= op_done_q;
        prod_done_q   <= stage1_done_q;
      end
    end

    assign value_done = prod_done_q;
  end else begin : gen_whole
    assign value_done = 1'b1;
  end

  // Defer a matrix load while a map is read or a value still needs it
  assign busy = hold || (phase_q != IDLE) || read_en_q || data_valid_q || step_valid_q
             || op_valid_q || stage1_valid_q || prod_valid_q;
  assign matrix_wanted = matrix_req || matrix_pending_q;
  assign matrix_load   = matrix_wanted && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      matrix_pending_q <= 1'b0;
      matrix_done_q    <= 1'b0;
    end else begin
      matrix_pending_q <= matrix_wanted && busy;
      matrix_done_q    <= matrix_load;
    end
  end

  assign matrix_done = matrix_done_q;
  assign read_en     = read_en_q;
  assign read_addr   = read_addr_q;
  assign reads_done  = read_last_q;
  assign step        = step_q;
  assign lane_active = step_valid_q || op_valid_q || stage1_valid_q;
  assign value_valid = prod_valid_q;
  assign value_last  = prod_last_q;

endmodule
