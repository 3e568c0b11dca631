--- a/rtl/wfs.sv
+++ b/rtl/wfs.sv
@@ -112,6 +112,7 @@
   logic        frame_loaded;
   logic        synced;
   logic        active_half;
+  logic        underrun_seen;
   logic [15:0] strobe_count;
   logic [15:0] active_epoch;
   logic [15:0] underrun_count;
@@ -135,6 +136,7 @@
     .frame_loaded(frame_loaded),
     .synced(synced),
     .active_half(active_half),
+    .underrun_seen(underrun_seen),
     .strobe_count(strobe_count),
     .active_epoch(active_epoch),
     .underrun_count(underrun_count),
@@ -284,7 +286,8 @@
     .active_epoch(active_epoch),
     .underrun_count(underrun_count),
     .late_count(late_count),
-    .bad_count(bad_count)
+    .bad_count(bad_count),
+    .underrun_seen(underrun_seen)
   );
 
   // range-model interpolator
--- a/rtl/wfs_regs.sv
+++ b/rtl/wfs_regs.sv
@@ -24,6 +24,7 @@
   input  logic                   frame_loaded,
   input  logic                   synced,
   input  logic                   active_half,
+  input  logic                   underrun_seen,
   input  logic [15:0]            strobe_count,
   input  logic [15:0]            active_epoch,
   input  logic [15:0]            underrun_count,
@@ -86,7 +87,7 @@
 
   // revision, from tie cells that a metal change can swap
   wfs_revision #(
-    .VALUE(8'h01)
+    .VALUE(8'h02)
   ) u_revision (
     .revision(revision)
   );
@@ -97,7 +98,7 @@
     case (register_index)
       REG_ID: register_data = {16'h5746, 8'(LANES), revision};
       REG_EPOCH_CFG: register_data = {12'd0, cfg_shift, 4'd0, cfg_interval};
-      REG_STATUS: register_data = {27'd0, active_half, synced, frame_loaded, frame_held, running};
+      REG_STATUS: register_data = {26'd0, underrun_seen, active_half, synced, frame_loaded, frame_held, running};
       REG_STROBES: register_data = {16'd0, strobe_count};
       REG_ACTIVE_EPOCH: register_data = {16'd0, active_epoch};
       REG_UNDERRUNS: register_data = {16'd0, underrun_count};
--- a/rtl/wfs_sequencer.sv
+++ b/rtl/wfs_sequencer.sv
@@ -38,7 +38,8 @@
   output logic [15:0]           active_epoch,
   output logic [15:0]           underrun_count,
   output logic [15:0]           late_count,
-  output logic [15:0]           bad_count
+  output logic [15:0]           bad_count,
+  output logic                  underrun_seen
 );
 
   // the interval pass starts with slot 0 of the sixth frame after a boundary (24 cycles)
@@ -297,6 +298,15 @@
     end
   end
 
+  // first underrun since reset, held until the next reset
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      underrun_seen <= 1'b0;
+    end else if (underrun) begin
+      underrun_seen <= 1'b1;
+    end
+  end
+
   // slot and interval counters
   always_comb begin
     valid_next = running;
