// Register port handshake

module apl_host_port (
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  // Reset state of each domain, seen from the other
  logic main_alive_stage_q;
  logic main_alive_host;
  logic host_alive_main;

  // The main reset clears its host-side state at once and is released through two host_clk flops.
  // A plain synchronizer took two host_clk edges to see the reset, and an acknowledge already in
  // flight could rise in between.
  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      main_alive_stage_q <= 1'b0;
      main_alive_host    <= 1'b0;
    end else begin
      main_alive_stage_q <= 1'b1;
      main_alive_host    <= main_alive_stage_q;
    end
  end

  apl_sync #(
    .WIDTH (1)
  ) u_host_alive_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (host_rst_n),
    .data_out (host_alive_main)
  );

  // Host side request, raised only once the last acknowledge has fallen
  logic        request_q;
  logic        acknowledge_host;
  logic        host_write_q;
  logic [7:0]  host_address_q;
  logic [31:0] host_write_data_q;

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= reg_req && main_alive_host && (request_q || !acknowledge_host);
    end
  end

  // Hold address and data while the request is up
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      host_write_q      <= 1'b0;
      host_address_q    <= '0;
      host_write_data_q <= '0;
    end else if (!request_q) begin
      host_write_q      <= reg_write;
      host_address_q    <= reg_addr;
      host_write_data_q <= reg_wdata;
    end
  end

  // Request into the main domain
  logic request_main;

  apl_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request_q),
    .data_out (request_main)
  );

  // Main side: capture, perform once, capture read data, then acknowledge
  localparam logic [2:0] STATE_IDLE     = 3'd0;
  localparam logic [2:0] STATE_ISSUE    = 3'd1;
  localparam logic [2:0] STATE_WAIT     = 3'd2;
  localparam logic [2:0] STATE_CAPTURED = 3'd3;
  localparam logic [2:0] STATE_ACK      = 3'd4;

  logic [2:0]  state_q;
  logic [2:0]  state_next;
  logic        acknowledge_q;
  logic        command_write_q;
  logic [7:0]  command_address_q;
  logic [31:0] command_write_data_q;
  logic [31:0] read_data_q;
  logic        request_seen;

  assign request_seen = request_main && host_alive_main;

  always_comb begin
    state_next = state_q;
    case (state_q)
      STATE_IDLE: begin
        if (request_seen) begin
          state_next = STATE_ISSUE;
        end
      end
      STATE_ISSUE, STATE_WAIT: begin
        state_next = access_done ? STATE_CAPTURED : STATE_WAIT;
      end
      STATE_CAPTURED: begin
        state_next = request_seen ? STATE_ACK : STATE_IDLE;
      end
      STATE_ACK: begin
        if (!request_seen) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= STATE_IDLE;
      acknowledge_q <= 1'b0;
    end else begin
      state_q       <= state_next;
      acknowledge_q <= state_next == STATE_ACK;
    end
  end

  // Sample the held command once the synchronized request is up
  logic command_clock;

  apl_clock_gate u_command_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      ((state_q == STATE_IDLE) && request_seen),
    .test_enable (scan_mode),
    .clk_gated   (command_clock)
  );

  always_ff @(posedge command_clock or negedge rst_n) begin
    if (!rst_n) begin
      command_write_q      <= 1'b0;
      command_address_q    <= '0;
      command_write_data_q <= '0;
    end else begin
      command_write_q      <= host_write_q;
      command_address_q    <= host_address_q;
      command_write_data_q <= host_write_data_q;
    end
  end

  // Read data settles a cycle before the acknowledge rises
  logic read_clock;

  apl_clock_gate u_read_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (((state_q == STATE_ISSUE) || (state_q == STATE_WAIT)) && access_done),
    .test_enable (scan_mode),
    .clk_gated   (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= access_read_data;
    end
  end

  assign access_valid      = state_q == STATE_ISSUE;
  assign access_write      = command_write_q;
  assign access_address    = command_address_q;
  assign access_write_data = command_write_data_q;

  // Acknowledge back into the host domain
  apl_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (host_clk),
    .rst_n    (host_rst_n),
    .data_in  (acknowledge_q),
    .data_out (acknowledge_host)
  );

  // Port registers, read data taken as the acknowledge rises
  logic        reg_ack_q;
  logic [31:0] reg_rdata_q;
  logic        acknowledge_rise;

  assign acknowledge_rise = acknowledge_host && main_alive_host && !reg_ack_q;

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      reg_ack_q <= 1'b0;
    end else begin
      reg_ack_q <= acknowledge_host && main_alive_host;
    end
  end

  logic rdata_clock;

  apl_clock_gate u_rdata_gate (
    .clk         (host_clk),
    .rst_n       (host_rst_n),
    .enable      (acknowledge_rise && !host_write_q),
    .test_enable (scan_mode),
    .clk_gated   (rdata_clock)
  );

  always_ff @(posedge rdata_clock or negedge host_rst_n) begin
    if (!host_rst_n) begin
      reg_rdata_q <= '0;
    end else begin
      reg_rdata_q <= read_data_q;
    end
  end

  assign reg_ack   = reg_ack_q;
  assign reg_rdata = reg_rdata_q;

endmodule
