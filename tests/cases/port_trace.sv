// Port trace of the top testbench
`timescale 1ns/1ps

module apl_port_trace;

  apl_tb bench ();

  longint unsigned main_sum = 0;
  longint unsigned host_sum = 0;
  longint unsigned main_edges = 0;
  longint unsigned host_edges = 0;

  // Fold one sample into a running sum, an unknown bit apart from its value
  function automatic longint unsigned fold(longint unsigned sum, logic [63:0] value);
    bit [63:0] known = value;
    return ((sum ^ known) + {63'b0, $isunknown(value)}) * 64'h0000_0100_0000_01b3;
  endfunction

  // Sample each domain's outputs halfway through the cycle, where they are settled
  always @(negedge bench.clk) begin
    main_sum = fold(main_sum, {bench.scan_out, bench.swath_ready, bench.result_valid, bench.result_last,
                               bench.result_data});
    main_edges++;
    if (main_edges % 25000 == 0)
      $display("trace: clk cycle %0d, sum %h", main_edges, main_sum);
  end

  always @(negedge bench.host_clk) begin
    host_sum = fold(host_sum, {bench.reg_ack, bench.reg_rdata});
    host_edges++;
  end

  final
    $display("trace: %0d clk cycles, sum %h, %0d host_clk cycles, sum %h", main_edges, main_sum, host_edges,
             host_sum);

endmodule
