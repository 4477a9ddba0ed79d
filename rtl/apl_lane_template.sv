// Lane template store

module apl_lane_template (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,
  input  logic              write_valid,
  input  logic [2:0]        write_pair,
  input  logic [31:0]       write_pattern,
  input  logic [31:0]       write_mask,
  input  logic              copy,
  output logic [15:0][15:0] care_one,
  output logic [15:0][15:0] care_zero
);

  // Split each care pixel by the value it must match
  logic [31:0] pair_one;
  logic [31:0] pair_zero;

  assign pair_one  = write_mask & write_pattern;
  assign pair_zero = write_mask & ~write_pattern;

  // Shadow copy, one gated bank per row pair
  logic [7:0][31:0] shadow_one;
  logic [7:0][31:0] shadow_zero;

  for (genvar pair = 0; pair < 8; pair++) begin : g_shadow
    logic        clk_pair;
    logic [31:0] one_q;
    logic [31:0] zero_q;

    apl_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (write_valid && (write_pair == 3'(pair))),
      .test_enable (scan_mode),
      .clk_gated   (clk_pair)
    );

    always_ff @(posedge clk_pair or negedge rst_n) begin
      if (!rst_n) begin
        one_q  <= '0;
        zero_q <= '0;
      end else begin
        one_q  <= pair_one;
        zero_q <= pair_zero;
      end
    end

    assign shadow_one[pair]  = one_q;
    assign shadow_zero[pair] = zero_q;
  end

  // Active copy
  logic [15:0][15:0] active_one_q;
  logic [15:0][15:0] active_zero_q;
  logic              clk_active;

  apl_clock_gate u_gate_active (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (copy),
    .test_enable (scan_mode),
    .clk_gated   (clk_active)
  );

  // A pair holds rows 2k and 2k+1 in its low and high halves, so both banks share one bit order
  always_ff @(posedge clk_active or negedge rst_n) begin
    if (!rst_n) begin
      active_one_q  <= '0;
      active_zero_q <= '0;
    end else begin
      active_one_q  <= shadow_one;
      active_zero_q <= shadow_zero;
    end
  end

  assign care_one  = active_one_q;
  assign care_zero = active_zero_q;

endmodule
