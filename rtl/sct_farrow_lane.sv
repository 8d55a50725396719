// Farrow interpolator lane

module sct_farrow_lane
  import sct_pkg::*;
  import sct_coeff_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        in_valid,
  input  logic [TAPS*SAMPLE_BITS-1:0] in_taps_i,
  input  logic [TAPS*SAMPLE_BITS-1:0] in_taps_q,
  input  logic [MU_BITS-1:0]          in_mu,
  input  logic                        in_replay,
  input  logic                        in_first,
  output logic                        out_valid,
  output logic [OUT_BITS-1:0]         out_i,
  output logic [OUT_BITS-1:0]         out_q,
  output logic                        out_replay,
  output logic                        out_first
);

  localparam int TAP_PRODUCT_BITS = SAMPLE_BITS + COEFF_BITS;
  localparam int BRANCH_BITS = TAP_PRODUCT_BITS + 3;
  localparam int BRANCH_SHIFT = 8;
  localparam int TERM_BITS = BRANCH_BITS - BRANCH_SHIFT;
  localparam int A2_BITS = TERM_BITS + 1;
  localparam int A1_BITS = TERM_BITS + 2;
  localparam int A0_BITS = TERM_BITS + 3;
  localparam int ROUNDED_BITS = A0_BITS - 1;
  localparam int HALF_BITS = MU_BITS / 2;
  localparam int STEP_BITS = A0_BITS + MU_BITS + 1;
  localparam int COMPONENTS = 2;
  localparam logic signed [OUT_BITS-1:0] OUT_MAX = {1'b0, {(OUT_BITS - 1){1'b1}}};
  localparam logic signed [OUT_BITS-1:0] OUT_MIN = {1'b1, {(OUT_BITS - 1){1'b0}}};

  // Valid and tags
  logic [LANE_LATENCY:1] valid;
  logic [LANE_LATENCY:1] replay;
  logic [LANE_LATENCY:1] first;
  logic                  busy;
  logic                  pipe_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      busy <= 1'b0;
    end else begin
      valid <= {valid[LANE_LATENCY-1:1], in_valid};
      busy <= in_valid | (|valid[LANE_LATENCY-2:1]);
    end
  end

  // Gate the pipeline
  // The input valid joins the registered busy flag, because the first stage
  // must take a beat that follows an idle cycle.
  sct_clock_gate pipe_gate (
    .clk        (clk),
    .enable     (in_valid | busy | rst),
    .test_enable(scan_en),
    .gated_clk  (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    replay <= {replay[LANE_LATENCY-1:1], in_replay};
    first <= {first[LANE_LATENCY-1:1], in_first};
  end

  // Delay mu to the Horner steps
  logic [MU_BITS-1:0] mu [1:6];

  always_ff @(posedge pipe_clk) begin
    mu[1] <= in_mu;
    for (int s = 2; s <= 6; s++) begin
      mu[s] <= mu[s-1];
    end
  end

  // Both components
  logic signed [OUT_BITS-1:0] result [COMPONENTS];

  for (genvar c = 0; c < COMPONENTS; c++) begin : g_component
    logic [TAPS*SAMPLE_BITS-1:0] taps;
    logic signed [TAP_PRODUCT_BITS-1:0] product [BRANCHES][TAPS];
    logic signed [BRANCH_BITS-1:0] branch [BRANCHES];
    logic signed [TERM_BITS-1:0] term [BRANCHES];
    logic signed [TERM_BITS-1:0] term0_delay [3:7];
    logic signed [TERM_BITS-1:0] term1_delay [3:5];
    logic signed [TERM_BITS-1:0] term2_delay;
    logic signed [TERM_BITS+HALF_BITS:0] low3;
    logic signed [TERM_BITS+HALF_BITS:0] high3;
    logic signed [A2_BITS-1:0] a2;
    logic signed [A2_BITS+HALF_BITS:0] low2;
    logic signed [A2_BITS+HALF_BITS:0] high2;
    logic signed [A1_BITS-1:0] a1;
    logic signed [A1_BITS+HALF_BITS:0] low1;
    logic signed [A1_BITS+HALF_BITS:0] high1;
    logic signed [A0_BITS-1:0] a0;
    logic signed [ROUNDED_BITS-2:0] quotient;
    logic round_up;
    logic signed [ROUNDED_BITS-1:0] rounded;

    assign taps = (c == 0) ? in_taps_i : in_taps_q;

    // Stage 1: branch products
    always_ff @(posedge pipe_clk) begin
      for (int k = 0; k < BRANCHES; k++) begin
        for (int i = 0; i < TAPS; i++) begin
          product[k][i] <= COEFF[k][i] * $signed(taps[i*SAMPLE_BITS +: SAMPLE_BITS]);
        end
      end
    end

    // Stage 2: branch sums
    always_comb begin
      for (int k = 0; k < BRANCHES; k++) begin
        branch[k] = '0;
        for (int i = 0; i < TAPS; i++) begin
          branch[k] = branch[k] + BRANCH_BITS'(product[k][i]);
        end
      end
    end

    always_ff @(posedge pipe_clk) begin
      for (int k = 0; k < BRANCHES; k++) begin
        term[k] <= branch[k][BRANCH_BITS-1:BRANCH_SHIFT];
      end
    end

    // Stage 3: a3 times both halves of mu
    always_ff @(posedge pipe_clk) begin
      low3 <= term[3] * $signed({1'b0, mu[2][HALF_BITS-1:0]});
      high3 <= term[3] * $signed({1'b0, mu[2][MU_BITS-1:HALF_BITS]});
      term2_delay <= term[2];
      term1_delay[3] <= term[1];
      term0_delay[3] <= term[0];
    end

    // Stage 4: a2
    always_ff @(posedge pipe_clk) begin
      a2 <= A2_BITS'(((STEP_BITS'(term2_delay) <<< MU_BITS) + (STEP_BITS'(high3) <<< HALF_BITS) + STEP_BITS'(low3)) >>> MU_BITS);
      term1_delay[4] <= term1_delay[3];
      term0_delay[4] <= term0_delay[3];
    end

    // Stage 5: a2 times both halves of mu
    always_ff @(posedge pipe_clk) begin
      low2 <= a2 * $signed({1'b0, mu[4][HALF_BITS-1:0]});
      high2 <= a2 * $signed({1'b0, mu[4][MU_BITS-1:HALF_BITS]});
      term1_delay[5] <= term1_delay[4];
      term0_delay[5] <= term0_delay[4];
    end

    // Stage 6: a1
    always_ff @(posedge pipe_clk) begin
      a1 <= A1_BITS'(((STEP_BITS'(term1_delay[5]) <<< MU_BITS) + (STEP_BITS'(high2) <<< HALF_BITS) + STEP_BITS'(low2)) >>> MU_BITS);
      term0_delay[6] <= term0_delay[5];
    end

    // Stage 7: a1 times both halves of mu
    always_ff @(posedge pipe_clk) begin
      low1 <= a1 * $signed({1'b0, mu[6][HALF_BITS-1:0]});
      high1 <= a1 * $signed({1'b0, mu[6][MU_BITS-1:HALF_BITS]});
      term0_delay[7] <= term0_delay[6];
    end

    // Stage 8: a0
    always_ff @(posedge pipe_clk) begin
      a0 <= A0_BITS'(((STEP_BITS'(term0_delay[7]) <<< MU_BITS) + (STEP_BITS'(high1) <<< HALF_BITS) + STEP_BITS'(low1)) >>> MU_BITS);
    end

    // Stage 9: round half to even, then saturate
    assign quotient = a0[A0_BITS-1:2];
    assign round_up = a0[1] && (a0[0] || quotient[0]);
    assign rounded = ROUNDED_BITS'(quotient) + ROUNDED_BITS'(round_up);

    always_ff @(posedge pipe_clk) begin
      if (rounded > ROUNDED_BITS'(OUT_MAX)) begin
        result[c] <= OUT_MAX;
      end else if (rounded < ROUNDED_BITS'(OUT_MIN)) begin
        result[c] <= OUT_MIN;
      end else begin
        result[c] <= rounded[OUT_BITS-1:0];
      end
    end
  end

  assign out_valid = valid[LANE_LATENCY];
  assign out_i = result[0];
  assign out_q = result[1];
  assign out_replay = replay[LANE_LATENCY];
  assign out_first = first[LANE_LATENCY];

endmodule
