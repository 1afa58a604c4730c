// Distributor: per-bank credits for the bank input FIFOs, the order rule
// between the two stream heads, and the broadcast register that drives both
// update buses. The older head is only ever held by credits, because every
// entry of the other queue is younger than it, so the decision is made for
// the older head first and the younger one follows.
module ere_distributor
  import ere_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic                                              clk,
  input  logic                                              rst_n,

  // Stream 0 queue
  input  logic                                              head0_valid,
  input  logic [2:0]                                        head0_bank,
  input  logic [STAMP_BITS-1:0]                             head0_stamp,
  input  logic [KEY_BITS-1:0]                               head0_key,
  input  logic [BUCKET_BITS-1:0]                            head0_bucket,
  input  logic [GRAD_BITS-1:0]                              head0_grad,
  input  logic [STREAM_QUEUE_DEPTH-1:0]                     behind0_valid,
  input  logic [STREAM_QUEUE_DEPTH-1:0][2:0]                behind0_bank,
  input  logic [STREAM_QUEUE_DEPTH-1:0][STAMP_BITS-1:0]     behind0_stamp,
  output logic                                              pop0,

  // Stream 1 queue
  input  logic                                              head1_valid,
  input  logic [2:0]                                        head1_bank,
  input  logic [STAMP_BITS-1:0]                             head1_stamp,
  input  logic [KEY_BITS-1:0]                               head1_key,
  input  logic [BUCKET_BITS-1:0]                            head1_bucket,
  input  logic [GRAD_BITS-1:0]                              head1_grad,
  input  logic [STREAM_QUEUE_DEPTH-1:0]                     behind1_valid,
  input  logic [STREAM_QUEUE_DEPTH-1:0][2:0]                behind1_bank,
  input  logic [STREAM_QUEUE_DEPTH-1:0][STAMP_BITS-1:0]     behind1_stamp,
  output logic                                              pop1,

  // Update buses
  output logic [BANKS-1:0]                                  upd0_valid,
  output logic [KEY_BITS-1:0]                               upd0_key,
  output logic [BUCKET_BITS-1:0]                            upd0_bucket,
  output logic [GRAD_BITS-1:0]                              upd0_grad,
  output logic [BANKS-1:0]                                  upd1_valid,
  output logic [KEY_BITS-1:0]                               upd1_key,
  output logic [BUCKET_BITS-1:0]                            upd1_bucket,
  output logic [GRAD_BITS-1:0]                              upd1_grad,
  output logic                                              upd1_first,
  input  logic [BANKS-1:0]                                  upd_credit,

  // Status
  output logic                                              credits_full,
  output logic                                              bus_empty
);

  logic [BANKS-1:0][3:0]     credit_q;
  logic [7:0]                credit_one;
  logic [7:0]                credit_two;

  logic                      blocked0;
  logic                      blocked1;
  logic                      same_bank;
  logic                      first1;
  logic                      ready0;
  logic                      ready1;
  logic                      send0;
  logic                      send1;

  // Strictly older, modulo 256
  function automatic logic older(input logic [STAMP_BITS-1:0] a, input logic [STAMP_BITS-1:0] b);
    logic [STAMP_BITS-1:0] difference;
    difference = a - b;
    return difference[STAMP_BITS-1];
  endfunction

  // Returned credits are registered at the west end first, because the
  // pulse crosses the whole spine from the farthest bank. The credit loop is
  // then seven cycles, which the twelve FIFO entries cover.
  logic [BANKS-1:0] credit_return_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= '0;
    end else begin
      credit_return_q <= upd_credit;
    end
  end

  // Credit flags, padded to eight banks
  always_comb begin
    credit_one = '0;
    credit_two = '0;
    for (int b = 0; b < BANKS; b++) begin
      credit_one[b] = credit_q[b] != 4'd0 || credit_return_q[b];
      credit_two[b] = credit_q[b] > 4'd1 || (credit_q[b] == 4'd1 && credit_return_q[b]);
    end
  end

  // Older updates for the same bank behind the other head. A stream 0
  // update is older than a stream 1 update of the same cycle.
  always_comb begin
    blocked0 = 1'b0;
    blocked1 = 1'b0;
    for (int e = 0; e < STREAM_QUEUE_DEPTH; e++) begin
      if (behind1_valid[e] && behind1_bank[e] == head0_bank && older(behind1_stamp[e], head0_stamp)) begin
        blocked0 = 1'b1;
      end
      if (behind0_valid[e] && behind0_bank[e] == head1_bank && !older(head1_stamp, behind0_stamp[e])) begin
        blocked1 = 1'b1;
      end
    end
  end

  // Head decision
  assign same_bank = head0_valid && head1_valid && head0_bank == head1_bank;
  assign first1 = older(head1_stamp, head0_stamp);
  assign ready0 = head0_valid && !blocked0 && credit_one[head0_bank];
  assign ready1 = head1_valid && !blocked1 && credit_one[head1_bank];

  always_comb begin
    if (!same_bank) begin
      send0 = ready0;
      send1 = ready1;
    end else if (first1) begin
      send1 = ready1;
      send0 = ready0 && ready1 && credit_two[head0_bank];
    end else begin
      send0 = ready0;
      send1 = ready1 && ready0 && credit_two[head1_bank];
    end
  end

  assign pop0 = send0;
  assign pop1 = send1;

  // Credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        credit_q[b] <= 4'(FIFO_DEPTH);
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        logic take0;
        logic take1;
        take0 = send0 && head0_bank == 3'(b);
        take1 = send1 && head1_bank == 3'(b);
        credit_q[b] <= credit_q[b] - {3'b0, take0} - {3'b0, take1} + {3'b0, credit_return_q[b]};
      end
    end
  end

  always_comb begin
    credits_full = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      if (credit_q[b] != 4'(FIFO_DEPTH)) begin
        credits_full = 1'b0;
      end
    end
  end

  // Broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd0_valid <= '0;
      upd1_valid <= '0;
      upd1_first <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        upd0_valid[b] <= send0 && head0_bank == 3'(b);
        upd1_valid[b] <= send1 && head1_bank == 3'(b);
      end
      upd1_first <= send0 && send1 && first1;
    end
  end

  always_ff @(posedge clk) begin
    if (send0) begin
      upd0_key <= head0_key;
      upd0_bucket <= head0_bucket;
      upd0_grad <= head0_grad;
    end
    if (send1) begin
      upd1_key <= head1_key;
      upd1_bucket <= head1_bucket;
      upd1_grad <= head1_grad;
    end
  end

  assign bus_empty = upd0_valid == '0 && upd1_valid == '0;

endmodule
