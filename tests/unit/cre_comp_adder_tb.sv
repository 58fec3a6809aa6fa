// -----------------------------------------------------------------------------
// cre_comp_adder_tb.sv  Compensated adder and renormalizer unit testbench
// -----------------------------------------------------------------------------
module cre_comp_adder_tb;

  localparam int ADDER_LATENCY  = cre_slice_pkg::ADDER_LATENCY;
  localparam int RENORM_LATENCY = 2;
  localparam int DRAIN_LATENCY  = cre_pkg::RENORM_LATENCY;
  localparam int HISTORY        = 16;
  localparam int ACCUMULATORS   = 8;
  localparam int RANDOM_CYCLES  = 150000;
  localparam int REPORT_LIMIT   = 10;

  logic        clk = 1'b0;
  logic        format;
  logic [63:0] high;
  logic [63:0] low;
  logic [63:0] addend;
  logic [63:0] sum_high;
  logic [63:0] sum_low;
  logic        renorm_format;
  logic [63:0] renorm_high;
  logic [63:0] renorm_low;
  logic [63:0] out_high;
  logic [63:0] out_low;
  logic [63:0] drain_out_high;
  logic [63:0] drain_out_low;

  always #5 clk = ~clk;

  cre_comp_adder u_adder (
    .clk      (clk),
    .format   (format),
    .high     (high),
    .low      (low),
    .addend   (addend),
    .sum_high (sum_high),
    .sum_low  (sum_low)
  );

  cre_renorm_lane u_renorm (
    .clk      (clk),
    .format   (renorm_format),
    .in_high  (renorm_high),
    .in_low   (renorm_low),
    .out_high (out_high),
    .out_low  (out_low)
  );

  // The lane as the drain builds it, on an ungated clock
  cre_renorm_lane #(
    .ORDER_STAGE  (cre_pkg::RENORM_ORDER_STAGE),
    .ALIGN_STAGE  (cre_pkg::RENORM_ALIGN_STAGE),
    .ADD_STAGE    (cre_pkg::RENORM_ADD_STAGE),
    .ROUND_STAGE  (cre_pkg::RENORM_ROUND_STAGE),
    .OUTPUT_STAGE (cre_pkg::RENORM_OUTPUT_STAGE)
  ) u_drain_renorm (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (1'b0),
    .format      (renorm_format),
    .in_high     (renorm_high),
    .in_low      (renorm_low),
    .out_high    (drain_out_high),
    .out_low     (drain_out_low)
  );

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------

  localparam logic [63:0] DOUBLE_NAN = 64'h7FF8_0000_0000_0000;
  localparam logic [31:0] SINGLE_NAN = 32'h7FC0_0000;

  function automatic bit double_finite(logic [63:0] value);
    return value[62:52] != 11'h7FF;
  endfunction

  function automatic bit single_finite(logic [31:0] value);
    return value[30:23] != 8'hFF;
  endfunction

  function automatic logic [63:0] double_magnitude(logic [63:0] value);
    return {1'b0, value[62:0]};
  endfunction

  // FP64 two-sum with IEEE doubles: ordered fast two-sum is exact
  function automatic void double_two_sum(input logic [63:0] first, input logic [63:0] second, output logic [63:0] sum, output logic [63:0] error);
    real first_real;
    real second_real;
    real sum_real;
    real error_real;
    first_real  = $bitstoreal(first);
    second_real = $bitstoreal(second);
    sum_real    = first_real + second_real;
    sum         = $realtobits(sum_real);
    error       = 64'd0;
    if (!double_finite(sum)) begin
      if (sum[51:0] != 52'd0) begin
        sum = DOUBLE_NAN;
      end
      return;
    end
    if (double_magnitude(first) >= double_magnitude(second)) begin
      error_real = second_real - (sum_real - first_real);
    end else begin
      error_real = first_real - (sum_real - second_real);
    end
    error = $realtobits(error_real);
    if (error[62:0] == 63'd0) begin
      error = 64'd0;
    end
  endfunction

  // FP32 to FP64, exact
  function automatic logic [63:0] single_to_double(logic [31:0] value);
    logic [10:0] exponent;
    logic [51:0] fraction;
    int          top;
    if (value[30:23] == 8'hFF) begin
      return {value[31], 11'h7FF, value[22:0], 29'd0};
    end
    if (value[30:0] == 31'd0) begin
      return {value[31], 63'd0};
    end
    if (value[30:23] != 8'd0) begin
      exponent = 11'(int'(value[30:23]) - 127 + 1023);
      return {value[31], exponent, value[22:0], 29'd0};
    end
    top = 0;
    for (int i = 0; i < 23; i++) begin
      if (value[i]) begin
        top = i;
      end
    end
    exponent = 11'(top - 149 + 1023);
    fraction = 52'({value[22:0], 29'd0} << (23 - top));
    return {value[31], exponent, fraction};
  endfunction

  // FP64 to FP32 with round to nearest even
  function automatic logic [31:0] double_to_single(logic [63:0] value);
    int          unbiased;
    int          quantum;
    int          shift;
    logic [63:0] mantissa;
    logic [63:0] kept;
    logic [63:0] rest;
    logic [63:0] half;
    int          exponent;
    if (!double_finite(value)) begin
      return (value[51:0] != 52'd0) ? SINGLE_NAN : {value[63], 8'hFF, 23'd0};
    end
    if (value[62:0] == 63'd0) begin
      return {value[63], 31'd0};
    end
    unbiased = int'(value[62:52]) - 1023;
    mantissa = {11'd0, 1'b1, value[51:0]};
    quantum  = (unbiased - 23 > -149) ? unbiased - 23 : -149;
    shift    = quantum - (unbiased - 52);
    if (shift > 63) begin
      shift = 63;
    end
    kept = mantissa >> shift;
    rest = mantissa - (kept << shift);
    half = 64'd1 << (shift - 1);
    if (rest > half || (rest == half && kept[0])) begin
      kept = kept + 64'd1;
    end
    if (kept == 64'd1 << 24) begin
      kept    = 64'd1 << 23;
      quantum = quantum + 1;
    end
    if (kept >= 64'd1 << 23) begin
      exponent = quantum + 150;
      if (exponent >= 255) begin
        return {value[63], 8'hFF, 23'd0};
      end
      return {value[63], 8'(exponent), kept[22:0]};
    end
    return {value[63], 8'd0, kept[22:0]};
  endfunction

  // FP32 two-sum through FP64: exact sum for close exponents, else (x, y)
  function automatic void single_two_sum(input logic [31:0] first, input logic [31:0] second, output logic [31:0] sum, output logic [31:0] error);
    logic [63:0] first_double;
    logic [63:0] second_double;
    logic [63:0] sum_double;
    logic [63:0] error_double;
    logic [31:0] larger;
    logic [31:0] smaller;
    real         exact;
    int          distance;
    first_double  = single_to_double(first);
    second_double = single_to_double(second);
    error = 32'd0;
    if (!single_finite(first) || !single_finite(second)) begin
      sum_double = $realtobits($bitstoreal(first_double) + $bitstoreal(second_double));
      sum        = double_to_single(sum_double);
      return;
    end
    larger   = (first[30:0] >= second[30:0]) ? first : second;
    smaller  = (first[30:0] >= second[30:0]) ? second : first;
    distance = int'(double_magnitude(single_to_double(larger)) >> 52) - int'(double_magnitude(single_to_double(smaller)) >> 52);
    if (smaller[30:0] != 31'd0 && distance >= 29) begin
      sum   = larger;
      error = smaller;
      return;
    end
    exact = $bitstoreal(first_double) + $bitstoreal(second_double);
    sum   = double_to_single($realtobits(exact));
    if (!single_finite(sum)) begin
      return;
    end
    error_double = $realtobits(exact - $bitstoreal(single_to_double(sum)));
    error        = double_to_single(error_double);
    if (error[30:0] == 31'd0) begin
      error = 32'd0;
    end
  endfunction

  function automatic void lane_two_sum(input bit double, input logic [63:0] first, input logic [63:0] second, output logic [63:0] sum, output logic [63:0] error);
    logic [31:0] single_sum;
    logic [31:0] single_error;
    if (double) begin
      double_two_sum(first, second, sum, error);
    end else begin
      single_two_sum(first[31:0], second[31:0], single_sum, single_error);
      sum   = {32'd0, single_sum};
      error = {32'd0, single_error};
    end
  endfunction

  function automatic bit lane_finite(bit double, logic [63:0] value);
    return double ? double_finite(value) : single_finite(value[31:0]);
  endfunction

  // Compensated update of one lane
  function automatic void lane_update(input bit double, input logic [63:0] high_word, input logic [63:0] low_word, input logic [63:0] addend_word, output logic [63:0] new_high, output logic [63:0] new_low);
    logic [63:0] sum;
    logic [63:0] error;
    logic [63:0] folded;
    logic [63:0] unused;
    lane_two_sum(double, high_word, addend_word, sum, error);
    if (!lane_finite(double, sum)) begin
      new_high = sum;
      new_low  = 64'd0;
      return;
    end
    lane_two_sum(double, low_word, error, folded, unused);
    lane_two_sum(double, sum, folded, new_high, new_low);
  endfunction

  function automatic void lane_renorm(input bit double, input logic [63:0] high_word, input logic [63:0] low_word, output logic [63:0] new_high, output logic [63:0] new_low);
    if (!lane_finite(double, high_word)) begin
      new_high = high_word;
      new_low  = 64'd0;
      return;
    end
    lane_two_sum(double, high_word, low_word, new_high, new_low);
  endfunction

  function automatic void word_update(input bit double, input logic [63:0] high_word, input logic [63:0] low_word, input logic [63:0] addend_word, output logic [63:0] new_high, output logic [63:0] new_low);
    logic [63:0] lane_high;
    logic [63:0] lane_low;
    if (double) begin
      lane_update(1'b1, high_word, low_word, addend_word, new_high, new_low);
      return;
    end
    for (int lane = 0; lane < 2; lane++) begin
      lane_update(1'b0, 64'(high_word[32*lane+:32]), 64'(low_word[32*lane+:32]), 64'(addend_word[32*lane+:32]), lane_high, lane_low);
      new_high[32*lane+:32] = lane_high[31:0];
      new_low[32*lane+:32]  = lane_low[31:0];
    end
  endfunction

  function automatic void word_renorm(input bit double, input logic [63:0] high_word, input logic [63:0] low_word, output logic [63:0] new_high, output logic [63:0] new_low);
    logic [63:0] lane_high;
    logic [63:0] lane_low;
    if (double) begin
      lane_renorm(1'b1, high_word, low_word, new_high, new_low);
      return;
    end
    for (int lane = 0; lane < 2; lane++) begin
      lane_renorm(1'b0, 64'(high_word[32*lane+:32]), 64'(low_word[32*lane+:32]), lane_high, lane_low);
      new_high[32*lane+:32] = lane_high[31:0];
      new_low[32*lane+:32]  = lane_low[31:0];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Operand generation
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] pack(bit double, bit sign, int exponent, logic [63:0] fraction);
    int maximum;
    maximum  = double ? 2047 : 255;
    exponent = (exponent < 0) ? 0 : (exponent > maximum) ? maximum : exponent;
    if (double) begin
      return {sign, 11'(exponent), fraction[51:0]};
    end
    return {32'd0, sign, 8'(exponent), fraction[22:0]};
  endfunction

  function automatic int exponent_of(bit double, logic [63:0] value);
    return double ? int'(value[62:52]) : int'(value[30:23]);
  endfunction

  function automatic logic [63:0] random_fraction(bit double);
    logic [63:0] fraction;
    fraction = {$urandom, $urandom};
    case ($urandom % 6)
      0: fraction = 64'd0;
      1: fraction = '1;
      2: fraction = 64'd1 << ($urandom % (double ? 52 : 23));
      3: fraction = fraction & {$urandom, $urandom} & {$urandom, $urandom};
      4: fraction = ~(64'd1 << ($urandom % (double ? 52 : 23)));
      default: ;
    endcase
    return fraction;
  endfunction

  // Random lane value, often close in exponent or magnitude to a reference
  function automatic logic [63:0] random_lane(bit double, logic [63:0] reference);
    int          maximum;
    int          span;
    int          exponent;
    logic [63:0] value;
    maximum  = double ? 2047 : 255;
    span     = double ? 60 : 30;
    exponent = exponent_of(double, reference);
    case ($urandom % 12)
      0: value = {$urandom, $urandom};
      1: value = pack(double, 1'($urandom), 0, random_fraction(double));
      2: value = pack(double, 1'($urandom), maximum - 1 - int'($urandom % 4), random_fraction(double));
      3: begin
        case ($urandom % 6)
          0: value = pack(double, 1'($urandom), 0, 64'd0);
          1: value = pack(double, 1'($urandom), maximum, 64'd0);
          2: value = pack(double, 1'($urandom), maximum, random_fraction(double) | 64'd1);
          3: value = pack(double, 1'($urandom), 1, 64'd0);
          4: value = pack(double, 1'($urandom), 0, 64'd1);
          default: value = pack(double, 1'($urandom), maximum - 1, '1);
        endcase
      end
      4: value = reference ^ (double ? 64'h8000_0000_0000_0000 : 64'h8000_0000);
      5: value = (reference ^ (double ? 64'h8000_0000_0000_0000 : 64'h8000_0000)) + 64'($signed(4'($urandom)));
      6: value = pack(double, 1'($urandom), exponent - int'($urandom % 3), random_fraction(double));
      7: value = pack(double, 1'($urandom), exponent + int'($urandom % 3) - int'($urandom % (span + 1)), random_fraction(double));
      8: value = pack(double, 1'($urandom), exponent - (double ? 53 : 24) + int'($urandom % 5) - 2, random_fraction(double));
      default: value = pack(double, 1'($urandom), int'($urandom % maximum), random_fraction(double));
    endcase
    if (!double) begin
      value[63:32] = 32'd0;
    end
    return value;
  endfunction

  function automatic logic [63:0] random_word(bit double, logic [63:0] reference);
    logic [63:0] value;
    if (double) begin
      return random_lane(1'b1, reference);
    end
    value[31:0]  = random_lane(1'b0, 64'(reference[31:0]))[31:0];
    value[63:32] = random_lane(1'b0, 64'(reference[63:32]))[31:0];
    return value;
  endfunction

  // Directed lane values: specials, boundaries, ties and wide gaps around one
  function automatic logic [63:0] directed_lane(bit double, int index);
    int one;
    int precision;
    int maximum;
    one       = double ? 1023 : 127;
    precision = double ? 53 : 24;
    maximum   = double ? 2047 : 255;
    case (index)
      0:  return pack(double, 0, 0, 0);
      1:  return pack(double, 1, 0, 0);
      2:  return pack(double, 0, maximum, 0);
      3:  return pack(double, 1, maximum, 0);
      4:  return pack(double, 0, maximum, 64'd1 << (precision - 2));
      5:  return pack(double, 1, maximum, 64'd1);
      6:  return pack(double, 0, 0, 1);
      7:  return pack(double, 1, 0, 1);
      8:  return pack(double, 0, 0, '1);
      9:  return pack(double, 0, 1, 0);
      10: return pack(double, 1, 1, 0);
      11: return pack(double, 0, maximum - 1, '1);
      12: return pack(double, 1, maximum - 1, '1);
      13: return pack(double, 0, one, 0);
      14: return pack(double, 1, one, 0);
      15: return pack(double, 0, one, 1);
      16: return pack(double, 0, one - precision, 0);
      17: return pack(double, 1, one - precision, 0);
      18: return pack(double, 0, one - precision - 1, 0);
      19: return pack(double, 1, one - precision - 1, 0);
      20: return pack(double, 0, one - precision - 2, 0);
      21: return pack(double, 1, one - precision - 2, 1);
      22: return pack(double, 0, one - precision, 64'd1 << (precision - 2));
      23: return pack(double, 1, one - precision + 1, 1);
      24: return pack(double, 0, one - 1, '1);
      25: return pack(double, 1, one - 1, '1);
      26: return pack(double, 0, maximum - 1, 0);
      27: return pack(double, 1, precision, 1);
      28: return pack(double, 0, 2, 1);
      29: return pack(double, 1, 1, '1);
      default: return pack(double, 0, one + 1, 1);
    endcase
  endfunction

  localparam int DIRECTED_VALUES = 31;

  // ---------------------------------------------------------------------------
  // Stimulus and checking
  // ---------------------------------------------------------------------------

  logic        expect_format [HISTORY];
  logic [63:0] expect_high [HISTORY];
  logic [63:0] expect_low [HISTORY];
  logic [63:0] stimulus_high [HISTORY];
  logic [63:0] stimulus_low [HISTORY];
  logic [63:0] stimulus_addend [HISTORY];
  logic        renorm_expect_format [HISTORY];
  logic [63:0] renorm_expect_high [HISTORY];
  logic [63:0] renorm_expect_low [HISTORY];
  logic [63:0] renorm_stimulus_high [HISTORY];
  logic [63:0] renorm_stimulus_low [HISTORY];
  bit          adder_live [HISTORY];
  bit          renorm_live [HISTORY];
  logic [63:0] state_high [2][ACCUMULATORS];
  logic [63:0] state_low [2][ACCUMULATORS];

  int          passed    = 0;
  int          failed    = 0;
  int          cycle     = 0;
  logic [63:0] signature = 64'd0;

  task automatic check_renorm(int depth, logic [63:0] got_high, logic [63:0] got_low);
    int slot;
    slot = (cycle - depth) % HISTORY;
    if (cycle >= depth && renorm_live[slot]) begin
      if (got_high === renorm_expect_high[slot] && got_low === renorm_expect_low[slot]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= REPORT_LIMIT) begin
          $display("FAIL renorm depth %0d fp%0d high %016h low %016h: got %016h %016h expected %016h %016h", depth, renorm_expect_format[slot] ? 64 : 32, renorm_stimulus_high[slot], renorm_stimulus_low[slot], got_high, got_low, renorm_expect_high[slot], renorm_expect_low[slot]);
        end
      end
    end
  endtask

  task automatic check_outputs();
    int slot;
    slot = (cycle - ADDER_LATENCY) % HISTORY;
    if (cycle >= ADDER_LATENCY && adder_live[slot]) begin
      if (sum_high === expect_high[slot] && sum_low === expect_low[slot]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= REPORT_LIMIT) begin
          $display("FAIL adder fp%0d high %016h low %016h addend %016h: got %016h %016h expected %016h %016h", expect_format[slot] ? 64 : 32, stimulus_high[slot], stimulus_low[slot], stimulus_addend[slot], sum_high, sum_low, expect_high[slot], expect_low[slot]);
        end
      end
    end
    check_renorm(RENORM_LATENCY, out_high, out_low);
    check_renorm(DRAIN_LATENCY, drain_out_high, drain_out_low);
  endtask

  task automatic apply(bit double, logic [63:0] high_word, logic [63:0] low_word, logic [63:0] addend_word, bit renorm_double, logic [63:0] renorm_high_word, logic [63:0] renorm_low_word);
    int slot;
    slot = cycle % HISTORY;
    check_outputs();
    format  = double;
    high    = high_word;
    low     = low_word;
    addend  = addend_word;
    renorm_format = renorm_double;
    renorm_high   = renorm_high_word;
    renorm_low    = renorm_low_word;
    expect_format[slot]   = double;
    stimulus_high[slot]   = high_word;
    stimulus_low[slot]    = low_word;
    stimulus_addend[slot] = addend_word;
    signature = {signature[62:0], signature[63]} ^ high_word ^ {low_word[31:0], low_word[63:32]} ^ addend_word;
    word_update(double, high_word, low_word, addend_word, expect_high[slot], expect_low[slot]);
    adder_live[slot] = 1'b1;
    renorm_expect_format[slot] = renorm_double;
    renorm_stimulus_high[slot] = renorm_high_word;
    renorm_stimulus_low[slot]  = renorm_low_word;
    word_renorm(renorm_double, renorm_high_word, renorm_low_word, renorm_expect_high[slot], renorm_expect_low[slot]);
    renorm_live[slot] = 1'b1;
    @(negedge clk);
    cycle++;
  endtask

  function automatic logic [63:0] splat(bit double, logic [63:0] value);
    return double ? value : {value[31:0], value[31:0]};
  endfunction

  initial begin
    logic [63:0] value_high;
    logic [63:0] value_low;
    logic [63:0] value_addend;
    logic [63:0] pair_low;
    logic [63:0] unused;
    bit          double;
    int          slot;
    int          directed;

    for (int i = 0; i < HISTORY; i++) begin
      adder_live[i]  = 1'b0;
      renorm_live[i] = 1'b0;
    end
    @(negedge clk);

    // Directed pairs in both formats, with zero and small low words
    directed = 0;
    for (int format_index = 0; format_index < 2; format_index++) begin
      double = format_index == 0;
      for (int i = 0; i < DIRECTED_VALUES; i++) begin
        for (int j = 0; j < DIRECTED_VALUES; j++) begin
          for (int k = 0; k < 3; k++) begin
            value_high   = splat(double, directed_lane(double, i));
            value_addend = splat(double, directed_lane(double, j));
            value_low    = splat(double, k == 0 ? 64'd0 : directed_lane(double, k == 1 ? 1 : 21));
            pair_low     = splat(double, directed_lane(double, (i + j + k) % DIRECTED_VALUES));
            apply(double, value_high, value_low, value_addend, double, value_high, pair_low);
            directed++;
          end
        end
      end
    end

    // Random operands, half of them chained through accumulators
    for (int a = 0; a < ACCUMULATORS; a++) begin
      state_high[0][a] = 64'd0;
      state_low[0][a]  = 64'd0;
      state_high[1][a] = 64'd0;
      state_low[1][a]  = 64'd0;
    end
    for (int n = 0; n < RANDOM_CYCLES; n++) begin
      double = 1'($urandom);
      slot   = n % ACCUMULATORS;
      if (n >= ACCUMULATORS && adder_live[(cycle - ACCUMULATORS) % HISTORY]) begin
        state_high[expect_format[(cycle - ACCUMULATORS) % HISTORY]][slot] = expect_high[(cycle - ACCUMULATORS) % HISTORY];
        state_low[expect_format[(cycle - ACCUMULATORS) % HISTORY]][slot]  = expect_low[(cycle - ACCUMULATORS) % HISTORY];
      end
      if ($urandom % 2 == 0) begin
        value_high = state_high[double][slot];
        value_low  = state_low[double][slot];
        if ($urandom % 64 == 0) begin
          value_high = 64'd0;
          value_low  = 64'd0;
        end
      end else begin
        value_high = random_word(double, {$urandom, $urandom});
        if ($urandom % 2 == 0) begin
          value_low = random_word(double, value_high);
        end else begin
          value_low = random_word(double, {$urandom, $urandom});
        end
      end
      value_addend = random_word(double, value_high);
      if ($urandom % 2 == 0) begin
        apply(double, value_high, value_low, value_addend, double, value_high, value_low);
      end else begin
        pair_low = random_word(double, value_addend);
        apply(double, value_high, value_low, value_addend, double, value_addend, pair_low);
      end
    end

    for (int n = 0; n < ADDER_LATENCY + 1; n++) begin
      check_outputs();
      for (int i = 0; i < HISTORY; i++) begin
        if (i == cycle % HISTORY) begin
          adder_live[i]  = 1'b0;
          renorm_live[i] = 1'b0;
        end
      end
      @(negedge clk);
      cycle++;
    end

    $display("%0d directed operand sets, %0d random, stimulus signature %016h", directed, RANDOM_CYCLES, signature);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "compensated adder mismatches");
    end
    $finish;
  end

endmodule
