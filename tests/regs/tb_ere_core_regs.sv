// Unit testbench for the error counters, error log and interrupt of ere_core_regs
module tb_ere_core_regs;

  localparam int BANKS = 8;
  localparam int unsigned HELD = 32'hFFFF;

  // Word addresses from the byte offsets of the register map
  localparam logic [9:0] IRQ_STATUS    = 10'(12'h01C >> 2);
  localparam logic [9:0] IRQ_ENABLE    = 10'(12'h020 >> 2);
  localparam logic [9:0] ERR_CORRECTED = 10'(12'h024 >> 2);
  localparam logic [9:0] ERR_LOST      = 10'(12'h028 >> 2);
  localparam logic [9:0] ERR_LOG       = 10'(12'h02C >> 2);

  // Clock and cycle count
  logic clk = 1'b0;
  int   cycle = 0;

  always #0.625 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Ports
  logic                      rst_n = 1'b0;
  logic                      request = 1'b0;
  logic [9:0]                hold_addr = '0;
  logic [31:0]               hold_wdata = '0;
  logic                      hold_write = 1'b0;
  logic                      acknowledge;
  logic [31:0]               read_data;
  logic                      read_error;
  logic                      bank_live = 1'b1;
  logic [BANKS-1:0]          bank_init_done = '1;
  logic [BANKS-1:0]          err_valid = '0;
  logic [BANKS-1:0]          err_lost = '0;
  logic [BANKS-1:0][3:0]     err_sram = '0;
  logic [BANKS-1:0][7:0]     err_bucket = '0;
  logic [BANKS-1:0]          inject_done = '0;
  logic [BANKS-1:0]          inject_arm;
  logic [BANKS-1:0]          inject_select;
  logic [3:0]                inject_sram;
  logic [5:0]                inject_bit;
  logic [BANKS-1:0]          bank_active;
  logic [3:0]                active_count;
  logic [7:0][2:0]           rank_bank;
  logic                      init_done;
  logic                      flush_start;
  logic                      flush_busy = 1'b0;
  logic                      flush_done = 1'b0;
  logic [4:0]                owner_shift;
  logic [63:0][2:0]          owner_map;
  logic [5:0]                credit_count = 6'd16;
  logic                      irq_level;

  ere_core_regs #(.BANKS(BANKS)) dut (.*);

  // Failures
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("FAIL: too many errors");
      $finish;
    end
  endfunction

  // Model of the registers
  int unsigned corrected_model = 0;
  int unsigned lost_model = 0;
  logic [2:0]  status_model = '0;
  logic [2:0]  enable_model = '0;
  logic [31:0] log_model = '0;
  longint      events_driven = 0;

  function automatic int unsigned saturate(int unsigned count);
    return count > HELD ? HELD : count;
  endfunction

  function automatic int unsigned ones(logic [BANKS-1:0] mask);
    int unsigned count = 0;
    for (int b = 0; b < BANKS; b++) begin
      count += 32'(mask[b]);
    end
    return count;
  endfunction

  // Event drive. Every report is a pulse of one cycle, so valid is dropped
  // at each rising edge. Banks that do not report get random lost, SRAM and
  // bucket bits, which must be ignored.
  logic [BANKS-1:0]      next_valid;
  logic [BANKS-1:0]      next_lost;
  logic [BANKS-1:0][3:0] next_sram;
  logic [BANKS-1:0][7:0] next_bucket;

  always @(posedge clk) begin
    err_valid <= '0;
  end

  task automatic drive_events(logic [BANKS-1:0] valid, logic [BANKS-1:0] lost);
    @(negedge clk);
    next_valid = valid;
    for (int b = 0; b < BANKS; b++) begin
      next_lost[b] = valid[b] ? lost[b] : 1'($urandom());
      next_sram[b] = 4'($urandom_range(8, 0));
      next_bucket[b] = 8'($urandom());
    end
    err_valid = next_valid;
    err_lost = next_lost;
    err_sram = next_sram;
    err_bucket = next_bucket;
  endtask

  function automatic logic [BANKS-1:0] pick_banks(int unsigned count);
    logic [BANKS-1:0] mask = '0;
    int unsigned placed = 0;
    while (placed < count) begin
      int b = int'($urandom_range(BANKS - 1, 0));
      if (!mask[b]) begin
        mask[b] = 1'b1;
        placed++;
      end
    end
    return mask;
  endfunction

  // Lowest reporting bank wins. The interface document gives only "the
  // first event", so this order is checked as the RTL defines it.
  function automatic logic [31:0] log_entry();
    for (int b = 0; b < BANKS; b++) begin
      if (next_valid[b]) begin
        return {1'b1, next_lost[b], 3'b0, 3'(b), 4'b0, next_sram[b], 8'b0, next_bucket[b]};
      end
    end
    return '0;
  endfunction

  function automatic void count_driven_events();
    int unsigned corrected = ones(next_valid & ~next_lost);
    int unsigned lost = ones(next_valid & next_lost);
    corrected_model = saturate(corrected_model + corrected);
    lost_model = saturate(lost_model + lost);
    status_model |= {1'b0, lost != 0, corrected != 0};
    if (!log_model[31]) begin
      log_model = log_entry();
    end
    events_driven += longint'(corrected) + longint'(lost);
  endfunction

  task automatic report(logic [BANKS-1:0] valid, logic [BANKS-1:0] lost);
    drive_events(valid, lost);
    count_driven_events();
  endtask

  task automatic idle(int count);
    repeat (count) begin
      drive_events('0, '0);
    end
  endtask

  // Register access through the core side's four-phase handshake
  int request_cycle;
  int acknowledge_cycle;

  task automatic access(logic [9:0] word, logic write, logic [31:0] data, output logic [31:0] value);
    @(negedge clk);
    hold_addr = word;
    hold_wdata = data;
    hold_write = write;
    request = 1'b1;
    request_cycle = cycle;
    do begin
      @(negedge clk);
    end while (!acknowledge && cycle < request_cycle + 20);
    if (!acknowledge) begin
      fail($sformatf("no acknowledge for word 0x%03h", word));
    end
    acknowledge_cycle = cycle;
    value = read_data;
    if (read_error) begin
      fail($sformatf("read_error on word 0x%03h", word));
    end
    request = 1'b0;
    while (acknowledge && cycle < acknowledge_cycle + 20) begin
      @(negedge clk);
    end
    if (acknowledge) begin
      fail("acknowledge stays high");
    end
  endtask

  task automatic read_register(logic [9:0] word, output logic [31:0] value);
    access(word, 1'b0, 32'd0, value);
  endtask

  task automatic write_register(logic [9:0] word, logic [31:0] data);
    logic [31:0] unused;
    access(word, 1'b1, data, unused);
    case (word)
      ERR_CORRECTED: corrected_model = 0;
      ERR_LOST:      lost_model = 0;
      ERR_LOG:       log_model = '0;
      IRQ_STATUS:    status_model &= ~data[2:0];
      IRQ_ENABLE:    enable_model = data[2:0];
      default: ;
    endcase
  endtask

  task automatic expect_register(string where, string name, logic [9:0] word, logic [31:0] expected);
    logic [31:0] value;
    read_register(word, value);
    if (value !== expected) begin
      fail($sformatf("%s: %s read 0x%08h, expected 0x%08h", where, name, value, expected));
    end
  endtask

  // The held answer must not change while the core is in reset with the
  // request high, since the APB side can still take it
  logic        answer_watch = 1'b0;
  logic [31:0] answer_data;
  logic        answer_error;

  always @(posedge clk) begin
    if (answer_watch && (read_data !== answer_data || read_error !== answer_error)) begin
      fail($sformatf("answer changed in reset with the request high: read_data 0x%08h to 0x%08h, read_error %b to %b",
                     answer_data, read_data, answer_error, read_error));
    end
    answer_watch = !rst_n && request;
    answer_data = read_data;
    answer_error = read_error;
  end

  // A read answered, then a core reset of 24 cycles with the request still
  // high. The answer holds through the reset, and the error replaces it at
  // the first edge after the release.
  task automatic answer_through_reset(logic [9:0] word, logic [31:0] expected);
    logic [31:0] held;
    @(negedge clk);
    hold_addr = word;
    hold_wdata = '0;
    hold_write = 1'b0;
    request = 1'b1;
    request_cycle = cycle;
    do begin
      @(negedge clk);
    end while (!acknowledge && cycle < request_cycle + 20);
    held = read_data;
    if (!acknowledge || read_error || held !== expected) begin
      fail($sformatf("held answer: acknowledge %b, read_error %b, read_data 0x%08h, expected 0x%08h",
                     acknowledge, read_error, held, expected));
    end

    rst_n = 1'b0;
    repeat (24) begin
      @(negedge clk);
    end
    if (read_data !== held || read_error !== 1'b0) begin
      fail($sformatf("answer at the end of the reset: read_data 0x%08h, read_error %b", read_data, read_error));
    end
    rst_n = 1'b1;
    @(negedge clk);
    if (acknowledge !== 1'b1 || read_error !== 1'b1 || read_data !== 32'd0) begin
      fail($sformatf("answer after the release: acknowledge %b, read_error %b, read_data 0x%08h", acknowledge,
                     read_error, read_data));
    end

    request = 1'b0;
    acknowledge_cycle = cycle;
    while (acknowledge && cycle < acknowledge_cycle + 20) begin
      @(negedge clk);
    end
    if (acknowledge) begin
      fail("acknowledge stays high after a reset under a held answer");
    end
    corrected_model = 0;
    lost_model = 0;
    status_model = '0;
    enable_model = '0;
    log_model = '0;
  endtask

  // Compare every modelled register with the RTL, after the event pipeline
  // has drained
  task automatic check_state(string where);
    idle(3);
    expect_register(where, "ERR_CORRECTED", ERR_CORRECTED, corrected_model);
    expect_register(where, "ERR_LOST", ERR_LOST, lost_model);
    expect_register(where, "ERR_LOG", ERR_LOG, log_model);
    expect_register(where, "IRQ_STATUS", IRQ_STATUS, {29'b0, status_model});
    expect_register(where, "IRQ_ENABLE", IRQ_ENABLE, {29'b0, enable_model});
    if (irq_level !== ((status_model & enable_model) != 3'b0)) begin
      fail($sformatf("%s: irq_level %b with IRQ_STATUS %03b and IRQ_ENABLE %03b", where, irq_level, status_model, enable_model));
    end
  endtask

  // Count one kind of event up to an exact value, up to eight banks a cycle
  task automatic fill(logic lost, int unsigned target);
    int unsigned count = lost ? lost_model : corrected_model;
    while (count < target) begin
      int unsigned step = target - count > BANKS ? BANKS : target - count;
      logic [BANKS-1:0] banks = pick_banks(step);
      report(banks, lost ? banks : '0);
      count += step;
    end
  endtask

  // Saturation of one counter
  task automatic saturation(logic lost, logic [9:0] word, string name);
    int unsigned below [5] = '{1, 2, 8, 7, 1};
    int unsigned burst [5] = '{3, 3, 8, 8, 1};
    logic [31:0] clear_data [5] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_FFFF, 32'h0001_0000, 32'h1234_5678};

    for (int i = 0; i < 5; i++) begin
      string where = $sformatf("%s saturation %0d (%0d below, %0d events)", name, i, below[i], burst[i]);
      logic [BANKS-1:0] banks;

      // Exact on the way up
      fill(lost, HELD - below[i]);
      check_state({where, ", before"});

      // Crossing or landing on 65,535 in one cycle
      banks = pick_banks(burst[i]);
      report(banks, lost ? banks : '0);
      check_state({where, ", at"});

      // Held through further full cycles, with the other kind mixed in
      repeat (200) begin
        banks = pick_banks(BANKS);
        report(banks, lost ? banks : '0);
      end
      repeat (50) begin
        report(pick_banks($urandom_range(BANKS, 1)), pick_banks($urandom_range(BANKS, 0)));
      end
      check_state({where, ", held"});

      // The status bit follows every event while the count is held
      write_register(IRQ_STATUS, 32'h7);
      check_state({where, ", status cleared"});
      banks = pick_banks(1);
      report(banks, lost ? banks : '0);
      check_state({where, ", status set again"});

      // Any write clears, and counting resumes
      write_register(word, clear_data[i]);
      check_state({where, ", cleared"});
      repeat (5) begin
        report(pick_banks($urandom_range(BANKS, 1)), pick_banks($urandom_range(BANKS, 0)));
      end
      check_state({where, ", resumed"});
      write_register(word, $urandom());
    end
  endtask

  // A clearing write with one cycle of events placed at a given offset from
  // the request. The write takes effect at the edge where acknowledge rises,
  // and events are registered once before they count, so events sampled
  // one edge earlier fall in the cycle of the clear. The interface document
  // is silent on that cycle, so the RTL's handling is checked: a counter or
  // the log takes those events after its clear, and an event beats a write
  // of 1 to its IRQ_STATUS bit.
  task automatic clear_against_events(string where, logic [9:0] word, logic [31:0] data, int offset,
                                      logic [BANKS-1:0] valid, logic [BANKS-1:0] lost, output logic coincident);
    logic [31:0] unused;
    int          event_cycle;
    logic [31:0] entry;
    logic        after;
    logic [2:0]  status_before = status_model;

    fork
      access(word, 1'b1, data, unused);
      begin
        repeat (offset) begin
          @(negedge clk);
        end
        drive_events(valid, lost);
        event_cycle = cycle;
        entry = log_entry();
        count_driven_events();
      end
    join

    // Driven after edge N, sampled at edge N+1, counted at edge N+2
    after = event_cycle + 2 >= acknowledge_cycle;
    coincident = event_cycle + 2 == acknowledge_cycle;
    case (word)
      ERR_CORRECTED: corrected_model = after ? ones(valid & ~lost) : 0;
      ERR_LOST:      lost_model = after ? ones(valid & lost) : 0;
      ERR_LOG:       log_model = after ? entry : 0;
      IRQ_STATUS:    status_model = (status_before & ~data[2:0])
                                    | (after ? {1'b0, (valid & lost) != 0, (valid & ~lost) != 0} : 3'b0);
      default: ;
    endcase
    check_state($sformatf("%s, events %0d cycles after the request, %0s", where, event_cycle - request_cycle,
                          coincident ? "in the cycle of the clear" : after ? "after the clear" : "before the clear"));
  endtask

  task automatic coincidence(logic [9:0] word, string name, logic kind);
    int unsigned      burst [3] = '{1, 3, 8};
    logic [BANKS-1:0] banks;
    logic [BANKS-1:0] others;
    logic             coincident;
    int               hits = 0;

    // Offset sweep from an ordinary count, the other kind mixed in
    for (int offset = 0; offset < 8; offset++) begin
      report(pick_banks(BANKS), pick_banks($urandom_range(BANKS, 0)));
      banks = pick_banks($urandom_range(BANKS, 1));
      others = pick_banks(2) & ~banks;
      clear_against_events({name, " cleared against events"}, word, word == IRQ_STATUS ? 32'h3 : $urandom(),
                           offset, banks | others, kind ? banks : others, coincident);
      hits += int'(coincident);
    end
    if (hits != 1) begin
      fail($sformatf("%s: %0d offsets fell in the cycle of the clear, expected 1", name, hits));
    end

    // The cycle of the clear with the counter held at 65,535
    if (word == ERR_CORRECTED || word == ERR_LOST) begin
      for (int i = 0; i < 3; i++) begin
        fill(kind, HELD);
        report(pick_banks(BANKS), kind ? pick_banks(BANKS) : '0);
        banks = pick_banks(burst[i]);
        clear_against_events($sformatf("%s cleared at 65,535 against %0d events", name, burst[i]), word,
                             32'hFFFF_FFFF, 2, banks, kind ? banks : '0, coincident);
        if (!coincident) begin
          fail($sformatf("%s: offset 2 missed the cycle of the clear", name));
        end
      end
    end
  endtask

  // Sequence
  initial begin
    int seed;
    logic [BANKS-1:0] banks;
    int unsigned      density;
    realtime          start;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("seed %0d", seed);
    start = $realtime;

    // Reset
    rst_n = 1'b0;
    idle(4);
    rst_n = 1'b1;
    idle(2);
    check_state("after reset");
    write_register(IRQ_ENABLE, 32'h3);
    check_state("interrupts enabled");

    // First event, logged, several banks in one cycle
    banks = pick_banks(5);
    report(banks, pick_banks(2) & banks);
    check_state("first events");

    // Exact counts on the way up, random mixes of up to eight banks a cycle
    for (int burst = 0; burst < 40; burst++) begin
      density = $urandom_range(BANKS, 0);
      repeat ($urandom_range(60, 1)) begin
        report(pick_banks($urandom_range(density, 0)), pick_banks($urandom_range(BANKS, 0)));
      end
      check_state($sformatf("burst %0d", burst));
    end

    // Saturation of each counter, and both at once
    saturation(1'b0, ERR_CORRECTED, "ERR_CORRECTED");
    saturation(1'b1, ERR_LOST, "ERR_LOST");
    fill(1'b0, HELD);
    fill(1'b1, HELD);
    report('1, 8'h0F);
    check_state("both held");

    // Clearing one counter leaves the other, the log and the status
    write_register(ERR_LOST, 32'h0);
    check_state("ERR_LOST cleared with ERR_CORRECTED held");
    write_register(ERR_CORRECTED, 32'h0);
    check_state("both cleared");

    // A new log entry after its clear, with the counters held
    fill(1'b0, HELD);
    fill(1'b1, HELD);
    write_register(ERR_LOG, 32'hFFFF_FFFF);
    check_state("log cleared at 65,535");
    report(8'b1010_0000, 8'b1000_0000);
    report(8'b0000_0011, 8'b0000_0001);
    check_state("log after its clear");

    // The interrupt level with only one source enabled
    write_register(IRQ_STATUS, 32'h7);
    write_register(IRQ_ENABLE, 32'h2);
    report(8'h01, 8'h00);
    check_state("corrected only, LOST enabled");
    report(8'h02, 8'h02);
    check_state("lost, LOST enabled");
    write_register(IRQ_ENABLE, 32'h3);
    check_state("both enabled");

    // Events against a clearing write
    coincidence(ERR_CORRECTED, "ERR_CORRECTED", 1'b0);
    coincidence(ERR_LOST, "ERR_LOST", 1'b1);
    coincidence(ERR_LOG, "ERR_LOG", 1'b0);
    coincidence(ERR_LOG, "ERR_LOG", 1'b1);
    coincidence(IRQ_STATUS, "IRQ_STATUS", 1'b0);
    coincidence(IRQ_STATUS, "IRQ_STATUS", 1'b1);

    // A core reset returns the held counters to zero
    fill(1'b0, HELD);
    fill(1'b1, HELD);
    check_state("held before reset");
    rst_n = 1'b0;
    idle(4);
    rst_n = 1'b1;
    idle(2);
    corrected_model = 0;
    lost_model = 0;
    status_model = '0;
    enable_model = '0;
    log_model = '0;
    check_state("after second reset");

    // A core reset under a held answer
    report(8'b0010_0100, 8'b0000_0100);
    check_state("events before a reset under a held answer");
    answer_through_reset(ERR_LOG, log_model);
    idle(2);
    check_state("after a reset under a held answer");

    $display("events %0d, cycles %0d, simulated %0.1f us", events_driven, cycle, ($realtime - start) / 1000.0);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    fail("time-out");
    $finish;
  end

endmodule
