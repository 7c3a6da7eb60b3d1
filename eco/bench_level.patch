--- a/tb/rumilly_pta_tb.sv
+++ b/tb/rumilly_pta_tb.sv
@@ -676,10 +676,11 @@
         return 1'b1;
     endfunction
 
-    task automatic load_case(input string name, input int base, input int rotation, output int slot);
+    task automatic load_case(input string name, input int base, input int rotation, output int slot,
+                             input string folder = "tests/cases");
         string directory;
         string lane_files [4];
-        directory = {"tests/cases/", name, "/"};
+        directory = {folder, "/", name, "/"};
         lane_files[0] = "lane_xi.hex";
         lane_files[1] = "lane_xq.hex";
         lane_files[2] = "lane_yi.hex";
@@ -691,7 +692,7 @@
         end
         if (!file_exists({directory, "record.hex"})) begin
             if (base < 0)
-                fail($sformatf("case %s is missing in tests/cases", name));
+                fail($sformatf("case %s is missing in %s", name, folder));
             return;
         end
         slot = case_count;
@@ -3744,6 +3745,28 @@
         acquire(slot, -1.0, "acquisition after both resets in mid traffic");
     endtask
 
+    // Cases of the release benches, from eco/cases, each taken once and checked against the model.
+    // In faint_rise XI's second window is its stronger and sets the level, with m below 2^13.
+    task automatic test_levels();
+        string names [1];
+        int slot;
+        names[0] = "faint_rise";
+        power_on();
+        enable_irq();
+        ready_mode = 1;
+        ready_delay_max = 3;
+        foreach (names[index]) begin
+            load_case(names[index], -1, 0, slot, "eco/cases");
+            if (slot < 0)
+                continue;
+            randomize_skew(STROBE_SKEW_NS);
+            acquire(slot, -1.0, $sformatf("levels (%s)", names[index]));
+            if (last_taken_record[47:40] !== case_record[slot][47:40])
+                fail($sformatf("levels (%s): level field 0x%02h, the model gives 0x%02h", names[index],
+                               last_taken_record[47:40], case_record[slot][47:40]));
+        end
+    endtask
+
     // One process a test, so that each stays a separate routine in the compiled bench
     bit test_done = 1'b0;
 
@@ -3827,10 +3850,18 @@
         end
     end
 
+    initial begin : run_levels
+        wait (bench_started);
+        if (test_name == "levels") begin
+            test_levels();
+            test_done = 1'b1;
+        end
+    end
+
     function automatic bit known_test(input string name);
         return name == "workload" || name == "align" || name == "lanestop" || name == "errors"
             || name == "registers" || name == "pilot" || name == "phases" || name == "core_reset"
-            || name == "axi_reset" || name == "random_reset";
+            || name == "axi_reset" || name == "random_reset" || name == "levels";
     endfunction
 
     // Main
