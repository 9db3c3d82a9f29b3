// Scan shift of the feu netlist through all eight chains
`timescale 1ns/1ps
module feu_scan_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;
  localparam int EXTRA_BITS = 256;

  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  feu dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .lite_clk       (lite_clk),
    .lite_rst_n     (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tdata   (256'd0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (),
    .m_axis_tvalid  (),
    .m_axis_tdata   (),
    .m_axis_tlast   (),
    .m_axis_tready  (1'b0),
    .s_axil_awvalid (1'b0),
    .s_axil_awaddr  (12'd0),
    .s_axil_awready (),
    .s_axil_wvalid  (1'b0),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wready  (),
    .s_axil_bvalid  (),
    .s_axil_bresp   (),
    .s_axil_bready  (1'b0),
    .s_axil_arvalid (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arready (),
    .s_axil_rvalid  (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rready  (1'b0),
    .irq            (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shift clocks
  // Both ports take the tester clock in phase, as in feu_shift.sdc, so the
  // lockup latch adds no cycle where a chain crosses from lite_clk to clk.
  always #(PERIOD / 2) begin
    clk = ~clk;
    lite_clk = ~lite_clk;
  end

  int longest;
  int cycles;
  bit [31:0] state [CHAIN_COUNT];
  bit pattern [CHAIN_COUNT][$];
  int checked [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int failures;

  function automatic bit next_bit(int chain);
    // xorshift32
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      state[chain] = 32'h9e3779b9 * (chain + 1);
    end
    cycles = longest + EXTRA_BITS;

    // Shift
    // Inputs change and outputs are sampled mid-period, away from the
    // rising edge, on which every flop of both domains shifts.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        automatic int length = CHAIN_LENGTH[chain];
        if (cycle >= length) begin
          automatic logic expected = pattern[chain][cycle - length] ^ CHAIN_INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 4) begin
              $display("scan-sim: chain %0d bit %0d of the pattern came out as %b after %0d cycles, expected %b",
                       chain, cycle - length, scan_out[chain], length, expected);
            end
          end
        end
        pattern[chain].push_back(next_bit(chain));
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // Results
    failures = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("scan-sim: chain %0d, %0d flops, %s output, %0d bits checked, %0d mismatches",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTED[chain] ? "inverted" : "true",
               checked[chain], mismatches[chain]);
      if (checked[chain] != cycles - CHAIN_LENGTH[chain] || mismatches[chain] != 0) failures++;
    end
    if (failures != 0) begin
      $error("scan-sim: %0d of %0d chains failed", failures, CHAIN_COUNT);
    end else begin
      $display("scan-sim: pass, %0d chains, %0d shift cycles", CHAIN_COUNT, cycles);
    end
    $finish;
  end

endmodule
