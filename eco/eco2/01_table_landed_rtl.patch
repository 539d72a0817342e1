diff -ruN a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -25,9 +25,7 @@
 
   input  logic                  commit_busy,
   input  logic                  table_busy,
-  /* verilator lint_off UNUSEDSIGNAL */
-  input  logic                  table_landed,   // not needed here, TABLE_BUSY falls with it
-  /* verilator lint_on UNUSEDSIGNAL */
+  input  logic                  table_landed,
   input  logic                  table_discarded_event,
   input  logic                  table_aborted_event,
   input  logic                  core_in_reset,
@@ -49,7 +47,8 @@
   localparam logic [7:0] ADDRESS_RESYN_SHIFT = 8'h11;
   localparam logic [7:0] ADDRESS_MODE = 8'h20;
 
-  localparam logic [15:0] IDENT_VALUE = {8'h4C, 4'h0, 4'(MODES)};
+  localparam logic [3:0] REVISION = 4'h1;
+  localparam logic [15:0] IDENT_VALUE = {8'h4C, REVISION, 4'(MODES)};
   localparam int USED_WIDTH = MODE_BASE + MODE_STRIDE * MODES;
 
   logic [7:0]  in_data;
@@ -94,6 +93,8 @@
   logic [15:8] sticky;
   logic [15:8] sticky_set;
   logic [15:8] sticky_clear;
+  logic        table_landed_flag;     // STATUS bit 5
+  logic        table_landed_clear;
   logic [15:0] status_value;
 
   logic [3:0]  proj_shift;
@@ -259,7 +260,19 @@
     end
   end
 
-  assign status_value = {sticky, 3'b0, core_kick_enabled, core_in_reset, bank_clean, table_busy, commit_busy};
+  // TABLE_LANDED stays out of sticky, so that the metal-only change maps it onto one spare flop.
+  assign table_landed_clear = write_execute & (frame_address == ADDRESS_STATUS) & write_value[5];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      table_landed_flag <= 1'b0;
+    end else begin
+      table_landed_flag <= (table_landed_flag & ~table_landed_clear) | table_landed;
+    end
+  end
+
+  assign status_value = {sticky, 2'b0, table_landed_flag, core_kick_enabled, core_in_reset, bank_clean, table_busy,
+                         commit_busy};
 
   // BANK REGISTERS
   // Every register has its own clock gate, opened only by an accepted write.
