// Timing harness: the bank's stage C registers in front of the lane
module lane_timing_top (
  input  logic        clk,
  input  logic        c_valid_next,
  input  logic [1:0]  c_operand_sel_next,
  input  logic [31:0] c_sram_sum_next,
  input  logic [15:0] c_grad_next,
  output logic [31:0] a3_sum,
  output logic        a3_valid,
  output logic [31:0] w_sum
);

  logic        c_valid;
  logic [1:0]  c_operand_sel;
  logic [31:0] c_sram_sum;
  logic [15:0] c_grad;

  always_ff @(posedge clk) begin
    c_valid <= c_valid_next;
    c_operand_sel <= c_operand_sel_next;
    c_sram_sum <= c_sram_sum_next;
    c_grad <= c_grad_next;
  end

  ere_bank_lane lane (
    .clk(clk),
    .c_valid(c_valid),
    .c_operand_sel(c_operand_sel),
    .c_sram_sum(c_sram_sum),
    .c_grad(c_grad),
    .a3_sum(a3_sum),
    .a3_valid(a3_valid),
    .w_sum(w_sum)
  );

endmodule
