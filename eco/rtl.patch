diff --git a/rtl/prach.sv b/rtl/prach.sv
--- a/rtl/prach.sv
+++ b/rtl/prach.sv
@@ -70,6 +70,7 @@
   logic [15:0]       cfg_th_noise;
   logic [15:0]       cfg_th_det;
   logic [31:0]       cfg_det_floor;
+  logic [7:0]        cfg_root_mask;
 
   logic              core_running;
   logic              sample_running;
@@ -265,6 +266,7 @@
     .cfg_th_noise     (cfg_th_noise),
     .cfg_th_det       (cfg_th_det),
     .cfg_det_floor    (cfg_det_floor),
+    .cfg_root_mask    (cfg_root_mask),
     .running          (core_running),
     .root_request     (root_request),
     .root_address     (root_address),
@@ -313,6 +315,7 @@
     .cfg_th_noise     (cfg_th_noise),
     .cfg_th_det       (cfg_th_det),
     .cfg_det_floor    (cfg_det_floor),
+    .cfg_root_mask    (cfg_root_mask),
     .core_running     (core_running),
     .sample_running   (sample_running),
     .root_request     (root_request),
diff --git a/rtl/prach_core.sv b/rtl/prach_core.sv
--- a/rtl/prach_core.sv
+++ b/rtl/prach_core.sv
@@ -23,6 +23,7 @@
   input  logic [15:0]      cfg_th_noise,
   input  logic [15:0]      cfg_th_det,
   input  logic [31:0]      cfg_det_floor,
+  input  logic [7:0]       cfg_root_mask,
   output logic             running,
   input  logic             root_request,
   input  logic [8:0]       root_address,
@@ -42,6 +43,7 @@
   logic [2:0]       reps;
   logic [2:0]       groups;
   logic [3:0]       roots;
+  logic [7:0]       root_mask;
   logic [7:0]       cp_len;
   logic [3:0]       streams;
   logic [3:0]       scale;
@@ -118,11 +120,13 @@
     .cfg_th_noise   (cfg_th_noise),
     .cfg_th_det     (cfg_th_det),
     .cfg_det_floor  (cfg_det_floor),
+    .cfg_root_mask  (cfg_root_mask),
     .running        (running),
     .enable_seen    (enable_seen),
     .reps           (reps),
     .groups         (groups),
     .roots          (roots),
+    .root_mask      (root_mask),
     .cp_len         (cp_len),
     .streams        (streams),
     .scale          (scale),
@@ -239,6 +243,7 @@
     .rst            (rst),
     .scan_en        (scan_en),
     .roots          (roots),
+    .root_mask      (root_mask),
     .zone_len       (zone_len),
     .zones          (zones),
     .n_cs           (n_cs),
diff --git a/rtl/prach_core_control.sv b/rtl/prach_core_control.sv
--- a/rtl/prach_core_control.sv
+++ b/rtl/prach_core_control.sv
@@ -16,12 +16,14 @@
   input  logic [15:0] cfg_th_noise,
   input  logic [15:0] cfg_th_det,
   input  logic [31:0] cfg_det_floor,
+  input  logic [7:0]  cfg_root_mask,
 
   output logic        running,
   output logic        enable_seen,
   output logic [2:0]  reps,
   output logic [2:0]  groups,
   output logic [3:0]  roots,
+  output logic [7:0]  root_mask,
   output logic [7:0]  cp_len,
   output logic [3:0]  streams,
   output logic [3:0]  scale,
@@ -153,6 +155,7 @@
       th_noise <= cfg_th_noise;
       th_det <= cfg_th_det;
       det_floor <= cfg_det_floor;
+      root_mask <= cfg_root_mask;
     end
   end
 
diff --git a/rtl/prach_peak.sv b/rtl/prach_peak.sv
--- a/rtl/prach_peak.sv
+++ b/rtl/prach_peak.sv
@@ -4,6 +4,7 @@
   input  logic        scan_en,
 
   input  logic [3:0]  roots,
+  input  logic [7:0]  root_mask,
   input  logic [8:0]  zone_len,
   input  logic [6:0]  zones,
   input  logic [7:0]  n_cs,
@@ -91,6 +92,7 @@
   logic        product_above_floor;
   logic [41:0] product;
   logic        detect;
