--- a/rtl/cuanza_core.sv
+++ b/rtl/cuanza_core.sv
@@ -384,6 +384,8 @@
     .frame_done(frame_done)
   );
 
+  logic output_empty;
+
   output_fifo u_ofifo (
     .clk(clk),
     .rst_n(core_rst_n),
@@ -395,7 +397,8 @@
     .held(out_valid),
     .taken(taken),
     .head_valid(head_valid),
-    .head_data(head_data)
+    .head_data(head_data),
+    .empty(output_empty)
   );
 
   output_stage u_out (
@@ -410,6 +413,11 @@
     .out_data(out_data)
   );
 
+  // a frame has left the chip once the fifo and the bus are both empty
+  logic output_idle;
+
+  assign output_idle = output_empty && !out_valid;
+
   // configuration and status
   logic [16:0][15:0] register_words;
   logic              write_toggle;
@@ -458,6 +466,7 @@
     .fifo_busy(fifo_busy),
     .overflow_pulse(overflow_pulse),
     .bist_busy(bist_busy),
+    .output_idle(output_idle),
     .bist_done(bist_done),
     .bist_refused(bist_refused),
     .bist_fail(bist_fail)
--- a/rtl/output_fifo.sv
+++ b/rtl/output_fifo.sv
@@ -13,7 +13,8 @@
   input  logic        held,
   input  logic        taken,
   output logic        head_valid,
-  output logic [23:0] head_data
+  output logic [23:0] head_data,
+  output logic        empty
 );
 
   localparam int POINTER_BITS = $clog2(DEPTH);
@@ -61,6 +62,7 @@
   assign head_valid = count > (POINTER_BITS + 1)'(pop) + (POINTER_BITS + 1)'(held);
   assign head_data = entries[head_pointer];
   assign space = count != (POINTER_BITS + 1)'(DEPTH);
+  assign empty = count == '0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -24,12 +24,14 @@
   input  logic              fifo_busy,
   input  logic              overflow_pulse,
   input  logic              bist_busy,
+  input  logic              output_idle,
   input  logic              bist_done,
   input  logic              bist_refused,
   input  logic [9:0]        bist_fail
 );
 
   localparam logic [15:0] CHIP_ID = 16'hC4A5;
+  localparam logic [15:0] REVISION = 16'h0001;
   localparam logic [6:0] CONTROL = 7'h01;
   localparam logic [6:0] NX_MINUS1 = 7'h02;
   localparam logic [6:0] NZ_MINUS1 = 7'h03;
@@ -253,16 +255,27 @@
     end
   end
 
