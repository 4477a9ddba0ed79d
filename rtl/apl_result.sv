// Result output stage

module apl_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        record_valid,
  output logic        record_ready,
  input  logic [31:0] record_data,
  input  logic        record_last,
  output logic        result_valid,
  input  logic        result_ready,
  output logic [31:0] result_data,
  output logic        result_last
);

  logic        skid_valid_q;
  logic [31:0] skid_data_q;
  logic        skid_last_q;

  assign record_ready = ~skid_valid_q;

  // Take a new beat into the output register whenever it is empty or being taken
  // Read result_ready only inside these processes, because a net computed from an input can stay stale
  // in Verilator when the bench drives that input from a class. For the same reason the data gates open
  // on internal state alone, and the processes behind them still test result_ready.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (result_ready || !result_valid) begin
      if (skid_valid_q) begin
        result_valid <= 1'b1;
        skid_valid_q <= 1'b0;
      end else begin
        result_valid <= record_valid;
      end
    end else if (record_valid && !skid_valid_q) begin
      skid_valid_q <= 1'b1;
    end
  end

  // Clock the output beat only while a beat waits in the skid register or is offered
  logic output_clock;

  apl_clock_gate u_output_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (skid_valid_q || record_valid),
    .test_enable (scan_mode),
    .clk_gated   (output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      result_data <= 32'd0;
      result_last <= 1'b0;
    end else if (result_ready || !result_valid) begin
      if (skid_valid_q) begin
        result_data <= skid_data_q;
        result_last <= skid_last_q;
      end else begin
        result_data <= record_data;
        result_last <= record_last;
      end
    end
  end

  // Clock the skid register only while it is empty and a beat is offered
  logic skid_clock;

  apl_clock_gate u_skid_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (record_valid && !skid_valid_q),
    .test_enable (scan_mode),
    .clk_gated   (skid_clock)
  );

  always_ff @(posedge skid_clock or negedge rst_n) begin
    if (!rst_n) begin
      skid_data_q <= 32'd0;
      skid_last_q <= 1'b0;
    end else if (!(result_ready || !result_valid)) begin
      skid_data_q <= record_data;
      skid_last_q <= record_last;
    end
  end

endmodule
