--- a/tests/unit/tb_npd_front.sv
+++ b/tests/unit/tb_npd_front.sv
@@ -384,7 +384,7 @@
           e.disable_event[carrier] = 1;
         end
       end else if (index >= 1 && index <= 6) begin
-        if (ref_enabled[carrier]) begin
+        if (ref_enabled[carrier] && index != 5) begin
           e.config_event[carrier] = 1;
         end else begin
           case (index)