+  logic        root_muted;
 
   logic [41:0] sum_total;
   logic [41:0] sum_noise;
@@ -343,8 +345,14 @@
   // third stage: detection rule
   // both tests grow with the energy, so testing every lag of the zone and
   // keeping the OR gives the decision on zmax without waiting for the maximum.
+  // a muted root's zones never detect, so they retire at once and push no
+  // record
+  assign root_muted = root_mask[root];
+
   always_ff @(posedge peak_clk) begin
-    if (product_valid) begin
+    if (root_muted) begin
+      detect <= 1'b0;
+    end else if (product_valid) begin
       detect <= (!product_first & detect) | (product_above_floor & ({8'd0, product, 8'd0} > threshold));
     end
   end
diff --git a/rtl/prach_registers.sv b/rtl/prach_registers.sv
--- a/rtl/prach_registers.sv
+++ b/rtl/prach_registers.sv
@@ -32,6 +32,7 @@
   output logic [15:0] cfg_th_noise,
   output logic [15:0] cfg_th_det,
   output logic [31:0] cfg_det_floor,
+  output logic [7:0]  cfg_root_mask,
 
   input  logic        core_running,
   input  logic        sample_running,
@@ -82,6 +83,8 @@
   logic [3:0]  taken_index;
   logic        taken_mapped;
   logic        taken_word;
+  logic        taken_mask;
+  logic        mask_address;
 
   logic        core_running_seen;
   logic        sample_running_seen;
@@ -108,17 +111,24 @@
   logic        refused;
   logic        first_write;
   logic        accepted;
+  logic        mask_write;
   logic        root_start;
   logic        root_raise;
   logic        root_done;
 
   // address phase
+  // ROOT_MASK takes the index of STREAMS, so that it shares the decode, the
+  // write checks and the response of a configuration register, and
+  // taken_mask steers its write and read data apart
+  assign mask_address = (haddr[11:2] == 10'h010);
+
   always_ff @(posedge clk) begin
     if (hready) begin
       taken <= hsel & ((htrans == 2'b10) | (htrans == 2'b11));
       taken_write <= hwrite;
-      taken_index <= haddr[5:2];
-      taken_mapped <= (haddr[11:6] == 6'd0) & (haddr[1:0] == 2'd0);
+      taken_index <= mask_address ? AddressStreams : haddr[5:2];
+      taken_mapped <= ((haddr[11:6] == 6'd0) | mask_address) & (haddr[1:0] == 2'd0);
+      taken_mask <= mask_address;
       taken_word <= (hsize == 3'b010);
     end
   end
@@ -214,6 +224,7 @@
   assign first_write = (state == FIRST) & taken & ~rst & ~decode_error & taken_write
                      & (taken_index != AddressRootDataHi);
   assign accepted = first_write & ~refused;
+  assign mask_write = first_write & taken_mask & ~(enable | running_seen | settling);
 
   // root write handshake
   assign root_start = (state == FIRST) & taken & ~rst & ~decode_error & taken_write
@@ -340,6 +351,7 @@
       cfg_th_noise <= 16'h0200;
       cfg_th_det <= 16'h0a00;
       cfg_det_floor <= 32'd1;
+      cfg_root_mask <= 8'd0;
       root_address <= 9'd0;
       root_data_low <= 32'd0;
       root_data_high <= 32'd0;
@@ -356,7 +368,9 @@
             cfg_cp_len <= hwdata[23:16];
           end
           AddressStreams: begin
-            cfg_streams <= hwdata[3:0];
+            if (!taken_mask) begin
+              cfg_streams <= hwdata[3:0];
+            end
           end
           AddressFreq: begin
             cfg_freq <= hwdata[15:0];
@@ -391,6 +405,9 @@
       if (root_done & ~root_error_sample) begin
         root_data_high <= root_held_high;
       end
+      if (mask_write) begin
+        cfg_root_mask <= hwdata[7:0];
+      end
     end
   end
 
@@ -432,6 +449,9 @@
       AddressDropped: hrdata = dropped;
       AddressLanes: hrdata[7:0] = 8'(LANES);
     endcase
+    if (taken_mask) begin
+      hrdata = {24'd0, cfg_root_mask};
+    end
   end
 
 endmodule
