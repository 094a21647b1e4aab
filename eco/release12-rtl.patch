diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv	2026-12-26 16:27:11.730128702 +0000
+++ b/rtl/apb_regs.sv	2026-12-26 17:04:49.600338064 +0000
@@ -37,6 +37,7 @@
   // Snapshot
   output logic        snap_req,
   output logic [3:0]  snap_peer,
+  input  logic        snap_done,
   input  logic [31:0] snap_phase,
   input  logic [31:0] snap_freq,
   input  logic [31:0] snap_timing,
@@ -139,10 +140,14 @@
       addr_listed = 1'b1;
   end
 
-  // Core reset as seen through its synchronizer, asserted asynchronously
+  // The core reset's synchronizer asserts asynchronously, so its output is
+  // registered once before it steers the handshake and the responses. Each
+  // edge then sees the reset in all of them or in none.
   logic core_in_reset;
 
-  assign core_in_reset = ~core_rst_in_apb_n;
+  always_ff @(posedge pclk) begin
+    core_in_reset <= ~core_rst_in_apb_n;
+  end
 
   // Transfer start
   logic out_of_reset;
@@ -174,7 +179,7 @@
   logic        ack_apb;
   logic [31:0] read_data_core;
 
-  assign handshake_apb_rst_n = apb_rst_n & core_rst_in_apb_n;
+  assign handshake_apb_rst_n = apb_rst_n & ~core_in_reset;
 
   sync_2ff u_sync_ack (
     .clk (pclk),
@@ -251,6 +256,8 @@
   logic        access_write;
   logic [31:0] access_data;
   logic        access_sign;
+  logic        peer_sel_write;
+  logic        snap_own;
   logic        access_done;
 
   assign handshake_core_rst_n = core_rst_n & apb_rst_in_core_n;
@@ -262,8 +269,10 @@
   );
 
   assign capture = (request_core != ack_toggle) && !execute;
