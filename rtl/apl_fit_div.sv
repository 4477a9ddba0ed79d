// Fit divider

module apl_fit_div (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        load_divisor,
  input  logic [75:0] divisor,
  input  logic        start,
  input  logic        plain,
  input  logic [2:0]  start_tag,
  input  logic [77:0] numerator,
  input  logic [12:0] plain_divisor,
  output logic        ready,
  output logic        idle,
  output logic        done,
  output logic [2:0]  done_tag,
  output logic [31:0] quotient,
  output logic        overflow
);

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] NEGATE = 3'd1;
  localparam logic [2:0] CHECK  = 3'd2;
  localparam logic [2:0] STEP   = 3'd3;
  localparam logic [2:0] FINISH = 3'd4;

  logic [2:0]  state_q;
  logic [1:0]  segment_q;
  logic [4:0]  step_q;
  logic        negative_q;
  logic        carry_q;
  logic        too_large_q;
  logic [2:0]  tag_q;
  logic [75:0] divisor_q;
  logic [76:0] remainder_q;
  logic [31:0] low_q;
  logic [85:0] dividend;
  logic [28:0] negate_segment;
  logic [29:0] negate_sum;
  logic [76:0] minuend;
  logic [76:0] subtrahend;
  logic [26:0] difference_low;
  logic [26:0] difference_middle0;
  logic [26:0] difference_middle1;
  logic [25:0] difference_high0;
  logic [25:0] difference_high1;
  logic [26:0] difference_middle;
  logic [25:0] difference_high;
  logic [76:0] difference;
  logic        fits;
  logic [31:0] signed_quotient;

  // place the dividend 256 N or N in the remainder and low words
  assign dividend = plain ? {{8{numerator[77]}}, numerator} : {numerator, 8'd0};

  // negate one 29-bit segment a cycle, lowest first
  always_comb begin
    case (segment_q)
      2'd1:    negate_segment = {remainder_q[25:0], low_q[31:29]};
      2'd2:    negate_segment = {1'b0, remainder_q[53:26]};
      default: negate_segment = low_q[28:0];
    endcase
  end

  assign negate_sum = {1'b0, ~negate_segment} + {29'd0, carry_q};

  // compare and subtract in three carry-selected segments
  assign minuend    = (state_q == CHECK) ? remainder_q : {remainder_q[75:0], low_q[31]};
  assign subtrahend = ~{1'b0, divisor_q};

  assign difference_low     = {1'b0, minuend[25:0]} + {1'b0, subtrahend[25:0]} + 27'd1;
  assign difference_middle0 = {1'b0, minuend[51:26]} + {1'b0, subtrahend[51:26]};
  assign difference_middle1 = {1'b0, minuend[51:26]} + {1'b0, subtrahend[51:26]} + 27'd1;
  assign difference_high0   = {1'b0, minuend[76:52]} + {1'b0, subtrahend[76:52]};
  assign difference_high1   = {1'b0, minuend[76:52]} + {1'b0, subtrahend[76:52]} + 26'd1;
  assign difference_middle  = difference_low[26] ? difference_middle1 : difference_middle0;
  assign difference_high    = difference_middle[26] ? difference_high1 : difference_high0;
  assign difference         = {difference_high[24:0], difference_middle[25:0], difference_low[25:0]};
  assign fits               = difference_high[25];

  assign signed_quotient = negative_q ? (~low_q + 32'd1) : low_q;

  // Clock the divisor only as one is loaded
  logic divisor_clock;

  apl_clock_gate u_divisor_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (load_divisor || (start && plain)),
    .test_enable (scan_mode),
    .clk_gated   (divisor_clock)
  );

  always_ff @(posedge divisor_clock) begin
    if (load_divisor) begin
      divisor_q <= divisor;
    end else if (start && plain) begin
      divisor_q <= {63'd0, plain_divisor};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder_q <= {23'd0, dividend[85:32]};
      low_q       <= dividend[31:0];
      negative_q  <= numerator[77];
      tag_q       <= start_tag;
    end else if (state_q == NEGATE && negative_q) begin
      case (segment_q)
        2'd1: begin
          remainder_q[25:0] <= negate_sum[28:3];
          low_q[31:29]      <= negate_sum[2:0];
        end
        2'd2: begin
          remainder_q[53:26] <= negate_sum[27:0];
        end
        default: begin
          low_q[28:0] <= negate_sum[28:0];
        end
      endcase
    end else if (state_q == STEP) begin
      remainder_q <= fits ? difference : minuend;
      low_q       <= {low_q[30:0], fits};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q     <= IDLE;
      segment_q   <= 2'd0;
      step_q      <= 5'd0;
      carry_q     <= 1'b0;
      too_large_q <= 1'b0;
    end else begin
      case (state_q)
        NEGATE: begin
          carry_q   <= negate_sum[29];
          segment_q <= segment_q + 2'd1;
          if (segment_q == 2'd2) begin
            state_q <= CHECK;
          end
        end
        CHECK: begin
          too_large_q <= fits;
          step_q      <= 5'd0;
          state_q     <= STEP;
        end
        STEP: begin
          step_q <= step_q + 5'd1;
          if (step_q == 5'd31) begin
            state_q <= FINISH;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
      if (start) begin
        state_q   <= NEGATE;
        segment_q <= 2'd0;
        carry_q   <= 1'b1;
      end
    end
  end

  assign ready    = (state_q == IDLE) || (state_q == FINISH);
  assign idle     = (state_q == IDLE);
  assign done     = (state_q == FINISH);
  assign done_tag = tag_q;
  assign quotient = signed_quotient;
  assign overflow = too_large_q | (low_q[31] & ~(negative_q & (low_q[30:0] == 31'd0)));

endmodule
