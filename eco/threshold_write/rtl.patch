--- a/rtl/npd_ingress.sv
+++ b/rtl/npd_ingress.sv
@@ -112,7 +112,7 @@
   assign enable_set = (carrier_write & (register_index == REG_CTRL) & register_data[0]) ? carrier_select : '0;
   assign enable_clear = (carrier_write & (register_index == REG_CTRL) & ~register_data[0]) ? carrier_select : '0;
   assign table_open = (carrier_write & table_index) ? carrier_select & ~carrier_enabled : '0;
-  assign table_refused = (carrier_write & table_index) ? carrier_select & carrier_enabled : '0;
+  assign table_refused = (carrier_write & table_index & (register_index != REG_THRESH)) ? carrier_select & carrier_enabled : '0;
   assign rank_write = block_write & (register_index == REG_RANK);
   assign clear_write = block_write & (register_index == REG_STATUS_CLEAR);
 
@@ -174,7 +174,7 @@
 
     npd_clock_gate u_gate_thresh (
       .clk     (clk),
-      .en      (table_open[c] & (register_index == REG_THRESH)),
+      .en      (carrier_write & (register_index == REG_THRESH) & carrier_select[c]),
       .rst     (rst),
       .test_en (test_en),
       .gclk    (clock_thresh)
