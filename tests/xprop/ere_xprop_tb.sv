`timescale 1ns/1ps
// Four-state check: no control output of ere is unknown once reset has acted
module ere_xprop_tb;

  // wide enough for eight banks, whatever BANKS the engine has
  localparam int SCAN_BITS = 36;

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

  integer failures;
  integer core_edges;
  integer apb_edges;
  reg core_checked;
  reg apb_checked;

  initial begin
    core_clk = 1'b0;
    forever #0.625 core_clk = ~core_clk;
  end

  initial begin
    apb_clk = 1'b0;
    #3.17;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // Control outputs, from the fourth edge of each clock into the reset
  always @(posedge core_clk) begin
    core_edges = core_edges + 1;
    if (core_checked && ^{in0_ready, in1_ready, eg_valid} === 1'bx) begin
      $display("XPROP FAIL: core control output unknown at %0t: in0_ready %b in1_ready %b eg_valid %b",
               $realtime, in0_ready, in1_ready, eg_valid);
      failures = failures + 1;
    end
    if (core_edges == 4) begin
      core_checked = 1'b1;
    end
  end

  always @(posedge apb_clk) begin
    apb_edges = apb_edges + 1;
    if (apb_checked && ^{apb_pready, apb_pslverr, apb_irq} === 1'bx) begin
      $display("XPROP FAIL: APB control output unknown at %0t: pready %b pslverr %b irq %b",
               $realtime, apb_pready, apb_pslverr, apb_irq);
      failures = failures + 1;
    end
    if (apb_edges == 4) begin
      apb_checked = 1'b1;
    end
  end

  task apb_access(input reg write, input [11:0] addr, input [31:0] data, output [31:0] rdata);
    integer waited;
    begin
      @(posedge apb_clk);
      #2;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = addr;
      apb_pwdata = data;
      @(posedge apb_clk);
      #2;
      apb_penable = 1'b1;
      waited = 0;
      @(posedge apb_clk);
      while (apb_pready !== 1'b1 && waited < 100) begin
        waited = waited + 1;
        @(posedge apb_clk);
      end
      rdata = apb_prdata;
      #2;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  // Credits return one cycle after each row
  integer rows;
  integer taken;

  always @(posedge core_clk) begin
    if (core_checked) begin
      rows = rows + (eg_valid === 1'b1);
      taken = taken + (in0_valid && in0_ready === 1'b1) + (in1_valid && in1_ready === 1'b1);
    end
    #0.25;
    eg_credit = eg_valid === 1'b1;
  end

  initial begin
    #100000;
    $display("XPROP FAIL: watchdog");
    $finish;
  end

  integer i;
  reg [31:0] status;

  initial begin
    failures = 0;
    rows = 0;
    taken = 0;
    core_edges = 0;
    apb_edges = 0;
    core_checked = 1'b0;
    apb_checked = 1'b0;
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
    scan_in = {SCAN_BITS{1'b0}};

    #100.3;
    core_rst_n = 1'b1;
    eg_rst_n = 1'b1;
    apb_rst_n = 1'b1;

    // initialization, then updates on both streams and a flush
    status = 32'd0;
    i = 0;
    while (status[0] !== 1'b1 && i < 100) begin
      apb_access(1'b0, 12'h00C, 32'd0, status);
      i = i + 1;
    end
    if (status[0] !== 1'b1) begin
      $display("XPROP FAIL: STATUS.INIT_DONE never rose (STATUS %h)", status);
      failures = failures + 1;
    end
    for (i = 0; i < 64; i = i + 1) begin
      @(posedge core_clk);
      #0.25;
      in0_valid = 1'b1;
      in1_valid = 1'b1;
      in0_key = 32'h1000 + i % 7;
      in1_key = 32'h2000 + i * 3;
      in0_grad = {8{16'h3F80}};
      in1_grad = {8{16'hBF80}};
      while (!(in0_ready === 1'b1 && in1_ready === 1'b1)) begin
        @(posedge core_clk);
        #0.25;
      end
    end
    @(posedge core_clk);
    #0.25;
    in0_valid = 1'b0;
    in1_valid = 1'b0;
    apb_access(1'b1, 12'h020, 32'h7, status);
    apb_access(1'b1, 12'h008, 32'h1, status);
    i = 0;
    status = 32'h2;
    while (status[1] !== 1'b0 && i < 200) begin
      apb_access(1'b0, 12'h00C, 32'd0, status);
      i = i + 1;
    end
    if (status[1] !== 1'b0 || rows == 0 || taken < 128) begin
      $display("XPROP FAIL: traffic incomplete: STATUS %h, %0d updates taken, %0d rows", status, taken,
               rows);
      failures = failures + 1;
    end
    apb_access(1'b0, 12'h01C, 32'd0, status);
    apb_access(1'b1, 12'h01C, 32'h7, status);
    repeat (20) @(posedge apb_clk);
    $display("%0d updates taken, %0d rows sent", taken, rows);

    if (failures == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL: %0d unknown control outputs", failures);
    end
    $finish;
  end

endmodule
