// Sample window

module sct_window
  import sct_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic                              win_load,
  input  logic [PTR_BITS-1:0]               win_load_word,
  input  logic [3:0]                        win_load_offset,
  input  logic                              adv_valid,
  input  logic [2:0]                        adv_shift,
  input  logic [2*LANES-1:0]                adv_lane_offset,
  input  logic [MU_BITS*LANES-1:0]          adv_mu,
  input  logic                              adv_replay,
  input  logic                              adv_first,
  output logic                              win_ready,
  output logic [PTR_BITS-1:0]               oldest_word,
  output logic                              rd_req,
  output logic [WORD_ADDR_BITS-1:0]         rd_addr,
  input  logic                              rd_accept,
  input  logic                              rd_valid,
  input  logic [WORD_BITS-1:0]              rd_data,
  input  logic [PTR_BITS-1:0]               wr_ptr,
  output logic                              lane_valid,
  output logic [TAPS*SAMPLE_BITS*LANES-1:0] lane_taps_i,
  output logic [TAPS*SAMPLE_BITS*LANES-1:0] lane_taps_q,
  output logic [MU_BITS*LANES-1:0]          lane_mu,
  output logic                              lane_replay,
  output logic                              lane_first
);

  localparam int SLOT_BITS = 2 * SAMPLE_BITS;
  localparam int SLOT_INDEX_BITS = $clog2(WINDOW_WORDS);
  localparam int COUNT_BITS = $clog2(WINDOW_WORDS + 1);
  localparam int OFFSET_BITS = 4;
  localparam int OFFSET_SUM_BITS = OFFSET_BITS + 1;
  localparam int SAMPLE_COUNT_BITS = $clog2((WINDOW_WORDS + 1) * WORD_SAMPLES + 1);
  localparam int READY_SAMPLES = TAP_SPAN + SHIFT_MAX;

  logic [SLOT_INDEX_BITS-1:0] head;
  logic [SLOT_INDEX_BITS-1:0] tail;
  logic [COUNT_BITS-1:0]      words;
  logic [OFFSET_BITS-1:0]     head_offset;
  logic [PTR_BITS-1:0]        head_word;
  logic [PTR_BITS-1:0]        read_ptr;
  logic                       keep_1;
  logic                       keep_2;

  // Arrivals and moves in this cycle
  // A load drops the advance and every read in flight, so that no word of
  // the old position reaches the new queue.
  logic advance;
  logic accepted;
  logic take;

  assign advance = adv_valid && !win_load;
  assign accepted = rd_req && rd_accept;
  assign take = rd_valid && keep_2 && !win_load;

  // Move the first tap
  logic [OFFSET_SUM_BITS-1:0]    offset_sum;
  logic                   pop;
  logic [OFFSET_BITS-1:0] offset_next;
  logic [COUNT_BITS-1:0]  words_next;

  assign offset_sum = OFFSET_SUM_BITS'(head_offset) + (advance ? OFFSET_SUM_BITS'(adv_shift) : '0);
  assign pop = offset_sum >= OFFSET_SUM_BITS'(WORD_SAMPLES);
  assign offset_next = pop ? OFFSET_BITS'(offset_sum - OFFSET_SUM_BITS'(WORD_SAMPLES)) : OFFSET_BITS'(offset_sum);
  assign words_next = words + COUNT_BITS'(take) - COUNT_BITS'(pop);

  // Decide the next read
  // The request is registered, so it only asks for a word below the write
  // pointer of this cycle and only while every word in flight has a slot.
  logic [PTR_BITS-1:0]   read_ptr_next;
  logic [PTR_BITS-1:0]   read_distance;
  logic [COUNT_BITS:0]   committed_next;
  logic                  request_next;

  assign read_ptr_next = read_ptr + PTR_BITS'(accepted);
  assign read_distance = wr_ptr - read_ptr_next;
  assign committed_next = (COUNT_BITS + 1)'(words_next) + (COUNT_BITS + 1)'(accepted) + (COUNT_BITS + 1)'(keep_1);
  assign request_next = read_distance != '0 && !read_distance[PTR_BITS-1] && committed_next < (COUNT_BITS + 1)'(WINDOW_WORDS);

  // Decide the ready flag
  // The flag must also cover the advance that may already be on its way, so
  // it counts one more largest shift, and the word that arrives next cycle.
  logic [SAMPLE_COUNT_BITS-1:0] samples_held;
  logic [SAMPLE_COUNT_BITS-1:0] samples_needed;
  logic                         ready_next;

  assign samples_held = SAMPLE_COUNT_BITS'((32'(words_next) + 32'(keep_1)) * WORD_SAMPLES);
  assign samples_needed = SAMPLE_COUNT_BITS'(offset_next) + SAMPLE_COUNT_BITS'(READY_SAMPLES);
  assign ready_next = samples_held >= samples_needed;

  // Queue state
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      words <= '0;
      head_offset <= '0;
      head_word <= '0;
      read_ptr <= '0;
      keep_1 <= 1'b0;
      keep_2 <= 1'b0;
      rd_req <= 1'b0;
      win_ready <= 1'b0;
    end else if (win_load) begin
      head <= '0;
      tail <= '0;
      words <= '0;
      head_offset <= win_load_offset;
      head_word <= win_load_word;
      read_ptr <= win_load_word;
      keep_1 <= 1'b0;
      keep_2 <= 1'b0;
      rd_req <= 1'b0;
      win_ready <= 1'b0;
    end else begin
      if (take) begin
        tail <= tail + 1'b1;
      end

      if (pop) begin
        head <= head + 1'b1;
        head_word <= head_word + 1'b1;
      end

      words <= words_next;
      head_offset <= offset_next;
      read_ptr <= read_ptr_next;
      keep_1 <= accepted;
      keep_2 <= keep_1;
      rd_req <= request_next;
      win_ready <= ready_next;
    end
  end

  assign rd_addr = read_ptr[WORD_ADDR_BITS-1:0];
  assign oldest_word = head_word;

  // Word slots, one gate each
  logic [WORD_BITS-1:0] slot [WINDOW_WORDS];

  for (genvar w = 0; w < WINDOW_WORDS; w++) begin : g_slot
    logic slot_clk;
    logic [WORD_BITS-1:0] word;

    sct_clock_gate slot_gate (
      .clk        (clk),
      .enable     ((take && tail == SLOT_INDEX_BITS'(w)) | rst),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= rd_data;
    end

    assign slot[w] = word;
  end

  // Align the samples at the first tap
  logic [2*WORD_BITS-1:0] pair;
  logic [SLOT_BITS-1:0]   aligned [TAP_SPAN];

  assign pair = {slot[head + 1'b1], slot[head]};

  // Select over the offsets that occur
  // The offset stays below WORD_SAMPLES (see the pair checks below), so only
  // those offsets get a select, and every slot that one reads lies in the pair.
  always_comb begin
    for (int k = 0; k < TAP_SPAN; k++) begin
      aligned[k] = '0;
      for (int offset = 0; offset < WORD_SAMPLES; offset++) begin
        aligned[k] |= pair[(offset + k) * SLOT_BITS +: SLOT_BITS]
                      & {SLOT_BITS{head_offset == OFFSET_BITS'(offset)}};
      end
    end
  end

  // Select each lane's taps
  logic [TAPS*SAMPLE_BITS*LANES-1:0] taps_i;
  logic [TAPS*SAMPLE_BITS*LANES-1:0] taps_q;

  // Select over the lane offsets that occur
  // A lane's offset is at most LANE_OFFSET_MAX (see the lane checks below), so
  // its last tap is at most TAP_SPAN - 1. With one lane the only offset is 0,
  // which needs no select.
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      for (int i = 0; i < TAPS; i++) begin
        {taps_i[(j*TAPS+i)*SAMPLE_BITS +: SAMPLE_BITS], taps_q[(j*TAPS+i)*SAMPLE_BITS +: SAMPLE_BITS]} = '0;
        for (int offset = 0; offset <= LANE_OFFSET_MAX; offset++) begin
          {taps_i[(j*TAPS+i)*SAMPLE_BITS +: SAMPLE_BITS], taps_q[(j*TAPS+i)*SAMPLE_BITS +: SAMPLE_BITS]}
            |= aligned[offset + i] & {SLOT_BITS{LANE_OFFSET_MAX == 0 || adv_lane_offset[2*j +: 2] == 2'(offset)}};
        end
      end
    end
  end

  // Lane registers
  logic tap_clk;

  sct_clock_gate tap_gate (
    .clk        (clk),
    .enable     (adv_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (tap_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= advance;
    end
  end

  always_ff @(posedge tap_clk) begin
    lane_taps_i <= taps_i;
    lane_taps_q <= taps_q;
    lane_mu <= adv_mu;
    lane_replay <= adv_replay;
    lane_first <= adv_first;
  end

  // Skip the first edge of the checks
  // From a random start the reset copy can read low at the first edge, before
  // any reset has reached the unit. A port reset that is low by then sets the
  // copy at that edge, so every later edge finds the copy high or a state that
  // a reset has reached. The past value of a constant bit is 0 only at the
  // first edge, and its register belongs to the assertion alone. It stands in
  // the property, whose clock it takes, because a simulator infers no clock for
  // it in the disable condition.
  bit started;

  assign started = 1'b1;

  // Check the advance protocol
  no_load_with_advance: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !$past(started) || !(win_load && adv_valid));
  enough_samples: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !$past(started) || !advance || 32'(words) * WORD_SAMPLES >= 32'(head_offset) + TAP_SPAN);
  tracked_read: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !$past(started) || !keep_2 || rd_valid);

  // Check the pair read
  // A load takes a first-tap sample below WORD_SAMPLES, and an advance of at
  // most SHIFT_MAX wraps the offset at WORD_SAMPLES. The offset therefore stays
  // below WORD_SAMPLES, and the last tap falls inside the pair.
  load_in_word: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !$past(started) || !win_load || win_load_offset < OFFSET_BITS'(WORD_SAMPLES));
  shift_in_range: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !$past(started) || !advance || 32'(adv_shift) <= SHIFT_MAX);
  pair_in_range: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !$past(started) || !advance || 32'(head_offset) + TAP_SPAN <= 2 * WORD_SAMPLES);

  // Check each lane's tap read
  // The accumulator gives lane j the whole part of j times the clamped ratio
  // plus one carry, which is at most LANE_OFFSET_MAX (0 with one lane), so the
  // lane's last tap is at most TAP_SPAN - 1.
  for (genvar j = 0; j < LANES; j++) begin : g_lane_check
    lane_in_range: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !$past(started) || !advance || 32'(adv_lane_offset[2*j +: 2]) + TAPS <= TAP_SPAN);
  end

endmodule
