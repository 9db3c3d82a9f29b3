// Operand register file of the Hessian former, all in flops: the two hand-off
// halves, the information matrix, J_i and W. Every cycle it gathers, for the
// step k that issues two cycles later, row k of J, W, Ad and Omega, column k of
// Jinv and e[k] into a broadcast register, and each lane then picks its two
// operands from that register into its own operand register.
module feu_orf #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   stall,

  input  logic                   handoff_write,
  input  logic                   handoff_half,
  input  logic [4:0]             handoff_slot,
  input  logic [31:0]            handoff_data,
  input  logic                   lane_half,

  input  logic                   omega_load,
  // Word 0 of each beat is not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [767:0]           factor_omega_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [5:0]             step_hot,
  input  logic [LANES-1:0][1:0]  select_phase,
  input  logic [LANES-1:0][3:0]  select_a,
  input  logic [LANES-1:0][3:0]  select_b,
  output logic [LANES-1:0][31:0] operand_a,
  output logic [LANES-1:0][31:0] operand_b,

  input  logic [LANES-1:0]       result_write,
  input  logic [LANES-1:0]       result_to_w,
  input  logic [LANES-1:0][2:0]  result_row,
  input  logic [LANES-1:0][3:0]  result_column,
  input  logic [LANES-1:0][31:0] lane_result,

  output logic [5:0][31:0]       error_word
);

  localparam int PERIOD = 1280 / LANES;
  localparam int ROUNDS = (PERIOD - 35) / 30 + 1;

  localparam logic [31:0] ZERO = 32'h0000_0000;
  localparam logic [31:0] ONE  = 32'h3F80_0000;

  localparam logic [1:0] PHASE_A = 2'd0;
  localparam logic [1:0] PHASE_B = 2'd1;
  localparam logic [1:0] PHASE_C = 2'd2;

  // Hand-off halves
  logic [29:0][31:0] handoff_word [2];
  logic [29:0][31:0] current;

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar slot = 0; slot < 30; slot++) begin : g_slot
      logic        word_clk;
      logic [31:0] word;

      feu_clock_gate u_gate (
        .clk         (clk),
        .enable      (handoff_write && handoff_half == 1'(half) && handoff_slot == 5'(slot)),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= handoff_data;
      end

      assign handoff_word[half][slot] = word;
    end
  end

  assign current    = lane_half ? handoff_word[1] : handoff_word[0];
  assign error_word = current[5:0];

  // Information matrix
  // Entry n of the upper triangle is word 1 + n mod 7 of beat 1 + n / 7, each
  // word behind a gate of its own.
  logic [20:0][31:0] omega;

  for (genvar n = 0; n < 21; n++) begin : g_omega
    logic        word_clk;
    logic [31:0] word;

    feu_clock_gate u_gate (
      .clk         (clk),
      .enable      (omega_load),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= factor_omega_data[256 * (n / 7) + 32 * (1 + n % 7) +: 32];
    end

    assign omega[n] = word;
  end

  // Write ownership
  // The schedule is fixed, so every J_i and W word has one lane that writes
  // it. We read the lanes' schedule ROMs at every round and chain here so
  // that synthesis folds each word's write mux down to that one lane.
  logic [31:0]            schedule_item [LANES][ROUNDS][5];
  logic [LANES-1:0][35:0] owns_jacobian;
  logic [LANES-1:0][71:0] owns_weighted;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_owner_lane
    for (genvar round = 0; round < ROUNDS; round++) begin : g_owner_round
      for (genvar chain = 0; chain < 5; chain++) begin : g_owner_chain
        feu_hessian_rom #(
          .LANES (LANES),
          .LANE  (lane)
        ) u_schedule (
          .round (4'(round)),
          .chain (3'(chain)),
          .item  (schedule_item[lane][round][chain])
        );
      end
    end
  end

  // One-hot of the word that each (round, chain) slot of a lane writes
  logic [35:0] jacobian_hit [LANES][ROUNDS][5];
  logic [71:0] weighted_hit [LANES][ROUNDS][5];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_owner_word_lane
    for (genvar round = 0; round < ROUNDS; round++) begin : g_owner_word_round
      for (genvar chain = 0; chain < 5; chain++) begin : g_owner_word_chain
        logic [31:0] item;
        logic        to_file;
        logic [6:0]  jacobian_index;
        logic [6:0]  weighted_index;
        assign item = schedule_item[lane][round][chain];
        assign to_file = item[0] && item[12:11] == 2'd0;
        assign jacobian_index = 7'(6 * item[6:3]) + 7'(item[10:7]);
        assign weighted_index = 7'(12 * item[6:3]) + 7'(item[10:7]);
        assign jacobian_hit[lane][round][chain] = (to_file && item[2:1] == PHASE_A)
                                                  ? (36'd1 << jacobian_index) : 36'd0;
        assign weighted_hit[lane][round][chain] = (to_file && item[2:1] != PHASE_A)
                                                  ? (72'd1 << weighted_index) : 72'd0;
      end
    end
  end

  always_comb begin
    owns_jacobian = '0;
    owns_weighted = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int round = 0; round < ROUNDS; round++) begin
        for (int chain = 0; chain < 5; chain++) begin
          owns_jacobian[lane] = owns_jacobian[lane] | jacobian_hit[lane][round][chain];
          owns_weighted[lane] = owns_weighted[lane] | weighted_hit[lane][round][chain];
        end
      end
    end
  end

  // J_i and W
  logic [35:0][31:0] jacobian;
  logic [71:0][31:0] weighted;

  for (genvar w = 0; w < 108; w++) begin : g_result_word
    localparam bit TO_W   = w >= 36;
    localparam int INDEX  = TO_W ? w - 36 : w;
    localparam int ROW    = TO_W ? INDEX / 12 : INDEX / 6;
    localparam int COLUMN = TO_W ? INDEX % 12 : INDEX % 6;

    logic [LANES-1:0] owners;
    logic             word_enable;
    logic [31:0]      word_data;
    logic             word_clk;
    logic [31:0]      word;

    always_comb begin
      word_enable = 1'b0;
      word_data   = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        owners[lane] = TO_W ? owns_weighted[lane][INDEX] : owns_jacobian[lane][INDEX];
        if (owners[lane]) begin
          word_data   = word_data | lane_result[lane];
          word_enable = word_enable || (result_write[lane] && result_to_w[lane] == TO_W
                                        && result_row[lane] == 3'(ROW) && result_column[lane] == 4'(COLUMN));
        end
      end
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

    if (TO_W) begin : g_weighted
      assign weighted[INDEX] = word;
    end else begin : g_jacobian
      assign jacobian[INDEX] = word;
    end

    always_ff @(posedge clk) begin
      assert ($onehot(owners))
        else $error("operand register file: %0d lanes write %s word %0d", $countones(owners),
                    TO_W ? "W" : "J_i", INDEX);
    end
  end

  // Jinv = I + ad(e) / 2 and Ad = [[R, M], [0, R]]
  // The skew entries are hand-off words of h with the sign flipped where the
  // formula negates, so a negated +0 enters the lanes as -0.
  function automatic logic [31:0] skew(input int row, input int column, input logic [2:0][31:0] x);
    logic [31:0] entry;
    entry = x[3 - row - column];
    if (column == (row + 1) % 3) begin
      entry[31] = !entry[31];
    end
    return entry;
  endfunction

  function automatic logic [31:0] inverse_jacobian(input int row, input int column,
                                                   input logic [5:0][31:0] h);
    if (row >= 3 && column < 3) begin
      return ZERO;
    end else if (row == column) begin
      return ONE;
    end else if (row % 3 == column % 3) begin
      return ZERO;
    end else if (row < 3 && column >= 3) begin
      return skew(row, column - 3, h[2:0]);
    end
    return skew(row % 3, column % 3, h[5:3]);
  endfunction

  function automatic logic [31:0] adjoint(input int row, input int column,
                                          input logic [17:0][31:0] rotation_cross);
    if (row >= 3 && column < 3) begin
      return ZERO;
    end else if (row < 3 && column >= 3) begin
      return rotation_cross[9 + 3 * row + column - 3];
    end
    return rotation_cross[3 * (row % 3) + column % 3];
  endfunction

  function automatic int triangle(input int row, input int column);
    return 6 * row - row * (row - 1) / 2 + column - row;
  endfunction

  // Broadcast register
  logic              pipe_clk;
  logic [11:0][31:0] row_j;
  logic [5:0][31:0]  column_j;
  logic [11:0][31:0] row_w;
  logic [5:0][31:0]  row_ad;
  logic [5:0][31:0]  row_omega;
  logic [31:0]       error_k;
  logic [11:0][31:0] row_j_next;
  logic [5:0][31:0]  column_j_next;
  logic [11:0][31:0] row_w_next;
  logic [5:0][31:0]  row_ad_next;
  logic [5:0][31:0]  row_omega_next;
  logic [31:0]       error_k_next;

  feu_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (!stall),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_comb begin
    row_j_next     = '0;
    column_j_next  = '0;
    row_w_next     = '0;
    row_ad_next    = '0;
    row_omega_next = '0;
    error_k_next   = '0;
    for (int k = 0; k < 6; k++) begin
      if (step_hot[k]) begin
        for (int i = 0; i < 6; i++) begin
          row_j_next[i]     = row_j_next[i] | jacobian[6 * k + i];
          row_j_next[6 + i] = row_j_next[6 + i] | inverse_jacobian(k, i, current[11:6]);
          column_j_next[i]  = column_j_next[i] | inverse_jacobian(i, k, current[11:6]);
          row_ad_next[i]    = row_ad_next[i] | adjoint(k, i, current[29:12]);
          row_omega_next[i] = row_omega_next[i] | omega[k <= i ? triangle(k, i) : triangle(i, k)];
        end
        for (int i = 0; i < 12; i++) begin
          row_w_next[i] = row_w_next[i] | weighted[12 * k + i];
        end
        error_k_next = error_k_next | current[k];
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    row_j     <= row_j_next;
    column_j  <= column_j_next;
    row_w     <= row_w_next;
    row_ad    <= row_ad_next;
    row_omega <= row_omega_next;
    error_k   <= error_k_next;
  end

  // Lane operands
  // The product is symmetric, so each phase puts its J or e operand first and
  // its Omega, W or Ad operand second, which keeps both selects narrow.
  // A select past the end of its row reads zero. The schedule never issues
  // one, but left undefined it is a don't-care that each synthesis run fills
  // differently, so a netlist of a later change would differ here too.
  function automatic logic [31:0] pick6(input logic [5:0][31:0] words, input logic [2:0] index);
    logic [31:0] word;
    word = ZERO;
    for (int i = 0; i < 6; i++) begin
      if (index == 3'(i)) begin
        word = words[i];
      end
    end
    return word;
  endfunction

  function automatic logic [31:0] pick12(input logic [11:0][31:0] words, input logic [3:0] index);
    logic [31:0] word;
    word = ZERO;
    for (int i = 0; i < 12; i++) begin
      if (index == 4'(i)) begin
        word = words[i];
      end
    end
    return word;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] first;
    logic [31:0] second;

    always_comb begin
      case (select_phase[lane])
        PHASE_A: begin
          first  = pick6(column_j, select_a[lane][2:0]);
          second = pick6(row_ad, select_b[lane][2:0]);
        end
        PHASE_B: begin
          first  = pick12(row_j, select_b[lane]);
          second = pick6(row_omega, select_a[lane][2:0]);
        end
        PHASE_C: begin
          first  = pick12(row_j, select_a[lane]);
          second = pick12(row_w, select_b[lane]);
        end
        default: begin
          first  = error_k;
          second = pick12(row_w, select_a[lane]);
        end
      endcase
    end

    always_ff @(posedge pipe_clk) begin
      operand_a[lane] <= first;
      operand_b[lane] <= second;
    end
  end

endmodule
