// Fit peak reduction

module apl_fit_peak (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [8:0]  score_threshold,
  input  logic        search_bank,
  input  logic        peak_valid,
  output logic        peak_ready,
  input  logic [3:0]  peak_index,
  input  logic [91:0] peak_record,
  input  logic [6:0]  peak_x0,
  input  logic [7:0]  peak_y0,
  input  logic [15:0] peak_design_x,
  input  logic [15:0] peak_design_y,
  output logic        busy,
  output logic        write_enable,
  output logic        write_bank,
  output logic [3:0]  write_index,
  output logic        write_accept,
  output logic [63:0] write_data
);

  logic [8:0]  score;
  logic [4:0]  best_x;
  logic [4:0]  best_y;
  logic        edge_peak;
  logic [8:0]  above;
  logic [8:0]  left;
  logic [8:0]  right;
  logic [8:0]  below;
  logic [9:0]  numerator_u;
  logic [9:0]  numerator_v;
  logic [10:0] denominator_u;
  logic [10:0] denominator_v;
  logic        take;
  logic        running_q;
  logic        writing_q;
  logic [2:0]  step_q;
  logic        bank_q;
  logic [3:0]  index_q;
  logic        accept_q;
  logic [15:0] design_x_q;
  logic [15:0] design_y_q;
  logic [7:0]  base_u_q;
  logic [7:0]  base_v_q;
  logic        negative_u_q;
  logic        negative_v_q;
  logic        flat_u_q;
  logic        flat_v_q;
  logic [9:0]  divisor_u_q;
  logic [9:0]  divisor_v_q;
  logic [9:0]  remainder_u_q;
  logic [9:0]  remainder_v_q;
  logic [7:0]  quotient_u_q;
  logic [7:0]  quotient_v_q;
  logic [10:0] trial_u;
  logic [10:0] trial_v;
  logic [7:0]  offset_u;
  logic [7:0]  offset_v;
  logic [15:0] position_u;
  logic [15:0] position_v;
  logic        unused_bits;

  // unpack the record
  assign score     = peak_record[8:0];
  assign best_x    = peak_record[13:9];
  assign best_y    = peak_record[18:14];
  assign edge_peak = peak_record[19];
  assign above     = peak_record[37:29];
  assign left      = peak_record[55:47];
  assign right     = peak_record[64:56];
  assign below     = peak_record[82:74];

  assign unused_bits = ^{peak_record[91:83], peak_record[73:65], peak_record[46:38], peak_record[28:20], trial_u[9], trial_v[9]};

  // form N and D on each axis
  assign numerator_u   = {1'b0, right} - {1'b0, left};
  assign numerator_v   = {1'b0, below} - {1'b0, above};
  assign denominator_u = {1'b0, score, 1'b0} - {2'd0, left} - {2'd0, right};
  assign denominator_v = {1'b0, score, 1'b0} - {2'd0, above} - {2'd0, below};

  assign take       = peak_valid & peak_ready;
  assign peak_ready = ~running_q;
  assign busy       = running_q | writing_q;

  always_ff @(posedge clk) begin
    if (take) begin
      bank_q        <= search_bank;
      index_q       <= peak_index;
      accept_q      <= (score >= score_threshold) & ~edge_peak;
      design_x_q    <= peak_design_x;
      design_y_q    <= peak_design_y;
      base_u_q      <= {1'b0, peak_x0} + {3'd0, best_x};
      base_v_q      <= peak_y0 + {3'd0, best_y};
      negative_u_q  <= numerator_u[9];
      negative_v_q  <= numerator_v[9];
      flat_u_q      <= (denominator_u == 11'd0) | denominator_u[10];
      flat_v_q      <= (denominator_v == 11'd0) | denominator_v[10];
      divisor_u_q   <= denominator_u[9:0];
      divisor_v_q   <= denominator_v[9:0];
      remainder_u_q <= numerator_u[9] ? -numerator_u : numerator_u;
      remainder_v_q <= numerator_v[9] ? -numerator_v : numerator_v;
    end else if (running_q) begin
      remainder_u_q <= trial_u[10] ? {remainder_u_q[8:0], 1'b0} : {trial_u[8:0], 1'b0};
      remainder_v_q <= trial_v[10] ? {remainder_v_q[8:0], 1'b0} : {trial_v[8:0], 1'b0};
      quotient_u_q  <= {quotient_u_q[6:0], ~trial_u[10]};
      quotient_v_q  <= {quotient_v_q[6:0], ~trial_v[10]};
    end
  end

  // take one quotient bit of each axis a cycle
  assign trial_u = {1'b0, remainder_u_q} - {1'b0, divisor_u_q};
  assign trial_v = {1'b0, remainder_v_q} - {1'b0, divisor_v_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      writing_q <= 1'b0;
      step_q    <= 3'd0;
    end else begin
      writing_q <= running_q & (step_q == 3'd7);
      if (take) begin
        running_q <= 1'b1;
        step_q    <= 3'd0;
      end else if (running_q) begin
        step_q <= step_q + 3'd1;
        if (step_q == 3'd7) begin
          running_q <= 1'b0;
        end
      end
    end
  end

  // apply the signed offset to the pixel position
  assign offset_u   = flat_u_q ? 8'd0 : quotient_u_q;
  assign offset_v   = flat_v_q ? 8'd0 : quotient_v_q;
  assign position_u = negative_u_q ? {base_u_q, 8'd0} - {8'd0, offset_u} : {base_u_q, 8'd0} + {8'd0, offset_u};
  assign position_v = negative_v_q ? {base_v_q, 8'd0} - {8'd0, offset_v} : {base_v_q, 8'd0} + {8'd0, offset_v};

  assign write_enable = writing_q;
  assign write_bank   = bank_q;
  assign write_index  = index_q;
  assign write_accept = accept_q;
  assign write_data   = {design_x_q, design_y_q, position_u, position_v};

endmodule
