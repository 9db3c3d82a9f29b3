// Special-function seeds of the front end: reciprocal and reciprocal square root
// seeds from 8-bit tables, round to integer, and the sin/cos table of n pi / 64.
// It is one level of logic between the front end's operand and result registers,
// which give it the latency of 2 that the program sees.
module feu_sfu (
  input  logic [2:0]  operation,
  input  logic [31:0] operand,
  output logic [31:0] result
);

  localparam logic [2:0]  RCP       = 3'd0;
  localparam logic [2:0]  RSQ       = 3'd1;
  localparam logic [2:0]  RNDI      = 3'd2;
  localparam logic [2:0]  STAB      = 3'd3;
  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;
  localparam logic [31:0] POS_INF   = 32'h7F80_0000;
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

  // Tables
  logic [6:0]  rsq_index;
  logic [6:0]  trig_index;
  logic [6:0]  rcp_fraction;
  logic [6:0]  rsq_fraction;
  logic [31:0] sin_value;
  logic [31:0] cos_value;

  // The exponent is odd exactly when the unbiased power is even.
  assign rsq_index = {~exponent[0], fraction[22:17]};

  feu_sfu_tables u_tables (
    .rcp_index    (fraction[22:16]),
    .rsq_index    (rsq_index),
    .trig_index   (trig_index),
    .rcp_fraction (rcp_fraction),
    .rsq_fraction (rsq_fraction),
    .sin_value    (sin_value),
    .cos_value    (cos_value)
  );

  // Reciprocal
  // The seed's exponent is 253 - e, and 253 or more flushes to a zero.
  logic [31:0] reciprocal;

  always_comb begin
    if (nan) begin
      reciprocal = QUIET_NAN;
    end else if (zero) begin
      reciprocal = {sign, POS_INF[30:0]};
    end else if (special || exponent >= 8'd253) begin
      reciprocal = {sign, 31'd0};
    end else begin
      reciprocal = {sign, 8'd253 - exponent, rcp_fraction, 16'd0};
    end
  end

  // Reciprocal square root
  // 126 - floor((e - 127) / 2) is 190 - e / 2 rounded up.
  logic [7:0]  half_exponent;
  logic [31:0] reciprocal_root;

  assign half_exponent = {1'b0, exponent[7:1]} + {7'd0, exponent[0]};

  always_comb begin
    if (nan) begin
      reciprocal_root = QUIET_NAN;
    end else if (zero) begin
      reciprocal_root = {sign, POS_INF[30:0]};
    end else if (sign) begin
      reciprocal_root = QUIET_NAN;
    end else if (special) begin
      reciprocal_root = 32'd0;
    end else begin
      reciprocal_root = {1'b0, 8'd190 - half_exponent, rsq_fraction, 16'd0};
    end
  end

  // Integer part and rounding
  // Only exponents 126 to 132 give an integer between 1 and 63. Below that
  // the value truncates to 0 and rounds to 0 or 1; above it clamps to 64.
  logic        below_half;
  logic        above_range;
  logic [2:0]  shift;
  logic [29:0] window;
  logic [5:0]  whole;
  logic        round_bit;
  logic        sticky;
  logic [6:0]  rounded;
  logic [6:0]  truncated;
  logic [6:0]  nearest;

  assign below_half  = exponent < 8'd126;
  assign above_range = exponent > 8'd132;
  assign shift       = 3'(exponent - 8'd126);
  assign window      = {6'd0, 1'b1, fraction} << shift;
  assign whole       = window[29:24];
  assign round_bit   = window[23];
  assign sticky      = window[22:0] != 23'd0;
  assign rounded     = {1'b0, whole} + 7'(round_bit && (sticky || whole[0]));

  always_comb begin
    if (nan || zero || sign || below_half) begin
      truncated = 7'd0;
      nearest   = 7'd0;
    end else if (special || above_range) begin
      truncated = STEPS;
      nearest   = STEPS;
    end else begin
      truncated = {1'b0, whole};
      nearest   = rounded;
    end
  end

  assign trig_index = truncated;

  // Integer to binary32
  logic [2:0]  top_bit;
  logic [5:0]  normalized;
  logic [31:0] integer_value;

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
    case (operation)
      RCP:     result = reciprocal;
      RSQ:     result = reciprocal_root;
      RNDI:    result = integer_value;
      STAB:    result = sin_value;
      default: result = cos_value;
    endcase
  end

endmodule
