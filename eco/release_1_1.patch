--- rtl/lane_deskew.sv
+++ rtl/lane_deskew.sv
@@ -5,7 +5,9 @@
 // at its head. Once all four heads hold markers, one word of every lane is taken per cycle in
 // which all four lanes have one. A lane that gathers more than DESKEW_DEPTH words behind its marker
 // before the take, or two markers with the same lane number, raise the deskew error, and the
-// member aligns again at the next markers.
+// member aligns again at the next markers. After a reset or a lane's lock gain the member settles,
+// and the first overflow with every lane locked restarts it without the error, since the release
+// may have split that marker set.
 module lane_deskew #(
   parameter int DESKEW_DEPTH = 12
 ) (
@@ -86,11 +88,28 @@
 
   // A lane that is not locked yet holds no marker, so the others overflow without any skew. They
   // still start again, but report no error.
+  logic skew_overflow;
+
+  assign skew_overflow = (|overflow) && (&lane_locked);
+
+  // A reset released or a lock gained while the markers pass can split a marker set. The member
+  // settles from then until its first complete set, and the one overflow that the split causes
+  // restarts alignment without an error.
+  logic settling;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || (|lane_clear) || !(&lane_locked)) begin
+      settling <= 1'b1;
+    end else if (take || (skew_overflow && !restart)) begin
+      settling <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       error <= 1'b0;
     end else begin
-      error <= (((|overflow) && (&lane_locked)) || duplicate) && !restart;
+      error <= ((skew_overflow && !settling) || duplicate) && !restart;
     end
   end
 
