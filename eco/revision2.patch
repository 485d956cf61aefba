diff --git a/design.json b/design.json
index dc70607..dbad8ff 100644
--- a/design.json
+++ b/design.json
@@ -6,6 +6,7 @@
     "rtl/clock_inverter.sv",
     "rtl/clock_mux.sv",
     "rtl/synchronizer.sv",
+    "rtl/opposite_edge_synchronizer.sv",
     "rtl/reset_mux.sv",
     "rtl/sram_1024x16.sv",
     "rtl/sram_2048x64.sv",
diff --git a/rtl/input_fifo.sv b/rtl/input_fifo.sv
index 01dfefb..8d04eeb 100644
--- a/rtl/input_fifo.sv
+++ b/rtl/input_fifo.sv
@@ -81,12 +81,16 @@ module input_fifo (
   end
 
   // read pointer into the write domain
+  // The first stage takes the pointer at a falling edge and the second at the
+  // rising edge after it, so the falling edge that writes the next pair
+  // compares with the pointer as it stood one in_clk period earlier.
   logic [4:0] read_gray;
   logic [4:0] read_gray_synced;
 
   for (genvar i = 0; i < 5; i++) begin : u_read_sync
-    synchronizer u_sync (
-      .clk(write_clk),
+    opposite_edge_synchronizer u_sync (
+      .first_clk(write_clk),
+      .second_clk(in_clk),
       .rst_n(in_rst_n),
       .d(read_gray[i]),
       .q(read_gray_synced[i])
@@ -202,7 +206,8 @@ module input_fifo (
 
   // soft reset
   // the read pointer walks to the write pointer seen at the soft reset one
-  // entry a cycle, so its Gray code never moves by more than one bit.
+  // entry a cycle, from the soft reset's own edge on, so its Gray code never
+  // moves by more than one bit.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       flushing <= 1'b0;
@@ -219,9 +224,13 @@ module input_fifo (
     if (!rst_n) begin
       read_gray <= '0;
       read_half <= 1'b0;
-    end else if (soft_reset | flushing) begin
+    end else if (soft_reset) begin
       read_half <= 1'b0;
-      if (~soft_reset & (read_gray != flush_target)) begin
+      if (read_gray != write_gray_synced) begin
+        read_gray <= binary_to_gray(read_next);
+      end
+    end else if (flushing) begin
+      if (read_gray != flush_target) begin
         read_gray <= binary_to_gray(read_next);
       end
     end else if (take) begin
@@ -254,6 +263,13 @@ module input_fifo (
   // overflow pulses
   // at most one dropped sample a half in_clk cycle reaches the core, which is
   // slower than one pulse a cycle, so the pending count stays small.
+  // Drops seen in the 2,047 cycles after a soft reset are not counted. They
+  // come from pairs that met the full FIFO before the write side saw the
+  // flush, up to an in_clk period and the synchronizers later. No other pair
+  // can meet a full FIFO then, since nothing stalls the pipeline before a
+  // frame's first sample, which follows a START's 2,048 cycles of clearing.
+  localparam logic [10:0] QUIET_CYCLES = 11'd2047;
+
   logic [2:0] rise_drop_synced;
   logic [2:0] fall_drop_synced;
   logic [2:0] rise_drop_seen;
@@ -262,6 +278,8 @@ module input_fifo (
   logic [2:0] fall_drop_new;
   logic [3:0] pending;
   logic       emit;
+  logic [10:0] quiet;
+  logic       overflow_event;
 
   for (genvar i = 0; i < 3; i++) begin : u_drop_sync
     synchronizer u_rise_sync (
@@ -288,16 +306,29 @@ module input_fifo (
       rise_drop_seen <= '0;
       fall_drop_seen <= '0;
       pending <= '0;
-      overflow_pulse <= 1'b0;
+      overflow_event <= 1'b0;
     end else begin
       rise_drop_seen <= gray_to_count(rise_drop_synced);
       fall_drop_seen <= gray_to_count(fall_drop_synced);
-      if (soft_reset) begin
+      if (soft_reset | (quiet != 11'd0)) begin
         pending <= '0;
       end else begin
         pending <= pending + {1'b0, rise_drop_new} + {1'b0, fall_drop_new} - {3'd0, emit};
       end
-      overflow_pulse <= emit & ~soft_reset;
+      overflow_event <= emit & ~soft_reset;
+    end
+  end
+
+  // a pulse in the soft reset's own cycle would survive the clear of the count
+  assign overflow_pulse = overflow_event & ~soft_reset;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      quiet <= '0;
+    end else if (soft_reset) begin
+      quiet <= QUIET_CYCLES;
+    end else if (quiet != 11'd0) begin
+      quiet <= quiet - 11'd1;
     end
   end
 
diff --git a/rtl/opposite_edge_synchronizer.sv b/rtl/opposite_edge_synchronizer.sv
new file mode 100644
index 0000000..3de8803
--- /dev/null
+++ b/rtl/opposite_edge_synchronizer.sv
@@ -0,0 +1,30 @@
+module opposite_edge_synchronizer (
+  input  logic first_clk,
+  input  logic second_clk,
+  input  logic rst_n,
+  input  logic d,
+  output logic q
+);
+
+  logic first;
+  logic second;
+
+  always_ff @(posedge first_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      first <= 1'b0;
+    end else begin
+      first <= d;
+    end
+  end
+
+  always_ff @(posedge second_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      second <= 1'b0;
+    end else begin
+      second <= first;
+    end
+  end
+
+  assign q = second;
+
+endmodule
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index 253a46e..d3ac0b0 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -31,7 +31,7 @@ module register_file (
 );
 
   localparam logic [15:0] CHIP_ID = 16'hC4A5;
-  localparam logic [15:0] REVISION = 16'h0001;
+  localparam logic [15:0] REVISION = 16'h0002;
   localparam logic [6:0] CONTROL = 7'h01;
   localparam logic [6:0] NX_MINUS1 = 7'h02;
   localparam logic [6:0] NZ_MINUS1 = 7'h03;
diff --git a/tb/cuanza_tb.sv b/tb/cuanza_tb.sv
index 9822d97..b363c96 100644
--- a/tb/cuanza_tb.sv
+++ b/tb/cuanza_tb.sv
@@ -38,7 +38,7 @@ module cuanza_tb;
   localparam logic [15:0] STICKY_FLAGS = START_REFUSED | BIST_DONE | FRAMING_ERROR | OVERFLOW | DISCARDED | BIST_REFUSED;
 
   localparam logic [15:0] CHIP_ID = 16'hC4A5;
-  localparam logic [15:0] REVISION = 16'h0001;
+  localparam logic [15:0] REVISION = 16'h0002;
   localparam int OUTPUT_FIFO_WORDS = 8;
 
   // scene kinds
@@ -623,10 +623,16 @@ module cuanza_tb;
       "output_idle": test_output_idle();
       "resets": test_resets();
       "frame_control": test_frame_control();
-      "overflow": test_overflow();
+      "overflow": begin
+        test_overflow();
+        test_input_restart();
+        test_soft_reset_flush();
+      end
       "bist": test_bist();
       "random": test_random();
       "latency": test_latency();
+      "input_restart": test_input_restart();
+      "soft_reset_flush": test_soft_reset_flush();
       default: error($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tb/cuanza_tests.svh b/tb/cuanza_tests.svh
index 4578f21..3cc2b23 100644
--- a/tb/cuanza_tests.svh
+++ b/tb/cuanza_tests.svh
@@ -908,3 +908,259 @@ task automatic test_latency();
   if (busy != taken)
     error($sformatf("latency: %0d busy cycles for %0d samples", busy, taken));
 endtask
+
+// a frame started with the status cleared, with out_ready low before its first sample
+task automatic start_cleared_frame(int nx_minus1, int nz_minus1, int ny_minus1, string what);
+  sink.mode = READY_LOW;
+  make_scene(SCENE_NOISE, nx_minus1, nz_minus1, ny_minus1, no_patterns);
+  configure(nx_minus1, nz_minus1, ny_minus1);
+  write_register(ADDRESS_CONTROL, CONTROL_START | CONTROL_CLEAR_STATUS);
+  wait_status(FRAME_ACTIVE | TABLE_READY, FRAME_ACTIVE | TABLE_READY, 80000.0, what);
+  board.open_frame(nx_minus1, nz_minus1, ny_minus1);
+endtask
+
+// input restart: in_clk stops for 20 us with the input FIFO nearly full or full
+logic [15:0] restart_taken;
+
+// The burst starts at a falling edge, so that its pairs are whole. SAMPLES is
+// read with spi_cs_n falling four edges before the stop, once the pipeline has
+// stalled, and gives the FIFO level: entries hold whole pairs, and an entry
+// whose first sample is in the head register is still held.
+task automatic restart_frame(bit stop_high, int burst, output int taken, output int level);
+  logic [15:0] dropped;
+  longint stop_toggle;
+  int expected_drop;
+  string level_name;
+  string what;
+  level_name = "low";
+  if (stop_high)
+    level_name = "high";
+  what = $sformatf("in_clk stopped %s after a burst of %0d", level_name, burst);
+  start_cleared_frame(511, 1, 0, what);
+
+  // The first pair written after the stop meets the read pointer from before
+  // it, so it carries in_valid low. After a stop low that is the pair after
+  // the restart, and after a stop high the rising edge before the stop with
+  // the falling edge that ends it.
+  @(negedge in_clk);
+  stop_toggle = source.toggles + burst + (stop_high ? 1 : 0);
+  for (int i = 0; i < burst; i++)
+    source.push(scene[i], i == 0);
+  source.push_idle(2);
+  for (int i = burst; i < burst + 20; i++)
+    source.push(scene[i], 1'b0);
+  source.stop_ns = 20000.0;
+  source.stop_toggle = stop_toggle;
+
+  // out_ready rises one in_clk period into the stop
+  fork
+    begin
+      wait (source.toggles >= stop_toggle - 4);
+      read_register(ADDRESS_SAMPLES_LOW, restart_taken);
+    end
+    begin
+      wait (source.stopped);
+      #(2.0 * source.half_period_ns);
+      sink.mode = READY_HIGH;
+    end
+  join
+  taken = int'(restart_taken);
+  level = burst / 2 - (taken + 1) / 2;
+  expected_drop = level > 16 ? 2 * (level - 16) : 0;
+  if (taken >= burst - 1)
+    error($sformatf("%s: %0d samples taken before the stop, the pipeline did not stall", what, taken));
+
+  // checks in the stop, with the FIFO drained
+  read_register(ADDRESS_OVERFLOW_COUNT, dropped);
+  if (dropped !== 16'(expected_drop))
+    error($sformatf("%s: OVERFLOW_COUNT reads %0d in the stop, expected %0d for %0d pairs sent to a FIFO at %0d samples taken",
+                    what, dropped, expected_drop, burst / 2, taken));
+  expect_register(ADDRESS_STATUS, expected_drop > 0 ? OVERFLOW : 16'h0, OVERFLOW, {what, ": OVERFLOW in the stop"});
+  if (!source.stopped)
+    error($sformatf("%s: the checks outlasted the stop", what));
+  wait (!source.stopped);
+
+  // the restart's 20 samples, then the rest of the frame and a filler for each dropped sample
+  while (source.pending() > 0)
+    cycles(1);
+  cycles(40);
+  expect_register(ADDRESS_OVERFLOW_COUNT, 16'(expected_drop), 16'hFFFF, {what, ": samples lost after the restart"});
+  for (int i = 0; i < burst - expected_drop; i++)
+    board.push_sample(scene[i]);
+  for (int i = burst; i < burst + 20; i++)
+    board.push_sample(scene[i]);
+  for (int i = burst + 20; i < scene.size(); i++) begin
+    source.push(scene[i], 1'b0);
+    board.push_sample(scene[i]);
+  end
+  for (int i = 0; i < expected_drop; i++) begin
+    logic [15:0] filler;
+    filler = 16'($urandom);
+    source.push(filler, 1'b0);
+    board.push_sample(filler);
+  end
+  check_drops_early = expected_drop == 0;
+  wait_frame_end(1.0e6);
+  check_drops_early = 1'b1;
+  expect_register(ADDRESS_OVERFLOW_COUNT, 16'(expected_drop), 16'hFFFF, {what, ": OVERFLOW_COUNT at the frame end"});
+  expect_samples(scene.size(), what);
+  note($sformatf("%s: %0d samples taken at the stop, %0d pairs held, %0d dropped", what, taken, level > 16 ? 16 : level,
+                 expected_drop));
+endtask
+
+// Each target level is tried up to six times, each with the last stall
+// point seen, since the stall point moves with the phase of the arrivals.
+task automatic test_input_restart();
+  int targets [$];
+  int reached [2][64];
+  int estimate;
+  int taken;
+  int level;
+  int burst;
+  string level_name;
+  watchdog_ns = $realtime + 6.0e6;
+  targets = {14, 15, 16, 18};
+  estimate = 34;
+  for (int high = 0; high < 2; high++) begin
+    level_name = "low";
+    if (high)
+      level_name = "high";
+    foreach (targets[i]) begin
+      for (int tries = 0; tries < 6 && reached[high][targets[i]] == 0; tries++) begin
+        burst = 2 * (targets[i] + (estimate + 1) / 2);
+        restart_frame(high, burst, taken, level);
+        estimate = taken;
+        if (level >= 0 && level < 64)
+          reached[high][level]++;
+      end
+    end
+    foreach (targets[i])
+      if (reached[high][targets[i]] == 0)
+        error($sformatf("in_clk stopped %s: no burst left the FIFO at %0d pairs", level_name, targets[i]));
+  end
+endtask
+
+// soft reset in an overflow, at phases against in_clk
+// input captures as the pins give them, to count samples against the clear
+bit capture_enabled = 1'b0;
+realtime capture_time [$];
+bit capture_valid [$];
+realtime soft_reset_edge;
+realtime soft_reset_first_clear;
+realtime soft_reset_last_clear;
+
+always @(in_clk)
+  if (capture_enabled) begin
+    capture_time.push_back($realtime);
+    capture_valid.push_back(in_valid);
+  end
+
+// The write starts at the first clk edge after the step's share of the
+// in_clk period, so the clear, 5 to 7 clk edges after the 24th SCLK edge,
+// moves across the in_clk period from step to step. Where the two periods
+// share a divisor, as 10 and 25 ns do, neighbouring steps can meet the same
+// clk edge.
+task automatic soft_reset_in_overflow(int step, int steps);
+  logic [15:0] value;
+  logic [15:0] dropped;
+  logic [15:0] status;
+  longint sent;
+  realtime rise;
+  real period;
+  int fewest;
+  int most;
+  string what;
+  period = 2.0 * source.half_period_ns;
+  what = $sformatf("soft reset in an overflow, in_clk %0.0f ns, phase step %0d of %0d", period, step, steps);
+  start_cleared_frame(511, 1, 0, what);
+
+  // the frame's samples back to back until the FIFO overflows
+  @(negedge in_clk);
+  sent = source.valid_sent;
+  for (int i = 0; i < 640; i++)
+    source.push(scene[i], i == 0);
+  cycles(100);
+  wait (source.valid_sent >= sent + 80);
+  read_register(ADDRESS_OVERFLOW_COUNT, value);
+  if (value == 16'h0)
+    error($sformatf("%s: no overflow before the soft reset", what));
+
+  // spi_cs_n stays high between transfers, so the write starts at the chosen edge
+  #(spi.gap_ns);
+  @(posedge in_clk);
+  rise = $realtime;
+  #(step * period / steps);
+  @(posedge clk);
+
+  capture_time = {};
+  capture_valid = {};
+  capture_enabled = 1'b1;
+  monitor.hold_check = 1'b0;
+  fork
+    write_register(ADDRESS_CONTROL, CONTROL_SOFT_RESET);
+    begin
+      @(negedge spi_cs_n);
+      repeat (24) @(posedge spi_sclk);
+      soft_reset_edge = $realtime;
+      repeat (5) @(posedge clk);
+      soft_reset_first_clear = $realtime;
+      repeat (2) @(posedge clk);
+      soft_reset_last_clear = $realtime;
+    end
+  join
+  if (source.pending() == 0)
+    error($sformatf("%s: the samples ended before the soft reset", what));
+
+  // 48 more samples back to back, then the count of those captured after each possible clear
+  source.flush();
+  send_junk(48, 0);
+  wait_source_empty(1.0e5);
+  capture_enabled = 1'b0;
+  monitor.held_valid = 1'b0;
+  monitor.hold_check = 1'b1;
+  // up to 4 samples in the crossing may fall either side of the clear
+  fewest = -4;
+  most = 4;
+  foreach (capture_time[i])
+    if (capture_valid[i]) begin
+      if (capture_time[i] > soft_reset_first_clear)
+        most++;
+      if (capture_time[i] > soft_reset_last_clear)
+        fewest++;
+    end
+
+  read_register(ADDRESS_OVERFLOW_COUNT, dropped);
+  read_status(status);
+  if (dropped !== 16'h0 || (status & OVERFLOW) !== 16'h0)
+    error($sformatf("%s: OVERFLOW_COUNT reads %0d and STATUS %04h after the clear", what, dropped, status));
+  if ((status & DISCARDED) !== DISCARDED)
+    error($sformatf("%s: STATUS %04h after the clear, DISCARDED not set", what, status));
+  read_register(ADDRESS_DISCARD_COUNT, value);
+  note($sformatf("%s: 24th SCLK edge at in_clk phase %0.1f ns, OVERFLOW_COUNT %0d, DISCARD_COUNT %0d, expected %0d to %0d",
+                 what, soft_reset_edge - rise - period * $floor((soft_reset_edge - rise) / period), dropped, value, fewest, most));
+  if (int'(value) < fewest || int'(value) > most)
+    error($sformatf("%s: DISCARD_COUNT reads %0d, expected %0d to %0d", what, value, fewest, most));
+  expect_output_dropped(what);
+endtask
+
+task automatic test_soft_reset_flush();
+  real half_period;
+  watchdog_ns = $realtime + 3.0e6;
+  for (int step = 0; step < 8; step++)
+    soft_reset_in_overflow(step, 8);
+
+  // slow in_clk
+  // The last pair that meets the full FIFO arrives up to an in_clk period
+  // after the clear, so its drop reaches the core late.
+  half_period = source.half_period_ns;
+  source.half_period_ns = 50.0;
+  for (int step = 0; step < 8; step++)
+    soft_reset_in_overflow(step, 8);
+  source.half_period_ns = 500.0;
+  for (int step = 0; step < 4; step++)
+    soft_reset_in_overflow(step, 4);
+  source.half_period_ns = half_period;
+
+  write_register(ADDRESS_CONTROL, CONTROL_CLEAR_STATUS);
+  run_frame(SCENE_NOISE, 63, 3, 0, no_patterns, 0, "frame after the soft resets");
+endtask
diff --git a/tb/ddr_source.sv b/tb/ddr_source.sv
index e91c3e2..34958d1 100644
--- a/tb/ddr_source.sv
+++ b/tb/ddr_source.sv
@@ -22,6 +22,12 @@ module ddr_source (
   longint valid_sent = 0;
   longint edges = 0;
 
+  // in_clk holds the level left by toggle stop_toggle for stop_ns
+  longint toggles = 0;
+  longint stop_toggle = -1;
+  real stop_ns = 0.0;
+  bit stopped = 1'b0;
+
   initial begin
     in_clk = 1'b0;
     in_valid = 1'b0;
@@ -41,6 +47,12 @@ module ddr_source (
         if (pause_percent > 0 && $urandom % 100 < pause_percent)
           #(1.0 + $urandom % 200);
         in_clk = ~in_clk;
+        toggles++;
+        if (toggles == stop_toggle) begin
+          stopped = 1'b1;
+          #(stop_ns - half_period_ns);
+          stopped = 1'b0;
+        end
       end
     end
   end
