// Eviction buffer. Rows enter at stage A1 in eviction order and each one is
// announced by a pulse on evt_avail. A grant, registered at the pin, loads the
// oldest row into the output register at the next edge and frees its entry;
// the output register holds zeros in every other cycle, so the rows of all
// banks can meet in an OR chain.
module ere_bank_evict
  import ere_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                push,
  input  logic [KEY_BITS-1:0] push_key,
  input  logic [SUM_BITS-1:0] push_sum,

  input  logic                evt_grant,
  output logic                evt_avail,
  output logic [KEY_BITS-1:0] evt_key,
  output logic [SUM_BITS-1:0] evt_sum,

  output logic [2:0]          count,
  output logic                drained
);

  logic [KEY_BITS-1:0] entry_key [EVICT_DEPTH];
  logic [SUM_BITS-1:0] entry_sum [EVICT_DEPTH];

  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic       grant;
  logic       out_valid;
  logic       pop;

  assign pop = grant & (count != 3'd0);

  // Entries
  for (genvar e = 0; e < EVICT_DEPTH; e++) begin : gen_entry
    always_ff @(posedge clk) begin
      if (push & (write_pointer == 3'(e))) begin
        entry_key[e] <= push_key;
        entry_sum[e] <= push_sum;
      end
    end
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 3'd0;
      evt_avail <= 1'b0;
      grant <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 3'(EVICT_DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 3'(EVICT_DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
      evt_avail <= push;
      grant <= evt_grant;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      evt_key <= '0;
      evt_sum <= '0;
    end else if (grant | out_valid) begin
      out_valid <= pop;
      evt_key <= pop ? entry_key[read_pointer] : '0;
      evt_sum <= pop ? entry_sum[read_pointer] : '0;
    end
  end

  assign drained = (count == 3'd0) & !out_valid;

  // Checks, in simulation only, while the bank enables them
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n & ere_bank.checks_on) begin
      evict_overflow: assert (!(push & !pop & (count == 3'(EVICT_DEPTH))));
      evict_empty_grant: assert (!(grant & (count == 3'd0)));
    end
  end
`endif

endmodule
