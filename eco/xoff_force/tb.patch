diff --git a/tb/hqs_slice_tb.sv b/tb/hqs_slice_tb.sv
index d6920c8..162e870 100644
--- a/tb/hqs_slice_tb.sv
+++ b/tb/hqs_slice_tb.sv
@@ -59,6 +59,7 @@ module hqs_slice_tb;
   localparam int RUN_PROFILES = 9;
   localparam int RUN_SLOTS   = 10;
   localparam int RUN_GRANTS  = 11;
+  localparam int RUN_XOFF_FORCE = 12;
 
   // Word offsets of the slice registers.
   localparam logic [13:0] SLOT_WORD      = 14'h0000;
@@ -68,6 +69,7 @@ module hqs_slice_tb;
   localparam logic [13:0] NOW_WORD       = 14'h0004;
   localparam logic [13:0] STATUS_WORD    = 14'h0005;
   localparam logic [13:0] GRANTS_WORD    = 14'h0006;
+  localparam logic [13:0] XOFF_FORCE_WORD = 14'h0007;
   localparam logic [13:0] GROUP_WORD     = 14'h0040;
   localparam logic [13:0] SUB_WORD       = 14'h1000;
   localparam logic [13:0] PROFILE_WORD   = 14'h2000;
@@ -135,6 +137,14 @@ module hqs_slice_tb;
   longint       last_timed_grant;
   longint       watchdog_cycles;
   longint       xoff_on_edge [4];
+  logic [3:0]   force_value;
+  longint       force_since [4];
+  longint       force_late [4];
+  longint       force_last_grant [4];
+  bit           release_watch [4];
+  longint       release_seen [4];
+  int           class_grants [4];
+  bit           head_first [256];
   int           order_waiting [$];
   longint       grant_edge_of [int];
   longint       issued_total;
@@ -148,7 +158,11 @@ module hqs_slice_tb;
   // TRAFFIC
   function automatic void send(int qid);
     sb.offered(qid);
-    hu_queue.push_back(qid);
+    if (head_first[qid / 4]) begin
+      hu_queue.push_front(qid);
+    end else begin
+      hu_queue.push_back(qid);
+    end
   endfunction
 
   // A subscriber with a modelled queue order starts with the model's first queue alone.
@@ -306,6 +320,7 @@ module hqs_slice_tb;
     if (xoff[queue] && xoff_on_edge[queue] >= 0 && cycle > xoff_on_edge[queue] + 16) begin
       sb.fail($sformatf("cycle %0d: class %0d granted %0d cycles after its XOFF was sampled", cycle, queue, cycle - xoff_on_edge[queue]));
     end
+    watch_forced_class(queue);
     if (verbose) begin
       $display("cycle %0d grant subscriber %0d queue %0d wire %0d sequence %0d", cycle, gnt_data[31:24], queue, gnt_data[21:11], gnt_data[10:0]);
     end
@@ -479,7 +494,7 @@ module hqs_slice_tb;
       sb.xoff_now[queue] = 1;
     end
     if (!level && xoff[queue]) begin
-      sb.xoff_now[queue] = 0;
+      sb.xoff_now[queue] = force_value[queue];
       sb.xoff_last_high[queue] = cycle + 1;
     end
     xoff[queue] <= level;
@@ -509,6 +524,7 @@ module hqs_slice_tb;
       "profiles": run = RUN_PROFILES;
       "slots": run = RUN_SLOTS;
       "grants": run = RUN_GRANTS;
+      "xoff_force": run = RUN_XOFF_FORCE;
       default: begin
         $display("BENCH FAIL unknown test %s", test_name);
         $finish;
@@ -531,6 +547,7 @@ module hqs_slice_tb;
       RUN_PROFILES: $readmemh("tests/cases/slice_profiles.hex", case_words);
       RUN_SLOTS: $readmemh("tests/cases/slice_slots.hex", case_words);
       RUN_GRANTS: $readmemh("tests/cases/slice_reset.hex", case_words);
+      RUN_XOFF_FORCE: $readmemh("tests/cases/slice_shaper.hex", case_words);
       default: $readmemh("tests/cases/slice_reset.hex", case_words);
     endcase
     for (int i = 0; i < CASE_WORDS && case_words[i][63:56] != RECORD_END; i++) begin
@@ -565,8 +582,17 @@ module hqs_slice_tb;
     cfg_cycles = 0;
     cfg_request_edge = 0;
     issued_total = 0;
+    force_value = 4'd0;
+    for (int s = 0; s < 256; s++) begin
+      head_first[s] = 0;
+    end
     for (int c = 0; c < 4; c++) begin
       xoff_on_edge[c] = -1;
+      force_since[c] = -1;
+      force_late[c] = -1;
+      force_last_grant[c] = -1;
+      release_watch[c] = 0;
+      class_grants[c] = 0;
     end
     rst_n = 1'b0;
     hu_valid = 1'b0;
@@ -598,6 +624,7 @@ module hqs_slice_tb;
       RUN_PROFILES: run_profiles();
       RUN_SLOTS: run_slots();
       RUN_GRANTS: run_grants();
+      RUN_XOFF_FORCE: run_xoff_force();
       default: run_reset();
     endcase
   end
@@ -1209,4 +1236,383 @@ module hqs_slice_tb;
     finish_run(0);
   endtask
 
