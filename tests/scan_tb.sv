// Scan shift through every chain
`timescale 1ns/1ps

module apl_scan_tb;

  localparam int CHAINS = 11;
  localparam int FLUSH = 4000;
  localparam int PATTERN = 256;
  localparam real PERIOD = 40.0;

  logic clk = 1'b0;
  logic host_clk = 1'b0;
  logic rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire swath_ready;
  wire result_valid;
  wire result_last;
  wire [31:0] result_data;
  wire reg_ack;
  wire [31:0] reg_rdata;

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
    .result_ready (1'b0),
    .result_data  (result_data),
    .result_last  (result_last),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (8'b0),
    .reg_wdata    (32'b0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Both clocks at the shift period, in phase
  always #(PERIOD / 2.0) clk = ~clk;
  always #(PERIOD / 2.0) host_clk = ~host_clk;

  // Pattern of each chain after its marker bit
  logic [PATTERN-1:0] pattern [CHAINS];
  int length [CHAINS];
  int traced [CHAINS];
  int errors = 0;
  int cycle = 0;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      pattern[k] = {8{$urandom()}};
      length[k] = -1;
    end

    // Take each chain's length as traced through the netlist
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", k), traced[k])) begin
        $display("scan: no traced length for chain %0d (+chain_length_%0d)", k, k);
        traced[k] = -1;
        errors++;
      end else if (traced[k] >= FLUSH) begin
        $display("scan: chain %0d traced at %0d flip-flops, more than the flush of %0d cycles clears", k, traced[k], FLUSH);
        errors++;
      end
    end

    // Hold shift off when asked, to see the check fail
    if ($test$plusargs("hold_scan_en_low")) begin
      scan_en = 1'b0;
    end

    // Release the resets, which scan mode passes straight through
    #(3 * PERIOD) rst_n = 1'b1;
    host_rst_n = 1'b1;

    // Flush zeros through every chain
    $display("scan: flushing %0d cycles of zeros", FLUSH);
    repeat (FLUSH) begin
      @(negedge clk);
      scan_in = '0;
    end

    // Shift a marker, then each chain's pattern, then zeros
    $display("scan: shifting the markers and patterns");
    for (cycle = 0; cycle < FLUSH + PATTERN + 8; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle == 0) begin
          scan_in[k] = 1'b1;
        end else if (cycle <= PATTERN) begin
          scan_in[k] = pattern[k][cycle - 1];
        end else begin
          scan_in[k] = 1'b0;
        end
      end
    end

    // Compare each measured length with the traced one
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] < 0) begin
        $display("scan: chain %0d never showed its marker", k);
        errors++;
      end else if (length[k] != traced[k]) begin
        $display("scan: chain %0d holds %0d flip-flops, traced %0d", k, length[k], traced[k]);
        errors++;
      end else begin
        $display("scan: chain %0d holds %0d flip-flops, as traced", k, length[k]);
      end
    end
    $display("scan: %0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watch every chain's output just before the shifting edge
  int seen [CHAINS];
  always @(negedge clk) begin
    if (cycle > 0 || length[0] >= 0) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (length[k] < 0 && scan_out[k] === 1'b1) begin
          length[k] = cycle - 1;
          seen[k] = 0;
          $display("scan: marker out of chain %0d after %0d shifts", k, length[k]);
        end else if (length[k] >= 0 && seen[k] < PATTERN) begin
          if (scan_out[k] !== pattern[k][seen[k]]) begin
            if (errors < 20) begin
              $display("scan: chain %0d bit %0d reads %b, shifted in %b", k, seen[k], scan_out[k], pattern[k][seen[k]]);
            end
            errors++;
          end
          seen[k]++;
        end
      end
    end
  end

endmodule
