// Template store control

module apl_tmpl_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        host_valid,
  input  logic        host_write,
  input  logic        host_mask,
  input  logic [7:0]  host_address,
  input  logic [31:0] host_write_data,
  output logic        host_read_done,
  output logic [31:0] host_read_data,
  input  logic        load_request,
  input  logic [7:0]  load_address,
  input  logic        load_capture,
  output logic [31:0] load_pattern,
  output logic [31:0] load_mask,
  output logic        port0_clock,
  output logic [1:0]  port0_select_n,
  output logic        port0_write_n,
  output logic [7:0]  port0_address,
  output logic [31:0] port0_write_data,
  input  logic [31:0] port0_pattern_data,
  input  logic [31:0] port0_mask_data,
  output logic        port1_clock,
  output logic        port1_select_n,
  output logic [7:0]  port1_address,
  input  logic [31:0] port1_pattern_data,
  input  logic [31:0] port1_mask_data
);

  // Host request register at the port 0 pins
  logic        port0_valid_q;
  logic [1:0]  port0_select_n_q;
  logic        port0_write_n_q;
  logic [7:0]  port0_address_q;
  logic [31:0] port0_write_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port0_valid_q <= 1'b0;
    end else begin
      port0_valid_q <= host_valid;
    end
  end

  logic request_clock;

  apl_clock_gate u_request_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (host_valid),
    .test_enable (scan_mode),
    .clk_gated   (request_clock)
  );

  always_ff @(posedge request_clock or negedge rst_n) begin
    if (!rst_n) begin
      port0_select_n_q   <= 2'b11;
      port0_write_n_q    <= 1'b1;
      port0_address_q    <= '0;
      port0_write_data_q <= '0;
    end else begin
      port0_select_n_q   <= host_mask ? 2'b01 : 2'b10;
      port0_write_n_q    <= !host_write;
      port0_address_q    <= host_address;
      port0_write_data_q <= host_write_data;
    end
  end

  // Only the SRAM is behind the port clocks, so they stay shut in reset
  apl_clock_gate u_port0_gate (
    .clk         (clk),
    .rst_n       (1'b1),
    .enable      (port0_valid_q),
    .test_enable (scan_mode),
    .clk_gated   (port0_clock)
  );

  assign port0_select_n   = port0_select_n_q;
  assign port0_write_n    = port0_write_n_q;
  assign port0_address    = port0_address_q;
  assign port0_write_data = port0_write_data_q;

  // Capture host read data at the pins after the falling edge
  logic        read_cycle_q;
  logic        read_mask_q;
  logic        read_done_q;
  logic [31:0] read_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_cycle_q <= 1'b0;
      read_mask_q  <= 1'b0;
      read_done_q  <= 1'b0;
    end else begin
      read_cycle_q <= port0_valid_q && port0_write_n_q;
      read_mask_q  <= !port0_select_n_q[1];
      read_done_q  <= read_cycle_q;
    end
  end

  logic read_clock;

  apl_clock_gate u_read_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (read_cycle_q),
    .test_enable (scan_mode),
    .clk_gated   (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= read_mask_q ? port0_mask_data : port0_pattern_data;
    end
  end

  assign host_read_done = read_done_q;
  assign host_read_data = read_data_q;

  // Loader reads both SRAMs at one address
  apl_clock_gate u_port1_gate (
    .clk         (clk),
    .rst_n       (1'b1),
    .enable      (load_request),
    .test_enable (scan_mode),
    .clk_gated   (port1_clock)
  );

  assign port1_select_n = !load_request;
  assign port1_address  = load_address;

  // Template register at the port 1 pins
  logic [31:0] load_pattern_q;
  logic [31:0] load_mask_q;

  logic capture_clock;

  apl_clock_gate u_capture_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (load_capture),
    .test_enable (scan_mode),
    .clk_gated   (capture_clock)
  );

  always_ff @(posedge capture_clock or negedge rst_n) begin
    if (!rst_n) begin
      load_pattern_q <= '0;
      load_mask_q    <= '0;
    end else begin
      load_pattern_q <= port1_pattern_data;
      load_mask_q    <= port1_mask_data;
    end
  end

  assign load_pattern = load_pattern_q;
  assign load_mask    = load_mask_q;

endmodule
