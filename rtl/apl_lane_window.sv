// Lane row window

module apl_lane_window #(
  parameter int OFFSETS = 12
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_mode,
  input  logic                          row_valid,
  input  logic [5:0]                    row_index,
  input  logic [1:0]                    row_pass,
  input  logic [6:0]                    row_col,
  input  logic [127:0]                  row_data,
  output logic                          window_valid,
  output logic [4:0]                    window_y,
  output logic [1:0]                    window_pass,
  output logic [15:0][OFFSETS+14:0]     window
);

  localparam int SLICE = OFFSETS + 15;

  // Select the slice, columns past the tile reading 0
  logic [SLICE-1:0] slice;

  assign slice = SLICE'({{SLICE{1'b0}}, row_data} >> row_col);

  // Shift the window, oldest row at index 0
  logic [15:0][SLICE-1:0] window_q;
  logic [4:0]             window_y_q;
  logic [1:0]             window_pass_q;
  logic                   window_valid_q;
  logic                   clk_window;

  apl_clock_gate u_gate_window (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (row_valid),
    .test_enable (scan_mode),
    .clk_gated   (clk_window)
  );

  always_ff @(posedge clk_window or negedge rst_n) begin
    if (!rst_n) begin
      window_q      <= '0;
      window_y_q    <= '0;
      window_pass_q <= '0;
    end else begin
      window_q      <= {slice, window_q[15:1]};
      window_y_q    <= 5'(row_index - 6'd15);
      window_pass_q <= row_pass;
    end
  end

  // Mark rows that complete the window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid_q <= 1'b0;
    end else begin
      window_valid_q <= row_valid && (row_index >= 6'd15);
    end
  end

  assign window       = window_q;
  assign window_y     = window_y_q;
  assign window_pass  = window_pass_q;
  assign window_valid = window_valid_q;

  // Check that a valid row reaches the window on the next edge
  // The lane clock stops across a reset, and Verilator applies disable iff only when a two-cycle
  // property completes, so the check is armed by a register that the reset clears.
  logic check_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid_q <= 1'b0;
    end else begin
      check_valid_q <= row_valid;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) check_valid_q |-> window_q[15] == $past(slice));

endmodule
