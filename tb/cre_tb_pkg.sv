// -----------------------------------------------------------------------------
// cre_tb_pkg.sv  Reference arithmetic for the testbench
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

package cre_tb_pkg;

  localparam logic [63:0] F64_QNAN = 64'h7FF8_0000_0000_0000;
  localparam logic [31:0] F32_QNAN = 32'h7FC0_0000;

  // ---------------------------------------------------------------------------
  // Classification
  // ---------------------------------------------------------------------------
  function automatic bit f64_is_nan(logic [63:0] a);
    return (a[62:52] == 11'h7FF) && (a[51:0] != 52'd0);
  endfunction

  function automatic bit f64_finite(logic [63:0] a);
    return a[62:52] != 11'h7FF;
  endfunction

  function automatic bit f32_is_nan(logic [31:0] a);
    return (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
  endfunction

  function automatic bit f32_finite(logic [31:0] a);
    return a[30:23] != 8'hFF;
  endfunction

  // ---------------------------------------------------------------------------
  // Binary32 to and from binary64 bit patterns
  // ---------------------------------------------------------------------------
  // Widening is exact.
  function automatic logic [63:0] f32_to_f64(logic [31:0] a);
    logic        sign;
    logic [7:0]  exponent;
    logic [22:0] fraction;
    logic [51:0] wide;
    int          leading;
    sign     = a[31];
    exponent = a[30:23];
    fraction = a[22:0];
    if (exponent == 8'hFF)
      return (fraction == 0) ? {sign, 11'h7FF, 52'd0} : F64_QNAN;
    if (exponent == 8'd0) begin
      if (fraction == 0)
        return {sign, 63'd0};
      leading = 0;
      for (int i = 0; i < 23; i++)
        if (fraction[i])
          leading = i;
      wide = 52'(fraction) << (52 - leading);
      return {sign, 11'(leading - 149 + 1023), wide};
    end
    return {sign, 11'(int'(exponent) - 127 + 1023), fraction, 29'd0};
  endfunction

  // Narrowing rounds to nearest even, with subnormal results and overflow.
  function automatic logic [31:0] f64_to_f32(logic [63:0] d);
    logic        sign;
    int          exponent;
    logic [52:0] mantissa;
    logic [63:0] wide;
    logic [63:0] quotient;
    logic [63:0] rest;
    logic [63:0] half;
    logic [31:0] result;
    int          shift;
    bit          round_up;
    sign = d[63];
    if (d[62:52] == 11'h7FF)
      return (d[51:0] == 0) ? {sign, 8'hFF, 23'd0} : F32_QNAN;
    if (d[62:0] == 63'd0)
      return {sign, 31'd0};
    if (d[62:52] == 11'd0)
      return {sign, 31'd0};
    exponent = int'(d[62:52]) - 1023;
    mantissa = {1'b1, d[51:0]};
    if (exponent >= 128)
      return {sign, 8'hFF, 23'd0};

    // Normal range: keep 24 bits, round on the 29 below
    if (exponent >= -126) begin
      round_up = d[28] && ((d[27:0] != 0) || d[29]);
      result = {1'b0, 8'(exponent + 127), d[51:29]} + 32'(round_up);
      if (result[30:23] == 8'hFF)
        return {sign, 8'hFF, 23'd0};
      return {sign, result[30:0]};
    end

    // Subnormal range: value = mantissa * 2^(exponent-52), unit 2^-149
    shift = -exponent - 97;
    if (shift > 54)
      return {sign, 31'd0};
    wide     = 64'(mantissa);
    quotient = wide >> shift;
    rest     = wide - (quotient << shift);
    half     = 64'd1 << (shift - 1);
    round_up = (rest > half) || ((rest == half) && quotient[0]);
    result   = 32'(quotient) + 32'(round_up);
    return {sign, result[30:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Single additions
  // ---------------------------------------------------------------------------
  function automatic logic [63:0] f64_add(logic [63:0] a, logic [63:0] b);
    logic [63:0] sum;
    if (f64_is_nan(a) || f64_is_nan(b))
      return F64_QNAN;
    sum = $realtobits($bitstoreal(a) + $bitstoreal(b));
    if (f64_is_nan(sum))
      return F64_QNAN;
    return sum;
  endfunction

  // The binary64 sum of two binary32 values rounded again to binary32 is
  // correctly rounded, since 53 >= 2 x 24 + 2.
  function automatic logic [31:0] f32_add(logic [31:0] a, logic [31:0] b);
    logic [63:0] sum;
    if (f32_is_nan(a) || f32_is_nan(b))
      return F32_QNAN;
    sum = $realtobits($bitstoreal(f32_to_f64(a)) + $bitstoreal(f32_to_f64(b)));
    if (f64_is_nan(sum))
      return F32_QNAN;
    return f64_to_f32(sum);
  endfunction

  // ---------------------------------------------------------------------------
  // Lane operations (binary32 values sit in bits 31:0)
  // ---------------------------------------------------------------------------
  function automatic logic [63:0] lane_add(bit fp64, logic [63:0] a, logic [63:0] b);
    if (fp64)
      return f64_add(a, b);
    return {32'd0, f32_add(a[31:0], b[31:0])};
  endfunction

  function automatic logic [63:0] lane_neg(bit fp64, logic [63:0] a);
    if (fp64)
      return {~a[63], a[62:0]};
    return {32'd0, ~a[31], a[30:0]};
  endfunction

  function automatic logic [63:0] lane_sub(bit fp64, logic [63:0] a, logic [63:0] b);
    return lane_add(fp64, a, lane_neg(fp64, b));
  endfunction

  function automatic bit lane_finite(bit fp64, logic [63:0] a);
    return fp64 ? f64_finite(a) : f32_finite(a[31:0]);
  endfunction

  // Knuth two-sum error; exact when s = RNE(a + b) is finite
  function automatic logic [63:0] two_sum_error(bit fp64, logic [63:0] a, logic [63:0] b, logic [63:0] s);
    logic [63:0] b_virtual;
    logic [63:0] a_virtual;
    b_virtual = lane_sub(fp64, s, a);
    a_virtual = lane_sub(fp64, s, b_virtual);
    return lane_add(fp64, lane_sub(fp64, a, a_virtual), lane_sub(fp64, b, b_virtual));
  endfunction

  // Compensated update of one lane, returned as {high, low}
  function automatic logic [127:0] lane_update(bit fp64, logic [63:0] high, logic [63:0] low, logic [63:0] addend);
    logic [63:0] s;
    logic [63:0] e;
    logic [63:0] t;
    logic [63:0] h;
    s = lane_add(fp64, high, addend);
    if (!lane_finite(fp64, s))
      return {s, 64'd0};
    e = two_sum_error(fp64, high, addend, s);
    t = lane_add(fp64, low, e);
    h = lane_add(fp64, s, t);
    if (!lane_finite(fp64, h))
      return {h, 64'd0};
    return {h, two_sum_error(fp64, s, t, h)};
  endfunction

  // Fast two-sum of the drain
  function automatic logic [127:0] lane_renorm(bit fp64, logic [63:0] high, logic [63:0] low);
    logic [63:0] s;
    if (!lane_finite(fp64, high))
      return {high, 64'd0};
    s = lane_add(fp64, high, low);
    return {s, lane_sub(fp64, low, lane_sub(fp64, s, high))};
  endfunction

  // ---------------------------------------------------------------------------
  // Word operations (one FP64 lane or two FP32 lanes)
  // ---------------------------------------------------------------------------
  function automatic logic [127:0] word_update(bit fp64, logic [63:0] high, logic [63:0] low, logic [63:0] addend);
    logic [127:0] lane0;
    logic [127:0] lane1;
    if (fp64)
      return lane_update(1'b1, high, low, addend);
    lane0 = lane_update(1'b0, {32'd0, high[31:0]}, {32'd0, low[31:0]}, {32'd0, addend[31:0]});
    lane1 = lane_update(1'b0, {32'd0, high[63:32]}, {32'd0, low[63:32]}, {32'd0, addend[63:32]});
    return {lane1[95:64], lane0[95:64], lane1[31:0], lane0[31:0]};
  endfunction

  function automatic logic [127:0] word_renorm(bit fp64, logic [63:0] high, logic [63:0] low);
    logic [127:0] lane0;
    logic [127:0] lane1;
    if (fp64)
      return lane_renorm(1'b1, high, low);
    lane0 = lane_renorm(1'b0, {32'd0, high[31:0]}, {32'd0, low[31:0]});
    lane1 = lane_renorm(1'b0, {32'd0, high[63:32]}, {32'd0, low[63:32]});
    return {lane1[95:64], lane0[95:64], lane1[31:0], lane0[31:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Operand generators
  // ---------------------------------------------------------------------------
  function automatic logic [63:0] random_f64(int exponent_low, int exponent_high);
    logic [51:0] fraction;
    fraction = {$urandom(), $urandom()};
    return {1'($urandom()), 11'(1023 + $urandom_range(exponent_high - exponent_low) + exponent_low), fraction};
  endfunction

  function automatic logic [31:0] random_f32(int exponent_low, int exponent_high);
    return {1'($urandom()), 8'(127 + $urandom_range(exponent_high - exponent_low) + exponent_low), 23'($urandom())};
  endfunction

  // Any bit pattern, biased towards the edges of the range
  function automatic logic [63:0] edge_f64();
    case ($urandom_range(7))
      0: return {1'($urandom()), 11'd0, 20'($urandom()), 32'($urandom())};
      1: return {1'($urandom()), 11'($urandom_range(3)), 20'($urandom()), 32'($urandom())};
      2: return {1'($urandom()), 11'h7FE - 11'($urandom_range(2)), 20'($urandom()), 32'($urandom())};
      3: return {1'($urandom()), 63'd0};
      4: return {1'($urandom()), 11'h7FF, 52'($urandom_range(1))};
      default: return {$urandom(), $urandom()};
    endcase
  endfunction

  function automatic logic [31:0] edge_f32();
    case ($urandom_range(7))
      0: return {1'($urandom()), 8'd0, 23'($urandom())};
      1: return {1'($urandom()), 8'($urandom_range(3)), 23'($urandom())};
      2: return {1'($urandom()), 8'hFE - 8'($urandom_range(2)), 23'($urandom())};
      3: return {1'($urandom()), 31'd0};
      4: return {1'($urandom()), 8'hFF, 23'($urandom_range(1))};
      default: return $urandom();
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Steered rows for the adder's rare operand classes
  // ---------------------------------------------------------------------------
  // A first value H and small values that stay exact errors of H, so that
  // step B folds two chosen small values and step C meets ties, carries into
  // the exponent, cancellation and subnormal errors.
  function automatic logic [63:0] steered_fraction(int fraction_width);
    logic [63:0] fraction;
    logic [63:0] mask;
    int          trailing;
    mask     = (64'd1 << fraction_width) - 1;
    fraction = {$urandom(), $urandom()} & mask;
    case ($urandom_range(5))
      0: fraction = 64'd0;
      1: fraction = mask;
      2: begin
        trailing = $urandom_range(fraction_width - 1);
        fraction = ((fraction >> trailing << trailing) | (64'd1 << trailing)) & mask;
      end
      3: fraction = 64'd1 << $urandom_range(fraction_width - 1);
      default: ;
    endcase
    return fraction;
  endfunction

  function automatic logic [63:0] make_lane(bit fp64, bit sign, int exponent, logic [63:0] fraction);
    int top;
    top = fp64 ? 2046 : 254;
    if (exponent < 0)
      exponent = 0;
    if (exponent > top)
      exponent = top;
    if (fp64)
      return {sign, 11'(exponent), fraction[51:0]};
    return {32'd0, sign, 8'(exponent), fraction[22:0]};
  endfunction

  function automatic void steered_lane(bit fp64, ref logic [63:0] values[4]);
    int fraction_width;
    int precision;
    int top;
    int first;
    fraction_width = fp64 ? 52 : 23;
    precision      = fraction_width + 1;
    top            = fp64 ? 2046 : 254;
    first          = (fp64 ? 1023 : 127) + $urandom_range(40) - 20;
    if ($urandom_range(3) == 0)
      first = $urandom_range(top - 1) + 1;
    if ($urandom_range(7) == 0)
      first = precision + $urandom_range(8);
    values[0] = make_lane(fp64, 1'($urandom()), first, steered_fraction(fraction_width));
    for (int k = 1; k < 4; k++)
      case ($urandom_range(6))
        0: values[k] = make_lane(fp64, 1'($urandom()), first - precision, 64'd0);
        1: values[k] = make_lane(fp64, 1'($urandom()), first - precision - 1, 64'd0);
        2: values[k] = make_lane(fp64, 1'($urandom()), first - precision - $urandom_range(precision + 4),
                                 steered_fraction(fraction_width));
        3: values[k] = make_lane(fp64, 1'($urandom()), first - precision - $urandom_range(4),
                                 steered_fraction(fraction_width));
        4: values[k] = make_lane(fp64, 1'($urandom()), first + $urandom_range(4) - 2,
                                 steered_fraction(fraction_width));
        5: values[k] = (values[k-1] ^ (fp64 ? 64'h8000_0000_0000_0000 : 64'h8000_0000)) + 64'($urandom_range(64)) - 64'd32;
        default: values[k] = make_lane(fp64, 1'($urandom()), first - precision - 1 - $urandom_range(2),
                                       steered_fraction(fraction_width));
      endcase
  endfunction

  // Four words for one row, both FP32 lanes steered apart
  function automatic void steered_words(bit fp64, ref logic [63:0] words[4]);
    logic [63:0] lane0[4];
    logic [63:0] lane1[4];
    steered_lane(fp64, lane0);
    if (!fp64)
      steered_lane(1'b0, lane1);
    for (int k = 0; k < 4; k++)
      words[k] = fp64 ? lane0[k] : {lane1[k][31:0], lane0[k][31:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Directed update sequences, four addends into a cleared row
  // ---------------------------------------------------------------------------
  // Each sequence reaches an adder corner that random operands missed: a
  // sticky bit lost in the alignment of step B, rounding of the low word in
  // step C, a trailing-zero count of the folded low word, the denormal shift
  // of a subnormal error, a carry of the rounding into the exponent, the
  // increment of a subnormal sum, negation in step C, and a near cancellation
  // of the low word and the error in step B.
  function automatic void directed_sequences(bit fp64, ref logic [63:0] sequences[$][4]);
    sequences.delete();
    if (fp64) begin
      sequences.push_back('{64'hC008_9FE5_332B_A26B, 64'h3CB0_0000_0000_0000, 64'hBCBF_FFFF_FDFF_FFFF, 64'h400B_6AE4_AFC3_9558});
      sequences.push_back('{64'hC021_0000_0000_0040, 64'h3CD0_0000_0000_0000, 64'hBCA0_0400_0000_0100, 64'h3C9F_FFFF_FBFF_FFFF});
      sequences.push_back('{64'hB960_0000_0000_0010, 64'h3960_0000_0000_000F, 64'hB5F1_B583_3E55_4E76, 64'h35F1_B583_3E55_4E79});
      sequences.push_back('{64'h03C0_0000_0000_0000, 64'h8000_0000_0000_0000, 64'h8050_0000_0000_0000, 64'h8060_0000_0000_0000});
      sequences.push_back('{64'h8000_1AE5_72E5_1573, 64'h0000_1AE5_72E5_1572, 64'h0020_0000_0000_0100, 64'h8025_86A0_FA0E_368E});
      sequences.push_back('{64'h0021_5207_B049_9500, 64'h0000_0000_0000_0000, 64'h000E_D0FE_F111_FFEC, 64'h800E_D0FE_F111_FFED});
      sequences.push_back('{64'h0170_0000_0000_0000, 64'h8000_0000_0002_0000, 64'h8170_0000_0000_0000, 64'h0000_0000_0000_0000});
      sequences.push_back('{64'h403E_9DE5_58E2_EB09, 64'h3CD0_0000_0000_0000, 64'hBCD0_0000_0000_0014, 64'h3CE0_0000_0000_0000});
    end else begin
      sequences.push_back('{64'h40E6_466F_BF80_0001, 64'h0037_69CB_B380_0000, 64'h0000_0040_3280_8001, 64'h4120_C216_B280_8000});
      sequences.push_back('{64'h815A_6770_80CB_D396, 64'h007F_FFDF_007F_FEFF, 64'h807F_FFDF_88A5_539A, 64'h0088_0000_0904_0020});
      sequences.push_back('{64'hBF10_0000_0E38_F592, 64'h2FD1_D818_81FF_FFFF, 64'hB280_0000_0F31_AB80, 64'hAA35_21DB_0056_BDA9});
      sequences.push_back('{64'hC77F_FFFF_079B_F480, 64'h3A7F_FFFF_0036_5FAF, 64'h4800_2000_881B_42DE, 64'h3ACD_C499_077F_FFFF});
      sequences.push_back('{64'hC280_0000_113C_F000, 64'hB680_0000_0480_0000, 64'h363C_2800_0480_8000, 64'hB680_0000_833C_3CA6});
      sequences.push_back('{64'hBEA1_920A_9D2C_26A0, 64'hB114_7034_1061_B089, 64'hB229_8467_9100_0000, 64'h3F6B_2A36_1100_0000});
    end
  endfunction

endpackage
