diff -ru a/tests/mutants/m29_decision_count/miter.sv b/tests/mutants/m29_decision_count/miter.sv
--- a/tests/mutants/m29_decision_count/miter.sv
+++ b/tests/mutants/m29_decision_count/miter.sv
@@ -6,6 +6,9 @@
   input logic        result_valid,
   input logic [15:0] result_tag,
   input logic        result_pass,
+  input logic        result_matched,
+  input logic        result_prefix_ok,
+  input logic        result_entry_valid,
   input logic [15:0] result_backend,
   input logic        result_hit,
   input logic [15:0] result_affinity_backend,
@@ -28,6 +31,9 @@
     .result_valid            (result_valid),
     .result_tag              (result_tag),
     .result_pass             (result_pass),
+    .result_matched          (result_matched),
+    .result_prefix_ok        (result_prefix_ok),
+    .result_entry_valid      (result_entry_valid),
     .result_backend          (result_backend),
     .result_hit              (result_hit),
     .result_affinity_backend (result_affinity_backend),
@@ -46,6 +52,9 @@
     .result_valid            (result_valid),
     .result_tag              (result_tag),
     .result_pass             (result_pass),
+    .result_matched          (result_matched),
+    .result_prefix_ok        (result_prefix_ok),
+    .result_entry_valid      (result_entry_valid),
     .result_backend          (result_backend),
     .result_hit              (result_hit),
     .result_affinity_backend (result_affinity_backend),
