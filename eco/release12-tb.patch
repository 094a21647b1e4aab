--- a/tb/bonny_jta_tb.sv
+++ b/tb/bonny_jta_tb.sv
@@ -2963,7 +2963,9 @@
       end
     end else begin
       int seen;
-      seen = fall < planned ? 0 : int'($ceil((fall - planned) / 10.0));
+      seen = core_reset_seen_first(planned, fall);
+      if (seen < 0)
+        seen = 0;
       if (seen <= 3) begin
         if (first_abandoned || !first_error || first_data != 0 || first_edges != seen + 2)
           fail($sformatf("%s: abandoned %0b pslverr %0b after %0d cycles with 0x%08h, expected pslverr at P%0d", what,
@@ -3405,12 +3407,26 @@
 
   int apb_episodes;
 
+  // The pclk side sees a core reset from the second pclk edge after it
+  // asserts until the third pclk edge after it ends. Both are returned as
+  // the access edge index (P0 = 0) of an access whose setup phase ends at
+  // setup_edge.
+  function automatic int core_reset_seen_first(realtime setup_edge, realtime fall);
+    return int'($ceil((fall - setup_edge) / 10.0)) + 1;
+  endfunction
+
+  function automatic int core_reset_seen_last(realtime setup_edge, realtime rise);
+    return int'($ceil((rise - setup_edge) / 10.0)) + 2;
+  endfunction
+
   // One access to R_PHASE with a reset pulse placed offset_ns after its
   // setup edge (negative: before it). Outcome rules:
   //   response launched before the reset: pslverr 0, normal data
-  //   core reset between setup and response: pslverr 1, prdata 0, no effect
-  //   setup after the core reset ends: either pslverr 1 without effect, or
-  //   pslverr 0 with effect
+  //   rst_core_n alone: as the pclk side sees it (Bonny-JTA Interface
+  //   Specification, section 2.4), pslverr 1 at P2 when seen at P0, at
+  //   P3 to P5 when first seen at P1 to P3, else normal at P4
+  //   core and APB reset: the access is abandoned, or pslverr 1 without
+  //   effect while the core reset lasts, or either outcome after it
   //   presetn alone: the access is abandoned or normal, core registers kept
   task automatic apb_reset_episode(bit core, bit apb, bit write, int offset_ns); /*verilator no_inline_task*/
     localparam int INDEX = 5;
@@ -3475,6 +3491,36 @@
         fail($sformatf("%s: access abandoned without presetn", what));
       allowed_a = core ? reset_value : old_value;
       allowed_b = core ? reset_value : (write ? new_value : old_value);
+    end else if (core && !apb) begin
+      int    first_seen;
+      int    last_seen;
+      int    expected_edges;
+      bit    refused;
+      string expected_response;
+      first_seen = core_reset_seen_first(setup_edge, fall);
+      last_seen  = core_reset_seen_last(setup_edge, rise);
+      refused    = 1;
+      if (first_seen <= 0 && last_seen >= 0)
+        expected_edges = 2;
+      else if (first_seen >= 1 && first_seen <= 3)
+        expected_edges = first_seen + 2;
+      else begin
+        expected_edges = 4;
+        refused        = 0;
+      end
+      expected_response = "a normal response";
+      if (refused)
+        expected_response = "pslverr";
+      if (error != refused || edges != expected_edges || (error && rdata != 0))
+        fail({$sformatf("%s: pslverr %0b prdata 0x%08h at P%0d, expected %s at P%0d ", what, error, rdata, edges,
+                        expected_response, expected_edges),
+              $sformatf("(setup %0.1f, reset %0.1f to %0.1f ns, seen from P%0d to P%0d)", setup_edge, fall, rise,
+                        first_seen, last_seen)});
+      if (!error && !write && rdata != (last_seen < 0 ? reset_value : old_value))
+        fail($sformatf("%s: read returned 0x%08h, expected 0x%08h", what, rdata,
+                       last_seen < 0 ? reset_value : old_value));
+      allowed_a = !error && write && last_seen < 0 ? new_value : reset_value;
+      allowed_b = allowed_a;
     end else if (done_edge - 10.0 < fall) begin
       if (error)
         fail($sformatf("%s: access completed before the reset with pslverr", what));
@@ -3553,7 +3599,8 @@
     offsets = '{-15, -5, -1, 0, 1, 2, 3, 4, 6, 9, 10, 15, 19, 20, 25, 29, 30, 35, 39, 40, 45};
     foreach (offsets[i])
       alias_reset_episode(0, 0, offsets[i]);
-    offsets[0] = -10;
+    offsets.push_front(-15);
+    offsets[1] = -10;
     foreach (offsets[i])
       alias_reset_episode(1, 0, offsets[i]);
 
