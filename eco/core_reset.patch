diff --git a/design.json b/design.json
index c7f16bf..ca5cebe 100644
--- a/design.json
+++ b/design.json
@@ -74,7 +74,7 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=reset_alone",
+      "+test=reset_alone +then=core_reset_offer",
       "+test=reset_min +sweep=point +verilator+rand+reset+2 +verilator+seed+1",
       "+test=reset_min +sweep=config +verilator+rand+reset+2 +verilator+seed+2",
       "+test=axi",
diff --git a/rtl/hpm_control.sv b/rtl/hpm_control.sv
index 4f94f2e..45ac205 100644
--- a/rtl/hpm_control.sv
+++ b/rtl/hpm_control.sv
@@ -41,6 +41,7 @@ module hpm_control (
   input  logic        close_ack_toggle,
   input  logic        close_idle,
   input  logic        point_reset,
+  input  logic        link_restart,
   input  logic        fifo_valid,
   input  logic        fifo_first,
   output logic        fifo_pop,
@@ -252,8 +253,6 @@ module hpm_control (
       link          <= LINK_CLOSED;
       in_frame      <= 1'b0;
       frame_started <= 1'b0;
-      open_toggle   <= 1'b0;
-      close_toggle  <= 1'b0;
     end else begin
       if (phase_next != ACCUMULATE) begin
         link <= LINK_CLOSED;
@@ -265,13 +264,6 @@ module hpm_control (
         link <= close_idle ? LINK_CLOSED : LINK_HELD;
       end
 
-      if (open_now) begin
-        open_toggle <= !open_toggle;
-      end
-      if (close_now) begin
-        close_toggle <= !close_toggle;
-      end
-
       if (phase_next != ACCUMULATE) begin
         in_frame      <= 1'b0;
         frame_started <= 1'b0;
@@ -286,6 +278,24 @@ module hpm_control (
     end
   end
 
+  // Write-side toggles
+  // A core reset leaves the toggles alone, because a toggle that moved on
+  // its own could reach the write side ahead of the reset's hold and open it.
+  // They start over only while the write side is held in its own reset.
+  always_ff @(posedge clk) begin
+    if (link_restart) begin
+      open_toggle  <= 1'b0;
+      close_toggle <= 1'b0;
+    end else begin
+      if (open_now) begin
+        open_toggle <= !open_toggle;
+      end
+      if (close_now) begin
+        close_toggle <= !close_toggle;
+      end
+    end
+  end
+
   // Points between the FIFO and the scatter input
 
   // Propagate and bin never drop a point, so counting pops against arrivals
diff --git a/rtl/hpm_point_fifo.sv b/rtl/hpm_point_fifo.sv
index 224bbe7..bc3e2d2 100644
--- a/rtl/hpm_point_fifo.sv
+++ b/rtl/hpm_point_fifo.sv
@@ -25,7 +25,8 @@ module hpm_point_fifo (
   input  logic         close_toggle,
   output logic         close_ack_toggle,
   output logic         close_idle,
-  output logic         point_reset
+  output logic         point_reset,
+  output logic         link_restart
 );
 
   localparam int DEPTH = 8;
@@ -45,6 +46,7 @@ module hpm_point_fifo (
   logic                    pt_cleared;
   logic                    pt_acknowledge;
   logic                    pt_hold;
+  logic                    ready_registered;
   logic                    pt_pointer_clear;
   logic                    core_request_at_pt;
   logic                    core_acknowledge_at_pt;
@@ -105,7 +107,8 @@ module hpm_point_fifo (
   );
 
   // Both toggles share one synchronizer. Control never flips them in the
-  // same cycle, so a close is never seen ahead of the open before it.
+  // same cycle while the write side takes events, so a close is never seen
+  // ahead of the open before it.
   hpm_sync #(
     .WIDTH(2)
   ) toggle_sync (
@@ -176,7 +179,7 @@ module hpm_point_fifo (
   end
 
   // write side states
-  assign transfer = pt_valid & pt_ready & ~pt_hold;
+  assign transfer = pt_valid & pt_ready;
   assign frame_start = transfer & pt_first & write_state == WAITING;
   assign write_enable = frame_start | transfer & write_state == IN_FRAME;
 
@@ -212,14 +215,18 @@ module hpm_point_fifo (
     if (pt_hold) begin
       write_state <= CLOSED;
       first_accepted <= 1'b0;
-      pt_ready <= 1'b0;
+      ready_registered <= 1'b0;
     end else begin
       write_state <= state_next;
       first_accepted <= first_next;
-      pt_ready <= state_next != CLOSED && !full_next;
+      ready_registered <= state_next != CLOSED && !full_next;
     end
   end
 
+  // A hold can arrive from the core while an open is under way, so the
+  // port drops the registered ready in every held cycle.
+  assign pt_ready = ready_registered & ~pt_hold;
+
   // The answer flag has no reset, so that it never moves together with
   // the answer toggle, not even when a reset follows the close.
   always_ff @(posedge pt_clk) begin
@@ -262,11 +269,21 @@ module hpm_point_fifo (
   assign core_local_reset = ~core_rst_n;
   assign core_hold = core_local_reset | core_armed | core_request | pt_request_at_core;
 
-  // Toggles that reach a held write side are dropped. The write side
-  // leaves reset before the read side or sees the read side's request fall
-  // before any later toggle, so control may flip a toggle whenever this is low.
+  // Control opens the write side only while this is low. A toggle that
+  // reaches a held write side is dropped. An open sent just before a core
+  // reset can reach the write side ahead of the hold, which then closes it
+  // again and keeps pt_ready low.
   assign point_reset = core_hold;
 
+  // Toggle restart
+  // Control clears its toggles while the write side's reset request is
+  // seen here, so they move at most in the edge that registers the answer.
+  // The write side stays held for two pt_clk cycles after it sees the
+  // answer, and the cleared toggles reach it at most one cycle after the
+  // answer, so the change opens nothing. Control opens nothing while the
+  // request is seen, and a close in that time is cleared at once.
+  assign link_restart = pt_request_at_core;
+
   always_ff @(posedge core_clk) begin
     if (core_request) begin
       core_armed <= 1'b0;
diff --git a/rtl/silkmoth_hpm.sv b/rtl/silkmoth_hpm.sv
index 112c4d8..512e6e2 100644
--- a/rtl/silkmoth_hpm.sv
+++ b/rtl/silkmoth_hpm.sv
@@ -148,6 +148,7 @@ module silkmoth_hpm (
   logic        close_ack_toggle;
   logic        close_idle;
   logic        point_reset;
+  logic        link_restart;
   logic        fifo_valid;
   logic [127:0] fifo_data;
   logic        fifo_first;
@@ -211,6 +212,7 @@ module silkmoth_hpm (
     .close_ack_toggle(close_ack_toggle),
     .close_idle(close_idle),
     .point_reset(point_reset),
+    .link_restart(link_restart),
     .fifo_valid(fifo_valid),
     .fifo_first(fifo_first),
     .fifo_pop(fifo_pop),
@@ -258,7 +260,8 @@ module silkmoth_hpm (
     .close_toggle(close_toggle),
     .close_ack_toggle(close_ack_toggle),
     .close_idle(close_idle),
-    .point_reset(point_reset)
+    .point_reset(point_reset),
+    .link_restart(link_restart)
   );
 
   // Unit clock gates
diff --git a/tb/hpm_point_fifo_reset_tb.sv b/tb/hpm_point_fifo_reset_tb.sv
new file mode 100644
index 0000000..0bd4fa8
--- /dev/null
+++ b/tb/hpm_point_fifo_reset_tb.sv
@@ -0,0 +1,686 @@
+`timescale 1ns/1fs
+// Point FIFO against core resets whose toggle changes cross ahead of the request
+module hpm_point_fifo_reset_tb;
+
+  localparam int FRAME_POINTS = 5;
+  localparam int CLEAR_CYCLES = 512;
+  localparam int SETTLE_CYCLES = 12;
+  localparam int RESET_CYCLES = 4;
+  localparam realtime CORE_PERIOD = 12.5;
+  localparam realtime PT_PERIOD = 20.0;
+  localparam realtime DRIVE_DELAY = 1.0;
+
+  // Clocks
+  // Core edges lie at 6.25 ns + 12.5 ns * n. The pt_clk edges lie at
+  // pt_origin + 20 ns * n, and pt_origin moves only while both sides are in
+  // reset. Both clocks repeat every 100 ns, so with pt_origin just below
+  // 6.25 ns a pt_clk edge falls just before every eighth core edge.
+  logic core_clk;
+  logic pt_clk;
+  realtime pt_origin;
+
+  initial begin
+    core_clk = 1'b0;
+    forever begin
+      #(CORE_PERIOD / 2);
+      core_clk = 1'b1;
+      #(CORE_PERIOD / 2);
+      core_clk = 1'b0;
+    end
+  end
+
+  initial begin
+    realtime next_rise;
+    pt_clk = 1'b0;
+    pt_origin = 3.1;
+    forever begin
+      next_rise = pt_origin + PT_PERIOD * $ceil(($realtime + PT_PERIOD / 2 - pt_origin) / PT_PERIOD);
+      #(next_rise - $realtime);
+      pt_clk = 1'b1;
+      #(PT_PERIOD / 2);
+      pt_clk = 1'b0;
+    end
+  end
+
+  // Point FIFO
+  // The resets are the synchronized ones, as the FIFO gets them in the
+  // block, and the core side's inputs are driven as the control unit drives
+  // them. The ports connect by name, so that a FIFO with the toggle restart
+  // output (link_restart) of later releases fits as well as one without.
+  logic pt_rst_n;
+  logic core_rst_n;
+  logic test_mode;
+  logic pt_valid;
+  logic pt_ready;
+  logic [127:0] pt_data;
+  logic pt_first;
+  logic pt_last;
+  logic rd_valid;
+  logic [127:0] rd_data;
+  logic rd_first;
+  logic rd_last;
+  logic rd_pop;
+  logic open_toggle;
+  logic close_toggle;
+  logic close_ack_toggle;
+  logic close_idle;
+  logic point_reset;
+  logic link_restart;
+
+  assign test_mode = 1'b0;
+
+  hpm_point_fifo dut (.*);
+
+  // Control unit of the design
+  // A copy of hpm_control on its own, with the datapath quiet, is opened,
+  // closed and then reset, to learn what a core reset does to its two
+  // toggles. The core side of the bench then does the same.
+  logic probe_rst_n;
+  logic probe_restart;
+  logic probe_enable;
+  logic probe_open;
+  logic probe_close;
+  bit open_resets;
+  bit close_resets;
+
+  hpm_control_probe probe (
+    .clk(core_clk),
+    .rst_n(probe_rst_n),
+    .link_restart(probe_restart),
+    .enable(probe_enable),
+    .open_toggle(probe_open),
+    .close_toggle(probe_close)
+  );
+
+  // A control unit with the toggle restart clears both toggles while the
+  // FIFO raises it, which happens only in a point-path reset. The restart
+  // case lets the cleared toggles arrive late, just after the first pt_clk
+  // edge behind the restart edge when that edge lies within the crossing
+  // bound, so that the write side sees the reset's answer one cycle before
+  // the toggles.
+  localparam realtime CROSSING_BOUND = 12.5;
+  bit restart_late;
+  bit restart_placed;
+  bit restart_seen;
+  realtime restart_edge;
+  realtime restart_change;
+  event restart_due;
+
+  always @(posedge core_clk) begin
+    if (link_restart === 1'b1 && !restart_seen) begin
+      restart_seen = 1'b1;
+      restart_edge = $realtime;
+      if (restart_late) begin
+        -> restart_due;
+      end else begin
+        open_toggle = 1'b0;
+        close_toggle = 1'b0;
+        restart_change = $realtime;
+      end
+    end else if (link_restart === 1'b1 && !restart_late) begin
+      open_toggle = 1'b0;
+      close_toggle = 1'b0;
+    end
+  end
+
+  always @(restart_due) begin
+    realtime next_pt;
+    next_pt = pt_origin + PT_PERIOD * ($floor(($realtime - pt_origin) / PT_PERIOD) + 1);
+    if (next_pt + 0.1 - $realtime < CROSSING_BOUND) begin
+      restart_placed = 1'b1;
+      #(next_pt + 0.1 - $realtime);
+    end else begin
+      #(CROSSING_BOUND - 0.1);
+    end
+    open_toggle = 1'b0;
+    close_toggle = 1'b0;
+    restart_change = $realtime;
+  end
+
+  // Run state
+  int errors;
+  int case_errors;
+  string failed_cases;
+  int case_count;
+
+  function automatic void fail(string message);
+    errors++;
+    case_errors++;
+    $display("FAIL: %0.3f ns: %s", $realtime, message);
+  endfunction
+
+  // Point source
+  // It offers the next queued point from the cycle after the last transfer
+  // and holds it until pt_ready takes it, as the valid/ready rules allow.
+  logic [129:0] source_queue [$];
+  logic [129:0] source_word;
+  int sent;
+  realtime sent_time [$];
+
+  initial begin
+    pt_valid = 1'b0;
+    pt_data = '0;
+    pt_first = 1'b0;
+    pt_last = 1'b0;
+    sent = 0;
+  end
+
+  always @(posedge pt_clk) begin
+    if (pt_valid && pt_ready) begin
+      sent++;
+      sent_time.push_back($realtime);
+    end
+    if (!pt_valid || pt_ready) begin
+      if (source_queue.size() > 0 && pt_rst_n) begin
+        source_word = source_queue.pop_front();
+        #(DRIVE_DELAY);
+        pt_valid = 1'b1;
+        {pt_last, pt_first, pt_data} = source_word;
+      end else begin
+        #(DRIVE_DELAY);
+        pt_valid = 1'b0;
+      end
+    end
+  end
+
+  // Read side
+  // As in the control unit, the FIFO is popped whenever it has a point
+  // while the core accumulates.
+  logic accumulating;
+  logic [129:0] words [$];
+
+  assign rd_pop = accumulating;
+
+  always @(posedge core_clk) begin
+    if (core_rst_n && rd_valid && rd_pop) begin
+      words.push_back({rd_last, rd_first, rd_data});
+    end
+  end
+
+  // Core side
+  task automatic core_cycles(int count);
+    repeat (count) @(posedge core_clk);
+  endtask
+
+  task automatic pt_cycles(int count);
+    repeat (count) @(posedge pt_clk);
+  endtask
+
+  // Toggles and the reset change a fixed time after a core edge, as
+  // register outputs do.
+  task automatic flip_open();
+    @(posedge core_clk);
+    #(DRIVE_DELAY);
+    open_toggle = !open_toggle;
+  endtask
+
+  task automatic flip_close();
+    @(posedge core_clk);
+    #(DRIVE_DELAY);
+    close_toggle = !close_toggle;
+  endtask
+
+  function automatic logic [129:0] point(int frame, int index, bit first, bit last);
+    return {last, first, 32'(case_count), 32'(frame), 32'(index), 32'hC0DE_0000 | 32'(index)};
+  endfunction
+
+  // Both sides from reset with both toggles at 0, and pt_clk moved to the
+  // given origin while they are held
+  task automatic power_on(realtime origin);
+    pt_rst_n = 1'b0;
+    core_rst_n = 1'b0;
+    accumulating = 1'b0;
+    open_toggle = 1'b0;
+    close_toggle = 1'b0;
+    source_queue.delete();
+    pt_cycles(2);
+    pt_origin = origin;
+    pt_cycles(6);
+    core_cycles(2);
+    #(DRIVE_DELAY);
+    core_rst_n = 1'b1;
+    @(posedge pt_clk);
+    #(DRIVE_DELAY);
+    pt_rst_n = 1'b1;
+    wait_reset_done("power-on");
+    words.delete();
+    sent = 0;
+    sent_time.delete();
+  endtask
+
+  task automatic wait_reset_done(string what);
+    int guard;
+    guard = 0;
+    core_cycles(2);
+    while (point_reset !== 1'b0 && guard < 200) begin
+      @(posedge core_clk);
+      guard++;
+    end
+    if (point_reset !== 1'b0) begin
+      fail($sformatf("%s: point_reset still high %0d core_clk cycles after the reset", what, guard));
+    end
+  endtask
+
+  task automatic wait_sent(int count, int limit, string what);
+    int guard;
+    guard = 0;
+    while (sent < count && guard < limit) begin
+      @(posedge pt_clk);
+      guard++;
+    end
+    if (sent < count) begin
+      fail($sformatf("%s: %0d of %0d points taken", what, sent, count));
+    end
+  endtask
+
+  task automatic wait_words(int count, int limit, string what);
+    int guard;
+    guard = 0;
+    while (words.size() < count && guard < limit) begin
+      @(posedge core_clk);
+      guard++;
+    end
+    if (words.size() < count) begin
+      fail($sformatf("%s: %0d of %0d words at the read side", what, words.size(), count));
+    end
+  endtask
+
+  // A one-point frame through an open write side. Its word must reach the
+  // read side, after which the control unit leaves accumulate.
+  task automatic single_frame(int frame);
+    int offered;
+    offered = words.size();
+    flip_open();
+    accumulating = 1'b1;
+    source_queue.push_back(point(frame, 0, 1'b1, 1'b1));
+    wait_sent(sent + 1, 200, $sformatf("one-point frame %0d", frame));
+    wait_words(offered + 1, 200, $sformatf("one-point frame %0d", frame));
+    if (words.size() > offered && words[offered] !== point(frame, 0, 1'b1, 1'b1)) begin
+      fail($sformatf("one-point frame %0d: word %h at the read side", frame, words[offered]));
+    end
+    core_cycles(4);
+    accumulating = 1'b0;
+  endtask
+
+  // Close a waiting write side, as on a commit, and wait for its answer.
+  task automatic close_waiting();
+    logic answer;
+    int guard;
+    flip_open();
+    accumulating = 1'b1;
+    core_cycles(SETTLE_CYCLES);
+    answer = close_ack_toggle;
+    flip_close();
+    guard = 0;
+    while (close_ack_toggle === answer && guard < 100) begin
+      @(posedge core_clk);
+      guard++;
+    end
+    if (close_ack_toggle === answer || close_idle !== 1'b1) begin
+      fail($sformatf("close while waiting: answer %b, idle %b", close_ack_toggle, close_idle));
+    end
+    accumulating = 1'b0;
+  endtask
+
+  // Core reset with a point waiting
+  // The synchronized core reset falls just after core edge E0, so the FIFO's
+  // core side raises its request at E1, where the control unit's reset also
+  // puts its toggles to their reset values. The change of the toggle named
+  // lead is driven skew ahead of E1, with the pt_clk edge at E1 - skew / 2
+  // between the two, so that the write side samples it one cycle before the
+  // request. With skew 0 both change at E1. A lead of "open at E0" is an
+  // open that the control unit makes in E0 itself, its last edge before it
+  // sees the reset.
+  task automatic core_reset(string lead, realtime skew, string what, output realtime fall);
+    realtime e1;
+    realtime last_pt_edge;
+    logic open_next;
+    logic close_next;
+
+    // E0 is a core edge 87.5 ns after a multiple of 100 ns past 6.25 ns.
+    do begin
+      @(posedge core_clk);
+    end while ($rtoi(($realtime - 6.25) / CORE_PERIOD + 0.5) % 8 != 7);
+    e1 = $realtime + CORE_PERIOD;
+    #(DRIVE_DELAY);
+    fall = $realtime;
+    core_rst_n = 1'b0;
+    accumulating = 1'b0;
+    if (lead == "open at E0") begin
+      open_toggle = !open_toggle;
+    end
+    open_next = open_resets ? 1'b0 : open_toggle;
+    close_next = close_resets ? 1'b0 : close_toggle;
+    if (lead != "open at E0" && open_next === open_toggle && close_next === close_toggle) begin
+      $display("%s: the control unit keeps both toggles through a core reset, so no toggle change crosses beside the request",
+               what);
+    end
+    fork
+      begin
+        #(e1 - skew - $realtime);
+        if (lead == "open") open_toggle = open_next;
+        if (lead == "close") close_toggle = close_next;
+      end
+      begin
+        #(e1 - $realtime);
+        open_toggle = open_next;
+        close_toggle = close_next;
+      end
+      begin
+        last_pt_edge = 0;
+        while ($realtime < e1) begin
+          @(posedge pt_clk or posedge core_clk);
+          if (pt_clk && $realtime < e1) last_pt_edge = $realtime;
+        end
+      end
+    join
+    if (skew > 0 && !(last_pt_edge > e1 - skew && last_pt_edge < e1)) begin
+      fail($sformatf("%s: no pt_clk edge between the toggle at %0.6f ns and the request at %0.6f ns (last edge %0.6f ns)",
+                     what, e1 - skew, e1, last_pt_edge));
+    end
+    core_cycles(RESET_CYCLES - 1);
+    #(DRIVE_DELAY);
+    core_rst_n = 1'b1;
+  endtask
+
+  // One case
+  // After the reset, the control unit clears the grid and opens the write
+  // side again once point_reset is low. Until then the write side must take
+  // nothing, and afterwards every point of the waiting frame must reach
+  // the read side in order.
+  task automatic run_case(string lead, realtime skew, int setup, string what);
+    int frame_start;
+    int words_start;
+    realtime fall;
+    realtime reopen;
+    case_count++;
+    case_errors = 0;
+    power_on(skew > 0.0 && skew < 0.3 ? 6.25 - skew / 2 : 6.25 - 0.15);
+    // Setup 0 leaves open_toggle at 1 after one open, setup 1 both toggles
+    // at 1 after an open, a close and two opens, and setup 2 both at 0 after
+    // two opens.
+    if (setup == 1) begin
+      close_waiting();
+      single_frame(1);
+    end else if (setup == 2) begin
+      single_frame(1);
+    end
+    single_frame(2);
+    if (open_toggle !== (setup != 2) || close_toggle !== (setup == 1)) begin
+      fail($sformatf("%s: toggles %b and %b before the reset, expected %b and %b", what, open_toggle, close_toggle,
+                     setup != 2, setup == 1));
+    end
+
+    // The next frame's pt_first waits at the port.
+    frame_start = sent;
+    for (int k = 0; k < FRAME_POINTS; k++) begin
+      source_queue.push_back(point(3, k, k == 0, k == FRAME_POINTS - 1));
+    end
+    pt_cycles(4);
+    if (!(pt_valid && pt_first && !pt_ready)) begin
+      fail($sformatf("%s: no pt_first waiting before the reset", what));
+    end
+    core_cycles(20);
+
+    words_start = words.size();
+    core_reset(lead, skew, what, fall);
+    wait_reset_done(what);
+    core_cycles(CLEAR_CYCLES);
+    reopen = $realtime;
+    flip_open();
+    accumulating = 1'b1;
+    wait_sent(frame_start + FRAME_POINTS, 200, what);
+    core_cycles(20);
+
+    judge(what, frame_start, words_start, fall, reopen);
+  endtask
+
+  // Transfers before the reopening, and words after the reset
+  task automatic judge(string what, int frame_start, int words_start, realtime fall, realtime reopen);
+    int early;
+    int got;
+    early = 0;
+    for (int k = frame_start; k < sent_time.size(); k++) begin
+      if (sent_time[k] > fall && sent_time[k] < reopen) begin
+        early++;
+        fail($sformatf("%s: point %0d of the waiting frame taken at %0.3f ns, while the write side was closed between the reset at %0.3f ns and the reopening at %0.3f ns",
+                       what, k - frame_start, sent_time[k], fall, reopen));
+      end
+    end
+    got = 0;
+    for (int k = words_start; k < words.size(); k++) begin
+      if (got < FRAME_POINTS && words[k] === point(3, got, got == 0, got == FRAME_POINTS - 1)) begin
+        got++;
+      end else begin
+        fail($sformatf("%s: word %h at the read side, expected point %0d of the waiting frame", what, words[k], got));
+      end
+    end
+    if (got != FRAME_POINTS) begin
+      fail($sformatf("%s: %0d of the %0d points of the waiting frame reached the read side", what, got, FRAME_POINTS));
+    end
+    $display("%s: %0d points taken before the reopening, %0d of %0d words at the read side: %s",
+             what, early, got, FRAME_POINTS, case_errors == 0 ? "pass" : "fail");
+    if (case_errors != 0) begin
+      failed_cases = {failed_cases, failed_cases == "" ? "" : "; ", what};
+    end
+  endtask
+
+  // Point-path reset with open_toggle at 1
+  // A control unit with the toggle restart clears its toggles during the
+  // handshake of this reset, and the clear arrives late at the write side
+  // (see restart_late). The source offers the next frame from the first
+  // cycle after the reset, and the write side must take none of it until
+  // the control unit opens it again. Phases in which no pt_clk edge falls
+  // within the crossing bound after the restart edge are tried again with
+  // pt_clk moved by 5 ns.
+  task automatic run_restart_case(string what);
+    int frame_start;
+    int words_start;
+    realtime fall;
+    realtime reopen;
+    bit has_restart;
+    for (int attempt = 0; attempt < 4; attempt++) begin
+      case_count++;
+      case_errors = 0;
+      restart_late = 1'b0;
+      power_on(6.1 + 5.0 * attempt);
+      has_restart = link_restart === 1'b0 || link_restart === 1'b1;
+      single_frame(2);
+      if (open_toggle !== 1'b1) begin
+        fail($sformatf("%s: open_toggle %b before the reset, expected 1", what, open_toggle));
+      end
+      core_cycles(20);
+
+      restart_late = 1'b1;
+      restart_seen = 1'b0;
+      restart_placed = 1'b0;
+      words_start = words.size();
+      frame_start = sent;
+      @(posedge pt_clk);
+      #(DRIVE_DELAY);
+      fall = $realtime;
+      pt_rst_n = 1'b0;
+      accumulating = 1'b0;
+      pt_cycles(RESET_CYCLES);
+      #(DRIVE_DELAY);
+      pt_rst_n = 1'b1;
+      for (int k = 0; k < FRAME_POINTS; k++) begin
+        source_queue.push_back(point(3, k, k == 0, k == FRAME_POINTS - 1));
+      end
+      wait_reset_done(what);
+      if (!has_restart) begin
+        $display("%s: the FIFO has no toggle restart, so no toggle moves in this reset", what);
+      end else if (!restart_seen) begin
+        fail($sformatf("%s: link_restart never rose in the point-path reset", what));
+      end else if (!restart_placed) begin
+        $display("%s: no pt_clk edge within %0.1f ns after the restart edge at %0.3f ns, trying another phase",
+                 what, CROSSING_BOUND, restart_edge);
+        restart_late = 1'b0;
+        case_count--;
+        continue;
+      end else begin
+        $display("%s: restart edge at %0.3f ns, toggles cleared at %0.3f ns behind a pt_clk edge",
+                 what, restart_edge, restart_change);
+      end
+      core_cycles(CLEAR_CYCLES);
+      reopen = $realtime;
+      flip_open();
+      accumulating = 1'b1;
+      wait_sent(frame_start + FRAME_POINTS, 200, what);
+      core_cycles(20);
+      restart_late = 1'b0;
+      judge(what, frame_start, words_start, fall, reopen);
+      return;
+    end
+    fail($sformatf("%s: no phase put a pt_clk edge between the restart edge and the cleared toggles", what));
+    failed_cases = {failed_cases, failed_cases == "" ? "" : "; ", what};
+  endtask
+
+  // What a core reset does to the control unit's toggles
+  task automatic probe_control();
+    int guard;
+    probe_rst_n = 1'b0;
+    probe_restart = 1'b1;
+    probe_enable = 1'b1;
+    core_cycles(4);
+    #(DRIVE_DELAY);
+    probe_rst_n = 1'b1;
+    probe_restart = 1'b0;
+    guard = 0;
+    while (probe_open !== 1'b1 && guard < 2000) begin
+      @(posedge core_clk);
+      guard++;
+    end
+    #(DRIVE_DELAY);
+    probe_enable = 1'b0;
+    guard = 0;
+    while (probe_close !== 1'b1 && guard < 200) begin
+      @(posedge core_clk);
+      guard++;
+    end
+    if (probe_open !== 1'b1 || probe_close !== 1'b1) begin
+      fail($sformatf("control unit copy: toggles %b and %b after an open and a close, expected 1 and 1", probe_open, probe_close));
+    end
+    #(DRIVE_DELAY);
+    probe_rst_n = 1'b0;
+    core_cycles(2);
+    open_resets = probe_open === 1'b0;
+    close_resets = probe_close === 1'b0;
+    if (!(probe_open === 1'b0 || probe_open === 1'b1) || !(probe_close === 1'b0 || probe_close === 1'b1)) begin
+      fail($sformatf("control unit copy: toggles %b and %b in reset", probe_open, probe_close));
+    end
+    $display("control unit: a core reset %s, and %s", open_resets ? "returns open_toggle to 0" : "keeps open_toggle",
+             close_resets ? "returns close_toggle to 0" : "keeps close_toggle");
+  endtask
+
+  // Watchdog and cases
+  initial begin
+    #(2_000_000.0);
+    fail("watchdog");
+    $display("point fifo reset check: FAIL, watchdog after 2 ms");
+    $error("point fifo reset check failed");
+    $finish;
+  end
+
+  initial begin
+    errors = 0;
+    case_errors = 0;
+    case_count = 0;
+    restart_late = 1'b0;
+    restart_seen = 1'b0;
+    restart_placed = 1'b0;
+    failed_cases = "";
+    open_toggle = 1'b0;
+    close_toggle = 1'b0;
+    accumulating = 1'b0;
+    pt_rst_n = 1'b0;
+    core_rst_n = 1'b0;
+    probe_control();
+    case_errors = 0;
+    errors = 0;
+
+    run_case("open", 0.0, 0, "open_toggle with the request");
+    run_case("open", 0.3, 0, "open_toggle 300 ps ahead");
+    run_case("open", 0.001, 0, "open_toggle 1 ps ahead");
+    run_case("close", 0.3, 1, "close_toggle 300 ps ahead");
+    run_case("close", 0.001, 1, "close_toggle 1 ps ahead");
+    run_case("open at E0", 0.3, 2, "open in the edge where the reset falls");
+    run_restart_case("toggle restart of pt_rst_n behind its answer");
+
+    if (errors == 0) begin
+      $display("point fifo reset check: PASS, %0d cases", case_count);
+    end else begin
+      $display("point fifo reset check: FAIL, %0d checks in cases: %s", errors, failed_cases);
+      $error("point fifo reset check failed");
+    end
+    $finish;
+  end
+
+endmodule
+
+// Control unit with its datapath quiet
+// The ports connect by name, so that the control unit of any release fits,
+// with or without the toggle restart input.
+module hpm_control_probe (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic link_restart,
+  input  logic enable,
+  output logic open_toggle,
+  output logic close_toggle
+);
+
+  logic        commit_toggle = 1'b0;
+  logic [15:0] committed_origin_x = 16'h0;
+  logic [15:0] committed_origin_y = 16'h0;
+  logic [15:0] committed_cell_size = 16'h80;
+  logic [15:0] committed_ref_z = 16'h0;
+  logic [23:0] committed_var_floor = 24'h68E;
+  logic [4:0]  committed_weight_shift = 5'hA;
+  logic [15:0] committed_rock_height = 16'h4D;
+  logic [15:0] committed_slope_limit = 16'h17;
+  logic [2:0]  status_phase;
+  logic        abort_event;
+  logic        copy_event;
+  logic        copied_commit;
+  logic [15:0] frame_count;
+  logic [15:0] drop_count;
+  logic [15:0] abort_count;
+  logic [15:0] origin_x;
+  logic [15:0] origin_y;
+  logic [15:0] cell_size;
+  logic [15:0] ref_z;
+  logic [23:0] var_floor;
+  logic [4:0]  weight_shift;
+  logic [15:0] rock_height;
+  logic [15:0] slope_limit;
+  logic        close_ack_toggle = 1'b0;
+  logic        close_idle = 1'b1;
+  logic        point_reset = 1'b0;
+  logic        fifo_valid = 1'b0;
+  logic        fifo_first = 1'b0;
+  logic        fifo_pop;
+  logic        div_start;
+  logic        div_done = 1'b1;
+  logic        scatter_valid = 1'b0;
+  logic        scatter_first = 1'b0;
+  logic        scatter_last = 1'b0;
+  logic        scatter_in_grid = 1'b0;
+  logic        scatter_accept;
+  logic        lanes_busy = 1'b0;
+  logic [2:0]  phase_code;
+  logic        clear_write;
+  logic [8:0]  clear_address;
+  logic        normalize_start;
+  logic        normalize_done = 1'b0;
+  logic        evaluate_start;
+  logic        evaluate_done = 1'b0;
+  logic        map_busy = 1'b0;
+  logic        propagate_clock_enable;
+  logic        bin_clock_enable;
+  logic        normalize_clock_enable;
+  logic        evaluate_clock_enable;
+
+  hpm_control control (.*);
+
+endmodule
diff --git a/tb/silkmoth_hpm_tb.sv b/tb/silkmoth_hpm_tb.sv
index 33d3b5f..ecd9307 100644
--- a/tb/silkmoth_hpm_tb.sv
+++ b/tb/silkmoth_hpm_tb.sv
@@ -414,8 +414,12 @@ module silkmoth_hpm_tb;
     end
   endfunction
 
+  // A core reset cuts whatever the write side holds, and points may still be
+  // taken until pt_ready falls, within 3 pt_clk cycles after the core side
+  // has entered reset. So the states restart from closed at the end of the
+  // clear that follows.
   always @(posedge pt_clk) begin
-    if (!pt_rst_n || !core_rst_n) begin
+    if (!pt_rst_n || !core_rst_n || core_hold) begin
       side = SIDE_CLOSED;
     end
     if (pt_checks) begin
@@ -443,7 +447,7 @@ module silkmoth_hpm_tb;
       end
 
       // Transfers and states
-      if (pt_rst_n && core_rst_n) begin
+      if (pt_rst_n && core_rst_n && !core_hold) begin
         if (pt_valid && pt_ready) begin
           if (side == SIDE_CLOSED) begin
             side = SIDE_WAITING;
@@ -609,6 +613,15 @@ module silkmoth_hpm_tb;
       maps_since_reset = 0;
       map_open = 1'b0;
     end
+    if (offer_watch && !core_rst_n) begin
+      if (offer_low_edges == 0) begin
+        offer_low_cycle = core_cycle;
+      end else if (offer_low_edges == 1) begin
+        offer_entered = 1'b1;
+        offer_entry_time = $realtime;
+      end
+      offer_low_edges++;
+    end
     if (core_checks) begin
       if (!core_rst_n && core_low_edges >= 3 && map_valid) begin
         fail("map_valid still high 3 core_clk cycles after core_rst_n fell");
@@ -876,6 +889,54 @@ module silkmoth_hpm_tb;
     pt_word_held = {pt_last, pt_first, pt_data};
   end
 
+  // Core reset against a waiting pt_first
+  // While offer_watch is set, the bench notes the core_clk cycle of the
+  // first edge with core_rst_n low, the time of the second (the core side
+  // has then entered reset) and the number of such edges, and for the first
+  // transfer with pt_first it notes the pt_clk edges counted from the entry.
+  bit offer_watch;
+  bit offer_entered;
+  longint offer_low_cycle;
+  int offer_low_edges;
+  realtime offer_fall_time;
+  realtime offer_entry_time;
+  int offer_pt_edges;
+  bit offer_taken;
+  realtime offer_taken_time;
+  int offer_taken_edges;
+
+  initial begin
+    offer_watch = 1'b0;
+    offer_entered = 1'b0;
+    offer_low_cycle = 0;
+    offer_low_edges = 0;
+    offer_fall_time = 0;
+    offer_entry_time = 0;
+    offer_pt_edges = 0;
+    offer_taken = 1'b0;
+    offer_taken_time = 0;
+    offer_taken_edges = 0;
+  end
+
+  always @(negedge core_rst_n) begin
+    if (offer_watch && offer_low_edges == 0) begin
+      offer_fall_time = $realtime;
+    end
+  end
+
+  always @(posedge pt_clk) begin
+    if (offer_watch) begin
+      if (offer_entered) begin
+        offer_pt_edges++;
+      end
+      if (pt_rst_n && pt_valid && pt_ready && pt_first && !offer_taken) begin
+        offer_taken = 1'b1;
+        offer_taken_time = $realtime;
+        offer_taken_edges = offer_entered ? offer_pt_edges : 0;
+      end
+    end
+  end
+
   // Counters
   int expected_frames;
   int expected_aborts;
@@ -2695,6 +2756,138 @@ module silkmoth_hpm_tb;
       expect_no_words("end of run");
     endtask
 
+    // A pt_first waiting across core_rst_n
+    // The source holds the next frame's pt_first at the port while the map
+    // of the frame before is taken, and core_rst_n falls distance core_clk
+    // cycles after the edge that took the last map word, for the minimum of
+    // 4 cycles. A pt_first taken from the port before the write side could
+    // know of the reset (up to the third pt_clk edge after the core side
+    // entered reset) belongs to a frame that the reset may cut, and the
+    // bench then sends the frame again. Any later transfer of it must lead
+    // to its map. The returned cut tells whether the frame was sent again.
+    static task automatic offer_across_core_reset(int previous, int next, int distance, output bit cut);
+      string what;
+      longint last_cycle;
+      int words_before;
+      int phase;
+      bit aborted;
+      bit pending;
+      bit mapped;
+      bit alternate_used;
+      string taken;
+      what = $sformatf("core_rst_n %0d core_clk cycles after the last map word", distance);
+      cut = 1'b0;
+      queue_frame(next);
+      words_before = map_seen;
+      last_cycle = 0;
+      fork
+        begin
+          expect_map(previous, {what, ": the frame before"}, 1'b1, alternate_used);
+          expect_counters({what, ": the frame before"});
+        end
+        begin
+          @(map_end);
+          last_cycle = map_cycle[map_cycle.size() - 1];
+          if (map_got.size() != words_before + MAP_WORDS) begin
+            fail($sformatf("%s: the reset was timed from the wrong map word (%0d words, expected %0d)",
+                           what, map_got.size() - words_before, MAP_WORDS));
+          end
+          offer_entered = 1'b0;
+          offer_low_cycle = 0;
+          offer_low_edges = 0;
+          offer_pt_edges = 0;
+          offer_taken = 1'b0;
+          offer_watch = 1'b1;
+          core_cycles(distance);
+          #(0.9);
+          set_core_reset(1'b0);
+          counters_known = 1'b0;
+          #(4 * core_period);
+          set_core_reset(1'b1);
+        end
+      join
+      if (offer_low_cycle - last_cycle != longint'(distance + 1) || offer_low_edges != 4) begin
+        fail($sformatf("%s: core_rst_n was first seen low %0d cycles after the last map word and for %0d edges, expected %0d and 4",
+                       what, offer_low_cycle - last_cycle, offer_low_edges, distance + 1));
+      end
+      wait_core_released();
+      cfg_cycles(4);
+      expect_reg(FRAME_COUNT, 32'h0, {what, ": FRAME_COUNT"});
+      learn_counters();
+
+      // The waiting frame's points have all left the source once the grid is
+      // cleared. A frame that the block took stops the accumulate phase at its
+      // pt_last, and one that it lost leaves the block waiting for a pt_first.
+      wait_sent(frame_points(next), 4000, {what, ": the waiting frame"});
+      mapped = 1'b0;
+      for (int poll = 0; poll < 40 && !mapped; poll++) begin
+        read_status(phase, aborted, pending);
+        mapped = phase != PHASE_ACCUMULATE || map_got.size() > map_seen;
+        if (!mapped) begin
+          cfg_cycles(4);
+        end
+      end
+      offer_watch = 1'b0;
+
+      if (!offer_taken) begin
+        taken = "never";
+      end else if (offer_taken_time < offer_fall_time) begin
+        taken = $sformatf("%0.1f ns before core_rst_n fell", offer_fall_time - offer_taken_time);
+      end else if (!offer_entered || offer_taken_time < offer_entry_time) begin
+        taken = $sformatf("%0.1f ns after core_rst_n fell", offer_taken_time - offer_fall_time);
+      end else begin
+        taken = $sformatf("at pt_clk edge %0d after the core side entered reset", offer_taken_edges);
+      end
+      if (mapped) begin
+        $display("%s: pt_first taken %s, frame %s mapped", what, taken, tag_text(next));
+      end else if (offer_taken && offer_taken_edges <= 3) begin
+        $display("%s: pt_first taken %s, frame %s cut by the reset and sent again", what, taken, tag_text(next));
+        cut = 1'b1;
+        queue_frame(next);
+      end else begin
+        $display("%s: pt_first taken %s, frame %s lost", what, taken, tag_text(next));
+        fail($sformatf("%s: the waiting pt_first of frame %s was taken %s, and the frame was lost (STATUS.PHASE %0d, no map word)",
+                       what, tag_text(next), taken, phase));
+        queue_frame(next);
+      end
+    endtask
+
+    static task automatic test_core_reset_offer();
+      int frames [2];
+      int previous;
+      int next;
+      int cuts;
+      bit cut;
+      load_cases("core_reset_offer");
+      power_on(1'b0);
+      write_settings(frame_settings(frame_of("CO0")));
+      commit(1'b1);
+      ready_mode = READY_ALWAYS;
+      source_gap_percent = 0;
+      run_frame(frame_of("CO0"), "frame before the core_rst_n sweep");
+      frames[0] = frame_of("CO1");
+      frames[1] = frame_of("CO2");
+      previous = frames[0];
+      queue_frame(previous);
+      cuts = 0;
+      for (int distance = 505; distance <= 525; distance++) begin
+        next = frames[(distance - 504) % 2];
+        offer_across_core_reset(previous, next, distance, cut);
+        cuts += cut ? 1 : 0;
+        previous = next;
+      end
+      expect_frame(previous, "last frame of the core_rst_n sweep");
+      expect_no_words("end of run");
+
+      // The sweep must reach both sides of the cycle in which the write
+      // side opens: frames that wait through the reset, and frames whose
+      // pt_first was taken before the reset reached the write side.
+      $display("core_rst_n sweep: %0d of 21 waiting frames cut by the reset", cuts);
+      if (cuts == 0 || cuts == 21) begin
+        fail($sformatf("the core_rst_n sweep cut %0d of 21 frames, so it missed the cycle in which the write side opens", cuts));
+      end
+    endtask
+
     static task automatic run_frames(string name, string tags);
       int frame;
       bit first;
@@ -2717,6 +2910,25 @@ module silkmoth_hpm_tb;
       expect_no_words("end of run");
     endtask
 
+    // Runs by name
+    static task automatic run_test(string name);
+      case (name)
+        "workload": test_workload();
+        "reset_alone": test_reset_alone();
+        "reset_min": test_reset_min();
+        "axi": test_axi();
+        "backpressure": test_backpressure();
+        "out_of_grid": run_frames("out_of_grid", "OG0 OG1 OG2 OG3 OG4 OG5 OG6 OG7");
+        "markers": test_markers();
+        "overflow": run_frames("overflow", "OV0 OV1 OV2 OV3 OV4 OV5 OV6 OV7 OV8 OV9 OVA OVB");
+        "hazards": run_frames("hazards", "HZ0 HZ1 HZ2 HZ3 HZ4");
+        "test_mode": test_test_mode();
+        "terrain": run_frames("terrain", "TR0 TR1 TR2 TR3 TR4 TR5 TR6 TR7");
+        "core_reset_offer": test_core_reset_offer();
+        default: fail($sformatf("no run named %s", name));
+      endcase
+    endtask
+
   endclass
 
   // Watchdog and dispatch
@@ -2738,20 +2950,13 @@ module silkmoth_hpm_tb;
         Steps::finish_run();
       end
     join_none
-    case (test_name)
-      "workload": Steps::test_workload();
-      "reset_alone": Steps::test_reset_alone();
-      "reset_min": Steps::test_reset_min();
-      "axi": Steps::test_axi();
-      "backpressure": Steps::test_backpressure();
-      "out_of_grid": Steps::run_frames("out_of_grid", "OG0 OG1 OG2 OG3 OG4 OG5 OG6 OG7");
-      "markers": Steps::test_markers();
-      "overflow": Steps::run_frames("overflow", "OV0 OV1 OV2 OV3 OV4 OV5 OV6 OV7 OV8 OV9 OVA OVB");
-      "hazards": Steps::run_frames("hazards", "HZ0 HZ1 HZ2 HZ3 HZ4");
-      "test_mode": Steps::test_test_mode();
-      "terrain": Steps::run_frames("terrain", "TR0 TR1 TR2 TR3 TR4 TR5 TR6 TR7");
-      default: fail($sformatf("no run named %s", test_name));
-    endcase
+    Steps::run_test(test_name);
+
+    // A second run may follow the first in the same simulation, from a new
+    // power-on.
+    if ($value$plusargs("then=%s", test_name)) begin
+      Steps::run_test(test_name);
+    end
     Steps::finish_run();
   end
 
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 6aaf5ff..6e0215d 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -368,6 +368,27 @@ def run_reset_min(rng):
     return frames
 
 
+def run_core_reset_offer(rng):
+    frames = []
+    terrain = Terrain(base=SETTINGS_A.ref_z / 256, rocks=rocky(SETTINGS_A, 2, rng, (2, 2, 8, 6)))
+    frames.append(patch_frame("CO0", rng, SETTINGS_A, 6, 4, 10, 8, terrain=terrain))
+
+    # Two frames of ten points over five cells of one row. A map of so few
+    # points holds only no-data words, so each frame puts its own number of
+    # points outside the grid, the first among them, and DROP_COUNT tells the
+    # frames apart and shows a lost first point.
+    flat = Terrain(base=SETTINGS_A.ref_z / 256, rocks=[])
+    ox, oy = SETTINGS_A.origin_x / 256, SETTINGS_A.origin_y / 256
+    for tag, x0, y0, outside in [("CO1", 30, 12, (0, 4, 7)), ("CO2", 44, 21, (0, 2, 5, 6, 8))]:
+        points = scan_patch(flat, rng, SETTINGS_A, range(x0, x0 + 5), range(y0, y0 + 1))
+        assert len(points) == 10, (tag, len(points))
+        for k in outside:
+            points[k] = lidar_point(ox - 3.0 - k, oy + 0.5 * k, 0.0)
+        frame = Frame(tag, SETTINGS_A, mark(points))
+        frames.append(frame)
+    return frames
+
+
 def run_axi(rng):
     s1 = replace(SETTINGS_A, rock_height=0x30)
     s2 = replace(SETTINGS_B, slope_limit=0x10)
@@ -1342,6 +1363,7 @@ RUNS = {
     "workload": run_workload,
     "reset_alone": run_reset_alone,
     "reset_min": run_reset_min,
+    "core_reset_offer": run_core_reset_offer,
     "axi": run_axi,
     "backpressure": run_backpressure,
     "out_of_grid": run_out_of_grid,
@@ -1357,6 +1379,7 @@ PLANS = {
     "workload": "WORK WRK2",
     "reset_alone": "RC1 RC2- reset RC2- reset RC3 RP1 RP2 RP3 RG0 RG1",
     "reset_min": "MIN0",
+    "core_reset_offer": "CO0 CO1 reset CO2 reset CO1",
     "axi": "AX0 AX1 AX2 AX3 AX4 AX5 AX6 AX7 AXC",
     "backpressure": "BP0 BP1 BP2",
     "out_of_grid": "OG0 OG1 OG2 OG3 OG4 OG5 OG6 OG7",
