--- a/rtl/sct_pkg.sv
+++ b/rtl/sct_pkg.sv
@@ -63,6 +63,7 @@
 
   // register reset values
   localparam logic [31:0] ID_VALUE = 32'h5C70_0000 | LANES;
+  localparam logic [7:0] METAL_REVISION = 8'h01;
   localparam logic [3:0] CONTROL_RESET = 4'hF;
   localparam logic [12:0] SYMBOL_LENGTH_RESET = 13'd5120;
   localparam logic [12:0] MIDDLE_RESET = 13'd3072;
--- a/rtl/sct_regs.sv
+++ b/rtl/sct_regs.sv
@@ -50,6 +50,11 @@
   logic        write_enable;
   logic        config_clk;
   logic        clear_counters;
+  logic        read_clear;
+  logic        counter_read;
+  logic        clear_update;
+  logic        clear_replay;
+  logic        clear_event;
   logic        clear_overrun;
   logic        overrun_sticky;
   logic [15:0] update_count;
@@ -76,6 +81,7 @@
       stream_enable <= CONTROL_RESET[1:0];
       loop_enable <= CONTROL_RESET[2];
       replay_enable <= CONTROL_RESET[3];
+      read_clear <= 1'b0;
       symbol_length <= SYMBOL_LENGTH_RESET;
       middle <= MIDDLE_RESET;
       threshold <= THRESHOLD_RESET;
@@ -90,6 +96,7 @@
           stream_enable <= reg_wdata[1:0];
           loop_enable <= reg_wdata[2];
           replay_enable <= reg_wdata[3];
+          read_clear <= reg_wdata[4];
         end
         REG_SYMBOL_LENGTH: symbol_length <= reg_wdata[LENGTH_BITS-1:0];
         REG_MIDDLE: middle <= reg_wdata[LENGTH_BITS-1:0];
@@ -110,6 +117,12 @@
   assign clear_counters = write_enable && reg_addr == REG_CLEAR && reg_wdata[0];
   assign clear_overrun = write_enable && reg_addr == REG_STATUS && reg_wdata[0];
 
+  // Decode the read-to-clear strobes
+  assign counter_read = reg_access && !reg_write && read_clear;
+  assign clear_update = clear_counters || (counter_read && reg_addr == REG_UPDATE_COUNT);
+  assign clear_replay = clear_counters || (counter_read && reg_addr == REG_REPLAY_COUNT);
+  assign clear_event = clear_counters || (counter_read && reg_addr == REG_EVENT_COUNT);
+
   // Hold the overrun flag
   // A new overrun wins over a clear in the same cycle.
   always_ff @(posedge clk) begin
@@ -123,14 +136,14 @@
   end
 
   // Count events, saturating
-  // A clear wins over an increment in the same cycle, so that event is lost.
+  // A cleared counter keeps the events of the clear's cycle, so a read-to-clear loses none.
   always_ff @(posedge clk) begin
-    if (rst || clear_counters) begin
+    if (rst) begin
       update_count <= '0;
       skip_count <= '0;
-      replay_count <= '0;
-      replay_drop_count <= '0;
-      overtaken_count <= '0;
+    end else if (clear_update) begin
+      update_count <= 16'(update_done);
+      skip_count <= 16'(update_skipped);
     end else begin
       if (update_done && update_count != COUNT_MAX) begin
         update_count <= update_count + 16'd1;
@@ -138,15 +151,33 @@
       if (update_skipped && skip_count != COUNT_MAX) begin
         skip_count <= skip_count + 16'd1;
       end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      replay_count <= '0;
+      replay_drop_count <= '0;
+    end else if (clear_replay) begin
+      replay_count <= 16'(replay_started);
+      replay_drop_count <= 16'(replay_dropped);
+    end else begin
       if (replay_started && replay_count != COUNT_MAX) begin
         replay_count <= replay_count + 16'd1;
       end
       if (replay_dropped && replay_drop_count != COUNT_MAX) begin
         replay_drop_count <= replay_drop_count + 16'd1;
       end
-      if (replay_overtaken && overtaken_count != COUNT_MAX) begin
-        overtaken_count <= overtaken_count + 16'd1;
-      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      overtaken_count <= '0;
+    end else if (clear_event) begin
+      overtaken_count <= 16'(replay_overtaken);
+    end else if (replay_overtaken && overtaken_count != COUNT_MAX) begin
+      overtaken_count <= overtaken_count + 16'd1;
     end
   end
 
@@ -154,8 +185,10 @@
   assign decision_drop_sum = {1'b0, decision_drop_count} + 17'(decision_dropped[0]) + 17'(decision_dropped[1]);
 
   always_ff @(posedge clk) begin
-    if (rst || clear_counters) begin
+    if (rst) begin
       decision_drop_count <= '0;
+    end else if (clear_event) begin
+      decision_drop_count <= 16'(decision_dropped[0]) + 16'(decision_dropped[1]);
     end else if (decision_drop_sum > 17'(COUNT_MAX)) begin
       decision_drop_count <= COUNT_MAX;
     end else begin
@@ -166,8 +199,8 @@
   // Select read data
   always_comb begin
     case (reg_addr)
-      REG_ID: reg_rdata = ID_VALUE;
-      REG_CONTROL: reg_rdata = {28'd0, replay_enable, loop_enable, stream_enable};
+      REG_ID: reg_rdata = ID_VALUE | {16'd0, METAL_REVISION, 8'd0};
+      REG_CONTROL: reg_rdata = {27'd0, read_clear, replay_enable, loop_enable, stream_enable};
       REG_SYMBOL_LENGTH: reg_rdata = {{(32 - LENGTH_BITS){1'b0}}, symbol_length};
       REG_MIDDLE: reg_rdata = {{(32 - LENGTH_BITS){1'b0}}, middle};
       REG_THRESHOLD: reg_rdata = threshold;
