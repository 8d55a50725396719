// Timing estimator

module sct_estimator
  import sct_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  // register values
  input  logic [STREAMS-1:0]                    stream_enable,
  input  logic [31:0]                           den_floor,

  // live decisions of both streams
  input  logic [STREAMS-1:0]                    decision_valid,
  input  logic [STREAMS-1:0][Y_BITS-1:0]        decision_y_i,
  input  logic [STREAMS-1:0][Y_BITS-1:0]        decision_y_q,
  input  logic [STREAMS-1:0][TONE_BITS-1:0]     decision_tone,
  input  logic [STREAMS-1:0][CODE_BITS-1:0]     decision_d_i,
  input  logic [STREAMS-1:0][CODE_BITS-1:0]     decision_d_q,
  input  logic [STREAMS-1:0]                    decision_last,
  input  logic [STREAMS-1:0][STREAMS-1:0]       decision_streams,
  output logic [STREAMS-1:0]                    decision_take,

  // slope of each closed symbol
  output logic                                  estimate_valid,
  output logic signed [QUOTIENT_BITS-1:0]       estimate,
  output logic                                  update_skipped
);

  localparam int CODE_LEVEL_BITS = CODE_BITS + 1;
  localparam int WEIGHT_BITS = 2 * CODE_BITS + 1;
  localparam int PHASE_BITS = Y_BITS + CODE_LEVEL_BITS + 1;
  localparam int TONE_WEIGHT_BITS = TONE_BITS + WEIGHT_BITS;
  localparam int TONE_SQUARE_BITS = 2 * TONE_BITS - 1;
  localparam int TONE_PHASE_BITS = TONE_BITS + PHASE_BITS;
  localparam int SQUARE_WEIGHT_BITS = TONE_SQUARE_BITS + WEIGHT_BITS;
  localparam int HALF_BITS = SUM_BITS / 2;
  localparam int QUARTER_BITS = HALF_BITS / 2;
  localparam int PARTIAL_BITS = SUM_BITS + QUARTER_BITS + 1;
  localparam int SHIFT_BITS = 7;
  localparam int FLOOR_SHIFT = 40;
  localparam int FRACTION_BITS = 20;
  localparam int UPPER_BITS = PRODUCT_BITS - 1 - FLOOR_SHIFT;
  localparam int LEAD_BITS = QUOTIENT_BITS - FRACTION_BITS;
  localparam int MAGNITUDE_BITS = DIVISOR_BITS + 5;
  localparam int REMAINDER_BITS = DIVISOR_BITS + 2;
  localparam int DIVIDE_STEPS = QUOTIENT_BITS / 2;
  localparam int QUOTIENT_LIMIT = (1 << (QUOTIENT_BITS - 1)) - 1;

  // Symbol framing at the FIFO heads
  logic [STREAMS-1:0] done;
  logic [STREAMS-1:0] take;
  logic [STREAMS-1:0] taken_last;
  logic [STREAMS-1:0] close_mask;
  logic [STREAMS-1:0] done_next;
  logic               symbol_open;
  logic               close;
  logic               back_busy;
  logic [STREAMS-1:0] enable_shadow;
  logic [STREAMS-1:0] enable_now;
  logic [31:0]        floor_shadow;

  // Hold back a symbol's last decisions while the previous symbol is still
  // being divided, so the back end serves one symbol at a time.
  for (genvar n = 0; n < STREAMS; n++) begin : g_take
    assign take[n] = decision_valid[n] && !done[n] && !(decision_last[n] && back_busy);
    assign taken_last[n] = take[n] && decision_last[n];
  end

  always_comb begin
    close_mask = '0;
    for (int n = 0; n < STREAMS; n++) begin
      if (taken_last[n]) begin
        close_mask = decision_streams[n];
      end
    end
  end

  assign decision_take = take;
  assign done_next = done | taken_last;
  assign close = (taken_last != '0) && ((done_next & close_mask) == close_mask);
  assign enable_now = symbol_open ? enable_shadow : stream_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= '0;
      symbol_open <= 1'b0;
      enable_shadow <= '0;
      floor_shadow <= '0;
    end else begin
      done <= close ? '0 : done_next;

      // Take the stream enables and the floor with a symbol's first decision
      if (!symbol_open && take != '0) begin
        enable_shadow <= stream_enable;
        floor_shadow <= den_floor;
      end

      if (close) begin
        symbol_open <= 1'b0;
      end else if (take != '0) begin
        symbol_open <= 1'b1;
      end
    end
  end

  // Product pipeline valid flags
  logic [STREAMS-1:0] valid_a;
  logic [STREAMS-1:0] valid_b;
  logic [STREAMS-1:0] valid_c;
  logic [STREAMS-1:0] valid_d;
  logic               close_a;
  logic               close_b;
  logic               close_c;
  logic               close_d;
  logic [31:0]        floor_a;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_a <= '0;
      valid_b <= '0;
      valid_c <= '0;
      valid_d <= '0;
      close_a <= 1'b0;
      close_b <= 1'b0;
      close_c <= 1'b0;
      close_d <= 1'b0;
    end else begin
      valid_a <= take & enable_now;
      valid_b <= valid_a;
      valid_c <= valid_b;
      valid_d <= valid_c;
      close_a <= close;
      close_b <= close_a;
      close_c <= close_b;
      close_d <= close_c;
    end
  end

  // Clock gates of the product pipeline
  logic clk_a;
  logic clk_b;
  logic clk_c;
  logic clk_d;

  sct_clock_gate gate_a (.clk(clk), .enable((take != '0) || rst), .test_enable(scan_en), .gated_clk(clk_a));
  sct_clock_gate gate_b (.clk(clk), .enable((valid_a != '0) || rst), .test_enable(scan_en), .gated_clk(clk_b));
  sct_clock_gate gate_c (.clk(clk), .enable((valid_b != '0) || rst), .test_enable(scan_en), .gated_clk(clk_c));
  sct_clock_gate gate_d (.clk(clk), .enable((valid_c != '0) || rst), .test_enable(scan_en), .gated_clk(clk_d));

  // Close carries the floor of its symbol
  always_ff @(posedge clk) begin
    if (close) begin
      floor_a <= (symbol_open || take == '0) ? floor_shadow : den_floor;
    end
  end

  // Products per stream
  logic [STREAMS-1:0][SUM_BITS-1:0] add_s0;
  logic [STREAMS-1:0][SUM_BITS-1:0] add_s1;
  logic [STREAMS-1:0][SUM_BITS-1:0] add_s2;
  logic [STREAMS-1:0][SUM_BITS-1:0] add_t0;
  logic [STREAMS-1:0][SUM_BITS-1:0] add_t1;

  for (genvar n = 0; n < STREAMS; n++) begin : g_stream
    logic signed [Y_BITS-1:0]             y_i_a;
    logic signed [Y_BITS-1:0]             y_q_a;
    logic signed [TONE_BITS-1:0]          tone_a;
    logic [CODE_BITS-1:0]                 code_i_a;
    logic [CODE_BITS-1:0]                 code_q_a;
    logic signed [CODE_LEVEL_BITS-1:0]    level_i;
    logic signed [CODE_LEVEL_BITS-1:0]    level_q;
    logic [WEIGHT_BITS-1:0]               weight_b;
    logic signed [PHASE_BITS-1:0]         phase_b;
    logic signed [TONE_BITS-1:0]          tone_b;
    logic [WEIGHT_BITS-1:0]               weight_c;
    logic signed [PHASE_BITS-1:0]         phase_c;
    logic signed [TONE_WEIGHT_BITS-1:0]   tone_weight_c;
    logic signed [TONE_PHASE_BITS-1:0]    tone_phase_c;
    logic [TONE_SQUARE_BITS-1:0]          tone_square_c;
    logic [WEIGHT_BITS-1:0]               weight_d;
    logic signed [PHASE_BITS-1:0]         phase_d;
    logic signed [TONE_WEIGHT_BITS-1:0]   tone_weight_d;
    logic signed [TONE_PHASE_BITS-1:0]    tone_phase_d;
    logic [SQUARE_WEIGHT_BITS-1:0]        square_weight_d;

    // Register the taken decision
    always_ff @(posedge clk_a) begin
      y_i_a <= decision_y_i[n];
      y_q_a <= decision_y_q[n];
      tone_a <= decision_tone[n];
      code_i_a <= decision_d_i[n];
      code_q_a <= decision_d_q[n];
    end

    // Form the levels, the weight and the phase product
    assign level_i = CODE_LEVEL_BITS'($signed({1'b0, code_i_a, 1'b0}) - 63);
    assign level_q = CODE_LEVEL_BITS'($signed({1'b0, code_q_a, 1'b0}) - 63);

    always_ff @(posedge clk_b) begin
      weight_b <= WEIGHT_BITS'(level_i * level_i) + WEIGHT_BITS'(level_q * level_q);
      phase_b <= PHASE_BITS'(y_q_a * level_i) - PHASE_BITS'(y_i_a * level_q);
      tone_b <= tone_a;
    end

    // Weight and phase by the tone index
    always_ff @(posedge clk_c) begin
      weight_c <= weight_b;
      phase_c <= phase_b;
      tone_weight_c <= TONE_WEIGHT_BITS'(tone_b * $signed({1'b0, weight_b}));
      tone_phase_c <= TONE_PHASE_BITS'(tone_b * phase_b);
      tone_square_c <= TONE_SQUARE_BITS'(tone_b * tone_b);
    end

    // Weight by the squared tone index
    always_ff @(posedge clk_d) begin
      weight_d <= weight_c;
      phase_d <= phase_c;
      tone_weight_d <= tone_weight_c;
      tone_phase_d <= tone_phase_c;
      square_weight_d <= SQUARE_WEIGHT_BITS'(tone_square_c * weight_c);
    end

    // Zero what does not enter the sums
    assign add_s0[n] = valid_d[n] ? SUM_BITS'(weight_d) : '0;
    assign add_s1[n] = valid_d[n] ? SUM_BITS'(tone_weight_d) : '0;
    assign add_s2[n] = valid_d[n] ? SUM_BITS'(square_weight_d) : '0;
    assign add_t0[n] = valid_d[n] ? SUM_BITS'(phase_d) : '0;
    assign add_t1[n] = valid_d[n] ? SUM_BITS'(tone_phase_d) : '0;
  end

  // Five pooled sums
  logic [SUM_BITS-1:0] sum_s0;
  logic [SUM_BITS-1:0] sum_s1;
  logic [SUM_BITS-1:0] sum_s2;
  logic [SUM_BITS-1:0] sum_t0;
  logic [SUM_BITS-1:0] sum_t1;
  logic [SUM_BITS-1:0] next_s0;
  logic [SUM_BITS-1:0] next_s1;
  logic [SUM_BITS-1:0] next_s2;
  logic [SUM_BITS-1:0] next_t0;
  logic [SUM_BITS-1:0] next_t1;
  logic                clk_sum;

  always_comb begin
    next_s0 = sum_s0;
    next_s1 = sum_s1;
    next_s2 = sum_s2;
    next_t0 = sum_t0;
    next_t1 = sum_t1;
    for (int n = 0; n < STREAMS; n++) begin
      next_s0 = next_s0 + add_s0[n];
      next_s1 = next_s1 + add_s1[n];
      next_s2 = next_s2 + add_s2[n];
      next_t0 = next_t0 + add_t0[n];
      next_t1 = next_t1 + add_t1[n];
    end
  end

  sct_clock_gate gate_sum (.clk(clk), .enable((valid_d != '0) || close_d || rst), .test_enable(scan_en), .gated_clk(clk_sum));

  always_ff @(posedge clk_sum) begin
    if (rst || close_d) begin
      sum_s0 <= '0;
      sum_s1 <= '0;
      sum_s2 <= '0;
      sum_t0 <= '0;
      sum_t1 <= '0;
    end else begin
      sum_s0 <= next_s0;
      sum_s1 <= next_s1;
      sum_s2 <= next_s2;
      sum_t0 <= next_t0;
      sum_t1 <= next_t1;
    end
  end

  // Back end sequence
  logic                  cross_start;
  logic [1:0]            operand_pass;
  logic                  operand_valid;
  logic [1:0]            operand_index;
  logic                  product_valid;
  logic [1:0]            product_pass;
  logic                  cross_done;
  logic                  normalize_valid;
  logic                  shift_valid;
  logic                  divide_start;
  logic [3:0]            divide_count;
  logic                  divide_done;
  logic                  skip;
  logic                  clk_snapshot;
  logic                  clk_cross;
  logic                  clk_divide;

  assign cross_start = close_d;

  always_ff @(posedge clk) begin
    if (rst) begin
      back_busy <= 1'b0;
      operand_pass <= '0;
      operand_valid <= 1'b0;
      operand_index <= '0;
      product_valid <= 1'b0;
      product_pass <= '0;
      cross_done <= 1'b0;
      normalize_valid <= 1'b0;
      shift_valid <= 1'b0;
      divide_start <= 1'b0;
      divide_count <= '0;
      divide_done <= 1'b0;
    end else begin
      if (close) begin
        back_busy <= 1'b1;
      end else if (divide_done || update_skipped) begin
        back_busy <= 1'b0;
      end

      if (cross_start) begin
        operand_pass <= 2'd3;
      end else if (operand_pass != '0) begin
        operand_pass <= operand_pass - 1'b1;
      end

      operand_valid <= cross_start || operand_pass != '0;
      operand_index <= cross_start ? 2'd0 : 2'(3'd4 - 3'(operand_pass));
      product_valid <= operand_valid;
      product_pass <= operand_index;
      cross_done <= product_valid && product_pass == 2'd3;
      normalize_valid <= cross_done;
      shift_valid <= normalize_valid && !skip;
      divide_start <= shift_valid;

      if (divide_start) begin
        divide_count <= 4'(DIVIDE_STEPS);
      end else if (divide_count != '0) begin
        divide_count <= divide_count - 1'b1;
      end

      divide_done <= divide_count == 4'd1;
    end
  end

  sct_clock_gate gate_snapshot (.clk(clk), .enable(close_d || rst), .test_enable(scan_en), .gated_clk(clk_snapshot));
  sct_clock_gate gate_cross (.clk(clk), .enable(cross_start || (operand_pass != '0) || operand_valid || product_valid || cross_done || normalize_valid || rst), .test_enable(scan_en), .gated_clk(clk_cross));
  sct_clock_gate gate_divide (.clk(clk), .enable(shift_valid || divide_start || (divide_count != '0) || divide_done || rst), .test_enable(scan_en), .gated_clk(clk_divide));

  // Snapshot at the close
  logic signed [SUM_BITS-1:0] snap_s0;
  logic signed [SUM_BITS-1:0] snap_s1;
  logic signed [SUM_BITS-1:0] snap_s2;
  logic signed [SUM_BITS-1:0] snap_t0;
  logic signed [SUM_BITS-1:0] snap_t1;
  logic [31:0]                snap_floor;

  always_ff @(posedge clk_snapshot) begin
    snap_s0 <= next_s0;
    snap_s1 <= next_s1;
    snap_s2 <= next_s2;
    snap_t0 <= next_t0;
    snap_t1 <= next_t1;
    snap_floor <= floor_a;
  end

  // Cross products in four passes, upper halves first
  logic signed [SUM_BITS-1:0]      left_n_next;
  logic signed [SUM_BITS-1:0]      right_n_next;
  logic signed [SUM_BITS-1:0]      right_d_next;
  logic signed [SUM_BITS-1:0]      left_n;
  logic signed [HALF_BITS:0]       right_n;
  logic signed [HALF_BITS:0]       right_d;
  logic signed [PARTIAL_BITS-1:0]  upper_n;
  logic signed [PARTIAL_BITS-1:0]  upper_d;
  logic signed [PARTIAL_BITS-1:0]  lower_n;
  logic signed [PARTIAL_BITS-1:0]  lower_d;
  logic signed [PRODUCT_BITS-1:0]  partial_n;
  logic signed [PRODUCT_BITS-1:0]  partial_d;
  logic signed [PRODUCT_BITS-1:0]  cross_n;
  logic signed [PRODUCT_BITS-1:0]  cross_d;
  logic signed [PRODUCT_BITS-1:0]  base_n;
  logic signed [PRODUCT_BITS-1:0]  base_d;

  // The first pass takes its operands from the sums at the close itself,
  // so the operands can be registered ahead of the multipliers without
  // adding a cycle.
  always_comb begin
    if (cross_start) begin
      left_n_next = next_s0;
      right_n_next = next_t1;
      right_d_next = next_s2;
    end else if (operand_pass[0]) begin
      left_n_next = snap_s1;
      right_n_next = snap_t0;
      right_d_next = snap_s1;
    end else begin
      left_n_next = snap_s0;
      right_n_next = snap_t1;
      right_d_next = snap_s2;
    end
  end

  always_ff @(posedge clk_cross) begin
    if (cross_start || operand_pass != '0) begin
      left_n <= left_n_next;
      if (cross_start || operand_pass == 2'd3) begin
        right_n <= $signed({right_n_next[SUM_BITS-1], right_n_next[SUM_BITS-1:HALF_BITS]});
        right_d <= $signed({right_d_next[SUM_BITS-1], right_d_next[SUM_BITS-1:HALF_BITS]});
      end else begin
        right_n <= $signed({1'b0, right_n_next[HALF_BITS-1:0]});
        right_d <= $signed({1'b0, right_d_next[HALF_BITS-1:0]});
      end
    end
  end

  // Multiply by the two halves of the right operand apart, because one
  // 48 x 25 product does not fit in a cycle.
  always_ff @(posedge clk_cross) begin
    upper_n <= PARTIAL_BITS'(left_n * $signed(right_n[HALF_BITS:QUARTER_BITS]));
    upper_d <= PARTIAL_BITS'(left_n * $signed(right_d[HALF_BITS:QUARTER_BITS]));
    lower_n <= PARTIAL_BITS'(left_n * $signed({1'b0, right_n[QUARTER_BITS-1:0]}));
    lower_d <= PARTIAL_BITS'(left_n * $signed({1'b0, right_d[QUARTER_BITS-1:0]}));
  end

  assign partial_n = (PRODUCT_BITS'(upper_n) <<< QUARTER_BITS) + PRODUCT_BITS'(lower_n);
  assign partial_d = (PRODUCT_BITS'(upper_d) <<< QUARTER_BITS) + PRODUCT_BITS'(lower_d);

  // Accumulate, moving the upper halves up before the lower ones enter
  always_comb begin
    base_n = cross_n;
    base_d = cross_d;
    if (product_pass == 2'd0) begin
      base_n = '0;
      base_d = '0;
    end else if (product_pass == 2'd2) begin
      base_n = cross_n <<< HALF_BITS;
      base_d = cross_d <<< HALF_BITS;
    end
  end

  always_ff @(posedge clk_cross) begin
    if (product_valid) begin
      if (product_pass[0]) begin
        cross_n <= base_n - partial_n;
        cross_d <= base_d - partial_d;
      end else begin
        cross_n <= base_n + partial_n;
        cross_d <= base_d + partial_d;
      end
    end
  end

  // Floor and normalization shift
  logic [SHIFT_BITS-1:0]   shift;
  logic [SHIFT_BITS-1:0]   top_bit;
  logic                    nonzero;
  logic [UPPER_BITS-1:0]   den_upper;

  always_comb begin
    logic [127:0]          valid_bits;
    logic [SHIFT_BITS-1:0] position [128];
    valid_bits = 128'(cross_d[PRODUCT_BITS-2:0]);
    for (int i = 0; i < 128; i++) begin
      position[i] = '0;
    end
    for (int level = 0; level < SHIFT_BITS; level++) begin
      for (int node = 0; node < (64 >> level); node++) begin
        position[node] = valid_bits[2*node+1] ? (position[2*node+1] | SHIFT_BITS'(1 << level)) : position[2*node];
        valid_bits[node] = valid_bits[2*node+1] || valid_bits[2*node];
      end
    end
    top_bit = position[0];
    nonzero = valid_bits[0];
  end

  assign den_upper = cross_d[PRODUCT_BITS-2:FLOOR_SHIFT];

  always_ff @(posedge clk_cross) begin
    if (cross_done) begin
      skip <= cross_d[PRODUCT_BITS-1] || den_upper < UPPER_BITS'(snap_floor) || (den_upper == UPPER_BITS'(snap_floor) && cross_d[FLOOR_SHIFT-1:0] == '0);
      shift <= (nonzero && top_bit >= SHIFT_BITS'(DIVISOR_BITS)) ? top_bit - SHIFT_BITS'(DIVISOR_BITS - 1) : '0;
    end
  end

  // Normalize both
  logic [DIVISOR_BITS-1:0]        divisor;
  logic [DIVISOR_BITS+1:0]        divisor_3;
  logic [DIVISOR_BITS-1:0]        shifted_d;
  logic signed [PRODUCT_BITS-1:0] shifted_n;
  logic signed [PRODUCT_BITS-1:0] numerator;

  assign shifted_n = cross_n >>> shift;
  assign shifted_d = DIVISOR_BITS'(cross_d >> shift);

  always_ff @(posedge clk_divide) begin
    if (shift_valid) begin
      divisor <= shifted_d;
      divisor_3 <= (DIVISOR_BITS + 2)'(shifted_d) + (DIVISOR_BITS + 2)'({shifted_d, 1'b0});
      numerator <= shifted_n;
    end
  end

  // Magnitude and saturation of the quotient
  logic                       numerator_fits;
  logic                       negative;
  logic                       saturate;
  logic [MAGNITUDE_BITS-1:0]  numerator_low;
  logic [MAGNITUDE_BITS-1:0]  magnitude;
  logic [DIVISOR_BITS-1:0]    remainder;
  logic [QUOTIENT_BITS-1:0]   dividend;
  logic [QUOTIENT_BITS-1:0]   quotient;

  assign numerator_low = numerator[MAGNITUDE_BITS-1:0];
  assign numerator_fits = numerator[PRODUCT_BITS-1:MAGNITUDE_BITS-1] == '0 || numerator[PRODUCT_BITS-1:MAGNITUDE_BITS-1] == '1;
  assign magnitude = numerator[PRODUCT_BITS-1] ? MAGNITUDE_BITS'(-numerator_low) : numerator_low;

  // Radix-4 division, two quotient bits a cycle
  logic [REMAINDER_BITS-1:0]      partial;
  logic signed [REMAINDER_BITS:0] less_1;
  logic signed [REMAINDER_BITS:0] less_2;
  logic signed [REMAINDER_BITS:0] less_3;

  assign partial = {remainder, dividend[QUOTIENT_BITS-1 -: 2]};
  assign less_1 = $signed({1'b0, partial}) - $signed((REMAINDER_BITS + 1)'(divisor));
  assign less_2 = $signed({1'b0, partial}) - $signed((REMAINDER_BITS + 1)'({divisor, 1'b0}));
  assign less_3 = $signed({1'b0, partial}) - $signed((REMAINDER_BITS + 1)'(divisor_3));

  always_ff @(posedge clk_divide) begin
    if (divide_start) begin
      // Load the dividend, magnitude x 2^20, and saturate where the quotient would reach 2^23
      negative <= numerator[PRODUCT_BITS-1];
      saturate <= !numerator_fits || magnitude >= (MAGNITUDE_BITS'(divisor) << (LEAD_BITS - 1));
      remainder <= DIVISOR_BITS'(magnitude >> LEAD_BITS);
      dividend <= {magnitude[LEAD_BITS-1:0], FRACTION_BITS'(0)};
      quotient <= '0;
    end else if (divide_count != '0) begin
      if (!less_3[REMAINDER_BITS]) begin
        remainder <= less_3[DIVISOR_BITS-1:0];
        quotient <= {quotient[QUOTIENT_BITS-3:0], 2'd3};
      end else if (!less_2[REMAINDER_BITS]) begin
        remainder <= less_2[DIVISOR_BITS-1:0];
        quotient <= {quotient[QUOTIENT_BITS-3:0], 2'd2};
      end else if (!less_1[REMAINDER_BITS]) begin
        remainder <= less_1[DIVISOR_BITS-1:0];
        quotient <= {quotient[QUOTIENT_BITS-3:0], 2'd1};
      end else begin
        remainder <= partial[DIVISOR_BITS-1:0];
        quotient <= {quotient[QUOTIENT_BITS-3:0], 2'd0};
      end
      dividend <= {dividend[QUOTIENT_BITS-3:0], 2'b00};
    end
  end

  // Signed and saturated slope
  logic [QUOTIENT_BITS-1:0] limited;

  assign limited = saturate ? QUOTIENT_BITS'(QUOTIENT_LIMIT) : quotient;

  always_ff @(posedge clk) begin
    if (rst) begin
      estimate_valid <= 1'b0;
      update_skipped <= 1'b0;
    end else begin
      estimate_valid <= divide_done;
      update_skipped <= normalize_valid && skip;
    end
  end

  always_ff @(posedge clk_divide) begin
    if (divide_done) begin
      estimate <= negative ? -$signed(limited) : $signed(limited);
    end
  end

endmodule
