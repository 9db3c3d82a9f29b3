// Unit testbench of feu_sfu against the vectors of gen_sfu_vectors.py.
`timescale 1ns / 1ps

module feu_sfu_tb;

  localparam int MAX_VECTORS     = 16384;
  localparam int WATCHDOG_CYCLES = 100000;
  localparam int MAX_REPORTS     = 10;

  logic        clk;
  logic [2:0]  operation;
  logic [31:0] operand;
  logic [31:0] result;

  feu_sfu dut (
    .clk           (clk),
    .scan_en       (1'b0),
    .operand_valid (1'b1),
    .operation     (operation),
    .operand       (operand),
    .result        (result)
  );

  // Clock
  initial begin
    clk = 1'b0;
    forever begin
      #0.625 clk = ~clk;
    end
  end

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL");
    $error("watchdog: no verdict after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

  // Vectors: function, operand, expected result
  logic [67:0] vectors [MAX_VECTORS];
  string       vector_file;
  int          vector_count;
  int          errors;

  // The operand of cycle t gives its result in cycle t + 1, while the next operand goes in.
  initial begin
    vector_file = "tests/cases/vectors/sfu.hex";
    void'($value$plusargs("vectors=%s", vector_file));
    for (int i = 0; i < MAX_VECTORS; i++) begin
      vectors[i] = '1;
    end
    $readmemh(vector_file, vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[vector_count][67:64] != 4'hF) begin
      vector_count++;
    end
    if (vector_count == 0) begin
      $display("BENCH FAIL");
      $error("no vectors read from %s", vector_file);
      $finish;
    end

    errors = 0;
    for (int i = 0; i <= vector_count; i++) begin
      @(negedge clk);
      if (i > 0 && result !== vectors[i - 1][31:0]) begin
        errors++;
        if (errors <= MAX_REPORTS) begin
          $display("MISMATCH function %0d operand %h: expected %h, got %h", vectors[i - 1][66:64],
                   vectors[i - 1][63:32], vectors[i - 1][31:0], result);
        end
      end
      operation = i < vector_count ? vectors[i][66:64] : 3'($urandom);
      operand   = i < vector_count ? vectors[i][63:32] : $urandom;
    end

    $display("%0d vectors checked, %0d errors", vector_count, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish;
  end

endmodule
