// Egress: a round-robin arbiter that counts ready rows per bank and grants
// one bank per cycle while it can reserve a staging entry, the six-entry
// staging queue fed by the merged eviction row three edges after the
// grant, the owner-map lookup as a row enters, and the output register that
// sends while the link holds a credit. Only the credit count and the credit
// input register are on the link reset, and everything else is on the core
// reset.
module ere_egress
  import ere_pkg::*;
#(
  parameter int BANKS = 8,
  parameter int EGRESS_CREDITS = 16
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  link_rst_n,

  // Banks
  input  logic [BANKS-1:0]                      evt_avail,
  output logic [BANKS-1:0]                      evt_grant,
  input  logic [KEY_BITS-1:0]                   row_key,
  input  logic [SUM_BITS-1:0]                   row_sum,

  // Owner map
  input  logic [63:0][2:0]                      owner_map,
  input  logic [4:0]                            owner_shift,

  // Port
  output logic                                  eg_valid,
  output logic [KEY_BITS-1:0]                   eg_key,
  output logic [SUM_BITS-1:0]                   eg_sum,
  output logic [2:0]                            eg_pkg,
  input  logic                                  eg_credit,

  // Status
  output logic [5:0]                            credit_count,
  output logic                                  empty
);

  localparam int DEPTH = STAGING_DEPTH;

  // Arbiter
  logic [BANKS-1:0][2:0]     rows_q;
  logic [BANKS-1:0]          request;
  logic [BANKS-1:0]          upper;
  logic [2:0]                last_q;
  logic [2:0]                pick;
  logic                      pick_found;
  logic                      space;
  logic [BANKS-1:0]          grant_next;
  logic [BANKS-1:0]          grant_q;
  logic                      flight1_q;
  logic                      flight2_q;

  // Staging queue
  logic [2:0]                read_ptr_q;
  logic [2:0]                write_ptr_q;
  logic [2:0]                count_q;
  logic [KEY_BITS-1:0]       key_q [DEPTH];
  logic [SUM_BITS-1:0]       sum_q [DEPTH];
  logic [2:0]                pkg_q [DEPTH];
  logic                      write;
  logic                      pop;
  logic [KEY_BITS-1:0]       owner_index;
  logic [2:0]                row_pkg;

  // Output and link
  logic                      valid_q;
  logic                      port_valid;
  logic                      free;
  logic                      credit_in_q;
  logic [5:0]                credit_q;
  logic [6:0]                available;

  // Row counts and requests
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      request[b] = rows_q[b] != 3'd0;
      upper[b] = request[b] && 3'(b) > last_q;
    end
  end

  // Round robin from the bank after the last grant
  always_comb begin
    pick = '0;
    pick_found = 1'b0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (request[b]) begin
        pick = 3'(b);
        pick_found = 1'b1;
      end
    end
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (upper[b]) begin
        pick = 3'(b);
      end
    end
  end

  // A grant reserves a staging entry. The rows in the queue, the rows still
  // on their way and this one must fit after the pop of this cycle.
  assign space = {1'b0, count_q} + {3'b0, |grant_q} + {3'b0, flight1_q} + {3'b0, flight2_q} + 4'd1
                 <= 4'(DEPTH) + {3'b0, pop};

  always_comb begin
    grant_next = '0;
    if (pick_found && space) begin
      grant_next[pick] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_q <= '0;
      last_q <= 3'(BANKS - 1);
      grant_q <= '0;
      flight1_q <= 1'b0;
      flight2_q <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        rows_q[b] <= rows_q[b] + {2'b0, evt_avail[b]} - {2'b0, grant_next[b]};
      end
      if (pick_found && space) begin
        last_q <= pick;
      end
      grant_q <= grant_next;
      flight1_q <= |grant_q;
      flight2_q <= flight1_q;
    end
  end

  assign evt_grant = grant_q;

  // Owner map lookup as the row enters
  assign owner_index = row_key >> owner_shift;
  assign row_pkg = owner_map[owner_index[5:0]];

  // Staging queue
  assign write = flight2_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr_q <= '0;
      write_ptr_q <= '0;
      count_q <= '0;
    end else begin
      if (write) begin
        write_ptr_q <= write_ptr_q == 3'(DEPTH - 1) ? 3'd0 : write_ptr_q + 3'd1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q == 3'(DEPTH - 1) ? 3'd0 : read_ptr_q + 3'd1;
      end
      count_q <= count_q + {2'b0, write} - {2'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (write && write_ptr_q == 3'(e)) begin
        key_q[e] <= row_key;
        sum_q[e] <= row_sum;
        pkg_q[e] <= row_pkg;
      end
    end
  end

  // Output register. A beat held while the link is in reset stays in the
  // register and goes out when the link returns, so no row is lost.
  assign port_valid = valid_q && rst_n && link_rst_n;
  assign free = !valid_q || port_valid;
  assign available = {1'b0, credit_q} + {6'b0, credit_in_q} - {6'b0, port_valid};
  assign pop = free && count_q != 3'd0 && available != 7'd0 && link_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (free) begin
      valid_q <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      eg_key <= key_q[read_ptr_q];
      eg_sum <= sum_q[read_ptr_q];
      eg_pkg <= pkg_q[read_ptr_q];
    end
  end

  assign eg_valid = port_valid;

  // Link credits. A credit is spent when the port shows a beat, so a reset
  // that closes the port never spends one.
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      credit_in_q <= 1'b0;
      credit_q <= 6'(EGRESS_CREDITS);
    end else begin
      credit_in_q <= eg_credit;
      credit_q <= credit_q + {5'b0, credit_in_q} - {5'b0, port_valid};
    end
  end

  assign credit_count = credit_q;

  assign empty = rows_q == '0 && grant_q == '0 && !flight1_q && !flight2_q && count_q == 3'd0 && !valid_q;

endmodule
