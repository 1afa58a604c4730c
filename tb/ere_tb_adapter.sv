`timescale 1ns/1ps
// Die-to-die adapter model on egress: takes every beat and returns credits
module ere_tb_adapter (
  input  logic clk,
  input  logic eg_valid,
  output logic eg_credit,
  output logic eg_rst_n
);

  // Credits the engine may hold by the link's accounting. A credit counts at
  // the edge that samples it, and a link reset sets the count back.
  int credits;
  int available;
  longint unsigned due_cycle [$];
  longint unsigned cycle;
  longint unsigned beats;
  int unsigned failures;

  // knobs
  int unsigned return_delay;
  int unsigned return_spread;
  logic hold;
  int unsigned lost_pulses;
  logic pulse_lost;
  real drive_delay;

  // Edges since eg_rst_n last fell and rose. The engine can still send at
  // the first three after the fall, and those beats are never credited. It
  // sends again from the third after the rise at the earliest.
  localparam int SEND_EDGES = 3;
  localparam int CLOSED_EDGES = 2;
  int unsigned fall_edges;
  int unsigned rise_edges;
  logic level_seen;
  logic fall_at_edge;
  realtime edge_time;
  logic edge_beat;
  logic credit_counts;
  longint unsigned late_beats [1:SEND_EDGES];
  longint unsigned forgotten;

  initial begin
    credits = 16;
    available = credits;
    due_cycle.delete();
    cycle = 0;
    beats = 0;
    failures = 0;
    return_delay = 1;
    return_spread = 2;
    hold = 1'b0;
    lost_pulses = 0;
    pulse_lost = 1'b0;
    drive_delay = 0.25;
    fall_edges = 0;
    rise_edges = CLOSED_EDGES + 1;
    level_seen = 1'b0;
    fall_at_edge = 1'b0;
    edge_time = -1.0;
    edge_beat = 1'b0;
    credit_counts = 1'b0;
    for (int n = 1; n <= SEND_EDGES; n++) begin
      late_beats[n] = 0;
    end
    forgotten = 0;
    eg_credit = 1'b0;
    eg_rst_n = 1'b0;
  end

  function automatic int owed();
    return due_cycle.size();
  endfunction

  function automatic void fail(input string message);
    $display("BENCH FAIL: adapter: %s (cycle %0d)", message, cycle);
    failures++;
  endfunction

  // A change of eg_rst_n is noted by whichever process sees it first, the
  // edge's process or the one below. A change at the instant of an edge
  // counts that edge as the first after it, since the edge may miss it.
  // Credits still owed at a fall are forgotten, as the engine sets its
  // count back.
  function automatic void note_level(input logic at_edge);
    level_seen = eg_rst_n;
    if (!eg_rst_n) begin
      fall_edges = at_edge ? 1 : 0;
      if (at_edge && edge_beat) begin
        late_beats[1]++;
      end
      forgotten += longint'(due_cycle.size());
      lost_pulses += due_cycle.size();
      due_cycle.delete();
      available = credits;
    end else begin
      rise_edges = at_edge ? 1 : 0;
    end
  endfunction

  always @(eg_rst_n) begin
    if (eg_rst_n !== level_seen) begin
      note_level(edge_time == $realtime);
    end
  end

  // Fall at the instant of an edge, after the engine's flops have sampled
  // the port
  always @(posedge clk) begin
    if (fall_at_edge) begin
      eg_rst_n <= 1'b0;
      fall_at_edge <= 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (eg_rst_n !== level_seen) begin
      note_level(1'b0);
    end
    edge_time = $realtime;
    if (fall_edges < SEND_EDGES + 1) begin
      fall_edges++;
    end
    if (rise_edges < CLOSED_EDGES + 1) begin
      rise_edges++;
    end

    // beats at this edge
    edge_beat = eg_valid;
    if (eg_valid) begin
      beats++;
      if (fall_edges <= SEND_EDGES) begin
        late_beats[fall_edges]++;
      end else if (!eg_rst_n) begin
        fail($sformatf("beat at edge %0d or later after eg_rst_n fell, while it is low", SEND_EDGES + 1));
      end else if (rise_edges <= CLOSED_EDGES) begin
        fail($sformatf("beat at edge %0d after eg_rst_n rose, before the link reset can end", rise_edges));
      end else begin
        if (available <= 0) begin
          fail($sformatf("credit overflow, more than %0d beats not credited back", credits));
        end
        available--;
        due_cycle.push_back(cycle + return_delay + $urandom_range(return_spread));
      end
    end

    // a returned credit counts only if no link reset came before its edge
    if (eg_credit && credit_counts && eg_rst_n) begin
      available++;
    end

    #(drive_delay);
    credit_counts = 1'b0;
    if (eg_rst_n && !hold && due_cycle.size() > 0 && due_cycle[0] <= cycle) begin
      void'(due_cycle.pop_front());
      eg_credit = 1'b1;
      credit_counts = 1'b1;
    end else if (!eg_rst_n && pulse_lost && lost_pulses > 0) begin
      lost_pulses--;
      eg_credit = 1'b1;
    end else begin
      eg_credit = 1'b0;
    end
  end

  // Link reset asserted and released between edges. The credits forgotten at
  // the fall are returned inside the reset all the same, where the engine
  // must drop them.
  task automatic link_reset(input int unsigned hold_cycles, input real offset);
    @(posedge clk);
    #(offset);
    lost_pulses = 0;
    eg_rst_n = 1'b0;
    repeat (SEND_EDGES + 1) @(posedge clk);
    pulse_lost = 1'b1;
    repeat (hold_cycles) @(posedge clk);
    pulse_lost = 1'b0;
    lost_pulses = 0;
    repeat (4) @(posedge clk);
    #(offset);
    eg_rst_n = 1'b1;
  endtask

endmodule
