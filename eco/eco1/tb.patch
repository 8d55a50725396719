--- a/tb/sct_tb.sv
+++ b/tb/sct_tb.sv
@@ -15,6 +15,10 @@
   localparam int ERROR_LIMIT = 12;
   localparam int ACCESS_TIMEOUT = 400;
   localparam int VECTOR_SLOTS = 1024;
+  localparam int COUNT_LIMIT = 65535;
+  localparam int SATURATION_DROPS = COUNT_LIMIT + 100;
+  localparam logic [7:0] METAL_REVISION = 8'h01;
+  localparam logic [31:0] ID_EXPECTED = {ID_VALUE[31:16], METAL_REVISION, ID_VALUE[7:0]};
   localparam real TWO_PI = 6.283185307179586;
   localparam real TIMING_UNIT = 1073741824.0;
   localparam logic [7:0] register_order [4] = '{REG_THRESHOLD, REG_RATIO_INIT, REG_DEN_FLOOR, REG_SHIFT_LIMIT};
@@ -271,6 +275,10 @@
   int expected_overtaken = 0;
   int expected_decision_drops = 0;
 
+  // Counter reads added up since the last reset or CLEAR, low and high half of each register
+  int counter_sum [3][2] = '{default: '{default: 0}};
+  int run_sum [3][2] = '{default: '{default: 0}};
+
   // Demapper
   decision_t decision_queue [STREAMS][$];
   decision_t staged [STREAMS][$];
@@ -283,6 +291,7 @@
   sums_t batch_sums;
   close_t sealed [$];
   bit force_one [STREAMS];
+  int drops_pending [STREAMS] = '{default: 0};
   bit decisions_in_reset = 1'b0;
   real true_ratio = 2.0;
   real true_origin = 2.0;
@@ -843,6 +852,22 @@
         end
       end
 
+      // Send a decision into a full FIFO, where it is dropped
+      if (!core_in_reset && drops_pending[s] > 0) begin
+        drops_pending[s]--;
+        expected_decision_drops++;
+        dm_valid[s] <= 1'b1;
+        dm_y_i[s] <= Y_BITS'(random_word());
+        dm_y_q[s] <= Y_BITS'(random_word());
+        dm_tone[s] <= TONE_BITS'(random_word());
+        dm_d_i[s] <= CODE_BITS'(random_word());
+        dm_d_q[s] <= CODE_BITS'(random_word());
+        dm_last[s] <= 1'b0;
+        dm_replay[s] <= 1'b0;
+        dm_streams[s] <= 2'b11;
+        continue;
+      end
+
       // Send the next decision
       if (!core_in_reset && since >= CREDIT_FIRST_CYCLE + DECISION_DEPTH && !decision_hold[s]
           && decision_queue[s].size() > 0 && (credits[s] > 0 || force_one[s])) begin
@@ -1021,6 +1046,23 @@
     register_access(1'b0, address, '0, value, acknowledged);
   endtask
 
+  function automatic bit counter_register(logic [7:0] address);
+    return address inside {REG_UPDATE_COUNT, REG_REPLAY_COUNT, REG_EVENT_COUNT};
+  endfunction
+
+  // Read a counter register and return its counts since the last reset or CLEAR.
+  // With CONTROL bit 4 set every read clears the register's counters, so the reads are added up.
+  task automatic read_counter(input logic [7:0] address, output logic [31:0] total, output logic [31:0] value);
+    int index;
+    read_register(address, value);
+    index = int'(address - REG_UPDATE_COUNT);
+    total = {16'(counter_sum[index][1] + int'(value[31:16])), 16'(counter_sum[index][0] + int'(value[15:0]))};
+    if (control_programmed[4]) begin
+      counter_sum[index][0] += int'(value[15:0]);
+      counter_sum[index][1] += int'(value[31:16]);
+    end
+  endtask
+
   task automatic write_register(input logic [7:0] address, input logic [31:0] value);
     logic [31:0] unused;
     bit acknowledged;
