// Outputs and registers known after reset
`timescale 1ns/1ps

module apl_xprop_tb;

  logic clk = 1'b0;
  logic host_clk = 1'b0;
  logic rst_n;
  logic host_rst_n;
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

  // Read one register and check that it holds its reset value of 0
  task automatic read_register(input logic [7:0] address, output bit acknowledged, output logic [31:0] data);
    @(posedge host_clk);
    #1 reg_addr = address;
    reg_req = 1'b1;
    acknowledged = 1'b0;
    data = 'x;
    for (int cycle = 0; cycle < 100 && !acknowledged; cycle++) begin
      @(posedge host_clk);
      acknowledged = reg_ack === 1'b1;
    end
    if (acknowledged) begin
      data = reg_rdata;
    end
    if (!acknowledged) begin
      $display("xprop: no acknowledge at address %h, reg_ack %b", address, reg_ack);
      errors++;
    end else if ($isunknown(reg_rdata)) begin
      $display("xprop: unknown read data %h at address %h", reg_rdata, address);
      errors++;
    end else if (reg_rdata != 32'd0) begin
      $display("xprop: read data %h at address %h, reset value 0", reg_rdata, address);
      errors++;
    end
    @(posedge host_clk);
    #1 reg_req = 1'b0;
    for (int cycle = 0; cycle < 100 && acknowledged && reg_ack !== 1'b0; cycle++) begin
      @(posedge host_clk);
    end
    if (acknowledged && reg_ack !== 1'b0) begin
      $display("xprop: acknowledge held at address %h", address);
      errors++;
      acknowledged = 1'b0;
    end
  endtask

  initial begin
    bit acknowledged;
    int reads;
    logic [31:0] data;
    logic [31:0] status = 'x;
    logic [31:0] dropped_tiles = 'x;

    // Hold both resets low, or start them high when the reset is skipped
    // A reset that starts at 0 and rises at time 0 still clears the netlist's
    // flip-flops, because the cell models see the 0 first. A skipped reset
    // therefore starts at 1.
    if ($test$plusargs("skip_reset")) begin
      rst_n = 1'b1;
      host_rst_n = 1'b1;
    end else begin
      rst_n = 1'b0;
      host_rst_n = 1'b0;
    end
    #100;
    rst_n = 1'b1;
    host_rst_n = 1'b1;
    $display("xprop: resets released at %0t", $time);

    // Check from the second edge of each clock after release
    repeat (3) @(posedge host_clk);
    checking = 1'b1;
    repeat (50) @(posedge clk);

    // Read every register outside the template SRAM window
    for (int address = 8'h00; address <= 8'h3F; address++) begin
      if (address >= 8'h10 && address < 8'h20) begin
        continue;
      end
      read_register(address[7:0], acknowledged, data);
      reads++;
      if (address == 8'h01) begin
        status = data;
      end else if (address == 8'h0B) begin
        dropped_tiles = data;
      end
      if (!acknowledged) begin
        break;
      end
    end
    $display("xprop: %0d registers read", reads);

    // Report the framing error flag and the dropped tile count of release 1.2
    $display("xprop: STATUS (01) reads %h after reset, framing error flag STATUS[5] %b", status, status[5]);
    $display("xprop: DROPPED_TILES (0B) reads %h after reset", dropped_tiles);
    if ($isunknown(status[5]) || $isunknown(dropped_tiles)) begin
      $display("xprop: STATUS[5] or DROPPED_TILES not read back known");
      errors++;
    end
    repeat (100) @(posedge clk);

    $display("xprop: %0d unknown or wrong values", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
