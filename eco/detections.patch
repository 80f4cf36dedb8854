ECO 1 of Allier-IIE: the DETECTIONS register (release 1.1).
Written by eco/make_patch.py from an edited copy of the released sources; make applies it
to a copy under build/eco/src. rtl/ and tb/ in the repository stay as released.

diff -ruN a/rtl/allier_regs.sv b/rtl/allier_regs.sv
--- a/rtl/allier_regs.sv
+++ b/rtl/allier_regs.sv
@@ -28,6 +28,8 @@
   input  logic                                  line_error_set,
   input  logic [LATENCY_W-1:0]                  latency_max,
   output logic                                  latency_clear,
+  input  logic                                  detection_valid,
+  input  logic                                  detection_ready,
 
   // FEATURE STORE
   output logic                                  feature_request,
@@ -41,6 +43,7 @@
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
   localparam logic [1:0] DECERR = 2'b11;
+  localparam int DETECTIONS_W = 16;
 
   typedef enum logic [1:0] {
     WAIT_REQUEST,
@@ -56,6 +59,8 @@
   logic        busy;
   logic        idle;
   logic        line_error;
+  logic        detection_transfer;
+  logic [DETECTIONS_W-1:0] detections;
 
   // RESET INDICATION
   // A register with an asynchronous set, so the configuration side samples a clean level.
@@ -73,6 +78,7 @@
   logic                 is_scale;
   logic                 is_stages;
   logic                 is_latency;
+  logic                 is_detections;
   logic                 is_threshold;
   logic                 is_first;
   logic                 is_feature;
@@ -93,6 +99,7 @@
   assign is_scale = access_address == 12'h002;
   assign is_stages = access_address == 12'h003;
   assign is_latency = access_address == 12'h004;
+  assign is_detections = access_address == 12'h005;
   assign is_threshold = access_address[11:5] == 7'h02;
   assign is_first = access_address[11:5] == 7'h03;
   assign is_feature = access_address[11];
@@ -105,7 +112,7 @@
 
   always_comb begin
     decode_data = '0;
-    if (!(is_control || is_status || is_scale || is_stages || is_latency || is_threshold || is_first || is_feature)) begin
+    if (!(is_control || is_status || is_scale || is_stages || is_latency || is_detections || is_threshold || is_first || is_feature)) begin
       decode_response = DECERR;
     end else if (refused) begin
       decode_response = SLVERR;
@@ -127,6 +134,9 @@
     end
     if (is_latency) begin
       decode_data[LATENCY_W-1:0] = latency_max;
+    end
+    if (is_detections) begin
+      decode_data[DETECTIONS_W-1:0] = detections;
     end
     if (is_threshold) begin
       decode_data[STAGE_SUM_W-1:0] = stage_threshold[stage_index*STAGE_SUM_W +: STAGE_SUM_W];
@@ -236,6 +246,24 @@
     end
   end
 
+  // DETECTION COUNT
+  // The output port's handshake is registered once, so the count moves one edge after a
+  // transfer. A write clears the count, and a transfer registered at the same edge is counted
+  // after the clear. The count holds at its maximum.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      detection_transfer <= 1'b0;
+      detections <= '0;
+    end else begin
+      detection_transfer <= detection_valid && detection_ready;
+      if (perform && access_write && is_detections) begin
+        detections <= DETECTIONS_W'(detection_transfer);
+      end else if (detection_transfer && !(&detections)) begin
+        detections <= detections + 1'b1;
+      end
+    end
+  end
+
   // STAGE TABLES
   for (genvar s = 0; s < MAX_STAGES; s++) begin : g_stage
     logic threshold_clk;
diff -ruN a/rtl/allier_top.sv b/rtl/allier_top.sv
--- a/rtl/allier_top.sv
+++ b/rtl/allier_top.sv
@@ -147,6 +147,8 @@
     .line_error_set(line_error),
     .latency_max(latency_max),
     .latency_clear(latency_clear),
+    .detection_valid(m_axis_det_tvalid),
+    .detection_ready(m_axis_det_tready),
     .feature_request(feature_request),
     .feature_write(feature_write),
     .feature_address(feature_address),
