diff -ruN a/rtl/gifhorn.sv b/rtl/gifhorn.sv
--- a/rtl/gifhorn.sv
+++ b/rtl/gifhorn.sv
@@ -45,6 +45,8 @@
   logic                        status_taken;
   logic [15:0]                 unserved_count;
   logic [15:0]                 error_count;
+  logic [15:0]                 channel_disable;
+  logic [15:0]                 disabled_count;
 
   logic [PARTITIONS-1:0]       sample_valid;
   logic [2:0]                  sample_channel;
@@ -107,23 +109,26 @@
     .partition_ready (partition_ready),
     .stop            (stop_input),
     .empty           (input_empty),
+    .channel_disable (channel_disable),
     .status_taken    (status_taken),
-    .unserved_count  (unserved_count)
+    .unserved_count  (unserved_count),
+    .disabled_count  (disabled_count)
   );
 
   gifhorn_config_decoder u_config_decoder (
-    .clk            (clk),
-    .rst_n          (reset_n),
-    .beat_valid     (config_valid),
-    .beat_data      (config_data),
-    .beat_last      (config_last),
-    .cfg_valid      (cfg_valid),
-    .cfg_address    (cfg_address),
-    .cfg_data       (cfg_data),
-    .exercise       (exercise),
-    .status_request (status_request),
-    .status_taken   (status_taken),
-    .error_count    (error_count)
+    .clk             (clk),
+    .rst_n           (reset_n),
+    .beat_valid      (config_valid),
+    .beat_data       (config_data),
+    .beat_last       (config_last),
+    .cfg_valid       (cfg_valid),
+    .cfg_address     (cfg_address),
+    .cfg_data        (cfg_data),
+    .exercise        (exercise),
+    .channel_disable (channel_disable),
+    .status_request  (status_request),
+    .status_taken    (status_taken),
+    .error_count     (error_count)
   );
 
   // partitions
@@ -244,6 +249,7 @@
     .status_request (status_request),
     .unserved_count (unserved_count),
     .error_count    (error_count),
+    .disabled_count (disabled_count),
     .status_taken   (status_taken),
     .queue_room     (queue_room),
     .push_valid     (push_valid),
diff -ruN a/rtl/gifhorn_config_decoder.sv b/rtl/gifhorn_config_decoder.sv
--- a/rtl/gifhorn_config_decoder.sv
+++ b/rtl/gifhorn_config_decoder.sv
@@ -2,8 +2,8 @@
 // and become register writes, which go out to every partition on the
 // registered cfg_* bus in the cycle after the data beat, just as a sample
 // does. The decoder keeps its place in a packet across sample beats, keeps
-// the exercise bit for the top's own memories and clock gates, and counts
-// malformed beats for the status report.
+// the exercise bit for the top's own memories and clock gates and the channel
+// enables for steering, and counts malformed beats for the status report.
 
 module gifhorn_config_decoder
   import gifhorn_pkg::*;
@@ -20,6 +20,7 @@
   output logic [15:0] cfg_data,
 
   output logic        exercise,
+  output logic [15:0] channel_disable,
   output logic        status_request,
   input  logic        status_taken,
   output logic [15:0] error_count
@@ -29,6 +30,8 @@
   logic        discard_q;
   logic        unknown_q;
   logic [1:0]  address_q;
+  logic        channel_select_q;
+  logic        channel_address;
   logic        address_beat;
   logic        data_beat;
   logic        write;
@@ -37,11 +40,13 @@
   logic [1:0]  cfg_address_q;
   logic [15:0] cfg_data_q;
   logic        exercise_q;
+  logic [15:0] channel_disable_q;
   logic [15:0] error_q;
 
   assign address_beat = beat_valid && !expect_data_q;
   assign data_beat = beat_valid && expect_data_q;
   assign write = data_beat && !discard_q && !unknown_q;
+  assign channel_address = beat_data[7:0] == REG_CHANNEL_ENABLE;
 
   // An address beat with tlast ends the packet by itself and counts once, even
   // when its upper byte is bad as well.
@@ -55,22 +60,25 @@
       discard_q <= 1'b0;
       unknown_q <= 1'b0;
       address_q <= 2'd0;
+      channel_select_q <= 1'b0;
     end else if (address_beat) begin
       expect_data_q <= !beat_last;
       discard_q <= beat_data[15:8] != 8'd0;
-      unknown_q <= beat_data[7:2] != 6'd0;
+      unknown_q <= beat_data[7:2] != 6'd0 && !channel_address;
       address_q <= beat_data[1:0];
+      channel_select_q <= channel_address;
     end else if (data_beat) begin
       expect_data_q <= 1'b0;
     end
   end
 
-  // broadcast to the partitions
+  // Broadcast to the partitions. A channel enable write stays in the top,
+  // since the partitions decode only the two low address bits.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       cfg_valid_q <= 1'b0;
     end else begin
