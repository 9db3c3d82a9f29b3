// Hessian former: LANES FMA lanes, each running five independent six-step
// chains interleaved, so that step k + 1 of a chain issues exactly when step k
// leaves the FMA and takes it as the addend. A sequencer walks rounds, steps
// and chains two cycles ahead of issue, reads each lane's item from the
// schedule ROM for the operand register file, and reads it again when the
// result finishes, to write it into J_i or W, the outbound record or a slice
// update of the accumulator.
module feu_hessian #(
  parameter int LANES = 4,
  parameter int POSE_BITS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stall,

  input  logic [8:0]   period_cycle,
  input  logic         lane_half,
  input  logic         s2_factor,
  input  logic [POSE_BITS-1:0] s2_pose_i,
  input  logic [POSE_BITS-1:0] s2_pose_j,
  input  logic [27-2*POSE_BITS:0] s2_tag,

  input  logic         handoff_write,
  input  logic         handoff_half,
  input  logic [4:0]   handoff_slot,
  input  logic [31:0]  handoff_data,
  input  logic [767:0] factor_omega_data,

  output logic         upd_valid,
  output logic [POSE_BITS-1:0] upd_pose,
  output logic [1:0]   upd_slice,
  output logic [7:0]   upd_mask,
  output logic [255:0] upd_data,

  output logic         rec_valid,
  output logic [2:0]   rec_beat,
  output logic [7:0]   rec_mask,
  output logic [255:0] rec_data,
  output logic         rec_beat_done,
  output logic         rec_last,
  output logic [POSE_BITS-1:0] rec_pose_i,
  output logic [POSE_BITS-1:0] rec_pose_j,
  output logic [27-2*POSE_BITS:0] rec_tag
);

  localparam int PERIOD = 1280 / LANES;
  localparam int ROUNDS = (PERIOD - 35) / 30 + 1;
  // Last chain of the final round whose result still finishes in the period
  localparam int LAST_CHAIN = PERIOD - 5 - 30 * ROUNDS < 4 ? PERIOD - 5 - 30 * ROUNDS : 4;

  localparam logic [1:0] PHASE_A     = 2'd0;
  localparam logic [1:0] PHASE_B     = 2'd1;
  localparam logic [1:0] TO_OPERANDS = 2'd0;
  localparam logic [1:0] TO_RECORD   = 2'd1;
  localparam logic [1:0] TO_UPDATE   = 2'd2;

  // Pipeline clock
  // Open while rst_n is low as well, so running, finish_live and done_valid
  // reset in every reset cycle.
  logic pipe_clk;

  feu_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (!stall || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Sequencer
  // The counters name the issue slot 4 + 30 round + 5 step + chain two cycles
  // ahead. After the last round they run through step 0 of one more round,
  // whose slots are where the last round's results finish.
  logic       running;
  logic [3:0] round;
  logic [5:0] step_hot;
  logic [2:0] chain;
  logic       last_slot;

  assign last_slot = round == 4'(ROUNDS) && chain == 3'(LAST_CHAIN);

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (period_cycle == 9'd1) begin
      running <= 1'b1;
    end else if (last_slot) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (period_cycle == 9'd1) begin
      round    <= 4'd0;
      step_hot <= 6'b000001;
      chain    <= 3'd0;
    end else if (chain == 3'd4) begin
      chain    <= 3'd0;
      step_hot <= {step_hot[4:0], step_hot[5]};
      round    <= round + 4'(step_hot[5]);
    end else begin
      chain    <= chain + 3'd1;
    end
  end

  // Issue side
  logic [LANES-1:0][1:0]  select_phase;
  logic [LANES-1:0][3:0]  select_a;
  logic [LANES-1:0][3:0]  select_b;
  logic [LANES-1:0]       lane_negate;
  logic [1:0]             first_step;
  logic [LANES-1:0][31:0] operand_a;
  logic [LANES-1:0][31:0] operand_b;
  logic [LANES-1:0][31:0] lane_result;

  always_ff @(posedge pipe_clk) begin
    first_step <= {first_step[0], step_hot[0]};
  end

  // Finish side
  logic                  finish_live;
  logic [3:0]            finish_round;
  logic [2:0]            finish_chain;
  logic [LANES-1:0]      done_valid;
  logic [LANES-1:0][1:0] done_destination;
  logic [LANES-1:0]      done_to_w;
  logic [LANES-1:0][2:0] done_a;
  logic [LANES-1:0][3:0] done_b;
  logic [LANES-1:0][2:0] done_group;
  logic [LANES-1:0][2:0] done_word;
  logic [LANES-1:0]      done_pose_j;
  logic [LANES-1:0]      done_complete;
  logic [LANES-1:0]      done_last;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      finish_live <= 1'b0;
    end else begin
      finish_live <= running && step_hot[0] && round != 4'd0;
    end
  end

  always_ff @(posedge pipe_clk) begin
    finish_round <= round - 4'd1;
    finish_chain <= chain;
  end

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] addend;
    // Issue needs only an item's phase and indices, and bits 31 to 22 are zero.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] issue_item;
    logic [31:0] finish_item;
    /* verilator lint_on UNUSEDSIGNAL */

    feu_hessian_rom #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_issue_schedule (
      .round (round),
      .chain (chain),
      .item  (issue_item)
    );

    always_ff @(posedge pipe_clk) begin
      select_phase[lane] <= issue_item[2:1];
      select_a[lane]     <= issue_item[6:3];
      select_b[lane]     <= issue_item[10:7];
      lane_negate[lane]  <= select_phase[lane] == PHASE_A;
    end

    assign addend = first_step[1] ? 32'd0 : lane_result[lane];

    feu_fma u_fma (
      .clk            (pipe_clk),
      .enable         (1'b1),
      .a              (operand_a[lane]),
      .b              (operand_b[lane]),
      .c              (addend),
      .negate_product (lane_negate[lane]),
      .negate_addend  (1'b0),
      .result         (lane_result[lane])
    );

    feu_hessian_rom #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_finish_schedule (
      .round (finish_round),
      .chain (finish_chain),
      .item  (finish_item)
    );

    always_ff @(posedge pipe_clk) begin
      if (!rst_n) begin
        done_valid[lane] <= 1'b0;
      end else begin
        done_valid[lane] <= finish_live && finish_item[0];
      end
    end

    always_ff @(posedge pipe_clk) begin
      done_destination[lane] <= finish_item[12:11];
      done_to_w[lane]        <= finish_item[2:1] == PHASE_B;
      done_a[lane]           <= finish_item[5:3];
      done_b[lane]           <= finish_item[10:7];
      done_group[lane]       <= finish_item[15:13];
      done_word[lane]        <= finish_item[18:16];
      done_pose_j[lane]      <= finish_item[19];
      done_complete[lane]    <= finish_item[20];
      done_last[lane]        <= finish_item[21];
    end
  end

  // Operand register file
  logic [LANES-1:0]      result_write;
  logic [LANES-1:0][2:0] result_row;
  logic [5:0][31:0]      error_word;
  logic                  omega_load;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_result
    assign result_write[lane] = done_valid[lane] && done_destination[lane] == TO_OPERANDS && !stall;
    assign result_row[lane]   = done_a[lane];
  end

  assign omega_load = period_cycle == 9'd0 && !stall;

  feu_orf #(
    .LANES (LANES)
  ) u_orf (
    .clk               (clk),
    .scan_en           (scan_en),
    .stall             (stall),
    .handoff_write     (handoff_write),
    .handoff_half      (handoff_half),
    .handoff_slot      (handoff_slot),
    .handoff_data      (handoff_data),
    .lane_half         (lane_half),
    .omega_load        (omega_load),
    .factor_omega_data (factor_omega_data),
    .step_hot          (step_hot),
    .select_phase      (select_phase),
    .select_a          (select_a),
    .select_b          (select_b),
    .operand_a         (operand_a),
    .operand_b         (operand_b),
    .result_write      (result_write),
    .result_to_w       (done_to_w),
    .result_row        (result_row),
    .result_column     (done_b),
    .lane_result       (lane_result),
    .error_word        (error_word)
  );

  // Record words
  // Beat 0 gets e in words 1 to 6 in cycle 1; the lanes add H_ij as it finishes.
  // The schedule finishes every result within the period, so all words and
  // updates belong to the factor in S2.
  logic             error_beat;
  logic [LANES-1:0] record_hit;

  assign error_beat = period_cycle == 9'd1 && s2_factor;

  always_comb begin
    record_hit    = '0;
    rec_beat      = 3'd0;
    rec_mask      = error_beat ? 8'h7E : 8'h00;
    rec_data      = error_beat ? {32'd0, error_word[5], error_word[4], error_word[3], error_word[2],
                                  error_word[1], error_word[0], 32'd0} : 256'd0;
    rec_beat_done = 1'b0;
    rec_last      = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      record_hit[lane] = done_valid[lane] && done_destination[lane] == TO_RECORD;
      if (record_hit[lane]) begin
        rec_beat      = rec_beat | done_group[lane];
        rec_beat_done = rec_beat_done || done_complete[lane];
        rec_last      = rec_last || done_last[lane];
      end
      // Constant word indices, so that every RTL reader builds the same muxes
      for (int word = 0; word < 8; word++) begin
        if (record_hit[lane] && done_word[lane] == 3'(word)) begin
          rec_mask[word]            = 1'b1;
          rec_data[32 * word +: 32] = lane_result[lane];
        end
      end
    end
  end

  assign rec_valid  = !stall && ((s2_factor && record_hit != '0) || error_beat);
  assign rec_pose_i = s2_pose_i;
  assign rec_pose_j = s2_pose_j;
  assign rec_tag    = s2_tag;

  // Slice updates
  // The words that finish together belong to one pose and one slice.
  logic [LANES-1:0] update_hit;
  logic             update_pose_j;

  always_comb begin
    update_hit    = '0;
    update_pose_j = 1'b0;
    upd_slice     = 2'd0;
    upd_mask      = 8'h00;
    upd_data      = 256'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      update_hit[lane] = done_valid[lane] && done_destination[lane] == TO_UPDATE;
      if (update_hit[lane]) begin
        update_pose_j = update_pose_j || done_pose_j[lane];
        upd_slice     = upd_slice | done_group[lane][1:0];
      end
      for (int word = 0; word < 8; word++) begin
        if (update_hit[lane] && done_word[lane] == 3'(word)) begin
          upd_mask[word]            = 1'b1;
          upd_data[32 * word +: 32] = lane_result[lane];
        end
      end
    end
  end

  assign upd_valid = !stall && s2_factor && update_hit != '0;
  assign upd_pose  = update_pose_j ? s2_pose_j : s2_pose_i;

  // Schedule rules
  always_ff @(posedge clk) begin
    if (rst_n && !stall) begin
      assert (!(error_beat && record_hit != '0))
        else $error("Hessian former: record word in the cycle of e");
    end
  end

endmodule
