ECO 1 of Allier-IIE: the DETECTIONS register (release 1.1).
Written by eco/make_patch.py from an edited copy of the released sources; make applies it
to a copy under build/eco/src. rtl/ and tb/ in the repository stay as released.

diff -ruN a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -247,6 +247,15 @@
 not at all. The slave also samples the synchronised core reset, ends an access in progress
 with SLVERR when it sees it, and accepts nothing new until it falls.
 
+Release 1.1 adds ``DETECTIONS`` at word 0x005 (interface, "Register map"). A register in
+``allier_regs`` takes the detection port's handshake (``m_axis_det_tvalid`` and
+``m_axis_det_tready``) at every edge, because ``tready`` arrives 3.6 ns into the cycle and a
+16-bit increment behind it would not close at the slow corner. A 16-bit count beside
+``LATENCY`` adds the registered handshake at the next edge and stops at 0xFFFF. A write to the
+register loads the count with the registered handshake, so a transfer at the clearing edge is
+kept. The count is read and cleared through the same handshake as every other register, and
+the core reset clears it.
+
 Clocks, resets and test
 -----------------------
 
@@ -263,3 +272,5 @@
 Coverage then stood at 99.4% of lines and 98.4% of branches in the tile and 98.5% and 97.4%
 at the top, and it is checked in CI from then on. A later RTL change needs a reason from a
 report, a review finding or a failing test, and is listed with it in the run records.
+Release 1.1 changes the RTL once, by the ECO that adds ``DETECTIONS``. That change is kept as a
+patch of the frozen files, and the repository's RTL stays as frozen.
diff -ruN a/model/allier_model.py b/model/allier_model.py
--- a/model/allier_model.py
+++ b/model/allier_model.py
@@ -32,9 +32,11 @@
 SCALE = 0x0008
 STAGES = 0x000C
 LATENCY = 0x0010
+DETECTIONS = 0x0014
 STAGE_THRESHOLD = 0x0100
 STAGE_FIRST = 0x0180
 FEATURE = 0x2000
+DETECTIONS_MAX = 0xFFFF
 
 
 def to_signed(value, bits):
@@ -286,6 +288,24 @@
 
 def detection_word(x0, y0, scale, value):
     return (x0 & 0x7F) << 25 | (y0 & 0x3FF) << 15 | (scale & 0xF) << 11 | (value & 0x7FF)
+
+
+# DETECTION COUNT
+
+class DetectionCount:
+    def __init__(self):
+        self.value = 0
+        self.registered = False
+
+    # One clk edge. The handshake is registered first, so a transfer is counted at the next
+    # edge, after a clear by a write at that edge.
+    def edge(self, transfer, write=False):
+        if write:
+            self.value = int(self.registered)
+        elif self.registered:
+            self.value = min(self.value + 1, DETECTIONS_MAX)
+        self.registered = bool(transfer)
+        return self.value
 
 
 def window_origins(height):
diff -ruN a/model/test_allier_model.py b/model/test_allier_model.py
--- a/model/test_allier_model.py
+++ b/model/test_allier_model.py
@@ -6,10 +6,10 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from allier_model import (  # noqa: E402
-    COLUMNS, Cascade, Feature, Rect, band_of, bank_conflicts, classify_stripe, conflict_free,
-    detection_word, feature_sum, group_tiles, integral, issue_schedule, lane_result,
-    row_group, realistic_cascade, rect_sum, run_stream, stage_trace, stream_beats,
-    synthetic_image, to_signed, window_origins, window_result)
+    COLUMNS, DETECTIONS_MAX, Cascade, DetectionCount, Feature, Rect, band_of, bank_conflicts,
+    classify_stripe, conflict_free, detection_word, feature_sum, group_tiles, integral,
+    issue_schedule, lane_result, row_group, realistic_cascade, rect_sum, run_stream,
+    stage_trace, stream_beats, synthetic_image, to_signed, window_origins, window_result)
 
 
 def flat(height, value):
@@ -307,6 +307,35 @@
         assert window_result(integral(rows), x0, y0, cascade)[0]
 
 
