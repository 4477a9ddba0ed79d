// Search sequencer

module apl_sequencer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,
  input  logic              buffer_waiting,
  input  logic              control_hold,
  input  logic              bank_free,
  input  logic [4:0]        anchor_count,
  input  logic [15:0][6:0]  anchor_x0,
  input  logic [15:0][7:0]  anchor_y0,
  input  logic [15:0][4:0]  anchor_template,
  input  logic [15:0][15:0] anchor_design_x,
  input  logic [15:0][15:0] anchor_design_y,
  output logic              search_start,
  output logic              search_end,
  output logic [15:0]       search_cycles,
  output logic              search_running,
  output logic              release_buffer,
  output logic              read_request,
  output logic [7:0]        read_row,
  input  logic [127:0]      sram_row,
  output logic              load_request,
  output logic [7:0]        load_address,
  output logic              load_capture,
  input  logic [31:0]       load_pattern,
  input  logic [31:0]       load_mask,
  output logic [3:0]        lane_clock,
  output logic [3:0]        lane_row_valid,
  output logic [3:0]        lane_row_first,
  output logic [3:0][1:0]   lane_row_pass,
  output logic [3:0][6:0]   lane_row_col,
  output logic [3:0][127:0] lane_row_data,
  output logic [3:0]        lane_tmpl_valid,
  output logic [3:0][2:0]   lane_tmpl_pair,
  output logic [3:0][31:0]  lane_tmpl_pattern,
  output logic [3:0][31:0]  lane_tmpl_mask,
  input  logic [3:0]        lane_peak_valid,
  input  logic [3:0][31:0]  lane_peak_data,
  output logic              peak_valid,
  input  logic              peak_ready,
  output logic [3:0]        peak_index,
  output logic [91:0]       peak_record,
  output logic [6:0]        peak_x0,
  output logic [7:0]        peak_y0,
  output logic [15:0]       peak_design_x,
  output logic [15:0]       peak_design_y
);

  localparam logic [2:0] STATE_IDLE   = 3'd0;
  localparam logic [2:0] STATE_SORT   = 3'd1;
  localparam logic [2:0] STATE_LOAD   = 3'd2;
  localparam logic [2:0] STATE_GAP    = 3'd3;
  localparam logic [2:0] STATE_STREAM = 3'd4;
  localparam logic [2:0] STATE_DRAIN  = 3'd5;
  localparam logic [2:0] STATE_FINISH = 3'd6;

  // The last template word of batch 0 reaches its lane this many cycles before the first row
  localparam logic [1:0] GAP_CYCLES = 2'd3;

  localparam logic [7:0] BAND_LAST = 8'd46;

  logic [2:0] state_q;
  logic       start;

  assign start = (state_q == STATE_IDLE) && buffer_waiting && !control_hold && bank_free;

  // Sort
  logic             sort_done;
  logic [15:0][3:0] order;

  apl_sequencer_sort u_sort (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .start     (start),
    .count     (anchor_count),
    .anchor_y0 (anchor_y0),
    .done      (sort_done),
    .order     (order)
  );

  // Search parameters
  logic [4:0] count_q;
  logic [1:0] last_batch;
  logic       busy_q;

  assign last_batch = 2'((count_q - 5'd1) >> 2);

  // Template loader, one lane of a batch after the other, eight row pairs each
  logic            load_start;
  logic [1:0]      load_start_batch;
  logic            load_active_q;
  logic [1:0]      load_batch_q;
  logic [1:0]      load_lane_q;
  logic [2:0]      load_pair_q;
  logic [4:0]      load_left;
  logic [1:0]      load_last_lane;
  logic [3:0]      load_anchor;
  logic            load_finish;
  logic            load_request_q;
  logic [7:0]      load_address_q;
  logic [1:0]      load_target_lane_q;
  logic [2:0]      load_target_pair_q;
  logic [3:0]      next_valid_q;
  logic [3:0][7:0] next_y0_q;
  logic [3:0][6:0] next_x0_q;
  logic [3:0][3:0] next_index_q;

  assign load_left      = count_q - {1'b0, load_batch_q, 2'b00};
  assign load_last_lane = (load_left > 5'd4) ? 2'd3 : 2'(load_left - 5'd1);
  assign load_anchor    = order[{load_batch_q, load_lane_q}];
  assign load_finish    = load_active_q && (load_pair_q == 3'd7) && (load_lane_q == load_last_lane);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_active_q <= 1'b0;
      load_batch_q  <= '0;
      load_lane_q   <= '0;
      load_pair_q   <= '0;
    end else if (load_start) begin
      load_active_q <= 1'b1;
      load_batch_q  <= load_start_batch;
      load_lane_q   <= '0;
      load_pair_q   <= '0;
    end else if (load_active_q) begin
      load_pair_q <= load_pair_q + 3'd1;
      if (load_pair_q == 3'd7) begin
        load_lane_q <= load_lane_q + 2'd1;
      end
      if (load_finish) begin
        load_active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_request_q     <= 1'b0;
      load_address_q     <= '0;
      load_target_lane_q <= '0;
      load_target_pair_q <= '0;
    end else begin
      load_request_q <= load_active_q;
      if (load_active_q) begin
        load_address_q     <= {anchor_template[load_anchor], load_pair_q};
        load_target_lane_q <= load_lane_q;
        load_target_pair_q <= load_pair_q;
      end
    end
  end

  // Next batch's lanes, filled as the loader reaches each lane
  logic next_fill;
  logic next_clock;

  assign next_fill = !load_start && load_active_q && (load_pair_q == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid_q <= '0;
    end else if (load_start) begin
      next_valid_q <= '0;
    end else if (next_fill) begin
      next_valid_q[load_lane_q] <= 1'b1;
    end
  end

  apl_clock_gate u_next_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (next_fill),
    .test_enable (scan_mode),
    .clk_gated   (next_clock)
  );

  always_ff @(posedge next_clock or negedge rst_n) begin
    if (!rst_n) begin
      next_y0_q    <= '0;
      next_x0_q    <= '0;
      next_index_q <= '0;
    end else begin
      next_y0_q[load_lane_q]    <= anchor_y0[load_anchor];
      next_x0_q[load_lane_q]    <= anchor_x0[load_anchor];
      next_index_q[load_lane_q] <= load_anchor;
    end
  end

  // Last row of the next batch's union of bands
  logic [7:0] next_top_y0;

  always_comb begin
    next_top_y0 = next_y0_q[0];
    for (int k = 1; k < 4; k++) begin
      if (next_valid_q[k]) begin
        next_top_y0 = next_y0_q[k];
      end
    end
  end

  // Row stream of the current batch
  logic            read_request_q;
  logic [7:0]      read_row_q;
  logic            pass_q;
  logic [1:0]      batch_q;
  logic [3:0]      cur_valid_q;
  logic [3:0][7:0] cur_y0_q;
  logic [3:0][6:0] cur_x0_q;
  logic [3:0][3:0] cur_index_q;
  logic [3:0][7:0] cur_end_q;
  logic [7:0]      cur_last_q;
  logic [1:0]      gap_q;
  logic            batch_enter;
  logic            pass_end;
  logic            stream_end;
  logic [7:0]      row_next;
  logic [7:0]      row_jump;
  logic [3:0]      band_next;
  logic [3:0]      band_hit;
  logic [3:0]      band_first;
  logic [3:0]      band_last;
  logic [3:0][6:0] band_col;

  assign pass_end   = read_request_q && (read_row_q == cur_last_q);
  assign stream_end = pass_end && pass_q && (batch_q == last_batch);

  // Batch 0 enters from the gap, later batches right behind the previous one's last row
  assign batch_enter = ((state_q == STATE_GAP) && (gap_q == GAP_CYCLES)) || (pass_end && pass_q && !stream_end);

  always_comb begin
    row_next = read_row_q + 8'd1;
    row_jump = row_next;
    for (int k = 3; k >= 0; k--) begin
      if (cur_valid_q[k] && (cur_y0_q[k] > read_row_q)) begin
        row_jump = cur_y0_q[k];
      end
    end
    for (int k = 0; k < 4; k++) begin
      band_next[k]  = cur_valid_q[k] && (row_next >= cur_y0_q[k]) && (row_next <= cur_end_q[k]);
      band_hit[k]   = cur_valid_q[k] && (read_row_q >= cur_y0_q[k]) && (read_row_q <= cur_end_q[k]);
      band_first[k] = cur_valid_q[k] && (read_row_q == cur_y0_q[k]);
      band_last[k]  = cur_valid_q[k] && pass_q && (read_row_q == cur_end_q[k]);
      band_col[k]   = cur_x0_q[k] + (pass_q ? 7'd12 : 7'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request_q <= 1'b0;
      read_row_q     <= '0;
      pass_q         <= 1'b0;
      batch_q        <= '0;
      cur_valid_q    <= '0;
      cur_last_q     <= '0;
    end else if (batch_enter) begin
      read_request_q <= 1'b1;
      read_row_q     <= next_y0_q[0];
      pass_q         <= 1'b0;
      batch_q        <= (state_q == STATE_GAP) ? 2'd0 : batch_q + 2'd1;
      cur_valid_q    <= next_valid_q;
      cur_last_q     <= next_top_y0 + BAND_LAST;
    end else if (stream_end) begin
      read_request_q <= 1'b0;
    end else if (pass_end) begin
      read_row_q <= cur_y0_q[0];
      pass_q     <= 1'b1;
    end else if (read_request_q) begin
      read_row_q <= (band_next != 4'd0) ? row_next : row_jump;
    end
  end

  // Take the next batch's bands as the batch starts
  logic cur_clock;

  apl_clock_gate u_cur_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (batch_enter),
    .test_enable (scan_mode),
    .clk_gated   (cur_clock)
  );

  always_ff @(posedge cur_clock or negedge rst_n) begin
    if (!rst_n) begin
      cur_y0_q    <= '0;
      cur_x0_q    <= '0;
      cur_index_q <= '0;
      cur_end_q   <= '0;
    end else begin
      cur_y0_q    <= next_y0_q;
      cur_x0_q    <= next_x0_q;
      cur_index_q <= next_index_q;
      for (int k = 0; k < 4; k++) begin
        cur_end_q[k] <= next_y0_q[k] + BAND_LAST;
      end
    end
  end

  // Load batch 0 after the sort, each later batch during the previous batch's pass 1
  assign load_start       = ((state_q == STATE_SORT) && sort_done) || (pass_end && !pass_q && (batch_q != last_batch));
  assign load_start_batch = (state_q == STATE_SORT) ? 2'd0 : batch_q + 2'd1;

  // Read cycle t: row control and template control follow the SRAM read
  logic            row_read_q;
  logic [3:0]      row_hit_q;
  logic [3:0]      row_first_q;
  logic            row_pass_q;
  logic [3:0][6:0] row_col_q;
  logic            load_read_q;
  logic [1:0]      load_lane_q_t;
  logic [2:0]      load_pair_q_t;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_read_q    <= 1'b0;
      row_hit_q     <= '0;
      row_first_q   <= '0;
      row_pass_q    <= 1'b0;
      load_read_q   <= 1'b0;
      load_lane_q_t <= '0;
      load_pair_q_t <= '0;
    end else begin
      row_read_q    <= read_request_q;
      row_hit_q     <= read_request_q ? band_hit : 4'd0;
      row_first_q   <= band_first;
      row_pass_q    <= pass_q;
      load_read_q   <= load_request_q;
      load_lane_q_t <= load_target_lane_q;
      load_pair_q_t <= load_target_pair_q;
    end
  end

  // Clock the band columns only when they change
  logic col_clock;

  apl_clock_gate u_col_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (band_col != row_col_q),
    .test_enable (scan_mode),
    .clk_gated   (col_clock)
  );

  always_ff @(posedge col_clock or negedge rst_n) begin
    if (!rst_n) begin
      row_col_q <= '0;
    end else begin
      row_col_q <= band_col;
    end
  end

  // Search state
  logic [3:0]      collected;
  logic        collect_empty;
  logic [3:0][2:0] records_left_q;
  logic [3:0]      lane_settled;
  logic            collect_finish;
  logic            collected_all_q;
  logic        counting_q;
  logic [15:0] cycles_q;
  logic        release_q;

  // The search's last beat is collected when no lane has a record left to give
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_settled[k] = (records_left_q[k] == 3'd0) || ((records_left_q[k] == 3'd1) && collected[k]);
    end
  end

  assign collect_finish = (collected != 4'd0) && (lane_settled == 4'b1111);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      count_q <= '0;
      busy_q  <= 1'b0;
      gap_q   <= '0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (start) begin
            state_q <= (anchor_count == 5'd0) ? STATE_FINISH : STATE_SORT;
            count_q <= anchor_count;
            busy_q  <= 1'b1;
          end
        end
        STATE_SORT: begin
          if (sort_done) begin
            state_q <= STATE_LOAD;
          end
        end
        STATE_LOAD: begin
          gap_q <= '0;
          if (load_finish) begin
            state_q <= STATE_GAP;
          end
        end
        STATE_GAP: begin
          gap_q <= gap_q + 2'd1;
          if (gap_q == GAP_CYCLES) begin
            state_q <= STATE_STREAM;
          end
        end
        STATE_STREAM: begin
          if (stream_end) begin
            state_q <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (collected_all_q && collect_empty) begin
            state_q <= STATE_FINISH;
          end
        end
        default: begin
          state_q <= STATE_IDLE;
          busy_q  <= 1'b0;
        end
      endcase
    end
  end

  // Count from the first row read to the collection of the last peak beat, both included
  // The gate opens on every condition below that can change a register.
  logic search_clock;

  apl_clock_gate u_search_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (start || (collected != 4'd0) || row_read_q || ((row_read_q || counting_q) && !collected_all_q)),
    .test_enable (scan_mode),
    .clk_gated   (search_clock)
  );

  always_ff @(posedge search_clock or negedge rst_n) begin
    if (!rst_n) begin
      records_left_q  <= '0;
      collected_all_q <= 1'b0;
      counting_q      <= 1'b0;
      cycles_q        <= '0;
    end else if (start) begin
      for (int k = 0; k < 4; k++) begin
        records_left_q[k] <= (anchor_count > 5'(k)) ? 3'((anchor_count - 5'(k) + 5'd3) >> 2) : 3'd0;
      end
      collected_all_q <= 1'b0;
      counting_q      <= 1'b0;
      cycles_q        <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (collected[k]) begin
          records_left_q[k] <= records_left_q[k] - 3'd1;
        end
      end
      if (collect_finish) begin
        collected_all_q <= 1'b1;
      end
      if (row_read_q) begin
        counting_q <= 1'b1;
      end
      if ((row_read_q || counting_q) && !collected_all_q) begin
        cycles_q <= cycles_q + 16'd1;
      end
    end
  end

  // Free the buffer once its last row has been read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_q <= 1'b0;
    end else begin
      release_q <= stream_end || (start && (anchor_count == 5'd0));
    end
  end

  // Lane clock enables: rise the cycle after the start, ahead of the first template word, and stay up
  // until 31 cycles after search_end. Every record has been collected by search_end, so the tail
  // only lets the lane pipelines and repeaters settle to idle before their clocks stop.
  logic [3:0] lane_used_q;
  logic [4:0] tail_q;
  logic [3:0] lane_enable_q;
  logic       row_enable_q;
  logic       clock_on;

  assign clock_on = busy_q || (tail_q != 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_used_q   <= '0;
      tail_q        <= '0;
      lane_enable_q <= '0;
      row_enable_q  <= 1'b0;
    end else begin
      if (start) begin
        for (int k = 0; k < 4; k++) begin
          lane_used_q[k] <= anchor_count > 5'(k);
        end
      end
      if (busy_q) begin
        tail_q <= 5'd31;
      end else if (tail_q != 5'd0) begin
        tail_q <= tail_q - 5'd1;
      end
      lane_enable_q <= clock_on ? lane_used_q : 4'd0;
      row_enable_q  <= clock_on && (lane_used_q != 4'd0);
    end
  end

  // Rows and templates to the lanes
  apl_sequencer_rows u_rows (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (scan_mode),
    .lane_enable       (lane_enable_q),
    .row_enable        (row_enable_q),
    .row_read          (row_read_q),
    .row_hit           (row_hit_q),
    .row_first         (row_first_q),
    .row_pass          (row_pass_q),
    .row_col           (row_col_q),
    .sram_row          (sram_row),
    .load_read         (load_read_q),
    .load_lane         (load_lane_q_t),
    .load_pair         (load_pair_q_t),
    .load_pattern      (load_pattern),
    .load_mask         (load_mask),
    .lane_clock        (lane_clock),
    .lane_row_valid    (lane_row_valid),
    .lane_row_first    (lane_row_first),
    .lane_row_pass     (lane_row_pass),
    .lane_row_col      (lane_row_col),
    .lane_row_data     (lane_row_data),
    .lane_tmpl_valid   (lane_tmpl_valid),
    .lane_tmpl_pair    (lane_tmpl_pair),
    .lane_tmpl_pattern (lane_tmpl_pattern),
    .lane_tmpl_mask    (lane_tmpl_mask)
  );

  // Peaks to the fit
  apl_sequencer_collect u_collect (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .lane_last       (read_request_q ? band_last : 4'd0),
    .lane_index      (cur_index_q),
    .lane_peak_valid (lane_peak_valid),
    .lane_peak_data  (lane_peak_data),
    .anchor_x0       (anchor_x0),
    .anchor_y0       (anchor_y0),
    .anchor_design_x (anchor_design_x),
    .anchor_design_y (anchor_design_y),
    .collected       (collected),
    .empty           (collect_empty),
    .peak_valid      (peak_valid),
    .peak_ready      (peak_ready),
    .peak_index      (peak_index),
    .peak_record     (peak_record),
    .peak_x0         (peak_x0),
    .peak_y0         (peak_y0),
    .peak_design_x   (peak_design_x),
    .peak_design_y   (peak_design_y)
  );

  assign search_start   = start;
  assign search_end     = state_q == STATE_FINISH;
  assign search_cycles  = cycles_q;
  assign search_running = busy_q;
  assign release_buffer = release_q;
  assign read_request   = read_request_q;
  assign read_row       = read_row_q;
  assign load_request   = load_request_q;
  assign load_address   = load_address_q;
  assign load_capture   = load_read_q;

endmodule
