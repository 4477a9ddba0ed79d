// Lane running best and peak record

module apl_lane_peak #(
  parameter int OFFSETS = 12
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_mode,
  input  logic                    row_valid,
  input  logic [4:0]              row_y,
  input  logic [1:0]              row_pass,
  input  logic [8:0]              row_score,
  input  logic [3:0]              row_offset,
  input  logic [OFFSETS-1:0][8:0] row_scores,
  output logic                    peak_valid,
  output logic [31:0]             peak_data
);

  localparam int PASSES = (24 + OFFSETS - 1) / OFFSETS;
  localparam int LAST = OFFSETS - 1;

  logic [8:0]      best_score_q;
  logic [3:0]      best_offset_q;
  logic [1:0]      best_pass_q;
  logic [4:0]      best_y_q;
  logic [8:0]      upper_left_q;
  logic [8:0]      upper_q;
  logic [8:0]      upper_right_q;
  logic [8:0]      left_q;
  logic [8:0]      right_q;
  logic [8:0]      lower_left_q;
  logic [8:0]      lower_q;
  logic [8:0]      lower_right_q;

  // Classify the row against the best so far
  logic batch_start;
  logic replace;
  logic below;
  logic seam_row;
  logic right_above;
  logic right_level;
  logic right_below;

  // The first scored row of pass 0 loads the best unconditionally, which clears the previous batch's best
  assign batch_start = row_valid && (row_pass == 2'd0) && (row_y == 5'd0);
  assign replace     = row_valid && (batch_start || (row_score > best_score_q));
  assign below       = row_valid && !replace && (row_pass == best_pass_q) && ({1'b0, row_y} == {1'b0, best_y_q} + 6'd1);
  assign seam_row    = row_valid && !replace && (best_offset_q == 4'(LAST)) && ({1'b0, row_pass} == {1'b0, best_pass_q} + 3'd1);
  assign right_above = seam_row && ({1'b0, row_y} + 6'd1 == {1'b0, best_y_q});
  assign right_level = seam_row && (row_y == best_y_q);
  assign right_below = seam_row && ({1'b0, row_y} == {1'b0, best_y_q} + 6'd1);

  // Read the previous pass's last column
  logic [31:0][8:0] seam;
  logic [8:0]       seam_above_q;
  logic [8:0]       left_score;

  assign left_score = (row_pass == 2'd0) ? 9'd0 : seam[row_y];

  // Pad the rows with their left and right neighbor columns
  logic [OFFSETS-1:0][8:0] above_q;
  logic [17:0][8:0]        current_row;
  logic [17:0][8:0]        above_row;

  always_comb begin
    current_row = '0;
    current_row[0] = left_score;
    current_row[OFFSETS:1] = row_scores;
    above_row = '0;
    above_row[0] = seam_above_q;
    above_row[OFFSETS:1] = above_q;
  end

  // Select the neighbors of the new best or of the held one
  logic [4:0] select_offset;
  logic [8:0] current_left;
  logic [8:0] current_middle;
  logic [8:0] current_right;
  logic       above_valid;
  logic [8:0] above_left;
  logic [8:0] above_middle;
  logic [8:0] above_right;

  assign select_offset  = {1'b0, replace ? row_offset : best_offset_q};
  assign current_left   = current_row[select_offset];
  assign current_middle = current_row[select_offset + 5'd1];
  assign current_right  = current_row[select_offset + 5'd2];
  assign above_valid    = (row_y != 5'd0);
  assign above_left     = above_valid ? above_row[{1'b0, row_offset}] : 9'd0;
  assign above_middle   = above_valid ? above_row[{1'b0, row_offset} + 5'd1] : 9'd0;
  assign above_right    = above_valid ? above_row[{1'b0, row_offset} + 5'd2] : 9'd0;

  // Load the best with its upper and level neighbors
  logic clk_best;

  apl_clock_gate u_gate_best (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (replace),
    .test_enable (scan_mode),
    .clk_gated   (clk_best)
  );

  always_ff @(posedge clk_best or negedge rst_n) begin
    if (!rst_n) begin
      best_score_q  <= '0;
      best_offset_q <= '0;
      best_pass_q   <= '0;
      best_y_q      <= '0;
      upper_left_q  <= '0;
      upper_q       <= '0;
      left_q        <= '0;
    end else begin
      best_score_q  <= row_score;
      best_offset_q <= row_offset;
      best_pass_q   <= row_pass;
      best_y_q      <= row_y;
      upper_left_q  <= above_left;
      upper_q       <= above_middle;
      left_q        <= current_left;
    end
  end

  // Take the right neighbors from the next pass
  logic clk_upper_right;
  logic clk_right;

  apl_clock_gate u_gate_upper_right (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (replace || right_above),
    .test_enable (scan_mode),
    .clk_gated   (clk_upper_right)
  );

  apl_clock_gate u_gate_right (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (replace || right_level),
    .test_enable (scan_mode),
    .clk_gated   (clk_right)
  );

  always_ff @(posedge clk_upper_right or negedge rst_n) begin
    if (!rst_n) begin
      upper_right_q <= '0;
    end else begin
      upper_right_q <= replace ? above_right : row_scores[0];
    end
  end

  always_ff @(posedge clk_right or negedge rst_n) begin
    if (!rst_n) begin
      right_q <= '0;
    end else begin
      right_q <= replace ? current_right : row_scores[0];
    end
  end

  // Take the lower neighbors from the next row
  logic clk_lower;
  logic clk_lower_right;

  apl_clock_gate u_gate_lower (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (replace || below),
    .test_enable (scan_mode),
    .clk_gated   (clk_lower)
  );

  apl_clock_gate u_gate_lower_right (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (replace || below || right_below),
    .test_enable (scan_mode),
    .clk_gated   (clk_lower_right)
  );

  always_ff @(posedge clk_lower or negedge rst_n) begin
    if (!rst_n) begin
      lower_left_q  <= '0;
      lower_q       <= '0;
    end else begin
      lower_left_q  <= replace ? 9'd0 : current_left;
      lower_q       <= replace ? 9'd0 : current_middle;
    end
  end

  always_ff @(posedge clk_lower_right or negedge rst_n) begin
    if (!rst_n) begin
      lower_right_q <= '0;
    end else if (replace) begin
      lower_right_q <= '0;
    end else if (below) begin
      lower_right_q <= current_right;
    end else begin
      lower_right_q <= row_scores[0];
    end
  end

  // Hold the previous row for the upper neighbors
  logic clk_above;

  apl_clock_gate u_gate_above (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (row_valid),
    .test_enable (scan_mode),
    .clk_gated   (clk_above)
  );

  always_ff @(posedge clk_above or negedge rst_n) begin
    if (!rst_n) begin
      above_q      <= '0;
      seam_above_q <= '0;
    end else begin
      above_q      <= row_scores;
      seam_above_q <= left_score;
    end
  end

  // Store the last column of every pass but the last, one gated entry per row
  for (genvar entry = 0; entry < 32; entry++) begin : g_seam
    logic       clk_entry;
    logic [8:0] entry_q;

    apl_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (row_valid && (32'(row_pass) < PASSES - 1) && (row_y == 5'(entry))),
      .test_enable (scan_mode),
      .clk_gated   (clk_entry)
    );

    // The entry is read before this edge overwrites it, so a best in the first column sees the previous pass
    always_ff @(posedge clk_entry or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= row_scores[LAST];
      end
    end

    assign seam[entry] = entry_q;
  end

  // Assemble the peak record
  logic [4:0]  best_x;
  logic        best_edge;
  logic [95:0] record;

  assign best_x    = 5'(best_pass_q * OFFSETS) + 5'(best_offset_q);
  assign best_edge = (best_x == 5'd0) || (best_x == 5'd23) || (best_y_q == 5'd0) || (best_y_q == 5'd31);
  assign record    = {4'd0, lower_right_q, lower_q, lower_left_q, right_q, left_q, upper_right_q, upper_q, upper_left_q, best_edge, best_y_q, best_x, best_score_q};

  // Send three beats once the last row of the last pass has updated the best
  logic       final_row;
  logic [2:0] beat_q;
  logic       peak_valid_q;
  logic [31:0] peak_data_q;
  logic       clk_peak;

  assign final_row = row_valid && (32'(row_pass) == PASSES - 1) && (row_y == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_q       <= '0;
      peak_valid_q <= 1'b0;
    end else begin
      beat_q       <= {beat_q[1:0], final_row};
      peak_valid_q <= |beat_q;
    end
  end

  apl_clock_gate u_gate_peak (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (|beat_q),
    .test_enable (scan_mode),
    .clk_gated   (clk_peak)
  );

  // A next batch may start right behind the last row, and its first scored row comes at least
  // 15 rows later, so the best and its neighbors stay still while the beats are read
  always_ff @(posedge clk_peak or negedge rst_n) begin
    if (!rst_n) begin
      peak_data_q <= '0;
    end else if (beat_q[0]) begin
      peak_data_q <= record[31:0];
    end else if (beat_q[1]) begin
      peak_data_q <= record[63:32];
    end else begin
      peak_data_q <= record[95:64];
    end
  end

  assign peak_valid = peak_valid_q;
  assign peak_data  = peak_data_q;

  // Check that records never overlap
  assert property (@(posedge clk) disable iff (!rst_n) final_row |-> beat_q == 3'd0);

endmodule
