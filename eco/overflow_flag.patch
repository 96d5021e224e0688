diff --git a/design.json b/design.json
index 72d7c5d..3827973 100644
--- a/design.json
+++ b/design.json
@@ -57,7 +57,7 @@
       "+test=config",
       "+test=ahb",
       "+test=protocol",
-      "+test=overflow",
+      "+test=overflow_flag",
       "+test=arith",
       "+test=reset_compute",
       "+test=reset_fabric",
diff --git a/model/balkhash_model.py b/model/balkhash_model.py
index bff845a..9575f7e 100644
--- a/model/balkhash_model.py
+++ b/model/balkhash_model.py
@@ -11,7 +11,7 @@ the active configuration of each event.
 
 WAYS = 3
 BUCKETS = 256
-IDENT = 0x544D0100 | WAYS
+IDENT = 0x544D0200 | WAYS
 
 TYPE_MERGED = 1
 TYPE_LOOPER = 2
@@ -263,10 +263,12 @@ def single_record(segment, way, overflow):
             | segment.vs << 58 | int(overflow) << 116)
 
 
-def end_record(segments, merged, loopers, singles, protocol_error):
+def end_record(segments, merged, loopers, singles, protocol_error,
+               overflow_seen):
     return ((segments & 0xFFFF) | (merged & 0xFFFF) << 16
             | (loopers & 0xFFFF) << 32 | (singles & 0xFFFF) << 48
-            | int(protocol_error) << 64 | TYPE_END << 125)
+            | int(protocol_error) << 64 | int(overflow_seen) << 65
+            | TYPE_END << 125)
 
 
 # ----------------------------------------------------------------------------
@@ -316,6 +318,7 @@ class Tmu:
         self.event_merged = 0
         self.event_loopers = 0
         self.event_singles = 0
+        self.overflow_seen = False
 
     # input
     def push_beat(self, data, last):
@@ -375,6 +378,7 @@ class Tmu:
 
         self.counters["overflow"] += 1
         self.event_singles += 1
+        self.overflow_seen = True
         return [Record(single_record(new, 0, True), immediate=True,
                        segment_beat=beat)]
 
@@ -401,7 +405,8 @@ class Tmu:
                                          self.event_merged,
                                          self.event_loopers,
                                          self.event_singles,
-                                         protocol_error),
+                                         protocol_error,
+                                         self.overflow_seen),
                               end=True, full_bucket=full_bucket))
         self._clear_event_counts()
         self.in_event = False
diff --git a/rtl/tmu_ahb_regs.v b/rtl/tmu_ahb_regs.v
index d0e0e30..a116f95 100644
--- a/rtl/tmu_ahb_regs.v
+++ b/rtl/tmu_ahb_regs.v
@@ -50,7 +50,7 @@ module tmu_ahb_regs #(
     localparam [9:0] CNT_PROTOCOL = 10'h016;
 
     localparam [31:0] WAYS_WORD = WAYS;
