diff -ruN a/rtl/config_sync.sv b/rtl/config_sync.sv
--- a/rtl/config_sync.sv
+++ b/rtl/config_sync.sv
@@ -24,6 +24,7 @@
   output logic                  core_kick_enabled,
   output logic                  core_marker_error_event,
   output logic                  core_framing_error_event,
+  output logic                  core_kick_clipped_event,
 
   output logic [BANK_WIDTH-1:0] cfg_bank0,
   output logic [BANK_WIDTH-1:0] cfg_bank1,
@@ -34,6 +35,7 @@
   input  logic                  kick_enabled,
   input  logic                  marker_error,
   input  logic                  framing_error,
+  input  logic                  kick_clipped,
 
   output logic                  table_request,
   output logic [1:0]            table_macro,
@@ -73,7 +75,7 @@
   logic       status_request_ring;
   logic       status_seen;            // acknowledge toggle
   logic       status_fresh;
-  logic [2:0] status_payload_ring;
+  logic [3:0] status_payload_ring;
 
   // Core domain
   logic                  core_in_reset_flag;
@@ -96,9 +98,10 @@
   logic                  table_result;
   logic                  status_ack_core;
   logic                  status_request;  // toggle
-  logic [2:0]            status_payload;
+  logic [3:0]            status_payload;
   logic                  marker_pending;
   logic                  framing_pending;
+  logic                  clipped_pending;
 
   // IN-RESET FLAGS
   // Each flag is set with its own domain's reset and seen by the other domain
@@ -262,6 +265,7 @@
       core_kick_enabled <= 1'b0;
       core_marker_error_event <= 1'b0;
       core_framing_error_event <= 1'b0;
+      core_kick_clipped_event <= 1'b0;
     end else begin
       status_seen <= status_request_ring;
       status_fresh <= status_request_ring != status_seen;
@@ -270,6 +274,7 @@
       end
       core_marker_error_event <= status_fresh & status_payload_ring[1];
       core_framing_error_event <= status_fresh & status_payload_ring[0];
+      core_kick_clipped_event <= status_fresh & status_payload_ring[3];
       if (core_in_reset) begin
         core_kick_enabled <= 1'b0;
       end else if (status_fresh) begin
@@ -426,14 +431,18 @@
       status_payload <= '0;
       marker_pending <= 1'b0;
       framing_pending <= 1'b0;
+      clipped_pending <= 1'b0;
     end else if (status_ack_core == status_request) begin
       status_request <= ~status_request;
-      status_payload <= {kick_enabled, marker_pending | marker_error, framing_pending | framing_error};
+      status_payload <= {clipped_pending | kick_clipped, kick_enabled, marker_pending | marker_error,
+                         framing_pending | framing_error};
       marker_pending <= 1'b0;
       framing_pending <= 1'b0;
+      clipped_pending <= 1'b0;
     end else begin
       marker_pending <= marker_pending | marker_error;
       framing_pending <= framing_pending | framing_error;
+      clipped_pending <= clipped_pending | kick_clipped;
     end
   end
 
diff -ruN a/rtl/kick_output.sv b/rtl/kick_output.sv
--- a/rtl/kick_output.sv
+++ b/rtl/kick_output.sv
@@ -7,10 +7,12 @@
   input  logic [3:0]  slot_position,
   input  bucket_tag_t tag2,
   input  logic [13:0] kick_value,
+  input  logic        kick_clipped,
   output logic [13:0] kick_data,
   output logic        kick_valid,
   output logic        kick_bunch_start,
-  output logic        kick_turn_start
+  output logic        kick_turn_start,
+  output logic        kick_clipped_event
 );
 
   logic kick_active;
@@ -26,11 +28,13 @@
       kick_valid <= 1'b0;
       kick_bunch_start <= 1'b0;
       kick_turn_start <= 1'b0;
+      kick_clipped_event <= 1'b0;
     end else begin
       kick_data <= kick_active ? kick_value : 14'd0;
       kick_valid <= kick_active;
       kick_bunch_start <= kick_active & first_slice;
       kick_turn_start <= tag2.marker & first_slice;
+      kick_clipped_event <= kick_active & kick_clipped;
     end
   end
 
diff -ruN a/rtl/launeddas_wbd.sv b/rtl/launeddas_wbd.sv
--- a/rtl/launeddas_wbd.sv
+++ b/rtl/launeddas_wbd.sv
@@ -67,6 +67,7 @@
   logic                  core_kick_enabled;
   logic                  core_marker_error_event;
   logic                  core_framing_error_event;
+  logic                  core_kick_clipped_event;
 
   // TABLE WRITES
   logic        table_request;
@@ -94,6 +95,8 @@
   logic [1:0][15:0]            amplitude_first;
   logic [MODES-1:0][1:0][15:0] filtered;
   logic [13:0]                 kick_value;
+  logic                        kick_clipped;
+  logic                        kick_clipped_event;
 
   // MEMORY PORTS
   logic        proj_read_en_a;
@@ -179,7 +182,8 @@
     .core_in_reset            (core_in_reset),
     .core_kick_enabled        (core_kick_enabled),
     .core_marker_error_event  (core_marker_error_event),
-    .core_framing_error_event (core_framing_error_event)
+    .core_framing_error_event (core_framing_error_event),
+    .core_kick_clipped_event  (core_kick_clipped_event)
   );
 
   config_sync #(
@@ -204,6 +208,7 @@
     .core_kick_enabled        (core_kick_enabled),
     .core_marker_error_event  (core_marker_error_event),
     .core_framing_error_event (core_framing_error_event),
