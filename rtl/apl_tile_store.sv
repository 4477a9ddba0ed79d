// Tile store control

module apl_tile_store (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_mode,
  input  logic       tile_done,
  input  logic       tile_done_buffer,
  input  logic       write_valid,
  input  logic       release_buffer,
  input  logic       read_request,
  input  logic [7:0] read_row,
  output logic [1:0] buffer_full,
  output logic [1:0] full_count,
  output logic       buffer_waiting,
  output logic       write_clock,
  output logic       read_clock,
  output logic       read_select_n,
  output logic [8:0] read_address
);

  // Buffer ownership, searched in the order they were filled
  logic [1:0] full_q;
  logic       read_buffer_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_q        <= '0;
      read_buffer_q <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (tile_done && (tile_done_buffer == 1'(b))) begin
          full_q[b] <= 1'b1;
        end else if (release_buffer && (read_buffer_q == 1'(b))) begin
          full_q[b] <= 1'b0;
        end
      end
      if (release_buffer) begin
        read_buffer_q <= !read_buffer_q;
      end
    end
  end

  assign buffer_full    = full_q;
  assign full_count     = {1'b0, full_q[0]} + {1'b0, full_q[1]};
  assign buffer_waiting = full_q[read_buffer_q];

  // Port 0 clock runs for ingest writes only, and stays shut in reset: only the SRAM is behind it
  apl_clock_gate u_write_gate (
    .clk         (clk),
    .rst_n       (1'b1),
    .enable      (write_valid),
    .test_enable (scan_mode),
    .clk_gated   (write_clock)
  );

  // Port 1 clock runs for row reads only, and stays shut in reset
  apl_clock_gate u_read_gate (
    .clk         (clk),
    .rst_n       (1'b1),
    .enable      (read_request),
    .test_enable (scan_mode),
    .clk_gated   (read_clock)
  );

  assign read_select_n = !read_request;
  assign read_address  = {read_buffer_q, read_row};

endmodule
