// Output FIFO and FFT port

module sct_output
  import sct_pkg::*;
#(
  // Entries of the FIFO, a power of two; the design takes the package's depth
  parameter int DEPTH = OUTPUT_DEPTH
)
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      beat_valid,
  input  logic [OUT_BITS*LANES-1:0] beat_i,
  input  logic [OUT_BITS*LANES-1:0] beat_q,
  input  logic                      beat_replay,
  input  logic                      beat_first,
  output logic                      space_ok,
  output logic                      fft_valid,
  input  logic                      fft_ready,
  output logic [OUT_BITS*LANES-1:0] fft_i,
  output logic [OUT_BITS*LANES-1:0] fft_q,
  output logic                      fft_replay,
  output logic                      fft_first
);

  localparam int BEAT_BITS = 2 * OUT_BITS * LANES + 2;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Entries left when every beat in flight has arrived (OUTPUT_IN_FLIGHT in
  // sct_pkg counts them). The flag is raised while the FIFO holds at most
  // this many beats.
  localparam int SPACE = DEPTH - OUTPUT_IN_FLIGHT;
  localparam logic [COUNT_BITS-1:0] SPACE_LIMIT = COUNT_BITS'(SPACE);

  // Elaboration checks
  // Below a space limit of 1 the flag never rises, or wraps and lets the FIFO
  // overflow while the FFT holds ready low.
  if (SPACE < 1) begin : g_too_shallow
    $fatal(1, "sct_output: DEPTH %0d leaves a space limit of %0d beats below the %0d in flight; at least 1 is needed",
           DEPTH, SPACE, OUTPUT_IN_FLIGHT);
  end
  if (DEPTH != (1 << INDEX_BITS)) begin : g_not_power_of_two
    $fatal(1, "sct_output: DEPTH %0d is not a power of two, which the wrapping pointers need", DEPTH);
  end

  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS-1:0] count_pushed;
  logic                  pop;
  logic [BEAT_BITS-1:0]  storage [DEPTH];

  assign pop = count != '0 && (!fft_valid || fft_ready);
  assign count_next = count + COUNT_BITS'(beat_valid) - COUNT_BITS'(pop);

  // The space flag counts the beats held after this cycle's write but before
  // its pop. fft_ready must act on the pop and the port registers in its own
  // cycle, or a beat is shown twice; kept off the flag, it reaches only those.
  // A pop in the cycle leaves the flag one beat on the safe side.
  assign count_pushed = count + COUNT_BITS'(beat_valid);

  // Storage, one gate per entry
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    sct_clock_gate entry_gate (
      .clk        (clk),
      .enable     ((beat_valid && write_index == INDEX_BITS'(e)) | rst),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    logic [BEAT_BITS-1:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= {beat_replay, beat_first, beat_q, beat_i};
    end

    assign storage[e] = entry;
  end

  // Pointers, count and space
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      space_ok <= 1'b0;
    end else begin
      if (beat_valid) begin
        write_index <= write_index + 1'b1;
      end

      if (pop) begin
        read_index <= read_index + 1'b1;
      end

      count <= count_next;
      space_ok <= count_pushed <= SPACE_LIMIT;
    end
  end

  // FFT port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      fft_valid <= 1'b0;
      fft_replay <= 1'b0;
      fft_first <= 1'b0;
    end else if (pop) begin
      fft_valid <= 1'b1;
      {fft_replay, fft_first} <= storage[read_index][BEAT_BITS-1 -: 2];
    end else if (fft_ready) begin
      fft_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      {fft_q, fft_i} <= storage[read_index][BEAT_BITS-3:0];
    end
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

  // Check the in-flight bound
  no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !$past(started) || !beat_valid || count != COUNT_BITS'(DEPTH) || pop);

endmodule
