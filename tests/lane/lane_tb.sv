// Lane testbench: replays a vector file and checks every output stage
module lane_tb;

  logic        clk;
  logic        c_valid;
  logic [1:0]  c_operand_sel;
  logic [31:0] c_sram_sum;
  logic [15:0] c_grad;
  logic [31:0] a3_sum;
  logic        a3_valid;
  logic [31:0] w_sum;

  ere_bank_lane dut (
    .clk(clk),
    .c_valid(c_valid),
    .c_operand_sel(c_operand_sel),
    .c_sram_sum(c_sram_sum),
    .c_grad(c_grad),
    .a3_sum(a3_sum),
    .a3_valid(a3_valid),
    .w_sum(w_sum)
  );

  initial begin
    clk = 1'b0;
    c_valid = 1'b0;
    forever #1 clk = ~clk;
  end

  // Expected values travel beside the operation, one slot per stage (3 A3,
  // 4 W). The last slot of a vector decides whether it passed.
  int          c_index;
  logic [31:0] c_result;
  logic        pipe_valid [1:4];
  int          pipe_index [1:4];
  logic [31:0] pipe_result [1:4];

  always_ff @(posedge clk) begin
    pipe_valid[1] <= c_valid;
    pipe_index[1] <= c_index;
    pipe_result[1] <= c_result;
    for (int stage = 2; stage <= 4; stage++) begin
      pipe_valid[stage] <= pipe_valid[stage - 1];
      pipe_index[stage] <= pipe_index[stage - 1];
      pipe_result[stage] <= pipe_result[stage - 1];
    end
  end

  // Checks, half a cycle after each edge
  localparam int MAX_VECTORS = 1 << 22;

  int  checking;
  int  passed;
  int  failed;
  int  reported;
  bit  vector_failed [0:MAX_VECTORS-1];

  task automatic fail(input int index, input string what, input logic [31:0] got, input logic [31:0] expected);
    if (index >= 0) begin
      vector_failed[index] = 1'b1;
    end
    if (reported < 10) begin
      $display("vector %0d: %s is %08x, expected %08x", index, what, got, expected);
    end
    reported++;
  endtask

  always @(negedge clk) begin
    if (checking != 0) begin
      if (a3_valid !== pipe_valid[3]) begin
        fail(pipe_index[3], "a3_valid", {31'd0, a3_valid}, {31'd0, pipe_valid[3]});
      end
      if (pipe_valid[3] && a3_sum !== pipe_result[3]) begin
        fail(pipe_index[3], "a3_sum", a3_sum, pipe_result[3]);
      end
      if (pipe_valid[4]) begin
        if (w_sum !== pipe_result[4]) begin
          fail(pipe_index[4], "w_sum", w_sum, pipe_result[4]);
        end
        if (vector_failed[pipe_index[4]]) begin
          failed++;
        end else begin
          passed++;
        end
      end
    end
  end

  // Stimulus. The C registers change at the falling edge, so the DUT and the
  // expected pipe both take them at the next rising edge without a race.
  task automatic idle_cycle();
    @(negedge clk);
    c_valid = 1'b0;
    c_operand_sel = 2'($urandom);
    c_sram_sum = $urandom;
    c_grad = 16'($urandom);
    c_index = -1;
  endtask

  string path;
  int    file;
  string line;
  int    fields;
  int    gap;
  int    select;
  logic [31:0] sram_sum;
  logic [15:0] grad;
  logic [31:0] old_sum;
  logic [31:0] result;
  int    vectors;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    checking = 0;
    passed = 0;
    failed = 0;
    reported = 0;
    vectors = 0;
    repeat (5) idle_cycle();
    checking = 1;

    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      fields = $sscanf(line, "%d %d %h %h %h %h", gap, select, sram_sum, grad, old_sum, result);
      if (fields != 6) begin
        $fatal(1, "bad line in %s: %s", path, line);
      end
      if (vectors == MAX_VECTORS) begin
        $fatal(1, "more than %0d vectors in %s", MAX_VECTORS, path);
      end
      repeat (gap) idle_cycle();
      @(negedge clk);
      c_valid = 1'b1;
      c_operand_sel = 2'(select);
      c_sram_sum = sram_sum;
      c_grad = grad;
      c_index = vectors;
      c_result = result;
      vectors++;
    end
    $fclose(file);

    repeat (6) idle_cycle();
    $display("lane: %0d vectors from %s, %0d mismatches", vectors, path, reported);
    $display("%0d passed, %0d failed", passed, failed);
    if (vectors == 0 || failed != 0 || reported != 0 || passed != vectors) begin
      $fatal(1, "lane test failed");
    end
    $finish;
  end

endmodule
