Erratum 1: a ring write of 0 to VIEW stores 1. Applied by mk/functional_eco.mk at commit f86947c
to a copy of that commit's sources (build/eco/src). The sources in rtl/ and model/ carry the same
change since 86e34a7, so this patch no longer applies to them.

diff --git a/model/bipred_search_model.sv b/model/bipred_search_model.sv
index 00c4da4..d1c0874 100644
--- a/model/bipred_search_model.sv
+++ b/model/bipred_search_model.sv
@@ -92,7 +92,8 @@ package bipred_search_model_pkg;
         cfg.range_v = (data[13:8] > 32) ? 32 : int'(data[13:8]);
       end
       REG_LAMBDA: cfg.lambda = int'(data[7:0]);
-      REG_VIEW:   cfg.view = int'($signed(data[3:0]));
+      // Erratum 1 (release 1.4): a write of 0 stores 1
+      REG_VIEW:   cfg.view = (data[3:0] == 0) ? 1 : int'($signed(data[3:0]));
       REG_PASSES: cfg.passes = (data[2:0] == 0) ? 1 : (data[2:0] > 4) ? 4 : int'(data[2:0]);
       default: ;
     endcase
diff --git a/rtl/ring_node.sv b/rtl/ring_node.sv
index 757c219..24851e0 100644
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -62,7 +62,9 @@ module ring_node (
             lambda <= frame_data[7:0];
           end
           ADDRESS_VIEW: begin
-            view_distance <= frame_data[3:0];
+            // Erratum 1 (release 1.4): a view distance of 0 scales every neighbor disparity
+            // to zero, so a write of 0 stores 1, as PASSES does.
+            view_distance <= (frame_data[3:0] == 4'd0) ? 4'd1 : frame_data[3:0];
           end
           default: begin
             if (frame_data[2:0] == 3'd0) begin
