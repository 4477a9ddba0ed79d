// Lane match and popcount

module apl_lane_score #(
  parameter int OFFSETS = 12
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_mode,
  input  logic                          window_valid,
  input  logic [4:0]                    window_y,
  input  logic [1:0]                    window_pass,
  input  logic [15:0][OFFSETS+14:0]     window,
  input  logic [15:0][15:0]             care_one,
  input  logic [15:0][15:0]             care_zero,
  output logic                          score_valid,
  output logic [4:0]                    score_y,
  output logic [1:0]                    score_pass,
  output logic [OFFSETS-1:0][8:0]       score
);

  localparam int PASSES = (24 + OFFSETS - 1) / OFFSETS;
  localparam int LAST_CANDIDATES = 24 - (PASSES - 1) * OFFSETS;

  // Match and count each template row
  logic [OFFSETS-1:0][15:0][4:0] row_count;

  always_comb begin
    for (int offset = 0; offset < OFFSETS; offset++) begin
      for (int row = 0; row < 16; row++) begin
        row_count[offset][row] = '0;
        for (int column = 0; column < 16; column++) begin
          row_count[offset][row] = row_count[offset][row]
                                 + 5'(window[row][offset + column] ? care_one[row][column] : care_zero[row][column]);
        end
      end
    end
  end

  logic [OFFSETS-1:0][15:0][4:0] row_count_q;
  logic [4:0]                    count_y_q;
  logic [1:0]                    count_pass_q;
  logic                          count_valid_q;
  logic                          clk_count;

  apl_clock_gate u_gate_count (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (window_valid),
    .test_enable (scan_mode),
    .clk_gated   (clk_count)
  );

  always_ff @(posedge clk_count or negedge rst_n) begin
    if (!rst_n) begin
      row_count_q  <= '0;
      count_y_q    <= '0;
      count_pass_q <= '0;
    end else begin
      row_count_q  <= row_count;
      count_y_q    <= window_y;
      count_pass_q <= window_pass;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid_q <= 1'b0;
    end else begin
      count_valid_q <= window_valid;
    end
  end

  // Sum the rows into scores
  logic [OFFSETS-1:0][8:0] row_total;

  always_comb begin
    for (int offset = 0; offset < OFFSETS; offset++) begin
      row_total[offset] = '0;
      for (int row = 0; row < 16; row++) begin
        row_total[offset] = row_total[offset] + 9'(row_count_q[offset][row]);
      end
    end
  end

  // Zero the offsets past x = 23 so that they never win or become neighbors
  logic [OFFSETS-1:0][8:0] score_next;

  always_comb begin
    for (int offset = 0; offset < OFFSETS; offset++) begin
      if (32'(count_pass_q) == PASSES - 1 && offset >= LAST_CANDIDATES) begin
        score_next[offset] = '0;
      end else begin
        score_next[offset] = row_total[offset];
      end
    end
  end

  logic [OFFSETS-1:0][8:0] score_q;
  logic [4:0]              score_y_q;
  logic [1:0]              score_pass_q;
  logic                    score_valid_q;
  logic                    clk_score;

  apl_clock_gate u_gate_score (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (count_valid_q),
    .test_enable (scan_mode),
    .clk_gated   (clk_score)
  );

  always_ff @(posedge clk_score or negedge rst_n) begin
    if (!rst_n) begin
      score_q      <= '0;
      score_y_q    <= '0;
      score_pass_q <= '0;
    end else begin
      score_q      <= score_next;
      score_y_q    <= count_y_q;
      score_pass_q <= count_pass_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_valid_q <= 1'b0;
    end else begin
      score_valid_q <= count_valid_q;
    end
  end

  assign score       = score_q;
  assign score_y     = score_y_q;
  assign score_pass  = score_pass_q;
  assign score_valid = score_valid_q;

endmodule
