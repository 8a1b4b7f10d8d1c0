--- a/rtl/jtag_tap.sv
+++ b/rtl/jtag_tap.sv
@@ -41,6 +41,8 @@
   logic [3:0] ir_shift;
   logic [88:0] dr_shift;
   logic done_sync;
+  logic done_held;
+  logic done_shown;
   logic [87:0] fail_held;
   logic tdo_bit;
 
@@ -103,12 +105,25 @@
     .q     (done_sync)
   );
 
-  // The flags are held here from the edge at which done is seen, because a core
-  // reset or a new run clears them while the synchroniser still shows done
+  // Done is taken beside the flags at every edge until the synchroniser shows it, and shown
+  // only if that copy is set too. A core reset clears done a core cycle before the flags, so
+  // one that falls between the synchroniser's two stages leaves the copy at 0. A new run or
+  // the end of bist mode clears the flags a core cycle ahead of done, but eleven core cycles
+  // after the TCK edge or trst_n fall that caused it, far from any edge that takes both.
   always_ff @(posedge tck or negedge trst_n) begin
     if (!trst_n) begin
-      fail_held <= '0;
+      done_held <= 1'b0;
     end else if (!done_sync) begin
+      done_held <= bist_done;
+    end
+  end
+
+  assign done_shown = done_sync && done_held;
+
+  always_ff @(posedge tck or negedge trst_n) begin
+    if (!trst_n) begin
+      fail_held <= '0;
+    end else if (!done_shown) begin
       fail_held <= bist_fail;
     end
   end
@@ -121,7 +136,7 @@
       case (instruction)
         IDCODE:     dr_shift[31:0] <= IDCODE_VALUE;
         MBIST_CTRL: dr_shift[1:0] <= {bist_start, bist_mode};
-        MBIST_STAT: dr_shift <= {done_sync ? fail_held : 88'd0, done_sync};
+        MBIST_STAT: dr_shift <= {done_shown ? fail_held : 88'd0, done_shown};
         default:    dr_shift[0] <= 1'b0;
       endcase
     end else if (state == SHIFT_DR) begin
