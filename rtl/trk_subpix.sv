// Tracker subpixel refinement

module trk_subpix (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [24:0][21:0] sads,
  input  logic              min_valid,
  input  logic              min_send,
  input  logic [2:0]        min_col,
  input  logic [2:0]        min_row,
  output logic              mir_valid,
  output logic [6:0]        mir_x,
  output logic [6:0]        mir_y,
  output logic [21:0]       result
);

  // Axis 0 is x (columns), axis 1 is y (rows)
  logic [4:0][4:0][21:0] grid;
  logic [4:0][4:0][21:0] grid_by_col;
  logic [4:0][21:0]      row_line;
  logic [4:0][21:0]      col_line;
  logic [21:0]           centre;
  logic [1:0][21:0]      lower;
  logic [1:0][21:0]      upper;
  logic [1:0][2:0]       position;
  logic [1:0][21:0]      rise_lower;
  logic [1:0][21:0]      rise_upper;

  // Only one result is in flight, and step_q[k] marks its cycle 5 + k
  logic [4:0]            step_q;
  logic                  send_q;
  logic [1:0][23:0]      remainder_q;
  logic [1:0][22:0]      curve_q;
  logic [1:0][4:0]       quotient_q;
  logic [1:0]            negative_q;
  logic [1:0]            border_q;
  logic [1:0][2:0]       position_q;
  logic [1:0][6:0]       shift_q;

  logic                  mir_valid_q;
  logic [6:0]            mir_x_q;
  logic [6:0]            mir_y_q;
  logic [1:0][6:0]       result_shift_q;
  logic                  result_valid_q;
  logic                  result_sent_q;
  logic [1:0]            result_border_q;
  logic [1:0]            result_flat_q;

  logic [1:0][24:0]      first_step;
  logic [1:0][24:0]      second_step;
  logic [1:0]            flat;
  logic [1:0][3:0]       rounded;
  logic [1:0][4:0]       offset;
  logic [1:0][6:0]       shift_next;

  function automatic logic [21:0] element(input logic [4:0][21:0] line, input logic [2:0] at);
    case (at)
      3'd0:    element = line[0];
      3'd1:    element = line[1];
      3'd2:    element = line[2];
      3'd3:    element = line[3];
      3'd4:    element = line[4];
      default: element = 22'd0;
    endcase
  endfunction

  // Return the quotient bit of one restoring step above the doubled remainder
  function automatic logic [24:0] divide_step(input logic [23:0] partial, input logic [22:0] divisor);
    if (partial >= {1'b0, divisor}) begin
      divide_step = {1'b1, 23'(partial - {1'b0, divisor}), 1'b0};
    end else begin
      divide_step = {1'b0, partial[22:0], 1'b0};
    end
  endfunction

  // Select the minimum and its neighbours
  assign grid = sads;

  always_comb begin
    for (int r = 0; r < 5; r++) begin
      for (int c = 0; c < 5; c++) begin
        grid_by_col[c][r] = grid[r][c];
      end
    end
    for (int k = 0; k < 5; k++) begin
      row_line[k] = element(grid_by_col[k], min_row);
      col_line[k] = element(grid[k], min_col);
    end
  end

  assign centre      = element(row_line, min_col);
  assign lower[0]    = element(row_line, min_col - 3'd1);
  assign upper[0]    = element(row_line, min_col + 3'd1);
  assign lower[1]    = element(col_line, min_row - 3'd1);
  assign upper[1]    = element(col_line, min_row + 3'd1);
  assign position[0] = min_col;
  assign position[1] = min_row;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      rise_lower[a] = lower[a] - centre;
      rise_upper[a] = upper[a] - centre;
    end
  end

  // Divide 16 |n| by d / 2, two quotient bits a cycle
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      first_step[a]  = divide_step(remainder_q[a], curve_q[a]);
      second_step[a] = divide_step(first_step[a][23:0], curve_q[a]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q      <= 5'd0;
      send_q      <= 1'b0;
      remainder_q <= '0;
      curve_q     <= '0;
      quotient_q  <= '0;
      negative_q  <= 2'b00;
      border_q    <= 2'b00;
      position_q  <= '0;
    end else begin
      // Consecutive patch ends are at least 47 camera pixels apart, so one set of registers serves every step
      one_result : assert (!(min_valid && (step_q != 5'd0)));
      step_q <= {step_q[3:0], min_valid};
      if (min_valid) begin
        send_q <= min_send;
        for (int a = 0; a < 2; a++) begin
          // Load n and d / 2 of each axis
          remainder_q[a] <= {2'b00, (lower[a] >= upper[a]) ? lower[a] - upper[a] : upper[a] - lower[a]};
          curve_q[a]     <= {1'b0, rise_lower[a]} + {1'b0, rise_upper[a]};
          quotient_q[a]  <= 5'd0;
          negative_q[a]  <= lower[a] < upper[a];
          border_q[a]    <= (position[a] == 3'd0) | (position[a] == 3'd4);
          position_q[a]  <= position[a];
        end
      end else if (step_q[0] | step_q[1]) begin
        for (int a = 0; a < 2; a++) begin
          remainder_q[a] <= second_step[a][23:0];
          quotient_q[a]  <= {quotient_q[a][2:0], first_step[a][24], second_step[a][24]};
        end
      end else if (step_q[2]) begin
        for (int a = 0; a < 2; a++) begin
          quotient_q[a] <= {quotient_q[a][3:0], first_step[a][24]};
        end
      end
    end
  end

  // Round half away from zero and add the integer shift
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      flat[a]    = ~border_q[a] & (curve_q[a] == 23'd0);
      rounded[a] = 4'((quotient_q[a] + 5'd1) >> 1);
      if (border_q[a] | flat[a]) begin
        offset[a] = 5'd0;
      end else if (negative_q[a]) begin
        offset[a] = 5'd0 - {1'b0, rounded[a]};
      end else begin
        offset[a] = {1'b0, rounded[a]};
      end
      shift_next[a] = {position_q[a] - 3'd2, 4'b0000} + {{2{offset[a][4]}}, offset[a]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_q <= '0;
    end else if (step_q[3]) begin
      shift_q <= shift_next;
    end
  end

  // Drive the mirror port and the result register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mir_valid_q     <= 1'b0;
      mir_x_q         <= 7'd0;
      mir_y_q         <= 7'd0;
      result_shift_q  <= '0;
      result_valid_q  <= 1'b0;
      result_sent_q   <= 1'b0;
      result_border_q <= 2'b00;
      result_flat_q   <= 2'b00;
    end else begin
      mir_valid_q <= step_q[4] & send_q;
      if (step_q[4] & send_q) begin
        mir_x_q <= shift_q[0];
        mir_y_q <= shift_q[1];
      end
      if (step_q[4]) begin
        result_shift_q  <= shift_q;
        result_valid_q  <= 1'b1;
        result_sent_q   <= send_q;
        result_border_q <= border_q;
        result_flat_q   <= flat;
      end
    end
  end

  assign mir_valid = mir_valid_q;
  assign mir_x     = mir_x_q;
  assign mir_y     = mir_y_q;
  assign result    = {result_flat_q, result_border_q, result_sent_q, result_valid_q,
                      1'b0, result_shift_q[1], 1'b0, result_shift_q[0]};

endmodule
