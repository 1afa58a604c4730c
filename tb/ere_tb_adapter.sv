`timescale 1ns/1ps
// Die-to-die adapter model on egress: takes every beat and returns its credit
module ere_tb_adapter (
  input  logic clk,
  input  logic eg_valid,
  output logic eg_credit,
  output logic eg_rst_n
);

  // credits the engine may hold, as far as the adapter has given them
  int credits;
  int available;
  longint unsigned taken_cycle [$];
  longint unsigned cycle;
  longint unsigned beats;
  int unsigned failures;

  // knobs
  int unsigned return_delay;
  logic hold;
  int unsigned lost_pulses;
  logic pulse_lost;
  real drive_delay;

  // link reset as the engine sees it: two edges behind the port
  logic link_first;
  logic link_open;
  logic link_armed;

  initial begin
    credits = 16;
    available = credits;
    taken_cycle.delete();
    cycle = 0;
    beats = 0;
    failures = 0;
    return_delay = 1;
    hold = 1'b0;
    lost_pulses = 0;
    pulse_lost = 1'b0;
    drive_delay = 0.25;
    link_first = 1'b1;
    link_open = 1'b0;
    link_armed = 1'b0;
    eg_credit = 1'b0;
    eg_rst_n = 1'b0;
  end

  function automatic int owed();
    return taken_cycle.size();
  endfunction

  always @(posedge clk) begin
    cycle++;

    // beats and credits at this edge, judged by the link state before it
    if (link_armed) begin
      if (eg_valid && !link_open) begin
        $display("BENCH FAIL: adapter: row sent while the link is in reset (cycle %0d)", cycle);
        failures++;
      end else if (eg_valid) begin
        if (available <= 0) begin
          $display("BENCH FAIL: adapter: credit overflow, row sent with no credit (cycle %0d)", cycle);
          failures++;
        end
        available--;
        beats++;
        taken_cycle.push_back(cycle);
      end
      if (eg_credit && link_open) begin
        available++;
      end
    end

    // the count is set while the link reset lasts, and owed credits are lost
    if (link_armed && !link_open) begin
      lost_pulses += taken_cycle.size();
      taken_cycle.delete();
      available = credits;
    end
    if (!link_first) begin
      link_armed = 1'b1;
    end
    link_open = link_first;
    link_first = eg_rst_n;

    #(drive_delay);
    if (link_open && !hold && taken_cycle.size() > 0 && taken_cycle[0] + return_delay <= cycle) begin
      void'(taken_cycle.pop_front());
      eg_credit = 1'b1;
    end else if (pulse_lost && lost_pulses > 0) begin
      lost_pulses--;
      eg_credit = 1'b1;
    end else begin
      eg_credit = 1'b0;
    end
  end

  // Link reset asserted and released between edges. Credits owed at that
  // point go back inside the reset, where the engine must drop them.
  task automatic link_reset(input int unsigned hold_cycles, input real offset);
    @(posedge clk);
    #(offset);
    eg_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    pulse_lost = 1'b1;
    repeat (hold_cycles) @(posedge clk);
    pulse_lost = 1'b0;
    lost_pulses = 0;
    repeat (4) @(posedge clk);
    #(offset);
    eg_rst_n = 1'b1;
  endtask

endmodule
