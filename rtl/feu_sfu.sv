// Special-function seeds of the front end: reciprocal and reciprocal square root
// seeds from 8-bit tables, round to integer, and the sin/cos table of n pi / 64.
// The operand arrives as the front end reads it in the issue cycle, where the
// exponent arithmetic, the table indexes and the integer are formed and
// registered; the next cycle reads the tables and assembles the result, which
// the front end registers, for the latency of 2 that the program sees. The
// stage register loads only when operand_valid is high and holds otherwise.
module feu_sfu (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        operand_valid,
  input  logic [2:0]  operation,
  input  logic [31:0] operand,
  output logic [31:0] result
);

  localparam logic [2:0]  RCP       = 3'd0;
  localparam logic [2:0]  RSQ       = 3'd1;
  localparam logic [2:0]  RNDI      = 3'd2;
  localparam logic [2:0]  STAB      = 3'd3;
  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;
  localparam logic [30:0] INFINITY  = 31'h7F80_0000;
  localparam logic [6:0]  STEPS     = 7'd64;

  // Operand fields
  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic        zero;
  logic        special;
  logic        nan;

  assign sign     = operand[31];
  assign exponent = operand[30:23];
  assign fraction = operand[22:0];
  assign zero     = exponent == 8'd0;
  assign special  = exponent == 8'hFF;
  assign nan      = special && fraction != 23'd0;

  // Seed exponents
  // The reciprocal's exponent is 253 - e, and 253 or more flushes to a zero.
  // The root's is 126 - floor((e - 127) / 2), which is 190 - e / 2 rounded up;
  // an odd e is an even power, the first half of the root table.
  logic [7:0] half_exponent;
  logic [7:0] reciprocal_exponent;
  logic [7:0] root_exponent;
  logic       reciprocal_flush;

  assign half_exponent       = {1'b0, exponent[7:1]} + {7'd0, exponent[0]};
  assign reciprocal_exponent = 8'd253 - exponent;
  assign root_exponent       = 8'd190 - half_exponent;
  assign reciprocal_flush    = exponent >= 8'd253;

  // Integer part
  // Only exponents 126 to 132 give an integer between 1 and 63. Below that
  // the value truncates to 0 and rounds to 0 or 1; above it clamps to 64.
  // The rounding itself waits for the second cycle.
  logic        below_half;
  logic        above_range;
  logic        clamp_low;
  logic        clamp_high;
  logic [2:0]  shift;
  logic [29:0] window;
  logic [5:0]  whole;
  logic        round_bit;
  logic        sticky;
  logic [6:0]  truncated;

  assign below_half  = exponent < 8'd126;
  assign above_range = exponent > 8'd132;
  assign clamp_low   = nan || zero || sign || below_half;
  assign clamp_high  = special || above_range;
  assign shift       = 3'(exponent - 8'd126);
  assign window      = {6'd0, 1'b1, fraction} << shift;
  assign whole       = window[29:24];
  assign round_bit   = window[23];
  assign sticky      = window[22:0] != 23'd0;

  always_comb begin
    if (clamp_low) begin
      truncated = 7'd0;
    end else if (clamp_high) begin
      truncated = STEPS;
    end else begin
      truncated = {1'b0, whole};
    end
  end

  // Stage register, two gates for its 54 bits
  logic       exponent_clk;
  logic       index_clk;
  logic [2:0] stage_operation;
  logic       stage_sign;
  logic       stage_zero;
  logic       stage_special;
  logic       stage_nan;
  logic       stage_reciprocal_flush;
  logic [7:0] stage_reciprocal_exponent;
  logic [7:0] stage_root_exponent;
  logic [6:0] stage_rcp_index;
  logic [6:0] stage_rsq_index;
  logic [6:0] stage_trig_index;
  logic       stage_clamp_low;
  logic       stage_clamp_high;
  logic [5:0] stage_whole;
  logic       stage_round_up;

  feu_clock_gate u_exponent_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (exponent_clk)
  );

  feu_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge exponent_clk) begin
    stage_operation           <= operation;
    stage_sign                <= sign;
    stage_zero                <= zero;
    stage_special             <= special;
    stage_nan                 <= nan;
    stage_reciprocal_flush    <= reciprocal_flush;
    stage_reciprocal_exponent <= reciprocal_exponent;
    stage_root_exponent       <= root_exponent;
    stage_rcp_index           <= fraction[22:16];
  end

  always_ff @(posedge index_clk) begin
    stage_rsq_index           <= {~exponent[0], fraction[22:17]};
    stage_trig_index          <= truncated;
    stage_clamp_low           <= clamp_low;
    stage_clamp_high          <= clamp_high;
    stage_whole               <= whole;
    stage_round_up            <= round_bit && (sticky || whole[0]);
  end

  // Tables
  logic [6:0]  rcp_fraction;
  logic [6:0]  rsq_fraction;
  logic [31:0] sin_value;
  logic [31:0] cos_value;

  feu_sfu_tables u_tables (
    .rcp_index    (stage_rcp_index),
    .rsq_index    (stage_rsq_index),
    .trig_index   (stage_trig_index),
    .rcp_fraction (rcp_fraction),
    .rsq_fraction (rsq_fraction),
    .sin_value    (sin_value),
    .cos_value    (cos_value)
  );

  // Reciprocal
  logic [31:0] reciprocal;

  always_comb begin
    if (stage_nan) begin
      reciprocal = QUIET_NAN;
    end else if (stage_zero) begin
      reciprocal = {stage_sign, INFINITY};
    end else if (stage_special || stage_reciprocal_flush) begin
      reciprocal = {stage_sign, 31'd0};
    end else begin
      reciprocal = {stage_sign, stage_reciprocal_exponent, rcp_fraction, 16'd0};
    end
  end

  // Reciprocal square root
  logic [31:0] reciprocal_root;

  always_comb begin
    if (stage_nan) begin
      reciprocal_root = QUIET_NAN;
    end else if (stage_zero) begin
      reciprocal_root = {stage_sign, INFINITY};
    end else if (stage_sign) begin
      reciprocal_root = QUIET_NAN;
    end else if (stage_special) begin
      reciprocal_root = 32'd0;
    end else begin
      reciprocal_root = {1'b0, stage_root_exponent, rsq_fraction, 16'd0};
    end
  end

  // Rounded integer to binary32
  logic [6:0]  nearest;
  logic [2:0]  top_bit;
  logic [5:0]  normalized;
  logic [31:0] integer_value;

  always_comb begin
    if (stage_clamp_low) begin
      nearest = 7'd0;
    end else if (stage_clamp_high) begin
      nearest = STEPS;
    end else begin
      nearest = {1'b0, stage_whole} + {6'd0, stage_round_up};
    end
  end

  always_comb begin
    top_bit = 3'd0;
    for (int i = 1; i < 7; i++) begin
      if (nearest[i]) begin
        top_bit = 3'(i);
      end
    end
  end

  assign normalized = 6'(nearest << (3'd6 - top_bit));

  always_comb begin
    if (nearest == 7'd0) begin
      integer_value = 32'd0;
    end else begin
      integer_value = {1'b0, 8'd127 + {5'd0, top_bit}, normalized, 17'd0};
    end
  end

  // Result
  always_comb begin
    case (stage_operation)
      RCP:     result = reciprocal;
      RSQ:     result = reciprocal_root;
      RNDI:    result = integer_value;
      STAB:    result = sin_value;
      default: result = cos_value;
    endcase
  end

endmodule
