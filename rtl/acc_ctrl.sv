// Accumulation state machine

module acc_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pixel_valid,
  input  logic [1:0]  pixel_state,
  input  logic        frame_start,
  input  logic        frame_end,
  input  logic        early_sof,
  input  logic        stray,
  input  logic        idle_gap,
  input  logic        cmd_start,
  input  logic        reads_done,
  input  logic [4:0]  cfg_nframes,

  output logic        hold,
  output logic        ready_next,
  output logic        map_start,

  output logic        bin_valid,
  output logic [1:0]  bin_state,
  output logic        bin_first,

  output logic [1:0]  acc_state,
  output logic [19:0] frames,
  output logic [7:0]  discards,
  output logic        ev_early_sof,
  output logic        ev_stray,
  output logic        ev_gap
);

  localparam logic [1:0] ALIGN = 2'd0;
  localparam logic [1:0] ACCUM = 2'd1;
  localparam logic [1:0] DEMOD = 2'd2;

  logic [1:0]       state_q;
  logic [1:0]       state_next;
  logic [3:0][4:0]  count_q;
  logic [3:0][4:0]  count_next;
  logic [4:0]       limit_q;
  logic [4:0]       limit_next;
  logic             binning_q;
  logic             binning_next;
  logic [1:0]       frame_state_q;
  logic [1:0]       frame_state_next;
  logic             first_q;
  logic             first_next;
  logic             counted;
  logic             restart;
  logic             gap_error;
  logic             discard;
  logic             closing;
  logic [7:0]       discards_q;
  logic             ev_early_sof_q;
  logic             ev_stray_q;
  logic             ev_gap_q;
  logic             map_start_q;

  assign counted = |count_q;

  // Restart on a boundary, then apply the pixel
  always_comb begin
    state_next       = state_q;
    count_next       = count_q;
    limit_next       = limit_q;
    binning_next     = binning_q;
    frame_state_next = frame_state_q;
    first_next       = first_q;
    restart          = 1'b0;
    gap_error        = 1'b0;
    closing          = 1'b0;
    bin_valid        = 1'b0;
    bin_state        = frame_state_q;
    bin_first        = first_q;

    // Boundaries
    case (state_q)
      ALIGN: begin
        restart = cmd_start | idle_gap;
      end
      ACCUM: begin
        gap_error = idle_gap & counted;
        restart   = cmd_start | gap_error;
      end
      default: begin
        restart = reads_done;
      end
    endcase

    if (restart) begin
      state_next   = ACCUM;
      count_next   = '0;
      binning_next = 1'b0;
    end

    // An idle gap ends the frame in progress unbinned
    if (idle_gap) begin
      binning_next = 1'b0;
    end

    // Pixel
    if (early_sof || stray) begin
      state_next   = ALIGN;
      count_next   = '0;
      binning_next = 1'b0;
    end else if (frame_start) begin
      // Take N at the first frame that an accumulation keeps
      if (count_next == '0) begin
        limit_next = cfg_nframes;
      end
      if (state_next == ACCUM && count_next[pixel_state] < limit_next) begin
        binning_next     = 1'b1;
        frame_state_next = pixel_state;
        first_next       = count_next[pixel_state] == 5'd0;
        bin_valid        = 1'b1;
        bin_state        = pixel_state;
        bin_first        = first_next;
      end
    end else if (pixel_valid && binning_next) begin
      bin_valid = 1'b1;
      if (frame_end) begin
        binning_next              = 1'b0;
        count_next[frame_state_q] = count_next[frame_state_q] + 5'd1;
        closing                   = 1'b1;
        for (int s = 0; s < 4; s++) begin
          if (count_next[s] != limit_next) begin
            closing = 1'b0;
          end
        end
        if (closing) begin
          state_next = DEMOD;
        end
      end
    end

    // Count a frame that ends unbinned as a discard
    discard = frame_end & ~bin_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= ALIGN;
      count_q       <= '0;
      limit_q       <= 5'd1;
      binning_q     <= 1'b0;
      frame_state_q <= 2'd0;
      first_q       <= 1'b0;
    end else begin
      state_q       <= state_next;
      count_q       <= count_next;
      limit_q       <= limit_next;
      binning_q     <= binning_next;
      frame_state_q <= frame_state_next;
      first_q       <= first_next;
    end
  end

  // Count discarded frames, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discards_q <= 8'd0;
    end else if (discard && discards_q != 8'hFF) begin
      discards_q <= discards_q + 8'd1;
    end
  end

  // Register events and the start of a map
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_early_sof_q <= 1'b0;
      ev_stray_q     <= 1'b0;
      ev_gap_q       <= 1'b0;
      map_start_q    <= 1'b0;
    end else begin
      ev_early_sof_q <= early_sof;
      ev_stray_q     <= stray;
      ev_gap_q       <= gap_error;
      map_start_q    <= (state_next == DEMOD) && (state_q != DEMOD);
    end
  end

  assign hold       = state_q == DEMOD;
  assign ready_next = state_next != DEMOD;
  assign map_start  = map_start_q;

  assign acc_state    = state_q;
  assign frames       = count_q;
  assign discards     = discards_q;
  assign ev_early_sof = ev_early_sof_q;
  assign ev_stray     = ev_stray_q;
  assign ev_gap       = ev_gap_q;

endmodule
