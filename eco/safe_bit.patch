--- a/rtl/hpm_map_buffer.sv
+++ b/rtl/hpm_map_buffer.sv
@@ -3,7 +3,7 @@
 // the cell levels are known and the slope part later, a word leaves once both
 // are in, and the footprint indices are counted on the way out. Bits [31:28]
 // carry the frame tag, which the control unit holds steady while a map is
-// sent.
+// sent, and bit 25 is set when both levels of the word are 0.
 module hpm_map_buffer #(
   parameter int DEPTH = 32,
   parameter int LEVEL_BITS = 4
@@ -57,6 +57,7 @@
   logic                     out_nodata;
   logic [LEVEL_BITS-1:0]    out_rock;
   logic [LEVEL_BITS-1:0]    out_slope;
+  logic                     out_safe;
 
   assign credit = free != 0;
   assign move = complete != 0 && (!map_valid || map_ready);
@@ -98,6 +99,7 @@
   assign out_nodata = rock_store[read_pointer][LEVEL_BITS];
   assign out_rock = out_nodata ? TOP_LEVEL : rock_store[read_pointer][LEVEL_BITS-1:0];
   assign out_slope = out_nodata ? TOP_LEVEL : slope_store[read_pointer];
+  assign out_safe = out_rock == '0 && out_slope == '0;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -111,7 +113,7 @@
 
   always_ff @(posedge clk) begin
     if (move) begin
-      map_data <= {frame_tag, 3'd0, out_nodata, 4'(out_slope), 4'(out_rock), 3'd0, out_y, 2'd0, out_x};
+      map_data <= {frame_tag, 2'd0, out_safe, out_nodata, 4'(out_slope), 4'(out_rock), 3'd0, out_y, 2'd0, out_x};
     end
   end
 
--- a/model/hpm_model.py
+++ b/model/hpm_model.py
@@ -11,6 +11,7 @@
 STEPS_X = GRID_X - FOOT + 1
 STEPS_Y = GRID_Y - FOOT + 1
 NODATA_WORD = 0x80000000
+SAFE_BIT = 1 << 25
 TAG_SHIFT = 28
 TAGS = 16
 
@@ -249,7 +250,8 @@
         rock = max(rock, level(d, var, k, z, levels))
     g, vg = slope_terms(hu, hv, tuu, tvv, tuv)
     slope = level(g - 40 * s.slope_limit, vg, k, z, levels)
-    return word | (rock << 16) | (slope << 20)
+    safe = SAFE_BIT if rock == 0 and slope == 0 else 0
+    return word | (rock << 16) | (slope << 20) | safe
 
 
 def serpentine():
--- a/tb/silkmoth_hpm_tb.sv
+++ b/tb/silkmoth_hpm_tb.sv
@@ -477,12 +477,18 @@
   end
 
   // Map stream sink and monitor
-  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_BURSTS, READY_HOLD, READY_STEP} ready_mode_t;
+  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_BURSTS, READY_HOLD, READY_STEP, READY_STOP} ready_mode_t;
   ready_mode_t ready_mode;
   int ready_percent;
   int ready_burst;
   int last_hold;
   bit last_held;
+  int kind_hold;
+  int kind_wait;
+  bit step_fresh;
+  logic step_taken;
+  logic stop_safe;
+  bit stop_reached;
   logic [32:0] map_got [$];
   longint map_cycle [$];
   longint map_ready_low [$];
@@ -519,6 +525,12 @@
     ready_burst = 0;
     last_hold = 0;
     last_held = 1'b0;
+    kind_hold = 0;
+    kind_wait = 0;
+    step_fresh = 1'b0;
+    step_taken = 1'b0;
+    stop_safe = 1'b0;
+    stop_reached = 1'b0;
     map_seen = 0;
     core_cycle = 0;
     ready_low_cycles = 0;
@@ -532,14 +544,46 @@
       READY_ALWAYS: sink_ready <= 1'b1;
       READY_HOLD: sink_ready <= 1'b0;
       // One word per two cycles, holding the last word for last_hold cycles
+      // and a word whose safe bit differs from the one taken before it for
+      // kind_hold cycles
       READY_STEP: begin
-        if (map_ready || !map_valid) begin
+        if (map_valid && map_ready) begin
+          step_taken = map_data[25];
+          step_fresh = 1'b1;
           sink_ready <= 1'b0;
