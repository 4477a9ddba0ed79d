// Fit multiplier

module apl_fit_mul (
  input  logic               clk,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [35:0] product
);

  logic signed [27:0] low_q;
  logic signed [26:0] high_q;

  // form the half products on the low and high nine bits of b
  always_ff @(posedge clk) begin
    low_q  <= a * $signed({1'b0, b[8:0]});
    high_q <= a * $signed(b[17:9]);
  end

  // add the halves
  always_ff @(posedge clk) begin
    product <= {{8{low_q[27]}}, low_q} + {high_q, 9'd0};
  end

endmodule
