// Activity of one window of the workload
`timescale 1ns/1ps

module apl_power_dump;

  apl_tb bench ();

  real start_ns;
  real end_ns;
  string file;

  // Dump the design between two times of the run, then stop
  initial begin
    if (!$value$plusargs("dump_start_ns=%f", start_ns) || !$value$plusargs("dump_end_ns=%f", end_ns)
        || !$value$plusargs("dump_file=%s", file)) begin
      $fatal(1, "power: dump_start_ns, dump_end_ns and dump_file are needed");
    end
    #(start_ns);
    $display("power: dumping %s from %0.1f ns", file, start_ns);
    $dumpfile(file);
    $dumpvars(0, bench.dut);
    #(end_ns - start_ns);
    $display("power: stopped at %0.1f ns", end_ns);
    $finish;
  end

endmodule
