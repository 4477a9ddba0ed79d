// Clock gate

module apl_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic clk_gated
);

  // Open the gate in reset, so that the flip-flops behind it also take their reset on a clock edge. A
  // simulation that starts at random sees no falling edge on a reset net that starts low.
  sky130_fd_sc_hd__sdlclkp_2 u_cell (
    .CLK  (clk),
    .GATE (enable || !rst_n),
    .SCE  (test_enable),
    .GCLK (clk_gated)
  );

endmodule