-  assign access_sign = (access_addr[9:6] == 4'b0100);
-  assign access_done = execute && !(access_write && access_sign && !sign_wr_ready);
+  assign access_sign    = (access_addr[9:6] == 4'b0100);
+  assign peer_sel_write = execute && access_write && (access_addr == ADDR_PEER_SEL);
+  assign access_done    = execute && !(access_write && access_sign && !sign_wr_ready)
+                          && !(peer_sel_write && !(snap_own && snap_done));
 
   always_ff @(posedge clk) begin
     if (!handshake_core_rst_n) begin
@@ -327,12 +336,32 @@
     end
   end
 
-  // Snapshot request
+  // Snapshot request. A PEER_SEL write completes once the tracker has
+  // loaded the copy that it asked for. A request left by an access that
+  // presetn abandoned is let finish before a new one is sent.
+  logic snap_issue;
+  logic snap_outstanding;
+
+  assign snap_issue = peer_sel_write && !snap_own && !snap_outstanding;
+
   always_ff @(posedge clk) begin
-    if (!core_rst_n)
-      snap_req <= 1'b0;
-    else
-      snap_req <= register_write && (access_addr == ADDR_PEER_SEL);
+    if (!core_rst_n) begin
+      snap_req         <= 1'b0;
+      snap_outstanding <= 1'b0;
+    end else begin
+      snap_req <= snap_issue;
+      if (snap_issue)
+        snap_outstanding <= 1'b1;
+      else if (snap_done)
+        snap_outstanding <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!handshake_core_rst_n || access_done)
+      snap_own <= 1'b0;
+    else if (snap_issue)
+      snap_own <= 1'b1;
   end
 
   assign snap_peer = peer_sel;
@@ -461,11 +490,11 @@
     endcase
   end
 
-  // Held from the acknowledge until the next request
+  // Held from the acknowledge until the next request. The core reset
+  // leaves it alone, because the pclk side can still return it for a read
+  // whose acknowledge came before the reset was seen there.
   always_ff @(posedge clk) begin
-    if (!core_rst_n)
-      read_data_core <= '0;
-    else if (read_done)
+    if (read_done)
       read_data_core <= read_value;
   end
 
diff -ruN a/rtl/bonny_jta.sv b/rtl/bonny_jta.sv
--- a/rtl/bonny_jta.sv	2026-12-26 16:27:11.723731724 +0000
+++ b/rtl/bonny_jta.sv	2026-12-26 16:28:34.445098306 +0000
@@ -181,6 +181,7 @@
   logic [30:0] q_timing;
 
   logic        snap_req;
+  logic        snap_done;
   logic [3:0]  snap_peer;
   logic [31:0] snap_phase;
   logic [31:0] snap_freq;
@@ -378,6 +379,7 @@
     .q_timing        (q_timing),
     .tx_latency      (tx_latency),
     .snap_req        (snap_req),
+    .snap_done       (snap_done),
     .snap_peer       (snap_peer),
     .snap_phase      (snap_phase),
     .snap_freq       (snap_freq),
@@ -466,6 +468,7 @@
     .q_freq            (q_freq),
     .q_timing          (q_timing),
     .snap_req          (snap_req),
+    .snap_done         (snap_done),
     .snap_peer         (snap_peer),
     .snap_phase        (snap_phase),
     .snap_freq         (snap_freq),
diff -ruN a/rtl/peer_tracker.sv b/rtl/peer_tracker.sv
--- a/rtl/peer_tracker.sv	2026-12-26 16:27:11.724927696 +0000
+++ b/rtl/peer_tracker.sv	2026-12-26 16:28:26.175746988 +0000
@@ -53,6 +53,7 @@
 
   input  logic        snap_req,
   input  logic [3:0]  snap_peer,
+  output logic        snap_done,
   output logic [31:0] snap_phase,
   output logic [31:0] snap_freq,
   output logic [31:0] snap_timing,
@@ -90,8 +91,7 @@
   localparam logic [6:0] PC_WRITE_BACK = 7'd69;
   localparam logic [6:0] PC_INITIALISE = 7'd73;
   localparam logic [6:0] PC_PREDICT    = 7'd75;
-  localparam logic [6:0] PC_SNAPSHOT   = 7'd87;
-  localparam logic [6:0] PC_LAST       = 7'd88;
+  localparam logic [6:0] PC_LAST       = 7'd86;
 
   localparam int BIAS_CYCLES  = 200;
   localparam int START_MARGIN = 144;
@@ -146,7 +146,7 @@
 
   typedef enum logic [3:0] {
     OP_MAC, OP_TIME, OP_DIVIDE, OP_READ, OP_WRITE, OP_INITIALISE, OP_BRANCH_NEW, OP_JUMP,
-    OP_DECOUPLE, OP_FINISH_UPDATE, OP_FINISH_PREDICT, OP_FINISH_SNAPSHOT
+    OP_DECOUPLE, OP_FINISH_UPDATE, OP_FINISH_PREDICT
   } op_t;
 
   typedef struct packed {
@@ -472,10 +472,6 @@
       7'd85:  return time_op(REG_MARGIN, P_LIMIT, Q_TIME_BASE, 1'b1, 1'b1);
       7'd86:  return control(OP_FINISH_PREDICT, 0, 1'b1);
 
-      // snapshot
-      7'd87:  return read(1'b1);
-      7'd88:  return control(OP_FINISH_SNAPSHOT, 0, 1'b1);
-
       default: return control(OP_JUMP, PC_LAST, 1'b0);
     endcase
   endfunction
@@ -496,13 +492,15 @@
   logic [31:0] start_time_q;
   logic [47:0] now_q;
 
-  logic        snap_pending;
   logic [3:0]  snap_target;
+  logic [5:0]  snap_base;
+  logic        snap_fetch_active;
+  logic        snap_read;
+  logic        write_back_open;
 
   logic        running;
   logic        update_active;
   logic        predict_active;
-  logic        snapshot_active;
   logic [6:0]  pc;
   logic [3:0]  active_peer;
   logic [5:0]  base_address;
@@ -532,15 +530,16 @@
   end
 
   always_ff @(posedge clk) begin
-    if (snap_req)
+    if (snap_req) begin
       snap_target <= snap_peer;
+      snap_base   <= {1'b0, snap_peer, 1'b0} + {2'b00, snap_peer};
+    end
   end
 
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
       meas_pending <= 1'b0;
       pred_pending <= 1'b0;
-      snap_pending <= 1'b0;
     end else begin
       if (meas_valid && meas_ready)
         meas_pending <= 1'b1;
@@ -551,11 +550,6 @@
         pred_pending <= 1'b1;
       else if (issue && uop.op == OP_FINISH_PREDICT)
         pred_pending <= 1'b0;
-
-      if (snap_req)
-        snap_pending <= 1'b1;
-      else if (!running && !pred_pending && !meas_pending)
-        snap_pending <= 1'b0;
     end
   end
 
@@ -591,6 +585,10 @@
         if (fetch_active)
           stall = 1'b1;
       end
+      OP_WRITE: begin
+        if (snap_fetch_active && !write_back_open)
+          stall = 1'b1;
+      end
       default: begin
       end
     endcase
@@ -601,11 +599,10 @@
 
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
-      running         <= 1'b0;
-      update_active   <= 1'b0;
-      predict_active  <= 1'b0;
-      snapshot_active <= 1'b0;
-      pc              <= PC_UPDATE;
+      running        <= 1'b0;
+      update_active  <= 1'b0;
+      predict_active <= 1'b0;
+      pc             <= PC_UPDATE;
     end else if (!running) begin
       if (pred_pending) begin
         running        <= 1'b1;
@@ -615,10 +612,6 @@
         running       <= 1'b1;
         update_active <= 1'b1;
         pc            <= PC_UPDATE;
-      end else if (snap_pending) begin
-        running         <= 1'b1;
-        snapshot_active <= 1'b1;
-        pc              <= PC_SNAPSHOT;
       end
     end else if (issue) begin
       case (uop.op)
@@ -631,11 +624,10 @@
         OP_JUMP: begin
           pc <= uop.target;
         end
-        OP_FINISH_UPDATE, OP_FINISH_PREDICT, OP_FINISH_SNAPSHOT: begin
-          running         <= 1'b0;
-          update_active   <= 1'b0;
-          predict_active  <= 1'b0;
-          snapshot_active <= 1'b0;
+        OP_FINISH_UPDATE, OP_FINISH_PREDICT: begin
+          running        <= 1'b0;
+          update_active  <= 1'b0;
+          predict_active <= 1'b0;
         end
         default: begin
           pc <= pc + 7'd1;
@@ -650,10 +642,8 @@
   always_comb begin
     if (pred_pending)
       next_peer = leader;
-    else if (meas_pending)
-      next_peer = meas_peer_q;
     else
-      next_peer = snap_target;
+      next_peer = meas_peer_q;
   end
 
   always_ff @(posedge clk) begin
@@ -929,10 +919,14 @@
     end
   end
 
-  assign state_rd_en   = front_state || tracker_read;
-  assign state_rd_addr = front_state ? {2'b11, sign_rd_word[3:0]} : tracker_address;
-  assign cov_rd_en     = front_covariance || (tracker_read && fetch_covariance);
-  assign cov_rd_addr   = front_covariance ? {2'b11, sign_rd_word[3:0]} : tracker_address;
+  logic [5:0] snap_address;
+  logic [5:0] read_address;
+
+  assign read_address  = snap_read ? snap_address : tracker_address;
+  assign state_rd_en   = front_state || tracker_read || snap_read;
+  assign state_rd_addr = front_state ? {2'b11, sign_rd_word[3:0]} : read_address;
+  assign cov_rd_en     = front_covariance || (tracker_read && fetch_covariance) || snap_read;
+  assign cov_rd_addr   = front_covariance ? {2'b11, sign_rd_word[3:0]} : read_address;
 
   logic       fetch1_valid;
   logic [1:0] fetch1_word;
@@ -1206,6 +1200,66 @@
   end
 
   // ------------------------------------------------------------------
+  // Snapshot
+  // ------------------------------------------------------------------
+
+  // The copy is read beside the running operation, in cycles that leave
+  // both read ports free. It never overlaps a write-back: it waits while
+  // one is open, and a write-back waits for a copy already started, so the
+  // copy shows the peer wholly before or wholly after an update.
+  logic [1:0] snap_word;
+  logic       snap1_valid;
+  logic       snap2_valid;
+  logic [1:0] snap1_word;
+  logic [1:0] snap2_word;
+
+  assign snap_read    = snap_fetch_active && !write_back_open && !front_state && !front_covariance
+                        && !tracker_read;
+  assign snap_address = snap_base + {4'd0, snap_word};
+
+  always_ff @(posedge clk) begin
+    if (!core_rst_n)
+      write_back_open <= 1'b0;
+    else if (tracker_write)
+      write_back_open <= 1'b1;
+    else if (issue && uop.op == OP_FINISH_UPDATE)
+      write_back_open <= 1'b0;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!core_rst_n)
+      snap_fetch_active <= 1'b0;
+    else if (snap_req)
+      snap_fetch_active <= 1'b1;
+    else if (snap_read && snap_word == 2'd2)
+      snap_fetch_active <= 1'b0;
+  end
+
+  always_ff @(posedge clk) begin
+    if (snap_req)
+      snap_word <= 2'd0;
+    else if (snap_read)
+      snap_word <= snap_word + 2'd1;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      snap1_valid <= 1'b0;
+      snap2_valid <= 1'b0;
+      snap_done   <= 1'b0;
+    end else begin
+      snap1_valid <= snap_read;
+      snap2_valid <= snap1_valid;
+      snap_done   <= snap2_valid && snap2_word == 2'd2;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    snap1_word <= snap_word;
+    snap2_word <= snap1_word;
+  end
+
+  // ------------------------------------------------------------------
   // Macros
   // ------------------------------------------------------------------
 
@@ -1285,19 +1339,28 @@
       snap_ptt      <= '0;
       snap_ppt      <= '0;
       snap_pft      <= '0;
-    end else if (issue && uop.op == OP_FINISH_SNAPSHOT) begin
-      snap_phase    <= phase;
-      snap_freq     <= freq;
-      snap_timing   <= timing;
-      snap_stamp    <= stamp;
-      snap_valid    <= peer_valid[active_peer];
-      snap_peer_out <= active_peer;
-      snap_ppp      <= ppp;
-      snap_ppf      <= ppf;
-      snap_pff      <= pff;
-      snap_ptt      <= ptt;
-      snap_ppt      <= ppt;
-      snap_pft      <= pft;
+    end else if (snap2_valid) begin
+      case (snap2_word)
+        2'd0: begin
+          snap_phase    <= state_rd_data[31:0];
+          snap_freq     <= state_rd_data[63:32];
+          snap_ppp      <= cov_rd_data[31:0];
+          snap_ppf      <= cov_rd_data[63:32];
+          snap_valid    <= peer_valid[snap_target];
+          snap_peer_out <= snap_target;
+        end
+        2'd1: begin
+          snap_timing      <= state_rd_data[31:0];
+          snap_stamp[31:0] <= state_rd_data[63:32];
+          snap_pff         <= cov_rd_data[31:0];
+          snap_ppt         <= cov_rd_data[63:32];
+        end
+        default: begin
+          snap_stamp[47:32] <= state_rd_data[15:0];
+          snap_ptt          <= cov_rd_data[31:0];
+          snap_pft          <= cov_rd_data[63:32];
+        end
+      endcase
     end
   end
 
@@ -1309,8 +1372,7 @@
     !(tracker_read && front_state) && !(tracker_read && fetch_covariance && front_covariance));
 
   a_one_operation : assert property (@(posedge clk) disable iff (!core_rst_n)
-    !(update_active && predict_active) && !(update_active && snapshot_active)
-    && !(predict_active && snapshot_active));
+    !(update_active && predict_active));
 
   a_done_apart : assert property (@(posedge clk) disable iff (!core_rst_n)
     !(pred_done && update_done));
@@ -1324,6 +1386,9 @@
   a_result_was_pending : assert property (@(posedge clk) disable iff (!core_rst_n)
     !mac_valid || mac_tag == REG_NONE || pending[mac_tag]);
 
+  a_snapshot_alone : assert property (@(posedge clk) disable iff (!core_rst_n)
+    !(snap_req && snap_fetch_active));
+
   a_program_bounds : assert property (@(posedge clk) disable iff (!core_rst_n)
     pc <= PC_LAST);
 
diff -ruN a/rtl/tone_ingest.sv b/rtl/tone_ingest.sv
--- a/rtl/tone_ingest.sv	2026-12-26 16:27:11.725586683 +0000
+++ b/rtl/tone_ingest.sv	2026-12-26 16:28:34.445460062 +0000
@@ -301,9 +301,22 @@
   // Tone ready
   // ----------------------------------------------------------------------
 
-  logic block;
+  // Only a word that the next tone can need holds the port: word 0, for a
+  // new sounding, and the word of the next tone in order. The word after
+  // it is fetched again long before its first tone.
+  logic [4:0] group_take;
+  logic [2:0] entry_needed;
+  logic       block;
 
-  assign block = |(entry_pending & entry_wanted);
+  assign group_take = keep ? index_after[10:6] : group_next;
+
+  always_comb begin
+    entry_needed[0] = 1'b1;
+    for (int e = 1; e < 3; e++)
+      entry_needed[e] = (group_take != 5'd0) && (entry_group[e] == group_take);
+  end
+
+  assign block = |(entry_pending & entry_needed);
 
   always_ff @(posedge clk) begin
     if (!core_rst_n)
