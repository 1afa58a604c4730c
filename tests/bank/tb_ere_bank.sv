// Bank-level testbench for ere_bank with a transaction-level model
module tb_ere_bank;
  import ere_pkg::*;

  import "DPI-C" function int unsigned ere_fp32_add(input int unsigned sum, input int unsigned addend);

  // Clock and cycle count
  logic core_clk = 1'b0;
  int   cycle = 0;

  always #0.625 core_clk = !core_clk;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Ports
  logic                   rst_n = 1'b0;
  logic                   upd0_valid = 1'b0;
  logic [KEY_BITS-1:0]    upd0_key = '0;
  logic [BUCKET_BITS-1:0] upd0_bucket = '0;
  logic [GRAD_BITS-1:0]   upd0_grad = '0;
  logic                   upd1_valid = 1'b0;
  logic [KEY_BITS-1:0]    upd1_key = '0;
  logic [BUCKET_BITS-1:0] upd1_bucket = '0;
  logic [GRAD_BITS-1:0]   upd1_grad = '0;
  logic                   upd1_first = 1'b0;
  logic                   upd_credit;
  logic                   evt_avail;
  logic                   evt_grant = 1'b0;
  logic [KEY_BITS-1:0]    evt_key;
  logic [SUM_BITS-1:0]    evt_sum;
  logic                   ctl_enable = 1'b0;
  logic                   ctl_flush = 1'b0;
  logic                   ctl_idle;
  logic                   ctl_init_done;
  logic                   ctl_flush_done;
  logic                   ctl_inject_arm = 1'b0;
  logic                   ctl_inject_select = 1'b1;
  logic [3:0]             ctl_inject_sram = '0;
  logic [5:0]             ctl_inject_bit = '0;
  logic                   ctl_inject_done;
  logic                   ctl_err_valid;
  logic                   ctl_err_lost;
  logic [3:0]             ctl_err_sram;
  logic [BUCKET_BITS-1:0] ctl_err_bucket;
  logic                   scan_en = 1'b0;
  logic [3:0]             scan_in = '0;
  logic [3:0]             scan_out;

  ere_bank dut (.*);

  // Failures
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("FAIL: too many errors");
      $finish;
    end
  endfunction

  // Model of the bank's rows
  typedef struct packed {
    logic [KEY_BITS-1:0] key;
    logic [SUM_BITS-1:0] sum;
  } row_t;

  typedef struct packed {
    logic [KEY_BITS-1:0]    key;
    logic [BUCKET_BITS-1:0] bucket;
    logic [GRAD_BITS-1:0]   grad;
  } update_t;

  typedef struct packed {
    logic                   lost;
    logic [3:0]             sram;
    logic [BUCKET_BITS-1:0] bucket;
  } event_t;

  logic                model_valid [BUCKETS];
  logic [KEY_BITS-1:0] model_key   [BUCKETS];
  logic [SUM_BITS-1:0] model_sum   [BUCKETS];
  row_t                expected_rows [$];

  function automatic void model_update(update_t u);
    logic [SUM_BITS-1:0] base;
    if (model_valid[u.bucket] && (model_key[u.bucket] == u.key)) begin
      base = model_sum[u.bucket];
    end else begin
      if (model_valid[u.bucket]) begin
        expected_rows.push_back('{key: model_key[u.bucket], sum: model_sum[u.bucket]});
      end
      base = '0;
    end
    for (int i = 0; i < LANES; i++) begin
      base[32*i +: 32] = ere_fp32_add(base[32*i +: 32], {u.grad[16*i +: 16], 16'h0000});
    end
    model_valid[u.bucket] = 1'b1;
    model_key[u.bucket] = u.key;
    model_sum[u.bucket] = base;
  endfunction

  function automatic void model_sweep();
    for (int b = 0; b < BUCKETS; b++) begin
      if (model_valid[b]) begin
        expected_rows.push_back('{key: model_key[b], sum: model_sum[b]});
        model_valid[b] = 1'b0;
      end
    end
  endfunction

  // A lost row leaves no trace
  function automatic void model_lose(int bucket);
    model_valid[bucket] = 1'b0;
  endfunction

  // Distributor: eight credits, up to two updates a cycle
  update_t send_queue [$];
  int      credits = FIFO_DEPTH;
  int      send_percent = 100;
  int      send_gap = 0;
  int      send_wait = 0;
  int      updates_sent = 0;
  int      credits_returned = 0;
  int      expected_issue = -1;
  int      prompt_issues = 0;

  always @(negedge core_clk) begin
    int count;
    update_t first;
    update_t second;

    if (upd_credit) begin
      credits++;
      credits_returned++;
      if (credits > FIFO_DEPTH) begin
        fail("more credits returned than taken");
      end
    end

    // Idle means every update taken so far has left its FIFO entry
    if (rst_n && ctl_idle && (credits != FIFO_DEPTH)) begin
      fail($sformatf("ctl_idle high with %0d FIFO entries in use", FIFO_DEPTH - credits));
    end

    upd0_valid = 1'b0;
    upd1_valid = 1'b0;
    upd0_key = $urandom();
    upd1_key = $urandom();
    upd0_bucket = 8'($urandom());
    upd1_bucket = 8'($urandom());
    upd0_grad = {4{$urandom()}};
    upd1_grad = {4{$urandom()}};
    upd1_first = 1'($urandom());

    count = 0;
    if (!rst_n) begin
      send_wait = 0;
    end else if (send_wait > 0) begin
      send_wait--;
    end else begin
      for (int n = 0; n < 2; n++) begin
        if ((send_queue.size() > count) && (credits > count) && (($urandom() % 100) < send_percent)) begin
          count++;
        end
      end
      if (send_gap > 0) begin
        count = (count > 0) ? 1 : 0;
      end
    end

    // On an idle bank an update issues at the edge after its FIFO write
    if ((count > 0) && ctl_idle && (dut.u_evict.count == 0)) begin
      expected_issue = cycle + 2;
    end

    if (count > 0) begin
      first = send_queue.pop_front();
      first.grad = random_grad();
      model_update(first);
      credits--;
      updates_sent++;
      send_wait = send_gap;
    end
    if (count > 1) begin
      second = send_queue.pop_front();
      second.grad = random_grad();
      model_update(second);
      credits--;
      updates_sent++;
    end

    if (count == 2) begin
      upd0_valid = 1'b1;
      upd1_valid = 1'b1;
      if (upd1_first) begin
        {upd1_key, upd1_bucket, upd1_grad} = first;
        {upd0_key, upd0_bucket, upd0_grad} = second;
      end else begin
        {upd0_key, upd0_bucket, upd0_grad} = first;
        {upd1_key, upd1_bucket, upd1_grad} = second;
      end
    end else if (count == 1) begin
      if ($urandom() % 2 == 0) begin
        upd0_valid = 1'b1;
        {upd0_key, upd0_bucket, upd0_grad} = first;
      end else begin
        upd1_valid = 1'b1;
        {upd1_key, upd1_bucket, upd1_grad} = first;
      end
    end
  end

  // Arbiter: counts announced rows and grants them after random delays
  int announced = 0;
  int granted = 0;
  int received = 0;
  int grant_percent = 50;
  int grant_cycles [$];

  always @(negedge core_clk) begin
    row_t expected;

    if (evt_avail && rst_n) begin
      announced++;
    end

    if (!rst_n) begin
      grant_cycles.delete();
    end else if ((grant_cycles.size() > 0) && (grant_cycles[0] + 2 == cycle)) begin
      void'(grant_cycles.pop_front());
      received++;
      if (expected_rows.size() == 0) begin
        fail($sformatf("unexpected row key %08x", evt_key));
      end else begin
        expected = expected_rows.pop_front();
        if ((evt_key !== expected.key) || (evt_sum !== expected.sum)) begin
          fail($sformatf("row mismatch: key %08x expected %08x", evt_key, expected.key));
          for (int i = 0; i < LANES; i++) begin
            if (evt_sum[32*i +: 32] !== expected.sum[32*i +: 32]) begin
              $display("  lane %0d: %08x expected %08x", i, evt_sum[32*i +: 32], expected.sum[32*i +: 32]);
            end
          end
        end
      end
    end else if ((evt_key !== '0) || (evt_sum !== '0)) begin
      fail("row output not zero without a grant");
    end

    evt_grant = 1'b0;
    if (rst_n && (announced > granted) && (($urandom() % 100) < grant_percent)) begin
      evt_grant = 1'b1;
      granted++;
      grant_cycles.push_back(cycle);
    end
  end

  // Error events and injections
  event_t expected_events [$];
  int     events_seen = 0;
  int     injections_done = 0;

  always @(negedge core_clk) begin
    event_t seen;
    int     found;

    if (ctl_inject_done) begin
      injections_done++;
    end
    if (ctl_err_valid) begin
      events_seen++;
      seen = '{lost: ctl_err_lost, sram: ctl_err_sram, bucket: ctl_err_bucket};
      found = -1;
      if (pending_error && !seen.lost && (int'(seen.sram) == pending_sram) && (int'(seen.bucket) == pending_bucket)) begin
        pending_error = 1'b0;
        random_corrections++;
        found = -2;
      end
      for (int i = 0; (found == -1) && (i < expected_events.size()); i++) begin
        if ((found < 0) && (expected_events[i] == seen)) begin
          found = i;
        end
      end
      if (found == -2) begin
        $display("cycle %0d: corrected event, SRAM %0d, bucket %0d (random injection)", cycle, seen.sram, seen.bucket);
      end else if (found < 0) begin
        fail($sformatf("unexpected error event lost %0d sram %0d bucket %0d", seen.lost, seen.sram, seen.bucket));
      end else begin
        expected_events.delete(found);
        $display("cycle %0d: %s event, SRAM %0d, bucket %0d", cycle, seen.lost ? "lost" : "corrected", seen.sram, seen.bucket);
      end
    end
  end

  // Stored words, read from the SRAM models
  function automatic logic [WORD_BITS-1:0] sram_word(int sram, int address);
    case (sram)
      0: return dut.u_key_sram.u_ram.mem[address];
      1: return dut.gen_lane[0].u_lane_sram.u_ram.mem[address];
      2: return dut.gen_lane[1].u_lane_sram.u_ram.mem[address];
      3: return dut.gen_lane[2].u_lane_sram.u_ram.mem[address];
      4: return dut.gen_lane[3].u_lane_sram.u_ram.mem[address];
      5: return dut.gen_lane[4].u_lane_sram.u_ram.mem[address];
      6: return dut.gen_lane[5].u_lane_sram.u_ram.mem[address];
      7: return dut.gen_lane[6].u_lane_sram.u_ram.mem[address];
      default: return dut.gen_lane[7].u_lane_sram.u_ram.mem[address];
    endcase
  endfunction

  function automatic void flip_bit(int sram, int address, int bit_index);
    logic [WORD_BITS-1:0] mask;
    mask = WORD_BITS'(1) << bit_index;
    case (sram)
      0: dut.u_key_sram.u_ram.mem[address] = dut.u_key_sram.u_ram.mem[address] ^ mask;
      1: dut.gen_lane[0].u_lane_sram.u_ram.mem[address] = dut.gen_lane[0].u_lane_sram.u_ram.mem[address] ^ mask;
      2: dut.gen_lane[1].u_lane_sram.u_ram.mem[address] = dut.gen_lane[1].u_lane_sram.u_ram.mem[address] ^ mask;
      3: dut.gen_lane[2].u_lane_sram.u_ram.mem[address] = dut.gen_lane[2].u_lane_sram.u_ram.mem[address] ^ mask;
      4: dut.gen_lane[3].u_lane_sram.u_ram.mem[address] = dut.gen_lane[3].u_lane_sram.u_ram.mem[address] ^ mask;
      5: dut.gen_lane[4].u_lane_sram.u_ram.mem[address] = dut.gen_lane[4].u_lane_sram.u_ram.mem[address] ^ mask;
      6: dut.gen_lane[5].u_lane_sram.u_ram.mem[address] = dut.gen_lane[5].u_lane_sram.u_ram.mem[address] ^ mask;
      7: dut.gen_lane[6].u_lane_sram.u_ram.mem[address] = dut.gen_lane[6].u_lane_sram.u_ram.mem[address] ^ mask;
      default: dut.gen_lane[7].u_lane_sram.u_ram.mem[address] = dut.gen_lane[7].u_lane_sram.u_ram.mem[address] ^ mask;
    endcase
  endfunction

  function automatic logic word_parity_error(int sram, int address);
    return (sram == 0) ? key_parity_error(sram_word(sram, address)) : lane_parity_error(sram_word(sram, address));
  endfunction

  // Upsets during a recovery pass. The injection port flips a bit only in a
  // word being written, and the pass itself writes nothing that it has yet
  // to read, so no port access can put an upset into the block while the
  // pass reads it. The bench flips the bit in the SRAM model instead, at the
  // negative edge before the SRAMs read the trigger bucket in the given
  // recovery state. The two state values follow the protect unit's
  // encoding; a stale value leaves the upset unplaced, which fails.
  localparam int REC_SCAN = 2;
  localparam int REC_LOSS = 7;

  logic upset_armed = 1'b0;
  int   upset_state = 0;
  int   upset_trigger = 0;
  int   upset_sram = 0;
  int   upset_bucket = 0;
  int   upset_bit = 0;

  always @(negedge core_clk) begin
    if (upset_armed && (int'(dut.u_protect.state) == upset_state) && dut.sram_ce[0] && !dut.sram_we[0] && (int'(dut.sram_addr) == upset_trigger)) begin
      flip_bit(upset_sram, upset_bucket, upset_bit);
      upset_armed = 1'b0;
      $display("cycle %0d: upset in SRAM %0d, bucket %0d, bit %0d as the pass reads bucket %0d", cycle, upset_sram, upset_bucket, upset_bit, upset_trigger);
    end
  end

  // Random injections during traffic, one error outstanding at a time. The
  // injected word is found in the SRAM control registers when
  // ctl_inject_done pulses; it is either corrected when read or overwritten
  // by a forwarded write that never reads it.
  logic random_errors = 1'b0;
  logic arm_sent = 1'b0;
  logic pending_error = 1'b0;
  int   pending_age = 0;
  int   pending_sram = 0;
  int   pending_bucket = 0;
  int   pending_bit = 0;
  logic recovery_wrote = 1'b0;
  int   random_injections = 0;
  int   random_corrections = 0;
  int   random_overwrites = 0;

  always @(negedge core_clk) begin
    logic [WORD_BITS-1:0] word;
    if (!rst_n) begin
      arm_sent = 1'b0;
      pending_error = 1'b0;
    end else begin
      if (arm_sent && ctl_inject_done) begin
        arm_sent = 1'b0;
        pending_error = 1'b1;
        pending_age = 0;
        pending_bucket = int'(dut.sram_addr);
        recovery_wrote = 1'b0;
        random_injections++;
      end else if (pending_error) begin
        pending_age++;
        word = sram_word(pending_sram, pending_bucket);
        if ((pending_age > 1) && !((pending_sram == 0) ? key_parity_error(word) : lane_parity_error(word))) begin
          pending_error = 1'b0;
          random_overwrites++;
          if (recovery_wrote) begin
            fail("bad word rewritten by recovery without an event");
          end
        end else if (dut.sram_we[pending_sram] && (int'(dut.sram_addr) == pending_bucket)) begin
          recovery_wrote = (dut.u_protect.state != 0);
        end
        // Visit a bucket that the traffic leaves alone
        if (random_errors && (pending_age % 300 == 0)) begin
          send(key_for(pending_bucket), pending_bucket);
        end
      end
      if (random_errors) begin
        ctl_inject_arm = 1'b0;
        if (!arm_sent && !pending_error && (($urandom() % 100) < 3)) begin
          pending_sram = $urandom() % SRAMS;
          ctl_inject_arm = 1'b1;
          ctl_inject_sram = 4'(pending_sram);
          pending_bit = $urandom() % ((pending_sram == 0) ? 34 : 33);
          ctl_inject_bit = 6'(pending_bit);
          arm_sent = 1'b1;
        end
      end
    end
  end

  // Write timing: an update or sweep issued at edge t has its write in the
  // SRAM control registers from edge t+5, so the SRAMs take it at t+6
  logic                   issued_update [int];
  logic                   issued_sweep  [int];
  logic [BUCKET_BITS-1:0] issued_bucket [int];
  int                     first_issue = 0;
  int                     last_issue = 0;

  always @(negedge core_clk) begin
    if (dut.i_update || dut.i_sweep) begin
      issued_update[cycle] = dut.i_update;
      issued_sweep[cycle] = dut.i_sweep;
      issued_bucket[cycle] = dut.i_bucket;
    end
    if (cycle == expected_issue) begin
      if (dut.i_update) begin
        prompt_issues++;
      end else begin
        fail("update on an idle bank not issued at the edge after its FIFO write");
      end
    end
    if (dut.i_sweep && issued_sweep.exists(cycle - 1) && issued_sweep[cycle - 1]) begin
      fail("sweep steps issued in consecutive cycles");
    end
    if (dut.i_update) begin
      if (first_issue == 0) begin
        first_issue = cycle;
      end
      last_issue = cycle;
    end
    if (dut.a3_update || dut.a3_sweep) begin
      if (!issued_update.exists(cycle - 5)) begin
        fail("SRAM write with no update or sweep issued five edges before");
      end else if ((issued_update[cycle - 5] != (dut.sram_we == '1)) || (issued_sweep[cycle - 5] != (dut.sram_we == 9'd1)) || (issued_bucket[cycle - 5] != dut.sram_addr)) begin
        fail($sformatf("write to bucket %0d does not match the op issued five edges before", dut.sram_addr));
      end
    end
    if (issued_update.exists(cycle - 8)) begin
      issued_update.delete(cycle - 8);
      issued_sweep.delete(cycle - 8);
      issued_bucket.delete(cycle - 8);
    end
  end

  // Coverage of the pipeline cases
  int forward_result = 0;
  int forward_write = 0;
  int forward_evict = 0;
  int squashes = 0;
  int squash_younger = 0;
  int squash_older = 0;
  int claim_stalls = 0;
  int slot_stalls = 0;
  int issued = 0;
  int sweeps_issued = 0;

  always @(posedge core_clk) begin
    if (dut.c_update && (dut.c_forward == 2'd1)) begin
      forward_result++;
    end
    if (dut.c_update && (dut.c_forward == 2'd2)) begin
      forward_write++;
    end
    if (dut.c_evict && (dut.c_forward != 2'd0)) begin
      forward_evict++;
    end
    if (dut.squash) begin
      squashes++;
      if (dut.i_update || dut.r_update || dut.i_sweep || dut.r_sweep) begin
        squash_younger++;
      end
      if (dut.a1_update || dut.a2_update || dut.a3_update || dut.a1_sweep || dut.a2_sweep || dut.a3_sweep) begin
        squash_older++;
      end
    end
    if (dut.u_issue.want_update && (dut.u_issue.claims >= 4'(EVICT_DEPTH))) begin
      claim_stalls++;
    end
    if (dut.u_issue.want_update && dut.u_issue.a2_write) begin
      slot_stalls++;
    end
    if (dut.u_issue.issue_update) begin
      issued++;
    end
    if (dut.u_issue.issue_sweep) begin
      sweeps_issued++;
    end
  end

  // Every word has good parity, every valid row holds the model's key and
  // sums, every empty row a zero key word, and every block's check bits are
  // the XOR of the check bits of its words.
  // The check runs in one place, on request, to keep the build small.
  logic storage_check_pending = 1'b0;

  always @(negedge core_clk) begin
    logic [WORD_BITS-1:0]        word;
    logic [CHECK_BITS-1:0]       expected;
    logic [SRAMS*CHECK_BITS-1:0] stored;
    if (storage_check_pending) begin
      for (int b = 0; b < BUCKETS / 32; b++) begin
        stored = dut.u_protect.block_check[b];
        for (int s = 0; s < SRAMS; s++) begin
          expected = '0;
          for (int r = 0; r < 32; r++) begin
            word = sram_word(s, 32 * b + r);
          if (pending_error && (s == pending_sram) && (32 * b + r == pending_bucket)) begin
            word ^= WORD_BITS'(1) << pending_bit;
          end
            if ((s == 0) ? key_parity_error(word) : lane_parity_error(word)) begin
              fail($sformatf("bad parity in SRAM %0d bucket %0d", s, 32 * b + r));
            end
            expected ^= check_bits((s == 0) ? key_data(word) : lane_data(word));
          end
          if (stored[s*CHECK_BITS +: CHECK_BITS] !== expected) begin
            fail($sformatf("check bits of block %0d SRAM %0d are %02x, words give %02x", b, s, stored[s*CHECK_BITS +: CHECK_BITS], expected));
          end
        end
      end
      for (int b = 0; b < BUCKETS; b++) begin
        word = sram_word(0, b);
        if (pending_error && (pending_sram == 0) && (b == pending_bucket)) begin
          word ^= WORD_BITS'(1) << pending_bit;
        end
        if (model_valid[b]) begin
          if (word !== key_word(model_key[b], 1'b1)) begin
            fail($sformatf("bucket %0d key word %09x, model key %08x", b, word, model_key[b]));
          end
          for (int i = 0; i < LANES; i++) begin
            word = sram_word(i + 1, b);
            if (pending_error && (pending_sram == i + 1) && (b == pending_bucket)) begin
              word ^= WORD_BITS'(1) << pending_bit;
            end
            if (word !== lane_word(model_sum[b][32*i +: 32])) begin
              fail($sformatf("bucket %0d lane %0d holds %09x, model %08x", b, i, word, model_sum[b][32*i +: 32]));
            end
          end
        end else if (word !== '0) begin
          fail($sformatf("empty bucket %0d key word %09x", b, word));
        end
      end
      storage_check_pending = 1'b0;
    end
  end

  task automatic check_storage();
    storage_check_pending = 1'b1;
    while (storage_check_pending) begin
      @(negedge core_clk);
    end
  endtask

  // Gradients: mostly moderate normal values, sometimes special ones
  function automatic logic [15:0] random_bf16();
    logic       sign;
    logic [7:0] exponent;
    logic [6:0] mantissa;
    int         pick;
    sign = 1'($urandom());
    mantissa = 7'($urandom());
    pick = $urandom() % 1000;
    if (pick < 4) begin
      exponent = 8'hFF;
      mantissa = (pick < 2) ? 7'd0 : mantissa | 7'd1;
    end else if (pick < 12) begin
      exponent = 8'd0;
    end else if (pick < 16) begin
      exponent = 8'd0;
      mantissa = 7'd0;
    end else if (pick < 20) begin
      exponent = 8'd253 + 8'($urandom() % 2);
    end else if (pick < 24) begin
      exponent = 8'd1 + 8'($urandom() % 3);
    end else begin
      exponent = 8'd118 + 8'($urandom() % 20);
    end
    return {sign, exponent, mantissa};
  endfunction

  function automatic logic [GRAD_BITS-1:0] random_grad();
    logic [GRAD_BITS-1:0] grad;
    for (int i = 0; i < LANES; i++) begin
      grad[16*i +: 16] = random_bf16();
    end
    return grad;
  endfunction

  // Keys whose hash picks a given bucket
  function automatic logic [KEY_BITS-1:0] key_for(int bucket);
    /* verilator no_inline_task */
    logic [KEY_BITS-1:0] key;
    do begin
      key = $urandom();
    end while ((key == '0) || (key_hash(key)[23:16] != 8'(bucket)));
    return key;
  endfunction

  task automatic send(logic [KEY_BITS-1:0] key, int bucket);
    send_queue.push_back('{key: key, bucket: 8'(bucket), grad: '0});
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Wait until every update is written and every row has left
  task automatic settle();
    int quiet;
    int limit;
    quiet = 0;
    limit = 0;
    while ((quiet < 4) && (limit < 100000)) begin
      @(negedge core_clk);
      limit++;
      if ((send_queue.size() == 0) && ctl_idle && (announced == granted) && (grant_cycles.size() == 0)) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (limit >= 100000) begin
      fail("bank did not settle");
    end
    if (expected_rows.size() != 0) begin
      fail($sformatf("%0d expected rows never left the bank", expected_rows.size()));
      expected_rows.delete();
    end
    if (expected_events.size() != 0) begin
      fail($sformatf("%0d expected error events not seen", expected_events.size()));
      expected_events.delete();
    end
    if (credits != FIFO_DEPTH) begin
      fail($sformatf("%0d credits held at rest", credits));
    end
    if (announced != received) begin
      fail($sformatf("%0d rows announced, %0d received", announced, received));
    end
  endtask

  // Slow grants keep rows in the eviction buffer when the sweep ends
  task automatic flush();
    int limit;
    int saved_percent;
    saved_percent = grant_percent;
    grant_percent = 5 + ($urandom() % 30);
    model_sweep();
    ctl_flush = 1'b1;
    @(negedge core_clk);
    ctl_flush = 1'b0;
    @(negedge core_clk);
    if (ctl_flush_done !== 1'b0) begin
      fail("ctl_flush_done still high at the second edge after the pulse");
    end
    limit = 0;
    while (!ctl_flush_done && (limit < 20000)) begin
      @(negedge core_clk);
      limit++;
    end
    if (!ctl_flush_done) begin
      fail("flush never finished");
    end else if (expected_rows.size() != 0) begin
      fail($sformatf("ctl_flush_done high with %0d rows outstanding", expected_rows.size()));
    end
    grant_percent = saved_percent;
    settle();
  endtask

  task automatic inject(int sram, int bit_index);
    ctl_inject_arm = 1'b1;
    ctl_inject_sram = 4'(sram);
    ctl_inject_bit = 6'(bit_index);
    @(negedge core_clk);
    ctl_inject_arm = 1'b0;
  endtask

  task automatic expect_event(logic lost, int sram, int bucket);
    expected_events.push_back('{lost: lost, sram: 4'(sram), bucket: 8'(bucket)});
  endtask

  task automatic arm_upset(int state, int trigger, int sram, int bucket, int bit_index);
    upset_state = state;
    upset_trigger = trigger;
    upset_sram = sram;
    upset_bucket = bucket;
    upset_bit = bit_index;
    upset_armed = 1'b1;
  endtask

  task automatic check_upset_placed();
    if (upset_armed) begin
      fail($sformatf("upset not placed: no read of bucket %0d in recovery state %0d", upset_trigger, upset_state));
      upset_armed = 1'b0;
    end
  endtask

  // Root clock gate
  int gated_edges = 0;

  always @(posedge dut.clk) begin
    gated_edges++;
  end

  // Root gate output, edge by edge. The gate's enable is taken from
  // registers on core_clk, so the ports at one core edge decide whether the
  // next edge passes. The gate must stay open through reset and
  // initialization and while ctl_enable is high, and closed otherwise.
  logic gate_rose = 1'b0;
  logic gate_due_enable = 1'b1;
  logic gate_due_init = 1'b1;
  logic edge_enable = 1'b0;
  logic edge_reset_n = 1'b0;
  int   gate_open_edges = 0;
  int   gate_closed_edges = 0;

  always @(posedge dut.u_root_gate.gated_clk) begin
    gate_rose = 1'b1;
  end

  always @(posedge core_clk) begin
    edge_enable <= ctl_enable;
    edge_reset_n <= rst_n;
  end

  always @(negedge core_clk) begin
    if (cycle > 2) begin
      if (gate_due_enable && !gate_rose) begin
        fail("root gate closed with ctl_enable high");
      end else if (gate_due_init && !gate_rose) begin
        fail("root gate closed in reset or initialization");
      end else if (!gate_due_enable && !gate_due_init && gate_rose) begin
        fail("root gate passed an edge with the bank disabled and initialized");
      end
      if (gate_due_enable || gate_due_init) begin
        gate_open_edges++;
      end else begin
        gate_closed_edges++;
      end
    end
    gate_due_enable = edge_enable;
    gate_due_init = !edge_reset_n || !ctl_init_done;
    gate_rose = 1'b0;
  end

  function automatic void check_figure(string name, int value, int minimum);
    $display("COVER %s = %0d", name, value);
    if (value < minimum) begin
      fail($sformatf("%s is %0d, below %0d", name, value, minimum));
    end
  endfunction

  // Tests
  initial begin
    int                  seed;
    int                  start;
    int                  edges;
    int                  done_before;
    logic [KEY_BITS-1:0] keys [16];
    int                  hot_buckets [8];
    logic [CHECK_BITS-1:0] damage;
    logic [SRAMS*CHECK_BITS-1:0] damaged;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("seed %0d", seed);
    for (int b = 0; b < BUCKETS; b++) begin
      model_valid[b] = 1'b0;
    end

    // Reset and initialization with the bank disabled: the root gate must
    // stay open until initialization is done
    rst_n = 1'b0;
    cycles(6);
    if (ctl_flush_done !== 1'b0 || ctl_init_done !== 1'b0) begin
      fail("status not cleared by reset");
    end
    rst_n = 1'b1;
    start = cycle;
    while (!ctl_init_done && (cycle < start + 400)) begin
      @(negedge core_clk);
    end
    $display("initialization took %0d cycles", cycle - start);
    if (!ctl_init_done || (cycle - start < 256)) begin
      fail("initialization did not take 256 writes");
    end
    cycles(3);
    edges = gated_edges;
    cycles(20);
    if (gated_edges != edges) begin
      fail("bank clock runs with ctl_enable low");
    end
    ctl_enable = 1'b1;
    cycles(3);
    if (gated_edges == edges) begin
      fail("bank clock stopped with ctl_enable high");
    end
    if (!ctl_idle) begin
      fail("bank not idle after initialization");
    end
    check_storage();

    // Hot bucket at spacing 3: back-to-back repeats of one key
    keys[0] = key_for(17);
    keys[1] = key_for(17);
    for (int n = 0; n < 24; n++) begin
      send(keys[0], 17);
    end
    settle();

    // Spacing 4: one update every four cycles
    send_gap = 3;
    for (int n = 0; n < 12; n++) begin
      send(keys[0], 17);
    end
    settle();

    // Colliding keys on the hot bucket, forwarded evictions at spacing 4 then 3
    for (int n = 0; n < 12; n++) begin
      send(keys[n % 2], 17);
    end
    settle();
    send_gap = 0;
    for (int n = 0; n < 12; n++) begin
      send(keys[(n / 3) % 2], 17);
    end
    settle();
    check_storage();
    $display("hot bucket: forwarded from A3 %0d, from W %0d, forwarded evictions %0d", forward_result, forward_write, forward_evict);

    // Hot row throughput, over the span from first to last issue
    first_issue = 0;
    done_before = issued;
    for (int n = 0; n < 60; n++) begin
      send(keys[1], 17);
    end
    settle();
    $display("RATE hot row updates per cycle %0.3f", real'(issued - done_before - 1) / real'(last_issue - first_issue));

    // Spread throughput, with every row granted at once
    grant_percent = 100;
    first_issue = 0;
    done_before = issued;
    for (int n = 0; n < 400; n++) begin
      send($urandom() | 32'h1, n % 256);
    end
    settle();
    $display("RATE spread updates per cycle %0.3f", real'(issued - done_before - 1) / real'(last_issue - first_issue));
    grant_percent = 50;
    flush();
    check_storage();

    // Random traffic with collisions and hot buckets, in segments of varying
    // send and grant rates
    for (int h = 0; h < 8; h++) begin
      hot_buckets[h] = (h * 37 + 5) % 256;
    end
    for (int k = 0; k < 16; k++) begin
      keys[k] = key_for(hot_buckets[k % 8]);
    end
    random_errors = 1'b1;
    for (int segment = 0; segment < 12; segment++) begin
      send_percent = 30 + ($urandom() % 71);
      grant_percent = (segment % 4 == 3) ? 3 : 10 + ($urandom() % 91);
      for (int n = 0; n < 400; n++) begin
        int                  pick;
        logic [KEY_BITS-1:0] key;
        pick = $urandom() % 10;
        if (pick < 5) begin
          key = keys[$urandom() % 16];
        end else if (pick < 8) begin
          key = $urandom() | 32'h1;
        end else begin
          key = key_for(hot_buckets[$urandom() % 8]);
          keys[$urandom() % 16] = key;
        end
        send(key, int'(key_hash(key)[23:16]));
      end
      settle();
      check_storage();
    end
    // Use up a pending arm, then let the sweep correct what is left
    random_errors = 1'b0;
    ctl_inject_arm = 1'b0;
    send_percent = 100;
    grant_percent = 50;
    while (arm_sent) begin
      send(keys[0], int'(key_hash(keys[0])[23:16]));
      settle();
    end
    flush();
    if (arm_sent || pending_error) begin
      fail("random injection still outstanding after the flush");
    end
    check_storage();
    $display("random injections %0d: corrected %0d, overwritten %0d", random_injections, random_corrections, random_overwrites);
    $display("random traffic: %0d updates, %0d rows, claim stalls %0d, slot stalls %0d", updates_sent, received, claim_stalls, slot_stalls);

    // Single-bit error in each SRAM, corrected when the row is next used
    for (int s = 0; s < SRAMS; s++) begin
      int bucket;
      int bit_index;
      bucket = 29 * s + 3;
      keys[0] = key_for(bucket);
      send(keys[0], bucket);
      settle();
      case (s)
        0: bit_index = 33;
        1: bit_index = 32;
        2: bit_index = 0;
        3: bit_index = 31;
        default: bit_index = $urandom() % 32;
      endcase
      done_before = injections_done;
      inject(s, bit_index);
      send(keys[0], bucket);
      settle();
      if (injections_done != done_before + 1) begin
        fail("ctl_inject_done did not pulse once");
      end
      expect_event(1'b0, s, bucket);
      send(keys[0], bucket);
      settle();
      check_storage();
    end

    // Key SRAM data bit: the stored key no longer matches, and the miss it
    // would cause must not happen
    keys[0] = key_for(150);
    send(keys[0], 150);
    settle();
    inject(0, 4);
    send(keys[0], 150);
    settle();
    expect_event(1'b0, 0, 150);
    send(keys[0], 150);
    settle();
    check_storage();

    // Error in an evicted row: the colliding update evicts corrected sums
    keys[0] = key_for(99);
    keys[1] = key_for(99);
    send(keys[0], 99);
    settle();
    inject(6, 12);
    send(keys[0], 99);
    settle();
    expect_event(1'b0, 6, 99);
    send(keys[1], 99);
    settle();
    check_storage();

    // Lane bit 33 is not stored data: nothing to correct
    keys[0] = key_for(120);
    send(keys[0], 120);
    settle();
    done_before = injections_done;
    inject(2, 33);
    send(keys[0], 120);
    settle();
    send(keys[0], 120);
    settle();
    if (injections_done != done_before + 1) begin
      fail("lane bit 33 injection not reported as done");
    end
    check_storage();

    // A second arm replaces the first
    keys[0] = key_for(130);
    send(keys[0], 130);
    settle();
    done_before = injections_done;
    inject(2, 4);
    inject(7, 9);
    send(keys[0], 130);
    settle();
    if (injections_done != done_before + 1) begin
      fail("two arms gave more than one injection");
    end
    expect_event(1'b0, 7, 130);
    send(keys[0], 130);
    settle();
    check_storage();

    // Hot bucket beside an error in the same block. The hot updates change
    // the block's check bits many times, through forwarded rows, before the
    // bad word is read.
    keys[0] = key_for(40);
    keys[1] = key_for(40);
    keys[2] = key_for(41);
    send(keys[2], 41);
    send(keys[0], 40);
    settle();
    inject(5, 9);
    send(keys[2], 41);
    settle();
    for (int n = 0; n < 30; n++) begin
      send(keys[(n / 5) % 2], 40);
    end
    settle();
    send_gap = 3;
    for (int n = 0; n < 10; n++) begin
      send(keys[n % 2], 40);
    end
    settle();
    send_gap = 0;
    expect_event(1'b0, 5, 41);
    send(keys[2], 41);
    settle();
    check_storage();

    // Error written by a forwarded update in the middle of a hot run, then
    // overwritten by the next forwarded update of the same run
    done_before = injections_done;
    inject(3, 7);
    for (int n = 0; n < 6; n++) begin
      send(keys[0], 40);
    end
    settle();
    check_storage();

    // Two bad words in one block of one SRAM: both rows are lost, a single
    // bad word in another SRAM of the block is corrected, and the rebuilt
    // check bits must then correct a new error in the block
    keys[0] = key_for(65);
    keys[1] = key_for(71);
    keys[2] = key_for(76);
    send(keys[0], 65);
    send(keys[1], 71);
    send(keys[2], 76);
    settle();
    inject(4, 3);
    send(keys[0], 65);
    settle();
    inject(4, 17);
    send(keys[1], 71);
    settle();
    inject(7, 20);
    send(keys[2], 76);
    settle();
    expect_event(1'b0, 7, 76);
    expect_event(1'b1, 4, 65);
    expect_event(1'b1, 4, 71);
    model_lose(65);
    model_lose(71);
    send(keys[0], 65);
    settle();
    check_storage();
    inject(2, 11);
    send(keys[2], 76);
    settle();
    expect_event(1'b0, 2, 76);
    send(keys[2], 76);
    settle();
    check_storage();

    // Two bad key words in one block
    keys[0] = key_for(225);
    keys[1] = key_for(250);
    send(keys[0], 225);
    send(keys[1], 250);
    settle();
    inject(0, 8);
    send(keys[0], 225);
    settle();
    inject(0, 30);
    send(keys[1], 250);
    settle();
    expect_event(1'b1, 0, 225);
    expect_event(1'b1, 0, 250);
    model_lose(225);
    model_lose(250);
    send(keys[1], 250);
    settle();
    check_storage();

    // Errors met by a sweep: the row is drained with corrected data, and an
    // injection into the sweep's own key write is corrected later
    keys[0] = key_for(200);
    keys[1] = key_for(201);
    send(keys[0], 200);
    send(keys[1], 201);
    settle();
    inject(6, 10);
    send(keys[0], 200);
    settle();
    inject(0, 5);
    expect_event(1'b0, 6, 200);
    flush();
    expect_event(1'b0, 0, 0);
    keys[0] = key_for(0);
    send(keys[0], 0);
    settle();
    check_storage();

    // Flush with nothing stored, then the bank paused and resumed
    flush();
    ctl_enable = 1'b0;
    cycles(3);
    edges = gated_edges;
    cycles(10);
    if (gated_edges != edges) begin
      fail("bank clock runs with ctl_enable low");
    end
    ctl_enable = 1'b1;
    cycles(3);
    for (int n = 0; n < 200; n++) begin
      logic [KEY_BITS-1:0] key;
      key = key_for(hot_buckets[$urandom() % 8]);
      send(key, int'(key_hash(key)[23:16]));
    end
    settle();
    flush();
    check_storage();

    // Damaged check bits: a single bad word whose syndrome names a check-bit
    // position is handled like two bad words, and the block is rebuilt
    keys[0] = key_for(100);
    send(keys[0], 100);
    settle();
    inject(3, 6);
    send(keys[0], 100);
    settle();
    damage = check_bits(33'd1 << 6) ^ 6'd32;
    damaged = dut.u_protect.block_check[3];
    damaged[3*CHECK_BITS +: CHECK_BITS] ^= damage;
    force dut.u_protect.block_check[3] = damaged;
    cycles(1);
    release dut.u_protect.block_check[3];
    expect_event(1'b1, 3, 100);
    model_lose(100);
    send(keys[0], 100);
    settle();
    check_storage();

    // Upset in block 6 during its recovery scan, in another SRAM and in the
    // word read at the next edge. The scan sees two single bad words in two
    // SRAMs and corrects both.
    keys[0] = key_for(196);
    keys[1] = key_for(205);
    keys[2] = key_for(214);
    send(keys[0], 196);
    send(keys[1], 205);
    send(keys[2], 214);
    settle();
    inject(2, 9);
    send(keys[0], 196);
    settle();
    arm_upset(REC_SCAN, 205, 5, 205, 13);
    expect_event(1'b0, 2, 196);
    expect_event(1'b0, 5, 205);
    send(keys[0], 196);
    settle();
    check_upset_placed();
    check_storage();

    // Upset during the scan in a word not yet read, in the SRAM of the first
    // bad word. That SRAM then has two bad words, so both rows are lost and
    // the block is rebuilt, and a later error in a third row is corrected.
    inject(2, 9);
    send(keys[0], 196);
    settle();
    arm_upset(REC_SCAN, 200, 2, 214, 20);
    expect_event(1'b1, 2, 196);
    expect_event(1'b1, 2, 214);
    model_lose(196);
    model_lose(214);
    send(keys[0], 196);
    settle();
    check_upset_placed();
    check_storage();
    inject(7, 4);
    send(keys[1], 205);
    settle();
    expect_event(1'b0, 7, 205);
    send(keys[1], 205);
    settle();
    check_storage();

    // Upset during the scan in a word read at the edge before, same SRAM.
    // The scan never sees it, the first word is corrected, and the upset
    // word is corrected on its own when an update reads it.
    send(keys[2], 214);
    settle();
    inject(2, 9);
    send(keys[2], 214);
    settle();
    arm_upset(REC_SCAN, 206, 2, 205, 20);
    expect_event(1'b0, 2, 214);
    send(keys[2], 214);
    settle();
    check_upset_placed();
    if (!word_parity_error(2, 205)) begin
      fail("upset word behind the scan no longer bad after the recovery");
    end
    expect_event(1'b0, 2, 205);
    send(keys[1], 205);
    settle();
    check_storage();

    // Upset in block 4 during its rebuild pass, after two bad words in SRAM
    // 4, in a word of another SRAM not yet read. The pass finds that row bad
    // too: it is emptied, reported lost and left out of the rebuilt check
    // bits, which must then correct a later error in another row.
    keys[0] = key_for(131);
    keys[1] = key_for(137);
    keys[2] = key_for(145);
    keys[3] = key_for(152);
    send(keys[0], 131);
    send(keys[1], 137);
    send(keys[2], 145);
    send(keys[3], 152);
    settle();
    inject(4, 3);
    send(keys[0], 131);
    settle();
    inject(4, 17);
    send(keys[1], 137);
    settle();
    arm_upset(REC_LOSS, 140, 6, 145, 25);
    expect_event(1'b1, 4, 131);
    expect_event(1'b1, 4, 137);
    expect_event(1'b1, 6, 145);
    model_lose(131);
    model_lose(137);
    model_lose(145);
    send(keys[0], 131);
    settle();
    check_upset_placed();
    check_storage();
    inject(1, 30);
    send(keys[3], 152);
    settle();
    expect_event(1'b0, 1, 152);
    send(keys[3], 152);
    settle();
    check_storage();

    // Upset during the rebuild pass in a word it has already read. The
    // rebuilt check bits hold the word as it was, so the upset is corrected
    // later like any single error.
    send(keys[1], 137);
    send(keys[2], 145);
    settle();
    inject(3, 5);
    send(keys[1], 137);
    settle();
    inject(3, 22);
    send(keys[2], 145);
    settle();
    arm_upset(REC_LOSS, 132, 8, 131, 2);
    expect_event(1'b1, 3, 137);
    expect_event(1'b1, 3, 145);
    model_lose(137);
    model_lose(145);
    send(keys[1], 137);
    settle();
    check_upset_placed();
    if (!word_parity_error(8, 131)) begin
      fail("upset word behind the rebuild pass no longer bad after the recovery");
    end
    expect_event(1'b0, 8, 131);
    send(keys[0], 131);
    settle();
    check_storage();

    // Core reset with traffic in flight, then a fresh start
    for (int n = 0; n < 100; n++) begin
      logic [KEY_BITS-1:0] key;
      key = key_for(hot_buckets[$urandom() % 8]);
      send(key, int'(key_hash(key)[23:16]));
    end
    cycles(30);
    rst_n = 1'b0;
    cycles(4);
    send_queue.delete();
    expected_rows.delete();
    expected_events.delete();
    credits = FIFO_DEPTH;
    announced = 0;
    granted = 0;
    received = 0;
    for (int b = 0; b < BUCKETS; b++) begin
      model_valid[b] = 1'b0;
    end
    if (ctl_init_done || ctl_flush_done || ctl_idle || (evt_key != '0) || (evt_sum != '0) || upd_credit || evt_avail) begin
      fail("outputs not cleared in reset");
    end
    rst_n = 1'b1;
    start = cycle;
    while (!ctl_init_done && (cycle < start + 400)) begin
      @(negedge core_clk);
    end
    for (int n = 0; n < 300; n++) begin
      logic [KEY_BITS-1:0] key;
      key = key_for(hot_buckets[$urandom() % 8]);
      send(key, int'(key_hash(key)[23:16]));
    end
    settle();
    check_storage();
    flush();
    check_storage();

    // Core reset with the bank disabled. Initialization must still write
    // every word, and the root gate then stays shut until ctl_enable rises.
    ctl_enable = 1'b0;
    cycles(3);
    rst_n = 1'b0;
    cycles(4);
    rst_n = 1'b1;
    start = cycle;
    while (!ctl_init_done && (cycle < start + 400)) begin
      @(negedge core_clk);
    end
    if (!ctl_init_done || (cycle - start != 257)) begin
      fail($sformatf("initialization with the bank disabled ended %0d cycles after reset, not 257", cycle - start));
    end
    for (int s = 0; s < SRAMS; s++) begin
      for (int b = 0; b < BUCKETS; b++) begin
        if (sram_word(s, b) !== '0) begin
          fail($sformatf("SRAM %0d bucket %0d not cleared by initialization", s, b));
        end
      end
    end
    edges = gated_edges;
    cycles(40);
    if (gated_edges != edges) begin
      fail("bank clock runs with ctl_enable low after initialization");
    end
    ctl_enable = 1'b1;
    cycles(3);
    for (int n = 0; n < 50; n++) begin
      logic [KEY_BITS-1:0] key;
      key = key_for(hot_buckets[$urandom() % 8]);
      send(key, int'(key_hash(key)[23:16]));
    end
    settle();
    flush();
    check_storage();

    $display("updates %0d, credits returned %0d, rows %0d, error events %0d, injections %0d", updates_sent, credits_returned, received, events_seen, injections_done);
    check_figure("forward_result", forward_result, 1);
    check_figure("forward_write", forward_write, 1);
    check_figure("forward_evict", forward_evict, 1);
    check_figure("squashes", squashes, 10);
    check_figure("squash_younger", squash_younger, 1);
    check_figure("squash_older", squash_older, 1);
    check_figure("random_corrections", random_corrections, 5);
    check_figure("claim_stalls", claim_stalls, 1);
    check_figure("slot_stalls", slot_stalls, 1);
    check_figure("sweep_steps", sweeps_issued, 5 * BUCKETS);
    check_figure("prompt_issues", prompt_issues, 20);
    check_figure("gate_open_edges", gate_open_edges, 1000);
    check_figure("gate_closed_edges", gate_closed_edges, 60);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    fail("time-out");
    $finish;
  end

endmodule
