--- a/design.json
+++ b/design.json
@@ -29,18 +29,18 @@
     "data": ["tests/cases"],
     "seconds": 20,
     "plusargs": [
-      "+test=queue_full",
-      "+test=malformed",
-      "+test=reset +verilator+rand+reset+2",
-      "+test=config",
-      "+test=enables",
-      "+test=read_behind",
-      "+test=backpressure",
-      "+test=group_ends",
-      "+test=muted",
-      "+test=saturation",
-      "+test=enable_later",
-      "+test=workload"
+      "+test=queue_full +cases=build/eco2/src/tests/cases",
+      "+test=malformed +cases=build/eco2/src/tests/cases",
+      "+test=reset +verilator+rand+reset+2 +cases=build/eco2/src/tests/cases",
+      "+test=config +cases=build/eco2/src/tests/cases",
+      "+test=enables +cases=build/eco2/src/tests/cases",
+      "+test=read_behind +cases=build/eco2/src/tests/cases",
+      "+test=backpressure +cases=build/eco2/src/tests/cases",
+      "+test=group_ends +cases=build/eco2/src/tests/cases",
+      "+test=muted +cases=build/eco2/src/tests/cases",
+      "+test=saturation +cases=build/eco2/src/tests/cases",
+      "+test=enable_later +cases=build/eco2/src/tests/cases",
+      "+test=workload +cases=build/eco2/src/tests/cases"
     ]
   },
   "spec": "doc/specification.rst",
