`timescale 1ns/1ps
// Ingress stream driver
module ere_tb_ingress (
  input  logic         clk,
  input  logic         ready,
  output logic         valid,
  output logic [31:0]  key,
  output logic [127:0] grad
);

  logic [159:0] pending [$];

  // knobs
  int unsigned gap_percent;
  real drive_delay;

  // wait of the offered head, in edges where it was offered and not taken
  int unsigned head_wait;
  int unsigned max_wait;
  longint unsigned taken;

  initial begin
    pending.delete();
    gap_percent = 0;
    drive_delay = 0.25;
    head_wait = 0;
    max_wait = 0;
    taken = 0;
    valid = 1'b0;
    key = 32'd0;
    grad = 128'd0;
  end

  task automatic push(input logic [31:0] update_key, input logic [127:0] update_grad);
    pending.push_back({update_key, update_grad});
  endtask

  task automatic clear();
    pending.delete();
  endtask

  function automatic int depth();
    return pending.size();
  endfunction

  function automatic logic idle();
    return pending.size() == 0;
  endfunction

  task automatic restart_wait();
    max_wait = 0;
    head_wait = 0;
  endtask

  always @(posedge clk) begin
    if (valid && ready) begin
      void'(pending.pop_front());
      taken++;
      head_wait = 0;
    end else if (valid) begin
      head_wait++;
      if (head_wait > max_wait) begin
        max_wait = head_wait;
      end
    end

    #(drive_delay);
    if (pending.size() > 0 && $urandom_range(99) >= gap_percent) begin
      valid = 1'b1;
      {key, grad} = pending[0];
    end else begin
      // data has no meaning without valid, so it changes anyway
      valid = 1'b0;
      key = $urandom;
      grad = {$urandom, $urandom, $urandom, $urandom};
    end
  end

endmodule
