--- a/model/apl_model.sv
+++ b/model/apl_model.sv
@@ -519,4 +519,50 @@
         return result;
     endfunction
 
+    // ingest framing and its error fields
+    localparam int DROPPED_MAX = 255;
+
+    typedef enum int {BEAT_NONE, BEAT_START, BEAT_WRITE, BEAT_DISCARD, BEAT_RESTART} apl_beat_kind;
+
+    class apl_framing;
+        bit expect_first = 1'b1;
+        int beats = 0;
+        bit error = 1'b0;
+        int dropped = 0;
+
+        // kind of an accepted beat, from its swath_first and the state before it
+        function apl_beat_kind accept(bit first);
+            apl_beat_kind kind;
+            if (first)
+                kind = expect_first ? BEAT_START : BEAT_RESTART;
+            else
+                kind = expect_first ? BEAT_DISCARD : BEAT_WRITE;
+            if (kind == BEAT_DISCARD)
+                return kind;
+            beats = first ? 1 : beats + 1;
+            expect_first = (beats == TILE_BEATS);
+            if (expect_first)
+                beats = 0;
+            return kind;
+        endfunction
+
+        // Update both fields at the edge that ends a cycle. An event in the cycle of a write of 1 to
+        // STATUS[5] wins over the clear.
+        function void end_cycle(apl_beat_kind kind, bit clear);
+            if (kind == BEAT_DISCARD || kind == BEAT_RESTART)
+                error = 1'b1;
+            else if (clear)
+                error = 1'b0;
+            if (kind == BEAT_RESTART && dropped < DROPPED_MAX)
+                dropped++;
+        endfunction
+
+        function void reset();
+            expect_first = 1'b1;
+            beats = 0;
+            error = 1'b0;
+            dropped = 0;
+        endfunction
+    endclass
+
 endpackage
