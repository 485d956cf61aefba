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
index 01dfefb..65e33ae 100644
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
@@ -254,6 +263,11 @@ module input_fifo (
   // overflow pulses
   // at most one dropped sample a half in_clk cycle reaches the core, which is
   // slower than one pulse a cycle, so the pending count stays small.
+  // Drops seen in the first cycles after a soft reset are not counted. They
+  // come from pairs that met the full FIFO before the write side saw the
+  // flush, which takes up to an in_clk period and both synchronizers.
+  localparam logic [3:0] QUIET_CYCLES = 4'd10;
+
   logic [2:0] rise_drop_synced;
   logic [2:0] fall_drop_synced;
   logic [2:0] rise_drop_seen;
@@ -262,6 +276,8 @@ module input_fifo (
   logic [2:0] fall_drop_new;
   logic [3:0] pending;
   logic       emit;
+  logic [3:0] quiet;
+  logic       overflow_event;
 
   for (genvar i = 0; i < 3; i++) begin : u_drop_sync
     synchronizer u_rise_sync (
@@ -288,16 +304,29 @@ module input_fifo (
       rise_drop_seen <= '0;
       fall_drop_seen <= '0;
       pending <= '0;
-      overflow_pulse <= 1'b0;
+      overflow_event <= 1'b0;
     end else begin
       rise_drop_seen <= gray_to_count(rise_drop_synced);
       fall_drop_seen <= gray_to_count(fall_drop_synced);
-      if (soft_reset) begin
+      if (soft_reset | (quiet != 4'd0)) begin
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
+    end else if (quiet != 4'd0) begin
+      quiet <= quiet - 4'd1;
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
index 9822d97..261efbe 100644
--- a/tb/cuanza_tb.sv
+++ b/tb/cuanza_tb.sv
@@ -38,7 +38,7 @@ module cuanza_tb;
   localparam logic [15:0] STICKY_FLAGS = START_REFUSED | BIST_DONE | FRAMING_ERROR | OVERFLOW | DISCARDED | BIST_REFUSED;
 
   localparam logic [15:0] CHIP_ID = 16'hC4A5;
-  localparam logic [15:0] REVISION = 16'h0001;
+  localparam logic [15:0] REVISION = 16'h0002;
   localparam int OUTPUT_FIFO_WORDS = 8;
 
   // scene kinds
