// Matapedia-SCT top level

module sct
  import sct_pkg::*;
(
  // clocks and resets
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      cfg_clk,
  input  logic                      cfg_rst_n,

  // ADC streams
  input  logic                      adc0_valid,
  input  logic                      adc0_start,
  input  logic [SAMPLE_BITS-1:0]    adc0_i,
  input  logic [SAMPLE_BITS-1:0]    adc0_q,
  input  logic                      adc1_valid,
  input  logic                      adc1_start,
  input  logic [SAMPLE_BITS-1:0]    adc1_i,
  input  logic [SAMPLE_BITS-1:0]    adc1_q,

  // FFT output
  output logic                      fft0_valid,
  input  logic                      fft0_ready,
  output logic [OUT_BITS*LANES-1:0] fft0_i,
  output logic [OUT_BITS*LANES-1:0] fft0_q,
  output logic                      fft0_replay,
  output logic                      fft0_first,
  output logic                      fft1_valid,
  input  logic                      fft1_ready,
  output logic [OUT_BITS*LANES-1:0] fft1_i,
  output logic [OUT_BITS*LANES-1:0] fft1_q,
  output logic                      fft1_replay,
  output logic                      fft1_first,

  // demapper decisions
  input  logic                      dm0_valid,
  input  logic [Y_BITS-1:0]         dm0_y_i,
  input  logic [Y_BITS-1:0]         dm0_y_q,
  input  logic [TONE_BITS-1:0]      dm0_tone,
  input  logic [CODE_BITS-1:0]      dm0_d_i,
  input  logic [CODE_BITS-1:0]      dm0_d_q,
  input  logic                      dm0_last,
  input  logic                      dm0_replay,
  input  logic [STREAMS-1:0]        dm0_streams,
  output logic                      dm0_credit,
  input  logic                      dm1_valid,
  input  logic [Y_BITS-1:0]         dm1_y_i,
  input  logic [Y_BITS-1:0]         dm1_y_q,
  input  logic [TONE_BITS-1:0]      dm1_tone,
  input  logic [CODE_BITS-1:0]      dm1_d_i,
  input  logic [CODE_BITS-1:0]      dm1_d_q,
  input  logic                      dm1_last,
  input  logic                      dm1_replay,
  input  logic [STREAMS-1:0]        dm1_streams,
  output logic                      dm1_credit,

  // register port
  input  logic                      cfg_req,
  input  logic                      cfg_write,
  input  logic [7:0]                cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic                      cfg_ack,
  output logic [31:0]               cfg_rdata,

  // scan
  // The chains are stitched in the layout, so scan_in has no reader here.
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]               scan_out
);

  localparam int CHAINS = 2;
  localparam int TAP_BITS = TAPS * SAMPLE_BITS;

  // Reset copies, one per unit
  localparam int RESET_NCO = 0;
  localparam int RESET_ESTIMATOR = 1;
  localparam int RESET_LOOP_FILTER = 2;
  localparam int RESET_REPLAY = 3;
  localparam int RESET_REGS = 4;
  localparam int RESET_PORT = 5;
  localparam int RESET_CAPTURE = 6;
  localparam int RESET_BUFFER = RESET_CAPTURE + CHAINS;
  localparam int RESET_WINDOW = RESET_BUFFER + CHAINS;
  localparam int RESET_OUTPUT = RESET_WINDOW + CHAINS;
  localparam int RESET_DECISION = RESET_OUTPUT + CHAINS;
  localparam int RESET_LANE = RESET_DECISION + STREAMS;
  localparam int CORE_RESETS = RESET_LANE + CHAINS * LANES;

  logic [CORE_RESETS-1:0] core_rst;
  logic                   cfg_rst;

  // ADC and FFT ports by chain
  logic [CHAINS-1:0]                      adc_valid;
  logic [CHAINS-1:0]                      adc_start;
  logic [CHAINS-1:0][SAMPLE_BITS-1:0]     adc_i;
  logic [CHAINS-1:0][SAMPLE_BITS-1:0]     adc_q;
  logic [CHAINS-1:0]                      fft_valid;
  logic [CHAINS-1:0]                      fft_ready;
  logic [CHAINS-1:0][OUT_BITS*LANES-1:0]  fft_i;
  logic [CHAINS-1:0][OUT_BITS*LANES-1:0]  fft_q;
  logic [CHAINS-1:0]                      fft_replay;
  logic [CHAINS-1:0]                      fft_first;

  // Demapper ports by stream
  logic [STREAMS-1:0]                     dm_valid;
  logic [STREAMS-1:0][Y_BITS-1:0]         dm_y_i;
  logic [STREAMS-1:0][Y_BITS-1:0]         dm_y_q;
  logic [STREAMS-1:0][TONE_BITS-1:0]      dm_tone;
  logic [STREAMS-1:0][CODE_BITS-1:0]      dm_d_i;
  logic [STREAMS-1:0][CODE_BITS-1:0]      dm_d_q;
  logic [STREAMS-1:0]                     dm_last;
  logic [STREAMS-1:0]                     dm_replay;
  logic [STREAMS-1:0][STREAMS-1:0]        dm_streams;
  logic [STREAMS-1:0]                     dm_credit;

  // Capture to buffer
  logic [CHAINS-1:0]                      wr_valid;
  logic [CHAINS-1:0][WORD_BITS-1:0]       wr_data;
  logic [CHAINS-1:0]                      wr_first;

  // Buffer to window
  logic [CHAINS-1:0]                      rd_req;
  logic [CHAINS-1:0][WORD_ADDR_BITS-1:0]  rd_addr;
  logic [CHAINS-1:0]                      rd_accept;
  logic [CHAINS-1:0]                      rd_valid;
  logic [CHAINS-1:0][WORD_BITS-1:0]       rd_data;
  logic [CHAINS-1:0][PTR_BITS-1:0]        wr_ptr;

  // Chain 1 is framed by chain 0, so its start and oldest word go unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CHAINS-1:0]                      start_valid;
  logic [CHAINS-1:0][PTR_BITS-1:0]        start_ptr;
  logic [CHAINS-1:0][PTR_BITS-1:0]        oldest_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // Accumulator to both windows
  logic                                   win_load;
  logic [PTR_BITS-1:0]                    win_load_word;
  logic [3:0]                             win_load_offset;
  logic                                   adv_valid;
  logic [2:0]                             adv_shift;
  logic [2*LANES-1:0]                     adv_lane_offset;
  logic [MU_BITS*LANES-1:0]               adv_mu;
  logic                                   adv_replay;
  logic                                   adv_first;
  logic [CHAINS-1:0]                      win_ready;
  logic [CHAINS-1:0]                      space_ok;

  // Window to lanes
  logic [CHAINS-1:0]                      lane_valid;
  logic [CHAINS-1:0][TAP_BITS*LANES-1:0]  lane_taps_i;
  logic [CHAINS-1:0][TAP_BITS*LANES-1:0]  lane_taps_q;
  logic [CHAINS-1:0][MU_BITS*LANES-1:0]   lane_mu;
  logic [CHAINS-1:0]                      lane_replay;
  logic [CHAINS-1:0]                      lane_first;

  // Lanes to output
  // Every lane of a chain carries the same tags, so only lane 0's are used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CHAINS-1:0][LANES-1:0]           beat_lane_valid;
  logic [CHAINS-1:0][LANES-1:0]           beat_lane_replay;
  logic [CHAINS-1:0][LANES-1:0]           beat_lane_first;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [CHAINS-1:0][OUT_BITS*LANES-1:0]  beat_i;
  logic [CHAINS-1:0][OUT_BITS*LANES-1:0]  beat_q;

  // Decisions to the estimator
  logic [STREAMS-1:0]                     decision_valid;
  logic [STREAMS-1:0][Y_BITS-1:0]         decision_y_i;
  logic [STREAMS-1:0][Y_BITS-1:0]         decision_y_q;
  logic [STREAMS-1:0][TONE_BITS-1:0]      decision_tone;
  logic [STREAMS-1:0][CODE_BITS-1:0]      decision_d_i;
  logic [STREAMS-1:0][CODE_BITS-1:0]      decision_d_q;
  logic [STREAMS-1:0]                     decision_last;
  logic [STREAMS-1:0][STREAMS-1:0]        decision_streams;
  logic [STREAMS-1:0]                     decision_take;
  logic [STREAMS-1:0]                     decision_dropped;

  // Estimator, loop filter and replay control
  logic                                   estimate_valid;
  logic signed [QUOTIENT_BITS-1:0]        estimate;
  logic                                   update_skipped;
  logic                                   update_applied;
  logic [RATIO_BITS-1:0]                  ratio;
  logic [RATIO_BITS-1:0]                  ratio_int;
  logic signed [ERROR_BITS-1:0]           error;
  logic                                   replay_start;
  logic [PTR_BITS-1:0]                    replay_word;
  logic [3:0]                             replay_sample;
  logic [FRAC_BITS-1:0]                   replay_frac;
  logic [RATIO_BITS-1:0]                  replay_ratio;
  logic [LENGTH_BITS-1:0]                 replay_advances;
  logic                                   replay_stop;
  logic                                   live_stop;
  logic [31:0]                            error_sum;
  logic                                   replay_started;
  logic                                   replay_dropped;
  logic                                   replay_overtaken;
  logic                                   live_overrun;

  // Accumulator events and state
  logic                                   symbol_start;
  logic                                   symbol_middle;
  logic                                   symbol_end;
  logic                                   update_loaded;
  logic [PTR_BITS-1:0]                    position_word;
  logic [3:0]                             position_sample;
  logic [FRAC_BITS-1:0]                   position_frac;
  logic [LENGTH_BITS-1:0]                 record_length;
  logic [LENGTH_BITS-1:0]                 record_middle;
  logic [PTR_BITS-1:0]                    live_word;
  logic [31:0]                            update_index;
  logic                                   replay_active;
  logic                                   live_active;

  // Register file
  logic                                   reg_access;
  logic                                   reg_write;
  logic [7:0]                             reg_addr;
  logic [31:0]                            reg_wdata;
  logic [31:0]                            reg_rdata;
  logic [STREAMS-1:0]                     stream_enable;
  logic                                   loop_enable;
  logic                                   replay_enable;
  logic [LENGTH_BITS-1:0]                 symbol_length;
  logic [LENGTH_BITS-1:0]                 middle;
  logic [31:0]                            threshold;
  logic [4:0]                             kp;
  logic [4:0]                             ki;
  logic [31:0]                            ratio_init;
  logic [31:0]                            den_floor;
  logic [31:0]                            shift_limit;

  // Tie off the chain outputs until stitching
  assign scan_out = '0;

  // Synchronize the resets
  sct_reset_sync #(
    .COPIES (CORE_RESETS)
  ) u_core_reset (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  sct_reset_sync #(
    .COPIES (1)
  ) u_cfg_reset (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .rst   (cfg_rst)
  );

  // Group the ports by chain and stream
  assign adc_valid = {adc1_valid, adc0_valid};
  assign adc_start = {adc1_start, adc0_start};
  assign adc_i = {adc1_i, adc0_i};
  assign adc_q = {adc1_q, adc0_q};
  assign fft_ready = {fft1_ready, fft0_ready};

  assign fft0_valid = fft_valid[0];
  assign fft0_i = fft_i[0];
  assign fft0_q = fft_q[0];
  assign fft0_replay = fft_replay[0];
  assign fft0_first = fft_first[0];
  assign fft1_valid = fft_valid[1];
  assign fft1_i = fft_i[1];
  assign fft1_q = fft_q[1];
  assign fft1_replay = fft_replay[1];
  assign fft1_first = fft_first[1];

  assign dm_valid = {dm1_valid, dm0_valid};
  assign dm_y_i = {dm1_y_i, dm0_y_i};
  assign dm_y_q = {dm1_y_q, dm0_y_q};
  assign dm_tone = {dm1_tone, dm0_tone};
  assign dm_d_i = {dm1_d_i, dm0_d_i};
  assign dm_d_q = {dm1_d_q, dm0_d_q};
  assign dm_last = {dm1_last, dm0_last};
  assign dm_replay = {dm1_replay, dm0_replay};
  assign dm_streams = {dm1_streams, dm0_streams};
  assign dm0_credit = dm_credit[0];
  assign dm1_credit = dm_credit[1];

  // Resample each chain
  for (genvar c = 0; c < CHAINS; c++) begin : g_chain

    sct_capture u_capture (
      .clk       (core_clk),
      .rst       (core_rst[RESET_CAPTURE + c]),
      .scan_en   (scan_en),
      .adc_valid (adc_valid[c]),
      .adc_start (adc_start[c]),
      .adc_i     (adc_i[c]),
      .adc_q     (adc_q[c]),
      .wr_valid  (wr_valid[c]),
      .wr_data   (wr_data[c]),
      .wr_first  (wr_first[c])
    );

    sct_buffer u_buffer (
      .clk         (core_clk),
      .rst         (core_rst[RESET_BUFFER + c]),
      .scan_en     (scan_en),
      .wr_valid    (wr_valid[c]),
      .wr_data     (wr_data[c]),
      .wr_first    (wr_first[c]),
      .rd_req      (rd_req[c]),
      .rd_addr     (rd_addr[c]),
      .rd_accept   (rd_accept[c]),
      .rd_valid    (rd_valid[c]),
      .rd_data     (rd_data[c]),
      .wr_ptr      (wr_ptr[c]),
      .start_valid (start_valid[c]),
      .start_ptr   (start_ptr[c])
    );

    sct_window u_window (
      .clk             (core_clk),
      .rst             (core_rst[RESET_WINDOW + c]),
      .scan_en         (scan_en),
      .win_load        (win_load),
      .win_load_word   (win_load_word),
      .win_load_offset (win_load_offset),
      .adv_valid       (adv_valid),
      .adv_shift       (adv_shift),
      .adv_lane_offset (adv_lane_offset),
      .adv_mu          (adv_mu),
      .adv_replay      (adv_replay),
      .adv_first       (adv_first),
      .win_ready       (win_ready[c]),
      .oldest_word     (oldest_word[c]),
      .rd_req          (rd_req[c]),
      .rd_addr         (rd_addr[c]),
      .rd_accept       (rd_accept[c]),
      .rd_valid        (rd_valid[c]),
      .rd_data         (rd_data[c]),
      .wr_ptr          (wr_ptr[c]),
      .lane_valid      (lane_valid[c]),
      .lane_taps_i     (lane_taps_i[c]),
      .lane_taps_q     (lane_taps_q[c]),
      .lane_mu         (lane_mu[c]),
      .lane_replay     (lane_replay[c]),
      .lane_first      (lane_first[c])
    );

    for (genvar j = 0; j < LANES; j++) begin : g_lane
      sct_farrow_lane u_lane (
        .clk        (core_clk),
        .rst        (core_rst[RESET_LANE + c * LANES + j]),
        .scan_en    (scan_en),
        .in_valid   (lane_valid[c]),
        .in_taps_i  (lane_taps_i[c][j*TAP_BITS +: TAP_BITS]),
        .in_taps_q  (lane_taps_q[c][j*TAP_BITS +: TAP_BITS]),
        .in_mu      (lane_mu[c][j*MU_BITS +: MU_BITS]),
        .in_replay  (lane_replay[c]),
        .in_first   (lane_first[c]),
        .out_valid  (beat_lane_valid[c][j]),
        .out_i      (beat_i[c][j*OUT_BITS +: OUT_BITS]),
        .out_q      (beat_q[c][j*OUT_BITS +: OUT_BITS]),
        .out_replay (beat_lane_replay[c][j]),
        .out_first  (beat_lane_first[c][j])
      );
    end

    sct_output u_output (
      .clk         (core_clk),
      .rst         (core_rst[RESET_OUTPUT + c]),
      .scan_en     (scan_en),
      .beat_valid  (beat_lane_valid[c][0]),
      .beat_i      (beat_i[c]),
      .beat_q      (beat_q[c]),
      .beat_replay (beat_lane_replay[c][0]),
      .beat_first  (beat_lane_first[c][0]),
      .space_ok    (space_ok[c]),
      .fft_valid   (fft_valid[c]),
      .fft_ready   (fft_ready[c]),
      .fft_i       (fft_i[c]),
      .fft_q       (fft_q[c]),
      .fft_replay  (fft_replay[c]),
      .fft_first   (fft_first[c])
    );

  end

  // Take the demapper's decisions
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    sct_decision_in u_decision (
      .clk              (core_clk),
      .rst              (core_rst[RESET_DECISION + s]),
      .scan_en          (scan_en),
      .dm_valid         (dm_valid[s]),
      .dm_y_i           (dm_y_i[s]),
      .dm_y_q           (dm_y_q[s]),
      .dm_tone          (dm_tone[s]),
      .dm_d_i           (dm_d_i[s]),
      .dm_d_q           (dm_d_q[s]),
      .dm_last          (dm_last[s]),
      .dm_replay        (dm_replay[s]),
      .dm_streams       (dm_streams[s]),
      .dm_credit        (dm_credit[s]),
      .decision_valid   (decision_valid[s]),
      .decision_y_i     (decision_y_i[s]),
      .decision_y_q     (decision_y_q[s]),
      .decision_tone    (decision_tone[s]),
      .decision_d_i     (decision_d_i[s]),
      .decision_d_q     (decision_d_q[s]),
      .decision_last    (decision_last[s]),
      .decision_streams (decision_streams[s]),
      .decision_take    (decision_take[s]),
      .decision_dropped (decision_dropped[s])
    );
  end

  // Estimate the timing slope
  sct_estimator u_estimator (
    .clk              (core_clk),
    .rst              (core_rst[RESET_ESTIMATOR]),
    .scan_en          (scan_en),
    .stream_enable    (stream_enable),
    .den_floor        (den_floor),
    .decision_valid   (decision_valid),
    .decision_y_i     (decision_y_i),
    .decision_y_q     (decision_y_q),
    .decision_tone    (decision_tone),
    .decision_d_i     (decision_d_i),
    .decision_d_q     (decision_d_q),
    .decision_last    (decision_last),
    .decision_streams (decision_streams),
    .decision_take    (decision_take),
    .estimate_valid   (estimate_valid),
    .estimate         (estimate),
    .update_skipped   (update_skipped)
  );

  // Filter the slope into the ratio
  sct_loop_filter u_loop_filter (
    .clk            (core_clk),
    .rst            (core_rst[RESET_LOOP_FILTER]),
    .scan_en        (scan_en),
    .ratio_init     (ratio_init),
    .kp             (kp),
    .ki             (ki),
    .loop_enable    (loop_enable),
    .start_valid    (start_valid[0]),
    .symbol_start   (symbol_start),
    .estimate_valid (estimate_valid),
    .estimate       (estimate),
    .update_applied (update_applied),
    .ratio          (ratio),
    .ratio_int      (ratio_int),
    .error          (error)
  );

  // Track timing for both chains
  sct_nco u_nco (
    .clk             (core_clk),
    .rst             (core_rst[RESET_NCO]),
    .scan_en         (scan_en),
    .ratio_init      (ratio_init),
    .symbol_length   (symbol_length),
    .middle          (middle),
    .start_valid     (start_valid[0]),
    .start_ptr       (start_ptr[0]),
    .win_ready       (win_ready),
    .space_ok        (space_ok),
    .win_load        (win_load),
    .win_load_word   (win_load_word),
    .win_load_offset (win_load_offset),
    .adv_valid       (adv_valid),
    .adv_shift       (adv_shift),
    .adv_lane_offset (adv_lane_offset),
    .adv_mu          (adv_mu),
    .adv_replay      (adv_replay),
    .adv_first       (adv_first),
    .update_applied  (update_applied),
    .ratio           (ratio),
    .replay_start    (replay_start),
    .replay_word     (replay_word),
    .replay_sample   (replay_sample),
    .replay_frac     (replay_frac),
    .replay_ratio    (replay_ratio),
    .replay_advances (replay_advances),
    .replay_stop     (replay_stop),
    .live_stop       (live_stop),
    .symbol_start    (symbol_start),
    .symbol_middle   (symbol_middle),
    .symbol_end      (symbol_end),
    .update_loaded   (update_loaded),
    .position_word   (position_word),
    .position_sample (position_sample),
    .position_frac   (position_frac),
    .record_length   (record_length),
    .record_middle   (record_middle),
    .live_word       (live_word),
    .update_index    (update_index),
    .replay_active   (replay_active),
    .live_active     (live_active)
  );

  // Decide replays and guard the buffer
  sct_replay_ctrl u_replay (
    .clk              (core_clk),
    .rst              (core_rst[RESET_REPLAY]),
    .scan_en          (scan_en),
    .replay_enable    (replay_enable),
    .threshold        (threshold),
    .shift_limit      (shift_limit),
    .start_valid      (start_valid[0]),
    .update_applied   (update_applied),
    .ratio_int        (ratio_int),
    .error            (error),
    .symbol_start     (symbol_start),
    .symbol_middle    (symbol_middle),
    .symbol_end       (symbol_end),
    .update_loaded    (update_loaded),
    .position_word    (position_word),
    .position_sample  (position_sample),
    .position_frac    (position_frac),
    .record_length    (record_length),
    .record_middle    (record_middle),
    .live_word        (live_word),
    .replay_active    (replay_active),
    .live_active      (live_active),
    .wr_ptr           (wr_ptr[0]),
    .oldest_word      (oldest_word[0]),
    .replay_start     (replay_start),
    .replay_word      (replay_word),
    .replay_sample    (replay_sample),
    .replay_frac      (replay_frac),
    .replay_ratio     (replay_ratio),
    .replay_advances  (replay_advances),
    .replay_stop      (replay_stop),
    .live_stop        (live_stop),
    .error_sum        (error_sum),
    .replay_started   (replay_started),
    .replay_dropped   (replay_dropped),
    .replay_overtaken (replay_overtaken),
    .live_overrun     (live_overrun)
  );

  // Cross the register port into core_clk
  sct_cfg_port u_cfg_port (
    .cfg_clk    (cfg_clk),
    .cfg_rst    (cfg_rst),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .clk        (core_clk),
    .rst        (core_rst[RESET_PORT]),
    .reg_access (reg_access),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  // Hold registers, status and counters
  sct_regs u_regs (
    .clk              (core_clk),
    .rst              (core_rst[RESET_REGS]),
    .scan_en          (scan_en),
    .reg_access       (reg_access),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .stream_enable    (stream_enable),
    .loop_enable      (loop_enable),
    .replay_enable    (replay_enable),
    .symbol_length    (symbol_length),
    .middle           (middle),
    .threshold        (threshold),
    .kp               (kp),
    .ki               (ki),
    .ratio_init       (ratio_init),
    .den_floor        (den_floor),
    .shift_limit      (shift_limit),
    .overrun          (live_overrun),
    .replay_running   (replay_active),
    .live_running     (live_active),
    .ratio            (ratio),
    .ratio_int        (ratio_int),
    .error_sum        (error_sum),
    .update_index     (update_index),
    .update_done      (update_applied),
    .update_skipped   (update_skipped),
    .replay_started   (replay_started),
    .replay_dropped   (replay_dropped),
    .replay_overtaken (replay_overtaken),
    .decision_dropped (decision_dropped)
  );

endmodule
