// Decision input

module sct_decision_in
  import sct_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // demapper port
  input  logic                 dm_valid,
  input  logic [Y_BITS-1:0]    dm_y_i,
  input  logic [Y_BITS-1:0]    dm_y_q,
  input  logic [TONE_BITS-1:0] dm_tone,
  input  logic [CODE_BITS-1:0] dm_d_i,
  input  logic [CODE_BITS-1:0] dm_d_q,
  input  logic                 dm_last,
  input  logic                 dm_replay,
  input  logic [STREAMS-1:0]   dm_streams,
  output logic                 dm_credit,

  // live decisions to the estimator
  output logic                 decision_valid,
  output logic [Y_BITS-1:0]    decision_y_i,
  output logic [Y_BITS-1:0]    decision_y_q,
  output logic [TONE_BITS-1:0] decision_tone,
  output logic [CODE_BITS-1:0] decision_d_i,
  output logic [CODE_BITS-1:0] decision_d_q,
  output logic                 decision_last,
  output logic [STREAMS-1:0]   decision_streams,
  input  logic                 decision_take,

  // event
  output logic                 decision_dropped
);

  localparam int ENTRY_BITS = 2 * Y_BITS + TONE_BITS + 2 * CODE_BITS + 1 + STREAMS;
  localparam int INDEX_BITS = $clog2(DECISION_DEPTH);

  // Port registers
  logic                 port_valid;
  logic [Y_BITS-1:0]    port_y_i;
  logic [Y_BITS-1:0]    port_y_q;
  logic [TONE_BITS-1:0] port_tone;
  logic [CODE_BITS-1:0] port_d_i;
  logic [CODE_BITS-1:0] port_d_q;
  logic                 port_last;
  logic                 port_replay;
  logic [STREAMS-1:0]   port_streams;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= dm_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_y_i <= dm_y_i;
    port_y_q <= dm_y_q;
    port_tone <= dm_tone;
    port_d_i <= dm_d_i;
    port_d_q <= dm_d_q;
    port_last <= dm_last;
    port_replay <= dm_replay;
    port_streams <= dm_streams;
  end

  // FIFO pointers
  logic [INDEX_BITS:0] write_pointer;
  logic [INDEX_BITS:0] read_pointer;
  logic                full;
  logic                empty;
  logic                write;
  logic                discard;
  logic                pop;

  assign full = (write_pointer ^ read_pointer) == {1'b1, {INDEX_BITS{1'b0}}};
  assign empty = write_pointer == read_pointer;

  // Credit a replayed decision at once instead of storing it, because it
  // never reaches the estimator.
  assign write = port_valid && !port_replay && !full;
  assign discard = port_valid && port_replay && !full;
  assign pop = decision_take && !empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      decision_dropped <= 1'b0;
    end else begin
      write_pointer <= write_pointer + (INDEX_BITS + 1)'(write);
      read_pointer <= read_pointer + (INDEX_BITS + 1)'(pop);
      decision_dropped <= port_valid && full;
    end
  end

  // FIFO storage, one clock gate per entry
  logic [ENTRY_BITS-1:0] port_entry;
  logic [ENTRY_BITS-1:0] entries [DECISION_DEPTH];
  logic [ENTRY_BITS-1:0] head;

  assign port_entry = {port_y_i, port_y_q, port_tone, port_d_i, port_d_q, port_last, port_streams};

  for (genvar i = 0; i < DECISION_DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    sct_clock_gate entry_gate (
      .clk        (clk),
      .enable     ((write && write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(i)) || rst),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= port_entry;
    end

    assign entries[i] = stored;
  end

  // Head of the FIFO
  assign head = entries[read_pointer[INDEX_BITS-1:0]];
  assign decision_valid = !empty;
  assign {decision_y_i, decision_y_q, decision_tone, decision_d_i, decision_d_q, decision_last, decision_streams} = head;

  // Startup credits
  localparam int STARTUP_BITS = $clog2(RESET_CREDIT_DELAY + 1);

  logic [STARTUP_BITS-1:0] startup_count;
  logic                    startup_grant;

  assign startup_grant = startup_count == STARTUP_BITS'(RESET_CREDIT_DELAY - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      startup_count <= '0;
    end else if (startup_count != STARTUP_BITS'(RESET_CREDIT_DELAY)) begin
      startup_count <= startup_count + 1'b1;
    end
  end

  // Return one credit per cycle
  localparam int OWED_BITS = $clog2(DECISION_DEPTH + 3);

  logic [OWED_BITS-1:0] owed;
  logic [OWED_BITS-1:0] owed_total;

  assign owed_total = owed + (startup_grant ? OWED_BITS'(DECISION_DEPTH) : '0) + OWED_BITS'(pop) + OWED_BITS'(discard);

  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= '0;
      dm_credit <= 1'b0;
    end else begin
      owed <= owed_total - OWED_BITS'(owed_total != '0);
      dm_credit <= owed_total != '0;
    end
  end

endmodule
