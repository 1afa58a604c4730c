`timescale 1ns/1ps
// APB requester with the APB reset port
module ere_tb_apb (
  input  logic        clk,
  output logic        rst_n,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  real drive_delay;
  int unsigned timeout_cycles;
  int unsigned failures;
  longint unsigned cycle;
  logic busy;

  // APB reset as the logic sees it: two edges behind the port
  logic rst_first;
  logic rst_open;
  logic armed;

  initial begin
    drive_delay = 2.0;
    timeout_cycles = 400;
    failures = 0;
    cycle = 0;
    busy = 1'b0;
    rst_first = 1'b1;
    rst_open = 1'b0;
    armed = 1'b0;
    rst_n = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'd0;
    pwdata = 32'd0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (armed && !rst_open && pready) begin
      $display("BENCH FAIL: apb: pready high while the APB logic is in reset (apb cycle %0d)", cycle);
      failures <= failures + 1;
    end
    if (!rst_first) begin
      armed <= 1'b1;
    end
    rst_open <= rst_first;
    rst_first <= rst_n;
  end

  // One transfer. With now set, the setup phase starts at once instead of
  // after the next edge.
  task automatic transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                          input logic now, output logic [31:0] rdata, output logic error,
                          output logic abandoned);
    int unsigned waited;
    wait (!busy);
    busy = 1'b1;
    if (!now) begin
      @(posedge clk);
      #(drive_delay);
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = wdata;
    rdata = 32'd0;
    error = 1'b0;
    abandoned = 1'b0;
    @(posedge clk);
    #(drive_delay);
    penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        abandoned = 1'b1;
        break;
      end
      if (pready) begin
        if (!rst_open) begin
          $display("BENCH FAIL: apb: transfer to %03h ended while the APB logic is in reset", addr);
          failures++;
        end
        rdata = prdata;
        error = pslverr;
        break;
      end
      waited++;
      if (waited > timeout_cycles) begin
        $display("BENCH FAIL: apb: no pready for %0d cycles at %03h", waited, addr);
        failures++;
        abandoned = 1'b1;
        break;
      end
    end
    #(drive_delay);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = $urandom_range(1);
    paddr = 12'($urandom);
    pwdata = $urandom;
    busy = 1'b0;
  endtask

  // Reset asserted and released between edges, with a read of ID set up in
  // the first cycle after the release.
  task automatic reset_pulse(input int unsigned hold_cycles, input real offset,
                             output logic [31:0] first_data, output logic first_error);
    logic abandoned;
    @(posedge clk);
    #(offset);
    rst_n = 1'b0;
    repeat (hold_cycles) @(posedge clk);
    wait (!busy);
    @(posedge clk);
    #(offset);
    rst_n = 1'b1;
    transfer(1'b0, 12'h000, 32'd0, 1'b1, first_data, first_error, abandoned);
    if (abandoned) begin
      first_error = 1'b1;
    end
  endtask

endmodule