-    localparam [31:0] IDENT_WORD = {24'h544D01, WAYS_WORD[7:0]};
+    localparam [31:0] IDENT_WORD = {24'h544D02, WAYS_WORD[7:0]};
 
     reg         write_active;
     reg  [9:0]  write_address;
diff --git a/rtl/tmu_output.v b/rtl/tmu_output.v
index 16259eb..d2c5f0e 100644
--- a/rtl/tmu_output.v
+++ b/rtl/tmu_output.v
@@ -51,6 +51,20 @@ module tmu_output (
     output wire         count_event
 );
 
+    // ------------------------------------------------------------------------
+    // Overflow flag
+    // ------------------------------------------------------------------------
+
+    // set by an overflow record, cleared by the end-of-event record
+    reg overflow_seen;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            overflow_seen <= 1'b0;
+        else
+            overflow_seen <= (out_overflow | overflow_seen) & ~end_of_event;
+    end
+
     // ------------------------------------------------------------------------
     // Packing
     // ------------------------------------------------------------------------
@@ -79,7 +93,7 @@ module tmu_output (
     };
 
     wire [127:0] end_of_event_data = {
-        TYPE_EVENT, 60'd0, event_protocol,
+        TYPE_EVENT, 59'd0, overflow_seen, event_protocol,
         event_singles, event_loopers, event_merged, event_segments
     };
 
diff --git a/tests/cases/generate_cases.py b/tests/cases/generate_cases.py
index dda40da..ea71c3e 100644
--- a/tests/cases/generate_cases.py
+++ b/tests/cases/generate_cases.py
@@ -796,9 +796,9 @@ def test_protocol():
     return scenario
 
 
-def test_overflow():
+def test_overflow(name="overflow"):
     rng = random.Random(707)
-    scenario = Scenario("overflow", 300)
+    scenario = Scenario(name, 300)
     start(scenario)
     config = scenario.config()
 
@@ -830,6 +830,110 @@ def test_overflow():
     return scenario
 
 
+def test_overflow_flag():
+    scenario = test_overflow("overflow_flag")
+    rng = random.Random(717)
+    config = scenario.config()
+    buckets = rng.sample(range(256), 11)
+    keys = {bucket: keys_for_bucket(bucket, rng, 5) for bucket in buckets}
+    filler = Filler(config, rng, buckets)
+
+    def full(bucket, spills=0):
+        segments = [placed_segment(config, *keys[bucket][way], rng)
+                    for way in range(3)]
+        segments += [placed_segment(config, *keys[bucket][3 + index % 2], rng)
+                     for index in range(spills)]
+        return segments
+
+    def others(count):
+        return [filler() for _ in range(count)]
+
+    # Check bit 65 of each case's end-of-event record here, so that a
+    # change of the stimulus cannot quietly drop a case.
+    def flag_is(value):
+        record = scenario.expected[-1][2]
+        assert record >> 125 == bm.TYPE_END and record >> 65 & 1 == value
+
+    def read_is(value):
+        assert scenario.stimulus[-1][2] == 0xFFFFFFFF << 32 | value
+
+    # one overflow, on TLAST
+    scenario.event(others(6) + full(buckets[0], 1))
+    flag_is(1)
+
+    # several overflows, then none
+    scenario.event(full(buckets[1], 3) + others(4) + full(buckets[2], 2))
+    flag_is(1)
+    stored = others(6)
+    scenario.event(stored + [partner(stored[0], rng),
+                             partner(stored[1], rng, dz=1200)])
+    flag_is(0)
+
+    # full buckets, no overflow
+    scenario.event(full(buckets[3]) + full(buckets[4]) + others(3))
+    flag_is(0)
+
+    # protocol errors after an overflow
+    for fields in full(buckets[5], 1):
+        scenario.segment(fields)
+    beat0, _ = pack_segment(filler(), 0)
+    scenario.beat(beat0, last=True)
+    flag_is(1)
+    scenario.beat(beat0 ^ 0xFFFF, last=True)
+    flag_is(0)
+    scenario.wait_records()
+
+    # compute reset in mid-event, minimum length and longer
+    for cycles in (4, 8):
+        for fields in full(buckets[6], 2):
+            scenario.segment(fields)
+        scenario.wait_records()
+        scenario.reset(compute=True, compute_cycles=cycles)
+        scenario.event(others(6))
+        flag_is(0)
+    scenario.event(full(buckets[7], 1))
+    flag_is(1)
+
+    # compute reset during the drain, same lengths
+    for cycles in (4, 8):
+        scenario.event(others(4) + full(buckets[8], 1), wait=False)
+        scenario.idle(150)
+        scenario.reset(compute=True, compute_cycles=cycles, lost=True)
+        scenario.event(others(6))
+        flag_is(0)
+
+    # fabric reset after an overflow, IDENT read at once
+    for fields in full(buckets[9], 1):
+        scenario.segment(fields)
+    scenario.wait_records()
+    scenario.reset(fabric=True, fabric_cycles=2)
+    scenario.read("IDENT")
+    read_is(0x544D0203)
+    for address in CONFIG_ADDRESSES + COUNTER_ADDRESSES:
+        scenario.read(address)
+
+    # update captured before TLAST
+    scenario.wait_status(STATUS_UPDATE)
+    scenario.event(others(6))
+    flag_is(1)
+
+    # same, the sender going on through the reset
+    for fields in full(buckets[10], 1):
+        scenario.segment(fields)
+    scenario.wait_records()
+    scenario.reset(fabric=True, fabric_cycles=3, background=True)
+    scenario.event(others(12))
+    flag_is(1)
+    for address in COUNTER_ADDRESSES + CONFIG_ADDRESSES:
+        scenario.read(address)
+    scenario.event(others(6))
+    flag_is(0)
+
+    scenario.take_snapshot()
+    scenario.read("IDENT")
+    return scenario
+
+
 def newton_terms(vsum):
     lz = bm.leading_zeros_11(vsum)
     m = (vsum << lz) & 0x7FF
@@ -1184,6 +1288,7 @@ TESTS = {
     "ahb": test_ahb,
     "protocol": test_protocol,
     "overflow": test_overflow,
+    "overflow_flag": test_overflow_flag,
     "arith": test_arith,
     "reset_compute": test_reset_compute,
     "reset_fabric": test_reset_fabric,
