// Binary32 adder with the numerics of feu_fma at b = 1.0, two cycles from operands to sum.
// The first stage orders the operands by magnitude, aligns the smaller one with guard, round and
// sticky bits and adds or subtracts, so the difference is never negative. The second stage
// normalizes, rounds to nearest even and packs, flushing results below 2^-126 to zero.
// Each stage is clocked only when its valid is high, so an idle adder holds its last sum.
module feu_fp_add (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        operand_valid,
  input  logic        stage_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // Unpack
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic        zero_a;
  logic        zero_b;
  logic        inf_a;
  logic        inf_b;
  logic        nan_a;
  logic        nan_b;
  logic [30:0] magnitude_a;
  logic [30:0] magnitude_b;

  assign exponent_a  = a[30:23];
  assign exponent_b  = b[30:23];
  assign zero_a      = exponent_a == 8'd0;
  assign zero_b      = exponent_b == 8'd0;
  assign inf_a       = exponent_a == 8'hFF && a[22:0] == 23'd0;
  assign inf_b       = exponent_b == 8'hFF && b[22:0] == 23'd0;
  assign nan_a       = exponent_a == 8'hFF && a[22:0] != 23'd0;
  assign nan_b       = exponent_b == 8'hFF && b[22:0] != 23'd0;
  assign magnitude_a = zero_a ? 31'd0 : a[30:0];
  assign magnitude_b = zero_b ? 31'd0 : b[30:0];

  // Order by magnitude
  logic        a_larger;
  logic [7:0]  exponent_large;
  logic [23:0] mantissa_large;
  logic [23:0] mantissa_small;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic [7:0]  distance;

  assign a_larger       = magnitude_a >= magnitude_b;
  assign exponent_large = a_larger ? exponent_a : exponent_b;
  assign mantissa_large = a_larger ? {!zero_a, magnitude_a[22:0]} : {!zero_b, magnitude_b[22:0]};
  assign mantissa_small = a_larger ? {!zero_b, magnitude_b[22:0]} : {!zero_a, magnitude_a[22:0]};
  assign a_minus_b      = exponent_a - exponent_b;
  assign b_minus_a      = exponent_b - exponent_a;
  assign distance       = a_larger ? a_minus_b : b_minus_a;

  // Align the smaller operand
  // The window holds the mantissa, guard and round bits and a sticky bit that collects every bit
  // shifted below it. A shift of 26 already leaves only the sticky bit.
  logic [4:0]  shift;
  logic [49:0] small_field;
  logic [26:0] small_window;
  logic [26:0] large_window;

  assign shift        = distance >= 8'd26 ? 5'd26 : distance[4:0];
  assign small_field  = {mantissa_small, 26'd0} >> shift;
  assign small_window = {small_field[49:24], |small_field[23:0]};
  assign large_window = {mantissa_large, 3'd0};

  // Add or subtract
  logic        subtract;
  logic [27:0] window_sum;

  assign subtract   = a[31] != b[31];
  assign window_sum = subtract ? 28'(large_window) - 28'(small_window)
                               : 28'(large_window) + 28'(small_window);

  // Special results
  logic special_nan;
  logic special_inf;
  logic special_sign;

  assign special_nan  = nan_a || nan_b || (inf_a && inf_b && subtract);
  assign special_inf  = inf_a || inf_b;
  assign special_sign = inf_a ? a[31] : b[31];

  // Sum register, two gates for its 41 bits
  logic        window_clk;
  logic        exponent_clk;
  logic [27:0] window_stage;
  logic [7:0]  exponent_stage;
  logic        sign_stage;
  logic        zero_sign_stage;
  logic        special_nan_stage;
  logic        special_inf_stage;
  logic        special_sign_stage;

  feu_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  feu_clock_gate u_exponent_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (exponent_clk)
  );

  always_ff @(posedge window_clk) begin
    window_stage    <= window_sum;
    sign_stage      <= a_larger ? a[31] : b[31];
    zero_sign_stage <= a[31] && b[31];
  end

  always_ff @(posedge exponent_clk) begin
    exponent_stage     <= exponent_large;
    special_nan_stage  <= special_nan;
    special_inf_stage  <= special_inf;
    special_sign_stage <= special_sign;
  end

  // Normalize
  // Bit 27 of the window carries the exponent of the larger operand plus one.
  logic [4:0]        leading_zeros;
  logic [27:0]       normalized;
  logic [23:0]       mantissa;
  logic              guard;
  logic              sticky;
  logic signed [9:0] normal_exponent;

  always_comb begin
    leading_zeros = 5'd28;
    for (int i = 0; i < 28; i++) begin
      if (window_stage[i]) begin
        leading_zeros = 5'(27 - i);
      end
    end
  end

  assign normalized      = window_stage << leading_zeros;
  assign mantissa        = normalized[27:4];
  assign guard           = normalized[3];
  assign sticky          = |normalized[2:0];
  assign normal_exponent = 10'(exponent_stage) + 10'sd1 - 10'(leading_zeros);

  // Round to nearest even
  logic              round_up;
  logic [24:0]       rounded;
  logic signed [9:0] rounded_exponent;
  logic              zero_result;
  logic              overflow;
  logic              underflow;
  logic [31:0]       packed_sum;

  assign round_up         = guard && (sticky || mantissa[0]);
  assign rounded          = {1'b0, mantissa} + 25'(round_up);
  assign rounded_exponent = normal_exponent + 10'(rounded[24]);
  assign zero_result      = window_stage == 28'd0;
  assign overflow         = rounded_exponent >= 10'sd255;
  assign underflow        = rounded_exponent <= 10'sd0;

  // Pack
  always_comb begin
    if (special_nan_stage) begin
      packed_sum = QUIET_NAN;
    end else if (special_inf_stage) begin
      packed_sum = {special_sign_stage, 8'hFF, 23'd0};
    end else if (zero_result) begin
      packed_sum = {zero_sign_stage, 31'd0};
    end else if (overflow) begin
      packed_sum = {sign_stage, 8'hFF, 23'd0};
    end else if (underflow) begin
      packed_sum = {sign_stage, 31'd0};
    end else begin
      packed_sum = {sign_stage, rounded_exponent[7:0], rounded[22:0]};
    end
  end

  // Sum output register
  logic sum_clk;

  feu_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= packed_sum;
  end

endmodule
