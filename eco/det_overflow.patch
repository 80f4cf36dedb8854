Release 1.5 of Allier-IIE: STATUS.det_overflow, a metal-only ECO on release 1.4.
Written by eco/make_patch.py from an edited copy of the released sources; make applies it
to a copy under build/eco/src. rtl/ and tb/ in the repository stay as released.

diff -ruN a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -256,6 +256,17 @@
 kept. The count is read and cleared through the same handshake as every other register, and
 the core reset clears it.
 
+Release 1.5 adds ``STATUS.det_overflow`` in bit 2 (RO / W1C, reset 0), so that software can
+tell a count of 65,535 from one that lost transfers. A register beside the count is set at the
+edge at which the registered handshake is 1, the count is 0xFFFF and no write to
+``DETECTIONS`` is taken, which is the edge at which a transfer is not counted. A transfer
+registered at the edge of a clearing write is counted after the clear and does not set it. A
+write to ``STATUS`` with bit 2 set clears it, and a transfer lost at the same edge wins over
+the clear, as a new line error does for ``line_error``. A write with bit 2 clear and a write to
+``DETECTIONS`` leave it. The core reset clears it, and a configuration reset alone leaves it,
+as it leaves the count. It is read in bit 2 of ``STATUS`` through the same handshake, and
+releases up to 1.4 read 0 there.
+
 Clocks, resets and test
 -----------------------
 
diff -ruN a/model/allier_model.py b/model/allier_model.py
--- a/model/allier_model.py
+++ b/model/allier_model.py
@@ -37,6 +37,7 @@
 STAGE_FIRST = 0x0180
 FEATURE = 0x2000
 DETECTIONS_MAX = 0xFFFF
+STATUS_DET_OVERFLOW = 1 << 2
 
 
 def to_signed(value, bits):
@@ -293,19 +294,40 @@
 # DETECTION COUNT
 
 class DetectionCount:
+    """DETECTIONS and, from release 1.5, STATUS.det_overflow, edge by edge."""
+
     def __init__(self):
-        self.value = 0
-        self.registered = False
+        self.reset()
+
+    # Every register is in the core domain: the core reset clears the count, the registered
+    # handshake and the flag, and a configuration reset alone leaves them.
+    def reset(self, core=True):
+        if core:
+            self.value = 0
+            self.registered = False
+            self.overflow = False
 
     # One clk edge. The handshake is registered first, so a transfer is counted at the next
-    # edge, after a clear by a write at that edge.
-    def edge(self, transfer, write=False):
+    # edge, after a clear by a write at that edge. A registered transfer that finds the count
+    # at 0xFFFF with no write to DETECTIONS at that edge is lost and sets the flag. A write
+    # to STATUS (status_write, its data) with bit 2 set clears the flag, and a set at the
+    # same edge wins over the clear.
+    def edge(self, transfer, write=False, status_write=None):
+        lost = self.registered and not write and self.value == DETECTIONS_MAX
         if write:
             self.value = int(self.registered)
         elif self.registered:
             self.value = min(self.value + 1, DETECTIONS_MAX)
+        if lost:
+            self.overflow = True
+        elif status_write is not None and status_write & STATUS_DET_OVERFLOW:
+            self.overflow = False
         self.registered = bool(transfer)
         return self.value
+
+    # Bit 2 of a STATUS read, the value before the edge that takes the read
+    def status(self):
+        return STATUS_DET_OVERFLOW if self.overflow else 0
 
 
 def window_origins(height):
diff -ruN a/model/test_allier_model.py b/model/test_allier_model.py
--- a/model/test_allier_model.py
+++ b/model/test_allier_model.py
@@ -6,9 +6,9 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from allier_model import (  # noqa: E402
-    COLUMNS, DETECTIONS_MAX, Cascade, DetectionCount, Feature, Rect, band_of, bank_conflicts,
-    classify_stripe, conflict_free, detection_word, feature_sum, group_tiles, integral,
-    issue_schedule, lane_result, row_group, realistic_cascade, rect_sum, run_stream,
+    COLUMNS, DETECTIONS_MAX, STATUS_DET_OVERFLOW, Cascade, DetectionCount, Feature, Rect, band_of,
+    bank_conflicts, classify_stripe, conflict_free, detection_word, feature_sum, group_tiles,
+    integral, issue_schedule, lane_result, row_group, realistic_cascade, rect_sum, run_stream,
     stage_trace, stream_beats, synthetic_image, to_signed, window_origins, window_result)
 
 
