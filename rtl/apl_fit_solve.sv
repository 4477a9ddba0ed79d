// Fit solver

module apl_fit_solve (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic             start,
  input  logic [15:0]      accept_mask,
  input  logic [15:0]      residual_limit,
  output logic [3:0]       design_index,
  output logic [3:0]       position_index,
  input  logic [15:0]      design_x,
  input  logic [15:0]      design_y,
  input  logic [15:0]      position_u,
  input  logic [15:0]      position_v,
  output logic             done,
  output logic [2:0]       status,
  output logic [4:0]       accepted_count,
  output logic [4:0]       used_count,
  output logic [15:0]      used_mask,
  output logic [5:0][31:0] coefficients
);

  // program steps
  localparam logic [4:0] PC_IDLE   = 5'd0;
  localparam logic [4:0] PC_SUMS   = 5'd1;
  localparam logic [4:0] PC_CENTER = 5'd2;
  localparam logic [4:0] PC_DET    = 5'd3;
  localparam logic [4:0] PC_NA     = 5'd4;
  localparam logic [4:0] PC_NB     = 5'd5;
  localparam logic [4:0] PC_WAIT_B = 5'd6;
  localparam logic [4:0] PC_ND     = 5'd7;
  localparam logic [4:0] PC_WAIT_D = 5'd8;
  localparam logic [4:0] PC_NE     = 5'd9;
  localparam logic [4:0] PC_WAIT_E = 5'd10;
  localparam logic [4:0] PC_NC     = 5'd11;
  localparam logic [4:0] PC_WAIT_C = 5'd12;
  localparam logic [4:0] PC_NF     = 5'd13;
  localparam logic [4:0] PC_WAIT_F = 5'd14;
  localparam logic [4:0] PC_RESID  = 5'd15;
  localparam logic [4:0] PC_DRAIN  = 5'd16;
  localparam logic [4:0] PC_DECIDE = 5'd17;
  localparam logic [4:0] PC_DONE   = 5'd18;

  // operand sources
  localparam logic [2:0] SRC_ZERO  = 3'd0;
  localparam logic [2:0] SRC_X     = 3'd1;
  localparam logic [2:0] SRC_Y     = 3'd2;
  localparam logic [2:0] SRC_U     = 3'd3;
  localparam logic [2:0] SRC_V     = 3'd4;
  localparam logic [2:0] SRC_WORD  = 3'd5;
  localparam logic [2:0] SRC_SUM   = 3'd6;
  localparam logic [2:0] SRC_CONST = 3'd7;

  // result destinations
  localparam logic [2:0] DEST_WORD     = 3'd0;
  localparam logic [2:0] DEST_DIVISOR  = 3'd1;
  localparam logic [2:0] DEST_DIVIDEND = 3'd2;
  localparam logic [2:0] DEST_RES_U    = 3'd3;
  localparam logic [2:0] DEST_RES_V    = 3'd4;

  // centered word slots
  localparam logic [2:0] W_XX = 3'd0;
  localparam logic [2:0] W_XY = 3'd1;
  localparam logic [2:0] W_YY = 3'd2;
  localparam logic [2:0] W_XU = 3'd3;
  localparam logic [2:0] W_YU = 3'd4;
  localparam logic [2:0] W_XV = 3'd5;
  localparam logic [2:0] W_YV = 3'd6;

  // plain sums
  localparam logic [1:0] S_X = 2'd0;
  localparam logic [1:0] S_Y = 2'd1;
  localparam logic [1:0] S_U = 2'd2;
  localparam logic [1:0] S_V = 2'd3;

  logic [4:0]        pc_q;
  logic [2:0]        pass_q;
  logic [4:0]        step_q;
  logic [15:0]       remaining_q;
  logic              first_item_q;
  logic              refit_q;
  logic              awaiting_q;
  logic              pending_q;
  logic [2:0]        pending_tag_q;
  logic [4:0]        count_q;
  logic [15:0]       keep_q;
  logic              det_zero_q;
  logic              overflow_q;
  logic [38:0]       word_q [7];
  logic [20:0]       sum_q [4];
  logic [31:0]       coefficient_q [6];

  logic [3:0]        anchor;
  logic [3:0]        anchor_q;
  logic [15:0]       remaining_next;
  logic              dropped;
  logic              issue;
  logic              item_first;
  logic              item_last;
  logic [2:0]        item_shift;
  logic [2:0]        item_dest;
  logic [2:0]        item_slot;
  logic [2:0]        a_source;
  logic [2:0]        a_slot;
  logic [1:0]        a_limb;
  logic              a_coefficient;
  logic [2:0]        b_source;
  logic [2:0]        b_slot;
  logic [1:0]        b_limb;
  logic              b_negate;
  logic [1:0]        row_limb;
  logic [1:0]        column_limb;
  logic [2:0]        word_p;
  logic [2:0]        word_q_slot;
  logic [2:0]        word_r;
  logic [2:0]        word_s;
  logic [4:0]        pair_step;
  logic [17:0]       a_value;
  logic [17:0]       b_register;
  logic [17:0]       b_value;
  logic [2:0]        status_now;

  logic signed [17:0] a_q;
  logic signed [17:0] b_q;
  logic               valid0_q;
  logic               valid1_q;
  logic               valid2_q;
  logic               first0_q;
  logic               first1_q;
  logic               first2_q;
  logic               last0_q;
  logic               last1_q;
  logic               last2_q;
  logic [2:0]         shift0_q;
  logic [2:0]         shift1_q;
  logic [2:0]         shift2_q;
  logic [9:0]         tag0_q;
  logic [9:0]         tag1_q;
  logic [9:0]         tag2_q;
  logic signed [35:0] product;
  logic               acc_busy;
  logic               sum_valid;
  logic [9:0]         sum_tag;
  logic [80:0]        sum;
  logic [2:0]         sum_dest;
  logic [2:0]         sum_slot;
  logic [3:0]         sum_index;
  logic               unused_sum;

  logic               dividend_ready;
  logic [2:0]         dividend_tag;
  logic               divider_start;
  logic               divider_ready;
  logic               divider_idle;
  logic               divider_done;
  logic [2:0]         divider_tag;
  logic [31:0]        divider_quotient;
  logic               divider_overflow;
  logic               residual_busy;
  logic               drop_valid;
  logic [3:0]         drop_index;
  logic               drop;

  // limb of a centered word: two unsigned 17-bit limbs and a signed top
  function automatic logic [17:0] word_limb(input logic [38:0] word, input logic [1:0] limb);
    case (limb)
      2'd1:    word_limb = {1'b0, word[33:17]};
      2'd2:    word_limb = {{13{word[38]}}, word[38:34]};
      default: word_limb = {1'b0, word[16:0]};
    endcase
  endfunction

  // limb of a plain sum
  function automatic logic [17:0] sum_limb(input logic [20:0] value, input logic limb);
    sum_limb = limb ? {{14{value[20]}}, value[20:17]} : {1'b0, value[16:0]};
  endfunction

  // limb of a coefficient
  function automatic logic [17:0] coefficient_limb(input logic [31:0] value, input logic limb);
    coefficient_limb = limb ? {{3{value[31]}}, value[31:17]} : {1'b0, value[16:0]};
  endfunction

  // lowest anchor of a mask
  function automatic logic [3:0] lowest(input logic [15:0] mask);
    lowest = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (mask[i]) begin
        lowest = 4'(i);
      end
    end
  endfunction

  // keep the lowest remaining anchor in a register, off the bank read path
  assign anchor         = anchor_q;
  assign remaining_next = remaining_q & (remaining_q - 16'd1);
  assign dropped        = refit_q & ~keep_q[anchor];

  // pick the words of P Q - R S for the determinant and numerators
  always_comb begin
    case (pc_q)
      PC_NA: begin
        word_p      = W_XU;
        word_q_slot = W_YY;
        word_r      = W_YU;
        word_s      = W_XY;
      end
      PC_NB: begin
        word_p      = W_YU;
        word_q_slot = W_XX;
        word_r      = W_XU;
        word_s      = W_XY;
      end
      PC_ND: begin
        word_p      = W_XV;
        word_q_slot = W_YY;
        word_r      = W_YV;
        word_s      = W_XY;
      end
      PC_NE: begin
        word_p      = W_YV;
        word_q_slot = W_XX;
        word_r      = W_XV;
        word_s      = W_XY;
      end
      default: begin
        word_p      = W_XX;
        word_q_slot = W_YY;
        word_r      = W_XY;
        word_s      = W_XY;
      end
    endcase
  end

  // split a step of a nine-product pair into its two limbs
  assign pair_step = (step_q >= 5'd9) ? step_q - 5'd9 : step_q;

  always_comb begin
    case (pair_step)
      5'd0, 5'd1, 5'd2: row_limb = 2'd0;
      5'd3, 5'd4, 5'd5: row_limb = 2'd1;
      default:          row_limb = 2'd2;
    endcase
    case (pair_step)
      5'd0, 5'd3, 5'd6: column_limb = 2'd0;
      5'd1, 5'd4, 5'd7: column_limb = 2'd1;
      default:          column_limb = 2'd2;
    endcase
  end

  // describe the product issued in this cycle
  always_comb begin
    issue         = 1'b0;
    item_first    = 1'b0;
    item_last     = 1'b0;
    item_shift    = 3'd0;
    item_dest     = DEST_WORD;
    item_slot     = 3'd0;
    a_source      = SRC_ZERO;
    a_slot        = 3'd0;
    a_limb        = 2'd0;
    a_coefficient = 1'b0;
    b_source      = SRC_CONST;
    b_slot        = 3'd0;
    b_limb        = 2'd0;
    b_negate      = 1'b0;
    case (pc_q)
      PC_SUMS: begin
        issue      = 1'b1;
        item_first = first_item_q;
        item_last  = (remaining_next == 16'd0);
        item_slot  = pass_q;
        case (pass_q)
          W_XX: begin
            a_source = SRC_X;
            b_source = SRC_X;
          end
          W_XY: begin
            a_source = SRC_X;
            b_source = SRC_Y;
          end
          W_YY: begin
            a_source = SRC_Y;
            b_source = SRC_Y;
          end
          W_XU: begin
            a_source = SRC_X;
            b_source = SRC_U;
          end
          W_YU: begin
            a_source = SRC_Y;
            b_source = SRC_U;
          end
          W_XV: begin
            a_source = SRC_X;
            b_source = SRC_V;
          end
          default: begin
            a_source = SRC_Y;
            b_source = SRC_V;
          end
        endcase
      end
      PC_CENTER: begin
        issue      = 1'b1;
        item_first = (step_q == 5'd0);
        item_last  = (step_q == 5'd6);
        item_slot  = pass_q;
        if (step_q < 5'd3) begin
          a_source   = SRC_CONST;
          b_source   = SRC_WORD;
          b_slot     = pass_q;
          b_limb     = step_q[1:0];
          item_shift = step_q[2:0];
        end else begin
          a_source   = SRC_SUM;
          b_source   = SRC_SUM;
          b_negate   = 1'b1;
          a_limb     = {1'b0, step_q[1] ^ step_q[0]};
          b_limb     = {1'b0, ~step_q[0]};
          item_shift = {2'd0, a_limb[0]} + {2'd0, b_limb[0]};
          a_slot     = (pass_q == W_YY || pass_q == W_YU || pass_q == W_YV) ? {1'b0, S_Y} : {1'b0, S_X};
          case (pass_q)
            W_XX:       b_slot = {1'b0, S_X};
            W_XY, W_YY: b_slot = {1'b0, S_Y};
            W_XU, W_YU: b_slot = {1'b0, S_U};
            default:    b_slot = {1'b0, S_V};
          endcase
        end
      end
      PC_DET, PC_NA, PC_NB, PC_ND, PC_NE: begin
        issue      = 1'b1;
        item_first = (step_q == 5'd0);
        item_last  = (step_q == 5'd17);
        item_dest  = (pc_q == PC_DET) ? DEST_DIVISOR : DEST_DIVIDEND;
        case (pc_q)
          PC_NB:   item_slot = 3'd1;
          PC_ND:   item_slot = 3'd3;
          PC_NE:   item_slot = 3'd4;
          default: item_slot = 3'd0;
        endcase
        a_source   = SRC_WORD;
        b_source   = SRC_WORD;
        a_limb     = row_limb;
        b_limb     = column_limb;
        item_shift = {1'b0, row_limb} + {1'b0, column_limb};
        if (step_q < 5'd9) begin
          a_slot = word_p;
          b_slot = word_q_slot;
        end else begin
          a_slot   = word_r;
          b_slot   = word_s;
          b_negate = 1'b1;
        end
      end
      PC_NC, PC_NF: begin
        issue      = 1'b1;
        item_first = (step_q == 5'd0);
        item_last  = (step_q == 5'd9);
        item_dest  = DEST_DIVIDEND;
        item_slot  = (pc_q == PC_NC) ? 3'd2 : 3'd5;
        if (step_q < 5'd2) begin
          a_source   = SRC_SUM;
          a_slot     = (pc_q == PC_NC) ? {1'b0, S_U} : {1'b0, S_V};
          a_limb     = {1'b0, step_q[0]};
          b_source   = SRC_CONST;
          item_shift = {2'd0, step_q[0]};
        end else begin
          a_source      = SRC_WORD;
          a_coefficient = 1'b1;
          b_source      = SRC_SUM;
          b_negate      = 1'b1;
          if (step_q < 5'd6) begin
            a_slot = (pc_q == PC_NC) ? 3'd0 : 3'd3;
            b_slot = {1'b0, S_X};
          end else begin
            a_slot = (pc_q == PC_NC) ? 3'd1 : 3'd4;
            b_slot = {1'b0, S_Y};
          end
          a_limb     = {1'b0, step_q[3] | (step_q[2] & ~step_q[1])};
          b_limb     = {1'b0, step_q[0]};
          item_shift = {2'd0, a_limb[0]} + {2'd0, b_limb[0]};
        end
      end
      PC_RESID: begin
        issue         = 1'b1;
        item_first    = (step_q[1:0] == 2'd0);
        item_last     = (step_q[1:0] == 2'd3);
        item_dest     = step_q[2] ? DEST_RES_V : DEST_RES_U;
        a_source      = SRC_WORD;
        a_coefficient = 1'b1;
        case (step_q[2:1])
          2'd1:    a_slot = 3'd1;
          2'd2:    a_slot = 3'd3;
          2'd3:    a_slot = 3'd4;
          default: a_slot = 3'd0;
        endcase
        a_limb        = {1'b0, step_q[0]};
        b_source      = step_q[1] ? SRC_Y : SRC_X;
        item_shift    = {2'd0, step_q[0]};
      end
      default: begin
        issue = 1'b0;
      end
    endcase
  end

  // select the operands
  always_comb begin
    case (a_source)
      SRC_X:     a_value = {{2{design_x[15]}}, design_x};
      SRC_Y:     a_value = {{2{design_y[15]}}, design_y};
      SRC_WORD:  a_value = a_coefficient ? coefficient_limb(coefficient_q[a_slot], a_limb[0]) : word_limb(word_q[a_slot], a_limb);
      SRC_SUM:   a_value = sum_limb(sum_q[a_slot[1:0]], a_limb[0]);
      SRC_CONST: a_value = {13'd0, count_q};
      default:   a_value = 18'd0;
    endcase
    if (pc_q == PC_SUMS && dropped) begin
      a_value = 18'd0;
    end
    b_register = (b_source == SRC_WORD) ? word_limb(word_q[b_slot], b_limb) : sum_limb(sum_q[b_slot[1:0]], b_limb[0]);
    case (b_source)
      SRC_X:     b_value = {{2{design_x[15]}}, design_x};
      SRC_Y:     b_value = {{2{design_y[15]}}, design_y};
      SRC_U:     b_value = {2'd0, position_u};
      SRC_V:     b_value = {2'd0, position_v};
      SRC_CONST: b_value = 18'd256;
      default:   b_value = b_negate ? 18'd0 - b_register : b_register;
    endcase
  end

  // register the operands and the product's control
  always_ff @(posedge clk) begin
    a_q      <= a_value;
    b_q      <= b_value;
    first0_q <= item_first;
    first1_q <= first0_q;
    first2_q <= first1_q;
    last0_q  <= item_last;
    last1_q  <= last0_q;
    last2_q  <= last1_q;
    shift0_q <= item_shift;
    shift1_q <= shift0_q;
    shift2_q <= shift1_q;
    tag0_q   <= {item_dest, item_slot, anchor};
    tag1_q   <= tag0_q;
    tag2_q   <= tag1_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid0_q <= 1'b0;
      valid1_q <= 1'b0;
      valid2_q <= 1'b0;
    end else begin
      valid0_q <= issue;
      valid1_q <= valid0_q;
      valid2_q <= valid1_q;
    end
  end

  apl_fit_mul u_mul (
    .clk     (clk),
    .a       (a_q),
    .b       (b_q),
    .product (product)
  );

  apl_fit_acc #(
    .TAG_WIDTH (10)
  ) u_acc (
    .clk        (clk),
    .rst_n      (rst_n),
    .item_valid (valid2_q),
    .item_first (first2_q),
    .item_last  (last2_q),
    .item_shift (shift2_q),
    .item_tag   (tag2_q),
    .product    (product),
    .busy       (acc_busy),
    .sum_valid  (sum_valid),
    .sum_tag    (sum_tag),
    .sum        (sum)
  );

  assign sum_dest  = sum_tag[9:7];
  assign sum_slot  = sum_tag[6:4];
  assign sum_index = sum_tag[3:0];

  assign unused_sum = ^sum[80:78];

  // keep the centered words, clocked only as one is written
  logic word_write;
  logic word_clock;

  assign word_write = sum_valid && sum_dest == DEST_WORD;

  apl_clock_gate u_word_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (word_write),
    .test_enable (scan_mode),
    .clk_gated   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    if (word_write) begin
      word_q[sum_slot] <= sum[38:0];
    end
  end

  // hand numerators to the divider as it frees up
  assign dividend_ready = pending_q | (sum_valid & (sum_dest == DEST_DIVIDEND));
  assign dividend_tag   = pending_q ? pending_tag_q : sum_slot;
  assign divider_start  = dividend_ready & divider_ready;

  apl_fit_div u_div (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .load_divisor  (sum_valid && sum_dest == DEST_DIVISOR),
    .divisor       (sum[75:0]),
    .start         (divider_start),
    .plain         (dividend_tag == 3'd2 || dividend_tag == 3'd5),
    .start_tag     (dividend_tag),
    .numerator     (sum[77:0]),
    .plain_divisor ({count_q, 8'd0}),
    .ready         (divider_ready),
    .idle          (divider_idle),
    .done          (divider_done),
    .done_tag      (divider_tag),
    .quotient      (divider_quotient),
    .overflow      (divider_overflow)
  );

  always_ff @(posedge clk) begin
    if (sum_valid && sum_dest == DEST_DIVIDEND) begin
      pending_tag_q <= sum_slot;
    end
  end

  // keep the coefficients, clocked only as the divider delivers one
  logic coefficient_clock;

  apl_clock_gate u_coefficient_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (divider_done),
    .test_enable (scan_mode),
    .clk_gated   (coefficient_clock)
  );

  always_ff @(posedge coefficient_clock) begin
    if (divider_done) begin
      coefficient_q[divider_tag] <= divider_quotient;
    end
  end

  // test each anchor against the first map
  apl_fit_residual u_residual (
    .clk         (clk),
    .rst_n       (rst_n),
    .term_valid  (sum_valid && (sum_dest == DEST_RES_U || sum_dest == DEST_RES_V)),
    .term_axis_v (sum_dest == DEST_RES_V),
    .term_index  (sum_index),
    .term        (sum[55:8]),
    .position    ((sum_dest == DEST_RES_V) ? position_v : position_u),
    .offset_u    (coefficient_q[2]),
    .offset_v    (coefficient_q[5]),
    .limit       (residual_limit),
    .busy        (residual_busy),
    .drop_valid  (drop_valid),
    .drop_index  (drop_index),
    .drop        (drop)
  );

  assign design_index   = anchor;
  assign position_index = (sum_valid && (sum_dest == DEST_RES_U || sum_dest == DEST_RES_V)) ? sum_index : anchor;

  always_comb begin
    if (count_q < 5'd3) begin
      status_now = refit_q ? 3'd3 : 3'd1;
    end else if (det_zero_q) begin
      status_now = refit_q ? 3'd4 : 3'd2;
    end else if (overflow_q) begin
      status_now = 3'd5;
    end else begin
      status_now = 3'd0;
    end
  end

  // accumulate the plain sums as the first passes run, clocked only in the steps that change them
  logic sums_clear;
  logic sums_clock;

  assign sums_clear = ((pc_q == PC_IDLE || pc_q == PC_DONE) && start) || pc_q == PC_DECIDE;

  apl_clock_gate u_sums_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (sums_clear || (pc_q == PC_SUMS && !dropped)),
    .test_enable (scan_mode),
    .clk_gated   (sums_clock)
  );

  always_ff @(posedge sums_clock) begin
    if ((pc_q == PC_IDLE || pc_q == PC_DONE) && start) begin
      for (int i = 0; i < 4; i++) begin
        sum_q[i] <= 21'd0;
      end
    end else if (pc_q == PC_DECIDE) begin
      for (int i = 0; i < 4; i++) begin
        sum_q[i] <= 21'd0;
      end
    end else if (pc_q == PC_SUMS && !dropped) begin
      case (pass_q)
        W_XX: sum_q[S_X] <= sum_q[S_X] + {{5{design_x[15]}}, design_x};
        W_YY: sum_q[S_Y] <= sum_q[S_Y] + {{5{design_y[15]}}, design_y};
        W_XU: sum_q[S_U] <= sum_q[S_U] + {5'd0, position_u};
        W_XV: sum_q[S_V] <= sum_q[S_V] + {5'd0, position_v};
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid && sum_dest == DEST_DIVISOR) begin
      det_zero_q <= (sum[75:0] == 76'd0);
    end
  end

  // step through the program
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pc_q           <= PC_IDLE;
      pass_q         <= 3'd0;
      step_q         <= 5'd0;
      remaining_q    <= 16'd0;
      anchor_q       <= 4'd0;
      first_item_q   <= 1'b0;
      refit_q        <= 1'b0;
      awaiting_q     <= 1'b0;
      pending_q      <= 1'b0;
      count_q        <= 5'd0;
      keep_q         <= 16'd0;
      overflow_q     <= 1'b0;
      status         <= 3'd0;
      accepted_count <= 5'd0;
      used_count     <= 5'd0;
      used_mask      <= 16'd0;
    end else begin
      pending_q <= dividend_ready & ~divider_ready;
      if (divider_start) begin
        awaiting_q <= 1'b0;
      end
      if (issue && item_last && item_dest == DEST_DIVIDEND) begin
        awaiting_q <= 1'b1;
      end
      if (divider_done && divider_overflow) begin
        overflow_q <= 1'b1;
      end
      if (drop_valid && drop) begin
        keep_q[drop_index] <= 1'b0;
      end
      if (pc_q == PC_SUMS && pass_q == W_XX && !dropped) begin
        count_q <= count_q + 5'd1;
      end

      case (pc_q)
        PC_IDLE, PC_DONE: begin
          if (start) begin
            pass_q       <= 3'd0;
            step_q       <= 5'd0;
            remaining_q  <= accept_mask;
            anchor_q     <= lowest(accept_mask);
            first_item_q <= 1'b1;
            refit_q      <= 1'b0;
            count_q      <= 5'd0;
            keep_q       <= accept_mask;
            overflow_q   <= 1'b0;
            pc_q         <= (accept_mask == 16'd0) ? PC_CENTER : PC_SUMS;
          end
        end
        PC_SUMS: begin
          remaining_q  <= remaining_next;
          anchor_q     <= lowest(remaining_next);
          first_item_q <= 1'b0;
          if (remaining_next == 16'd0) begin
            remaining_q  <= accept_mask;
            anchor_q     <= lowest(accept_mask);
            first_item_q <= 1'b1;
            pass_q       <= pass_q + 3'd1;
            if (pass_q == W_YV) begin
              pass_q <= 3'd0;
              step_q <= 5'd0;
              pc_q   <= PC_CENTER;
            end
          end
        end
        PC_CENTER: begin
          step_q <= step_q + 5'd1;
          if (step_q == 5'd6) begin
            step_q <= 5'd0;
            pass_q <= pass_q + 3'd1;
            if (pass_q == W_YV) begin
              pc_q <= PC_DET;
            end
          end
        end
        PC_DET, PC_NA, PC_ND, PC_NE: begin
          step_q <= step_q + 5'd1;
          if (step_q == 5'd17) begin
            step_q <= 5'd0;
            pc_q   <= pc_q + 5'd1;
          end
        end
        PC_NB: begin
          step_q <= step_q + 5'd1;
          if (step_q == 5'd17) begin
            step_q <= 5'd0;
            pc_q   <= PC_WAIT_B;
          end
        end
        PC_NC, PC_NF: begin
          step_q <= step_q + 5'd1;
          if (step_q == 5'd9) begin
            step_q <= 5'd0;
            pc_q   <= pc_q + 5'd1;
          end
        end
        PC_WAIT_B, PC_WAIT_D, PC_WAIT_E, PC_WAIT_C: begin
          if (!awaiting_q) begin
            pc_q <= pc_q + 5'd1;
          end
        end
        PC_WAIT_F: begin
          if (!awaiting_q && divider_idle) begin
            remaining_q <= accept_mask;
            anchor_q    <= lowest(accept_mask);
            if (refit_q) begin
              pc_q <= PC_DECIDE;
            end else if (accept_mask == 16'd0) begin
              pc_q <= PC_DRAIN;
            end else begin
              pc_q <= PC_RESID;
            end
          end
        end
        PC_RESID: begin
          step_q <= step_q + 5'd1;
          if (step_q == 5'd7) begin
            step_q      <= 5'd0;
            remaining_q <= remaining_next;
            anchor_q    <= lowest(remaining_next);
            if (remaining_next == 16'd0) begin
              pc_q <= PC_DRAIN;
            end
          end
        end
        PC_DRAIN: begin
          step_q <= step_q + 5'd1;
          if (step_q == 5'd11) begin
            step_q <= 5'd0;
            pc_q   <= PC_DECIDE;
          end
        end
        PC_DECIDE: begin
          if (!refit_q) begin
            accepted_count <= count_q;
          end
          if (!refit_q && status_now == 3'd0 && keep_q != accept_mask) begin
            pass_q       <= 3'd0;
            step_q       <= 5'd0;
            remaining_q  <= accept_mask;
            anchor_q     <= lowest(accept_mask);
            first_item_q <= 1'b1;
            refit_q      <= 1'b1;
            count_q      <= 5'd0;
            overflow_q   <= 1'b0;
            pc_q         <= PC_SUMS;
          end else begin
            status     <= status_now;
            used_count <= count_q;
            used_mask  <= refit_q ? keep_q : accept_mask;
            pc_q       <= PC_DONE;
          end
        end
        default: begin
          pc_q <= PC_IDLE;
        end
      endcase
    end
  end

  // check that the fixed drain covers the residual pipeline
  always_ff @(posedge clk) begin
    if (pc_q == PC_DECIDE) begin
      assert (!acc_busy && !residual_busy);
    end
  end

  assign done = (pc_q == PC_DONE);

  for (genvar k = 0; k < 6; k++) begin : g_coefficient
    assign coefficients[k] = coefficient_q[k];
  end

endmodule
