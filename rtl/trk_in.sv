// Tracker camera input

module trk_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        trk_valid,
  input  logic        trk_sof,
  input  logic        trk_eol,
  input  logic [11:0] trk_data,
  input  logic [9:0]  cfg_col,
  input  logic [9:0]  cfg_row,
  output logic [11:0] pixel,
  output logic        frame_start,
  output logic        location_change,
  output logic        region_pixel,
  output logic        patch_pixel,
  output logic        patch_first,
  output logic [4:0]  region_x,
  output logic [4:0]  region_y,
  output logic        patch_last,
  output logic        region_last,
  output logic        patch_whole,
  output logic        region_whole
);

  // Region coordinates saturate here, so long rows never wrap back into the region
  localparam logic signed [10:0] FAR = 11'sd1023;

  logic               valid_q;
  logic               sof_q;
  logic               eol_q;
  logic [11:0]        data_q;

  logic [9:0]         location_col_q;
  logic [9:0]         location_row_q;
  logic signed [10:0] next_x_q;
  logic signed [10:0] next_y_q;
  logic [9:0]         count_q;
  logic               patch_seen_q;

  logic [9:0]         origin_col;
  logic signed [10:0] row_x;
  logic signed [10:0] current_x;
  logic signed [10:0] current_y;
  logic [9:0]         count_now;
  logic               in_region;
  logic               in_patch;

  function automatic logic in_range(input logic signed [10:0] value,
                                    input logic signed [10:0] low,
                                    input logic signed [10:0] high);
    in_range = (value >= low) && (value <= high);
  endfunction

  function automatic logic signed [10:0] step(input logic signed [10:0] value);
    step = (value == FAR) ? value : value + 11'sd1;
  endfunction

  // Capture the camera pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      sof_q   <= 1'b0;
      eol_q   <= 1'b0;
      data_q  <= 12'd0;
    end else begin
      valid_q <= trk_valid;
      sof_q   <= trk_sof;
      eol_q   <= trk_eol;
      data_q  <= trk_data;
    end
  end

  assign frame_start = valid_q & sof_q;
  assign pixel       = data_q;

  // Locate the pixel in the region, taking a new location at the frame's first pixel
  assign origin_col = frame_start ? cfg_col : location_col_q;
  assign row_x      = 11'sd2 - $signed({1'b0, origin_col});
  assign current_x  = frame_start ? row_x : next_x_q;
  assign current_y  = frame_start ? 11'sd2 - $signed({1'b0, cfg_row}) : next_y_q;

  assign in_region = in_range(current_x, 11'sd0, 11'sd27) & in_range(current_y, 11'sd0, 11'sd27);
  assign in_patch  = in_range(current_x, 11'sd2, 11'sd25) & in_range(current_y, 11'sd2, 11'sd25);

  assign region_pixel = valid_q & in_region;
  assign patch_pixel  = valid_q & in_patch;
  assign patch_first  = patch_pixel & (frame_start | ~patch_seen_q);
  assign region_x     = current_x[4:0];
  assign region_y     = current_y[4:0];
  assign patch_last   = valid_q & (current_x == 11'sd25) & (current_y == 11'sd25);
  assign region_last  = valid_q & (current_x == 11'sd27) & (current_y == 11'sd27);

  // Count region pixels since the frame start
  assign count_now    = frame_start ? 10'd0 : count_q;
  assign patch_whole  = count_now == 10'd725;
  assign region_whole = count_now == 10'd783;

  assign location_change = frame_start & ((cfg_col != location_col_q) | (cfg_row != location_row_q));

  // Advance to the next pixel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      location_col_q <= 10'd2;
      location_row_q <= 10'd2;
      next_x_q       <= FAR;
      next_y_q       <= FAR;
      count_q        <= 10'd0;
      patch_seen_q   <= 1'b0;
    end else if (valid_q) begin
      if (frame_start) begin
        location_col_q <= cfg_col;
        location_row_q <= cfg_row;
      end
      next_x_q     <= eol_q ? row_x : step(current_x);
      next_y_q     <= eol_q ? step(current_y) : current_y;
      count_q      <= count_now + {9'd0, in_region};
      patch_seen_q <= (patch_seen_q & ~frame_start) | in_patch;
    end
  end

endmodule
