diff --git a/model/hpm_model.py b/model/hpm_model.py
--- a/model/hpm_model.py
+++ b/model/hpm_model.py
@@ -11,6 +11,8 @@
 STEPS_X = GRID_X - FOOT + 1
 STEPS_Y = GRID_Y - FOOT + 1
 NODATA_WORD = 0x80000000
+TAG_SHIFT = 28
+TAGS = 16
 
 RECIP_SEED = [int((2**16 / (1 + (2 * i + 1) / 128)) + 0.5) for i in range(64)]
 
@@ -257,8 +259,32 @@
             yield px, py
 
 
-def evaluate(grid, s, levels=PROB_LEVELS):
-    return [footprint(grid, px, py, s, levels) for px, py in serpentine()]
+def evaluate(grid, s, levels=PROB_LEVELS, tag=0):
+    assert 0 <= tag < TAGS
+    return [footprint(grid, px, py, s, levels) | (tag << TAG_SHIFT) for px, py in serpentine()]
+
+
+# Frame tag
+
+def map_tags(events):
+    """Tag of each map in a sequence of core_reset, map, cut and abandon events.
+
+    A cut map is one that core_rst_n ends before its last word, so its words
+    carry the tag but it does not count; the reset follows as its own event.
+    An abandoned frame sends no map and leaves the count alone.
+    """
+    maps = 0
+    tags = []
+    for event in events:
+        if event == "core_reset":
+            maps = 0
+        elif event in ("map", "cut"):
+            tags.append(maps % TAGS)
+            if event == "map":
+                maps += 1
+        elif event != "abandon":
+            raise ValueError(f"unknown frame event {event!r}")
+    return tags
 
 
 # Whole frame
@@ -270,7 +296,7 @@
     grid: Grid
 
 
-def run_frame(points, s, levels=PROB_LEVELS):
+def run_frame(points, s, levels=PROB_LEVELS, tag=0):
     """Map words of one complete frame; points run from pt_first to pt_last."""
     grid = Grid()
     inv = cell_inverse(s)
@@ -283,4 +309,4 @@
             continue
         scatter(grid, cell[0], cell[1], w, wz, povf)
     normalize(grid, s)
-    return FrameResult(evaluate(grid, s, levels), dropped, grid)
+    return FrameResult(evaluate(grid, s, levels, tag), dropped, grid)
diff --git a/rtl/hpm_evaluate.sv b/rtl/hpm_evaluate.sv
--- a/rtl/hpm_evaluate.sv
+++ b/rtl/hpm_evaluate.sv
@@ -23,6 +23,7 @@
   input  logic [3:0][15:0] mean1,
   output logic             map_valid,
   input  logic             map_ready,
+  input  logic [3:0]       frame_tag,
   output logic [31:0]      map_data,
   output logic             map_last
 );
@@ -256,6 +257,7 @@
     .slope_level(passed_count(slope_pass)),
     .map_valid(map_valid),
     .map_ready(map_ready),
+    .frame_tag(frame_tag),
     .map_data(map_data),
     .map_last(map_last),
     .done(done)
diff --git a/rtl/hpm_map_buffer.sv b/rtl/hpm_map_buffer.sv
--- a/rtl/hpm_map_buffer.sv
+++ b/rtl/hpm_map_buffer.sv
@@ -1,7 +1,9 @@
 // Map word buffer. Each footprint step takes a slot when it is issued, so
 // nothing inside waits on map_ready. The rock part of a word is written when
 // the cell levels are known and the slope part later, a word leaves once both
-// are in, and the footprint indices are counted on the way out.
+// are in, and the footprint indices are counted on the way out. Bits [31:28]
+// carry the frame tag, which the control unit holds steady while a map is
+// sent.
 module hpm_map_buffer #(
   parameter int DEPTH = 32,
   parameter int LEVEL_BITS = 4
@@ -18,6 +20,7 @@
   input  logic [LEVEL_BITS-1:0] slope_level,
   output logic        map_valid,
   input  logic        map_ready,
