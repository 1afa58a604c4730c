`timescale 1ns/1ps
// Write-back latency and same-bucket accumulate loop of ere, measured in an idle engine
module latency_tb;

  localparam int BANKS = 6;
  localparam int LANES = 8;
  localparam int SCAN_BITS = 4 + 4 * BANKS;
  localparam int RECORDS = 256;
  localparam int MIN_PER_STREAM = 8;
  localparam int MAX_PER_STREAM = 64;
  localparam int HOT_PER_STREAM = 8;
  localparam logic [31:0] HOT_KEY = 32'h5EED0001;
  localparam logic [127:0] GRAD_ONE = {LANES{16'h3F80}};
  localparam logic [127:0] GRAD_SINGLE = {LANES{16'hC040}};
  localparam logic [1:0] SEL_RESULT = 2'd1;
  localparam logic [1:0] SEL_WRITE = 2'd2;

  logic core_clk;
  logic apb_clk;
  logic core_rst_n;
  logic apb_rst_n;
  logic eg_rst_n;
  logic in0_valid;
  logic in0_ready;
  logic [31:0] in0_key;
  logic [127:0] in0_grad;
  logic in1_valid;
  logic in1_ready;
  logic [31:0] in1_key;
  logic [127:0] in1_grad;
  logic eg_valid;
  logic [31:0] eg_key;
  logic [255:0] eg_sum;
  logic [2:0] eg_pkg;
  logic eg_credit;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic scan_en;
  logic [SCAN_BITS-1:0] scan_in;
  logic [SCAN_BITS-1:0] scan_out;

  ere #(
    .BANKS(BANKS)
  ) dut (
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

  initial begin
    core_clk = 1'b0;
    forever #0.625 core_clk = ~core_clk;
  end

  initial begin
    apb_clk = 1'b0;
    #3.17;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // Probes at the SRAM pins and the lane 0 operand mux of every bank
  wire        key_write [BANKS];
  wire [7:0]  key_addr [BANKS];
  wire [33:0] key_word [BANKS];
  wire        lanes_written [BANKS];
  wire [31:0] lane_sum [BANKS];
  wire        a1_enter [BANKS];
  wire [1:0]  operand_select [BANKS];
  wire [31:0] operand [BANKS];
  wire [31:0] stage_c_key [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : gen_probe
    logic [LANES-1:0] lane_write;

    for (genvar l = 0; l < LANES; l++) begin : gen_lane
      assign lane_write[l] = dut.gen_bank[b].u_bank.gen_lane[l].u_lane_sram.u_ram.ce_in === 1'b1
        && dut.gen_bank[b].u_bank.gen_lane[l].u_lane_sram.u_ram.we_in === 1'b1
        && dut.gen_bank[b].u_bank.gen_lane[l].u_lane_sram.u_ram.addr_in === key_addr[b];
    end

    assign key_write[b] = dut.gen_bank[b].u_bank.u_key_sram.u_ram.ce_in === 1'b1
      && dut.gen_bank[b].u_bank.u_key_sram.u_ram.we_in === 1'b1;
    assign key_addr[b] = dut.gen_bank[b].u_bank.u_key_sram.u_ram.addr_in;
    assign key_word[b] = dut.gen_bank[b].u_bank.u_key_sram.u_ram.wd_in;
    assign lanes_written[b] = &lane_write;
    assign lane_sum[b] = dut.gen_bank[b].u_bank.gen_lane[0].u_lane_sram.u_ram.wd_in[31:0];
    assign a1_enter[b] = dut.gen_bank[b].u_bank.gen_lane[0].u_lane.c_valid === 1'b1;
    assign operand_select[b] = dut.gen_bank[b].u_bank.gen_lane[0].u_lane.c_operand_sel;
    assign operand[b] = dut.gen_bank[b].u_bank.gen_lane[0].u_lane.operand;
    assign stage_c_key[b] = dut.gen_bank[b].u_bank.c_key;
  end

  // Updates, from acceptance to write-back
  integer edge_count;
  integer records;
  integer failures;
  bit     hot_phase;
  integer hot_taken [2];

  integer       accept_edge [RECORDS];
  integer       write_edge [RECORDS];
  integer       record_stream [RECORDS];
  integer       record_bank [RECORDS];
  logic [7:0]   record_bucket [RECORDS];
  logic [31:0]  record_key [RECORDS];
  logic [31:0]  record_sum [RECORDS];
  bit           record_hot [RECORDS];

  // Hot-row operands at the lane 0 mux
  integer       entries;
  integer       entry_edge [RECORDS];
  integer       entry_bank [RECORDS];
  logic [1:0]   entry_select [RECORDS];
  logic [31:0]  entry_operand [RECORDS];

  task automatic accept(input integer stream, input logic [31:0] key);
    if (records < RECORDS) begin
      accept_edge[records] = edge_count;
      write_edge[records] = -1;
      record_stream[records] = stream;
      record_bank[records] = -1;
      record_key[records] = key;
      record_hot[records] = hot_phase;
      records = records + 1;
    end
    if (hot_phase) begin
      hot_taken[stream] = hot_taken[stream] + 1;
    end
  endtask

  // The oldest update of the key without a write takes it.
  task automatic written(input integer bank, input logic [33:0] word, input logic [7:0] address,
                         input logic [31:0] sum, input bit lanes);
    integer n;
    integer found;
    found = -1;
    for (n = 0; n < records && found < 0; n = n + 1) begin
      if (write_edge[n] < 0 && record_key[n] == word[31:0]) begin
        found = n;
      end
    end
    if (found < 0) begin
      $display("LATENCY FAIL: bank %0d wrote key %h at edge %0d, which no update carried", bank,
               word[31:0], edge_count);
      failures = failures + 1;
    end else begin
      write_edge[found] = edge_count;
      record_bank[found] = bank;
      record_bucket[found] = address;
      record_sum[found] = sum;
      if (!lanes) begin
        $display("LATENCY FAIL: bank %0d wrote the key word of bucket %0d at edge %0d without its lane words",
                 bank, address, edge_count);
        failures = failures + 1;
      end
    end
  endtask

  always @(posedge core_clk) begin
    edge_count = edge_count + 1;
    if (in0_valid === 1'b1 && in0_ready === 1'b1) begin
      accept(0, in0_key);
    end
    if (in1_valid === 1'b1 && in1_ready === 1'b1) begin
      accept(1, in1_key);
    end
    for (int b = 0; b < BANKS; b++) begin
      if (key_write[b] && key_word[b][32] === 1'b1) begin
        written(b, key_word[b], key_addr[b], lane_sum[b], lanes_written[b]);
      end
      if (a1_enter[b] && stage_c_key[b] == HOT_KEY && entries < RECORDS) begin
        entry_edge[entries] = edge_count;
        entry_bank[entries] = b;
        entry_select[entries] = operand_select[b];
        entry_operand[entries] = operand[b];
        entries = entries + 1;
      end
    end
  end

  // Egress credits return one cycle after each row
  always @(posedge core_clk) begin
    #0.25;
    eg_credit = eg_valid === 1'b1;
  end

  initial begin
    #200000;
    $display("LATENCY FAIL: time-out at edge %0d", edge_count);
    $finish;
  end

  // Stimulus
  task automatic send(input integer stream, input logic [31:0] key);
    integer waited;
    @(posedge core_clk);
    #0.25;
    if (stream == 0) begin
      in0_valid = 1'b1;
      in0_key = key;
      in0_grad = GRAD_SINGLE;
    end else begin
      in1_valid = 1'b1;
      in1_key = key;
      in1_grad = GRAD_SINGLE;
    end
    waited = 0;
    while (((stream == 0) ? in0_ready : in1_ready) !== 1'b1 && waited < 100) begin
      @(posedge core_clk);
      #0.25;
      waited = waited + 1;
    end
    @(posedge core_clk);
    #0.25;
    in0_valid = 1'b0;
    in1_valid = 1'b0;
  endtask

  task automatic wait_write(input integer n, input integer limit);
    integer waited;
    waited = 0;
    while (n < records && write_edge[n] < 0 && waited < limit) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
  endtask

  function automatic bit covered(input integer stream);
    bit [BANKS-1:0] seen;
    seen = '0;
    for (int n = 0; n < records; n = n + 1) begin
      if (!record_hot[n] && record_stream[n] == stream && record_bank[n] >= 0) begin
        seen[record_bank[n]] = 1'b1;
      end
    end
    return &seen;
  endfunction

  // A forwarded operand is traced to its update by value, so that value must
  // not have been written before in the same bank.
  function automatic bit unique_result(input integer first, input integer k);
    for (int j = 0; j < first + k; j = j + 1) begin
      if (record_bank[j] == record_bank[first + k] && record_sum[j] === record_sum[first + k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  integer stream;
  integer sent;
  integer first;
  integer latency;
  integer worst;
  integer best;
  integer measured;
  integer pairs;
  integer result_pairs;
  integer loop;
  integer hot_bank;
  integer hot_first;
  integer hot_count;
  integer k;
  integer waited;
  logic [31:0] key;

  initial begin
    edge_count = 0;
    records = 0;
    entries = 0;
    failures = 0;
    hot_phase = 1'b0;
    hot_taken[0] = 0;
    hot_taken[1] = 0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    eg_rst_n = 1'b0;
    in0_valid = 1'b0;
    in1_valid = 1'b0;
    in0_key = 32'd0;
    in1_key = 32'd0;
    in0_grad = 128'd0;
    in1_grad = 128'd0;
    eg_credit = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    scan_en = 1'b0;
    scan_in = '0;

    #100.3;
    core_rst_n = 1'b1;
    eg_rst_n = 1'b1;
    apb_rst_n = 1'b1;

    // Initialization
    waited = 0;
    while (dut.init_done !== 1'b1 && waited < 2000) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    if (dut.init_done !== 1'b1) begin
      $display("LATENCY FAIL: initialization did not finish");
      $finish;
    end
    repeat (8) @(posedge core_clk);

    // One update at a time on each stream, until every bank has been written
    for (stream = 0; stream < 2; stream = stream + 1) begin
      sent = 0;
      while ((sent < MIN_PER_STREAM || !covered(stream)) && sent < MAX_PER_STREAM) begin
        key = 32'h9E3779B9 * (stream * 1000 + sent + 1);
        first = records;
        send(stream, key);
        wait_write(first, 64);
        if (first >= records || write_edge[first] < 0) begin
          $display("LATENCY FAIL: no write-back seen for key %h on stream %0d", key, stream);
          failures = failures + 1;
        end
        repeat (16) @(posedge core_clk);
        sent = sent + 1;
      end
      if (!covered(stream)) begin
        $display("LATENCY FAIL: stream %0d reached only some of the banks in %0d updates", stream, sent);
        failures = failures + 1;
      end
    end

    worst = -1;
    best = 1000;
    measured = 0;
    for (int n = 0; n < records; n = n + 1) begin
      if (!record_hot[n] && write_edge[n] >= 0) begin
        latency = write_edge[n] - accept_edge[n];
        $display("WRITE stream %0d key %h bank %0d bucket %0d accepted %0d written %0d cycles %0d",
                 record_stream[n], record_key[n], record_bank[n], record_bucket[n], accept_edge[n],
                 write_edge[n], latency);
        worst = (latency > worst) ? latency : worst;
        best = (latency < best) ? latency : best;
        measured = measured + 1;
      end
    end
    if (measured > 0) begin
      $display("RESULT write_back_latency_cycles %0d (smallest %0d, %0d updates)", worst, best, measured);
    end

    // Hot row: one key on both streams, back to back
    hot_phase = 1'b1;
    hot_first = records;
    @(posedge core_clk);
    #0.25;
    in0_key = HOT_KEY;
    in1_key = HOT_KEY;
    in0_grad = GRAD_ONE;
    in1_grad = GRAD_ONE;
    waited = 0;
    while ((hot_taken[0] < HOT_PER_STREAM || hot_taken[1] < HOT_PER_STREAM) && waited < 200) begin
      in0_valid = hot_taken[0] < HOT_PER_STREAM;
      in1_valid = hot_taken[1] < HOT_PER_STREAM;
      @(posedge core_clk);
      #0.25;
      waited = waited + 1;
    end
    in0_valid = 1'b0;
    in1_valid = 1'b0;
    hot_phase = 1'b0;
    hot_count = records - hot_first;
    wait_write(records - 1, 400);
    repeat (16) @(posedge core_clk);

    // Update k + 1 must take update k's result, which is also what k writes.
    pairs = 0;
    result_pairs = 0;
    loop = 1000;
    hot_bank = (entries > 0) ? entry_bank[0] : -1;
    if (hot_count != 2 * HOT_PER_STREAM || entries != hot_count) begin
      $display("LATENCY FAIL: hot row: %0d updates accepted, %0d seen at the lane 0 operand mux", hot_count,
               entries);
      failures = failures + 1;
    end
    for (k = 0; k < entries; k = k + 1) begin
      $display("OPERAND update %0d bank %0d edge %0d select %0d operand %h writes %h", k, entry_bank[k],
               entry_edge[k], entry_select[k], entry_operand[k],
               (hot_first + k < records) ? record_sum[hot_first + k] : 32'hx);
      if (entry_bank[k] != hot_bank) begin
        $display("LATENCY FAIL: hot row seen in banks %0d and %0d", hot_bank, entry_bank[k]);
        failures = failures + 1;
      end
    end
    for (k = 0; k + 1 < entries && hot_first + k < records; k = k + 1) begin
      if (write_edge[hot_first + k] < 0) begin
        $display("LATENCY FAIL: hot row update %0d was never written", k);
        failures = failures + 1;
      end else if (entry_select[k + 1] == SEL_RESULT || entry_select[k + 1] == SEL_WRITE) begin
        if (entry_operand[k + 1] !== record_sum[hot_first + k]) begin
          $display("LATENCY FAIL: update %0d took a forwarded %h, but update %0d wrote %h", k + 1,
                   entry_operand[k + 1], k, record_sum[hot_first + k]);
          failures = failures + 1;
        end else if (!unique_result(hot_first, k)) begin
          $display("LATENCY FAIL: update %0d wrote %h, as an older update did, so its use cannot be told apart", k,
                   record_sum[hot_first + k]);
          failures = failures + 1;
        end else begin
          pairs = pairs + 1;
          if (entry_select[k + 1] == SEL_RESULT) begin
            result_pairs = result_pairs + 1;
          end
          latency = entry_edge[k + 1] - entry_edge[k];
          loop = (latency < loop) ? latency : loop;
        end
      end
    end
    if (pairs == 0) begin
      $display("LATENCY FAIL: no same-bucket update took the result of the update ahead of it");
      failures = failures + 1;
    end else begin
      $display("RESULT accumulate_loop_cycles %0d (%0d forwarded pairs, %0d from the A3 result)", loop, pairs,
               result_pairs);
    end

    if (failures == 0) begin
      $display("LATENCY DONE");
    end else begin
      $display("LATENCY FAIL: %0d errors", failures);
    end
    $finish;
  end

endmodule
