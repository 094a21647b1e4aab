--- a/rtl/apb_regs.sv	2026-12-25 04:40:05.651109691 +0000
+++ b/rtl/apb_regs.sv	2026-12-25 04:40:05.940485789 +0000
@@ -106,6 +106,8 @@
   localparam logic [9:0] ADDR_PRED_PHASE    = 10'h01D;
   localparam logic [9:0] ADDR_PRED_DELAY    = 10'h01E;
   localparam logic [9:0] ADDR_PRED_TIME     = 10'h01F;
+  localparam logic [9:0] ADDR_ERRORS_RC     = 10'h020;
+  localparam logic [9:0] ADDR_TX_ERRORS_RC  = 10'h021;
 
   // ----------------------------------------------------------------------
   // APB side
@@ -131,6 +133,8 @@
       addr_listed = 1'b1;
     if (word_addr >= ADDR_PRED_STEP && word_addr <= ADDR_PRED_TIME)
       addr_listed = 1'b1;
+    if (word_addr == ADDR_ERRORS_RC || word_addr == ADDR_TX_ERRORS_RC)
+      addr_listed = 1'b1;
     if (word_addr[9:6] == 4'b0100)
       addr_listed = 1'b1;
   end
@@ -348,6 +352,16 @@
   logic [15:0] late_count;
   logic [15:0] underrun_count;
 
+  // Read-and-clear, in the cycle that read_data_core takes the value. An
+  // event in that cycle is counted after the clear.
+  logic read_done;
+  logic clear_errors;
+  logic clear_tx_errors;
+
+  assign read_done       = access_done && !access_write;
+  assign clear_errors    = read_done && (access_addr == ADDR_ERRORS_RC);
+  assign clear_tx_errors = read_done && (access_addr == ADDR_TX_ERRORS_RC);
+
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
       update_count   <= '0;
@@ -358,14 +372,26 @@
     end else begin
       if (update_done)
         update_count <= update_count + 16'd1;
-      if (seq_error && sequence_count != 16'hFFFF)
-        sequence_count <= sequence_count + 16'd1;
-      if (refused && refused_count != 16'hFFFF)
-        refused_count <= refused_count + 16'd1;
-      if (late_frame && late_count != 16'hFFFF)
-        late_count <= late_count + 16'd1;
-      if (underrun_frame && underrun_count != 16'hFFFF)
-        underrun_count <= underrun_count + 16'd1;
+
+      if (clear_errors) begin
+        sequence_count <= {15'd0, seq_error};
+        refused_count  <= {15'd0, refused};
+      end else begin
+        if (seq_error && sequence_count != 16'hFFFF)
+          sequence_count <= sequence_count + 16'd1;
+        if (refused && refused_count != 16'hFFFF)
+          refused_count <= refused_count + 16'd1;
+      end
+
+      if (clear_tx_errors) begin
+        late_count     <= {15'd0, late_frame};
+        underrun_count <= {15'd0, underrun_frame};
+      end else begin
+        if (late_frame && late_count != 16'hFFFF)
+          late_count <= late_count + 16'd1;
+        if (underrun_frame && underrun_count != 16'hFFFF)
+          underrun_count <= underrun_count + 16'd1;
+      end
     end
   end
 
@@ -401,6 +427,7 @@
     case (access_addr)
       ADDR_STATUS:        read_value = {15'd0, busy, update_count};
       ADDR_ERRORS:        read_value = {refused_count, sequence_count};
+      ADDR_ERRORS_RC:     read_value = {refused_count, sequence_count};
       ADDR_LEADER:        read_value = {28'd0, leader};
       ADDR_PEER_SEL:      read_value = {28'd0, peer_sel};
       ADDR_RX_LATENCY:    read_value = {16'd0, rx_latency};
@@ -414,6 +441,7 @@
       ADDR_Q_TIMING:      read_value = {1'b0, q_timing};
       ADDR_LAST_LATENCY:  read_value = {16'd0, last_latency};
       ADDR_TX_ERRORS:     read_value = {underrun_count, late_count};
+      ADDR_TX_ERRORS_RC:  read_value = {underrun_count, late_count};
       ADDR_SNAP_PHASE:    read_value = snap_phase;
       ADDR_SNAP_FREQ:     read_value = snap_freq;
       ADDR_SNAP_TIMING:   read_value = snap_timing;
@@ -437,7 +465,7 @@
   always_ff @(posedge clk) begin
     if (!core_rst_n)
       read_data_core <= '0;
-    else if (access_done && !access_write)
+    else if (read_done)
       read_data_core <= read_value;
   end
 
