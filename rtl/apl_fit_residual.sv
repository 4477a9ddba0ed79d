// Fit residual test

module apl_fit_residual (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        term_valid,
  input  logic        term_axis_v,
  input  logic [3:0]  term_index,
  input  logic [47:0] term,
  input  logic [15:0] position,
  input  logic [31:0] offset_u,
  input  logic [31:0] offset_v,
  input  logic [15:0] limit,
  output logic        busy,
  output logic        drop_valid,
  output logic [3:0]  drop_index,
  output logic        drop
);

  logic        valid1_q;
  logic        valid2_q;
  logic        valid3_q;
  logic        valid4_q;
  logic        axis1_q;
  logic        axis2_q;
  logic        axis3_q;
  logic        axis4_q;
  logic [3:0]  index1_q;
  logic [3:0]  index2_q;
  logic [3:0]  index3_q;
  logic [3:0]  index4_q;
  logic        far1_q;
  logic        far2_q;
  logic        far3_q;
  logic [33:0] scaled_q;
  logic [15:0] position1_q;
  logic [15:0] position2_q;
  logic [34:0] predicted_q;
  logic [35:0] difference_q;
  logic [16:0] magnitude_q;
  logic [16:0] magnitude_u_q;
  logic [31:0] offset;
  logic [16:0] magnitude;
  logic [17:0] total;

  // flag a floored term too large for any residual
  always_ff @(posedge clk) begin
    far1_q      <= (term[47:33] != {15{term[33]}});
    scaled_q    <= term[33:0];
    position1_q <= position;
    axis1_q     <= term_axis_v;
    index1_q    <= term_index;
  end

  // add the offset to get the predicted position
  assign offset = axis1_q ? offset_v : offset_u;

  always_ff @(posedge clk) begin
    predicted_q <= {scaled_q[33], scaled_q} + {{3{offset[31]}}, offset};
    position2_q <= position1_q;
    far2_q      <= far1_q;
    axis2_q     <= axis1_q;
    index2_q    <= index1_q;
  end

  // subtract from the measured position
  always_ff @(posedge clk) begin
    difference_q <= {20'd0, position2_q} - {predicted_q[34], predicted_q};
    far3_q       <= far2_q;
    axis3_q      <= axis2_q;
    index3_q     <= index2_q;
  end

  // take the magnitude, saturated at 65536
  always_comb begin
    if (far3_q || (difference_q[35:16] != {20{difference_q[35]}})) begin
      magnitude = 17'h10000;
    end else if (difference_q[35]) begin
      magnitude = {1'b0, ~difference_q[15:0]} + 17'd1;
    end else begin
      magnitude = {1'b0, difference_q[15:0]};
    end
  end

  always_ff @(posedge clk) begin
    magnitude_q <= magnitude;
    axis4_q     <= axis3_q;
    index4_q    <= index3_q;
    if (valid4_q && !axis4_q) begin
      magnitude_u_q <= magnitude_q;
    end
  end

  // compare the sum of both axes with the limit
  assign total = {1'b0, magnitude_u_q} + {1'b0, magnitude_q};

  always_ff @(posedge clk) begin
    drop       <= total > {2'd0, limit};
    drop_index <= index4_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1_q   <= 1'b0;
      valid2_q   <= 1'b0;
      valid3_q   <= 1'b0;
      valid4_q   <= 1'b0;
      drop_valid <= 1'b0;
    end else begin
      valid1_q   <= term_valid;
      valid2_q   <= valid1_q;
      valid3_q   <= valid2_q;
      valid4_q   <= valid3_q;
      drop_valid <= valid4_q & axis4_q;
    end
  end

  assign busy = valid1_q | valid2_q | valid3_q | valid4_q | drop_valid;

endmodule
