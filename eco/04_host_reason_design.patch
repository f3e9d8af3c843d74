diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -61,15 +61,15 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=rotation",
+      "+test=rotation +then=reason_rotation",
       "+test=ordering",
       "+test=backpressure +seed=2",
       "+test=drain",
       "+test=epoch",
-      "+test=reset",
-      "+test=tap_reset",
+      "+test=reset +then=reason_resets",
+      "+test=tap_reset +then=reason_bist",
       "+test=bist +sram_fault=g_sram[13]. +sram_fault_addr=90 +sram_fault_bit=21 +sram_fault_value=1",
-      "+test=affinity_cases",
+      "+test=affinity_cases +then=host_reasons",
       "+test=bist_fault +sram_fault=g_sram[2 +sram_fault_addr=255 +sram_fault_bit=0 +sram_fault_value=0",
       "+test=bist_fault +sram_fault=g_sram[ +sram_fault_addr=166 +sram_fault_bit=47 +sram_fault_value=1"
     ],
