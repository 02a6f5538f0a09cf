diff --git a/rtl/hqs_ahb_slave.sv b/rtl/hqs_ahb_slave.sv
--- a/rtl/hqs_ahb_slave.sv
+++ b/rtl/hqs_ahb_slave.sv
@@ -61,7 +61,7 @@ module hqs_ahb_slave (
 
   // ADDRESS MAP
   assign top_hit = ahb_haddr[19] && ahb_haddr[18:2] == '0;
-  assign control_hit = ahb_haddr[15:5] == '0 && ahb_haddr[4:2] <= 3'd6;
+  assign control_hit = ahb_haddr[15:5] == '0;
   assign group_hit = ahb_haddr[15:8] == 8'h01 && ahb_haddr[7:2] < 6'(hqs_pkg::GROUPS);
   assign subscriber_hit = ahb_haddr[15:10] == 6'b010000;
   assign profile_hit = ahb_haddr[15:10] == 6'b100000;
diff --git a/rtl/hqs_pkg.sv b/rtl/hqs_pkg.sv
--- a/rtl/hqs_pkg.sv
+++ b/rtl/hqs_pkg.sv
@@ -119,6 +119,7 @@ package hqs_pkg;
   localparam logic [CFG_ADDR_BITS-1:0] REG_NOW = 14'h0004;
   localparam logic [CFG_ADDR_BITS-1:0] REG_STATUS = 14'h0005;
   localparam logic [CFG_ADDR_BITS-1:0] REG_GRANTS = 14'h0006;
+  localparam logic [CFG_ADDR_BITS-1:0] REG_XOFF_FORCE = 14'h0007;
   localparam logic [CFG_ADDR_BITS-1:0] REG_GROUP_RATE = 14'h0040;
   localparam logic [CFG_ADDR_BITS-1:0] REG_SUB = 14'h1000;
   localparam logic [CFG_ADDR_BITS-1:0] REG_PROFILE = 14'h2000;
diff --git a/rtl/hqs_slice.sv b/rtl/hqs_slice.sv
--- a/rtl/hqs_slice.sv
+++ b/rtl/hqs_slice.sv
@@ -98,13 +98,14 @@ module hqs_slice
   // decision that uses them, one frame later.
   logic [QUEUES-1:0] xoff_sample;
   logic [QUEUES-1:0] xoff_decision;
+  logic [QUEUES-1:0] xoff_force;
 
   always_ff @(posedge core_clk) begin
     if (!reset_n) begin
       xoff_sample <= '0;
       xoff_decision <= '0;
     end else if (phase_c0) begin
-      xoff_sample <= xoff_input;
+      xoff_sample <= xoff_input | xoff_force;
       xoff_decision <= xoff_sample;
     end
   end
@@ -488,6 +489,7 @@ module hqs_slice
     .port_rate            (port_rate),
     .burst                (burst),
     .group_rate           (group_rate),
+    .xoff_force           (xoff_force),
     .c1_valid             (c1_valid),
     .c1_subscriber        (c1_subscriber),
     .c2_valid             (c2_valid),
diff --git a/rtl/hqs_slice_config.sv b/rtl/hqs_slice_config.sv
--- a/rtl/hqs_slice_config.sv
+++ b/rtl/hqs_slice_config.sv
@@ -25,6 +25,7 @@ module hqs_slice_config
   output logic [RATE_BITS-1:0]               port_rate,
   output logic [BURST_BITS-1:0]              burst,
   output logic [GROUPS-1:0][RATE_BITS-1:0]   group_rate,
+  output logic [QUEUES-1:0]                  xoff_force,
 
   // EDGES TAKEN BY THE DECISION AND THE HEAD-CHARGE UNIT
   input  logic                               c1_valid,
@@ -204,6 +205,17 @@ module hqs_slice_config
     end
   end
 
+  // XOFF FORCE
+  // Clocked without a gate, so that the register can sit on spare flops whose clock leaves were balanced
+  // on the ungated tree.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      xoff_force <= '0;
+    end else if (register_go && held_write && held_address == REG_XOFF_FORCE) begin
+      xoff_force <= held_data[QUEUES-1:0];
+    end
+  end
+
   // GRANT COUNT
   logic [31:0] grant_count;
   logic        grant_count_enable;
@@ -240,6 +252,7 @@ module hqs_slice_config
       REG_NOW: register_data = 32'(held_now);
       REG_STATUS: register_data = 32'(clear_done);
       REG_GRANTS: register_data = grant_count;
+      REG_XOFF_FORCE: register_data = 32'(xoff_force);
       default: register_data = (is_group_rate && group_mapped) ? 32'(group_rate[group_index]) : '0;
     endcase
   end
