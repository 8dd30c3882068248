diff --git a/design.json b/design.json
index d903b6c..ea46199 100644
--- a/design.json
+++ b/design.json
@@ -36,6 +36,7 @@
       "+test=resets +seed=1",
       "+test=resets +seed=2",
       "+test=backpressure +seed=3",
+      "+test=no_return +seed=5",
       "+test=limits",
       "+test=reconfig +seed=4",
       "+test=registers",
diff --git a/tb/rayl_tb.sv b/tb/rayl_tb.sv
index eaee7c4..9ad229d 100644
--- a/tb/rayl_tb.sv
+++ b/tb/rayl_tb.sv
@@ -120,8 +120,9 @@ module rayl_tb;
   bit          finished = 1'b0;
   bit          verbose = 1'b0;
   bit          idle_noise = 1'b1;
+  string       cases_dir = "tests/cases";
 
-  // scenes from tests/cases
+  // scenes from cases_dir
   string       scene_name       [SCENES];
   int          scene_count = 0;
   logic [139:0] scene_map       [SCENES][MAP_WORDS];
@@ -133,6 +134,7 @@ module rayl_tb;
   int          scene_reg_writes [SCENES];
   int          scene_hyp_count  [SCENES];
   int          scene_beams      [SCENES];
+  int          scene_no_returns [SCENES];
 
   logic [31:0] file_sizes [3];
   logic [31:0] file_perf  [4];
@@ -272,7 +274,7 @@ module rayl_tb;
       return 0;
     end
     s = scene_count;
-    path = {"tests/cases/", name, "/"};
+    path = {cases_dir, "/", name, "/"};
     foreach (file_sizes[i])
       file_sizes[i] = 32'hFFFF_FFFF;
     foreach (file_perf[i])
@@ -313,12 +315,28 @@ module rayl_tb;
       scene_hyps[s][i] = file_hyps[i];
       scene_scores[s][i] = file_scores[i];
     end
+    scene_no_returns[s] = count_no_returns(s);
     for (int i = 0; i < 4; i++)
       scene_perf[s][i] = file_perf[i];
     scene_count = scene_count + 1;
     return s;
   endfunction
 
+  // beams up to BEAM_LAST whose measured range is 0, as the map leaves them
+  function automatic int count_no_returns(int s);
+    logic [15:0] ranges [64];
+    int count;
+    foreach (ranges[i])
+      ranges[i] = 16'hFFFF;
+    for (int i = 0; i < scene_map_words[s]; i++)
+      if (scene_map[s][i][138:137] == 2'd2)
+        ranges[scene_map[s][i][133:128]] = scene_map[s][i][63:48];
+    count = 0;
+    for (int i = 0; i < scene_beams[s]; i++)
+      count = count + int'(ranges[i] == 16'd0);
+    return count;
+  endfunction
+
   function automatic bit same_map(int a, int b);
     if (scene_map_words[a] != scene_map_words[b])
       return 1'b0;
@@ -533,6 +551,7 @@ module rayl_tb;
         if (score_data !== entry.expected)
           fail($sformatf("%s hypothesis %0d: score %h, expected %h", scene_name[entry.scene],
                          entry.index, score_data, entry.expected));
+        check_no_returns(entry);
       end
       scores_taken = scores_taken + 1;
       last_score_cycle = cycle;
@@ -542,6 +561,27 @@ module rayl_tb;
     score_prev_data = score_data;
   endfunction
 
+  // Score fields of release 1.1, from the scene's own beam ranges rather
+  // than the model: bits [61:55] count the beams with range 0, which add no
+  // hit, and bits [63:62] read 0.
+  function automatic void check_no_returns(hyp_t entry);
+    int no_returns;
+    no_returns = scene_no_returns[entry.scene];
+    if (score_data[63:62] !== 2'b00)
+      fail($sformatf("%s hypothesis %0d: reserved score bits %b", scene_name[entry.scene], entry.index,
+                     score_data[63:62]));
+    if (score_data[61:55] !== 7'(no_returns))
+      fail($sformatf("%s hypothesis %0d: %0d no-return beams in the score, the map has %0d",
+                     scene_name[entry.scene], entry.index, score_data[61:55], no_returns));
+    if (int'(score_data[46:40]) + no_returns > scene_beams[entry.scene])
+      fail($sformatf("%s hypothesis %0d: %0d hits with %0d of %0d beams without a return",
+                     scene_name[entry.scene], entry.index, score_data[46:40], no_returns,
+                     scene_beams[entry.scene]));
+    if (no_returns == scene_beams[entry.scene] && (score_data[46:16] !== '0 || score_data[54] !== 1'b0))
+      fail($sformatf("%s hypothesis %0d: no beam has a return, but the score word is %h",
+                     scene_name[entry.scene], entry.index, score_data));
+  endfunction
+
   function automatic void drive_cfg();
     if (w_start && !w_busy) begin
       axi_awvalid = 1'b1;
@@ -1600,6 +1640,36 @@ module rayl_tb;
     end
   endtask
 
+  // Beams with no return (measured range 0), first scene by scene with the
+  // counters, then with the score port stalled while such hypotheses retire.
+  task automatic test_no_return();
+    string names [$];
+    string stalled [$];
+    int s;
+    names = '{"no_return", "no_return_all", "no_return_saturation", "no_return_overflow"};
+    foreach (names[i]) begin
+      s = scene(names[i]);
+      if (scene_no_returns[s] == 0)
+        abort({names[i], " has no beam with range 0"});
+      run_scene(s);
+      $display("no_return: %s, %0d hypotheses of %0d beams, %0d without a return, in %0d cycles",
+               names[i], scene_hyp_count[s], scene_beams[s], scene_no_returns[s], scene_span);
+    end
+    s = scene("no_return_all");
+    if (scene_no_returns[s] != 64)
+      abort("no_return_all does not have 64 beams without a return");
+
+    stalled = '{"no_return", "no_return_all"};
+    foreach (stalled[i]) begin
+      s = scene(stalled[i]);
+      start_scene(s);
+      offer(s, 0, scene_hyp_count[s]);
+      fill_accumulators(stalled[i]);
+      random_stalls();
+      wait_idle_ports(1000, {stalled[i], " with back-pressure"});
+    end
+  endtask
+
   // main
 
   initial begin : main
@@ -1607,11 +1677,13 @@ module rayl_tb;
       test_name = "";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    if (!$value$plusargs("cases=%s", cases_dir))
+      cases_dir = "tests/cases";
     verbose = $test$plusargs("verbose");
     void'($urandom(seed));
     while (core_in_reset || cfg_in_reset || cycle < 20)
       @(negedge core_clk);
-    $display("rayl_tb: test=%s seed=%0d period_ns=%0.3f", test_name, seed, period_ns);
+    $display("rayl_tb: test=%s seed=%0d period_ns=%0.3f cases=%s", test_name, seed, period_ns, cases_dir);
     case (test_name)
       "workload": test_workload();
       "probe": test_probe();
@@ -1621,6 +1693,7 @@ module rayl_tb;
       "reconfig": test_reconfig();
       "registers": test_registers();
       "launch": test_launch();
+      "no_return": test_no_return();
       default: fail({"unknown test '", test_name, "'"});
     endcase
     cycles(10);
