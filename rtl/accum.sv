// Binning and demodulation

module accum #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pix_valid,
  input  logic         pix_sof,
  input  logic [1:0]   pix_state,
  input  logic [11:0]  pix_data,
  output logic         pix_ready,

  output logic         stokes_valid,
  output logic         stokes_last,
  output logic [31:0]  stokes_data,
  input  logic         stokes_ready,

  input  logic [4:0]   cfg_nframes,
  input  logic [15:0]  cfg_idle,
  input  logic [287:0] cfg_matrix,
  input  logic         cmd_start,
  input  logic         matrix_req,
  output logic         matrix_done,

  output logic [1:0]   acc_state,
  output logic [19:0]  frames,
  output logic [7:0]   discards,
  output logic [7:0]   maps,
  output logic         ev_early_sof,
  output logic         ev_stray,
  output logic         ev_gap
);

  localparam int SOURCES   = 4 / LANES;
  localparam int STEP_BITS = $clog2(32 / LANES);

  // Sixteen FIFO slots cover the eight values of the word in flight and
  // eight more while a pop's credit travels back to the next read
  localparam int DEPTH = 16;

  logic                 hold;
  logic                 ready_next;
  logic                 map_start;
  logic                 reads_done;

  logic                 pixel_valid;
  logic [1:0]           pixel_state;
  logic [11:0]          pixel_data;
  logic [9:0]           pixel_col;
  logic [9:0]           pixel_row;
  logic                 frame_start;
  logic                 frame_end;
  logic                 early_sof;
  logic                 stray;
  logic                 idle_gap;

  logic                 bin_valid;
  logic [1:0]           bin_state;
  logic                 bin_first;
  logic                 bin_busy;

  logic                 total_valid;
  logic [19:0]          total;
  logic [5:0]           total_col;
  logic [5:0]           total_row;
  logic [1:0]           total_state;
  logic                 total_first;

  logic                 rmw_busy;
  logic [3:0]           rmw_en;
  logic [3:0]           rmw_we;
  logic [10:0]          rmw_addr;
  logic [47:0]          rmw_wdata;

  logic                 read_en;
  logic [10:0]          read_addr;
  logic [10:0]          bank_addr;
  logic [3:0][47:0]     rdata;
  logic [3:0][47:0]     cap;

  logic                 matrix_load;
  logic [STEP_BITS-1:0] step;
  logic                 lane_active;
  logic                 value_valid;
  logic                 value_done;
  logic                 value_last;
  logic                 fifo_pop;

  logic [LANES-1:0][SOURCES*72-1:0] lane_coef;
  logic [LANES-1:0][SOURCES*48-1:0] lane_word;
  logic [LANES-1:0][41:0]           product;

  // Detector input
  pix_in u_pix_in (
    .clk        (clk),
    .rst_n      (rst_n),
    .pix_valid  (pix_valid),
    .pix_sof    (pix_sof),
    .pix_state  (pix_state),
    .pix_data   (pix_data),
    .pix_ready  (pix_ready),
    .hold       (hold),
    .ready_next (ready_next),
    .cfg_idle   (cfg_idle),
    .pixel_valid(pixel_valid),
    .pixel_state(pixel_state),
    .pixel_data (pixel_data),
    .pixel_col  (pixel_col),
    .pixel_row  (pixel_row),
    .frame_start(frame_start),
    .frame_end  (frame_end),
    .early_sof  (early_sof),
    .stray      (stray),
    .idle_gap   (idle_gap)
  );

  // Accumulation control
  acc_ctrl u_acc_ctrl (
    .clk         (clk),
    .rst_n       (rst_n),
    .pixel_valid (pixel_valid),
    .pixel_state (pixel_state),
    .frame_start (frame_start),
    .frame_end   (frame_end),
    .early_sof   (early_sof),
    .stray       (stray),
    .idle_gap    (idle_gap),
    .cmd_start   (cmd_start),
    .reads_done  (reads_done),
    .cfg_nframes (cfg_nframes),
    .hold        (hold),
    .ready_next  (ready_next),
    .map_start   (map_start),
    .bin_valid   (bin_valid),
    .bin_state   (bin_state),
    .bin_first   (bin_first),
    .acc_state   (acc_state),
    .frames      (frames),
    .discards    (discards),
    .ev_early_sof(ev_early_sof),
    .ev_stray    (ev_stray),
    .ev_gap      (ev_gap)
  );

  // Binning
  bin_accum u_bin_accum (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .bin_valid  (bin_valid),
    .pixel_data (pixel_data),
    .pixel_col  (pixel_col),
    .pixel_row  (pixel_row),
    .bin_state  (bin_state),
    .bin_first  (bin_first),
    .busy       (bin_busy),
    .total_valid(total_valid),
    .total      (total),
    .total_col  (total_col),
    .total_row  (total_row),
    .total_state(total_state),
    .total_first(total_first)
  );

  bank_rmw u_bank_rmw (
    .clk        (clk),
    .rst_n      (rst_n),
    .total_valid(total_valid),
    .total      (total),
    .total_col  (total_col),
    .total_row  (total_row),
    .total_state(total_state),
    .total_first(total_first),
    .cap        (cap),
    .busy       (rmw_busy),
    .bank_en    (rmw_en),
    .bank_we    (rmw_we),
    .bank_addr  (rmw_addr),
    .bank_wdata (rmw_wdata)
  );

  // Banks and their capture rows
  assign bank_addr = read_en ? read_addr : rmw_addr;

  bank_sram u_bank0 (
    .clk    (clk),
    .scan_en(scan_en),
    .en     (rmw_en[0] | read_en),
    .we     (rmw_we[0]),
    .addr   (bank_addr),
    .wdata  (rmw_wdata),
    .rdata  (rdata[0])
  );

  bank_sram u_bank1 (
    .clk    (clk),
    .scan_en(scan_en),
    .en     (rmw_en[1] | read_en),
    .we     (rmw_we[1]),
    .addr   (bank_addr),
    .wdata  (rmw_wdata),
    .rdata  (rdata[1])
  );

  bank_sram u_bank2 (
    .clk    (clk),
    .scan_en(scan_en),
    .en     (rmw_en[2] | read_en),
    .we     (rmw_we[2]),
    .addr   (bank_addr),
    .wdata  (rmw_wdata),
    .rdata  (rdata[2])
  );

  bank_sram u_bank3 (
    .clk    (clk),
    .scan_en(scan_en),
    .en     (rmw_en[3] | read_en),
    .we     (rmw_we[3]),
    .addr   (bank_addr),
    .wdata  (rmw_wdata),
    .rdata  (rdata[3])
  );

  bank_capture u_cap0 (
    .clk  (clk),
    .rdata(rdata[0]),
    .cap  (cap[0])
  );

  bank_capture u_cap1 (
    .clk  (clk),
    .rdata(rdata[1]),
    .cap  (cap[1])
  );

  bank_capture u_cap2 (
    .clk  (clk),
    .rdata(rdata[2]),
    .cap  (cap[2])
  );

  bank_capture u_cap3 (
    .clk  (clk),
    .rdata(rdata[3]),
    .cap  (cap[3])
  );

  // Demodulation sequence and credit
  demod_ctrl #(
    .LANES(LANES),
    .DEPTH(DEPTH)
  ) u_demod_ctrl (
    .clk         (clk),
    .rst_n       (rst_n),
    .map_start   (map_start),
    .hold        (hold),
    .binning_busy(bin_busy | rmw_busy),
    .fifo_pop    (fifo_pop),
    .matrix_req  (matrix_req),
    .matrix_load (matrix_load),
    .matrix_done (matrix_done),
    .read_en     (read_en),
    .read_addr   (read_addr),
    .reads_done  (reads_done),
    .step        (step),
    .lane_active (lane_active),
    .value_valid (value_valid),
    .value_done  (value_done),
    .value_last  (value_last)
  );

  // Give lane l the banks l and l + LANES, with their matrix columns
  for (genvar l = 0; l < LANES; l++) begin : gen_lane_inputs
    for (genvar s = 0; s < SOURCES; s++) begin : gen_source
      assign lane_word[l][s*48 +: 48] = cap[l + LANES*s];
      for (genvar t = 0; t < 4; t++) begin : gen_stokes
        assign lane_coef[l][(4*s + t)*18 +: 18] = cfg_matrix[(4*t + l + LANES*s)*18 +: 18];
      end
    end
  end

  // Lanes
  demod_lane #(
    .SOURCES(SOURCES)
  ) u_lane_0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .coef_load(matrix_load),
    .cfg_coef (lane_coef[0]),
    .active   (lane_active),
    .step     (step),
    .word     (lane_word[0]),
    .product  (product[0])
  );

  demod_lane #(
    .SOURCES(SOURCES)
  ) u_lane_1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .coef_load(matrix_load),
    .cfg_coef (lane_coef[1]),
    .active   (lane_active),
    .step     (step),
    .word     (lane_word[1]),
    .product  (product[1])
  );

  if (LANES == 4) begin : gen_upper
    demod_lane #(
      .SOURCES(SOURCES)
    ) u_lane_2 (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .coef_load(matrix_load),
      .cfg_coef (lane_coef[2]),
      .active   (lane_active),
      .step     (step),
      .word     (lane_word[2]),
      .product  (product[2])
    );

    demod_lane #(
      .SOURCES(SOURCES)
    ) u_lane_3 (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .coef_load(matrix_load),
      .cfg_coef (lane_coef[3]),
      .active   (lane_active),
      .step     (step),
      .word     (lane_word[3]),
      .product  (product[3])
    );
  end

  // Sum, round and send
  demod_sum #(
    .LANES(LANES),
    .DEPTH(DEPTH)
  ) u_demod_sum (
    .clk         (clk),
    .rst_n       (rst_n),
    .product     (product),
    .value_valid (value_valid),
    .value_done  (value_done),
    .value_last  (value_last),
    .fifo_pop    (fifo_pop),
    .stokes_valid(stokes_valid),
    .stokes_last (stokes_last),
    .stokes_data (stokes_data),
    .stokes_ready(stokes_ready),
    .maps        (maps)
  );

endmodule