+# DETECTION COUNT
+
+def test_detection_count():
+    count = DetectionCount()
+    assert [count.edge(t) for t in (1, 1, 0, 1, 0, 0)] == [0, 1, 2, 2, 3, 3]
+
+    # A write at the edge that registers a transfer keeps it, one edge later it does not
+    count.edge(1)
+    assert count.edge(0, write=True) == 1
+    count.edge(1)
+    count.edge(0)
+    assert count.value == 2
+    assert count.edge(0, write=True) == 0
+    assert count.edge(0, write=True) == 0
+
+    count.value = DETECTIONS_MAX - 1
+    assert [count.edge(t) for t in (1, 1, 1, 0)] == [DETECTIONS_MAX - 1, DETECTIONS_MAX,
+                                                      DETECTIONS_MAX, DETECTIONS_MAX]
+    assert count.edge(0, write=True) == 0
+
+
+def test_every_window_detected():
+    # One feature without rectangles against the lowest stage threshold
+    cascade = Cascade([Feature((), 0, 0, 0, True)], [0], [-32768], 1)
+    assert len(classify_stripe(flat(24, 0), cascade)) == len(window_origins(24)) == 53
+    transfers = sum(len(window_origins(height)) for height in (1024, 1024, 500))
+    assert transfers == 65773 > DETECTIONS_MAX
+
+
 # ISSUE SCHEDULE
 
 def test_schedule():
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
diff -ruN a/tb/allier_tb.sv b/tb/allier_tb.sv
--- a/tb/allier_tb.sv
+++ b/tb/allier_tb.sv
@@ -36,6 +36,7 @@
   localparam logic [13:0] A_SCALE = 14'h0008;
   localparam logic [13:0] A_STAGES = 14'h000C;
   localparam logic [13:0] A_LATENCY = 14'h0010;
+  localparam logic [13:0] A_DETECTIONS = 14'h0014;
   localparam logic [13:0] A_THRESHOLD = 14'h0100;
   localparam logic [13:0] A_FIRST = 14'h0180;
   localparam logic [13:0] A_FEATURE = 14'h2000;
@@ -44,6 +45,7 @@
   localparam int SLVERR = 2;
   localparam int DECERR = 3;
   localparam int ABORTED = -1;
+  localparam int DETECTIONS_MAX = 'hffff;
 
   // PORTS
   logic clk = 1'b0;
@@ -198,6 +200,7 @@
     if (core) begin
       bench_enable = 1'b0;
       rst_rise = cycle;
+      det_base = det_got.size();
     end
     if (cfg) cfg_rise_edges = cfg_edges;
     rst_n = 1'b1;
@@ -272,7 +275,8 @@
   endtask
 
   // DETECTION SINK
-  int det_mode = 0;                    // 0 ready, 1 random, 2 long hold-off, 3 low
+  int det_mode = 0;                    // 0 ready, 1 random, 2 long hold-off, 3 low, 4 one edge
+  longint det_pulse_edge = -1;         // clk edge of the transfer in mode 4
   int det_ready_pct = 90;
   int det_hold_min = 100;
   int det_hold_max = 600;
@@ -299,6 +303,7 @@
           det_phase_left--;
           m_axis_det_tready = det_phase_high;
         end
+        4: m_axis_det_tready = cycle + 1 == det_pulse_edge;
         default: m_axis_det_tready = 1'b0;
       endcase
       #(quarter_ns);
@@ -374,6 +379,8 @@
   longint wr_accept_cycle;
   longint wr_resp_cycle;
   longint rd_resp_cycle;
+  longint rd_accept_cycle;
+  longint rd_valid_cycle;
   bit wr_accepted = 1'b0;
   bit bench_enable = 1'b0;             // CTRL.enable as far as the bench has written it
   int axil_lag_max = 0;                // cycles that bready and rready may lag
@@ -446,16 +453,20 @@
     wr_busy = 1'b0;
   endtask
 
