// Core command and apply control

module core_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_apply,
  input  logic        cmd_swap,
  input  logic        cmd_start,
  input  logic        cmd_clear,
  input  logic [4:0]  clear_mask,
  input  logic [4:0]  cfg_nframes,
  input  logic [15:0] cfg_idle,
  input  logic [9:0]  cfg_col,
  input  logic [9:0]  cfg_row,
  output logic        core_ready,
  output logic        apply_busy,
  output logic [4:0]  nframes,
  output logic [15:0] idle,
  output logic [9:0]  col,
  output logic [9:0]  row,
  output logic        matrix_req,
  input  logic        matrix_done,
  output logic        swap,
  output logic        start,
  input  logic        ev_early_sof,
  input  logic        ev_stray,
  input  logic        ev_gap,
  input  logic        ev_region_cut,
  input  logic        ev_swap_refused,
  output logic [4:0]  errors
);

  logic [3:0] command_level;
  logic [3:0] command_sync;
  logic [3:0] command_prev;
  logic [3:0] command_edge;
  logic [2:0] ready_delay;
  logic       apply_edge;
  logic       swap_edge;
  logic       start_edge;
  logic       clear_edge;
  logic [4:0] events;
  logic [4:0] cleared;

  // Synchronize the command levels
  assign command_level = {cmd_clear, cmd_start, cmd_swap, cmd_apply};

  for (genvar i = 0; i < 4; i++) begin : g_command
    sync2 u_sync (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (command_level[i]),
      .q    (command_sync[i])
    );
  end

  // Hold commands off until the synchronizers and edge register have refilled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_delay <= 3'b000;
    end else begin
      ready_delay <= {ready_delay[1:0], 1'b1};
    end
  end

  assign core_ready = ready_delay[2];

  // Detect rising edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_prev <= 4'b0000;
    end else begin
      command_prev <= command_sync;
    end
  end

  assign command_edge = command_sync & ~command_prev & {4{core_ready}};
  assign apply_edge = command_edge[0];
  assign swap_edge = command_edge[1];
  assign start_edge = command_edge[2];
  assign clear_edge = command_edge[3];

  // Copy the configuration at the apply edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nframes <= 5'd1;
      idle <= 16'd32768;
      col <= 10'd2;
      row <= 10'd2;
    end else if (apply_edge) begin
      nframes <= cfg_nframes;
      idle <= cfg_idle;
      col <= cfg_col;
      row <= cfg_row;
    end
  end

  // Issue the pulses one cycle after the edge, with the copies already in place
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      matrix_req <= 1'b0;
      swap <= 1'b0;
      start <= 1'b0;
    end else begin
      matrix_req <= apply_edge;
      swap <= swap_edge;
      start <= start_edge;
    end
  end

  // Track the matrix load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_busy <= 1'b0;
    end else if (apply_edge) begin
      apply_busy <= 1'b1;
    end else if (matrix_done) begin
      apply_busy <= 1'b0;
    end
  end

  // Keep sticky errors, a new event winning over a clear
  assign events = {ev_swap_refused, ev_region_cut, ev_gap, ev_stray, ev_early_sof};
  assign cleared = clear_edge ? clear_mask : 5'b00000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors <= 5'b00000;
    end else begin
      errors <= (errors & ~cleared) | events;
    end
  end

endmodule
