`timescale 1ns/1ps
// Self-checking top-level testbench of the reduce engine
module ere_tb;

  import ere_tb_pkg::*;

  // The scan ports are as wide as eight banks need. The engine's own banks
  // and egress_credits are read from CONFIG before the core leaves reset.
  localparam int SCAN_BITS = 4 + 4 * MAX_BANKS;
  localparam logic [31:0] ID_VALUE = 32'h4552_4501;

  // Clocks and resets

  real core_period;
  real apb_period;
  real apb_phase;
  logic core_clk;
  logic apb_clk;
  logic core_rst_n;

  initial begin
    core_period = 1.25;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 1'b0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // apb_clk is offset by an odd amount so its edges never meet core_clk's
  initial begin
    apb_period = 10.0;
    apb_phase = 3.17;
    apb_clk = 1'b0;
    #(apb_phase);
    forever begin
      #(apb_period / 2.0);
      apb_clk = ~apb_clk;
    end
  end

  // Engine and bench components

  logic         in0_valid;
  logic         in0_ready;
  logic [31:0]  in0_key;
  logic [127:0] in0_grad;
  logic         in1_valid;
  logic         in1_ready;
  logic [31:0]  in1_key;
  logic [127:0] in1_grad;
  logic         eg_valid;
  logic [31:0]  eg_key;
  logic [255:0] eg_sum;
  logic [2:0]   eg_pkg;
  logic         eg_credit;
  logic         eg_rst_n;
  logic         apb_rst_n;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         scan_en;
  logic [SCAN_BITS-1:0] scan_in;
  logic [SCAN_BITS-1:0] scan_out;

  ere dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in0_valid(in0_valid),
    .in0_ready(in0_ready),
    .in0_key(in0_key),
    .in0_grad(in0_grad),
    .in1_valid(in1_valid),
    .in1_ready(in1_ready),
    .in1_key(in1_key),
    .in1_grad(in1_grad),
    .eg_valid(eg_valid),
    .eg_key(eg_key),
    .eg_sum(eg_sum),
    .eg_pkg(eg_pkg),
    .eg_credit(eg_credit),
    .eg_rst_n(eg_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  ere_tb_ingress u_in0 (
    .clk(core_clk),
    .ready(in0_ready),
    .valid(in0_valid),
    .key(in0_key),
    .grad(in0_grad)
  );

  ere_tb_ingress u_in1 (
    .clk(core_clk),
    .ready(in1_ready),
    .valid(in1_valid),
    .key(in1_key),
    .grad(in1_grad)
  );

  ere_tb_adapter u_adapter (
    .clk(core_clk),
    .eg_valid(eg_valid),
    .eg_credit(eg_credit),
    .eg_rst_n(eg_rst_n)
  );

  ere_tb_apb u_apb (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  ere_tb_scoreboard u_scoreboard (
    .clk(core_clk),
    .core_rst_n(core_rst_n),
    .in0_valid(in0_valid),
    .in0_ready(in0_ready),
    .in0_key(in0_key),
    .in0_grad(in0_grad),
    .in1_valid(in1_valid),
    .in1_ready(in1_ready),
    .in1_key(in1_key),
    .in1_grad(in1_grad),
    .eg_valid(eg_valid),
    .eg_key(eg_key),
    .eg_sum(eg_sum),
    .eg_pkg(eg_pkg)
  );

  // Bench state

  string test;
  int banks;
  int egress_credits;
  logic [7:0] all_banks;
  int unsigned failures;
  logic flush_running;
  longint unsigned flush_written;

  initial begin
    test = "workload";
    banks = MAX_BANKS;
    egress_credits = 16;
    all_banks = 8'hFF;
    failures = 0;
    flush_running = 1'b0;
    flush_written = 0;
    note_flush = 1'b0;
    core_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL: %s (core cycle %0d, %0t)", message, u_scoreboard.cycle, $realtime);
    failures++;
  endfunction

  function automatic longint unsigned now();
    return u_scoreboard.cycle;
  endfunction

  task automatic wait_cycles(input int unsigned count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_apb_cycles(input int unsigned count);
    repeat (count) @(posedge apb_clk);
  endtask

  // Registers

  // Owner map, shift and flush writes may act anywhere inside their
  // transfer, so the scoreboard hears of them at both ends.
  logic note_flush;

  task automatic note_begin(input logic [11:0] addr, input logic [31:0] data,
                            input longint unsigned start);
    note_flush = 1'b0;
    if (addr[11:2] == REG_OWNER_SHIFT[11:2]) begin
      u_scoreboard.owner_write_begin(1'b1, 0, data, start);
    end else if (addr[11:8] == 4'h1) begin
      u_scoreboard.owner_write_begin(1'b0, int'(addr[7:2]), data, start);
    end else if (addr[11:2] == REG_CONTROL[11:2] && data[0] && !flush_running) begin
      u_scoreboard.flush_write_begin(start);
      note_flush = 1'b1;
      flush_running = 1'b1;
    end
  endtask

  task automatic note_end(input logic [11:0] addr, input logic [31:0] data, input logic ok);
    if (addr[11:2] == REG_OWNER_SHIFT[11:2] || addr[11:8] == 4'h1) begin
      u_scoreboard.owner_write_end(ok);
    end else if (addr[11:2] == REG_BANK_ENABLE[11:2] && ok) begin
      u_scoreboard.enable = data[7:0] & all_banks;
    end else if (note_flush) begin
      u_scoreboard.flush_write_end(ok);
      flush_running = ok;
      flush_written = now();
      if (ok) begin
        $display("flush written by cycle %0d", now());
      end
    end
  endtask

  // Register accesses of the runs all go through one process, so the
  // transfer is elaborated once and not at every call site.
  event request;
  event reply;
  logic request_write;
  logic request_note;
  logic [11:0] request_addr;
  logic [31:0] request_data;
  logic [31:0] reply_data;
  logic reply_error;
  logic reply_abandoned;

  always begin
    longint unsigned start;
    @(request);
    start = now();
    if (request_note && request_write) begin
      note_begin(request_addr, request_data, start);
    end
    u_apb.transfer(request_write, request_addr, request_data, 1'b0, reply_data, reply_error,
                   reply_abandoned);
    if (request_note && request_write) begin
      note_end(request_addr, request_data, !reply_error && !reply_abandoned);
    end
    -> reply;
  end

  task automatic reg_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output logic error);
    request_write = write;
    request_note = 1'b1;
    request_addr = addr;
    request_data = data;
    -> request;
    @(reply);
    rdata = reply_data;
    error = reply_error || reply_abandoned;
    if (reply_abandoned) begin
      fail($sformatf("transfer to %03h abandoned", addr));
    end
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    reg_access(1'b1, addr, data, rdata, error);
    if (error) begin
      fail($sformatf("write of %08h to %03h ended with pslverr", data, addr));
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    reg_access(1'b0, addr, 32'd0, data, error);
    if (error) begin
      fail($sformatf("read of %03h ended with pslverr", addr));
    end
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s reads %08h, expected %08h", name, data, expected));
    end
  endtask

  task automatic reg_expect_error(input logic write, input logic [11:0] addr, input logic [31:0] data,
                                  input string name);
    logic [31:0] rdata;
    logic error;
    request_write = write;
    request_note = 1'b0;
    request_addr = addr;
    request_data = data;
    -> request;
    @(reply);
    error = reply_error;
    if (!error || reply_abandoned) begin
      fail($sformatf("%s %s at %03h ended without pslverr", name, write ? "write" : "read", addr));
    end
  endtask

  task automatic expect_irq(input logic level, input string name);
    wait_apb_cycles(4);
    if (apb_irq !== level) begin
      fail($sformatf("apb_irq is %b, expected %b: %s", apb_irq, level, name));
    end
  endtask

  // Initialization and flush

  task automatic wait_init();
    logic [31:0] status;
    logic [31:0] rdata;
    logic error;
    int polls;
    polls = 0;
    forever begin
      reg_access(1'b0, REG_STATUS, 32'd0, rdata, error);
      status = error ? 32'd0 : rdata;
      if (status[0]) begin
        break;
      end
      polls++;
      if (polls > 200) begin
        fail("STATUS.INIT_DONE never rose");
        break;
      end
    end
  endtask

  task automatic wait_flush_done();
    logic [31:0] status;
    longint unsigned start;
    int polls;
    polls = 0;
    forever begin
      start = now();
      reg_read(REG_STATUS, status);
      if (!status[1]) begin
        break;
      end
      if (u_scoreboard.last_accept > flush_written && u_scoreboard.last_accept <= start) begin
        fail($sformatf("update taken at cycle %0d during a flush", u_scoreboard.last_accept));
      end
      polls++;
      if (polls > 2000) begin
        fail("flush never finished");
        break;
      end
    end
    if (!status[2]) begin
      fail("STATUS.FLUSH_DONE low after a flush");
    end
    if (u_scoreboard.flush_open) begin
      u_scoreboard.finish_flush();
    end
    flush_running = 1'b0;
    $display("flush done by cycle %0d, %0d rows sent so far", now(), u_scoreboard.rows);
  endtask

  task automatic flush();
    reg_write(REG_CONTROL, 32'd1);
    wait_flush_done();
  endtask

  task automatic wait_drained(input int unsigned extra);
    int unsigned waited;
    waited = 0;
    while (!u_in0.idle() || !u_in1.idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited == 30000) begin
        fail($sformatf("%0d and %0d updates still offered after %0d cycles", u_in0.depth(),
                       u_in1.depth(), waited));
      end
    end
    wait_cycles(extra);
  endtask

  // Resets

  task automatic start_up();
    u_in0.drive_delay = core_period * 0.2;
    u_in1.drive_delay = core_period * 0.2;
    u_adapter.drive_delay = core_period * 0.2;
    core_rst_n = 1'b0;
    wait_cycles(12);
    wait_apb_cycles(3);
    @(posedge apb_clk);
    #(apb_period * 0.3);
    u_apb.rst_n = 1'b1;
    wait_apb_cycles(3);
    read_config();
    @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 1'b1;
    u_adapter.eg_rst_n = 1'b1;
    wait_init();
  endtask

  task automatic read_config();
    logic [31:0] data;
    reg_read(REG_CONFIG, data);
    banks = int'(data[3:0]);
    egress_credits = int'(data[12:8]);
    if (banks < 6 || banks > MAX_BANKS || egress_credits == 0 || data[31:13] != 0 || data[7:4] != 0) begin
      fail($sformatf("CONFIG reads %08h", data));
      banks = MAX_BANKS;
      egress_credits = 16;
    end
    all_banks = 8'((1 << banks) - 1);
    u_scoreboard.banks = banks;
    u_scoreboard.clear_state();
    u_adapter.credits = egress_credits;
    u_adapter.available = egress_credits;
    $display("engine with %0d banks and %0d egress credits", banks, egress_credits);
  endtask

  task automatic core_reset(input int unsigned hold_cycles, input real offset);
    @(posedge core_clk);
    #(offset);
    core_rst_n = 1'b0;
    flush_running = 1'b0;
    wait_cycles(hold_cycles);
    @(posedge core_clk);
    #(offset);
    core_rst_n = 1'b1;
  endtask

  // Keys and gradients

  task automatic push(input int stream, input logic [31:0] key, input logic [127:0] grad);
    if (stream == 0) begin
      u_in0.push(key, grad);
    end else begin
      u_in1.push(key, grad);
    end
  endtask

  function automatic longint unsigned taken();
    return u_scoreboard.accepted[0] + u_scoreboard.accepted[1];
  endfunction

  // Updates taken per cycle over a window, with both queues kept full
  task automatic measure(input int unsigned warm, input int unsigned window, output real rate);
    longint unsigned first;
    longint unsigned rows;
    wait_cycles(warm);
    first = taken();
    rows = u_scoreboard.rows;
    wait_cycles(window);
    rate = real'(taken() - first) / real'(window);
    $display("window of %0d cycles: %0d updates taken, %0d rows sent", window, taken() - first,
             u_scoreboard.rows - rows);
  endtask

  // Vectors from the model

  logic [79:0] fp_vectors [0:4095];
  logic [79:0] hash_vectors [0:1023];

  task automatic check_vectors();
    logic [31:0] result;
    int count;
    int bad;
    for (int i = 0; i < 4096; i++) begin
      fp_vectors[i] = '0;
    end
    for (int i = 0; i < 1024; i++) begin
      hash_vectors[i] = '0;
    end
    $readmemh("tests/cases/fp32_add.hex", fp_vectors);
    $readmemh("tests/cases/hash.hex", hash_vectors);

    count = int'(fp_vectors[0]);
    bad = 0;
    if (count < 1000 || count > 4095) begin
      fail($sformatf("tests/cases/fp32_add.hex holds %0d vectors", count));
    end
    for (int i = 1; i <= count && i < 4096; i++) begin
      result = lane_add(fp_vectors[i][79:48], fp_vectors[i][47:32]);
      if (result !== fp_vectors[i][31:0]) begin
        if (bad < 10) begin
          fail($sformatf("fp32 add %08h + %04h gives %08h, model %08h", fp_vectors[i][79:48],
                         fp_vectors[i][47:32], result, fp_vectors[i][31:0]));
        end
        bad++;
      end
    end

    count = int'(hash_vectors[0]);
    if (count < 100 || count > 1023) begin
      fail($sformatf("tests/cases/hash.hex holds %0d vectors", count));
    end
    for (int i = 1; i <= count && i < 1024; i++) begin
      if (key_hash(hash_vectors[i][79:48]) !== hash_vectors[i][47:24]
          || bank_of(hash_vectors[i][79:48], 8'hFF) != int'(hash_vectors[i][23:16])
          || bank_of(hash_vectors[i][79:48], 8'h7F) != int'(hash_vectors[i][15:8])
          || bank_of(hash_vectors[i][79:48], 8'h3F) != int'(hash_vectors[i][7:0])) begin
        if (bad < 10) begin
          fail($sformatf("hash of %08h differs from the model", hash_vectors[i][79:48]));
        end
        bad++;
      end
    end
    $display("vectors: fp32 add and hash checked against the model, %0d differences", bad);
  endtask

  // End of every run: drain, then nothing may be left

  task automatic finish_run();
    logic [31:0] rows_before;
    wait_drained(20);
    u_adapter.hold = 1'b0;
    flush();
    if (u_scoreboard.held() != 0 || u_scoreboard.owed() != 0) begin
      fail($sformatf("scoreboard holds %0d rows and %0d owed after the last flush",
                     u_scoreboard.held(), u_scoreboard.owed()));
    end
    while (u_adapter.owed() > 0) begin
      @(posedge core_clk);
    end
    wait_cycles(8);
    reg_expect(REG_CREDITS, egress_credits, "CREDITS at the end");
    rows_before = 32'(u_scoreboard.rows);
    flush();
    if (u_scoreboard.rows != 64'(rows_before)) begin
      fail("a flush of an empty engine sent rows");
    end

    failures += u_scoreboard.failures + u_adapter.failures + u_apb.failures;
    $display("summary: %0d and %0d updates taken, %0d rows checked, %0d beats, %0d core cycles",
             u_scoreboard.accepted[0], u_scoreboard.accepted[1], u_scoreboard.rows,
             u_adapter.beats, now());
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    real limit_us;
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    limit_us = (name == "errors") ? 300.0 : 60.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0.1f us in test %s", limit_us, test);
    $finish;
  end

  // Main

  initial begin
    void'($value$plusargs("test=%s", test));
    $display("test %s, core period %0.3f ns", test, core_period);
    check_vectors();
    start_up();

    case (test)
      "workload": test_workload();
      "six_banks": test_six_banks();
      "bank_rate": test_bank_rate();
      "hot_row": test_hot_row();
      "evict": test_evict();
      "order": test_order();
      "reset_flush": test_reset_flush();
      "resets": test_resets();
      "errors": test_errors();
      "apb": test_apb();
      "flush": test_flush();
      "arithmetic": test_arithmetic();
      default: fail($sformatf("unknown test %s", test));
    endcase

    finish_run();
  end

  // Traffic helpers

  logic [31:0] pool [$];

  task automatic make_pool(input int unsigned size);
    pool.delete();
    repeat (size) begin
      pool.push_back($urandom);
    end
  endtask

  task automatic push_pool(input int unsigned count);
    repeat (count) begin
      u_in0.push(pool[$urandom_range(pool.size() - 1)], random_grad());
      u_in1.push(pool[$urandom_range(pool.size() - 1)], random_grad());
    end
  endtask

  // every key of the pool once, on alternate streams
  task automatic push_each();
    foreach (pool[i]) begin
      push(i % 2, pool[i], random_grad());
    end
  endtask

  task automatic check_rate(input string name, input real rate, input real target);
    if (rate < target) begin
      fail($sformatf("%s is %0.4f, below %0.3f", name, rate, target));
    end
  endtask

  task automatic check_waits(input string phase, input int unsigned bound);
    $display("%s: longest wait of an offered update %0d and %0d cycles", phase, u_in0.max_wait,
             u_in1.max_wait);
    if (u_in0.max_wait > bound || u_in1.max_wait > bound) begin
      fail($sformatf("%s: an offered update waited more than %0d cycles", phase, bound));
    end
    u_in0.restart_wait();
    u_in1.restart_wait();
  endtask

  task automatic wait_taken(input longint unsigned count, input int unsigned limit, input string what);
    int unsigned waited;
    waited = 0;
    while (taken() < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: no update taken in %0d cycles", what, limit));
        break;
      end
    end
  endtask

  task automatic wait_register(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] data;
    for (int polls = 0; polls < 40; polls++) begin
      reg_read(addr, data);
      if (data == expected) begin
        return;
      end
    end
    fail($sformatf("%s reads %08h, expected %08h", name, data, expected));
  endtask

  // Error injection

  task automatic inject(input int bank, input int sram, input int bit_index);
    reg_write(REG_INJECT, {1'b1, 4'd0, 3'(bank), 4'd0, 4'(sram), 10'd0, 6'(bit_index)});
  endtask

  function automatic logic [31:0] inject_used(input int bank, input int sram, input int bit_index);
    return {5'd0, 3'(bank), 4'd0, 4'(sram), 10'd0, 6'(bit_index)};
  endfunction

  function automatic logic [31:0] log_entry(input logic lost, input int bank, input int sram,
                                            input int bucket);
    return {1'b1, lost, 3'd0, 3'(bank), 4'd0, 4'(sram), 8'd0, 8'(bucket)};
  endfunction

  task automatic update(input logic [31:0] key);
    push($urandom_range(1), key, random_grad());
    wait_drained(40);
  endtask

  task automatic clear_errors();
    reg_write(REG_ERR_CORRECTED, 32'd0);
    reg_write(REG_ERR_LOST, 32'd0);
    reg_write(REG_ERR_LOG, 32'd0);
    reg_write(REG_IRQ_STATUS, 32'h7);
  endtask

  // Runs

  // Both streams valid every cycle over about 1,000 keys, so evictions stay
  // well under one row per cycle; also the run that gives power activity.
  task automatic test_workload();
    real rate;
    make_pool(1000);
    push_pool(4600);
    measure(300, 4000, rate);
    $display("FIGURE ingress_updates_per_cycle %0.4f", rate);
    check_rate("ingress_updates_per_cycle", rate, 1.99);

    // flush against traffic, which resumes after it
    reg_write(REG_CONTROL, 32'd1);
    wait_flush_done();
    push_pool(300);
    wait_drained(20);
  endtask

  // Six banks active, as with BANKS = 6, then enables that change at flushes
  task automatic test_six_banks();
    real rate;
    reg_write(REG_BANK_ENABLE, 32'h3F);
    reg_expect(REG_BANK_ENABLE, 32'h3F, "BANK_ENABLE");
    reg_expect(REG_BANK_ACTIVE, 32'(all_banks), "BANK_ACTIVE before the flush");
    flush();
    reg_expect(REG_BANK_ACTIVE, 32'h3F, "BANK_ACTIVE after the flush");

    make_pool(1000);
    push_pool(3600);
    measure(300, 3000, rate);
    $display("six banks: ingress_updates_per_cycle %0.4f", rate);
    check_rate("ingress_updates_per_cycle with six banks", rate, 1.99);

    // an enable written during traffic waits for the next flush
    reg_write(REG_BANK_ENABLE, 32'h3E);
    reg_expect(REG_BANK_ACTIVE, 32'h3F, "BANK_ACTIVE before the next flush");
    wait_drained(20);
    flush();
    reg_expect(REG_BANK_ACTIVE, 32'h3E, "BANK_ACTIVE after the next flush");
    push_pool(300);
    wait_drained(20);

    // all enables clear is refused at the flush
    reg_write(REG_BANK_ENABLE, 32'h0);
    flush();
    reg_expect(REG_BANK_ACTIVE, 32'h3E, "BANK_ACTIVE after a refused change");

    // banks that are not the first ones
    reg_write(REG_BANK_ENABLE, 32'h2D);
    flush();
    reg_expect(REG_BANK_ACTIVE, 32'h2D, "BANK_ACTIVE");
    push_pool(600);
    wait_drained(20);
    flush();
    reg_write(REG_BANK_ENABLE, 32'(all_banks));
    flush();
    reg_expect(REG_BANK_ACTIVE, 32'(all_banks), "BANK_ACTIVE with every bank");
    push_pool(200);
  endtask

  // Every key in one bank, on buckets far enough apart to avoid hazards
  task automatic test_bank_rate();
    logic [31:0] keys0 [64];
    logic [31:0] keys1 [64];
    logic [31:0] others [16];
    int bank;
    real rate;
    bank = $urandom_range(banks - 1);
    for (int j = 0; j < 64; j++) begin
      keys0[j] = key_in(bank, j, all_banks);
      keys1[j] = key_in(bank, 128 + j, all_banks);
    end
    for (int i = 0; i < 1000; i++) begin
      u_in0.push(keys0[i % 64], random_grad());
      u_in1.push(keys1[i % 64], random_grad());
    end
    measure(300, 3000, rate);
    $display("FIGURE bank_updates_per_cycle %0.4f", rate);
    check_rate("bank_updates_per_cycle", rate, 0.495);
    wait_drained(20);

    // Both heads for one bank while it holds a single credit, in every bank.
    // A quarter of the updates go to other banks and valid is withdrawn now
    // and then, so the count takes odd values and the older head must go alone.
    u_in0.gap_percent = 15;
    u_in1.gap_percent = 15;
    for (int b = 0; b < banks; b++) begin
      for (int j = 0; j < 32; j++) begin
        keys0[j] = key_in(b, 8 * j, all_banks);
        keys1[j] = key_in(b, 8 * j + 4, all_banks);
      end
      for (int j = 0; j < 16; j++) begin
        others[j] = key_in((b + 1 + j % (banks - 1)) % banks, $urandom_range(255), all_banks);
      end
      for (int i = 0; i < 300; i++) begin
        u_in0.push($urandom_range(3) == 0 ? others[$urandom_range(15)] : keys0[$urandom_range(31)],
                   random_grad());
        u_in1.push($urandom_range(3) == 0 ? others[$urandom_range(15)] : keys1[$urandom_range(31)],
                   random_grad());
      end
      wait_drained(20);
    end
    u_in0.gap_percent = 0;
    u_in1.gap_percent = 0;
  endtask

  // One key on both streams, then a single-bit error in another word of
  // the same block, which the block's check bits must correct exactly
  task automatic test_hot_row();
    logic [31:0] hot;
    logic [31:0] other;
    int bank;
    int bucket;
    int other_bucket;
    int sram;
    int bit_index;
    real rate;

    hot = $urandom;
    bank = bank_of(hot, all_banks);
    bucket = bucket_of(hot);
    reg_write(REG_IRQ_ENABLE, 32'h7);
    for (int i = 0; i < 600; i++) begin
      u_in0.push(hot, order_grad());
      u_in1.push(hot, order_grad());
    end
    measure(200, 3000, rate);
    $display("FIGURE hot_row_updates_per_cycle %0.4f", rate);
    check_rate("hot_row_updates_per_cycle", rate, 0.33);
    wait_drained(30);

    other_bucket = (bucket & 8'hE0) | ((bucket + 1 + $urandom_range(30)) & 8'h1F);
    other = key_in(bank, other_bucket, all_banks);
    // an exponent or sign bit, which no later addition can hide
    sram = 1 + $urandom_range(7);
    bit_index = 23 + $urandom_range(8);
    update(other);
    $display("hot row in bank %0d bucket %0d; error in SRAM %0d bit %0d of bucket %0d", bank, bucket,
             sram, bit_index, other_bucket);
    inject(bank, sram, bit_index);
    update(other);
    wait_register(REG_INJECT, inject_used(bank, sram, bit_index), "INJECT after its word was written");

    // the hot row runs again in the same block before the word is read
    for (int i = 0; i < 60; i++) begin
      u_in0.push(hot, order_grad());
      u_in1.push(hot, order_grad());
    end
    wait_drained(30);
    reg_expect(REG_ERR_CORRECTED, 32'd0, "ERR_CORRECTED before the word is read");
    update(other);
    wait_register(REG_ERR_CORRECTED, 32'd1, "ERR_CORRECTED");
    reg_expect(REG_ERR_LOST, 32'd0, "ERR_LOST");
    reg_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS");
    reg_expect(REG_ERR_LOG, log_entry(1'b0, bank, sram, other_bucket), "ERR_LOG");
    expect_irq(1'b1, "corrected word");
    reg_write(REG_IRQ_STATUS, 32'h1);
    expect_irq(1'b0, "status cleared");
    for (int i = 0; i < 40; i++) begin
      u_in0.push(hot, order_grad());
      u_in1.push(other, random_grad());
    end
  endtask

  // The model's own update sequence from reset, then a bank where every
  // update evicts
  logic [159:0] sequence_updates [0:511];
  logic [287:0] sequence_rows [0:511];

  task automatic test_evict();
    int count;
    int row_count;
    int bank;
    logic [31:0] keys [16][3];
    logic [127:0] grad;
    logic found;
    real rate;

    for (int i = 0; i < 512; i++) begin
      sequence_updates[i] = '0;
      sequence_rows[i] = '0;
    end
    $readmemh("tests/cases/sequence.hex", sequence_updates);
    $readmemh("tests/cases/sequence_rows.hex", sequence_rows);
    count = int'(sequence_updates[0]);
    row_count = int'(sequence_rows[0]);
    if (count < 10 || count > 511 || row_count < 1 || row_count > 511) begin
      fail("tests/cases/sequence*.hex missing or empty");
      count = 0;
      row_count = 0;
    end

    // one update at a time, so acceptance follows the file
    u_scoreboard.captured.delete();
    u_scoreboard.capture = 1'b1;
    for (int i = 1; i <= count; i++) begin
      push(i % 2, sequence_updates[i][159:128], sequence_updates[i][127:0]);
      wait_taken(64'(i), 2000, "model sequence");
    end
    flush();
    u_scoreboard.capture = 1'b0;
    if (u_scoreboard.captured.size() != row_count) begin
      fail($sformatf("model sequence gave %0d rows, the model %0d", u_scoreboard.captured.size(),
                     row_count));
    end
    for (int r = 1; r <= row_count; r++) begin
      found = 1'b0;
      foreach (u_scoreboard.captured[i]) begin
        if (u_scoreboard.captured[i].key == sequence_rows[r][287:256]) begin
          if (u_scoreboard.captured[i].sum != sequence_rows[r][255:0]) begin
            fail($sformatf("row %08h differs from the model's", sequence_rows[r][287:256]));
          end
          u_scoreboard.captured.delete(i);
          found = 1'b1;
          break;
        end
      end
      if (!found) begin
        fail($sformatf("model row %08h not sent", sequence_rows[r][287:256]));
      end
    end
    $display("model sequence: %0d updates, %0d rows compared with the model's", count, row_count);

    // three keys a bucket over 16 buckets: after the first round every update evicts
    bank = $urandom_range(banks - 1);
    for (int j = 0; j < 16; j++) begin
      for (int k = 0; k < 3; k++) begin
        do begin
          keys[j][k] = key_in(bank, 16 * j + 5, all_banks);
        end while (k > 0 && (keys[j][k] == keys[j][0] || keys[j][k] == keys[j][k-1]));
      end
    end
    for (int round = 0; round < 90; round++) begin
      for (int j = 0; j < 16; j++) begin
        grad = random_grad();
        push(j % 2, keys[j][round % 3], grad);
      end
    end
    measure(200, 2000, rate);
    $display("evict_updates_per_cycle %0.4f", rate);
    check_rate("updates per cycle with every update evicting", rate, 0.495);
  endtask

  // Keys drawn by weight on both streams, with valid withdrawn at four rates.
  // An offered update must be taken within 128 cycles: past the age limit of
  // 96 the other stream stops, which leaves a queue's worth of margin.
  task automatic order_phase(input string name, input logic [31:0] keys [3], input int weights [3],
                             input int unsigned count);
    int unsigned gaps [4][2];
    int pick;
    gaps = '{'{0, 0}, '{0, 60}, '{60, 0}, '{25, 25}};
    for (int g = 0; g < 4; g++) begin
      u_in0.gap_percent = gaps[g][0];
      u_in1.gap_percent = gaps[g][1];
      for (int i = 0; i < 2 * count; i++) begin
        pick = $urandom_range(weights[0] + weights[1] + weights[2] - 1);
        pick = pick < weights[0] ? 0 : pick < weights[0] + weights[1] ? 1 : 2;
        push(i % 2, keys[pick], order_grad());
      end
      wait_drained(10);
      check_waits($sformatf("%s, gaps %0d%% and %0d%%", name, gaps[g][0], gaps[g][1]), 128);
    end
    u_in0.gap_percent = 0;
    u_in1.gap_percent = 0;
  endtask

  // The same key with order-sensitive values: a hog in its bank, a blocked
  // head for another bank, a colliding key, and the age limit
  task automatic test_order();
    logic [31:0] keys [3];
    int bank;
    int far_bank;
    int bucket;

    bank = $urandom_range(banks - 1);
    far_bank = (bank + 1 + $urandom_range(banks - 2)) % banks;
    bucket = $urandom_range(255);
    keys[0] = key_in(bank, bucket, all_banks);

    // another key of the same bank takes its input credits
    keys[1] = key_in(bank, (bucket + 128) % 256, all_banks);
    keys[2] = keys[0];
    order_phase("hog in the same bank", keys, '{1, 1, 0}, 250);

    // a hot key of another bank blocks heads with older updates behind them
    keys[1] = key_in(far_bank, $urandom_range(255), all_banks);
    order_phase("blocked heads for another bank", keys, '{1, 2, 0}, 250);

    // and a key in the same bucket evicts the row now and then
    do begin
      keys[2] = key_in(bank, bucket, all_banks);
    end while (keys[2] == keys[0]);
    order_phase("with evictions", keys, '{4, 3, 1}, 250);
    age_limit();
  endtask

  // Stream 0 stuck behind a bank whose evictions cannot leave while the
  // adapter holds its credits, and stream 1 free to other banks: stream 1
  // must stop once a stream 0 update has waited 96 cycles.
  task automatic age_limit();
    logic [31:0] stuck [4][3];
    logic [31:0] free [64];
    int bank;
    int other;
    longint unsigned stuck_since;
    longint unsigned free_last;

    bank = $urandom_range(banks - 1);
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 3; k++) begin
        do begin
          stuck[j][k] = key_in(bank, 40 * j + 7, all_banks);
        end while (k > 0 && (stuck[j][k] == stuck[j][0] || stuck[j][k] == stuck[j][k-1]));
      end
    end
    for (int j = 0; j < 64; j++) begin
      other = (bank + 1 + j % (banks - 1)) % banks;
      free[j] = key_in(other, 4 * j + 1, all_banks);
    end

    u_adapter.hold = 1'b1;
    for (int i = 0; i < 120; i++) begin
      u_in0.push(stuck[i % 4][(i / 4) % 3], random_grad());
    end
    for (int i = 0; i < 1500; i++) begin
      u_in1.push(free[i % 64], random_grad());
    end
    wait_cycles(600);
    stuck_since = u_scoreboard.last_taken[0];
    free_last = u_scoreboard.last_taken[1];
    $display("age limit: stream 0 last taken at cycle %0d, stream 1 at cycle %0d", stuck_since,
             free_last);
    if (free_last > stuck_since + 100) begin
      fail($sformatf("stream 1 taken %0d cycles after stream 0 stopped", free_last - stuck_since));
    end else if (free_last + 100 < stuck_since) begin
      fail($sformatf("stream 1 stopped %0d cycles before stream 0", stuck_since - free_last));
    end
    u_adapter.hold = 1'b0;
    wait_drained(20);
  endtask

  // Core reset in the middle of a flush with credits outstanding
  task automatic test_reset_flush();
    longint unsigned beats;
    make_pool(1500);
    push_each();
    wait_drained(30);

    u_adapter.return_delay = 40;
    reg_write(REG_CONTROL, 32'd1);
    wait_cycles(150);
    if (u_adapter.owed() == 0) begin
      fail("no credit outstanding when the core reset comes");
    end
    $display("core reset during the flush with %0d credits outstanding", u_adapter.owed());
    u_adapter.hold = 1'b1;
    core_reset(20, core_period * 0.37);
    wait_init();
    reg_expect(REG_STATUS, 32'h1, "STATUS after the core reset");
    reg_expect(REG_CREDITS, 32'(u_adapter.available), "CREDITS kept through a core reset");
    u_adapter.hold = 1'b0;
    while (u_adapter.owed() > 0) begin
      @(posedge core_clk);
    end
    wait_cycles(8);
    reg_expect(REG_CREDITS, egress_credits, "CREDITS with every credit back");

    // nothing from before the reset may leave
    flush();

    // A flush that runs out of credits waits for them. With a few rows more
    // than the credits, every bank finishes its sweep and the last rows wait
    // in the staging queue.
    u_adapter.return_delay = 1;
    pool.delete();
    for (int j = 0; j < egress_credits + 5; j++) begin
      pool.push_back(key_in(j % banks, 16 + j, all_banks));
    end
    push_each();
    wait_drained(30);
    reg_write(REG_IRQ_STATUS, 32'h7);
    reg_write(REG_BANK_ENABLE, 32'h1F);
    u_adapter.hold = 1'b1;
    beats = u_adapter.beats;
    reg_write(REG_CONTROL, 32'd1);
    wait_cycles(1200);
    if (u_adapter.beats - beats != egress_credits) begin
      fail($sformatf("%0d rows sent with credits held, expected %0d", u_adapter.beats - beats,
                     egress_credits));
    end
    reg_expect(REG_STATUS, 32'h7, "STATUS while the flush waits for credits");
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS while the flush waits for credits");
    reg_expect(REG_BANK_ACTIVE, 32'(all_banks), "BANK_ACTIVE while the flush waits for credits");
    reg_expect(REG_CREDITS, 32'd0, "CREDITS while the adapter holds them");
    u_adapter.hold = 1'b0;
    wait_flush_done();
    reg_expect(REG_STATUS, 32'h5, "STATUS after the flush");
    reg_expect(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after the flush");
    reg_expect(REG_BANK_ACTIVE, 32'h1F, "BANK_ACTIVE after the flush");
    push_each();
    wait_drained(30);
    reg_write(REG_BANK_ENABLE, 32'(all_banks));
    flush();
    reg_expect(REG_BANK_ACTIVE, 32'(all_banks), "BANK_ACTIVE after the last flush");
  endtask

  // Each reset alone in the middle of traffic
  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] first_data;
    logic first_error;
    logic abandoned;
    logic error;

    make_pool(600);
    push_pool(4000);
    u_adapter.return_delay = 6;
    reg_write(REG_OWNER_SHIFT, 32'd9);
    wait_cycles(300);

    // core reset; the streams keep offering from the first cycle after it
    core_reset(25, core_period * 0.37);
    wait_apb_cycles(10);
    reg_access(1'b0, REG_STATUS, 32'd0, data, error);
    if (error || data[0]) begin
      fail($sformatf("STATUS soon after the core reset: pslverr %b, data %08h", error, data));
    end
    reg_expect(REG_OWNER_SHIFT, 32'd0, "OWNER_SHIFT after the core reset");
    wait_taken(taken() + 1, 2000, "after the core reset");
    wait_init();
    reg_write(REG_OWNER_SHIFT, 32'd5);
    wait_cycles(300);

    // APB reset during a core-side read
    fork
      u_apb.transfer(1'b0, REG_OWNER_MAP + 12'd20, 32'd0, 1'b0, data, error, abandoned);
    join_none
    u_apb.reset_pulse(6, 3.3, first_data, first_error);
    if (first_error || first_data != ID_VALUE) begin
      fail($sformatf("first access after the APB reset: pslverr %b, data %08h", first_error,
                     first_data));
    end
    reg_expect(REG_OWNER_SHIFT, 32'd5, "OWNER_SHIFT after the APB reset");
    reg_expect(REG_OWNER_MAP + 12'd20, 32'd5, "OWNER_MAP[5] after the APB reset");
    wait_cycles(200);

    // link reset with every credit outstanding and rows waiting
    u_adapter.hold = 1'b1;
    wait_cycles(100);
    $display("link reset with %0d credits outstanding", u_adapter.owed());
    u_adapter.link_reset(30, core_period * 0.41);
    u_adapter.hold = 1'b0;
    wait_cycles(300);
    u_adapter.return_delay = 1;
    wait_drained(20);
    reg_expect(REG_CREDITS, egress_credits, "CREDITS after the link reset");

    link_reset_traffic();
    link_reset_streaming();
    apb_cut_reads();
    short_core_reset();
    apb_then_core_reset();
    scan_reset_bypass();

    core_reset_minimum(CORE_RESET_MIN, 0.37, 0.37, 1'b1, "core reset of the minimum width");
    core_reset_minimum(CORE_RESET_MIN - 1, 0.05, 0.95, 1'b1, "core reset with its first edge lost");
    core_reset_minimum(2, 0.05, 0.95, 1'b0, "core reset sampled low twice");
    link_reset_minimum(LINK_RESET_MIN, 0.37, 0.37, "link reset of the minimum width");
    link_reset_minimum(LINK_RESET_MIN - 1, 0.05, 0.95, "link reset with its first edge lost");
    apb_reset_minimum(APB_RESET_MIN, 0.33, 0.33, "APB reset of the minimum width");
    apb_reset_minimum(APB_RESET_MIN - 1, 0.05, 0.95, "APB reset with its first edge lost");
  endtask

  // Four link resets of four cycles while rows leave at about one a cycle,
  // each followed by 200 cycles of traffic. Every row must leave exactly
  // once. The second reset falls at an edge that misses it, so the engine
  // can still send at the third edge after the fall.
  task automatic link_reset_traffic();
    longint unsigned late [1:3];
    longint unsigned forgotten;
    longint unsigned beats;
    longint unsigned lost;
    real phase;
    string fall;

    make_pool(20000);
    push_pool(1200);
    u_adapter.return_delay = 1;
    lost = u_scoreboard.lost_rows;
    wait_cycles(400);
    for (int pulse = 0; pulse < 4; pulse++) begin
      expect_traffic($sformatf("link reset %0d in traffic", pulse));
      for (int n = 1; n <= 3; n++) begin
        late[n] = u_adapter.late_beats[n];
      end
      forgotten = u_adapter.forgotten;
      if (pulse == 1) begin
        fall = "at an edge, which misses it";
        link_pulse_missed(4);
      end else begin
        phase = 0.02 + 0.96 * real'($urandom_range(1000)) / 1000.0;
        fall = $sformatf("at %0.3f of a cycle", phase);
        link_pulse(4, phase, phase);
      end
      beats = u_adapter.beats;
      wait_cycles(200);
      $display("link reset %0d in traffic, fall %s: beats at edges 1 to 3 after it %0d %0d %0d, %0d %s",
               pulse, fall, u_adapter.late_beats[1] - late[1], u_adapter.late_beats[2] - late[2],
               u_adapter.late_beats[3] - late[3], u_adapter.forgotten - forgotten,
               $sformatf("credits forgotten, %0.3f beats a cycle after it", real'(u_adapter.beats - beats) / 200.0));

      // rows leave at every edge, so only a missed edge lets one out at the third
      if (pulse == 1 && u_adapter.late_beats[3] == late[3]) begin
        fail("link reset at an edge: no beat at the third edge after the fall, so that edge saw it");
      end
    end
    wait_drained(20);
    flush();
    $display("link resets in traffic: %0d rows lost", u_scoreboard.lost_rows - lost);
    if (u_scoreboard.lost_rows != lost || u_scoreboard.held() != 0 || u_scoreboard.owed() != 0) begin
      fail($sformatf("link resets in traffic: %0d rows lost, %0d held and %0d owed after the flush",
                     u_scoreboard.lost_rows - lost, u_scoreboard.held(), u_scoreboard.owed()));
    end
    while (u_adapter.owed() > 0) begin
      @(posedge core_clk);
    end
    wait_cycles(8);
    reg_expect(REG_CREDITS, egress_credits, "CREDITS after link resets in traffic");
  endtask

  // Link reset while a flush streams rows out, so the egress register holds
  // a beat as the port closes. The beat must leave once the link is back.
  task automatic link_reset_streaming();
    longint unsigned beats;
    int unsigned waited;
    make_pool(800);
    push_each();
    wait_drained(30);
    reg_write(REG_CONTROL, 32'd1);
    beats = u_adapter.beats;
    waited = 0;
    while (u_adapter.beats < beats + 40 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    $display("link reset while a flush streams, %0d rows sent", u_adapter.beats - beats);
    u_adapter.link_reset(3, core_period * 0.41);
    wait_flush_done();
    while (u_adapter.owed() > 0) begin
      @(posedge core_clk);
    end
    wait_cycles(8);
    reg_expect(REG_CREDITS, egress_credits, "CREDITS after a link reset in a flush");
  endtask

  // APB reset at each point of a core-side read's handshake, with a read
  // of ID in the first cycle after it. A core-side read after that must get
  // its own answer, never the acknowledge of the read that was cut.
  task automatic apb_cut_reads();
    logic [31:0] data;
    logic [31:0] first_data;
    logic error;
    logic first_error;
    logic abandoned;
    for (int delay = 0; delay < 5; delay++) begin
      fork
        u_apb.transfer(1'b0, REG_OWNER_MAP + 12'(4 * (16 + delay)), 32'd0, 1'b0, data, error, abandoned);
      join_none
      @(posedge apb_psel);
      wait_apb_cycles(delay);
      u_apb.reset_pulse(2, apb_period * 0.33, first_data, first_error);
      if (!abandoned && (error || data != 32'(delay))) begin
        fail($sformatf("read cut by an APB reset after %0d cycles: pslverr %b, data %08h", delay, error,
                       data));
      end
      if (first_error || first_data != ID_VALUE) begin
        fail($sformatf("ID after an APB reset cut a read: pslverr %b, data %08h", first_error,
                       first_data));
      end
      reg_expect(REG_OWNER_MAP + 12'(4 * delay), 32'(delay),
                 $sformatf("OWNER_MAP[%0d] after an APB reset cut a read", delay));
    end
  endtask

  // A core reset of eight cycles while a core-side read waits for its
  // acknowledge. The core is out of reset before the APB side drops the
  // request, so it acknowledges the old request again, and the next access
  // must not take that acknowledge.
  task automatic short_core_reset();
    logic [31:0] data;
    logic error;
    logic abandoned;
    fork
      u_apb.transfer(1'b0, REG_OWNER_SHIFT, 32'd0, 1'b0, data, error, abandoned);
    join_none
    @(posedge apb_psel);
    @(posedge apb_clk);
    core_reset(7, core_period * 0.37);
    wait (!u_apb.busy);
    if (!error || abandoned) begin
      fail("a core-side read cut by a short core reset ended without pslverr");
    end
    reg_expect(REG_OWNER_SHIFT, 32'd0, "OWNER_SHIFT in the access after a short core reset");
    wait_init();
  endtask

  // APB reset, then a core-side read set up in the first cycle after it,
  // which waits while the APB side makes sure no old acknowledge is left.
  // The core enters reset during that wait, and the read must end with
  // pslverr.
  task automatic apb_then_core_reset();
    logic [31:0] data;
    logic error;
    logic abandoned;
    @(posedge apb_clk);
    #(apb_period * 0.33);
    u_apb.rst_n = 1'b0;
    wait_apb_cycles(3);
    #(apb_period * 0.33);
    u_apb.rst_n = 1'b1;
    fork
      u_apb.transfer(1'b0, REG_STATUS, 32'd0, 1'b1, data, error, abandoned);
    join_none
    wait_apb_cycles(2);
    core_reset(20, core_period * 0.37);
    wait (!u_apb.busy);
    if (!error || abandoned) begin
      fail("a core-side read waiting at a core reset ended without pslverr");
    end
    wait_init();
    reg_expect(REG_STATUS, 32'h1, "STATUS after an APB reset and a core reset");
  endtask

  // In scan shift every reset synchronizer is bypassed, so the ports close
  // as the reset ports fall instead of two edges later. The resets stay low
  // well past the end of scan_en, so the logic is then reset through the
  // synchronizers as usual.
  task automatic scan_reset_bypass();
    wait_drained(20);
    while (u_adapter.owed() > 0) begin
      @(posedge core_clk);
    end
    @(posedge core_clk);
    if (in0_ready !== 1'b1 || in1_ready !== 1'b1) begin
      fail("ingress closed before the scan-mode reset");
    end
    #(core_period * 0.3);
    scan_en = 1'b1;
    core_rst_n = 1'b0;
    u_adapter.eg_rst_n = 1'b0;
    u_apb.rst_n = 1'b0;
    #(core_period * 0.1);
    if (in0_ready !== 1'b0 || in1_ready !== 1'b0) begin
      fail("ingress still ready in scan shift after core_rst_n fell");
    end
    wait_cycles(4);
    scan_en = 1'b0;
    wait_cycles(12);

    @(posedge apb_clk);
    #(apb_period * 0.3);
    u_apb.rst_n = 1'b1;
    wait_apb_cycles(3);
    @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 1'b1;
    u_adapter.eg_rst_n = 1'b1;
    wait_init();
    reg_expect(REG_CREDITS, egress_credits, "CREDITS after the scan-mode reset");
  endtask

  // Minimum reset widths, in cycles of each port's own clock
  localparam int CORE_RESET_MIN = 18;
  localparam int LINK_RESET_MIN = 2;
  localparam int APB_RESET_MIN = 2;

  longint unsigned last_beat;

  initial begin
    last_beat = 0;
  end

  always @(posedge core_clk) begin
    if (eg_valid) begin
      last_beat = u_scoreboard.cycle;
    end
  end

  task automatic expect_traffic(input string phase);
    if (!in0_valid || !in1_valid || now() > last_beat + 16) begin
      fail($sformatf("%s: traffic not running as the reset falls (valid %b%b, last beat at cycle %0d)",
                     phase, in0_valid, in1_valid, last_beat));
    end
  endtask

  // Reset pulses. The port falls at a fraction fall of the cycle after an
  // edge and rises at a fraction rise of the cycle after the last edge that
  // samples it low, so exactly samples edges see it low. A pulse that falls
  // at 0.05 and rises at 0.95 is nearly as long as samples + 1 cycles, and
  // stands in for that width with its first edge lost to metastability.
  task automatic core_pulse(input int unsigned samples, input real fall, input real rise);
    @(posedge core_clk);
    #(core_period * fall);
    core_rst_n = 1'b0;
    flush_running = 1'b0;
    repeat (samples) @(posedge core_clk);
    #(core_period * rise);
    core_rst_n = 1'b1;
  endtask

  task automatic link_pulse(input int unsigned samples, input real fall, input real rise);
    @(posedge core_clk);
    #(core_period * fall);
    u_adapter.eg_rst_n = 1'b0;
    repeat (samples) @(posedge core_clk);
    #(core_period * rise);
    u_adapter.eg_rst_n = 1'b1;
  endtask

  // A fall that the first edge misses: the port changes at the instant of
  // the edge, after the engine's flops have sampled it. It rises at the
  // instant of an edge the given cycles later, and that edge sees it.
  task automatic link_pulse_missed(input int unsigned cycles);
    @(posedge core_clk);
    #(core_period * 0.5);
    u_adapter.fall_at_edge = 1'b1;
    repeat (cycles + 1) @(posedge core_clk);
    u_adapter.eg_rst_n = 1'b1;
  endtask

  task automatic apb_pulse(input int unsigned samples, input real fall, input real rise);
    @(posedge apb_clk);
    #(apb_period * fall);
    u_apb.rst_n = 1'b0;
    repeat (samples) @(posedge apb_clk);
    #(apb_period * rise);
    if (u_apb.busy) begin
      fail("APB transfer still running at the end of the APB reset");
    end
    u_apb.rst_n = 1'b1;
  endtask

  // Core reset in mid-traffic with changed core-side registers and credits
  // outstanding, optionally during a core-side read. The streams keep
  // offering from the first cycle after the release, and the scoreboard
  // drops its state at the first edge of the reset and fails any update
  // taken before the banks have initialized.
  task automatic core_reset_minimum(input int unsigned samples, input real fall, input real rise,
                                    input logic read_in_flight, input string phase);
    logic [31:0] data;
    logic error;
    logic abandoned;
    int polls;

    make_pool(2000);
    push_pool(1200);
    u_adapter.return_delay = 4;
    reg_write(REG_OWNER_SHIFT, 32'd3);
    reg_write(REG_OWNER_MAP + 12'd8, 32'd6);
    reg_write(REG_IRQ_ENABLE, 32'h7);
    reg_write(REG_BANK_ENABLE, 32'h1);
    wait_cycles(200);

    if (read_in_flight) begin
      fork
        u_apb.transfer(1'b0, REG_OWNER_SHIFT, 32'd0, 1'b0, data, error, abandoned);
      join_none
      @(posedge apb_psel);
      @(posedge apb_clk);
    end
    expect_traffic(phase);
    $display("%s: %0d edges sample core_rst_n low", phase, samples);
    core_pulse(samples, fall, rise);
    u_adapter.hold = 1'b1;

    // a read that the core had not answered ends with pslverr
    if (read_in_flight) begin
      wait (!u_apb.busy);
      if (!error || abandoned) begin
        fail($sformatf("%s: core-side read in flight ended without pslverr", phase));
      end
    end

    // core-side access at once: pslverr until the APB side sees the core
    // running, then the reset values and the credits the adapter holds
    polls = 0;
    forever begin
      reg_access(1'b0, REG_CREDITS, 32'd0, data, error);
      if (!error) begin
        break;
      end
      polls++;
      if (polls > 20) begin
        fail($sformatf("%s: CREDITS still ends with pslverr after the reset", phase));
        break;
      end
    end
    if (now() >= u_scoreboard.release_cycle + BUCKETS) begin
      fail($sformatf("%s: CREDITS answered only after ingress could open", phase));
    end
    if (data !== 32'(u_adapter.available)) begin
      fail($sformatf("%s: CREDITS reads %0d after the core reset, the adapter gave %0d", phase, data,
                     u_adapter.available));
    end
    u_adapter.hold = 1'b0;
    reg_expect(REG_OWNER_SHIFT, 32'd0, $sformatf("%s: OWNER_SHIFT", phase));
    reg_expect(REG_OWNER_MAP + 12'd8, 32'd2, $sformatf("%s: OWNER_MAP[2]", phase));
    reg_expect(REG_IRQ_ENABLE, 32'd0, $sformatf("%s: IRQ_ENABLE", phase));
    reg_expect(REG_BANK_ENABLE, 32'(all_banks), $sformatf("%s: BANK_ENABLE", phase));
    wait_init();
    reg_expect(REG_STATUS, 32'h1, $sformatf("%s: STATUS", phase));
    wait_taken(taken() + 1, 2000, phase);
    wait_drained(20);
    flush();
  endtask

  // Link reset in mid-traffic. The core keeps taking updates through it, the
  // rows that wait go out once the link is back, and every credit returns.
  task automatic link_reset_minimum(input int unsigned samples, input real fall, input real rise,
                                    input string phase);
    longint unsigned taken_before;
    int unsigned edges;

    // Credits come back late, so rows are usually waiting in the staging
    // queue when the link comes back.
    make_pool(2000);
    push_pool(1200);
    u_adapter.return_delay = 24;
    wait_cycles(300);

    expect_traffic(phase);
    taken_before = taken();
    $display("%s: %0d edges sample eg_rst_n low", phase, samples);
    link_pulse(samples, fall, rise);
    if (taken() == taken_before) begin
      fail($sformatf("%s: no update taken during the link reset", phase));
    end

    // The adapter fails a beat before the third edge after the port rises.
    // A beat held in the output register leaves at that edge, and a row
    // from the staging queue one edge later.
    edges = 0;
    while (edges < 40) begin
      @(posedge core_clk);
      #(core_period * 0.1);
      edges++;
      if (eg_valid) begin
        break;
      end
    end
    $display("%s: first beat at edge %0d after the port rose", phase, edges + 1);
    if (edges > 8) begin
      fail($sformatf("%s: no beat by edge %0d after the port rose", phase, edges + 1));
    end

    wait_drained(20);
    flush();
    while (u_adapter.owed() > 0) begin
      @(posedge core_clk);
    end
    wait_cycles(8);
    reg_expect(REG_CREDITS, egress_credits, $sformatf("%s: CREDITS", phase));
  endtask

  // APB reset in mid-traffic during a core-side read, with a read of ID set
  // up in the first cycle after the release. The core keeps running and its
  // registers keep their values, and the next core-side read gets its own
  // answer.
  task automatic apb_reset_minimum(input int unsigned samples, input real fall, input real rise,
                                   input string phase);
    logic [31:0] data;
    logic [31:0] first_data;
    logic error;
    logic first_error;
    logic abandoned;
    logic first_abandoned;
    longint unsigned taken_before;
    longint unsigned released;

    make_pool(2000);
    push_pool(1200);
    u_adapter.return_delay = 2;
    reg_write(REG_OWNER_SHIFT, 32'd7);
    reg_write(REG_OWNER_MAP + 12'd132, 32'd4);
    wait_cycles(200);

    fork
      u_apb.transfer(1'b0, REG_OWNER_MAP + 12'd132, 32'd0, 1'b0, data, error, abandoned);
    join_none
    @(posedge apb_psel);
    @(posedge apb_clk);
    expect_traffic(phase);
    taken_before = taken();
    $display("%s: %0d edges sample apb_rst_n low", phase, samples);
    apb_pulse(samples, fall, rise);
    released = u_apb.cycle;
    u_apb.transfer(1'b0, REG_ID, 32'd0, 1'b1, first_data, first_error, first_abandoned);
    if (first_error || first_abandoned || first_data !== ID_VALUE) begin
      fail($sformatf("%s: ID in the first cycle after the reset: pslverr %b, data %08h", phase,
                     first_error, first_data));
    end
    if (u_apb.cycle - released != 4) begin
      fail($sformatf("%s: ID read ended %0d edges after the port rose, expected 4", phase,
                     u_apb.cycle - released));
    end
    if (!abandoned && (error || data !== 32'd4)) begin
      fail($sformatf("%s: read cut by the reset: pslverr %b, data %08h", phase, error, data));
    end
    if (taken() == taken_before) begin
      fail($sformatf("%s: no update taken during the APB reset", phase));
    end
    reg_expect(REG_OWNER_MAP + 12'd128, 32'd0, $sformatf("%s: OWNER_MAP[32]", phase));
    reg_expect(REG_OWNER_MAP + 12'd132, 32'd4, $sformatf("%s: OWNER_MAP[33]", phase));
    reg_expect(REG_OWNER_SHIFT, 32'd7, $sformatf("%s: OWNER_SHIFT", phase));
    wait_drained(20);
    reg_write(REG_OWNER_SHIFT, 32'd0);
    reg_write(REG_OWNER_MAP + 12'd132, 32'd1);
    flush();
  endtask

  // Single and double errors placed with INJECT in key and lane words
  task automatic test_errors();
    logic [31:0] keys [4];
    logic [31:0] data;
    int bank;
    int other_bank;
    int bucket;
    int buckets [2];
    int sram;
    int bit_index;
    int index;

    reg_write(REG_IRQ_ENABLE, 32'h3);

    // lane word, corrected
    bank = $urandom_range(banks - 1);
    bucket = $urandom_range(255);
    keys[0] = key_in(bank, bucket, all_banks);
    sram = 1 + $urandom_range(7);
    bit_index = $urandom_range(31);
    update(keys[0]);
    inject(bank, sram, bit_index);
    reg_expect(REG_INJECT, {1'b1, 31'(inject_used(bank, sram, bit_index))}, "INJECT armed");
    update(keys[0]);
    wait_register(REG_INJECT, inject_used(bank, sram, bit_index), "INJECT after its word was written");
    reg_expect(REG_ERR_CORRECTED, 32'd0, "ERR_CORRECTED before the word is read");
    update(keys[0]);
    wait_register(REG_ERR_CORRECTED, 32'd1, "ERR_CORRECTED after a lane word");
    reg_expect(REG_ERR_LOG, log_entry(1'b0, bank, sram, bucket), "ERR_LOG after a lane word");
    reg_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after a lane word");
    expect_irq(1'b1, "corrected lane word");
    clear_errors();
    reg_expect(REG_ERR_CORRECTED, 32'd0, "ERR_CORRECTED after a write");
    reg_expect(REG_ERR_LOG, 32'd0, "ERR_LOG after a write");
    reg_expect(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after clearing");
    expect_irq(1'b0, "cleared");

    // key word, corrected
    bank = $urandom_range(banks - 1);
    bucket = $urandom_range(255);
    keys[1] = key_in(bank, bucket, all_banks);
    bit_index = $urandom_range(32);
    update(keys[1]);
    inject(bank, 0, bit_index);
    update(keys[1]);
    wait_register(REG_INJECT, inject_used(bank, 0, bit_index), "INJECT after a key word");
    update(keys[1]);
    wait_register(REG_ERR_CORRECTED, 32'd1, "ERR_CORRECTED after a key word");
    reg_expect(REG_ERR_LOG, log_entry(1'b0, bank, 0, bucket), "ERR_LOG after a key word");
    clear_errors();

    // parity bits themselves, then lane bit 33, which is not stored
    inject(bank, 0, 33);
    update(keys[1]);
    wait_register(REG_INJECT, inject_used(bank, 0, 33), "INJECT after a key parity bit");
    inject(bank, 8, 32);
    update(keys[1]);
    wait_register(REG_INJECT, inject_used(bank, 8, 32), "INJECT after a lane parity bit");
    update(keys[1]);
    wait_register(REG_ERR_CORRECTED, 32'd2, "ERR_CORRECTED after parity bits");
    reg_expect(REG_ERR_LOG, log_entry(1'b0, bank, 0, bucket), "ERR_LOG after parity bits");
    clear_errors();
    inject(bank, 5, 33);
    update(keys[1]);
    wait_register(REG_INJECT, inject_used(bank, 5, 33), "INJECT after lane bit 33");
    update(keys[1]);
    wait_cycles(100);
    reg_expect(REG_ERR_CORRECTED, 32'd0, "ERR_CORRECTED after lane bit 33");

    // a second injection replaces an unused first one
    inject(bank, 0, 7);
    inject(bank, 3, 6);
    update(keys[1]);
    wait_register(REG_INJECT, inject_used(bank, 3, 6), "INJECT after a replaced injection");
    update(keys[1]);
    wait_register(REG_ERR_CORRECTED, 32'd1, "ERR_CORRECTED after a replaced injection");
    reg_expect(REG_ERR_LOG, log_entry(1'b0, bank, 3, bucket), "ERR_LOG after a replaced injection");
    clear_errors();

    // two bad words in one block of one SRAM: both rows are lost
    bank = $urandom_range(banks - 1);
    bucket = 32 * $urandom_range(7);
    buckets[0] = bucket + $urandom_range(15);
    buckets[1] = bucket + 16 + $urandom_range(15);
    keys[2] = key_in(bank, buckets[0], all_banks);
    keys[3] = key_in(bank, buckets[1], all_banks);
    sram = $urandom_range(8);
    update(keys[2]);
    update(keys[3]);
    bit_index = $urandom_range(31);
    inject(bank, sram, bit_index);
    update(keys[2]);
    wait_register(REG_INJECT, inject_used(bank, sram, bit_index), "INJECT after the first word");
    bit_index = $urandom_range(31);
    inject(bank, sram, bit_index);
    update(keys[3]);
    wait_register(REG_INJECT, inject_used(bank, sram, bit_index), "INJECT after the second word");
    reg_expect(REG_ERR_LOST, 32'd0, "ERR_LOST before the words are read");
    u_scoreboard.lose(bank, buckets[0]);
    u_scoreboard.lose(bank, buckets[1]);
    update(keys[2]);
    wait_register(REG_ERR_LOST, 32'd2, "ERR_LOST after two bad words");
    reg_expect(REG_ERR_CORRECTED, 32'd0, "ERR_CORRECTED after two bad words");
    reg_expect(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS after a lost row");
    reg_read(REG_ERR_LOG, data);
    if (data != log_entry(1'b1, bank, sram, buckets[0])
        && data != log_entry(1'b1, bank, sram, buckets[1])) begin
      fail($sformatf("ERR_LOG after lost rows reads %08h", data));
    end
    expect_irq(1'b1, "lost row");
    update(keys[3]);
    update(key_in(bank, bucket + 1 + $urandom_range(30), all_banks));
    update(keys[2]);
    wait_cycles(100);
    reg_expect(REG_ERR_LOST, 32'd2, "ERR_LOST after the block was rebuilt");
    reg_expect(REG_ERR_CORRECTED, 32'd0, "ERR_CORRECTED after the block was rebuilt");
    clear_errors();

    // one bad word in each of two SRAMs of one block: both corrected by one recovery
    bank = $urandom_range(banks - 1);
    bucket = 32 * $urandom_range(7);
    buckets[0] = bucket + $urandom_range(15);
    buckets[1] = bucket + 16 + $urandom_range(15);
    keys[0] = key_in(bank, buckets[0], all_banks);
    keys[1] = key_in(bank, buckets[1], all_banks);
    update(keys[0]);
    update(keys[1]);
    bit_index = $urandom_range(32);
    inject(bank, 0, bit_index);
    update(keys[0]);
    wait_register(REG_INJECT, inject_used(bank, 0, bit_index), "INJECT in a key word");
    sram = 1 + $urandom_range(7);
    inject(bank, sram, 31);
    update(keys[1]);
    wait_register(REG_INJECT, inject_used(bank, sram, 31), "INJECT in a lane word");
    update(keys[0]);
    wait_register(REG_ERR_CORRECTED, 32'd2, "ERR_CORRECTED after two SRAMs with one bad word");
    reg_expect(REG_ERR_LOST, 32'd0, "ERR_LOST after two SRAMs with one bad word");
    update(keys[1]);
    clear_errors();

    // in one block, one bad key word and two bad lane words: one corrected, two rows lost
    bucket = 32 * $urandom_range(7);
    buckets[0] = bucket + $urandom_range(9);
    buckets[1] = bucket + 10 + $urandom_range(9);
    index = bucket + 20 + $urandom_range(11);
    keys[0] = key_in(bank, buckets[0], all_banks);
    keys[1] = key_in(bank, buckets[1], all_banks);
    keys[2] = key_in(bank, index, all_banks);
    update(keys[0]);
    update(keys[1]);
    update(keys[2]);
    inject(bank, 0, 3);
    update(keys[0]);
    wait_register(REG_INJECT, inject_used(bank, 0, 3), "INJECT in a key word");
    inject(bank, 6, 12);
    update(keys[1]);
    wait_register(REG_INJECT, inject_used(bank, 6, 12), "INJECT in the first lane word");
    inject(bank, 6, 13);
    update(keys[2]);
    wait_register(REG_INJECT, inject_used(bank, 6, 13), "INJECT in the second lane word");
    u_scoreboard.lose(bank, buckets[1]);
    u_scoreboard.lose(bank, index);
    update(keys[0]);
    wait_register(REG_ERR_LOST, 32'd2, "ERR_LOST after a mixed block");
    reg_expect(REG_ERR_CORRECTED, 32'd1, "ERR_CORRECTED after a mixed block");
    reg_expect(REG_IRQ_STATUS, 32'h3, "IRQ_STATUS after a mixed block");
    update(keys[1]);
    update(keys[2]);
    clear_errors();

    // bad words in rows that a flush drains
    make_pool(400);
    push_each();
    wait_drained(30);
    bank = bank_of(pool[0], all_banks);
    index = 1;
    while (bank_of(pool[index], all_banks) == bank || bucket_of(pool[index]) == bucket_of(pool[0])) begin
      index++;
    end
    other_bank = bank_of(pool[index], all_banks);
    sram = 1 + $urandom_range(7);
    bit_index = $urandom_range(31);
    inject(bank, sram, bit_index);
    update(pool[0]);
    wait_register(REG_INJECT, inject_used(bank, sram, bit_index), "INJECT in a lane word");
    bit_index = $urandom_range(32);
    inject(other_bank, 0, bit_index);
    update(pool[index]);
    wait_register(REG_INJECT, inject_used(other_bank, 0, bit_index), "INJECT in a key word");
    flush();
    reg_expect(REG_ERR_CORRECTED, 32'd2, "ERR_CORRECTED after the flush");
    reg_expect(REG_ERR_LOST, 32'd0, "ERR_LOST after the flush");
    reg_read(REG_ERR_LOG, data);
    if (data != log_entry(1'b0, bank, sram, bucket_of(pool[0]))
        && data != log_entry(1'b0, other_bank, 0, bucket_of(pool[index]))) begin
      fail($sformatf("ERR_LOG after the flush reads %08h", data));
    end
    clear_errors();

    for (int b = 0; b < banks; b++) begin
      protect_blocks(b);
    end
    for (int b = 0; b < banks; b++) begin
      protect_losses(b);
    end
    for (int b = 0; b < banks; b++) begin
      protect_sweep(b);
    end
    protect_two_banks(0, banks - 1);
    protect_two_banks(1 + $urandom_range(banks - 3), -1);
    protect_stopped_bank(1);
    protect_drain_flip($urandom_range(banks - 1));
    protect_held_flip($urandom_range(banks - 1));
    protect_armed_in_rebuild($urandom_range(banks - 1));
    protect_armed_twice(0, banks - 1);
  endtask

  // Injection armed for one bank and then, before any update reaches that
  // bank, for another. The second write replaces the first, so only the
  // second bank's word is flipped and corrected.
  task automatic protect_armed_twice(input int first, input int second);
    logic [31:0] keys [2];
    int buckets [2];
    int banks_used [2];
    banks_used = '{first, second};
    flush();
    for (int i = 0; i < 2; i++) begin
      buckets[i] = $urandom_range(255);
      keys[i] = key_in(banks_used[i], buckets[i], all_banks);
      update(keys[i]);
    end
    inject(first, 7, 8);
    wait_cycles(12);
    inject(second, 7, 8);
    $display("injection armed for bank %0d, then for bank %0d: rows in buckets %0d and %0d", first,
             second, buckets[0], buckets[1]);

    // the first update of each writes its word, the second reads it
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 2; i++) begin
        update(keys[i]);
      end
    end
    wait_cycles(60);
    reg_expect(REG_ERR_CORRECTED, 32'd1, "ERR_CORRECTED after an injection armed twice");
    reg_expect(REG_ERR_LOST, 32'd0, "ERR_LOST after an injection armed twice");
    reg_expect(REG_ERR_LOG, log_entry(1'b0, second, 7, buckets[1]), "ERR_LOG after an injection armed twice");
    reg_expect(REG_INJECT, inject_used(second, 7, 8), "INJECT after an injection armed twice");
    clear_errors();
  endtask

  // Three different rows of one block
  function automatic void pick_rows(input int block, output int buckets [3]);
    int offsets [$];
    for (int offset = 0; offset < 32; offset++) begin
      offsets.push_back(offset);
    end
    offsets.shuffle();
    for (int i = 0; i < 3; i++) begin
      buckets[i] = 32 * block + offsets[i];
    end
  endfunction

  // Two bad words in one SRAM of a block, then a read of the first with an
  // older update of the same block one issue slot ahead of it. That update
  // is past stage C at the squash, so its write, flipped by a third
  // injection into the same SRAM, lands while the recovery drains the
  // pipeline. The scan must count it with the other two and lose all three
  // rows, and the rebuilt check bits must correct a later flip.
  task automatic protect_drain_flip(input int bank);
    logic [31:0] keys [3];
    int buckets [3];
    int bits [4];
    int sram;
    int lowest;

    sram = $urandom_range(8);
    pick_rows($urandom_range(7), buckets);
    for (int i = 0; i < 3; i++) begin
      keys[i] = key_in(bank, buckets[i], all_banks);
      push(i % 2, keys[i], random_grad());
    end
    for (int i = 0; i < 4; i++) begin
      bits[i] = $urandom_range(sram == 0 ? 33 : 32);
    end
    wait_drained(60);
    for (int i = 0; i < 2; i++) begin
      inject(bank, sram, bits[i]);
      push(i % 2, keys[i], random_grad());
      wait_register(REG_INJECT, inject_used(bank, sram, bits[i]), "INJECT before a flip in the drain");
    end
    $display("drain flip: bank %0d SRAM %0d, rows %0d and %0d bad, row %0d written in the drain", bank,
             sram, buckets[0], buckets[1], buckets[2]);

    // both taken in one cycle, where stream 0 is the older
    inject(bank, sram, bits[2]);
    u_scoreboard.lose(bank, buckets[0]);
    u_scoreboard.lose(bank, buckets[1]);
    u_in0.push(keys[2], random_grad());
    u_in1.push(keys[0], random_grad());
    wait_drained(60);
    u_scoreboard.lose(bank, buckets[2]);
    wait_register(REG_ERR_LOST, 32'd3, "ERR_LOST after a third bad word written in the drain");
    reg_expect(REG_ERR_CORRECTED, 32'd0, "ERR_CORRECTED after a third bad word written in the drain");
    reg_expect(REG_INJECT, inject_used(bank, sram, bits[2]), "INJECT after a flip in the drain");
    lowest = buckets[0] < buckets[1] ? buckets[0] : buckets[1];
    lowest = buckets[2] < lowest ? buckets[2] : lowest;
    reg_expect(REG_ERR_LOG, log_entry(1'b1, bank, sram, lowest), "ERR_LOG after a flip in the drain");
    reg_write(REG_ERR_LOST, 32'd0);
    reg_write(REG_ERR_LOG, 32'd0);

    inject(bank, sram, bits[3]);
    push(0, keys[1], random_grad());
    wait_register(REG_INJECT, inject_used(bank, sram, bits[3]), "INJECT after the drain flip's rebuild");
    push(0, keys[1], random_grad());
    wait_drained(60);
    wait_register(REG_ERR_CORRECTED, 32'd1, "ERR_CORRECTED in a block rebuilt after a flip in the drain");
    reg_expect(REG_ERR_LOST, 32'd0, "ERR_LOST in a block rebuilt after a flip in the drain");
    reg_expect(REG_ERR_LOG, log_entry(1'b0, bank, sram, buckets[1]),
               "ERR_LOG in a block rebuilt after a flip in the drain");
    clear_errors();
  endtask

  // An injection armed before a recovery that corrects a word of the armed
  // SRAM and loses rows in another. The correction is written clean, since
  // the rebuild would take a flip there into the check bits, and the flip
  // goes to the first update written after the recovery: the squashed one,
  // replayed into its emptied row.
  task automatic protect_held_flip(input int bank);
    logic [31:0] keys [3];
    int buckets [3];
    int srams [3];
    int sram;
    int other;
    int bit_index;

    sram = $urandom_range(8);
    other = (sram + 1 + $urandom_range(7)) % 9;
    srams = '{sram, sram, other};
    pick_rows($urandom_range(7), buckets);
    for (int i = 0; i < 3; i++) begin
      keys[i] = key_in(bank, buckets[i], all_banks);
      push(i % 2, keys[i], random_grad());
    end
    wait_drained(60);
    for (int i = 0; i < 3; i++) begin
      bit_index = $urandom_range(srams[i] == 0 ? 33 : 32);
      inject(bank, srams[i], bit_index);
      push(i % 2, keys[i], random_grad());
      wait_register(REG_INJECT, inject_used(bank, srams[i], bit_index), "INJECT before a held flip");
    end
    $display("held flip: bank %0d, SRAM %0d loses rows %0d and %0d, SRAM %0d corrects row %0d", bank,
             sram, buckets[0], buckets[1], other, buckets[2]);

    bit_index = $urandom_range(other == 0 ? 33 : 32);
    inject(bank, other, bit_index);
    u_scoreboard.lose(bank, buckets[0]);
    u_scoreboard.lose(bank, buckets[1]);
    push(0, keys[0], random_grad());
    wait_drained(60);
    wait_register(REG_ERR_LOST, 32'd2, "ERR_LOST after a recovery with a held flip");
    reg_expect(REG_ERR_CORRECTED, 32'd1, "ERR_CORRECTED after a recovery with a held flip");
    reg_expect(REG_ERR_LOG, log_entry(1'b0, bank, other, buckets[2]),
               "ERR_LOG after a recovery with a held flip");
    reg_expect(REG_INJECT, inject_used(bank, other, bit_index), "INJECT after the replayed update");
    update(keys[0]);
    wait_register(REG_ERR_CORRECTED, 32'd2, "ERR_CORRECTED after reading the replayed update's flip");
    reg_expect(REG_ERR_LOST, 32'd2, "ERR_LOST after reading the replayed update's flip");
    clear_errors();
  endtask

  // An injection armed while a recovery empties and rebuilds a block, timed
  // from the interrupt of the first lost row, which is row 0 of the block so
  // that the pass still has most of its rows to read. The pass writes only
  // emptied rows, which take no flip, so the replayed update must take it
  // and the rebuilt check bits must then correct it.
  task automatic protect_armed_in_rebuild(input int bank);
    logic [31:0] keys [2];
    int buckets [2];
    int sram;
    int target;
    int bit_index;
    int waited;
    longint unsigned raised;

    sram = $urandom_range(8);
    target = $urandom_range(8);
    buckets[0] = 32 * $urandom_range(7);
    buckets[1] = buckets[0] + 31;
    for (int i = 0; i < 2; i++) begin
      keys[i] = key_in(bank, buckets[i], all_banks);
      push(i % 2, keys[i], random_grad());
    end
    wait_drained(60);
    for (int i = 0; i < 2; i++) begin
      bit_index = $urandom_range(sram == 0 ? 33 : 32);
      inject(bank, sram, bit_index);
      push(i % 2, keys[i], random_grad());
      wait_register(REG_INJECT, inject_used(bank, sram, bit_index), "INJECT before a rebuild pass");
    end
    reg_write(REG_IRQ_ENABLE, 32'h2);
    expect_irq(1'b0, "before a rebuild pass");

    u_scoreboard.lose(bank, buckets[0]);
    u_scoreboard.lose(bank, buckets[1]);
    push(0, keys[0], random_grad());
    waited = 0;
    while (apb_irq !== 1'b1 && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (apb_irq !== 1'b1) begin
      fail("no interrupt for the first lost row of a rebuild pass");
    end
    raised = now();
    bit_index = $urandom_range(target == 0 ? 33 : 32);
    inject(bank, target, bit_index);
    $display("rebuild pass in bank %0d: update taken at cycle %0d, LOST interrupt at %0d, INJECT written by %0d",
             bank, u_scoreboard.last_taken[0], raised, now());
    wait_drained(60);
    wait_register(REG_ERR_LOST, 32'd2, "ERR_LOST after a rebuild pass with an injection armed");
    reg_expect(REG_ERR_CORRECTED, 32'd0, "ERR_CORRECTED after a rebuild pass with an injection armed");
    reg_expect(REG_INJECT, inject_used(bank, target, bit_index), "INJECT armed during a rebuild pass");
    update(keys[0]);
    wait_register(REG_ERR_CORRECTED, 32'd1, "ERR_CORRECTED for a flip armed during a rebuild pass");
    reg_expect(REG_ERR_LOG, log_entry(1'b1, bank, sram, buckets[0]),
               "ERR_LOG after a flip armed during a rebuild pass");
    clear_errors();
    reg_write(REG_IRQ_ENABLE, 32'h3);
  endtask

  // An injection armed while its bank is inactive waits, and flips the first
  // word that the bank writes once it is active again
  task automatic protect_stopped_bank(input int bank);
    logic [31:0] key;
    int bucket;
    int sram;
    int bit_index;
    flush();
    reg_write(REG_BANK_ENABLE, 32'(all_banks & ~(1 << bank)));
    flush();
    reg_expect(REG_BANK_ACTIVE, 32'(all_banks & ~(1 << bank)), "BANK_ACTIVE with one bank stopped");
    sram = 1 + $urandom_range(7);
    bit_index = $urandom_range(31);
    inject(bank, sram, bit_index);
    wait_cycles(200);
    reg_expect(REG_INJECT, {1'b1, 31'(inject_used(bank, sram, bit_index))}, "INJECT armed for a stopped bank");
    reg_write(REG_BANK_ENABLE, 32'(all_banks));
    flush();
    reg_expect(REG_INJECT, {1'b1, 31'(inject_used(bank, sram, bit_index))}, "INJECT after its bank restarts");
    bucket = $urandom_range(255);
    key = key_in(bank, bucket, all_banks);
    update(key);
    wait_register(REG_INJECT, inject_used(bank, sram, bit_index), "INJECT after the restarted bank wrote");
    update(key);
    wait_register(REG_ERR_CORRECTED, 32'd1, "ERR_CORRECTED after a word of the restarted bank");
    reg_expect(REG_ERR_LOG, log_entry(1'b0, bank, sram, bucket), "ERR_LOG after a word of the restarted bank");
    clear_errors();
  endtask

  // A key of one bank and block that differs from the target in a few bits
  function automatic logic [31:0] key_near(input logic [31:0] target, input int bank, input int block);
    logic [31:0] key;
    for (int tries = 0; tries < 200000; tries++) begin
      key = target ^ (32'd1 << $urandom_range(31)) ^ (32'd1 << $urandom_range(31))
            ^ (32'd1 << $urandom_range(31));
      if (bank_of(key, all_banks) == bank && bucket_of(key) / 32 == block) begin
        return key;
      end
    end
    return key_in(bank, 32 * block + $urandom_range(31), all_banks);
  endfunction

  // One bad word in each of the nine SRAMs of every block of a bank, found
  // by one read. The corrected lane words hold set patterns, and each odd
  // block holds the complement of the block before it, so every bit of a
  // corrected lane word is seen both as 0 and as 1 (the key word is the
  // complement but for up to three bits). The read that finds them has
  // younger updates of the same bank behind it, which are squashed and
  // replayed.
  task automatic protect_blocks(input int bank);
    logic [7:0] exponents [8];
    logic [31:0] pattern [LANES];
    logic [31:0] pattern_key;
    logic [31:0] keys [9];
    int buckets [9];
    logic [383:0] steps [9];
    logic [31:0] fillers [4];
    logic [31:0] value;
    logic [47:0] pieces;
    int offset;
    int block;
    int bit_index;
    logic used;

    exponents = '{8'h55, 8'h5A, 8'h66, 8'h69, 8'h96, 8'h99, 8'hA5, 8'hAA};
    pattern_key = 32'd0;
    for (int group = 0; group < 8; group++) begin
      block = (group + 3 * bank) % 8;
      if (group % 2 == 0) begin
        for (int lane = 0; lane < LANES; lane++) begin
          pattern[lane] = {1'($urandom), exponents[$urandom_range(7)], 23'($urandom)};
        end
        pattern_key = key_in(bank, 32 * block + $urandom_range(31), all_banks);
        keys[0] = pattern_key;
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          pattern[lane] = ~pattern[lane];
        end
        keys[0] = key_near(~pattern_key, bank, block);
      end
      buckets[0] = bucket_of(keys[0]);
      for (int row = 1; row < 9; row++) begin
        do begin
          offset = $urandom_range(31);
          used = 1'b0;
          for (int other = 0; other < row; other++) begin
            used |= (buckets[other] == 32 * block + offset);
          end
        end while (used);
        buckets[row] = 32 * block + offset;
        keys[row] = key_in(bank, buckets[row], all_banks);
      end

      // row r holds the pattern in the word of SRAM r
      for (int row = 0; row < 9; row++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          value = (lane == row - 1) ? pattern[lane] : random_value(40, 200);
          pieces = value_pieces(value);
          for (int step = 0; step < 3; step++) begin
            steps[row][128 * step + 16 * lane +: 16] = pieces[16 * step +: 16];
          end
        end
        push(row % 2, keys[row], steps[row][127:0]);
        push(row % 2, keys[row], steps[row][255:128]);
      end
      // every queued update must be written before the arm, or it takes the flip
      wait_drained(60);
      for (int row = 0; row < 9; row++) begin
        bit_index = (4 * row + 9 * group + 5 * bank) % (row == 0 ? 34 : 33);
        inject(bank, row, bit_index);
        push(row % 2, keys[row], steps[row][383:256]);
        wait_register(REG_INJECT, inject_used(bank, row, bit_index), "INJECT in a block sweep");
      end

      for (int i = 0; i < 4; i++) begin
        fillers[i] = key_in(bank, 32 * ((block + 1 + 2 * i) % 8) + $urandom_range(31), all_banks);
      end
      u_in0.push(keys[0], 128'd0);
      u_in1.push(fillers[0], random_grad());
      u_in0.push(fillers[1], random_grad());
      u_in1.push(fillers[2], random_grad());
      u_in0.push(fillers[3], random_grad());
      wait_drained(60);
      wait_register(REG_ERR_CORRECTED, 32'd9,
                    $sformatf("ERR_CORRECTED after nine bad words in bank %0d block %0d", bank, block));
      reg_expect(REG_ERR_LOST, 32'd0, "ERR_LOST after nine bad words");
      reg_expect(REG_ERR_LOG, log_entry(1'b0, bank, 0, buckets[0]), "ERR_LOG after nine bad words");
      reg_write(REG_ERR_CORRECTED, 32'd0);
      reg_write(REG_ERR_LOG, 32'd0);
    end
  endtask

  // Three bad words in each of five SRAMs of a block, all lost by one read,
  // then one bad word in each SRAM of the rebuilt block, which its new check
  // bits must correct. Row 0 and row 31 are among the lost rows, and an odd
  // number of rows is left to rebuild from. The three bits of each SRAM
  // are picked so that their syndromes cancel, which would pass for a single
  // parity flip if the words were miscounted.
  task automatic lose_block(input int bank, input int block, input int srams [5]);
    int triples [6][3];
    int picks [5];
    int offsets [$];
    logic [31:0] keys [32];
    int buckets [32];
    int sram;
    int bit_index;

    triples = '{'{0, 1, 2}, '{4, 5, 0}, '{3, 4, 9}, '{18, 21, 0}, '{20, 23, 3}, '{11, 12, 0}};
    for (int i = 0; i < 5; i++) begin
      picks[i] = $urandom_range(5);
    end
    for (int offset = 1; offset < 31; offset++) begin
      offsets.push_back(offset);
    end
    offsets.shuffle();
    offsets.push_front(31);
    offsets.push_front(0);
    for (int i = 0; i < 32; i++) begin
      buckets[i] = 32 * block + offsets[i];
      keys[i] = key_in(bank, buckets[i], all_banks);
      push(i % 2, keys[i], random_grad());
    end
    wait_drained(60);

    // rows 0 to 14 of the list are lost
    for (int i = 0; i < 15; i++) begin
      sram = srams[i / 3];
      bit_index = triples[picks[i / 3]][i % 3];
      inject(bank, sram, bit_index);
      push(i % 2, keys[i], random_grad());
      wait_register(REG_INJECT, inject_used(bank, sram, bit_index), "INJECT before a loss");
    end
    reg_expect(REG_ERR_LOST, 32'd0, "ERR_LOST before the bad words are read");
    for (int i = 0; i < 15; i++) begin
      u_scoreboard.lose(bank, buckets[i]);
    end
    push(1, keys[1], random_grad());
    wait_drained(60);
    wait_register(REG_ERR_LOST, 32'd15,
                  $sformatf("ERR_LOST after fifteen bad words in bank %0d block %0d", bank, block));
    reg_expect(REG_ERR_CORRECTED, 32'd0, "ERR_CORRECTED after fifteen bad words");
    reg_expect(REG_ERR_LOG, log_entry(1'b1, bank, srams[0], buckets[0]), "ERR_LOG after fifteen bad words");
    reg_write(REG_ERR_LOST, 32'd0);
    reg_write(REG_ERR_LOG, 32'd0);

    for (int i = 15; i < 24; i++) begin
      sram = i - 15;
      bit_index = $urandom_range(sram == 0 ? 33 : 32);
      inject(bank, sram, bit_index);
      push(i % 2, keys[i], random_grad());
      wait_register(REG_INJECT, inject_used(bank, sram, bit_index), "INJECT after a loss");
    end
    push(0, keys[15], random_grad());
    wait_drained(60);
    wait_register(REG_ERR_CORRECTED, 32'd9,
                  $sformatf("ERR_CORRECTED in the rebuilt block %0d of bank %0d", block, bank));
    reg_expect(REG_ERR_LOST, 32'd0, "ERR_LOST in a rebuilt block");
    reg_expect(REG_ERR_LOG, log_entry(1'b0, bank, 0, buckets[15]), "ERR_LOG in a rebuilt block");
    reg_write(REG_ERR_CORRECTED, 32'd0);
    reg_write(REG_ERR_LOG, 32'd0);
  endtask

  task automatic protect_losses(input int bank);
    int pairs [5][2];
    int offsets [3];
    logic [31:0] keys [3];
    int buckets [3];
    int block;
    int pick;
    int bit_index;

    block = $urandom_range(7);
    lose_block(bank, block, '{0, 1, 2, 3, 4});
    lose_block(bank, (block + 4) % 8, '{0, 5, 6, 7, 8});

    // a pair of bad key words at the first and last rows of another block
    pairs = '{'{0, 1}, '{1, 2}, '{4, 5}, '{3, 4}, '{11, 12}};
    block = (block + 2) % 8;
    offsets = '{0, 31, 1 + $urandom_range(29)};
    for (int i = 0; i < 3; i++) begin
      buckets[i] = 32 * block + offsets[i];
      keys[i] = key_in(bank, buckets[i], all_banks);
      push(i % 2, keys[i], random_grad());
    end
    wait_drained(60);
    pick = $urandom_range(4);
    for (int i = 0; i < 2; i++) begin
      inject(bank, 0, pairs[pick][i]);
      push(i % 2, keys[i], random_grad());
      wait_register(REG_INJECT, inject_used(bank, 0, pairs[pick][i]), "INJECT before a loss");
    end
    u_scoreboard.lose(bank, buckets[0]);
    u_scoreboard.lose(bank, buckets[1]);
    push(1, keys[1], random_grad());
    wait_drained(60);
    wait_register(REG_ERR_LOST, 32'd2, "ERR_LOST after bad key words at the ends of a block");
    reg_expect(REG_ERR_CORRECTED, 32'd0, "ERR_CORRECTED after bad key words at the ends of a block");
    reg_expect(REG_ERR_LOG, log_entry(1'b1, bank, 0, buckets[0]), "ERR_LOG after bad key words");
    bit_index = $urandom_range(33);
    inject(bank, 0, bit_index);
    push(0, keys[2], random_grad());
    wait_register(REG_INJECT, inject_used(bank, 0, bit_index), "INJECT after a loss");
    push(0, keys[2], random_grad());
    wait_drained(60);
    wait_register(REG_ERR_CORRECTED, 32'd1, "ERR_CORRECTED after bad key words at the ends of a block");
    reg_expect(REG_ERR_LOST, 32'd2, "ERR_LOST after a correction in the rebuilt block");
    clear_errors();
  endtask

  // A key injection armed before a flush lands in the first word the sweep
  // writes, bucket 0, and stays there unread until an update comes
  task automatic protect_sweep(input int bank);
    logic [31:0] key;
    int bit_index;
    bit_index = $urandom_range(33);
    inject(bank, 0, bit_index);
    flush();
    reg_expect(REG_INJECT, inject_used(bank, 0, bit_index), "INJECT after a flush");
    reg_expect(REG_ERR_CORRECTED, 32'd0, "ERR_CORRECTED after a flush wrote a bad key word");
    key = key_in(bank, 0, all_banks);
    push(0, key, random_grad());
    wait_drained(60);
    wait_register(REG_ERR_CORRECTED, 32'd1, "ERR_CORRECTED after reading bucket 0");
    reg_expect(REG_ERR_LOG, log_entry(1'b0, bank, 0, 0), "ERR_LOG after reading bucket 0");
    reg_write(REG_ERR_CORRECTED, 32'd0);
    reg_write(REG_ERR_LOG, 32'd0);
  endtask

  // The same SRAM and bucket bad in two banks. With nothing else held,
  // the sweeps of one flush run in step and both corrections are reported
  // in the same cycle.
  task automatic protect_two_banks(input int first, input int second);
    logic [31:0] keys [2];
    int banks_used [2];
    int bucket;
    int sram;
    int bit_index;
    if (second < 0) begin
      second = (first + 1 + $urandom_range(banks - 2)) % banks;
    end
    banks_used = '{first, second};
    flush();
    bucket = $urandom_range(255);
    sram = $urandom_range(8);
    for (int i = 0; i < 2; i++) begin
      keys[i] = key_in(banks_used[i], bucket, all_banks);
      push(i, keys[i], random_grad());
    end
    wait_drained(60);
    for (int i = 0; i < 2; i++) begin
      bit_index = $urandom_range(sram == 0 ? 33 : 32);
      inject(banks_used[i], sram, bit_index);
      push(i, keys[i], random_grad());
      wait_register(REG_INJECT, inject_used(banks_used[i], sram, bit_index), "INJECT in two banks");
    end
    flush();
    reg_expect(REG_ERR_CORRECTED, 32'd2, "ERR_CORRECTED after one bad word in each of two banks");
    reg_expect(REG_ERR_LOST, 32'd0, "ERR_LOST after one bad word in each of two banks");
    reg_expect(REG_ERR_LOG, log_entry(1'b0, first < second ? first : second, sram, bucket),
               "ERR_LOG after one bad word in each of two banks");
    clear_errors();
  endtask

  // Zeros of both signs, subnormals, infinities, NaNs, cancellation,
  // alignment across the whole field, ties and overflow in every lane of
  // every bank. Two rounds apply each row's steps far apart, so every
  // operand comes from the SRAM; the last applies them back to back, so
  // they come from forwarding.
  task automatic test_arithmetic();
    logic [31:0] keys [$];
    logic [511:0] plans [$];
    logic [511:0] plan;
    logic [63:0] steps;
    logic [31:0] key;
    int exponent;
    int rows;

    for (int round = 0; round < 3; round++) begin
      keys.delete();
      plans.delete();
      rows = (round < 2) ? 48 : 24;
      for (int b = 0; b < banks; b++) begin
        for (int j = 0; j < rows; j++) begin
          keys.push_back(key_in(b, (37 * j + 11 * round + 3 * b) % BUCKETS, all_banks));
          for (int lane = 0; lane < LANES; lane++) begin
            steps = value_steps((j + lane + round) % VALUE_FAMILIES);
            for (int step = 0; step < 4; step++) begin
              plan[128 * step + 16 * lane +: 16] = steps[16 * step +: 16];
            end
          end
          plans.push_back(plan);
        end
      end
      if (round < 2) begin
        for (int step = 0; step < 4; step++) begin
          foreach (keys[n]) begin
            push(n % 2, keys[n], plans[n][128 * step +: 128]);
          end
        end
        wait_drained(20);
        flush();
      end else begin
        foreach (keys[n]) begin
          for (int step = 0; step < 4; step++) begin
            push(n % 2, keys[n], plans[n][128 * step +: 128]);
          end
        end
        wait_drained(20);
      end
      $display("arithmetic round %0d: %0d rows of four steps", round, keys.size());
    end

    // A sum with one bit k places below its leading one, then a gradient
    // 2^24 times larger, which leaves the sum's leading one as the round bit
    // and bit k as the only sticky bit. Then the reverse, with the
    // gradient's fraction bit as the only sticky bit.
    flush();
    for (int b = 0; b < banks; b++) begin
      for (int k = 1; k < 24; k++) begin
        for (int sign = 0; sign < 2; sign++) begin
          exponent = $urandom_range(60, 150);
          key = key_in(b, 8 * k + 4 * sign + 2, all_banks);
          u_in1.push(key, splat(bf16(1'b0, exponent, 7'd0)));
          u_in1.push(key, splat(bf16(1'b0, exponent - k, 7'd0)));
          u_in1.push(key, splat(bf16(1'(sign), exponent + 24, 7'd0)));
          if (k < 8) begin
            key = key_in(b, 8 * k + 4 * sign + 3, all_banks);
            u_in0.push(key, splat(bf16(1'b0, exponent, 7'(sign))));
            u_in0.push(key, splat(bf16(1'b0, exponent - 24, 7'd1 << (k - 1))));
          end
        end
      end
    end
    wait_drained(20);
  endtask


  // Register map, access types and errors, interrupts, owner map in eg_pkg,
  // and core-side accesses against a core reset
  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] rdata;
    logic error;
    logic abandoned;
    logic [11:0] unmapped [8];
    logic [2:0] map [64];

    // reset values
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CONFIG, 32'(banks) | 32'(egress_credits) << 8, "CONFIG");
    reg_expect(REG_CONTROL, 32'd0, "CONTROL");
    reg_expect(REG_STATUS, 32'h1, "STATUS");
    reg_expect(REG_BANK_ENABLE, 32'(all_banks), "BANK_ENABLE");
    reg_expect(REG_BANK_ACTIVE, 32'(all_banks), "BANK_ACTIVE");
    reg_expect(REG_OWNER_SHIFT, 32'd0, "OWNER_SHIFT");
    reg_expect(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS");
    reg_expect(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE");
    reg_expect(REG_ERR_CORRECTED, 32'd0, "ERR_CORRECTED");
    reg_expect(REG_ERR_LOST, 32'd0, "ERR_LOST");
    reg_expect(REG_ERR_LOG, 32'd0, "ERR_LOG");
    reg_expect(REG_INJECT, 32'd0, "INJECT");
    reg_expect(REG_CREDITS, egress_credits, "CREDITS");
    for (int i = 0; i < 64; i++) begin
      reg_expect(REG_OWNER_MAP + 12'(4 * i), 32'(i & 7), $sformatf("OWNER_MAP[%0d]", i));
    end
    if (apb_irq !== 1'b0) begin
      fail("apb_irq high after reset");
    end

    // read-only and unmapped
    reg_expect_error(1'b1, REG_ID, 32'h0, "ID");
    reg_expect_error(1'b1, REG_CONFIG, 32'hFFFF_FFFF, "CONFIG");
    reg_expect_error(1'b1, REG_STATUS, 32'h6, "STATUS");
    reg_expect_error(1'b1, REG_BANK_ACTIVE, 32'h1, "BANK_ACTIVE");
    reg_expect_error(1'b1, REG_CREDITS, 32'h3, "CREDITS");
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_CONFIG, 32'(banks) | 32'(egress_credits) << 8, "CONFIG after a write");
    reg_expect(REG_STATUS, 32'h1, "STATUS after a write");
    reg_expect(REG_BANK_ACTIVE, 32'(all_banks), "BANK_ACTIVE after a write");
    reg_expect(REG_CREDITS, egress_credits, "CREDITS after a write");
    unmapped = '{12'h038, 12'h03C, 12'h040, 12'h0FC, 12'h200, 12'h204, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_expect_error(1'b0, unmapped[i], 32'h0, "unmapped");
      reg_expect_error(1'b1, unmapped[i], 32'hFFFF_FFFF, "unmapped");
    end
    reg_expect(REG_ID, ID_VALUE, "ID after unmapped writes");
    reg_expect(REG_OWNER_MAP + 12'd252, 32'd7, "OWNER_MAP[63] after unmapped writes");

    // byte address bits 1:0 are ignored
    reg_expect(12'h003, ID_VALUE, "ID at 0x003");
    reg_expect(REG_OWNER_MAP + 12'd11, 32'd2, "OWNER_MAP[2] at 0x10B");

    // writable bits
    reg_write(REG_OWNER_SHIFT, 32'hFFFF_FFFF);
    reg_expect(REG_OWNER_SHIFT, 32'h1F, "OWNER_SHIFT");
    reg_write(REG_OWNER_SHIFT, 32'h0);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_OWNER_MAP + 12'd36, 32'hFFFF_FFFF);
    reg_expect(REG_OWNER_MAP + 12'd36, 32'h7, "OWNER_MAP[9]");
    reg_write(REG_OWNER_MAP + 12'd36, 32'h1);
    reg_write(REG_BANK_ENABLE, 32'hFFFF_FF5A);
    reg_expect(REG_BANK_ENABLE, 32'h5A & 32'(all_banks), "BANK_ENABLE");
    reg_write(REG_BANK_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_BANK_ENABLE, 32'(all_banks), "BANK_ENABLE");
    reg_write(REG_INJECT, 32'h0508_0021);
    reg_expect(REG_INJECT, 32'h0508_0021, "INJECT");
    reg_write(REG_INJECT, 32'h0);
    reg_write(REG_CONTROL, 32'h0);
    reg_write(REG_IRQ_STATUS, 32'h7);
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing ones");
    reg_write(REG_ERR_CORRECTED, 32'hFFFF_FFFF);
    reg_write(REG_ERR_LOST, 32'hFFFF_FFFF);
    reg_write(REG_ERR_LOG, 32'hFFFF_FFFF);
    reg_expect(REG_ERR_CORRECTED, 32'd0, "ERR_CORRECTED after a write");
    reg_expect(REG_ERR_LOST, 32'd0, "ERR_LOST after a write");
    reg_expect(REG_ERR_LOG, 32'd0, "ERR_LOG after a write");
    reg_expect(REG_STATUS, 32'h1, "STATUS after writing CONTROL with zero");

    // interrupt enable and clear
    flush();
    reg_expect(REG_STATUS, 32'h5, "STATUS after a flush");
    reg_expect(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after a flush");
    expect_irq(1'b0, "flush done, not enabled");
    reg_write(REG_IRQ_ENABLE, 32'h4);
    expect_irq(1'b1, "flush done, enabled");
    reg_write(REG_IRQ_ENABLE, 32'h3);
    expect_irq(1'b0, "other bits enabled");
    reg_write(REG_IRQ_ENABLE, 32'h4);
    reg_write(REG_IRQ_STATUS, 32'h3);
    reg_expect(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after clearing other bits");
    expect_irq(1'b1, "other bits cleared");
    reg_write(REG_IRQ_STATUS, 32'h4);
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
    expect_irq(1'b0, "cleared");

    // owner map and shift in eg_pkg; a pool larger than the buckets keeps rows leaving
    for (int i = 0; i < 64; i++) begin
      map[i] = 3'($urandom);
      reg_write(REG_OWNER_MAP + 12'(4 * i), 32'(map[i]));
    end
    for (int i = 0; i < 64; i += 9) begin
      reg_expect(REG_OWNER_MAP + 12'(4 * i), 32'(map[i]), $sformatf("OWNER_MAP[%0d]", i));
    end
    make_pool(3000);
    for (int phase = 0; phase < 4; phase++) begin
      reg_write(REG_OWNER_SHIFT, phase == 0 ? 32'd0 : phase == 1 ? 32'd6 : phase == 2 ? 32'd28 : 32'd31);
      push_pool(400);
      wait_cycles(150);
      for (int i = 0; i < 4; i++) begin
        reg_write(REG_OWNER_MAP + 12'(4 * $urandom_range(63)), $urandom_range(7));
      end
      wait_drained(20);
    end
    flush();

    // core-side registers while the core is in reset
    reg_write(REG_OWNER_SHIFT, 32'd3);
    @(posedge core_clk);
    #(core_period * 0.37);
    core_rst_n = 1'b0;
    wait_cycles(4);
    reg_expect_error(1'b0, REG_STATUS, 32'h0, "STATUS in core reset");
    reg_expect_error(1'b1, REG_OWNER_SHIFT, 32'h11, "OWNER_SHIFT in core reset");
    reg_expect_error(1'b1, REG_CONTROL, 32'h1, "CONTROL in core reset");
    reg_expect(REG_ID, ID_VALUE, "ID in core reset");
    reg_expect(REG_CONFIG, 32'(banks) | 32'(egress_credits) << 8, "CONFIG in core reset");
    @(posedge core_clk);
    #(core_period * 0.37);
    core_rst_n = 1'b1;
    wait_init();
    reg_expect(REG_OWNER_SHIFT, 32'd0, "OWNER_SHIFT after the core reset");
    reg_expect(REG_OWNER_MAP + 12'd8, 32'd2, "OWNER_MAP[2] after the core reset");
    reg_expect(REG_STATUS, 32'h1, "STATUS after the core reset");

    // a core-side write in flight when the core enters reset
    fork
      u_apb.transfer(1'b1, REG_OWNER_SHIFT, 32'h11, 1'b0, rdata, error, abandoned);
    join_none
    @(posedge apb_psel);
    @(posedge core_clk);
    #(core_period * 0.37);
    core_rst_n = 1'b0;
    wait_cycles(6);
    wait (!u_apb.busy);
    if (!error || abandoned) begin
      fail("a core-side write in flight at a core reset ended without pslverr");
    end
    wait_cycles(20);
    @(posedge core_clk);
    #(core_period * 0.37);
    core_rst_n = 1'b1;
    wait_init();
    reg_expect(REG_OWNER_SHIFT, 32'd0, "OWNER_SHIFT after a write cut by the core reset");
    push_pool(300);
  endtask

  // Every bucket of every bank full, so every bank sweeps rows at once
  task automatic test_flush();
    logic [31:0] keys [MAX_BANKS * BUCKETS];
    logic filled [MAX_BANKS * BUCKETS];
    logic [31:0] key;
    logic [31:0] rows_before;
    int slot;
    int missing;

    foreach (filled[i]) begin
      filled[i] = 1'b0;
      keys[i] = 32'd0;
    end
    missing = banks * BUCKETS;
    for (int tries = 0; tries < 400000 && missing > 0; tries++) begin
      key = $urandom;
      slot = bank_of(key, all_banks) * BUCKETS + bucket_of(key);
      if (!filled[slot]) begin
        filled[slot] = 1'b1;
        keys[slot] = key;
        missing--;
      end
    end
    if (missing > 0) begin
      fail($sformatf("%0d buckets without a key", missing));
    end
    pool.delete();
    for (int i = 0; i < banks * BUCKETS; i++) begin
      pool.push_back(keys[i]);
    end
    pool.shuffle();
    push_each();
    wait_drained(30);
    if (u_scoreboard.held() != banks * BUCKETS) begin
      fail($sformatf("%0d rows held before the flush", u_scoreboard.held()));
    end

    reg_write(REG_IRQ_ENABLE, 32'h4);
    rows_before = 32'(u_scoreboard.rows);
    reg_write(REG_CONTROL, 32'd1);
    reg_write(REG_CONTROL, 32'd1);
    wait_flush_done();
    $display("flush of a full engine sent %0d rows", u_scoreboard.rows - 64'(rows_before));
    if (u_scoreboard.rows - 64'(rows_before) != banks * BUCKETS) begin
      fail("flush of a full engine did not send every row");
    end
    reg_expect(REG_STATUS, 32'h5, "STATUS after the flush");
    reg_expect(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after the flush");
    expect_irq(1'b1, "flush done");
    reg_write(REG_IRQ_STATUS, 32'h4);
    expect_irq(1'b0, "flush done cleared");

    // right after, a second flush sends nothing
    rows_before = 32'(u_scoreboard.rows);
    flush();
    if (u_scoreboard.rows != 64'(rows_before)) begin
      fail("a second flush sent rows");
    end
    reg_expect(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after the second flush");
  endtask

endmodule
