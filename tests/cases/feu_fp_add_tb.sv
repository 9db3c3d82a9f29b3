// Unit testbench of feu_fp_add against the vectors of gen_fp_vectors.py.
`timescale 1ns / 1ps

module feu_fp_add_tb;

  localparam int MAX_VECTORS     = 8192;
  localparam int LATENCY         = 2;
  localparam int WATCHDOG_CYCLES = 50000;
  localparam int MAX_REPORTS     = 10;

  logic        clk = 1'b0;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] sum;

  feu_fp_add dut (
    .clk           (clk),
    .scan_en       (1'b0),
    .operand_valid (1'b1),
    .stage_valid   (1'b1),
    .a             (a),
    .b             (b),
    .sum           (sum)
  );

  // Clock
  real period_ns = 1.25;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  /* verilator lint_off ZERODLY */
  always #(period_ns / 2.0) clk = ~clk;
  /* verilator lint_on ZERODLY */

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL");
    $error("watchdog: no verdict after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

  // Vectors: a, b, expected sum, behind an end-mark nibble
  logic [99:0] vectors [MAX_VECTORS];
  string       vector_file;
  int          vector_count;

  function automatic logic [31:0] field(int index, int word);
    return vectors[index][32 * word +: 32];
  endfunction

  // Stimulus and check
  int stage [LATENCY];
  int seed;
  int issued;
  int checked;
  int errors;

  // Mismatches are listed as they come, and the verdict at the end raises the error
  task automatic report(string text);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("MISMATCH %s", text);
    end
  endtask

  task automatic check_output();
    int index;
    index = stage[LATENCY - 1];
    if (index >= 0) begin
      if (sum !== field(index, 0)) begin
        report($sformatf("vector %0d: a %h b %h: expected %h, got %h", index,
                         field(index, 2), field(index, 1), field(index, 0), sum));
      end
      checked++;
    end
  endtask

  initial begin
    seed        = 1;
    vector_file = "tests/cases/vectors/fp_add.hex";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("vectors=%s", vector_file));
    void'($urandom(seed));

    // Entries that the file leaves untouched keep the all-ones end mark
    for (int i = 0; i < MAX_VECTORS; i++) begin
      vectors[i] = '1;
    end
    $readmemh(vector_file, vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[vector_count][99] == 1'b0) begin
      vector_count++;
    end
    if (vector_count == 0) begin
      $display("BENCH FAIL");
      $error("no vectors read from %s", vector_file);
      $finish;
    end
    $display("%0d vectors from %s, seed %0d", vector_count, vector_file, seed);

    for (int s = 0; s < LATENCY; s++) begin
      stage[s] = -1;
    end
    a       = '0;
    b       = '0;
    issued  = 0;
    checked = 0;
    errors  = 0;

    // Operands change every cycle; a random idle operand now and then goes unchecked
    @(negedge clk);
    while (checked < vector_count) begin
      check_output();
      for (int s = LATENCY - 1; s > 0; s--) begin
        stage[s] = stage[s - 1];
      end
      if (issued < vector_count && ($urandom % 8) != 0) begin
        a        = field(issued, 2);
        b        = field(issued, 1);
        stage[0] = issued;
        issued++;
      end else begin
        a        = $urandom;
        b        = $urandom;
        stage[0] = -1;
      end
      @(negedge clk);
    end

    $display("%0d vectors checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish;
  end

endmodule
