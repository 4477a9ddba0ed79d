// Fit anchor banks

module apl_fit_bank (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        write_enable,
  input  logic        write_bank,
  input  logic [3:0]  write_index,
  input  logic [63:0] write_data,
  input  logic        read_bank,
  input  logic [3:0]  read_index_design,
  input  logic [3:0]  read_index_position,
  output logic [15:0] design_x,
  output logic [15:0] design_y,
  output logic [15:0] position_u,
  output logic [15:0] position_v
);

  logic [31:0] entry_clk;
  logic [31:0] design_q [32];
  logic [31:0] position_q [32];

  // clock each entry only when it is written; the entries have no reset, so the gate stays shut in reset
  for (genvar e = 0; e < 32; e++) begin : g_entry
    apl_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (1'b1),
      .enable      (write_enable && ({write_bank, write_index} == 5'(e))),
      .test_enable (scan_mode),
      .clk_gated   (entry_clk[e])
    );

    logic [31:0] design_entry_q;
    logic [31:0] position_entry_q;

    always_ff @(posedge entry_clk[e]) begin
      design_entry_q   <= write_data[63:32];
      position_entry_q <= write_data[31:0];
    end

    assign design_q[e]   = design_entry_q;
    assign position_q[e] = position_entry_q;
  end

  assign {design_x, design_y}     = design_q[{read_bank, read_index_design}];
  assign {position_u, position_v} = position_q[{read_bank, read_index_position}];

endmodule
