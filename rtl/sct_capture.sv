// ADC capture and word packer

module sct_capture
  import sct_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   adc_valid,
  input  logic                   adc_start,
  input  logic [SAMPLE_BITS-1:0] adc_i,
  input  logic [SAMPLE_BITS-1:0] adc_q,
  output logic                   wr_valid,
  output logic [WORD_BITS-1:0]   wr_data,
  output logic                   wr_first
);

  localparam int SLOT_BITS = 2 * SAMPLE_BITS;
  localparam int FILL_BITS = $clog2(WORD_SAMPLES);

  logic                 port_valid;
  logic                 port_start;
  logic [SLOT_BITS-1:0] port_sample;

  // Register the ADC port
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_start <= 1'b0;
    end else begin
      port_valid <= adc_valid;
      port_start <= adc_start;
    end
  end

  always_ff @(posedge clk) begin
    port_sample <= {adc_i, adc_q};
  end

  // Packer state
  logic                 packer_clk;
  logic                 word_clk;
  logic [FILL_BITS-1:0] fill;
  logic [SLOT_BITS-1:0] partial [WORD_SAMPLES-1];
  logic                 partial_first;
  logic                 opening;
  logic                 closing;
  logic                 word_done;

  assign opening = port_start || fill == '0;
  assign closing = port_start ? fill != '0 : fill == FILL_BITS'(WORD_SAMPLES - 1);
  assign word_done = port_valid && closing;

  sct_clock_gate packer_gate (
    .clk        (clk),
    .enable     (port_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (packer_clk)
  );

  sct_clock_gate word_gate (
    .clk        (clk),
    .enable     (word_done | rst),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  // Count samples in the partial word
  always_ff @(posedge packer_clk) begin
    if (rst) begin
      fill <= '0;
      partial_first <= 1'b0;
    end else begin
      if (port_start) begin
        fill <= FILL_BITS'(1);
      end else if (closing) begin
        fill <= '0;
      end else begin
        fill <= fill + 1'b1;
      end

      if (port_start) begin
        partial_first <= 1'b1;
      end else if (closing) begin
        partial_first <= 1'b0;
      end
    end
  end

  // Fill slots in order
  // A word that opens clears its other slots, so a word closed early by a
  // start strobe carries zeros in the slots it never reached.
  for (genvar k = 0; k < WORD_SAMPLES - 1; k++) begin : g_slot
    always_ff @(posedge packer_clk) begin
      if (opening) begin
        partial[k] <= (k == 0) ? port_sample : '0;
      end else if (fill == FILL_BITS'(k)) begin
        partial[k] <= port_sample;
      end
    end
  end

  // Close a word
  logic [WORD_BITS-1:0] closed_word;

  always_comb begin
    closed_word[WORD_BITS-1 -: SLOT_BITS] = port_start ? '0 : port_sample;
    for (int k = 0; k < WORD_SAMPLES - 1; k++) begin
      closed_word[k*SLOT_BITS +: SLOT_BITS] = partial[k];
    end
  end

  always_ff @(posedge word_clk) begin
    if (rst) begin
      wr_first <= 1'b0;
    end else begin
      wr_first <= partial_first;
    end
  end

  always_ff @(posedge word_clk) begin
    wr_data <= closed_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= word_done;
    end
  end

endmodule
