diff --git a/rtl/rayl_range_scorer.sv b/rtl/rayl_range_scorer.sv
index beaa202..4fe6463 100644
--- a/rtl/rayl_range_scorer.sv
+++ b/rtl/rayl_range_scorer.sv
@@ -3,7 +3,9 @@
 // and the entry added into the accumulator of its hypothesis in the seventh
 // cycle after the completion. The four accumulators are allocated and retired
 // in tag order, and the oldest one is offered on the score port once it has
-// counted beam_last + 1 rays. It is freed when the score is taken.
+// counted beam_last + 1 rays. It is freed when the score is taken. A beam
+// with a measured range of 0 had no echo: its ray adds nothing to the score
+// or the hit count and is counted as a no-return instead.
 module rayl_range_scorer (
   input  logic        clk,
   input  logic        rst_n,
@@ -64,6 +66,7 @@ module rayl_range_scorer (
   logic               valid_stage4;
   logic signed [20:0] residual_stage4;
   logic               miss_stage4;
+  logic               no_return_stage4;
   logic [1:0]         tag_stage4;
   logic               overflow_stage4;
   logic               stage4_clk;
@@ -74,6 +77,7 @@ module rayl_range_scorer (
   logic               valid_stage5;
   logic [5:0]         bin_stage5;
   logic               hit_stage5;
+  logic               no_return_stage5;
   logic [1:0]         tag_stage5;
   logic               overflow_stage5;
   logic               stage5_clk;
@@ -83,6 +87,7 @@ module rayl_range_scorer (
   logic               valid_stage6;
   logic [23:0]        entry_stage6;
   logic               hit_stage6;
+  logic               no_return_stage6;
   logic [1:0]         tag_stage6;
   logic               overflow_stage6;
   logic               stage6_clk;
@@ -98,6 +103,7 @@ module rayl_range_scorer (
   logic               acc_saturated [4];
   logic [6:0]         acc_hits [4];
   logic [6:0]         acc_overflows [4];
+  logic [6:0]         acc_no_returns [4];
   logic [5:0]         acc_rays [4];
 
   logic [24:0]        sum;
@@ -105,6 +111,7 @@ module rayl_range_scorer (
   logic               next_saturated;
   logic [6:0]         next_hits;
   logic [6:0]         next_overflows;
+  logic [6:0]         next_no_returns;
   logic [5:0]         next_rays;
   logic               last_ray;
 
@@ -180,6 +187,7 @@ module rayl_range_scorer (
   always_ff @(posedge stage4_clk) begin
     residual_stage4 <= signed'({1'b0, dist_stage3}) - signed'({1'b0, range_stage3, 4'b0000});
     miss_stage4 <= dist_stage3 == NO_HIT;
+    no_return_stage4 <= range_stage3 == '0;
     tag_stage4 <= tag_stage3;
     overflow_stage4 <= overflow_stage3;
   end
@@ -212,6 +220,7 @@ module rayl_range_scorer (
   always_ff @(posedge stage5_clk) begin
     bin_stage5 <= bin;
     hit_stage5 <= !miss_stage4;
+    no_return_stage5 <= no_return_stage4;
     tag_stage5 <= tag_stage4;
     overflow_stage5 <= overflow_stage4;
   end
@@ -253,9 +262,11 @@ module rayl_range_scorer (
     .gated_clk   (stage6_clk)
   );
 
+  // A no-return ray enters the accumulator with a zero entry and no hit.
   always_ff @(posedge stage6_clk) begin
-    entry_stage6 <= lookup;
-    hit_stage6 <= hit_stage5;
+    entry_stage6 <= lookup & {24{!no_return_stage5}};
+    hit_stage6 <= hit_stage5 && !no_return_stage5;
+    no_return_stage6 <= no_return_stage5;
     tag_stage6 <= tag_stage5;
     overflow_stage6 <= overflow_stage5;
   end
@@ -287,6 +298,7 @@ module rayl_range_scorer (
   assign next_saturated = acc_saturated[tag_stage6] | sum[24];
   assign next_hits = acc_hits[tag_stage6] + 7'(hit_stage6);
   assign next_overflows = acc_overflows[tag_stage6] + 7'(overflow_stage6);
+  assign next_no_returns = acc_no_returns[tag_stage6] + 7'(no_return_stage6);
   assign next_rays = acc_rays[tag_stage6] + 6'd1;
   assign last_ray = acc_rays[tag_stage6] == beam_last;
 
@@ -300,6 +312,7 @@ module rayl_range_scorer (
     logic saturated;
     logic [6:0] hits;
     logic [6:0] overflows;
+    logic [6:0] no_returns;
     logic [5:0] rays;
 
     assign allocate = acc_alloc && alloc_tag == 2'(i);
@@ -329,12 +342,14 @@ module rayl_range_scorer (
         saturated <= 1'b0;
         hits <= '0;
         overflows <= '0;
+        no_returns <= '0;
         rays <= '0;
       end else begin
         score <= next_score;
         saturated <= next_saturated;
         hits <= next_hits;
         overflows <= next_overflows;
+        no_returns <= next_no_returns;
         rays <= next_rays;
       end
     end
@@ -344,6 +359,7 @@ module rayl_range_scorer (
     assign acc_saturated[i] = saturated;
     assign acc_hits[i] = hits;
     assign acc_overflows[i] = overflows;
+    assign acc_no_returns[i] = no_returns;
     assign acc_rays[i] = rays;
   end
 
@@ -379,7 +395,8 @@ module rayl_range_scorer (
   // first cycle of a core reset, before the flops have cleared.
   assign score_valid = rst_n && in_use[retire_tag] && complete[retire_tag];
   assign score_data = {
-    9'd0,
+    2'd0,
+    acc_no_returns[retire_tag],
     acc_saturated[retire_tag],
     acc_overflows[retire_tag],
     acc_hits[retire_tag],
