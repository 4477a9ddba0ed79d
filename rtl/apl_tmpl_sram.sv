// Template SRAM wrapper

module apl_tmpl_sram (
  input  logic        host_clock,
  input  logic        host_select_n,
  input  logic        host_write_n,
  input  logic [7:0]  host_address,
  input  logic [31:0] host_write_data,
  output logic [31:0] host_read_data,
  input  logic        load_clock,
  input  logic        load_select_n,
  input  logic [7:0]  load_address,
  output logic [31:0] load_read_data
);

  // Host writes whole words
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (host_clock),
    .csb0   (host_select_n),
    .web0   (host_write_n),
    .wmask0 (4'b1111),
    .addr0  (host_address),
    .din0   (host_write_data),
    .dout0  (host_read_data),
    .clk1   (load_clock),
    .csb1   (load_select_n),
    .addr1  (load_address),
    .dout1  (load_read_data)
  );

endmodule
