// Timing accumulator

module sct_nco
  import sct_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // register values
  input  logic [RATIO_BITS-1:0]         ratio_init,
  input  logic [LENGTH_BITS-1:0]        symbol_length,
  input  logic [LENGTH_BITS-1:0]        middle,

  // packet start from chain 0's buffer
  input  logic                          start_valid,
  input  logic [PTR_BITS-1:0]           start_ptr,

  // flags of both windows and both outputs
  input  logic [1:0]                    win_ready,
  input  logic [1:0]                    space_ok,

  // to both windows
  output logic                          win_load,
  output logic [PTR_BITS-1:0]           win_load_word,
  output logic [3:0]                    win_load_offset,
  output logic                          adv_valid,
  output logic [2:0]                    adv_shift,
  output logic [2*LANES-1:0]            adv_lane_offset,
  output logic [MU_BITS*LANES-1:0]      adv_mu,
  output logic                          adv_replay,
  output logic                          adv_first,

  // ratio updates from the loop filter
  input  logic                          update_applied,
  input  logic [RATIO_BITS-1:0]         ratio,

  // replay and overrun control
  input  logic                          replay_start,
  input  logic [PTR_BITS-1:0]           replay_word,
  input  logic [3:0]                    replay_sample,
  input  logic [FRAC_BITS-1:0]          replay_frac,
  input  logic [RATIO_BITS-1:0]         replay_ratio,
  input  logic [LENGTH_BITS-1:0]        replay_advances,
  input  logic                          replay_stop,
  input  logic                          live_stop,

  // live events of the cycle before, for the symbol records
  output logic                          symbol_start,
  output logic                          symbol_middle,
  output logic                          symbol_end,
  output logic                          update_loaded,
  output logic [PTR_BITS-1:0]           position_word,
  output logic [3:0]                    position_sample,
  output logic [FRAC_BITS-1:0]          position_frac,
  output logic [LENGTH_BITS-1:0]        record_length,
  output logic [LENGTH_BITS-1:0]        record_middle,

  // state
  output logic [PTR_BITS-1:0]           live_word,
  output logic [31:0]                   update_index,
  output logic                          replay_active,
  output logic                          live_active
);

  localparam int STEP_INT_BITS = 3;
  localparam int LANE_INT_BITS = 2;
  localparam int ADVANCE_BITS = LENGTH_BITS;
  localparam int LANE_SHIFT = $clog2(LANES);
  localparam int DECIDE_CYCLES = 3;

  // Clamp to the ratio window
  function automatic logic [RATIO_BITS-1:0] clamp(input logic [RATIO_BITS-1:0] value);
    if (value < RATIO_MIN) begin
      return RATIO_MIN;
    end else if (value > RATIO_MAX) begin
      return RATIO_MAX;
    end
    return value;
  endfunction

  // Run state
  logic                       live_run;
  logic                       replay_run;
  logic                       hold;
  logic                       decide_wait;
  logic [1:0]                 decide_count;
  logic                       update_pending;
  logic [LENGTH_BITS-1:0]     replay_remaining;
  logic                       replay_first;
  logic [RATIO_BITS-1:0]      live_ratio;

  // Accumulator, its copy for the lanes, and the prepared advances
  logic [FRAC_BITS-1:0]       frac;
  logic [FRAC_BITS-1:0]       frac_lane;
  logic [FRAC_BITS-1:0]       step_frac;
  logic [STEP_INT_BITS-1:0]   shift_low;
  logic [STEP_INT_BITS-1:0]   shift_high;
  logic [LANE_INT_BITS-1:0]   lane_int [LANES];
  logic [FRAC_BITS-1:0]       lane_frac [LANES];

  // Position of lane 0's first tap and the saved live state
  logic [PTR_BITS-1:0]        tap_word;
  logic [3:0]                 tap_sample;
  logic [PTR_BITS-1:0]        tap_word_next;
  logic [3:0]                 tap_sample_next;
  logic [PTR_BITS-1:0]        saved_word;
  logic [3:0]                 saved_sample;
  logic [FRAC_BITS-1:0]       saved_frac;

  // Live framing
  logic [31:0]                live_index;
  logic [ADVANCE_BITS-1:0]    symbol_position;
  logic [ADVANCE_BITS-1:0]    last_position;
  logic [ADVANCE_BITS-1:0]    middle_position;

  // Decide the cycle's action
  logic                       take_start;
  logic                       take_replay;
  logic                       replay_finish;
  logic                       go;
  logic                       go_live;
  logic                       take_update;
  logic                       reload;
  logic                       running;
  logic [RATIO_BITS-1:0]      ratio_start;

  assign ratio_start = clamp(ratio_init);
  assign take_start = start_valid;
  assign take_replay = !take_start && replay_start && !replay_run;
  assign replay_finish = !take_start && replay_run && (replay_remaining == '0 || replay_stop);
  assign reload = take_start || take_replay || (replay_finish && live_run && !live_stop);
  assign running = replay_run ? (replay_remaining != '0 && !replay_stop) : (live_run && !live_stop && !decide_wait);
  assign go = running && !hold && !take_start && !take_replay && win_ready == 2'b11 && space_ok == 2'b11;
  assign go_live = go && !replay_run;
  assign take_update = update_applied && !take_start;

  // Pick the ratio that the accumulator uses next
  logic [RATIO_BITS-1:0]      ratio_source;
  logic                       load_step;
  logic [FRAC_BITS+STEP_INT_BITS-1:0] step;

  always_comb begin
    ratio_source = live_ratio;
    load_step = 1'b0;
    if (take_start) begin
      ratio_source = ratio_start;
      load_step = 1'b1;
    end else if (take_replay) begin
      ratio_source = replay_ratio;
      load_step = 1'b1;
    end else if (replay_finish) begin
      ratio_source = take_update ? ratio : live_ratio;
      load_step = 1'b1;
    end else if (take_update && !replay_run) begin
      ratio_source = ratio;
      load_step = 1'b1;
    end
  end

  assign step = (FRAC_BITS + STEP_INT_BITS)'(ratio_source) << LANE_SHIFT;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_frac <= '0;
      shift_low <= '0;
      shift_high <= '0;
    end else if (load_step) begin
      step_frac <= step[FRAC_BITS-1:0];
      shift_low <= step[FRAC_BITS+STEP_INT_BITS-1:FRAC_BITS];
      shift_high <= step[FRAC_BITS+STEP_INT_BITS-1:FRAC_BITS] + 1'b1;
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane_step
    logic [RATIO_BITS+1:0] lane_step;

    assign lane_step = (RATIO_BITS + 2)'(ratio_source) * (RATIO_BITS + 2)'(j);

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_int[j] <= '0;
        lane_frac[j] <= '0;
      end else if (load_step) begin
        lane_int[j] <= LANE_INT_BITS'(lane_step[RATIO_BITS+1:FRAC_BITS]);
        lane_frac[j] <= lane_step[FRAC_BITS-1:0];
      end
    end
  end

  // Accumulator loop
  logic [FRAC_BITS:0] frac_sum;

  assign frac_sum = {1'b0, frac} + {1'b0, step_frac};

  always_ff @(posedge clk) begin
    if (rst) begin
      frac <= '0;
      frac_lane <= '0;
    end else if (take_start) begin
      frac <= '0;
      frac_lane <= '0;
    end else if (take_replay) begin
      frac <= replay_frac;
      frac_lane <= replay_frac;
    end else if (replay_finish) begin
      frac <= saved_frac;
      frac_lane <= saved_frac;
    end else if (go) begin
      frac <= frac_sum[FRAC_BITS-1:0];
      frac_lane <= frac_sum[FRAC_BITS-1:0];
    end
  end

  // Advance to both windows
  logic clk_advance;

  sct_clock_gate gate_advance (
    .clk        (clk),
    .enable     (go || rst),
    .test_enable(scan_en),
    .gated_clk  (clk_advance)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      adv_valid <= 1'b0;
    end else begin
      adv_valid <= go;
    end
  end

  always_ff @(posedge clk_advance) begin
    adv_shift <= frac_sum[FRAC_BITS] ? shift_high : shift_low;
    adv_replay <= replay_run;
    adv_first <= replay_run ? replay_first : symbol_position == '0;
    position_frac <= frac_lane;
  end

  // Lane phases from the copy
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [FRAC_BITS:0] lane_sum;

    assign lane_sum = {1'b0, frac_lane} + {1'b0, lane_frac[j]};

    always_ff @(posedge clk_advance) begin
      adv_lane_offset[2*j +: 2] <= lane_int[j] + LANE_INT_BITS'(lane_sum[FRAC_BITS]);
      adv_mu[MU_BITS*j +: MU_BITS] <= lane_sum[FRAC_BITS-1 -: MU_BITS];
    end
  end

  // Follow the first tap one cycle behind the accumulator
  logic [3:0] sample_sum;

  assign sample_sum = tap_sample + (adv_valid ? 4'(adv_shift) : 4'd0);

  always_comb begin
    tap_word_next = tap_word;
    tap_sample_next = sample_sum;
    if (sample_sum >= 4'(WORD_SAMPLES)) begin
      tap_word_next = tap_word + 1'b1;
      tap_sample_next = sample_sum - 4'(WORD_SAMPLES);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_word <= '0;
      tap_sample <= '0;
    end else if (take_start) begin
      tap_word <= start_ptr;
      tap_sample <= '0;
    end else if (take_replay) begin
      tap_word <= replay_word;
      tap_sample <= replay_sample;
    end else if (replay_finish) begin
      tap_word <= saved_word;
      tap_sample <= saved_sample;
    end else begin
      tap_word <= tap_word_next;
      tap_sample <= tap_sample_next;
    end
  end

  assign position_word = tap_word;
  assign position_sample = tap_sample;

  // Save the live state at a replay start
  always_ff @(posedge clk) begin
    if (rst) begin
      saved_word <= '0;
      saved_sample <= '0;
      saved_frac <= '0;
    end else if (take_replay) begin
      saved_word <= tap_word_next;
      saved_sample <= tap_sample_next;
      saved_frac <= frac;
    end
  end

  assign live_word = replay_run ? saved_word : tap_word;

  // Window restart
  // Hold advances in the cycle after a reload, because the windows' ready
  // flags still describe the old first tap in that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      win_load <= 1'b0;
      win_load_word <= '0;
      win_load_offset <= '0;
      hold <= 1'b0;
    end else begin
      win_load <= reload;
      hold <= reload;
      if (take_start) begin
        win_load_word <= start_ptr;
        win_load_offset <= '0;
      end else if (take_replay) begin
        win_load_word <= replay_word;
        win_load_offset <= replay_sample;
      end else if (replay_finish) begin
        win_load_word <= saved_word;
        win_load_offset <= saved_sample;
      end
    end
  end

  // Hold live advances for the replay decision after a load
  // The replay controller decides in the DECIDE_CYCLES cycles after the load,
  // and a live advance in them would leave ahead of the replay it starts.
  always_ff @(posedge clk) begin
    if (rst || take_start) begin
      decide_count <= '0;
      decide_wait <= 1'b0;
    end else if (take_update) begin
      decide_count <= 2'(DECIDE_CYCLES - 1);
      decide_wait <= 1'b1;
    end else if (decide_count != '0) begin
      decide_count <= decide_count - 1'b1;
    end else begin
      decide_wait <= 1'b0;
    end
  end

  // Run state and ratio in use
  always_ff @(posedge clk) begin
    if (rst) begin
      live_run <= 1'b0;
      replay_run <= 1'b0;
      replay_remaining <= '0;
      replay_first <= 1'b0;
      live_ratio <= RATIO_INIT_RESET;
    end else begin
      if (take_start) begin
        live_run <= 1'b1;
      end else if (live_stop) begin
        live_run <= 1'b0;
      end

      if (take_start || replay_finish) begin
        replay_run <= 1'b0;
      end else if (take_replay) begin
        replay_run <= 1'b1;
      end

      if (take_replay) begin
        replay_remaining <= replay_advances;
        replay_first <= 1'b1;
      end else if (go && replay_run) begin
        replay_remaining <= replay_remaining - 1'b1;
        replay_first <= 1'b0;
      end

      if (take_start) begin
        live_ratio <= ratio_start;
      end else if (take_update) begin
        live_ratio <= ratio;
      end
    end
  end

  assign replay_active = replay_run;
  assign live_active = live_run;

  // Live framing and the update index
  always_ff @(posedge clk) begin
    if (rst) begin
      live_index <= '0;
      symbol_position <= '0;
      last_position <= '0;
      middle_position <= '0;
      record_length <= SYMBOL_LENGTH_RESET;
      record_middle <= MIDDLE_RESET;
      update_pending <= 1'b0;
      update_index <= '0;
    end else if (take_start) begin
      live_index <= '0;
      symbol_position <= '0;
      update_pending <= 1'b0;
    end else begin
      if (go_live) begin
        live_index <= live_index + 32'(LANES);
        symbol_position <= (symbol_position == last_position && symbol_position != '0) ? '0 : symbol_position + 1'b1;
      end

      // Take the symbol's length and middle with its first advance
      if (go_live && symbol_position == '0) begin
        record_length <= symbol_length;
        record_middle <= middle;
        last_position <= (symbol_length >> LANE_SHIFT) - 1'b1;
        middle_position <= middle >> LANE_SHIFT;
      end

      if (go_live && update_pending) begin
        update_index <= live_index;
      end

      if (take_update) begin
        update_pending <= 1'b1;
      end else if (go_live) begin
        update_pending <= 1'b0;
      end
    end
  end

  // Events of the cycle, registered
  logic is_middle;
  logic is_end;

  assign is_middle = (symbol_position == '0) ? (middle >> LANE_SHIFT) == '0 : symbol_position == middle_position;
  assign is_end = symbol_position != '0 && symbol_position == last_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_start <= 1'b0;
      symbol_middle <= 1'b0;
      symbol_end <= 1'b0;
      update_loaded <= 1'b0;
    end else begin
      symbol_start <= go_live && symbol_position == '0;
      symbol_middle <= go_live && is_middle;
      symbol_end <= go_live && is_end;
      update_loaded <= take_update;
    end
  end

endmodule