-      cfg_valid_q <= write && {6'd0, address_q} != REG_STATUS_REQUEST;
+      cfg_valid_q <= write && {6'd0, address_q} != REG_STATUS_REQUEST && !channel_select_q;
     end
   end
 
@@ -90,6 +98,16 @@
     end
   end
 
+  // Channel enables, kept inverted so that their flops reset to 0 like every
+  // other flop of the top
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      channel_disable_q <= 16'd0;
+    end else if (write && channel_select_q) begin
+      channel_disable_q <= ~beat_data;
+    end
+  end
+
   // error count
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -105,6 +123,7 @@
   assign cfg_address = {6'd0, cfg_address_q};
   assign cfg_data = cfg_data_q;
   assign exercise = exercise_q;
+  assign channel_disable = channel_disable_q;
   assign status_request = write && {6'd0, address_q} == REG_STATUS_REQUEST;
   assign error_count = error_q;
 
diff -ruN a/rtl/gifhorn_pkg.sv b/rtl/gifhorn_pkg.sv
--- a/rtl/gifhorn_pkg.sv
+++ b/rtl/gifhorn_pkg.sv
@@ -22,6 +22,7 @@
   localparam logic [7:0] REG_THRESHOLD = 8'h01;
   localparam logic [7:0] REG_CONTROL = 8'h02;
   localparam logic [7:0] REG_STATUS_REQUEST = 8'h03;
+  localparam logic [7:0] REG_CHANNEL_ENABLE = 8'h04;
 
   localparam logic [4:0] SF_ENABLE_RESET = 5'h1f;
   localparam logic [7:0] THRESHOLD_RESET = 8'h40;
diff -ruN a/rtl/gifhorn_report_merger.sv b/rtl/gifhorn_report_merger.sv
--- a/rtl/gifhorn_report_merger.sv
+++ b/rtl/gifhorn_report_merger.sv
@@ -21,6 +21,7 @@
   input  logic                        status_request,
   input  logic [15:0]                 unserved_count,
   input  logic [15:0]                 error_count,
+  input  logic [15:0]                 disabled_count,
   output logic                        status_taken,
 
   input  logic                        queue_room,
@@ -142,7 +143,7 @@
   // whether the queue takes it.
   always_ff @(posedge clk) begin
     if (status_waiting_q) begin
-      push_data_q <= {REPORT_STATUS, 14'd0, unserved_count, error_count, 16'd0};
+      push_data_q <= {REPORT_STATUS, 14'd0, unserved_count, error_count, disabled_count};
     end else begin
       push_data_q <= {REPORT_PREAMBLE, selected_partition, selected_report};
     end
diff -ruN a/rtl/gifhorn_steering.sv b/rtl/gifhorn_steering.sv
--- a/rtl/gifhorn_steering.sv
+++ b/rtl/gifhorn_steering.sv
@@ -2,7 +2,8 @@
 // s_axis_tready comes from a register that looks at the buffer's next state.
 // The head beat goes to the configuration decoder if it is a configuration
 // beat, to its partition once that partition's registered sample_ready is
-// high, or is dropped and counted if no partition serves its channel.
+// high, or is dropped and counted if no partition serves its channel or its
+// channel is disabled.
 
 module gifhorn_steering
   import gifhorn_pkg::*;
@@ -30,8 +31,11 @@
   input  logic                  stop,
   output logic                  empty,
 
+  input  logic [15:0]           channel_disable,
+
   input  logic                  status_taken,
-  output logic [15:0]           unserved_count
+  output logic [15:0]           unserved_count,
+  output logic [15:0]           disabled_count
 );
 
   typedef struct packed {
@@ -53,13 +57,17 @@
   logic                   pop;
   logic                   send;
   logic                   drop;
+  logic                   drop_disabled;
+  logic                   route;
   logic                   head_served;
+  logic                   head_disabled;
   logic [3:0]             head_partition;
   logic [2:0]             head_channel;
   logic [PARTITIONS-1:0]  sample_valid_q;
   logic [2:0]             sample_channel_q;
   logic [15:0]            sample_data_q;
   logic [15:0]            unserved_q;
+  logic [15:0]            disabled_q;
 
   assign incoming = '{user: s_axis_tuser, last: s_axis_tlast, id: s_axis_tid, data: s_axis_tdata};
   assign push = s_axis_tvalid && tready_q;
@@ -68,17 +76,22 @@
   assign head_served = {1'b0, head_q.id} < 5'(SERVED_CHANNELS);
   assign head_partition = head_q.id / 4'(CHANNELS_PER_PARTITION);
   assign head_channel = 3'(head_q.id % 4'(CHANNELS_PER_PARTITION));
+  assign head_disabled = channel_disable[head_q.id];
 
   always_comb begin
     pop = 1'b0;
     send = 1'b0;
     drop = 1'b0;
+    drop_disabled = 1'b0;
     if (count_q != 2'd0) begin
       if (head_q.user) begin
         pop = 1'b1;
       end else if (!head_served) begin
         pop = 1'b1;
         drop = 1'b1;
+      end else if (head_disabled) begin
+        pop = 1'b1;
+        drop_disabled = 1'b1;
       end else if (ready_q[head_partition[1:0]]) begin
         pop = 1'b1;
         send = 1'b1;
@@ -86,6 +99,11 @@
     end
   end
 
+  // A sample of a disabled channel also loads the sample registers when its
+  // partition is ready, as in release 1.0, because only sample_valid tells the
+  // partition to take them.
+  assign route = count_q != 2'd0 && !head_q.user && head_served && ready_q[head_partition[1:0]];
+
   // buffer
   assign count_next = count_q + {1'b0, push} - {1'b0, pop};
 
@@ -135,7 +153,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (send) begin
+    if (route) begin
       sample_channel_q <= head_channel;
       sample_data_q <= head_q.data;
     end
@@ -152,6 +170,17 @@
     end
   end
 
+  // beats of disabled channels
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      disabled_q <= 16'd0;
+    end else if (status_taken) begin
+      disabled_q <= {15'd0, drop_disabled};
+    end else if (drop_disabled && disabled_q != 16'hffff) begin
+      disabled_q <= disabled_q + 16'd1;
+    end
+  end
+
   assign s_axis_tready = tready_q;
   assign config_valid = pop && head_q.user;
   assign config_data = head_q.data;
@@ -162,5 +191,6 @@
   assign partition_ready = ready_q;
   assign empty = count_q == 2'd0 && !tready_q;
   assign unserved_count = unserved_q;
+  assign disabled_count = disabled_q;
 
 endmodule
