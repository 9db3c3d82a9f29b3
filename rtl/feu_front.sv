// Front end: a scalar machine with one FMA, the SFU, a compare flag and a select
// that runs the factor program, one instruction per cycle of the period, for the
// first half of the factor in S0 and the second half of the factor in S1. It
// owns the period counter and the stage registers that advance the evaluation
// pipeline at every wrap, and it issues the reads of the factor buffer and the
// pose store. Every register of the pipeline holds while stall is high.
module feu_front #(
  parameter int LANES = 4,
  parameter int POSE_BITS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         out_hold,
  input  logic         acc_hold,
  input  logic         drain_busy,
  output logic         stall,

  input  logic         factor_head_valid,
  output logic         factor_take,
  output logic         pose_read,
  output logic [POSE_BITS-1:0] pose_read_i,
  output logic [POSE_BITS-1:0] pose_read_j,
  // The pose header and word 7 of a factor's first beat are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] factor_take_data,
  input  logic [255:0] pose_a_data,
  input  logic [255:0] pose_b_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         factor_omega_read,
  output logic         drain_start,
  output logic         pipe_busy,

  output logic [8:0]   period_cycle,
  output logic         lane_half,
  output logic         s2_factor,
  output logic [POSE_BITS-1:0] s2_pose_i,
  output logic [POSE_BITS-1:0] s2_pose_j,
  output logic [27-2*POSE_BITS:0] s2_tag,

  output logic         handoff_write,
  output logic         handoff_half,
  output logic [4:0]   handoff_slot,
  output logic [31:0]  handoff_data
);

  localparam int PERIOD      = 1280 / LANES;
  localparam int DRAIN_CYCLE = 16;

  localparam logic [2:0] OP_NOP = 3'd0;
  localparam logic [2:0] OP_FMA = 3'd1;
  localparam logic [2:0] OP_SFU = 3'd2;
  localparam logic [2:0] OP_CMP = 3'd3;
  localparam logic [2:0] OP_SEL = 3'd4;

  localparam logic [3:0] TYPE_FACTOR = 4'h2;
  localparam logic [3:0] TYPE_DRAIN  = 4'h3;

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // Pipeline clock
  // The gate also opens while rst_n is low, so the registers with a reset take
  // it from the first reset cycle on, whatever the hold registers hold then.
  logic pipe_clk;

  assign stall = out_hold || acc_hold || drain_busy;

  feu_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (!stall || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Period counter
  // The fetch counter runs two cycles ahead: the program ROM is read in the
  // first of them, and the sources are decoded in the second.
  logic       last_cycle;
  logic       take_cycle;
  logic [8:0] fetch_cycle;
  logic [8:0] decode_cycle;

  assign last_cycle = period_cycle == 9'(PERIOD - 1);
  assign take_cycle = period_cycle == 9'(PERIOD - 2);

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      period_cycle <= 9'd0;
      decode_cycle <= 9'd1;
      fetch_cycle  <= 9'd2;
    end else begin
      period_cycle <= decode_cycle;
      decode_cycle <= fetch_cycle;
      fetch_cycle  <= fetch_cycle == 9'(PERIOD - 1) ? 9'd0 : fetch_cycle + 9'd1;
    end
  end

  // Take and pose read
  logic taken;
  logic take_is_factor;
  logic take_is_drain;

  assign take_is_factor = factor_take_data[31:28] == TYPE_FACTOR;
  assign take_is_drain  = factor_take_data[31:28] == TYPE_DRAIN;
  assign factor_take    = take_cycle && !stall && factor_head_valid;
  assign pose_read      = last_cycle && !stall && taken && take_is_factor;
  assign pose_read_i    = factor_take_data[POSE_BITS-1:0];
  assign pose_read_j    = factor_take_data[2*POSE_BITS-1:POSE_BITS];

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else if (take_cycle) begin
      taken <= factor_head_valid;
    end
  end

  // Stage registers
  // The header's low 28 bits are pose i, pose j and the tag, as the records need them.
  logic        s0_valid;
  logic        s1_valid;
  logic        s2_valid;
  logic        s0_drain;
  logic        s1_drain;
  logic        s2_drain;
  logic [27:0] s0_header;
  logic [27:0] s1_header;
  logic [27:0] s2_header;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      s0_valid  <= 1'b0;
      s1_valid  <= 1'b0;
      s2_valid  <= 1'b0;
      lane_half <= 1'b0;
    end else if (last_cycle) begin
      s0_valid  <= taken;
      s1_valid  <= s0_valid;
      s2_valid  <= s1_valid;
      lane_half <= !lane_half;
    end
  end

  // One gate per stage keeps each bank within 32 registers.
  logic [2:0] stage_clk;

  for (genvar stage = 0; stage < 3; stage++) begin : g_stage_gate
    feu_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (last_cycle && !stall),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  always_ff @(posedge stage_clk[0]) begin
    s0_drain  <= take_is_drain;
    s0_header <= factor_take_data[27:0];
  end

  always_ff @(posedge stage_clk[1]) begin
    s1_drain  <= s0_drain;
    s1_header <= s0_header;
  end

  always_ff @(posedge stage_clk[2]) begin
    s2_drain  <= s1_drain;
    s2_header <= s1_header;
  end

  // A drain token in S2 is done with once it has started the drain, which the
  // accumulator's drain_busy covers from the next cycle on.
  assign factor_omega_read = last_cycle && !stall && s1_valid;
  assign drain_start       = period_cycle == 9'(DRAIN_CYCLE) && !stall && s2_valid && s2_drain;
  assign pipe_busy         = s0_valid || s1_valid
                             || (s2_valid && (!s2_drain || period_cycle <= 9'(DRAIN_CYCLE)));
  assign s2_factor         = s2_valid && !s2_drain;
  assign s2_pose_i         = s2_header[POSE_BITS-1:0];
  assign s2_pose_j         = s2_header[2*POSE_BITS-1:POSE_BITS];
  assign s2_tag            = s2_header[27:2*POSE_BITS];

  // Program fetch
  // Each source is registered with its register index decoded into two
  // one-hot halves, and with flags that it comes from the FMA or the short
  // result written in the same cycle, which keeps the operand read short.
  // The first two instructions after reset are NOPs.
  logic [36:0] fetched_fields;
  logic [36:0] decoded;
  logic [2:0]  opcode;
  logic [2:0]  operation;
  logic [6:0]  destination;
  logic [6:0]  source_a;
  logic [6:0]  source_b;
  logic [6:0]  source_c;
  logic        negate_first;
  logic        negate_second;
  logic        second_period;
  logic [7:0]  high_a;
  logic [7:0]  high_b;
  logic [7:0]  high_c;
  logic [7:0]  low_a;
  logic [7:0]  low_b;
  logic [7:0]  low_c;
  logic [2:0]  from_fma;
  logic [2:0]  from_short;
  logic        next_from_fma;
  logic        next_from_short;
  logic [5:0]  next_write_index;
  // Bits 39 to 37 of an instruction are zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0] fetched;
  /* verilator lint_on UNUSEDSIGNAL */

  feu_front_rom #(
    .LANES (LANES)
  ) u_program (
    .pc          (fetch_cycle),
    .instruction (fetched)
  );

  assign fetched_fields = fetched[36:0];

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      decoded[2:0] <= OP_NOP;
      opcode       <= OP_NOP;
    end else begin
      decoded[2:0] <= fetched_fields[2:0];
      opcode       <= decoded[2:0];
    end
  end

  always_ff @(posedge pipe_clk) begin
    decoded[36:3] <= fetched_fields[36:3];
    operation     <= decoded[5:3];
    destination   <= decoded[12:6];
    source_a      <= decoded[19:13];
    source_b      <= decoded[26:20];
    source_c      <= decoded[33:27];
    negate_first  <= decoded[34];
    negate_second <= decoded[35];
    second_period <= decoded[36];
    high_a        <= 8'(1) << decoded[18:16];
    low_a         <= 8'(1) << decoded[15:13];
    high_b        <= 8'(1) << decoded[25:23];
    low_b         <= 8'(1) << decoded[22:20];
    high_c        <= 8'(1) << decoded[32:30];
    low_c         <= 8'(1) << decoded[29:27];
    for (int port = 0; port < 3; port++) begin
      from_fma[port]   <= next_from_fma && !decoded[13 + 7 * port + 6]
                          && next_write_index == decoded[13 + 7 * port +: 6];
      from_short[port] <= next_from_short && !decoded[13 + 7 * port + 6]
                          && next_write_index == decoded[13 + 7 * port +: 6];
    end
  end

  // Issue stage
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic        issue_negate_first;
  logic        issue_negate_second;
  logic        issue_flag;
  logic [6:0]  issue_destination;
  logic        issue_half;
  logic        issue_fma;
  logic        issue_sfu;
  logic        issue_cmp;
  logic        issue_sel;
  logic        flag;

  // Write port
  logic        write_from_fma;
  logic        write_valid;
  logic [6:0]  write_destination;
  logic        write_half;
  logic [31:0] write_data;
  logic        write_register;
  logic        write_go;
  logic [31:0] fma_result;
  logic [31:0] short_result;
  logic [4:0]  fma_stage_valid;
  logic [6:0]  fma_stage_destination [5];
  logic [4:0]  fma_stage_half;
  logic        short_valid;
  logic [6:0]  short_destination;
  logic        short_half;

  assign write_from_fma    = fma_stage_valid[4];
  assign write_valid       = write_from_fma || short_valid;
  assign write_destination = write_from_fma ? fma_stage_destination[4] : short_destination;
  assign write_half        = write_from_fma ? fma_stage_half[4] : short_half;
  assign write_data        = write_from_fma ? fma_result : short_result;
  assign write_register    = write_valid && !write_destination[6];
  assign write_go          = write_valid && !stall;

  // The result written in the next cycle, for the forward flags
  assign next_from_fma    = fma_stage_valid[3] && !fma_stage_destination[3][6];
  assign next_from_short  = (issue_sfu || issue_sel) && !issue_destination[6];
  assign next_write_index = fma_stage_valid[3] ? fma_stage_destination[3][5:0] : issue_destination[5:0];

  assign handoff_write = write_go && write_destination[6] && !write_destination[5];
  assign handoff_half  = write_half;
  assign handoff_slot  = write_destination[4:0];
  assign handoff_data  = write_data;

  // Register file
  logic        load_inputs;
  logic [31:0] registers [64];

  assign load_inputs = period_cycle == 9'd0 && s0_valid && !s0_drain;

  for (genvar i = 0; i < 64; i++) begin : g_register
    logic        write_hit;
    logic        word_enable;
    logic        word_clk;
    logic [31:0] word_data;
    logic [31:0] word;

    assign write_hit = write_go && write_register && write_destination[5:0] == 6'(i);

    if (i < 20) begin : g_input
      logic [31:0] input_word;

      if (i < 7) begin : g_pose_i
        assign input_word = pose_a_data[32 * (i + 1) +: 32];
      end else if (i < 14) begin : g_pose_j
        assign input_word = pose_b_data[32 * (i - 6) +: 32];
      end else begin : g_measurement
        assign input_word = factor_take_data[32 * (i - 13) +: 32];
      end

      assign word_enable = write_hit || (load_inputs && !stall);
      assign word_data   = load_inputs ? input_word : write_data;
    end else begin : g_result
      assign word_enable = write_hit;
      assign word_data   = write_data;
    end

    feu_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= word_data;
    end

    assign registers[i] = word;
  end

  // Operand read
  // A source 0 to 63 is a register, taken from the write port when it is
  // written in the same cycle; 64 to 127 is a constant.
  logic [31:0] constant_a;
  logic [31:0] constant_b;
  logic [31:0] constant_c;
  logic [31:0] read_a;
  logic [31:0] read_b;
  logic [31:0] read_c;

  feu_front_constants u_constant_a (
    .index (source_a[5:0]),
    .value (constant_a)
  );

  feu_front_constants u_constant_b (
    .index (source_b[5:0]),
    .value (constant_b)
  );

  feu_front_constants u_constant_c (
    .index (source_c[5:0]),
    .value (constant_c)
  );

  function automatic logic [31:0] read_source(input logic        from_constant,
                                              input logic [31:0] constant,
                                              input logic        forward_fma,
                                              input logic [31:0] fma_word,
                                              input logic        forward_short,
                                              input logic [31:0] short_word,
                                              input logic [7:0]  high,
                                              input logic [7:0]  low,
                                              input logic [31:0] file_words [64]);
    logic [31:0] word;
    logic [31:0] group_word;
    if (from_constant) begin
      return constant;
    end else if (forward_fma) begin
      return fma_word;
    end else if (forward_short) begin
      return short_word;
    end
    word = '0;
    for (int g = 0; g < 8; g++) begin
      group_word = '0;
      for (int i = 0; i < 8; i++) begin
        group_word = group_word | (low[i] ? file_words[8 * g + i] : 32'd0);
      end
      word = word | (high[g] ? group_word : 32'd0);
    end
    return word;
  endfunction

  assign read_a = read_source(source_a[6], constant_a, from_fma[0], fma_result, from_short[0], short_result,
                              high_a, low_a, registers);
  assign read_b = read_source(source_b[6], constant_b, from_fma[1], fma_result, from_short[1], short_result,
                              high_b, low_b, registers);
  assign read_c = read_source(source_c[6], constant_c, from_fma[2], fma_result, from_short[2], short_result,
                              high_c, low_c, registers);

  // Issue registers
  // Hand-off slots go to the half of the factor that the instruction belongs
  // to, fixed at issue, because a result may land after the wrap.
  always_ff @(posedge pipe_clk) begin
    operand_a           <= read_a;
    operand_b           <= read_b;
    operand_c           <= read_c;
    issue_negate_first  <= negate_first;
    issue_negate_second <= negate_second;
    issue_flag          <= flag;
    issue_destination   <= destination;
    issue_half          <= second_period ? !lane_half : lane_half;
  end

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      issue_fma <= 1'b0;
      issue_sfu <= 1'b0;
      issue_cmp <= 1'b0;
      issue_sel <= 1'b0;
    end else begin
      issue_fma <= opcode == OP_FMA;
      issue_sfu <= opcode == OP_SFU;
      issue_cmp <= opcode == OP_CMP;
      issue_sel <= opcode == OP_SEL;
    end
  end

  // FMA
  feu_fma u_fma (
    .clk            (pipe_clk),
    .enable         (1'b1),
    .a              (operand_a),
    .b              (operand_b),
    .c              (operand_c),
    .negate_product (issue_negate_first),
    .negate_addend  (issue_negate_second),
    .result         (fma_result)
  );

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      fma_stage_valid <= '0;
    end else begin
      fma_stage_valid <= {fma_stage_valid[3:0], issue_fma};
    end
  end

  always_ff @(posedge pipe_clk) begin
    fma_stage_destination[0] <= issue_destination;
    fma_stage_half[0]        <= issue_half;
    for (int s = 1; s < 5; s++) begin
      fma_stage_destination[s] <= fma_stage_destination[s - 1];
      fma_stage_half[s]        <= fma_stage_half[s - 1];
    end
  end

  // Special functions
  // The SFU takes its operand as it is read, so half of it runs in the issue
  // cycle. Its stage register loads only for an SFU instruction that moves to
  // issue, so the result holds through a stall and only issue_sfu reads it.
  logic        sfu_load;
  logic [31:0] sfu_result;

  assign sfu_load = opcode == OP_SFU && !stall;

  feu_sfu u_sfu (
    .clk           (clk),
    .scan_en       (scan_en),
    .operand_valid (sfu_load),
    .operation     (operation),
    .operand       (read_a),
    .result        (sfu_result)
  );

  // Compare
  // Zeros and subnormals are all equal to 0, and a NaN makes the flag false.
  logic        zero_a;
  logic        zero_b;
  logic        nan_a;
  logic        nan_b;
  logic        negative_a;
  logic        negative_b;
  logic [30:0] magnitude_a;
  logic [30:0] magnitude_b;
  logic        less;

  assign zero_a      = operand_a[30:23] == 8'd0;
  assign zero_b      = operand_b[30:23] == 8'd0;
  assign nan_a       = operand_a[30:23] == 8'hFF && operand_a[22:0] != 23'd0;
  assign nan_b       = operand_b[30:23] == 8'hFF && operand_b[22:0] != 23'd0;
  assign negative_a  = operand_a[31] && !zero_a;
  assign negative_b  = operand_b[31] && !zero_b;
  assign magnitude_a = zero_a ? 31'd0 : operand_a[30:0];
  assign magnitude_b = zero_b ? 31'd0 : operand_b[30:0];

  always_comb begin
    if (nan_a || nan_b) begin
      less = 1'b0;
    end else if (negative_a != negative_b) begin
      less = negative_a;
    end else if (negative_a) begin
      less = magnitude_b < magnitude_a;
    end else begin
      less = magnitude_a < magnitude_b;
    end
  end

  // A SEL reads the flag as it stood in its issue cycle, so a CMP issued one
  // cycle before the SEL does not reach it.
  always_ff @(posedge pipe_clk) begin
    if (issue_cmp) begin
      flag <= less;
    end
  end

  // Select
  logic [31:0] chosen;
  logic [31:0] select_result;

  assign chosen = issue_flag ? {operand_a[31] ^ issue_negate_first, operand_a[30:0]}
                             : {operand_b[31] ^ issue_negate_second, operand_b[30:0]};

  always_comb begin
    if (chosen[30:23] == 8'hFF && chosen[22:0] != 23'd0) begin
      select_result = QUIET_NAN;
    end else if (chosen[30:23] == 8'd0) begin
      select_result = {chosen[31], 31'd0};
    end else begin
      select_result = chosen;
    end
  end

  // Short results
  always_ff @(posedge pipe_clk) begin
    short_result      <= issue_sfu ? sfu_result : select_result;
    short_destination <= issue_destination;
    short_half        <= issue_half;
  end

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      short_valid <= 1'b0;
    end else begin
      short_valid <= issue_sfu || issue_sel;
    end
  end

  // Program rules
  // The schedule promises one result a cycle at most and no result in cycle 0,
  // where the inputs load.
  always_ff @(posedge clk) begin
    if (rst_n && !stall) begin
      assert (!(write_from_fma && short_valid))
        else $error("front end: two results in cycle %0d", period_cycle);
      assert (!(period_cycle == 9'd0 && write_valid && write_destination != 7'd127))
        else $error("front end: result written in cycle 0");
    end
  end

endmodule