+    .core_kick_clipped_event  (core_kick_clipped_event),
     .cfg_bank0                (cfg_bank0),
     .cfg_bank1                (cfg_bank1),
     .bank_landed              (bank_landed),
@@ -213,6 +218,7 @@
     .kick_enabled             (kick_enabled),
     .marker_error             (marker_error),
     .framing_error            (framing_error),
+    .kick_clipped             (kick_clipped_event),
     .table_request            (table_request),
     .table_macro              (table_macro),
     .table_address            (table_address),
@@ -338,7 +344,8 @@
     .basis_read_data_b  (resyn_read_data_b),
     .resyn_read_request (resyn_read_request),
     .resyn_sets_in_use  (resyn_sets_in_use),
-    .kick_value         (kick_value)
+    .kick_value         (kick_value),
+    .kick_clipped       (kick_clipped)
   );
 
   kick_output u_kick_output (
@@ -346,11 +353,13 @@
     .rst_n            (core_reset_n),
     .slot_position    (slot_position),
     .tag2             (tag2),
-    .kick_value       (kick_value),
-    .kick_data        (kick_data),
-    .kick_valid       (kick_valid),
-    .kick_bunch_start (kick_bunch_start),
-    .kick_turn_start  (kick_turn_start)
+    .kick_value         (kick_value),
+    .kick_clipped       (kick_clipped),
+    .kick_data          (kick_data),
+    .kick_valid         (kick_valid),
+    .kick_bunch_start   (kick_bunch_start),
+    .kick_turn_start    (kick_turn_start),
+    .kick_clipped_event (kick_clipped_event)
   );
 
   // BASIS MEMORIES
diff -ruN a/rtl/resynthesis.sv b/rtl/resynthesis.sv
--- a/rtl/resynthesis.sv
+++ b/rtl/resynthesis.sv
@@ -23,7 +23,8 @@
   output logic                         resyn_read_request,
   output logic [15:0]                  resyn_sets_in_use,
 
-  output logic [13:0]                  kick_value
+  output logic [13:0]                  kick_value,
+  output logic                         kick_clipped
 );
 
   localparam int LANES = 2 * MODES;
@@ -34,6 +35,10 @@
   logic signed [30:0]      mode_sum [MODES];
   logic signed [30:0]      tree_sum;
   logic signed [30:0]      tree;
+  logic signed [31:0]      tree_wide;
+  logic [3:0]              clip_shift;
+  logic signed [31:0]      clip_high;
+  logic signed [31:0]      clip_low;
 
   // BASIS READ REQUESTS
   // Kick slice s is addressed at edge 28 + s: slices 0 to 4 from tag1 at
@@ -104,4 +109,24 @@
   // KICK ROUNDING
   assign kick_value = saturate14(round_shift(tree, resyn_shift[tag2.bank]));
 
+  // CLIP FLAG
+  // round(K, r) leaves [-2^13, 2^13 - 1] exactly when K >= 2^(r+13) - 2^(r-1) or
+  // K < -2^(r+13) - 2^(r-1) (no half term for r = 0), so the flag compares the adder
+  // tree register with a threshold pair per shift and needs neither shifter nor adder.
+  assign clip_shift = resyn_shift[tag2.bank];
+  assign tree_wide = tree;
+
+  always_comb begin
+    clip_high = 32'sd8192;
+    clip_low = -32'sd8192;
+    for (int shift = 1; shift < 16; shift++) begin
+      if (clip_shift == 4'(shift)) begin
+        clip_high = (32'sd8192 <<< shift) - (32'sd1 <<< (shift - 1));
+        clip_low = -(32'sd8192 <<< shift) - (32'sd1 <<< (shift - 1));
+      end
+    end
+  end
+
+  assign kick_clipped = (tree_wide >= clip_high) | (tree_wide < clip_low);
+
 endmodule
diff -ruN a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -33,7 +33,8 @@
   input  logic                  core_in_reset,
   input  logic                  core_kick_enabled,
   input  logic                  core_marker_error_event,
-  input  logic                  core_framing_error_event
+  input  logic                  core_framing_error_event,
+  input  logic                  core_kick_clipped_event
 );
 
   localparam logic [2:0] OPCODE_WRITE = 3'b001;
@@ -90,9 +91,9 @@
   logic        bank_clean;
   logic        core_in_reset_previous;
   logic        bank_resend;
-  logic [14:8] sticky;
-  logic [14:8] sticky_set;
-  logic [14:8] sticky_clear;
+  logic [15:8] sticky;
+  logic [15:8] sticky_set;
+  logic [15:8] sticky_clear;
   logic [15:0] status_value;
 
   logic [3:0]  proj_shift;
@@ -247,17 +248,18 @@
   assign sticky_set[12] = frame_end & (position != 3'd4);
   assign sticky_set[13] = core_marker_error_event;
   assign sticky_set[14] = core_framing_error_event;
-  assign sticky_clear = (write_execute && frame_address == ADDRESS_STATUS) ? write_value[14:8] : '0;
+  assign sticky_set[15] = core_kick_clipped_event;
+  assign sticky_clear = (write_execute && frame_address == ADDRESS_STATUS) ? write_value[15:8] : '0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      sticky <= 7'b000_0001;
+      sticky <= 8'b0000_0001;
     end else begin
       sticky <= (sticky & ~sticky_clear) | sticky_set;
     end
   end
 
-  assign status_value = {1'b0, sticky, 3'b0, core_kick_enabled, core_in_reset, bank_clean, table_busy, commit_busy};
+  assign status_value = {sticky, 3'b0, core_kick_enabled, core_in_reset, bank_clean, table_busy, commit_busy};
 
   // BANK REGISTERS
   // Every register has its own clock gate, opened only by an accepted write.
