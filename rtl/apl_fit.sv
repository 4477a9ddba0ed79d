// Fit unit

module apl_fit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  output logic        bank_free,
  input  logic        search_start,
  input  logic [7:0]  start_frame,
  input  logic [4:0]  start_count,
  input  logic [8:0]  start_score_threshold,
  input  logic [15:0] start_residual_limit,
  input  logic        peak_valid,
  output logic        peak_ready,
  input  logic [3:0]  peak_index,
  input  logic [91:0] peak_record,
  input  logic [6:0]  peak_x0,
  input  logic [7:0]  peak_y0,
  input  logic [15:0] peak_design_x,
  input  logic [15:0] peak_design_y,
  input  logic        search_end,
  input  logic [15:0] search_cycles,
  output logic        record_valid,
  input  logic        record_ready,
  output logic [31:0] record_data,
  output logic        record_last,
  output logic        fit_busy,
  output logic [15:0] fit_cycles
);

  // bank states
  localparam logic [1:0] BANK_FREE   = 2'd0;
  localparam logic [1:0] BANK_SEARCH = 2'd1;
  localparam logic [1:0] BANK_ENDED  = 2'd2;
  localparam logic [1:0] BANK_FIT    = 2'd3;

  logic [1:0]       state_q [2];
  logic [7:0]       frame_q [2];
  logic [4:0]       count_q [2];
  logic [15:0]      limit_q [2];
  logic [15:0]      cycles_q [2];
  logic [15:0]      mask_q [2];
  logic             claim_bank_q;
  logic             search_bank_q;
  logic             fit_bank_q;
  logic [8:0]       threshold_q;
  logic             engine_busy_q;
  logic             offered_q;
  logic [4:0]       beat_q;
  logic [15:0]      counter_q;

  logic             fit_begin;
  logic             record_take;
  logic             engine_clk;
  logic             peak_clk;
  logic             peak_busy;
  logic             write_enable;
  logic             write_bank;
  logic [3:0]       write_index;
  logic             write_accept;
  logic [63:0]      write_data;
  logic [3:0]       design_index;
  logic [3:0]       solve_position_index;
  logic [3:0]       position_index;
  logic [3:0]       record_anchor;
  logic [15:0]      design_x;
  logic [15:0]      design_y;
  logic [15:0]      position_u;
  logic [15:0]      position_v;
  logic             solve_done;
  logic [2:0]       status;
  logic [4:0]       accepted_count;
  logic [4:0]       used_count;
  logic [15:0]      used_mask;
  logic [5:0][31:0] coefficients;
  logic [2:0]       coefficient_index;

  // start a fit when the oldest ended bank has all its peaks reduced
  assign fit_begin = ~engine_busy_q
                   & (state_q[fit_bank_q] == BANK_ENDED)
                   & ~(peak_busy & (write_bank == fit_bank_q));

  assign record_valid = engine_busy_q & solve_done;
  assign record_take  = record_valid & record_ready;
  assign record_last  = (beat_q == 5'd24);

  // track the banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q[0]    <= BANK_FREE;
      state_q[1]    <= BANK_FREE;
      claim_bank_q  <= 1'b0;
      search_bank_q <= 1'b0;
      fit_bank_q    <= 1'b0;
      engine_busy_q <= 1'b0;
    end else begin
      if (search_start) begin
        state_q[claim_bank_q] <= BANK_SEARCH;
        search_bank_q         <= claim_bank_q;
        claim_bank_q          <= ~claim_bank_q;
      end
      if (search_end) begin
        state_q[search_bank_q] <= BANK_ENDED;
      end
      if (fit_begin) begin
        state_q[fit_bank_q] <= BANK_FIT;
        engine_busy_q       <= 1'b1;
      end
      if (record_take && record_last) begin
        state_q[fit_bank_q] <= BANK_FREE;
        fit_bank_q          <= ~fit_bank_q;
        engine_busy_q       <= 1'b0;
      end
    end
  end

  // latch the search settings into the claimed bank
  logic settings_clock;
  logic cycles_clock;
  logic mask_clock;

  apl_clock_gate u_settings_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (search_start),
    .test_enable (scan_mode),
    .clk_gated   (settings_clock)
  );

  always_ff @(posedge settings_clock or negedge rst_n) begin
    if (!rst_n) begin
      threshold_q <= 9'd0;
      for (int b = 0; b < 2; b++) begin
        frame_q[b] <= 8'd0;
        count_q[b] <= 5'd0;
        limit_q[b] <= 16'd0;
      end
    end else begin
      threshold_q           <= start_score_threshold;
      frame_q[claim_bank_q] <= start_frame;
      count_q[claim_bank_q] <= start_count;
      limit_q[claim_bank_q] <= start_residual_limit;
    end
  end

  // keep the search's cycle count with its bank
  apl_clock_gate u_cycles_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (search_end),
    .test_enable (scan_mode),
    .clk_gated   (cycles_clock)
  );

  always_ff @(posedge cycles_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        cycles_q[b] <= 16'd0;
      end
    end else begin
      cycles_q[search_bank_q] <= search_cycles;
    end
  end

  // clear the accept mask at the start and set its bits as the peaks are judged
  apl_clock_gate u_mask_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (search_start || write_enable),
    .test_enable (scan_mode),
    .clk_gated   (mask_clock)
  );

  always_ff @(posedge mask_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        mask_q[b] <= 16'd0;
      end
    end else begin
      if (search_start) begin
        mask_q[claim_bank_q] <= 16'd0;
      end
      if (write_enable) begin
        mask_q[write_bank][write_index] <= write_accept;
      end
    end
  end

  assign bank_free = (state_q[claim_bank_q] == BANK_FREE);
  assign fit_busy  = engine_busy_q;

  // gate the peak and solver clocks while they have no work
  apl_clock_gate u_peak_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (peak_valid | peak_busy),
    .test_enable (scan_mode),
    .clk_gated   (peak_clk)
  );

  apl_clock_gate u_engine_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (fit_begin | engine_busy_q),
    .test_enable (scan_mode),
    .clk_gated   (engine_clk)
  );

  apl_fit_peak u_peak (
    .clk             (peak_clk),
    .rst_n           (rst_n),
    .score_threshold (threshold_q),
    .search_bank     (search_bank_q),
    .peak_valid      (peak_valid),
    .peak_ready      (peak_ready),
    .peak_index      (peak_index),
    .peak_record     (peak_record),
    .peak_x0         (peak_x0),
    .peak_y0         (peak_y0),
    .peak_design_x   (peak_design_x),
    .peak_design_y   (peak_design_y),
    .busy            (peak_busy),
    .write_enable    (write_enable),
    .write_bank      (write_bank),
    .write_index     (write_index),
    .write_accept    (write_accept),
    .write_data      (write_data)
  );

  apl_fit_bank u_bank (
    .clk                 (clk),
    .scan_mode           (scan_mode),
    .write_enable        (write_enable),
    .write_bank          (write_bank),
    .write_index         (write_index),
    .write_data          (write_data),
    .read_bank           (fit_bank_q),
    .read_index_design   (design_index),
    .read_index_position (position_index),
    .design_x            (design_x),
    .design_y            (design_y),
    .position_u          (position_u),
    .position_v          (position_v)
  );

  apl_fit_solve u_solve (
    .clk            (engine_clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .start          (fit_begin),
    .accept_mask    (mask_q[fit_bank_q]),
    .residual_limit (limit_q[fit_bank_q]),
    .design_index   (design_index),
    .position_index (solve_position_index),
    .design_x       (design_x),
    .design_y       (design_y),
    .position_u     (position_u),
    .position_v     (position_v),
    .done           (solve_done),
    .status         (status),
    .accepted_count (accepted_count),
    .used_count     (used_count),
    .used_mask      (used_mask),
    .coefficients   (coefficients)
  );

  // read the anchor positions by beat while the record leaves
  assign record_anchor  = beat_q[3:0] - 4'd9;
  assign position_index = record_valid ? record_anchor : solve_position_index;

  // count the fit and step through the record
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_q     <= 5'd0;
      counter_q  <= 16'd0;
      offered_q  <= 1'b0;
      fit_cycles <= 16'd0;
    end else begin
      if (fit_begin) begin
        beat_q    <= 5'd0;
        counter_q <= 16'd1;
        offered_q <= 1'b0;
      end else if (!offered_q) begin
        counter_q <= counter_q + 16'd1;
      end
      if (record_valid && !offered_q) begin
        offered_q  <= 1'b1;
        fit_cycles <= counter_q;
      end
      if (record_take) begin
        beat_q <= beat_q + 5'd1;
      end
    end
  end

  // assemble the beat
  assign coefficient_index = 3'(beat_q - 5'd1);

  always_comb begin
    if (beat_q == 5'd0) begin
      record_data = {5'd0, used_count, accepted_count, count_q[fit_bank_q], 1'b0, status, frame_q[fit_bank_q]};
    end else if (beat_q <= 5'd6) begin
      record_data = (status == 3'd0) ? coefficients[coefficient_index] : 32'd0;
    end else if (beat_q == 5'd7) begin
      record_data = {16'd0, cycles_q[fit_bank_q]};
    end else if (beat_q == 5'd8) begin
      record_data = {used_mask, mask_q[fit_bank_q]};
    end else if (mask_q[fit_bank_q][record_anchor]) begin
      record_data = {position_v, position_u};
    end else begin
      record_data = 32'd0;
    end
  end

endmodule