@@ -328,12 +328,134 @@
     assert count.edge(0, write=True) == 0
 
 
+def saturated():
+    # The count at 0xFFFF with nothing registered and the flag clear
+    count = DetectionCount()
+    count.value = DETECTIONS_MAX
+    return count
+
+
+def test_detection_overflow():
+    assert STATUS_DET_OVERFLOW == 0x4
+    count = DetectionCount()
+    assert count.status() == 0
+
+    # Counting up to the limit sets nothing, even with the last transfer registered
+    count.value = DETECTIONS_MAX - 2
+    assert [count.edge(t) for t in (1, 1, 0)] == [DETECTIONS_MAX - 2, DETECTIONS_MAX - 1,
+                                                   DETECTIONS_MAX]
+    assert count.status() == 0
+    count.edge(0)
+    assert count.value == DETECTIONS_MAX and count.status() == 0
+
+    # A transfer at the limit sets the flag at the edge that registers it, not before
+    count.edge(1)
+    assert count.status() == 0
+    count.edge(0)
+    assert count.value == DETECTIONS_MAX and count.status() == STATUS_DET_OVERFLOW
+
+    # Kept by a write to STATUS with bit 2 clear and by idle edges, cleared by bit 2
+    for data in (0x0, 0x2, 0x1, 0xFFFFFFFB):
+        count.edge(0, status_write=data)
+        assert count.status() == STATUS_DET_OVERFLOW
+    count.edge(0, status_write=0x4)
+    assert count.status() == 0 and count.value == DETECTIONS_MAX
+
+    # A clear with no transfer at that edge clears, and a later loss sets it again
+    count.edge(1, status_write=0xFFFFFFFF)
+    assert count.status() == 0
+    count.edge(0)
+    assert count.status() == STATUS_DET_OVERFLOW
+
+
+def test_detection_overflow_edges():
+    # A set and a clear at the same edge leave it set
+    count = saturated()
+    count.edge(1)
+    count.edge(0, status_write=0x4)
+    assert count.status() == STATUS_DET_OVERFLOW
+
+    # A transfer registered one edge earlier is lost before the clear, which then clears it
+    count = saturated()
+    count.edge(1)
+    count.edge(0)
+    count.edge(0, status_write=0x4)
+    assert count.status() == 0
+
+    # A transfer registered one edge later is lost after the clear
+    count = saturated()
+    count.edge(0, status_write=0x4)
+    count.edge(1)
+    count.edge(0)
+    assert count.status() == STATUS_DET_OVERFLOW
+
+    # A transfer registered at the edge of a clearing write is counted after the clear
+    count = saturated()
+    count.edge(1)
+    assert count.edge(0, write=True) == 1
+    assert count.status() == 0
+
+    # One edge earlier it is lost before the clear: the flag is set and the count reads 0
+    count = saturated()
+    count.edge(1)
+    count.edge(0)
+    assert count.edge(0, write=True) == 0
+    assert count.status() == STATUS_DET_OVERFLOW
+
+    # A write to DETECTIONS leaves a set flag, the clearing edge's transfer included
+    count = saturated()
+    count.edge(1)
+    count.edge(1)
+    assert count.status() == STATUS_DET_OVERFLOW
+    assert count.edge(0, write=True) == 1
+    assert count.status() == STATUS_DET_OVERFLOW
+
+
+def test_detection_overflow_resets():
+    count = saturated()
+    count.edge(1)
+    count.edge(1)
+    assert count.status() == STATUS_DET_OVERFLOW
+
+    # A configuration reset alone leaves the flag, the count and the registered transfer
+    count.reset(core=False)
+    assert count.status() == STATUS_DET_OVERFLOW and count.value == DETECTIONS_MAX
+    assert count.registered
+
+    # The core reset clears all three, so the transfer registered before it is not counted
+    count.reset()
+    assert count.status() == 0 and count.value == 0
+    assert count.edge(0) == 0 and count.status() == 0
+
+
+def test_detection_overflow_saturation_run():
+    # The bench's first saturation: the count stops at 0xFFFF with the flag clear, and the
+    # first transfer past it sets the flag, which every later one keeps
+    count = DetectionCount()
+    for _ in range(DETECTIONS_MAX):
+        count.edge(1)
+    count.edge(0)
+    assert count.value == DETECTIONS_MAX and count.status() == 0
+    count.edge(1)
+    count.edge(0)
+    assert count.status() == STATUS_DET_OVERFLOW
+    for _ in range(237):
+        count.edge(1)
+    count.edge(0)
+    assert count.value == DETECTIONS_MAX and count.status() == STATUS_DET_OVERFLOW
+    assert count.edge(0, write=True) == 0 and count.status() == STATUS_DET_OVERFLOW
+
+
 def test_every_window_detected():
     # One feature without rectangles against the lowest stage threshold
     cascade = Cascade([Feature((), 0, 0, 0, True)], [0], [-32768], 1)
     assert len(classify_stripe(flat(24, 0), cascade)) == len(window_origins(24)) == 53
     transfers = sum(len(window_origins(height)) for height in (1024, 1024, 500))
     assert transfers == 65773 > DETECTIONS_MAX
