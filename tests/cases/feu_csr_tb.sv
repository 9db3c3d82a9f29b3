// Unit bench of the register block: AXI4-Lite transfers, counters, interrupts and both resets.
`timescale 1ns/1ps

module feu_csr_tb;

  localparam logic [11:0] CAPABILITY    = 12'h000;
  localparam logic [11:0] STATUS        = 12'h004;
  localparam logic [11:0] IRQ_STATUS    = 12'h008;
  localparam logic [11:0] IRQ_ENABLE    = 12'h00C;
  localparam logic [11:0] FACTOR_COUNT  = 12'h010;
  localparam logic [11:0] PACKET_ERRORS = 12'h014;
  localparam logic [11:0] FACTOR_ERRORS = 12'h018;
  localparam logic [11:0] FORWARD_COUNT = 12'h01C;
  localparam logic [11:0] DRAIN_COUNT   = 12'h020;
  localparam logic [11:0] SCRATCH       = 12'h024;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Clocks: every other core edge is a lite edge
  logic clk = 1'b0;
  logic lite_clk = 1'b0;

  initial begin
    forever begin
      #0.625;
      clk = ~clk;
    end
  end

  initial begin
    #0.625;
    forever begin
      lite_clk = ~lite_clk;
      #1.25;
    end
  end

  // Design under test
  logic         rst_n = 1'b0;
  logic         lite_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         event_factor_record = 1'b0;
  logic         event_packet_error = 1'b0;
  logic         event_factor_error = 1'b0;
  logic         event_forward = 1'b0;
  logic         event_drain = 1'b0;
  logic         pipe_busy = 1'b0;
  logic         acc_busy = 1'b0;
  logic         drain_busy = 1'b0;
  logic         fence_hold = 1'b0;
  logic [6:0]   occupancy = '0;
  logic         s_axil_awvalid = 1'b0;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awready;
  logic         s_axil_wvalid = 1'b0;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wready;
  logic         s_axil_bvalid;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bready = 1'b0;
  logic         s_axil_arvalid = 1'b0;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arready;
  logic         s_axil_rvalid;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rready = 1'b0;
  logic         irq;

  feu_csr #(.LANES(4)) u_csr (.*);

  // Checking
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%0t: %s", $time, message);
  endtask

  task automatic expect_value(input string what, input logic [31:0] value, input logic [31:0] expected);
    if (value !== expected) begin
      fail($sformatf("%s: %h, expected %h", what, value, expected));
    end
  endtask

  initial begin
    #200us;
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  // Every lite-domain step is taken at a falling edge, where the registered readies and
  // valids hold the values that the next rising edge sees.
  task automatic lite_step();
    @(negedge lite_clk);
  endtask

  task automatic core_step();
    @(negedge clk);
  endtask

  // Write channels
  task automatic send_address(input logic [11:0] address, input int delay);
    repeat (delay) lite_step();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = address;
    while (!s_axil_awready) lite_step();
    lite_step();
    s_axil_awvalid = 1'b0;
    s_axil_awaddr  = 12'($urandom);
  endtask

  task automatic send_data(input logic [31:0] data, input logic [3:0] strobe, input int delay);
    repeat (delay) lite_step();
    s_axil_wvalid = 1'b1;
    s_axil_wdata  = data;
    s_axil_wstrb  = strobe;
    while (!s_axil_wready) lite_step();
    lite_step();
    s_axil_wvalid = 1'b0;
    s_axil_wdata  = $urandom;
    s_axil_wstrb  = 4'($urandom);
  endtask

  task automatic take_response(output logic [1:0] response, input int delay);
    while (!s_axil_bvalid) lite_step();
    repeat (delay) begin
      lite_step();
      if (!s_axil_bvalid) begin
        fail("bvalid fell before bready");
      end
    end
    s_axil_bready = 1'b1;
    response = s_axil_bresp;
    lite_step();
    s_axil_bready = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input logic [1:0] expected_response = OKAY);
    logic [1:0] response;
    int address_delay;
    int data_delay;
    address_delay = $urandom_range(0, 3);
    data_delay = $urandom_range(0, 3);
    lite_step();
    fork
      send_address(address, address_delay);
      send_data(data, strobe, data_delay);
    join
    take_response(response, $urandom_range(0, 3));
    if (response !== expected_response) begin
      fail($sformatf("write of %h: response %b, expected %b", address, response, expected_response));
    end
  endtask

  // Read channels
  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               input logic [1:0] expected_response = OKAY);
    lite_step();
    read_aligned(address, data, expected_response);
  endtask

  task automatic read_aligned(input logic [11:0] address, output logic [31:0] data,
                              input logic [1:0] expected_response = OKAY);
    int delay;
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = address;
    while (!s_axil_arready) lite_step();
    lite_step();
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = 12'($urandom);
    while (!s_axil_rvalid) begin
      if (s_axil_arready) begin
        fail("a read address would be taken before the data was");
      end
      lite_step();
    end
    delay = $urandom_range(0, 3);
    repeat (delay) begin
      lite_step();
      if (!s_axil_rvalid || s_axil_arready) begin
        fail("rvalid fell or arready rose before rready");
      end
    end
    s_axil_rready = 1'b1;
    data = s_axil_rdata;
    if (s_axil_rresp !== expected_response) begin
      fail($sformatf("read of %h: response %b, expected %b", address, s_axil_rresp, expected_response));
    end
    lite_step();
    s_axil_rready = 1'b0;
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    expect_value($sformatf("register %h", address), data, expected);
  endtask

  // Core-domain events
  task automatic pulse(ref logic event_signal, input int count);
    repeat (count) begin
      core_step();
      event_signal = 1'b1;
      core_step();
      event_signal = 1'b0;
    end
  endtask

  int model_counts [5];
  logic [11:0] unmapped [6] = '{12'h028, 12'h02C, 12'h040, 12'h100, 12'h804, 12'hFFC};
  logic [31:0] scratch_model = '0;

  task automatic check_counters();
    check_register(FACTOR_COUNT, model_counts[0]);
    check_register(PACKET_ERRORS, model_counts[1]);
    check_register(FACTOR_ERRORS, model_counts[2]);
    check_register(FORWARD_COUNT, model_counts[3]);
    check_register(DRAIN_COUNT, model_counts[4]);
  endtask

  task automatic random_events(input int cycles);
    repeat (cycles) begin
      logic [4:0] fire;
      core_step();
      fire = 5'($urandom) & 5'($urandom);
      event_factor_record = fire[0];
      event_packet_error  = fire[1];
      event_factor_error  = fire[2];
      event_forward       = fire[3];
      event_drain         = fire[4];
      for (int n = 0; n < 5; n++) begin
        model_counts[n] += int'(fire[n]);
      end
    end
    core_step();
    {event_factor_record, event_packet_error, event_factor_error, event_forward, event_drain} = '0;
  endtask

  // Interrupt output against the registers; irq falls at the first edge of a lite reset
  logic lite_rst_n_sampled;

  always @(posedge lite_clk) begin
    lite_rst_n_sampled <= lite_rst_n;
  end

  always @(negedge lite_clk) begin
    #0.01;
    if ($time > 10 && irq !== |(u_csr.irq_status & u_csr.irq_enable)) begin
      fail("irq differs from IRQ_STATUS and IRQ_ENABLE");
    end
    if ($time > 10 && !lite_rst_n_sampled && irq) begin
      fail("irq high after an edge of the lite reset");
    end
    if (!lite_rst_n && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
      fail("a ready high during the lite reset");
    end
  end

  logic rst_n_sampled;

  always @(posedge clk) begin
    rst_n_sampled <= rst_n;
  end

  always @(negedge clk) begin
    if ($time > 10 && u_csr.core_reset !== !rst_n_sampled) begin
      fail("core reset sample differs from rst_n");
    end
  end

  // Same-cycle set and clear seen
  int set_and_clear = 0;

  always @(posedge lite_clk) begin
    if (u_csr.irq_set != 3'b000 && u_csr.irq_clear != 3'b000) begin
      set_and_clear++;
    end
  end

  task automatic core_reset(input int cycles);
    core_step();
    rst_n = 1'b0;
    repeat (cycles) core_step();
    rst_n = 1'b1;
    for (int n = 0; n < 5; n++) begin
      model_counts[n] = 0;
    end
  endtask

  // Buffer full bit, occupancy driven directly
  // This runs in a process of its own, started from the main sequence. Verilator 5.046 splits a
  // larger main process into two C++ functions and declares a fork's handle in one while using it
  // in the other, which does not compile.
  event buffer_full_start;
  event buffer_full_done;

  initial begin : buffer_full_checks
    @(buffer_full_start);
    // Set once per fill
    write_register(IRQ_ENABLE, 32'h8, 4'h1);
    occupancy = 7'd63;
    repeat (4) core_step();
    check_register(IRQ_STATUS, 32'h0);
    occupancy = 7'd64;
    repeat (4) core_step();
    check_register(IRQ_STATUS, 32'h8);
    if (!irq) fail("irq low after the buffer filled");
    write_register(IRQ_STATUS, 32'h8, 4'hE);
    write_register(IRQ_STATUS, 32'h7, 4'h1);
    check_register(IRQ_STATUS, 32'h8);
    write_register(IRQ_STATUS, 32'h8, 4'h1);
    repeat (8) lite_step();
    check_register(IRQ_STATUS, 32'h0);
    if (irq) fail("irq high after the clear with the buffer still full");
    write_register(IRQ_ENABLE, 32'h7, 4'h1);
    occupancy = 7'd20;
    repeat (4) core_step();
    occupancy = 7'd64;
    repeat (4) core_step();
    check_register(IRQ_STATUS, 32'h8);
    if (irq) fail("irq high with IRQ_ENABLE[3] clear");
    write_register(IRQ_STATUS, 32'h8, 4'h1);

    // Filled in a core or lite reset
    occupancy = 7'd0;
    repeat (4) core_step();
    rst_n = 1'b0;
    repeat (4) core_step();
    occupancy = 7'd64;
    repeat (8) core_step();
    check_register(IRQ_STATUS, 32'h0);
    rst_n = 1'b1;
    repeat (8) core_step();
    check_register(IRQ_STATUS, 32'h0);
    for (int n = 0; n < 5; n++) begin
      model_counts[n] = 0;
    end
    occupancy = 7'd0;
    repeat (4) core_step();
    lite_step();
    lite_rst_n = 1'b0;
    occupancy = 7'd64;
    repeat (6) lite_step();
    lite_rst_n = 1'b1;
    repeat (8) lite_step();
    check_register(IRQ_STATUS, 32'h0);
    check_register(IRQ_ENABLE, 32'h0);
    scratch_model = 32'h0;
    write_register(IRQ_ENABLE, 32'h7, 4'h1);
    occupancy = 7'd0;
    repeat (4) core_step();
    -> buffer_full_done;
  end

  initial begin
    logic [31:0] data;
    logic [1:0]  response;

    // Both resets, then a write in the first lite cycle after the lite reset
    repeat (3) lite_step();
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    #0.01;
    if (!s_axil_awready || !s_axil_wready || !s_axil_arready) begin
      fail("a ready is low in the first cycle after the lite reset");
    end
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = SCRATCH;
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = 32'hCAFE_F00D;
    s_axil_wstrb   = 4'hF;
    lite_step();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    take_response(response, 0);
    scratch_model = 32'hCAFE_F00D;
    check_register(SCRATCH, scratch_model);

    // Read-only registers and reset values
    check_register(CAPABILITY, 32'h0240_4004);
    check_register(STATUS, 32'h0);
    check_register(IRQ_STATUS, 32'h0);
    check_register(IRQ_ENABLE, 32'h0);
    check_counters();
    write_register(CAPABILITY, 32'hFFFF_FFFF, 4'hF);
    write_register(FACTOR_COUNT, 32'h1234_5678, 4'hF);
    check_register(CAPABILITY, 32'h0240_4004);
    check_register(FACTOR_COUNT, 32'h0);

    // Byte strobes and ignored offset bits
    for (int n = 0; n < 20; n++) begin
      logic [31:0] value;
      logic [3:0]  strobe;
      value  = $urandom;
      strobe = 4'($urandom);
      write_register(SCRATCH | 12'($urandom_range(0, 3)), value, strobe);
      for (int lane = 0; lane < 4; lane++) begin
        if (strobe[lane]) begin
          scratch_model[8*lane +: 8] = value[8*lane +: 8];
        end
      end
      check_register(SCRATCH | 12'($urandom_range(0, 3)), scratch_model);
    end
    write_register(IRQ_ENABLE, 32'hFFFF_FFFE, 4'hE);
    check_register(IRQ_ENABLE, 32'h0);
    write_register(IRQ_ENABLE, 32'hFFFF_FFFD, 4'h1);
    check_register(IRQ_ENABLE, 32'hD);

    // Unmapped addresses
    foreach (unmapped[n]) begin
      logic [11:0] address;
      address = unmapped[n];
      write_register(address, 32'hFFFF_FFFF, 4'hF, SLVERR);
      read_register(address, data, SLVERR);
      expect_value("unmapped read", data, 32'h0);
    end
    check_register(SCRATCH, scratch_model);
    check_register(IRQ_ENABLE, 32'hD);

    // Counters and status
    random_events(300);
    check_counters();
    pipe_busy = 1'b1;
    repeat (2) core_step();
    check_register(STATUS, 32'h0000_0002);
    pipe_busy  = 1'b0;
    drain_busy = 1'b1;
    fence_hold = 1'b1;
    occupancy  = 7'd64;
    repeat (2) core_step();
    check_register(STATUS, 32'h0000_400E);
    drain_busy = 1'b0;
    fence_hold = 1'b0;
    occupancy  = 7'd37;
    repeat (2) core_step();
    check_register(STATUS, 32'h0000_2502);
    occupancy = 7'd0;
    acc_busy  = 1'b1;
    repeat (2) core_step();
    check_register(STATUS, 32'h0000_0002);
    acc_busy = 1'b0;
    repeat (2) core_step();
    check_register(STATUS, 32'h0);

    // Interrupts: set by counter changes, cleared by writing 1
    write_register(IRQ_STATUS, 32'hF, 4'h1);
    write_register(IRQ_ENABLE, 32'h7, 4'h1);
    check_register(IRQ_STATUS, 32'h0);
    if (irq) fail("irq high with IRQ_STATUS clear");
    pulse(event_drain, 1);
    model_counts[4]++;
    repeat (3) lite_step();
    check_register(IRQ_STATUS, 32'h1);
    if (!irq) fail("irq low after a drain");
    pulse(event_packet_error, 2);
    model_counts[1] += 2;
    pulse(event_factor_error, 1);
    model_counts[2]++;
    pulse(event_forward, 3);
    model_counts[3] += 3;
    pulse(event_factor_record, 3);
    model_counts[0] += 3;
    repeat (3) lite_step();
    check_register(IRQ_STATUS, 32'h7);
    write_register(IRQ_STATUS, 32'h2, 4'hE);
    check_register(IRQ_STATUS, 32'h7);
    write_register(IRQ_STATUS, 32'h2, 4'h1);
    check_register(IRQ_STATUS, 32'h5);
    write_register(IRQ_ENABLE, 32'h2, 4'h1);
    repeat (2) lite_step();
    if (irq) fail("irq high with nothing enabled pending");
    write_register(IRQ_ENABLE, 32'h4, 4'h1);
    repeat (2) lite_step();
    if (!irq) fail("irq low with a factor error enabled");
    write_register(IRQ_STATUS, 32'h5, 4'h1);
    check_register(IRQ_STATUS, 32'h0);
    if (irq) fail("irq high after the clear");
    write_register(IRQ_ENABLE, 32'h7, 4'h1);
    check_counters();

    // A clear in the cycle of a new drain leaves the bit set
    fork
      write_register(IRQ_STATUS, 32'h1, 4'h1);
      begin
        // Find the falling edge before the last part of the write is taken, once the
        // drivers have set their valids for it
        forever begin
          lite_step();
          #0.01;
          if ((s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready)
              || (u_csr.address_held && s_axil_wvalid && s_axil_wready)
              || (u_csr.data_held && s_axil_awvalid && s_axil_awready)) begin
            break;
          end
        end
        core_step();
        event_drain = 1'b1;
        core_step();
        event_drain = 1'b0;
        model_counts[4]++;
      end
    join
    check_register(IRQ_STATUS, 32'h1);
    if (set_and_clear == 0) fail("the set and the clear never met in one cycle");
    write_register(IRQ_STATUS, 32'h1, 4'h1);
    check_register(IRQ_STATUS, 32'h0);

    -> buffer_full_start;
    @(buffer_full_done);

    // Read and write at once; a read with the last part of a write returns the old value
    scratch_model = 32'h0BAD_F00D;
    write_register(SCRATCH, scratch_model, 4'hF);
    fork
      begin
        send_address(SCRATCH, 0);
      end
      begin
        lite_step();
        lite_step();
        fork
          send_data(32'h1357_9BDF, 4'hF, 0);
          begin
            read_aligned(SCRATCH, data);
            expect_value("read beside a write", data, 32'h0BAD_F00D);
          end
        join
      end
    join
    take_response(response, 2);
    scratch_model = 32'h1357_9BDF;
    check_register(SCRATCH, scratch_model);
    fork
      write_register(SCRATCH, 32'h2468_ACE0, 4'h3);
      check_register(IRQ_ENABLE, 32'h7);
      random_events(40);
    join
    scratch_model[15:0] = 16'hACE0;
    check_register(SCRATCH, scratch_model);
    check_counters();

    // Core reset alone, at both phases of the lite clock
    for (int phase = 0; phase < 2; phase++) begin
      random_events(50);
      write_register(IRQ_STATUS, 32'h7, 4'h1);
      check_register(IRQ_STATUS, 32'h0);
      repeat (phase) core_step();
      core_reset(2);
      repeat (4) lite_step();
      check_register(IRQ_STATUS, 32'h0);
      check_register(IRQ_ENABLE, 32'h7);
      check_register(SCRATCH, scratch_model);
      check_counters();
      if (irq) fail("irq raised by a core reset");
    end
    random_events(50);
    write_register(IRQ_STATUS, 32'h7, 4'h1);
    fork
      core_reset(30);
      begin
        repeat (3) lite_step();
        check_register(STATUS, 32'h1);
        check_register(DRAIN_COUNT, 32'h0);
      end
    join
    check_register(STATUS, 32'h0);
    check_register(IRQ_STATUS, 32'h0);
    check_counters();
    pulse(event_packet_error, 1);
    model_counts[1]++;
    repeat (3) lite_step();
    check_register(IRQ_STATUS, 32'h2);
    if (!irq) fail("irq low after a packet error following a core reset");

    // Lite reset alone, with a write answer pending and counters moving
    fork
      send_address(SCRATCH, 0);
      send_data(32'hFFFF_FFFF, 4'hF, 0);
    join
    while (!s_axil_bvalid) lite_step();
    lite_rst_n = 1'b0;
    fork
      pulse(event_drain, 1);
      pulse(event_factor_error, 1);
    join
    model_counts[4]++;
    model_counts[2]++;
    lite_step();
    lite_rst_n = 1'b1;
    #0.01;
    if (s_axil_bvalid || s_axil_rvalid) fail("a response survived the lite reset");
    if (!s_axil_awready || !s_axil_wready || !s_axil_arready) begin
      fail("a ready is low in the first cycle after the lite reset");
    end
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = IRQ_STATUS;
    lite_step();
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid) lite_step();
    expect_value("IRQ_STATUS after the lite reset", s_axil_rdata, 32'h0);
    s_axil_rready = 1'b1;
    lite_step();
    s_axil_rready = 1'b0;
    check_register(IRQ_ENABLE, 32'h0);
    check_register(SCRATCH, 32'h0);
    check_counters();
    if (irq) fail("irq high after the lite reset");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