-  task automatic axil_read(input logic [13:0] addr, output logic [31:0] data, output int resp);
+  // With at_once set, the read is presented at the current falling edge of clk instead of
+  // the next one in the high phase of cfg_clk.
+  task automatic axil_read(input logic [13:0] addr, output logic [31:0] data, output int resp,
+                           input bit at_once = 1'b0);
     bit ar_done = 1'b0;
     bit r_seen = 1'b0;
+    bit r_valid = 1'b0;
     logic [33:0] r_held;
     int k = 0;
     int lag = axil_lag_max > 0 ? $urandom_range(axil_lag_max) : 0;
     int epoch;
     resp = ABORTED;
     data = '0;
-    cfg_drive_point();
+    if (!at_once) cfg_drive_point();
     while (cfg_in_reset) cfg_drive_point();
     epoch = cfg_epoch;
     rd_busy = 1'b1;
@@ -471,7 +482,14 @@
       r_seen = s_axil_rvalid && !s_axil_rready && rst_n;
       r_held = {s_axil_rresp, s_axil_rdata};
       if (ar_done && lag > 0) lag--;
-      if (s_axil_arvalid && s_axil_arready) ar_done = 1'b1;
+      if (s_axil_rvalid && !r_valid) begin
+        r_valid = 1'b1;
+        rd_valid_cycle = cycle;
+      end
+      if (s_axil_arvalid && s_axil_arready) begin
+        ar_done = 1'b1;
+        rd_accept_cycle = cycle + 1;
+      end
       if (s_axil_rready && s_axil_rvalid) begin
         resp = int'(s_axil_rresp);
         data = s_axil_rdata;
@@ -535,6 +553,120 @@
     check(resp == expect_resp && data == value,
           $sformatf("read %04x: %s %08x, expected %s %08x", addr, resp_name(resp), data,
                     resp_name(expect_resp), value));
+  endtask
+
+  // DETECTIONS REGISTER
+  int det_base = 0;                    // det_got index of the first transfer since the last clear
+
+  // Transfers since the last clear up to and including clk edge edge_number, as the register holds them
+  function automatic int det_expected(input longint edge_number);
+    int count = det_got.size() - det_base;
+    for (int k = det_got.size() - 1; k >= det_base && det_cycle[k] > edge_number; k--) count--;
+    return count > DETECTIONS_MAX ? DETECTIONS_MAX : count;
+  endfunction
+
+  // The core takes the read after the AR handshake and before rvalid, so the value must lie
+  // between the counts at those two edges. A quiet read has no transfer in between.
+  task automatic detections_expect(input string what, output logic [31:0] value,
+                                   input bit quiet = 1'b0, input bit at_once = 1'b0);
+    int resp;
+    int low;
+    int high;
+    axil_read(A_DETECTIONS, value, resp, at_once);
+    low = det_expected(rd_accept_cycle);
+    high = det_expected(rd_valid_cycle);
+    if (quiet) check(low == high, $sformatf("%s: %0d transfers while DETECTIONS was read", what, high - low));
+    check(resp == OKAY && value >= 32'(low) && value <= 32'(high),
+          $sformatf("%s: DETECTIONS %s %08x, expected OKAY %0s", what, resp_name(resp), value,
+                    low == high ? $sformatf("%04x", low) : $sformatf("%04x to %04x", low, high)));
+  endtask
+
+  // The output must be quiet, because the bench cannot see the edge at which the count restarts.
+  task automatic detections_clear(input logic [31:0] data);
+    logic [31:0] value;
+    reg_write(A_DETECTIONS, data);
+    det_base = det_got.size();
+    detections_expect($sformatf("write of %08x", data), value, 1'b1);
+  endtask
+
+  // One transfer at clk edge offset + 2 from here, against a read or a clearing write of
+  // DETECTIONS. The result is 1 when the read counts the transfer or the clear keeps it.
+  task automatic edge_trial(input bit write, input int offset, output int distance,
+                            output int result);
+    logic [31:0] previous;
+    logic [31:0] value;
+    longint start = cycle;
+    longint handshake;
+    int resp;
+    int from;
+    det_mode = 4;
+    while (!m_axis_det_tvalid) begin
+      @(negedge clk);
+      if (cycle - start > 20000) begin
+        fail("clear sweep: no detection presented");
+        distance = 0;
+        result = -1;
+        return;
+      end
+    end
+    detections_expect("before a trial", previous, 1'b1);
+    from = det_got.size();
+    cfg_drive_point();
+    det_pulse_edge = cycle + 2 + offset;
+    if (write) begin
+      reg_write(A_DETECTIONS, 32'hffff_0000 | 32'(offset));
+      handshake = wr_accept_cycle;
+    end else begin
+      detections_expect("read against a transfer", value);
+      handshake = rd_accept_cycle;
+    end
+    while (cycle <= det_pulse_edge) @(negedge clk);
+    check(det_got.size() == from + 1 && det_cycle[from] == det_pulse_edge,
+          $sformatf("clear sweep: %0d transfers, expected one at edge %0d", det_got.size() - from,
+                    det_pulse_edge));
+    distance = int'(det_pulse_edge - handshake);
+    if (write) begin
+      axil_read(A_DETECTIONS, value, resp);
+      check(resp == OKAY && value <= 1,
+            $sformatf("clear sweep: DETECTIONS %08x after a clear and one transfer %0d edges from the write's handshake",
+                      value, distance));
+      result = int'(value);
+      det_base = det_got.size() - (value == 1 ? 1 : 0);
+    end else begin
+      result = int'(value - previous);
+      detections_expect("after a trial", value, 1'b1);
+    end
+  endtask
+
+  // A read and a write whose handshakes fall on the same cfg_clk edge reach the core at the
+  // same clk edge. A transfer at a given distance from that handshake must then be counted
+  // by the read or kept by the clear, exactly one of the two.
+  task automatic clear_sweep(input int offsets);
+    int seen [int];
+    int kept [int];
+    int distance;
+    int result;
+    int both = 0;
+    int before_edge = 0;
+    string line = "";
+    for (int offset = 0; offset < offsets; offset++) begin
+      edge_trial(1'b0, offset, distance, result);
+      seen[distance] = result;
+      edge_trial(1'b1, offset, distance, result);
+      kept[distance] = result;
+    end
+    for (int d = -offsets; d <= 2 * offsets; d++) begin
+      if (!seen.exists(d) || !kept.exists(d)) continue;
+      both++;
+      if (seen[d] == 1) before_edge++;
+      line = {line, $sformatf(" %0d:%0d%0d", d, seen[d], kept[d])};
+      check(seen[d] + kept[d] == 1,
+            $sformatf("clear sweep: a transfer %0d edges after the handshake is %s", d,
+                      seen[d] + kept[d] == 0 ? "lost" : "counted twice"));
+    end
+    $display("clear sweep, distance:read kept:%s", line);
+    check(before_edge > 0 && before_edge < both,
+          $sformatf("clear sweep: the clearing edge is outside the %0d distances swept", both));
   endtask
 
   // CONFIGURATION
@@ -657,7 +789,19 @@
     from = det_got.size();
     pix_first_cycle = -1;
     pix_push(0, int'(meta[1]) - 1);
-    finish_frame(0, int'(meta[2]), from, "workload", done_cycle);
+
+    // DETECTIONS follows the transfers. The reads stop when 2,000 beats remain, so that none
+    // meets the flush and the frame keeps its timing.
+    fork
+      finish_frame(0, int'(meta[2]), from, "workload", done_cycle);
+      while (pix_q.size() > 2000) begin
+        detections_expect("workload", value);
+        for (int k = 0; k < 4000 && pix_q.size() > 2000; k++) @(negedge clk);
+      end
+    join
+    detections_expect("end of the workload", value, 1'b1);
+    check(value == 32'(det_got.size()), $sformatf("workload: DETECTIONS %0d, %0d transfers since the reset",
+                                                 value, det_got.size()));
     last = done_cycle;
     if (det_got.size() > from && det_cycle[det_cycle.size() - 1] > last)
       last = det_cycle[det_cycle.size() - 1];
@@ -764,6 +908,7 @@
     reg_expect(A_STATUS, 32'h0);
     reg_expect(A_SCALE, 32'h0);
     reg_expect(A_LATENCY, 32'h0);
+    reg_expect(A_DETECTIONS, 32'h0);
     for (int s = 0; s < 32; s += 5) begin
       reg_expect(A_THRESHOLD + 14'(4 * s), 32'h0);
       reg_expect(A_FIRST + 14'(4 * s), 32'h0);
@@ -826,10 +971,35 @@
     pix_push(second, int'(meta[1]) - 1);
     finish_frame(0, 1, from, "reset_core", done_cycle);
     reg_expect(A_STATUS, 32'h0);
+    detections_expect("end of the fresh stripe", value, 1'b1);
+    check(value == 32'(list_size(0)), $sformatf("reset_core: DETECTIONS %0d after the fresh stripe of %0d",
+                                                value, list_size(0)));
+
+    // Core reset while detections leave. DETECTIONS is read from the falling edge that
+    // releases rst_n.
+    from = det_got.size();
+    pix_push(second, int'(meta[1]) - 1);
+    wait_dets(list_size(0) / 2, from);
+    fork
+      begin
+        cfg_drive_point();
+        $display("core reset with DETECTIONS near %0d", det_got.size() - det_base);
+        pulse_resets(1, 0, 8);
+      end
+      begin
+        @(posedge rst_n);
+        detections_expect("first access after the core reset", value, 1'b1, 1'b1);
+        check(value == 0, $sformatf("DETECTIONS %0d after the core reset", value));
+      end
+    join
+    pix_q.delete();
+    clocks(200);
+    detections_expect("core reset, disabled", value, 1'b1);
   endtask
 
   task automatic run_reset_cfg();
     logic [31:0] value;
+    logic [31:0] count;
     int cut;
     int resp;
     int from;
@@ -864,7 +1034,25 @@
     check_tables();
     reg_read(A_STATUS, value);
     check(value[0] == 1'b1, "STATUS.busy is 0 in mid-frame after the configuration reset");
+
+    // Configuration reset while detections leave. DETECTIONS keeps its count and is read from
+    // the falling edge that releases cfg_rst_n.
+    wait_dets(list_size(0) / 2, from);
+    fork
+      begin
+        cfg_drive_point();
+        $display("configuration reset with DETECTIONS near %0d", det_got.size() - det_base);
+        pulse_resets(0, 1, 8);
+      end
+      begin
+        @(posedge cfg_rst_n);
+        detections_expect("first access after the configuration reset", count, 1'b0, 1'b1);
+      end
+    join
     finish_frame(0, int'(meta[2]), from, "reset_cfg", done_cycle);
+    detections_expect("end of the frame", count, 1'b1);
+    check(count == 32'(det_got.size()), $sformatf("reset_cfg: DETECTIONS %0d, %0d transfers since the core reset",
+                                                 count, det_got.size()));
   endtask
 
   // One sweep point: a feature write with resets asserted offset clk cycles after it is presented
@@ -1099,6 +1287,7 @@
     reg_expect(A_SCALE, 32'h0);
     reg_expect(A_STAGES, 32'h1);
     reg_expect(A_LATENCY, 32'h0);
+    reg_expect(A_DETECTIONS, 32'h0);
     for (int s = 0; s < 32; s++) begin
       reg_expect(A_THRESHOLD + 14'(4 * s), 32'h0);
       reg_expect(A_FIRST + 14'(4 * s), 32'h0);
@@ -1132,8 +1321,8 @@
     reg_expect(A_STAGES, 32'd1);
 
     // Unmapped addresses
-    reg_write(14'h0014, 32'hffff_ffff, DECERR);
-    reg_expect(14'h0014, 32'h0, DECERR);
+    reg_write(14'h0018, 32'hffff_ffff, DECERR);
+    reg_expect(14'h0018, 32'h0, DECERR);
     reg_write(14'h00fc, 32'h1, DECERR);
     reg_expect(14'h00fc, 32'h0, DECERR);
     reg_write(14'h0200, 32'h1, DECERR);
@@ -1200,6 +1389,7 @@
     while (pix_last < 128 * 26) @(negedge clk);
     reg_read(A_STATUS, value);
     check(value[0] == 1'b1, "STATUS.busy is 0 while running");
+    detections_expect("while running", value);
     reg_write(feature_addr, ~feature_word, SLVERR);
     reg_read(feature_addr, value, SLVERR);
     reg_write(A_THRESHOLD, 32'h7fff, SLVERR);
@@ -1230,11 +1420,31 @@
     check(value >= 6 && value <= 15, $sformatf("LATENCY %0d after a frame", value));
     reg_write(A_LATENCY, 32'h5);
     reg_expect(A_LATENCY, 32'h0);
+
+    // DETECTIONS after the frame, then cleared by writes of any value
+    detections_expect("after the frame", value, 1'b1);
+    check(value == 32'(det_got.size()) && value != 0,
+          $sformatf("DETECTIONS %0d after the frame, %0d transfers since the reset", value, det_got.size()));
+    reg_write(A_DETECTIONS + 14'd3, 32'hffff_ffff);
+    det_base = det_got.size();
+    reg_expect(A_DETECTIONS + 14'd1, 32'h0);
+
+    // Clears against single transfers, with the block running
+    write_config(1, 1);
+    reg_write(A_CTRL, 32'h1);
+    from = det_got.size();
+    pix_push(0, int'(meta[1]) - 1);
+    clear_sweep(16);
+    det_mode = 0;
+    finish_frame(0, int'(meta[2]), from, "clear sweep", done_cycle);
+    detections_expect("after the clear sweep", value, 1'b1);
+    detections_clear(32'h0);
   endtask
 
   task automatic run_disable();
     longint done_cycle;
     logic [31:0] value;
+    logic [31:0] count;
     logic [31:0] held;
     int cut;
     int second;
@@ -1267,17 +1477,22 @@
     held = m_axis_det_tdata;
     $display("disable at beat %0d with %s held, %0d detections taken", pix_last, det_text(held),
              det_got.size() - from);
+    detections_expect("held before the disable", count, 1'b1);
     reg_write(A_CTRL, 32'h0);
     clocks(40);
     reg_read(A_STATUS, value);
     check(value[0] == 1'b1, "STATUS.busy fell while a detection is held");
     check(m_axis_det_tvalid && m_axis_det_tdata == held, "held detection lost at disable");
+    detections_expect("held after the disable", value, 1'b1);
+    check(value == count, $sformatf("DETECTIONS moved from %0d to %0d at the disable", count, value));
     fresh = det_got.size();
     det_mode = 0;
     clocks(1500);
     check(det_got.size() == fresh + 1, $sformatf("%0d detections after the disable, expected 1",
                                                  det_got.size() - fresh));
     check(det_got.size() > fresh && det_got[fresh] == held, "held detection not transferred first");
+    detections_expect("held word taken", value, 1'b1);
+    check(value == count + 1, $sformatf("DETECTIONS %0d after the held word, expected %0d", value, count + 1));
     wait_idle(done_cycle);
     for (int k = 0; k < list_size(1); k++) allowed.push_back(det_mem[list_start[1] + k]);
     for (int k = from; k < det_got.size(); k++) begin
@@ -1295,6 +1510,9 @@
     check(det_got.size() == from, "detections from the discarded beats");
     pix_push(second, int'(meta[1]) - 1);
     finish_frame(0, 1, from, "disable", done_cycle);
+    detections_expect("end of the disable run", value, 1'b1);
+    check(value == 32'(det_got.size()), $sformatf("disable: DETECTIONS %0d, %0d transfers since the reset",
+                                                 value, det_got.size()));
   endtask
 
   // Wait for the third beat of the stripe starting at beat start, which may only be taken
@@ -1393,6 +1611,76 @@
     finish_frame(4, 1, from, "rows ahead", done_cycle);
   endtask
 
+  // Zero pixels from three entries of pix_mem: the stripe's first beat, a plain beat and the
+  // last beat of a line.
+  task automatic push_flat_stripe(input int rows);
+    for (int y = 0; y < rows; y++) begin
+      pix_q.push_back(y == 0 ? 0 : 1);
+      for (int x = 1; x < 127; x++) pix_q.push_back(1);
+      pix_q.push_back(2);
+    end
+  endtask
+
+  function automatic int stripe_windows(input int rows);
+    return ((128 - 24) / 2 + 1) * ((rows - 24) / 2 + 1);
+  endfunction
+
+  // One stage of one feature without rectangles, against a stage threshold of -32768, makes
+  // every window a detection. Stripes of 1024, 1024 and 500 rows give 65,773 transfers, 238
+  // past the limit.
+  task automatic run_saturation();
+    int heights [3] = '{1024, 1024, 500};
+    int total = 0;
+    int from;
+    longint done_cycle;
+    logic [31:0] value;
+    pix_mem[0] = 10'h100;
+    pix_mem[1] = 10'h000;
+    pix_mem[2] = 10'h200;
+    reg_write(A_FEATURE, 32'h0);
+    reg_write(A_FEATURE + 14'd4, 32'h0);
+    reg_write(A_FEATURE + 14'd8, 32'h0);
+    reg_write(A_FEATURE + 14'd12, 32'h400);
+    reg_write(A_THRESHOLD, 32'h8000);
+    reg_write(A_CTRL, 32'h1);
+    det_mode = 0;
+    pix_gap_pct = 0;
+    from = det_got.size();
+    foreach (heights[n]) begin
+      push_flat_stripe(heights[n]);
+      total += stripe_windows(heights[n]);
+    end
+
+    // Reads along the way, across the limit
+    while (pix_q.size() > 2000) begin
+      detections_expect("saturation", value);
+      for (int k = 0; k < 20000 && pix_q.size() > 2000; k++) @(negedge clk);
+    end
+    pix_wait_done(400000);
+    reg_write(A_CTRL, 32'h3);
+    wait_dets(total, from);
+    wait_idle(done_cycle);
+    clocks(200);
+    check(det_got.size() - from == total, $sformatf("saturation: %0d transfers, expected %0d",
+                                                    det_got.size() - from, total));
+    detections_expect("saturated", value, 1'b1);
+    check(value == 32'(DETECTIONS_MAX), $sformatf("DETECTIONS %08x after %0d transfers", value, total));
+    $display("[%0d] saturation: DETECTIONS %08x after %0d transfers", cycle, value, det_got.size() - from);
+
+    // A write leaves the limit, and counting goes on
+    detections_clear(32'h0001_0000);
+    from = det_got.size();
+    push_flat_stripe(24);
+    pix_wait_done();
+    reg_write(A_CTRL, 32'h3);
+    wait_dets(stripe_windows(24), from);
+    wait_idle(done_cycle);
+    clocks(100);
+    detections_expect("after the saturation", value, 1'b1);
+    check(value == 32'(stripe_windows(24)), $sformatf("DETECTIONS %0d after a stripe of %0d windows",
+                                                      value, stripe_windows(24)));
+  endtask
+
   // MONITOR RESULTS
   // The monitors of the hub and the scheduler are compiled in only for the monitor run, which
   // passes +monitors. The sign-off runs, the netlists and the mutants judge the ports alone.
@@ -1431,6 +1719,7 @@
       "axil": seed = 20;
       "disable": seed = 21;
       "protocols": seed = 22;
+      "saturation": seed = 23;
       default: seed = 1;
     endcase
     if ($value$plusargs("seed=%d", seed)) ;
@@ -1438,6 +1727,7 @@
     case (test_name)
       "workload": watchdog = 400000;
       "reset_sweep": watchdog = 600000;
+      "saturation": watchdog = 700000;
       default: watchdog = 150000;
     endcase
     $display("test %s seed %0d", test_name, seed);
@@ -1459,6 +1749,7 @@
       "axil": run_axil();
       "disable": run_disable();
       "protocols": run_protocols();
+      "saturation": run_saturation();
       default: fail({"unknown test ", test_name});
     endcase
 
