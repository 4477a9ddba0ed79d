// Register port host reset sweep
`timescale 1ns/1ps

// The clock periods are plusargs, so Verilator cannot tell that their delays are never zero
/* verilator lint_off ZERODLY */

module apl_host_port_reset_tb;
  localparam real RESET_HOLD_NS = 100.0;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam int TIMEOUT_CYCLES = 60;
  localparam int SETTLE_CYCLES = 20;
  localparam int MAX_PHASES = 16;

  typedef struct packed {
    logic        write;
    logic [7:0]  address;
    logic [31:0] data;
  } command_t;

  typedef enum int {
    STAGE_IDLE,
    STAGE_REQUEST,
    STAGE_RESET,
    STAGE_RELEASED,
    STAGE_FOLLOW
  } stage_t;

  real clk_period = 12.5;
  real host_period = 20.0;

  logic        clk = 1'b0;
  logic        host_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        host_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;

  apl_host_port dut (
    .host_clk          (host_clk),
    .host_rst_n        (host_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (1'b0),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data)
  );

  // Bench state shared with the monitors
  stage_t   stage = STAGE_IDLE;
  command_t expected;
  bit       started = 1'b0;
  bit       step_failed = 1'b0;
  string    where = "start";
  int       errors = 0;
  int       performed_before = 0;
  int       performed_after = 0;
  int       performed_follow = 0;
  int       acknowledges = 0;
  real      request_time = 0.0;
  real      valid_rise_time = 0.0;
  real      acknowledge_time = 0.0;
  real      reset_time = 0.0;
  logic [31:0] returned_data;

  function automatic string describe(command_t command);
    if (command.write)
      return $sformatf("write of 0x%02h data %08h", command.address, command.data);
    return $sformatf("read of 0x%02h", command.address);
  endfunction

  function automatic void fail(string message);
    errors++;
    step_failed = 1'b1;
    $error("host port reset: %s: %s", where, message);
  endfunction

  // Register file model
  logic [31:0] registers [256];
  logic [1:0]  template_wait = '0;
  logic [7:0]  template_address = '0;
  logic        template_access;

  initial begin
    for (int address = 0; address < 256; address++)
      registers[address] = {8'hc3, address[7:0], ~address[7:0], address[7:0] ^ 8'h5a};
  end

  // Registers answer in the cycle of the access, template words two cycles later
  assign template_access = access_address[7:4] == 4'h1;
  assign access_done = (access_valid && !template_access) || template_wait == 2'd1;
  assign access_read_data = !access_done ? 'x :
                            template_wait == 2'd1 ? registers[template_address] : registers[access_address];

  always @(posedge clk) begin
    if (access_valid && template_access) begin
      template_wait <= 2'd2;
      template_address <= access_address;
    end else if (template_wait != 2'd0) begin
      template_wait <= template_wait - 2'd1;
    end
  end

  // Record every access performed
  always @(posedge clk) begin
    if (access_valid === 1'b1) begin
      command_t performed;
      performed = {access_write, access_address, access_write_data};
      if (stage == STAGE_IDLE) begin
        fail($sformatf("%s performed with no request up", describe(performed)));
      end else if (performed !== expected) begin
        fail($sformatf("wrong access, performed %s, the host holds %s", describe(performed), describe(expected)));
      end
      case (stage)
        STAGE_REQUEST, STAGE_RESET: performed_before++;
        STAGE_RELEASED: performed_after++;
        STAGE_FOLLOW: performed_follow++;
        default: ;
      endcase
      if (performed.write === 1'b1)
        registers[performed.address] = performed.data;
      else
        returned_data = registers[performed.address];
    end
  end

  always @(posedge access_valid) valid_rise_time = $realtime;

  // Check each rise and fall of reg_ack against the phase of the access
  always @(posedge reg_ack) begin
    acknowledges++;
    acknowledge_time = $realtime;
    case (stage)
      STAGE_IDLE: fail("reg_ack rose with no request up");
      STAGE_REQUEST: if (performed_before == 0) fail("reg_ack rose before the access was performed");
      STAGE_RESET: fail("reg_ack rose while the host domain is in reset");
      STAGE_RELEASED: if (performed_after == 0) fail("reg_ack rose before the access was performed after the reset");
      STAGE_FOLLOW: if (performed_follow == 0) fail("reg_ack rose before the next access was performed");
      default: ;
    endcase
  end

  always @(negedge reg_ack) begin
    if (reg_req === 1'b1 && host_rst_n === 1'b1)
      fail("reg_ack fell while the request is up");
  end

  // The host domain holds reg_ack and reg_rdata at 0 in reset. An edge in the very time step of the reset
  // still sees the old values, so it is left to the check right after the reset.
  always @(posedge host_clk) begin
    if (started && host_rst_n === 1'b0 && $realtime > reset_time && (reg_ack !== 1'b0 || reg_rdata !== '0))
      fail($sformatf("reg_ack %b, reg_rdata %08h in reset", reg_ack, reg_rdata));
  end

  // reg_rdata changes only as a read is acknowledged
  logic [31:0] sampled_rdata = '0;
  logic        sampled_ack = 1'b0;
  logic        sampled_reset = 1'b0;

  always @(negedge host_clk) begin
    if (started && host_rst_n === 1'b1 && sampled_reset === 1'b1 && reg_rdata !== sampled_rdata &&
        !(reg_ack === 1'b1 && sampled_ack === 1'b0 && expected.write === 1'b0))
      fail($sformatf("reg_rdata changed from %08h to %08h with no read acknowledged", sampled_rdata, reg_rdata));
    sampled_rdata = reg_rdata;
    sampled_ack = reg_ack;
    sampled_reset = host_rst_n;
  end

  // Host model
  int phases = 1;

  // Drive and sample the port 1 ns after each host edge. Driven on the edge itself, the port was taken by
  // the port's flip-flops at that same edge in Verilator.
  task automatic host_edge();
    @(posedge host_clk);
    #(DRIVE_DELAY_NS);
  endtask

  function automatic int host_edge_index();
    return $rtoi(($realtime - DRIVE_DELAY_NS - host_period / 2.0) / host_period + 0.5);
  endfunction

  task automatic wait_for_ack(logic level, output bit timed_out);
    int cycles = 0;
    while (reg_ack !== level && cycles < TIMEOUT_CYCLES) begin
      host_edge();
      cycles++;
    end
    timed_out = reg_ack !== level;
  endtask

  // Drive the command, then raise reg_req at a host edge of the given phase among those that repeat against clk
  task automatic raise_request(command_t command, int phase, stage_t request_stage);
    do host_edge(); while ((host_edge_index() + 1) % phases != phase);
    expected = command;
    stage = request_stage;
    reg_write = command.write;
    reg_addr = command.address;
    reg_wdata = command.data;
    host_edge();
    reg_req = 1'b1;
    request_time = $realtime;
  endtask

  // Wait for reg_ack, check read data, lower reg_req and wait for reg_ack to fall
  task automatic complete_access(command_t command, string name);
    bit timed_out;
    wait_for_ack(1'b1, timed_out);
    if (timed_out) begin
      fail($sformatf("no reg_ack for the %s", name));
      reg_req = 1'b0;
      return;
    end
    if (!command.write && reg_rdata !== returned_data)
      fail($sformatf("reg_rdata %08h for the %s, the register file returned %08h", reg_rdata, name, returned_data));
    reg_req = 1'b0;
    wait_for_ack(1'b0, timed_out);
    if (timed_out)
      fail($sformatf("reg_ack stayed high after the %s was withdrawn", name));
  endtask

  task automatic settle();
    repeat (SETTLE_CYCLES) host_edge();
  endtask

  // Next access after the step, answered for itself alone
  task automatic follow_up(command_t command, int phase);
    performed_follow = 0;
    acknowledges = 0;
    raise_request(command, phase, STAGE_FOLLOW);
    complete_access(command, "next access");
    settle();
    if (performed_follow != 1)
      fail($sformatf("the next access, %s, was performed %0d times", describe(command), performed_follow));
    if (acknowledges != 1)
      fail($sformatf("reg_ack rose %0d times for the next access", acknowledges));
    stage = STAGE_IDLE;
  endtask

  // Reset-free access, giving the capture and acknowledge offsets from the request's rise
  task automatic reference(command_t held, int phase, output real capture_offset, output real acknowledge_offset);
    performed_before = 0;
    acknowledges = 0;
    raise_request(held, phase, STAGE_REQUEST);
    complete_access(held, "held access");
    settle();
    if (performed_before != 1)
      fail($sformatf("%s was performed %0d times without a reset", describe(held), performed_before));
    if (acknowledges != 1)
      fail($sformatf("reg_ack rose %0d times without a reset", acknowledges));
    capture_offset = valid_rise_time - request_time;
    acknowledge_offset = acknowledge_time - request_time;
    stage = STAGE_IDLE;
  endtask

  // Assert host_rst_n the given time after reg_req rises, then finish the access as the host may
  task automatic reset_step(command_t held, command_t next, int phase, int offset, bit drop, output int early);
    step_failed = 1'b0;
    performed_before = 0;
    performed_after = 0;
    acknowledges = 0;
    raise_request(held, phase, STAGE_REQUEST);
    #(offset * 1.0);
    host_rst_n = 1'b0;
    reset_time = $realtime;
    stage = STAGE_RESET;
    if (drop) begin
      reg_req = 1'b0;
      reg_write = 1'b0;
      reg_addr = '0;
      reg_wdata = '0;
    end

    #0.1;
    if (reg_ack !== 1'b0 || reg_rdata !== '0)
      fail($sformatf("reg_ack %b, reg_rdata %08h after host_rst_n fell", reg_ack, reg_rdata));

    // Release after a host edge, as the reset synchronizer does
    #(RESET_HOLD_NS - 0.1);
    host_edge();
    host_rst_n = 1'b1;
    stage = STAGE_RELEASED;

    if (!drop)
      complete_access(held, "held access after the reset");
    settle();
    early = performed_before;
    if (performed_before > 1)
      fail($sformatf("%s was performed %0d times before the release", describe(held), performed_before));
    if (drop && performed_after != 0)
      fail($sformatf("%s was performed %0d times after the release, withdrawn at the reset", describe(held),
                     performed_after));
    if (!drop && performed_after != 1)
      fail($sformatf("%s was performed %0d times after the release, held through the reset", describe(held),
                     performed_after));
    if (drop && acknowledges != 0)
      fail($sformatf("reg_ack rose %0d times for a request withdrawn at the reset", acknowledges));
    if (!drop && acknowledges != 1)
      fail($sformatf("reg_ack rose %0d times for a request held through the reset", acknowledges));

    follow_up(next, phase);
  endtask

  task automatic sweep(command_t held, command_t next, string pass_name, int phase, bit drop,
                       real capture_offset, int last_offset, inout int steps);
    int failed_steps = 0;
    int performed_steps = 0;
    int first_performed = 0;
    string mode = drop ? "request dropped" : "request held";
    for (int offset = 1; offset <= last_offset; offset++) begin
      int early;
      where = $sformatf("%s, %s, phase %0d, reset %0d ns after the request", pass_name, mode, phase, offset);
      reset_step(held, next, phase, offset, drop, early);
      steps++;
      if (step_failed)
        failed_steps++;
      if (early > 0) begin
        if (performed_steps == 0)
          first_performed = offset;
        performed_steps++;
      end
    end
    $display("host port reset: %s, %s, phase %0d: capture %0.2f ns after the request, %0d steps from 1 to %0d ns, %s",
             pass_name, mode, phase, capture_offset, last_offset, last_offset,
             $sformatf("%0d failed, performed before the release from %0d ns in %0d steps", failed_steps,
                       first_performed, performed_steps));
  endtask

  initial begin
    command_t held [2];
    command_t next [2];
    string    pass_names [2];
    int       clk_ps;
    int       host_ps;
    int       divisor;
    int       remainder;
    int       previous;
    int       steps;

    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("host_period_ns=%f", host_period));
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      forever #(host_period / 2.0) host_clk = ~host_clk;
    join_none

    // Host edges repeat against clk after this many host cycles
    clk_ps = $rtoi(clk_period * 1000.0 + 0.5);
    host_ps = $rtoi(host_period * 1000.0 + 0.5);
    divisor = host_ps;
    remainder = clk_ps;
    while (remainder != 0) begin
      previous = remainder;
      remainder = divisor % remainder;
      divisor = previous;
    end
    phases = clk_ps / divisor;
    $display("host port reset: clk %0.2f ns, host_clk %0.2f ns, %0d host edge phases", clk_period, host_period,
             phases);
    if (phases > MAX_PHASES) begin
      $error("host port reset: the clocks repeat only after %0d host cycles, at most %0d are swept", phases,
             MAX_PHASES);
      $display("BENCH FAIL");
      $finish;
    end

    // Release both resets just after an edge of their own clock
    #(RESET_HOLD_NS);
    @(posedge clk);
    #(DRIVE_DELAY_NS);
    rst_n = 1'b1;
    host_edge();
    host_rst_n = 1'b1;
    repeat (10) host_edge();
    started = 1'b1;
    steps = 0;

    held[0] = {1'b1, 8'h18, 32'h0000_ffff};
    next[0] = {1'b0, 8'h04, 32'h0};
    pass_names[0] = "write";
    held[1] = {1'b0, 8'h21, 32'h0};
    next[1] = {1'b1, 8'h03, 32'h0000_01a5};
    pass_names[1] = "read";

    for (int pass = 0; pass < 2; pass++) begin
      for (int phase = 0; phase < phases; phase++) begin
        real capture_offset;
        real acknowledge_offset;
        int  last_offset;
        where = $sformatf("%s, phase %0d, reference", pass_names[pass], phase);
        reference(held[pass], phase, capture_offset, acknowledge_offset);
        last_offset = $rtoi($ceil(capture_offset + 2.0 * clk_period));
        $display("host port reset: %s, phase %0d: %s captured %0.2f ns and acknowledged %0.2f ns after the request",
                 pass_names[pass], phase, describe(held[pass]), capture_offset, acknowledge_offset);
        if (last_offset >= acknowledge_offset) begin
          fail($sformatf("the sweep to %0d ns would reach reg_ack at %0.2f ns", last_offset, acknowledge_offset));
          continue;
        end
        sweep(held[pass], next[pass], pass_names[pass], phase, 1'b0, capture_offset, last_offset, steps);
        sweep(held[pass], next[pass], pass_names[pass], phase, 1'b1, capture_offset, last_offset, steps);
      end
    end

    $display("host port reset: %0d steps, %0d errors", steps, errors);
    if (errors == 0 && steps > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20ms;
    $error("host port reset: watchdog at %0t", $realtime);
    $display("BENCH FAIL");
    $finish;
  end
endmodule
