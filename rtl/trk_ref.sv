// Tracker reference store

module trk_ref (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [11:0] pixel,
  input  logic        frame_start,
  input  logic        location_change,
  input  logic        region_pixel,
  input  logic [4:0]  region_x,
  input  logic [4:0]  region_y,
  input  logic        region_last,
  input  logic        region_whole,
  input  logic        cmd_swap,
  output logic        shift,
  output logic [11:0] ref_pixel,
  output logic        live_sel,
  output logic        live_complete,
  output logic        spare_complete,
  output logic        swap_pending,
  output logic        ev_region_cut,
  output logic        ev_swap_refused
);

  // The window needs reference pixels 0 to 58 before region pixel 0
  localparam logic [5:0] PRELOAD_LAST = 6'd58;
  localparam logic [7:0] WORDS        = 8'd196;

  typedef enum logic [1:0] {
    PRELOAD_IDLE,
    PRELOAD_PRIME,
    PRELOAD_LOAD
  } preload_t;

  logic             active_q;
  logic             start_q;
  logic             end_q;
  logic             full_q;
  logic             cut_q;
  logic             location_change_q;
  logic             write_q;
  logic [7:0]       write_addr_q;
  logic [3:0][11:0] pack_q;

  logic             live_sel_q;
  logic [1:0]       complete_q;
  logic             pending_q;
  logic             refused_q;
  logic             live_complete_q;
  logic             spare_complete_q;

  preload_t         preload_q;
  logic [5:0]       preload_count_q;
  logic [1:0]       lane_q;
  logic [7:0]       read_addr_q;

  logic             start;
  logic             cut_by_frame;
  logic [7:0]       row_base;
  logic             spare_full;
  logic             swap_request;
  logic             swap_now;
  logic             live_sel_next;
  logic [1:0]       complete_next;
  logic             loading;
  logic             read;
  logic [47:0]      rdata0;
  logic [47:0]      rdata1;
  logic [47:0]      live_rdata;

  // Track the region of the current frame
  assign start        = region_pixel & (frame_start | ~active_q);
  assign cut_by_frame = frame_start & active_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q          <= 1'b0;
      start_q           <= 1'b0;
      end_q             <= 1'b0;
      full_q            <= 1'b0;
      cut_q             <= 1'b0;
      location_change_q <= 1'b0;
    end else begin
      active_q          <= (start | (active_q & ~frame_start)) & ~region_last;
      start_q           <= start;
      end_q             <= region_last | cut_by_frame;
      full_q            <= region_last & region_whole;
      cut_q             <= cut_by_frame | (region_last & ~region_whole);
      location_change_q <= location_change;
    end
  end

  assign ev_region_cut = cut_q;

  // Pack four region pixels into a spare word
  assign row_base = {region_y, 3'b000} - {3'b000, region_y};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q      <= 1'b0;
      write_addr_q <= 8'd0;
      pack_q       <= '0;
    end else begin
      write_q <= region_pixel & (region_x[1:0] == 2'd3);
      if (region_pixel) begin
        write_addr_q          <= row_base + {5'd0, region_x[4:2]};
        pack_q[region_x[1:0]] <= pixel;
      end
    end
  end

  // Choose the live reference once the region's last word is written
  assign spare_full    = (live_sel_q ? complete_q[0] : complete_q[1]) | full_q;
  assign swap_request  = pending_q | cmd_swap;
  assign swap_now      = end_q & swap_request & spare_full;
  assign live_sel_next = live_sel_q ^ swap_now;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (location_change_q | (start_q & (live_sel_q != i[0]))) begin
        complete_next[i] = 1'b0;
      end else begin
        complete_next[i] = complete_q[i];
      end
      if (full_q & (live_sel_q != i[0])) begin
        complete_next[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_sel_q       <= 1'b0;
      complete_q       <= 2'b00;
      pending_q        <= 1'b0;
      refused_q        <= 1'b0;
      live_complete_q  <= 1'b0;
      spare_complete_q <= 1'b0;
    end else begin
      live_sel_q       <= live_sel_next;
      complete_q       <= complete_next;
      pending_q        <= swap_request & ~end_q;
      refused_q        <= end_q & swap_request & ~spare_full;
      live_complete_q  <= live_sel_next ? complete_next[1] : complete_next[0];
      spare_complete_q <= live_sel_next ? complete_next[0] : complete_next[1];
    end
  end

  assign live_sel        = live_sel_q;
  assign live_complete   = live_complete_q;
  assign spare_complete  = spare_complete_q;
  assign swap_pending    = pending_q;
  assign ev_swap_refused = refused_q;

  // Preload the window from the live reference after each region
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preload_q       <= PRELOAD_IDLE;
      preload_count_q <= 6'd0;
    end else if (end_q) begin
      preload_q       <= PRELOAD_PRIME;
      preload_count_q <= 6'd0;
    end else begin
      case (preload_q)
        PRELOAD_PRIME: begin
          preload_q <= PRELOAD_LOAD;
        end
        PRELOAD_LOAD: begin
          preload_count_q <= preload_count_q + 6'd1;
          if (preload_count_q == PRELOAD_LAST) begin
            preload_q <= PRELOAD_IDLE;
          end
        end
        default: begin
          preload_q <= PRELOAD_IDLE;
        end
      endcase
    end
  end

  // Feed the window from the live reference
  assign loading = preload_q == PRELOAD_LOAD;
  assign shift   = loading | (region_pixel & (preload_q == PRELOAD_IDLE));
  assign read    = (preload_q == PRELOAD_PRIME) |
                   (shift & (lane_q == 2'd3) & (read_addr_q != WORDS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_q      <= 2'd0;
      read_addr_q <= 8'd0;
    end else if (end_q) begin
      lane_q      <= 2'd0;
      read_addr_q <= 8'd0;
    end else begin
      if (shift) begin
        lane_q <= lane_q + 2'd1;
      end
      if (read) begin
        read_addr_q <= read_addr_q + 8'd1;
      end
    end
  end

  assign live_rdata = live_sel_q ? rdata1 : rdata0;
  assign ref_pixel  = live_rdata[12 * lane_q +: 12];

  // Read the live macro and write the spare
  ref_sram u_ref0 (
    .clk    (clk),
    .scan_en(scan_en),
    .en     (live_sel_q ? write_q : read),
    .we     (live_sel_q),
    .addr   (live_sel_q ? write_addr_q : read_addr_q),
    .wdata  (pack_q),
    .rdata  (rdata0)
  );

  ref_sram u_ref1 (
    .clk    (clk),
    .scan_en(scan_en),
    .en     (live_sel_q ? read : write_q),
    .we     (~live_sel_q),
    .addr   (live_sel_q ? read_addr_q : write_addr_q),
    .wdata  (pack_q),
    .rdata  (rdata1)
  );

endmodule
