// Binning adder and line buffer

module bin_accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bin_valid,
  input  logic [11:0] pixel_data,
  input  logic [9:0]  pixel_col,
  input  logic [9:0]  pixel_row,
  input  logic [1:0]  bin_state,
  input  logic        bin_first,

  output logic        busy,
  output logic        total_valid,
  output logic [19:0] total,
  output logic [5:0]  total_col,
  output logic [5:0]  total_row,
  output logic [1:0]  total_state,
  output logic        total_first
);

  localparam int ENTRIES = 64;

  logic        pixel_valid_q;
  logic [11:0] pixel_data_q;
  logic [9:0]  pixel_col_q;
  logic [9:0]  pixel_row_q;
  logic [1:0]  pixel_state_q;
  logic        pixel_first_q;

  logic [15:0] row_sum_q;
  logic [15:0] row_sum_next;
  logic        segment_done;

  logic        segment_valid_q;
  logic [15:0] segment_sum_q;
  logic [5:0]  segment_col_q;
  logic [3:0]  segment_line_q;
  logic [5:0]  segment_row_q;
  logic [1:0]  segment_state_q;
  logic        segment_first_q;

  logic        update_valid_q;
  logic [19:0] update_old_q;
  logic [15:0] update_sum_q;
  logic [5:0]  update_col_q;
  logic [3:0]  update_line_q;
  logic [5:0]  update_row_q;
  logic [1:0]  update_state_q;
  logic        update_first_q;
  logic [19:0] update_total;
  logic        update_write;

  logic [19:0] line_buffer [ENTRIES];

  logic        total_valid_q;
  logic [19:0] total_q;
  logic [5:0]  total_col_q;
  logic [5:0]  total_row_q;
  logic [1:0]  total_state_q;
  logic        total_first_q;

  // Register the binned pixel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid_q <= 1'b0;
      pixel_data_q  <= 12'd0;
      pixel_col_q   <= 10'd0;
      pixel_row_q   <= 10'd0;
      pixel_state_q <= 2'd0;
      pixel_first_q <= 1'b0;
    end else begin
      pixel_valid_q <= bin_valid;
      pixel_data_q  <= pixel_data;
      pixel_col_q   <= pixel_col;
      pixel_row_q   <= pixel_row;
      pixel_state_q <= bin_state;
      pixel_first_q <= bin_first;
    end
  end

  // Add 16 pixels of a row
  assign row_sum_next = ((pixel_col_q[3:0] == 4'd0) ? 16'd0 : row_sum_q) + {4'd0, pixel_data_q};
  assign segment_done = pixel_valid_q & (pixel_col_q[3:0] == 4'd15);

  always_ff @(posedge clk) begin
    if (pixel_valid_q) begin
      row_sum_q <= row_sum_next;
    end
  end

  // Hand the row segment to the line buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_valid_q <= 1'b0;
    end else begin
      segment_valid_q <= segment_done;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_done) begin
      segment_sum_q   <= row_sum_next;
      segment_col_q   <= pixel_col_q[9:4];
      segment_line_q  <= pixel_row_q[3:0];
      segment_row_q   <= pixel_row_q[9:4];
      segment_state_q <= pixel_state_q;
      segment_first_q <= pixel_first_q;
    end
  end

  // Read the partial bin sum, or start at zero on the first row of a bin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid_q <= 1'b0;
    end else begin
      update_valid_q <= segment_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_valid_q) begin
      update_old_q   <= (segment_line_q == 4'd0) ? 20'd0 : line_buffer[segment_col_q];
      update_sum_q   <= segment_sum_q;
      update_col_q   <= segment_col_q;
      update_line_q  <= segment_line_q;
      update_row_q   <= segment_row_q;
      update_state_q <= segment_state_q;
      update_first_q <= segment_first_q;
    end
  end

  // Add the segment and write back, except on the last row of a bin
  assign update_total = update_old_q + {4'd0, update_sum_q};
  assign update_write = update_valid_q & (update_line_q != 4'd15);

  // Gate each entry's clock so that only the written entry toggles
  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
    logic        entry_clk;
    logic [19:0] entry_q;

    clock_gate u_gate (
      .clk    (clk),
      .en     (update_write && update_col_q == 6'(e)),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= update_total;
    end

    assign line_buffer[e] = entry_q;
  end

  // Send the bin total on the last row of a bin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid_q <= 1'b0;
    end else begin
      total_valid_q <= update_valid_q & (update_line_q == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid_q) begin
      total_q       <= update_total;
      total_col_q   <= update_col_q;
      total_row_q   <= update_row_q;
      total_state_q <= update_state_q;
      total_first_q <= update_first_q;
    end
  end

  assign busy        = pixel_valid_q | segment_valid_q | update_valid_q | total_valid_q;
  assign total_valid = total_valid_q;
  assign total       = total_q;
  assign total_col   = total_col_q;
  assign total_row   = total_row_q;
  assign total_state = total_state_q;
  assign total_first = total_first_q;

endmodule
