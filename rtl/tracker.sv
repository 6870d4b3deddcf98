// Correlation tracker

module tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        trk_valid,
  input  logic        trk_sof,
  input  logic        trk_eol,
  input  logic [11:0] trk_data,
  output logic        mir_valid,
  output logic [6:0]  mir_x,
  output logic [6:0]  mir_y,
  input  logic [9:0]  cfg_col,
  input  logic [9:0]  cfg_row,
  input  logic        cmd_swap,
  output logic        live_sel,
  output logic        live_complete,
  output logic        spare_complete,
  output logic        swap_pending,
  output logic [21:0] result,
  output logic        ev_region_cut,
  output logic        ev_swap_refused
);

  logic [11:0]       pixel;
  logic              frame_start;
  logic              location_change;
  logic              region_pixel;
  logic              patch_pixel;
  logic              patch_first;
  logic [4:0]        region_x;
  logic [4:0]        region_y;
  logic              patch_last;
  logic              region_last;
  logic              patch_whole;
  logic              region_whole;
  logic              shift;
  logic [11:0]       ref_pixel;
  logic [24:0][11:0] taps;
  logic [24:0][21:0] sads;
  logic              min_valid;
  logic              min_send;
  logic [2:0]        min_col;
  logic [2:0]        min_row;

  trk_in u_in (
    .clk            (clk),
    .rst_n          (rst_n),
    .trk_valid      (trk_valid),
    .trk_sof        (trk_sof),
    .trk_eol        (trk_eol),
    .trk_data       (trk_data),
    .cfg_col        (cfg_col),
    .cfg_row        (cfg_row),
    .pixel          (pixel),
    .frame_start    (frame_start),
    .location_change(location_change),
    .region_pixel   (region_pixel),
    .patch_pixel    (patch_pixel),
    .patch_first    (patch_first),
    .region_x       (region_x),
    .region_y       (region_y),
    .patch_last     (patch_last),
    .region_last    (region_last),
    .patch_whole    (patch_whole),
    .region_whole   (region_whole)
  );

  trk_ref u_ref (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .pixel          (pixel),
    .frame_start    (frame_start),
    .location_change(location_change),
    .region_pixel   (region_pixel),
    .region_x       (region_x),
    .region_y       (region_y),
    .region_last    (region_last),
    .region_whole   (region_whole),
    .cmd_swap       (cmd_swap),
    .shift          (shift),
    .ref_pixel      (ref_pixel),
    .live_sel       (live_sel),
    .live_complete  (live_complete),
    .spare_complete (spare_complete),
    .swap_pending   (swap_pending),
    .ev_region_cut  (ev_region_cut),
    .ev_swap_refused(ev_swap_refused)
  );

  trk_window u_window (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .shift    (shift),
    .ref_pixel(ref_pixel),
    .taps     (taps)
  );

  // One accumulator per shift, u_pe_k at k = 5 (dy + 2) + dx + 2
  // Shift row dy = -2
  trk_pe u_pe_0  (.clk(clk), .rst_n(rst_n), .live(pixel), .tap(taps[0]),  .accumulate(patch_pixel), .restart(patch_first), .sad(sads[0]));
  trk_pe u_pe_1  (.clk(clk), .rst_n(rst_n), .live(pixel), .tap(taps[1]),  .accumulate(patch_pixel), .restart(patch_first), .sad(sads[1]));
  trk_pe u_pe_2  (.clk(clk), .rst_n(rst_n), .live(pixel), .tap(taps[2]),  .accumulate(patch_pixel), .restart(patch_first), .sad(sads[2]));
  trk_pe u_pe_3  (.clk(clk), .rst_n(rst_n), .live(pixel), .tap(taps[3]),  .accumulate(patch_pixel), .restart(patch_first), .sad(sads[3]));
  trk_pe u_pe_4  (.clk(clk), .rst_n(rst_n), .live(pixel), .tap(taps[4]),  .accumulate(patch_pixel), .restart(patch_first), .sad(sads[4]));

  // Shift row dy = -1
  trk_pe u_pe_5  (.clk(clk), .rst_n(rst_n), .live(pixel), .tap(taps[5]),  .accumulate(patch_pixel), .restart(patch_first), .sad(sads[5]));
  trk_pe u_pe_6  (.clk(clk), .rst_n(rst_n), .live(pixel), .tap(taps[6]),  .accumulate(patch_pixel), .restart(patch_first), .sad(sads[6]));
  trk_pe u_pe_7  (.clk(clk), .rst_n(rst_n), .live(pixel), .tap(taps[7]),  .accumulate(patch_pixel), .restart(patch_first), .sad(sads[7]));
  trk_pe u_pe_8  (.clk(clk), .rst_n(rst_n), .live(pixel), .tap(taps[8]),  .accumulate(patch_pixel), .restart(patch_first), .sad(sads[8]));
  trk_pe u_pe_9  (.clk(clk), .rst_n(rst_n), .live(pixel), .tap(taps[9]),  .accumulate(patch_pixel), .restart(patch_first), .sad(sads[9]));

  // Shift row dy = 0
  trk_pe u_pe_10 (.clk(clk), .rst_n(rst_n), .live(pixel), .tap(taps[10]), .accumulate(patch_pixel), .restart(patch_first), .sad(sads[10]));
  trk_pe u_pe_11 (.clk(clk), .rst_n(rst_n), .live(pixel), .tap(taps[11]), .accumulate(patch_pixel), .restart(patch_first), .sad(sads[11]));
  trk_pe u_pe_12 (.clk(clk), .rst_n(rst_n), .live(pixel), .tap(taps[12]), .accumulate(patch_pixel), .restart(patch_first), .sad(sads[12]));
  trk_pe u_pe_13 (.clk(clk), .rst_n(rst_n), .live(pixel), .tap(taps[13]), .accumulate(patch_pixel), .restart(patch_first), .sad(sads[13]));
  trk_pe u_pe_14 (.clk(clk), .rst_n(rst_n), .live(pixel), .tap(taps[14]), .accumulate(patch_pixel), .restart(patch_first), .sad(sads[14]));

  // Shift row dy = 1
  trk_pe u_pe_15 (.clk(clk), .rst_n(rst_n), .live(pixel), .tap(taps[15]), .accumulate(patch_pixel), .restart(patch_first), .sad(sads[15]));
  trk_pe u_pe_16 (.clk(clk), .rst_n(rst_n), .live(pixel), .tap(taps[16]), .accumulate(patch_pixel), .restart(patch_first), .sad(sads[16]));
  trk_pe u_pe_17 (.clk(clk), .rst_n(rst_n), .live(pixel), .tap(taps[17]), .accumulate(patch_pixel), .restart(patch_first), .sad(sads[17]));
  trk_pe u_pe_18 (.clk(clk), .rst_n(rst_n), .live(pixel), .tap(taps[18]), .accumulate(patch_pixel), .restart(patch_first), .sad(sads[18]));
  trk_pe u_pe_19 (.clk(clk), .rst_n(rst_n), .live(pixel), .tap(taps[19]), .accumulate(patch_pixel), .restart(patch_first), .sad(sads[19]));

  // Shift row dy = 2
  trk_pe u_pe_20 (.clk(clk), .rst_n(rst_n), .live(pixel), .tap(taps[20]), .accumulate(patch_pixel), .restart(patch_first), .sad(sads[20]));
  trk_pe u_pe_21 (.clk(clk), .rst_n(rst_n), .live(pixel), .tap(taps[21]), .accumulate(patch_pixel), .restart(patch_first), .sad(sads[21]));
  trk_pe u_pe_22 (.clk(clk), .rst_n(rst_n), .live(pixel), .tap(taps[22]), .accumulate(patch_pixel), .restart(patch_first), .sad(sads[22]));
  trk_pe u_pe_23 (.clk(clk), .rst_n(rst_n), .live(pixel), .tap(taps[23]), .accumulate(patch_pixel), .restart(patch_first), .sad(sads[23]));
  trk_pe u_pe_24 (.clk(clk), .rst_n(rst_n), .live(pixel), .tap(taps[24]), .accumulate(patch_pixel), .restart(patch_first), .sad(sads[24]));

  trk_min u_min (
    .clk          (clk),
    .rst_n        (rst_n),
    .sads         (sads),
    .patch_done   (patch_last),
    .patch_whole  (patch_whole),
    .live_complete(live_complete),
    .min_valid    (min_valid),
    .min_send     (min_send),
    .min_col      (min_col),
    .min_row      (min_row)
  );

  trk_subpix u_subpix (
    .clk      (clk),
    .rst_n    (rst_n),
    .sads     (sads),
    .min_valid(min_valid),
    .min_send (min_send),
    .min_col  (min_col),
    .min_row  (min_row),
    .mir_valid(mir_valid),
    .mir_x    (mir_x),
    .mir_y    (mir_y),
    .result   (result)
  );

endmodule
