--- a/tb/hqs_slice_tb.sv
+++ b/tb/hqs_slice_tb.sv
@@ -58,6 +58,7 @@
   localparam int RUN_RESET   = 8;
   localparam int RUN_PROFILES = 9;
   localparam int RUN_SLOTS   = 10;
+  localparam int RUN_GRANTS  = 11;
 
   // Word offsets of the slice registers.
   localparam logic [13:0] SLOT_WORD      = 14'h0000;
@@ -66,6 +67,7 @@
   localparam logic [13:0] BURST_WORD     = 14'h0003;
   localparam logic [13:0] NOW_WORD       = 14'h0004;
   localparam logic [13:0] STATUS_WORD    = 14'h0005;
+  localparam logic [13:0] GRANTS_WORD    = 14'h0006;
   localparam logic [13:0] GROUP_WORD     = 14'h0040;
   localparam logic [13:0] SUB_WORD       = 14'h1000;
   localparam logic [13:0] PROFILE_WORD   = 14'h2000;
@@ -135,6 +137,9 @@
   longint       xoff_on_edge [4];
   int           order_waiting [$];
   longint       grant_edge_of [int];
+  longint       issued_total;
+  longint       issued_log [256];
+  bit           issued_at [256];
 
   function automatic longint now_of_cycle_after(longint edge_number);
     return edge_number - reset_end_edge;
@@ -231,6 +236,7 @@
         sb.expect_true(!gnt_valid, $sformatf("cycle %0d: grant during reset or store clear", cycle));
       end else if (gnt_valid) begin
         take_grant();
+        issued_total++;
       end
     end
 
@@ -242,8 +248,13 @@
       sb.clear_state();
       outstanding = 0;
       credit_due.delete();
+      issued_total = 0;
     end
 
+    // grants issued up to each cycle, for exact GRANTS reads
+    issued_log[cycle % 256] = issued_total;
+    issued_at[cycle % 256] = gnt_valid && !resetting && cycle > 2;
+
     // end of the store clear
     if (resetting && cycle > reset_end_edge && cfg_ready) begin
       resetting = 0;
@@ -345,6 +356,7 @@
 
   // CONFIGURATION BUS
   longint cfg_cycles;
+  longint cfg_request_edge;
 
   task automatic cfg_access(logic write, logic [13:0] address, logic [31:0] data, output logic [31:0] read_data);
     longint start;