-        end else if (map_last && last_hold > 0) begin
-          last_hold = last_hold - 1;
-          last_held = 1'b1;
+        end else if (!map_valid) begin
           sink_ready <= 1'b0;
         end else begin
+          if (step_fresh && kind_hold > 0 && map_data[25] !== step_taken) begin
+            kind_wait = kind_hold;
+          end
+          step_fresh = 1'b0;
+          if (map_last && last_hold > 0) begin
+            last_hold = last_hold - 1;
+            last_held = 1'b1;
+            sink_ready <= 1'b0;
+          end else if (kind_wait > 0) begin
+            kind_wait = kind_wait - 1;
+            sink_ready <= 1'b0;
+          end else begin
+            sink_ready <= 1'b1;
+          end
+        end
+      end
+      // One word per two cycles up to the first word with safe bit
+      // stop_safe that follows a word without it, which then waits
+      READY_STOP: begin
+        if (map_valid && map_ready) begin
+          step_taken = map_data[25];
+          step_fresh = 1'b1;
+          sink_ready <= 1'b0;
+        end else if (!map_valid || stop_reached) begin
+          sink_ready <= 1'b0;
+        end else if (step_fresh && map_data[25] === stop_safe && step_taken === !stop_safe) begin
+          stop_reached = 1'b1;
+          sink_ready <= 1'b0;
+        end else begin
+          step_fresh = 1'b0;
           sink_ready <= 1'b1;
         end
       end
@@ -616,9 +660,6 @@
             fail($sformatf("map word %h (px %0d, py %0d) has tag %0d inside a map that began with tag %0d",
                            map_data, map_data[5:0], map_data[12:8], map_data[31:28], map_tag));
             tag_fault = 1'b1;
