`timescale 1ns / 1ps

// Top-level bench of feu_kf256, the 256-keyframe part of feu.
module feu_kf256_tb;

  // Part
  localparam int KEYFRAMES = 256;
  localparam int POSE_BITS = 8;
  localparam int TAG_BITS  = 28 - 2 * POSE_BITS;

  localparam int MAX_BEATS       = 16384;
  localparam int MAX_RECORDS     = 4096;
  localparam int WATCHDOG_CYCLES = 300000;
  localparam int LITE_TIMEOUT    = 400;

  // Register map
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

  // Orders of the two parts of a write
  localparam int TOGETHER      = 0;
  localparam int ADDRESS_FIRST = 1;
  localparam int DATA_FIRST    = 2;

  localparam logic [7:0]  VERSION       = 8'h02;
  localparam logic [31:0] ONE           = 32'h3F80_0000;
  localparam logic [31:0] STATUS_FIELDS = 32'h0000_7F0F;
  localparam logic [31:0] ALL           = 32'hFFFF_FFFF;

  // Ports
  logic         clk            = 1'b0;
  logic         lite_clk       = 1'b0;
  wire          rst_n;
  wire          lite_rst_n;
  logic         s_axis_tvalid  = 1'b0;
  logic [255:0] s_axis_tdata   = '0;
  logic         s_axis_tlast   = 1'b0;
  logic         s_axis_tready;
  logic         m_axis_tvalid;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tready  = 1'b0;
  wire          s_axil_awvalid;
  wire  [11:0]  s_axil_awaddr;
  logic         s_axil_awready;
  wire          s_axil_wvalid;
  wire  [31:0]  s_axil_wdata;
  wire  [3:0]   s_axil_wstrb;
  logic         s_axil_wready;
  logic         s_axil_bvalid;
  logic [1:0]   s_axil_bresp;
  wire          s_axil_bready;
  wire          s_axil_arvalid;
  wire  [11:0]  s_axil_araddr;
  logic         s_axil_arready;
  logic         s_axil_rvalid;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  wire          s_axil_rready;
  logic         irq;
  logic         scan_en        = 1'b0;
  logic [7:0]   scan_in        = '0;
  logic [7:0]   scan_out;

  // Resets and register port, driven from the run's tasks
  // These reach the block a tenth of a nanosecond after the edge at which a task sets them. In
  // the open simulator, flops see a value that a resumed process assigns at their own edge; the
  // delay makes every simulator sample the value from before the edge.
  localparam realtime DRIVE_DELAY = 0.1;

  logic        core_reset_n   = 1'b0;
  logic        lite_reset_n   = 1'b0;
  logic        master_awvalid = 1'b0;
  logic [11:0] master_awaddr  = '0;
  logic        master_wvalid  = 1'b0;
  logic [31:0] master_wdata   = '0;
  logic [3:0]  master_wstrb   = '0;
  logic        master_bready  = 1'b0;
  logic        master_arvalid = 1'b0;
  logic [11:0] master_araddr  = '0;
  logic        master_rready  = 1'b0;

  assign #(DRIVE_DELAY) rst_n          = core_reset_n;
  assign #(DRIVE_DELAY) lite_rst_n     = lite_reset_n;
  assign #(DRIVE_DELAY) s_axil_awvalid = master_awvalid;
  assign #(DRIVE_DELAY) s_axil_awaddr  = master_awaddr;
  assign #(DRIVE_DELAY) s_axil_wvalid  = master_wvalid;
  assign #(DRIVE_DELAY) s_axil_wdata   = master_wdata;
  assign #(DRIVE_DELAY) s_axil_wstrb   = master_wstrb;
  assign #(DRIVE_DELAY) s_axil_bready  = master_bready;
  assign #(DRIVE_DELAY) s_axil_arvalid = master_arvalid;
  assign #(DRIVE_DELAY) s_axil_araddr  = master_araddr;
  assign #(DRIVE_DELAY) s_axil_rready  = master_rready;

  feu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lite_clk       (lite_clk),
    .lite_rst_n     (lite_rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awready (s_axil_awready),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bready  (s_axil_bready),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arready (s_axil_arready),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Protocol monitors
  int inbound_violations;
  int outbound_violations;
  int lite_violations;

  feu_tb_axis_rules #(.NAME("s_axis"), .SINK_IS_DUT(1'b1)) inbound_rules (
    .clk        (clk),
    .resetn     (rst_n),
    .valid      (s_axis_tvalid),
    .ready      (s_axis_tready),
    .last       (s_axis_tlast),
    .data       (s_axis_tdata),
    .violations (inbound_violations)
  );

  feu_tb_axis_rules #(.NAME("m_axis"), .SINK_IS_DUT(1'b0)) outbound_rules (
    .clk        (clk),
    .resetn     (rst_n),
    .valid      (m_axis_tvalid),
    .ready      (m_axis_tready),
    .last       (m_axis_tlast),
    .data       (m_axis_tdata),
    .violations (outbound_violations)
  );

  feu_tb_lite_rules lite_rules (
    .clk        (lite_clk),
    .resetn     (lite_rst_n),
    .awvalid    (s_axil_awvalid),
    .awready    (s_axil_awready),
    .awaddr     (s_axil_awaddr),
    .wvalid     (s_axil_wvalid),
    .wready     (s_axil_wready),
    .wdata      (s_axil_wdata),
    .wstrb      (s_axil_wstrb),
    .bvalid     (s_axil_bvalid),
    .bready     (s_axil_bready),
    .bresp      (s_axil_bresp),
    .arvalid    (s_axil_arvalid),
    .arready    (s_axil_arready),
    .araddr     (s_axil_araddr),
    .rvalid     (s_axil_rvalid),
    .rready     (s_axil_rready),
    .rdata      (s_axil_rdata),
    .rresp      (s_axil_rresp),
    .irq        (irq),
    .violations (lite_violations)
  );

  // Clocks
  // Both clocks change in one process and one time step, so that every flop on either clock
  // samples the values from before the shared edge, as on the divided clock of the chip top.
  real period_ns = 1.25;

  initial begin : clocks
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk      = 1'b1;
      lite_clk = ~lite_clk;
      #(period_ns / 2.0);
      clk      = 1'b0;
    end
  end

  longint cycle     = 0;
  longint lite_edge = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge lite_clk) lite_edge <= lite_edge + 1;

  // Verdict
  int failures = 0;
  int checks   = 0;
  int compared = 0;

  task automatic fail(input string text);
    failures++;
    $display("BENCH FAIL at %t, cycle %0d: %s", $realtime, cycle, text);
    $error("%s", text);
  endtask

  task automatic check(input bit condition, input string text);
    if (condition) checks++;
    else fail(text);
  endtask

  task automatic finish_run();
    int violations;
    violations = inbound_violations + outbound_violations + lite_violations;
    $display("feu_kf256_tb: %0d outbound beats compared, %0d other checks, %0d failures, %0d rule violations, %0d cycles",
             compared, checks, failures, violations, cycle);
    if (compared == 0) fail("no outbound beat was compared");
    if (checks == 0) fail("no register or timing check was made");
    if (failures == 0 && violations == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Random numbers
  // The bench keeps its own generators so that a run repeats in every simulator and whatever
  // seeds $urandom.
  function automatic logic [31:0] step_random(input logic [31:0] state);
    logic [31:0] x;
    x = (state == 32'h0) ? 32'h1 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [31:0] seed_state(input int seed, input int stream);
    return step_random(step_random(32'(seed) * 32'h9E37_79B9 + 32'(stream) * 32'h85EB_CA6B + 32'h1));
  endfunction

  // Beat memories
  // A beat is {3'b0, tlast, tdata}, as a line of in.hex or out.hex. out_words marks the words of
  // an expected beat that the sink compares; tlast and all words of every reference beat are.
  logic [259:0] in_beats  [MAX_BEATS];
  logic [259:0] out_beats [MAX_BEATS];
  logic [7:0]   out_words [MAX_BEATS];
  int           in_fill   = 0;
  int           out_fill  = 0;
  int           in_limit  = 0;
  int           out_limit = 0;

  // Inbound driver
  int          in_head        = 0;
  int          in_gap_percent = 0;
  longint      in_not_before [MAX_BEATS];
  int          in_jump_to     = -1;
  longint      in_stalled     = 0;
  logic [31:0] in_random      = 32'h1;

  always @(posedge clk) begin : inbound_driver
    int   head;
    logic holding;
    logic gap;
    head    = in_head;
    holding = s_axis_tvalid && !s_axis_tready;
    if (s_axis_tvalid && s_axis_tready) head++;
    in_stalled <= holding ? in_stalled + 1 : 0;
    in_random = step_random(in_random);
    gap = (in_random % 100) < 32'(in_gap_percent);

    // The source restarts with rst_n and offers its new first beat at once
    if (in_jump_to >= 0) begin
      head    = in_jump_to;
      holding = 1'b0;
      gap     = 1'b0;
    end

    if (!holding) begin
      if (head < in_limit && !gap && cycle >= in_not_before[head]) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tlast  <= in_beats[head][256];
        s_axis_tdata  <= in_beats[head][255:0];
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
    in_head <= head;
  end

  // Outbound sink
  int          out_head           = 0;
  int          sink_rebase        = -1;
  int          sink_ready_percent = 100;
  int          sink_stall_at      = -1;
  logic        sink_hold          = 1'b0;
  logic [31:0] out_random         = 32'h2;
  int          record_beat        = 0;
  int          record_length      = 1;
  int          drain_next_pose    = 0;
  int          drains_seen        = 0;
  int          factor_records     = 0;
  longint      factor_first_cycle [MAX_RECORDS];

  task automatic check_record_format(input logic [256:0] beat);
    logic [31:0] control;
    control = beat[31:0];
    if (record_beat == 0) begin
      case (control[31:28])
        4'h5: begin
          record_length = 6;
          if (factor_records < MAX_RECORDS) factor_first_cycle[factor_records] = cycle;
          factor_records++;
        end
        4'h6: begin
          record_length = 4;
          if (control[27:POSE_BITS] != 0)
            fail($sformatf("m_axis: drain record header %h has bits set outside the pose ID", control));
          if (int'(control[POSE_BITS-1:0]) != drain_next_pose)
            fail($sformatf("m_axis: drain record for pose %0d where pose %0d was due",
                           control[POSE_BITS-1:0], drain_next_pose));
          drain_next_pose = (int'(control[POSE_BITS-1:0]) + 1) % KEYFRAMES;
          if (drain_next_pose == 0) drains_seen++;
        end
        default: begin
          record_length = 1;
          fail($sformatf("m_axis: record starts with control word %h", control));
        end
      endcase
    end else if (control != {4'h4, 25'h0, 3'(record_beat)}) begin
      fail($sformatf("m_axis: beat %0d of a record has control word %h", record_beat, control));
    end
    if (record_length == 4 && record_beat == 3 && beat[255:224] != 32'h0)
      fail($sformatf("m_axis: word 7 of a drain record's last beat is %h", beat[255:224]));
    if (beat[256] != (record_beat == record_length - 1))
      fail($sformatf("m_axis: tlast %b on beat %0d of a %0d-beat record", beat[256], record_beat,
                     record_length));
    record_beat = (record_beat + 1 >= record_length) ? 0 : record_beat + 1;
  endtask

  task automatic check_beat(input int index, input logic [256:0] received);
    logic [256:0] expected;
    logic [256:0] mask;
    logic [7:0]   words;
    string        differing;
    check_record_format(received);
    if (index >= out_limit) begin
      fail($sformatf("m_axis beat %0d: none expected (%0d in all), received %h", index, out_limit,
                     received));
      return;
    end
    expected = out_beats[index][256:0];
    words    = out_words[index];
    mask     = {1'b1, 256'h0};
    for (int w = 0; w < 8; w++) if (words[w]) mask[32*w +: 32] = 32'hFFFF_FFFF;
    if (((received ^ expected) & mask) != 0) begin
      differing = "";
      if ((received[256] ^ expected[256]) != 0) differing = " tlast";
      for (int w = 0; w < 8; w++)
        if (words[w] && received[32*w +: 32] != expected[32*w +: 32])
          differing = {differing, $sformatf(" %0d", w)};
      fail($sformatf("m_axis beat %0d differs in%s (compared words %b)\n  expected %h\n  received %h",
                     index, differing, words, expected, received));
    end else begin
      compared++;
    end
  endtask

  always @(posedge clk) begin : outbound_sink
    int   head;
    logic ready;
    head = out_head;
    if (!rst_n) begin
      // The sink is reset with the core and drops a record cut short
      if (sink_rebase >= 0) head = sink_rebase;
      record_beat     = 0;
      record_length   = 1;
      drain_next_pose = 0;
    end else if (m_axis_tvalid && m_axis_tready) begin
      check_beat(head, {m_axis_tlast, m_axis_tdata});
      head++;
    end
    out_random = step_random(out_random);
    if (sink_hold || (sink_stall_at >= 0 && head >= sink_stall_at)) ready = 1'b0;
    else if (sink_ready_percent >= 100) ready = 1'b1;
    else ready = (out_random % 100) < 32'(sink_ready_percent);
    m_axis_tready <= ready;
    out_head      <= head;
  end

  // Factor buffer watch
  // Factor headers taken in less factor records sent bound the buffer's occupancy from above,
  // and a STATUS read of 64 proves it full. Runs that neither clear IRQ_STATUS[3] nor reset the
  // lite side under a full buffer check the bit against these, and leave it out when neither
  // decides it.
  int buffer_bound     = 0;
  int buffer_bound_max = 0;
  bit buffer_seen_full = 1'b0;
  int full_bit_checked = 0;
  int full_bit_open    = 0;

  always @(posedge clk) begin : buffer_watch
    int bound;
    bound = buffer_bound;
    if (!rst_n) begin
      bound = 0;
    end else begin
      if (s_axis_tvalid && s_axis_tready && s_axis_tdata[31:28] == 4'h2) bound++;
      if (m_axis_tvalid && m_axis_tready && m_axis_tdata[31:28] == 4'h5) bound--;
    end
    buffer_bound <= bound;
    if (bound > buffer_bound_max) buffer_bound_max <= bound;
  end

  // Factors right behind the pose packet that they name
  // The port keeps tready low for a cycle after each packet, so such a factor is offered in the
  // cycle after the pose is taken and held, with no gap, until the port takes it.
  int                   factors_behind_pose = 0;
  longint               behind_pose_wait    = 0;
  logic                 pose_open           = 1'b0;
  logic [POSE_BITS-1:0] pose_open_id        = '0;
  longint               pose_open_cycle     = 0;

  always @(posedge clk) begin : behind_pose_watch
    if (!rst_n || !s_axis_tvalid) begin
      pose_open <= 1'b0;
    end else if (s_axis_tready) begin
      if (pose_open && s_axis_tdata[31:28] == 4'h2 &&
          (s_axis_tdata[POSE_BITS-1:0] == pose_open_id ||
           s_axis_tdata[2*POSE_BITS-1:POSE_BITS] == pose_open_id)) begin
        factors_behind_pose++;
        if (cycle - pose_open_cycle > behind_pose_wait) behind_pose_wait = cycle - pose_open_cycle;
      end
      pose_open       <= s_axis_tlast && s_axis_tdata[31:28] == 4'h1;
      pose_open_id    <= s_axis_tdata[POSE_BITS-1:0];
      pose_open_cycle <= cycle;
    end
  end

  // Mask and value of IRQ_STATUS[3]
  function automatic logic [1:0] full_bit_expected();
    if (buffer_seen_full) return 2'b11;
    if (buffer_bound_max < 64) return 2'b10;
    return 2'b00;
  endfunction

  // Watchdog
  always @(posedge clk) begin
    if (cycle == WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no verdict after %0d cycles (inbound beat %0d of %0d, outbound beat %0d of %0d)",
                     WATCHDOG_CYCLES, in_head, in_limit, out_head, out_limit));
      finish_run();
    end
  end

  // Interrupt watch
  // While irq_must_be is 0 or 1, irq must show that level at every lite edge.
  int irq_must_be = -1;

  always @(posedge lite_clk) begin
    if (irq_must_be >= 0 && irq !== irq_must_be[0])
      fail($sformatf("irq is %b where it must stay %0d", irq, irq_must_be));
  end

  // Reference cases
  string       vector_root = "tests/cases/vectors_kf256";
  logic [31:0] case_counts [4];
  int          case_in_first;
  int          case_in_end;
  int          case_out_first;
  int          case_out_end;
  bit          behind_pose_due = 1'b0;

  function automatic int count_lines(input string path);
    int    fd;
    int    lines;
    string line;
    byte   first;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    lines = 0;
    while ($fgets(line, fd) > 0) begin
      first = line.getc(0);
      if ((first >= "0" && first <= "9") || (first >= "a" && first <= "f") ||
          (first >= "A" && first <= "F"))
        lines++;
    end
    $fclose(fd);
    return lines;
  endfunction

  task automatic load_case(input string name);
    string       folder;
    int          in_lines;
    int          out_lines;
    logic [31:0] sizes [2];
    folder    = {vector_root, "/", name};
    in_lines  = count_lines({folder, "/in.hex"});
    out_lines = count_lines({folder, "/out.hex"});
    if (in_lines < 0 || out_lines < 0 || count_lines({folder, "/size.hex"}) != 2 ||
        count_lines({folder, "/counts.hex"}) != 4) begin
      fail($sformatf("case %s: in.hex, out.hex, size.hex or counts.hex missing or short in %s", name,
                     folder));
      finish_run();
    end
    $readmemh({folder, "/size.hex"}, sizes);
    $readmemh({folder, "/counts.hex"}, case_counts);
    if (sizes[0] != 32'(in_lines) || sizes[1] != 32'(out_lines))
      fail($sformatf("case %s: size.hex gives %0d and %0d beats, the files hold %0d and %0d", name,
                     sizes[0], sizes[1], in_lines, out_lines));
    if (in_lines == 0 || in_fill + in_lines > MAX_BEATS || out_fill + out_lines > MAX_BEATS) begin
      fail($sformatf("case %s: %0d inbound and %0d outbound beats do not fit the bench", name,
                     in_lines, out_lines));
      finish_run();
    end
    $readmemh({folder, "/in.hex"}, in_beats, in_fill);
    $readmemh({folder, "/out.hex"}, out_beats, out_fill);
    for (int i = in_fill; i < in_fill + in_lines; i++)
      if (in_beats[i][259:257] != 0) fail($sformatf("case %s: in.hex line %0d has tlast above 1", name, i - in_fill));
    for (int i = out_fill; i < out_fill + out_lines; i++) begin
      out_words[i] = 8'hFF;
      if (out_beats[i][259:257] != 0) fail($sformatf("case %s: out.hex line %0d has tlast above 1", name, i - out_fill));
    end
    if (name == "aliases") behind_pose_due = 1'b1;
    case_in_first  = in_fill;
    case_out_first = out_fill;
    in_fill       += in_lines;
    out_fill      += out_lines;
    case_in_end    = in_fill;
    case_out_end   = out_fill;
    $display("feu_kf256_tb: case %s: %0d inbound beats, %0d outbound beats, counts %0d %0d %0d %0d", name,
             in_lines, out_lines, case_counts[0], case_counts[1], case_counts[2], case_counts[3]);
  endtask

  // Packets built here
  function automatic logic [259:0] make_beat(input logic last, input logic [31:0] control,
                                             input logic [223:0] words);
    return {3'b000, last, words, control};
  endfunction

  function automatic void push_in(input logic [259:0] beat);
    in_beats[in_fill] = beat;
    in_fill++;
  endfunction

  function automatic void push_out(input logic [259:0] beat, input logic [7:0] words);
    out_beats[out_fill] = beat;
    out_words[out_fill] = words;
    out_fill++;
  endfunction

  function automatic logic [27:0] pair_fields(input int i, input int j, input logic [TAG_BITS-1:0] tag);
    return {tag, POSE_BITS'(j), POSE_BITS'(i)};
  endfunction

  // Identity pose: quaternion (1, 0, 0, 0), translation 0
  function automatic void push_pose(input int id);
    push_in(make_beat(1'b1, 32'h1000_0000 | 32'(id[POSE_BITS-1:0]), {192'h0, ONE}));
  endfunction

  // Zero measurement and zero information matrix, so every Hessian and gradient word is +0
  function automatic void push_factor(input int i, input int j, input logic [TAG_BITS-1:0] tag);
    push_in(make_beat(1'b0, {4'h2, pair_fields(i, j, tag)}, 224'h0));
    for (int b = 1; b < 4; b++) push_in(make_beat(b == 3, {4'h4, 25'h0, 3'(b)}, 224'h0));
  endfunction

  function automatic void push_drain();
    push_in(make_beat(1'b1, 32'h3000_0000, 224'h0));
  endfunction

  function automatic void expect_zero_drain();
    for (int p = 0; p < KEYFRAMES; p++)
      for (int b = 0; b < 4; b++)
        push_out(make_beat(b == 3, (b == 0) ? 32'h6000_0000 | 32'(p) : {4'h4, 25'h0, 3'(b)}, 224'h0),
                 8'hFF);
  endfunction

  // The error words depend on the evaluation's rounding and are left out
  function automatic void expect_zero_factor_record(input int i, input int j, input logic [TAG_BITS-1:0] tag);
    push_out(make_beat(1'b0, {4'h5, pair_fields(i, j, tag)}, 224'h0), 8'b1000_0001);
    for (int b = 1; b < 6; b++) push_out(make_beat(b == 5, {4'h4, 25'h0, 3'(b)}, 224'h0), 8'hFF);
  endfunction

  // Makes the beats pushed so far visible to the driver and the sink
  task automatic release_beats();
    @(negedge clk);
    in_limit  = in_fill;
    out_limit = out_fill;
  endtask

  // AXI4-Lite master
  logic [31:0] lite_random    = 32'h3;
  int          lite_delay_max = 0;
  int          lite_split_max = 0;

  function automatic int lite_pick(input int limit);
    if (limit <= 0) return 0;
    lite_random = step_random(lite_random);
    return int'(lite_random % 32'(limit + 1));
  endfunction

  function automatic string register_name(input logic [11:0] address);
    case ({address[11:2], 2'b00})
      CAPABILITY:    return "CAPABILITY";
      STATUS:        return "STATUS";
      IRQ_STATUS:    return "IRQ_STATUS";
      IRQ_ENABLE:    return "IRQ_ENABLE";
      FACTOR_COUNT:  return "FACTOR_COUNT";
      PACKET_ERRORS: return "PACKET_ERRORS";
      FACTOR_ERRORS: return "FACTOR_ERRORS";
      FORWARD_COUNT: return "FORWARD_COUNT";
      DRAIN_COUNT:   return "DRAIN_COUNT";
      SCRATCH:       return "SCRATCH";
      default:       return $sformatf("address %03h", address);
    endcase
  endfunction

  // One write, one read, or both at once. With presented set, the valids are already up (held
  // through a reset) and the task only completes the transfers. The edges are the lite edges at
  // which the last part of the write and the read address were accepted.
  task automatic lite_transfer(
      input  bit          do_write,
      input  logic [11:0] write_address,
      input  logic [31:0] write_data,
      input  logic [3:0]  write_strobe,
      input  int          order,
      input  bit          do_read,
      input  logic [11:0] read_address,
      input  bit          presented,
      output logic [1:0]  write_response,
      output logic [31:0] read_data,
      output logic [1:0]  read_response,
      output longint      write_edge,
      output longint      read_edge);
    bit     address_up, data_up, read_up;
    bit     address_done, data_done, read_done, response_done, data_back;
    int     split_wait, response_wait, read_wait, response_delay, read_delay, waited;
    longint address_edge, data_edge;

    address_done   = !do_write;
    data_done      = !do_write;
    read_done      = !do_read;
    response_done  = !do_write;
    data_back      = !do_read;
    address_edge   = -1;
    data_edge      = -1;
    write_edge     = -1;
    read_edge      = -1;
    write_response = 2'b11;
    read_response  = 2'b11;
    read_data      = 32'h0;
    response_delay = lite_pick(lite_delay_max);
    read_delay     = lite_pick(lite_delay_max);
    split_wait     = lite_pick(lite_split_max);
    response_wait  = 0;
    read_wait      = 0;

    address_up = do_write && (presented || order != DATA_FIRST);
    data_up    = do_write && (presented || order != ADDRESS_FIRST);
    read_up    = do_read && (presented || !do_write || order == TOGETHER);

    if (!presented) begin
      @(posedge lite_clk);
      if (address_up) begin
        master_awvalid <= 1'b1;
        master_awaddr  <= write_address;
      end
      if (data_up) begin
        master_wvalid <= 1'b1;
        master_wdata  <= write_data;
        master_wstrb  <= write_strobe;
      end
      if (read_up) begin
        master_arvalid <= 1'b1;
        master_araddr  <= read_address;
      end
    end
    if (do_write) master_bready <= (response_delay == 0);
    if (do_read) master_rready <= (read_delay == 0);

    waited = 0;
    while (!(address_done && data_done && read_done && response_done && data_back)) begin
      @(posedge lite_clk);
      waited++;

      // Requests
      if (address_up && s_axil_awready) begin
        address_up     = 1'b0;
        address_done   = 1'b1;
        address_edge   = lite_edge;
        master_awvalid <= 1'b0;
      end
      if (data_up && s_axil_wready) begin
        data_up       = 1'b0;
        data_done     = 1'b1;
        data_edge     = lite_edge;
        master_wvalid <= 1'b0;
      end
      if (read_up && s_axil_arready) begin
        read_up        = 1'b0;
        read_done      = 1'b1;
        read_edge      = lite_edge;
        master_arvalid <= 1'b0;
      end
      if (address_done && data_done && do_write && write_edge < 0)
        write_edge = (address_edge > data_edge) ? address_edge : data_edge;

      // Second part of a split write, with the read beside it
      if (do_write && (address_done != data_done) && !address_up && !data_up) begin
        if (split_wait > 0) begin
          split_wait--;
        end else begin
          if (!address_done) begin
            address_up     = 1'b1;
            master_awvalid <= 1'b1;
            master_awaddr  <= write_address;
          end else begin
            data_up       = 1'b1;
            master_wvalid <= 1'b1;
            master_wdata  <= write_data;
            master_wstrb  <= write_strobe;
          end
          if (do_read && !read_done && !read_up) begin
            read_up        = 1'b1;
            master_arvalid <= 1'b1;
            master_araddr  <= read_address;
          end
        end
      end

      // Responses, each taken after its own random wait
      if (!response_done && s_axil_bvalid) begin
        if (s_axil_bready) begin
          response_done  = 1'b1;
          write_response = s_axil_bresp;
          master_bready  <= 1'b0;
        end else if (response_wait >= response_delay) begin
          master_bready <= 1'b1;
        end else begin
          response_wait++;
        end
      end
      if (!data_back && s_axil_rvalid) begin
        if (s_axil_rready) begin
          data_back     = 1'b1;
          read_data     = s_axil_rdata;
          read_response = s_axil_rresp;
          master_rready <= 1'b0;
        end else if (read_wait >= read_delay) begin
          master_rready <= 1'b1;
        end else begin
          read_wait++;
        end
      end

      if (waited > LITE_TIMEOUT) begin
        fail($sformatf("s_axil: no end to %s%s%s after %0d lite cycles (aw %b w %b b %b ar %b r %b)",
                       do_write ? "a write of " : "", do_write ? register_name(write_address) : "",
                       do_read ? {" a read of ", register_name(read_address)} : "", waited,
                       address_done, data_done, response_done, read_done, data_back));
        master_awvalid <= 1'b0;
        master_wvalid  <= 1'b0;
        master_arvalid <= 1'b0;
        master_bready  <= 1'b0;
        master_rready  <= 1'b0;
        return;
      end
    end
  endtask

  task automatic write_full(input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, input int order,
                            input logic [1:0] expected_response);
    logic [1:0]  response, unused_response;
    logic [31:0] unused_data;
    longint      write_edge, read_edge;
    lite_transfer(1'b1, address, data, strobe, order, 1'b0, 12'h0, 1'b0, response, unused_data,
                  unused_response, write_edge, read_edge);
    check(response === expected_response,
          $sformatf("write of %h (wstrb %b) to %s: bresp %b, expected %b", data, strobe,
                    register_name(address), response, expected_response));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    write_full(address, data, 4'hF, TOGETHER, OKAY);
  endtask

  task automatic read_full(input logic [11:0] address, output logic [31:0] data,
                           input logic [1:0] expected_response);
    logic [1:0] response, unused_response;
    longint     write_edge, read_edge;
    lite_transfer(1'b0, 12'h0, 32'h0, 4'h0, TOGETHER, 1'b1, address, 1'b0, unused_response, data,
                  response, write_edge, read_edge);
    check(response === expected_response,
          $sformatf("read of %s: rresp %b, expected %b", register_name(address), response,
                    expected_response));
    if (address[11:2] == STATUS[11:2] && response === OKAY && data[14:8] == 7'd64 && !data[0])
      buffer_seen_full = 1'b1;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    read_full(address, data, OKAY);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string label);
    logic [31:0] value;
    read_register(address, value);
    check((value & mask) === (expected & mask),
          $sformatf("%s: %s reads %h, expected %h under mask %h", label, register_name(address),
                    value, expected, mask));
  endtask

  // IRQ_STATUS against the watch
  task automatic expect_irq_status(input logic [2:0] pending, input string label,
                                   input logic [2:0] known = 3'b111);
    logic [1:0] full_bit;
    full_bit = full_bit_expected();
    if (full_bit[1]) full_bit_checked++;
    else full_bit_open++;
    expect_register(IRQ_STATUS, {28'h0, full_bit[0], pending}, {28'h0, full_bit[1], known}, label);
  endtask

  task automatic check_counters(input string label, input logic [31:0] factors,
                                input logic [31:0] packet_errors, input logic [31:0] factor_errors,
                                input logic [31:0] drains);
    expect_register(FACTOR_COUNT, factors, ALL, label);
    expect_register(PACKET_ERRORS, packet_errors, ALL, label);
    expect_register(FACTOR_ERRORS, factor_errors, ALL, label);
    expect_register(DRAIN_COUNT, drains, ALL, label);
  endtask

  // Waits up to the given lite cycles for irq to reach a level
  task automatic expect_irq(input logic level, input int wait_limit, input string label);
    int waited;
    waited = 0;
    while (irq !== level && waited < wait_limit) begin
      @(posedge lite_clk);
      waited++;
    end
    check(irq === level, $sformatf("%s: irq is %b, expected %b wait_limit %0d lite cycles", label, irq,
                                   level, wait_limit));
  endtask

  // Capability and period
  int lanes         = 0;
  int period_cycles = 320;

  task automatic read_capability();
    logic [31:0] value;
    read_register(CAPABILITY, value);
    lanes = int'(value[7:0]);
    check(value[7:0] != 0 && value[15:8] == 8'(KEYFRAMES % 256) && value[23:16] == 8'd64 &&
          value[31:24] == VERSION,
          $sformatf("CAPABILITY reads %h: expected nonzero lanes, pose slots %02h (%0d), 64 factor slots, version %h",
                    value, 8'(KEYFRAMES % 256), KEYFRAMES, VERSION));
    if (lanes != 0) period_cycles = 1280 / lanes;
  endtask

  task automatic check_status_invariants(input logic [31:0] status, input string label);
    int occupancy;
    occupancy = int'(status[14:8]);
    check(!status[0], $sformatf("%s: STATUS %h shows the core in reset", label, status));
    check(occupancy <= 64, $sformatf("%s: STATUS %h shows %0d buffered factors", label, status, occupancy));
    check(occupancy == 0 || status[1],
          $sformatf("%s: STATUS %h shows stored factors but not busy", label, status));
    check(!status[2] || status[1], $sformatf("%s: STATUS %h shows a drain but not busy", label, status));
  endtask

  // Start-up
  // Both resets start low, with a beat on the inbound stream (when the run has one) and a write
  // and a read of SCRATCH on the register port held through them; all must be taken in the first
  // cycle after the resets rise, and the read, which meets the write, returns the reset value.
  logic [31:0] scratch_value = 32'h0;

  task automatic present_held_access(input logic [11:0] write_address, input logic [31:0] data,
                                     input logic [11:0] read_address);
    master_awvalid <= 1'b1;
    master_awaddr  <= write_address;
    master_wvalid  <= 1'b1;
    master_wdata   <= data;
    master_wstrb   <= 4'hF;
    master_arvalid <= 1'b1;
    master_araddr  <= read_address;
  endtask

  task automatic finish_held_access(input longint release_edge, input logic [31:0] data,
                                    input logic [31:0] expected_read, input string label);
    logic [1:0]  write_response, read_response;
    logic [31:0] read_data;
    longint      write_edge, read_edge;
    lite_transfer(1'b1, SCRATCH, data, 4'hF, TOGETHER, 1'b1, SCRATCH, 1'b1, write_response,
                  read_data, read_response, write_edge, read_edge);
    check(write_edge == release_edge + 1 && read_edge == release_edge + 1,
          $sformatf("%s: write and read held through lite_rst_n taken at lite edges %0d and %0d, not %0d",
                    label, write_edge - release_edge, read_edge - release_edge, 1));
    check(write_response === OKAY && read_response === OKAY,
          $sformatf("%s: bresp %b, rresp %b", label, write_response, read_response));
    check(read_data === expected_read,
          $sformatf("%s: SCRATCH read with its write reads %h, expected %h", label, read_data,
                    expected_read));
  endtask

  longint release_cycle = 0;

  task automatic start_up();
    longint release_edge;
    present_held_access(SCRATCH, scratch_value, SCRATCH);
    repeat (6) @(posedge clk);
    @(posedge lite_clk);
    core_reset_n <= 1'b1;
    lite_reset_n <= 1'b1;
    release_edge  = lite_edge;
    release_cycle = cycle;
    @(posedge clk);
    if (in_limit > 0)
      check(s_axis_tvalid && s_axis_tready,
            "s_axis: the beat held through the reset was not taken in the first cycle after rst_n rose");
    finish_held_access(release_edge, scratch_value, 32'h0, "start-up");
    read_capability();
  endtask

  // Traffic
  task automatic wait_traffic(input string label, input bit poll);
    longint      start;
    longint      limit;
    logic [31:0] status;
    start = cycle;
    limit = 5000 + 64'((in_limit - in_head) / 2 + (out_limit - out_head) / 4 + 16) * 64'(period_cycles);
    while (in_head < in_limit || out_head < out_limit) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: traffic stopped: inbound beat %0d of %0d, outbound beat %0d of %0d after %0d cycles",
                       label, in_head, in_limit, out_head, out_limit, cycle - start));
        return;
      end
      if (poll) begin
        read_register(STATUS, status);
        check_status_invariants(status, label);
        repeat (16) @(posedge lite_clk);
      end else begin
        @(posedge clk);
      end
    end
  endtask

  // Late or extra records show up at the sink while this runs
  task automatic settle();
    repeat (3 * period_cycles + 300) @(posedge clk);
  endtask

  task automatic check_idle(input string label);
    expect_register(STATUS, 32'h0, STATUS_FIELDS, {label, ", idle"});
  endtask

  task automatic check_case_end(input string label, input logic [31:0] enable);
    logic [2:0] pending;
    logic [1:0] full_bit;
    check_counters(label, case_counts[0], case_counts[1], case_counts[2], case_counts[3]);
    check_idle(label);
    check(drains_seen == int'(case_counts[3]),
          $sformatf("%s: %0d drains of %0d records in ID order seen, %0d expected", label, drains_seen,
                    KEYFRAMES, case_counts[3]));
    if (behind_pose_due)
      check(factors_behind_pose > 0, $sformatf("%s: no factor was offered right behind its pose packet", label));
    pending = {case_counts[2] != 0, case_counts[1] != 0, case_counts[3] != 0};
    expect_irq_status(pending, label);
    full_bit = full_bit_expected();
    if (full_bit[1] || !enable[3])
      check(irq === |({full_bit[0], pending} & enable[3:0]),
            $sformatf("%s: irq is %b with IRQ_STATUS %b and IRQ_ENABLE %b", label, irq,
                      {full_bit[0], pending}, enable[3:0]));
  endtask

  // Runs

  // Cases named in a comma-separated list go back to back, with their counts added. Every case
  // loads its own poses and ends with a drain, so each one's records stay as the model gave them.
  // The loaded flags outlive a case, so a case that needs unloaded poses (aliases) goes first.
  task automatic load_cases(input string names);
    logic [31:0] totals [4];
    int          start;
    totals = '{default: 32'h0};
    start  = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        load_case(names.substr(start, i - 1));
        for (int k = 0; k < 4; k++) totals[k] += case_counts[k];
        start = i + 1;
      end
    end
    case_counts = totals;
  endtask

  task automatic run_case(input string name, input int ready_percent, input int gap_percent);
    load_cases(name);
    sink_ready_percent = ready_percent;
    in_gap_percent     = gap_percent;
    in_limit           = in_fill;
    out_limit          = out_fill;
    start_up();
    wait_traffic(name, 1'b1);
    settle();
    check_case_end(name, 32'h0);
    expect_register(SCRATCH, scratch_value, ALL, name);
  endtask

  task automatic run_workload(input string name);
    int          low, high;
    longint      span;
    int          factor_cycles;
    logic [31:0] forwards;
    run_case(name, 100, 0);
    low  = factor_records / 4;
    high = (3 * factor_records) / 4;
    if (factor_records > MAX_RECORDS || high - low < 4) begin
      fail($sformatf("workload: %0d factor records are too few to time", factor_records));
      return;
    end
    span          = factor_first_cycle[high] - factor_first_cycle[low];
    factor_cycles = int'((span + 64'(high - low) - 1) / 64'(high - low));
    $display("feu_kf256_tb: factor records %0d to %0d took %0d cycles", low, high, span);
    $display("FIGURE factor_cycles %0d", factor_cycles);
    $display("FIGURE lanes %0d", lanes);
    check(factor_cycles * lanes <= 1280,
          $sformatf("workload: %0d cycles per factor at %0d lanes exceed 1280 lane cycles",
                    factor_cycles, lanes));
    read_register(FORWARD_COUNT, forwards);
    check(forwards != 0, "workload: FORWARD_COUNT is zero");
  endtask

  // The case goes twice, back to back; it ends with a drain and loads its poses first, so the
  // second pass repeats the first one's records. The sink holds the first records back until
  // the factor buffer is full and the inbound stream stops on a factor; then the rest streams
  // in while the front end reads from a buffer that stays near full.
  task automatic run_full(input string name);
    logic [31:0] status;
    longint      start;
    logic [3:0]  kind;
    load_case(name);
    load_case(name);
    for (int i = 0; i < 4; i++) case_counts[i] *= 2;
    sink_hold = 1'b1;
    in_limit  = in_fill;
    out_limit = out_fill;
    start_up();
    start = cycle;
    while (in_stalled < 64'(3 * period_cycles) && in_head < in_limit && cycle - start < 200 * period_cycles)
      @(posedge clk);
    kind = in_beats[in_head][31:28];
    if (in_stalled < 64'(3 * period_cycles) || !(kind == 4'h2 || kind == 4'h4)) begin
      fail($sformatf("full: inbound did not stop on a factor with the sink held (beat %0d of %0d, control %h)",
                     in_head, in_limit, in_beats[in_head][31:0]));
    end else begin
      read_register(STATUS, status);
      check(status[14:8] == 7'd64 && status[1] && !status[0],
            $sformatf("full: STATUS %h with the inbound stream stopped on a full factor buffer", status));
      $display("feu_kf256_tb: full: inbound held at beat %0d of %0d, STATUS %h", in_head, in_limit, status);
    end
    @(negedge clk);
    sink_hold = 1'b0;
    wait_traffic(name, 1'b1);
    settle();
    check_case_end(name, 32'h0);
  endtask

  // Core reset alone in the middle of reset_pre, after a prelude that leaves every interrupt
  // counter nonzero, so that clearing the counters must not raise IRQ_STATUS bits.
  task automatic run_reset_core();
    int          prelude_end_in, prelude_end_out;
    int          pre_in_end, pre_out_first, pre_out_end;
    int          post_in_first, post_in_end, post_out_first, post_out_end;
    logic [31:0] post_counts [4];
    int          headers [$];
    int          cut_beat, index, kind;
    logic [31:0] value, irq_before;
    logic [2:0]  pending;
    longint      start, cut_cycle;

    // Prelude: a drain held through the start-up reset, a malformed beat, a factor on unloaded poses
    push_drain();
    expect_zero_drain();
    push_in(make_beat(1'b1, 32'h0000_0BAD, 224'h0));
    push_factor(1, 2, 12'hABC);
    prelude_end_in  = in_fill;
    prelude_end_out = out_fill;
    load_case("reset_pre");
    pre_in_end    = case_in_end;
    pre_out_first = case_out_first;
    pre_out_end   = case_out_end;
    load_case("reset_post");
    post_in_first  = case_in_first;
    post_in_end    = case_in_end;
    post_out_first = case_out_first;
    post_out_end   = case_out_end;
    for (int i = 0; i < 4; i++) post_counts[i] = case_counts[i];

    in_limit      = prelude_end_in;
    out_limit     = prelude_end_out;
    scratch_value = 32'h5CA7_C0DE;
    start_up();
    wait_traffic("prelude", 1'b0);
    repeat (100) @(posedge clk);
    check_counters("prelude", 0, 1, 1, 1);
    expect_irq_status(3'h7, "prelude");
    check(irq === 1'b0, "prelude: irq high with IRQ_ENABLE clear");
    write_register(IRQ_ENABLE, 32'h7);
    expect_irq(1'b1, 4, "prelude, IRQ_ENABLE set");
    write_register(IRQ_STATUS, 32'h7);
    expect_irq(1'b0, 4, "prelude, IRQ_STATUS cleared");

    // Cut inside the middle factor record of reset_pre
    index = pre_out_first;
    while (index < pre_out_end) begin
      kind = int'(out_beats[index][31:28]);
      if (kind == 5) headers.push_back(index);
      index += (kind == 5) ? 6 : (kind == 6) ? 4 : 1;
    end
    cut_beat = (headers.size() > 0) ? headers[headers.size() / 2] + 2 : (pre_out_first + pre_out_end) / 2;
    $display("feu_kf256_tb: reset_pre: %0d factor records expected, cut at outbound beat %0d of %0d",
             headers.size(), cut_beat - pre_out_first, pre_out_end - pre_out_first);
    @(negedge clk);
    sink_stall_at = cut_beat;
    in_limit      = pre_in_end;
    out_limit     = pre_out_end;
    start = cycle;
    while (!(out_head == cut_beat && m_axis_tvalid) && cycle - start < 40 * period_cycles + 20000)
      @(posedge clk);
    repeat (16) @(posedge clk);
    check(out_head == cut_beat && m_axis_tvalid,
          $sformatf("reset_pre: no record in flight at outbound beat %0d (at beat %0d, tvalid %b)",
                    cut_beat - pre_out_first, out_head - pre_out_first, m_axis_tvalid));
    read_register(FACTOR_COUNT, value);
    check(value != 0, "reset_pre: FACTOR_COUNT is zero before the cut");
    read_register(DRAIN_COUNT, value);
    check(value != 0, "reset_pre: DRAIN_COUNT is zero before the cut");
    write_register(IRQ_STATUS, 32'h7);
    read_register(IRQ_STATUS, irq_before);
    irq_before &= 32'h7;

    // rst_n low; the source and the sink restart with it
    @(negedge clk);
    in_jump_to    = post_in_first;
    sink_rebase   = post_out_first;
    sink_stall_at = -1;
    in_limit      = post_in_end;
    out_limit     = post_out_end;
    irq_must_be   = int'(irq_before != 0);
    @(posedge clk);
    core_reset_n <= 1'b0;
    cut_cycle = cycle;
    @(negedge clk);
    in_jump_to = -1;

    repeat (2) @(posedge lite_clk);
    expect_register(STATUS, 32'h1, 32'h1, "during the core reset");
    expect_register(FACTOR_COUNT, 32'h0, ALL, "during the core reset");
    expect_register(PACKET_ERRORS, 32'h0, ALL, "during the core reset");
    expect_register(FACTOR_ERRORS, 32'h0, ALL, "during the core reset");
    expect_register(FORWARD_COUNT, 32'h0, ALL, "during the core reset");
    expect_register(DRAIN_COUNT, 32'h0, ALL, "during the core reset");
    expect_irq_status(irq_before[2:0], "during the core reset");
    expect_register(IRQ_ENABLE, 32'h7, 32'hF, "during the core reset");
    expect_register(SCRATCH, scratch_value, ALL, "during the core reset");
    expect_register(STATUS, 32'h1, 32'h1, "late in the core reset");

    // rst_n high with the drain of reset_post offered
    @(posedge clk);
    core_reset_n <= 1'b1;
    @(posedge clk);
    check(s_axis_tvalid && s_axis_tready && s_axis_tdata[31:28] == 4'h3,
          $sformatf("reset_post: drain not taken in the first cycle after rst_n rose (tvalid %b tready %b control %h)",
                    s_axis_tvalid, s_axis_tready, s_axis_tdata[31:0]));
    $display("feu_kf256_tb: rst_n was low for %0d cycles", cycle - cut_cycle - 1);
    @(negedge clk);
    sink_rebase = -1;
    repeat (4) @(posedge lite_clk);
    expect_register(STATUS, 32'h0, 32'h1, "after the core reset");
    expect_irq_status(irq_before[2:0], "after the core reset");
    irq_must_be = -1;

    wait_traffic("reset_post", 1'b1);
    settle();
    check_counters("reset_post", post_counts[0], post_counts[1], post_counts[2], post_counts[3]);
    check_idle("reset_post");
    pending = irq_before[2:0] | {post_counts[2] != 0, post_counts[1] != 0, post_counts[3] != 0};
    expect_irq_status(pending, "reset_post");
    check(irq === |pending, $sformatf("reset_post: irq is %b with IRQ_STATUS %b", irq, pending));
    expect_register(SCRATCH, scratch_value, ALL, "reset_post");
  endtask

  // Lite reset alone in mid-traffic of a case, held across its drain, with a read response
  // pending when it falls
  task automatic run_reset_lite(input string name);
    logic [31:0] value;
    longint      start, cut_edge, release_edge;
    int          target;
    logic [31:0] written;
    load_case(name);
    in_limit      = in_fill;
    out_limit     = out_fill;
    scratch_value = 32'h0123_4567;
    start_up();
    write_register(IRQ_ENABLE, 32'h7);
    write_register(SCRATCH, 32'h89AB_CDEF);
    expect_register(IRQ_ENABLE, 32'h7, ALL, "before the lite reset");

    target = case_out_first + (case_out_end - case_out_first) / 3;
    start  = cycle;
    while (out_head < target && cycle - start < 100 * period_cycles + 20000) @(posedge clk);
    check(out_head >= target && out_head < case_out_end,
          $sformatf("%s: traffic did not reach outbound beat %0d", name, target - case_out_first));

    // A read whose response waits
    @(posedge lite_clk);
    master_arvalid <= 1'b1;
    master_araddr  <= FACTOR_COUNT;
    master_rready  <= 1'b0;
    start = cycle;
    do @(posedge lite_clk); while (!s_axil_arready && cycle - start < 200);
    master_arvalid <= 1'b0;
    start = cycle;
    do @(posedge lite_clk); while (!s_axil_rvalid && cycle - start < 200);
    check(s_axil_rvalid === 1'b1, "no read response to leave pending before the lite reset");

    // lite_rst_n low, a new write and read held through it
    @(posedge lite_clk);
    lite_reset_n <= 1'b0;
    cut_edge   = lite_edge;
    written    = 32'hFEED_0042;
    present_held_access(SCRATCH, written, SCRATCH);
    irq_must_be = 0;
    repeat (2) @(posedge lite_clk);
    check(s_axil_rvalid === 1'b0 && s_axil_bvalid === 1'b0,
          $sformatf("lite reset: rvalid %b bvalid %b after the first edge with lite_rst_n low",
                    s_axil_rvalid, s_axil_bvalid));

    // Held until the drain of the case is out, so the drain counter changes under the reset
    start = cycle;
    while ((in_head < in_limit || out_head < out_limit) && cycle - start < 200 * period_cycles + 40000)
      @(posedge clk);
    check(in_head == in_limit && out_head == out_limit,
          $sformatf("%s: traffic stopped under the lite reset (inbound %0d of %0d, outbound %0d of %0d)",
                    name, in_head, in_limit, out_head, out_limit));
    repeat (64) @(posedge lite_clk);
    $display("feu_kf256_tb: lite_rst_n low for %0d lite cycles, to outbound beat %0d", lite_edge - cut_edge,
             out_head - case_out_first);

    @(posedge lite_clk);
    lite_reset_n <= 1'b1;
    release_edge = lite_edge;
    finish_held_access(release_edge, written, 32'h0, "first lite cycle after lite_rst_n rose");
    irq_must_be = -1;
    scratch_value = written;
    expect_register(SCRATCH, written, ALL, "after the lite reset");
    expect_register(IRQ_ENABLE, 32'h0, 32'hF, "after the lite reset");
    expect_register(IRQ_STATUS, 32'h0, 32'hF, "after the lite reset");
    repeat (32) @(posedge lite_clk);
    expect_register(IRQ_STATUS, 32'h0, 32'hF, "late after the lite reset");
    check(irq === 1'b0, "irq high after the lite reset");
    settle();
    check_counters(name, case_counts[0], case_counts[1], case_counts[2], case_counts[3]);
    check_idle(name);
    write_register(IRQ_ENABLE, 32'hF);
    repeat (4) @(posedge lite_clk);
    check(irq === 1'b0, "irq high with nothing in IRQ_STATUS after the lite reset");
  endtask

  // Register port
  int packets_sent = 0;
  int factor_errors_sent = 0;
  int drains_sent = 0;
  int factors_sent = 0;

  task automatic expect_counts(input string label);
    check_counters(label, factors_sent, packets_sent, factor_errors_sent, drains_sent);
  endtask

  task automatic send_and_wait(input string label);
    release_beats();
    wait_traffic(label, 1'b0);
    repeat (3 * period_cycles + 100) @(posedge clk);
  endtask

  task automatic axil_map();
    logic [31:0] capability, value;
    logic [31:0] expected;
    logic [31:0] strobe_bits;
    logic [11:0] unmapped [6];

    read_register(CAPABILITY, capability);
    write_full(CAPABILITY, ~capability, 4'hF, TOGETHER, OKAY);
    expect_register(CAPABILITY, capability, ALL, "CAPABILITY after a write");
    write_full(STATUS, ALL, 4'hF, ADDRESS_FIRST, OKAY);
    check_idle("STATUS after a write");
    write_full(DRAIN_COUNT, 32'h0, 4'hF, DATA_FIRST, OKAY);
    write_full(FACTOR_COUNT, ALL, 4'hF, TOGETHER, OKAY);
    write_full(FORWARD_COUNT, ALL, 4'hF, TOGETHER, OKAY);
    expect_counts("counters after writes");
    expect_register(FORWARD_COUNT, 32'h0, ALL, "counters after writes");

    // SCRATCH byte strobes, and address bits [1:0] ignored
    write_register(SCRATCH, ALL);
    expected = ALL;
    for (int pattern = 0; pattern < 16; pattern++) begin
      value = 32'h1111_1111 * 32'(pattern) ^ 32'hA5C3_0F69;
      write_full(SCRATCH | 12'(pattern % 4), value, 4'(pattern), TOGETHER, OKAY);
      for (int b = 0; b < 4; b++) if (pattern[b]) expected[8*b +: 8] = value[8*b +: 8];
      expect_register(SCRATCH | 12'(3 - pattern % 4), expected, ALL, $sformatf("SCRATCH after wstrb %b", 4'(pattern)));
    end

    // Unmapped addresses
    unmapped = '{12'h028, 12'h02C, 12'h030, 12'h100, 12'h7FC, 12'hFFC};
    foreach (unmapped[i]) begin
      read_full(unmapped[i], value, SLVERR);
      check(value === 32'h0, $sformatf("read of unmapped %03h returns %h", unmapped[i], value));
      write_full(unmapped[i], ALL, 4'hF, i % 3, SLVERR);
    end
    expect_register(SCRATCH, expected, ALL, "SCRATCH after unmapped writes");
    expect_register(IRQ_ENABLE, 32'h0, 32'hF, "IRQ_ENABLE after unmapped writes");
    scratch_value = expected;
  endtask

  task automatic axil_orders();
    logic [1:0]  write_response, read_response;
    logic [31:0] read_data, old_value, value;
    longint      write_edge, read_edge;
    int          met;

    // Every order with random waits on B and R
    lite_delay_max = 5;
    lite_split_max = 3;
    for (int k = 0; k < 18; k++) begin
      value = seed_state(k, 77);
      write_full(SCRATCH, value, 4'hF, k % 3, OKAY);
      expect_register(SCRATCH, value, ALL, $sformatf("SCRATCH after write order %0d", k % 3));
    end

    // A write and a read of another register in progress together
    for (int k = 0; k < 3; k++) begin
      value = seed_state(k, 78);
      lite_transfer(1'b1, SCRATCH, value, 4'hF, k, 1'b1, CAPABILITY, 1'b0, write_response,
                    read_data, read_response, write_edge, read_edge);
      check(write_response === OKAY && read_response === OKAY && read_data[31:24] == VERSION,
            $sformatf("write of SCRATCH beside a read of CAPABILITY: bresp %b rresp %b data %h",
                      write_response, read_response, read_data));
      expect_register(SCRATCH, value, ALL, "SCRATCH after a write beside a read");
    end

    // A read accepted with the last part of a write to the same register sees the old value
    lite_delay_max = 0;
    lite_split_max = 0;
    met = 0;
    for (int k = 0; k < 6; k++) begin
      read_register(SCRATCH, old_value);
      value = seed_state(k, 79);
      lite_transfer(1'b1, SCRATCH, value, 4'hF, k % 3, 1'b1, SCRATCH, 1'b0, write_response,
                    read_data, read_response, write_edge, read_edge);
      if (read_edge == write_edge) begin
        met++;
        check(read_data === old_value,
              $sformatf("read meeting a write of SCRATCH (order %0d) returns %h, expected the old %h",
                        k % 3, read_data, old_value));
      end
      expect_register(SCRATCH, value, ALL, "SCRATCH after a write met by a read");
      scratch_value = value;
    end
    check(met > 0, "no read was accepted at the edge of the last part of a write");
    lite_delay_max = 3;
    lite_split_max = 2;
  endtask

  // A second request waits behind an unanswered one
  task automatic axil_overlap();
    logic [31:0] first, second, capability;
    longint      start;
    int          held, addresses, data, responses;
    read_register(CAPABILITY, capability);

    // Reads: the next address stays up while the response waits
    @(posedge lite_clk);
    master_arvalid <= 1'b1;
    master_araddr  <= CAPABILITY;
    master_rready  <= 1'b0;
    start = lite_edge;
    do @(posedge lite_clk); while (!s_axil_arready && lite_edge - start < LITE_TIMEOUT);
    master_araddr <= SCRATCH;
    held = 0;
    while (held < 6 && lite_edge - start < LITE_TIMEOUT) begin
      @(posedge lite_clk);
      if (s_axil_rvalid) held++;
    end
    master_rready <= 1'b1;
    do @(posedge lite_clk); while (!(s_axil_rvalid && s_axil_rready) && lite_edge - start < LITE_TIMEOUT);
    first = s_axil_rdata;
    master_rready <= 1'b0;
    if (s_axil_arready) master_arvalid <= 1'b0;
    else begin
      do @(posedge lite_clk); while (!s_axil_arready && lite_edge - start < LITE_TIMEOUT);
      master_arvalid <= 1'b0;
    end
    do @(posedge lite_clk); while (!s_axil_rvalid && lite_edge - start < LITE_TIMEOUT);
    master_rready <= 1'b1;
    do @(posedge lite_clk); while (!(s_axil_rvalid && s_axil_rready) && lite_edge - start < LITE_TIMEOUT);
    second = s_axil_rdata;
    master_rready <= 1'b0;
    check(lite_edge - start < LITE_TIMEOUT, "overlapping reads did not finish");
    check(first === capability && second === scratch_value,
          $sformatf("overlapping reads returned %h and %h, expected %h and %h", first, second,
                    capability, scratch_value));

    // Writes: the second write's parts go up as soon as the first's are taken, and bready waits
    @(posedge lite_clk);
    master_awvalid <= 1'b1;
    master_awaddr  <= SCRATCH;
    master_wvalid  <= 1'b1;
    master_wdata   <= 32'h1357_9BDF;
    master_wstrb   <= 4'hF;
    master_bready  <= 1'b0;
    start     = lite_edge;
    addresses = 0;
    data      = 0;
    responses = 0;
    held      = 0;
    while (responses < 2 && lite_edge - start < LITE_TIMEOUT) begin
      @(posedge lite_clk);
      if (s_axil_awvalid && s_axil_awready) begin
        addresses++;
        if (addresses == 2) master_awvalid <= 1'b0;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data++;
        if (data == 1) master_wdata <= 32'h2468_ACE0;
        else master_wvalid <= 1'b0;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        responses++;
        check(s_axil_bresp === OKAY, $sformatf("write %0d of two: bresp %b", responses, s_axil_bresp));
      end else if (s_axil_bvalid) begin
        held++;
        if (held >= 6) master_bready <= 1'b1;
      end
    end
    master_bready <= 1'b0;
    check(responses == 2 && addresses == 2 && data == 2,
          $sformatf("overlapping writes: %0d addresses, %0d data, %0d responses", addresses, data, responses));
    scratch_value = 32'h2468_ACE0;
    expect_register(SCRATCH, scratch_value, ALL, "SCRATCH after two overlapping writes");
  endtask

  // Interrupt bits, enables, W1C and wstrb on the interrupt registers
  task automatic axil_interrupts();
    longint start;

    // Drain done with the enable clear: bit set, irq stays low
    expect_irq_status(3'h1, "after the start-up drain");
    expect_register(IRQ_ENABLE, 32'h0, 32'hF, "after the start-up drain");
    check(irq === 1'b0, "irq high with IRQ_ENABLE clear");
    write_full(IRQ_ENABLE, 32'h7, 4'h0, TOGETHER, OKAY);
    expect_register(IRQ_ENABLE, 32'h0, 32'hF, "IRQ_ENABLE after wstrb 0000");
    repeat (4) @(posedge lite_clk);
    check(irq === 1'b0, "irq high after a write to IRQ_ENABLE without strobes");
    write_full(IRQ_ENABLE, 32'h1, 4'h1, ADDRESS_FIRST, OKAY);
    expect_register(IRQ_ENABLE, 32'h1, 32'hF, "IRQ_ENABLE after wstrb 0001");
    expect_irq(1'b1, 4, "drain done enabled");

    // W1C needs its strobe and a one
    write_full(IRQ_STATUS, 32'h7, 4'hE, DATA_FIRST, OKAY);
    write_full(IRQ_STATUS, 32'h0, 4'hF, TOGETHER, OKAY);
    expect_irq_status(3'h1, "IRQ_STATUS after writes that clear nothing");
    check(irq === 1'b1, "irq low after writes to IRQ_STATUS that clear nothing");
    write_full(IRQ_STATUS, 32'h1, 4'h1, TOGETHER, OKAY);
    expect_irq(1'b0, 4, "drain done cleared");
    expect_irq_status(3'h0, "after W1C");

    // Drain with the enable set: busy and draining while the sink holds it, irq when it ends
    push_drain();
    expect_zero_drain();
    drains_sent++;
    @(negedge clk);
    sink_hold = 1'b1;
    release_beats();
    start = cycle;
    while (!m_axis_tvalid && cycle - start < 4000) @(posedge clk);
    repeat (32) @(posedge clk);
    expect_register(STATUS, 32'h6, 32'h7, "drain held by the sink");
    check(irq === 1'b0, "irq high before the drain finished");
    @(negedge clk);
    sink_hold          = 1'b0;
    sink_ready_percent = 60;
    // Low at least until the record of the last pose starts
    start = cycle;
    while (out_head < out_limit - 4 && cycle - start < 8000) begin
      @(posedge lite_clk);
      if (irq !== 1'b0) begin
        fail($sformatf("irq high with the drain at outbound beat %0d of %0d", out_head, out_limit));
        break;
      end
    end
    wait_traffic("drain with irq", 1'b0);
    expect_irq(1'b1, 64, "drain finished with the enable set");
    write_register(IRQ_STATUS, 32'h1);
    expect_irq(1'b0, 4, "drain done cleared again");

    // Drain with the enable clear: irq stays off
    write_register(IRQ_ENABLE, 32'h0);
    irq_must_be = 0;
    push_drain();
    expect_zero_drain();
    drains_sent++;
    send_and_wait("drain without irq");
    expect_irq_status(3'h1, "drain done with the enable clear");
    irq_must_be = -1;
    write_register(IRQ_STATUS, 32'h1);

    // Malformed packets, then a drain to show the parser found its way back
    write_register(IRQ_ENABLE, 32'h2);
    push_in(make_beat(1'b1, 32'h0000_0BAD, {7{32'hDEAD_BEEF}}));
    push_in(make_beat(1'b0, 32'h2000_0041, 224'h0));
    push_in(make_beat(1'b1, 32'h4000_0001, 224'h0));
    push_in(make_beat(1'b0, 32'h1000_0005, {192'h0, ONE}));
    push_in(make_beat(1'b1, 32'h4000_0001, 224'h0));
    push_in(make_beat(1'b0, 32'h2000_0081, 224'h0));
    push_in(make_beat(1'b0, 32'h4000_0001, 224'h0));
    push_in(make_beat(1'b0, 32'h4000_0001, 224'h0));
    push_in(make_beat(1'b1, 32'h4000_0003, 224'h0));
    push_in(make_beat(1'b0, 32'h3000_0000, 224'h0));
    push_in(make_beat(1'b1, 32'h4000_0001, 224'h0));
    packets_sent += 5;
    push_drain();
    expect_zero_drain();
    drains_sent++;
    send_and_wait("malformed packets");
    expect_counts("malformed packets");
    expect_irq_status(3'h3, "malformed packets");
    expect_irq(1'b1, 4, "packet error enabled");
    write_register(IRQ_STATUS, 32'h3);
    expect_irq(1'b0, 4, "packet error cleared");

    // Factors on equal and on unloaded poses
    write_register(IRQ_ENABLE, 32'h4);
    push_factor(3, 3, 12'h033);
    push_factor(1, 2, 12'h012);
    factor_errors_sent += 2;
    send_and_wait("factor errors");
    expect_counts("factor errors");
    expect_irq_status(3'h4, "factor errors");
    expect_irq(1'b1, 4, "factor error enabled");
    write_full(IRQ_STATUS, 32'h4, 4'h1, ADDRESS_FIRST, OKAY);
    expect_irq(1'b0, 4, "factor error cleared");
    write_register(IRQ_ENABLE, 32'h0);
  endtask

  // W1C of the packet-error bit swept across the edge at which a malformed packet sets it: the
  // write goes out at a fixed time and the packet is released one core cycle later each time.
  // A read taken with each write shows the bit before the write; a set at the edge of the clear
  // must win.
  task automatic axil_clear_meets_set();
    logic [1:0]  write_response, read_response;
    logic [31:0] at_write, later;
    longint      write_edge, read_edge;
    int          set_before, set_after, same_edge;
    set_before = 0;
    set_after  = 0;
    same_edge  = 0;
    write_register(IRQ_ENABLE, 32'h2);
    for (int offset = 0; offset < 40; offset++) begin
      push_in(make_beat(1'b1, 32'h0000_0BAD, 224'h0));
      packets_sent++;
      @(negedge clk);
      fork
        begin
          repeat (offset) @(negedge clk);
          in_limit = in_fill;
        end
        begin
          repeat (10) @(posedge lite_clk);
          lite_transfer(1'b1, IRQ_STATUS, 32'h2, 4'hF, TOGETHER, 1'b1, IRQ_STATUS, 1'b0,
                        write_response, at_write, read_response, write_edge, read_edge);
        end
      join
      wait_traffic("W1C sweep", 1'b0);
      repeat (40) @(posedge lite_clk);
      read_register(IRQ_STATUS, later);
      if (read_edge == write_edge) begin
        same_edge++;
        check(at_write[1] != later[1],
              $sformatf("W1C with the packet released %0d cycles into the step: IRQ_STATUS[1] was %b at the write and is %b after it",
                        offset, at_write[1], later[1]));
        check(irq === later[1], $sformatf("irq is %b with IRQ_STATUS[1] %b", irq, later[1]));
        if (at_write[1]) set_before++;
        else set_after++;
      end
      if (later[1]) begin
        write_register(IRQ_STATUS, 32'h2);
        expect_register(IRQ_STATUS, 32'h0, 32'h2, "W1C sweep reset");
      end
    end
    $display("feu_kf256_tb: W1C sweep: bit set before the clear %0d times, at or after it %0d times",
             set_before, set_after);
    check(same_edge > 0 && set_before > 0 && set_after > 0,
          "W1C sweep did not cross the edge at which the packet error sets IRQ_STATUS[1]");
    expect_counts("after the W1C sweep");
    write_register(IRQ_ENABLE, 32'h0);
    write_register(IRQ_STATUS, 32'h7);
  endtask

  // Pose fence: a pose packet behind factors that have not read their poses waits, with STATUS[3]
  task automatic axil_fence();
    logic [31:0] status;
    longint      start;
    int          fence_beat;
    @(negedge clk);
    sink_hold          = 1'b1;
    sink_ready_percent = 100;
    push_pose(0);
    push_pose(1);
    for (int t = 1; t <= 24; t++) begin
      push_factor(0, 1, TAG_BITS'(12'hF00 + t));
      expect_zero_factor_record(0, 1, TAG_BITS'(12'hF00 + t));
    end
    factors_sent += 24;
    fence_beat = in_fill;
    push_pose(0);
    release_beats();
    start = cycle;
    while (!(in_head == fence_beat && in_stalled > 64'(4 * period_cycles)) && in_head <= fence_beat &&
           cycle - start < 64 * period_cycles)
      @(posedge clk);
    check(in_head == fence_beat && in_stalled > 64'(4 * period_cycles),
          $sformatf("fence: the pose behind 24 factors held by the sink was not held (inbound beat %0d, fence at %0d)",
                    in_head, fence_beat));
    read_register(STATUS, status);
    check(status[3] && status[1] && !status[2] && status[14:8] >= 7'd1 && status[14:8] <= 7'd24,
          $sformatf("fence: STATUS %h with a pose held behind stored factors", status));
    $display("feu_kf256_tb: fence: STATUS %h", status);
    @(negedge clk);
    sink_hold = 1'b0;
    push_factor(1, 0, 12'hF99);
    expect_zero_factor_record(1, 0, 12'hF99);
    factors_sent++;
    push_drain();
    expect_zero_drain();
    drains_sent++;
    send_and_wait("fence");
    expect_counts("after the fence");
    check_idle("after the fence");
  endtask

  task automatic run_axil();
    push_drain();
    expect_zero_drain();
    drains_sent   = 1;
    in_limit      = in_fill;
    out_limit     = out_fill;
    scratch_value = seed_state(seed, 5);
    start_up();
    wait_traffic("start-up drain", 1'b0);
    repeat (100) @(posedge clk);
    expect_counts("start-up drain");
    check_idle("start-up drain");
    expect_register(SCRATCH, scratch_value, ALL, "start-up");
    axil_interrupts();
    axil_map();
    axil_orders();
    axil_overlap();
    axil_clear_meets_set();
    axil_fence();
    expect_register(IRQ_STATUS, 32'h1, 32'h1, "end");
  endtask

  // Core reset alone between two phases of a run, with both streams idle
  task automatic pulse_core_reset(input string label);
    @(posedge clk);
    core_reset_n <= 1'b0;
    repeat (4) @(posedge clk);
    core_reset_n  <= 1'b1;
    release_cycle = cycle;
    repeat (2) @(posedge lite_clk);
    check_counters({label, ", after rst_n"}, 0, 0, 0, 0);
    check_idle({label, ", after rst_n"});
  endtask

  // The edges case, with every factor header held back to a set point of its own period. The
  // points step one cycle at a time from twelve cycles before the period boundary to three after
  // it, where the front end takes the head factor and reads an older factor's information
  // matrix, so that inbound beats meet those reads and wait in the skid buffer.
  task automatic edges_case();
    int headers [$];
    int offset;
    load_case("edges");
    for (int i = case_in_first; i < case_in_end; i++)
      if (in_beats[i][31:28] == 4'h2) headers.push_back(i);
    if (headers.size() == 0) begin
      fail("edges: the case has no factor");
      return;
    end
    in_limit  = headers[0];
    out_limit = out_fill;
    start_up();
    foreach (headers[k]) begin
      offset = k % 16 - 12;
      in_not_before[headers[k]] = release_cycle + 64'(k + 2) * 64'(period_cycles) + 64'(offset);
    end
    release_beats();
    wait_traffic("edges", 1'b0);
    settle();
    check_case_end("edges", 32'h0);
  endtask

  // Loaded-pose flags after rst_n: pose 0 alone is loaded, so a factor on any other pose and
  // pose 0 is dropped. Pose 15 then works once loaded while its aliases 79, 143 and 207 are still
  // dropped, and a second reset clears 15 and 207 again.
  task automatic edges_pose_flags();
    pulse_core_reset("loaded-pose flags");
    push_pose(0);
    for (int p = 1; p < KEYFRAMES; p++) push_factor(p, 0, TAG_BITS'(12'h100 + p));
    push_pose(15);
    push_factor(15, 0, 12'hA00);
    expect_zero_factor_record(15, 0, 12'hA00);
    push_factor(0, 15, 12'hA01);
    expect_zero_factor_record(0, 15, 12'hA01);
    push_factor(16, 15, 12'hA02);
    for (int quarter = 1; quarter < 4; quarter++) push_factor(15 + 64 * quarter, 15, TAG_BITS'(12'hA02 + quarter));
    push_pose(207);
    push_factor(207, 15, 12'hA06);
    expect_zero_factor_record(207, 15, 12'hA06);
    push_factor(15, 207, 12'hA07);
    expect_zero_factor_record(15, 207, 12'hA07);
    send_and_wait("loaded-pose flags");
    check_counters("loaded-pose flags", 4, 0, KEYFRAMES + 3, 0);
    check_idle("loaded-pose flags");

    pulse_core_reset("loaded-pose flags, second reset");
    push_pose(1);
    push_factor(0, 1, 12'hA10);
    push_factor(15, 1, 12'hA11);
    push_factor(207, 1, 12'hA12);
    push_pose(15);
    push_factor(15, 1, 12'hA13);
    expect_zero_factor_record(15, 1, 12'hA13);
    push_factor(79, 1, 12'hA14);
    push_drain();
    expect_zero_drain();
    send_and_wait("loaded-pose flags, second reset");
    check_counters("loaded-pose flags, second reset", 1, 0, 4, 1);
    check_idle("loaded-pose flags, second reset");
    check(factors_behind_pose > 0, "loaded-pose flags: no factor was offered right behind its pose packet");
  endtask

  // Every pose loaded from 255 down to 0 after rst_n, then one factor on each pair p and p + 128.
  // In this order the highest ID of each bank of loaded flags is set first and must hold while its
  // bank takes the later sets. The workload loads upward and checks the other end of each bank.
  task automatic edges_descending_loads();
    pulse_core_reset("descending loads");
    for (int p = KEYFRAMES - 1; p >= 0; p--) push_pose(p);
    for (int p = 0; p < KEYFRAMES / 2; p++) begin
      push_factor(p, p + KEYFRAMES / 2, TAG_BITS'(12'hC00 + p));
      expect_zero_factor_record(p, p + KEYFRAMES / 2, TAG_BITS'(12'hC00 + p));
    end
    send_and_wait("descending loads");
    check_counters("descending loads", KEYFRAMES / 2, 0, 0, 0);
    check_idle("descending loads");
  endtask

  // A drain ahead of 66 factors, with the sink held: the drain stops the pipeline before any
  // slot behind it is freed, so the port takes the 64 factors that fill the buffer and then at
  // most the two beats of its skid buffer, and keeps tready low from there.
  task automatic edges_full_buffer();
    int          first_beat;
    int          accepted;
    logic [31:0] status;
    longint      start;
    pulse_core_reset("full factor buffer");
    push_pose(0);
    push_pose(1);
    push_drain();
    expect_zero_drain();
    first_beat = in_fill;
    for (int t = 0; t < 66; t++) begin
      push_factor(0, 1, TAG_BITS'(12'h400 + t));
      expect_zero_factor_record(0, 1, TAG_BITS'(12'h400 + t));
    end
    push_drain();
    expect_zero_drain();
    @(negedge clk);
    sink_hold = 1'b1;
    release_beats();

    start = cycle;
    while (in_stalled < 64'(4 * period_cycles) && in_head < in_limit && cycle - start < 100 * period_cycles)
      @(posedge clk);
    accepted = in_head - first_beat;
    read_register(STATUS, status);
    $display("feu_kf256_tb: full factor buffer: %0d factor beats taken, STATUS %h", accepted, status);
    check(accepted >= 256 && accepted <= 258,
          $sformatf("full factor buffer: %0d factor beats taken behind the held drain, expected 256 to 258",
                    accepted));
    check(status[14:8] == 7'd64 && status[2] && status[1],
          $sformatf("full factor buffer: STATUS %h, expected 64 stored factors and a drain in progress", status));
    repeat (2 * period_cycles) @(posedge clk);
    check(in_head - first_beat == accepted && s_axis_tvalid && !s_axis_tready,
          $sformatf("full factor buffer: the port took %0d more beats with the buffer full (tready %b)",
                    in_head - first_beat - accepted, s_axis_tready));

    @(negedge clk);
    sink_hold = 1'b0;
    wait_traffic("full factor buffer", 1'b0);
    settle();
    check_counters("full factor buffer", 66, 0, 0, 2);
    check_idle("full factor buffer");
  endtask

  task automatic run_edges();
    edges_case();
    edges_pose_flags();
    edges_descending_loads();
    edges_full_buffer();
    expect_irq_status(3'h0, "edges, end", 3'h0);
  endtask

  // Factor buffer full
  // The run loads one block of poses 0 and 1, more factors on them than the buffer holds, and a
  // drain. The sink is held for most of the run, which stops the pipeline and keeps the buffer
  // full. After a core reset the block starts again from its first beat, held on the port
  // through the reset, so every refill repeats to the cycle and the sweeps can place a core
  // reset, a W1C or a lite reset release at a known distance from the edge that sets
  // IRQ_STATUS[3].
  // The factors after the first FILL_LEAD wait FILL_HOLD periods after each core reset. The lead
  // factors stop the pipeline against the held sink by then, and a slot freed after the buffer
  // had filled would set the bit a second time.
  localparam int FILL_FACTORS = 80;
  localparam int FILL_LEAD    = 8;
  localparam int FILL_HOLD    = 6;

  int     fill_in_first;
  int     fill_in_rest;
  int     fill_in_end;
  int     fill_out_first;
  int     fill_out_end;
  longint fill_start_edge  = 0;
  longint fill_start_cycle = 0;
  longint fill_set_edge = -1;

  // First rise of irq
  longint irq_rise_edge  = -1;
  longint irq_rise_cycle = -1;

  always @(posedge lite_clk) begin : irq_rise_watch
    if (irq === 1'b1 && irq_rise_edge < 0) begin
      irq_rise_edge  = lite_edge;
      irq_rise_cycle = cycle;
    end
  end

  task automatic wait_full(input string label);
    logic [31:0] status;
    longint      start;
    start = cycle;
    while (!(in_stalled > 64'(4 * period_cycles) && in_stalled < cycle - fill_start_cycle) &&
           cycle - start < 100 * period_cycles)
      @(posedge clk);
    read_register(STATUS, status);
    check(status[14:8] == 7'd64 && !status[0],
          $sformatf("buffer_full: %s: STATUS %h, expected a full factor buffer", label, status));
  endtask

  // Core reset from core edge low_edge, the block restarted
  task automatic fill_reset(input longint low_edge);
    @(negedge clk);
    while (cycle < low_edge - 1) @(negedge clk);
    check(cycle == low_edge - 1,
          $sformatf("buffer_full: core reset wanted at edge %0d, too late at %0d", low_edge, cycle + 1));
    in_jump_to  = fill_in_first;
    sink_rebase = fill_out_first;
    @(posedge clk);
    core_reset_n <= 1'b0;
    @(negedge clk);
    in_jump_to = -1;
  endtask

  task automatic fill_release();
    repeat (4) @(posedge clk);
    @(posedge lite_clk);
    core_reset_n     <= 1'b1;
    fill_start_edge  = lite_edge;
    fill_start_cycle = cycle;
    in_not_before[fill_in_rest] = fill_start_cycle + 64'(FILL_HOLD * period_cycles);
  endtask

  task automatic wait_lite_edge(input longint edge_index);
    while (lite_edge < edge_index) @(posedge lite_clk);
  endtask

  // W1C of bit 3 in a core reset
  task automatic fill_clear(input string label);
    write_register(IRQ_STATUS, 32'h8);
    expect_register(IRQ_STATUS, 32'h0, 32'hF, {"buffer_full: ", label, ", cleared in the core reset"});
    irq_rise_edge = -1;
  endtask

  // Sustained full buffer
  task automatic full_hold();
    wait_full("sink held");
    expect_register(IRQ_STATUS, 32'h8, 32'hF, "buffer_full: filled with the enables clear");
    check(irq === 1'b0, "buffer_full: irq high with IRQ_ENABLE clear");
    irq_must_be = 0;
    write_register(IRQ_ENABLE, 32'h7);
    write_full(IRQ_ENABLE, 32'h8, 4'hE, TOGETHER, OKAY);
    expect_register(IRQ_ENABLE, 32'h7, ALL, "buffer_full: IRQ_ENABLE after wstrb 1110");
    repeat (8) @(posedge lite_clk);
    irq_must_be = -1;
    write_full(IRQ_ENABLE, 32'h8, 4'h1, DATA_FIRST, OKAY);
    expect_irq(1'b1, 4, "buffer_full: IRQ_ENABLE[3] set");
    expect_register(IRQ_ENABLE, 32'h8, ALL, "buffer_full: IRQ_ENABLE after wstrb 0001");

    irq_must_be = 1;
    write_full(IRQ_STATUS, 32'hF, 4'hE, ADDRESS_FIRST, OKAY);
    write_full(IRQ_STATUS, 32'hFFFF_FFF7, 4'hF, TOGETHER, OKAY);
    write_full(IRQ_STATUS, 32'h8, 4'h0, DATA_FIRST, OKAY);
    expect_register(IRQ_STATUS, 32'h8, 32'hF, "buffer_full: after writes that clear nothing");
    irq_must_be = -1;

    write_register(IRQ_ENABLE, 32'h7);
    expect_irq(1'b0, 4, "buffer_full: IRQ_ENABLE[3] cleared");
    write_register(IRQ_ENABLE, 32'hF);
    expect_irq(1'b1, 4, "buffer_full: IRQ_ENABLE set");
  endtask

  // W1C under a full buffer, drain and refill
  task automatic full_clear_and_refill();
    logic [31:0] status;
    longint      start;
    write_full(IRQ_STATUS, 32'h8, 4'h1, TOGETHER, OKAY);
    expect_irq(1'b0, 4, "buffer_full: W1C with the buffer full");
    irq_must_be = 0;
    for (int k = 0; k < 4; k++) begin
      repeat (period_cycles / 2) @(posedge lite_clk);
      read_register(STATUS, status);
      check(status[14:8] == 7'd64,
            $sformatf("buffer_full: STATUS %h after the W1C, expected the buffer still full", status));
      expect_register(IRQ_STATUS, 32'h0, 32'hF, "buffer_full: still full after the W1C");
    end

    // Drain below 64 with the port held
    @(negedge clk);
    in_limit  = in_head + 1;
    sink_hold = 1'b0;
    start = cycle;
    do begin
      repeat (16) @(posedge lite_clk);
      read_register(STATUS, status);
    end while (status[14:8] == 7'd64 && cycle - start < 20 * period_cycles);
    check(status[14:8] < 7'd64, $sformatf("buffer_full: STATUS %h, the buffer did not drain", status));
    $display("feu_kf256_tb: buffer_full: drained to %0d factors with the port held at beat %0d of %0d",
             status[14:8], in_head - fill_in_first, fill_in_end - fill_in_first);
    @(negedge clk);
    sink_hold = 1'b1;
    repeat (16) @(posedge lite_clk);
    expect_register(IRQ_STATUS, 32'h0, 32'hF, "buffer_full: drained below 64");
    irq_must_be = -1;

    @(negedge clk);
    in_limit = fill_in_end;
    expect_irq(1'b1, 400, "buffer_full: filled again after draining");
    wait_full("filled again");
    expect_register(IRQ_STATUS, 32'h8, 32'hF, "buffer_full: filled again after draining");
  endtask

  // Lite reset under a full buffer
  task automatic full_lite_reset();
    logic [31:0] status;
    @(posedge lite_clk);
    lite_reset_n <= 1'b0;
    repeat (2) @(posedge lite_clk);
    irq_must_be = 0;
    repeat (6) @(posedge lite_clk);
    lite_reset_n <= 1'b1;
    repeat (2) @(posedge lite_clk);
    expect_register(IRQ_STATUS, 32'h0, 32'hF, "buffer_full: after a lite reset with the buffer full");
    expect_register(IRQ_ENABLE, 32'h0, 32'hF, "buffer_full: after a lite reset with the buffer full");
    write_register(IRQ_ENABLE, 32'hF);
    repeat (2 * period_cycles) @(posedge lite_clk);
    read_register(STATUS, status);
    check(status[14:8] == 7'd64,
          $sformatf("buffer_full: STATUS %h after the lite reset, expected the buffer still full", status));
    expect_register(IRQ_STATUS, 32'h0, 32'hF, "buffer_full: full since the lite reset");
    irq_must_be = -1;
  endtask

  // Setting edge of a refill
  task automatic full_measure();
    longint measured [2];
    write_register(IRQ_ENABLE, 32'h8);
    fill_reset(cycle + 2);
    expect_register(STATUS, 32'h1, 32'h1, "buffer_full: in the core reset");
    for (int pass = 0; pass < 2; pass++) begin
      if (pass > 0) fill_reset(cycle + 2);
      fill_clear("measure");
      fill_release();
      while (irq_rise_edge < 0 && lite_edge - fill_start_edge < 64'((FILL_HOLD + 4) * period_cycles))
        @(posedge lite_clk);
      measured[pass] = (irq_rise_edge < 0) ? -1 : irq_rise_edge - 1 - fill_start_edge;
      wait_full("refill after a core reset");
    end
    check(measured[0] > 0 && measured[0] == measured[1],
          $sformatf("buffer_full: refills after a core reset set the bit %0d and %0d lite edges after rst_n rose",
                    measured[0], measured[1]));
    if (measured[0] > 0 && measured[0] == measured[1]) fill_set_edge = measured[0];
    $display("feu_kf256_tb: buffer_full: a refill sets IRQ_STATUS[3] %0d lite edges after rst_n rose", measured[0]);
    fill_reset(cycle + 2);
  endtask

  // Core reset swept across the setting edge
  // A full buffer first seen with the core in reset sets nothing, and the reset clears neither
  // bit.
  task automatic full_core_reset_sweep();
    logic [31:0] value;
    longint      set_cycle;
    bit          expected;
    for (int step = -3; step <= 2; step++) begin
      fill_clear("core reset sweep");
      fill_release();
      set_cycle = fill_start_cycle + 2 * fill_set_edge;
      expected  = step >= 0;
      fill_reset(set_cycle + step);
      repeat (4) @(posedge lite_clk);
      irq_must_be = int'(expected);
      read_register(STATUS, value);
      check(value[0] === 1'b1, $sformatf("buffer_full: STATUS %h in the core reset", value));
      read_register(IRQ_STATUS, value);
      check(value[3:0] === {expected, 3'b000},
            $sformatf("buffer_full: rst_n low from %0d core cycles after the setting edge: IRQ_STATUS %h, expected bit 3 %b",
                      step, value, expected));
      expect_register(IRQ_ENABLE, 32'h8, ALL, "buffer_full: in the core reset");
      irq_must_be = -1;
    end
  endtask

  // W1C swept across the setting edge
  // The read taken with each write shows the bit before the write, and a set at the edge of the
  // clear must win.
  task automatic full_clear_sweep();
    logic [1:0]  write_response, read_response;
    logic [31:0] at_write, later;
    longint      write_edge, read_edge, target;
    int          set_before, set_after;
    set_before = 0;
    set_after  = 0;
    for (int step = -3; step <= 3; step++) begin
      fill_clear("W1C sweep");
      fill_release();
      target = fill_start_edge + fill_set_edge + step;
      wait_lite_edge(target - 2);
      lite_transfer(1'b1, IRQ_STATUS, 32'h8, 4'h1, TOGETHER, 1'b1, IRQ_STATUS, 1'b0,
                    write_response, at_write, read_response, write_edge, read_edge);
      check(write_edge == target && read_edge == target,
            $sformatf("buffer_full: W1C sweep: write and read taken at lite edges %0d and %0d, not %0d",
                      write_edge - fill_start_edge, read_edge - fill_start_edge, target - fill_start_edge));
      wait_full("W1C sweep");
      read_register(IRQ_STATUS, later);
      check(at_write[3] != later[3] && later[2:0] == 3'h0,
            $sformatf("buffer_full: W1C %0d lite edges after the setting edge: IRQ_STATUS %h at the write, %h after it",
                      step, at_write, later));
      if (at_write[3]) set_before++;
      else set_after++;
      fill_reset(cycle + 2);
    end
    $display("feu_kf256_tb: buffer_full: W1C sweep: bit set before the clear %0d times, at or after it %0d times",
             set_before, set_after);
    check(set_before > 0 && set_after > 0,
          "buffer_full: W1C sweep did not cross the edge at which the refill sets IRQ_STATUS[3]");
  endtask

  // Lite reset release swept across the setting edge
  // The previous sample follows the buffer through the reset, and the bit is set only if the
  // first edge to see the buffer full is out of reset.
  task automatic full_lite_release_sweep();
    logic [31:0] value;
    longint      first_edge;
    bit          expected;
    for (int step = -2; step <= 2; step++) begin
      @(posedge lite_clk);
      lite_reset_n <= 1'b0;
      fill_release();
      first_edge = fill_start_edge + fill_set_edge + step;
      expected   = step <= 0;
      wait_lite_edge(first_edge - 1);
      lite_reset_n <= 1'b1;
      wait_full("lite release sweep");
      read_register(IRQ_STATUS, value);
      check(value[3:0] === {expected, 3'b000},
            $sformatf("buffer_full: lite_rst_n high from %0d lite edges after the setting edge: IRQ_STATUS %h, expected bit 3 %b",
                      step, value, expected));
      fill_reset(cycle + 2);
    end
  endtask

  task automatic run_buffer_full();
    fill_in_first  = in_fill;
    fill_out_first = out_fill;
    push_pose(0);
    push_pose(1);
    for (int t = 0; t < FILL_FACTORS; t++) begin
      if (t == FILL_LEAD) fill_in_rest = in_fill;
      push_factor(0, 1, TAG_BITS'(12'h800 + t));
      expect_zero_factor_record(0, 1, TAG_BITS'(12'h800 + t));
    end
    push_drain();
    expect_zero_drain();
    fill_in_end  = in_fill;
    fill_out_end = out_fill;

    sink_hold = 1'b1;
    in_limit  = fill_in_end;
    out_limit = fill_out_end;
    start_up();
    full_hold();
    full_clear_and_refill();
    full_lite_reset();
    full_measure();
    if (fill_set_edge > 0) begin
      full_core_reset_sweep();
      full_clear_sweep();
      full_lite_release_sweep();
    end

    // Last refill and drain
    write_register(IRQ_ENABLE, 32'hF);
    fill_clear("drain");
    fill_release();
    wait_full("last refill");
    expect_irq(1'b1, 4, "buffer_full: last refill");
    @(negedge clk);
    sink_hold = 1'b0;
    wait_traffic("buffer_full", 1'b1);
    settle();
    check_counters("buffer_full", FILL_FACTORS, 0, 0, 1);
    check_idle("buffer_full");
    expect_register(IRQ_STATUS, 32'h9, 32'hF, "buffer_full: drained");
    check(irq === 1'b1, "buffer_full: irq low after the drain with IRQ_STATUS[3] set and enabled");
    write_register(IRQ_STATUS, 32'h9);
    expect_irq(1'b0, 4, "buffer_full: W1C after the drain");
    irq_must_be = 0;
    repeat (64) @(posedge lite_clk);
    expect_register(IRQ_STATUS, 32'h0, 32'hF, "buffer_full: empty");
    irq_must_be = -1;
  endtask

  // Test selection
  string test_name = "workload";
  string case_name = "";
  int    seed      = 1;

  function automatic string pick_case(input string fallback);
    return (case_name.len() > 0) ? case_name : fallback;
  endfunction

  initial begin : main
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("vectors=%s", vector_root));
    in_random     = seed_state(seed, 1);
    out_random    = seed_state(seed, 2);
    lite_random   = seed_state(seed, 3);
    scratch_value = seed_state(seed, 4);
    $display("feu_kf256_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":      run_workload(pick_case("workload"));
      "odometry":      run_case(pick_case("odometry"), 70, 0);
      "small_angle":   run_case(pick_case("small_angle"), 100, 20);
      "specials":      run_case(pick_case("specials"), 80, 0);
      "malformed":     run_case(pick_case("malformed"), 100, 30);
      "drain_barrier": run_case(pick_case("drain_barrier"), 60, 0);
      "full":          run_full(pick_case("full"));
      "backpressure":  run_case(pick_case("workload"), 50, 50);
      "reset_core":    run_reset_core();
      "reset_lite":    run_reset_lite(pick_case("workload"));
      "axil":          run_axil();
      "edges":         run_edges();
      "buffer_full":   run_buffer_full();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    $display("feu_kf256_tb: IRQ_STATUS[3] from the buffer watch: checked %0d times, left open %0d times (buffer bound at most %0d%s)",
             full_bit_checked, full_bit_open, buffer_bound_max, buffer_seen_full ? ", full seen" : "");
    $display("feu_kf256_tb: %0d drains of %0d records in ID order, %0d factors right behind their pose packet, taken at most %0d cycles after it",
             drains_seen, KEYFRAMES, factors_behind_pose, behind_pose_wait);

    finish_run();
  end

endmodule
