// Correlator lane

module apl_lane #(
  parameter int OFFSETS = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         row_valid,
  input  logic         row_first,
  input  logic [1:0]   row_pass,
  input  logic [6:0]   row_col,
  input  logic [127:0] row_data,
  input  logic         tmpl_valid,
  input  logic [2:0]   tmpl_pair,
  input  logic [31:0]  tmpl_pattern,
  input  logic [31:0]  tmpl_mask,
  output logic         peak_valid,
  output logic [31:0]  peak_data,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  localparam int SLICE = OFFSETS + 15;

  // Row input register
  // The input registers are plain enabled flip-flops that read the ports only inside their processes.
  // A clock gate enabled from a port, or a net computed from one, can miss an edge in a Verilator
  // model whose bench drives the port from a class. Synthesis may still gate these registers.
  logic         row_valid_q;
  logic         row_first_q;
  logic [1:0]   row_pass_q;
  logic [6:0]   row_col_q;
  logic [127:0] row_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid_q <= 1'b0;
    end else begin
      row_valid_q <= row_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_first_q <= 1'b0;
      row_pass_q  <= '0;
      row_col_q   <= '0;
      row_data_q  <= '0;
    end else if (row_valid) begin
      row_first_q <= row_first;
      row_pass_q  <= row_pass;
      row_col_q   <= row_col;
      row_data_q  <= row_data;
    end
  end

  // Template input register
  logic        tmpl_valid_q;
  logic [2:0]  tmpl_pair_q;
  logic [31:0] tmpl_pattern_q;
  logic [31:0] tmpl_mask_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tmpl_valid_q <= 1'b0;
    end else begin
      tmpl_valid_q <= tmpl_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tmpl_pair_q    <= '0;
      tmpl_pattern_q <= '0;
      tmpl_mask_q    <= '0;
    end else if (tmpl_valid) begin
      tmpl_pair_q    <= tmpl_pair;
      tmpl_pattern_q <= tmpl_pattern;
      tmpl_mask_q    <= tmpl_mask;
    end
  end

  // Count rows of the band
  logic [5:0] fill_count_q;
  logic [5:0] row_index;

  assign row_index = row_first_q ? 6'd0 : fill_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count_q <= '0;
    end else if (row_valid_q) begin
      fill_count_q <= row_index + 6'd1;
    end
  end

  // Swap templates at the start of a batch
  // The copy lands at the end of the cycle in which the previous batch's last row is matched, so that
  // row still uses the old template. A shadow write joins the copy only if it is registered before row_first.
  logic template_copy;

  assign template_copy = row_valid_q && row_first_q && (row_pass_q == 2'd0);

  logic [15:0][15:0] care_one;
  logic [15:0][15:0] care_zero;

  apl_lane_template u_template (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .write_valid   (tmpl_valid_q),
    .write_pair    (tmpl_pair_q),
    .write_pattern (tmpl_pattern_q),
    .write_mask    (tmpl_mask_q),
    .copy          (template_copy),
    .care_one      (care_one),
    .care_zero     (care_zero)
  );

  // Window
  logic                  window_valid;
  logic [4:0]            window_y;
  logic [1:0]            window_pass;
  logic [15:0][SLICE-1:0] window;

  apl_lane_window #(
    .OFFSETS (OFFSETS)
  ) u_window (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .row_valid    (row_valid_q),
    .row_index    (row_index),
    .row_pass     (row_pass_q),
    .row_col      (row_col_q),
    .row_data     (row_data_q),
    .window_valid (window_valid),
    .window_y     (window_y),
    .window_pass  (window_pass),
    .window       (window)
  );

  // Scores
  logic                    score_valid;
  logic [4:0]              score_y;
  logic [1:0]              score_pass;
  logic [OFFSETS-1:0][8:0] score;

  apl_lane_score #(
    .OFFSETS (OFFSETS)
  ) u_score (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .window_valid (window_valid),
    .window_y     (window_y),
    .window_pass  (window_pass),
    .window       (window),
    .care_one     (care_one),
    .care_zero    (care_zero),
    .score_valid  (score_valid),
    .score_y      (score_y),
    .score_pass   (score_pass),
    .score        (score)
  );

  // Best of each row
  logic                    best_row_valid;
  logic [4:0]              best_row_y;
  logic [1:0]              best_row_pass;
  logic [8:0]              best_row_score;
  logic [3:0]              best_row_offset;
  logic [OFFSETS-1:0][8:0] best_row_scores;

  apl_lane_row_best #(
    .OFFSETS (OFFSETS)
  ) u_row_best (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .score_valid (score_valid),
    .score_y     (score_y),
    .score_pass  (score_pass),
    .score       (score),
    .row_valid   (best_row_valid),
    .row_y       (best_row_y),
    .row_pass    (best_row_pass),
    .row_score   (best_row_score),
    .row_offset  (best_row_offset),
    .row_scores  (best_row_scores)
  );

  // Running best and peak record
  apl_lane_peak #(
    .OFFSETS (OFFSETS)
  ) u_peak (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .row_valid  (best_row_valid),
    .row_y      (best_row_y),
    .row_pass   (best_row_pass),
    .row_score  (best_row_score),
    .row_offset (best_row_offset),
    .row_scores (best_row_scores),
    .peak_valid (peak_valid),
    .peak_data  (peak_data)
  );

  // Leave the chains open until layout stitches them
  assign scan_out = 2'b00;

  // Check the sizing parameter and the band
  initial begin
    assert (OFFSETS >= 8 && OFFSETS <= 16);
  end

  assert property (@(posedge clk) disable iff (!rst_n) row_valid_q |-> row_index <= 6'd46);
  assert property (@(posedge clk) disable iff (!rst_n) row_valid_q |-> 32'(row_pass_q) < (24 + OFFSETS - 1) / OFFSETS);

endmodule