-          end else if (map_data[27:25] !== 3'd0) begin
-            fail($sformatf("map word %h (px %0d, py %0d) has bits [27:25] set", map_data, map_data[5:0], map_data[12:8]));
-            tag_fault = 1'b1;
           end
         end
         if (maps_since_reset >= 16) begin
@@ -644,6 +685,79 @@
     end
   end
 
+  // Safe bit
+  // Every word at the port is checked on its own, apart from the expected
+  // maps: bit 25 is set when bit 24 and both level fields are 0 and clear
+  // otherwise, and bits [27:26] are 0. A word counts once when it is
+  // offered, again as held once map_ready has kept it waiting HOLD_CYCLES
+  // cycles, and again as cut when core_rst_n falls while it waits. Until
+  // the reset reaches the map buffer, a waiting word must not change.
+  localparam int HOLD_CYCLES = 4;
+  int safe_offered;
+  int unsafe_offered;
+  int safe_held;
+  int unsafe_held;
+  int safe_cut;
+  int unsafe_cut;
+  bit word_waiting;
+  int word_wait_cycles;
+  logic [31:0] word_waiting_data;
+
+  initial begin
+    safe_offered = 0;
+    unsafe_offered = 0;
+    safe_held = 0;
+    unsafe_held = 0;
+    safe_cut = 0;
+    unsafe_cut = 0;
+    word_waiting = 1'b0;
+    word_wait_cycles = 0;
+    word_waiting_data = '0;
+  end
+
+  always @(posedge core_clk) begin
+    if (core_checks && map_valid === 1'b1) begin
+      if (!word_waiting || map_data !== word_waiting_data) begin
+        if (map_data[25] !== (map_data[24:16] == 9'd0)) begin
+          fail($sformatf("map word %h (px %0d, py %0d) has safe bit %0d with no-data flag %0d, rock level %0d and slope level %0d",
+                         map_data, map_data[5:0], map_data[12:8], map_data[25], map_data[24], map_data[19:16], map_data[23:20]));
+        end
+        if (map_data[27:26] !== 2'd0) begin
+          fail($sformatf("map word %h (px %0d, py %0d) has bits [27:26] set", map_data, map_data[5:0], map_data[12:8]));
+        end
+      end
+      if (!word_waiting) begin
+        word_wait_cycles = 0;
+        if (map_data[25]) begin
+          safe_offered++;
+        end else begin
+          unsafe_offered++;
+        end
+      end else if (!core_rst_n && map_data !== word_waiting_data) begin
+        fail($sformatf("map word changed while waiting in core_rst_n: %h became %h", word_waiting_data, map_data));
+      end
+      if (map_ready !== 1'b1) begin
+        word_wait_cycles++;
+        if (word_wait_cycles == HOLD_CYCLES) begin
+          if (map_data[25]) begin
+            safe_held++;
+          end else begin
+            unsafe_held++;
+          end
+        end
+      end
+      if (!core_rst_n && core_low_edges == 0 && word_waiting) begin
+        if (map_data[25]) begin
+          safe_cut++;
+        end else begin
+          unsafe_cut++;
+        end
+      end
+    end
+    word_waiting = core_checks && map_valid === 1'b1 && map_ready !== 1'b1;
+    word_waiting_data = map_data;
+  end
+
   // AXI protocol monitor
   logic aw_seen;
   logic w_seen;
@@ -789,6 +903,10 @@
     endfunction
 
     static task automatic finish_run();
+      $display("safe bit: %0d safe and %0d unsafe words offered", safe_offered, unsafe_offered);
+      if (safe_offered + unsafe_offered > 0 && (safe_offered == 0 || unsafe_offered == 0)) begin
+        fail($sformatf("run %s offered %0d safe and %0d unsafe map words, and needs both", test_name, safe_offered, unsafe_offered));
+      end
       if (errors == 0) begin
         $display("BENCH PASS");
       end else begin
@@ -1369,6 +1487,41 @@
       expect_frame(frame, what);
     endtask
 
+    // Safe bit
+    // Step through the map until a word with safe bit safe follows one
+    // without it, and leave that word waiting.
+    static task automatic stop_at(logic safe, string what);
+      longint waited;
+      stop_safe = safe;
+      stop_reached = 1'b0;
+      step_fresh = 1'b0;
+      step_taken = safe;
+      ready_mode = READY_STOP;
+      waited = 0;
+      while (!stop_reached && waited < 150000) begin
+        @(posedge core_clk);
+        waited++;
+      end
+      if (!stop_reached) begin
+        fail($sformatf("%s: no %s word after one of the other kind in %0d cycles", what, safe ? "safe" : "unsafe", waited));
+      end
+    endtask
+
+    static task automatic expect_safe_words(int safe_before, int unsafe_before, string what);
+      $display("%s: %0d safe and %0d unsafe words offered", what, safe_offered - safe_before, unsafe_offered - unsafe_before);
+      if (safe_offered == safe_before || unsafe_offered == unsafe_before) begin
+        fail($sformatf("%s: the map needs both safe and unsafe words", what));
+      end
+    endtask
+
+    static task automatic expect_held_words(string what);
+      $display("%s: %0d safe and %0d unsafe words held %0d cycles or more with map_ready low",
+               what, safe_held, unsafe_held, HOLD_CYCLES);
+      if (safe_held == 0 || unsafe_held == 0) begin
+        fail($sformatf("%s: map_ready low must hold both a safe and an unsafe word", what));
+      end
+    endtask
+
     // Resets
     static task automatic power_on(bit minimum);
       core_checks = 1'b0;
@@ -1483,6 +1636,9 @@
       logic [1:0] response;
       bit write_taken;
       bit read_taken;
+      int safe_before;
+      int unsafe_before;
+      int cut_before;
       settings_t a;
       settings_t b;
       load_cases("reset_alone");
@@ -1506,27 +1662,38 @@
       expect_reg(CTRL, 32'h1, "ENABLE after core_rst_n");
       learn_counters();
 
-      // core_rst_n while a map word waits
+      // core_rst_n while a map word waits, a safe word in the first map
+      // and an unsafe one in the second
       frame = frame_of("RC2");
       queue_frame(frame);
-      wait_words(300, 150000, "map before core_rst_n");
-      ready_mode = READY_HOLD;
-      core_cycles(30);
-      if (!map_valid) begin
-        fail("no map word waiting before core_rst_n");
-      end
-      pulse_core_reset(5, 4.1);
-      queue_frame(frame_of("RC3"));
-      wait_core_released();
-      ready_mode = READY_ALWAYS;
-      received = map_got.size() - map_seen;
-      build_expected(frame, 1'b0, received > 0 ? tag_got[map_seen] : 4'd0);
-      if (received >= MAP_WORDS) begin
-        fail("whole map sent despite core_rst_n");
-      end else if (compare_words(map_seen, received, 1'b1) != 0) begin
-        fail("words before core_rst_n differ");
+      for (int kind = 1; kind >= 0; kind--) begin
+        string what;
+        what = kind ? "core_rst_n with a safe word waiting" : "core_rst_n with an unsafe word waiting";
+        safe_before = safe_offered;
+        unsafe_before = unsafe_offered;
+        cut_before = kind ? safe_cut : unsafe_cut;
+        stop_at(1'(kind), what);
+        core_cycles(30);
+        if (!map_valid || map_data[25] !== 1'(kind)) begin
+          fail($sformatf("%s: no such word waiting before core_rst_n", what));
+        end
+        pulse_core_reset(5, 4.1);
+        queue_frame(kind ? frame : frame_of("RC3"));
+        wait_core_released();
+        ready_mode = READY_ALWAYS;
+        if ((kind ? safe_cut : unsafe_cut) == cut_before) begin
+          fail($sformatf("%s: the word was not waiting when core_rst_n fell", what));
+        end
+        received = map_got.size() - map_seen;
+        build_expected(frame, 1'b0, received > 0 ? tag_got[map_seen] : 4'd0);
+        if (received >= MAP_WORDS) begin
+          fail("whole map sent despite core_rst_n");
+        end else if (compare_words(map_seen, received, 1'b1) != 0) begin
+          fail("words before core_rst_n differ");
+        end
+        map_seen = map_got.size();
+        expect_safe_words(safe_before, unsafe_before, what);
       end
-      map_seen = map_got.size();
       expect_frame(frame_of("RC3"), "frame after core_rst_n in evaluate");
       expect_no_words("core_rst_n in evaluate");
       learn_counters();
@@ -1557,6 +1724,8 @@
 
       // pt_rst_n while the map is sent
       frame = frame_of("RP2");
+      safe_before = safe_offered;
+      unsafe_before = unsafe_offered;
       queue_frame(frame);
       wait_words(300, 150000, "map before pt_rst_n");
       fork
@@ -1567,6 +1736,7 @@
         end
       join
       expect_frame(frame, "map across pt_rst_n");
+      expect_safe_words(safe_before, unsafe_before, "map across pt_rst_n");
       expect_frame(frame_of("RP3"), "frame after pt_rst_n in evaluate");
       expect_no_words("pt_rst_n in evaluate");
 
@@ -1615,6 +1785,8 @@
       wait_phase(PHASE_IDLE, 100, "idle after cfg_rst_n");
       expect_no_words("idle after cfg_rst_n");
       write_settings(b);
+      safe_before = safe_offered;
+      unsafe_before = unsafe_offered;
       commit(1'b1);
 
       // cfg_rst_n while a map word waits
@@ -1630,10 +1802,13 @@
       core_cycles(40);
       ready_mode = READY_ALWAYS;
       expect_frame(frame_of("RG1"), "frame held across cfg_rst_n");
+      expect_safe_words(safe_before, unsafe_before, "frame held across cfg_rst_n");
       expect_idle = 1'b1;
       core_cycles(CLEAR_CYCLES + 200);
       wait_phase(PHASE_IDLE, 100, "idle after the second cfg_rst_n");
       expect_no_words("end of run");
+      $display("core_rst_n with a word waiting: %0d safe and %0d unsafe words", safe_cut, unsafe_cut);
+      expect_held_words("reset_alone");
     endtask
 
     // A reset near the end of frame x either abandons it or lets its map
@@ -2301,10 +2476,12 @@
       if (!map_valid) fail("no map word waiting while map_ready is low");
       last_hold = 150;
       last_held = 1'b0;
+      kind_hold = 3 * HOLD_CYCLES;
       ready_mode = READY_STEP;
-      expect_frame(frame, "map held at start and at its last word");
+      expect_frame(frame, "map held at start, at its last word and at each change of safe bit");
       if (!last_held) fail("last map word never waited");
       expect_no_words("end of run");
+      expect_held_words("backpressure");
     endtask
 
     static task automatic test_markers();
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -750,7 +750,7 @@
         model.scatter(grid, i, j, w, wz, povf)
         grid.weight[i][j], grid.height[i][j] = model.normalize_cell(grid.weight[i][j], grid.height[i][j], settings)
     word = model.footprint(grid, 0, 0, settings)
-    return None if word >> 24 else (word >> 16) & 15
+    return None if (word >> 24) & 1 else (word >> 16) & 15
 
 
 def unit_neighbour(place):
@@ -862,7 +862,7 @@
     frame = Frame("HZ3", settings, mark(points))
     middle = sum(1 for sign in boundaries()[1][1:] if sign <= 0)
     words = model.run_frame(frame.points, settings).words
-    assert all((word >> 16) & 0xFF == middle * 0x11 for word in words if not word >> 24)
+    assert all((word >> 16) & 0xFF == middle * 0x11 for word in words if not (word >> 24) & 1)
     frames.append(frame)
 
     # Margins on both sides of the top boundary, with small variances
@@ -1355,7 +1355,7 @@
 # Maps of each run in the order the bench takes them
 PLANS = {
     "workload": "WORK WRK2",
-    "reset_alone": "RC1 RC2- reset RC3 RP1 RP2 RP3 RG0 RG1",
+    "reset_alone": "RC1 RC2- reset RC2- reset RC3 RP1 RP2 RP3 RG0 RG1",
     "reset_min": "MIN0",
     "axi": "AX0 AX1 AX2 AX3 AX4 AX5 AX6 AX7 AXC",
     "backpressure": "BP0 BP1 BP2",
@@ -1367,6 +1367,24 @@
 }
 
 
+def safe_counts(frames):
+    """Safe and unsafe words of the expected maps, and the maps that lack either kind."""
+    safe = unsafe = 0
+    no_safe = []
+    no_unsafe = []
+    for frame in frames:
+        if not frame.has_map:
+            continue
+        count = sum((word >> 25) & 1 for word in frame.words)
+        safe += count
+        unsafe += len(frame.words) - count
+        if count == 0:
+            no_safe.append(frame.tag)
+        if count == len(frame.words):
+            no_unsafe.append(frame.tag)
+    return safe, unsafe, no_safe, no_unsafe
+
+
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
@@ -1380,7 +1398,16 @@
         frames = plan_tags(RUNS[name](rng), PLANS[name])
         table = write_run(name, frames, folder)
         points = sum(row[2] + row[8] for row in table)
-        print(f"{name}: {len(frames)} frames, {points} points")
+        safe, unsafe, no_safe, no_unsafe = safe_counts(frames)
+        print(f"{name}: {len(frames)} frames, {points} points, {safe} safe and {unsafe} unsafe map words")
+        if no_safe:
+            print(f"{name}: no safe word in {' '.join(no_safe)}")
+        if no_unsafe:
+            print(f"{name}: no unsafe word in {' '.join(no_unsafe)}")
+
+        # The bench fails a run that offers no word of either kind.
+        if safe == 0 or unsafe == 0:
+            sys.exit(f"gen_cases: the maps of run {name} hold {safe} safe and {unsafe} unsafe words")
 
 
 if __name__ == "__main__":
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -280,9 +280,9 @@
     tagged = model.run_frame(points, settings, tag=tag).words
     assert len(tagged) == model.STEPS_X * model.STEPS_Y
     assert {word >> 28 for word in tagged} == {tag}
-    assert all((word >> 25) & 7 == 0 for word in tagged)
+    assert all((word >> 26) & 3 == 0 for word in tagged)
     assert [word & 0x0FFFFFFF for word in tagged] == plain
-    assert any(word >> 24 == 0 for word in plain) and any(word >> 24 == 1 for word in plain)
+    assert any((word >> 24) & 1 == 0 for word in plain) and any((word >> 24) & 1 == 1 for word in plain)
 
 
 def test_tag_outside_four_bits_is_refused():
@@ -304,3 +304,97 @@
     assert model.map_tags(["map"] * 5 + ["core_reset", "map"]) == [0, 1, 2, 3, 4, 0]
     with pytest.raises(ValueError):
         model.map_tags(["map", "pt_reset"])
+
+
+# Safe bit
+
+def safe_rule(word):
+    return int((word >> 16) & 0x1FF == 0)
+
+
+def test_safe_word_on_precise_level_ground():
+    word = model.footprint(footprint_grid([-50] * 16, [3] * 16), 0, 0, model.Settings())
+    assert (word >> 16) & 0x1FF == 0
+    assert (word >> 25) & 1 == 1
+    assert (word >> 26) & 3 == 0
+
+
+@pytest.mark.parametrize("bit", range(16, 24))
+def test_one_level_bit_set_is_unsafe(monkeypatch, bit):
+    # The level function is replaced so that exactly one bit of the rock
+    # field [19:16] or of the slope field [23:20] is set.
+    value = 1 << ((bit - 16) % 4)
+    calls = []
+
+    def fixed(d, v, k, z, count):
+        calls.append(d)
+        rock_call = len(calls) <= 16
+        return value if rock_call == (bit < 20) else 0
+
+    monkeypatch.setattr(model, "level", fixed)
+    word = model.footprint(footprint_grid([-50] * 16, [3] * 16), 0, 0, model.Settings(), levels=16)
+    assert len(calls) == 17
+    assert (word >> 16) & 0x1FF == 1 << (bit - 16)
+    assert (word >> 25) & 1 == 0
+    assert (word >> 26) & 3 == 0
+
+
+def test_raised_cell_and_steep_plane_are_unsafe():
+    settings = model.Settings()
+    rock = [-50] * 16
+    rock[5] = 4000
+    word = model.footprint(footprint_grid(rock, [3] * 16), 0, 0, settings)
+    assert (word >> 16) & 15 > 0 and (word >> 25) & 1 == 0
+
+    plane = [2000 * (2 * i - 3) for i, j in CELLS]
+    word = model.footprint(footprint_grid(plane, [3] * 16), 0, 0, settings)
+    assert (word >> 16) & 15 == 0 and (word >> 20) & 15 > 0
+    assert (word >> 25) & 1 == 0
+
+
+@pytest.mark.parametrize("cell", range(16))
+def test_nodata_word_is_unsafe(cell):
+    # One empty cell on otherwise safe ground: the word takes the top level
+    # in both fields and the safe bit stays 0.
+    weights = [3] * 16
+    weights[cell] = model.NODATA_WORD
+    word = model.footprint(footprint_grid([-50] * 16, weights), 0, 0, model.Settings())
+    top = levels.PROB_LEVELS - 1
+    assert (word >> 24) & 1 == 1
+    assert (word >> 16) & 15 == top and (word >> 20) & 15 == top
+    assert (word >> 25) & 1 == 0
+
+
+def test_empty_footprint_is_unsafe():
+    # Empty cells leave zero means and variances, whose levels are 0.
+    weights = [model.NODATA_WORD] * 16
+    word = model.footprint(footprint_grid([0] * 16, weights), 0, 0, model.Settings())
+    assert (word >> 24) & 1 == 1 and (word >> 25) & 1 == 0
+
+
+@pytest.mark.parametrize("seed", range(20))
+def test_safe_bit_follows_flag_and_levels(seed):
+    rng = random.Random(seed)
+    settings = model.Settings(rock_height=rng.randrange(0x20, 0x100), slope_limit=rng.randrange(0x10, 0x80))
+    kinds = set()
+    for _ in range(60):
+        means = [rng.randrange(-10, 10) + (rng.randrange(0, 3000) if rng.random() < 0.1 else 0) for _ in CELLS]
+        weights = [rng.randrange(1, 2**12) for _ in CELLS]
+        if rng.random() < 0.2:
+            weights[rng.randrange(16)] = model.NODATA_WORD
+        word = model.footprint(footprint_grid(means, weights), 0, 0, settings)
+        assert (word >> 25) & 1 == safe_rule(word)
+        kinds.add((word >> 25) & 1)
+    assert kinds == {0, 1}
+
+
+def test_frame_holds_safe_and_unsafe_words():
+    # A rock on cell (6, 5) spoils the footprints that hold it.
+    points, settings = small_frame()
+    points[6 * 6 + 5].z += 2000
+    words = model.run_frame(points, settings, tag=5).words
+    assert all((word >> 25) & 1 == safe_rule(word) for word in words)
+    safe = sum((word >> 25) & 1 for word in words)
+    data = sum(1 - ((word >> 24) & 1) for word in words)
+    assert 0 < safe < data
+
