// Row and template distribution to the lanes

module apl_sequencer_rows (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,
  input  logic [3:0]         lane_enable,
  input  logic               row_enable,
  input  logic               row_read,
  input  logic [3:0]         row_hit,
  input  logic [3:0]         row_first,
  input  logic               row_pass,
  input  logic [3:0][6:0]    row_col,
  input  logic [127:0]       sram_row,
  input  logic               load_read,
  input  logic [1:0]         load_lane,
  input  logic [2:0]         load_pair,
  input  logic [31:0]        load_pattern,
  input  logic [31:0]        load_mask,
  output logic [3:0]         lane_clock,
  output logic [3:0]         lane_row_valid,
  output logic [3:0]         lane_row_first,
  output logic [3:0][1:0]    lane_row_pass,
  output logic [3:0][6:0]    lane_row_col,
  output logic [3:0][127:0]  lane_row_data,
  output logic [3:0]         lane_tmpl_valid,
  output logic [3:0][2:0]    lane_tmpl_pair,
  output logic [3:0][31:0]   lane_tmpl_pattern,
  output logic [3:0][31:0]   lane_tmpl_mask
);

  // Row register at the SRAM read channels, t+1
  logic         row_clock;
  logic [127:0] row_data_q;
  logic [3:0]   row_hit_q;
  logic [3:0]   row_first_q;
  logic         row_pass_q;
  logic [3:0][6:0] row_col_q;
  logic         load_valid_q;
  logic [1:0]   load_lane_q;
  logic [2:0]   load_pair_q;

  apl_clock_gate u_row_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (row_enable),
    .test_enable (scan_mode),
    .clk_gated   (row_clock)
  );

  // Read data is valid after the falling edge, so nothing but wire may sit before this register
  always_ff @(posedge row_clock or negedge rst_n) begin
    if (!rst_n) begin
      row_data_q <= '0;
    end else if (row_read) begin
      row_data_q <= sram_row;
    end
  end

  always_ff @(posedge row_clock or negedge rst_n) begin
    if (!rst_n) begin
      row_hit_q    <= '0;
      row_first_q  <= '0;
      row_pass_q   <= 1'b0;
      row_col_q    <= '0;
      load_valid_q <= 1'b0;
      load_lane_q  <= '0;
      load_pair_q  <= '0;
    end else begin
      row_hit_q    <= row_read ? row_hit : 4'd0;
      row_first_q  <= row_first;
      row_pass_q   <= row_pass;
      row_col_q    <= row_col;
      load_valid_q <= load_read;
      load_lane_q  <= load_lane;
      load_pair_q  <= load_pair;
    end
  end

  // Per-lane clock gate and repeater beside the lane's west edge, t+2
  logic [3:0]         repeat_row_valid_q;
  logic [3:0]         repeat_row_first_q;
  logic [3:0]         repeat_row_pass_q;
  logic [3:0][6:0]    repeat_row_col_q;
  logic [3:0][127:0]  repeat_row_data_q;
  logic [3:0]         repeat_tmpl_valid_q;
  logic [3:0][2:0]    repeat_tmpl_pair_q;
  logic [3:0][31:0]   repeat_tmpl_pattern_q;
  logic [3:0][31:0]   repeat_tmpl_mask_q;
  logic [3:0]         tmpl_hit;

  assign tmpl_hit = load_valid_q ? (4'b0001 << load_lane_q) : 4'b0000;

  apl_clock_gate u_lane_gate0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (lane_enable[0]),
    .test_enable (scan_mode),
    .clk_gated   (lane_clock[0])
  );

  apl_clock_gate u_lane_gate1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (lane_enable[1]),
    .test_enable (scan_mode),
    .clk_gated   (lane_clock[1])
  );

  apl_clock_gate u_lane_gate2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (lane_enable[2]),
    .test_enable (scan_mode),
    .clk_gated   (lane_clock[2])
  );

  apl_clock_gate u_lane_gate3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (lane_enable[3]),
    .test_enable (scan_mode),
    .clk_gated   (lane_clock[3])
  );

  // Clock the repeaters from a gate of their own. The lane's gate runs early by the lane's insertion
  // delay, and the repeaters behind it needed a chain of some 15 delay cells to meet the top's flops.
  logic [3:0] repeat_clock;

  for (genvar lane = 0; lane < 4; lane++) begin : g_repeat
    apl_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (lane_enable[lane]),
      .test_enable (scan_mode),
      .clk_gated   (repeat_clock[lane])
    );

    always_ff @(posedge repeat_clock[lane] or negedge rst_n) begin
      if (!rst_n) begin
        repeat_row_valid_q[lane]  <= 1'b0;
        repeat_row_first_q[lane]  <= 1'b0;
        repeat_row_pass_q[lane]   <= 1'b0;
        repeat_row_col_q[lane]    <= '0;
        repeat_row_data_q[lane]   <= '0;
        repeat_tmpl_valid_q[lane] <= 1'b0;
      end else begin
        repeat_row_valid_q[lane]  <= row_hit_q[lane];
        repeat_row_first_q[lane]  <= row_first_q[lane];
        repeat_row_pass_q[lane]   <= row_pass_q;
        repeat_row_col_q[lane]    <= row_col_q[lane];
        repeat_row_data_q[lane]   <= row_data_q;
        repeat_tmpl_valid_q[lane] <= tmpl_hit[lane];
      end
    end

    always_ff @(posedge repeat_clock[lane] or negedge rst_n) begin
      if (!rst_n) begin
        repeat_tmpl_pair_q[lane]    <= '0;
        repeat_tmpl_pattern_q[lane] <= '0;
        repeat_tmpl_mask_q[lane]    <= '0;
      end else if (tmpl_hit[lane]) begin
        repeat_tmpl_pair_q[lane]    <= load_pair_q;
        repeat_tmpl_pattern_q[lane] <= load_pattern;
        repeat_tmpl_mask_q[lane]    <= load_mask;
      end
    end

    assign lane_row_valid[lane]    = repeat_row_valid_q[lane];
    assign lane_row_first[lane]    = repeat_row_first_q[lane];
    assign lane_row_pass[lane]     = {1'b0, repeat_row_pass_q[lane]};
    assign lane_row_col[lane]      = repeat_row_col_q[lane];
    assign lane_row_data[lane]     = repeat_row_data_q[lane];
    assign lane_tmpl_valid[lane]   = repeat_tmpl_valid_q[lane];
    assign lane_tmpl_pair[lane]    = repeat_tmpl_pair_q[lane];
    assign lane_tmpl_pattern[lane] = repeat_tmpl_pattern_q[lane];
    assign lane_tmpl_mask[lane]    = repeat_tmpl_mask_q[lane];
  end

  // Hold the row latency: a row read in cycle t is at the inputs of every lane of its band in t+2
  assert property (@(posedge clk) disable iff (!rst_n) $past(row_read && row_hit[0], 2) |-> lane_row_valid[0] && (lane_row_data[0] == $past(sram_row, 2)));
  assert property (@(posedge clk) disable iff (!rst_n) $past(row_read && row_hit[1], 2) |-> lane_row_valid[1] && (lane_row_data[1] == $past(sram_row, 2)));
  assert property (@(posedge clk) disable iff (!rst_n) $past(row_read && row_hit[2], 2) |-> lane_row_valid[2] && (lane_row_data[2] == $past(sram_row, 2)));
  assert property (@(posedge clk) disable iff (!rst_n) $past(row_read && row_hit[3], 2) |-> lane_row_valid[3] && (lane_row_data[3] == $past(sram_row, 2)));
  assert property (@(posedge clk) disable iff (!rst_n) lane_row_valid[0] |-> $past(row_read && row_hit[0], 2));
  assert property (@(posedge clk) disable iff (!rst_n) lane_row_valid[1] |-> $past(row_read && row_hit[1], 2));
  assert property (@(posedge clk) disable iff (!rst_n) lane_row_valid[2] |-> $past(row_read && row_hit[2], 2));
  assert property (@(posedge clk) disable iff (!rst_n) lane_row_valid[3] |-> $past(row_read && row_hit[3], 2));

endmodule
