// Simulation model of fakeram7_256x34. A write replaces the word (the kit's
// model ORs it into the old one), the read port returns the old word during
// a write, and a cycle with ce_in low leaves the output unknown.
module fakeram7_256x34 (
  output reg  [33:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [33:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [33:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 34'bx;
    end
  end

endmodule
