// Reset, register-port and credit testbench

module sct_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sct_pkg::*;

  localparam int BEAT_BITS = OUT_BITS * LANES;
  localparam int REGISTER_COUNT = 18;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 4;

  // Outputs may still move for a few edges after a reset is first sampled low, while the
  // assertion passes the synchronizer and the registered fan-out. They are judged after that.
  localparam int CORE_ASSERT_EDGES = 8;
  localparam int CFG_ASSERT_EDGES = 4;

  // The first initial credit is sampled at the 8th edge after the first edge that samples
  // core_rst_n high, so it is driven in the 8th core_clk cycle after that edge.
  localparam int CREDIT_FIRST_EDGE = 8;

  // A packet start needs this many samples after a core reset
  localparam int SAMPLES_BEFORE_START = 20;

  // Power-up orders hold the other reset this long
  localparam int HELD_CORE_CYCLES = 400;
  localparam int HELD_CFG_CYCLES = 64;

  localparam int ACCESS_TIMEOUT_CYCLES = 40;
  localparam int FAIL_LIMIT = 20;

  // clocks and resets
  real core_period = 0.714;
  real cfg_period = 5.0;
  real cfg_phase = 1.3;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // ADC streams
  logic [1:0] adc_valid = '0;
  logic [1:0] adc_start = '0;
  logic [SAMPLE_BITS-1:0] adc_i [2] = '{default: '0};
  logic [SAMPLE_BITS-1:0] adc_q [2] = '{default: '0};

  // FFT output
  wire [1:0] fft_valid;
  logic [1:0] fft_ready = '0;
  wire [BEAT_BITS-1:0] fft_i [2];
  wire [BEAT_BITS-1:0] fft_q [2];
  wire [1:0] fft_replay;
  wire [1:0] fft_first;

  // demapper decisions
  logic [1:0] dm_valid = '0;
  logic [Y_BITS-1:0] dm_y_i [2] = '{default: '0};
  logic [Y_BITS-1:0] dm_y_q [2] = '{default: '0};
  logic [TONE_BITS-1:0] dm_tone [2] = '{default: '0};
  logic [CODE_BITS-1:0] dm_d_i [2] = '{default: '0};
  logic [CODE_BITS-1:0] dm_d_q [2] = '{default: '0};
  logic [1:0] dm_last = '0;
  logic [1:0] dm_replay = '0;
  logic [STREAMS-1:0] dm_streams [2] = '{default: '0};
  wire [1:0] dm_credit;

  // register port
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;

  // scan
  wire [15:0] scan_out;

  sct dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .adc0_valid(adc_valid[0]),
    .adc0_start(adc_start[0]),
    .adc0_i(adc_i[0]),
    .adc0_q(adc_q[0]),
    .adc1_valid(adc_valid[1]),
    .adc1_start(adc_start[1]),
    .adc1_i(adc_i[1]),
    .adc1_q(adc_q[1]),
    .fft0_valid(fft_valid[0]),
    .fft0_ready(fft_ready[0]),
    .fft0_i(fft_i[0]),
    .fft0_q(fft_q[0]),
    .fft0_replay(fft_replay[0]),
    .fft0_first(fft_first[0]),
    .fft1_valid(fft_valid[1]),
    .fft1_ready(fft_ready[1]),
    .fft1_i(fft_i[1]),
    .fft1_q(fft_q[1]),
    .fft1_replay(fft_replay[1]),
    .fft1_first(fft_first[1]),
    .dm0_valid(dm_valid[0]),
    .dm0_y_i(dm_y_i[0]),
    .dm0_y_q(dm_y_q[0]),
    .dm0_tone(dm_tone[0]),
    .dm0_d_i(dm_d_i[0]),
    .dm0_d_q(dm_d_q[0]),
    .dm0_last(dm_last[0]),
    .dm0_replay(dm_replay[0]),
    .dm0_streams(dm_streams[0]),
    .dm0_credit(dm_credit[0]),
    .dm1_valid(dm_valid[1]),
    .dm1_y_i(dm_y_i[1]),
    .dm1_y_q(dm_y_q[1]),
    .dm1_tone(dm_tone[1]),
    .dm1_d_i(dm_d_i[1]),
    .dm1_d_q(dm_d_q[1]),
    .dm1_last(dm_last[1]),
    .dm1_replay(dm_replay[1]),
    .dm1_streams(dm_streams[1]),
    .dm1_credit(dm_credit[1]),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "traffic";
  int seed = 1;
  real watchdog_us = 400.0;
  int error_count = 0;

  function automatic void note(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors in %s", error_count, test_name);
      $fatal(1, "%0d errors", error_count);
    end
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("[%0.1f ns] %s: FAIL %s", $realtime, test_name, message);
    if (error_count >= FAIL_LIMIT)
      finish_bench();
  endfunction

  // Keep an asynchronous reset edge away from the clock that samples it, because an edge at
  // the same instant is a race that the simulators settle differently.
  function automatic real edge_distance(real period, real phase);
    real half;
    real since;
    half = period / 2.0;
    since = ($realtime - phase) - half * $floor(($realtime - phase) / half);
    return (since < half - since) ? since : half - since;
  endfunction

  task automatic avoid_edges(real period, real phase);
    while (edge_distance(period, phase) < 0.04)
      #0.05;
  endtask

  task automatic wait_core_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Drive inputs a little after the edge, where every simulator agrees that the design
  // takes them at the next edge
  real core_skew = 0.1;
  real cfg_skew = 0.5;

  task automatic core_step();
    @(posedge core_clk);
    #(core_skew);
  endtask

  task automatic cfg_step();
    @(posedge cfg_clk);
    #(cfg_skew);
  endtask

  task automatic wait_cfg_cycles(int cycles);
    repeat (cycles) @(posedge cfg_clk);
  endtask

  function automatic logic [31:0] saturate_count(int count);
    return (count > 32'hFFFF) ? 32'hFFFF : 32'(count);
  endfunction

  // Resets

  int core_reset_count = 0;
  realtime core_assert_time = 0.0;
  realtime core_release_time = 0.0;
  realtime ack_grace;

  // register expectations
  logic [31:0] register_expected [256];
  logic [31:0] register_alternative [256];
  bit register_uncertain [256];

  // core state that the registers report
  bit packet_live = 1'b0;
  bit status_live_known = 1'b1;
  bit overrun_expected = 1'b0;
  logic [31:0] ratio_expected = RATIO_INIT_RESET;
  int closes_expected = 0;
  int drops_expected = 0;

  function automatic logic [31:0] register_mask(logic [7:0] address);
    case (address)
      REG_CONTROL: return 32'h0000_000F;
      REG_SYMBOL_LENGTH, REG_MIDDLE: return 32'h0000_1FFF;
      REG_THRESHOLD, REG_RATIO_INIT, REG_DEN_FLOOR, REG_SHIFT_LIMIT: return 32'hFFFF_FFFF;
      REG_GAINS: return 32'h0000_1F1F;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic bit register_writable(logic [7:0] address);
    return register_mask(address) != 32'h0;
  endfunction

  function automatic logic [31:0] register_reset(logic [7:0] address);
    case (address)
      REG_ID: return ID_VALUE;
      REG_CONTROL: return 32'(CONTROL_RESET);
      REG_SYMBOL_LENGTH: return 32'(SYMBOL_LENGTH_RESET);
      REG_MIDDLE: return 32'(MIDDLE_RESET);
      REG_THRESHOLD: return THRESHOLD_RESET;
      REG_GAINS: return {19'h0, KI_RESET, 3'h0, KP_RESET};
      REG_RATIO_INIT: return RATIO_INIT_RESET;
      REG_DEN_FLOOR: return DEN_FLOOR_RESET;
      REG_SHIFT_LIMIT: return SHIFT_LIMIT_RESET;
      REG_RATIO, REG_RATIO_INT: return RATIO_INIT_RESET;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] clamp_ratio(logic [31:0] ratio);
    if (ratio < RATIO_MIN)
      return RATIO_MIN;
    if (ratio > RATIO_MAX)
      return RATIO_MAX;
    return ratio;
  endfunction

  // Expected read value now
  function automatic logic [31:0] register_now(logic [7:0] address);
    case (address)
      REG_STATUS: return {29'h0, packet_live, 1'b0, overrun_expected};
      REG_RATIO, REG_RATIO_INT: return ratio_expected;
      REG_UPDATE_COUNT: return {saturate_count(closes_expected)[15:0], 16'h0};
      REG_EVENT_COUNT: return {saturate_count(drops_expected)[15:0], 16'h0};
      default: return register_expected[address];
    endcase
  endfunction

  function automatic logic [31:0] compare_mask(logic [7:0] address);
    if (address == REG_STATUS && !status_live_known)
      return 32'hFFFF_FFFB;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic void expect_reset_registers();
    for (int address = 0; address < 256; address++) begin
      register_expected[address] = register_reset(8'(address));
      register_uncertain[address] = 1'b0;
    end
    ratio_expected = RATIO_INIT_RESET;
    overrun_expected = 1'b0;
    status_live_known = 1'b1;
    closes_expected = 0;
    drops_expected = 0;
  endfunction

  task automatic assert_core_reset();
    avoid_edges(core_period, 0.0);
    core_rst_n = 1'b0;
    core_reset_count++;
    core_assert_time = $realtime;
    expect_reset_registers();
  endtask

  task automatic release_core_reset();
    #(0.3 * core_period);
    core_rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic pulse_core_reset(int cycles);
    assert_core_reset();
    wait_core_cycles(cycles);
    release_core_reset();
  endtask

  realtime cfg_release_time = 0.0;

  task automatic release_cfg_reset(int cycles);
    wait_cfg_cycles(cycles);
    #(0.25 * cfg_period);
    cfg_rst_n = 1'b1;
    cfg_release_time = $realtime;
  endtask

  task automatic pulse_cfg_reset(int cycles);
    avoid_edges(cfg_period, cfg_phase);
    cfg_rst_n = 1'b0;
    release_cfg_reset(cycles);
  endtask

  // Core-domain monitor

  int core_low_edges = 0;
  int core_release_edge = -1;
  bit core_reset_sampled = 1'b1;
  bit core_settled = 1'b0;
  bit core_quiet = 1'b0;

  int credits_received [2] = '{0, 0};
  int decisions_spent [2] = '{0, 0};
  int initial_credit_rounds = 0;

  int beat_count [2] = '{0, 0};
  int frame_beats = int'(SYMBOL_LENGTH_RESET) / LANES;
  logic [SAMPLE_BITS-1:0] packet_i [2];
  logic [SAMPLE_BITS-1:0] packet_q [2];
  bit beat_held [2] = '{1'b0, 1'b0};
  logic [BEAT_BITS-1:0] held_i [2];
  logic [BEAT_BITS-1:0] held_q [2];
  logic [1:0] held_tags [2];
  int beats_checked = 0;

  function automatic void check_beat(int chain);
    logic [OUT_BITS-1:0] want_i;
    logic [OUT_BITS-1:0] want_q;
    bit want_first;
    want_i = OUT_BITS'(signed'(packet_i[chain])) << 4;
    want_q = OUT_BITS'(signed'(packet_q[chain])) << 4;
    want_first = (beat_count[chain] % frame_beats) == 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (fft_i[chain][lane * OUT_BITS +: OUT_BITS] !== want_i || fft_q[chain][lane * OUT_BITS +: OUT_BITS] !== want_q)
        fail($sformatf("chain %0d beat %0d lane %0d is %h/%h, constant input wants %h/%h",
                       chain, beat_count[chain], lane, fft_i[chain][lane * OUT_BITS +: OUT_BITS],
                       fft_q[chain][lane * OUT_BITS +: OUT_BITS], want_i, want_q));
    end
    if (fft_replay[chain] !== 1'b0)
      fail($sformatf("chain %0d beat %0d tagged as replay with no ratio update", chain, beat_count[chain]));
    if (fft_first[chain] !== want_first)
      fail($sformatf("chain %0d beat %0d first is %b, framing of %0d beats wants %b",
                     chain, beat_count[chain], fft_first[chain], frame_beats, want_first));
    beat_count[chain]++;
    beats_checked++;
  endfunction

  always @(posedge core_clk) begin
    // Track the core reset as sampled
    core_reset_sampled = core_rst_n !== 1'b1;
    if (core_reset_sampled) begin
      core_low_edges++;
      core_release_edge = -1;
      if (core_low_edges == CORE_ASSERT_EDGES) begin
        core_settled = 1'b1;
        packet_live = 1'b0;
      end
    end else begin
      core_low_edges = 0;
      if (core_release_edge < 1000000)
        core_release_edge++;
    end
    core_quiet = core_rst_n !== 1'b1 && core_low_edges >= CORE_ASSERT_EDGES;

    // Check credits against the demapper's counters
    for (int stream = 0; stream < 2; stream++) begin
      if (core_rst_n !== 1'b1) begin
        credits_received[stream] = 0;
        if (core_quiet && dm_credit[stream] !== 1'b0)
          fail($sformatf("stream %0d credit is %b while the core is in reset", stream, dm_credit[stream]));
      end else if (core_release_edge < CREDIT_FIRST_EDGE) begin
        if (dm_credit[stream] !== 1'b0)
          fail($sformatf("stream %0d credit is %b at edge %0d after the reset ended, before the initial credits",
                         stream, dm_credit[stream], core_release_edge));
      end else if (core_release_edge < CREDIT_FIRST_EDGE + DECISION_DEPTH) begin
        if (dm_credit[stream] !== 1'b1)
          fail($sformatf("stream %0d initial credit missing at edge %0d after the reset ended",
                         stream, core_release_edge));
        else
          credits_received[stream]++;
        if (stream == 1 && core_release_edge == CREDIT_FIRST_EDGE + DECISION_DEPTH - 1)
          initial_credit_rounds++;
      end else if (dm_credit[stream] === 1'b1) begin
        credits_received[stream]++;
      end else if (dm_credit[stream] !== 1'b0) begin
        fail($sformatf("stream %0d credit is unknown", stream));
      end
      if (credits_received[stream] - decisions_spent[stream] > DECISION_DEPTH)
        fail($sformatf("stream %0d holds %0d credits, more than the FIFO depth", stream,
                       credits_received[stream] - decisions_spent[stream]));
    end

    // Check FFT beats
    for (int chain = 0; chain < 2; chain++) begin
      if (core_rst_n !== 1'b1 && !core_quiet) begin
        beat_held[chain] = 1'b0;
      end else if (core_quiet) begin
        beat_held[chain] = 1'b0;
        if (fft_valid[chain] !== 1'b0)
          fail($sformatf("chain %0d valid is %b while the core is in reset", chain, fft_valid[chain]));
      end else begin
        if (core_settled && fft_valid[chain] !== 1'b0 && fft_valid[chain] !== 1'b1)
          fail($sformatf("chain %0d valid is unknown", chain));
        if (beat_held[chain] && (fft_valid[chain] !== 1'b1 || fft_i[chain] !== held_i[chain] ||
            fft_q[chain] !== held_q[chain] || {fft_replay[chain], fft_first[chain]} !== held_tags[chain]))
          fail($sformatf("chain %0d beat %0d changed or left before it moved", chain, beat_count[chain]));
        beat_held[chain] = 1'b0;
        if (fft_valid[chain] === 1'b1) begin
          if (!packet_live) begin
            fail($sformatf("chain %0d sends a beat with no packet started since the core reset", chain));
          end else if (fft_ready[chain] === 1'b1) begin
            check_beat(chain);
          end else begin
            beat_held[chain] = 1'b1;
            held_i[chain] = fft_i[chain];
            held_q[chain] = fft_q[chain];
            held_tags[chain] = {fft_replay[chain], fft_first[chain]};
          end
        end
      end
    end
  end

  // ADC source

  bit adc_running = 1'b0;
  int adc_percent = 46;
  bit start_request = 1'b0;
  bit adc_in_packet = 1'b0;
  logic [SAMPLE_BITS-1:0] next_i [2];
  logic [SAMPLE_BITS-1:0] next_q [2];
  int starts_ignored = 0;
  bit starts_in_reset = 1'b0;
  int starts_offered = 0;
  int samples_since_release = 0;
  int samples_before_start = 0;

  // Hold a packet start out of reset until the samples that the interface asks for have been given
  always begin
    bit valid;
    bit start;
    bit in_reset;
    core_step();
    in_reset = core_reset_sampled || core_rst_n !== 1'b1;
    valid = adc_running && ($urandom_range(99) < adc_percent);
    if (in_reset) begin
      samples_since_release = 0;
      start = valid && (start_request || starts_in_reset);
      if (starts_in_reset)
        adc_in_packet = 1'b0;
      if (start && !start_request)
        starts_offered++;
    end else begin
      start = valid && start_request && samples_since_release >= SAMPLES_BEFORE_START;
      if (valid)
        samples_since_release++;
    end
    if (start && start_request) begin
      start_request = 1'b0;
      adc_in_packet = 1'b1;
      samples_before_start = samples_since_release - 1;
      packet_i = next_i;
      packet_q = next_q;
      if (!in_reset) begin
        packet_live = 1'b1;
        beat_count = '{0, 0};
        frame_beats = register_expected[REG_SYMBOL_LENGTH] / LANES;
        ratio_expected = clamp_ratio(register_expected[REG_RATIO_INIT]);
      end else begin
        starts_ignored++;
      end
    end
    adc_valid = {valid, valid};
    adc_start = {start, start};

    // Drive noise outside a packet and with valid low, so that a sample taken wrongly shows
    for (int chain = 0; chain < 2; chain++) begin
      if (valid && adc_in_packet) begin
        adc_i[chain] = packet_i[chain];
        adc_q[chain] = packet_q[chain];
      end else begin
        adc_i[chain] = SAMPLE_BITS'($urandom);
        adc_q[chain] = SAMPLE_BITS'($urandom);
      end
    end
  end

  // FFT ready
  int ready_percent [2] = '{100, 100};

  always begin
    core_step();
    for (int chain = 0; chain < 2; chain++)
      fft_ready[chain] = $urandom_range(99) < ready_percent[chain];
  end

  task automatic start_packet();
    for (int chain = 0; chain < 2; chain++) begin
      next_i[chain] = SAMPLE_BITS'($urandom);
      next_q[chain] = SAMPLE_BITS'($urandom);
    end
    adc_running = 1'b1;
    start_request = 1'b1;
    wait (!start_request);
    wait_core_cycles(1);
    note($sformatf("packet started, chain 0 constant %0d/%0d, chain 1 constant %0d/%0d, %0d beats a symbol",
                   signed'(packet_i[0]), signed'(packet_q[0]), signed'(packet_i[1]), signed'(packet_q[1]),
                   frame_beats));
  endtask

  // Demapper

  typedef struct packed {
    logic [Y_BITS-1:0] y_i;
    logic [Y_BITS-1:0] y_q;
    logic [TONE_BITS-1:0] tone;
    logic [CODE_BITS-1:0] d_i;
    logic [CODE_BITS-1:0] d_q;
    logic last;
    logic replay;
    logic [STREAMS-1:0] streams;
    int symbol;
  } decision_t;

  decision_t decision_queue [2][$];
  int lasts_pending [int];
  bit symbol_live [int];
  int next_symbol = 0;
  bit stream_hold [2] = '{1'b0, 1'b0};
  int forced_pending [2] = '{0, 0};
  bit send_in_reset = 1'b0;
  int sent_in_reset = 0;
  int decision_percent = 70;
  int decisions_sent = 0;

  function automatic decision_t random_decision(int stream, logic [TONE_BITS-1:0] tone, logic [STREAMS-1:0] streams,
                                                bit replay, int symbol);
    decision_t decision;
    decision.d_i = CODE_BITS'($urandom);
    decision.d_q = CODE_BITS'($urandom);
    decision.y_i = Y_BITS'((2 * int'(decision.d_i) - 63) * 256 + $signed($urandom_range(511)) - 256);
    decision.y_q = Y_BITS'((2 * int'(decision.d_q) - 63) * 256 + $signed($urandom_range(511)) - 256);
    decision.tone = tone;
    decision.last = 1'b0;
    decision.replay = replay;
    decision.streams = streams;
    decision.symbol = symbol;
    return decision;
  endfunction

  // Give every decision of a symbol one tone index, so that the denominator is exactly 0
  // and each closed live symbol is skipped by the floor and counted, with no ratio update.
  function automatic void push_symbol(logic [STREAMS-1:0] streams, bit replay, int count0, int count1);
    logic [TONE_BITS-1:0] tone;
    int symbol;
    tone = TONE_BITS'($urandom);
    symbol = next_symbol++;
    lasts_pending[symbol] = 0;
    symbol_live[symbol] = !replay;
    for (int stream = 0; stream < 2; stream++) begin
      int count;
      count = (stream == 0) ? count0 : count1;
      if (streams[stream]) begin
        lasts_pending[symbol]++;
        for (int index = 0; index < count; index++) begin
          decision_t decision;
          decision = random_decision(stream, tone, streams, replay, symbol);
          decision.last = index == count - 1;
          decision_queue[stream].push_back(decision);
        end
      end
    end
  endfunction

  function automatic void drive_decision(int stream, decision_t decision);
    dm_valid[stream] = 1'b1;
    dm_y_i[stream] = decision.y_i;
    dm_y_q[stream] = decision.y_q;
    dm_tone[stream] = decision.tone;
    dm_d_i[stream] = decision.d_i;
    dm_d_q[stream] = decision.d_q;
    dm_last[stream] = decision.last;
    dm_replay[stream] = decision.replay;
    dm_streams[stream] = decision.streams;
  endfunction

  always begin
    core_step();
    for (int stream = 0; stream < 2; stream++) begin
      decision_t decision;
      dm_valid[stream] = 1'b0;
      dm_last[stream] = 1'b0;
      if (core_reset_sampled || core_rst_n !== 1'b1) begin
        // The demapper's own state is cleared by the same core reset
        decision_queue[stream].delete();
        decisions_spent[stream] = 0;
        if (send_in_reset) begin
          decision = random_decision(stream, 12'h000, 2'b11, 1'b0, -1);
          decision.last = $urandom_range(3) == 0;
          drive_decision(stream, decision);
          sent_in_reset++;
        end
      end else if (forced_pending[stream] > 0) begin
        // Send without a credit into a full FIFO
        decision = random_decision(stream, 12'h000, 2'b11, 1'b0, -1);
        drive_decision(stream, decision);
        forced_pending[stream]--;
        drops_expected++;
      end else if (!stream_hold[stream] && decision_queue[stream].size() > 0 &&
                   credits_received[stream] - decisions_spent[stream] > 0 &&
                   $urandom_range(99) < decision_percent) begin
        decision = decision_queue[stream].pop_front();
        drive_decision(stream, decision);
        decisions_spent[stream]++;
        decisions_sent++;
        if (decision.last && lasts_pending.exists(decision.symbol)) begin
          lasts_pending[decision.symbol]--;
          if (lasts_pending[decision.symbol] == 0 && symbol_live[decision.symbol])
            closes_expected++;
        end
      end
    end
  end

  // Background decision traffic, with both streams in every symbol
  bit decision_traffic = 1'b0;
  int replay_percent = 15;

  always @(posedge core_clk)
    if (decision_traffic && core_rst_n === 1'b1 && decision_queue[0].size() < 16 && decision_queue[1].size() < 16)
      push_symbol(2'b11, $urandom_range(99) < replay_percent, $urandom_range(12, 1), $urandom_range(12, 1));

  function automatic int credits_held(int stream);
    return credits_received[stream] - decisions_spent[stream];
  endfunction

  task automatic drain_decisions(int cycles);
    int waited;
    waited = 0;
    while ((decision_queue[0].size() > 0 || decision_queue[1].size() > 0) && waited < 20000) begin
      wait_core_cycles(1);
      waited++;
    end
    if (waited >= 20000)
      fail($sformatf("decision queues did not drain (%0d and %0d left, %0d and %0d credits held)",
                     decision_queue[0].size(), decision_queue[1].size(), credits_held(0), credits_held(1)));
    wait_core_cycles(cycles);
  endtask

  task automatic check_credit_balance(string where);
    for (int stream = 0; stream < 2; stream++)
      if (credits_held(stream) != DECISION_DEPTH)
        fail($sformatf("%s: stream %0d holds %0d credits after its FIFO drained, wants %0d", where, stream,
                       credits_held(stream), DECISION_DEPTH));
  endtask

  // Fill one stream's FIFO behind a last decision that the other stream has not matched
  task automatic fill_decision_fifo(int stream);
    int other;
    other = 1 - stream;
    stream_hold[other] = 1'b1;
    if (stream == 0)
      push_symbol(2'b11, 1'b0, 1, 3);
    else
      push_symbol(2'b11, 1'b0, 3, 1);
    if (stream == 0)
      push_symbol(2'b11, 1'b0, DECISION_DEPTH + 1, 2);
    else
      push_symbol(2'b11, 1'b0, 2, DECISION_DEPTH + 1);
    while (decision_queue[stream].size() > 1)
      wait_core_cycles(1);
    wait_core_cycles(100);
    if (credits_held(stream) != 0)
      fail($sformatf("stream %0d holds %0d credits with its FIFO full", stream, credits_held(stream)));
  endtask

  task automatic release_decision_fifo(int stream);
    stream_hold[1 - stream] = 1'b0;
    drain_decisions(200);
  endtask

  task automatic force_decisions(int stream, int count);
    forced_pending[stream] = count;
    wait (forced_pending[stream] == 0);
    wait_core_cycles(20);
  endtask

  // Register-port monitor

  bit previous_ack = 1'b0;
  bit previous_req = 1'b0;
  logic [31:0] previous_rdata = '0;
  bit cfg_reset_sampled = 1'b1;
  bit cfg_in_reset = 1'b0;
  int cfg_edges_since_assert = 1000000;
  bit cfg_port_idle = 1'b1;

  always @(posedge cfg_clk) begin
    bit ack;
    bit ack_rise;
    bit reset_before;
    ack = cfg_ack === 1'b1;
    ack_rise = ack && !previous_ack;

    // Track the port reset as sampled
    reset_before = cfg_in_reset;
    cfg_reset_sampled = cfg_rst_n !== 1'b1;
    if (cfg_reset_sampled) begin
      if (!cfg_in_reset)
        cfg_edges_since_assert = 0;
      cfg_in_reset = 1'b1;
      cfg_port_idle = 1'b1;
    end else begin
      cfg_in_reset = 1'b0;
      if (cfg_req === 1'b1)
        cfg_port_idle = 1'b0;
    end
    if (cfg_edges_since_assert < 1000000)
      cfg_edges_since_assert++;

    if (cfg_edges_since_assert > CFG_ASSERT_EDGES && cfg_ack !== 1'b0 && cfg_ack !== 1'b1)
      fail("cfg_ack is unknown");
    if (ack && ^cfg_rdata === 1'bx)
      fail("cfg_rdata is unknown while cfg_ack is high");

    // Check the four-phase handshake against the inputs of the edge that moved cfg_ack
    if (cfg_edges_since_assert > CFG_ASSERT_EDGES + 1) begin
      if (ack_rise && !previous_req)
        fail("cfg_ack rises with no request");
      if (!ack && previous_ack && previous_req)
        fail("cfg_ack falls while the request is still high");
      if (ack && previous_ack && cfg_rdata !== previous_rdata)
        fail("cfg_rdata changes while cfg_ack is high");
      if (cfg_port_idle && ack)
        fail("cfg_ack is high after a port reset with no new request");
    end

    // Check that cfg_ack is low from the 4th cycle of a port reset on. The edge that first
    // samples the release still samples the last cycle of the reset.
    if ((cfg_reset_sampled || reset_before) && cfg_edges_since_assert > CFG_ASSERT_EDGES && ack)
      fail($sformatf("cfg_ack is high in cycle %0d of a port reset", cfg_edges_since_assert - 1));

    // Check that cfg_ack is low while the core is in reset, once the assertion has crossed
    if (cfg_edges_since_assert > CFG_ASSERT_EDGES && ack && core_rst_n !== 1'b1 &&
        $realtime - core_assert_time > ack_grace)
      fail(ack_rise ? "cfg_ack rises while the core is in reset" : "cfg_ack stays high while the core is in reset");

    previous_ack = ack;
    previous_req = cfg_req === 1'b1;
    previous_rdata = cfg_rdata;
  end

  // Register host

  event request_raised;
  bit access_acked;
  bit access_aborted;
  logic [31:0] access_data;
  realtime access_call_time;
  realtime access_request_time;
  realtime access_ack_time;
  realtime access_end_time;
  int accesses_done = 0;

  task automatic cfg_access(bit write, logic [7:0] address, logic [31:0] data);
    int waited;
    access_acked = 1'b0;
    access_aborted = 1'b0;
    access_call_time = $realtime;

    // Start in the first cycle at which the port is out of its own reset
    do
      cfg_step();
    while (cfg_reset_sampled);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    access_request_time = $realtime;
    ->request_raised;

    // Wait for the acknowledge
    waited = 0;
    forever begin
      cfg_step();
      if (cfg_reset_sampled) begin
        cfg_req = 1'b0;
        access_aborted = 1'b1;
        access_end_time = $realtime;
        return;
      end
      if (cfg_ack === 1'b1)
        break;
      if (core_rst_n === 1'b1)
        waited++;
      if (waited > ACCESS_TIMEOUT_CYCLES) begin
        fail($sformatf("no acknowledge for the %s of address 0x%02h", write ? "write" : "read", address));
        finish_bench();
      end
    end
    access_acked = 1'b1;
    access_ack_time = $realtime;
    access_data = cfg_rdata;
    cfg_req = 1'b0;

    // Return to zero
    waited = 0;
    forever begin
      cfg_step();
      if (cfg_reset_sampled) begin
        access_aborted = 1'b1;
        break;
      end
      if (cfg_ack !== 1'b1)
        break;
      waited++;
      if (waited > ACCESS_TIMEOUT_CYCLES) begin
        fail($sformatf("cfg_ack stays high after the request fell, address 0x%02h", address));
        finish_bench();
      end
    end
    access_end_time = $realtime;
    accesses_done++;
  endtask

  // A core reset asserted during an access leaves its result open only while the
  // acknowledge could still be on its way from before the reset. The access counts from
  // the call, because the expectations are taken there and the request may wait for the
  // port reset to end.
  function automatic bit core_reset_during_access();
    return core_assert_time >= access_call_time && core_assert_time <= access_end_time;
  endfunction

  // Outcome of the last access under a reset
  bit last_result_open;
  bit last_write_taken;

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] written;
    last_result_open = 1'b0;
    cfg_access(1'b1, address, data);
    written = data & register_mask(address);
    if (!register_writable(address))
      return;
    if (!core_reset_during_access()) begin
      if (access_acked) begin
        register_expected[address] = written;
        register_uncertain[address] = 1'b0;
      end else begin
        register_alternative[address] = written;
        register_uncertain[address] = 1'b1;
        last_result_open = 1'b1;
      end
    end else if (access_acked && access_ack_time < core_assert_time) begin
      register_uncertain[address] = 1'b0;
    end else if (access_acked && access_ack_time > core_assert_time + ack_grace) begin
      register_expected[address] = written;
      register_uncertain[address] = 1'b0;
    end else begin
      register_alternative[address] = written;
      register_uncertain[address] = 1'b1;
      last_result_open = 1'b1;
    end
  endtask

  task automatic read_register(logic [7:0] address, string where);
    logic [31:0] old_value;
    logic [31:0] old_alternative;
    logic [31:0] new_value;
    logic [31:0] mask;
    bit old_uncertain;
    bit reset_hit;
    bit old_allowed;
    bit new_allowed;
    old_value = register_now(address);
    old_uncertain = register_uncertain[address];
    old_alternative = old_uncertain ? register_alternative[address] : old_value;
    last_result_open = 1'b0;
    last_write_taken = 1'b0;
    cfg_access(1'b0, address, 32'h0);
    if (!access_acked)
      return;

    // Allow the value from before a core reset only while its acknowledge may be in flight
    new_value = register_now(address);
    mask = compare_mask(address);
    reset_hit = core_reset_during_access();
    old_allowed = !reset_hit || access_ack_time <= core_assert_time + ack_grace;
    new_allowed = reset_hit && access_ack_time >= core_assert_time;
    last_result_open = old_allowed && new_allowed;
    if (old_allowed && ((access_data ^ old_value) & mask) == 0) begin
      if (!reset_hit && old_uncertain)
        register_uncertain[address] = 1'b0;
    end else if (old_allowed && old_uncertain && ((access_data ^ old_alternative) & mask) == 0) begin
      if (!reset_hit) begin
        register_expected[address] = old_alternative;
        register_uncertain[address] = 1'b0;
      end
      last_write_taken = 1'b1;
    end else if (!(new_allowed && ((access_data ^ new_value) & mask) == 0)) begin
      fail($sformatf("%s: address 0x%02h reads 0x%08h, wants 0x%08h%s%s", where, address, access_data,
                     (old_allowed ? old_value : new_value) & mask,
                     old_allowed && old_uncertain ? $sformatf(" or 0x%08h", old_alternative) : "",
                     old_allowed && new_allowed ? $sformatf(" or 0x%08h", new_value & mask) : ""));
    end
  endtask

  task automatic check_all_registers(string where);
    for (int address = 0; address < REGISTER_COUNT; address++)
      read_register(8'(address), where);
  endtask

  // Background register traffic on registers that do not steer the checked traffic
  bit register_traffic = 1'b0;
  bit register_traffic_busy = 1'b0;
  logic [7:0] traffic_registers [6] = '{REG_CONTROL, REG_THRESHOLD, REG_GAINS, REG_DEN_FLOOR, REG_SHIFT_LIMIT, REG_ID};
  logic [7:0] quiet_registers [4] = '{REG_ERROR_SUM, REG_UPDATE_INDEX, REG_REPLAY_COUNT, REG_CLEAR};

  task automatic run_register_traffic();
    forever begin
      @(posedge cfg_clk);
      if (!register_traffic) begin
        register_traffic_busy = 1'b0;
        continue;
      end
      register_traffic_busy = 1'b1;
      case ($urandom_range(3))
        0: begin
          logic [7:0] address;
          address = traffic_registers[$urandom_range(4)];
          write_register(address, $urandom);
          if (last_result_open)
            read_register(address, "register traffic");
        end
        1: read_register(traffic_registers[$urandom_range(5)], "register traffic");
        2: read_register(quiet_registers[$urandom_range(3)], "register traffic");
        default: read_register(8'($urandom_range(255, REGISTER_COUNT)), "register traffic");
      endcase
      register_traffic_busy = 1'b0;
    end
  endtask

  task automatic pause_register_traffic();
    register_traffic = 1'b0;
    wait_cfg_cycles(2);
    wait (!register_traffic_busy);
  endtask

  // Write the registers that steer the packet and leave the write time to take effect
  task automatic configure_packet(logic [12:0] symbol_length, logic [31:0] ratio_init);
    write_register(REG_SYMBOL_LENGTH, 32'(symbol_length));
    write_register(REG_MIDDLE, 32'(symbol_length / 2));
    write_register(REG_RATIO_INIT, ratio_init);
    read_register(REG_SYMBOL_LENGTH, "packet set-up");
    wait_core_cycles(100);
  endtask

  // Tests

  task automatic test_registers();
    logic [31:0] value;

    note("reset values after both resets");
    check_all_registers("reset values");

    note("read and write masks");
    for (int address = 0; address < REGISTER_COUNT; address++) begin
      if (!register_writable(8'(address)))
        continue;
      write_register(8'(address), 32'hFFFF_FFFF);
      read_register(8'(address), "mask of ones");
      write_register(8'(address), 32'h0000_0000);
      read_register(8'(address), "mask of zeros");
      write_register(8'(address), $urandom);
      read_register(8'(address), "random value");
    end
    for (int address = 0; address < REGISTER_COUNT; address++) begin
      if (register_writable(8'(address)) || address == int'(REG_CLEAR))
        continue;
      write_register(8'(address), 32'hFFFF_FFFF);
      read_register(8'(address), "read-only after a write of ones");
    end
    read_register(REG_CLEAR, "write-only CLEAR");

    note("unmapped addresses");
    for (int address = 0; address < REGISTER_COUNT; address++)
      if (register_writable(8'(address)))
        write_register(8'(address), $urandom);
    for (int address = REGISTER_COUNT; address < 256; address++) begin
      if (address >= 'h20 && address != 'hFF && !((address & 'h1F) < REGISTER_COUNT && (address >> 5) inside {1, 2, 4}))
        continue;
      write_register(8'(address), $urandom);
      read_register(8'(address), "unmapped address");
    end
    check_all_registers("after writes to unmapped addresses");

    note("counters and CLEAR");
    for (int index = 0; index < 5; index++)
      push_symbol(2'b11, 1'b0, $urandom_range(8, 1), $urandom_range(8, 1));
    push_symbol(2'b11, 1'b1, 4, 4);
    drain_decisions(200);
    fill_decision_fifo(0);
    force_decisions(0, 3);
    release_decision_fifo(0);
    read_register(REG_UPDATE_COUNT, "symbols skipped by the floor");
    read_register(REG_EVENT_COUNT, "decisions dropped");
    write_register(REG_CLEAR, 32'h0000_0000);
    write_register(REG_CLEAR, 32'hFFFF_FFFE);
    check_all_registers("after CLEAR writes with bit 0 low");
    write_register(REG_CLEAR, 32'h0000_0001);
    closes_expected = 0;
    drops_expected = 0;
    check_all_registers("after CLEAR");
    check_credit_balance("after CLEAR");

    note("port reset alone keeps every register");
    pulse_cfg_reset(CFG_RESET_CYCLES);
    read_register(REG_THRESHOLD, "first access after the port reset");
    check_all_registers("after the port reset");

    note("core reset alone restores the reset values");
    for (int address = 0; address < REGISTER_COUNT; address++)
      if (register_writable(8'(address)))
        write_register(8'(address), $urandom);
    pulse_core_reset(CORE_RESET_CYCLES);
    read_register(REG_THRESHOLD, "first access after the core reset");
    check_all_registers("after the core reset");

    note("write in the first cycle after a core reset");
    write_register(REG_SHIFT_LIMIT, 32'h1357_9BDF);
    pulse_core_reset(CORE_RESET_CYCLES);
    value = $urandom;
    write_register(REG_SHIFT_LIMIT, value);
    read_register(REG_SHIFT_LIMIT, "write after the core reset");

    note("requests raised while the core is in reset wait for it");
    write_register(REG_THRESHOLD, 32'h0BAD_F00D);
    fork
      pulse_core_reset(CORE_RESET_CYCLES);
      begin
        wait_core_cycles(CORE_ASSERT_EDGES);
        read_register(REG_THRESHOLD, "read raised in a minimum-length core reset");
      end
    join
    write_register(REG_THRESHOLD, 32'h0BAD_F00D);
    fork
      pulse_core_reset(200);
      begin
        wait_core_cycles(20);
        read_register(REG_THRESHOLD, "read raised in a long core reset");
        write_register(REG_GAINS, 32'h0000_0305);
      end
    join
    read_register(REG_GAINS, "write raised in a long core reset");
    check_credit_balance("after the long core reset");

    note("both resets, core released first");
    write_register(REG_THRESHOLD, $urandom);
    fork
      pulse_core_reset(CORE_RESET_CYCLES);
      pulse_cfg_reset(CFG_RESET_CYCLES);
    join
    check_all_registers("after both resets, core released first");

    note("both resets, port released first");
    write_register(REG_THRESHOLD, $urandom);
    fork
      pulse_core_reset(3 * CORE_RESET_CYCLES);
      pulse_cfg_reset(CFG_RESET_CYCLES);
    join
    check_all_registers("after both resets, port released first");
    check_credit_balance("end of the register test");
  endtask

  task automatic test_credits();
    note("decision traffic after the first reset");
    decision_traffic = 1'b1;
    wait_core_cycles(3000);
    decision_traffic = 1'b0;
    drain_decisions(200);
    check_credit_balance("after decision traffic");
    read_register(REG_UPDATE_COUNT, "symbols closed");

    for (int round = 0; round < 6; round++) begin
      note($sformatf("core reset %0d in mid decision traffic", round));
      decision_traffic = 1'b1;
      wait_core_cycles($urandom_range(900, 300));
      pulse_core_reset(CORE_RESET_CYCLES);
      wait_core_cycles($urandom_range(1500, 600));
      decision_traffic = 1'b0;
      drain_decisions(200);
      check_credit_balance($sformatf("after core reset %0d", round));
      read_register(REG_UPDATE_COUNT, "symbols closed since the core reset");
    end

    note("core and port resets in mid decision traffic, both orders of release");
    decision_traffic = 1'b1;
    wait_core_cycles(500);
    fork
      pulse_core_reset(CORE_RESET_CYCLES);
      pulse_cfg_reset(CFG_RESET_CYCLES);
    join
    wait_core_cycles(500);
    fork
      pulse_core_reset(3 * CORE_RESET_CYCLES);
      pulse_cfg_reset(CFG_RESET_CYCLES);
    join
    wait_core_cycles(500);
    pulse_cfg_reset(CFG_RESET_CYCLES);
    wait_core_cycles(500);
    decision_traffic = 1'b0;
    drain_decisions(200);
    check_credit_balance("after resets of both domains");
    read_register(REG_UPDATE_COUNT, "symbols closed since the resets");

    note("decisions during a core reset are ignored");
    fork
      pulse_core_reset(100);
      begin
        wait_core_cycles(CORE_ASSERT_EDGES + 2);
        send_in_reset = 1'b1;
        wait (core_rst_n === 1'b1);
        send_in_reset = 1'b0;
      end
    join
    wait_core_cycles(100);
    if (sent_in_reset == 0)
      fail("no decision was sent during the core reset");
    check_credit_balance("after decisions in reset");
    check_all_registers("after decisions in reset");

    note("single-stream symbols");
    for (int index = 0; index < 6; index++)
      push_symbol(2'b01, index == 3, $urandom_range(10, 1), 0);
    drain_decisions(200);
    for (int index = 0; index < 6; index++)
      push_symbol(2'b10, index == 2, 0, $urandom_range(10, 1));
    drain_decisions(200);
    check_credit_balance("after single-stream symbols");
    read_register(REG_UPDATE_COUNT, "single-stream symbols closed");

    note("decisions at a full FIFO are dropped and counted");
    fill_decision_fifo(0);
    force_decisions(0, 3);
    read_register(REG_EVENT_COUNT, "stream 0 drops");
    release_decision_fifo(0);
    fill_decision_fifo(1);
    force_decisions(1, 2);
    release_decision_fifo(1);
    check_credit_balance("after dropped decisions");
    check_all_registers("after dropped decisions");

    note("drop counter saturates");
    fill_decision_fifo(0);
    force_decisions(0, 1000);
    read_register(REG_EVENT_COUNT, "drop counter before saturation");
    force_decisions(0, 65536);
    read_register(REG_EVENT_COUNT, "saturated drop counter");
    write_register(REG_CLEAR, 32'h0000_0001);
    closes_expected = 0;
    drops_expected = 0;
    read_register(REG_EVENT_COUNT, "drop counter after CLEAR");
    release_decision_fifo(0);
    check_credit_balance("after saturation");
    note($sformatf("%0d decisions sent, %0d initial credit rounds checked", decisions_sent, initial_credit_rounds));
  endtask

  // Let traffic run, quiesce it and compare every port and register with the expectations
  task automatic check_quiet_point(string where);
    decision_traffic = 1'b0;
    drain_decisions(300);
    check_credit_balance(where);
    pause_register_traffic();
    check_all_registers(where);
  endtask

  task automatic restart_traffic();
    pause_register_traffic();
    configure_packet(13'd64, 32'h8000_0000 + ($urandom & 32'h0FFF_FFFF) - 32'h0800_0000);
    start_packet();
    decision_traffic = 1'b1;
    register_traffic = 1'b1;
  endtask

  task automatic test_traffic();
    ready_percent = '{75, 60};
    restart_traffic();
    wait_core_cycles(2000);
    check_quiet_point("before the resets");

    note("core reset alone in mid-traffic");
    decision_traffic = 1'b1;
    register_traffic = 1'b1;
    wait_core_cycles($urandom_range(800, 400));
    pulse_core_reset(CORE_RESET_CYCLES);
    wait_core_cycles(300);
    restart_traffic();
    wait_core_cycles(1500);
    check_quiet_point("after the core reset alone");

    note("port reset alone in mid-traffic");
    decision_traffic = 1'b1;
    register_traffic = 1'b1;
    wait_core_cycles($urandom_range(800, 400));
    pulse_cfg_reset(CFG_RESET_CYCLES);
    wait_core_cycles(1500);
    check_quiet_point("after the port reset alone");

    for (int order = 0; order < 4; order++) begin
      string order_name;
      case (order)
        0: order_name = "asserted together, core released first";
        1: order_name = "asserted together, port released first";
        2: order_name = "core asserted first, core released first";
        default: order_name = "port asserted first, port released first";
      endcase
      note($sformatf("both resets in mid-traffic, %s", order_name));
      decision_traffic = 1'b1;
      register_traffic = 1'b1;
      wait_core_cycles($urandom_range(800, 400));
      fork
        begin
          if (order == 3)
            #3.0;
          pulse_core_reset(order == 0 || order == 2 ? CORE_RESET_CYCLES : 3 * CORE_RESET_CYCLES);
        end
        begin
          if (order == 2)
            #5.0;
          pulse_cfg_reset(CFG_RESET_CYCLES);
        end
      join
      wait_core_cycles(300);
      restart_traffic();
      wait_core_cycles(1500);
      check_quiet_point("after both resets");
    end

    note("long core reset with every port busy");
    decision_traffic = 1'b1;
    register_traffic = 1'b1;
    wait_core_cycles(600);
    fork
      pulse_core_reset(300);
      begin
        wait_core_cycles(100);
        start_request = 1'b1;
      end
    join
    wait (!start_request);
    if (starts_ignored == 0)
      fail("the packet start during the core reset was not sent");
    wait_core_cycles(400);
    restart_traffic();
    wait_core_cycles(1500);
    check_quiet_point("after the long core reset");
    note($sformatf("%0d beats checked, %0d register accesses", beats_checked, accesses_done));
  endtask

  task automatic test_stall();
    int waited;

    note("core reset with the lanes stalled and the ADC idle");
    ready_percent = '{0, 0};
    configure_packet(13'd64, 32'h8000_0000);
    start_packet();
    wait_core_cycles(800);
    adc_running = 1'b0;
    wait_core_cycles(300);
    pulse_core_reset(CORE_RESET_CYCLES);
    ready_percent = '{100, 100};
    wait_core_cycles(500);
    check_all_registers("after the reset with gates closed");

    note("traffic after the reset carries no stale sample");
    configure_packet(13'd64, 32'h7F00_0000);
    start_packet();
    wait_core_cycles(1500);
    read_register(REG_STATUS, "live resampling running");

    note("reset with one chain stalled");
    ready_percent = '{100, 0};
    wait_core_cycles(600);
    pulse_core_reset(CORE_RESET_CYCLES);
    wait_core_cycles(300);
    ready_percent = '{100, 100};
    configure_packet(13'd32, 32'h9000_0000);
    start_packet();
    wait_core_cycles(1200);
    check_all_registers("after the reset with one chain stalled");

    note("live overrun with ready held low");
    ready_percent = '{0, 0};
    adc_percent = 100;
    waited = 0;
    do begin
      wait_core_cycles(2000);
      waited += 2000;
      cfg_access(1'b0, REG_STATUS, 32'h0);
    end while (access_data[0] !== 1'b1 && waited < 40000);
    adc_running = 1'b0;
    note($sformatf("overrun seen after about %0d cycles of ready low", waited));
    if (access_data[0] !== 1'b1)
      fail("STATUS bit 0 not set with ready held low");
    overrun_expected = 1'b1;
    status_live_known = 1'b0;

    note("STATUS bit 0 is write-one-to-clear");
    write_register(REG_STATUS, 32'h0000_0000);
    read_register(REG_STATUS, "overrun after a write of 0");
    write_register(REG_STATUS, 32'hFFFF_FFFE);
    read_register(REG_STATUS, "overrun after a write to the other bits");
    write_register(REG_STATUS, 32'h0000_0001);
    overrun_expected = 1'b0;
    read_register(REG_STATUS, "overrun after a write of 1");

    note("live traffic restarts at the next packet start");
    ready_percent = '{100, 100};
    waited = 0;
    while (waited < 200) begin
      wait_core_cycles(1);
      waited = (fft_valid === 2'b00) ? waited + 1 : 0;
    end
    adc_percent = 46;
    status_live_known = 1'b1;
    configure_packet(13'd64, 32'h8000_0000);
    start_packet();
    wait_core_cycles(1500);
    check_all_registers("after the restart");

    note("core reset clears the overrun flag");
    ready_percent = '{0, 0};
    adc_percent = 100;
    waited = 0;
    do begin
      wait_core_cycles(2000);
      waited += 2000;
      cfg_access(1'b0, REG_STATUS, 32'h0);
    end while (access_data[0] !== 1'b1 && waited < 40000);
    if (access_data[0] !== 1'b1)
      fail("STATUS bit 0 not set by the second overrun");
    adc_running = 1'b0;
    pulse_core_reset(CORE_RESET_CYCLES);
    ready_percent = '{100, 100};
    wait_core_cycles(300);
    check_all_registers("after the core reset that follows an overrun");
    note($sformatf("%0d beats checked", beats_checked));
  endtask

  typedef enum {SWEEP_CORE, SWEEP_PORT, SWEEP_BOTH} sweep_t;

  // Assert the core reset, the port reset or both in each core_clk cycle of a four-phase
  // access, and check the result of the access and the accesses that follow
  task automatic test_sweep(sweep_t mode);
    logic [7:0] targets [4] = '{REG_THRESHOLD, REG_SHIFT_LIMIT, REG_DEN_FLOOR, REG_RATIO_INIT};
    int span;
    int taken;
    int open;
    int aborted;

    write_register(REG_THRESHOLD, 32'h1234_5678);
    write_register(REG_THRESHOLD, 32'h2345_6789);
    span = int'((access_end_time - access_request_time) / core_period) + 3;
    note($sformatf("one access spans %0d core_clk cycles (%0.1f ns)", span - 3, access_end_time - access_request_time));

    for (int pass = 0; pass < 2; pass++) begin
      string kind;
      kind = pass == 0 ? "write" : "read";
      taken = 0;
      open = 0;
      aborted = 0;
      for (int offset = 0; offset <= span; offset++) begin
        logic [7:0] target;
        target = targets[offset % 4];
        write_register(target, $urandom);
        fork
          begin
            if (pass == 0)
              write_register(target, $urandom);
            else
              read_register(target, $sformatf("read swept by a reset at cycle %0d", offset));
            if (access_aborted)
              aborted++;
            if (last_result_open)
              open++;
          end
          begin
            @(request_raised);
            wait_core_cycles(offset);
            #(0.4 * core_period);
            case (mode)
              SWEEP_CORE: pulse_core_reset(CORE_RESET_CYCLES);
              SWEEP_PORT: pulse_cfg_reset(CFG_RESET_CYCLES);
              default: fork
                pulse_core_reset(CORE_RESET_CYCLES);
                pulse_cfg_reset(CFG_RESET_CYCLES);
              join
            endcase
          end
        join

        // Both resets leave no access pending, so every register is back at its reset value
        if (mode == SWEEP_BOTH)
          expect_reset_registers();
        read_register(REG_ID, $sformatf("first access after a reset at cycle %0d", offset));
        read_register(target, $sformatf("register after a reset at cycle %0d", offset));
        if (last_write_taken)
          taken++;
        read_register(REG_GAINS, $sformatf("second register after a reset at cycle %0d", offset));
      end
      if (mode == SWEEP_BOTH)
        note($sformatf("%s sweep over %0d cycles: %0d accesses cut by the port reset, every register back at its reset value",
                       kind, span + 1, aborted));
      else
        note($sformatf("%s sweep over %0d cycles: %0d accesses cut by the port reset, %0d results open to either order, %0d open writes taken",
                       kind, span + 1, aborted, open, taken));
    end
    check_credit_balance("after the sweep");
  endtask

  // Offer a transfer on every core port in each cycle of a minimum-length core reset
  task automatic offer_in_core_reset(bit with_port_reset);
    int offered;
    int sent;
    offered = starts_offered;
    sent = sent_in_reset;
    adc_percent = 100;
    starts_in_reset = 1'b1;
    send_in_reset = 1'b1;
    if (with_port_reset) begin
      fork
        pulse_core_reset(CORE_RESET_CYCLES);
        pulse_cfg_reset(CFG_RESET_CYCLES);
      join
    end else begin
      pulse_core_reset(CORE_RESET_CYCLES);
    end
    starts_in_reset = 1'b0;
    send_in_reset = 1'b0;
    adc_percent = 46;
    note($sformatf("%0d packet starts and %0d decisions offered during the reset", starts_offered - offered,
                   sent_in_reset - sent));
    if (starts_offered - offered < CORE_RESET_CYCLES || sent_in_reset - sent < 2 * CORE_RESET_CYCLES)
      fail("the bench offered too few transfers during the reset");
  endtask

  // Raise a request inside a port reset and drop it before the release
  task automatic request_inside_port_reset(bit write, int length, int first_cycle);
    logic [31:0] kept;
    kept = $urandom;
    write_register(REG_SHIFT_LIMIT, kept);
    fork
      pulse_cfg_reset(length);
      begin
        do
          cfg_step();
        while (!cfg_reset_sampled || cfg_edges_since_assert < first_cycle);
        cfg_write = write;
        cfg_addr = REG_SHIFT_LIMIT;
        cfg_wdata = ~kept;
        cfg_req = 1'b1;
        while (cfg_edges_since_assert < length)
          cfg_step();
        cfg_req = 1'b0;
      end
    join
    wait_cfg_cycles(12);
    read_register(REG_SHIFT_LIMIT, $sformatf("after a %s request in cycles %0d to %0d of a %0d-cycle port reset",
                                             write ? "write" : "read", first_cycle, length, length));
  endtask

  task automatic test_in_reset();
    ready_percent = '{60, 75};
    restart_traffic();
    wait_core_cycles(1000);

    for (int round = 0; round < 4; round++) begin
      string name;
      case (round)
        0: name = "core reset";
        1: name = "core reset with every beat held";
        2: name = "core reset with chain 1 held";
        default: name = "both resets";
      endcase
      note($sformatf("every core port offers a transfer in each cycle of a minimum-length reset, %s", name));
      if (round == 1)
        ready_percent = '{0, 0};
      if (round == 2)
        ready_percent = '{100, 0};
      wait_core_cycles($urandom_range(500, 200));
      offer_in_core_reset(round == 3);
      ready_percent = '{60, 75};

      // The ADC keeps running without a start, so no beat may leave and STATUS bit 2 stays low
      wait_core_cycles(300);
      check_quiet_point("after the reset, no packet started since");
      restart_traffic();
      wait_core_cycles(1000);
    end
    check_quiet_point("after the core resets");

    note("a request raised and dropped inside a port reset is never taken");
    request_inside_port_reset(1'b1, CFG_RESET_CYCLES, 1);
    request_inside_port_reset(1'b0, CFG_RESET_CYCLES, 1);
    request_inside_port_reset(1'b1, 3 * CFG_RESET_CYCLES, CFG_RESET_CYCLES);
    request_inside_port_reset(1'b0, 3 * CFG_RESET_CYCLES, CFG_RESET_CYCLES);
    check_quiet_point("after the requests inside port resets");
    note($sformatf("%0d beats checked, %0d register accesses", beats_checked, accesses_done));
  endtask

  real release_offset_min = 1.0e9;
  real release_offset_max = -1.0e9;

  // Time a core reset so that it ends offset core_clk cycles after the first cfg_clk edge that
  // samples a new request. The reset is asserted before the request is raised, so the
  // request must wait for the core and then be performed.
  task automatic access_around_core_release(bit write, logic [7:0] address, int offset);
    logic [31:0] value;
    realtime sampled;
    realtime assert_at;
    write_register(address, ~register_reset(address));
    value = $urandom;
    @(posedge cfg_clk);
    sampled = $realtime + 4 * cfg_period;
    assert_at = sampled + (offset - CORE_RESET_CYCLES - 0.5) * core_period;
    fork
      begin
        #(assert_at - $realtime);
        pulse_core_reset(CORE_RESET_CYCLES);
      end
      begin
        wait_cfg_cycles(2);
        #(cfg_skew);
        cfg_access(write, address, value);
      end
    join
    if (core_assert_time > access_request_time)
      fail($sformatf("bench: the core reset came %0.2f ns after the request", core_assert_time - access_request_time));
    if ((core_release_time - sampled) / core_period < release_offset_min)
      release_offset_min = (core_release_time - sampled) / core_period;
    if ((core_release_time - sampled) / core_period > release_offset_max)
      release_offset_max = (core_release_time - sampled) / core_period;
    if (!access_acked) begin
      fail($sformatf("the %s of 0x%02h around a core reset was not acknowledged", write ? "write" : "read", address));
      return;
    end
    if (access_ack_time < core_release_time)
      fail($sformatf("the %s of 0x%02h was acknowledged %0.2f ns before the core reset ended",
                     write ? "write" : "read", address, core_release_time - access_ack_time));
    if (write) begin
      register_expected[address] = value & register_mask(address);
      read_register(address, $sformatf("write with the core reset ending %0d cycles after the edge that took it", offset));
    end else if (access_data !== register_reset(address)) begin
      fail($sformatf("read of 0x%02h with the core reset ending %0d cycles after the edge that took it gives 0x%08h, wants the reset value 0x%08h",
                     address, offset, access_data, register_reset(address)));
    end
  endtask

  task automatic test_first_cycle();
    logic [7:0] targets [4] = '{REG_THRESHOLD, REG_SHIFT_LIMIT, REG_DEN_FLOOR, REG_GAINS};

    note("register access in the first cfg_clk cycle after a port reset");
    for (int round = 0; round < 8; round++) begin
      logic [7:0] target;
      target = targets[round % 4];
      write_register(target, $urandom);
      #(real'($urandom_range(4999)) / 1000.0);
      pulse_cfg_reset(CFG_RESET_CYCLES);
      if (round % 2 == 0)
        read_register(target, "read raised in the first cycle after a port reset");
      else
        write_register(target, $urandom);
      if (access_request_time - cfg_release_time > cfg_period)
        fail($sformatf("bench: the request came %0.1f ns after the port reset", access_request_time - cfg_release_time));
      if (round % 2 == 1)
        read_register(target, "write raised in the first cycle after a port reset");
    end

    note("register requests taken in each core_clk cycle around the end of a core reset");
    for (int kind = 0; kind < 2; kind++)
      for (int offset = -10; offset <= 9; offset++)
        access_around_core_release(kind == 0, targets[(offset + 10) % 4], offset);
    note($sformatf("core_rst_n rose from %0.1f to %0.1f core_clk cycles after the edge that took the request",
                   release_offset_min, release_offset_max));
    check_all_registers("after the accesses around core resets");

    for (int round = 0; round < 2; round++) begin
      note($sformatf("ADC valid %0d%% from the first cycle after a core reset, start after %0d samples, decisions on the first credits",
                     round == 0 ? 100 : 46, SAMPLES_BEFORE_START));
      ready_percent = '{100, 100};
      decision_percent = 100;
      adc_running = 1'b1;
      adc_percent = round == 0 ? 100 : 46;
      pulse_core_reset(CORE_RESET_CYCLES);
      for (int chain = 0; chain < 2; chain++) begin
        next_i[chain] = SAMPLE_BITS'($urandom);
        next_q[chain] = SAMPLE_BITS'($urandom);
      end
      start_request = 1'b1;
      push_symbol(2'b11, 1'b0, DECISION_DEPTH, DECISION_DEPTH);
      push_symbol(2'b11, 1'b0, 3, 5);
      push_symbol(2'b11, 1'b0, 6, 1);
      wait (!start_request);
      if (samples_before_start != SAMPLES_BEFORE_START)
        fail($sformatf("bench: the start came after %0d samples", samples_before_start));
      wait_core_cycles(1200);
      drain_decisions(50);
      check_credit_balance("after decisions on the first credits");
      read_register(REG_STATUS, "live resampling after the earliest start");
      read_register(REG_UPDATE_COUNT, "symbols closed on the first credits");
      if (beat_count[0] < 100 || beat_count[1] < 100)
        fail($sformatf("only %0d and %0d beats after the earliest start", beat_count[0], beat_count[1]));
    end
    decision_percent = 70;
    adc_percent = 46;
    check_quiet_point("end of the first-cycle cases");
    note($sformatf("%0d beats checked, %0d register accesses", beats_checked, accesses_done));
  endtask

  // Power-up from any state: both resets are low from time zero, and each order releases
  // one of them at its minimum length
  string order = "together";

  task automatic run_core_alone();
    note("core out of reset with the port reset held");
    adc_running = 1'b1;
    push_symbol(2'b11, 1'b0, 4, 6);
    push_symbol(2'b11, 1'b0, 7, 2);
    start_packet();
    drain_decisions(20);
    check_credit_balance("core alone after power-up");
  endtask

  task automatic power_up();
    note($sformatf("power-up, %s", order));
    case (order)
      "together": begin
        fork
          begin
            wait_core_cycles(CORE_RESET_CYCLES);
            release_core_reset();
          end
          release_cfg_reset(CFG_RESET_CYCLES);
        join
      end
      "core_first": begin
        fork
          begin
            wait_core_cycles(CORE_RESET_CYCLES);
            release_core_reset();
            run_core_alone();
          end
          release_cfg_reset(HELD_CFG_CYCLES);
        join
      end
      "port_first": begin
        fork
          begin
            wait_core_cycles(HELD_CORE_CYCLES);
            release_core_reset();
          end
          begin
            release_cfg_reset(CFG_RESET_CYCLES);
            read_register(REG_THRESHOLD, "read raised in the first cycle after the port reset, core in reset");
          end
        join
        if (access_ack_time < core_release_time)
          fail($sformatf("a read was acknowledged %0.1f ns before the core reset ended", core_release_time - access_ack_time));
      end
      default: fail($sformatf("unknown power-up order %s", order));
    endcase
  endtask

  task automatic test_power_up();
    check_all_registers("after power-up");
    check_credit_balance("after power-up");
    ready_percent = '{70, 85};

    // Keep a packet that the core started alone, because the bench follows one packet at a time
    if (packet_live) begin
      decision_traffic = 1'b1;
      register_traffic = 1'b1;
    end else begin
      restart_traffic();
    end
    wait_core_cycles(1500);
    check_quiet_point("traffic after power-up");
    note($sformatf("%0d beats checked, %0d register accesses", beats_checked, accesses_done));
  endtask

  // Main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("cfg_period_ns=%f", cfg_period));
    void'($value$plusargs("cfg_phase_ns=%f", cfg_phase));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("order=%s", order));
    void'($urandom(seed));
    ack_grace = CORE_ASSERT_EDGES * core_period + 4 * cfg_period;
    core_skew = 0.15 * core_period;
    cfg_skew = 0.1 * cfg_period;
    expect_reset_registers();
    note($sformatf("core_clk %0.3f ns, cfg_clk %0.3f ns, seed %0d", core_period, cfg_period, seed));

    // Check the design's assertions only once both resets have reached every register
    $assertoff(0, dut);
    fork
      begin
        repeat (4) @(posedge core_clk);
        repeat (2) @(posedge cfg_clk);
        $asserton(0, dut);
      end
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(cfg_phase);
        forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
      end
      begin
        #(watchdog_us * 1000.0);
        fail("watchdog expired");
        finish_bench();
      end
      run_register_traffic();
    join_none

    power_up();
    wait_core_cycles(2 * CORE_RESET_CYCLES);

    case (test_name)
      "registers": test_registers();
      "credits": test_credits();
      "traffic": test_traffic();
      "stall": test_stall();
      "sweep_core": test_sweep(SWEEP_CORE);
      "sweep_cfg": test_sweep(SWEEP_PORT);
      "sweep_both": test_sweep(SWEEP_BOTH);
      "in_reset": test_in_reset();
      "first_cycle": test_first_cycle();
      "power_up": test_power_up();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_core_cycles(50);
    note($sformatf("done, %0d register accesses, %0d beats, %0d initial credit rounds",
                   accesses_done, beats_checked, initial_credit_rounds));
    finish_bench();
  end

endmodule
