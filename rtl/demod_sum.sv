// Stokes sum, rounding and output

module demod_sum #(
  parameter int LANES = 4,
  parameter int DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [LANES-1:0][41:0] product,
  input  logic                   value_valid,
  input  logic                   value_done,
  input  logic                   value_last,

  output logic                   fifo_pop,

  output logic                   stokes_valid,
  output logic                   stokes_last,
  output logic [31:0]            stokes_data,
  input  logic                   stokes_ready,

  output logic [7:0]             maps
);

  localparam int PTR_BITS   = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [PTR_BITS-1:0] LAST_SLOT = PTR_BITS'(DEPTH - 1);

  logic [43:0]            part_next;
  logic [43:0]            part_q;
  logic                   part_done_q;
  logic                   part_last_q;

  logic [43:0]            total;
  logic                   total_valid;
  logic                   total_last;
  logic                   round_up;
  logic [27:0]            rounded;

  logic [DEPTH-1:0][28:0] fifo_q;
  logic [PTR_BITS-1:0]    write_ptr_q;
  logic [PTR_BITS-1:0]    read_ptr_q;
  logic [COUNT_BITS-1:0]  count_q;
  logic [28:0]            head;
  logic                   pop;

  logic                   send_valid_q;
  logic                   send_last_q;
  logic [31:0]            send_data_q;
  logic                   spare_valid_q;
  logic                   spare_last_q;
  logic [31:0]            spare_data_q;
  logic                   transfer;
  logic [7:0]             maps_q;

  // Add the lane products
  always_comb begin
    part_next = '0;
    for (int l = 0; l < LANES; l++) begin
      part_next = part_next + {{2{product[l][41]}}, product[l]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_done_q <= 1'b0;
      part_last_q <= 1'b0;
    end else begin
      part_done_q <= value_valid && value_done;
      part_last_q <= value_last;
    end
  end

  always_ff @(posedge clk) begin
    if (value_valid) begin
      part_q <= part_next;
    end
  end

  // Join the two halves of a value when two lanes share it
  if (LANES == 2) begin : gen_halves
    logic [43:0] half_q;
    logic [43:0] sum_q;
    logic        part_half_q;
    logic        sum_valid_q;
    logic        sum_last_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        part_half_q <= 1'b0;
        sum_valid_q <= 1'b0;
        sum_last_q  <= 1'b0;
      end else begin
        part_half_q <= value_valid && !value_done;
        sum_valid_q <= part_done_q;
        sum_last_q  <= part_last_q;
      end
    end

    always_ff @(posedge clk) begin
      if (part_half_q) begin
        half_q <= part_q;
      end
      if (part_done_q) begin
        sum_q <= half_q + part_q;
      end
    end

    assign total       = sum_q;
    assign total_valid = sum_valid_q;
    assign total_last  = sum_last_q;
  end else begin : gen_whole
    assign total       = part_q;
    assign total_valid = part_done_q;
    assign total_last  = part_last_q;
  end

  // Round half to even at bit 16, which is adding 2^15 - 1 plus bit 16
  assign round_up = total[15] & ((|total[14:0]) | total[16]);
  assign rounded  = total[43:16] + {27'd0, round_up};

  // Write the FIFO, which credit keeps from overflowing
  always_ff @(posedge clk) begin
    if (total_valid) begin
      fifo_q[write_ptr_q] <= {total_last, rounded};
    end
  end

  assign head = fifo_q[read_ptr_q];
  assign pop  = (count_q != '0) && !spare_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
    end else begin
      if (total_valid) begin
        write_ptr_q <= (write_ptr_q == LAST_SLOT) ? '0 : write_ptr_q + 1'b1;
      end
      if (pop) begin
        read_ptr_q <= (read_ptr_q == LAST_SLOT) ? '0 : read_ptr_q + 1'b1;
      end
      count_q <= count_q + COUNT_BITS'(total_valid) - COUNT_BITS'(pop);
    end
  end

  // Advance the output stage on ready alone
  assign transfer = send_valid_q && stokes_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_valid_q  <= 1'b0;
      send_last_q   <= 1'b0;
      send_data_q   <= 32'd0;
      spare_valid_q <= 1'b0;
      spare_last_q  <= 1'b0;
      spare_data_q  <= 32'd0;
    end else if (transfer) begin
      if (spare_valid_q) begin
        send_last_q   <= spare_last_q;
        send_data_q   <= spare_data_q;
        spare_valid_q <= 1'b0;
      end else if (pop) begin
        send_last_q <= head[28];
        send_data_q <= {{4{head[27]}}, head[27:0]};
      end else begin
        send_valid_q <= 1'b0;
      end
    end else if (pop) begin
      if (send_valid_q) begin
        spare_valid_q <= 1'b1;
        spare_last_q  <= head[28];
        spare_data_q  <= {{4{head[27]}}, head[27:0]};
      end else begin
        send_valid_q <= 1'b1;
        send_last_q  <= head[28];
        send_data_q  <= {{4{head[27]}}, head[27:0]};
      end
    end
  end

  // Count maps sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      maps_q <= 8'd0;
    end else if (transfer && send_last_q) begin
      maps_q <= maps_q + 8'd1;
    end
  end

  assign fifo_pop     = pop;
  assign stokes_valid = send_valid_q;
  assign stokes_last  = send_last_q;
  assign stokes_data  = send_data_q;
  assign maps         = maps_q;

endmodule
