// Reset synchronizer: assertion and release both follow the port by two
// edges, so the output is an ordinary register output of its clock domain.
// In scan shift the port drives rst_out_n directly, so the tester controls
// reset while these two flops stay out of the chains. Another clock domain
// takes rst_sync_n, which scan never bypasses, so its crossing always starts
// at a register of this clock.
module ere_reset_sync (
  input  logic clk,
  input  logic scan_en,
  input  logic rst_in_n,
  output logic rst_out_n,
  output logic rst_sync_n
);

  logic first;
  logic second;

  always_ff @(posedge clk) begin
    first <= rst_in_n;
    second <= first;
  end

  assign rst_out_n = scan_en ? rst_in_n : second;
  assign rst_sync_n = second;

endmodule
