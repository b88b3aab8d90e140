--- a/design.json
+++ b/design.json
@@ -53,7 +53,8 @@
    "+test=reset",
    "+test=fifo",
    "+test=order",
-   "+test=drain"
+   "+test=drain",
+   "+test=bc1_mode"
   ]
  },
  "spec": "doc/spec.rst",