+
+    # Release 1.5's saturation run reaches the limit twice, with a transfer past it each time
+    transfers = sum(len(window_origins(height)) for height in (1024, 1024, 1024, 1024, 970))
+    assert transfers == 131334 > 2 * (DETECTIONS_MAX + 1)
 
 
 # ISSUE SCHEDULE
diff -ruN a/rtl/allier_regs.sv b/rtl/allier_regs.sv
--- a/rtl/allier_regs.sv
+++ b/rtl/allier_regs.sv
@@ -59,6 +59,7 @@
   logic        busy;
   logic        idle;
   logic        line_error;
+  logic        det_overflow;
   logic        detection_transfer;
   logic [DETECTIONS_W-1:0] detections;
 
@@ -124,7 +125,7 @@
       decode_data[0] = enable;
     end
     if (is_status) begin
-      decode_data[1:0] = {line_error, busy};
+      decode_data[2:0] = {det_overflow, line_error, busy};
     end
     if (is_scale) begin
       decode_data[SCALE_W-1:0] = scale_tag;
@@ -264,6 +265,20 @@
     end
   end
 
+  // DETECTION OVERFLOW
+  // A registered transfer that finds the count at its maximum is lost, unless a write to
+  // DETECTIONS at the same edge clears the count and counts it. Such a loss sets the flag, and
+  // a write to STATUS with bit 2 set clears it. A set wins over a clear in the same cycle.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      det_overflow <= 1'b0;
+    end else if (detection_transfer && (&detections) && !(perform && access_write && is_detections)) begin
+      det_overflow <= 1'b1;
+    end else if (perform && access_write && is_status && access_data[2]) begin
+      det_overflow <= 1'b0;
+    end
+  end
+
   // STAGE TABLES
   for (genvar s = 0; s < MAX_STAGES; s++) begin : g_stage
     logic threshold_clk;
diff -ruN a/tb/allier_tb.sv b/tb/allier_tb.sv
--- a/tb/allier_tb.sv
+++ b/tb/allier_tb.sv
@@ -275,8 +275,9 @@
   endtask
 
   // DETECTION SINK
-  int det_mode = 0;                    // 0 ready, 1 random, 2 long hold-off, 3 low, 4 one edge
+  int det_mode = 0;                    // 0 ready, 1 random, 2 long hold-off, 3 low, 4 one edge, 5 up to a limit
   longint det_pulse_edge = -1;         // clk edge of the transfer in mode 4
+  int det_limit = 0;                   // in mode 5, ready while fewer words than this have arrived
   int det_ready_pct = 90;
   int det_hold_min = 100;
   int det_hold_max = 600;
@@ -304,6 +305,7 @@
           m_axis_det_tready = det_phase_high;
         end
         4: m_axis_det_tready = cycle + 1 == det_pulse_edge;
+        5: m_axis_det_tready = det_got.size() < det_limit;
         default: m_axis_det_tready = 1'b0;
       endcase
       #(quarter_ns);
@@ -557,6 +559,7 @@
 
   // DETECTIONS REGISTER
   int det_base = 0;                    // det_got index of the first transfer since the last clear
