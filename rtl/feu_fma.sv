// Fused multiply-add on binary32 operands, five enabled cycles from operand capture to result.
// The operands are captured as they come, so the result can be fed straight back into c. The
// next stage forms the full product and aligns the addend against it in a 74-bit window, the
// third adds or subtracts and counts leading zeros, the fourth normalizes and the last rounds to
// nearest even and packs. Subnormal inputs count as zeros, results below 2^-126 after rounding
// flush to zero and every NaN result is the canonical quiet NaN.
module feu_fma (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  input  logic        negate_product,
  input  logic        negate_addend,
  output logic [31:0] result
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // Operand capture
  logic [31:0] a_issue;
  logic [31:0] b_issue;
  logic [31:0] c_issue;
  logic        negate_product_issue;
  logic        negate_addend_issue;

  always_ff @(posedge clk) begin
    if (enable) begin
      a_issue              <= a;
      b_issue              <= b;
      c_issue              <= c;
      negate_product_issue <= negate_product;
      negate_addend_issue  <= negate_addend;
    end
  end

  // Unpack
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [7:0]  exponent_c;
  logic        zero_a;
  logic        zero_b;
  logic        zero_c;
  logic        inf_a;
  logic        inf_b;
  logic        inf_c;
  logic        nan_a;
  logic        nan_b;
  logic        nan_c;

  assign exponent_a = a_issue[30:23];
  assign exponent_b = b_issue[30:23];
  assign exponent_c = c_issue[30:23];
  assign zero_a     = exponent_a == 8'd0;
  assign zero_b     = exponent_b == 8'd0;
  assign zero_c     = exponent_c == 8'd0;
  assign inf_a      = exponent_a == 8'hFF && a_issue[22:0] == 23'd0;
  assign inf_b      = exponent_b == 8'hFF && b_issue[22:0] == 23'd0;
  assign inf_c      = exponent_c == 8'hFF && c_issue[22:0] == 23'd0;
  assign nan_a      = exponent_a == 8'hFF && a_issue[22:0] != 23'd0;
  assign nan_b      = exponent_b == 8'hFF && b_issue[22:0] != 23'd0;
  assign nan_c      = exponent_c == 8'hFF && c_issue[22:0] != 23'd0;

  // Signs and special results
  logic product_sign;
  logic addend_sign;
  logic product_zero;
  logic product_inf;
  logic special_nan;
  logic special_inf;
  logic special_sign;

  assign product_sign = a_issue[31] ^ b_issue[31] ^ negate_product_issue;
  assign addend_sign  = c_issue[31] ^ negate_addend_issue;
  assign product_zero = zero_a || zero_b;
  assign product_inf  = inf_a || inf_b;
  assign special_nan  = nan_a || nan_b || nan_c
                     || (product_inf && product_zero)
                     || (product_inf && inf_c && product_sign != addend_sign);
  assign special_inf  = product_inf || inf_c;
  assign special_sign = product_inf ? product_sign : addend_sign;

  // Product
  logic [47:0] product;

  assign product = {1'b1, a_issue[22:0]} * {1'b1, b_issue[22:0]};

  // Addend alignment
  // The window holds the product in bits 47:0 and the addend mantissa starts at bits 73:50, which
  // is its place when its exponent is 27 above that of the product. A shift to the right of
  // exponent_a + exponent_b - exponent_c - 100 brings it into line. Bits shifted past the window
  // only set the sticky bit, and the shift saturates at 74 where the addend lies wholly in it.
  // An addend further up keeps bits 73:50, and the product below it then stands for less than a
  // quarter of its last place either way, so the rounding is the same. With a zero addend this
  // case means a biased product exponent of -27 or less, which flushes to zero in any window.
  logic signed [9:0] shift_raw;
  logic              addend_on_top;
  logic [6:0]        shift;
  logic [23:0]       addend_mantissa;
  logic [97:0]       addend_field;
  logic signed [9:0] window_exponent;

  assign shift_raw       = 10'(exponent_a) + 10'(exponent_b) - 10'(exponent_c) - 10'sd100;
  assign addend_on_top   = product_zero || shift_raw <= 10'sd0;
  assign shift           = addend_on_top ? 7'd0 : (shift_raw >= 10'sd74 ? 7'd74 : shift_raw[6:0]);
  assign addend_mantissa = zero_c ? 24'd0 : {1'b1, c_issue[22:0]};
  assign addend_field    = {addend_mantissa, 74'd0} >> shift;

  // Exponent of window bit 73, biased by 127
  assign window_exponent = addend_on_top ? 10'(exponent_c) : 10'(exponent_a) + 10'(exponent_b) - 10'sd100;

  // Align register
  logic [47:0]       product_align;
  logic [73:0]       addend_align;
  logic              sticky_align;
  logic              product_sign_align;
  logic              addend_sign_align;
  logic signed [9:0] exponent_align;
  logic              special_nan_align;
  logic              special_inf_align;
  logic              special_sign_align;

  always_ff @(posedge clk) begin
    if (enable) begin
      product_align      <= product_zero ? 48'd0 : product;
      addend_align       <= addend_field[97:24];
      sticky_align       <= |addend_field[23:0];
      product_sign_align <= product_sign;
      addend_sign_align  <= addend_sign;
      exponent_align     <= window_exponent;
      special_nan_align  <= special_nan;
      special_inf_align  <= special_inf;
      special_sign_align <= special_sign;
    end
  end

  // Add or subtract
  // The product and the addend with its sign are summed. A subtraction also forms the addend
  // minus the product, which is kept when the sum is negative. When addend bits were shifted
  // out, the difference is taken one lower and the sticky bit stands for the fraction left over.
  logic [74:0] product_window;
  logic [74:0] addend_window;
  logic        subtract;
  logic [74:0] addend_operand;
  logic [74:0] signed_sum;
  logic [73:0] addend_minus_product;
  logic        addend_larger;
  logic [73:0] magnitude;
  logic        magnitude_sign;

  assign product_window       = {27'd0, product_align};
  assign addend_window        = {1'b0, addend_align};
  assign subtract             = product_sign_align != addend_sign_align;
  assign addend_operand       = subtract ? ~addend_window : addend_window;
  assign signed_sum           = product_window + addend_operand + 75'(subtract && !sticky_align);
  assign addend_minus_product = addend_window[73:0] - product_window[73:0];
  assign addend_larger        = subtract && signed_sum[74];
  assign magnitude            = addend_larger ? addend_minus_product : signed_sum[73:0];
  assign magnitude_sign       = addend_larger ? addend_sign_align : product_sign_align;

  // Leading zeros
  logic [6:0] leading_zeros;

  always_comb begin
    leading_zeros = 7'd74;
    for (int i = 0; i < 74; i++) begin
      if (magnitude[i]) begin
        leading_zeros = 7'(73 - i);
      end
    end
  end

  // Sum register
  logic [73:0]       magnitude_sum;
  logic [6:0]        leading_zeros_sum;
  logic              sticky_sum;
  logic              sign_sum;
  logic              zero_sign_sum;
  logic signed [9:0] exponent_sum;
  logic              special_nan_sum;
  logic              special_inf_sum;
  logic              special_sign_sum;

  always_ff @(posedge clk) begin
    if (enable) begin
      magnitude_sum     <= magnitude;
      leading_zeros_sum <= leading_zeros;
      sticky_sum        <= sticky_align;
      sign_sum          <= magnitude_sign;
      zero_sign_sum     <= product_sign_align && addend_sign_align;
      exponent_sum      <= exponent_align;
      special_nan_sum   <= special_nan_align;
      special_inf_sum   <= special_inf_align;
      special_sign_sum  <= special_sign_align;
    end
  end

  // Normalize
  // An exact zero can only come with a clear sticky bit, since addend bits are shifted out only
  // when the product is far larger. Its sign is negative only for two negative zeros, because a
  // cancellation needs operands of opposite signs.
  logic [73:0]       normalized;
  logic              zero_result;
  logic signed [9:0] normal_exponent;

  assign normalized      = magnitude_sum << leading_zeros_sum;
  assign zero_result     = magnitude_sum == 74'd0 && !sticky_sum;
  assign normal_exponent = exponent_sum - 10'(leading_zeros_sum);

  // Normalize register
  logic [23:0]       mantissa_norm;
  logic              guard_norm;
  logic              sticky_norm;
  logic              sign_norm;
  logic              zero_norm;
  logic              zero_sign_norm;
  logic signed [9:0] exponent_norm;
  logic              special_nan_norm;
  logic              special_inf_norm;
  logic              special_sign_norm;

  always_ff @(posedge clk) begin
    if (enable) begin
      mantissa_norm     <= normalized[73:50];
      guard_norm        <= normalized[49];
      sticky_norm       <= |normalized[48:0] || sticky_sum;
      sign_norm         <= sign_sum;
      zero_norm         <= zero_result;
      zero_sign_norm    <= zero_sign_sum;
      exponent_norm     <= normal_exponent;
      special_nan_norm  <= special_nan_sum;
      special_inf_norm  <= special_inf_sum;
      special_sign_norm <= special_sign_sum;
    end
  end

  // Round to nearest even
  logic              round_up;
  logic [24:0]       rounded;
  logic signed [9:0] rounded_exponent;
  logic              overflow;
  logic              underflow;
  logic [31:0]       packed_result;

  assign round_up         = guard_norm && (sticky_norm || mantissa_norm[0]);
  assign rounded          = {1'b0, mantissa_norm} + 25'(round_up);
  assign rounded_exponent = exponent_norm + 10'(rounded[24]);
  assign overflow         = rounded_exponent >= 10'sd255;
  assign underflow        = rounded_exponent <= 10'sd0;

  // Pack
  always_comb begin
    if (special_nan_norm) begin
      packed_result = QUIET_NAN;
    end else if (special_inf_norm) begin
      packed_result = {special_sign_norm, 8'hFF, 23'd0};
    end else if (zero_norm) begin
      packed_result = {zero_sign_norm, 31'd0};
    end else if (overflow) begin
      packed_result = {sign_norm, 8'hFF, 23'd0};
    end else if (underflow) begin
      packed_result = {sign_norm, 31'd0};
    end else begin
      packed_result = {sign_norm, rounded_exponent[7:0], rounded[22:0]};
    end
  end

  // Result register
  always_ff @(posedge clk) begin
    if (enable) begin
      result <= packed_result;
    end
  end

endmodule
