// AXI4-Lite slave and register file

module axi_regs #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_cfg_n,
  input  logic         scan_en,

  input  logic [7:2]   s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [25:0]  s_axi_wdata,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [7:2]   s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  output logic         cmd_apply,
  output logic         cmd_swap,
  output logic         cmd_start,
  output logic         cmd_clear,
  output logic [4:0]   clear_mask,
  output logic [4:0]   cfg_nframes,
  output logic [15:0]  cfg_idle,
  output logic [9:0]   cfg_col,
  output logic [9:0]   cfg_row,
  output logic [287:0] cfg_matrix,

  input  logic         core_ready,
  input  logic         apply_busy,
  input  logic [1:0]   acc_state,
  input  logic         live_sel,
  input  logic         live_complete,
  input  logic         spare_complete,
  input  logic         swap_pending,
  input  logic [4:0]   errors,
  input  logic [19:0]  frames,
  input  logic [7:0]   discards,
  input  logic [7:0]   maps,
  input  logic [21:0]  result
);

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CMD = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_ERROR = 6'h03;
  localparam logic [5:0] ADDR_NFRAMES = 6'h04;
  localparam logic [5:0] ADDR_PATCH = 6'h05;
  localparam logic [5:0] ADDR_IDLE = 6'h06;
  localparam logic [5:0] ADDR_FRAMES = 6'h08;
  localparam logic [5:0] ADDR_DISCARDS = 6'h09;
  localparam logic [5:0] ADDR_MAPS = 6'h0A;
  localparam logic [5:0] ADDR_RESULT = 6'h0B;

  localparam int STATUS_BITS = 71;

  logic                   aw_valid_in;
  logic                   w_valid_in;
  logic                   ar_valid_in;
  logic [5:0]             write_addr;
  logic [25:0]            write_data;
  logic [5:0]             read_addr;
  logic                   aw_held;
  logic                   w_held;
  logic                   ar_held;
  logic                   write_go;
  logic [2:0]             gap_count;
  logic [2:0]             hold_count;

  logic [STATUS_BITS-1:0] status_core;
  logic [STATUS_BITS-1:0] status_sync;
  logic                   core_ready_sync;
  logic                   apply_busy_sync;
  logic                   live_sel_sync;
  logic                   live_complete_sync;
  logic                   spare_complete_sync;
  logic                   swap_pending_sync;
  logic [64:0]            field_sync;
  logic [64:0]            field_prev;
  logic [1:0]             acc_state_shown;
  logic [4:0]             errors_shown;
  logic [19:0]            frames_shown;
  logic [7:0]             discards_shown;
  logic [7:0]             maps_shown;
  logic [21:0]            result_shown;
  logic                   busy;

  logic                   is_cmd;
  logic                   is_error;
  logic                   is_matrix;
  logic                   is_cfg;
  logic                   nframes_valid;
  logic                   patch_valid;
  logic                   idle_valid;
  logic                   in_range;
  logic                   refused;
  logic                   cfg_write;
  logic                   apply_write;
  logic                   swap_write;
  logic                   start_write;
  logic                   clear_write;
  logic                   command_write;
  logic                   nframes_write;
  logic                   patch_write;
  logic                   idle_write;
  logic [15:0]            matrix_write;
  logic                   nframes_clk;
  logic                   patch_clk;
  logic                   idle_clk;
  logic [17:0]            read_coefficient;
  logic [31:0]            read_value;

  // Register the request inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_valid_in <= 1'b0;
      w_valid_in <= 1'b0;
      ar_valid_in <= 1'b0;
    end else begin
      aw_valid_in <= s_axi_awvalid;
      w_valid_in <= s_axi_wvalid;
      ar_valid_in <= s_axi_arvalid;
    end
  end

  // Capture address and data in their handshake cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= 6'd0;
    end else if (s_axi_awready) begin
      write_addr <= s_axi_awaddr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= 26'd0;
    end else if (s_axi_wready) begin
      write_data <= s_axi_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= 6'd0;
    end else if (s_axi_arready) begin
      read_addr <= s_axi_araddr;
    end
  end

  // Raise each ready for one cycle only, because a request is seen a cycle late
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= aw_valid_in & ~s_axi_awready & ~aw_held & ~s_axi_bvalid;
      s_axi_wready <= w_valid_in & ~s_axi_wready & ~w_held & ~s_axi_bvalid;
      s_axi_arready <= ar_valid_in & ~s_axi_arready & ~ar_held & ~s_axi_rvalid;
    end
  end

  // Hold accepted halves until the write is performed
  assign write_go = aw_held & w_held & (gap_count == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
    end else if (write_go) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
    end else begin
      aw_held <= aw_held | s_axi_awready;
      w_held <= w_held | s_axi_wready;
    end
  end

  // Synchronize every core status bit
  assign status_core = {result, maps, discards, frames, errors, acc_state,
                        swap_pending, spare_complete, live_complete, live_sel,
                        apply_busy, core_ready};

  for (genvar i = 0; i < STATUS_BITS; i++) begin : g_status
    sync2 u_sync (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (status_core[i]),
      .q    (status_sync[i])
    );
  end

  assign core_ready_sync = status_sync[0];
  assign apply_busy_sync = status_sync[1];
  assign live_sel_sync = status_sync[2];
  assign live_complete_sync = status_sync[3];
  assign spare_complete_sync = status_sync[4];
  assign swap_pending_sync = status_sync[5];
  assign field_sync = status_sync[70:6];

  // Take a multi-bit field only when two samples in a row agree
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_prev <= '0;
    end else begin
      field_prev <= field_sync;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_state_shown <= '0;
      errors_shown <= '0;
      frames_shown <= '0;
      discards_shown <= '0;
      maps_shown <= '0;
      result_shown <= '0;
    end else begin
      if (field_sync[1:0] == field_prev[1:0]) begin
        acc_state_shown <= field_sync[1:0];
      end
      if (field_sync[6:2] == field_prev[6:2]) begin
        errors_shown <= field_sync[6:2];
      end
      if (field_sync[26:7] == field_prev[26:7]) begin
        frames_shown <= field_sync[26:7];
      end
      if (field_sync[34:27] == field_prev[34:27]) begin
        discards_shown <= field_sync[34:27];
      end
      if (field_sync[42:35] == field_prev[42:35]) begin
        maps_shown <= field_sync[42:35];
      end
      if (field_sync[64:43] == field_prev[64:43]) begin
        result_shown <= field_sync[64:43];
      end
    end
  end

  // Cover the core's apply_busy until its synchronized copy arrives
  assign busy = (hold_count != 3'd0) | apply_busy_sync;

  // Decode and check the write
  assign is_cmd = write_addr == ADDR_CMD;
  assign is_error = write_addr == ADDR_ERROR;
  assign is_matrix = write_addr[5:4] == 2'b01;
  assign is_cfg = is_matrix | (write_addr == ADDR_NFRAMES) | (write_addr == ADDR_PATCH)
                | (write_addr == ADDR_IDLE);

  assign nframes_valid = (write_data[4:0] != 5'd0) & (write_data[4:0] <= 5'd16);
  assign patch_valid = (write_data[9:0] >= 10'd2) & (write_data[9:0] <= 10'd998)
                     & (write_data[25:16] >= 10'd2) & (write_data[25:16] <= 10'd998);
  assign idle_valid = write_data[15:0] >= 16'd16;

  always_comb begin
    case (write_addr)
      ADDR_NFRAMES: in_range = nframes_valid;
      ADDR_PATCH: in_range = patch_valid;
      ADDR_IDLE: in_range = idle_valid;
      default: in_range = 1'b1;
    endcase
  end

  assign refused = (is_cfg & (~core_ready_sync | busy | ~in_range))
                 | (is_cmd & (~core_ready_sync | (write_data[0] & busy)))
                 | (is_error & ~core_ready_sync);

  assign cfg_write = write_go & is_cfg & ~refused;
  assign apply_write = write_go & is_cmd & ~refused & write_data[0];
  assign swap_write = write_go & is_cmd & ~refused & write_data[1];
  assign start_write = write_go & is_cmd & ~refused & write_data[2];
  assign clear_write = write_go & is_error & ~refused & (write_data[4:0] != 5'd0);
  assign command_write = apply_write | swap_write | start_write | clear_write;

  // Answer the write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= 2'b00;
    end else if (write_go) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= refused ? 2'b10 : 2'b00;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // Raise command levels for one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_apply <= 1'b0;
      cmd_swap <= 1'b0;
      cmd_start <= 1'b0;
      cmd_clear <= 1'b0;
    end else begin
      cmd_apply <= apply_write;
      cmd_swap <= swap_write;
      cmd_start <= start_write;
      cmd_clear <= clear_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_mask <= 5'd0;
    end else if (clear_write) begin
      clear_mask <= write_data[4:0];
    end
  end

  // Keep writes off after a command so that the core sees each level alone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_count <= 3'd0;
    end else if (command_write) begin
      gap_count <= 3'd4;
    end else if (gap_count != 3'd0) begin
      gap_count <= gap_count - 3'd1;
    end
  end

  // Hold apply busy locally while the core's flag crosses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= 3'd0;
    end else if (apply_write) begin
      hold_count <= 3'd6;
    end else if (hold_count != 3'd0) begin
      hold_count <= hold_count - 3'd1;
    end
  end

  // Write the configuration registers through their own clock gates
  // Open the gates during reset as well, so that a reset which never toggles
  // still clears these flops at a clock edge.
  assign nframes_write = (cfg_write & (write_addr == ADDR_NFRAMES)) | ~rst_cfg_n;
  assign patch_write = (cfg_write & (write_addr == ADDR_PATCH)) | ~rst_cfg_n;
  assign idle_write = (cfg_write & (write_addr == ADDR_IDLE)) | ~rst_cfg_n;

  clock_gate u_nframes_gate (
    .clk    (clk),
    .en     (nframes_write),
    .scan_en(scan_en),
    .gclk   (nframes_clk)
  );

  clock_gate u_patch_gate (
    .clk    (clk),
    .en     (patch_write),
    .scan_en(scan_en),
    .gclk   (patch_clk)
  );

  clock_gate u_idle_gate (
    .clk    (clk),
    .en     (idle_write),
    .scan_en(scan_en),
    .gclk   (idle_clk)
  );

  always_ff @(posedge nframes_clk or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      cfg_nframes <= 5'd1;
    end else begin
      cfg_nframes <= write_data[4:0];
    end
  end

  always_ff @(posedge patch_clk or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      cfg_col <= 10'd2;
      cfg_row <= 10'd2;
    end else begin
      cfg_col <= write_data[9:0];
      cfg_row <= write_data[25:16];
    end
  end

  always_ff @(posedge idle_clk or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      cfg_idle <= 16'd32768;
    end else begin
      cfg_idle <= write_data[15:0];
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_matrix
    logic        matrix_clk;
    logic [17:0] coefficient;

    assign matrix_write[i] = (cfg_write & is_matrix & (write_addr[3:0] == i[3:0])) | ~rst_cfg_n;

    clock_gate u_gate (
      .clk    (clk),
      .en     (matrix_write[i]),
      .scan_en(scan_en),
      .gclk   (matrix_clk)
    );

    always_ff @(posedge matrix_clk or negedge rst_cfg_n) begin
      if (!rst_cfg_n) begin
        coefficient <= 18'd0;
      end else begin
        coefficient <= write_data[17:0];
      end
    end

    assign cfg_matrix[i*18 +: 18] = coefficient;
  end

  // Select the read data
  assign read_coefficient = cfg_matrix[read_addr[3:0]*18 +: 18];

  always_comb begin
    read_value = 32'd0;
    if (read_addr[5:4] == 2'b01) begin
      read_value = {{14{read_coefficient[17]}}, read_coefficient};
    end else begin
      case (read_addr)
        ADDR_ID: read_value = {24'h504441, LANES[7:0]};
        ADDR_STATUS: read_value = {24'd0, swap_pending_sync, spare_complete_sync, live_complete_sync,
                                   live_sel_sync, acc_state_shown, busy, core_ready_sync};
        ADDR_ERROR: read_value = {27'd0, errors_shown};
        ADDR_NFRAMES: read_value = {27'd0, cfg_nframes};
        ADDR_PATCH: read_value = {6'd0, cfg_row, 6'd0, cfg_col};
        ADDR_IDLE: read_value = {16'd0, cfg_idle};
        ADDR_FRAMES: read_value = {3'd0, frames_shown[19:15], 3'd0, frames_shown[14:10],
                                   3'd0, frames_shown[9:5], 3'd0, frames_shown[4:0]};
        ADDR_DISCARDS: read_value = {24'd0, discards_shown};
        ADDR_MAPS: read_value = {24'd0, maps_shown};
        ADDR_RESULT: read_value = {10'd0, result_shown};
        default: read_value = 32'd0;
      endcase
    end
  end

  // Answer the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_held <= 1'b0;
    end else begin
      ar_held <= s_axi_arready;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= 32'd0;
    end else if (ar_held) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rdata <= read_value;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  assign s_axi_rresp = 2'b00;

endmodule