@@ -1030,6 +1072,14 @@
 
   task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string name);
     logic [31:0] value;
+    logic [31:0] raw;
+    if (counter_register(address)) begin
+      read_counter(address, value, raw);
+      if (value !== expected) begin
+        fail($sformatf("%s (0x%02x) reads add up to 0x%08x, expected 0x%08x", name, address, value, expected));
+      end
+      return;
+    end
     read_register(address, value);
     if (value !== expected) begin
       fail($sformatf("%s (0x%02x) reads 0x%08x, expected 0x%08x", name, address, value, expected));
@@ -1043,7 +1093,7 @@
     traffic = 1'b1;
     case (address)
       REG_CONTROL: begin
-        control_programmed = value & 32'hF;
+        control_programmed = value & 32'h1F;
         traffic_programmed.loop_enable = value[2];
         traffic_programmed.replay_enable = value[3];
       end
@@ -1088,6 +1138,12 @@
   endfunction
 
   function automatic void reset_expected_counts();
+    for (int k = 0; k < 3; k++) begin
+      for (int h = 0; h < 2; h++) begin
+        run_sum[k][h] += counter_sum[k][h];
+        counter_sum[k][h] = 0;
+      end
+    end
     expected_updates = 0;
     expected_skips = 0;
     expected_started = 0;
@@ -1551,8 +1607,9 @@
   // Update whose packet was replaced before it could be followed
   task automatic apply_foreign_update();
     logic [31:0] value;
+    logic [31:0] raw;
     replay_t replay;
