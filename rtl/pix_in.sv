// Detector input stage

module pix_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic [1:0]  pix_state,
  input  logic [11:0] pix_data,
  output logic        pix_ready,

  input  logic        hold,
  input  logic        ready_next,
  input  logic [15:0] cfg_idle,

  output logic        pixel_valid,
  output logic [1:0]  pixel_state,
  output logic [11:0] pixel_data,
  output logic [9:0]  pixel_col,
  output logic [9:0]  pixel_row,
  output logic        frame_start,
  output logic        frame_end,
  output logic        early_sof,
  output logic        stray,
  output logic        idle_gap
);

  localparam logic [19:0] LAST_INDEX = 20'hFFFFF;

  logic        in_valid_q;
  logic        in_sof_q;
  logic [1:0]  in_state_q;
  logic [11:0] in_data_q;
  logic        in_ready_q;
  logic        in_transfer;

  logic        skid_valid_q;
  logic        skid_sof_q;
  logic [1:0]  skid_state_q;
  logic [11:0] skid_data_q;

  logic        ready_q;
  logic        in_frame_q;
  logic [19:0] index_q;
  logic [19:0] pixel_index;
  logic        pixel_sof;

  logic [15:0] idle_count_q;
  logic        idle_seen_q;
  logic        idle_cycle;
  logic [16:0] idle_count_next;

  // Capture the port before any logic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_sof_q   <= 1'b0;
      in_state_q <= 2'd0;
      in_data_q  <= 12'd0;
      in_ready_q <= 1'b0;
    end else begin
      in_valid_q <= pix_valid;
      in_sof_q   <= pix_sof;
      in_state_q <= pix_state;
      in_data_q  <= pix_data;
      in_ready_q <= ready_q;
    end
  end

  assign in_transfer = in_valid_q & in_ready_q;

  // Drive ready from its own register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign pix_ready = ready_q;

  // Park the pixel taken in the cycle that ready falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
      skid_sof_q   <= 1'b0;
      skid_state_q <= 2'd0;
      skid_data_q  <= 12'd0;
    end else if (hold) begin
      if (in_transfer) begin
        skid_valid_q <= 1'b1;
        skid_sof_q   <= in_sof_q;
        skid_state_q <= in_state_q;
        skid_data_q  <= in_data_q;
      end
    end else begin
      skid_valid_q <= 1'b0;
    end
  end

  // Present the parked pixel first when the hold ends
  always_comb begin
    pixel_valid = ~hold & (skid_valid_q | in_transfer);
    if (skid_valid_q) begin
      pixel_sof   = skid_sof_q;
      pixel_state = skid_state_q;
      pixel_data  = skid_data_q;
    end else begin
      pixel_sof   = in_sof_q;
      pixel_state = in_state_q;
      pixel_data  = in_data_q;
    end
  end

  // Classify the pixel against the frame in progress
  assign frame_start = pixel_valid & pixel_sof & ~in_frame_q;
  assign early_sof   = pixel_valid & pixel_sof & in_frame_q;
  assign stray       = pixel_valid & ~pixel_sof & ~in_frame_q;
  assign frame_end   = pixel_valid & ~pixel_sof & in_frame_q & (index_q == LAST_INDEX);

  assign pixel_index = pixel_sof ? 20'd0 : index_q;
  assign pixel_col   = pixel_index[9:0];
  assign pixel_row   = pixel_index[19:10];

  // Count pixels of the frame in progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame_q <= 1'b0;
      index_q    <= 20'd0;
    end else if (pixel_valid) begin
      if (pixel_sof) begin
        in_frame_q <= 1'b1;
        index_q    <= 20'd1;
      end else if (in_frame_q) begin
        in_frame_q <= ~frame_end;
        index_q    <= index_q + 20'd1;
      end
    end else if (idle_gap) begin
      in_frame_q <= 1'b0;
    end
  end

  // Count cycles with ready high and no transfer
  assign idle_cycle      = in_ready_q & ~in_valid_q;
  assign idle_count_next = {1'b0, idle_count_q} + 17'd1;
  assign idle_gap        = idle_cycle & ~idle_seen_q & (idle_count_next >= {1'b0, cfg_idle});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count_q <= 16'd0;
      idle_seen_q  <= 1'b0;
    end else if (!idle_cycle) begin
      idle_count_q <= 16'd0;
      idle_seen_q  <= 1'b0;
    end else if (!idle_seen_q) begin
      idle_count_q <= idle_count_next[15:0];
      idle_seen_q  <= idle_gap;
    end
  end

endmodule
