// Eviction row merge of one bank column. Banks drive zeros unless granted, so
// the spine ORs the rows of the column and the chain from its west into the
// chain that runs east to egress.
module ere_row_merge
  import ere_pkg::*;
#(
  parameter int WAYS = 3
) (
  input  logic [WAYS-1:0][KEY_BITS-1:0] row_key,
  input  logic [WAYS-1:0][SUM_BITS-1:0] row_sum,
  output logic [KEY_BITS-1:0]           merged_key,
  output logic [SUM_BITS-1:0]           merged_sum
);

  always_comb begin
    merged_key = '0;
    merged_sum = '0;
    for (int way = 0; way < WAYS; way++) begin
      merged_key = merged_key | row_key[way];
      merged_sum = merged_sum | row_sum[way];
    end
  end

endmodule
