diff --git a/tb/gossamer_lbt_tb.sv b/tb/gossamer_lbt_tb.sv
index 0a8b7ce..7b58829 100644
--- a/tb/gossamer_lbt_tb.sv
+++ b/tb/gossamer_lbt_tb.sv
@@ -207,7 +207,7 @@ module gossamer_lbt_tb;
     field = cfg.candidates[8*candidate +: 8];
     level = 1 << field[7:6];
     payload_size = config_payload_size(cfg);
-    if (!field[0]) begin
+    if (!field[0] || payload_size < 1 || payload_size > 128) begin
       return 1'b0;
     end
     if (int'(field[5:3]) + level > config_bundles(cfg)) begin
@@ -219,10 +219,9 @@ module gossamer_lbt_tb;
     return 1'b1;
   endfunction
 
+  // Only BUNDLES has values that the block leaves open; a DCI_SIZE outside 1 to 128 skips every candidate
   function automatic bit config_in_range(config_t cfg);
-    int payload_size;
-    payload_size = config_payload_size(cfg);
-    return config_bundles(cfg) >= 1 && config_bundles(cfg) <= 8 && payload_size >= 1 && payload_size <= 128;
+    return config_bundles(cfg) >= 1 && config_bundles(cfg) <= 8;
   endfunction
 
   // RB mask from the four availability bits
@@ -981,6 +980,7 @@ module gossamer_lbt_tb;
   int     results_polled     = 0;
   int     checked_masks      = 0;      // mask_count at the last register cross-check
   bit     skip_config_reads  = 1'b0;   // after a fabric reset the configuration reads back its defaults
+  string  cases_folder       = "tests/cases/";
 
   function automatic string vec_where(int index);
     return $sformatf("%s:%0d", vec_files[vec_lines[index].file_index], vec_lines[index].line_number);
@@ -1007,7 +1007,7 @@ module gossamer_lbt_tb;
     logic [127:0] data_value;
     vec_line_t line;
 
-    path = {"tests/cases/", name};
+    path = {cases_folder, name};
     first = vec_lines.size();
     last = first - 1;
     fd = $fopen(path, "r");
@@ -2268,6 +2268,7 @@ module gossamer_lbt_tb;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", test_seed));
     void'($value$plusargs("watchdog_us=%f", watchdog_us));
+    void'($value$plusargs("cases=%s", cases_folder));
     test_mode_outside_reset = $test$plusargs("test_mode_outside_reset");
     random_state = 32'h2545_F491 ^ (32'(test_seed) * 32'h9E37_79B9);
     if (random_state == 0) begin
@@ -2293,6 +2294,7 @@ module gossamer_lbt_tb;
       "worst_decode":      test_worst_decode();
       "crc_fail_guard": begin
         run_file("crc_fail.vec");
+        run_file("rnti.vec");
         run_file("guard_bands.vec");
       end
       "threshold_edge":    run_file("threshold_edge.vec");
@@ -2300,6 +2302,7 @@ module gossamer_lbt_tb;
         run_file("saturation.vec");
         run_file("threshold_edge.vec");
         run_file("rate_match.vec");
+        run_file("dci_coding.vec");
       end
       "framing_registers": test_framing_registers();
       "workload":          test_workload();
