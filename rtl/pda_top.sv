// Polarimetric demodulating accumulator

module pda_top #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic [1:0]  pix_state,
  input  logic [11:0] pix_data,
  output logic        pix_ready,

  input  logic        trk_valid,
  input  logic        trk_sof,
  input  logic        trk_eol,
  input  logic [11:0] trk_data,

  output logic        stokes_valid,
  output logic        stokes_last,
  output logic [31:0] stokes_data,
  input  logic        stokes_ready,

  output logic        mir_valid,
  output logic [6:0]  mir_x,
  output logic [6:0]  mir_y,

  // Address bits 1:0, data bits 31:26, the strobes and the scan inputs are not used in RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic         rst_core_n;
  logic         rst_axi_n;

  logic         cmd_apply;
  logic         cmd_swap;
  logic         cmd_start;
  logic         cmd_clear;
  logic [4:0]   clear_mask;
  logic [4:0]   cfg_nframes;
  logic [15:0]  cfg_idle;
  logic [9:0]   cfg_col;
  logic [9:0]   cfg_row;
  logic [287:0] cfg_matrix;

  logic         core_ready;
  logic         apply_busy;
  logic [4:0]   nframes;
  logic [15:0]  idle;
  logic [9:0]   col;
  logic [9:0]   row;
  logic         matrix_req;
  logic         matrix_done;
  logic         swap;
  logic         start;
  logic [4:0]   errors;

  logic [1:0]   acc_state;
  logic [19:0]  frames;
  logic [7:0]   discards;
  logic [7:0]   maps;
  logic         ev_early_sof;
  logic         ev_stray;
  logic         ev_gap;

  logic         live_sel;
  logic         live_complete;
  logic         spare_complete;
  logic         swap_pending;
  logic [21:0]  result;
  logic         ev_region_cut;
  logic         ev_swap_refused;

  // Synchronize the resets
  reset_sync u_core_reset (
    .clk      (clk),
    .rst_in_n (rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_core_n)
  );

  reset_sync u_axi_reset (
    .clk      (axi_clk),
    .rst_in_n (axi_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_axi_n)
  );

  // Register file
  axi_regs #(
    .LANES(LANES)
  ) u_axi (
    .clk           (axi_clk),
    .rst_n         (rst_axi_n),
    .rst_cfg_n     (rst_core_n),
    .scan_en       (scan_en),
    .s_axi_awaddr  (s_axi_awaddr[7:2]),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata[25:0]),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr[7:2]),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .cmd_apply     (cmd_apply),
    .cmd_swap      (cmd_swap),
    .cmd_start     (cmd_start),
    .cmd_clear     (cmd_clear),
    .clear_mask    (clear_mask),
    .cfg_nframes   (cfg_nframes),
    .cfg_idle      (cfg_idle),
    .cfg_col       (cfg_col),
    .cfg_row       (cfg_row),
    .cfg_matrix    (cfg_matrix),
    .core_ready    (core_ready),
    .apply_busy    (apply_busy),
    .acc_state     (acc_state),
    .live_sel      (live_sel),
    .live_complete (live_complete),
    .spare_complete(spare_complete),
    .swap_pending  (swap_pending),
    .errors        (errors),
    .frames        (frames),
    .discards      (discards),
    .maps          (maps),
    .result        (result)
  );

  // Core control
  core_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .cmd_apply      (cmd_apply),
    .cmd_swap       (cmd_swap),
    .cmd_start      (cmd_start),
    .cmd_clear      (cmd_clear),
    .clear_mask     (clear_mask),
    .cfg_nframes    (cfg_nframes),
    .cfg_idle       (cfg_idle),
    .cfg_col        (cfg_col),
    .cfg_row        (cfg_row),
    .core_ready     (core_ready),
    .apply_busy     (apply_busy),
    .nframes        (nframes),
    .idle           (idle),
    .col            (col),
    .row            (row),
    .matrix_req     (matrix_req),
    .matrix_done    (matrix_done),
    .swap           (swap),
    .start          (start),
    .ev_early_sof   (ev_early_sof),
    .ev_stray       (ev_stray),
    .ev_gap         (ev_gap),
    .ev_region_cut  (ev_region_cut),
    .ev_swap_refused(ev_swap_refused),
    .errors         (errors)
  );

  // Binning and demodulation
  accum #(
    .LANES(LANES)
  ) u_accum (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .pix_valid   (pix_valid),
    .pix_sof     (pix_sof),
    .pix_state   (pix_state),
    .pix_data    (pix_data),
    .pix_ready   (pix_ready),
    .stokes_valid(stokes_valid),
    .stokes_last (stokes_last),
    .stokes_data (stokes_data),
    .stokes_ready(stokes_ready),
    .cfg_nframes (nframes),
    .cfg_idle    (idle),
    .cfg_matrix  (cfg_matrix),
    .cmd_start   (start),
    .matrix_req  (matrix_req),
    .matrix_done (matrix_done),
    .acc_state   (acc_state),
    .frames      (frames),
    .discards    (discards),
    .maps        (maps),
    .ev_early_sof(ev_early_sof),
    .ev_stray    (ev_stray),
    .ev_gap      (ev_gap)
  );

  // Correlation tracker
  tracker u_tracker (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .trk_valid      (trk_valid),
    .trk_sof        (trk_sof),
    .trk_eol        (trk_eol),
    .trk_data       (trk_data),
    .mir_valid      (mir_valid),
    .mir_x          (mir_x),
    .mir_y          (mir_y),
    .cfg_col        (col),
    .cfg_row        (row),
    .cmd_swap       (swap),
    .live_sel       (live_sel),
    .live_complete  (live_complete),
    .spare_complete (spare_complete),
    .swap_pending   (swap_pending),
    .result         (result),
    .ev_region_cut  (ev_region_cut),
    .ev_swap_refused(ev_swap_refused)
  );

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
