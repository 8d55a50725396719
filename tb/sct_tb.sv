// Matapedia-SCT top-level testbench

module sct_tb;

  import sct_pkg::*;
  import sct_ref_pkg::*;

  localparam int CHAINS = 2;
  localparam int BEAT_BITS = LANES * OUT_BITS;
  localparam int LATENCY_LIMIT = 64;
  localparam int CREDIT_FIRST_CYCLE = 8;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int READBACK_DELAY = 96;
  localparam int ERROR_LIMIT = 12;
  localparam int ACCESS_TIMEOUT = 400;
  localparam int VECTOR_SLOTS = 1024;
  localparam real TWO_PI = 6.283185307179586;
  localparam real TIMING_UNIT = 1073741824.0;
  localparam logic [7:0] register_order [4] = '{REG_THRESHOLD, REG_RATIO_INIT, REG_DEN_FLOOR, REG_SHIFT_LIMIT};
  localparam int normalization_bits [5] = '{41, 42, 43, 44, 49};

  typedef struct packed {
    logic [BEAT_BITS-1:0] data_i;
    logic [BEAT_BITS-1:0] data_q;
    bit replay;
    bit first;
    longint cycle;
    longint shown;
  } beat_t;

  typedef struct packed {
    int y_i;
    int y_q;
    int tone;
    int code_i;
    int code_q;
    bit last;
    bit replay;
    bit [1:0] streams;
    int batch;
  } decision_t;

  typedef struct packed {
    int length;
    int middle;
    longint threshold;
    longint shift_limit;
    int kp;
    int ki;
    bit loop_enable;
    bit replay_enable;
  } traffic_t;

  typedef struct packed {
    longint after_index;
    traffic_t values;
  } traffic_write_t;

  typedef struct packed {
    longint start;
    traffic_t traffic;
    longint middle_position;
    bit middle_known;
    longint snapshot;
    bit snapshot_known;
    bit replayed;
  } symbol_t;

  typedef struct packed {
    longint base;
    longint ratio;
    int length;
    int symbol;
    longint slot_origin;
    longint trigger_cycle;
    longint trigger_ready_low;
    int checked;
    bit truncate_allowed;
    bit ended_by_packet;
    bit content_unchecked;
    bit measure_latency;
  } replay_t;

  // Clocks
  real core_period = 0.714;
  real cfg_period = 5.0;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  longint cycle = 0;
  longint cfg_cycle = 0;

  // Ports
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic adc_valid [CHAINS];
  logic adc_start [CHAINS];
  logic [SAMPLE_BITS-1:0] adc_i [CHAINS];
  logic [SAMPLE_BITS-1:0] adc_q [CHAINS];
  logic fft_valid [CHAINS];
  logic fft_ready [CHAINS];
  logic [BEAT_BITS-1:0] fft_i [CHAINS];
  logic [BEAT_BITS-1:0] fft_q [CHAINS];
  logic fft_replay [CHAINS];
  logic fft_first [CHAINS];
  logic dm_valid [STREAMS];
  logic [Y_BITS-1:0] dm_y_i [STREAMS];
  logic [Y_BITS-1:0] dm_y_q [STREAMS];
  logic [TONE_BITS-1:0] dm_tone [STREAMS];
  logic [CODE_BITS-1:0] dm_d_i [STREAMS];
  logic [CODE_BITS-1:0] dm_d_q [STREAMS];
  logic dm_last [STREAMS];
  logic dm_replay [STREAMS];
  logic [STREAMS-1:0] dm_streams [STREAMS];
  logic dm_credit [STREAMS];
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  sct dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .adc0_valid  (adc_valid[0]),
    .adc0_start  (adc_start[0]),
    .adc0_i      (adc_i[0]),
    .adc0_q      (adc_q[0]),
    .adc1_valid  (adc_valid[1]),
    .adc1_start  (adc_start[1]),
    .adc1_i      (adc_i[1]),
    .adc1_q      (adc_q[1]),
    .fft0_valid  (fft_valid[0]),
    .fft0_ready  (fft_ready[0]),
    .fft0_i      (fft_i[0]),
    .fft0_q      (fft_q[0]),
    .fft0_replay (fft_replay[0]),
    .fft0_first  (fft_first[0]),
    .fft1_valid  (fft_valid[1]),
    .fft1_ready  (fft_ready[1]),
    .fft1_i      (fft_i[1]),
    .fft1_q      (fft_q[1]),
    .fft1_replay (fft_replay[1]),
    .fft1_first  (fft_first[1]),
    .dm0_valid   (dm_valid[0]),
    .dm0_y_i     (dm_y_i[0]),
    .dm0_y_q     (dm_y_q[0]),
    .dm0_tone    (dm_tone[0]),
    .dm0_d_i     (dm_d_i[0]),
    .dm0_d_q     (dm_d_q[0]),
    .dm0_last    (dm_last[0]),
    .dm0_replay  (dm_replay[0]),
    .dm0_streams (dm_streams[0]),
    .dm0_credit  (dm_credit[0]),
    .dm1_valid   (dm_valid[1]),
    .dm1_y_i     (dm_y_i[1]),
    .dm1_y_q     (dm_y_q[1]),
    .dm1_tone    (dm_tone[1]),
    .dm1_d_i     (dm_d_i[1]),
    .dm1_d_q     (dm_d_q[1]),
    .dm1_last    (dm_last[1]),
    .dm1_replay  (dm_replay[1]),
    .dm1_streams (dm_streams[1]),
    .dm1_credit  (dm_credit[1]),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run bookkeeping
  string test_name = "workload";
  int unsigned random_state = 32'h2545_f491;
  int error_count = 0;
  longint watchdog_limit = 400000;
  bit run_backpressure = 1'b0;
  int ratio_latency_worst = -1;
  int replay_latency_worst = -1;
  longint replay_cycles_figure = -1;

  // Reset tracking
  longint core_release_cycle = -1000;
  bit core_in_reset = 1'b1;
  bit packet_seen = 1'b0;

  // ADC stimulus
  bit adc_enable = 1'b0;
  int adc_rate_numerator = 32;
  int adc_rate_denominator = 70;
  int adc_phase = 0;
  bit adc_burst_random = 1'b0;
  bit start_request = 1'b0;
  bit stop_request = 1'b0;
  int sample_mode = 0;
  real signal_phase [CHAINS];
  longint adc_trust_cycle = 0;
  bit slots_misaligned = 1'b0;
  longint samples_sent = 0;
  longint last_word_cycle = 0;

  // Buffer slots as the packer fills them (one per sample, padding included)
  int slot_i [CHAINS][$];
  int slot_q [CHAINS][$];
  bit slot_known [$];

  // FFT ready stimulus
  bit ready_random [CHAINS];
  bit ready_low [CHAINS];
  int ready_percent = 70;
  longint ready_low_cycles [CHAINS];

  // FFT monitor
  bit held_valid [CHAINS];
  beat_t held_beat [CHAINS];
  longint shown_cycle [CHAINS];
  beat_t beats [CHAINS][$];
  longint live_transferred [CHAINS];

  // Packet context
  int packet_number = 0;
  longint packet_slot = 0;
  longint live_position [$];
  bit live_first [$];
  longint live_generated = 0;
  longint live_checked [CHAINS];
  longint trajectory_position = 0;
  longint trajectory_ratio = 0;
  longint next_symbol_start = 0;
  symbol_t symbols [$];
  loop_t loop_state;

  // Registers as programmed and as in effect
  traffic_t traffic_programmed;
  traffic_t traffic_effect;
  traffic_write_t traffic_pending [$];
  logic [31:0] control_programmed = 32'hF;
  logic [31:0] ratio_init_programmed = 32'h8000_0000;
  logic [31:0] den_floor_programmed = 32'h1;

  // Replays
  replay_t replays [CHAINS][$];
  longint last_replay_base = 0;
  int truncated_length [CHAINS][$];

  // Updates
  bit update_pending = 1'b0;
  logic [31:0] update_index_seen = '0;
  bit overtake_expected = 1'b0;
  longint update_index_timeout = 40000;
  bit update_index_optional = 1'b0;
  longint probe_index = -1;
  longint probe_trigger = 0;
  longint probe_ready_low = 0;

  // Expected counters
  int expected_updates = 0;
  int expected_skips = 0;
  int expected_started = 0;
  int expected_dropped = 0;
  int expected_overtaken = 0;
  int expected_decision_drops = 0;

  // Demapper
  decision_t decision_queue [STREAMS][$];
  decision_t staged [STREAMS][$];
  bit decision_hold [STREAMS];
  int credits [STREAMS];
  longint credit_pulses [STREAMS];
  longint decisions_sent [STREAMS];
  longint last_decision_cycle [STREAMS];
  int batch_number = 0;
  sums_t batch_sums;
  close_t sealed [$];
  bit force_one [STREAMS];
  bit decisions_in_reset = 1'b0;
  real true_ratio = 2.0;
  real true_origin = 2.0;
  real offset_extra = 0.0;
  real noise_amplitude = 2.0;
  close_t last_close;
  longint batch_trigger [int];
  int trigger_phase = -1;

  // Register port
  bit cfg_lock = 1'b0;
  longint cfg_ack_cycle = 0;
  longint cfg_reset_cycles = 0;
  longint core_reset_cfg_cycles = 0;
  bit cfg_ack_previous = 1'b0;
  logic [31:0] cfg_rdata_previous = '0;
  bit cfg_req_previous = 1'b0;

  // Random numbers
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic real random_real();
    return real'(random_word() % 1000000) / 1000000.0;
  endfunction

  // Error reporting
  function automatic void finish_run();
    if (error_count > 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
      $error("bench failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      finish_run();
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Clock generation
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    void'($value$plusargs("cfg_period_ns=%f", cfg_period));
    #(cfg_period / 3.0);
    forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge cfg_clk) begin
    cfg_cycle <= cfg_cycle + 1;
  end

  // Watchdog
  always @(posedge core_clk) begin
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: run %s did not finish in %0d cycles", test_name, watchdog_limit));
      finish_run();
    end
  end

  // Core reset tracking
  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      core_in_reset = 1'b1;
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      core_release_cycle = cycle;
    end
  end

  // Sample source
  function automatic int clip_sample(int value);
    if (value > 2047) begin
      return 2047;
    end
    if (value < -2048) begin
      return -2048;
    end
    return value;
  endfunction

  function automatic void make_sample(int chain, output int value_i, output int value_q);
    real amplitude;
    if (sample_mode == 1 && random_range(0, 7) == 0) begin
      value_i = random_range(0, 1) ? 2047 : -2048;
      value_q = random_range(0, 1) ? 2047 : -2048;
      return;
    end
    amplitude = (sample_mode == 1) ? 1900.0 : 1100.0;
    signal_phase[chain] += (chain == 0) ? 0.3711 : 0.6173;
    if (signal_phase[chain] > TWO_PI) begin
      signal_phase[chain] -= TWO_PI;
    end
    value_i = clip_sample($rtoi(amplitude * $cos(signal_phase[chain])) + random_range(-60, 60));
    value_q = clip_sample($rtoi(amplitude * $sin(signal_phase[chain])) + random_range(-60, 60));
  endfunction

  // Close the packer's word at a start strobe, padding it with zero samples
  function automatic void pad_word();
    while (slot_known.size() % WORD_SAMPLES != 0) begin
      for (int c = 0; c < CHAINS; c++) begin
        slot_i[c].push_back(0);
        slot_q[c].push_back(0);
      end
      slot_known.push_back(1'b1);
    end
  endfunction

  function automatic void clear_slots();
    for (int c = 0; c < CHAINS; c++) begin
      slot_i[c].delete();
      slot_q[c].delete();
    end
    slot_known.delete();
  endfunction

  // ADC driver
  always @(posedge core_clk) begin
    bit send;
    int value_i;
    int value_q;
    send = 1'b0;
    if (adc_enable) begin
      if (adc_burst_random) begin
        send = (random_range(0, 99) < 46);
      end else begin
        adc_phase = adc_phase + adc_rate_numerator;
        if (adc_phase >= adc_rate_denominator) begin
          adc_phase = adc_phase - adc_rate_denominator;
          send = 1'b1;
        end
      end
    end

    if (send) begin
      bit starting;
      starting = start_request;
      if (starting) begin
        start_request = 1'b0;
        pad_word();
        if (slots_misaligned) begin
          foreach (slot_known[k]) begin
            slot_known[k] = 1'b0;
          end
          slots_misaligned = 1'b0;
        end
        begin_packet();
      end
      for (int c = 0; c < CHAINS; c++) begin
        make_sample(c, value_i, value_q);
        adc_valid[c] <= 1'b1;
        adc_start[c] <= starting;
        adc_i[c] <= SAMPLE_BITS'(value_i);
        adc_q[c] <= SAMPLE_BITS'(value_q);
        if (core_rst_n === 1'b1) begin
          slot_i[c].push_back(value_i);
          slot_q[c].push_back(value_q);
        end
      end
      if (core_rst_n === 1'b1) begin
        slot_known.push_back(cycle >= adc_trust_cycle);
        if (cycle < adc_trust_cycle) begin
          slots_misaligned = 1'b1;
        end
        if (slot_known.size() % WORD_SAMPLES == 0) begin
          last_word_cycle = cycle;
          if (stop_request) begin
            adc_enable = 1'b0;
            stop_request = 1'b0;
          end
        end
      end
      samples_sent++;
    end else begin
      for (int c = 0; c < CHAINS; c++) begin
        adc_valid[c] <= 1'b0;
        adc_start[c] <= 1'b0;
        adc_i[c] <= SAMPLE_BITS'(random_word());
        adc_q[c] <= SAMPLE_BITS'(random_word());
      end
    end
  end

  // FFT ready driver
  always @(posedge core_clk) begin
    for (int c = 0; c < CHAINS; c++) begin
      bit level;
      level = 1'b1;
      if (ready_low[c]) begin
        level = 1'b0;
      end else if (ready_random[c]) begin
        level = (random_range(0, 99) < ready_percent);
      end
      fft_ready[c] <= level;
    end
  end

  // Check the old packet's live beats that came before its last replay
  function automatic void flush_old_packet();
    beat_t beat;
    for (int c = 0; c < CHAINS; c++) begin
      while (beats[c].size() > 0 && !beats[c][0].replay) begin
        beat = beats[c].pop_front();
        check_live_beat(c, beat);
      end
    end
  endfunction

  // Packet start
  function automatic void begin_packet();
    if (update_pending) begin
      flush_old_packet();
    end
    packet_number++;
    packet_seen = 1'b1;
    packet_slot = slot_known.size();
    live_position.delete();
    live_first.delete();
    live_generated = 0;
    next_symbol_start = 0;
    symbols.delete();
    for (int c = 0; c < CHAINS; c++) begin
      live_checked[c] = 0;
      live_transferred[c] = 0;
      for (int r = 0; r < replays[c].size(); r++) begin
        replays[c][r].truncate_allowed = 1'b1;
        replays[c][r].ended_by_packet = 1'b1;
      end
    end
    traffic_effect = traffic_programmed;
    traffic_pending.delete();
    loop_state = loop_start(longint'(ratio_init_programmed));
    trajectory_position = START_POSITION;
    trajectory_ratio = loop_state.ratio;
    probe_index = -1;
    note($sformatf("packet %0d starts at buffer slot %0d, ratio 0x%08x, length %0d, middle %0d",
                   packet_number, packet_slot, loop_state.ratio, traffic_effect.length, traffic_effect.middle));
  endfunction

  // Live trajectory and symbol records
  function automatic void open_symbol();
    symbol_t record;
    while (traffic_pending.size() > 0 && traffic_pending[0].after_index < live_generated) begin
      traffic_effect = traffic_pending[0].values;
      void'(traffic_pending.pop_front());
    end
    record = '0;
    record.start = live_generated;
    record.traffic = traffic_effect;
    symbols.push_back(record);
    next_symbol_start = live_generated + longint'(traffic_effect.length);
  endfunction

  function automatic void extend_trajectory(longint target);
    int s;
    while (live_generated < target) begin
      if (live_generated == next_symbol_start) begin
        open_symbol();
      end
      s = symbols.size() - 1;
      if (live_generated == symbols[s].start + longint'(symbols[s].traffic.middle)) begin
        symbols[s].middle_position = trajectory_position;
        symbols[s].middle_known = 1'b1;
      end
      if (live_generated == symbols[s].start + longint'(symbols[s].traffic.length) - LANES) begin
        symbols[s].snapshot = loop_state.error_sum;
        symbols[s].snapshot_known = 1'b1;
      end
      for (int j = 0; j < LANES; j++) begin
        live_position.push_back(trajectory_position + longint'(j) * trajectory_ratio);
        live_first.push_back(j == 0 && live_generated == symbols[s].start);
      end
      trajectory_position += longint'(LANES) * trajectory_ratio;
      live_generated += LANES;
    end
  endfunction

  function automatic int symbol_of(longint index);
    for (int s = symbols.size() - 1; s >= 0; s--) begin
      if (symbols[s].start <= index) begin
        return s;
      end
    end
    return 0;
  endfunction

  // Expected output sample at a position
  function automatic bit expected_sample(int chain, longint origin, longint position,
                                         output int value_i, output int value_q);
    int taps_i [TAPS];
    int taps_q [TAPS];
    longint slot;
    int mu;
    value_i = 0;
    value_q = 0;
    mu = position_mu(position);
    for (int t = 0; t < TAPS; t++) begin
      slot = origin + first_tap(position) + t;
      if (slot < 0 || slot >= slot_known.size()) begin
        return 1'b0;
      end
      if (!slot_known[slot]) begin
        return 1'b0;
      end
      taps_i[t] = slot_i[chain][slot];
      taps_q[t] = slot_q[chain][slot];
    end
    value_i = farrow_output(taps_i, mu);
    value_q = farrow_output(taps_q, mu);
    return 1'b1;
  endfunction

  function automatic void compare_lanes(int chain, beat_t beat, longint origin, longint positions [LANES],
                                        string what);
    int value_i;
    int value_q;
    int seen_i;
    int seen_q;
    for (int j = 0; j < LANES; j++) begin
      if (!expected_sample(chain, origin, positions[j], value_i, value_q)) begin
        continue;
      end
      seen_i = int'(signed'(beat.data_i[OUT_BITS*j +: OUT_BITS]));
      seen_q = int'(signed'(beat.data_q[OUT_BITS*j +: OUT_BITS]));
      if (seen_i != value_i || seen_q != value_q) begin
        fail($sformatf("chain %0d %s lane %0d at position 0x%0h (tap %0d, mu %0d): expected (%0d, %0d), seen (%0d, %0d)",
                       chain, what, j, positions[j], first_tap(positions[j]), position_mu(positions[j]),
                       value_i, value_q, seen_i, seen_q));
      end
    end
  endfunction

  // Beat checker
  function automatic void check_replay_beat(int c, beat_t beat);
    longint positions [LANES];
    longint index;
    if (replays[c].size() == 0) begin
      fail($sformatf("chain %0d: replay beat with no replay expected", c));
      return;
    end
    index = replays[c][0].checked;
    if (beat.first != (index == 0)) begin
      fail($sformatf("chain %0d: replay beat %0d has first=%0b", c, index, beat.first));
    end
    if (!replays[c][0].content_unchecked) begin
      for (int j = 0; j < LANES; j++) begin
        positions[j] = replays[c][0].base + (index * LANES + j) * replays[c][0].ratio;
      end
      compare_lanes(c, beat, replays[c][0].slot_origin, positions, $sformatf("replay of symbol %0d beat %0d",
                    replays[c][0].symbol, index));
    end

    // Measure the latency on the first beat
    if (index == 0 && c == 0 && replays[c][0].measure_latency) begin
      if (ready_low_cycles[0] == replays[c][0].trigger_ready_low) begin
        int latency;
        latency = int'(beat.shown - replays[c][0].trigger_cycle);
        note($sformatf("replay of symbol %0d: first beat %0d cycles after the last decision",
                       replays[c][0].symbol, latency));
        if (latency > replay_latency_worst) begin
          replay_latency_worst = latency;
        end
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("replay latency %0d cycles exceeds %0d", latency, LATENCY_LIMIT));
        end
      end
    end

    replays[c][0].checked++;
    if (replays[c][0].checked * LANES >= replays[c][0].length) begin
      if (c == 0) begin
        note($sformatf("replay of symbol %0d complete, %0d beats", replays[c][0].symbol, replays[c][0].checked));
        if (replays[c][0].length == 5120 && replays[c][0].measure_latency
            && ready_low_cycles[0] == replays[c][0].trigger_ready_low) begin
          replay_cycles_figure = beat.cycle - replays[c][0].trigger_cycle;
        end
      end
      void'(replays[c].pop_front());
    end
  endfunction

  function automatic void end_replay_early(int c);
    if (!replays[c][0].truncate_allowed) begin
      fail($sformatf("chain %0d: live beat after %0d of %0d beats of the replay of symbol %0d", c,
                     replays[c][0].checked, replays[c][0].length / LANES, replays[c][0].symbol));
    end else begin
      note($sformatf("chain %0d: replay of symbol %0d ended after %0d beats%s", c, replays[c][0].symbol,
                     replays[c][0].checked, replays[c][0].ended_by_packet ? " by a packet start" : ""));
      truncated_length[c].push_back(replays[c][0].checked);
      if (c == 0 && !replays[c][0].ended_by_packet) begin
        expected_overtaken++;
      end
    end
    void'(replays[c].pop_front());
  endfunction

  function automatic void check_live_beat(int c, beat_t beat);
    longint positions [LANES];
    longint index;
    if (replays[c].size() > 0) begin
      if (replays[c][0].checked > 0 || replays[c][0].ended_by_packet) begin
        end_replay_early(c);
      end
    end
    index = live_checked[c];
    extend_trajectory(index + LANES);
    if (beat.first != live_first[index]) begin
      fail($sformatf("chain %0d: live beat at index %0d has first=%0b", c, index, beat.first));
    end
    for (int j = 0; j < LANES; j++) begin
      positions[j] = live_position[index + j];
    end
    compare_lanes(c, beat, packet_slot, positions, $sformatf("live index %0d", index));

    // Measure the ratio latency at the update index
    if (c == 0 && index == probe_index) begin
      if (ready_low_cycles[0] == probe_ready_low) begin
        int latency;
        latency = int'(beat.shown - probe_trigger) - ADVANCE_TO_PORT_CYCLES;
        note($sformatf("update at index %0d: ratio in use %0d cycles after the last decision", index, latency));
        if (latency > ratio_latency_worst) begin
          ratio_latency_worst = latency;
        end
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("ratio latency %0d cycles exceeds %0d", latency, LATENCY_LIMIT));
        end
      end
      probe_index = -1;
    end
    live_checked[c] += LANES;
  endfunction

  function automatic void run_checkers();
    beat_t beat;
    for (int c = 0; c < CHAINS; c++) begin
      while (beats[c].size() > 0 && !update_pending) begin
        beat = beats[c].pop_front();
        if (beat.replay) begin
          check_replay_beat(c, beat);
        end else begin
          check_live_beat(c, beat);
        end
      end
    end
  endfunction

  // FFT monitor
  always @(posedge core_clk) begin
    for (int c = 0; c < CHAINS; c++) begin
      beat_t beat;
      if (core_rst_n !== 1'b1 || cycle < core_release_cycle + 2) begin
        held_valid[c] = 1'b0;
        continue;
      end
      if ($isunknown(fft_valid[c])) begin
        fail($sformatf("fft%0d_valid is unknown after reset", c));
        continue;
      end
      if (fft_ready[c] !== 1'b1) begin
        ready_low_cycles[c]++;
      end
      if (fft_valid[c] !== 1'b1) begin
        if (held_valid[c]) begin
          fail($sformatf("fft%0d_valid fell before the beat moved", c));
        end
        held_valid[c] = 1'b0;
        continue;
      end
      if (!packet_seen) begin
        fail($sformatf("fft%0d_valid high before any packet started", c));
      end
      beat.data_i = fft_i[c];
      beat.data_q = fft_q[c];
      beat.replay = fft_replay[c];
      beat.first = fft_first[c];
      beat.cycle = cycle;
      if (held_valid[c]) begin
        if (beat.data_i !== held_beat[c].data_i || beat.data_q !== held_beat[c].data_q
            || beat.replay !== held_beat[c].replay || beat.first !== held_beat[c].first) begin
          fail($sformatf("fft%0d beat changed while ready was low", c));
        end
        beat.shown = shown_cycle[c];
      end else begin
        shown_cycle[c] = cycle;
        beat.shown = cycle;
      end
      if ($isunknown({beat.data_i, beat.data_q, beat.replay, beat.first})) begin
        fail($sformatf("fft%0d beat carries unknown bits", c));
      end
      if (fft_ready[c] === 1'b1) begin
        beats[c].push_back(beat);
        held_valid[c] = 1'b0;
        if (!beat.replay) begin
          live_transferred[c] += LANES;
        end
      end else begin
        held_valid[c] = 1'b1;
        held_beat[c] = beat;
      end
    end
    run_checkers();
  end

  // Demapper driver and credit check
  always @(posedge core_clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      longint since;
      decision_t decision;
      since = cycle - core_release_cycle;
      if (core_rst_n !== 1'b1) begin
        credits[s] = 0;
        decision_queue[s].delete();
        dm_valid[s] <= decisions_in_reset;
        continue;
      end
      if ($isunknown(dm_credit[s])) begin
        fail($sformatf("dm%0d_credit is unknown after reset", s));
      end

      // Check the credits returned after reset
      if (!core_in_reset && since >= 1 && since < CREDIT_FIRST_CYCLE + DECISION_DEPTH) begin
        bit expected;
        expected = (since >= CREDIT_FIRST_CYCLE);
        if (dm_credit[s] !== expected) begin
          fail($sformatf("dm%0d_credit is %b in cycle %0d after reset, expected %b", s, dm_credit[s], since, expected));
        end
      end
      if (dm_credit[s] === 1'b1) begin
        credits[s]++;
        credit_pulses[s]++;
        if (credits[s] > DECISION_DEPTH) begin
          fail($sformatf("dm%0d: %0d credits held, more than the FIFO depth", s, credits[s]));
        end
      end

      // Send the next decision
      if (!core_in_reset && since >= CREDIT_FIRST_CYCLE + DECISION_DEPTH && !decision_hold[s]
          && decision_queue[s].size() > 0 && (credits[s] > 0 || force_one[s])) begin
        decision = decision_queue[s].pop_front();
        force_one[s] = 1'b0;
        dm_valid[s] <= 1'b1;
        dm_y_i[s] <= Y_BITS'(decision.y_i);
        dm_y_q[s] <= Y_BITS'(decision.y_q);
        dm_tone[s] <= TONE_BITS'(decision.tone);
        dm_d_i[s] <= CODE_BITS'(decision.code_i);
        dm_d_q[s] <= CODE_BITS'(decision.code_q);
        dm_last[s] <= decision.last;
        dm_replay[s] <= decision.replay;
        dm_streams[s] <= decision.streams;
        if (credits[s] > 0) begin
          credits[s]--;
        end
        decisions_sent[s]++;
        if (decision.last) begin
          last_decision_cycle[s] = cycle + 1;
          batch_trigger[decision.batch] = cycle + 1;
        end
      end else begin
        dm_valid[s] <= 1'b0;
        dm_y_i[s] <= Y_BITS'(random_word());
        dm_y_q[s] <= Y_BITS'(random_word());
        dm_tone[s] <= TONE_BITS'(random_word());
        dm_d_i[s] <= CODE_BITS'(random_word());
        dm_d_q[s] <= CODE_BITS'(random_word());
        dm_last[s] <= 1'(random_word());
        dm_replay[s] <= 1'(random_word());
        dm_streams[s] <= STREAMS'(random_word());
      end
    end
  end

  // Register port handshake check
  always @(posedge cfg_clk) begin
    if (cfg_rst_n !== 1'b1) begin
      cfg_reset_cycles++;
    end else begin
      cfg_reset_cycles = 0;
    end
    if (core_rst_n !== 1'b1) begin
      core_reset_cfg_cycles++;
    end else begin
      core_reset_cfg_cycles = 0;
    end

    if (cfg_rst_n !== 1'b1 || cfg_cycle < 2) begin
      if (cfg_reset_cycles >= CFG_RESET_CYCLES && cfg_ack === 1'b1) begin
        fail("cfg_ack high during a register port reset");
      end
    end else begin
      if ($isunknown(cfg_ack)) begin
        fail("cfg_ack is unknown after reset");
      end
      if (cfg_ack === 1'b1 && !cfg_ack_previous) begin
        if (!cfg_req_previous) begin
          fail("cfg_ack rose without a pending request");
        end
        if (core_reset_cfg_cycles >= 3) begin
          fail("cfg_ack rose while the core is in reset");
        end
      end
      if (cfg_ack === 1'b1 && cfg_ack_previous && cfg_rdata !== cfg_rdata_previous) begin
        fail("cfg_rdata changed while cfg_ack was high");
      end
      if (cfg_ack !== 1'b1 && cfg_ack_previous && cfg_req_previous && core_reset_cfg_cycles == 0) begin
        fail("cfg_ack fell while cfg_req was high");
      end
    end
    cfg_ack_previous = (cfg_ack === 1'b1);
    cfg_rdata_previous = cfg_rdata;
    cfg_req_previous = cfg_req;
  end

  // Register agent: one process owns the four-phase handshake
  typedef struct packed {
    bit write;
    logic [7:0] address;
    logic [31:0] data;
  } access_t;

  access_t access_queue [$];
  logic [31:0] access_data [int];
  bit access_acknowledged [int];
  int access_issued = 0;
  int access_completed = 0;
  bit agent_idle = 1'b1;

  initial begin : register_agent
    access_t request;
    logic [31:0] read_data;
    bit acknowledged;
    int waited;
    forever begin
      @(posedge cfg_clk);
      if (access_queue.size() == 0 || cfg_lock) begin
        continue;
      end
      agent_idle = 1'b0;
      request = access_queue.pop_front();
      acknowledged = 1'b0;
      cfg_req <= 1'b1;
      cfg_write <= request.write;
      cfg_addr <= request.address;
      cfg_wdata <= request.data;

      // Wait for the acknowledge
      waited = 0;
      forever begin
        @(posedge cfg_clk);
        waited++;
        if (cfg_ack === 1'b1 && cfg_req === 1'b1) begin
          acknowledged = 1'b1;
          break;
        end
        if (waited > ACCESS_TIMEOUT && core_rst_n === 1'b1) begin
          fail($sformatf("register access to 0x%02x not acknowledged in %0d cfg_clk cycles", request.address, waited));
          break;
        end
      end
      read_data = cfg_rdata;
      cfg_ack_cycle = cycle;
      cfg_req <= 1'b0;
      cfg_write <= 1'(random_word());
      cfg_addr <= 8'(random_word());
      cfg_wdata <= random_word();

      // Wait for the acknowledge to fall
      waited = 0;
      while (cfg_ack === 1'b1 && waited < ACCESS_TIMEOUT) begin
        @(posedge cfg_clk);
        waited++;
      end
      if (waited >= ACCESS_TIMEOUT) begin
        fail("cfg_ack did not fall after the request was lowered");
      end
      access_data[access_completed] = read_data;
      access_acknowledged[access_completed] = acknowledged;
      access_completed++;
      agent_idle = 1'b1;
    end
  end

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit acknowledged);
    int ticket;
    access_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    ticket = access_issued;
    access_issued++;
    access_queue.push_back(request);
    while (access_completed <= ticket) begin
      @(posedge cfg_clk);
    end
    read_data = access_data[ticket];
    acknowledged = access_acknowledged[ticket];
    access_data.delete(ticket);
    access_acknowledged.delete(ticket);
  endtask

  // Take the port away from the agent
  task automatic lock_port();
    while (!agent_idle || access_queue.size() > 0) begin
      @(posedge cfg_clk);
    end
    cfg_lock = 1'b1;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    bit acknowledged;
    register_access(1'b0, address, '0, value, acknowledged);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit acknowledged;
    register_access(1'b1, address, value, unused, acknowledged);
    update_programmed(address, value);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("%s (0x%02x) reads 0x%08x, expected 0x%08x", name, address, value, expected));
    end
  endtask

  // Track programmed values of the traffic registers
  function automatic void update_programmed(logic [7:0] address, logic [31:0] value);
    traffic_write_t entry;
    bit traffic;
    traffic = 1'b1;
    case (address)
      REG_CONTROL: begin
        control_programmed = value & 32'hF;
        traffic_programmed.loop_enable = value[2];
        traffic_programmed.replay_enable = value[3];
      end
      REG_SYMBOL_LENGTH: traffic_programmed.length = int'(value[12:0]);
      REG_MIDDLE: traffic_programmed.middle = int'(value[12:0]);
      REG_THRESHOLD: traffic_programmed.threshold = longint'(value);
      REG_GAINS: begin
        traffic_programmed.kp = int'(value[4:0]);
        traffic_programmed.ki = int'(value[12:8]);
      end
      REG_SHIFT_LIMIT: traffic_programmed.shift_limit = longint'(value);
      REG_RATIO_INIT: begin
        ratio_init_programmed = value;
        traffic = 1'b0;
      end
      REG_DEN_FLOOR: begin
        den_floor_programmed = value;
        traffic = 1'b0;
      end
      default: traffic = 1'b0;
    endcase
    if (traffic) begin
      entry.after_index = live_transferred[0];
      entry.values = traffic_programmed;
      traffic_pending.push_back(entry);
    end
  endfunction

  function automatic void reset_programmed();
    traffic_programmed.length = int'(SYMBOL_LENGTH_RESET);
    traffic_programmed.middle = int'(MIDDLE_RESET);
    traffic_programmed.threshold = longint'(THRESHOLD_RESET);
    traffic_programmed.shift_limit = longint'(SHIFT_LIMIT_RESET);
    traffic_programmed.kp = int'(KP_RESET);
    traffic_programmed.ki = int'(KI_RESET);
    traffic_programmed.loop_enable = CONTROL_RESET[2];
    traffic_programmed.replay_enable = CONTROL_RESET[3];
    traffic_pending.delete();
    control_programmed = 32'(CONTROL_RESET);
    ratio_init_programmed = RATIO_INIT_RESET;
    den_floor_programmed = DEN_FLOOR_RESET;
  endfunction

  function automatic void reset_expected_counts();
    expected_updates = 0;
    expected_skips = 0;
    expected_started = 0;
    expected_dropped = 0;
    expected_overtaken = 0;
    expected_decision_drops = 0;
  endfunction

  // Wait for a number of core cycles
  task automatic wait_cycles(longint count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_cfg_cycles(int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  // Write a traffic register where its symbol start is certain
  task automatic write_traffic_register(input logic [7:0] address, input logic [31:0] value);
    longint index;
    longint limit;
    int s;
    forever begin
      @(posedge core_clk);
      index = live_checked[0];
      if (index < LANES || update_pending || live_generated < index) begin
        continue;
      end
      s = symbol_of(index - 1);
      limit = symbols[s].start + longint'(symbols[s].traffic.length);
      if (index >= symbols[s].start + 2 * LANES && index + 160 <= limit) begin
        break;
      end
    end
    write_register(address, value);
    if (live_transferred[0] + 48 > limit) begin
      fail($sformatf("bench: write to 0x%02x acknowledged at live index %0d, too close to the symbol start %0d",
                     address, live_transferred[0], limit));
    end
    note($sformatf("wrote 0x%08x to 0x%02x in mid-symbol at live index %0d, effective at %0d",
                   value, address, live_transferred[0], limit));
  endtask

  // Reset sequences
  function automatic void clear_after_core_reset();
    for (int c = 0; c < CHAINS; c++) begin
      beats[c].delete();
      replays[c].delete();
      held_valid[c] = 1'b0;
      live_transferred[c] = 0;
      live_checked[c] = 0;
    end
    for (int s = 0; s < STREAMS; s++) begin
      decision_queue[s].delete();
      credits[s] = 0;
    end
    clear_slots();
    packet_seen = 1'b0;
    update_pending = 1'b0;
    update_index_seen = '0;
    probe_index = -1;
    symbols.delete();
    live_position.delete();
    live_first.delete();
    live_generated = 0;
    reset_programmed();
    reset_expected_counts();
    clear_sums(batch_sums);
    sealed.delete();
  endfunction

  task automatic power_on();
    // Assert both resets with an edge, as a four-state start from unknown would, so that
    // asynchronous assertion acts before the first clock edge
    #0.05;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    clear_after_core_reset();
    wait_cycles(CORE_RESET_CYCLES + 4);
    wait_cfg_cycles(CFG_RESET_CYCLES + 2);
    @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    adc_trust_cycle = cycle + 20;
    wait_cycles(CREDIT_FIRST_CYCLE + DECISION_DEPTH + 4);
    for (int s = 0; s < STREAMS; s++) begin
      if (credits[s] != DECISION_DEPTH) begin
        fail($sformatf("dm%0d: %0d credits after reset, expected %0d", s, credits[s], DECISION_DEPTH));
      end
    end
  endtask

  // Packet control
  task automatic start_packet(int pre_samples);
    longint target;
    adc_enable = 1'b1;
    target = samples_sent + pre_samples;
    while (samples_sent < target) begin
      @(posedge core_clk);
    end
    start_request = 1'b1;
    while (start_request) begin
      @(posedge core_clk);
    end
  endtask

  // Stop the ADC at the end of a word, so that no partial word is left in the packer
  task automatic stop_adc();
    stop_request = 1'b1;
    while (adc_enable) begin
      @(posedge core_clk);
    end
  endtask

  // Wait until live resampling trails the ADC writes closely again
  task automatic wait_caught_up(longint limit);
    longint waited;
    waited = 0;
    while (longint'(slot_known.size()) - packet_slot - 2 * live_checked[0] > 400) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("live resampling did not catch up in %0d cycles", limit));
        finish_run();
      end
    end
  endtask

  // Wait until chain 0 has checked a live index
  task automatic wait_live(longint index, longint limit);
    longint waited;
    waited = 0;
    while (live_checked[0] < index) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("live index %0d not reached in %0d cycles (at %0d)", index, limit, live_checked[0]));
        finish_run();
      end
    end
  endtask

  task automatic wait_symbol_end(int s, longint limit);
    longint waited;
    waited = 0;
    while (symbols.size() <= s || live_checked[0] < symbols[s].start + longint'(symbols[s].traffic.length)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("symbol %0d did not end in %0d cycles", s, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_replays_done(longint limit);
    longint waited;
    waited = 0;
    while (replays[0].size() > 0 || replays[1].size() > 0 || update_pending) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("replay not complete after %0d cycles", limit));
        finish_run();
      end
    end
  endtask

  task automatic drain_output(int quiet);
    int idle;
    idle = 0;
    while (idle < quiet) begin
      @(posedge core_clk);
      if (fft_valid[0] === 1'b1 || fft_valid[1] === 1'b1) begin
        idle = 0;
      end else begin
        idle++;
      end
    end
  endtask

  // Window offset of a symbol from the true sampling clock, in output samples
  function automatic real window_offset(int s);
    real actual;
    real ideal;
    actual = real'(symbols[s].middle_position) / TIMING_UNIT;
    ideal = true_origin + real'(symbols[s].start + longint'(symbols[s].traffic.middle)) * true_ratio;
    return (actual - ideal) / 2.0 + offset_extra;
  endfunction

  // Build one stream's decisions for a window placed late by delta
  function automatic void make_decisions(int stream, int tones, real delta, bit [1:0] mask, bit replay,
                                         int tone_mode, bit [1:0] enables);
    int used [int];
    decision_t decision;
    int tone;
    real angle;
    real level_i;
    real level_q;
    for (int t = 0; t < tones; t++) begin
      case (tone_mode)
        1: tone = 300;
        2: tone = random_range(-40, 40) * 4;
        default: begin
          do begin
            tone = random_range(-2040, 2040);
          end while (used.exists(tone));
        end
      endcase
      used[tone] = 1;
      decision.tone = tone;
      decision.code_i = random_range(0, 63);
      decision.code_q = random_range(0, 63);
      level_i = real'(2 * decision.code_i - 63);
      level_q = real'(2 * decision.code_q - 63);
      angle = TWO_PI * delta * real'(tone) / 4096.0;
      decision.y_i = clip_y($rtoi(256.0 * (level_i * $cos(angle) - level_q * $sin(angle))
                                  + noise_amplitude * (random_real() - 0.5)));
      decision.y_q = clip_y($rtoi(256.0 * (level_i * $sin(angle) + level_q * $cos(angle))
                                  + noise_amplitude * (random_real() - 0.5)));
      decision.last = (t == tones - 1);
      decision.replay = replay;
      decision.streams = mask;
      decision.batch = batch_number;
      if (!replay && enables[stream]) begin
        accumulate(batch_sums, decision.tone, decision.y_i, decision.y_q, decision.code_i, decision.code_q);
      end
      staged[stream].push_back(decision);
    end
  endfunction

  function automatic int clip_y(int value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  // Close the staged decisions in the reference
  function automatic void seal_batch();
    close_t result;
    result = close_symbol(batch_sums, longint'(den_floor_programmed));
    sealed.push_back(result);
    clear_sums(batch_sums);
  endfunction

  // Send a batch of decisions and wait until the last one has left
  task automatic send_batch(output longint trigger);
    longint waited;
    bit [STREAMS-1:0] sending;
    decision_t held [STREAMS][$];
    for (int s = 0; s < STREAMS; s++) begin
      sending[s] = (staged[s].size() > 0);
      if (trigger_phase >= 0 && sending[s]) begin
        held[s].push_back(staged[s].pop_back());
      end
      for (int k = 0; k < staged[s].size(); k++) begin
        decision_queue[s].push_back(staged[s][k]);
      end
      staged[s].delete();
    end

    // Time the last decisions against the buffer writes
    if (trigger_phase >= 0) begin
      while (decision_queue[0].size() > 0 || decision_queue[1].size() > 0) begin
        @(posedge core_clk);
      end
      wait_cycles(4);
      while ((cycle + 1 - last_word_cycle) % WORD_SAMPLES != trigger_phase) begin
        @(posedge core_clk);
      end
      for (int s = 0; s < STREAMS; s++) begin
        for (int k = 0; k < held[s].size(); k++) begin
          decision_queue[s].push_back(held[s][k]);
        end
      end
    end
    waited = 0;
    while (decision_queue[0].size() > 0 || decision_queue[1].size() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 200000) begin
        fail("decisions not taken: no credits returned");
        finish_run();
      end
    end
    trigger = 0;
    for (int s = 0; s < STREAMS; s++) begin
      if (sending[s] && last_decision_cycle[s] > trigger) begin
        trigger = last_decision_cycle[s];
      end
    end
    @(posedge core_clk);
  endtask

  // Close the symbol in the reference and check the block's update
  task automatic close_batch(input longint trigger, input bit replay_batch);
    close_t result;
    loop_t next;
    traffic_t traffic;
    logic [31:0] value;
    longint index;
    longint lower;
    int packet_at_trigger;
    bit replay_busy;
    bit replay_unsure;
    longint slots_at_trigger;
    longint trigger_ready_low;

    if (replay_batch) begin
      wait_cycles(READBACK_DELAY);
      expect_register(REG_UPDATE_COUNT, {16'(expected_skips), 16'(expected_updates)}, "UPDATE_COUNT");
      expect_register(REG_RATIO, 32'(loop_state.ratio), "RATIO");
      expect_register(REG_RATIO_INT, 32'(loop_state.ratio_int), "RATIO_INT");
      expect_register(REG_ERROR_SUM, 32'(loop_state.error_sum), "ERROR_SUM");
      return;
    end

    if (sealed.size() == 0) begin
      fail("bench: no sealed batch to close");
      return;
    end
    result = sealed.pop_front();
    packet_at_trigger = packet_number;
    trigger_ready_low = ready_low_cycles[0];
    lower = live_transferred[0] > live_transferred[1] ? live_transferred[0] : live_transferred[1];
    slots_at_trigger = slot_known.size();
    replay_busy = 1'b0;
    replay_unsure = 1'b0;
    if (replays[0].size() > 0) begin
      longint remaining;
      remaining = longint'(replays[0][0].length / LANES - replays[0][0].checked);
      if (remaining > 120) begin
        replay_busy = 1'b1;
      end else begin
        replay_unsure = 1'b1;
      end
    end

    // Skip, no loop or a pending update
    if (result.skip) begin
      expected_skips++;
      note($sformatf("batch closes with denominator below the floor: skipped"));
      wait_cycles(READBACK_DELAY);
      expect_register(REG_UPDATE_COUNT, {16'(expected_skips), 16'(expected_updates)}, "UPDATE_COUNT");
      return;
    end
    traffic = traffic_effect;
    if (live_generated > 0 && symbols.size() > 0) begin
      traffic = symbols[symbols.size() - 1].traffic;
    end
    if (!traffic.loop_enable) begin
      note("batch closes with the loop disabled: no update");
      wait_cycles(READBACK_DELAY);
      expect_register(REG_UPDATE_COUNT, {16'(expected_skips), 16'(expected_updates)}, "UPDATE_COUNT");
      expect_register(REG_RATIO, 32'(loop_state.ratio), "RATIO");
      return;
    end

    update_pending = 1'b1;
    expected_updates++;
    note($sformatf("batch closes: quotient %0d, error %0d (%.4f samples)", result.quotient, result.error,
                   real'(result.error) / TIMING_UNIT));
    wait_cycles(READBACK_DELAY);
    expect_register(REG_UPDATE_COUNT, {16'(expected_skips), 16'(expected_updates)}, "UPDATE_COUNT");

    // A packet start after the trigger clears the loop
    if (packet_number != packet_at_trigger) begin
      apply_foreign_update();
      return;
    end

    // UPDATE_INDEX changes at the first live advance after the load, which follows any replay it starts
    poll_update_index(lower, trigger, index);
    if (index % LANES != 0 || index < lower || index < live_generated) begin
      fail($sformatf("UPDATE_INDEX %0d: not an advance at or after live index %0d (generated %0d)", index, lower,
                     live_generated));
      update_pending = 1'b0;
      return;
    end
    extend_trajectory(index);
    traffic = symbols[symbol_of(index - 1)].traffic;
    next = loop_update(loop_state, result.error, traffic.kp, traffic.ki);
    loop_state = next;
    trajectory_ratio = next.ratio;
    note($sformatf("update at live index %0d: ratio 0x%08x, integral 0x%08x, error sum %0d", index, next.ratio,
                   next.ratio_int, next.error_sum));
    probe_index = index;
    probe_trigger = trigger;
    probe_ready_low = trigger_ready_low;

    decide_replay(index, trigger, traffic, replay_busy, replay_unsure, slots_at_trigger);

    expect_register(REG_RATIO_INT, 32'(loop_state.ratio_int), "RATIO_INT");
    expect_register(REG_ERROR_SUM, 32'(loop_state.error_sum), "ERROR_SUM");
    read_register(REG_RATIO, value);
    if (value != 32'(loop_state.ratio) && !(replays[0].size() > 0 && value == 32'(loop_state.ratio_int))) begin
      fail($sformatf("RATIO reads 0x%08x, expected 0x%08x", value, 32'(loop_state.ratio)));
    end
    update_pending = 1'b0;
  endtask

  // True once live beats computed after cycle mark have reached the port: a full output FIFO and four more
  function automatic bit live_passed(longint mark_count, longint index);
    return live_transferred[0] >= mark_count + longint'((OUTPUT_DEPTH + 4) * LANES)
           && live_transferred[0] >= index + 4 * LANES;
  endfunction

  // Read UPDATE_INDEX until it leaves its previous value
  task automatic poll_update_index(input longint lower, input longint trigger, output longint index);
    logic [31:0] value;
    longint started;
    longint mark_count;
    started = cycle;
    mark_count = -1;
    forever begin
      if (mark_count < 0 && cycle >= trigger + 150) begin
        mark_count = live_transferred[0];
      end
      read_register(REG_UPDATE_INDEX, value);
      if (value != update_index_seen) begin
        break;
      end

      // The new index may repeat the old value once live traffic has clearly moved past it
      if (mark_count >= 0 && longint'(value) >= lower && live_passed(mark_count, longint'(value))) begin
        break;
      end
      if (cycle - started > update_index_timeout) begin
        if (update_index_optional) begin
          index = live_before_replay(lower);
          note($sformatf("UPDATE_INDEX unchanged: no live advance followed the update; taking %0d", index));
          return;
        end
        fail($sformatf("UPDATE_INDEX still reads %0d %0d cycles after the update", value, cycle - started));
        break;
      end
      wait_cycles(32);
    end
    update_index_seen = value;
    index = longint'(value);
  endtask

  // Live index that follows the live beats held ahead of the first replay beat
  function automatic longint live_before_replay(longint lower);
    longint index;
    index = live_checked[0];
    for (int k = 0; k < beats[0].size(); k++) begin
      if (beats[0][k].replay) begin
        break;
      end
      index += LANES;
    end
    return (index > lower) ? index : lower;
  endfunction

  // Update whose packet was replaced before it could be followed
  task automatic apply_foreign_update();
    logic [31:0] value;
    replay_t replay;
    read_register(REG_REPLAY_COUNT, value);
    if (value[15:0] == 16'(expected_started + 1)) begin
      expected_started++;
      note("the update of the previous packet started a replay, which the packet start ended");
      replay = '0;
      replay.length = traffic_effect.length;
      replay.truncate_allowed = 1'b1;
      replay.ended_by_packet = 1'b1;
      replay.content_unchecked = 1'b1;
      for (int c = 0; c < CHAINS; c++) begin
        replays[c].push_front(replay);
      end
    end else if (value[31:16] == 16'(expected_dropped + 1)) begin
      expected_dropped++;
    end
    update_pending = 1'b0;
  endtask

  // Replay decision at an update
  task automatic decide_replay(longint index, longint trigger, traffic_t traffic, bit replay_busy, bit replay_unsure,
                               longint slots_at_trigger);
    int candidate;
    longint difference;
    longint base;
    longint first_word;
    longint words_now;
    logic [31:0] value;
    bit expect_start;
    bit expect_drop;
    bit unsure;
    replay_t replay;

    candidate = -1;
    for (int s = symbols.size() - 1; s >= 0; s--) begin
      if (symbols[s].start + longint'(symbols[s].traffic.length) <= index) begin
        candidate = s;
        break;
      end
    end
    expect_start = 1'b0;
    expect_drop = 1'b0;
    unsure = 1'b0;
    if (candidate >= 0 && !symbols[candidate].replayed && traffic.replay_enable) begin
      difference = loop_state.error_sum - symbols[candidate].snapshot;
      if (magnitude(difference) >= traffic.threshold) begin
        base = replay_base(symbols[candidate].middle_position, difference, symbols[candidate].traffic.middle,
                           loop_state.ratio_int);
        first_word = (packet_slot + first_tap(base)) / WORD_SAMPLES;
        words_now = slots_at_trigger / WORD_SAMPLES;
        note($sformatf("candidate symbol %0d, difference %0d (%.4f samples), base 0x%0h, buffer distance %0d words",
                       candidate, difference, real'(difference) / TIMING_UNIT, base, first_word + 2048 - words_now));
        if (replay_busy || magnitude(difference) > traffic.shift_limit) begin
          expect_drop = 1'b1;
        end else if (first_word + 2048 - words_now <= 2) begin
          expect_drop = 1'b1;
        end else begin
          expect_start = 1'b1;
        end
        if (replay_unsure || (first_word + 2048 - words_now > 2 && first_word + 2048 - words_now < 10)) begin
          unsure = 1'b1;
        end
      end
    end

    // Compare with the replay counters
    read_register(REG_REPLAY_COUNT, value);
    if (unsure) begin
      expect_start = (value[15:0] == 16'(expected_started + 1));
      expect_drop = !expect_start;
      note($sformatf("replay outcome taken from REPLAY_COUNT: %s", expect_start ? "started" : "dropped"));
    end
    if (expect_start) begin
      expected_started++;
    end
    if (expect_drop) begin
      expected_dropped++;
      note("replay request dropped");
    end
    if (value !== {16'(expected_dropped), 16'(expected_started)}) begin
      fail($sformatf("REPLAY_COUNT reads 0x%08x, expected 0x%08x", value, {16'(expected_dropped),
                     16'(expected_started)}));
    end
    if (!expect_start) begin
      return;
    end

    symbols[candidate].replayed = 1'b1;
    last_replay_base = base;
    replay = '0;
    replay.base = base;
    replay.ratio = loop_state.ratio_int;
    replay.length = symbols[candidate].traffic.length;
    replay.symbol = candidate;
    replay.slot_origin = packet_slot;
    replay.trigger_cycle = trigger;
    replay.trigger_ready_low = probe_ready_low;
    replay.measure_latency = 1'b1;
    replay.truncate_allowed = overtake_expected;
    for (int c = 0; c < CHAINS; c++) begin
      replays[c].push_back(replay);
    end
    probe_index = -1;
  endtask

  // Demapper agent: one process builds, sends and closes decision batches
  int agent_operation = 0;
  int agent_symbol = 0;
  int agent_tones = 0;
  bit [1:0] agent_mask = 2'b11;
  int agent_tone_mode = 0;
  real agent_delta = 0.0;
  bit agent_override = 1'b0;
  longint agent_trigger = 0;
  longint agent_trigger_first = 0;
  int agent_requests = 0;
  int agent_done = 0;

  initial begin : demapper_agent
    forever begin
      @(posedge core_clk);
      if (agent_requests == agent_done) begin
        continue;
      end
      case (agent_operation)
        0: decide_symbol_body(agent_symbol, agent_tones, agent_mask, agent_tone_mode, agent_delta, agent_override);
        1: return_replay_body(agent_symbol, agent_tones);
        3: close_pair(agent_trigger_first, agent_trigger);
        4: normalization_body(agent_tones);
        default: close_batch(agent_trigger, 1'b0);
      endcase
      agent_done++;
    end
  end

  task automatic run_agent(int operation);
    agent_operation = operation;
    agent_requests++;
    while (agent_done < agent_requests) begin
      @(posedge core_clk);
    end
  endtask

  task automatic decide_symbol(int s, int tones, bit [1:0] mask, int tone_mode, real delta_override,
                               bit use_override);
    agent_symbol = s;
    agent_tones = tones;
    agent_mask = mask;
    agent_tone_mode = tone_mode;
    agent_delta = delta_override;
    agent_override = use_override;
    run_agent(0);
  endtask

  task automatic normalization_case(int bits);
    agent_tones = bits;
    run_agent(4);
  endtask

  task automatic return_replay_decisions(int s, int tones);
    agent_symbol = s;
    agent_tones = tones;
    run_agent(1);
  endtask

  task automatic close_agent(longint trigger);
    agent_trigger = trigger;
    run_agent(2);
  endtask

  task automatic close_pair_agent(longint trigger_first, longint trigger_second);
    agent_trigger_first = trigger_first;
    agent_trigger = trigger_second;
    run_agent(3);
  endtask

  // Two updates close together: the first starts a replay, the second loads while it runs
  task automatic close_pair(input longint trigger_first, input longint trigger_second);
    close_t first;
    close_t second;
    traffic_t traffic;
    logic [31:0] value;
    longint first_index;
    longint second_index;
    longint lower;
    longint slots_at_trigger;
    longint started;
    longint mark_count;

    first = sealed.pop_front();
    second = sealed.pop_front();
    lower = live_transferred[0] > live_transferred[1] ? live_transferred[0] : live_transferred[1];
    slots_at_trigger = slot_known.size();
    probe_ready_low = ready_low_cycles[0];
    if (first.skip || second.skip) begin
      fail("bench: both symbols of a back-to-back close must update the loop");
      return;
    end
    update_pending = 1'b1;
    expected_updates += 2;
    note($sformatf("two closes %0d cycles apart: errors %0d and %0d", trigger_second - trigger_first, first.error,
                   second.error));
    wait_cycles(READBACK_DELAY);
    expect_register(REG_UPDATE_COUNT, {16'(expected_skips), 16'(expected_updates)}, "UPDATE_COUNT");

    // The second index shows once live traffic passes the replay; it equals the first if no advance came between
    poll_update_index(lower, trigger_second, first_index);
    started = cycle;
    mark_count = live_transferred[0];
    forever begin
      read_register(REG_UPDATE_INDEX, value);
      if (longint'(value) != first_index) begin
        second_index = longint'(value);
        break;
      end
      if (live_passed(mark_count, first_index)) begin
        second_index = first_index;
        break;
      end
      if (cycle - started > update_index_timeout) begin
        fail($sformatf("UPDATE_INDEX stays at %0d and no live traffic follows", first_index));
        update_pending = 1'b0;
        return;
      end
      wait_cycles(32);
    end
    update_index_seen = 32'(second_index);
    if (first_index % LANES != 0 || second_index % LANES != 0 || first_index < lower || first_index < live_generated
        || second_index < first_index) begin
      fail($sformatf("UPDATE_INDEX %0d then %0d: not advances in order from live index %0d", first_index,
                     second_index, lower));
      update_pending = 1'b0;
      return;
    end

    // Apply both in order
    extend_trajectory(first_index);
    traffic = symbols[symbol_of(first_index - 1)].traffic;
    loop_state = loop_update(loop_state, first.error, traffic.kp, traffic.ki);
    trajectory_ratio = loop_state.ratio;
    decide_replay(first_index, trigger_first, traffic, 1'b0, 1'b0, slots_at_trigger);
    extend_trajectory(second_index);
    traffic = symbols[symbol_of(second_index - 1)].traffic;
    loop_state = loop_update(loop_state, second.error, traffic.kp, traffic.ki);
    trajectory_ratio = loop_state.ratio;
    decide_replay(second_index, trigger_second, traffic, 1'b0, 1'b1, slots_at_trigger);
    note($sformatf("updates at live indices %0d and %0d: ratio 0x%08x, integral 0x%08x", first_index, second_index,
                   loop_state.ratio, loop_state.ratio_int));

    expect_register(REG_RATIO_INT, 32'(loop_state.ratio_int), "RATIO_INT");
    expect_register(REG_ERROR_SUM, 32'(loop_state.error_sum), "ERROR_SUM");
    read_register(REG_RATIO, value);
    if (value != 32'(loop_state.ratio) && !(replays[0].size() > 0 && value == 32'(loop_state.ratio_int))) begin
      fail($sformatf("RATIO reads 0x%08x, expected 0x%08x", value, 32'(loop_state.ratio)));
    end
    update_pending = 1'b0;
  endtask

  // Offer one symbol's decisions, close it and follow the update
  task automatic decide_symbol_body(int s, int tones, bit [1:0] mask, int tone_mode, real delta_override,
                                    bit use_override);
    real delta;
    longint trigger;
    bit [1:0] enables;
    enables = control_programmed[1:0];
    delta = use_override ? delta_override : window_offset(s);
    note($sformatf("decisions for symbol %0d: %0d tones, streams %b, window offset %.4f output samples", s, tones,
                   mask, delta));
    batch_number++;
    for (int st = 0; st < STREAMS; st++) begin
      if (mask[st]) begin
        make_decisions(st, tones, delta, mask, 1'b0, tone_mode, enables);
      end
    end
    seal_batch();
    last_close = sealed[$];
    send_batch(trigger);
    close_batch(trigger, 1'b0);
  endtask

  // Sum the decisions of enabled streams
  function automatic sums_t batch_total(decision_t batch [STREAMS][$], bit [1:0] enables);
    sums_t sums;
    clear_sums(sums);
    for (int st = 0; st < STREAMS; st++) begin
      if (!enables[st]) begin
        continue;
      end
      foreach (batch[st][k]) begin
        accumulate(sums, batch[st][k].tone, batch[st][k].y_i, batch[st][k].y_q, batch[st][k].code_i,
                   batch[st][k].code_q);
      end
    end
    return sums;
  endfunction

  // True when one or two bits more of shift would change the quotient
  function automatic bit shift_decides(close_t result, int shift);
    longint quotient;
    quotient = shifted_quotient(result.numerator, result.denominator, shift);
    if (magnitude(quotient) >= 64'sd65536) begin
      return 1'b0;
    end
    return quotient != shifted_quotient(result.numerator, result.denominator, shift + 1)
           && quotient != shifted_quotient(result.numerator, result.denominator, shift + 2);
  endfunction

  // Close a symbol whose denominator has a given bit length and whose quotient depends on the exact
  // normalization shift
  task automatic normalization_body(int bits);
    decision_t batch [STREAMS][$];
    decision_t decision;
    close_t result;
    bit [1:0] enables;
    int spread;
    int length;
    bit found;
    longint trigger;
    enables = control_programmed[1:0];
    batch_number++;
    spread = 200;
    found = 1'b0;
    for (int attempt = 0; attempt < 400 && !found; attempt++) begin

      // Draw a batch with tones within the spread
      for (int st = 0; st < STREAMS; st++) begin
        batch[st].delete();
        for (int t = 0; t < 8; t++) begin
          decision = '0;
          decision.tone = random_range(-spread, spread);
          decision.code_i = random_range(0, 63);
          decision.code_q = random_range(0, 63);
          decision.y_i = 256 * (2 * decision.code_i - 63) + random_range(-300, 300);
          decision.y_q = 256 * (2 * decision.code_q - 63) + random_range(-300, 300);
          decision.last = (t == 7);
          decision.streams = 2'b11;
          decision.batch = batch_number;
          batch[st].push_back(decision);
        end
      end
      result = close_symbol(batch_total(batch, enables), longint'(den_floor_programmed));
      length = bit_length(result.denominator);
      if (length > bits) begin
        spread = (spread * 3) / 4 + 1;
        continue;
      end
      if (length < bits) begin
        spread = (spread * 4) / 3 + 1;
        if (spread > 2040) begin
          spread = 2040;
        end
        continue;
      end

      // Nudge equalized values, which move N but not D
      for (int step = 0; step < 4000; step++) begin
        int st;
        int k;
        if (!result.skip && shift_decides(result, bits - 32)) begin
          found = 1'b1;
          break;
        end
        st = random_range(0, STREAMS - 1);
        k = random_range(0, 7);
        batch[st][k].y_q += random_range(0, 1) ? 1 : -1;
        result = close_symbol(batch_total(batch, enables), longint'(den_floor_programmed));
      end
    end
    if (!found) begin
      fail($sformatf("bench: no batch found with a %0d-bit denominator that decides the shift", bits));
      return;
    end

    // Send it and follow the update
    note($sformatf("decisions with a %0d-bit denominator: quotient %0d, %0d at one bit more of shift", bits,
                   result.quotient, shifted_quotient(result.numerator, result.denominator, bits - 31)));
    for (int st = 0; st < STREAMS; st++) begin
      foreach (batch[st][k]) begin
        staged[st].push_back(batch[st][k]);
      end
    end
    batch_sums = batch_total(batch, enables);
    seal_batch();
    last_close = sealed[$];
    send_batch(trigger);
    close_batch(trigger, 1'b0);
  endtask

  // Return a replayed symbol's decisions, which must leave the loop alone
  task automatic return_replay_body(int s, int tones);
    longint trigger;
    batch_number++;
    for (int st = 0; st < STREAMS; st++) begin
      make_decisions(st, tones, 0.3, 2'b11, 1'b1, 0, 2'b11);
    end
    note($sformatf("replayed decisions for symbol %0d returned with dm_replay", s));
    send_batch(trigger);
    close_batch(trigger, 1'b1);
  endtask

  // Final register checks
  task automatic check_counters();
    logic [31:0] value;
    expect_register(REG_UPDATE_COUNT, {16'(expected_skips), 16'(expected_updates)}, "UPDATE_COUNT");
    expect_register(REG_REPLAY_COUNT, {16'(expected_dropped), 16'(expected_started)}, "REPLAY_COUNT");
    expect_register(REG_EVENT_COUNT, {16'(expected_decision_drops), 16'(expected_overtaken)}, "EVENT_COUNT");
    read_register(REG_STATUS, value);
    if (value[1] !== 1'b0 && replays[0].size() == 0) begin
      fail($sformatf("STATUS 0x%08x: replay bit set with no replay outstanding", value));
    end
  endtask

  task automatic check_chains_agree();
    if (truncated_length[0].size() != truncated_length[1].size()) begin
      fail("chains ended different numbers of replays early");
      return;
    end
    for (int k = 0; k < truncated_length[0].size(); k++) begin
      if (truncated_length[0][k] != truncated_length[1][k]) begin
        fail($sformatf("chains ended a replay after %0d and %0d beats", truncated_length[0][k],
                       truncated_length[1][k]));
      end
    end
  endtask

  task automatic print_figures();
    $display("FIGURE lanes %0d", LANES);
    if (ratio_latency_worst >= 0) begin
      $display("FIGURE ratio_latency_cycles %0d", ratio_latency_worst);
    end
    if (replay_latency_worst >= 0 && !run_backpressure) begin
      $display("FIGURE replay_latency_cycles %0d", replay_latency_worst);
    end
    if (replay_cycles_figure >= 0) begin
      $display("FIGURE replay_cycles %0d", replay_cycles_figure);
    end
  endtask

  // Reference functions against the model's vectors
  task automatic check_vectors();
    logic [127:0] farrow_vectors [VECTOR_SLOTS];
    logic [543:0] estimator_vectors [VECTOR_SLOTS];
    logic [247:0] loop_vectors [VECTOR_SLOTS];
    logic [191:0] replay_vectors [VECTOR_SLOTS];
    int counts [4];
    int lines [4];
    int taps [TAPS];
    sums_t sums;
    close_t result;
    loop_t state;
    loop_t next;

    if (!load_coefficients("tests/cases/coefficients.hex")) begin
      fail("tests/cases/coefficients.hex is missing or short");
      finish_run();
    end
    lines[0] = count_hex_lines("tests/cases/farrow.hex");
    lines[1] = count_hex_lines("tests/cases/estimator.hex");
    lines[2] = count_hex_lines("tests/cases/loop_filter.hex");
    lines[3] = count_hex_lines("tests/cases/replay_base.hex");
    $readmemh("tests/cases/farrow.hex", farrow_vectors);
    $readmemh("tests/cases/estimator.hex", estimator_vectors);
    $readmemh("tests/cases/loop_filter.hex", loop_vectors);
    $readmemh("tests/cases/replay_base.hex", replay_vectors);
    counts = '{0, 0, 0, 0};

    // Farrow: x0..x5, mu, a0, y
    foreach (farrow_vectors[k]) begin
      logic [127:0] v;
      v = farrow_vectors[k];
      if (k >= lines[0]) begin
        break;
      end
      for (int t = 0; t < TAPS; t++) begin
        taps[t] = int'(signed'(v[127 - 12 * t -: 12]));
      end
      if (farrow_output(taps, int'(v[55:40])) != int'(signed'(v[15:0]))) begin
        fail($sformatf("farrow vector %0d: reference gives %0d, model %0d", k, farrow_output(taps, int'(v[55:40])),
                       int'(signed'(v[15:0]))));
      end
      counts[0]++;
    end

    // Estimator: five sums, floor, numerator, denominator, skip, shift, quotient, error
    foreach (estimator_vectors[k]) begin
      logic [543:0] v;
      logic signed [127:0] numerator;
      logic signed [127:0] denominator;
      v = estimator_vectors[k];
      if (k >= lines[1]) begin
        break;
      end
      sums.s0 = sign_extend(longint'(v[543:496]), 48);
      sums.s1 = sign_extend(longint'(v[495:448]), 48);
      sums.s2 = sign_extend(longint'(v[447:400]), 48);
      sums.t0 = sign_extend(longint'(v[399:352]), 48);
      sums.t1 = sign_extend(longint'(v[351:304]), 48);
      result = close_symbol(sums, longint'(v[303:272]));
      numerator = 128'(signed'(v[271:172]));
      denominator = 128'(signed'(v[171:76]));
      if (result.numerator != numerator || result.denominator != denominator || result.skip != v[72]
          || result.quotient != sign_extend(longint'(v[63:40]), 24) || result.error != sign_extend(longint'(v[39:0]), 40)) begin
        fail($sformatf("estimator vector %0d: reference skip %0b q %0d e %0d, model skip %0b q %0d e %0d", k,
                       result.skip, result.quotient, result.error, v[72], sign_extend(longint'(v[63:40]), 24),
                       sign_extend(longint'(v[39:0]), 40)));
      end
      counts[1]++;
    end

    // Loop filter: e, kp, ki, integral, error sum, then the new ratio, integral and error sum
    foreach (loop_vectors[k]) begin
      logic [247:0] v;
      v = loop_vectors[k];
      if (k >= lines[2]) begin
        break;
      end
      state.ratio = 0;
      state.ratio_int = longint'(v[191:160]);
      state.error_sum = sign_extend(longint'(v[159:112]), 48);
      next = loop_update(state, sign_extend(longint'(v[247:208]), 40), int'(v[207:200]), int'(v[199:192]));
      if (next.ratio != longint'(v[111:80]) || next.ratio_int != longint'(v[79:48])
          || next.error_sum != sign_extend(longint'(v[47:0]), 48)) begin
        fail($sformatf("loop filter vector %0d: reference 0x%08x 0x%08x %0d, model 0x%08x 0x%08x %0d", k, next.ratio,
                       next.ratio_int, next.error_sum, v[111:80], v[79:48], sign_extend(longint'(v[47:0]), 48)));
      end
      counts[2]++;
    end

    // Replay base: mid, diff, middle, integral, base
    foreach (replay_vectors[k]) begin
      logic [191:0] v;
      longint base;
      v = replay_vectors[k];
      if (k >= lines[3]) begin
        break;
      end
      base = replay_base(sign_extend(longint'(v[191:144]), 48), sign_extend(longint'(v[143:96]), 48),
                         int'(v[95:80]), longint'(v[79:48]));
      if (base != sign_extend(longint'(v[47:0]), 48)) begin
        fail($sformatf("replay base vector %0d: reference 0x%0h, model 0x%0h", k, base, v[47:0]));
      end
      counts[3]++;
    end

    note($sformatf("reference checked against the model: %0d Farrow, %0d estimator, %0d loop filter, %0d replay base vectors",
                   counts[0], counts[1], counts[2], counts[3]));
    foreach (counts[k]) begin
      if (counts[k] <= 0 || lines[k] > VECTOR_SLOTS) begin
        fail("a model vector file is missing or empty");
      end
    end
  endtask

  // Register map after reset
  task automatic check_reset_values();
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CONTROL, 32'(CONTROL_RESET), "CONTROL");
    expect_register(REG_SYMBOL_LENGTH, 32'(SYMBOL_LENGTH_RESET), "SYMBOL_LENGTH");
    expect_register(REG_MIDDLE, 32'(MIDDLE_RESET), "MIDDLE");
    expect_register(REG_THRESHOLD, THRESHOLD_RESET, "THRESHOLD");
    expect_register(REG_GAINS, {19'd0, KI_RESET, 3'd0, KP_RESET}, "GAINS");
    expect_register(REG_RATIO_INIT, RATIO_INIT_RESET, "RATIO_INIT");
    expect_register(REG_DEN_FLOOR, DEN_FLOOR_RESET, "DEN_FLOOR");
    expect_register(REG_SHIFT_LIMIT, SHIFT_LIMIT_RESET, "SHIFT_LIMIT");
    expect_register(REG_STATUS, 32'd0, "STATUS");
    expect_register(REG_RATIO, 32'h8000_0000, "RATIO");
    expect_register(REG_RATIO_INT, 32'h8000_0000, "RATIO_INT");
    expect_register(REG_ERROR_SUM, 32'd0, "ERROR_SUM");
    expect_register(REG_UPDATE_INDEX, 32'd0, "UPDATE_INDEX");
    expect_register(REG_UPDATE_COUNT, 32'd0, "UPDATE_COUNT");
    expect_register(REG_REPLAY_COUNT, 32'd0, "REPLAY_COUNT");
    expect_register(REG_EVENT_COUNT, 32'd0, "EVENT_COUNT");
    expect_register(REG_CLEAR, 32'd0, "CLEAR");
  endtask

  // Configure short symbols for the directed runs
  task automatic short_symbols(int length, int middle);
    write_register(REG_SYMBOL_LENGTH, 32'(length));
    write_register(REG_MIDDLE, 32'(middle));
  endtask

  // Runs

  // Sustained workload at the nominal rates
  task automatic test_workload();
    int symbol_count;
    symbol_count = 5;
    watchdog_limit = 200000;
    true_ratio = 2.0 * (1.0 + 25.0e-6);
    true_origin = 2.0 + 0.22;
    power_on();
    check_reset_values();
    adc_enable = 1'b1;
    start_packet(200);
    for (int s = 0; s < symbol_count; s++) begin
      wait_symbol_end(s, 60000);
      wait_cycles(40);
      decide_symbol(s, 96, 2'b11, 0, 0.0, 1'b0);
    end
    wait_replays_done(20000);
    wait_cycles(400);
    check_counters();
    if (expected_started == 0) begin
      fail("the workload started no replay");
    end
    if (replay_cycles_figure < 0) begin
      fail("the workload measured no full 5,120-sample replay");
    end
  endtask

  // Resampling, loop and replay cases on short symbols
  task automatic test_loop();
    watchdog_limit = 200000;
    power_on();
    short_symbols(320, 192);
    write_register(REG_RATIO_INIT, 32'h7FFF_F800);
    write_register(REG_GAINS, 32'h0000_0A06);
    adc_enable = 1'b1;
    start_packet(200);

    // Offsets that step the ratio across 2.0 and back
    wait_symbol_end(0, 20000);
    decide_symbol(0, 48, 2'b11, 0, -0.35, 1'b1);
    wait_symbol_end(1, 20000);
    decide_symbol(1, 48, 2'b11, 0, 0.45, 1'b1);
    wait_replays_done(20000);
    return_replay_decisions(1, 16);
    wait_symbol_end(3, 20000);
    decide_symbol(3, 48, 2'b11, 0, -0.30, 1'b1);
    wait_replays_done(20000);

    // One tone index only, and a single decision: below the floor
    wait_symbol_end(4, 20000);
    decide_symbol(4, 12, 2'b11, 1, 0.2, 1'b1);
    wait_symbol_end(5, 20000);
    decide_symbol(5, 1, 2'b01, 0, 0.2, 1'b1);

    // Tone scale: 256 per decision level gives e = -2 delta
    wait_symbol_end(6, 20000);
    begin
      real delta;
      real scale_error;
      delta = 0.125;
      noise_amplitude = 0.0;
      decide_symbol(6, 64, 2'b11, 2, delta, 1'b1);
      noise_amplitude = 2.0;

      // A level of 256 LSB and the slope constant must give e = -2 delta within a percent
      scale_error = real'(last_close.error) / TIMING_UNIT + 2.0 * delta;
      if (scale_error > 0.02 * delta || scale_error < -0.02 * delta) begin
        fail($sformatf("tone scale: a window %.3f samples late gives e = %.4f samples, expected %.4f", delta,
                       real'(last_close.error) / TIMING_UNIT, -2.0 * delta));
      end
    end
    wait_replays_done(20000);

    // One-stream symbols, each stream alone
    write_register(REG_CONTROL, 32'hD);
    wait_symbol_end(8, 20000);
    decide_symbol(8, 32, 2'b01, 0, -0.2, 1'b1);
    write_register(REG_CONTROL, 32'hF);
    wait_symbol_end(9, 20000);
    decide_symbol(9, 32, 2'b10, 0, 0.25, 1'b1);
    wait_replays_done(20000);

    // Clamp at the window edges
    write_traffic_register(REG_GAINS, 32'h0000_0101);
    wait_symbol_end(11, 20000);
    decide_symbol(11, 32, 2'b11, 0, -0.8, 1'b1);
    wait_replays_done(20000);
    wait_symbol_end(12, 20000);
    decide_symbol(12, 32, 2'b11, 0, 0.9, 1'b1);
    wait_replays_done(20000);

    // Shift beyond SHIFT_LIMIT: the request is dropped and counted
    write_traffic_register(REG_SHIFT_LIMIT, 32'h0800_0000);
    wait_symbol_end(symbols.size() - 1, 20000);
    decide_symbol(symbols.size() - 1, 32, 2'b11, 0, 0.4, 1'b1);
    if (expected_dropped == 0) begin
      fail("no replay request was dropped at the shift limit");
    end
    write_traffic_register(REG_SHIFT_LIMIT, SHIFT_LIMIT_RESET);

    // Denominators of many sizes: few to many tones, spread wide and narrow
    write_traffic_register(REG_GAINS, 32'h0000_0C08);
    for (int k = 0; k < 10; k++) begin
      int s;
      s = symbols.size() - 1;
      wait_symbol_end(s, 20000);
      decide_symbol(s, 2 + 7 * k, (k % 3 == 2) ? 2'b01 : 2'b11, (k % 2 == 0) ? 2 : 0, 0.03 * real'(k % 4) - 0.04, 1'b1);
      wait_replays_done(20000);
    end

    // Denominators whose quotient depends on the exact normalization shift
    foreach (normalization_bits[k]) begin
      wait_symbol_end(symbols.size() - 1, 20000);
      normalization_case(normalization_bits[k]);
      wait_replays_done(20000);
    end
    wait_cycles(400);
    check_counters();
  endtask

  // Back-pressure, credits, masks and mid-symbol writes
  task automatic test_stress();
    bit [1:0] masks [4];
    longint trigger;
    watchdog_limit = 200000;
    masks = '{2'b11, 2'b01, 2'b10, 2'b11};
    power_on();
    short_symbols(320, 192);
    write_register(REG_THRESHOLD, 32'h0300_0000);
    sample_mode = 1;
    adc_burst_random = 1'b1;
    ready_random[0] = 1'b1;
    ready_random[1] = 1'b1;
    ready_percent = 60 + random_range(0, 20);
    run_backpressure = 1'b1;

    // Start seven samples into a word
    start_packet(7);
    for (int s = 0; s < 12; s++) begin
      real delta;
      wait_symbol_end(s, 40000);
      wait_cycles(random_range(0, 200));
      delta = random_range(0, 2) == 0 ? 0.02 : (random_range(0, 1) ? 0.3 : -0.3);

      // Traffic registers written in mid-symbol
      if (s == 2 || s == 6) begin
        ready_random = '{1'b0, 1'b0};
        write_traffic_register(REG_SYMBOL_LENGTH, s == 2 ? 32'd400 : 32'd320);
        write_traffic_register(REG_MIDDLE, s == 2 ? 32'd272 : 32'd192);
        ready_random = '{1'b1, 1'b1};
      end

      // Stream 1 left out of the sums
      if (s == 4) begin
        write_register(REG_CONTROL, 32'hD);
      end
      if (s == 5) begin
        write_register(REG_CONTROL, 32'hF);
      end

      if (s == 8 || s == 10) begin
        credit_limit_case(s, delta, (s == 8) ? 0 : 1);
      end else if (s == 11) begin
        double_close_case(s);
      end else begin
        decide_symbol(s, random_range(8, 40), masks[s % 4], 0, delta, 1'b1);
      end
      if (replays[0].size() > 0) begin
        wait_replays_done(20000);
        return_replay_decisions(s, random_range(4, 12));
      end
    end
    ready_random = '{1'b0, 1'b0};
    wait_replays_done(20000);
    wait_cycles(400);
    check_counters();
  endtask

  // Two symbols closed back to back while the estimator is still dividing the first. The first must start a
  // replay, because without one the second overwrites UPDATE_INDEX before the first can be read.
  task automatic double_close_case(int s);
    longint trigger;
    int first_batch;
    while (symbols[s].replayed) begin
      s++;
      wait_symbol_end(s, 20000);
    end
    batch_number++;
    first_batch = batch_number;
    make_decisions(0, 6, 0.45, 2'b11, 1'b0, 0, control_programmed[1:0]);
    make_decisions(1, 6, 0.45, 2'b11, 1'b0, 0, control_programmed[1:0]);
    seal_batch();
    batch_number++;
    make_decisions(0, 4, -0.05, 2'b11, 1'b0, 0, control_programmed[1:0]);
    make_decisions(1, 4, -0.05, 2'b11, 1'b0, 0, control_programmed[1:0]);
    seal_batch();
    note($sformatf("decisions for symbol %0d and a second symbol back to back", s));
    send_batch(trigger);
    close_pair_agent(batch_trigger[first_batch], trigger);
  endtask

  // One stream runs ahead until its FIFO is full, then one decision is sent without a credit
  task automatic credit_limit_case(int s, real delta, int ahead);
    int behind;
    longint trigger;
    longint waited;
    decision_t extra;
    behind = 1 - ahead;
    batch_number++;
    make_decisions(ahead, 16, delta, 2'b11, 1'b0, 0, control_programmed[1:0]);
    make_decisions(behind, 16, delta, 2'b11, 1'b0, 0, control_programmed[1:0]);
    seal_batch();
    for (int k = 0; k < staged[ahead].size(); k++) begin
      decision_queue[ahead].push_back(staged[ahead][k]);
    end
    staged[ahead].delete();
    batch_number++;
    make_decisions(ahead, 20, -delta, 2'b11, 1'b0, 0, control_programmed[1:0]);
    make_decisions(behind, 20, -delta, 2'b11, 1'b0, 0, control_programmed[1:0]);
    seal_batch();
    for (int k = 0; k < staged[ahead].size(); k++) begin
      decision_queue[ahead].push_back(staged[ahead][k]);
    end
    staged[ahead].delete();

    // Hold the other stream until this one has no credit left
    decision_hold[behind] = 1'b1;
    for (int k = 0; k < 16; k++) begin
      decision_queue[behind].push_back(staged[behind].pop_front());
    end
    waited = 0;
    while (credits[ahead] > 0 || decision_queue[ahead].size() > 12) begin
      @(posedge core_clk);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("stream %0d never ran out of credits behind a held stream %0d", ahead, behind));
        break;
      end
    end
    wait_cycles(20);
    note($sformatf("stream %0d holds no credit with %0d decisions queued; one more is sent without a credit", ahead,
                   decision_queue[ahead].size()));
    extra = decision_queue[ahead][0];
    extra.last = 1'b0;
    extra.y_i = 12345;
    decision_queue[ahead].push_front(extra);
    force_one[ahead] = 1'b1;
    expected_decision_drops++;
    wait_cycles(20);
    expect_register(REG_EVENT_COUNT, {16'(expected_decision_drops), 16'(expected_overtaken)}, "EVENT_COUNT");

    // Release the other stream and close both symbols
    decision_hold[behind] = 1'b0;
    while (decision_queue[behind].size() > 0) begin
      @(posedge core_clk);
    end
    @(posedge core_clk);
    trigger = last_decision_cycle[behind];
    close_agent(trigger);
    wait_replays_done(20000);
    for (int k = 0; k < staged[behind].size(); k++) begin
      decision_queue[behind].push_back(staged[behind][k]);
    end
    staged[behind].delete();
    while (decision_queue[ahead].size() > 0 || decision_queue[behind].size() > 0) begin
      @(posedge core_clk);
    end
    @(posedge core_clk);
    trigger = last_decision_cycle[ahead] > last_decision_cycle[behind] ? last_decision_cycle[ahead] : last_decision_cycle[behind];
    close_agent(trigger);
  endtask

  // Symbols that close back to back, the second while the first one's replay runs
  task automatic test_closes();
    logic [31:0] value;
    watchdog_limit = 100000;
    power_on();
    short_symbols(640, 384);
    adc_enable = 1'b1;
    start_packet(60);
    wait_symbol_end(0, 20000);
    decide_symbol(0, 24, 2'b11, 0, 0.03, 1'b1);
    wait_symbol_end(1, 20000);
    double_close_case(1);
    wait_replays_done(20000);

    // The same with back-pressure on the FFT ports
    run_backpressure = 1'b1;
    ready_random = '{1'b1, 1'b1};
    wait_symbol_end(2, 20000);
    double_close_case(2);
    wait_replays_done(20000);
    ready_random = '{1'b0, 1'b0};

    // The later update must not move once both are applied
    wait_cycles(600);
    read_register(REG_UPDATE_INDEX, value);
    if (value != update_index_seen) begin
      fail($sformatf("UPDATE_INDEX moved from %0d to %0d after both updates were applied", update_index_seen, value));
    end
    wait_symbol_end(3, 20000);
    decide_symbol(3, 24, 2'b11, 0, -0.3, 1'b1);
    wait_replays_done(20000);
    wait_symbol_end(4, 20000);
    check_counters();
  endtask

  // Ready held low: 40,000 cycles without loss, then long enough to overtake a replay and lap live traffic
  task automatic test_overrun();
    logic [31:0] value;
    watchdog_limit = 160000;
    power_on();
    short_symbols(320, 192);
    adc_enable = 1'b1;
    start_packet(100);
    run_backpressure = 1'b1;

    // Guaranteed stall
    wait_symbol_end(0, 20000);
    note("ready low for 40,000 cycles");
    ready_low = '{1'b1, 1'b1};
    wait_cycles(40000);
    ready_low = '{1'b0, 1'b0};
    wait_cycles(200);
    read_register(REG_STATUS, value);
    if (value[0] !== 1'b0) begin
      fail($sformatf("STATUS 0x%08x: overrun after the guaranteed 40,000 cycles", value));
    end
    note($sformatf("no loss after the stall, live index %0d", live_checked[0]));
    wait_caught_up(20000);
    note($sformatf("live resampling caught up at index %0d", live_checked[0]));

    // Stall inside a replay
    begin
      int s;
      s = symbol_of(live_checked[0]);
      wait_symbol_end(s, 40000);
      overtake_expected = 1'b1;
      update_index_optional = 1'b1;
      update_index_timeout = 60000;
      fork
        begin
          while (!(fft_valid[0] === 1'b1 && fft_replay[0] === 1'b1)) begin
            @(posedge core_clk);
          end
          wait_cycles(6);
          note("ready low for 50,000 cycles inside a replay");
          ready_low = '{1'b1, 1'b1};
          wait_cycles(20000);
          read_register(REG_STATUS, value);
          if (value[1] !== 1'b1 || value[2] !== 1'b1) begin
            fail($sformatf("STATUS 0x%08x during a stalled replay, expected bits 1 and 2 set", value));
          end
          wait_cycles(30000);
          ready_low = '{1'b0, 1'b0};
        end
      join_none
      decide_symbol(s, 32, 2'b11, 0, 0.4, 1'b1);
      while (ready_low[0]) begin
        @(posedge core_clk);
      end
      drain_output(400);
      settle_truncated_replays();
      update_index_optional = 1'b0;
      update_index_timeout = 40000;
    end
    read_register(REG_STATUS, value);
    if (value[1:0] !== 2'b01) begin
      fail($sformatf("STATUS 0x%08x after live traffic was lapped, expected bit 0 set and bit 1 clear", value));
    end
    expect_register(REG_EVENT_COUNT, {16'(expected_decision_drops), 16'(expected_overtaken)}, "EVENT_COUNT");
    write_register(REG_STATUS, 32'h1);
    read_register(REG_STATUS, value);
    if (value[1:0] !== 2'b00) begin
      fail($sformatf("STATUS 0x%08x after the W1C clear, expected bits 0 and 1 clear", value));
    end
    overtake_expected = 1'b0;

    // Restart traffic with a new packet
    ready_low = '{1'b0, 1'b0};
    start_packet(0);
    wait_symbol_end(0, 20000);
    decide_symbol(0, 32, 2'b11, 0, -0.4, 1'b1);
    wait_replays_done(20000);
    wait_symbol_end(1, 20000);
    wait_cycles(200);
    check_counters();
  endtask

  // Replays that ended without a following live beat
  function automatic void settle_truncated_replays();
    for (int c = 0; c < CHAINS; c++) begin
      while (replays[c].size() > 0 && replays[c][0].truncate_allowed) begin
        end_replay_early(c);
      end
    end
  endfunction

  // Directed worst-case latency: a buffer write against the first replay read, taps across two words
  task automatic test_latency();
    int length;
    int middle;
    int phases;
    int tap_offset_min;
    real offset_start;
    real offset_step;
    int done;
    int s;
    read_directed_case("tests/cases/latency_worst.txt", length, middle, phases, tap_offset_min, offset_start,
                       offset_step);
    watchdog_limit = 200000;
    power_on();
    short_symbols(length, middle);
    adc_rate_numerator = 1;
    adc_rate_denominator = 1;
    adc_enable = 1'b1;
    start_packet(100);

    // Ratio updates without a replay, with short and long decision latency
    for (s = 0; s < 4; s++) begin
      wait_symbol_end(s, 20000);
      wait_cycles(s % 2 == 0 ? 10 : middle * 2 + 200);
      trigger_phase = s;
      decide_symbol(s, 24, 2'b11, 0, 0.01, 1'b1);
      trigger_phase = -1;
    end

    // One replay for each phase of the decision against the word writes
    done = 0;
    while (done < phases) begin
      real delta;
      wait_symbol_end(s, 20000);
      if (find_worst_offset(s, offset_start * ((done % 2 == 0) ? 1.0 : -1.0), offset_step, tap_offset_min, delta)) begin
        trigger_phase = done % WORD_SAMPLES;
        decide_symbol(s, 24, 2'b11, 0, delta, 1'b1);
        trigger_phase = -1;
        done++;
        wait_replays_done(20000);
      end
      s++;
    end

    // Replays on both sides of the next window middle
    wait_symbol_end(s, 20000);
    wait_cycles(middle * 2 + 300);
    decide_symbol(s, 24, 2'b11, 0, 0.4, 1'b1);
    wait_replays_done(20000);
    wait_symbol_end(s + 1, 20000);
    decide_symbol(s + 1, 24, 2'b11, 0, -0.4, 1'b1);
    wait_replays_done(20000);
    wait_cycles(400);
    check_counters();
  endtask

  // Read the directed case's parameters
  task automatic read_directed_case(input string path, output int length, output int middle, output int phases,
                                    output int tap_offset_min, output real offset_start, output real offset_step);
    int file;
    string key;
    real value;
    length = 0;
    middle = 0;
    phases = 0;
    tap_offset_min = 0;
    offset_start = 0.0;
    offset_step = 0.0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("%s is missing", path));
      finish_run();
    end
    while (!$feof(file)) begin
      string line;
      if ($fgets(line, file) <= 0) begin
        break;
      end
      if (line.len() == 0 || line.substr(0, 0) == "#") begin
        continue;
      end
      if ($sscanf(line, "%s %f", key, value) != 2) begin
        continue;
      end
      case (key)
        "symbol_length": length = int'(value);
        "middle": middle = int'(value);
        "phases": phases = int'(value);
        "tap_offset_min": tap_offset_min = int'(value);
        "offset_start": offset_start = value;
        "offset_step": offset_step = value;
        default: fail($sformatf("%s: unknown key %s", path, key));
      endcase
    end
    $fclose(file);
    if (length == 0 || middle == 0 || phases == 0 || offset_step == 0.0) begin
      fail($sformatf("%s lacks a parameter", path));
      finish_run();
    end
    note($sformatf("directed case: length %0d, middle %0d, %0d phases, first tap at sample %0d or later of its word",
                   length, middle, phases, tap_offset_min));
  endtask

  // Search the window offset that puts the replay's first taps across two words in the macro being written
  function automatic bit find_worst_offset(int s, real start, real step, int tap_offset_min, output real delta);
    int unsigned saved_state;
    close_t result;
    loop_t next;
    traffic_t traffic;
    longint difference;
    longint base;
    longint tap;
    longint write_word;
    saved_state = random_state;
    delta = start;
    traffic = symbols[symbols.size() - 1].traffic;
    for (int attempt = 0; attempt < 200; attempt++) begin
      random_state = saved_state;
      clear_sums(batch_sums);
      for (int st = 0; st < STREAMS; st++) begin
        make_decisions(st, 24, delta, 2'b11, 1'b0, 0, control_programmed[1:0]);
        staged[st].delete();
      end
      result = close_symbol(batch_sums, longint'(den_floor_programmed));
      clear_sums(batch_sums);
      next = loop_update(loop_state, result.error, traffic.kp, traffic.ki);
      difference = next.error_sum - symbols[s].snapshot;
      base = replay_base(symbols[s].middle_position, difference, symbols[s].traffic.middle, next.ratio_int);
      tap = packet_slot + first_tap(base);
      write_word = (slot_known.size() + 60) / WORD_SAMPLES;
      if (!result.skip && magnitude(difference) >= traffic.threshold && magnitude(difference) <= traffic.shift_limit
          && tap % WORD_SAMPLES >= tap_offset_min
          && ((tap / WORD_SAMPLES) % 2048) / 256 == (write_word % 2048) / 256) begin
        random_state = saved_state;
        return 1'b1;
      end
      delta += step;
    end
    random_state = saved_state;
    return 1'b0;
  endfunction

  // Packets, masks and lengths changing around pending decisions and replays
  task automatic test_framing();
    real delta;
    watchdog_limit = 200000;
    power_on();
    short_symbols(320, 192);
    adc_enable = 1'b1;
    start_packet(30);

    // Symbol length changed while an older symbol is replayed
    wait_symbol_end(0, 20000);
    decide_symbol(0, 24, 2'b11, 0, 0.02, 1'b1);
    wait_live(symbols[1].start + 20, 20000);
    write_traffic_register(REG_SYMBOL_LENGTH, 32'd400);
    write_traffic_register(REG_MIDDLE, 32'd272);
    wait_symbol_end(1, 20000);
    decide_symbol(1, 24, 2'b11, 0, 0.4, 1'b1);
    wait_replays_done(20000);

    // Ready low near the end of a symbol: the threshold is crossed while live resampling catches up
    run_backpressure = 1'b1;
    wait_live(symbols[2].start + 380, 20000);
    ready_low = '{1'b1, 1'b1};
    wait_cycles(600);
    ready_low = '{1'b0, 1'b0};
    wait_cycles(30);
    decide_symbol(2, 24, 2'b11, 0, -0.45, 1'b1);
    wait_replays_done(20000);

    // Old packet's decisions due after the next packet starts
    wait_symbol_end(3, 20000);
    delta = window_offset(3);
    stop_adc();
    drain_output(300);
    write_register(REG_CONTROL, 32'hD);
    write_register(REG_SYMBOL_LENGTH, 32'd320);
    write_register(REG_MIDDLE, 32'd192);
    write_register(REG_RATIO_INIT, 32'h8000_4000);
    adc_phase = 0;
    start_packet(0);
    decide_symbol(3, 24, 2'b11, 0, delta + 0.3, 1'b1);

    // One-stream symbols in the new packet
    wait_symbol_end(0, 20000);
    decide_symbol(0, 24, 2'b01, 0, -0.3, 1'b1);
    wait_replays_done(20000);
    write_register(REG_CONTROL, 32'hE);
    wait_symbol_end(1, 20000);
    decide_symbol(1, 24, 2'b10, 0, 0.3, 1'b1);
    wait_replays_done(20000);
    write_register(REG_CONTROL, 32'hF);

    // Packet start during a replay
    wait_symbol_end(2, 20000);
    fork
      begin
        while (!(fft_valid[0] === 1'b1 && fft_replay[0] === 1'b1)) begin
          @(posedge core_clk);
        end
        wait_cycles(20);
        note("packet start during the replay");
        start_request = 1'b1;
      end
    join_none
    decide_symbol(2, 24, 2'b11, 0, 0.45, 1'b1);
    wait_symbol_end(1, 20000);
    decide_symbol(1, 24, 2'b11, 0, 0.35, 1'b1);
    wait_replays_done(20000);
    wait_symbol_end(2, 20000);

    // Very short symbols, each length in a packet of its own
    for (int k = 0; k < 3; k++) begin
      int length;
      length = 32 * (k + 1);
      stop_adc();
      drain_output(300);
      short_symbols(length, length / 2);
      start_packet(0);
      wait_symbol_end(3, 20000);
      decide_symbol(3, 16, 2'b11, 0, (k % 2 == 0) ? 0.35 : -0.35, 1'b1);
      wait_replays_done(20000);
      wait_symbol_end(symbols.size() + 1, 20000);
      decide_symbol(symbols.size() - 1, 16, 2'b11, 0, 0.05, 1'b1);
      wait_symbol_end(symbols.size() + 2, 20000);
    end

    // Odd length: the last advance of a symbol is its 65th
    stop_adc();
    drain_output(300);
    short_symbols(65 * LANES, 32 * LANES);
    start_packet(0);
    wait_symbol_end(2, 20000);
    decide_symbol(2, 16, 2'b11, 0, 0.35, 1'b1);
    wait_replays_done(20000);
    wait_symbol_end(symbols.size() + 1, 20000);
    decide_symbol(symbols.size() - 1, 16, 2'b11, 0, -0.3, 1'b1);
    wait_replays_done(20000);
    wait_symbol_end(symbols.size() + 1, 20000);
    if (expected_started < 2) begin
      fail("odd-length symbols: fewer replays than the case needs");
    end
    wait_cycles(300);
    check_counters();
  endtask

  // Resets alone, together, in mid-traffic and across register transfers
  task automatic test_reset();
    logic [31:0] value;
    bit acknowledged;
    watchdog_limit = 200000;
    power_on();
    check_reset_values();
    check_register_map();

    // Counters and the clear
    short_symbols(320, 192);
    adc_enable = 1'b1;
    start_packet(50);
    wait_cycles(100);
    expect_register(REG_STATUS, 32'h4, "STATUS with live resampling running");
    wait_symbol_end(0, 20000);
    decide_symbol(0, 24, 2'b11, 0, 0.4, 1'b1);
    wait_replays_done(20000);
    wait_symbol_end(1, 20000);
    decide_symbol(1, 12, 2'b11, 1, 0.1, 1'b1);
    check_counters();
    write_register(REG_CLEAR, 32'h1);
    reset_expected_counts();
    check_counters();

    // Core reset in mid-traffic with a read waiting on it
    wait_live(symbols[symbol_of(live_checked[0])].start + 100, 20000);
    fork
      begin
        wait_cycles(3);
        core_reset_alone(CORE_RESET_CYCLES);
      end
    join_none
    wait_cycles(8);
    read_register(REG_SYMBOL_LENGTH, value);
    if (value !== 32'(SYMBOL_LENGTH_RESET)) begin
      fail($sformatf("SYMBOL_LENGTH read across a core reset gives 0x%08x, expected the reset value", value));
    end
    if (cfg_ack_cycle < core_release_cycle) begin
      fail("a read was acknowledged while the core was in reset");
    end
    wait_cycles(100);
    check_reset_values();

    // Gates closed: ready low with a full output, ADC idle, then reset
    short_symbols(320, 192);
    start_packet(20);
    wait_symbol_end(0, 20000);
    ready_low = '{1'b1, 1'b1};
    wait_cycles(400);
    adc_enable = 1'b0;
    wait_cycles(50);
    core_reset_alone(CORE_RESET_CYCLES);
    ready_low = '{1'b0, 1'b0};
    wait_cycles(200);
    short_symbols(320, 192);
    adc_enable = 1'b1;
    start_packet(40);
    wait_symbol_end(0, 20000);
    decide_symbol(0, 24, 2'b11, 0, -0.4, 1'b1);
    wait_replays_done(20000);

    // Decisions offered while the core is in reset are ignored
    decisions_in_reset = 1'b1;
    core_reset_alone(CORE_RESET_CYCLES);
    decisions_in_reset = 1'b0;
    wait_cycles(40);
    check_reset_values();

    // Register port reset in each cycle of a write
    for (int k = 0; k < 12; k++) begin
      cfg_reset_during_write(k);
    end

    // Core reset in each cycle of a write
    for (int k = 0; k < 24; k += 2) begin
      core_reset_during_write(k);
    end

    // Both resets, released in each order
    both_resets(1'b1);
    both_resets(1'b0);

    // Access in the first cycle after a register port reset
    cfg_rst_n <= 1'b0;
    wait_cfg_cycles(CFG_RESET_CYCLES);
    cfg_rst_n <= 1'b1;
    expect_register(REG_ID, ID_VALUE, "ID right after a register port reset");

    // Traffic after all of it
    short_symbols(320, 192);
    start_packet(10);
    wait_symbol_end(0, 20000);
    decide_symbol(0, 24, 2'b11, 0, 0.4, 1'b1);
    wait_replays_done(20000);
    wait_symbol_end(1, 20000);
    check_counters();

    // Replay of the first symbol from the zero padding of the word closed at the start strobe.
    // The integral path jumps from the low to the high clamp, so the replay base lies about eight
    // samples before the packet, where the one-sample word before it was padded.
    stop_adc();
    drain_output(300);
    core_reset_alone(CORE_RESET_CYCLES);
    short_symbols(320, 40);
    write_register(REG_RATIO_INIT, 32'h7800_0000);
    write_register(REG_GAINS, 32'h0000_0000);
    start_packet(WORD_SAMPLES + 1);
    wait_symbol_end(0, 20000);
    decide_symbol(0, 24, 2'b11, 2, -0.3, 1'b1);
    if (expected_started != 1) begin
      fail("padding case: the first symbol was not replayed");
    end else if (first_tap(last_replay_base) > 3 - WORD_SAMPLES) begin
      fail($sformatf("padding case: the replay starts at tap %0d, after the padding", first_tap(last_replay_base)));
    end
    wait_replays_done(20000);
    wait_symbol_end(1, 20000);
    check_counters();
  endtask

  // Core reset with the bench's state following it
  task automatic core_reset_alone(int length);
    core_rst_n <= 1'b0;
    @(posedge core_clk);
    clear_after_core_reset();
    wait_cycles(length - 1);
    core_rst_n <= 1'b1;
    adc_trust_cycle = cycle + 20;
    wait_cycles(CREDIT_FIRST_CYCLE + DECISION_DEPTH + 4);
    for (int s = 0; s < STREAMS; s++) begin
      if (credits[s] != DECISION_DEPTH) begin
        fail($sformatf("dm%0d: %0d credits after a core reset, expected %0d", s, credits[s], DECISION_DEPTH));
      end
    end
  endtask

  task automatic cfg_reset_during_write(int offset);
    logic [31:0] value;
    logic [31:0] written;
    written = 32'h0500_0000 + 32'(offset);
    lock_port();
    @(posedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_write <= 1'b1;
    cfg_addr <= REG_THRESHOLD;
    cfg_wdata <= written;
    wait_cfg_cycles(offset);
    cfg_rst_n <= 1'b0;
    cfg_req <= 1'b0;
    wait_cfg_cycles(CFG_RESET_CYCLES);
    cfg_rst_n <= 1'b1;
    wait_cfg_cycles(12);
    cfg_lock = 1'b0;
    read_register(REG_THRESHOLD, value);
    if (value !== written && value !== traffic_programmed.threshold[31:0]) begin
      fail($sformatf("THRESHOLD reads 0x%08x after a port reset %0d cycles into a write", value, offset));
    end
    note($sformatf("port reset %0d cycles into a write: the write %s", offset, value === written ? "took effect" : "was lost"));
    update_programmed(REG_THRESHOLD, value);
  endtask

  task automatic core_reset_during_write(int offset);
    logic [31:0] value;
    logic [31:0] unused;
    bit acknowledged;
    fork
      begin
        wait_cycles(offset);
        core_reset_alone(CORE_RESET_CYCLES);
      end
    join_none
    register_access(1'b1, REG_SHIFT_LIMIT, 32'h0123_4567, unused, acknowledged);
    if (!acknowledged) begin
      fail($sformatf("a write with a core reset %0d cycles in was never acknowledged", offset));
    end
    wait_cycles(CORE_RESET_CYCLES + 40);
    read_register(REG_SHIFT_LIMIT, value);
    if (value !== 32'h0123_4567 && value !== SHIFT_LIMIT_RESET) begin
      fail($sformatf("SHIFT_LIMIT reads 0x%08x after a core reset %0d cycles into a write", value, offset));
    end
    update_programmed(REG_SHIFT_LIMIT, value);
  endtask

  task automatic both_resets(bit core_first);
    core_rst_n <= 1'b0;
    cfg_rst_n <= 1'b0;
    @(posedge core_clk);
    clear_after_core_reset();
    wait_cycles(CORE_RESET_CYCLES);
    wait_cfg_cycles(CFG_RESET_CYCLES);
    if (core_first) begin
      core_rst_n <= 1'b1;
      wait_cycles(5);
      @(posedge cfg_clk);
      cfg_rst_n <= 1'b1;
    end else begin
      @(posedge cfg_clk);
      cfg_rst_n <= 1'b1;
      wait_cycles(5);
      core_rst_n <= 1'b1;
    end
    adc_trust_cycle = cycle + 20;
    expect_register(REG_ID, ID_VALUE, "ID right after both resets");
    check_reset_values();
  endtask

  // Widths, read-only fields and addresses without a register
  task automatic check_register_map();
    logic [31:0] value;
    write_register(REG_CONTROL, 32'hFFFF_FFFF);
    expect_register(REG_CONTROL, 32'hF, "CONTROL after writing ones");
    write_register(REG_SYMBOL_LENGTH, 32'hFFFF_FFFF);
    expect_register(REG_SYMBOL_LENGTH, 32'h1FFF, "SYMBOL_LENGTH after writing ones");
    write_register(REG_MIDDLE, 32'hFFFF_FFFF);
    expect_register(REG_MIDDLE, 32'h1FFF, "MIDDLE after writing ones");
    write_register(REG_GAINS, 32'hFFFF_FFFF);
    expect_register(REG_GAINS, 32'h1F1F, "GAINS after writing ones");
    foreach (register_order[k]) begin
      write_register(register_order[k], 32'hA5C3_5A3C);
      expect_register(register_order[k], 32'hA5C3_5A3C, "a full-width register");
    end
    write_register(REG_ID, 32'h0);
    write_register(REG_RATIO, 32'h0);
    write_register(REG_UPDATE_COUNT, 32'hFFFF_FFFF);
    write_register(8'h12, 32'hFFFF_FFFF);
    write_register(8'hFF, 32'hFFFF_FFFF);
    expect_register(8'h12, 32'h0, "unmapped address 0x12");
    expect_register(8'h80, 32'h0, "unmapped address 0x80");
    expect_register(8'hFF, 32'h0, "unmapped address 0xFF");
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_RATIO, 32'h8000_0000, "RATIO after a write");
    expect_register(REG_UPDATE_COUNT, 32'h0, "UPDATE_COUNT after a write");
    write_register(REG_CONTROL, 32'(CONTROL_RESET));
    write_register(REG_SYMBOL_LENGTH, 32'(SYMBOL_LENGTH_RESET));
    write_register(REG_MIDDLE, 32'(MIDDLE_RESET));
    write_register(REG_GAINS, {19'd0, KI_RESET, 3'd0, KP_RESET});
    write_register(REG_THRESHOLD, THRESHOLD_RESET);
    write_register(REG_RATIO_INIT, RATIO_INIT_RESET);
    write_register(REG_DEN_FLOOR, DEN_FLOOR_RESET);
    write_register(REG_SHIFT_LIMIT, SHIFT_LIMIT_RESET);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "loop": test_loop();
      "stress": test_stress();
      "overrun": test_overrun();
      "latency": test_latency();
      "framing": test_framing();
      "reset": test_reset();
      "closes": test_closes();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) begin
        random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
      end
    end
    foreach (signal_phase[c]) begin
      signal_phase[c] = 0.0;
    end
    for (int c = 0; c < CHAINS; c++) begin
      adc_valid[c] = 1'b0;
      adc_start[c] = 1'b0;
      adc_i[c] = '0;
      adc_q[c] = '0;
      fft_ready[c] = 1'b1;
      ready_random[c] = 1'b0;
      ready_low[c] = 1'b0;
      ready_low_cycles[c] = 0;
      held_valid[c] = 1'b0;
      shown_cycle[c] = 0;
      live_transferred[c] = 0;
      live_checked[c] = 0;
    end
    for (int s = 0; s < STREAMS; s++) begin
      dm_valid[s] = 1'b0;
      decision_hold[s] = 1'b0;
      force_one[s] = 1'b0;
      credits[s] = 0;
      credit_pulses[s] = 0;
      decisions_sent[s] = 0;
      last_decision_cycle[s] = 0;
    end
    reset_programmed();
    traffic_effect = traffic_programmed;
    loop_state = loop_start(32'h8000_0000);
    clear_sums(batch_sums);
    $display("run %s: period %.3f ns, cfg_clk %.3f ns, LANES %0d", test_name, core_period, cfg_period, LANES);

    check_vectors();
    run_test();
    check_chains_agree();
    print_figures();
    finish_run();
  end

endmodule
