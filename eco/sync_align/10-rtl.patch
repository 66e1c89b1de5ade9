diff -ru a/rtl/txdfe.sv b/rtl/txdfe.sv
--- a/rtl/txdfe.sv
+++ b/rtl/txdfe.sv
@@ -62,6 +62,7 @@
   );
 
   // sync bus
+  logic                       sync_delay;
   logic [CHAINS-1:0]          tx_enable;
   logic                       frame_strobe;
   logic [TIMESTAMP_WIDTH-1:0] timestamp;
@@ -70,6 +71,7 @@
     .clk(core_clk),
     .rst_n(top_rst_n),
     .sync_in(sync_in),
+    .delay(sync_delay),
     .sync_out(sync_out),
     .tx_enable(tx_enable),
     .frame_strobe(frame_strobe),
@@ -159,6 +161,7 @@
     .underflow_event(underflow_event),
     .frame_strobe(frame_strobe),
     .timestamp(timestamp),
+    .sync_delay(sync_delay),
     .table_write(table_write),
     .table_tile(table_tile),
     .table_address(table_address),
diff -ru a/rtl/txdfe_control.sv b/rtl/txdfe_control.sv
--- a/rtl/txdfe_control.sv
+++ b/rtl/txdfe_control.sv
@@ -15,6 +15,7 @@
   input  logic                       underflow_event,
   input  logic                       frame_strobe,
   input  logic [TIMESTAMP_WIDTH-1:0] timestamp,
+  output logic                       sync_delay,
   output logic                       table_write,
   output logic [2:0]                 table_tile,
   output logic [CFG_ADDR_WIDTH-1:0]  table_address,
@@ -82,6 +83,7 @@
   logic select_swap;
   logic select_capture;
   logic select_time;
+  logic select_sync;
   logic select_gain;
   logic select_level;
   logic select_memory;
@@ -94,10 +96,11 @@
   assign select_swap = {address, 2'b00} == ADDR_SWAP;
   assign select_capture = {address, 2'b00} == ADDR_CAPTURE;
   assign select_time = {address, 2'b00} == ADDR_CAPTURE_TIME;
+  assign select_sync = {address, 2'b00} == ADDR_SYNC;
   assign select_gain = address[15:12] == REGION_GAIN && !address[11] && {30'b0, address[7:6]} < TAPS;
   assign select_level = address[15:12] == REGION_LEVEL && !address[11];
   assign select_memory = address[15:14] == REGION_CAPTURE;
-  assign mapped = select_id | select_config | select_stream | select_status | select_swap | select_capture | select_time | select_gain | select_level | select_memory;
+  assign mapped = select_id | select_config | select_stream | select_status | select_swap | select_capture | select_time | select_sync | select_gain | select_level | select_memory;
 
   // swap and capture state
   logic                       swap_waiting;
@@ -134,7 +137,8 @@
   assign write_error = !mapped | select_id | select_config | select_time | select_memory
     | (select_gain & swap_pending)
     | (select_swap & (data[9] ? !swap_cancellable : swap_pending))
-    | (select_capture & (data[5] ? !capture_disarmable : capture_busy));
+    | (select_capture & (data[5] ? !capture_disarmable : capture_busy))
+    | (select_sync & (swap_cancellable | capture_disarmable));
   assign access_error = write ? write_error : read_error;
   assign commit = state == EXECUTE && write && !access_error;
 
@@ -191,12 +195,13 @@
   logic [31:0] register_value;
 
   assign register_value = ({32{select_id}} & ID_VALUE)
-    | ({32{select_config}} & {30'b0, TAPS[1:0]})
+    | ({32{select_config}} & {24'b0, REVISION, 2'b0, TAPS[1:0]})
     | ({32{select_stream}} & {30'b0, start_level})
     | ({32{select_status}} & {16'b0, active_bank, 3'b0, capture_done, capture_running, capture_armed, swap_pending, underflow})
     | ({32{select_swap}} & {15'b0, swap_pending, 7'b0, swap_trigger, swap_mask})
     | ({32{select_capture}} & {25'b0, capture_done, capture_running, capture_armed, capture_trigger, capture_chain})
-    | ({32{select_time}} & {{(32-TIMESTAMP_WIDTH){1'b0}}, capture_time});
+    | ({32{select_time}} & {{(32-TIMESTAMP_WIDTH){1'b0}}, capture_time})
+    | ({32{select_sync}} & {31'b0, sync_delay});
 
   always_ff @(posedge clk) begin
     if (state == EXECUTE) begin
@@ -224,6 +229,14 @@
       underflow <= 1'b0;
   end
 
+  // sync bus delay
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      sync_delay <= 1'b0;
+    else if (commit && select_sync)
+      sync_delay <= data[0];
+  end
+
   // table writes to the broadcast register
   assign table_write = commit & (select_gain | select_level);
   assign table_tile = address[10:8];
diff -ru a/rtl/txdfe_pkg.sv b/rtl/txdfe_pkg.sv
--- a/rtl/txdfe_pkg.sv
+++ b/rtl/txdfe_pkg.sv
@@ -51,10 +51,12 @@
   parameter logic [15:0] ADDR_SWAP = 16'h0010;
   parameter logic [15:0] ADDR_CAPTURE = 16'h0014;
   parameter logic [15:0] ADDR_CAPTURE_TIME = 16'h0018;
+  parameter logic [15:0] ADDR_SYNC = 16'h001C;
   parameter logic [3:0] REGION_GAIN = 4'h1;
   parameter logic [3:0] REGION_LEVEL = 4'h2;
   parameter logic [1:0] REGION_CAPTURE = 2'b10;
 
   parameter logic [31:0] ID_VALUE = 32'h5458_4446;
+  parameter logic [3:0] REVISION = 4'd1;
 
 endpackage
diff -ru a/rtl/txdfe_sync_bus.sv b/rtl/txdfe_sync_bus.sv
--- a/rtl/txdfe_sync_bus.sv
+++ b/rtl/txdfe_sync_bus.sv
@@ -4,6 +4,7 @@
   input  logic                       clk,
   input  logic                       rst_n,
   input  logic [SYNC_WIDTH-1:0]      sync_in,
+  input  logic                       delay,
   output logic [SYNC_WIDTH-1:0]      sync_out,
   output logic [CHAINS-1:0]          tx_enable,
   output logic                       frame_strobe,
@@ -17,8 +18,21 @@
       sync_out <= sync_in;
   end
 
-  assign tx_enable = sync_out[CHAINS-1:0];
-  assign timestamp = sync_out[SYNC_WIDTH-2:CHAINS];
-  assign frame_strobe = sync_out[SYNC_WIDTH-1];
+  // the second stage has no reset because delay is 0 from reset until firmware writes SYNC, and the stage
+  // has refilled long before that
+  logic [SYNC_WIDTH-1:0] delayed;
+
+  always_ff @(posedge clk) begin
+    delayed <= sync_out;
+  end
+
+  // internal bus
+  logic [SYNC_WIDTH-1:0] bus;
+
+  assign bus = delay ? delayed : sync_out;
+
+  assign tx_enable = bus[CHAINS-1:0];
+  assign timestamp = bus[SYNC_WIDTH-2:CHAINS];
+  assign frame_strobe = bus[SYNC_WIDTH-1];
 
 endmodule
