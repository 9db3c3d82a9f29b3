// Unit testbench of feu_fma against the vectors of gen_fp_vectors.py.
`timescale 1ns / 1ps

module feu_fma_tb;

  localparam int MAX_VECTORS     = 16384;
  localparam int LATENCY         = 5;
  localparam int WATCHDOG_CYCLES = 100000;
  localparam int MAX_REPORTS     = 10;

  logic        clk = 1'b0;
  logic        enable;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] c;
  logic [31:0] c_drive;
  logic        c_from_result;
  logic        negate_product;
  logic        negate_addend;
  logic [31:0] result;

  // A chained operation takes its addend straight from the result port
  assign c = c_from_result ? result : c_drive;

  feu_fma dut (
    .clk            (clk),
    .enable         (enable),
    .a              (a),
    .b              (b),
    .c              (c),
    .negate_product (negate_product),
    .negate_addend  (negate_addend),
    .result         (result)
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

  // Vectors: flags, a, b, c, expected result
  logic [131:0] vectors [MAX_VECTORS];
  string        vector_file;
  int           vector_count;

  function automatic logic [31:0] field(int index, int word);
    return vectors[index][32 * word +: 32];
  endfunction

  // Stimulus and check
  int          stage [LATENCY];
  logic [31:0] previous_result;
  logic        shifted;
  int          seed;
  int          stall_percent;
  int          issued;
  int          checked;
  int          stalls;
  int          errors;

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
      if (result !== field(index, 0)) begin
        report($sformatf("vector %0d: a %h b %h c %h flags %h: expected %h, got %h", index,
                         field(index, 3), field(index, 2), field(index, 1), vectors[index][131:128],
                         field(index, 0), result));
      end
      checked++;
    end
  endtask

  initial begin
    seed          = 1;
    stall_percent = 30;
    vector_file   = "tests/cases/vectors/fma.hex";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("vectors=%s", vector_file));
    void'($urandom(seed));

    // Entries that the file leaves untouched keep the all-ones end mark
    for (int i = 0; i < MAX_VECTORS; i++) begin
      vectors[i] = '1;
    end
    $readmemh(vector_file, vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[vector_count][131] == 1'b0) begin
      vector_count++;
    end
    if (vector_count == 0) begin
      $display("BENCH FAIL");
      $error("no vectors read from %s", vector_file);
      $finish;
    end
    $display("%0d vectors from %s, seed %0d, %0d%% stalls", vector_count, vector_file, seed, stall_percent);

    for (int s = 0; s < LATENCY; s++) begin
      stage[s] = -1;
    end
    enable         = 1'b0;
    c_from_result  = 1'b0;
    a              = '0;
    b              = '0;
    c_drive        = '0;
    negate_product = 1'b0;
    negate_addend  = 1'b0;
    issued         = 0;
    checked        = 0;
    stalls         = 0;
    errors         = 0;

    // Fill the pipeline once with known operands
    @(negedge clk);
    enable = 1'b1;
    repeat (LATENCY) @(negedge clk);

    shifted = 1'b1;
    while (checked < vector_count) begin
      // A stall must hold every stage, whatever the inputs do
      if (shifted) begin
        check_output();
      end else if (result !== previous_result) begin
        report($sformatf("result moved from %h to %h during a stall", previous_result, result));
      end
      previous_result = result;
      shifted         = 1'b1;
      if (($urandom % 100) < stall_percent) begin
        shifted        = 1'b0;
        enable         = 1'b0;
        c_from_result  = 1'b0;
        a              = $urandom;
        b              = $urandom;
        c_drive        = $urandom;
        negate_product = 1'($urandom);
        negate_addend  = 1'($urandom);
        stalls++;
      end else begin
        enable = 1'b1;
        for (int s = LATENCY - 1; s > 0; s--) begin
          stage[s] = stage[s - 1];
        end
        if (issued < vector_count) begin
          a              = field(issued, 3);
          b              = field(issued, 2);
          c_drive        = field(issued, 1);
          c_from_result  = vectors[issued][130];
          negate_product = vectors[issued][128];
          negate_addend  = vectors[issued][129];
          if (c_from_result && result !== c_drive) begin
            report($sformatf("vector %0d: chained addend %h is not the expected %h", issued, result,
                             c_drive));
          end
          stage[0] = issued;
          issued++;
        end else begin
          c_from_result = 1'b0;
          a             = $urandom;
          b             = $urandom;
          c_drive       = $urandom;
          stage[0]      = -1;
        end
      end
      @(negedge clk);
    end

    $display("%0d vectors checked, %0d stall cycles, %0d errors", checked, stalls, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish;
  end

endmodule