+  input  logic [3:0]  frame_tag,
   output logic [31:0] map_data,
   output logic        map_last,
   output logic        done
@@ -108,7 +111,7 @@
 
   always_ff @(posedge clk) begin
     if (move) begin
-      map_data <= {7'd0, out_nodata, 4'(out_slope), 4'(out_rock), 3'd0, out_y, 2'd0, out_x};
+      map_data <= {frame_tag, 3'd0, out_nodata, 4'(out_slope), 4'(out_rock), 3'd0, out_y, 2'd0, out_x};
     end
   end
 
diff --git a/rtl/silkmoth_hpm.sv b/rtl/silkmoth_hpm.sv
--- a/rtl/silkmoth_hpm.sv
+++ b/rtl/silkmoth_hpm.sv
@@ -414,6 +414,7 @@
     .mean1(evaluate_mean1),
     .map_valid(map_valid),
     .map_ready(map_ready),
+    .frame_tag(frame_count[3:0]),
     .map_data(map_data),
     .map_last(map_last)
   );
diff --git a/tb/silkmoth_hpm_tb.sv b/tb/silkmoth_hpm_tb.sv
--- a/tb/silkmoth_hpm_tb.sv
+++ b/tb/silkmoth_hpm_tb.sv
@@ -491,6 +491,26 @@
   logic [31:0] map_data_held;
   logic map_last_held;
 
+  // Frame tag
+  // Bits [31:28] of every word must hold the count of maps whose last word
+  // was taken since core_rst_n, modulo 16. tag_got keeps that count for each
+  // word of map_got.
+  int maps_since_reset;
+  logic [3:0] tag_got [$];
+  logic [3:0] map_tag;
+  bit map_open;
+  bit tag_fault;
+  bit tag_wrapped;
+  event map_end;
+
+  initial begin
+    maps_since_reset = 0;
+    map_tag = '0;
+    map_open = 1'b0;
+    tag_fault = 1'b0;
+    tag_wrapped = 1'b0;
+  end
+
   initial begin
     ready_mode = READY_ALWAYS;
     ready_percent = 100;
@@ -538,6 +558,10 @@
 
   always @(posedge core_clk) begin
     core_cycle++;
+    if (!core_rst_n) begin
+      maps_since_reset = 0;
+      map_open = 1'b0;
+    end
     if (core_checks) begin
       if (!core_rst_n && core_low_edges >= 3 && map_valid) begin
         fail("map_valid still high 3 core_clk cycles after core_rst_n fell");
@@ -570,6 +594,35 @@
       if (core_rst_n && core_high_edges >= 1 && map_valid && map_ready) begin
         map_got.push_back({map_last, map_data});
         map_cycle.push_back(core_cycle);
+        tag_got.push_back(4'(maps_since_reset));
+
+        // One report for each map that goes wrong keeps the log readable.
+        if (!map_open) begin
+          map_tag = map_data[31:28];
+          tag_fault = 1'b0;
+        end
+        if (!tag_fault) begin
+          if (map_data[31:28] !== 4'(maps_since_reset)) begin
+            fail($sformatf("map word %h (px %0d, py %0d) has tag %0d, expected %0d after %0d maps since core_rst_n",
+                           map_data, map_data[5:0], map_data[12:8], map_data[31:28], maps_since_reset % 16, maps_since_reset));
+            tag_fault = 1'b1;
+          end else if (map_data[31:28] !== map_tag) begin
+            fail($sformatf("map word %h (px %0d, py %0d) has tag %0d inside a map that began with tag %0d",
+                           map_data, map_data[5:0], map_data[12:8], map_data[31:28], map_tag));
+            tag_fault = 1'b1;
+          end else if (map_data[27:25] !== 3'd0) begin
+            fail($sformatf("map word %h (px %0d, py %0d) has bits [27:25] set", map_data, map_data[5:0], map_data[12:8]));
+            tag_fault = 1'b1;
+          end
+        end
+        if (maps_since_reset >= 16) begin
+          tag_wrapped = 1'b1;
+        end
+        map_open = !map_last;
+        if (map_last) begin
+          maps_since_reset++;
+          -> map_end;
+        end
         if (map_last && wait_map) begin
           wait_map = 1'b0;
           hold_closed($realtime + CLEAR_CYCLES * core_period);
@@ -812,17 +865,29 @@
       return 32'(px) | (32'(py) << 8) | (32'(top) << 16) | (32'(top) << 20) | (32'd1 << 24);
     endfunction
 
-    static task automatic build_expected(int frame, bit alternate);
+    // A frame whose tag the case plans keeps the tags of its words, and
+    // the words of any other frame take the given tag.
+    static function automatic bit tag_planned(int frame);
+      return (table_word(frame, 5) & 4) != 0;
+    endfunction
+
+    static task automatic build_expected(int frame, bit alternate, logic [3:0] tag);
       int start;
       int count;
+      logic [31:0] word;
       logic [43:0] entry;
       start = table_word(frame, alternate ? 20 : 3);
       count = table_word(frame, alternate ? 21 : 4);
       for (int k = 0; k < MAP_WORDS; k++) begin
-        expected[k] = {k == MAP_WORDS - 1, nodata_word(k)};
+        word = nodata_word(k);
+        word[31:28] = tag;
+        expected[k] = {k == MAP_WORDS - 1, word};
       end
       for (int e = 0; e < count; e++) begin
         entry = map_memory[start + e];
+        if (alternate || !tag_planned(frame)) begin
+          entry[31:28] = tag;
+        end
         expected[int'(entry[43:32])] = {int'(entry[43:32]) == MAP_WORDS - 1, entry[31:0]};
       end
     endtask
@@ -1217,31 +1282,42 @@
     static task automatic expect_map(int frame, string what, bit check_drops, output bit alternate_used);
       int mismatches;
       logic [31:0] drops;
+      logic [31:0] frames;
+      logic [3:0] tag;
       alternate_used = 1'b0;
       wait_words(1, 150000, {what, ": first map word"});
       if (map_got.size() <= map_seen) begin
         return;
       end
+      tag = tag_got[map_seen];
+      if (tag_planned(frame) && 4'(table_word(frame, 22)) != tag) begin
+        fail($sformatf("%s: the case gives frame %s tag %0d, and the bench counts %0d maps since core_rst_n",
+                       what, tag_text(frame), table_word(frame, 22), tag));
+      end
       if (check_drops) begin
         read_reg(DROP_COUNT, drops);
         if (drops[15:0] !== 16'(table_word(frame, 6))) begin
           fail($sformatf("%s: DROP_COUNT %0d, expected %0d", what, drops[15:0], table_word(frame, 6)));
         end
+        read_reg(FRAME_COUNT, frames);
+        if (frames[3:0] !== tag) begin
+          fail($sformatf("%s: FRAME_COUNT %0d while a map with tag %0d is sent", what, frames[15:0], tag));
+        end
       end
       wait_words(MAP_WORDS, 60000, what);
       if (map_got.size() < map_seen + MAP_WORDS) begin
         map_seen = map_got.size();
         return;
       end
-      build_expected(frame, 1'b0);
+      build_expected(frame, 1'b0, tag);
       mismatches = compare_words(map_seen, MAP_WORDS, 1'b0);
       if (mismatches != 0 && (table_word(frame, 5) & 2) != 0) begin
-        build_expected(frame, 1'b1);
+        build_expected(frame, 1'b1, tag);
         if (compare_words(map_seen, MAP_WORDS, 1'b0) == 0) begin
           mismatches = 0;
           alternate_used = 1'b1;
         end else begin
-          build_expected(frame, 1'b0);
+          build_expected(frame, 1'b0, tag);
         end
       end
       if (mismatches != 0) begin
@@ -1423,7 +1499,7 @@
       wait_core_released();
       ready_mode = READY_ALWAYS;
       received = map_got.size() - map_seen;
-      build_expected(frame, 1'b0);
+      build_expected(frame, 1'b0, received > 0 ? tag_got[map_seen] : 4'd0);
       if (received >= MAP_WORDS) begin
         fail("whole map sent despite core_rst_n");
       end else if (compare_words(map_seen, received, 1'b1) != 0) begin
@@ -1612,6 +1688,35 @@
                          abandoned_count));
         end
 
+        // Frame tag past 15, with the sweep's abandoned frames between the
+        // maps, then core_rst_n in the cycle after a map's last word is
+        // taken. The next map must start again at tag 0.
+        for (int guard = 0; guard < 20 && !tag_wrapped; guard++) begin
+          run_frame(y, "frame until the tag wraps");
+        end
+        if (!tag_wrapped) begin
+          fail($sformatf("the tag did not wrap: %0d maps since core_rst_n", maps_since_reset));
+        end
+        $display("frame tag: %0d maps since core_rst_n, wrapped from 15 to 0", maps_since_reset);
+        queue_frame(y);
+        fork
+          expect_map(y, "map before core_rst_n at its last word", 1'b1, alternate_used);
+          begin
+            @(map_end);
+            #(0.6);
+            set_core_reset(1'b0);
+            counters_known = 1'b0;
+            #(4 * core_period);
+            set_core_reset(1'b1);
+          end
+        join
+        wait_core_released();
+        cfg_cycles(4);
+        expect_reg(FRAME_COUNT, 32'h0, "FRAME_COUNT after core_rst_n at a map's last word");
+        run_frame(y, "frame after core_rst_n at the last map word");
+        expect_no_words("core_rst_n at the last map word");
+        learn_counters();
+
         // core_rst_n at each core_clk offset after a point crossed
         for (int offset = 0; offset < 8; offset++) begin
           queue_frame(x);
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -36,6 +36,7 @@
     words: list = field(default_factory=list)
     alternate_words: list = field(default_factory=list)
     dropped: int = 0
+    map_tag: int = None
 
 
 # Fields
@@ -190,7 +191,7 @@
 
 def evaluate(frame):
     if frame.has_map:
-        result = model.run_frame(stream(frame), frame.settings)
+        result = model.run_frame(stream(frame), frame.settings, tag=frame.map_tag or 0)
         frame.words = result.words
         frame.dropped = min(result.dropped, 0xFFFF)
         if frame.alternate is not None:
@@ -212,7 +213,35 @@
 
 def sparse(words):
     assert len(words) == MAP_WORDS
-    return [(k, w) for k, w in enumerate(words) if w != NODATA[k]]
+    tag = words[0] >> model.TAG_SHIFT
+    return [(k, w) for k, w in enumerate(words) if w != NODATA[k] | (tag << model.TAG_SHIFT)]
+
+
+def plan_tags(frames, order):
+    """Give each frame the tag that its map carries when the bench sends the maps in order.
+
+    order names the mapped frames and the core resets ("reset") between them,
+    and NAME- is a map that a core reset cuts. A frame whose maps carry
+    different tags in one run gets none, and the bench then goes by its own
+    count of maps.
+    """
+    events = []
+    names = []
+    for item in order.split():
+        if item == "reset":
+            events.append("core_reset")
+        else:
+            events.append("cut" if item.endswith("-") else "map")
+            names.append(item.rstrip("-"))
+    found = {}
+    for name, tag in zip(names, model.map_tags(events)):
+        found.setdefault(name, set()).add(tag)
+    by_name = {frame.tag: frame for frame in frames}
+    for name, tags in found.items():
+        assert by_name[name].has_map
+        if len(tags) == 1:
+            by_name[name].map_tag = tags.pop()
+    return frames
 
 
 def write_run(name, frames, folder):
@@ -234,12 +263,12 @@
             if words:
                 map_lines.extend(sparse(words))
             entries += [start, len(map_lines) - start]
-        flags = int(frame.has_map) | (int(bool(frame.alternate_words)) << 1)
+        flags = int(frame.has_map) | (int(bool(frame.alternate_words)) << 1) | (int(frame.map_tag is not None) << 2)
         row = [tag_word(frame.tag), first_point, len(frame.points), entries[0], entries[1],
                flags, frame.dropped, filler_index, frame.filler_count, frame.filler_at]
         row += settings_words(frame.settings)
         row += settings_words(frame.alternate or frame.settings)[6:8]
-        row += [entries[2], entries[3]]
+        row += [entries[2], entries[3], frame.map_tag or 0]
         row += [0] * (FRAME_WORDS - len(row))
         assert len(row) == FRAME_WORDS
         table.append(row)
@@ -971,6 +1000,21 @@
 }
 
 
+# Maps of each run in the order the bench takes them
+PLANS = {
+    "workload": "WORK WRK2",
+    "reset_alone": "RC1 RC2- reset RC3 RP1 RP2 RP3 RG0 RG1",
+    "reset_min": "MIN0",
+    "axi": "AX0 AX1 AX2 AX3 AX4 AX5 AX6 AX7 AXC",
+    "backpressure": "BP0 BP1 BP2",
+    "out_of_grid": "OG0 OG1 OG2 OG3 OG4 OG5 OG6 OG7",
+    "markers": "MK0 MK3 MK6 MK7 MKA MK3",
+    "overflow": "OV0 OV1 OV2 OV3 OV4 OV5 OV6 OV7 OV8 OV9 OVA OVB",
+    "hazards": "HZ0 HZ1 HZ2 HZ3 HZ4",
+    "terrain": "TR0 TR1 TR2 TR3 TR4 TR5 TR6 TR7",
+}
+
+
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
@@ -981,7 +1025,7 @@
     folder.mkdir(parents=True, exist_ok=True)
     for name in args.runs:
         rng = random.Random(f"{args.seed}-{name}")
-        frames = RUNS[name](rng)
+        frames = plan_tags(RUNS[name](rng), PLANS[name])
         table = write_run(name, frames, folder)
         points = sum(row[2] + row[8] for row in table)
         print(f"{name}: {len(frames)} frames, {points} points")
diff --git a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -260,3 +260,47 @@
         assert n == d.bit_length() - 1
         m = (d << 17) >> n
         assert abs(y - 2**33 / m) <= 1.0
+
+
+# Frame tag
+
+def small_frame():
+    settings = model.Settings(origin_x=0, origin_y=0)
+    points = [model.Point(x=128 * ix + 64, y=128 * iy + 64, z=20 * ix, range=0, v=0, var_range=0, var_point=0)
+              for ix in range(8) for iy in range(6)]
+    points[0].first = True
+    points[-1].last = True
+    return points, settings
+
+
+@pytest.mark.parametrize("tag", range(16))
+def test_tag_fills_top_bits_of_every_word(tag):
+    points, settings = small_frame()
+    plain = model.run_frame(points, settings).words
+    tagged = model.run_frame(points, settings, tag=tag).words
+    assert len(tagged) == model.STEPS_X * model.STEPS_Y
+    assert {word >> 28 for word in tagged} == {tag}
+    assert all((word >> 25) & 7 == 0 for word in tagged)
+    assert [word & 0x0FFFFFFF for word in tagged] == plain
+    assert any(word >> 24 == 0 for word in plain) and any(word >> 24 == 1 for word in plain)
+
+
+def test_tag_outside_four_bits_is_refused():
+    points, settings = small_frame()
+    with pytest.raises(AssertionError):
+        model.run_frame(points, settings, tag=16)
+
+
+def test_tags_count_maps_and_wrap_at_sixteen():
+    assert model.map_tags(["map"] * 35) == [k % 16 for k in range(35)]
+    tags = model.map_tags(["map"] * 17)
+    assert tags[15:] == [15, 0]
+
+
+def test_core_reset_restarts_tags_and_abandon_keeps_them():
+    events = ["map", "map", "abandon", "map", "cut", "core_reset", "map", "abandon", "abandon", "map",
+              "core_reset", "core_reset", "map"]
+    assert model.map_tags(events) == [0, 1, 2, 3, 0, 1, 0]
+    assert model.map_tags(["map"] * 5 + ["core_reset", "map"]) == [0, 1, 2, 3, 4, 0]
+    with pytest.raises(ValueError):
+        model.map_tags(["map", "pt_reset"])
