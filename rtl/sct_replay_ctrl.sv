// Replay control

module sct_replay_ctrl
  import sct_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // register values
  input  logic                          replay_enable,
  input  logic [31:0]                   threshold,
  input  logic [31:0]                   shift_limit,

  // packet start from chain 0's buffer
  input  logic                          start_valid,

  // update from the loop filter
  input  logic                          update_applied,
  input  logic [RATIO_BITS-1:0]         ratio_int,
  input  logic signed [ERROR_BITS-1:0]  error,

  // live events from the accumulator
  input  logic                          symbol_start,
  input  logic                          symbol_middle,
  input  logic                          symbol_end,
  input  logic                          update_loaded,
  input  logic [PTR_BITS-1:0]           position_word,
  input  logic [3:0]                    position_sample,
  input  logic [FRAC_BITS-1:0]          position_frac,
  input  logic [LENGTH_BITS-1:0]        record_length,
  input  logic [LENGTH_BITS-1:0]        record_middle,
  input  logic [PTR_BITS-1:0]           live_word,
  input  logic                          replay_active,
  input  logic                          live_active,

  // chain 0's write pointer and window
  input  logic [PTR_BITS-1:0]           wr_ptr,
  input  logic [PTR_BITS-1:0]           oldest_word,

  // to the accumulator
  output logic                          replay_start,
  output logic [PTR_BITS-1:0]           replay_word,
  output logic [3:0]                    replay_sample,
  output logic [FRAC_BITS-1:0]          replay_frac,
  output logic [RATIO_BITS-1:0]         replay_ratio,
  output logic [LENGTH_BITS-1:0]        replay_advances,
  output logic                          replay_stop,
  output logic                          live_stop,

  // status and events
  output logic [31:0]                   error_sum,
  output logic                          replay_started,
  output logic                          replay_dropped,
  output logic                          replay_overtaken,
  output logic                          live_overrun
);

  localparam int TOTAL_BITS = ERROR_SUM_BITS + 2;
  localparam int PRODUCT_WIDTH = LENGTH_BITS + RATIO_BITS;
  localparam int INDEX_BITS = 17;
  localparam int LANE_SHIFT = $clog2(LANES);
  localparam int SAMPLE_BIAS = WORD_SAMPLES << PTR_BITS;
  localparam int RECIPROCAL = 52429;
  localparam int RECIPROCAL_SHIFT = 19;
  localparam int SETTLE_BITS = $clog2(WINDOW_SETTLE_CYCLES + 1);

  // Register the pointers of chain 0, which come from other units
  logic [PTR_BITS-1:0] write_word;
  logic [PTR_BITS-1:0] window_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_word <= '0;
      window_word <= '0;
    end else begin
      write_word <= wr_ptr;
      window_word <= oldest_word;
    end
  end

  // Shadows taken at each live symbol start
  logic        enable_shadow;
  logic [31:0] threshold_shadow;
  logic [31:0] limit_shadow;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_shadow <= 1'b0;
      threshold_shadow <= THRESHOLD_RESET;
      limit_shadow <= SHIFT_LIMIT_RESET;
    end else if (symbol_start) begin
      enable_shadow <= replay_enable;
      threshold_shadow <= threshold;
      limit_shadow <= shift_limit;
    end
  end

  // Error sum
  logic signed [ERROR_SUM_BITS-1:0] error_total;
  logic signed [ERROR_SUM_BITS-1:0] error_wide;

  assign error_wide = ERROR_SUM_BITS'(error);

  always_ff @(posedge clk) begin
    if (rst || start_valid) begin
      error_total <= '0;
    end else if (update_loaded) begin
      error_total <= error_total + error_wide;
    end
  end

  assign error_sum = error_total[31:0];

  // Record of the symbol being resampled
  logic                         current_valid;
  logic [PTR_BITS-1:0]          current_word;
  logic [3:0]                   current_sample;
  logic [FRAC_BITS-1:0]         current_frac;

  // Record of the latest symbol that has ended
  logic                         candidate_valid;
  logic                         candidate_replayed;
  logic [PTR_BITS-1:0]          candidate_word;
  logic [3:0]                   candidate_sample;
  logic [FRAC_BITS-1:0]         candidate_frac;
  logic [LENGTH_BITS-1:0]       candidate_length;
  logic [LENGTH_BITS-1:0]       candidate_middle;
  logic signed [ERROR_SUM_BITS-1:0] candidate_snapshot;
  logic                         mark_pending;
  logic                         mark_replayed;

  always_ff @(posedge clk) begin
    if (rst || start_valid) begin
      current_valid <= 1'b0;
      candidate_valid <= 1'b0;
      candidate_replayed <= 1'b0;
    end else begin
      if (symbol_end) begin
        current_valid <= 1'b0;
      end else if (symbol_middle) begin
        current_valid <= 1'b1;
      end

      if (symbol_end) begin
        candidate_valid <= current_valid || symbol_middle;
        candidate_replayed <= 1'b0;
      end else if (mark_replayed) begin
        candidate_replayed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_middle) begin
      current_word <= position_word;
      current_sample <= position_sample;
      current_frac <= position_frac;
    end

    // Snapshot the error sum in effect at the symbol's last advance
    // A middle at the last advance comes with the end, so take that advance's
    // own position. The accumulator keeps the length and middle until the next
    // symbol's first advance.
    if (symbol_end) begin
      candidate_word <= symbol_middle ? position_word : current_word;
      candidate_sample <= symbol_middle ? position_sample : current_sample;
      candidate_frac <= symbol_middle ? position_frac : current_frac;
      candidate_length <= record_length;
      candidate_middle <= record_middle;
      candidate_snapshot <= error_total;
    end
  end

  // Replay decision pipeline
  logic                             prepare_valid;
  logic                             decide_valid;
  logic                             total_valid;
  logic                             split_valid;
  logic                             clk_decide;

  sct_clock_gate gate_decide (
    .clk        (clk),
    .enable     (prepare_valid || decide_valid || total_valid || split_valid || rst),
    .test_enable(scan_en),
    .gated_clk  (clk_decide)
  );

  assign prepare_valid = update_applied;
  assign decide_valid = update_loaded;

  always_ff @(posedge clk) begin
    if (rst || start_valid) begin
      total_valid <= 1'b0;
      split_valid <= 1'b0;
    end else begin
      total_valid <= decide_valid;
      split_valid <= total_valid;
    end
  end

  // Prepare both possible candidates while the accumulator loads the
  // update, because a symbol that ends in the load cycle is only seen in
  // the cycle after. That symbol has the old error sum as its snapshot, so
  // its difference is the new error alone.
  logic signed [ERROR_SUM_BITS-1:0] held_difference;
  logic [PRODUCT_WIDTH-1:0]         held_offset;
  logic [PTR_BITS-1:0]              held_word;
  logic [3:0]                       held_sample;
  logic [FRAC_BITS-1:0]             held_frac;
  logic [LENGTH_BITS-1:0]           held_length;
  logic [PRODUCT_WIDTH-1:0]         latest_offset;
  logic [PTR_BITS-1:0]              latest_word;
  logic [3:0]                       latest_sample;
  logic [FRAC_BITS-1:0]             latest_frac;
  logic [LENGTH_BITS-1:0]           latest_length;
  logic [RATIO_BITS-1:0]            base_ratio;

  always_ff @(posedge clk_decide) begin
    if (prepare_valid) begin
      if (symbol_end) begin
        held_difference <= error_wide;
        held_offset <= record_middle * ratio_int;
        held_word <= symbol_middle ? position_word : current_word;
        held_sample <= symbol_middle ? position_sample : current_sample;
        held_frac <= symbol_middle ? position_frac : current_frac;
        held_length <= record_length;
      end else begin
        held_difference <= error_total - candidate_snapshot + error_wide;
        held_offset <= candidate_middle * ratio_int;
        held_word <= candidate_word;
        held_sample <= candidate_sample;
        held_frac <= candidate_frac;
        held_length <= candidate_length;
      end

      latest_offset <= record_middle * ratio_int;
      latest_length <= record_length;
      if (symbol_middle) begin
        latest_word <= position_word;
        latest_sample <= position_sample;
        latest_frac <= position_frac;
      end else begin
        latest_word <= current_word;
        latest_sample <= current_sample;
        latest_frac <= current_frac;
      end

      base_ratio <= ratio_int;
    end
  end

  // Compare the shift and place the replay's first sample
  // A symbol whose middle is its last advance, taken in the load cycle, has
  // that middle only on the position inputs here.
  logic                             eligible;
  logic signed [ERROR_SUM_BITS-1:0] difference;
  logic [ERROR_SUM_BITS-1:0]        magnitude;
  logic [PRODUCT_WIDTH-1:0]         middle_offset;
  logic [3:0]                       middle_sample;
  logic [FRAC_BITS-1:0]             middle_frac;
  logic                             request;
  logic                             over_limit;
  logic                             busy_total;
  logic signed [TOTAL_BITS-1:0]     total;
  logic [PTR_BITS-1:0]              total_word;
  logic [LENGTH_BITS-1:0]           total_length;

  assign eligible = symbol_end ? current_valid || symbol_middle : candidate_valid && !candidate_replayed;
  assign difference = symbol_end ? error_wide : held_difference;
  assign magnitude = difference[ERROR_SUM_BITS-1] ? ERROR_SUM_BITS'(-difference) : ERROR_SUM_BITS'(difference);
  assign middle_offset = symbol_end ? latest_offset : held_offset;
  assign middle_sample = symbol_end ? (symbol_middle ? position_sample : latest_sample) : held_sample;
  assign middle_frac = symbol_end ? (symbol_middle ? position_frac : latest_frac) : held_frac;

  always_ff @(posedge clk_decide) begin
    if (decide_valid) begin
      request <= eligible && enable_shadow && magnitude >= ERROR_SUM_BITS'(threshold_shadow);
      over_limit <= magnitude > ERROR_SUM_BITS'(limit_shadow);
      busy_total <= replay_active || replay_start;
      total <= TOTAL_BITS'(difference) - TOTAL_BITS'(middle_offset) + TOTAL_BITS'({middle_sample, middle_frac});
      total_word <= symbol_end ? (symbol_middle ? position_word : latest_word) : held_word;
      total_length <= symbol_end ? latest_length : held_length;
    end
  end

  logic                             request_split;
  logic                             over_limit_split;
  logic                             busy_split;
  logic [PTR_BITS-1:0]              split_word;
  logic [3:0]                       split_sample;
  logic [FRAC_BITS-1:0]             split_frac;

  // Split the first tap into words and samples
  logic [INDEX_BITS-1:0]            biased;
  logic [INDEX_BITS+RECIPROCAL_SHIFT-1:0] scaled;
  logic [INDEX_BITS-1:0]            word_count;

  assign biased = INDEX_BITS'(total[TOTAL_BITS-1:FRAC_BITS]) + INDEX_BITS'(SAMPLE_BIAS);
  assign scaled = (INDEX_BITS + RECIPROCAL_SHIFT)'(biased) * (INDEX_BITS + RECIPROCAL_SHIFT)'(RECIPROCAL);
  assign word_count = INDEX_BITS'(scaled >> RECIPROCAL_SHIFT);

  always_ff @(posedge clk_decide) begin
    if (total_valid) begin
      request_split <= request;
      over_limit_split <= over_limit;
      busy_split <= busy_total;
      split_word <= total_word + PTR_BITS'(word_count);
      split_sample <= 4'(biased - INDEX_BITS'(word_count * INDEX_BITS'(WORD_SAMPLES)));
      split_frac <= total[FRAC_BITS-1:0];
      replay_ratio <= base_ratio;
      replay_advances <= total_length >> LANE_SHIFT;
    end
  end

  // Guard the first word and start
  logic [PTR_BITS-1:0] start_distance;
  logic                start_ok;

  assign start_distance = write_word - split_word;
  assign start_ok = !busy_split && !over_limit_split && start_distance < PTR_BITS'(REPLAY_GUARD_DISTANCE);

  always_ff @(posedge clk) begin
    if (rst || start_valid) begin
      replay_start <= 1'b0;
      replay_started <= 1'b0;
      replay_dropped <= 1'b0;
    end else begin
      replay_start <= split_valid && request_split && start_ok;
      replay_started <= split_valid && request_split && start_ok;
      replay_dropped <= split_valid && request_split && !start_ok;
    end
  end

  always_ff @(posedge clk_decide) begin
    if (split_valid) begin
      replay_word <= split_word;
      replay_sample <= split_sample;
      replay_frac <= split_frac;
    end
  end

  // Mark the candidate once its replay starts, unless a newer one took its place
  always_ff @(posedge clk) begin
    if (rst || start_valid) begin
      mark_pending <= 1'b0;
    end else if (update_loaded) begin
      mark_pending <= 1'b1;
    end else if (symbol_end || replay_start || (split_valid && !(request_split && start_ok))) begin
      mark_pending <= 1'b0;
    end
  end

  assign mark_replayed = replay_start && mark_pending && !symbol_end;

  // Hold the guard on known words while a window restarts
  logic [SETTLE_BITS-1:0] settle;
  logic                   replay_seen;
  logic                   live_settle;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= '0;
      replay_seen <= 1'b0;
      live_settle <= 1'b0;
    end else begin
      replay_seen <= replay_active;
      if (start_valid || replay_start || (replay_seen && !replay_active)) begin
        settle <= SETTLE_BITS'(WINDOW_SETTLE_CYCLES);
      end else if (settle != '0) begin
        settle <= settle - 1'b1;
      end

      // Flag the cycles in which live reads are judged by the live word
      // The flag also covers the cycle after a replay ends, where settle only
      // loads and the window word still holds the replay's oldest word. It is
      // registered, so that the guard's select stays one gate deep.
      live_settle <= replay_active || replay_seen || start_valid || replay_start || settle > SETTLE_BITS'(1);
    end
  end

  // Overrun guard for live and replay reads
  logic [PTR_BITS-1:0] live_oldest;
  logic [PTR_BITS-1:0] replay_oldest;
  logic [PTR_BITS-1:0] live_distance;
  logic [PTR_BITS-1:0] replay_distance;

  assign live_oldest = (replay_active || live_settle) ? live_word : window_word;
  assign replay_oldest = (settle != '0) ? replay_word : window_word;
  assign live_distance = write_word - live_oldest;
  assign replay_distance = write_word - replay_oldest;

  always_ff @(posedge clk) begin
    if (rst || start_valid) begin
      live_stop <= 1'b0;
      live_overrun <= 1'b0;
      replay_stop <= 1'b0;
      replay_overtaken <= 1'b0;
    end else begin
      live_stop <= live_active && !live_stop && live_distance >= PTR_BITS'(OVERRUN_DISTANCE);
      live_overrun <= live_active && !live_stop && live_distance >= PTR_BITS'(OVERRUN_DISTANCE);
      replay_stop <= replay_active && !replay_stop && replay_distance >= PTR_BITS'(OVERRUN_DISTANCE);
      replay_overtaken <= replay_active && !replay_stop && replay_distance >= PTR_BITS'(OVERRUN_DISTANCE);
    end
  end

endmodule
