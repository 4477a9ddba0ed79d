// Control outputs known after reset
`timescale 1ns/1ps

module apl_xprop_tb;

  logic clk = 1'b0;
  logic host_clk = 1'b0;
  logic rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic [7:0] reg_addr = 8'h01;
  wire swath_ready;
  wire result_valid;
  wire result_last;
  wire [31:0] result_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [10:0] scan_out;
  int errors = 0;
  bit checking = 1'b0;

  luffing_apl dut (
    .clk          (clk),
    .host_clk     (host_clk),
    .rst_n        (rst_n),
    .host_rst_n   (host_rst_n),
    .swath_valid  (1'b0),
    .swath_ready  (swath_ready),
    .swath_first  (1'b0),
    .swath_data   (128'b0),
    .result_valid (result_valid),
    .result_ready (1'b1),
    .result_data  (result_data),
    .result_last  (result_last),
    .reg_req      (reg_req),
    .reg_write    (1'b0),
    .reg_addr     (reg_addr),
    .reg_wdata    (32'b0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (11'b0),
    .scan_out     (scan_out)
  );

  always #6.25 clk = ~clk;
  always #10.0 host_clk = ~host_clk;

  // Check the control outputs on every edge once reset has acted
  always @(posedge clk) begin
    if (checking && $isunknown({swath_ready, result_valid, result_last})) begin
      if (errors < 10) begin
        $display("xprop: unknown control output at %0t: swath_ready %b result_valid %b result_last %b", $time, swath_ready, result_valid, result_last);
      end
      errors++;
    end
  end

  always @(posedge host_clk) begin
    if (checking && $isunknown(reg_ack)) begin
      if (errors < 10) begin
        $display("xprop: unknown reg_ack at %0t", $time);
      end
      errors++;
    end
  end

  initial begin
    // Hold both resets for their minimum length, unless told not to
    if ($test$plusargs("skip_reset")) begin
      rst_n = 1'b1;
      host_rst_n = 1'b1;
    end
    #100;
    rst_n = 1'b1;
    host_rst_n = 1'b1;
    $display("xprop: resets released at %0t", $time);

    // Check from the second edge of each clock after release
    repeat (3) @(posedge host_clk);
    checking = 1'b1;
    repeat (50) @(posedge clk);

    // Read STATUS through the register port
    @(posedge host_clk);
    #1 reg_req = 1'b1;
    fork
      begin
        wait (reg_ack === 1'b1);
        if ($isunknown(reg_rdata)) begin
          $display("xprop: unknown read data %h", reg_rdata);
          errors++;
        end
      end
      begin
        repeat (200) @(posedge clk);
        $display("xprop: no acknowledge");
        errors++;
      end
    join_any
    disable fork;
    @(posedge host_clk);
    #1 reg_req = 1'b0;
    repeat (100) @(posedge clk);

    $display("xprop: %0d unknown values", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
