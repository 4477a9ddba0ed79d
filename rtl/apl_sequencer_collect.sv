// Peak collection into the fit

module apl_sequencer_collect (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,
  input  logic [3:0]        lane_last,
  input  logic [3:0][3:0]   lane_index,
  input  logic [3:0]        lane_peak_valid,
  input  logic [3:0][31:0]  lane_peak_data,
  input  logic [15:0][6:0]  anchor_x0,
  input  logic [15:0][7:0]  anchor_y0,
  input  logic [15:0][15:0] anchor_design_x,
  input  logic [15:0][15:0] anchor_design_y,
  output logic [3:0]        collected,
  output logic              empty,
  output logic              peak_valid,
  input  logic              peak_ready,
  output logic [3:0]        peak_index,
  output logic [91:0]       peak_record,
  output logic [6:0]        peak_x0,
  output logic [7:0]        peak_y0,
  output logic [15:0]       peak_design_x,
  output logic [15:0]       peak_design_y
);

  // Note each lane's anchor as its last row leaves, because the record comes after the batch has moved on
  logic [3:0][3:0] pending_index_q;

  logic pending_clock;

  apl_clock_gate u_pending_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (lane_last != 4'd0),
    .test_enable (scan_mode),
    .clk_gated   (pending_clock)
  );

  always_ff @(posedge pending_clock or negedge rst_n) begin
    if (!rst_n) begin
      pending_index_q <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (lane_last[k]) begin
          pending_index_q[k] <= lane_index[k];
        end
      end
    end
  end

  // Assemble the three beats in a holding register per lane
  logic [3:0][1:0]  beat_q;
  logic [3:0][91:0] hold_record_q;
  logic [3:0][3:0]  hold_index_q;
  logic [3:0]       hold_full_q;
  logic [3:0]       hold_take;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      collected[k] = lane_peak_valid[k] && (beat_q[k] == 2'd2);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_q      <= '0;
      hold_full_q <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (lane_peak_valid[k]) begin
          beat_q[k] <= (beat_q[k] == 2'd2) ? 2'd0 : beat_q[k] + 2'd1;
        end
        if (collected[k]) begin
          hold_full_q[k] <= 1'b1;
        end else if (hold_take[k]) begin
          hold_full_q[k] <= 1'b0;
        end
      end
    end
  end

  // Clock the anchor numbers only as a record is collected
  logic index_clock;

  apl_clock_gate u_index_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (collected != 4'd0),
    .test_enable (scan_mode),
    .clk_gated   (index_clock)
  );

  always_ff @(posedge index_clock or negedge rst_n) begin
    if (!rst_n) begin
      hold_index_q <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (collected[k]) begin
          hold_index_q[k] <= pending_index_q[k];
        end
      end
    end
  end

  // Hold each beat of each lane's record, clocked only as it arrives
  for (genvar lane = 0; lane < 4; lane++) begin : g_hold
    for (genvar beat = 0; beat < 3; beat++) begin : g_beat
      localparam int WIDTH = (beat == 2) ? 28 : 32;
      logic             beat_clock;
      logic [WIDTH-1:0] word_q;

      apl_clock_gate u_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (lane_peak_valid[lane] && (beat_q[lane] == 2'(beat))),
        .test_enable (scan_mode),
        .clk_gated   (beat_clock)
      );

      always_ff @(posedge beat_clock or negedge rst_n) begin
        if (!rst_n) begin
          word_q <= '0;
        end else begin
          word_q <= lane_peak_data[lane][WIDTH-1:0];
        end
      end

      assign hold_record_q[lane][32*beat +: WIDTH] = word_q;
    end
  end

  // Offer one record at a time, lowest lane first
  logic        offer_valid_q;
  logic        offer_free;
  logic        offer_load;
  logic [1:0]  select;
  logic [3:0]  select_index;

  always_comb begin
    select = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (hold_full_q[k]) begin
        select = 2'(k);
      end
    end
  end

  assign offer_free   = !offer_valid_q || peak_ready;
  assign offer_load   = offer_free && (hold_full_q != 4'd0);
  assign hold_take    = offer_load ? (4'b0001 << select) : 4'b0000;
  assign select_index = hold_index_q[select];

  logic [3:0]  offer_index_q;
  logic [91:0] offer_record_q;
  logic [6:0]  offer_x0_q;
  logic [7:0]  offer_y0_q;
  logic [15:0] offer_design_x_q;
  logic [15:0] offer_design_y_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid_q <= 1'b0;
    end else if (offer_free) begin
      offer_valid_q <= offer_load;
    end
  end

  // Look up origin and design coordinates, which no write can change during a search
  logic offer_clock;

  apl_clock_gate u_offer_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (offer_load),
    .test_enable (scan_mode),
    .clk_gated   (offer_clock)
  );

  always_ff @(posedge offer_clock or negedge rst_n) begin
    if (!rst_n) begin
      offer_index_q    <= '0;
      offer_record_q   <= '0;
      offer_x0_q       <= '0;
      offer_y0_q       <= '0;
      offer_design_x_q <= '0;
      offer_design_y_q <= '0;
    end else begin
      offer_index_q    <= select_index;
      offer_record_q   <= hold_record_q[select];
      offer_x0_q       <= anchor_x0[select_index];
      offer_y0_q       <= anchor_y0[select_index];
      offer_design_x_q <= anchor_design_x[select_index];
      offer_design_y_q <= anchor_design_y[select_index];
    end
  end

  assign empty         = !offer_valid_q && (hold_full_q == 4'd0);
  assign peak_valid    = offer_valid_q;
  assign peak_index    = offer_index_q;
  assign peak_record   = offer_record_q;
  assign peak_x0       = offer_x0_q;
  assign peak_y0       = offer_y0_q;
  assign peak_design_x = offer_design_x_q;
  assign peak_design_y = offer_design_y_q;

  // A lane's next record must not arrive before the fit has taken its last one
  assert property (@(posedge clk) disable iff (!rst_n) collected[0] |-> !hold_full_q[0]);
  assert property (@(posedge clk) disable iff (!rst_n) collected[1] |-> !hold_full_q[1]);
  assert property (@(posedge clk) disable iff (!rst_n) collected[2] |-> !hold_full_q[2]);
  assert property (@(posedge clk) disable iff (!rst_n) collected[3] |-> !hold_full_q[3]);

endmodule
