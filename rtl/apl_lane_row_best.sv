// Lane best of row

module apl_lane_row_best #(
  parameter int OFFSETS = 12
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_mode,
  input  logic                    score_valid,
  input  logic [4:0]              score_y,
  input  logic [1:0]              score_pass,
  input  logic [OFFSETS-1:0][8:0] score,
  output logic                    row_valid,
  output logic [4:0]              row_y,
  output logic [1:0]              row_pass,
  output logic [8:0]              row_score,
  output logic [3:0]              row_offset,
  output logic [OFFSETS-1:0][8:0] row_scores
);

  // Find the first maximum by a tree over 16 leaves, lower offsets on the left
  logic [15:0][8:0] leaf_score;
  logic [8:0]       node_score  [31];
  logic [3:0]       node_offset [31];

  always_comb begin
    leaf_score = '0;
    leaf_score[OFFSETS-1:0] = score;
    for (int leaf = 0; leaf < 16; leaf++) begin
      node_score[15 + leaf]  = leaf_score[leaf];
      node_offset[15 + leaf] = 4'(leaf);
    end
    for (int node = 14; node >= 0; node--) begin
      if (node_score[2 * node + 2] > node_score[2 * node + 1]) begin
        node_score[node]  = node_score[2 * node + 2];
        node_offset[node] = node_offset[2 * node + 2];
      end else begin
        node_score[node]  = node_score[2 * node + 1];
        node_offset[node] = node_offset[2 * node + 1];
      end
    end
  end

  logic [8:0]              row_score_q;
  logic [3:0]              row_offset_q;
  logic [OFFSETS-1:0][8:0] row_scores_q;
  logic [4:0]              row_y_q;
  logic [1:0]              row_pass_q;
  logic                    row_valid_q;
  logic                    clk_row;

  apl_clock_gate u_gate_row (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (score_valid),
    .test_enable (scan_mode),
    .clk_gated   (clk_row)
  );

  always_ff @(posedge clk_row or negedge rst_n) begin
    if (!rst_n) begin
      row_score_q  <= '0;
      row_offset_q <= '0;
      row_scores_q <= '0;
      row_y_q      <= '0;
      row_pass_q   <= '0;
    end else begin
      row_score_q  <= node_score[0];
      row_offset_q <= node_offset[0];
      row_scores_q <= score;
      row_y_q      <= score_y;
      row_pass_q   <= score_pass;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid_q <= 1'b0;
    end else begin
      row_valid_q <= score_valid;
    end
  end

  assign row_score  = row_score_q;
  assign row_offset = row_offset_q;
  assign row_scores = row_scores_q;
  assign row_y      = row_y_q;
  assign row_pass   = row_pass_q;
  assign row_valid  = row_valid_q;

  assert property (@(posedge clk) disable iff (!rst_n) row_valid_q |-> 32'(row_offset_q) < OFFSETS);

endmodule
