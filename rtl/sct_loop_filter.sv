// Loop filter

module sct_loop_filter
  import sct_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // register values
  input  logic [RATIO_BITS-1:0]         ratio_init,
  input  logic [4:0]                    kp,
  input  logic [4:0]                    ki,
  input  logic                          loop_enable,

  // packet and live symbol starts
  input  logic                          start_valid,
  input  logic                          symbol_start,

  // slope from the estimator
  input  logic                          estimate_valid,
  input  logic signed [QUOTIENT_BITS-1:0] estimate,

  // update, held until the next one
  output logic                          update_applied,
  output logic [RATIO_BITS-1:0]         ratio,
  output logic [RATIO_BITS-1:0]         ratio_int,
  output logic signed [ERROR_BITS-1:0]  error
);

  localparam int SCALED_BITS = ERROR_BITS + 2;
  localparam int STEP_BITS = ERROR_BITS + 1;
  localparam logic signed [16:0] SCALE_NEGATIVE = -17'(SLOPE_SCALE);

  // Clamp to the ratio window
  function automatic logic [RATIO_BITS-1:0] clamp(input logic signed [STEP_BITS-1:0] value);
    if (value < $signed(STEP_BITS'(RATIO_MIN))) begin
      return RATIO_MIN;
    end else if (value > $signed(STEP_BITS'(RATIO_MAX))) begin
      return RATIO_MAX;
    end
    return value[RATIO_BITS-1:0];
  endfunction

  // Shadows taken at each live symbol start
  logic [4:0] kp_shadow;
  logic [4:0] ki_shadow;
  logic       enable_shadow;

  always_ff @(posedge clk) begin
    if (rst) begin
      kp_shadow <= KP_RESET;
      ki_shadow <= KI_RESET;
      enable_shadow <= 1'b0;
    end else if (symbol_start) begin
      kp_shadow <= kp;
      ki_shadow <= ki;
      enable_shadow <= loop_enable;
    end
  end

  // Stage valid flags
  logic scale_valid;
  logic gain_valid;
  logic clk_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_valid <= 1'b0;
      gain_valid <= 1'b0;
      update_applied <= 1'b0;
    end else begin
      scale_valid <= estimate_valid;
      gain_valid <= scale_valid;
      update_applied <= gain_valid && enable_shadow && !start_valid;
    end
  end

  sct_clock_gate gate_stage (
    .clk        (clk),
    .enable     (estimate_valid || scale_valid || gain_valid || start_valid || rst),
    .test_enable(scan_en),
    .gated_clk  (clk_stage)
  );

  // Scale the slope, -Q x 20861
  logic signed [SCALED_BITS-1:0] scaled;

  always_ff @(posedge clk_stage) begin
    if (estimate_valid) begin
      scaled <= SCALED_BITS'(estimate * SCALE_NEGATIVE);
    end
  end

  // Divide by 4 and by the gains in one arithmetic shift each
  logic signed [STEP_BITS-1:0] integral_step;
  logic signed [STEP_BITS-1:0] proportional_step;

  always_ff @(posedge clk_stage) begin
    if (rst) begin
      error <= '0;
    end else if (scale_valid) begin
      error <= ERROR_BITS'(scaled >>> 2);
      integral_step <= STEP_BITS'(scaled >>> (6'(ki_shadow) + 6'd2));
      proportional_step <= STEP_BITS'(scaled >>> (6'(kp_shadow) + 6'd2));
    end
  end

  // Integral and proportional paths
  logic signed [STEP_BITS-1:0] integral_sum;
  logic [RATIO_BITS-1:0]       integral_next;
  logic signed [STEP_BITS-1:0] low_sum;
  logic signed [STEP_BITS-1:0] high_sum;
  logic signed [STEP_BITS-1:0] inside_sum;
  logic signed [STEP_BITS-1:0] proportional_sum;

  // Form the three possible sums of the proportional path in parallel with
  // the first clamp to keep one cycle for both.
  assign integral_sum = $signed(STEP_BITS'(ratio_int)) + integral_step;
  assign integral_next = clamp(integral_sum);
  assign low_sum = $signed(STEP_BITS'(RATIO_MIN)) + proportional_step;
  assign high_sum = $signed(STEP_BITS'(RATIO_MAX)) + proportional_step;
  assign inside_sum = integral_sum + proportional_step;

  always_comb begin
    if (integral_sum < $signed(STEP_BITS'(RATIO_MIN))) begin
      proportional_sum = low_sum;
    end else if (integral_sum > $signed(STEP_BITS'(RATIO_MAX))) begin
      proportional_sum = high_sum;
    end else begin
      proportional_sum = inside_sum;
    end
  end

  // Ratio registers
  logic [RATIO_BITS-1:0] ratio_start;

  assign ratio_start = clamp($signed(STEP_BITS'(ratio_init)));

  always_ff @(posedge clk_stage) begin
    if (rst) begin
      ratio <= RATIO_INIT_RESET;
      ratio_int <= RATIO_INIT_RESET;
    end else if (start_valid) begin
      ratio <= ratio_start;
      ratio_int <= ratio_start;
    end else if (gain_valid && enable_shadow) begin
      ratio <= clamp(proportional_sum);
      ratio_int <= integral_next;
    end
  end

endmodule
