diff --git a/rtl/timing_gen.sv b/rtl/timing_gen.sv
index 37368a8..f997923 100644
--- a/rtl/timing_gen.sv
+++ b/rtl/timing_gen.sv
@@ -357,28 +357,13 @@ module timing_gen
     buf_rd_addr <= bit_last[13:5];
   end
 
-  // Carry the timing along with the buffer reads. Empty the stages while
-  // stopped, because a stop of one to three cycles would otherwise let the
-  // stopped frame's last cycles out behind the low output register.
-  always_ff @(posedge clk) begin
-    if (~running) begin
-      de_pipe <= '0;
-      hsync_pipe <= '0;
-      vsync_pipe <= '0;
-      shown_pipe <= '0;
-      read_pipe <= '0;
-    end else begin
-      de_pipe <= {de_pipe[DEPTH-2:0], active};
-      hsync_pipe <= {hsync_pipe[DEPTH-2:0], (h >= h_sync_start_held) & (h < h_sync_end_held)};
-      vsync_pipe <= {vsync_pipe[DEPTH-2:0], (v >= v_sync_start_held) & (v < v_sync_end_held)};
-      shown_pipe <= {shown_pipe[DEPTH-2:0], active & shown_now};
-      read_pipe <= {read_pipe[DEPTH-3:0], word_needed};
-    end
-  end
-
-  // Carry the buffer select and pixel offset, used only under the read
-  // and shown stages
+  // Carry the timing along with the buffer reads
   always_ff @(posedge clk) begin
+    de_pipe <= {de_pipe[DEPTH-2:0], active};
+    hsync_pipe <= {hsync_pipe[DEPTH-2:0], running & (h >= h_sync_start_held) & (h < h_sync_end_held)};
+    vsync_pipe <= {vsync_pipe[DEPTH-2:0], running & (v >= v_sync_start_held) & (v < v_sync_end_held)};
+    shown_pipe <= {shown_pipe[DEPTH-2:0], active & shown_now};
+    read_pipe <= {read_pipe[DEPTH-3:0], word_needed};
     buffer_pipe <= {buffer_pipe[DEPTH-3:0], v[0]};
     offset_pipe <= {offset_pipe[DEPTH-2:0], window_offset};
   end
