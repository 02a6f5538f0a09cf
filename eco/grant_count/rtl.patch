--- a/rtl/hqs_ahb_slave.sv
+++ b/rtl/hqs_ahb_slave.sv
@@ -61,7 +61,7 @@
 
   // ADDRESS MAP
   assign top_hit = ahb_haddr[19] && ahb_haddr[18:2] == '0;
-  assign control_hit = ahb_haddr[15:5] == '0 && ahb_haddr[4:2] <= 3'd5;
+  assign control_hit = ahb_haddr[15:5] == '0 && ahb_haddr[4:2] <= 3'd6;
   assign group_hit = ahb_haddr[15:8] == 8'h01 && ahb_haddr[7:2] < 6'(hqs_pkg::GROUPS);
   assign subscriber_hit = ahb_haddr[15:10] == 6'b010000;
   assign profile_hit = ahb_haddr[15:10] == 6'b100000;
--- a/rtl/hqs_pkg.sv
+++ b/rtl/hqs_pkg.sv
@@ -118,6 +118,7 @@
   localparam logic [CFG_ADDR_BITS-1:0] REG_BURST = 14'h0003;
   localparam logic [CFG_ADDR_BITS-1:0] REG_NOW = 14'h0004;
   localparam logic [CFG_ADDR_BITS-1:0] REG_STATUS = 14'h0005;
+  localparam logic [CFG_ADDR_BITS-1:0] REG_GRANTS = 14'h0006;
   localparam logic [CFG_ADDR_BITS-1:0] REG_GROUP_RATE = 14'h0040;
   localparam logic [CFG_ADDR_BITS-1:0] REG_SUB = 14'h1000;
   localparam logic [CFG_ADDR_BITS-1:0] REG_PROFILE = 14'h2000;
--- a/rtl/hqs_slice.sv
+++ b/rtl/hqs_slice.sv
@@ -476,6 +476,7 @@
     .phase_c2             (phase_c2),
     .now                  (now),
     .clear_done           (clear_done),
+    .grant_issued         (gnt_valid),
     .request_valid        (request_valid),
     .request_write        (request_write),
     .request_address      (request_address),
--- a/rtl/hqs_slice_config.sv
+++ b/rtl/hqs_slice_config.sv
@@ -9,6 +9,7 @@
   input  logic                               phase_c2,
   input  logic [TIME_BITS-1:0]               now,
   input  logic                               clear_done,
+  input  logic                               grant_issued,
 
   // REQUEST AND RESPONSE
   input  logic                               request_valid,
@@ -203,6 +204,28 @@
     end
   end
 
+  // GRANT COUNT
+  logic [31:0] grant_count;
+  logic        grant_count_enable;
+  logic        grant_count_clk;
+
+  assign grant_count_enable = !reset_n || grant_issued;
+
+  hqs_clock_gate u_grant_count_gate (
+    .clk         (clk),
+    .enable      (grant_count_enable),
+    .test_enable (scan_en),
+    .gated_clk   (grant_count_clk)
+  );
+
+  always_ff @(posedge grant_count_clk) begin
+    if (!reset_n) begin
+      grant_count <= '0;
+    end else begin
+      grant_count <= grant_count + 1'b1;
+    end
+  end
+
   // READ DATA
   logic [31:0]       register_data;
   logic [31:0]       store_data;
@@ -216,6 +239,7 @@
       REG_BURST: register_data = 32'(burst);
       REG_NOW: register_data = 32'(held_now);
       REG_STATUS: register_data = 32'(clear_done);
+      REG_GRANTS: register_data = grant_count;
       default: register_data = (is_group_rate && group_mapped) ? 32'(group_rate[group_index]) : '0;
     endcase
   end
