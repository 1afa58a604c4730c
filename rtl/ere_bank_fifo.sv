// Bank input FIFO. Both broadcast streams write straight into the entries, the
// older update of a cycle first. Entries are read at issue through the read
// pointer, and stay readable by index until the free pointer passes them, so a
// squash can move the read pointer back and replay them.
module ere_bank_fifo
  import ere_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Broadcast buses
  input  logic                   upd0_valid,
  input  logic [KEY_BITS-1:0]    upd0_key,
  input  logic [BUCKET_BITS-1:0] upd0_bucket,
  input  logic [GRAD_BITS-1:0]   upd0_grad,
  input  logic                   upd1_valid,
  input  logic [KEY_BITS-1:0]    upd1_key,
  input  logic [BUCKET_BITS-1:0] upd1_bucket,
  input  logic [GRAD_BITS-1:0]   upd1_grad,
  input  logic                   upd1_first,

  // Pointer control
  input  logic                   issue,
  input  logic                   free,
  input  logic                   rewind,

  // Head for issue
  output logic                       head_valid,
  output logic [FIFO_INDEX_BITS-1:0] head_index,
  output logic [BUCKET_BITS-1:0]     head_bucket,

  // Entry read by index, for stages R and C
  input  logic [FIFO_INDEX_BITS-1:0] read_index,
  output logic [KEY_BITS-1:0]        read_key,
  output logic [GRAD_BITS-1:0]       read_grad,

  output logic                   empty
);

  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);

  logic [KEY_BITS-1:0]    entry_key    [FIFO_DEPTH];
  logic [BUCKET_BITS-1:0] entry_bucket [FIFO_DEPTH];
  logic [GRAD_BITS-1:0]   entry_grad   [FIFO_DEPTH];

  // Indices wrap at FIFO_DEPTH, which need not be a power of two
  function automatic logic [FIFO_INDEX_BITS-1:0] advance(input logic [FIFO_INDEX_BITS-1:0] index,
                                                       input logic [1:0] step);
    logic [FIFO_INDEX_BITS:0] sum;
    sum = {1'b0, index} + (FIFO_INDEX_BITS + 1)'(step);
    if (sum >= (FIFO_INDEX_BITS + 1)'(FIFO_DEPTH)) begin
      sum = sum - (FIFO_INDEX_BITS + 1)'(FIFO_DEPTH);
    end
    return sum[FIFO_INDEX_BITS-1:0];
  endfunction

  logic [FIFO_INDEX_BITS-1:0] write_pointer;
  logic [FIFO_INDEX_BITS-1:0] read_pointer;
  logic [FIFO_INDEX_BITS-1:0] free_pointer;
  logic [COUNT_BITS-1:0]      used;
  logic [COUNT_BITS-1:0]      waiting;

  // Write order: the older update of the cycle goes to the write pointer
  logic                       both;
  logic                       swap;
  logic [FIFO_INDEX_BITS-1:0] first_slot;
  logic [FIFO_INDEX_BITS-1:0] second_slot;
  logic [1:0]                 written;

  assign both = upd0_valid & upd1_valid;
  assign swap = both ? upd1_first : upd1_valid;
  assign first_slot = write_pointer;
  assign second_slot = advance(write_pointer, 2'd1);
  assign written = {1'b0, upd0_valid} + {1'b0, upd1_valid};

  // Entries
  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : gen_entry
    logic first_here;
    logic second_here;
    logic take_stream1;

    assign first_here = (upd0_valid | upd1_valid) & (first_slot == FIFO_INDEX_BITS'(e));
    assign second_here = both & (second_slot == FIFO_INDEX_BITS'(e));
    assign take_stream1 = first_here ? swap : !swap;

    always_ff @(posedge clk) begin
      if (first_here | second_here) begin
        entry_key[e] <= take_stream1 ? upd1_key : upd0_key;
        entry_bucket[e] <= take_stream1 ? upd1_bucket : upd0_bucket;
        entry_grad[e] <= take_stream1 ? upd1_grad : upd0_grad;
      end
    end
  end

  // Pointers and counts; a squash never frees in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      free_pointer <= '0;
      used <= '0;
      waiting <= '0;
    end else begin
      write_pointer <= advance(write_pointer, written);
      used <= used + COUNT_BITS'(written) - COUNT_BITS'(free);
      if (rewind) begin
        read_pointer <= free_pointer;
        waiting <= used + COUNT_BITS'(written);
      end else begin
        if (issue) begin
          read_pointer <= advance(read_pointer, 2'd1);
        end
        waiting <= waiting + COUNT_BITS'(written) - COUNT_BITS'(issue);
      end
      if (free) begin
        free_pointer <= advance(free_pointer, 2'd1);
      end
    end
  end

  assign head_valid = (waiting != '0);
  assign head_index = read_pointer;
  assign head_bucket = entry_bucket[read_pointer];

  assign read_key = entry_key[read_index];
  assign read_grad = entry_grad[read_index];

  assign empty = (used == '0);

  // Checks, in simulation only, while the bank enables them
`ifndef SYNTHESIS
  // Credits keep the top from writing a full FIFO
  always_ff @(posedge clk) begin
    if (rst_n & ere_bank.checks_on) begin
      fifo_overflow: assert (32'(used) + 32'(written) <= 32'(FIFO_DEPTH));
      rewind_alone: assert (!(rewind & free));
    end
  end
`endif

endmodule
