// Bank read-modify-write

module bank_rmw (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             total_valid,
  input  logic [19:0]      total,
  input  logic [5:0]       total_col,
  input  logic [5:0]       total_row,
  input  logic [1:0]       total_state,
  input  logic             total_first,

  input  logic [3:0][47:0] cap,

  output logic             busy,
  output logic [3:0]       bank_en,
  output logic [3:0]       bank_we,
  output logic [10:0]      bank_addr,
  output logic [47:0]      bank_wdata
);

  logic        request;
  logic [19:0] even_q;

  logic [10:0] word_addr_q;
  logic [1:0]  word_state_q;
  logic        word_first_q;
  logic [19:0] word_low_q;
  logic [19:0] word_high_q;

  logic [3:0]  stage_q;
  logic [47:0] old_q;
  logic [23:0] sum_low;
  logic [23:0] sum_high;

  logic [3:0]  en_q;
  logic [3:0]  we_q;
  logic [10:0] addr_q;
  logic [47:0] wdata_q;

  // Keep the even bin until its odd neighbour arrives
  assign request = total_valid & total_col[0];

  always_ff @(posedge clk) begin
    if (total_valid && !total_col[0]) begin
      even_q <= total;
    end
  end

  // Hold the word request for the whole update. Word requests come at
  // least 32 cycles apart, far longer than the five-cycle update.
  always_ff @(posedge clk) begin
    if (request) begin
      word_addr_q  <= {total_row, total_col[5:1]};
      word_state_q <= total_state;
      word_first_q <= total_first;
      word_low_q   <= even_q;
      word_high_q  <= total;
    end
  end

  // Step through read, data out, capture and add
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= 4'd0;
    end else begin
      stage_q <= {stage_q[2:0], request};
    end
  end

  // Take the old word from the capture row of the frame's bank
  always_ff @(posedge clk) begin
    if (stage_q[2]) begin
      old_q <= word_first_q ? 48'd0 : cap[word_state_q];
    end
  end

  assign sum_low  = old_q[23:0] + {4'd0, word_low_q};
  assign sum_high = old_q[47:24] + {4'd0, word_high_q};

  // Drive the bank port from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_q   <= 4'd0;
      we_q   <= 4'd0;
      addr_q <= 11'd0;
    end else begin
      en_q <= 4'd0;
      we_q <= 4'd0;
      if (request) begin
        en_q[total_state] <= ~total_first;
        addr_q            <= {total_row, total_col[5:1]};
      end else if (stage_q[3]) begin
        en_q[word_state_q] <= 1'b1;
        we_q[word_state_q] <= 1'b1;
        addr_q             <= word_addr_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_q[3]) begin
      wdata_q <= {sum_high, sum_low};
    end
  end

  assign busy       = (|stage_q) | (|en_q);
  assign bank_en    = en_q;
  assign bank_we    = we_q;
  assign bank_addr  = addr_q;
  assign bank_wdata = wdata_q;

endmodule
