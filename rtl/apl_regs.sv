// Register file and anchor table

module apl_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,
  input  logic              access_valid,
  input  logic              access_write,
  input  logic [7:0]        access_address,
  input  logic [31:0]       access_write_data,
  output logic              access_done,
  output logic [31:0]       access_read_data,
  output logic              tmpl_valid,
  output logic              tmpl_write,
  output logic              tmpl_mask,
  output logic [7:0]        tmpl_address,
  output logic [31:0]       tmpl_write_data,
  input  logic              tmpl_read_done,
  input  logic [31:0]       tmpl_read_data,
  input  logic              search_start,
  input  logic              search_running,
  input  logic              search_end,
  input  logic [15:0]       search_cycles,
  input  logic              fit_busy,
  input  logic [15:0]       fit_cycles,
  input  logic [1:0]        full_count,
  output logic              control_hold,
  output logic [7:0]        bin_threshold,
  output logic [8:0]        score_threshold,
  output logic [15:0]       residual_limit,
  output logic [4:0]        anchor_count,
  output logic [7:0]        frame_count,
  output logic [15:0][6:0]  anchor_x0,
  output logic [15:0][7:0]  anchor_y0,
  output logic [15:0][4:0]  anchor_template,
  output logic [15:0][15:0] anchor_design_x,
  output logic [15:0][15:0] anchor_design_y
);

  localparam logic [7:0] ADDRESS_CONTROL         = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS          = 8'h01;
  localparam logic [7:0] ADDRESS_BIN_THRESHOLD   = 8'h02;
  localparam logic [7:0] ADDRESS_SCORE_THRESHOLD = 8'h03;
  localparam logic [7:0] ADDRESS_RESIDUAL_LIMIT  = 8'h04;
  localparam logic [7:0] ADDRESS_ANCHOR_COUNT    = 8'h05;
  localparam logic [7:0] ADDRESS_TEMPLATE_SELECT = 8'h06;
  localparam logic [7:0] ADDRESS_FRAME_COUNT     = 8'h08;
  localparam logic [7:0] ADDRESS_SEARCH_CYCLES   = 8'h09;
  localparam logic [7:0] ADDRESS_FIT_CYCLES      = 8'h0A;

  // Decode
  logic is_template;
  logic is_anchor;
  logic is_guarded;
  logic write;
  logic refuse;
  logic perform;

  assign is_template = access_address[7:4] == 4'h1;
  assign is_anchor   = access_address[7:5] == 3'b001;
  assign is_guarded  = is_template || is_anchor || (access_address == ADDRESS_ANCHOR_COUNT);
  assign write       = access_valid && access_write;

  // Refuse guarded writes while a search runs, and in the cycle one starts
  assign refuse  = write && is_guarded && (search_running || search_start);
  assign perform = write && !refuse;

  // Template access through the template store
  logic [4:0] template_select_q;

  assign tmpl_valid      = access_valid && is_template && !refuse;
  assign tmpl_write      = access_write;
  assign tmpl_mask       = access_address[3];
  assign tmpl_address    = {template_select_q, access_address[2:0]};
  assign tmpl_write_data = access_write_data;

  assign access_done = (access_valid && !(is_template && !access_write)) || tmpl_read_done;

  // Control and thresholds
  logic        control_hold_q;
  logic        write_refused_q;
  logic [7:0]  bin_threshold_q;
  logic [8:0]  score_threshold_q;
  logic [15:0] residual_limit_q;
  logic [4:0]  anchor_count_q;

  // Clock the control word and thresholds only on a performed write to one of them
  logic settings_clock;
  logic settings_write;

  assign settings_write = perform && (access_address inside {ADDRESS_CONTROL, ADDRESS_BIN_THRESHOLD,
      ADDRESS_SCORE_THRESHOLD, ADDRESS_RESIDUAL_LIMIT, ADDRESS_ANCHOR_COUNT, ADDRESS_TEMPLATE_SELECT});

  apl_clock_gate u_settings_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (settings_write),
    .test_enable (scan_mode),
    .clk_gated   (settings_clock)
  );

  always_ff @(posedge settings_clock or negedge rst_n) begin
    if (!rst_n) begin
      control_hold_q    <= 1'b0;
      bin_threshold_q   <= '0;
      score_threshold_q <= '0;
      residual_limit_q  <= '0;
      anchor_count_q    <= '0;
      template_select_q <= '0;
    end else begin
      case (access_address)
        ADDRESS_CONTROL:         control_hold_q    <= access_write_data[0];
        ADDRESS_BIN_THRESHOLD:   bin_threshold_q   <= access_write_data[7:0];
        ADDRESS_SCORE_THRESHOLD: score_threshold_q <= access_write_data[8:0];
        ADDRESS_RESIDUAL_LIMIT:  residual_limit_q  <= access_write_data[15:0];
        ADDRESS_ANCHOR_COUNT:    anchor_count_q    <= (access_write_data[4:0] > 5'd16) ? 5'd16 : access_write_data[4:0];
        ADDRESS_TEMPLATE_SELECT: template_select_q <= access_write_data[4:0];
        default: ;
      endcase
    end
  end

  // Write refused flag, cleared by writing 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_refused_q <= 1'b0;
    end else if (refuse) begin
      write_refused_q <= 1'b1;
    end else if (perform && (access_address == ADDRESS_STATUS) && access_write_data[2]) begin
      write_refused_q <= 1'b0;
    end
  end

  // Counters
  logic [7:0]  frame_count_q;
  logic [15:0] search_cycles_q;

  // Clock the counters only as a search starts or ends
  logic count_clock;

  apl_clock_gate u_count_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (search_start || search_end),
    .test_enable (scan_mode),
    .clk_gated   (count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      frame_count_q   <= '0;
      search_cycles_q <= '0;
    end else begin
      if (search_start) begin
        frame_count_q <= frame_count_q + 8'd1;
      end
      if (search_end) begin
        search_cycles_q <= search_cycles;
      end
    end
  end

  // Anchor table, clamped so that every window lies inside the tile
  logic [15:0][6:0]  anchor_x0_q;
  logic [15:0][7:0]  anchor_y0_q;
  logic [15:0][4:0]  anchor_template_q;
  logic [15:0][15:0] anchor_design_x_q;
  logic [15:0][15:0] anchor_design_y_q;
  logic [3:0]        entry;

  assign entry = access_address[4:1];

  // Anchor table, one clock gate for each word of each entry
  // Each word is clocked only when the host writes it, because the table
  // would otherwise take a fifth of the idle power.
  for (genvar index = 0; index < 16; index++) begin : g_entry
    logic        origin_clock;
    logic        design_clock;
    logic        origin_write;
    logic        design_write;
    logic [6:0]  x0_q;
    logic [7:0]  y0_q;
    logic [4:0]  template_q;
    logic [15:0] design_x_q;
    logic [15:0] design_y_q;

    assign origin_write = perform && is_anchor && (entry == index) && !access_address[0];
    assign design_write = perform && is_anchor && (entry == index) && access_address[0];

    apl_clock_gate u_origin_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (origin_write),
      .test_enable (scan_mode),
      .clk_gated   (origin_clock)
    );

    apl_clock_gate u_design_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (design_write),
      .test_enable (scan_mode),
      .clk_gated   (design_clock)
    );

    always_ff @(posedge origin_clock or negedge rst_n) begin
      if (!rst_n) begin
        x0_q       <= '0;
        y0_q       <= '0;
        template_q <= '0;
      end else begin
        x0_q       <= (access_write_data[6:0] > 7'd89) ? 7'd89 : access_write_data[6:0];
        y0_q       <= (access_write_data[15:8] > 8'd209) ? 8'd209 : access_write_data[15:8];
        template_q <= access_write_data[20:16];
      end
    end

    always_ff @(posedge design_clock or negedge rst_n) begin
      if (!rst_n) begin
        design_x_q <= '0;
        design_y_q <= '0;
      end else begin
        design_x_q <= access_write_data[15:0];
        design_y_q <= access_write_data[31:16];
      end
    end

    assign anchor_x0_q[index]       = x0_q;
    assign anchor_y0_q[index]       = y0_q;
    assign anchor_template_q[index] = template_q;
    assign anchor_design_x_q[index] = design_x_q;
    assign anchor_design_y_q[index] = design_y_q;
  end

  // Read mux
  logic [31:0] register_data;

  always_comb begin
    register_data = '0;
    if (is_anchor) begin
      if (access_address[0]) begin
        register_data = {anchor_design_y_q[entry], anchor_design_x_q[entry]};
      end else begin
        register_data = {11'd0, anchor_template_q[entry], anchor_y0_q[entry], 1'b0, anchor_x0_q[entry]};
      end
    end else begin
      case (access_address)
        ADDRESS_CONTROL:         register_data = {31'd0, control_hold_q};
        ADDRESS_STATUS:          register_data = {27'd0, full_count, write_refused_q, fit_busy, search_running};
        ADDRESS_BIN_THRESHOLD:   register_data = {24'd0, bin_threshold_q};
        ADDRESS_SCORE_THRESHOLD: register_data = {23'd0, score_threshold_q};
        ADDRESS_RESIDUAL_LIMIT:  register_data = {16'd0, residual_limit_q};
        ADDRESS_ANCHOR_COUNT:    register_data = {27'd0, anchor_count_q};
        ADDRESS_TEMPLATE_SELECT: register_data = {27'd0, template_select_q};
        ADDRESS_FRAME_COUNT:     register_data = {24'd0, frame_count_q};
        ADDRESS_SEARCH_CYCLES:   register_data = {16'd0, search_cycles_q};
        ADDRESS_FIT_CYCLES:      register_data = {16'd0, fit_cycles};
        default:                 register_data = '0;
      endcase
    end
  end

  assign access_read_data = tmpl_read_done ? tmpl_read_data : register_data;

  assign control_hold    = control_hold_q;
  assign bin_threshold   = bin_threshold_q;
  assign score_threshold = score_threshold_q;
  assign residual_limit  = residual_limit_q;
  assign anchor_count    = anchor_count_q;
  assign frame_count     = frame_count_q;
  assign anchor_x0       = anchor_x0_q;
  assign anchor_y0       = anchor_y0_q;
  assign anchor_template = anchor_template_q;
  assign anchor_design_x = anchor_design_x_q;
  assign anchor_design_y = anchor_design_y_q;

endmodule
