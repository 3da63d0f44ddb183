--- a/tb/pipit_tb.sv
+++ b/tb/pipit_tb.sv
@@ -495,7 +495,8 @@
       for (int s = 0; s < sets_loaded; s++) if (set_name[s] == name) id = s;
       if (id >= 0) return;
 
-      path = {"tests/cases/", name, "/"};
+      if (!$value$plusargs("cases=%s", path)) path = "tests/cases/";
+      path = {path, name, "/"};
       fd = $fopen({path, "meta.hex"}, "r");
       if (fd == 0) return;
       code = $fscanf(fd, "%h", word);
