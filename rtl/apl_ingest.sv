// Swath ingest

module apl_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         swath_valid,
  output logic         swath_ready,
  input  logic         swath_first,
  input  logic [127:0] swath_data,
  input  logic [7:0]   bin_threshold,
  input  logic [1:0]   buffer_full,
  output logic         tile_done,
  output logic         tile_done_buffer,
  output logic         write_valid,
  output logic [3:0]   write_select_n,
  output logic [3:0]   write_mask,
  output logic [8:0]   write_address,
  output logic [31:0]  write_data
);

  // Accept and frame at the pins
  logic        swath_ready_q;
  logic        in_tile_q;
  logic [10:0] beat_count_q;
  logic        fill_buffer_q;
  logic        last_beat;

  assign last_beat = in_tile_q && (beat_count_q == 11'd2047);

  // Drop ready while the buffer that takes the next beat is still full
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swath_ready_q <= 1'b0;
    end else if (swath_valid && swath_ready_q && !swath_first && last_beat) begin
      swath_ready_q <= !buffer_full[!fill_buffer_q];
    end else begin
      swath_ready_q <= !buffer_full[fill_buffer_q];
    end
  end

  assign swath_ready = swath_ready_q;

  // Input register, loaded on accepted beats only
  logic         in_valid_q;
  logic [127:0] in_data_q;
  logic         in_keep_q;
  logic         in_last_q;
  logic         in_buffer_q;
  logic [10:0]  in_beat_q;
  logic [7:0]   threshold_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= swath_valid && swath_ready_q;
    end
  end

  logic in_clock;

  apl_clock_gate u_in_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (swath_valid && swath_ready_q),
    .test_enable (scan_mode),
    .clk_gated   (in_clock)
  );

  always_ff @(posedge in_clock or negedge rst_n) begin
    if (!rst_n) begin
      in_data_q     <= '0;
      in_keep_q     <= 1'b0;
      in_last_q     <= 1'b0;
      in_buffer_q   <= 1'b0;
      in_beat_q     <= '0;
      in_tile_q     <= 1'b0;
      beat_count_q  <= '0;
      fill_buffer_q <= 1'b0;
    end else begin
      in_data_q     <= swath_data;
      in_keep_q     <= swath_first || in_tile_q;
      in_last_q     <= !swath_first && last_beat;
      in_buffer_q   <= fill_buffer_q;
      in_beat_q     <= swath_first ? 11'd0 : beat_count_q;
      in_tile_q     <= swath_first || (in_tile_q && !last_beat);
      beat_count_q  <= swath_first ? 11'd1 : beat_count_q + 11'd1;
      fill_buffer_q <= (!swath_first && last_beat) ? !fill_buffer_q : fill_buffer_q;
    end
  end

  // Latch the threshold with the tile's first beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_q <= '0;
    end else if (swath_valid && swath_ready_q && swath_first) begin
      threshold_q <= bin_threshold;
    end
  end

  // Binarize
  logic [15:0] pixel_bits;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      pixel_bits[p] = in_data_q[8*p +: 8] >= threshold_q;
    end
  end

  // Write register at the SRAM write pins
  logic        write_enable;
  logic        write_clock;
  logic        write_valid_q;
  logic        write_last_q;
  logic [3:0]  write_select_n_q;
  logic [3:0]  write_mask_q;
  logic [8:0]  write_address_q;
  logic [15:0] write_bits_q;

  assign write_enable = in_valid_q && in_keep_q;

  apl_clock_gate u_write_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (write_enable),
    .test_enable (scan_mode),
    .clk_gated   (write_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= write_enable;
    end
  end

  // Beat b of a row goes to SRAM b/2, half word b%2
  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_last_q     <= 1'b0;
      write_select_n_q <= 4'b1111;
      write_mask_q     <= '0;
      write_address_q  <= '0;
      write_bits_q     <= '0;
    end else begin
      write_last_q     <= in_last_q;
      write_select_n_q <= ~(4'b0001 << in_beat_q[2:1]);
      write_mask_q     <= in_beat_q[0] ? 4'b1100 : 4'b0011;
      write_address_q  <= {in_buffer_q, in_beat_q[10:3]};
      write_bits_q     <= pixel_bits;
    end
  end

  assign write_valid      = write_valid_q;
  assign write_select_n   = write_select_n_q;
  assign write_mask       = write_mask_q;
  assign write_address    = write_address_q;
  assign write_data       = {write_bits_q, write_bits_q};
  assign tile_done        = write_valid_q && write_last_q;
  assign tile_done_buffer = write_address_q[8];

endmodule
