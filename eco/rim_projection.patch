--- a/rtl/rim_projection.sv
+++ b/rtl/rim_projection.sv
@@ -53,6 +53,7 @@
     logic               corrected;
     logic               double_error;
     logic        [55:0] sample_q;
+    logic               sample_uncorrectable;
     logic        [27:0] x_low;
     logic        [27:0] x_high;
     logic        [27:0] held_high;
@@ -172,9 +173,14 @@
         end
     end
 
-    // Revision B zeroes both channels here when the word was uncorrectable
-    assign x_low  = sample_q[27:0];
-    assign x_high = sample_q[55:28];
+    // An uncorrectable word is zeroed in both channels ahead of the
+    // multipliers, for its product read and its sample read alike.
+    always_ff @(posedge gclk) begin
+        sample_uncorrectable <= double_error;
+    end
+
+    assign x_low  = sample_uncorrectable ? 28'd0 : sample_q[27:0];
+    assign x_high = sample_uncorrectable ? 28'd0 : sample_q[55:28];
 
     // The word's second channel is used one cycle after the first. In even
     // steps the word is a product read and the held channel a sample read,
