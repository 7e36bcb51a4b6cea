diff --git a/rtl/part/part_planner.sv b/rtl/part/part_planner.sv
index aeed117..3f675e9 100644
--- a/rtl/part/part_planner.sv
+++ b/rtl/part/part_planner.sv
@@ -162,6 +162,7 @@ module part_planner #(
   logic [4:0]       cover_count;
   logic [1:0]       cover_groups;
 
+  // Cells rank by falling pair count, so each group's heaviest cell goes to the least-loaded lane.
   always_comb begin
     cover_count = '0;
     for (int position = 0; position < 16; position++) begin
@@ -170,9 +171,17 @@ module part_planner #(
       for (int seed = 0; seed < 8; seed++) begin
         cover_weight[position] = cover_weight[position] + 4'(coverage[position][seed]);
       end
-      cover_rank[position] = cover_count[3:0];
       cover_count = cover_count + 5'(cover_touched[position]);
     end
+    for (int position = 0; position < 16; position++) begin
+      cover_rank[position] = '0;
+      for (int other = 0; other < 16; other++) begin
+        if (other != position && cover_touched[other] && (cover_weight[other] > cover_weight[position]
+            || (cover_weight[other] == cover_weight[position] && other < position))) begin
+          cover_rank[position] = cover_rank[position] + 4'd1;
+        end
+      end
+    end
     cover_groups = 2'((cover_count + 5'(LANES - 1)) / 5'(LANES));
   end
 
@@ -323,8 +332,9 @@ module part_planner #(
     end
   end
 
-  // A full lane sorts after every other lane, so it takes a cell only when a group fills all lanes.
-  always_ff @(posedge clk) begin
+  // A full lane sorts after every other lane, so it takes a cell only when a group fills all lanes. The order
+  // is taken from the loads as they stand, so a group dealt in the cycle after another sees its pairs.
+  always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
       logic [RANK_BITS:0] rank;
       logic [8:0]         key;
@@ -337,7 +347,7 @@ module part_planner #(
           rank = rank + 1'b1;
         end
       end
-      lane_rank[lane] <= rank[RANK_BITS-1:0];
+      lane_rank[lane] = rank[RANK_BITS-1:0];
     end
   end
 
