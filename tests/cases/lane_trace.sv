// Lane port trace
`timescale 1ns/1ps

// The top testbench traces lane 0 of the top. With LANE_TRACE_BENCH defined, the lane testbench traces its
// own lane instead, so that both traces can be compared line by line.
module apl_lane_trace;

`ifdef LANE_TRACE_BENCH
  apl_lane_tb bench ();
  `define TRACE_LANE bench.dut
`else
  apl_tb bench ();
  `define TRACE_LANE bench.dut.u_lane0
`endif

  longint edges = 0;
  bit pulsed = 1'b0;
  string line;
  string previous = "";

  always @(posedge bench.clk)
    edges++;

  always @(posedge `TRACE_LANE.clk)
    pulsed = 1'b1;

  // Sample the lane's ports halfway through each clk cycle, where they are settled, and print a line
  // whenever they differ from the cycle before
  always @(negedge bench.clk) begin
    line = $sformatf("%b %b %b %b %h %h %b %h %h %h %h %b %h", pulsed, `TRACE_LANE.rst_n,
                     `TRACE_LANE.row_valid, `TRACE_LANE.row_first, `TRACE_LANE.row_pass, `TRACE_LANE.row_col,
                     `TRACE_LANE.tmpl_valid, `TRACE_LANE.tmpl_pair, `TRACE_LANE.tmpl_pattern,
                     `TRACE_LANE.tmpl_mask, `TRACE_LANE.row_data, `TRACE_LANE.peak_valid,
                     `TRACE_LANE.peak_data);
    if (line != previous)
      $display("lane trace: %0d %s", edges, line);
    previous = line;
    pulsed = 1'b0;
  end

  final
    $display("lane trace: %0d clk edges", edges);

endmodule
