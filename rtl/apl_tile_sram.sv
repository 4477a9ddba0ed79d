// Tile SRAM wrapper

module apl_tile_sram (
  input  logic        write_clock,
  input  logic        write_select_n,
  input  logic [3:0]  write_mask,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_clock,
  input  logic        read_select_n,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] port0_data;

  // Port 0 only writes, port 1 only reads
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (write_clock),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (write_mask),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (port0_data),
    .clk1   (read_clock),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
