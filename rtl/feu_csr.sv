// Registers: event counters in the core domain, the AXI4-Lite slave in the lite domain.
// The lite clock is divided from the core clock, so every path between the two halves
// is an ordinary timed path. The lite half keeps a copy of each counter that raises an
// interrupt and sets an IRQ_STATUS bit when the counter moves away from its copy.
module feu_csr #(
  parameter int LANES = 4,
  parameter int KEYFRAMES = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         event_factor_record,
  input  logic         event_packet_error,
  input  logic         event_factor_error,
  input  logic         event_forward,
  input  logic         event_drain,

  input  logic         pipe_busy,
  input  logic         acc_busy,
  input  logic         drain_busy,
  input  logic         fence_hold,
  input  logic [6:0]   occupancy,

  input  logic         lite_clk,
  input  logic         lite_rst_n,

  input  logic         s_axil_awvalid,
  // Byte offsets [1:0] are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axil_awready,
  input  logic         s_axil_wvalid,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_wready,
  output logic         s_axil_bvalid,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_bready,
  input  logic         s_axil_arvalid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axil_arready,
  output logic         s_axil_rvalid,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  input  logic         s_axil_rready,

  output logic         irq
);

  localparam logic [9:0] CAPABILITY    = 10'h000;
  localparam logic [9:0] STATUS        = 10'h001;
  localparam logic [9:0] IRQ_STATUS    = 10'h002;
  localparam logic [9:0] IRQ_ENABLE    = 10'h003;
  localparam logic [9:0] FACTOR_COUNT  = 10'h004;
  localparam logic [9:0] PACKET_ERRORS = 10'h005;
  localparam logic [9:0] FACTOR_ERRORS = 10'h006;
  localparam logic [9:0] FORWARD_COUNT = 10'h007;
  localparam logic [9:0] DRAIN_COUNT   = 10'h008;
  localparam logic [9:0] SCRATCH       = 10'h009;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // The pose-slot field is the slot count modulo 256, so the 256-keyframe part reads 0.
  localparam logic [31:0] CAPABILITY_VALUE = {8'h02, 8'd64, 8'(KEYFRAMES % 256), 8'(LANES)};

  // Event samples. We register the pulses before counting, which takes their source logic
  // off the counter and copy paths.
  logic factor_record_pulse;
  logic packet_error_pulse;
  logic factor_error_pulse;
  logic forward_pulse;
  logic drain_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      factor_record_pulse <= 1'b0;
      packet_error_pulse  <= 1'b0;
      factor_error_pulse  <= 1'b0;
      forward_pulse       <= 1'b0;
      drain_pulse         <= 1'b0;
    end else begin
      factor_record_pulse <= event_factor_record;
      packet_error_pulse  <= event_packet_error;
      factor_error_pulse  <= event_factor_error;
      forward_pulse       <= event_forward;
      drain_pulse         <= event_drain;
    end
  end

  // Core-domain counters
  logic [31:0] factor_count;
  logic [31:0] packet_errors;
  logic [31:0] factor_errors;
  logic [31:0] forward_count;
  logic [31:0] drain_count;

  logic [31:0] packet_errors_next;
  logic [31:0] factor_errors_next;
  logic [31:0] drain_count_next;

  logic [4:0]       count_pulse;
  logic [4:0][31:0] count;

  assign count_pulse = {drain_pulse, forward_pulse, factor_error_pulse, packet_error_pulse, factor_record_pulse};

  for (genvar index = 0; index < 5; index++) begin : g_count
    logic        count_clk;
    logic [31:0] value;

    feu_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || count_pulse[index]),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else if (count_pulse[index]) begin
        value <= value + 32'd1;
      end
    end

    assign count[index] = value;
  end

  assign factor_count  = count[0];
  assign packet_errors = count[1];
  assign factor_errors = count[2];
  assign forward_count = count[3];
  assign drain_count   = count[4];

  assign packet_errors_next = packet_errors + 32'(packet_error_pulse);
  assign factor_errors_next = factor_errors + 32'(factor_error_pulse);
  assign drain_count_next   = drain_count + 32'(drain_pulse);

  // Core-domain status sample
  logic       core_reset;
  logic       status_busy;
  logic       status_drain;
  logic       status_fence;
  logic [6:0] status_occupancy;

  always_ff @(posedge clk) begin
    core_reset       <= !rst_n;
    status_busy      <= pipe_busy || acc_busy || drain_busy || occupancy != 7'd0;
    status_drain     <= drain_busy;
    status_fence     <= fence_hold;
    status_occupancy <= occupancy;
  end

  // Counter copies. During a lite reset they take the counts that include every event
  // already raised, also one still in its pulse register or on its input, so that an
  // event of the reset's last cycle sets no bit once the reset is over.
  logic [31:0] drain_copy;
  logic [31:0] packet_error_copy;
  logic [31:0] factor_error_copy;
  logic [31:0] drain_settled;
  logic [31:0] packet_errors_settled;
  logic [31:0] factor_errors_settled;
  logic [3:0]  irq_set;

  assign drain_settled         = drain_count_next + 32'(event_drain);
  assign packet_errors_settled = packet_errors_next + 32'(event_packet_error);
  assign factor_errors_settled = factor_errors_next + 32'(event_factor_error);

  // Copy gates. A counter moves only at a core edge after its pulse or in a reset, and two
  // core edges pass between lite edges. A copy can therefore differ from its counter only
  // when a counter moved at one of the last two core edges, which we keep as a history
  // instead of comparing 32 bits on the core-to-lite path.
  logic [1:0]       counts_moved;
  logic             copy_enable;
  logic [2:0][31:0] copy_source;
  logic [2:0][31:0] copy_settled;
  logic [2:0][31:0] copy;

  always_ff @(posedge clk) begin
    counts_moved <= {counts_moved[0], !rst_n || drain_pulse || packet_error_pulse || factor_error_pulse};
  end

  assign copy_enable  = core_reset || !lite_rst_n || counts_moved != 2'b00;
  assign copy_source  = {factor_errors, packet_errors, drain_count};
  assign copy_settled = {factor_errors_settled, packet_errors_settled, drain_settled};

  for (genvar index = 0; index < 3; index++) begin : g_copy
    logic        copy_clk;
    logic [31:0] value;

    feu_clock_gate u_gate (
      .clk         (lite_clk),
      .enable      (copy_enable),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      if (core_reset) begin
        value <= '0;
      end else if (!lite_rst_n) begin
        value <= copy_settled[index];
      end else begin
        value <= copy_source[index];
      end
    end

    assign copy[index] = value;
  end

  assign drain_copy        = copy[0];
  assign packet_error_copy = copy[1];
  assign factor_error_copy = copy[2];

  assign irq_set[0] = !core_reset && drain_count != drain_copy;
  assign irq_set[1] = !core_reset && packet_errors != packet_error_copy;
  assign irq_set[2] = !core_reset && factor_errors != factor_error_copy;

  // Buffer full event
  // Set only at the first lite edge that sees the buffer full, because under load the
  // buffer reads full almost all the time and a level would set the bit again after every
  // clear. The occupancy is at most 64, so bit 6 means full. The sample has no reset and
  // follows the buffer through a lite reset.
  logic buffer_full_seen;

  always_ff @(posedge lite_clk) begin
    buffer_full_seen <= status_occupancy[6];
  end

  assign irq_set[3] = !core_reset && status_occupancy[6] && !buffer_full_seen;

  // Write channel
  logic        awready;
  logic        wready;
  logic        address_held;
  logic        data_held;
  logic [9:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_fire;
  logic        write_done;
  logic        address_held_next;
  logic        data_held_next;
  logic        write_mapped;

  assign s_axil_awready    = awready & lite_rst_n;
  assign s_axil_wready     = wready & lite_rst_n;
  assign write_fire        = address_held && data_held && !s_axil_bvalid;
  assign write_done        = s_axil_bvalid && s_axil_bready;
  assign address_held_next = !write_done && (address_held || (s_axil_awvalid && s_axil_awready));
  assign data_held_next    = !write_done && (data_held || (s_axil_wvalid && s_axil_wready));
  assign write_mapped      = write_index <= SCRATCH;

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      awready       <= 1'b1;
      wready        <= 1'b1;
      address_held  <= 1'b0;
      data_held     <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      awready      <= !address_held_next;
      wready       <= !data_held_next;
      address_held <= address_held_next;
      data_held    <= data_held_next;
      if (write_fire) begin
        s_axil_bvalid <= 1'b1;
      end else if (write_done) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  logic address_take;
  logic data_take;
  logic address_clk;
  logic data_clk;

  assign address_take = s_axil_awvalid && s_axil_awready;
  assign data_take    = s_axil_wvalid && s_axil_wready;

  feu_clock_gate u_address_gate (
    .clk         (lite_clk),
    .enable      (address_take),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  feu_clock_gate u_data_gate (
    .clk         (lite_clk),
    .enable      (data_take),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge address_clk) begin
    write_index <= s_axil_awaddr[11:2];
  end

  always_ff @(posedge data_clk) begin
    write_data <= s_axil_wdata;
  end

  always_ff @(posedge lite_clk) begin
    if (data_take) begin
      write_strobe <= s_axil_wstrb;
    end
    if (write_fire) begin
      s_axil_bresp <= write_mapped ? OKAY : SLVERR;
    end
  end

  // Writable registers
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [31:0] scratch;
  logic [3:0]  irq_clear;
  logic [3:0]  irq_status_next;
  logic [3:0]  irq_enable_next;

  assign irq_clear       = (write_fire && write_index == IRQ_STATUS && write_strobe[0]) ? write_data[3:0] : 4'b0000;
  assign irq_status_next = (irq_status & ~irq_clear) | irq_set;
  assign irq_enable_next = (write_fire && write_index == IRQ_ENABLE && write_strobe[0]) ? write_data[3:0] : irq_enable;

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq        <= |(irq_status_next & irq_enable_next);
    end
  end

  logic scratch_write;
  logic scratch_clk;

  assign scratch_write = write_fire && write_index == SCRATCH;

  feu_clock_gate u_scratch_gate (
    .clk         (lite_clk),
    .enable      (!lite_rst_n || scratch_write),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!lite_rst_n) begin
      scratch <= '0;
    end else if (scratch_write) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (write_strobe[lane]) begin
          scratch[8*lane +: 8] <= write_data[8*lane +: 8];
        end
      end
    end
  end

  // Read channel
  logic        arready;
  logic        read_held;
  logic [9:0]  read_index;
  logic        read_done;
  logic        read_held_next;
  logic        rvalid_next;
  logic [31:0] read_value;
  logic        read_mapped;

  assign s_axil_arready = arready & lite_rst_n;
  assign read_done      = s_axil_rvalid && s_axil_rready;
  assign read_held_next = s_axil_arvalid && s_axil_arready;
  assign rvalid_next    = read_held || (s_axil_rvalid && !read_done);
  assign read_mapped    = read_index <= SCRATCH;

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      arready       <= 1'b1;
      read_held     <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      arready       <= !(read_held_next || rvalid_next);
      read_held     <= read_held_next;
      s_axil_rvalid <= rvalid_next;
    end
  end

  always_comb begin
    case (read_index)
      CAPABILITY:    read_value = CAPABILITY_VALUE;
      STATUS:        read_value = {17'd0, status_occupancy, 4'd0, status_fence, status_drain, status_busy, core_reset};
      IRQ_STATUS:    read_value = {28'd0, irq_status};
      IRQ_ENABLE:    read_value = {28'd0, irq_enable};
      FACTOR_COUNT:  read_value = factor_count;
      PACKET_ERRORS: read_value = packet_errors;
      FACTOR_ERRORS: read_value = factor_errors;
      FORWARD_COUNT: read_value = forward_count;
      DRAIN_COUNT:   read_value = drain_count;
      SCRATCH:       read_value = scratch;
      default:       read_value = 32'd0;
    endcase
  end

  logic read_address_clk;
  logic read_data_clk;

  feu_clock_gate u_read_address_gate (
    .clk         (lite_clk),
    .enable      (read_held_next),
    .test_enable (scan_en),
    .gated_clk   (read_address_clk)
  );

  feu_clock_gate u_read_data_gate (
    .clk         (lite_clk),
    .enable      (read_held),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_address_clk) begin
    read_index <= s_axil_araddr[11:2];
  end

  always_ff @(posedge read_data_clk) begin
    s_axil_rdata <= read_value;
  end

  always_ff @(posedge lite_clk) begin
    if (read_held) begin
      s_axil_rresp <= read_mapped ? OKAY : SLVERR;
    end
  end

endmodule
