// Four-state check after reset

`timescale 1ns / 1ps

module sct_fourstate_tb;

  import sct_pkg::*;

  localparam real CORE_HALF_NS = 0.357;
  localparam real CFG_HALF_NS = 2.5;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int WATCH_CYCLES = 6000;
  localparam int BEAT_TIMEOUT_CYCLES = 4000;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic adc0_valid = 1'b0;
  logic adc0_start = 1'b0;
  logic [11:0] adc0_i = '0;
  logic [11:0] adc0_q = '0;
  logic adc1_valid = 1'b0;
  logic adc1_start = 1'b0;
  logic [11:0] adc1_i = '0;
  logic [11:0] adc1_q = '0;

  logic fft0_valid;
  logic fft0_ready = 1'b1;
  logic [16*LANES-1:0] fft0_i;
  logic [16*LANES-1:0] fft0_q;
  logic fft0_replay;
  logic fft0_first;
  logic fft1_valid;
  logic fft1_ready = 1'b1;
  logic [16*LANES-1:0] fft1_i;
  logic [16*LANES-1:0] fft1_q;
  logic fft1_replay;
  logic fft1_first;

  logic dm0_valid = 1'b0;
  logic [15:0] dm0_y_i = '0;
  logic [15:0] dm0_y_q = '0;
  logic [11:0] dm0_tone = '0;
  logic [5:0] dm0_d_i = '0;
  logic [5:0] dm0_d_q = '0;
  logic dm0_last = 1'b0;
  logic dm0_replay = 1'b0;
  logic [1:0] dm0_streams = '0;
  logic dm0_credit;
  logic dm1_valid = 1'b0;
  logic [15:0] dm1_y_i = '0;
  logic [15:0] dm1_y_q = '0;
  logic [11:0] dm1_tone = '0;
  logic [5:0] dm1_d_i = '0;
  logic [5:0] dm1_d_q = '0;
  logic dm1_last = 1'b0;
  logic dm1_replay = 1'b0;
  logic [1:0] dm1_streams = '0;
  logic dm1_credit;

  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic released = 1'b0;
  logic core_watch = 1'b0;
  logic cfg_watch = 1'b0;
  logic [1:0] first_beat_seen = '0;
  int unsigned errors = 0;
  int unsigned cycle = 0;

  sct dut (.*);

  // Clocks
  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(CFG_HALF_NS) cfg_clk = ~cfg_clk;

  // Count core cycles after release
  always @(posedge core_clk) begin
    if (released) begin
      cycle <= cycle + 1;
    end
  end

  // Check core-domain controls on the falling edge
  // scan_out is left out. In function mode it shows the last flop of each chain, which can be a
  // datapath register without reset.
  always @(negedge core_clk) begin
    if (core_watch) begin
      if ($isunknown({fft0_valid, fft0_first, fft0_replay, fft1_valid, fft1_first, fft1_replay})) begin
        report("FFT port control", cycle);
      end
      if ($isunknown({dm0_credit, dm1_credit})) begin
        report("decision credit", cycle);
      end
    end
    if (released) begin
      if (fft0_valid === 1'b1 && !first_beat_seen[0]) begin
        first_beat_seen[0] <= 1'b1;
        $display("fourstate: first beat on chain 0 at cycle %0d", cycle);
        if ($isunknown({fft0_i, fft0_q})) begin
          report("first beat data of chain 0", cycle);
        end
      end
      if (fft1_valid === 1'b1 && !first_beat_seen[1]) begin
        first_beat_seen[1] <= 1'b1;
        $display("fourstate: first beat on chain 1 at cycle %0d", cycle);
        if ($isunknown({fft1_i, fft1_q})) begin
          report("first beat data of chain 1", cycle);
        end
      end
    end
  end

  // Check the register port on its own clock
  always @(negedge cfg_clk) begin
    if (cfg_watch && $isunknown(cfg_ack)) begin
      report("cfg_ack", cycle);
    end
  end

  // Report an unknown output, first few in full
  function automatic void report(string what, int unsigned at);
    errors++;
    if (errors <= 10) begin
      $error("fourstate: %s unknown at cycle %0d", what, at);
    end
  endfunction

  // Drive both ADC streams at 0.457 samples per cycle
  // Sample 0 carries the packet start; both chains see the same pattern.
  task automatic drive_adc();
    int unsigned phase = 0;
    bit started = 1'b0;
    forever begin
      @(posedge core_clk);
      #0.1;
      phase += 457;
      if (phase >= 1000) begin
        phase -= 1000;
        adc0_valid = 1'b1;
        adc1_valid = 1'b1;
        adc0_start = !started;
        adc1_start = !started;
        started = 1'b1;
        adc0_i = 12'($urandom);
        adc0_q = 12'($urandom);
        adc1_i = 12'($urandom);
        adc1_q = 12'($urandom);
      end else begin
        adc0_valid = 1'b0;
        adc1_valid = 1'b0;
        adc0_start = 1'b0;
        adc1_start = 1'b0;
      end
    end
  endtask

  initial begin
    $display("fourstate: resets asserted");

    // Hold each reset for its minimum length and watch its domain from the next edge
    // Release on a falling edge, so that no rising edge meets the release.
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        @(posedge core_clk);
        core_watch = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        @(posedge cfg_clk);
        cfg_watch = 1'b1;
      end
    join
    @(posedge core_clk);
    released = 1'b1;
    $display("fourstate: resets released, watching outputs");

    // Start a packet and wait for the first beats
    fork
      drive_adc();
    join_none
    while (first_beat_seen != 2'b11 && cycle < BEAT_TIMEOUT_CYCLES) @(posedge core_clk);
    if (first_beat_seen != 2'b11) begin
      errors++;
      $error("fourstate: no first beat within %0d cycles (chains seen %b)", BEAT_TIMEOUT_CYCLES, first_beat_seen);
    end

    // Keep watching for the rest of the window
    while (cycle < WATCH_CYCLES) @(posedge core_clk);
    if (errors == 0) begin
      $display("fourstate: %0d cycles without an unknown control output", WATCH_CYCLES);
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
