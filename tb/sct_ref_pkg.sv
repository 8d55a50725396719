// Matapedia-SCT reference arithmetic

package sct_ref_pkg;

  import sct_pkg::*;

  // Positions carry 30 fraction bits on a 64-bit integer
  typedef longint signed position_t;

  typedef struct {
    longint s0;
    longint s1;
    longint s2;
    longint t0;
    longint t1;
  } sums_t;

  typedef struct {
    bit skip;
    logic signed [127:0] numerator;
    logic signed [127:0] denominator;
    longint quotient;
    longint error;
  } close_t;

  typedef struct {
    longint ratio;
    longint ratio_int;
    longint error_sum;
  } loop_t;

  localparam position_t START_POSITION = 64'sd2 << FRAC_BITS;
  localparam longint QUOTIENT_LIMIT = (64'sd1 << (QUOTIENT_BITS - 1)) - 1;
  localparam int DENOMINATOR_KEEP_BITS = 32;
  localparam int QUOTIENT_SHIFT = 20;
  localparam int FLOOR_SHIFT = 40;

  int coefficient [BRANCHES][TAPS];

  // Count the data lines of a hex file (comments and blank lines aside)
  function automatic int count_hex_lines(string path);
    int file;
    int count;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      return -1;
    end
    count = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() > 0 && line.substr(0, 0) != "/" && line.substr(0, 0) != "\n" && line.substr(0, 0) != " ") begin
        count++;
      end
    end
    $fclose(file);
    return count;
  endfunction

  // Load the coefficient table (k-major, one 16-bit word a line)
  function automatic bit load_coefficients(string path);
    logic [COEFF_BITS-1:0] words [BRANCHES*TAPS];
    if (count_hex_lines(path) != BRANCHES * TAPS) begin
      return 0;
    end
    $readmemh(path, words);
    for (int k = 0; k < BRANCHES; k++) begin
      for (int i = 0; i < TAPS; i++) begin
        coefficient[k][i] = int'(signed'(words[k * TAPS + i]));
      end
    end
    return 1;
  endfunction

  // Sign-extend the low bits of a value
  function automatic longint sign_extend(longint value, int bits);
    longint shifted;
    shifted = value <<< (64 - bits);
    return shifted >>> (64 - bits);
  endfunction

  function automatic int saturate_output(longint value);
    longint high;
    longint low;
    high = (64'sd1 <<< (OUT_BITS - 1)) - 1;
    low = -(64'sd1 <<< (OUT_BITS - 1));
    if (value > high) begin
      return int'(high);
    end
    if (value < low) begin
      return int'(low);
    end
    return int'(value);
  endfunction

  // Divide by four, rounding half to even
  function automatic longint round_quarter(longint value);
    longint quotient;
    longint remainder;
    quotient = value >>> 2;
    remainder = value & 64'sd3;
    if (remainder > 2 || (remainder == 2 && quotient[0])) begin
      quotient = quotient + 1;
    end
    return quotient;
  endfunction

  // Interpolate one output from taps x[n-2] to x[n+3]
  function automatic int farrow_output(int taps [TAPS], int mu);
    longint branch [BRANCHES];
    longint value;
    longint accumulator;
    longint mu_wide;
    mu_wide = longint'(mu) & ((64'sd1 << MU_BITS) - 1);

    for (int k = 0; k < BRANCHES; k++) begin
      value = 0;
      for (int i = 0; i < TAPS; i++) begin
        value = value + longint'(coefficient[k][i]) * longint'(taps[i]);
      end
      branch[k] = value >>> 8;
    end

    accumulator = branch[3];
    for (int k = BRANCHES - 2; k >= 0; k--) begin
      accumulator = branch[k] + ((accumulator * mu_wide) >>> MU_BITS);
    end

    return saturate_output(round_quarter(accumulator));
  endfunction

  // Split a position into its first tap and fractional delay
  function automatic longint first_tap(position_t position);
    return (position >>> FRAC_BITS) - 2;
  endfunction

  function automatic int position_mu(position_t position);
    return int'((position >>> (FRAC_BITS - MU_BITS)) & ((64'sd1 << MU_BITS) - 1));
  endfunction

  function automatic longint clamp_ratio(longint ratio);
    if (ratio < longint'(RATIO_MIN)) begin
      return longint'(RATIO_MIN);
    end
    if (ratio > longint'(RATIO_MAX)) begin
      return longint'(RATIO_MAX);
    end
    return ratio;
  endfunction

  function automatic void clear_sums(output sums_t sums);
    sums.s0 = 0;
    sums.s1 = 0;
    sums.s2 = 0;
    sums.t0 = 0;
    sums.t1 = 0;
  endfunction

  // Add one decision to the five sums
  function automatic void accumulate(inout sums_t sums, input int tone, input int y_i, input int y_q,
                                     input int code_i, input int code_q);
    longint level_i;
    longint level_q;
    longint weight;
    longint product;
    longint k;
    k = sign_extend(longint'(tone), TONE_BITS);
    level_i = 2 * (longint'(code_i) & 64'sd63) - 63;
    level_q = 2 * (longint'(code_q) & 64'sd63) - 63;
    weight = level_i * level_i + level_q * level_q;
    product = sign_extend(longint'(y_q), Y_BITS) * level_i - sign_extend(longint'(y_i), Y_BITS) * level_q;

    sums.s0 = sign_extend(sums.s0 + weight, SUM_BITS);
    sums.s1 = sign_extend(sums.s1 + k * weight, SUM_BITS);
    sums.s2 = sign_extend(sums.s2 + k * k * weight, SUM_BITS);
    sums.t0 = sign_extend(sums.t0 + product, SUM_BITS);
    sums.t1 = sign_extend(sums.t1 + k * product, SUM_BITS);
  endfunction

  function automatic int bit_length(logic signed [127:0] value);
    for (int b = 127; b >= 0; b--) begin
      if (value[b]) begin
        return b + 1;
      end
    end
    return 0;
  endfunction

  // Quotient of N and D both shifted right by a given amount
  function automatic longint shifted_quotient(logic signed [127:0] numerator_full,
                                              logic signed [127:0] denominator_full, int shift);
    logic signed [127:0] numerator;
    logic signed [127:0] denominator;
    logic signed [127:0] absolute;
    logic signed [127:0] quotient;
    numerator = numerator_full >>> shift;
    denominator = denominator_full >>> shift;
    if (denominator <= 0) begin
      return 0;
    end
    absolute = (numerator < 0) ? -numerator : numerator;
    quotient = (absolute <<< QUOTIENT_SHIFT) / denominator;
    if (quotient > 128'(QUOTIENT_LIMIT)) begin
      quotient = 128'(QUOTIENT_LIMIT);
    end
    return (numerator < 0) ? -longint'(quotient) : longint'(quotient);
  endfunction

  // Close a symbol: slope, skip and timing error
  function automatic close_t close_symbol(sums_t sums, longint den_floor);
    close_t result;
    logic signed [127:0] s0;
    logic signed [127:0] s1;
    logic signed [127:0] s2;
    logic signed [127:0] t0;
    logic signed [127:0] t1;
    logic signed [127:0] floor_value;
    int shift;

    s0 = 128'(signed'(sums.s0));
    s1 = 128'(signed'(sums.s1));
    s2 = 128'(signed'(sums.s2));
    t0 = 128'(signed'(sums.t0));
    t1 = 128'(signed'(sums.t1));
    result.numerator = s0 * t1 - s1 * t0;
    result.denominator = s0 * s2 - s1 * s1;
    if (result.denominator < 0) begin
      result.denominator = 0;
    end

    floor_value = 128'(den_floor & 64'hFFFF_FFFF) <<< FLOOR_SHIFT;
    result.skip = (result.denominator <= floor_value);
    result.quotient = 0;
    result.error = 0;
    if (result.skip) begin
      return result;
    end

    // Normalize the denominator to 32 bits
    shift = bit_length(result.denominator) - DENOMINATOR_KEEP_BITS;
    if (shift < 0) begin
      shift = 0;
    end
    result.quotient = shifted_quotient(result.numerator, result.denominator, shift);

    result.error = (-result.quotient * longint'(SLOPE_SCALE)) >>> 2;
    return result;
  endfunction

  // Apply one timing error to the loop filter
  function automatic loop_t loop_update(loop_t state, longint error, int kp, int ki);
    loop_t next;
    next.ratio_int = clamp_ratio(state.ratio_int + (error >>> (ki & 31)));
    next.ratio = clamp_ratio(next.ratio_int + (error >>> (kp & 31)));
    next.error_sum = sign_extend(state.error_sum + error, ERROR_SUM_BITS);
    return next;
  endfunction

  function automatic loop_t loop_start(longint ratio_init);
    loop_t state;
    state.ratio = clamp_ratio(ratio_init & 64'hFFFF_FFFF);
    state.ratio_int = state.ratio;
    state.error_sum = 0;
    return state;
  endfunction

  // Replay base: puts output MIDDLE at the recorded middle plus the shift
  function automatic position_t replay_base(position_t middle_position, longint difference, int middle,
                                            longint ratio_int);
    return middle_position + difference - longint'(middle) * ratio_int;
  endfunction

  function automatic longint magnitude(longint value);
    return (value < 0) ? -value : value;
  endfunction

endpackage
