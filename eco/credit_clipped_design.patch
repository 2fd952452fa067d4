--- a/design.json
+++ b/design.json
@@ -74,7 +74,7 @@
       "+test=paced",
       "+test=becn",
       "+test=even_qp",
-      "+test=stall",
+      "+test=stall+clip",
       "+test=resets",
       "+test=random_start",
       "+test=ring",
