// Unit bench of the inbound port with the pose store and the factor buffer.
`timescale 1ns/1ps

module feu_ports_tb #(
  parameter int KEYFRAMES = 64
);

  localparam int POSE_BITS = $clog2(KEYFRAMES);
  localparam int TAG_BITS = 28 - 2 * POSE_BITS;
  localparam int LAST = KEYFRAMES - 1;

  localparam logic [3:0] TYPE_POSE         = 4'h1;
  localparam logic [3:0] TYPE_FACTOR       = 4'h2;
  localparam logic [3:0] TYPE_DRAIN        = 4'h3;
  localparam logic [3:0] TYPE_CONTINUATION = 4'h4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #0.625 clk = ~clk;

  // Design under test
  logic          s_axis_tvalid;
  logic [255:0]  s_axis_tdata;
  logic          s_axis_tlast;
  logic          s_axis_tready;
  logic          write_valid;
  logic [1:0]    write_beat;
  logic [255:0]  write_data;
  logic          write_commit;
  logic [3:0]    head_read_macros;
  logic          full;
  logic          all_taken;
  logic          pose_write_valid;
  logic [POSE_BITS-1:0] pose_write_id;
  logic [255:0]  pose_write_data;
  logic [KEYFRAMES-1:0] pose_valid;
  logic          factor_take;
  logic          pose_read;
  logic [POSE_BITS-1:0] pose_read_i;
  logic [POSE_BITS-1:0] pose_read_j;
  logic [255:0]  pose_a_data;
  logic [255:0]  pose_b_data;
  logic          factor_head_valid;
  logic          factor_omega_read;
  logic [255:0]  factor_take_data;
  logic [767:0]  factor_omega_data;
  logic [6:0]    occupancy;
  logic          event_packet_error;
  logic          event_factor_error;
  logic          fence_hold;

  feu_axis_in #(.KEYFRAMES(KEYFRAMES)) u_axis_in (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tready      (s_axis_tready),
    .write_valid        (write_valid),
    .write_beat         (write_beat),
    .write_data         (write_data),
    .write_commit       (write_commit),
    .head_read_macros   (head_read_macros),
    .full               (full),
    .all_taken          (all_taken),
    .occupancy          (occupancy),
    .pose_write_valid   (pose_write_valid),
    .pose_write_id      (pose_write_id),
    .pose_write_data    (pose_write_data),
    .pose_valid         (pose_valid),
    .factor_take        (factor_take),
    .take_header_type   (factor_take_data[31:28]),
    .pose_read          (pose_read),
    .event_packet_error (event_packet_error),
    .event_factor_error (event_factor_error),
    .fence_hold         (fence_hold)
  );

  feu_pose_store #(.KEYFRAMES(KEYFRAMES)) u_pose_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .pose_write_valid (pose_write_valid),
    .pose_write_id    (pose_write_id),
    .pose_write_data  (pose_write_data),
    .pose_read        (pose_read),
    .pose_read_i      (pose_read_i),
    .pose_read_j      (pose_read_j),
    .pose_a_data      (pose_a_data),
    .pose_b_data      (pose_b_data),
    .pose_valid       (pose_valid)
  );

  feu_factor_buf u_factor_buf (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .write_valid       (write_valid),
    .write_beat        (write_beat),
    .write_data        (write_data),
    .write_commit      (write_commit),
    .head_read_macros  (head_read_macros),
    .full              (full),
    .all_taken         (all_taken),
    .factor_head_valid (factor_head_valid),
    .factor_take       (factor_take),
    .factor_omega_read (factor_omega_read),
    .factor_take_data  (factor_take_data),
    .factor_omega_data (factor_omega_data),
    .occupancy         (occupancy)
  );

  // Checking
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%0t: %s", $time, message);
  endtask

  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  // Reference model, kept in stream order
  typedef struct {
    logic [255:0] beats [4];
    logic         drain;
    logic [255:0] pose_i;
    logic [255:0] pose_j;
  } entry_t;

  logic [255:0] model_pose [KEYFRAMES];
  logic         model_loaded [KEYFRAMES];
  entry_t       expected [$];
  int           expected_packet_errors = 0;
  int           expected_factor_errors = 0;

  // Stream driver
  // A pose beat carries the number of pose reads that must be done before the port takes it
  typedef struct {
    logic [255:0] data;
    logic         last;
    int           reads_before;
  } beat_t;

  beat_t stream [$];
  int    gap_percent = 30;

  function automatic logic [255:0] random_words();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32*word +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic logic [31:0] control_word(input logic [3:0] kind, input logic [27:0] fields);
    return {kind, fields};
  endfunction

  function automatic logic [255:0] with_word0(input logic [255:0] words, input logic [31:0] word0);
    logic [255:0] value;
    value = words;
    value[31:0] = word0;
    return value;
  endfunction

  int factors_queued = 0;
  int pose_reads = 0;

  function automatic void send(input logic [255:0] data, input logic last, input int reads_before = -1);
    beat_t beat;
    beat.data         = data;
    beat.last         = last;
    beat.reads_before = reads_before;
    stream.push_back(beat);
  endfunction

  // Ignored header bits are filled with noise, so that the parser is seen to ignore them
  function automatic void send_pose(input logic [POSE_BITS-1:0] id);
    logic [255:0] data;
    data = with_word0(random_words(), control_word(TYPE_POSE, {(28 - POSE_BITS)'($urandom_range(0, 2**(28 - POSE_BITS) - 1)), id}));
    send(data, 1'b1, factors_queued);
    model_pose[id]   = data;
    model_loaded[id] = 1'b1;
  endfunction

  function automatic logic [255:0] continuation(input int index);
    return with_word0(random_words(), control_word(TYPE_CONTINUATION, {$urandom_range(0, 2**25 - 1), 3'(index)}));
  endfunction

  function automatic void send_factor(input logic [POSE_BITS-1:0] i, input logic [POSE_BITS-1:0] j);
    entry_t entry;
    entry.beats[0] = with_word0(random_words(), control_word(TYPE_FACTOR, {TAG_BITS'($urandom), j, i}));
    for (int beat = 1; beat < 4; beat++) begin
      entry.beats[beat] = continuation(beat);
    end
    for (int beat = 0; beat < 4; beat++) begin
      send(entry.beats[beat], beat == 3);
    end
    entry.drain = 1'b0;
    if (model_loaded[i] && model_loaded[j] && i != j) begin
      entry.pose_i = model_pose[i];
      entry.pose_j = model_pose[j];
      expected.push_back(entry);
      factors_queued++;
    end else begin
      expected_factor_errors++;
    end
  endfunction

  function automatic void send_drain();
    entry_t entry;
    entry.beats[0] = with_word0(random_words(), control_word(TYPE_DRAIN, 28'($urandom)));
    entry.drain = 1'b1;
    send(entry.beats[0], 1'b1);
    expected.push_back(entry);
  endfunction

  // Malformed packets, one of each kind
  function automatic void send_malformed(input int kind);
    logic [255:0] header;
    header = with_word0(random_words(), control_word(TYPE_FACTOR, 28'($urandom)));
    case (kind)
      0: send(with_word0(random_words(), control_word(4'h0, 28'($urandom))), 1'b1);
      1: send(with_word0(random_words(), control_word(4'h7 + 4'($urandom_range(0, 8)), 28'($urandom))), 1'b1);
      2: begin
        send(continuation(1), 1'b0);
        send(continuation(2), 1'b1);
      end
      3: begin
        send(with_word0(random_words(), control_word(TYPE_POSE, 28'($urandom))), 1'b0);
        send(random_words(), 1'b1);
      end
      4: begin
        send(with_word0(random_words(), control_word(TYPE_DRAIN, 28'($urandom))), 1'b0);
        send(random_words(), 1'b0);
        send(random_words(), 1'b1);
      end
      5: send(header, 1'b1);
      6: begin
        send(header, 1'b0);
        send(continuation(1), 1'b0);
        send(continuation(2), 1'b1);
      end
      7: begin
        send(header, 1'b0);
        send(continuation(1), 1'b0);
        send(continuation(3), 1'b0);
        send(continuation(3), 1'b1);
      end
      8: begin
        send(header, 1'b0);
        send(continuation(1), 1'b0);
        send(continuation(2), 1'b0);
        send(continuation(3), 1'b0);
        send(continuation(0), 1'b1);
      end
      default: begin
        send(header, 1'b0);
        send(with_word0(random_words(), control_word(TYPE_POSE, 28'($urandom))), 1'b0);
        send(continuation(2), 1'b0);
        send(continuation(3), 1'b1);
      end
    endcase
    expected_packet_errors++;
  endfunction

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tlast  = 1'b0;
  end

  bit beat_accepted = 1'b0;

  always @(posedge clk) begin
    beat_accepted <= s_axis_tvalid && s_axis_tready;
    if (s_axis_tvalid && s_axis_tready) begin
      if (stream[0].reads_before > pose_reads) begin
        fail($sformatf("a pose was taken after %0d of the %0d pose reads ahead of it",
                       pose_reads, stream[0].reads_before));
      end
      void'(stream.pop_front());
    end
    if (rst_n && full && s_axis_tready) begin
      fail("s_axis_tready high with the factor buffer full");
    end
  end

  // A beat stays on the port until it is accepted
  always @(negedge clk) begin
    if (s_axis_tvalid && !beat_accepted) begin
      s_axis_tvalid <= 1'b1;
    end else if (stream.size() != 0 && $urandom_range(0, 99) >= gap_percent) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata  <= stream[0].data;
      s_axis_tlast  <= stream[0].last;
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata  <= random_words();
      s_axis_tlast  <= 1'($urandom);
    end
  end

  // Front end stand-in: takes, pose reads and information-matrix reads
  int  take_percent = 40;
  int  omega_percent = 40;
  bit  front_enable = 1'b1;
  int  taken = 0;
  int  freed = 0;
  int  factor_count = 0;
  int  drain_count = 0;

  initial begin
    factor_take       = 1'b0;
    factor_omega_read = 1'b0;
    pose_read         = 1'b0;
    pose_read_i       = '0;
    pose_read_j       = '0;
  end

  task automatic front_take();
    entry_t entry;
    factor_take = 1'b1;
    @(negedge clk);
    factor_take = 1'b0;
    if (taken >= expected.size()) begin
      fail("a slot was taken that no packet filled");
      return;
    end
    entry = expected[taken];
    if (factor_take_data !== entry.beats[0]) begin
      fail($sformatf("take %0d: beat 0 %h, expected %h", taken, factor_take_data, entry.beats[0]));
    end
    taken++;
    if (entry.drain) begin
      drain_count++;
      return;
    end
    factor_count++;
    repeat ($urandom_range(0, 3)) @(negedge clk);
    pose_read   = 1'b1;
    pose_read_i = entry.beats[0][POSE_BITS-1:0];
    pose_read_j = entry.beats[0][2*POSE_BITS-1:POSE_BITS];
    @(negedge clk);
    pose_read   = 1'b0;
    pose_read_i = POSE_BITS'($urandom);
    pose_read_j = POSE_BITS'($urandom);
    pose_reads++;
    if (pose_a_data !== entry.pose_i || pose_b_data !== entry.pose_j) begin
      fail($sformatf("take %0d: poses read %h / %h, expected %h / %h", taken - 1,
                     pose_a_data, pose_b_data, entry.pose_i, entry.pose_j));
    end
  endtask

  always begin
    @(negedge clk);
    if (rst_n && front_enable && factor_head_valid && $urandom_range(0, 99) < take_percent) begin
      front_take();
    end
  end

  always begin
    @(negedge clk);
    factor_omega_read = 1'b0;
    if (rst_n && front_enable && freed < taken && $urandom_range(0, 99) < omega_percent) begin
      factor_omega_read = 1'b1;
      @(negedge clk);
      factor_omega_read = 1'b0;
      if (!expected[freed].drain
          && factor_omega_data !== {expected[freed].beats[3], expected[freed].beats[2], expected[freed].beats[1]}) begin
        fail($sformatf("slot %0d: information beats differ", freed));
      end
      freed++;
    end
  end

  // Events and coverage of the port conflict
  int packet_errors = 0;
  int factor_errors = 0;
  int conflicts = 0;
  int fence_cycles = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      packet_errors += int'(event_packet_error);
      factor_errors += int'(event_factor_error);
      fence_cycles  += int'(fence_hold);
      if (u_axis_in.head_valid && !write_valid && u_axis_in.parse_state != 2'd2
          && (head_read_macros & (4'b0001 << write_beat)) != 4'b0000
          && u_axis_in.head_data[31:28] inside {TYPE_FACTOR, TYPE_DRAIN, TYPE_CONTINUATION}) begin
        conflicts++;
      end
      if (pose_write_valid && pose_read) begin
        fail("pose written while it is read");
      end
    end
  end

  // Sequences
  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 20) begin
      @(negedge clk);
      if (stream.size() == 0 && !s_axis_tvalid && taken == expected.size() && freed == taken
          && !factor_take && !pose_read) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic check_counts(input string phase);
    if (packet_errors != expected_packet_errors) begin
      fail($sformatf("%s: %0d packet errors, expected %0d", phase, packet_errors, expected_packet_errors));
    end
    if (factor_errors != expected_factor_errors) begin
      fail($sformatf("%s: %0d factor errors, expected %0d", phase, factor_errors, expected_factor_errors));
    end
    if (taken != expected.size()) begin
      fail($sformatf("%s: %0d entries taken, expected %0d", phase, taken, expected.size()));
    end
    for (int id = 0; id < KEYFRAMES; id++) begin
      if (pose_valid[id] !== model_loaded[id]) begin
        fail($sformatf("%s: pose_valid[%0d] is %b", phase, id, pose_valid[id]));
      end
    end
    if (occupancy !== 7'd0 || !all_taken || full) begin
      fail($sformatf("%s: buffer not empty at the end (occupancy %0d)", phase, occupancy));
    end
    $display("%s: %0d factors, %0d drains, %0d packet errors, %0d factor errors, %0d conflicts, %0d fence cycles",
             phase, factor_count, drain_count, packet_errors, factor_errors, conflicts, fence_cycles);
  endtask

  task automatic reset_model();
    expected.delete();
    for (int id = 0; id < KEYFRAMES; id++) begin
      model_loaded[id] = 1'b0;
    end
    taken = 0;
    freed = 0;
    factors_queued = 0;
    pose_reads = 0;
    packet_errors = 0;
    factor_errors = 0;
    expected_packet_errors = 0;
    expected_factor_errors = 0;
  endtask

  task automatic apply_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) begin
      @(negedge clk);
      if (s_axis_tready !== 1'b0) begin
        fail("s_axis_tready high during reset");
      end
    end
    rst_n = 1'b1;
    reset_model();
    #0.1;
    if (s_axis_tready !== 1'b1) begin
      fail("s_axis_tready low in the first cycle after reset");
    end
  endtask

  initial begin
    for (int id = 0; id < KEYFRAMES; id++) begin
      model_pose[id]   = '0;
      model_loaded[id] = 1'b0;
    end
    apply_reset(3);

    // Poses, factors and drains
    for (int id = 0; id < KEYFRAMES; id++) begin
      send_pose(POSE_BITS'(id));
    end
    for (int n = 0; n < 40; n++) begin
      send_factor(POSE_BITS'($urandom_range(0, LAST)), POSE_BITS'($urandom_range(0, LAST)));
      if (n % 9 == 0) begin
        send_drain();
      end
    end
    wait_idle();
    check_counts("basic");

    // Fence: each pose follows a factor that reads the old value
    for (int n = 0; n < 30; n++) begin
      logic [POSE_BITS-1:0] i;
      logic [POSE_BITS-1:0] j;
      i = POSE_BITS'($urandom_range(0, LAST));
      j = POSE_BITS'(i + POSE_BITS'($urandom_range(1, LAST)));
      send_factor(i, j);
      send_pose($urandom_range(0, 1) == 1 ? i : j);
    end
    wait_idle();
    check_counts("fence");
    if (fence_cycles == 0) begin
      fail("the fence never held a pose");
    end

    // Malformed packets and dropped factors among good ones
    for (int n = 0; n < 60; n++) begin
      case ($urandom_range(0, 5))
        0: send_malformed($urandom_range(0, 9));
        1: send_factor(POSE_BITS'(n), POSE_BITS'(n));
        2: send_drain();
        3: send_pose(POSE_BITS'($urandom_range(0, LAST)));
        default: send_factor(POSE_BITS'($urandom_range(0, LAST)), POSE_BITS'($urandom_range(0, LAST)));
      endcase
    end
    for (int kind = 0; kind < 10; kind++) begin
      send_malformed(kind);
      send_factor(POSE_BITS'($urandom_range(0, KEYFRAMES / 2 - 1)), POSE_BITS'($urandom_range(KEYFRAMES / 2, LAST)));
    end
    wait_idle();
    check_counts("malformed");

    // Full buffer: the 65th drain waits until a slot is freed
    front_enable = 1'b0;
    gap_percent  = 0;
    for (int n = 0; n < 66; n++) begin
      send_drain();
    end
    repeat (200) @(negedge clk);
    if (!full || occupancy !== 7'd64 || s_axis_tready !== 1'b0) begin
      fail($sformatf("full: full %b, occupancy %0d, tready %b", full, occupancy, s_axis_tready));
    end
    front_enable = 1'b1;
    wait_idle();
    check_counts("full");

    // Port conflicts: back-to-back factors against frequent head reads
    take_percent  = 90;
    omega_percent = 90;
    for (int n = 0; n < 120; n++) begin
      send_factor(POSE_BITS'($urandom_range(0, LAST)), POSE_BITS'($urandom_range(0, LAST)));
    end
    wait_idle();
    check_counts("conflict");
    if (conflicts == 0) begin
      fail("no head read met an inbound write");
    end

    // Reset in the middle of a factor: the rest is one malformed packet
    front_enable = 1'b0;
    begin
      logic [255:0] header;
      header = with_word0(random_words(), control_word(TYPE_FACTOR, {TAG_BITS'(0), POSE_BITS'(2), POSE_BITS'(1)}));
      send(header, 1'b0);
      send(continuation(1), 1'b0);
      while (stream.size() != 0) @(negedge clk);
      apply_reset(2);
      send(continuation(2), 1'b0);
      send(continuation(3), 1'b1);
      expected_packet_errors++;
    end
    front_enable = 1'b1;
    send_factor(POSE_BITS'(1), POSE_BITS'(2));
    send_pose(POSE_BITS'(1));
    send_pose(POSE_BITS'(2));
    send_factor(POSE_BITS'(1), POSE_BITS'(2));
    wait_idle();
    check_counts("reset");
    if (pose_valid !== KEYFRAMES'(6)) begin
      fail($sformatf("pose_valid after reset %h", pose_valid));
    end

    // Beyond 64 keyframes: factors right behind the pose packets that they use, on poses
    // not loaded since the reset, then IDs that are equal in their low six bits
    if (KEYFRAMES > 64) begin
      gap_percent = 0;
      for (int n = 0; n < 16; n++) begin
        send_pose(POSE_BITS'(67 + 12 * n));
        send_factor(POSE_BITS'(67 + 12 * n), POSE_BITS'(1));
      end
      wait_idle();
      check_counts("behind");

      gap_percent = 30;
      for (int n = 0; n < 4; n++) begin
        send_pose(POSE_BITS'(5 + 64 * n));
      end
      for (int n = 0; n < 24; n++) begin
        send_factor(POSE_BITS'(5 + 64 * (n % 4)), POSE_BITS'(5 + 64 * ((n + 1 + n / 4) % 4)));
      end
      send_pose(POSE_BITS'(37));
      send_factor(POSE_BITS'(37), POSE_BITS'(101));
      send_factor(POSE_BITS'(229), POSE_BITS'(37));
      send_factor(POSE_BITS'(37), POSE_BITS'(5));
      wait_idle();
      check_counts("alias");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
