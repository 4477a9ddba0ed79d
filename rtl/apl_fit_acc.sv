// Fit accumulator

module apl_fit_acc #(
  parameter int TAG_WIDTH = 10
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 item_valid,
  input  logic                 item_first,
  input  logic                 item_last,
  input  logic [2:0]           item_shift,
  input  logic [TAG_WIDTH-1:0] item_tag,
  input  logic signed [35:0]   product,
  output logic                 busy,
  output logic                 sum_valid,
  output logic [TAG_WIDTH-1:0] sum_tag,
  output logic [80:0]          sum
);

  logic [80:0]          aligned;
  logic [27:0]          low_next;
  logic [27:0]          middle_next;
  logic [26:0]          high_next;
  logic [26:0]          low_q;
  logic [26:0]          middle_q;
  logic [26:0]          high_q;
  logic [26:0]          low_hold_q;
  logic [26:0]          middle_hold_q;
  logic [53:0]          upper1_q;
  logic [26:0]          upper2_q;
  logic                 carry1_q;
  logic                 carry2_q;
  logic                 valid1_q;
  logic                 valid2_q;
  logic                 first1_q;
  logic                 first2_q;
  logic                 last1_q;
  logic                 last2_q;
  logic [TAG_WIDTH-1:0] tag1_q;
  logic [TAG_WIDTH-1:0] tag2_q;

  // place the product at 17 times the shift code
  always_comb begin
    case (item_shift)
      3'd1:    aligned = {{28{product[35]}}, product, 17'd0};
      3'd2:    aligned = {{11{product[35]}}, product, 34'd0};
      3'd3:    aligned = {product[29:0], 51'd0};
      3'd4:    aligned = {product[12:0], 68'd0};
      default: aligned = {{45{product[35]}}, product};
    endcase
  end

  // add each 27-bit segment one cycle after the one below it
  assign low_next    = {1'b0, item_first ? 27'd0 : low_q} + {1'b0, aligned[26:0]};
  assign middle_next = {1'b0, first1_q ? 27'd0 : middle_q} + {1'b0, upper1_q[26:0]} + {27'd0, carry1_q};
  assign high_next   = (first2_q ? 27'd0 : high_q) + upper2_q + {26'd0, carry2_q};

  always_ff @(posedge clk) begin
    if (item_valid) begin
      low_q <= low_next[26:0];
    end
    if (valid1_q) begin
      middle_q <= middle_next[26:0];
    end
    if (valid2_q) begin
      high_q <= high_next;
    end
    carry1_q <= low_next[27] & item_valid;
    carry2_q <= middle_next[27] & valid1_q;
    upper1_q <= aligned[80:27];
    upper2_q <= upper1_q[53:27];
    first1_q <= item_first;
    first2_q <= first1_q;
    tag1_q   <= item_tag;
    tag2_q   <= tag1_q;
    sum_tag  <= tag2_q;
  end

  // hold the finished lower segments until the top one is done
  always_ff @(posedge clk) begin
    if (valid1_q && last1_q) begin
      low_hold_q <= low_q;
    end
    if (valid2_q && last2_q) begin
      middle_hold_q <= middle_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1_q  <= 1'b0;
      valid2_q  <= 1'b0;
      last1_q   <= 1'b0;
      last2_q   <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      valid1_q  <= item_valid;
      valid2_q  <= valid1_q;
      last1_q   <= item_last & item_valid;
      last2_q   <= last1_q;
      sum_valid <= valid2_q & last2_q;
    end
  end

  assign sum  = {high_q, middle_hold_q, low_hold_q};
  assign busy = valid1_q | valid2_q;

endmodule
