`timescale 1ns/1ps
// Scoreboard: the engine's buckets by the documented rules, fed with every
// accepted update in acceptance order, and a check of every egress row.
module ere_tb_scoreboard (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         in0_valid,
  input  logic         in0_ready,
  input  logic [31:0]  in0_key,
  input  logic [127:0] in0_grad,
  input  logic         in1_valid,
  input  logic         in1_ready,
  input  logic [31:0]  in1_key,
  input  logic [127:0] in1_grad,
  input  logic         eg_valid,
  input  logic [31:0]  eg_key,
  input  logic [255:0] eg_sum,
  input  logic [2:0]   eg_pkg
);

  import ere_tb_pkg::*;

  localparam int SLOTS = MAX_BANKS * BUCKETS;
  localparam longint unsigned FOREVER = 64'hFFFF_FFFF_FFFF_FFFF;

  typedef struct packed {
    logic [31:0]  key;
    logic [255:0] sum;
    logic [63:0]  since;
  } row_t;

  typedef struct packed {
    logic [4:0]     shift;
    logic [191:0]   map;
    logic [63:0]    start;
    logic [63:0]    finish;
  } owner_t;

  // buckets
  logic         slot_valid [SLOTS];
  logic [31:0]  slot_key [SLOTS];
  logic [255:0] slot_sum [SLOTS];

  // rows owed to egress: evictions in order per bank, swept rows by key
  row_t evicted [MAX_BANKS][$];
  row_t swept [logic [34:0]];

  int banks;
  logic [7:0] active;
  logic [7:0] enable;
  logic flush_open;
  logic flush_pending;
  longint unsigned flush_since;
  owner_t owners [$];

  // core reset as the logic sees it: two edges behind the port
  logic core_first;
  logic core_open;
  logic armed;
  longint unsigned release_cycle;
  logic init_pending;

  // counters
  longint unsigned cycle;
  longint unsigned accepted [2];
  longint unsigned rows;
  longint unsigned lost_rows;
  longint unsigned last_accept;
  longint unsigned last_taken [2];
  int unsigned failures;
  int unsigned row_log_limit;

  // rows seen, for comparison with the model's own list
  logic capture;
  row_t captured [$];

  initial begin
    banks = MAX_BANKS;
    cycle = 0;
    core_first = 1'b1;
    core_open = 1'b0;
    armed = 1'b0;
    release_cycle = 0;
    init_pending = 1'b0;
    accepted[0] = 0;
    accepted[1] = 0;
    rows = 0;
    lost_rows = 0;
    last_accept = 0;
    last_taken[0] = 0;
    last_taken[1] = 0;
    failures = 0;
    row_log_limit = 20;
    capture = 1'b0;
    captured.delete();
    clear_state();
  end

  function automatic void fail(input string message);
    if (failures < row_log_limit) begin
      $display("BENCH FAIL: scoreboard: %s (cycle %0d)", message, cycle);
    end
    failures++;
  endfunction

  function automatic void clear_state();
    for (int i = 0; i < SLOTS; i++) begin
      slot_valid[i] = 1'b0;
      slot_key[i] = 32'd0;
      slot_sum[i] = 256'd0;
    end
    for (int b = 0; b < MAX_BANKS; b++) begin
      evicted[b].delete();
    end
    swept.delete();
    active = 8'((1 << banks) - 1);
    enable = active;
    flush_open = 1'b0;
    flush_pending = 1'b0;
    flush_since = 0;
    owners.delete();
    owners.push_back(owner_default());
  endfunction

  function automatic owner_t owner_default();
    owner_t owner;
    owner.shift = 5'd0;
    for (int i = 0; i < 64; i++) begin
      owner.map[3*i +: 3] = 3'(i);
    end
    owner.start = 64'd0;
    owner.finish = FOREVER;
    return owner;
  endfunction

  // Updates

  function automatic void accept(input logic [31:0] key, input logic [127:0] grad);
    int bank;
    int slot;
    if (flush_open) begin
      finish_flush();
    end
    bank = bank_of(key, active);
    slot = bank * BUCKETS + bucket_of(key);
    if (slot_valid[slot] && slot_key[slot] != key) begin
      evicted[bank].push_back({slot_key[slot], slot_sum[slot], 64'(cycle)});
      slot_valid[slot] = 1'b0;
    end
    if (!slot_valid[slot]) begin
      slot_valid[slot] = 1'b1;
      slot_key[slot] = key;
      slot_sum[slot] = 256'd0;
    end
    slot_sum[slot] = row_add(slot_sum[slot], grad);
    last_accept = cycle;
  endfunction

  // Flush: every valid bucket leaves, in any order within its bank but after
  // the rows that bank had already evicted.
  function automatic void start_flush(input longint unsigned since);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_valid[slot]) begin
        swept[{3'(slot / BUCKETS), slot_key[slot]}] = {slot_key[slot], slot_sum[slot], 64'(since)};
        slot_valid[slot] = 1'b0;
      end
    end
    flush_pending = 1'b0;
    flush_open = 1'b1;
  endfunction

  function automatic int owed();
    int count;
    count = swept.num();
    for (int b = 0; b < MAX_BANKS; b++) begin
      count += evicted[b].size();
    end
    return count;
  endfunction

  function automatic void finish_flush();
    if (owed() != 0) begin
      fail($sformatf("flush ended with %0d rows not sent", owed()));
      lost_rows += longint'(owed());
      swept.delete();
      for (int b = 0; b < MAX_BANKS; b++) begin
        evicted[b].delete();
      end
    end
    if (enable != 0) begin
      active = enable;
    end
    flush_open = 1'b0;
  endfunction

  function automatic int held();
    int count;
    count = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      count += int'(slot_valid[slot]);
    end
    return count;
  endfunction

  // A row lost to an uncorrectable error
  function automatic void lose(input int bank, input int bucket);
    slot_valid[bank * BUCKETS + bucket] = 1'b0;
  endfunction

  // Owner map and shift: the new entry may be in force from the start of the
  // write's transfer, the old one until its end
  function automatic void owner_write_begin(input logic shift_write, input int index,
                                            input logic [31:0] data, input longint unsigned start);
    owner_t owner;
    owner = owners[owners.size() - 1];
    if (shift_write) begin
      owner.shift = data[4:0];
    end else begin
      owner.map[3*index +: 3] = data[2:0];
    end
    owner.start = 64'(start);
    owner.finish = FOREVER;
    owners.push_back(owner);
  endfunction

  function automatic void owner_write_end(input logic ok);
    if (!ok) begin
      void'(owners.pop_back());
    end else if (owners.size() > 1) begin
      owners[owners.size() - 2].finish = 64'(cycle);
    end
  endfunction

  // Flush: swept rows can leave before the write's transfer ends, and no
  // update is taken between the flush taking effect and its end, so the
  // buckets are swept at the first row that needs it or at the transfer's end.
  function automatic void flush_write_begin(input longint unsigned since);
    flush_pending = 1'b1;
    flush_since = since;
  endfunction

  function automatic void flush_write_end(input logic ok);
    if (ok && flush_pending) begin
      start_flush(flush_since);
    end
    flush_pending = 1'b0;
  endfunction

  function automatic void check_package(input logic [31:0] key, input logic [2:0] pkg,
                                        input longint unsigned since);
    logic [63:0] shifted;
    string allowed;
    allowed = "";
    foreach (owners[i]) begin
      if (owners[i].start <= 64'(cycle) && owners[i].finish >= 64'(since)) begin
        shifted = {32'd0, key} >> owners[i].shift;
        if (owners[i].map[3 * int'(shifted[5:0]) +: 3] == pkg) begin
          return;
        end
        allowed = {allowed, $sformatf(" %0d", owners[i].map[3 * int'(shifted[5:0]) +: 3])};
      end
    end
    fail($sformatf("row %08h has package %0d, expected one of%s", key, pkg, allowed));
  endfunction

  // Rows

  function automatic void check_row(input logic [31:0] key, input logic [255:0] sum,
                                    input logic [2:0] pkg);
    int bank;
    int index;
    row_t expected;
    bank = bank_of(key, active);
    rows++;
    if (capture) begin
      captured.push_back({key, sum, 64'(cycle)});
    end
    if (evicted[bank].size() == 0 && flush_pending) begin
      start_flush(flush_since);
    end
    if (evicted[bank].size() > 0) begin
      // a later eviction of the bank first: the rows ahead of it are lost
      index = -1;
      foreach (evicted[bank][i]) begin
        if (evicted[bank][i].key == key) begin
          index = i;
          break;
        end
      end
      if (index < 0) begin
        fail($sformatf("bank %0d sent key %08h, expected evicted key %08h", bank, key, evicted[bank][0].key));
        return;
      end
      repeat (index) begin
        expected = evicted[bank].pop_front();
        fail($sformatf("evicted row %08h of bank %0d lost, row %08h came after it", expected.key, bank, key));
        lost_rows++;
      end
      expected = evicted[bank].pop_front();
    end else if (swept.exists({3'(bank), key})) begin
      expected = swept[{3'(bank), key}];
      swept.delete({3'(bank), key});
    end else begin
      fail($sformatf("unexpected row %08h from bank %0d", key, bank));
      return;
    end
    if (expected.sum != sum) begin
      fail($sformatf("row %08h sums differ", key));
      for (int lane = 0; lane < LANES; lane++) begin
        if (expected.sum[32*lane +: 32] != sum[32*lane +: 32] && failures <= row_log_limit) begin
          $display("  lane %0d: got %08h, expected %08h", lane, sum[32*lane +: 32],
                   expected.sum[32*lane +: 32]);
        end
      end
    end
    check_package(key, pkg, expected.since);
  endfunction

  // Monitor
  always @(posedge clk) begin
    cycle++;
    if (armed) begin
      if (!core_open) begin
        if (eg_valid) begin
          fail("row sent while the core is in reset");
        end
        if (in0_ready || in1_ready) begin
          fail("ingress ready while the core is in reset");
        end
      end else begin
        if (eg_valid) begin
          check_row(eg_key, eg_sum, eg_pkg);
        end
        if (init_pending && (in0_valid && in0_ready || in1_valid && in1_ready)) begin
          if (cycle < release_cycle + BUCKETS) begin
            fail($sformatf("update taken %0d cycles after the core reset ended, before initialization",
                           cycle - release_cycle));
          end
          init_pending = 1'b0;
        end
        if (in0_valid && in0_ready) begin
          accepted[0]++;
          last_taken[0] = cycle;
          accept(in0_key, in0_grad);
        end
        if (in1_valid && in1_ready) begin
          accepted[1]++;
          last_taken[1] = cycle;
          accept(in1_key, in1_grad);
        end
      end
    end

    // reset model: everything is discarded at the edge where the logic enters reset
    if (core_open && !core_first) begin
      $display("scoreboard: core reset at cycle %0d, %0d rows held and %0d owed are dropped", cycle,
               held(), owed());
      clear_state();
      owners[0].start = 64'(cycle);
    end
    if (!core_open && core_first && armed) begin
      $display("scoreboard: core reset ends at cycle %0d", cycle);
      release_cycle = cycle;
      init_pending = 1'b1;
    end
    if (!core_first) begin
      armed = 1'b1;
    end
    core_open = core_first;
    core_first = core_rst_n;
  end

endmodule