+  // XOFF FORCE
+  // A write's cfg_valid is sampled at the edge after the bench sets it up. No grant of a class that the
+  // write forces may be seen more than FORCE_BOUND cycles after that edge, and a class that it releases
+  // is granted within FORCE_BOUND cycles when nothing else of the port requests.
+  localparam int FORCE_BOUND = 18;
+  localparam int XOFF_BOUND = 16;
+  int     force_checks;
+  longint force_worst_stop;
+  longint force_worst_release;
+  longint pin_worst_release;
+  int     phase_writes [3];
+  int unsigned force_state;
+
+  // The random writes draw from a state of their own, so that their number of checks stays fixed.
+  function automatic int force_below(int limit);
+    force_state ^= force_state << 13;
+    force_state ^= force_state >> 17;
+    force_state ^= force_state << 5;
+    return int'(force_state % limit);
+  endfunction
+
+  function automatic void watch_forced_class(int queue);
+    class_grants[queue]++;
+    if (force_since[queue] >= 0) begin
+      force_last_grant[queue] = cycle;
+      if (cycle > force_since[queue] + FORCE_BOUND && force_late[queue] < 0) begin
+        force_late[queue] = cycle;
+      end
+    end
+    if (release_watch[queue]) begin
+      release_watch[queue] = 0;
+      release_seen[queue] = cycle;
+    end
+  endfunction
+
+  function automatic void force_check(bit condition, string message);
+    force_checks++;
+    sb.expect_true(condition, message);
+  endfunction
+
+  // Each forced period is judged once, when a write or a reset ends it.
+  function automatic void force_close(int q, string ended_by);
+    if (force_last_grant[q] >= 0 && force_last_grant[q] - force_since[q] > force_worst_stop) begin
+      force_worst_stop = force_last_grant[q] - force_since[q];
+    end
+    force_check(force_late[q] < 0, $sformatf("cycle %0d: class %0d granted %0d cycles after the XOFF_FORCE write sampled at cycle %0d, at most %0d (period ended by %s)", force_late[q], q, force_late[q] - force_since[q], force_since[q], FORCE_BOUND, ended_by));
+    force_since[q] = -1;
+    force_late[q] = -1;
+    force_last_grant[q] = -1;
+  endfunction
+
+  function automatic void force_cleared_by_reset();
+    for (int q = 0; q < 4; q++) begin
+      if (force_value[q]) begin
+        force_close(q, "a reset");
+        sb.xoff_now[q] = xoff[q];
+        sb.xoff_last_high[q] = cycle;
+      end
+    end
+    force_value = 4'd0;
+  endfunction
+
+  // The write is sampled at an edge of the given frame phase (now modulo 3), or at any edge for -1.
+  task automatic force_write(logic [3:0] value, logic [27:0] unused_bits, int phase, output longint sampled);
+    if (phase >= 0) begin
+      while (now_of_cycle_after(cycle + 2) % 3 != phase) begin
+        @(tick);
+      end
+    end
+    for (int q = 0; q < 4; q++) begin
+      if (value[q]) begin
+        sb.xoff_now[q] = 1;
+      end
+    end
+    cfg_write_word(XOFF_FORCE_WORD, {unused_bits, value});
+    sampled = cfg_request_edge + 1;
+    phase_writes[now_of_cycle_after(sampled) % 3]++;
+    if (phase >= 0) begin
+      sb.expect_true(now_of_cycle_after(sampled) % 3 == phase, $sformatf("cycle %0d: XOFF_FORCE write sampled at phase %0d, %0d intended", sampled, now_of_cycle_after(sampled) % 3, phase));
+    end
+    for (int q = 0; q < 4; q++) begin
+      if (value[q] && !force_value[q]) begin
+        force_since[q] = sampled;
+        force_late[q] = -1;
+        force_last_grant[q] = -1;
+      end
+      if (!value[q] && force_value[q]) begin
+        force_close(q, "a clearing write");
+        sb.xoff_now[q] = xoff[q];
+        sb.xoff_last_high[q] = cycle;
+      end
+    end
+    force_value = value;
+    if (verbose) begin
+      $display("cycle %0d XOFF_FORCE %b sampled at cycle %0d, phase %0d", cycle, value, sampled, now_of_cycle_after(sampled) % 3);
+    end
+  endtask
+
+  task automatic force_read(logic [3:0] expected, string when);
+    logic [31:0] value;
+    cfg_access(1'b0, XOFF_FORCE_WORD, 32'd0, value);
+    force_check(value === {28'd0, expected}, $sformatf("cycle %0d: XOFF_FORCE read %h %s, expected %h", cycle, value, when, expected));
+  endtask
+
+  task automatic register_unchanged(logic [13:0] address, logic [31:0] expected);
+    logic [31:0] value;
+    cfg_access(1'b0, address, 32'd0, value);
+    force_check(value === expected, $sformatf("cycle %0d: word %h read %h beside XOFF_FORCE writes, expected %h", cycle, address, value, expected));
+  endtask
+
+  // CLASSES LEFT ALONE
+  task automatic untouched_window(logic [3:0] stopped, longint cycles, string when);
+    int grants_at_start [4];
+    longint lost_before;
+    for (int c = 0; c < 4; c++) begin
+      grants_at_start[c] = class_grants[c];
+    end
+    lost_before = lost_frames;
+    watch_gaps = 1;
+    last_timed_grant = -1;
+    wait_cycles(cycles);
+    watch_gaps = 0;
+    force_check(lost_frames == lost_before, $sformatf("cycle %0d: %0d frames lost while classes outside %b waited (%s)", cycle, lost_frames - lost_before, stopped, when));
+    for (int c = 0; c < 4; c++) begin
+      if (!stopped[c]) begin
+        force_check(class_grants[c] > grants_at_start[c], $sformatf("cycle %0d: class %0d not granted in %0d cycles while %b was forced (%s)", cycle, c, cycles, stopped, when));
+      end
+    end
+  endtask
+
+  // FIRST GRANT AFTER A RELEASE
+  task automatic release_check(int q, longint from, int bound, string when, inout longint worst);
+    longint start;
+    start = cycle;
+    while (release_watch[q] && cycle - start < 100) begin
+      @(tick);
+    end
+    force_check(!release_watch[q] && release_seen[q] - from <= bound, $sformatf("cycle %0d: class %0d %s at cycle %0d, first granted at cycle %0d, at most %0d later", cycle, q, when, from, release_watch[q] ? -1 : release_seen[q], bound));
+    if (!release_watch[q] && release_seen[q] - from > worst) begin
+      worst = release_seen[q] - from;
+    end
+    release_watch[q] = 0;
+  endtask
+
+  function automatic void watch_release(int q);
+    release_watch[q] = 1;
+    release_seen[q] = -1;
+  endfunction
+
+  // A head installed long ago, so that the class requests once released.
+  function automatic bit class_requests(int q);
+    for (int i = q; i < QUEUES_PER_SLICE; i += 4) begin
+      if (sb.head_state[i] == HEAD_ACCEPTED && sb.mature_cycle[i] + 20 <= cycle) begin
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  // Subscribers 128 and up of the case carry one class each, at high priority, and their heads go ahead of
+  // the others. The store clear of a reset zeroes their priority masks, so they are written again after it.
+  function automatic int single_class(int subscriber);
+    return (subscriber >> 4) % 4;
+  endfunction
+
+  task automatic configure_single_class();
+    for (int s = 128; s < 256; s++) begin
+      if (sb.queue_count[s * 4] > 0) begin
+        cfg_write_word(SUB_WORD + 14'(s), 32'(1 << (8 + single_class(s))));
+        sb.sub_priority_mask[s] = 1 << single_class(s);
+        sb.configured(s, cycle);
+        head_first[s] = 1;
+        for (int c = 0; c < 4; c++) begin
+          sb.queue_enabled[s * 4 + c] = c == single_class(s);
+        end
+      end
+    end
+    sb.count_active(0);
+  endtask
+
+  task automatic run_xoff_force();
+    longint sampled;
+    longint from;
+    longint grants_before;
+    longint busy_worst_release;
+    longint lost_before;
+    int q;
+    int phase;
+
+    watchdog_cycles = 80000;
+    force_checks = 0;
+    force_worst_stop = 0;
+    force_worst_release = 0;
+    pin_worst_release = 0;
+    busy_worst_release = 0;
+    for (int p = 0; p < 3; p++) begin
+      phase_writes[p] = 0;
+    end
+
+    // REGISTER
+    force_read(4'h0, "after reset");
+    for (q = 0; q < 4; q++) begin
+      force_write(4'(1 << q), 28'hFFF_FFFF, -1, sampled);
+      force_read(4'(1 << q), "after a write with bits 31 to 4 set");
+    end
+    force_write(4'hF, 28'hFFF_FFFF, -1, sampled);
+    force_read(4'hF, "after a write of ones");
+    force_write(4'h5, 28'h5A5_A5A5, -1, sampled);
+    force_read(4'h5, "after a write of 5");
+    force_write(4'hA, 28'hA5A_5A5A, -1, sampled);
+    force_read(4'hA, "after a write of A");
+    register_unchanged(SLOT_WORD, 32'd12);
+    register_unchanged(QUANTUM_WORD, 32'h1010_1010);
+    register_unchanged(PORT_RATE_WORD, 32'h0000_FFFF);
+    register_unchanged(BURST_WORD, 32'h0000_0800);
+    register_unchanged(GRANTS_WORD, 32'd0);
+    register_unchanged(GROUP_WORD + 14'd7, 32'h0000_FFFF);
+
+    // words one address bit away
+    cfg_write_word(GRANTS_WORD, 32'h0000_0005);
+    cfg_write_word(BURST_WORD, 32'h0000_0800);
+    cfg_write_word(NOW_WORD, 32'h0000_0003);
+    cfg_write_word(STATUS_WORD, 32'h0000_0001);
+    cfg_write_word(GROUP_WORD + 14'd7, 32'h0000_FFFF);
+    cfg_write_word(SUB_WORD + 14'd7, 32'h0000_0005);
+    cfg_write_word(PROFILE_WORD + 14'd7, 32'h0000_0003);
+    force_read(4'hA, "after writes to words beside it");
+    force_write(4'h0, 28'hFFF_FFFF, -1, sampled);
+    force_read(4'h0, "after a write of 0");
+
+    // TRAFFIC
+    sb.switches = CHECK_CREDITS | CHECK_PRIORITY | CHECK_CHOICE | CHECK_MEMBERS | CHECK_GROUPS;
+    traffic_wrap = 1;
+    sb.enable_slice(0, 1);
+    configure_single_class();
+    kick();
+    wait_cycles(300);
+
+    // ONE CLASS IN MID-TRAFFIC, EVERY CLASS AT EVERY PHASE
+    for (int i = 0; i < 12; i++) begin
+      q = i % 4;
+      phase = i % 3;
+      force_write(4'(1 << q), 28'(random32()), phase, sampled);
+      wait_cycles(20);
+      untouched_window(4'(1 << q), 120, "one class forced");
+      watch_release(q);
+      force_write(4'h0, 28'(random32()), (phase + 1) % 3, sampled);
+      release_check(q, sampled, 60, "released beside requesting classes by the XOFF_FORCE write sampled", busy_worst_release);
+      wait_cycles(30);
+    end
+
+    // TWO CLASSES AT ONCE
+    force_write(4'h6, 28'(random32()), 0, sampled);
+    wait_cycles(20);
+    untouched_window(4'h6, 150, "classes 1 and 2 forced");
+    force_write(4'h9, 28'(random32()), 2, sampled);
+    wait_cycles(20);
+    untouched_window(4'h9, 150, "classes 0 and 3 forced");
+    force_write(4'h0, 28'(random32()), 1, sampled);
+    wait_cycles(60);
+
+    // RANDOM VALUES AT RANDOM PHASES, WITH THE XOFF INPUT TOGGLED BESIDE THEM
+    force_state = 32'h6D2B_79F5 ^ seed;
+    lost_before = lost_frames;
+    watch_gaps = 1;
+    last_timed_grant = -1;
+    // Draws are made one per statement, because the order of operands is not defined.
+    for (int i = 0; i < 48; i++) begin
+      q = force_below(16);
+      phase = force_below(3);
+      force_write(4'(q), 28'(random32()), phase, sampled);
+      if (i % 3 == 2) begin
+        q = force_below(4);
+        set_xoff(q, force_below(2));
+      end
+      wait_cycles(6 + force_below(40));
+    end
+    for (int c = 0; c < 4; c++) begin
+      set_xoff(c, 0);
+    end
+    force_write(4'h0, 28'(random32()), -1, sampled);
+    wait_cycles(60);
+    watch_gaps = 0;
+    force_check(lost_frames == lost_before, $sformatf("cycle %0d: %0d frames lost under random XOFF_FORCE writes while heads of classes neither forced nor stopped waited", cycle, lost_frames - lost_before));
+
+    // EVERY CLASS FORCED, THEN EACH RELEASED ALONE AT EVERY PHASE
+    force_write(4'hF, 28'(random32()), 0, sampled);
+    wait_cycles(30);
+    grants_before = issued_total;
+    wait_cycles(90);
+    force_check(issued_total == grants_before, $sformatf("cycle %0d: %0d grants while every class was forced", cycle, issued_total - grants_before));
+    for (int i = 0; i < 12; i++) begin
+      q = i % 4;
+      phase = i / 4;
+      sb.expect_true(class_requests(q), $sformatf("cycle %0d: no head of class %0d waits before its release", cycle, q));
+      watch_release(q);
+      force_write(4'hF & ~4'(1 << q), 28'(random32()), phase, sampled);
+      release_check(q, sampled, FORCE_BOUND, "released alone by the XOFF_FORCE write sampled", force_worst_release);
+      wait_cycles(40);
+      force_write(4'hF, 28'(random32()), (phase + 1 + i % 2) % 3, sampled);
+      wait_cycles(60);
+    end
+
+    // THE XOFF INPUT
+    // class 1 forced and released under a high input
+    watch_release(1);
+    force_write(4'hD, 28'(random32()), -1, sampled);
+    release_check(1, sampled, FORCE_BOUND, "released alone by the XOFF_FORCE write sampled", force_worst_release);
+    wait_cycles(40);
+    set_xoff(1, 1);
+    wait_cycles(40);
+    force_write(4'hF, 28'(random32()), -1, sampled);
+    wait_cycles(30);
+    force_write(4'hD, 28'(random32()), -1, sampled);
+    grants_before = class_grants[1];
+    wait_cycles(80);
+    force_check(class_grants[1] == grants_before, $sformatf("cycle %0d: class 1 granted after its force was cleared while its XOFF input stayed high", cycle));
+    watch_release(1);
+    from = cycle + 1;
+    set_xoff(1, 0);
+    release_check(1, from, XOFF_BOUND, "released alone by its XOFF input, sampled low", pin_worst_release);
+    wait_cycles(40);
+
+    // class 2 input raised and dropped while forced
+    force_write(4'hF, 28'(random32()), -1, sampled);
+    watch_release(2);
+    force_write(4'hB, 28'(random32()), -1, sampled);
+    release_check(2, sampled, FORCE_BOUND, "released alone by the XOFF_FORCE write sampled", force_worst_release);
+    wait_cycles(40);
+    force_write(4'hF, 28'(random32()), -1, sampled);
+    wait_cycles(20);
+    set_xoff(2, 1);
+    wait_cycles(40);
+    set_xoff(2, 0);
+    grants_before = class_grants[2];
+    wait_cycles(80);
+    force_check(class_grants[2] == grants_before, $sformatf("cycle %0d: class 2 granted after its XOFF input fell while it was still forced", cycle));
+    watch_release(2);
+    force_write(4'hB, 28'(random32()), -1, sampled);
+    release_check(2, sampled, FORCE_BOUND, "released alone by the XOFF_FORCE write sampled", force_worst_release);
+    wait_cycles(40);
+    force_write(4'h0, 28'(random32()), -1, sampled);
+    wait_cycles(100);
+
+    // RESETS
+    // reset in mid-traffic
+    force_write(4'hA, 28'(random32()), -1, sampled);
+    wait_cycles(60 + random_below(30));
+    slice_reset(8);
+    force_cleared_by_reset();
+    wait (ready_seen);
+    force_read(4'h0, "in the first cycle after the store clear that followed a reset");
+    configure_single_class();
+    kick();
+    wait_cycles(60);
+    untouched_window(4'h0, 300, "after a reset that cleared the force");
+
+    // write in the first cycle after the store clear
+    slice_reset(8);
+    force_cleared_by_reset();
+    wait (ready_seen);
+    force_write(4'h1, 28'(random32()), -1, sampled);
+    force_read(4'h1, "after a write in the first cycle after the store clear");
+    configure_single_class();
+    kick();
+    wait_cycles(60);
+    untouched_window(4'h1, 300, "forced in the first cycle after a reset");
+    force_write(4'h0, 28'(random32()), -1, sampled);
+    force_read(4'h0, "at the end");
+
+    traffic_wrap = 0;
+    drain(20000);
+    $display("XOFF_FORCE writes sampled at phases 0, 1 and 2: %0d, %0d and %0d", phase_writes[0], phase_writes[1], phase_writes[2]);
+    $display("last grant of a forced class %0d cycles after its write, first grant of a class released alone %0d cycles after its write and %0d after its XOFF input, and beside other classes %0d", force_worst_stop, force_worst_release, pin_worst_release, busy_worst_release);
+    // reads, bounds and classes left alone
+    $display("FIGURE force_checks %0d", force_checks);
+    finish_run(0);
+  endtask
+
 endmodule
diff --git a/tb/hqs_tb.sv b/tb/hqs_tb.sv
index 56f4617..0bc113f 100644
--- a/tb/hqs_tb.sv
+++ b/tb/hqs_tb.sv
@@ -110,6 +110,7 @@ module hqs_tb;
   localparam int RUN_CALENDAR     = 9;
   localparam int RUN_PROFILES     = 10;
   localparam int RUN_SHAPER       = 11;
+  localparam int RUN_XOFF_FORCE   = 12;
 
   localparam int READY_ALWAYS = 0;
   localparam int READY_RANDOM = 1;
@@ -218,6 +219,15 @@ module hqs_tb;
   longint       xoff_on_edge [8][4];
   longint       xoff_off_edge [8][4];
   bit           xoff_release_watch [8][4];
+  logic [3:0]   force_value [8];
+  longint       force_from [8][4];
+  longint       force_late [8][4];
+  longint       force_last_grant [8][4];
+  bit           release_watch [8][4];
+  longint       release_seen [8][4];
+  longint       class_grants [8][4];
+  bit           xoff_toggling;
+  bit           head_first [8 * 256];
   longint       stall_rise [8];
   int           stall_burst [8];
   bit           stall_watch [8];
@@ -357,7 +367,7 @@ module hqs_tb;
     port = port_of(qid);
     sb.offered(qid);
     // A modelled order holds only while the subscriber's queues are refilled before its next decision.
-    if ((sb.sub_flags[qid / 4] & FLAG_ORDER) != 0) begin
+    if ((sb.sub_flags[qid / 4] & FLAG_ORDER) != 0 || head_first[qid / 4]) begin
       queue_push_front(port, qid);
     end else begin
       queue_push(port, qid);
@@ -605,6 +615,7 @@ module hqs_tb;
       xoff_release_watch[k][queue] = 0;
       sb.expect_true(cycle - xoff_off_edge[k][queue] <= 16, $sformatf("cycle %0d port %0d: class %0d granted %0d cycles after its XOFF fell", cycle, k, queue, cycle - xoff_off_edge[k][queue]));
     end
+    watch_forced_class(k, queue);
 
     // credit exhaustion: exactly four grants wait behind a long stall
     if (stall_watch[k]) begin
@@ -986,7 +997,7 @@ module hqs_tb;
     end
     if (!level && xoff[k][queue]) begin
       xoff_off_edge[k][queue] = cycle + 1;
-      sb.xoff_now[k * 4 + queue] = 0;
+      sb.xoff_now[k * 4 + queue] = force_value[k][queue];
       sb.xoff_last_high[k * 4 + queue] = cycle + 1;
     end
     xoff[k][queue] <= level;
@@ -1026,6 +1037,7 @@ module hqs_tb;
       "calendar": run = RUN_CALENDAR;
       "profiles": run = RUN_PROFILES;
       "shaper": run = RUN_SHAPER;
+      "xoff_force": run = RUN_XOFF_FORCE;
       default: begin
         $display("BENCH FAIL unknown test %s", test_name);
         $finish;
@@ -1041,7 +1053,7 @@ module hqs_tb;
       RUN_LATENCY: $readmemh("tests/cases/top_latency.hex", case_words);
       RUN_RESET_CORE, RUN_RESET_AHB, RUN_RESET_BOTH: $readmemh("tests/cases/top_reset.hex", case_words);
       RUN_BACKPRESSURE: $readmemh("tests/cases/top_backpressure.hex", case_words);
-      RUN_XOFF: $readmemh("tests/cases/top_xoff.hex", case_words);
+      RUN_XOFF, RUN_XOFF_FORCE: $readmemh("tests/cases/top_xoff.hex", case_words);
       RUN_CONFIG_RACE: $readmemh("tests/cases/top_config_race.hex", case_words);
       RUN_ONE_GROUP: $readmemh("tests/cases/top_one_group.hex", case_words);
       RUN_PROFILES: $readmemh("tests/cases/top_profiles.hex", case_words);
@@ -1087,6 +1099,9 @@ module hqs_tb;
       pool_head[i] = 0;
       pool_tail[i] = 0;
     end
+    for (int i = 0; i < 8 * 256; i++) begin
+      head_first[i] = 0;
+    end
     for (int p = 0; p < 3; p++) begin
       gap_percent[p] = 5;
       port_current[p] = -1;
@@ -1116,10 +1131,16 @@ module hqs_tb;
       last_timed_grant[k] = -1;
       gnt_ready[k] = 1'b1;
       xoff[k] = 4'd0;
+      force_value[k] = 4'd0;
       for (int c = 0; c < 4; c++) begin
         xoff_on_edge[k][c] = -1;
         xoff_off_edge[k][c] = -1;
         xoff_release_watch[k][c] = 0;
+        force_from[k][c] = -1;
+        force_late[k][c] = -1;
+        force_last_grant[k][c] = -1;
+        release_watch[k][c] = 0;
+        class_grants[k][c] = 0;
       end
     end
     ahb_hsel = 1'b0;
@@ -1167,6 +1188,7 @@ module hqs_tb;
       RUN_ONE_GROUP: run_one_group();
       RUN_PROFILES: run_profiles();
       RUN_SHAPER: run_shaper();
+      RUN_XOFF_FORCE: run_xoff_force();
       default: run_calendar();
     endcase
   end
@@ -1953,6 +1975,7 @@ module hqs_tb;
       sb.enable_slice(k, 1);
       kick_slice(k);
     end
+    xoff_toggling = 1;
     fork
       begin
         // ports 4 to 7: random classes toggled in mid-traffic
@@ -1967,6 +1990,7 @@ module hqs_tb;
             set_xoff(k, c, 0);
           end
         end
+        xoff_toggling = 0;
       end
     join_none
 
@@ -2030,7 +2054,19 @@ module hqs_tb;
       wait_cycles(200);
     end
     drain(20000);
-    finish_run(1);
+
+    // XOFF_FORCE follows on the same case, because the bench may not have a thirteenth run.
+    wait (!xoff_toggling);
+    sb.finish_checks(1);
+    xoff_force_checks();
+    finish_run(0);
+  endtask
+
+  task automatic run_xoff_force();
+    watchdog_cycles = 40000;
+    apply_config();
+    xoff_force_checks();
+    finish_run(0);
   endtask
 
   // CONFIGURATION: REGISTER MAP, WRITES RACING DECISIONS, AND THE BUSY BANK
@@ -2086,7 +2122,7 @@ module hqs_tb;
     check_error(slice_address(0, 'h0004), 1'b1, 3'd1);
     check_error(slice_address(0, 'h0006), 1'b0, 3'd2);
     check_error(slice_address(0, 'h0005), 1'b1, 3'd2);
-    check_error(slice_address(0, 'h001C), 1'b0, 3'd2);
+    check_error(slice_address(0, 'h0020), 1'b0, 3'd2);
     check_error(slice_address(0, 'h00FC), 1'b1, 3'd2);
     check_error(slice_address(0, 'h0200), 1'b1, 3'd2);
     check_error(slice_address(0, 'h4400), 1'b0, 3'd2);
@@ -2469,4 +2505,520 @@ module hqs_tb;
     finish_run(0);
   endtask
 
+  // XOFF FORCE
+  // At the port, no grant of a class forced by a write may leave more than FORCE_BOUND cycles after the
+  // core cycle in which the write's OKAY is seen, and a class that a write releases is granted within
+  // FORCE_BOUND cycles of its OKAY when nothing else of the port requests. Every grant port stays ready.
+  localparam int XOFF_FORCE_OFFSET = 'h001C;
+  localparam int FORCE_BOUND = 16;
+  localparam int XOFF_BOUND = 16;
+  int     force_checks;
+  longint force_worst_stop;
+  longint force_worst_release;
+  longint pin_worst_release;
+  longint busy_worst_release;
+  longint window_lost [8];
+  longint window_grants [8][4];
+
+  function automatic void watch_forced_class(int k, int queue);
+    class_grants[k][queue]++;
+    if (force_from[k][queue] >= 0) begin
+      force_last_grant[k][queue] = cycle;
+      if (cycle > force_from[k][queue] + FORCE_BOUND && force_late[k][queue] < 0) begin
+        force_late[k][queue] = cycle;
+      end
+    end
+    if (release_watch[k][queue]) begin
+      release_watch[k][queue] = 0;
+      release_seen[k][queue] = cycle;
+    end
+  endfunction
+
+  function automatic void force_check(bit condition, string message);
+    force_checks++;
+    sb.expect_true(condition, message);
+  endfunction
+
+  // Each forced period is judged once, when its clearing write is posted or a core reset ends it.
+  function automatic void force_close(int k, int q, string ended_by);
+    if (force_last_grant[k][q] >= 0 && force_last_grant[k][q] - force_from[k][q] > force_worst_stop) begin
+      force_worst_stop = force_last_grant[k][q] - force_from[k][q];
+    end
+    force_check(force_late[k][q] < 0, $sformatf("cycle %0d port %0d: class %0d granted %0d cycles after the OKAY of the XOFF_FORCE write that stopped it, in cycle %0d, at most %0d (period ended by %s)", force_late[k][q], k, q, force_late[k][q] - force_from[k][q], force_from[k][q], FORCE_BOUND, ended_by));
+    force_from[k][q] = -1;
+    force_late[k][q] = -1;
+    force_last_grant[k][q] = -1;
+  endfunction
+
+  function automatic void force_cleared_by_reset();
+    for (int k = 0; k < 8; k++) begin
+      for (int q = 0; q < 4; q++) begin
+        if (force_value[k][q]) begin
+          force_close(k, q, "a core reset");
+          sb.xoff_now[k * 4 + q] = xoff[k][q];
+          sb.xoff_last_high[k * 4 + q] = cycle;
+        end
+      end
+      force_value[k] = 4'd0;
+    end
+  endfunction
+
+  // The store clear leaves every subscriber at normal priority until software configures it again.
+  function automatic void normal_priority_after_reset();
+    for (int i = 0; i < 8 * 256; i++) begin
+      sb.sub_priority_mask[i] = 0;
+    end
+  endfunction
+
+  function automatic logic [31:0] force_address(int k);
+    return {12'(random32()), 1'b0, 3'(k), 16'(XOFF_FORCE_OFFSET)};
+  endfunction
+
+  // A class counts as stopped for the scoreboard from the moment its write is posted, and forced for the
+  // bound from the write's OKAY.
+  task automatic force_write(int k, logic [3:0] value, logic [27:0] unused_bits, output longint okay);
+    int id;
+    for (int q = 0; q < 4; q++) begin
+      if (value[q]) begin
+        sb.xoff_now[k * 4 + q] = 1;
+      end
+      if (!value[q] && force_value[k][q]) begin
+        force_close(k, q, "a clearing write");
+      end
+    end
+    ahb_post(force_address(k), 1'b1, {unused_bits, value}, 3'd2, id);
+    wait (ahb_done > id);
+    okay = ahb_result_core_end[id];
+    sb.expect_true(!ahb_result_error[id] && !ahb_result_aborted[id], $sformatf("cycle %0d: XOFF_FORCE write of slice %0d did not end with OKAY", cycle, k));
+    for (int q = 0; q < 4; q++) begin
+      if (value[q] && !force_value[k][q]) begin
+        force_from[k][q] = okay;
+        force_late[k][q] = -1;
+        force_last_grant[k][q] = -1;
+      end
+      if (!value[q] && force_value[k][q]) begin
+        sb.xoff_now[k * 4 + q] = xoff[k][q];
+        sb.xoff_last_high[k * 4 + q] = cycle;
+      end
+    end
+    force_value[k] = value;
+    if (verbose) begin
+      $display("cycle %0d XOFF_FORCE of slice %0d %b, OKAY in cycle %0d", cycle, k, value, okay);
+    end
+  endtask
+
+  task automatic force_read(int k, logic [3:0] expected, string when);
+    logic [31:0] value;
+    bit error;
+    ahb_access(force_address(k), 1'b0, 32'd0, 3'd2, value, error);
+    force_check(!error && value === {28'd0, expected}, $sformatf("cycle %0d: XOFF_FORCE of slice %0d read %h with error %0d %s, expected %h", cycle, k, value, error, when, expected));
+  endtask
+
+  task automatic force_error(int k, int offset, logic write, logic [2:0] size);
+    logic [31:0] value;
+    bit error;
+    ahb_access({12'(random32()), 1'b0, 3'(k), 16'(offset)}, write, 32'hFFFF_FFFF, size, value, error);
+    force_check(error, $sformatf("cycle %0d: access to offset %h of slice %0d (write %0d, size %0d) did not get ERROR", cycle, offset, k, write, size));
+  endtask
+
+  task automatic register_unchanged(int k, int offset, logic [31:0] expected);
+    logic [31:0] value;
+    bit error;
+    ahb_access(slice_address(k, offset), 1'b0, 32'd0, 3'd2, value, error);
+    force_check(!error && value === expected, $sformatf("cycle %0d: offset %h of slice %0d read %h beside XOFF_FORCE writes, expected %h", cycle, offset, k, value, expected));
+  endtask
+
+  // CLASSES AND PORTS LEFT ALONE
+  function automatic void window_start();
+    for (int k = 0; k < 8; k++) begin
+      window_lost[k] = lost_frames[k];
+      watch_gaps[k] = 1;
+      last_timed_grant[k] = -1;
+      for (int c = 0; c < 4; c++) begin
+        window_grants[k][c] = class_grants[k][c];
+      end
+    end
+  endfunction
+
+  function automatic void window_end(string when);
+    for (int k = 0; k < 8; k++) begin
+      watch_gaps[k] = 0;
+      force_check(lost_frames[k] == window_lost[k], $sformatf("cycle %0d port %0d: %0d frames lost while heads of classes not forced waited (%s)", cycle, k, lost_frames[k] - window_lost[k], when));
+      for (int c = 0; c < 4; c++) begin
+        if (!force_value[k][c]) begin
+          force_check(class_grants[k][c] > window_grants[k][c], $sformatf("cycle %0d port %0d: class %0d, not forced, not granted in the window (%s)", cycle, k, c, when));
+        end
+      end
+    end
+  endfunction
+
+  function automatic longint all_grants();
+    longint total;
+    total = 0;
+    for (int k = 0; k < 8; k++) begin
+      for (int c = 0; c < 4; c++) begin
+        total += class_grants[k][c];
+      end
+    end
+    return total;
+  endfunction
+
+  function automatic void watch_release(int k, int q);
+    release_watch[k][q] = 1;
+    release_seen[k][q] = -1;
+  endfunction
+
+  task automatic release_check(int k, int q, longint from, int bound, string when, inout longint worst);
+    longint start;
+    start = cycle;
+    while (release_watch[k][q] && cycle - start < 100) begin
+      @(core_tick);
+    end
+    force_check(!release_watch[k][q] && release_seen[k][q] - from <= bound, $sformatf("cycle %0d port %0d: class %0d %s cycle %0d, first granted in cycle %0d, at most %0d later", cycle, k, q, when, from, release_watch[k][q] ? -1 : release_seen[k][q], bound));
+    if (!release_watch[k][q] && release_seen[k][q] - from > worst) begin
+      worst = release_seen[k][q] - from;
+    end
+    release_watch[k][q] = 0;
+  endtask
+
+  function automatic bit class_requests(int k, int q);
+    for (int i = q; i < QUEUES_PER_SLICE; i += 4) begin
+      if (sb.head_state[k * QUEUES_PER_SLICE + i] == HEAD_ACCEPTED && sb.mature_cycle[k * QUEUES_PER_SLICE + i] + 20 <= cycle) begin
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  // PORT AGAINST THE VALUE READ BACK
+  task automatic port_follows(int k, bit silent, longint from, longint cycles, string when);
+    longint grants_before;
+    longint total;
+    wait_cycles(from + FORCE_BOUND - cycle);
+    grants_before = 0;
+    for (int c = 0; c < 4; c++) begin
+      grants_before += class_grants[k][c];
+    end
+    wait_cycles(cycles);
+    total = -grants_before;
+    for (int c = 0; c < 4; c++) begin
+      total += class_grants[k][c];
+    end
+    force_check(silent ? total == 0 : total > 0, $sformatf("cycle %0d port %0d: %0d grants in %0d cycles, the register having read %s (%s)", cycle, k, total, cycles, silent ? "every class forced" : "no class forced", when));
+  endtask
+
+  task automatic xoff_force_checks();
+    longint okay;
+    longint from;
+    longint grants_before;
+    logic [31:0] data;
+    int id;
+    int write_id;
+    int k;
+    int q;
+    longint start;
+
+    watchdog_cycles = cycle + 60000;
+    force_checks = 0;
+    force_worst_stop = 0;
+    force_worst_release = 0;
+    pin_worst_release = 0;
+    busy_worst_release = 0;
+    for (int n = 0; n < 8; n++) begin
+      ready_mode[n] = READY_ALWAYS;
+    end
+
+    // REGISTER MAP
+    for (k = 0; k < 8; k++) begin
+      force_read(k, 4'h0, "after reset");
+    end
+    for (int round = 0; round < 4; round++) begin
+      for (k = 0; k < 8; k++) begin
+        force_write(k, 4'(1 << ((round + k) % 4)), 28'hFFF_FFFF, okay);
+      end
+      for (k = 0; k < 8; k++) begin
+        force_read(k, 4'(1 << ((round + k) % 4)), "after a write with bits 31 to 4 set");
+      end
+    end
+    for (k = 0; k < 8; k++) begin
+      force_write(k, 4'(5 * k + 3), 28'(random32()), okay);
+    end
+    for (k = 0; k < 8; k++) begin
+      force_read(k, 4'(5 * k + 3), "with each slice's own value");
+    end
+
+    // free offsets and neighbours
+    force_error(0, 'h0020, 1'b1, 3'd2);
+    force_error(1, 'h0020, 1'b0, 3'd2);
+    force_error(2, 'h0024, 1'b1, 3'd2);
+    force_error(3, 'h0040, 1'b0, 3'd2);
+    force_error(4, 'h0080, 1'b1, 3'd2);
+    force_error(5, 'h00FC, 1'b0, 3'd2);
+    force_error(6, 'h00FC, 1'b1, 3'd2);
+    force_error(7, 'h001C, 1'b1, 3'd0);
+    force_error(7, 'h001C, 1'b0, 3'd1);
+    force_error(6, 'h001E, 1'b1, 3'd2);
+    write_register(slice_address(0, 'h0018), 32'hFFFF_FFFF);
+    write_register(slice_address(0, 'h0014), 32'hFFFF_FFFF);
+    write_register(slice_address(0, 'h000C), 32'h0000_0800);
+    for (k = 0; k < 8; k++) begin
+      force_read(k, 4'(5 * k + 3), "after accesses beside it");
+    end
+    register_unchanged(3, 'h0000, 32'd12);
+    register_unchanged(3, 'h0004, 32'h1010_1010);
+    register_unchanged(3, 'h0008, 32'h0000_FFFF);
+    register_unchanged(3, 'h000C, 32'h0000_0800);
+    register_unchanged(3, 'h011C, 32'h0000_FFFF);
+
+    // CORE RESET, IDLE
+    // The store clear also leaves every subscriber at normal priority for the rest of the run.
+    core_reset(8);
+    force_cleared_by_reset();
+    normal_priority_after_reset();
+    ahb_post(force_address(0), 1'b0, 32'd0, 3'd2, id);
+    wait (ahb_done > id);
+    force_check(!ahb_result_error[id] && ahb_result_data[id] === 32'h0 && core_ready, $sformatf("cycle %0d: XOFF_FORCE of slice 0 read %h with error %0d after a core reset, answered %s the store clear ended", cycle, ahb_result_data[id], ahb_result_error[id], core_ready ? "after" : "before"));
+    for (k = 1; k < 8; k++) begin
+      force_read(k, 4'h0, "after a core reset");
+    end
+
+    // TRAFFIC ON EVERY PORT
+    // Every third subscriber of a slice carries one class, and its heads go ahead of the others, so
+    // that each class is granted within every window.
+    sb.switches = CHECK_CREDITS | CHECK_PRIORITY | CHECK_CHOICE | CHECK_MEMBERS | CHECK_GROUPS;
+    traffic_wrap = 1;
+    closed_loop = 1;
+    sb.restart_lists();
+    for (k = 0; k < 8; k++) begin
+      sb.enable_slice(k, 1);
+      q = 0;
+      for (int s = 0; s < 256; s++) begin
+        if (sb.queue_count[k * QUEUES_PER_SLICE + s * 4] > 0) begin
+          if (q % 3 == 0) begin
+            head_first[k * 256 + s] = 1;
+            for (int c = 0; c < 4; c++) begin
+              sb.queue_enabled[k * QUEUES_PER_SLICE + s * 4 + c] = c == (q / 3) % 4;
+            end
+          end
+          q++;
+        end
+      end
+      sb.count_active(k);
+      kick_slice(k);
+    end
+    wait_cycles(400);
+
+    // ONE CLASS OF ONE SLICE IN MID-TRAFFIC
+    for (int i = 0; i < 8; i++) begin
+      k = i;
+      q = (i + i / 4) % 4;
+      force_write(k, 4'(1 << q), 28'(random32()), okay);
+      wait_cycles(okay + FORCE_BOUND - cycle);
+      window_start();
+      wait_cycles(150);
+      window_end("one class of one slice forced");
+      watch_release(k, q);
+      force_write(k, 4'h0, 28'(random32()), okay);
+      release_check(k, q, okay, 60, "released beside requesting classes by the XOFF_FORCE write answered in", busy_worst_release);
+      wait_cycles(30);
+    end
+
+    // EVERY CLASS FORCED, THEN ONE AT A TIME RELEASED ALONE
+    // The writes drift against the AHB clock, so that they reach the slices at every phase of a frame.
+    for (k = 0; k < 8; k++) begin
+      force_write(k, 4'hF, 28'(random32()), okay);
+    end
+    wait_cycles(okay + FORCE_BOUND - cycle);
+    grants_before = all_grants();
+    wait_cycles(80);
+    force_check(all_grants() == grants_before, $sformatf("cycle %0d: %0d grants while every class of every slice was forced", cycle, all_grants() - grants_before));
+    for (int i = 0; i < 16; i++) begin
+      k = i % 8;
+      q = (i + i / 8) % 4;
+      sb.expect_true(class_requests(k, q), $sformatf("cycle %0d port %0d: no head of class %0d waits before its release", cycle, k, q));
+      #(0.173 * (i % 7));
+      watch_release(k, q);
+      force_write(k, 4'hF & ~4'(1 << q), 28'(random32()), okay);
+      release_check(k, q, okay, FORCE_BOUND, "released alone by the XOFF_FORCE write answered in", force_worst_release);
+      wait_cycles(40);
+      #(0.173 * ((i + 3) % 7));
+      force_write(k, 4'hF, 28'(random32()), okay);
+      wait_cycles(40);
+    end
+
+    // THE XOFF INPUT
+    // port 2, class 1 forced and released under a high input
+    watch_release(2, 1);
+    force_write(2, 4'hD, 28'(random32()), okay);
+    release_check(2, 1, okay, FORCE_BOUND, "released alone by the XOFF_FORCE write answered in", force_worst_release);
+    wait_cycles(40);
+    set_xoff(2, 1, 1);
+    wait_cycles(40);
+    force_write(2, 4'hF, 28'(random32()), okay);
+    wait_cycles(30);
+    force_write(2, 4'hD, 28'(random32()), okay);
+    grants_before = class_grants[2][1];
+    wait_cycles(80);
+    force_check(class_grants[2][1] == grants_before, $sformatf("cycle %0d port 2: class 1 granted after its force was cleared while its XOFF input stayed high", cycle));
+    watch_release(2, 1);
+    from = cycle + 1;
+    set_xoff(2, 1, 0);
+    release_check(2, 1, from, XOFF_BOUND, "released alone by its XOFF input, sampled low in", pin_worst_release);
+    wait_cycles(40);
+
+    // port 5, class 2 input raised and dropped while forced
+    watch_release(5, 2);
+    force_write(5, 4'hB, 28'(random32()), okay);
+    release_check(5, 2, okay, FORCE_BOUND, "released alone by the XOFF_FORCE write answered in", force_worst_release);
+    wait_cycles(40);
+    force_write(5, 4'hF, 28'(random32()), okay);
+    wait_cycles(20);
+    set_xoff(5, 2, 1);
+    wait_cycles(40);
+    set_xoff(5, 2, 0);
+    grants_before = class_grants[5][2];
+    wait_cycles(80);
+    force_check(class_grants[5][2] == grants_before, $sformatf("cycle %0d port 5: class 2 granted after its XOFF input fell while it was still forced", cycle));
+    watch_release(5, 2);
+    force_write(5, 4'hB, 28'(random32()), okay);
+    release_check(5, 2, okay, FORCE_BOUND, "released alone by the XOFF_FORCE write answered in", force_worst_release);
+    wait_cycles(40);
+    for (k = 0; k < 8; k++) begin
+      force_write(k, 4'h0, 28'(random32()), okay);
+    end
+    wait_cycles(100);
+
+    // AHB RESET ALONE
+    // reads in the first AHB cycle after the pin rises and after the reset ends
+    force_write(2, 4'h5, 28'(random32()), okay);
+    force_write(6, 4'h8, 28'(random32()), okay);
+    wait_cycles(okay + FORCE_BOUND - cycle);
+    window_start();
+    @(ahb_tick);
+    #0.4;
+    ahb_reset_pin(0);
+    repeat (8) @(ahb_tick);
+    #0.4;
+    ahb_post(force_address(2), 1'b0, 32'd0, 3'd2, id);
+    ahb_reset_pin(1);
+    wait (ahb_done > id);
+    force_check(!ahb_result_error[id] && ahb_result_data[id] === 32'h5, $sformatf("cycle %0d: XOFF_FORCE of slice 2 read %h with error %0d in the first AHB cycle after an AHB reset, 5 expected", cycle, ahb_result_data[id], ahb_result_error[id]));
+    @(ahb_tick);
+    #0.4;
+    ahb_reset_pin(0);
+    repeat (8) @(ahb_tick);
+    #0.4;
+    ahb_reset_pin(1);
+    repeat (3) @(ahb_tick);
+    ahb_post(force_address(6), 1'b0, 32'd0, 3'd2, id);
+    wait (ahb_done > id);
+    force_check(!ahb_result_error[id] && ahb_result_data[id] === 32'h8, $sformatf("cycle %0d: XOFF_FORCE of slice 6 read %h with error %0d in the first AHB cycle after an AHB reset ended, 8 expected", cycle, ahb_result_data[id], ahb_result_error[id]));
+    wait_cycles(100);
+    window_end("AHB resets with slices 2 and 6 forced");
+
+    // An AHB reset in each AHB cycle of a write's crossing, from its data phase on: the write is performed
+    // or not, and the port follows what the register reads back. The pin does not fall in the address
+    // phase, because the bench's master then drops the data that the slave goes on to sample.
+    for (int offset = 0; offset < 6; offset++) begin
+      for (int c = 0; c < 4; c++) begin
+        sb.xoff_now[3 * 4 + c] = 1;
+      end
+      ahb_post(force_address(3), 1'b1, 32'hF, 3'd2, write_id);
+      wait (ahb_state == 2);
+      repeat (offset) @(ahb_tick);
+      #0.4;
+      ahb_reset_pin(0);
+      repeat (8) @(ahb_tick);
+      #0.4;
+      ahb_post(force_address(3), 1'b0, 32'd0, 3'd2, id);
+      ahb_reset_pin(1);
+      wait (ahb_done > id);
+      data = ahb_result_data[id];
+      force_check(!ahb_result_error[id] && (data === 32'hF || data === 32'h0), $sformatf("cycle %0d: XOFF_FORCE of slice 3 read %h with error %0d after an AHB reset %0d AHB cycles into a write of F over 0", cycle, data, ahb_result_error[id], offset));
+      if (verbose) begin
+        $display("cycle %0d AHB reset %0d AHB cycles into a write of XOFF_FORCE: it reads %h", cycle, offset, data);
+      end
+      port_follows(3, data === 32'hF, ahb_result_core_end[id], 80, $sformatf("AHB reset %0d AHB cycles into the write", offset));
+      ahb_post(force_address(3), 1'b1, 32'h0, 3'd2, id);
+      wait (ahb_done > id);
+      for (int c = 0; c < 4; c++) begin
+        sb.xoff_now[3 * 4 + c] = xoff[3][c];
+        sb.xoff_last_high[3 * 4 + c] = cycle;
+      end
+      force_read(3, 4'h0, "after the write that followed the AHB reset");
+      wait_cycles(20);
+    end
+
+    // CORE RESET ALONE
+    // read and write in the first AHB cycle after the pin rises
+    force_write(1, 4'hF, 28'(random32()), okay);
+    force_write(6, 4'h3, 28'(random32()), okay);
+    wait_cycles(60);
+    core_reset(8);
+    force_cleared_by_reset();
+    ahb_post(force_address(6), 1'b0, 32'd0, 3'd2, id);
+    sb.xoff_now[1 * 4 + 1] = 1;
+    ahb_post(force_address(1), 1'b1, 32'h2, 3'd2, write_id);
+    wait (ahb_done > id);
+    force_check(!ahb_result_error[id] && ahb_result_data[id] === 32'h0 && core_ready, $sformatf("cycle %0d: XOFF_FORCE of slice 6 read %h with error %0d after a core reset, answered %s the store clear ended", cycle, ahb_result_data[id], ahb_result_error[id], core_ready ? "after" : "before"));
+    wait (ahb_done > write_id);
+    force_check(!ahb_result_error[write_id] && core_ready, $sformatf("cycle %0d: write offered in the first AHB cycle after a core reset ended with error %0d, %s the store clear ended", cycle, ahb_result_error[write_id], core_ready ? "after" : "before"));
+    force_value[1] = 4'h2;
+    force_from[1][1] = ahb_result_core_end[write_id];
+    wait_ready();
+    rekick();
+    for (k = 0; k < 8; k++) begin
+      force_read(k, k == 1 ? 4'h2 : 4'h0, "after a core reset");
+    end
+    wait_cycles(60);
+    window_start();
+    wait_cycles(300);
+    window_end("after a core reset, with the write that followed it");
+    force_write(1, 4'h0, 28'(random32()), okay);
+
+    // A write answered before the core reset took effect is cleared by it, and one answered later may
+    // read back either way.
+    for (int offset = 0; offset < 32; offset += 4) begin
+      k = offset / 4;
+      for (int c = 0; c < 4; c++) begin
+        sb.xoff_now[k * 4 + c] = 1;
+      end
+      ahb_post(force_address(k), 1'b1, 32'hF, 3'd2, write_id);
+      wait (ahb_state == 2);
+      start = ahb_address_core_cycle;
+      wait_cycles(start + offset - cycle);
+      core_reset(8);
+      wait_ready();
+      rekick();
+      wait (ahb_done > write_id);
+      force_check(!ahb_result_error[write_id] && !ahb_result_aborted[write_id], $sformatf("cycle %0d: XOFF_FORCE write across a core reset %0d cycles into its crossing ended without OKAY", cycle, offset));
+      ahb_post(force_address(k), 1'b0, 32'd0, 3'd2, id);
+      wait (ahb_done > id);
+      data = ahb_result_data[id];
+      if (ahb_result_core_end[write_id] < core_fall_edge + 4) begin
+        force_check(!ahb_result_error[id] && data === 32'h0, $sformatf("cycle %0d: XOFF_FORCE of slice %0d read %h after a core reset, and the write was answered before the reset took effect", cycle, k, data));
+      end else begin
+        force_check(!ahb_result_error[id] && (data === 32'hF || data === 32'h0), $sformatf("cycle %0d: XOFF_FORCE of slice %0d read %h after a core reset %0d cycles into a write of F", cycle, k, data, offset));
+      end
+      if (verbose) begin
+        $display("cycle %0d core reset %0d cycles into a write of XOFF_FORCE, answered in cycle %0d: it reads %h", cycle, offset, ahb_result_core_end[write_id], data);
+      end
+      port_follows(k, data === 32'hF, ahb_result_core_end[id], 80, $sformatf("core reset %0d cycles into the write", offset));
+      ahb_post(force_address(k), 1'b1, 32'h0, 3'd2, id);
+      wait (ahb_done > id);
+      for (int c = 0; c < 4; c++) begin
+        sb.xoff_now[k * 4 + c] = xoff[k][c];
+        sb.xoff_last_high[k * 4 + c] = cycle;
+      end
+      force_read(k, 4'h0, "after the write that followed the core reset");
+    end
+
+    traffic_wrap = 0;
+    drain(20000);
+    $display("last grant of a forced class %0d cycles after its OKAY, first grant of a class released alone %0d cycles after its OKAY and %0d after its XOFF input, and beside other classes %0d",
+             force_worst_stop, force_worst_release, pin_worst_release, busy_worst_release);
+    // reads, ERROR responses, bounds and classes left alone
+    $display("FIGURE force_checks %0d", force_checks);
+  endtask
+
 endmodule
