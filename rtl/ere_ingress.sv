// One ingress stream: input register, H3 hash to bank and bucket, and a
// four-entry queue of hashed updates, each with the stamp of the edge that
// accepted it. Ready is a flop, set only when the queue can hold every update
// that may still arrive before the following decision, counting the head that
// leaves in this cycle, so a stream whose head leaves every cycle never stalls.
module ere_ingress
  import ere_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              rst_n,

  // Port
  input  logic                                              in_valid,
  output logic                                              in_ready,
  input  logic [KEY_BITS-1:0]                               in_key,
  input  logic [GRAD_BITS-1:0]                              in_grad,

  // Control
  input  logic                                              open,
  input  logic                                              other_aged,
  input  logic [STAMP_BITS-1:0]                             cycle,
  input  logic [3:0]                                        active_count,
  input  logic [7:0][2:0]                                   rank_bank,

  // Queue to the distributor
  input  logic                                              pop,
  output logic                                              head_valid,
  output logic [2:0]                                        head_bank,
  output logic [STAMP_BITS-1:0]                             head_stamp,
  output logic [KEY_BITS-1:0]                               head_key,
  output logic [BUCKET_BITS-1:0]                            head_bucket,
  output logic [GRAD_BITS-1:0]                              head_grad,
  output logic [STREAM_QUEUE_DEPTH-1:0]                     behind_valid,
  output logic [STREAM_QUEUE_DEPTH-1:0][2:0]                behind_bank,
  output logic [STREAM_QUEUE_DEPTH-1:0][STAMP_BITS-1:0]     behind_stamp,

  // Status
  output logic                                              aged,
  output logic                                              empty
);

  localparam int DEPTH = STREAM_QUEUE_DEPTH;

  logic                      ready_q;
  logic                      accept;
  logic                      input_valid_q;
  logic [KEY_BITS-1:0]       input_key_q;
  logic [GRAD_BITS-1:0]      input_grad_q;

  logic [23:0]               hash;
  logic [19:0]               product;
  logic [2:0]                rank;
  logic [2:0]                bank;

  logic [1:0]                read_ptr_q;
  logic [1:0]                write_ptr_q;
  logic [2:0]                count_q;
  logic [DEPTH-1:0]          valid_q;
  logic [DEPTH-1:0]          aged_q;
  logic [DEPTH-1:0]          aged_now;
  logic [KEY_BITS-1:0]       key_q [DEPTH];
  logic [BUCKET_BITS-1:0]    bucket_q [DEPTH];
  logic [GRAD_BITS-1:0]      grad_q [DEPTH];
  logic [2:0]                bank_q [DEPTH];
  logic [STAMP_BITS-1:0]     stamp_q [DEPTH];

  logic                      write;
  logic [3:0]                fill;
  logic                      ready_next;

  // Input register
  assign in_ready = ready_q & rst_n;
  assign accept = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      input_key_q <= in_key;
      input_grad_q <= in_grad;
    end
  end

  // Hash and bank selection
  assign hash = key_hash(input_key_q);
  assign product = hash[15:0] * active_count;
  assign rank = product[18:16];
  assign bank = rank_bank[rank];

  // Stream queue
  assign write = input_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr_q <= '0;
      write_ptr_q <= '0;
      count_q <= '0;
      valid_q <= '0;
      aged_q <= '0;
    end else begin
      if (write) begin
        write_ptr_q <= write_ptr_q + 2'd1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 2'd1;
      end
      count_q <= count_q + {2'b0, write} - {2'b0, pop};
      for (int e = 0; e < DEPTH; e++) begin
        if (write && write_ptr_q == 2'(e)) begin
          valid_q[e] <= 1'b1;
          aged_q[e] <= 1'b0;
        end else if (pop && read_ptr_q == 2'(e)) begin
          valid_q[e] <= 1'b0;
          aged_q[e] <= 1'b0;
        end else begin
          aged_q[e] <= aged_now[e];
        end
      end
    end
  end

  // The stamp is the cycle count of the accepting edge.
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (write && write_ptr_q == 2'(e)) begin
        key_q[e] <= input_key_q;
        bucket_q[e] <= hash[23:16];
        grad_q[e] <= input_grad_q;
        bank_q[e] <= bank;
        stamp_q[e] <= cycle;
      end
    end
  end

  // Head and the entries behind it
  assign head_valid = valid_q[read_ptr_q];
  assign head_bank = bank_q[read_ptr_q];
  assign head_stamp = stamp_q[read_ptr_q];
  assign head_key = key_q[read_ptr_q];
  assign head_bucket = bucket_q[read_ptr_q];
  assign head_grad = grad_q[read_ptr_q];

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      behind_valid[e] = valid_q[e] && read_ptr_q != 2'(e);
      behind_bank[e] = bank_q[e];
      behind_stamp[e] = stamp_q[e];
    end
  end

  // Age limit. The flag of an entry is sticky, so a head that waits longer
  // than the stamp range still counts as old. The window is checked two
  // edges ahead because ready takes effect at the edge after next.
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      logic [STAMP_BITS-1:0] age;
      age = cycle - stamp_q[e] + 8'd2;
      aged_now[e] = valid_q[e] && (aged_q[e] || age[7:5] == 3'b011);
    end
  end

  assign aged = |aged_now;
  assign empty = count_q == 3'd0 && !input_valid_q;

  // Ready is set only if the fill two edges ahead fits the queue, with one
  // more accept and no further pop.
  assign fill = {1'b0, count_q} + {3'b0, input_valid_q} + {3'b0, accept} + 4'd1 - {3'b0, pop};
  assign ready_next = open && !other_aged && fill <= 4'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

endmodule