+  int clear_edge = -1000;              // the first distance that clear_sweep's clear keeps
 
   // Transfers since the last clear up to and including clk edge edge_number, as the register holds them
   function automatic int det_expected(input longint edge_number);
@@ -649,6 +652,7 @@
     int both = 0;
     int before_edge = 0;
     string line = "";
+    clear_edge = -1000;
     for (int offset = 0; offset < offsets; offset++) begin
       edge_trial(1'b0, offset, distance, result);
       seen[distance] = result;
@@ -660,6 +664,7 @@
       both++;
       if (seen[d] == 1) before_edge++;
       line = {line, $sformatf(" %0d:%0d%0d", d, seen[d], kept[d])};
+      if (kept[d] == 1 && clear_edge == -1000) clear_edge = d;
       check(seen[d] + kept[d] == 1,
             $sformatf("clear sweep: a transfer %0d edges after the handshake is %s", d,
                       seen[d] + kept[d] == 0 ? "lost" : "counted twice"));
@@ -1625,15 +1630,153 @@
     return ((128 - 24) / 2 + 1) * ((rows - 24) / 2 + 1);
   endfunction
 
+  // STATUS.DET_OVERFLOW (RELEASE 1.5)
+  // A registered transfer that finds DETECTIONS at 0xFFFF, with no write to DETECTIONS taken at
+  // that edge, sets STATUS bit 2. A write to STATUS with bit 2 set clears it, and a set wins over
+  // a clear at the same edge.
+  int overflow_read_offset [int];      // trial offset that put the transfer d edges after a read's handshake
+  int overflow_write_offset [int];     // the same after a write's handshake
+
+  task automatic overflow_expect(input string what, input bit expected);
+    logic [31:0] value;
+    reg_read(A_STATUS, value);
+    check(value[2] === expected && value[31:3] == 0,
+          $sformatf("overflow %s: STATUS %08x, det_overflow expected %0d", what, value, expected));
+  endtask
+
+  task automatic overflow_clear(input string what);
+    reg_write(A_STATUS, 32'h4);
+    overflow_expect(what, 1'b0);
+  endtask
+
+  // Wait for a presented detection with tready low (det_mode 4)
+  task automatic det_presented(input string what, output bit ok);
+    longint start = cycle;
+    det_mode = 4;
+    ok = 1'b1;
+    while (!m_axis_det_tvalid) begin
+      @(negedge clk);
+      if (cycle - start > 20000) begin
+        fail($sformatf("overflow %s: no detection presented", what));
+        ok = 1'b0;
+        return;
+      end
+    end
+  endtask
+
+  // One transfer at the edge after next, tready low before and after it
+  task automatic transfer_one(input string what);
+    int from;
+    bit ok;
+    det_presented(what, ok);
+    if (!ok) return;
+    from = det_got.size();
+    det_pulse_edge = cycle + 2;
+    while (cycle <= det_pulse_edge) @(negedge clk);
+    check(det_got.size() == from + 1 && det_cycle[from] == det_pulse_edge,
+          $sformatf("overflow %s: %0d transfers, expected one at edge %0d", what, det_got.size() - from,
+                    det_pulse_edge));
+    clocks(2);
+  endtask
+
+  // One transfer at clk edge offset + 2 from here, with DETECTIONS at 0xFFFF and det_overflow at
+  // 0, against an access: kind 0 a read of STATUS, 1 a write of 4 to STATUS, 2 a read of
+  // DETECTIONS. distance: edges from the access's handshake to the transfer. result:
+  // det_overflow as the read of kind 0 returns it, else as a read after both returns it.
+  task automatic overflow_trial(input int kind, input int offset, output int distance, output int result);
+    logic [31:0] value;
+    longint handshake;
+    int from;
+    bit ok;
+    distance = -1000;
+    result = -1;
+    det_presented("trial", ok);
+    if (!ok) return;
+    from = det_got.size();
+    cfg_drive_point();
+    det_pulse_edge = cycle + 2 + offset;
+    case (kind)
+      0: begin
+        reg_read(A_STATUS, value);
+        handshake = rd_accept_cycle;
+      end
+      1: begin
+        reg_write(A_STATUS, 32'h4);
+        handshake = wr_accept_cycle;
+      end
+      default: begin
+        reg_read(A_DETECTIONS, value);
+        handshake = rd_accept_cycle;
+        check(value == DETECTIONS_MAX, $sformatf("overflow trial: DETECTIONS %08x, expected 0000ffff", value));
+      end
+    endcase
+    while (cycle <= det_pulse_edge) @(negedge clk);
+    check(det_got.size() == from + 1 && det_cycle[from] == det_pulse_edge,
+          $sformatf("overflow trial: %0d transfers, expected one at edge %0d", det_got.size() - from,
+                    det_pulse_edge));
+    distance = int'(det_pulse_edge - handshake);
+    if (kind != 0) reg_read(A_STATUS, value);
+    result = value[2] === 1'b1 ? 1 : value[2] === 1'b0 ? 0 : -1;
+  endtask
+
+  // A lost transfer swept against a read and a W1C of STATUS. At each distance exactly one of
+  // them sees it: the read if the flag was set before the read's edge, the W1C's flag if it was
+  // set at or after the write's edge. clear_edge, measured with DETECTIONS, is the distance at
+  // which the transfer is registered at the access's edge, so the W1C keeps the flag there.
+  task automatic overflow_sweep(input int offsets);
+    int seen [int];
+    int kept [int];
+    int distance;
+    int result;
+    string line = "";
+    for (int offset = 0; offset < offsets; offset++) begin
+      overflow_clear("before a read trial");
+      overflow_trial(0, offset, distance, result);
+      seen[distance] = result;
+      overflow_read_offset[distance] = offset;
+      overflow_clear("before a W1C trial");
+      overflow_trial(1, offset, distance, result);
+      kept[distance] = result;
+      overflow_write_offset[distance] = offset;
+    end
+    for (int d = -offsets; d <= 2 * offsets; d++) begin
+      if (!seen.exists(d) || !kept.exists(d)) continue;
+      line = {line, $sformatf(" %0d:%0d%0d", d, seen[d], kept[d])};
+      check(seen[d] + kept[d] == 1,
+            $sformatf("overflow sweep: a transfer lost %0d edges after the handshake is %s", d,
+                      seen[d] + kept[d] == 0 ? "seen by neither the read nor the W1C" : "seen by both"));
+    end
+    $display("[%0d] overflow sweep against STATUS, distance:read W1C:%s", cycle, line);
+    if (!(seen.exists(clear_edge) && seen.exists(clear_edge - 1) && kept.exists(clear_edge) &&
+          kept.exists(clear_edge - 1))) begin
+      fail($sformatf("overflow sweep: distances %0d and %0d (the clearing edge) not swept", clear_edge - 1, clear_edge));
+      return;
+    end
+    check(seen[clear_edge - 1] == 1 && seen[clear_edge] == 0,
+          $sformatf("overflow sweep: a read of STATUS sees the flag from distance %0d, expected %0d",
+                    seen[clear_edge - 1] == 1 ? clear_edge + 1 : clear_edge, clear_edge - 1));
+    check(kept[clear_edge] == 1, "overflow sweep: a W1C at the edge that registers a lost transfer clears det_overflow");
+  endtask
+
   // One stage of one feature without rectangles, against a stage threshold of -32768, makes
-  // every window a detection. Stripes of 1024, 1024 and 500 rows give 65,773 transfers, 238
-  // past the limit.
+  // every window a detection. Stripes of 1024 rows (four) and 970 rows give 131,334 transfers,
+  // enough to reach 0xFFFF twice: once before and once after the clearing write that keeps a
+  // transfer, since that case needs the flag at 0 and the cases after it need it at 1.
   task automatic run_saturation();
-    int heights [3] = '{1024, 1024, 500};
+    int heights [5] = '{1024, 1024, 1024, 1024, 970};
     int total = 0;
+    int frame;
     int from;
+    int tail;
+    int resp;
+    int distance;
+    int result;
     longint done_cycle;
+    longint start;
+    longint handshake;
     logic [31:0] value;
+    logic [31:0] count;
+    bit ok;
     pix_mem[0] = 10'h100;
     pix_mem[1] = 10'h000;
     pix_mem[2] = 10'h200;
@@ -1643,32 +1786,147 @@
     reg_write(A_FEATURE + 14'd12, 32'h400);
     reg_write(A_THRESHOLD, 32'h8000);
     reg_write(A_CTRL, 32'h1);
+    overflow_expect("after the reset", 1'b0);
     det_mode = 0;
     pix_gap_pct = 0;
-    from = det_got.size();
+    frame = det_got.size();
     foreach (heights[n]) begin
       push_flat_stripe(heights[n]);
       total += stripe_windows(heights[n]);
     end
 
-    // Reads along the way, across the limit
-    while (pix_q.size() > 2000) begin
+    // The clearing edge, from single transfers against clears and reads of DETECTIONS: the
+    // first distance from a write's handshake whose transfer the clear keeps is the one whose
+    // registered handshake meets the write's edge.
+    clear_sweep(12);
+    $display("[%0d] overflow: a clearing write keeps a transfer from %0d edges after its handshake", cycle, clear_edge);
+
+    // Reads along the way up to the limit, with tready falling at the 65,535th transfer
+    det_limit = det_base + DETECTIONS_MAX;
+    det_mode = 5;
+    start = cycle;
+    while (det_got.size() < det_limit) begin
       detections_expect("saturation", value);
-      for (int k = 0; k < 20000 && pix_q.size() > 2000; k++) @(negedge clk);
-    end
-    pix_wait_done(400000);
+      overflow_expect("below the limit", 1'b0);
+      for (int k = 0; k < 20000 && det_got.size() < det_limit; k++) @(negedge clk);
+      if (cycle - start > 450000) begin
+        fail($sformatf("saturation: %0d of %0d transfers", det_got.size() - det_base, DETECTIONS_MAX));
+        break;
+      end
+    end
+    clocks(20);
+    check(m_axis_det_tvalid == 1'b1, "overflow: no detection waiting at the limit");
+    detections_expect("at the limit", value, 1'b1);
+    check(value == 32'(DETECTIONS_MAX), $sformatf("DETECTIONS %08x at the limit", value));
+    overflow_expect("at the limit before a loss", 1'b0);
+    $display("[%0d] overflow: 0 at DETECTIONS %08x with a detection waiting, before any transfer is lost", cycle, value);
+
+    // Set by a lost transfer
+    transfer_one("set by a lost transfer");
+    overflow_expect("set by a lost transfer", 1'b1);
+    detections_expect("after a lost transfer", value, 1'b1);
+    check(value == 32'(DETECTIONS_MAX), $sformatf("DETECTIONS %08x after a lost transfer", value));
+    $display("[%0d] overflow: set by the transfer lost at edge %0d", cycle, det_cycle[det_cycle.size() - 1]);
+
+    // Kept by writes to STATUS with bit 2 clear
+    reg_write(A_STATUS, 32'h2);
+    overflow_expect("kept by a write of 00000002 to STATUS", 1'b1);
+    reg_write(A_STATUS, 32'hffff_fffb);
+    overflow_expect("kept by a write of fffffffb to STATUS", 1'b1);
+    $display("[%0d] overflow: kept by writes of 00000002 and fffffffb to STATUS", cycle);
+
+    // Cleared by a W1C, which leaves the count at 0xFFFF. Set again by a loss with the W1C as
+    // the last access, and kept over two reads (the slave holds the W1C's data for them).
+    reg_write(A_STATUS, 32'h4);
+    overflow_expect("cleared by a write of 00000004 to STATUS", 1'b0);
+    detections_expect("after a W1C", value, 1'b1);
+    check(value == 32'(DETECTIONS_MAX), $sformatf("DETECTIONS %08x after a W1C of det_overflow", value));
+    $display("[%0d] overflow: cleared by a write of 00000004 to STATUS, read 0, DETECTIONS %08x", cycle, value);
+    reg_write(A_STATUS, 32'h4);
+    transfer_one("set again after a W1C");
+    overflow_expect("set again after a W1C", 1'b1);
+    overflow_expect("kept by a second read", 1'b1);
+    $display("[%0d] overflow: set again by a loss after a W1C, kept over two reads", cycle);
+
+    // A set and a clear at the same edge: the set wins
+    overflow_sweep(12);
+    overflow_clear("before the same-edge case");
+    overflow_trial(1, overflow_write_offset.exists(clear_edge) ? overflow_write_offset[clear_edge] : 0, distance, result);
+    check(distance == clear_edge, $sformatf("overflow same edge: transfer %0d edges after the W1C's handshake, expected %0d",
+                                            distance, clear_edge));
+    check(result == 1, "overflow same edge: a W1C at the edge that registers a lost transfer clears det_overflow");
+    $display("[%0d] overflow: set wins over a W1C at the same edge (transfer at edge %0d, %0d edges after the handshake), det_overflow %0d",
+             cycle, det_cycle[det_cycle.size() - 1], distance, result);
+
+    // A read of DETECTIONS at the edge that registers a lost transfer does not hold off the set
+    overflow_clear("before a read of DETECTIONS at the edge of a loss");
+    overflow_trial(2, overflow_read_offset.exists(clear_edge) ? overflow_read_offset[clear_edge] : 0, distance, result);
+    check(distance == clear_edge && result == 1,
+          $sformatf("overflow: a read of DETECTIONS %0d edges before a lost transfer leaves det_overflow %0d, expected 1 at %0d",
+                    distance, result, clear_edge));
+    $display("[%0d] overflow: set by a loss at the edge of a read of DETECTIONS (%0d edges after the handshake)", cycle, distance);
+
+    // A transfer registered at the edge of a clearing write is counted, not lost
+    overflow_clear("before the clearing-edge case");
+    det_presented("clearing-edge case", ok);
+    from = det_got.size();
+    cfg_drive_point();
+    det_pulse_edge = cycle + 2 + (overflow_write_offset.exists(clear_edge) ? overflow_write_offset[clear_edge] : 0);
+    reg_write(A_DETECTIONS, 32'hffff_ffff);
+    handshake = wr_accept_cycle;
+    while (cycle <= det_pulse_edge) @(negedge clk);
+    check(det_got.size() == from + 1 && det_cycle[from] == det_pulse_edge,
+          $sformatf("overflow clearing edge: %0d transfers, expected one at edge %0d", det_got.size() - from, det_pulse_edge));
+    distance = int'(det_pulse_edge - handshake);
+    check(distance == clear_edge, $sformatf("overflow clearing edge: transfer %0d edges after the write's handshake, expected %0d",
+                                            distance, clear_edge));
+    det_base = from;
+    detections_expect("transfer at the clearing edge", value, 1'b1);
+    check(value == 1, $sformatf("overflow clearing edge: DETECTIONS %0d, expected 1", value));
+    overflow_expect("after a transfer at the edge of a clearing write", 1'b0);
+    $display("[%0d] overflow: a transfer at the edge of a clearing write (%0d edges after the handshake) is counted, DETECTIONS %0d, det_overflow 0",
+             cycle, distance, value);
+
+    // Second saturation, from a clearing write with no access after it until the first loss,
+    // so that the stale decode of that write must not hold off the set. tready falls after
+    // exactly one loss.
+    reg_write(A_DETECTIONS, 32'h0);
+    det_base = det_got.size();
+    det_limit = det_base + DETECTIONS_MAX + 1;
+    det_mode = 5;
+    start = cycle;
+    while (det_got.size() < det_limit) begin
+      @(negedge clk);
+      if (cycle - start > 450000) begin
+        fail($sformatf("second saturation: %0d of %0d transfers", det_got.size() - det_base, DETECTIONS_MAX + 1));
+        break;
+      end
+    end
+    clocks(20);
+    overflow_expect("set by the first loss after a clearing write", 1'b1);
+    detections_expect("second saturation", value, 1'b1);
+    check(value == 32'(DETECTIONS_MAX), $sformatf("DETECTIONS %08x after %0d transfers", value, det_got.size() - det_base));
+    $display("[%0d] overflow: set by the first loss after a clearing write, DETECTIONS %08x after %0d transfers",
+             cycle, value, det_got.size() - det_base);
+
+    // The rest of the frame, every transfer lost
+    det_mode = 0;
+    pix_wait_done(100000);
     reg_write(A_CTRL, 32'h3);
-    wait_dets(total, from);
+    wait_dets(total, frame);
     wait_idle(done_cycle);
     clocks(200);
-    check(det_got.size() - from == total, $sformatf("saturation: %0d transfers, expected %0d",
-                                                    det_got.size() - from, total));
+    check(det_got.size() - frame == total, $sformatf("saturation: %0d transfers, expected %0d", det_got.size() - frame, total));
     detections_expect("saturated", value, 1'b1);
     check(value == 32'(DETECTIONS_MAX), $sformatf("DETECTIONS %08x after %0d transfers", value, total));
-    $display("[%0d] saturation: DETECTIONS %08x after %0d transfers", cycle, value, det_got.size() - from);
-
-    // A write leaves the limit, and counting goes on
-    detections_clear(32'h0001_0000);
+    overflow_expect("after the frame", 1'b1);
+    $display("[%0d] saturation: DETECTIONS %08x after %0d transfers, %0d since the last clear", cycle, value,
+             total, det_got.size() - det_base);
+
+    // Kept by a write to DETECTIONS, which leaves the limit, and counting goes on
+    detections_clear(32'hffff_ffff);
+    overflow_expect("kept by a write of ffffffff to DETECTIONS", 1'b1);
+    $display("[%0d] overflow: kept by a write of ffffffff to DETECTIONS", cycle);
     from = det_got.size();
     push_flat_stripe(24);
     pix_wait_done();
@@ -1679,6 +1937,55 @@
     detections_expect("after the saturation", value, 1'b1);
     check(value == 32'(stripe_windows(24)), $sformatf("DETECTIONS %0d after a stripe of %0d windows",
                                                       value, stripe_windows(24)));
+
+    // Each reset alone while detections leave, read at once as it ends. Below the limit, so
+    // no loss can set the flag again.
+    from = det_got.size();
+    det_mode = 1;
+    det_ready_pct = 80;
+    push_flat_stripe(64);
+    wait_dets(300, from);
+    fork
+      begin
+        cfg_drive_point();
+        tail = det_got.size();
+        pulse_resets(0, 1, 8);
+      end
+      begin
+        @(posedge cfg_rst_n);
+        axil_read(A_STATUS, value, resp, 1'b1);
+      end
+    join
+    check(resp == OKAY && value[2] === 1'b1 && value[31:3] == 0,
+          $sformatf("overflow: STATUS %s %08x after a configuration reset, det_overflow expected 1", resp_name(resp), value));
+    detections_expect("after the configuration reset", count);
+    check(det_got.size() > tail && count > 32'(stripe_windows(24)),
+          $sformatf("overflow: %0d transfers across the configuration reset, DETECTIONS %0d", det_got.size() - tail, count));
+    $display("[%0d] overflow: kept by a configuration reset in mid-traffic (%0d transfers since it began), STATUS %08x, DETECTIONS %0d",
+             cycle, det_got.size() - tail, value, count);
+
+    wait_dets(600, from);
+    fork
+      begin
+        cfg_drive_point();
+        pulse_resets(1, 0, 8);
+      end
+      begin
+        @(posedge rst_n);
+        axil_read(A_STATUS, value, resp, 1'b1);
+      end
+    join
+    check(resp == OKAY && value == 32'h0, $sformatf("overflow: STATUS %s %08x after a core reset, expected 0", resp_name(resp), value));
+    tail = 0;
+    for (int k = det_cycle.size() - 1; k >= from && det_cycle[k] >= rst_fall - 20; k--) tail++;
+    check(tail > 0, $sformatf("overflow: no transfer in the 20 edges before the core reset at %0d", rst_fall));
+    detections_expect("after the core reset", count, 1'b1);
+    check(count == 0, $sformatf("DETECTIONS %0d after the core reset", count));
+    $display("[%0d] overflow: cleared by a core reset in mid-traffic (%0d transfers from 20 edges before it), STATUS %08x, DETECTIONS %0d",
+             cycle, tail, value, count);
+    pix_q.delete();
+    clocks(200);
+    overflow_expect("after the core reset", 1'b0);
   endtask
 
   // MONITOR RESULTS
@@ -1727,7 +2034,7 @@
     case (test_name)
       "workload": watchdog = 400000;
       "reset_sweep": watchdog = 600000;
-      "saturation": watchdog = 700000;
+      "saturation": watchdog = 1000000;
       default: watchdog = 150000;
     endcase
     $display("test %s seed %0d", test_name, seed);