@@ -352,6 +364,7 @@
       sb.rate_write(0, 32'(address) << 2, data, 0);
     end
     @(tick);
+    cfg_request_edge = cycle;
     cfg_valid <= 1'b1;
     cfg_write <= write;
     cfg_addr <= address;
@@ -495,6 +508,7 @@
       "reset": run = RUN_RESET;
       "profiles": run = RUN_PROFILES;
       "slots": run = RUN_SLOTS;
+      "grants": run = RUN_GRANTS;
       default: begin
         $display("BENCH FAIL unknown test %s", test_name);
         $finish;
@@ -516,6 +530,7 @@
       RUN_SHAPER: $readmemh("tests/cases/slice_shaper.hex", case_words);
       RUN_PROFILES: $readmemh("tests/cases/slice_profiles.hex", case_words);
       RUN_SLOTS: $readmemh("tests/cases/slice_slots.hex", case_words);
+      RUN_GRANTS: $readmemh("tests/cases/slice_reset.hex", case_words);
       default: $readmemh("tests/cases/slice_reset.hex", case_words);
     endcase
     for (int i = 0; i < CASE_WORDS && case_words[i][63:56] != RECORD_END; i++) begin
@@ -548,6 +563,8 @@
     last_timed_grant = -1;
     watchdog_cycles = 200000;
     cfg_cycles = 0;
+    cfg_request_edge = 0;
+    issued_total = 0;
     for (int c = 0; c < 4; c++) begin
       xoff_on_edge[c] = -1;
     end
@@ -580,6 +597,7 @@
       RUN_SHAPER: run_shaper();
       RUN_PROFILES: run_profiles();
       RUN_SLOTS: run_slots();
+      RUN_GRANTS: run_grants();
       default: run_reset();
     endcase
   end
@@ -1094,4 +1112,101 @@
     finish_run(0);
   endtask
 
+  // GRANT COUNT: EXACT AT THE SLICE PORTS
+  // A request set up after edge N is sampled at N + 1 and reaches the slice in the cycle after that edge,
+  // the cycle whose now a NOW read returns. Its grant is seen by the bench at edge N + 2.
+  int grants_at_grant;
+  int grants_next_cycle;
+  int grants_checked;
+
+  task automatic check_grants(string when, output logic [31:0] value);
+    longint reach;
+    cfg_access(1'b0, GRANTS_WORD, 32'd0, value);
+    reach = cfg_request_edge + 1;
+    grants_checked++;
+    sb.expect_true(cycle - reach < 250, $sformatf("cycle %0d: GRANTS read took %0d cycles", cycle, cycle - reach));
+    sb.expect_true(value == 32'(issued_log[(reach + 1) % 256]),
+                   $sformatf("cycle %0d: GRANTS read %0d %s, %0d grants issued up to now %0d", cycle, value, when, issued_log[(reach + 1) % 256], now_of_cycle_after(reach)));
+    if (issued_at[(reach + 1) % 256]) begin
+      grants_at_grant++;
+    end
+    if (issued_at[(reach + 2) % 256]) begin
+      grants_next_cycle++;
+    end
+  endtask
+
+  task automatic run_grants();
+    logic [31:0] value;
+    logic [31:0] held;
+    longint reach;
+
+    start_traffic(CHECK_MEMBERS | CHECK_GROUPS);
+    watchdog_cycles = 60000;
+    grants_at_grant = 0;
+    grants_next_cycle = 0;
+    grants_checked = 0;
+
+    // NOW of the same request cycle, and no grant yet
+    cfg_access(1'b0, NOW_WORD, 32'd0, value);
+    reach = cfg_request_edge + 1;
+    sb.expect_true(value == 32'(now_of_cycle_after(reach)), $sformatf("NOW read %0d, the request reached the slice at now %0d", value, now_of_cycle_after(reach)));
+    check_grants("before traffic", value);
+    sb.expect_true(value == 0, $sformatf("GRANTS read %0d before traffic", value));
+
+    // every phase of a frame, reads in a grant's cycle among them
+    traffic_wrap = 1;
+    kick();
+    wait_cycles(200);
+    for (int i = 0; i < 60; i++) begin
+      wait_cycles(random_below(3));
+      check_grants("under traffic", value);
+    end
+    sb.expect_true(grants_at_grant >= 5 && grants_next_cycle >= 5,
+                   $sformatf("%0d GRANTS reads met a grant in their request cycle and %0d one cycle later", grants_at_grant, grants_next_cycle));
+
+    // credits withheld: the count stands
+    credits_held = 1;
+    while (outstanding < 4) begin
+      @(tick);
+    end
+    wait_cycles(20);
+    check_grants("with credits withheld", held);
+    for (int i = 0; i < 6; i++) begin
+      wait_cycles(random_below(20));
+      check_grants("with credits withheld", value);
+      sb.expect_true(value == held, $sformatf("GRANTS moved from %0d to %0d with credits withheld", held, value));
+    end
+    credits_held = 0;
+    wait_cycles(30);
+    check_grants("after the credits returned", value);
+    sb.expect_true(value > held, $sformatf("GRANTS stayed at %0d after the credits returned", value));
+
+    // writes are ignored
+    cfg_write_word(GRANTS_WORD, ~value);
+    check_grants("after a write", value);
+
+    // reset in mid-traffic, then counting again
+    slice_reset(8);
+    wait (ready_seen);
+    check_grants("after the reset", value);
+    kick();
+    for (int i = 0; i < 30; i++) begin
+      wait_cycles(random_below(40));
+      check_grants("after the reset", value);
+    end
+    traffic_wrap = 0;
+    drain(20000);
+    check_grants("once drained", value);
+    sb.expect_true(value > 0 && longint'(value) == issued_total, $sformatf("GRANTS read %0d once drained, %0d grants seen", value, issued_total));
+
+    // reset with no traffic: the count is 0 after the clear
+    slice_reset(8);
+    wait (ready_seen);
+    check_grants("after an idle reset", value);
+    sb.expect_true(value == 0, $sformatf("GRANTS read %0d after an idle reset", value));
+    // GRANTS reads compared with the count of grants that the bench saw
+    $display("FIGURE grants_checked %0d", grants_checked);
+    finish_run(0);
+  endtask
+
 endmodule
--- a/tb/hqs_tb.sv
+++ b/tb/hqs_tb.sv
@@ -241,6 +241,14 @@
   int           max_stall_burst;
   bit           verbose;
   int           workload_gap;
+  longint       port_transfers [8];
+  longint       transfer_log [8][1024];
+  longint       shown_log [8][1024];
+  // GRANTS reads of the workload run: items written, reads checked within bounds and exactly
+  int           grants_items;
+  int           grants_reads;
+  int           grants_exact;
+  bit           grants_polling;
 
   // SCAN SHIFT
   // The longest chain after stitching is the top's core_clk chain of about 3,000 flops, so 4,096 cycles
@@ -440,6 +448,7 @@
       if (gnt_valid[k] && gnt_ready[k] && !core_resetting) begin
         take_grant(k);
         grant_pending[k] = 0;
+        port_transfers[k]++;
       end
       last_stalled[k] = gnt_valid[k] && !gnt_ready[k] && !core_resetting;
       if (last_stalled[k] || !gnt_ready[k]) begin
@@ -468,8 +477,15 @@
       for (int k = 0; k < 8; k++) begin
         grant_pending[k] = 0;
         last_stalled[k] = 0;
+        port_transfers[k] = 0;
       end
     end
+
+    // grants seen at each port, by cycle, for the GRANTS bounds
+    for (int k = 0; k < 8; k++) begin
+      transfer_log[k][cycle % 1024] = port_transfers[k];
+      shown_log[k][cycle % 1024] = port_transfers[k] + longint'(grant_pending[k]);
+    end
     // watchdog
     if (cycle > watchdog_cycles) begin
       sb.fail($sformatf("watchdog at cycle %0d", cycle));
@@ -1059,6 +1075,10 @@
     latency_slices = 0;
     latency_worst = 0;
     max_stall_burst = 0;
+    grants_items = 0;
+    grants_reads = 0;
+    grants_exact = 0;
+    grants_polling = 0;
     ahb_state = 0;
     ahb_issued = 0;
     ahb_done = 0;
@@ -1080,6 +1100,7 @@
       ready_percent[k] = 100;
       ready_held[k] = 0;
       grant_pending[k] = 0;
+      port_transfers[k] = 0;
       last_stalled[k] = 0;
       last_stall[k] = -100;
       stall_watch[k] = 0;
@@ -1150,6 +1171,108 @@
     endcase
   end
 
+  // GRANT COUNT
+  // Addresses and data of these accesses take nothing from the random numbers that the enqueue drivers draw.
+  localparam int GRANTS_OFFSET = 'h0018;
+  localparam int GRANT_BUFFER = 4;
+
+  function automatic logic [31:0] grants_address(int k);
+    return {12'h0, 1'b0, 3'(k), 16'(GRANTS_OFFSET)};
+  endfunction
+
+  // The read reaches the slice between its address phase and its response, and the slice can be up to
+  // four grants ahead of its port, one for each credit of the west buffer.
+  task automatic check_grants_bounds(int k);
+    logic [31:0] value;
+    bit error;
+    longint low;
+    longint high;
+    ahb_access(grants_address(k), 1'b0, 0, 3'd2, value, error);
+    low = shown_log[k][ahb_result_core_start[ahb_done - 1] % 1024];
+    high = transfer_log[k][ahb_result_core_end[ahb_done - 1] % 1024] + GRANT_BUFFER;
+    sb.expect_true(!error, $sformatf("GRANTS read of slice %0d got ERROR", k));
+    sb.expect_true(error || (longint'(value) >= low && longint'(value) <= high),
+                   $sformatf("cycle %0d slice %0d: GRANTS read %0d, the port had shown %0d to %0d grants", cycle, k, value, low, high - GRANT_BUFFER));
+    grants_reads++;
+  endtask
+
+  task automatic check_grants_exact(int k, longint expected, string when);
+    logic [31:0] value;
+    bit error;
+    ahb_access(grants_address(k), 1'b0, 0, 3'd2, value, error);
+    sb.expect_true(!error, $sformatf("GRANTS read of slice %0d got ERROR", k));
+    sb.expect_true(error || longint'(value) == expected, $sformatf("slice %0d: GRANTS read %0d %s, %0d expected", k, value, when, expected));
+    grants_exact++;
+  endtask
+
+  task automatic grants_poll();
+    int k;
+    k = 0;
+    while (grants_polling) begin
+      k = (k + 3) % 8;
+      check_grants_bounds(k);
+    end
+  endtask
+
+  // After the workload: exact counts, writes and the AHB reset leave them, and a core reset clears them.
+  task automatic grants_after_workload();
+    int id;
+
+    for (int k = 0; k < 8; k++) begin
+      check_grants_exact(k, port_transfers[k], "once the workload drained");
+    end
+    for (int k = 0; k < 8; k++) begin
+      write_register(grants_address(k), ~32'(port_transfers[k]));
+      check_grants_exact(k, port_transfers[k], "after a write");
+    end
+
+    ahb_reset(8);
+    for (int k = 0; k < 8; k++) begin
+      check_grants_exact(k, port_transfers[k], "after an AHB reset");
+    end
+
+    // A read offered in the first cycle after the core reset pin rises waits for the store clear.
+    core_reset(8);
+    ahb_post(grants_address(5), 1'b0, 0, 3'd2, id);
+    wait (ahb_done > id);
+    sb.expect_true(!ahb_result_error[id] && ahb_result_data[id] == 0, $sformatf("GRANTS of slice 5 read %h with error %0d after the core reset", ahb_result_data[id], ahb_result_error[id]));
+    sb.expect_true(core_ready, "GRANTS answered before the store clear ended");
+    wait_ready();
+    for (int k = 0; k < 8; k++) begin
+      check_grants_exact(k, 0, "after a core reset");
+    end
+
+    // The lists run again after the configuration, with the ports held at first.
+    apply_config();
+    sb.restart_lists();
+    for (int k = 0; k < 8; k++) begin
+      sb.enable_slice(k, 1);
+      ready_held[k] = 1;
+      kick_slice(k);
+    end
+    wait_cycles(250);
+    for (int k = 0; k < 8; k++) begin
+      check_grants_exact(k, GRANT_BUFFER, "with its port held");
+    end
+    for (int k = 0; k < 8; k++) begin
+      ready_held[k] = 0;
+    end
+    grants_polling = 1;
+    fork
+      grants_poll();
+    join_none
+    wait_cycles(2000);
+    grants_polling = 0;
+    wait (ahb_done == ahb_issued);
+    drain(30000);
+    for (int k = 0; k < 8; k++) begin
+      sb.expect_true(port_transfers[k] > 0, $sformatf("port %0d: no grant after the core reset", k));
+      check_grants_exact(k, port_transfers[k], "once traffic after the core reset drained");
+    end
+    $display("GRANTS read %0d times under traffic", grants_reads);
+    sb.expect_true(grants_reads >= 100, $sformatf("only %0d GRANTS reads under traffic", grants_reads));
+  endtask
+
   // WORKLOAD: SATURATION OF ALL EIGHT SLICES WITH CONFIGURATION TRAFFIC
   bit config_traffic_on;
 
@@ -1228,6 +1351,13 @@
           check_register(slice_address(k, 'h0004), value, 32'hFFFF_FFFF);
         end
       endcase
+
+      // GRANTS of the same slice, and every eighth time a write to it first
+      grants_items++;
+      if (grants_items % 8 == 0) begin
+        write_register(grants_address(k), 32'(grants_items));
+      end
+      check_grants_bounds(k);
     end
   endtask
 
@@ -1269,6 +1399,9 @@
     wait (ahb_done == ahb_issued);
     report_interval(8'hFF);
     report_window();
+    grants_after_workload();
+    // GRANTS reads checked against bounds under traffic, and exactly once the ports were still
+    $display("FIGURE grants_checked %0d", grants_reads + grants_exact);
     finish_run(1);
   endtask
 
@@ -1953,7 +2086,8 @@
     check_error(slice_address(0, 'h0004), 1'b1, 3'd1);
     check_error(slice_address(0, 'h0006), 1'b0, 3'd2);
     check_error(slice_address(0, 'h0005), 1'b1, 3'd2);
-    check_error(slice_address(0, 'h0018), 1'b0, 3'd2);
+    check_error(slice_address(0, 'h001C), 1'b0, 3'd2);
+    check_error(slice_address(0, 'h00FC), 1'b1, 3'd2);
     check_error(slice_address(0, 'h0200), 1'b1, 3'd2);
     check_error(slice_address(0, 'h4400), 1'b0, 3'd2);
     check_error(slice_address(0, 'h8400), 1'b1, 3'd2);