+  // the snapshot holds the busy level, so that it reads idle after rst_n
+  logic output_busy_snapshot;
+
+  always_ff @(posedge snapshot_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      output_busy_snapshot <= 1'b0;
+    end else begin
+      output_busy_snapshot <= !output_idle;
+    end
+  end
+
   // register words
   assign register_words[0] = CHIP_ID;
   assign register_words[1] = '0;
   assign register_words[2] = {6'd0, cfg_nx_m1};
   assign register_words[3] = {9'd0, cfg_nz_m1};
   assign register_words[4] = cfg_ny_m1;
-  assign register_words[5] = '0;
+  assign register_words[5] = REVISION;
   assign register_words[6] = '0;
   assign register_words[7] = '0;
-  assign register_words[8] = {6'd0, status_snapshot};
+  assign register_words[8] = {5'd0, !output_busy_snapshot, status_snapshot};
   assign register_words[9] = overflow_snapshot;
   assign register_words[10] = discard_snapshot;
   assign register_words[11] = framing_snapshot;
--- a/tb/cuanza_tb.sv
+++ b/tb/cuanza_tb.sv
@@ -10,6 +10,7 @@
   localparam logic [6:0] ADDRESS_NX_MINUS1 = 7'h02;
   localparam logic [6:0] ADDRESS_NZ_MINUS1 = 7'h03;
   localparam logic [6:0] ADDRESS_NY_MINUS1 = 7'h04;
+  localparam logic [6:0] ADDRESS_REVISION = 7'h05;
   localparam logic [6:0] ADDRESS_STATUS = 7'h08;
   localparam logic [6:0] ADDRESS_OVERFLOW_COUNT = 7'h09;
   localparam logic [6:0] ADDRESS_DISCARD_COUNT = 7'h0A;
@@ -33,9 +34,12 @@
   localparam logic [15:0] OVERFLOW = 16'h0080;
   localparam logic [15:0] DISCARDED = 16'h0100;
   localparam logic [15:0] BIST_REFUSED = 16'h0200;
+  localparam logic [15:0] OUTPUT_IDLE = 16'h0400;
   localparam logic [15:0] STICKY_FLAGS = START_REFUSED | BIST_DONE | FRAMING_ERROR | OVERFLOW | DISCARDED | BIST_REFUSED;
 
   localparam logic [15:0] CHIP_ID = 16'hC4A5;
+  localparam logic [15:0] REVISION = 16'h0001;
+  localparam int OUTPUT_FIFO_WORDS = 8;
 
   // scene kinds
   localparam int SCENE_NOISE = 0;
@@ -152,6 +156,76 @@
       error($sformatf("out_valid is %b and spi_miso %b during reset", out_valid, spi_miso));
   end
 
+  // output idle as the bus shows it
+  // A word is in the output FIFO in a cycle when it is on the bus then or in
+  // the next cycle, or when it moved at the cycle's first edge, since its entry
+  // is freed one edge later. A level of -1 is unknown.
+  realtime idle_cycle_start [$];
+  int idle_cycle_level [$];
+  realtime idle_previous_start = 0;
+  realtime idle_current_start = 0;
+  logic idle_previous_valid = 1'bx;
+  bit idle_previous_moved = 1'b0;
+  bit idle_current_moved = 1'b0;
+
+  always @(posedge out_clk) begin
+    logic valid;
+    valid = monitor.sampled_valid;
+    idle_cycle_start.push_back(idle_previous_start);
+    if ($isunknown(idle_previous_valid) || $isunknown(valid))
+      idle_cycle_level.push_back(-1);
+    else
+      idle_cycle_level.push_back(!(idle_previous_valid || valid || idle_previous_moved));
+    if (idle_cycle_start.size() > 64) begin
+      void'(idle_cycle_start.pop_front());
+      void'(idle_cycle_level.pop_front());
+    end
+    idle_previous_start = idle_current_start;
+    idle_previous_valid = valid;
+    idle_previous_moved = idle_current_moved;
+    idle_current_moved = valid === 1'b1 && monitor.sampled_ready === 1'b1;
+    idle_current_start = $realtime;
+  end
+
+  // the level over every cycle that starts in a window, or -1 where it changes
+  function automatic int idle_level(realtime from, realtime to);
+    int level = -1;
+    foreach (idle_cycle_start[i])
+      if (idle_cycle_start[i] > from && idle_cycle_start[i] < to) begin
+        if (idle_cycle_level[i] < 0 || (level >= 0 && level != idle_cycle_level[i]))
+          return -1;
+        level = idle_cycle_level[i];
+      end
+    return level;
+  endfunction
+
+  // A read returns the bit as it stood 1 to 3 clk cycles after spi_cs_n fell,
+  // so it is judged only where the bus held one level over all those cycles.
+  // The window opens 1 ns early for a chip select that falls at a clk edge.
+  int idle_expected = -1;
+  realtime idle_read_fall = 0;
+  realtime reset_change = 0;
+  int idle_reads_checked = 0;
+
+  always @(rst_n)
+    reset_change = $realtime;
+
+  always @(negedge spi_cs_n) begin
+    idle_expected = -1;
+    idle_read_fall = $realtime;
+    repeat (6) @(posedge out_clk);
+    idle_expected = idle_level(idle_read_fall - 1.0, idle_read_fall + 3.0 * period_ns);
+  end
+
+  task automatic check_output_idle(logic [15:0] status);
+    if (idle_expected < 0 || test_mode !== 1'b0 || reset_change > idle_read_fall - period_ns)
+      return;
+    idle_reads_checked++;
+    if (status[10] !== 1'(idle_expected))
+      error($sformatf("STATUS %04h read from %0.1f ns: OUTPUT_IDLE is %b, the bus was %s over the cycles the read copies",
+                      status, idle_read_fall, status[10], idle_expected ? "idle" : "busy"));
+  endtask
+
   // watchdog, and an early end some time after the first error
   initial begin
     realtime first_error = 0;
@@ -193,11 +267,13 @@
 
   task automatic read_register(logic [6:0] address, output logic [15:0] data);
     spi.read(address, data);
+    if (address == ADDRESS_STATUS)
+      check_output_idle(data);
   endtask
 
   task automatic expect_register(logic [6:0] address, logic [15:0] expected, logic [15:0] mask, string what);
     logic [15:0] data;
-    spi.read(address, data);
+    read_register(address, data);
     if ((data & mask) !== (expected & mask))
       error($sformatf("%s: register %02h reads %04h, expected %04h under mask %04h", what, address, data, expected, mask));
   endtask
@@ -219,7 +295,7 @@
   endtask
 
   task automatic read_status(output logic [15:0] status);
-    spi.read(ADDRESS_STATUS, status);
+    read_register(ADDRESS_STATUS, status);
   endtask
 
   task automatic wait_status(logic [15:0] mask, logic [15:0] value, real timeout_ns, string what);
@@ -227,7 +303,7 @@
     realtime limit;
     limit = $realtime + timeout_ns;
     forever begin
-      spi.read(ADDRESS_STATUS, status);
+      read_register(ADDRESS_STATUS, status);
       if ((status & mask) === value)
         return;
       if ($realtime > limit) begin
@@ -284,8 +360,9 @@
   task automatic check_after_reset(string what);
     logic [15:0] status;
     expect_register(ADDRESS_ID, CHIP_ID, 16'hFFFF, {what, ": ID"});
+    expect_register(ADDRESS_REVISION, REVISION, 16'hFFFF, {what, ": REVISION"});
     read_status(status);
-    if ((status & (FRAME_ACTIVE | BIST_BUSY | (STICKY_FLAGS & ~DISCARDED))) !== 16'h0)
+    if ((status & (FRAME_ACTIVE | BIST_BUSY | (STICKY_FLAGS & ~DISCARDED) | OUTPUT_IDLE)) !== OUTPUT_IDLE)
       error($sformatf("%s: STATUS %04h after reset", what, status));
   endtask
 
@@ -417,6 +494,9 @@
     if (!board.drained())
       error($sformatf("frame not complete: %0d words received, %0d expected, frame open %0d",
                       board.received.size(), board.expected.size(), board.frame_open()));
+    // a read that starts at the edge of the last move races it
+    #1.0;
+    expect_register(ADDRESS_STATUS, OUTPUT_IDLE, OUTPUT_IDLE, "output idle once the frame's words have left");
   endtask
 
   task automatic expect_no_drop(string what);
@@ -536,7 +616,11 @@
       "conflict_free": test_conflict_free();
       "table_keys": test_table_keys();
       "carry": test_carry();
-      "backpressure": test_backpressure();
+      "backpressure": begin
+        test_backpressure();
+        test_output_idle();
+      end
+      "output_idle": test_output_idle();
       "resets": test_resets();
       "frame_control": test_frame_control();
       "overflow": test_overflow();
@@ -553,8 +637,8 @@
     cycles(100);
     board.final_check();
     errors += board.errors + monitor.errors;
-    note($sformatf("%0d frames, %0d samples, %0d words compared, %0d frames decoded",
-                   board.frame_number, board.samples_total, board.checked, board.frames_decoded));
+    note($sformatf("%0d frames, %0d samples, %0d words compared, %0d frames decoded, %0d STATUS reads checked against the bus",
+                   board.frame_number, board.samples_total, board.checked, board.frames_decoded, idle_reads_checked));
     if (errors == 0)
       $display("BENCH PASS");
     else
--- a/tb/cuanza_tests.svh
+++ b/tb/cuanza_tests.svh
@@ -90,6 +90,8 @@
   cycles(600);
   wait_status(FRAME_ACTIVE, 16'h0, 40000.0, "frame end with the receiver stopped");
   expect_no_drop("stopped receiver");
+  if (board.received.size() < board.expected.size())
+    expect_register(ADDRESS_STATUS, 16'h0, OUTPUT_IDLE, "words wait behind the stopped receiver");
 
   // the next frame starts while words of this one still wait
   note($sformatf("%0d words of the last frame wait behind the stopped receiver", board.expected.size() - board.received.size()));
@@ -104,6 +106,183 @@
   sink.mode = READY_HIGH;
 endtask
 
+// output idle and revision, with the end of a frame waiting behind a stopped receiver
+// out_ready is high for exactly one out_clk cycle, so one waiting word moves
+task automatic release_word(string what);
+  longint taken;
+  if (out_valid !== 1'b1) begin
+    error($sformatf("%s: no word on the bus to release (out_valid %b)", what, out_valid));
+    return;
+  end
+  taken = sink.accepted;
+  @(negedge out_clk);
+  sink.mode = READY_HIGH;
+  @(negedge out_clk);
+  sink.mode = READY_LOW;
+  // return 1 ns after the edge that moved the word, once the scoreboard has it
+  wait (sink.accepted == taken + 1);
+  #1.0;
+endtask
+
+// a frame short enough that all its words fit in the output FIFO, sent to a stopped receiver
+task automatic short_frame_stopped(string what);
+  reference_encoder trial;
+  int nx_minus1;
+  nx_minus1 = 8;
+  do begin
+    nx_minus1--;
+    make_scene(SCENE_SMOOTH, nx_minus1, 1, 0, no_patterns);
+    trial = new(nx_minus1, 1, 0);
+    foreach (scene[i])
+      trial.push(scene[i]);
+  end while (trial.word_count() > OUTPUT_FIFO_WORDS && nx_minus1 > 0);
+  sink.mode = READY_LOW;
+  start_frame(nx_minus1, 1, 0);
+  send_scene(0);
+
+  // no word can have moved, so FRAME_ACTIVE falls with OUTPUT_IDLE low
+  wait_status(FRAME_ACTIVE | OUTPUT_IDLE, 16'h0, 1.0e5, $sformatf("%s: frame end", what));
+  expect_no_drop(what);
+  if (board.expected.size() - board.received.size() != trial.word_count() || trial.word_count() < 2)
+    error($sformatf("%s: %0d words wait, the frame has %0d", what, board.expected.size() - board.received.size(),
+                    trial.word_count()));
+  note($sformatf("%s: %0dx2x1 frame, %0d words wait", what, nx_minus1 + 1, trial.word_count()));
+endtask
+
+// a noise frame at the full rate that fills the output FIFO and stalls the pipeline
+task automatic stalled_frame(string what);
+  sink.mode = READY_LOW;
+  traffic_frame_start(63, 3, 0);
+  cycles(500);
+  if (out_valid !== 1'b1)
+    error($sformatf("%s: out_valid is %b with the receiver stopped", what, out_valid));
+  expect_register(ADDRESS_STATUS, FRAME_ACTIVE, FRAME_ACTIVE | OUTPUT_IDLE, what);
+endtask
+
+// a soft reset whose chip select rises right after the last edge, so that the next read comes first
+task automatic soft_reset_first(string what);
+  monitor.hold_check = 1'b0;
+  spi.hold_ns = 0.5;
+  fork
+    write_register(ADDRESS_CONTROL, CONTROL_SOFT_RESET);
+    begin
+      @(negedge spi_cs_n);
+      repeat (24) @(posedge spi_sclk);
+      source.hold = 1'b1;
+      source.flush();
+    end
+  join
+  spi.hold_ns = 50.0;
+endtask
+
+task automatic soft_reset_done();
+  source.hold = 1'b0;
+  monitor.held_valid = 1'b0;
+  monitor.hold_check = 1'b1;
+endtask
+
+task automatic expect_output_dropped(string what);
+  longint taken;
+  if (out_valid !== 1'b0)
+    error($sformatf("%s: out_valid is %b after the reset", what, out_valid));
+  board.abort_frame();
+  taken = sink.accepted;
+  sink.mode = READY_HIGH;
+  cycles(50);
+  if (sink.accepted != taken)
+    error($sformatf("%s: %0d words left the chip after the reset", what, sink.accepted - taken));
+endtask
+
+task automatic test_output_idle();
+  int waiting;
+  int reads;
+  int checked;
+  logic [15:0] status;
+  watchdog_ns = $realtime + 1.0e6;
+
+  // revision register
+  expect_register(ADDRESS_REVISION, REVISION, 16'hFFFF, "REVISION");
+  write_register_checked(ADDRESS_REVISION, 16'hFFFE, REVISION, "MISO in a write to REVISION");
+  write_register(ADDRESS_REVISION, 16'h0000);
+  expect_register(ADDRESS_REVISION, REVISION, 16'hFFFF, "REVISION after writes");
+  expect_register(ADDRESS_STATUS, OUTPUT_IDLE, FRAME_ACTIVE | OUTPUT_IDLE, "no frame");
+
+  // the end of a frame leaves the chip one word at a time
+  short_frame_stopped("words released one at a time");
+  while (board.received.size() < board.expected.size()) begin
+    waiting = board.expected.size() - board.received.size();
+    if (out_valid !== 1'b1)
+      error($sformatf("%0d words wait and out_valid is %b", waiting, out_valid));
+    expect_register(ADDRESS_STATUS, 16'h0, FRAME_ACTIVE | OUTPUT_IDLE, $sformatf("%0d words waiting", waiting));
+    // the gap after the read, so that the next read may start right after the move
+    cycles(10);
+    release_word($sformatf("%0d words waiting", waiting));
+  end
+  if (out_valid !== 1'b0)
+    error($sformatf("out_valid is %b after the last word of the frame", out_valid));
+  expect_register(ADDRESS_STATUS, OUTPUT_IDLE, FRAME_ACTIVE | OUTPUT_IDLE, "read right after the last word moved");
+  board.compare();
+
+  // the copy holds still through a read, so the last word leaving during one shows in the next
+  short_frame_stopped("last word released during a read");
+  while (board.expected.size() - board.received.size() > 1)
+    release_word("words released together");
+  fork
+    expect_register(ADDRESS_STATUS, 16'h0, FRAME_ACTIVE | OUTPUT_IDLE, "last word released during the read");
+    begin
+      @(negedge spi_cs_n);
+      repeat (2) @(posedge spi_sclk);
+      release_word("last word released during a read");
+    end
+  join
+  expect_register(ADDRESS_STATUS, OUTPUT_IDLE, FRAME_ACTIVE | OUTPUT_IDLE, "read after the last word left during a read");
+  board.compare();
+  sink.mode = READY_HIGH;
+
+  // soft reset after the frame end, with its words waiting
+  short_frame_stopped("soft reset behind a stopped receiver");
+  soft_reset_first("soft reset behind a stopped receiver");
+  expect_register(ADDRESS_REVISION, REVISION, 16'hFFFF, "first access after a soft reset");
+  expect_register(ADDRESS_STATUS, OUTPUT_IDLE, FRAME_ACTIVE | OUTPUT_IDLE, "soft reset behind a stopped receiver");
+  soft_reset_done();
+  expect_output_dropped("soft reset behind a stopped receiver");
+
+  // soft reset in mid-traffic
+  stalled_frame("stalled frame before a soft reset");
+  soft_reset_first("soft reset in a stalled frame");
+  expect_register(ADDRESS_STATUS, OUTPUT_IDLE, FRAME_ACTIVE | OUTPUT_IDLE, "first access after a soft reset in a stalled frame");
+  expect_register(ADDRESS_REVISION, REVISION, 16'hFFFF, "REVISION after a soft reset");
+  soft_reset_done();
+  expect_output_dropped("soft reset in a stalled frame");
+
+  // rst_n in mid-traffic
+  stalled_frame("stalled frame before rst_n");
+  pulse_reset(0);
+  expect_register(ADDRESS_STATUS, OUTPUT_IDLE, FRAME_ACTIVE | OUTPUT_IDLE, "first access after rst_n in a stalled frame");
+  expect_register(ADDRESS_REVISION, REVISION, 16'hFFFF, "REVISION after rst_n");
+  expect_output_dropped("rst_n in a stalled frame");
+
+  // rst_n after the frame end, with its words waiting
+  short_frame_stopped("rst_n behind a stopped receiver");
+  pulse_reset(0);
+  expect_register(ADDRESS_REVISION, REVISION, 16'hFFFF, "first access after rst_n");
+  expect_register(ADDRESS_STATUS, OUTPUT_IDLE, FRAME_ACTIVE | OUTPUT_IDLE, "rst_n behind a stopped receiver");
+  expect_output_dropped("rst_n behind a stopped receiver");
+
+  // reads at any phase while short bursts of words pass, each judged against the bus
+  reads = 0;
+  checked = idle_reads_checked;
+  make_scene(SCENE_NOISE, 511, 7, 0, no_patterns);
+  start_frame(511, 7, 0);
+  send_scene(3);
+  while (source.pending() > 0) begin
+    read_status(status);
+    reads++;
+  end
+  note($sformatf("word bursts: %0d STATUS reads in traffic, %0d judged against the bus", reads, idle_reads_checked - checked));
+  wait_frame_end(1.0e6);
+endtask
+
 // resets alone, together, in traffic and across clock crossings
 task automatic expect_discards(int count, string what);
   expect_register(ADDRESS_DISCARD_COUNT, 16'(count), 16'hFFFF, what);
@@ -433,13 +612,16 @@
 
   // register map
   expect_register(ADDRESS_ID, CHIP_ID, 16'hFFFF, "ID");
-  expect_register(7'h05, 16'h0, 16'hFFFF, "unused address 05");
+  expect_register(ADDRESS_REVISION, REVISION, 16'hFFFF, "REVISION");
+  expect_register(7'h06, 16'h0, 16'hFFFF, "unused address 06");
   expect_register(7'h11, 16'h0, 16'hFFFF, "unused address 11");
   expect_register(7'h7F, 16'h0, 16'hFFFF, "unused address 7F");
   write_register(ADDRESS_ID, 16'h1234);
-  write_register(7'h05, 16'hFFFF);
+  write_register(ADDRESS_REVISION, 16'hFFFF);
+  write_register(7'h06, 16'hFFFF);
   expect_register(ADDRESS_ID, CHIP_ID, 16'hFFFF, "ID after a write");
-  expect_register(7'h05, 16'h0, 16'hFFFF, "unused address after a write");
+  expect_register(ADDRESS_REVISION, REVISION, 16'hFFFF, "REVISION after a write");
+  expect_register(7'h06, 16'h0, 16'hFFFF, "unused address after a write");
   expect_register(ADDRESS_CONTROL, 16'h0, 16'hFFFF, "CONTROL reads 0");
   write_register(ADDRESS_NX_MINUS1, 16'hFFFF);
   write_register(ADDRESS_NZ_MINUS1, 16'hFFFF);
