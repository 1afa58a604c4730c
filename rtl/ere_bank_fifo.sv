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
  output logic                   head_valid,
  output logic [2:0]             head_index,
  output logic [BUCKET_BITS-1:0] head_bucket,

  // Entry read by index, for stages R and C
  input  logic [2:0]             read_index,
  output logic [KEY_BITS-1:0]    read_key,
  output logic [GRAD_BITS-1:0]   read_grad,

  output logic                   empty
);

  logic [KEY_BITS-1:0]    entry_key    [FIFO_DEPTH];
  logic [BUCKET_BITS-1:0] entry_bucket [FIFO_DEPTH];
  logic [GRAD_BITS-1:0]   entry_grad   [FIFO_DEPTH];

  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] free_pointer;

  // Write order: the older update of the cycle goes to the write pointer
  logic       both;
  logic       swap;
  logic [2:0] first_slot;
  logic [2:0] second_slot;
  logic [3:0] written;

  assign both = upd0_valid & upd1_valid;
  assign swap = both ? upd1_first : upd1_valid;
  assign first_slot = write_pointer[2:0];
  assign second_slot = write_pointer[2:0] + 3'd1;
  assign written = {3'd0, upd0_valid} + {3'd0, upd1_valid};

  // Entries
  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : gen_entry
    logic first_here;
    logic second_here;
    logic take_stream1;

    assign first_here = (upd0_valid | upd1_valid) & (first_slot == 3'(e));
    assign second_here = both & (second_slot == 3'(e));
    assign take_stream1 = first_here ? swap : !swap;

    always_ff @(posedge clk) begin
      if (first_here | second_here) begin
        entry_key[e] <= take_stream1 ? upd1_key : upd0_key;
        entry_bucket[e] <= take_stream1 ? upd1_bucket : upd0_bucket;
        entry_grad[e] <= take_stream1 ? upd1_grad : upd0_grad;
      end
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      free_pointer <= 4'd0;
    end else begin
      write_pointer <= write_pointer + written;
      if (rewind) begin
        read_pointer <= free_pointer;
      end else if (issue) begin
        read_pointer <= read_pointer + 4'd1;
      end
      if (free) begin
        free_pointer <= free_pointer + 4'd1;
      end
    end
  end

  assign head_valid = (read_pointer != write_pointer);
  assign head_index = read_pointer[2:0];
  assign head_bucket = entry_bucket[read_pointer[2:0]];

  assign read_key = entry_key[read_index];
  assign read_grad = entry_grad[read_index];

  assign empty = (free_pointer == write_pointer);

  // Credits keep the top from writing a full FIFO
  logic [3:0] used;

  assign used = write_pointer - free_pointer;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      fifo_overflow: assert (5'(used) + 5'(written) <= 5'(FIFO_DEPTH));
    end
  end

endmodule
