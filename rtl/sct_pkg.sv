// Matapedia-SCT constants

package sct_pkg;

  // sizing
  localparam int LANES = 1;

  // samples and words
  localparam int SAMPLE_BITS = 12;
  localparam int WORD_SAMPLES = 10;
  localparam int WORD_BITS = 2 * SAMPLE_BITS * WORD_SAMPLES;
  localparam int WORD_ADDR_BITS = 11;
  localparam int PTR_BITS = WORD_ADDR_BITS + 1;
  localparam int MACROS_PER_CHAIN = 8;
  localparam int MACRO_WORDS = 256;
  localparam int MACRO_BITS = 256;

  // resampler
  localparam int TAPS = 6;
  localparam int BRANCHES = 4;
  localparam int COEFF_BITS = 16;
  localparam int MU_BITS = 14;
  localparam int FRAC_BITS = 30;
  localparam int RATIO_BITS = 32;
  localparam int OUT_BITS = 16;
  localparam logic [31:0] RATIO_MIN = 32'h7800_0000;
  localparam logic [31:0] RATIO_MAX = 32'h8800_0000;

  // decisions and estimator
  localparam int Y_BITS = 16;
  localparam int TONE_BITS = 12;
  localparam int CODE_BITS = 6;
  localparam int STREAMS = 2;
  localparam int DECISION_DEPTH = 8;
  localparam int SUM_BITS = 48;
  localparam int QUOTIENT_BITS = 24;
  localparam int ERROR_BITS = 37;
  localparam int ERROR_SUM_BITS = 48;
  localparam int SLOPE_SCALE = 20861;

  // framing
  localparam int LENGTH_BITS = 13;

  // register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_SYMBOL_LENGTH = 8'h02;
  localparam logic [7:0] REG_MIDDLE = 8'h03;
  localparam logic [7:0] REG_THRESHOLD = 8'h04;
  localparam logic [7:0] REG_GAINS = 8'h05;
  localparam logic [7:0] REG_RATIO_INIT = 8'h06;
  localparam logic [7:0] REG_DEN_FLOOR = 8'h07;
  localparam logic [7:0] REG_SHIFT_LIMIT = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h09;
  localparam logic [7:0] REG_RATIO = 8'h0A;
  localparam logic [7:0] REG_RATIO_INT = 8'h0B;
  localparam logic [7:0] REG_ERROR_SUM = 8'h0C;
  localparam logic [7:0] REG_UPDATE_INDEX = 8'h0D;
  localparam logic [7:0] REG_UPDATE_COUNT = 8'h0E;
  localparam logic [7:0] REG_REPLAY_COUNT = 8'h0F;
  localparam logic [7:0] REG_EVENT_COUNT = 8'h10;
  localparam logic [7:0] REG_CLEAR = 8'h11;

  // register reset values
  localparam logic [31:0] ID_VALUE = 32'h5C70_0000 | LANES;
  localparam logic [7:0] REVISION = 8'h02;  // ID bits 15:8
  localparam logic [3:0] CONTROL_RESET = 4'hF;
  localparam logic [12:0] SYMBOL_LENGTH_RESET = 13'd5120;
  localparam logic [12:0] MIDDLE_RESET = 13'd3072;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0400_0000;
  localparam logic [4:0] KP_RESET = 5'd13;
  localparam logic [4:0] KI_RESET = 5'd15;
  localparam logic [31:0] RATIO_INIT_RESET = 32'h8000_0000;
  localparam logic [31:0] DEN_FLOOR_RESET = 32'h0000_0001;
  localparam logic [31:0] SHIFT_LIMIT_RESET = 32'h8000_0000;

  // data path
  localparam int WINDOW_WORDS = 4;
  localparam int SHIFT_MAX = (LANES * 17) / 8 + 1;
  localparam int LANE_OFFSET_MAX = (LANES > 1) ? ((LANES - 1) * 17) / 8 + 1 : 0;
  localparam int TAP_SPAN = LANE_OFFSET_MAX + TAPS;
  // Every register stage from the timing accumulator's advance to the output
  // FIFO's write is counted in WINDOW_LATENCY or LANE_LATENCY, because the
  // FIFO's space flag must allow for each beat still on its way.
  localparam int WINDOW_LATENCY = 1;
  localparam int LANE_LATENCY = 9;
  // Beats that can still reach the output FIFO after its space flag was last
  // sampled high: every advance decided in the last WINDOW_LATENCY +
  // LANE_LATENCY + 1 cycles, and the one decided in the cycle that samples it.
  localparam int OUTPUT_IN_FLIGHT = WINDOW_LATENCY + LANE_LATENCY + 2;
  // The FIFO keeps at least this many entries beyond the beats in flight (its
  // space limit), so that the advance does not stall while the FFT takes every
  // beat. The depth is the power of two that keeps it; sct_output fails
  // elaboration where a depth leaves a space limit below 1.
  localparam int OUTPUT_SPACE_MIN = 4;
  localparam int OUTPUT_DEPTH = 1 << $clog2(OUTPUT_IN_FLIGHT + OUTPUT_SPACE_MIN);
  // Keep the advance-to-port latency here although no unit reads it, because
  // the interface figures and the testbench's latency measurement use it.
  /* verilator lint_off UNUSEDPARAM */
  localparam int ADVANCE_TO_PORT_CYCLES = WINDOW_LATENCY + LANE_LATENCY + 2;
  /* verilator lint_on UNUSEDPARAM */

  // control
  // The first credit after a core reset leaves on the fifth edge at which a
  // unit samples its rst low. That edge is the 8th cycle after core_rst_n is
  // sampled high, behind two synchronizer flops and one fan-out register.
  localparam int RESET_CREDIT_DELAY = 5;
  localparam int PRODUCT_BITS = 2 * SUM_BITS + 1;
  localparam int DIVISOR_BITS = 32;
  localparam int OVERRUN_DISTANCE = (1 << WORD_ADDR_BITS) - 1;
  localparam int REPLAY_GUARD_DISTANCE = (1 << WORD_ADDR_BITS) - 2;
  localparam int WINDOW_SETTLE_CYCLES = 4;

endpackage
