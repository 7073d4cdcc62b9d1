--- a/design.json
+++ b/design.json
@@ -23,7 +23,8 @@
       "+test=thresholds",
       "+test=malformed",
       "+test=corner",
-      "+test=registers"
+      "+test=registers",
+      "+test=error_reset"
     ]
   },
   "spec": "doc/specification.rst",
