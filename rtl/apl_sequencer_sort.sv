// Anchor sort by y0

module apl_sequencer_sort (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic             start,
  input  logic [4:0]       count,
  input  logic [15:0][7:0] anchor_y0,
  output logic             done,
  output logic [15:0][3:0] order
);

  // One selection a cycle: the smallest y0 left, the lower index on a tie
  logic             active_q;
  logic [3:0]       step_q;
  logic [4:0]       count_q;
  logic [15:0]      taken_q;
  logic [15:0][3:0] order_q;
  logic             done_q;

  logic [15:0]      level0_valid;
  logic [7:0]       level1_valid;
  logic [7:0][7:0]  level1_y0;
  logic [7:0][3:0]  level1_index;
  logic [3:0]       level2_valid;
  logic [3:0][7:0]  level2_y0;
  logic [3:0][3:0]  level2_index;
  logic [1:0]       level3_valid;
  logic [1:0][7:0]  level3_y0;
  logic [1:0][3:0]  level3_index;
  logic [3:0]       smallest;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      level0_valid[i] = !taken_q[i] && (5'(i) < count_q);
    end

    for (int i = 0; i < 8; i++) begin
      if (level0_valid[2*i] && (!level0_valid[2*i+1] || (anchor_y0[2*i] <= anchor_y0[2*i+1]))) begin
        level1_y0[i]    = anchor_y0[2*i];
        level1_index[i] = 4'(2*i);
      end else begin
        level1_y0[i]    = anchor_y0[2*i+1];
        level1_index[i] = 4'(2*i+1);
      end
      level1_valid[i] = level0_valid[2*i] || level0_valid[2*i+1];
    end

    for (int i = 0; i < 4; i++) begin
      if (level1_valid[2*i] && (!level1_valid[2*i+1] || (level1_y0[2*i] <= level1_y0[2*i+1]))) begin
        level2_y0[i]    = level1_y0[2*i];
        level2_index[i] = level1_index[2*i];
      end else begin
        level2_y0[i]    = level1_y0[2*i+1];
        level2_index[i] = level1_index[2*i+1];
      end
      level2_valid[i] = level1_valid[2*i] || level1_valid[2*i+1];
    end

    for (int i = 0; i < 2; i++) begin
      if (level2_valid[2*i] && (!level2_valid[2*i+1] || (level2_y0[2*i] <= level2_y0[2*i+1]))) begin
        level3_y0[i]    = level2_y0[2*i];
        level3_index[i] = level2_index[2*i];
      end else begin
        level3_y0[i]    = level2_y0[2*i+1];
        level3_index[i] = level2_index[2*i+1];
      end
      level3_valid[i] = level2_valid[2*i] || level2_valid[2*i+1];
    end

    if (level3_valid[0] && (!level3_valid[1] || (level3_y0[0] <= level3_y0[1]))) begin
      smallest = level3_index[0];
    end else begin
      smallest = level3_index[1];
    end
  end

  // Clock the sort only from its start until done has dropped
  logic sort_clock;

  apl_clock_gate u_sort_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (start || active_q || done_q),
    .test_enable (scan_mode),
    .clk_gated   (sort_clock)
  );

  always_ff @(posedge sort_clock or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      step_q   <= '0;
      count_q  <= '0;
      taken_q  <= '0;
      done_q   <= 1'b0;
    end else begin
      done_q <= 1'b0;
      if (start) begin
        active_q <= count != 5'd0;
        step_q   <= '0;
        count_q  <= count;
        taken_q  <= '0;
      end else if (active_q) begin
        taken_q[smallest] <= 1'b1;
        step_q            <= step_q + 4'd1;
        if (5'(step_q) == count_q - 5'd1) begin
          active_q <= 1'b0;
          done_q   <= 1'b1;
        end
      end
    end
  end

  logic order_clock;

  apl_clock_gate u_order_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (active_q),
    .test_enable (scan_mode),
    .clk_gated   (order_clock)
  );

  always_ff @(posedge order_clock or negedge rst_n) begin
    if (!rst_n) begin
      order_q <= '0;
    end else begin
      order_q[step_q] <= smallest;
    end
  end

  assign done  = done_q;
  assign order = order_q;

endmodule