-    read_register(REG_REPLAY_COUNT, value);
+    read_counter(REG_REPLAY_COUNT, value, raw);
     if (value[15:0] == 16'(expected_started + 1)) begin
       expected_started++;
       note("the update of the previous packet started a replay, which the packet start ended");
@@ -1579,6 +1636,7 @@
     longint first_word;
     longint words_now;
     logic [31:0] value;
+    logic [31:0] raw;
     bit expect_start;
     bit expect_drop;
     bit unsure;
@@ -1617,7 +1675,7 @@
     end
 
     // Compare with the replay counters
-    read_register(REG_REPLAY_COUNT, value);
+    read_counter(REG_REPLAY_COUNT, value, raw);
     if (unsure) begin
       expect_start = (value[15:0] == 16'(expected_started + 1));
       expect_drop = !expect_start;
@@ -2106,7 +2164,7 @@
 
   // Register map after reset
   task automatic check_reset_values();
-    expect_register(REG_ID, ID_VALUE, "ID");
+    expect_register(REG_ID, ID_EXPECTED, "ID");
     expect_register(REG_CONTROL, 32'(CONTROL_RESET), "CONTROL");
     expect_register(REG_SYMBOL_LENGTH, 32'(SYMBOL_LENGTH_RESET), "SYMBOL_LENGTH");
     expect_register(REG_MIDDLE, 32'(MIDDLE_RESET), "MIDDLE");
@@ -2866,7 +2924,7 @@
     cfg_rst_n <= 1'b0;
     wait_cfg_cycles(CFG_RESET_CYCLES);
     cfg_rst_n <= 1'b1;
-    expect_register(REG_ID, ID_VALUE, "ID right after a register port reset");
+    expect_register(REG_ID, ID_EXPECTED, "ID right after a register port reset");
 
     // Traffic after all of it
     short_symbols(320, 192);
@@ -2981,7 +3039,7 @@
       core_rst_n <= 1'b1;
     end
     adc_trust_cycle = cycle + 20;
-    expect_register(REG_ID, ID_VALUE, "ID right after both resets");
+    expect_register(REG_ID, ID_EXPECTED, "ID right after both resets");
     check_reset_values();
   endtask
 
@@ -2989,7 +3047,7 @@
   task automatic check_register_map();
     logic [31:0] value;
     write_register(REG_CONTROL, 32'hFFFF_FFFF);
-    expect_register(REG_CONTROL, 32'hF, "CONTROL after writing ones");
+    expect_register(REG_CONTROL, 32'h1F, "CONTROL after writing ones");
     write_register(REG_SYMBOL_LENGTH, 32'hFFFF_FFFF);
     expect_register(REG_SYMBOL_LENGTH, 32'h1FFF, "SYMBOL_LENGTH after writing ones");
     write_register(REG_MIDDLE, 32'hFFFF_FFFF);
@@ -3008,7 +3066,7 @@
     expect_register(8'h12, 32'h0, "unmapped address 0x12");
     expect_register(8'h80, 32'h0, "unmapped address 0x80");
     expect_register(8'hFF, 32'h0, "unmapped address 0xFF");
-    expect_register(REG_ID, ID_VALUE, "ID after a write");
+    expect_register(REG_ID, ID_EXPECTED, "ID after a write");
     expect_register(REG_RATIO, 32'h8000_0000, "RATIO after a write");
     expect_register(REG_UPDATE_COUNT, 32'h0, "UPDATE_COUNT after a write");
     write_register(REG_CONTROL, 32'(CONTROL_RESET));
@@ -3021,6 +3079,397 @@
     write_register(REG_SHIFT_LIMIT, SHIFT_LIMIT_RESET);
   endtask
 
+  // Counter reads at random times, on the registers named in reader_targets
+  bit reader_enable = 1'b0;
+  bit reader_busy = 1'b0;
+  bit [2:0] reader_targets = 3'b111;
+  int reader_reads = 0;
+
+  initial begin : counter_reader
+    logic [31:0] total;
+    logic [31:0] value;
+    int pick;
+    forever begin
+      @(posedge cfg_clk);
+      if (!reader_enable || reader_targets == 3'b000) begin
+        continue;
+      end
+      reader_busy = 1'b1;
+      wait_cfg_cycles(random_range(0, 40));
+      do begin
+        pick = random_range(0, 2);
+      end while (!reader_targets[pick]);
+      if (reader_enable) begin
+        read_counter(REG_UPDATE_COUNT + 8'(pick), total, value);
+        reader_reads++;
+      end
+      reader_busy = 1'b0;
+    end
+  end
+
+  task automatic pause_reader();
+    reader_enable = 1'b0;
+    while (reader_busy) begin
+      @(posedge cfg_clk);
+    end
+  endtask
+
+  function automatic string counter_name(int index, int half);
+    case (index * 2 + half)
+      0: return "updates";
+      1: return "skipped symbols";
+      2: return "replays started";
+      3: return "replay requests dropped";
+      4: return "replays overtaken";
+      default: return "decisions dropped";
+    endcase
+  endfunction
+
+  // Queue a symbol whose decisions all carry one tone, so that the floor skips it
+  function automatic void queue_flat_symbol(bit [1:0] mask, int count0, int count1);
+    int counts [STREAMS];
+    int tone;
+    decision_t decision;
+    sums_t sums;
+    close_t result;
+    counts = '{count0, count1};
+    tone = random_range(-2040, 2040);
+    clear_sums(sums);
+    batch_number++;
+    for (int st = 0; st < STREAMS; st++) begin
+      for (int k = 0; mask[st] && k < counts[st]; k++) begin
+        decision = '0;
+        decision.tone = tone;
+        decision.code_i = random_range(0, 63);
+        decision.code_q = random_range(0, 63);
+        decision.y_i = 256 * (2 * decision.code_i - 63) + random_range(-300, 300);
+        decision.y_q = 256 * (2 * decision.code_q - 63) + random_range(-300, 300);
+        decision.last = (k == counts[st] - 1);
+        decision.streams = mask;
+        decision.batch = batch_number;
+        if (control_programmed[st]) begin
+          accumulate(sums, decision.tone, decision.y_i, decision.y_q, decision.code_i, decision.code_q);
+        end
+        decision_queue[st].push_back(decision);
+      end
+    end
+    result = close_symbol(sums, longint'(den_floor_programmed));
+    if (!result.skip) begin
+      fail("bench: a symbol on one tone is not skipped by the floor");
+    end
+  endfunction
+
+  task automatic wait_decisions_sent(longint limit);
+    longint waited;
+    waited = 0;
+    while (decision_queue[0].size() > 0 || decision_queue[1].size() > 0) begin
+      @(posedge core_clk);
+      waited++;
+      if (waited > limit) begin
+        fail($sformatf("decisions not sent in %0d cycles", limit));
+        finish_run();
+      end
+    end
+    wait_cycles(READBACK_DELAY);
+  endtask
+
+  // Hold stream 1 and fill stream 0's FIFO behind a symbol that waits for stream 1
+  task automatic fill_decision_fifo();
+    longint waited;
+    decision_hold[1] = 1'b1;
+    queue_flat_symbol(2'b11, 1, 1);
+    queue_flat_symbol(2'b11, DECISION_DEPTH, 1);
+    waited = 0;
+    while (decision_queue[0].size() > 0 || credits[0] > 0) begin
+      @(posedge core_clk);
+      waited++;
+      if (waited > 2000) begin
+        fail("bench: stream 0's FIFO did not fill behind the held stream 1");
+        finish_run();
+      end
+    end
+    wait_cycles(20);
+    if (credits[0] != 0) begin
+      fail("bench: stream 0 regained a credit with its FIFO full");
+    end
+  endtask
+
+  // Release stream 1, which closes both held symbols
+  task automatic release_decision_fifo();
+    decision_hold[1] = 1'b0;
+    wait_decisions_sent(2000);
+    expected_skips += 2;
+  endtask
+
+  task automatic drop_decisions(int count);
+    drops_pending[0] = count;
+    while (drops_pending[0] > 0) begin
+      @(posedge core_clk);
+    end
+    wait_cycles(20);
+  endtask
+
+  // Read every counter register and compare the sums of the reads with the events caused at the ports
+  task automatic check_read_totals(string where);
+    logic [31:0] total;
+    logic [31:0] value;
+    int expected [3][2];
+    for (int k = 0; k < 3; k++) begin
+      read_counter(REG_UPDATE_COUNT + 8'(k), total, value);
+    end
+    expected = '{'{expected_updates, expected_skips}, '{expected_started, expected_dropped},
+                 '{expected_overtaken, expected_decision_drops}};
+    for (int k = 0; k < 3; k++) begin
+      for (int h = 0; h < 2; h++) begin
+        if (counter_sum[k][h] != expected[k][h]) begin
+          fail($sformatf("%s: reads add up to %0d %s, the ports saw %0d", where, counter_sum[k][h],
+                         counter_name(k, h), expected[k][h]));
+        end
+      end
+    end
+    note($sformatf("%s: reads add up to %0d updates, %0d skipped, %0d replays started, %0d requests dropped, %0d overtaken, %0d decisions dropped",
+                   where, counter_sum[0][0], counter_sum[0][1], counter_sum[1][0], counter_sum[1][1], counter_sum[2][0],
+                   counter_sum[2][1]));
+  endtask
+
+  // A read right after a clearing read finds nothing, with the traffic quiet
+  task automatic expect_counters_cleared(string where);
+    logic [31:0] total;
+    logic [31:0] value;
+    for (int k = 0; k < 3; k++) begin
+      read_counter(REG_UPDATE_COUNT + 8'(k), total, value);
+      if (value !== 32'h0) begin
+        fail($sformatf("%s: counter register 0x%02x reads 0x%08x, expected 0", where, REG_UPDATE_COUNT + 8'(k), value));
+      end
+    end
+  endtask
+
+  // Saturate the drop counter between two reads.
+  // The drops stop before the read, so that it returns exactly 0xFFFF and the excess is known.
+  task automatic saturate_drop_counter();
+    logic [31:0] total;
+    logic [31:0] value;
+    int unread;
+    fill_decision_fifo();
+    drop_decisions(SATURATION_DROPS);
+    unread = expected_decision_drops - counter_sum[2][1];
+    read_counter(REG_EVENT_COUNT, total, value);
+    if (value[31:16] !== 16'hFFFF) begin
+      fail($sformatf("EVENT_COUNT reads 0x%08x after %0d dropped decisions since its last read, expected 0xFFFF in bits 31:16",
+                     value, unread));
+    end
+    expected_decision_drops -= unread - COUNT_LIMIT;
+    note($sformatf("EVENT_COUNT saturated at %0d dropped decisions since its last read, %0d beyond it lost", unread,
+                   unread - COUNT_LIMIT));
+    release_decision_fifo();
+  endtask
+
+  // Counters that clear on read, added up against the events caused at the ports
+  task automatic test_read_clear();
+    logic [31:0] total;
+    logic [31:0] value;
+    int burst;
+    int reads;
+    int nonzero;
+    bit stall_done;
+    int s;
+    watchdog_limit = 160000;
+    power_on();
+    check_reset_values();
+
+    // Mode bit written and read back
+    write_register(REG_CONTROL, 32'h1F);
+    expect_register(REG_CONTROL, 32'h1F, "CONTROL with bit 4 written");
+    write_register(REG_CONTROL, 32'hF);
+    expect_register(REG_CONTROL, 32'hF, "CONTROL with bit 4 cleared");
+    short_symbols(320, 192);
+    adc_enable = 1'b1;
+    start_packet(50);
+
+    // Bit 4 at 0: reads leave the counters as they are
+    for (int k = 0; k < 4; k++) begin
+      queue_flat_symbol(2'b01, random_range(1, 4), 0);
+    end
+    wait_decisions_sent(4000);
+    expected_skips += 4;
+    fill_decision_fifo();
+    drop_decisions(3);
+    release_decision_fifo();
+    check_counters();
+    check_counters();
+
+    // Bit 4 takes effect at once
+    write_register(REG_CONTROL, 32'h1F);
+    check_counters();
+    expect_counters_cleared("second read");
+
+    // Traffic with reads at random times
+    reader_enable = 1'b1;
+    for (int k = 0; k < 6; k++) begin
+      s = symbols.size() - 1;
+      wait_symbol_end(s, 40000);
+      wait_cycles(random_range(0, 200));
+      case (k)
+        0: decide_symbol(s, 24, 2'b11, 0, 0.02, 1'b1);
+        1: decide_symbol(s, 32, 2'b11, 0, 0.4, 1'b1);
+        2: decide_symbol(s, 12, 2'b11, 1, 0.1, 1'b1);
+        3: credit_limit_case(s, -0.3, 0);
+        4: begin
+          // Keep the port free around the write, so that no queued read moves it past its symbol start
+          pause_reader();
+          write_traffic_register(REG_SHIFT_LIMIT, 32'h0800_0000);
+          reader_enable = 1'b1;
+          s = symbols.size() - 1;
+          wait_symbol_end(s, 20000);
+          decide_symbol(s, 32, 2'b11, 0, 0.4, 1'b1);
+          if (expected_dropped == 0) begin
+            fail("no replay request was dropped at the shift limit");
+          end
+          pause_reader();
+          write_traffic_register(REG_SHIFT_LIMIT, SHIFT_LIMIT_RESET);
+          reader_enable = 1'b1;
+        end
+        default: decide_symbol(s, 32, 2'b11, 0, -0.35, 1'b1);
+      endcase
+      if (replays[0].size() > 0) begin
+        wait_replays_done(20000);
+        return_replay_decisions(s, random_range(4, 12));
+      end
+    end
+    wait_replays_done(20000);
+
+    // Reads back to back while skips and drops come close together, so that reads meet events
+    burst = 400;
+    for (int k = 0; k < burst; k++) begin
+      queue_flat_symbol(2'b01, 1, 0);
+    end
+    reads = 0;
+    nonzero = 0;
+    while (decision_queue[0].size() > 0 || credits[0] < DECISION_DEPTH) begin
+      read_counter(REG_UPDATE_COUNT, total, value);
+      reads++;
+      nonzero += (value != 32'h0);
+    end
+    wait_decisions_sent(2000);
+    expected_skips += burst;
+    note($sformatf("%0d reads back to back during %0d skipped symbols, %0d of them nonzero", reads, burst, nonzero));
+    burst = 1500;
+    fill_decision_fifo();
+    drops_pending[0] = burst;
+    reads = 0;
+    nonzero = 0;
+    while (drops_pending[0] > 0) begin
+      read_counter(REG_EVENT_COUNT, total, value);
+      reads++;
+      nonzero += (value != 32'h0);
+    end
+    wait_cycles(20);
+    release_decision_fifo();
+    note($sformatf("%0d reads back to back during %0d dropped decisions, %0d of them nonzero", reads, burst, nonzero));
+    check_read_totals("after the traffic");
+
+    // CLEAR with the traffic quiet around it, so that it clears exactly the events not read yet
+    pause_reader();
+    fill_decision_fifo();
+    drop_decisions(40);
+    release_decision_fifo();
+    write_register(REG_CLEAR, 32'h1);
+    note($sformatf("CLEAR with %0d skipped symbols and %0d dropped decisions not read", expected_skips - counter_sum[0][1],
+                   expected_decision_drops - counter_sum[2][1]));
+    reset_expected_counts();
+    check_counters();
+
+    // Core reset with counts not read and a read waiting on it
+    for (int k = 0; k < 3; k++) begin
+      queue_flat_symbol(2'b01, 1, 0);
+    end
+    wait_decisions_sent(2000);
+    expected_skips += 3;
+    note($sformatf("core reset with %0d skipped symbols not read", expected_skips - counter_sum[0][1]));
+    fork
+      begin
+        wait_cycles(3);
+        core_reset_alone(CORE_RESET_CYCLES);
+      end
+    join_none
+    wait_cycles(8);
+    read_counter(REG_UPDATE_COUNT, total, value);
+    if (value !== 32'h0) begin
+      fail($sformatf("UPDATE_COUNT read across a core reset gives 0x%08x, expected 0", value));
+    end
+    if (cfg_ack_cycle < core_release_cycle) begin
+      fail("a read was acknowledged while the core was in reset");
+    end
+    wait_cycles(100);
+    check_reset_values();
+
+    // Traffic again, with read-to-clear set after the reset
+    short_symbols(320, 192);
+    start_packet(40);
+    write_register(REG_CONTROL, 32'h1F);
+    reader_targets = 3'b011;
+    reader_enable = 1'b1;
+    wait_symbol_end(0, 20000);
+    decide_symbol(0, 24, 2'b11, 0, -0.05, 1'b1);
+    wait_replays_done(20000);
+
+    // Ready low inside a replay while stream 0 saturates the drop counter, which is not read meanwhile
+    s = symbol_of(live_checked[0]);
+    wait_symbol_end(s, 40000);
+    overtake_expected = 1'b1;
+    update_index_optional = 1'b1;
+    update_index_timeout = SATURATION_DROPS + 1500;
+    stall_done = 1'b0;
+    fork
+      begin
+        while (!(fft_valid[0] === 1'b1 && fft_replay[0] === 1'b1)) begin
+          @(posedge core_clk);
+        end
+        wait_cycles(6);
+        note("ready low inside a replay while stream 0 drops decisions");
+        ready_low = '{1'b1, 1'b1};
+        saturate_drop_counter();
+        ready_low = '{1'b0, 1'b0};
+        stall_done = 1'b1;
+      end
+    join_none
+    decide_symbol(s, 32, 2'b11, 0, 0.4, 1'b1);
+    while (!stall_done) begin
+      @(posedge core_clk);
+    end
+    drain_output(400);
+    settle_truncated_replays();
+    update_index_optional = 1'b0;
+    update_index_timeout = 40000;
+    overtake_expected = 1'b0;
+    read_register(REG_STATUS, value);
+    if (value[1:0] !== 2'b01) begin
+      fail($sformatf("STATUS 0x%08x after live traffic was lapped, expected bit 0 set and bit 1 clear", value));
+    end
+    write_register(REG_STATUS, 32'h1);
+
+    // Traffic after the overrun, with every counter read again
+    reader_targets = 3'b111;
+    start_packet(0);
+    wait_symbol_end(0, 20000);
+    decide_symbol(0, 32, 2'b11, 0, -0.4, 1'b1);
+    wait_replays_done(20000);
+    wait_symbol_end(1, 20000);
+    pause_reader();
+    wait_cycles(200);
+    check_read_totals("at the end");
+
+    // Add up every read of the run
+    for (int k = 0; k < 3; k++) begin
+      for (int h = 0; h < 2; h++) begin
+        run_sum[k][h] += counter_sum[k][h];
+      end
+    end
+    note($sformatf("%0d reads at random times; over the run the reads add up to %0d updates, %0d skipped, %0d replays started, %0d requests dropped, %0d overtaken, %0d decisions dropped",
+                   reader_reads, run_sum[0][0], run_sum[0][1], run_sum[1][0], run_sum[1][1], run_sum[2][0],
+                   run_sum[2][1]));
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
@@ -3031,6 +3480,7 @@
       "framing": test_framing();
       "reset": test_reset();
       "closes": test_closes();
+      "read_clear": test_read_clear();
       default: begin
         fail($sformatf("unknown test %s", test_name));
       end
--- a/tb/sct_reset_tb.sv
+++ b/tb/sct_reset_tb.sv
@@ -10,6 +10,7 @@
   localparam int REGISTER_COUNT = 18;
   localparam int CORE_RESET_CYCLES = 16;
   localparam int CFG_RESET_CYCLES = 4;
+  localparam logic [7:0] METAL_REVISION = 8'h01;
 
   // Outputs may still move for a few edges after a reset is first sampled low, while the
   // assertion passes the synchronizer and the registered fan-out. They are judged after that.
@@ -223,7 +224,7 @@
 
   function automatic logic [31:0] register_mask(logic [7:0] address);
     case (address)
-      REG_CONTROL: return 32'h0000_000F;
+      REG_CONTROL: return 32'h0000_001F;
       REG_SYMBOL_LENGTH, REG_MIDDLE: return 32'h0000_1FFF;
       REG_THRESHOLD, REG_RATIO_INIT, REG_DEN_FLOOR, REG_SHIFT_LIMIT: return 32'hFFFF_FFFF;
       REG_GAINS: return 32'h0000_1F1F;
@@ -237,7 +238,7 @@
 
   function automatic logic [31:0] register_reset(logic [7:0] address);
     case (address)
-      REG_ID: return ID_VALUE;
+      REG_ID: return {ID_VALUE[31:16], METAL_REVISION, ID_VALUE[7:0]};
       REG_CONTROL: return 32'(CONTROL_RESET);
       REG_SYMBOL_LENGTH: return 32'(SYMBOL_LENGTH_RESET);
       REG_MIDDLE: return 32'(MIDDLE_RESET);
@@ -925,6 +926,14 @@
                      old_allowed && old_uncertain ? $sformatf(" or 0x%08h", old_alternative) : "",
                      old_allowed && new_allowed ? $sformatf(" or 0x%08h", new_value & mask) : ""));
     end
+
+    // A read with CONTROL bit 4 set clears the register's counters
+    if (register_expected[REG_CONTROL][4] && !register_uncertain[REG_CONTROL]) begin
+      if (address == REG_UPDATE_COUNT)
+        closes_expected = 0;
+      if (address == REG_EVENT_COUNT)
+        drops_expected = 0;
+    end
   endtask
 
   task automatic check_all_registers(string where);
