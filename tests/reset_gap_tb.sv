// Main reset asserted again soon after its release

module apl_reset_gap_tb;
  logic        clk = 1'b0;
  logic        host_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        host_rst_n = 1'b0;
  logic        swath_ready;
  logic        result_valid;
  logic        result_last;
  logic        reg_ack;
  logic [31:0] result_data;
  logic [31:0] reg_rdata;
  logic [10:0] scan_out;
  int          gap_ps;

  always #5 clk = ~clk;
  always #10 host_clk = ~host_clk;

  luffing_apl dut (
    .clk          (clk),
    .host_clk     (host_clk),
    .rst_n        (rst_n),
    .host_rst_n   (host_rst_n),
    .swath_valid  (1'b0),
    .swath_ready  (swath_ready),
    .swath_first  (1'b0),
    .swath_data   ('0),
    .result_valid (result_valid),
    .result_ready (1'b1),
    .result_data  (result_data),
    .result_last  (result_last),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     ('0),
    .reg_wdata    ('0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // Release both resets after 150 ns, then assert rst_n again after the given gap
  initial begin
    if (!$value$plusargs("gap_ps=%d", gap_ps)) gap_ps = 24000;
    #152;
    rst_n = 1'b1;
    host_rst_n = 1'b1;
    #(gap_ps * 1ps);
    rst_n = 1'b0;
    $display("reset gap: rst_n high for %0d ps, main_rst_n %b, lane resets %b", gap_ps, dut.main_rst_n, dut.lane_rst_n);
    #150;
    rst_n = 1'b1;
    #200;
    if (dut.lane_rst_n !== 4'b1111) begin
      $error("reset gap: lane resets %b after the last release", dut.lane_rst_n);
    end
    $display("BENCH PASS");
    $finish;
  end
endmodule
