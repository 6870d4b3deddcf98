// Tracker minimum search

module trk_min (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [24:0][21:0] sads,
  input  logic              patch_done,
  input  logic              patch_whole,
  input  logic              live_complete,
  output logic              min_valid,
  output logic              min_send,
  output logic [2:0]        min_col,
  output logic [2:0]        min_row
);

  typedef struct packed {
    logic [21:0] sad;
    logic [2:0]  row;
    logic [2:0]  col;
  } candidate_t;

  logic              done_sad_q;
  logic              send_sad_q;
  logic              done_group_q;
  logic              send_group_q;
  logic              done_min_q;
  logic              send_min_q;
  candidate_t [3:0]  group_q;
  logic [2:0]        min_col_q;
  logic [2:0]        min_row_q;

  candidate_t [24:0] leaf;
  candidate_t [12:0] pair;
  candidate_t [6:0]  quad;
  candidate_t [3:0]  group;
  candidate_t [1:0]  half;
  logic              upper_wins;

  // The later candidate wins only when strictly smaller
  function automatic candidate_t smaller(input candidate_t earlier, input candidate_t later);
    smaller = (later.sad < earlier.sad) ? later : earlier;
  endfunction

  // Reduce 25 sums to four groups
  always_comb begin
    for (int k = 0; k < 25; k++) begin
      leaf[k].sad = sads[k];
      leaf[k].row = 3'(k / 5);
      leaf[k].col = 3'(k % 5);
    end
    for (int k = 0; k < 12; k++) begin
      pair[k] = smaller(leaf[2 * k], leaf[2 * k + 1]);
    end
    pair[12] = leaf[24];
    for (int k = 0; k < 6; k++) begin
      quad[k] = smaller(pair[2 * k], pair[2 * k + 1]);
    end
    quad[6] = pair[12];
    for (int k = 0; k < 3; k++) begin
      group[k] = smaller(quad[2 * k], quad[2 * k + 1]);
    end
    group[3] = quad[6];
  end

  // Reduce the groups to the minimum
  assign half[0]    = smaller(group_q[0], group_q[1]);
  assign half[1]    = smaller(group_q[2], group_q[3]);
  assign upper_wins = half[1].sad < half[0].sad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_sad_q   <= 1'b0;
      send_sad_q   <= 1'b0;
      done_group_q <= 1'b0;
      send_group_q <= 1'b0;
      done_min_q   <= 1'b0;
      send_min_q   <= 1'b0;
      group_q      <= '0;
      min_col_q    <= 3'd0;
      min_row_q    <= 3'd0;
    end else begin
      done_sad_q   <= patch_done;
      send_sad_q   <= patch_done & patch_whole & live_complete;
      done_group_q <= done_sad_q;
      send_group_q <= send_sad_q;
      done_min_q   <= done_group_q;
      send_min_q   <= send_group_q;
      if (done_sad_q) begin
        group_q <= group;
      end
      if (done_group_q) begin
        min_col_q <= upper_wins ? half[1].col : half[0].col;
        min_row_q <= upper_wins ? half[1].row : half[0].row;
      end
    end
  end

  assign min_valid = done_min_q;
  assign min_send  = send_min_q;
  assign min_col   = min_col_q;
  assign min_row   = min_row_q;

endmodule
