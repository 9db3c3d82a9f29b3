// Reset of the feu netlist from an all-X start, with the control outputs checked for known values
`timescale 1ns/1ps
module feu_xcheck_tb;

  localparam real CLK_HALF = 0.625;
  localparam int HOLD_CYCLES = 24;

  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;

  wire s_axis_tready, m_axis_tvalid, m_axis_tlast;
  wire s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq;
  wire [255:0] m_axis_tdata;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_bresp, s_axil_rresp;
  wire [7:0] scan_out;

  feu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lite_clk       (lite_clk),
    .lite_rst_n     (lite_rst_n),
    .s_axis_tvalid  (1'b0),
    .s_axis_tdata   (256'd0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (1'b1),
    .s_axil_awvalid (1'b0),
    .s_axil_awaddr  (12'd0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wvalid  (1'b0),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bready  (1'b1),
    .s_axil_arvalid (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rready  (1'b1),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Clocks
  // lite_clk toggles in the same step as every rising clk edge, so its
  // rising edges fall on every other clk edge with no delta between them.
  initial begin
    forever begin
      #CLK_HALF;
      clk = 1'b1;
      lite_clk = ~lite_clk;
      #CLK_HALF;
      clk = 1'b0;
    end
  end

  int failures;
  int checks;

  // One control output against its expected value, X and Z included
  task automatic expect_output(string phase, string name, logic actual, logic expected);
    checks++;
    if (actual !== expected) begin
      failures++;
      if (failures <= 20) begin
        $display("xcheck-sim: %s: %s is %b at %0.3f ns, expected %b", phase, name, actual, $realtime, expected);
      end
    end
  endtask

  // Every control output, sampled at the falling clk edge
  task automatic expect_controls(string phase, logic core_ready, logic lite_ready);
    expect_output(phase, "s_axis_tready", s_axis_tready, core_ready);
    expect_output(phase, "m_axis_tvalid", m_axis_tvalid, 1'b0);
    expect_output(phase, "m_axis_tlast", m_axis_tlast, 1'b0);
    expect_output(phase, "s_axil_awready", s_axil_awready, lite_ready);
    expect_output(phase, "s_axil_wready", s_axil_wready, lite_ready);
    expect_output(phase, "s_axil_arready", s_axil_arready, lite_ready);
    expect_output(phase, "s_axil_bvalid", s_axil_bvalid, 1'b0);
    expect_output(phase, "s_axil_rvalid", s_axil_rvalid, 1'b0);
    expect_output(phase, "irq", irq, 1'b0);
  endtask

  task automatic hold_and_check(string phase, int cycles, logic core_ready, logic lite_ready);
    repeat (cycles) begin
      @(negedge clk);
      expect_controls(phase, core_ready, lite_ready);
    end
  endtask

  // Resets change half a period away from the rising edges of both clocks
  task automatic wait_lite_negedge();
    @(negedge clk);
    while (lite_clk !== 1'b1) @(negedge clk);
  endtask

  initial begin
    failures = 0;
    checks = 0;

    // Both resets from the X start
    // The ready outputs are the reset inputs ANDed with their registers, so
    // they are checked in reset too. The valid outputs and irq are checked
    // after two clk edges, by which the longest required reset has passed.
    repeat (2) @(negedge clk);
    hold_and_check("both resets held", 8, 1'b0, 1'b0);
    wait_lite_negedge();
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    hold_and_check("after both resets", HOLD_CYCLES, 1'b1, 1'b1);

    // Core reset alone
    wait_lite_negedge();
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    hold_and_check("core reset held", 4, 1'b0, 1'b1);
    wait_lite_negedge();
    rst_n = 1'b1;
    hold_and_check("after core reset", HOLD_CYCLES, 1'b1, 1'b1);

    // Lite reset alone
    wait_lite_negedge();
    lite_rst_n = 1'b0;
    hold_and_check("lite reset held", 4, 1'b1, 1'b0);
    wait_lite_negedge();
    lite_rst_n = 1'b1;
    hold_and_check("after lite reset", HOLD_CYCLES, 1'b1, 1'b1);

    // Data outputs are not reset, so they are only reported
    $display("xcheck-sim: data outputs unknown after the resets: m_axis_tdata %b, s_axil_rdata %b, s_axil_bresp %b, s_axil_rresp %b",
             $isunknown(m_axis_tdata), $isunknown(s_axil_rdata), $isunknown(s_axil_bresp), $isunknown(s_axil_rresp));

    if (failures != 0 || checks == 0) begin
      $error("xcheck-sim: %0d of %0d output checks failed", failures, checks);
    end else begin
      $display("xcheck-sim: pass, %0d output checks over both resets, the core reset and the lite reset", checks);
    end
    $finish;
  end

endmodule
