// Shared sizes, hash and word-protection functions
package ere_pkg;

  // Sizes
  localparam int KEY_BITS = 32;
  localparam int LANES = 8;
  localparam int GRAD_BITS = 16 * LANES;
  localparam int SUM_BITS = 32 * LANES;
  localparam int BUCKET_BITS = 8;
  localparam int BUCKETS = 256;
  localparam int BLOCK_BITS = 3;
  localparam int WORD_BITS = 34;
  localparam int CHECK_BITS = 6;
  localparam int SRAMS = 9;
  localparam int FIFO_DEPTH = 12;
  localparam int FIFO_INDEX_BITS = $clog2(FIFO_DEPTH);
  localparam int EVICT_DEPTH = 6;
  localparam int STAGING_DEPTH = 6;
  localparam int STREAM_QUEUE_DEPTH = 4;
  localparam int STAMP_BITS = 8;

  // H3 hash rows: bits 0 to 15 give the bank selector, 16 to 23 the bucket
  localparam logic [31:0] HASH_MASK [24] = '{
    32'hF60D0366, 32'hC50F00F6, 32'hE1A99611, 32'h5AD23E48,
    32'h1B565069, 32'h5044D9DC, 32'hB61DF80D, 32'hF019E077,
    32'h3A896338, 32'hA4271DE8, 32'h0EA9BA7C, 32'h09EA91FA,
    32'hDB65580A, 32'h074DC9B3, 32'h336CB23F, 32'hD6D65209,
    32'h50336AF3, 32'hF10117F0, 32'h4FAA210E, 32'h55F81D0C,
    32'h0ADD3E1E, 32'h5FA939C0, 32'hF414C01F, 32'h1E2D229D
  };

  function automatic logic [23:0] key_hash(input logic [31:0] key);
    logic [23:0] result;
    for (int i = 0; i < 24; i++) begin
      result[i] = ^(key & HASH_MASK[i]);
    end
    return result;
  endfunction

  // Hamming check bits over 33 data bits. Data bit j sits at position
  // 3, 5, 6, 7, 9, ... 39 (the integers from 3 that are not powers of two).
  localparam logic [32:0] CHECK_MASK [CHECK_BITS] = '{
    33'h156AAAD5B,
    33'h19B33366D,
    33'h1E3C3C78E,
    33'h003FC07F0,
    33'h003FFF800,
    33'h1FC000000
  };

  function automatic logic [CHECK_BITS-1:0] check_bits(input logic [32:0] data);
    logic [CHECK_BITS-1:0] result;
    for (int i = 0; i < CHECK_BITS; i++) begin
      result[i] = ^(data & CHECK_MASK[i]);
    end
    return result;
  endfunction

  // Data bit named by a syndrome; found is low for a syndrome that names none
  function automatic logic [6:0] syndrome_bit(input logic [CHECK_BITS-1:0] syndrome);
    logic found;
    logic [5:0] index;
    found = 1'b0;
    index = 6'd0;
    for (int j = 0; j < 33; j++) begin
      logic [CHECK_BITS-1:0] position;
      for (int i = 0; i < CHECK_BITS; i++) begin
        position[i] = CHECK_MASK[i][j];
      end
      if (position == syndrome) begin
        found = 1'b1;
        index = 6'(j);
      end
    end
    return {found, index};
  endfunction

  // Stored word layouts
  function automatic logic [WORD_BITS-1:0] key_word(input logic [31:0] key, input logic valid);
    return {^{valid, key}, valid, key};
  endfunction

  function automatic logic [WORD_BITS-1:0] lane_word(input logic [31:0] sum);
    return {1'b0, ^sum, sum};
  endfunction

  function automatic logic [32:0] key_data(input logic [WORD_BITS-1:0] word);
    return word[32:0];
  endfunction

  function automatic logic [32:0] lane_data(input logic [WORD_BITS-1:0] word);
    return {1'b0, word[31:0]};
  endfunction

  function automatic logic key_parity_error(input logic [WORD_BITS-1:0] word);
    return ^word[33:0];
  endfunction

  function automatic logic lane_parity_error(input logic [WORD_BITS-1:0] word);
    return ^word[32:0];
  endfunction

endpackage
