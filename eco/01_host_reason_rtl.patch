diff -ru a/rtl/qlb_decision.sv b/rtl/qlb_decision.sv
--- a/rtl/qlb_decision.sv
+++ b/rtl/qlb_decision.sv
@@ -8,6 +8,9 @@
   input  logic        result_valid,
   input  logic [15:0] result_tag,
   input  logic        result_pass,
+  input  logic        result_matched,
+  input  logic        result_prefix_ok,
+  input  logic        result_entry_valid,
   input  logic [15:0] result_backend,
   input  logic        result_hit,
   input  logic [15:0] result_affinity_backend,
@@ -47,6 +50,22 @@
     end
   end
 
+  // Name the failed check
+  // No slot selected, prefix differs, entry invalid, or a valid entry with another tag.
+  logic [1:0] host_reason;
+
+  always_comb begin
+    if (!result_matched) begin
+      host_reason = HOST_NO_SLOT;
+    end else if (!result_prefix_ok) begin
+      host_reason = HOST_PREFIX;
+    end else if (!result_entry_valid) begin
+      host_reason = HOST_INVALID;
+    end else begin
+      host_reason = HOST_TAG;
+    end
+  end
+
   // Decide
   // A configuration decision leaves only after every earlier lookup has decided, so it
   // never meets a lookup result in the same cycle.
@@ -61,7 +80,7 @@
       end else if (result_hit) begin
         decision = {result_tag, result_affinity_backend, PATH_AFFINITY};
       end else begin
-        decision = {result_tag, 16'd0, PATH_HOST};
+        decision = {result_tag, 14'd0, host_reason, PATH_HOST};
       end
     end else if (config_error_q) begin
       decision = {config_tag_q, 16'd0, PATH_CONFIG_ERROR};
diff -ru a/rtl/qlb_pkg.sv b/rtl/qlb_pkg.sv
--- a/rtl/qlb_pkg.sv
+++ b/rtl/qlb_pkg.sv
@@ -17,6 +17,12 @@
   localparam logic [7:0] PATH_CONFIG_DONE = 8'h10;
   localparam logic [7:0] PATH_CONFIG_ERROR = 8'h11;
 
+  // Reason of a HOST decision, backend bits 1:0
+  localparam logic [1:0] HOST_NO_SLOT = 2'd0;
+  localparam logic [1:0] HOST_PREFIX = 2'd1;
+  localparam logic [1:0] HOST_INVALID = 2'd2;
+  localparam logic [1:0] HOST_TAG = 2'd3;
+
   // Migration operations
   localparam logic [7:0] MIGRATION_INSTALL = 8'h01;
   localparam logic [7:0] MIGRATION_REMOVE = 8'h02;
diff -ru a/rtl/qlb_server_table.sv b/rtl/qlb_server_table.sv
--- a/rtl/qlb_server_table.sv
+++ b/rtl/qlb_server_table.sv
@@ -35,6 +35,9 @@
   output logic                      result_valid,
   output logic [15:0]               result_tag,
   output logic                      result_pass,
+  output logic                      result_matched,
+  output logic                      result_prefix_ok,
+  output logic                      result_entry_valid,
   output logic [15:0]               result_backend,
   output logic                      result_hit,
   output logic [15:0]               result_affinity_backend
@@ -151,6 +154,7 @@
   logic [46:0] read_sid_tag;
   logic [15:0] read_tag;
   logic        read_prefix_ok;
+  logic        read_matched;
   logic        read_hit;
   logic [15:0] read_backend;
   logic [7:0]  read_select_q;
@@ -167,6 +171,7 @@
     read_sid_tag <= address_sid[SERVER_TAG_WIDTH - 1:0];
     read_tag <= address_tag;
     read_prefix_ok <= address_matched && address_sid[SID_PREFIX_LSB - SID_TAG_LSB +: 7] == address_prefix;
+    read_matched <= address_matched;
     read_hit <= address_hit;
     read_backend <= address_backend;
     read_select_q <= address_select;
@@ -178,6 +183,7 @@
   logic [63:0] cross_entry;
   logic [46:0] cross_sid_tag;
   logic        cross_prefix_ok;
+  logic        cross_matched;
 
   always_comb begin
     read_entry = '0;
@@ -198,6 +204,7 @@
     cross_entry <= read_entry;
     cross_sid_tag <= read_sid_tag;
     cross_prefix_ok <= read_prefix_ok;
+    cross_matched <= read_matched;
     result_tag <= read_tag;
     result_hit <= read_hit;
     result_affinity_backend <= read_backend;
@@ -208,4 +215,9 @@
   assign result_pass = cross_prefix_ok && cross_entry[SERVER_VALID_BIT] && cross_entry[SERVER_TAG_WIDTH - 1:0] == cross_sid_tag;
   assign result_backend = cross_entry[SERVER_BACKEND_LSB +: 16];
 
+  // Report why the check failed
+  assign result_matched = cross_matched;
+  assign result_prefix_ok = cross_prefix_ok;
+  assign result_entry_valid = cross_entry[SERVER_VALID_BIT];
+
 endmodule
diff -ru a/rtl/qlb_slice.sv b/rtl/qlb_slice.sv
--- a/rtl/qlb_slice.sv
+++ b/rtl/qlb_slice.sv
@@ -209,6 +209,9 @@
   logic             server_valid;
   logic [15:0]      server_tag;
   logic             server_pass;
+  logic             server_matched;
+  logic             server_prefix_ok;
+  logic             server_entry_valid;
   logic [15:0]      server_backend;
   logic             server_hit;
   logic [15:0]      server_affinity_backend;
@@ -238,6 +241,9 @@
     .result_valid            (server_valid),
     .result_tag              (server_tag),
     .result_pass             (server_pass),
+    .result_matched          (server_matched),
+    .result_prefix_ok        (server_prefix_ok),
+    .result_entry_valid      (server_entry_valid),
     .result_backend          (server_backend),
     .result_hit              (server_hit),
     .result_affinity_backend (server_affinity_backend)
@@ -250,6 +256,9 @@
     .result_valid            (server_valid),
     .result_tag              (server_tag),
     .result_pass             (server_pass),
+    .result_matched          (server_matched),
+    .result_prefix_ok        (server_prefix_ok),
+    .result_entry_valid      (server_entry_valid),
     .result_backend          (server_backend),
     .result_hit              (server_hit),
     .result_affinity_backend (server_affinity_backend),
@@ -350,7 +359,9 @@
   );
 
   // Test access port
-  qlb_tap u_tap (
+  qlb_tap #(
+    .IDCODE_VALUE (32'h1001_0001)
+  ) u_tap (
     .tck       (tck),
     .trst_n    (trst_n),
     .tms       (tms),
