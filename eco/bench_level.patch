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
@@ -3744,6 +3745,36 @@
         acquire(slot, -1.0, "acquisition after both resets in mid traffic");
     endtask
 
+    // Cases of the release benches, from eco/cases, each taken once and checked against the model.
+    // In each one lane is faint and one of its windows alone sets the level, with m below 2^13:
+    // window 2 in faint_rise, 6 in faint_rise_y, 0 in faint_fall, 3 in faint_rise_xq, 7 in
+    // faint_rise_yq and 5 in faint_fall_yq. The locked bench has 20 case slots and fills 14 of
+    // them before this task runs, so six names is the most this list can take.
+    task automatic test_levels();
+        string names [6];
+        int slot;
+        names[0] = "faint_rise";
+        names[1] = "faint_rise_y";
+        names[2] = "faint_fall";
+        names[3] = "faint_rise_xq";
+        names[4] = "faint_rise_yq";
+        names[5] = "faint_fall_yq";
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
 
@@ -3827,10 +3858,18 @@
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
