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
 
@@ -4860,6 +4907,342 @@
     final_case_checks(1, 4095);
   endtask
 
+  // ----------------------------------------------------------------------
+  // Snapshot registers after a PEER_SEL write during an update
+  // ----------------------------------------------------------------------
+
+  localparam logic [3:0] SNAPSHOT_FIRST   = 4'd3;
+  localparam logic [3:0] SNAPSHOT_CHOSEN  = 4'd9;
+  localparam logic [3:0] SNAPSHOT_UPDATED = 4'd12;
+
+  int peer_select_worst;
+
+  // A PEER_SEL write whose setup phase ends at the planned pclk edge, or
+  // at once when planned is negative. It completes within the bound of a
+  // core access, four to eight pclk cycles after its access phase begins.
+  task automatic select_peer(input logic [3:0] peer, input realtime planned); /*verilator no_inline_task*/
+    logic [31:0] rdata;
+    bit          error;
+    bit          abandoned;
+    realtime     setup_edge;
+    realtime     done_edge;
+    int          edges;
+
+    if (planned >= 0.0) begin
+      if ($realtime != pclk_tick_time)
+        @(pclk_tick);
+      while (pclk_tick_time + 9.9 < planned - 0.5)
+        @(pclk_tick);
+    end
+    apb_access(1, REG_PEER_SEL, {28'b0, peer}, APB_IMMEDIATE, rdata, error, abandoned, setup_edge, done_edge,
+               edges);
+    if (planned >= 0.0 && (setup_edge < planned - 0.01 || setup_edge > planned + 0.01))
+      fail($sformatf("PEER_SEL write planned for %0.3f ns began at %0.3f ns", planned, setup_edge));
+    if (abandoned || error || edges < 4 || edges > 8)
+      fail($sformatf("PEER_SEL write of peer %0d: pslverr %0b abandoned %0b, completed at P%0d, expected P4 to P8",
+                     peer, error, abandoned, edges));
+    if (edges > peer_select_worst)
+      peer_select_worst = edges;
+  endtask
+
+  // SNAP_STAMP_HI first, then the others in address order
+  task automatic read_snapshot_words(output logic [31:0] words [0:10]); /*verilator no_inline_task*/
+    apb_read(REG_SNAP_STAMP_HI, words[4]);
+    for (int i = 0; i < 11; i++) begin
+      if (i != 4)
+        apb_read(REG_SNAP_PHASE + 12'(4 * i), words[i]);
+    end
+  endtask
+
+  function automatic bit same_words(logic [31:0] left [0:10], logic [31:0] right [0:10]);
+    for (int i = 0; i < 11; i++) begin
+      if (left[i] !== right[i])
+        return 0;
+    end
+    return 1;
+  endfunction
+
+  function automatic string words_text(logic [31:0] words [0:10]);
+    string text;
+    text = "";
+    for (int i = 0; i < 11; i++)
+      text = {text, $sformatf(" %08h", words[i])};
+    return text;
+  endfunction
+
+  function automatic void check_snapshot_words(string what, logic [31:0] words [0:10], logic [3:0] peer);
+    for (int i = 0; i < 11; i++) begin
+      logic [31:0] want;
+      want = snapshot_word(peer_table[peer], peer, i);
+      if (words[i] !== want)
+        fail($sformatf("%s: %s expected 0x%08h (peer %0d) got 0x%08h", what, snapshot_name(i), want, peer,
+                       words[i]));
+    end
+  endfunction
+
+  task automatic wait_update_count(string what); /*verilator no_inline_task*/
+    logic [31:0] status;
+    realtime     start;
+    start = $realtime;
+    forever begin
+      apb_read(REG_STATUS, status);
+      if (status[15:0] == 16'(updates_expected))
+        break;
+      if ($realtime - start > 3000.0 * core_period) begin
+        fail($sformatf("%s: STATUS.UPDATES is %0d, expected %0d", what, status[15:0], updates_expected));
+        break;
+      end
+    end
+  endtask
+
+  // PEER_SEL is set to the first peer, then a sounding of the updated peer
+  // is played, and PEER_SEL is written delay cycles after its symbol 1
+  // tone 2047 while the update runs. The snapshot read at once must show
+  // the chosen peer, or with same set the updated peer wholly before or
+  // wholly after its update, and must hold until the next PEER_SEL write.
+  task automatic snapshot_during_update(int delay, bit same); /*verilator no_inline_task*/
+    logic [31:0] words_before [0:10];
+    logic [31:0] words_first [0:10];
+    logic [31:0] words_held [0:10];
+    logic [31:0] words_after [0:10];
+    logic [31:0] latency;
+    logic [3:0]  chosen;
+    realtime     tone_edge;
+    realtime     planned;
+    longint      final_cycle;
+    bit          completed;
+    string       what;
+
+    chosen = same ? SNAPSHOT_UPDATED : SNAPSHOT_CHOSEN;
+
+    // States before the update
+    select_peer(SNAPSHOT_UPDATED, -1.0);
+    read_snapshot_words(words_before);
+    select_peer(SNAPSHOT_FIRST, -1.0);
+    read_snapshot_words(words_first);
+    check_snapshot_words("first peer before the update", words_first, SNAPSHOT_FIRST);
+
+    // Update and PEER_SEL write
+    drive_sounding(int'(event_word(init_events[2], 1)), SNAPSHOT_UPDATED, 0, 4096, -1, -1, 0, 0, -1, completed,
+                   final_cycle);
+    if (!completed) begin
+      fail("sounding of the updated peer did not complete");
+      return;
+    end
+    updates_expected++;
+    tone_edge = cycle_start(final_cycle) + core_period;
+    planned   = pclk_edge_time + 10.0 * $ceil((tone_edge + real'(delay) * core_period - pclk_edge_time) / 10.0);
+    what      = $sformatf("PEER_SEL = %0d written %0.0f cycles after tone 2047 of peer %0d", chosen,
+                          (planned - tone_edge) / core_period, SNAPSHOT_UPDATED);
+    select_peer(chosen, planned);
+    read_snapshot_words(words_first);
+    if (!same)
+      check_snapshot_words(what, words_first, chosen);
+
+    // Held through the rest of the update
+    wait_update_count(what);
+    read_snapshot_words(words_held);
+    apb_read(REG_LAST_LATENCY, latency);
+    if (!same_words(words_first, words_held))
+      fail($sformatf("%s: snapshot changed without a PEER_SEL write, from%s to%s", what, words_text(words_first),
+                     words_text(words_held)));
+
+    if (same) begin
+      select_peer(SNAPSHOT_UPDATED, -1.0);
+      read_snapshot_words(words_after);
+      if (same_words(words_before, words_after))
+        fail($sformatf("%s: the update left the peer's snapshot unchanged", what));
+      if (!same_words(words_first, words_before) && !same_words(words_first, words_after))
+        fail($sformatf("%s: snapshot%s is neither the state before the update%s nor after it%s", what,
+                       words_text(words_first), words_text(words_before), words_text(words_after)));
+      else if (same_words(words_first, words_before))
+        note($sformatf("%s: snapshot from before the update", what));
+      else
+        note($sformatf("%s: snapshot from after the update", what));
+    end
+    note($sformatf("%s, update took %0d cycles", what, latency[15:0]));
+  endtask
+
+  task automatic test_snapshot(); /*verilator no_inline_task*/
+    bit completed;
+
+    start_case("workload", 1);
+    find_init_soundings();
+    if (init_events.size() < 3) begin
+      fail("the workload case has fewer than three initialising soundings");
+      return;
+    end
+    peer_select_worst = 0;
+    replay_sounding(0, SNAPSHOT_FIRST, 0, 4096, completed);
+    replay_sounding(1, SNAPSHOT_CHOSEN, 0, 4096, completed);
+    replay_sounding(2, SNAPSHOT_UPDATED, 0, 4096, completed);
+    for (int delay = 100; delay <= 450; delay += 50)
+      snapshot_during_update(delay, 0);
+    for (int delay = 125; delay <= 450; delay += 65)
+      snapshot_during_update(delay, 1);
+    note($sformatf("PEER_SEL writes completed at P%0d at the latest", peer_select_worst));
+  endtask
+
+  // ----------------------------------------------------------------------
+  // SIGN writes that meet the prefetch of their word
+  // ----------------------------------------------------------------------
+
+  // Stall cycles of the tone port while stall_count_on is set: edges at
+  // which an offered tone is not taken and none was taken at the edge
+  // before. The edge that takes tone stall_mark_index is kept.
+  bit          stall_count_on;
+  bit          stall_taken_before;
+  int          stall_cycles;
+  logic [11:0] stall_mark_index;
+  realtime     stall_mark_edge;
+
+  initial begin
+    stall_count_on     = 0;
+    stall_taken_before = 0;
+    stall_cycles       = 0;
+    forever begin
+      @(core_mon);
+      #0.01;
+      if (stall_count_on) begin
+        if (tone_valid && !tone_taken && !stall_taken_before)
+          stall_cycles++;
+        if (tone_taken && tone_index == stall_mark_index)
+          stall_mark_edge = core_edge_time;
+      end
+      stall_taken_before = tone_taken;
+    end
+  end
+
+  localparam int SIGN_BOUNDARY  = 640;
+  localparam int SIGN_LEAD_HIGH = 16;
+  localparam int SIGN_STALL_MAX = 3;
+
+  int sign_stall_worst;
+  int sign_restore_worst;
+
+  // A sounding offered in every cycle, and a write to the first sign word
+  // of the group after the next one (SIGN22, tones 704 to 735) whose P0
+  // lies lead cycles before tone 640 is taken, so that the write meets
+  // the prefetch of that word. A new value is written back at once, while
+  // the group is still ahead, so that the estimate stays that of the case.
+  task automatic sign_fetch_episode(int lead, bit new_value); /*verilator no_inline_task*/
+    logic [11:0] address;
+    logic [31:0] original;
+    logic [3:0]  peer;
+    realtime     planned;
+    realtime     boundary_edge;
+    longint      first_cycle;
+    int          event_index;
+    string       what;
+
+    address     = REG_SIGN + 12'(4 * 2 * (SIGN_BOUNDARY / 64 + 1));
+    original    = case_register(address, 0);
+    event_index = init_events[0];
+    peer        = free_peer(leader_peer());
+    what        = $sformatf("same value to 0x%03h with P0 %0d cycles before tone %0d is taken", address, lead,
+                            SIGN_BOUNDARY);
+    if (new_value)
+      what = $sformatf("new value to 0x%03h with P0 %0d cycles before tone %0d is taken", address, lead,
+                       SIGN_BOUNDARY);
+
+    // Tone k is taken in cycle first_cycle + 2k
+    @(pclk_tick);
+    planned       = pclk_edge_time + 2000.0;
+    boundary_edge = core_edge_time + core_period * ($ceil((planned - core_edge_time) / core_period) + real'(lead - 1));
+    first_cycle   = cycle_now + longint'($rtoi((boundary_edge - core_period - cycle_time) / core_period + 0.5))
+                    - 2 * SIGN_BOUNDARY;
+    stall_mark_index = 12'(SIGN_BOUNDARY);
+    stall_mark_edge  = -1.0;
+
+    fork
+      begin
+        bit     completed;
+        longint final_cycle;
+        drive_sounding(int'(event_word(event_index, 1)), peer, 0, 4096, first_cycle, -1, 0, 0, -1, completed,
+                       final_cycle);
+        if (completed)
+          check_update($sformatf("sounding with a %s", what), peer, replay_state(event_index, final_cycle),
+                       final_cycle, 0);
+        else
+          fail($sformatf("sounding with a %s did not complete", what));
+      end
+      begin
+        logic [31:0] rdata;
+        bit          error;
+        bit          abandoned;
+        realtime     setup_edge;
+        realtime     done_edge;
+        int          edges;
+        int          stalls;
+
+        while (pclk_tick_time + 9.9 < planned - 0.5)
+          @(pclk_tick);
+        stall_cycles   = 0;
+        stall_count_on = 1;
+        apb_access(1, address, new_value ? ~original : original, APB_IMMEDIATE, rdata, error, abandoned,
+                   setup_edge, done_edge, edges);
+        if (error || abandoned || setup_edge < planned - 0.01 || setup_edge > planned + 0.01)
+          fail($sformatf("%s: pslverr %0b abandoned %0b, setup phase ended at %0.3f ns", what, error, abandoned,
+                         setup_edge));
+        repeat (2)
+          @(pclk_tick);
+        stalls = stall_cycles;
+        if (stall_mark_edge < boundary_edge - 0.01 || stall_mark_edge > boundary_edge + 0.01)
+          fail($sformatf("%s: tone %0d taken at %0.3f ns, planned for %0.3f ns", what, SIGN_BOUNDARY,
+                         stall_mark_edge, boundary_edge));
+        if (stalls > SIGN_STALL_MAX)
+          fail($sformatf("%s: the tone port stalled for %0d cycles", what, stalls));
+        if (stalls > sign_stall_worst)
+          sign_stall_worst = stalls;
+
+        // The group written is still the one after the next tone's
+        if (new_value) begin
+          stall_cycles = 0;
+          apb_access(1, address, original, APB_IMMEDIATE, rdata, error, abandoned, setup_edge, done_edge, edges);
+          if (error || abandoned)
+            fail($sformatf("%s: write-back pslverr %0b abandoned %0b", what, error, abandoned));
+          repeat (2)
+            @(pclk_tick);
+          if (stall_cycles > 0)
+            fail($sformatf("%s: the write-back of 0x%03h, two groups ahead, stalled the tone port for %0d cycles",
+                           what, address, stall_cycles));
+          if (stall_cycles > sign_restore_worst)
+            sign_restore_worst = stall_cycles;
+          stalls += stall_cycles;
+        end
+        stall_count_on = 0;
+        note($sformatf("%s: %0d stall cycles", what, stalls));
+      end
+    join
+  endtask
+
+  task automatic test_sign_stall(); /*verilator no_inline_task*/
+    int soundings;
+
+    start_case("workload", 1);
+    find_init_soundings();
+    sign_stall_worst   = 0;
+    sign_restore_worst = 0;
+    soundings          = 0;
+    for (int lead = SIGN_LEAD_HIGH; lead >= 1; lead--) begin
+      for (int value = 0; value < 2; value++) begin
+
+        // Every sounding initialises a peer, so the peers are cleared
+        // by a core reset when they run out
+        if (free_peer(leader_peer()) == leader_peer() || peer_table[free_peer(leader_peer())].valid) begin
+          pulse_resets(1, 0, 0, 40.0, 0.0, 0.0);
+          repeat (300)
+            @(core_tick);
+          write_case_registers(1);
+        end
+        sign_fetch_episode(lead, value == 1);
+        soundings++;
+      end
+    end
+    note($sformatf("%0d soundings, at most %0d stall cycles for a write that meets its prefetch, %0d for a write-back",
+                   soundings, sign_stall_worst, sign_restore_worst));
+  endtask
+
   // Runs that hold more than one part reseed before each, so that every
   // part draws as it would alone
   task automatic run_test(string name); /*verilator no_inline_task*/
@@ -4868,8 +5251,10 @@
       "paths":        watchdog_us = 300.0;
       "wrong_sign":   watchdog_us = 60.0;
       "delays":       watchdog_us = 1500.0;
-      "starts":       watchdog_us = 450.0;
-      "registers":    watchdog_us = 200.0;
+      "starts":       watchdog_us = 1500.0;
+      "registers":    watchdog_us = 700.0;
+      "snapshot":     watchdog_us = 500.0;
+      "sign_stall":   watchdog_us = 1000.0;
       "apb_reset":    watchdog_us = 1200.0;
       "resets":       watchdog_us = 1200.0;
       "reset_min":    watchdog_us = 900.0;
@@ -4885,8 +5270,18 @@
       "paths":        test_paths();
       "wrong_sign":   test_case("wrong_sign");
       "delays":       test_delays();
-      "starts":       test_starts();
-      "registers":    test_registers();
+      "starts": begin
+        test_starts();
+        random_seed(run_seed);
+        test_sign_stall();
+      end
+      "registers": begin
+        test_registers();
+        random_seed(run_seed);
+        test_snapshot();
+      end
+      "snapshot":     test_snapshot();
+      "sign_stall":   test_sign_stall();
       "apb_reset":    test_apb_reset();
       "resets": begin
         test_resets();
--- a/tb/reset_race_tb.v
+++ b/tb/reset_race_tb.v
@@ -0,0 +1,375 @@
+// ----------------------------------------------------------------------
+// reset_race_tb.v
+// Core reset swept across APB edges, gate level
+// ----------------------------------------------------------------------
+
+`timescale 1ns/1ps
+
+module reset_race_tb;
+
+    // ==================================================================
+    // Sweep
+    // ==================================================================
+
+    // rst_core_n falls at P1 to P4 of a LEADER read plus an offset
+    localparam integer FIRST_EDGE    = 1;
+    localparam integer LAST_EDGE     = 4;
+    localparam integer OFFSET_LOW    = -200;
+    localparam integer OFFSET_HIGH   = 60;
+    localparam integer OFFSET_STEP   = 2;
+    localparam integer PASSES        = 6;
+    localparam integer DONE_BOUND    = 8;
+    localparam integer HANG_BOUND    = 32;
+    localparam [11:0]  REG_LEADER    = 12'h00C;
+    localparam [31:0]  LEADER_VALUE  = 32'h0000_000A;
+
+    reg          clk_core = 1'b0;
+    reg          clk_tx = 1'b0;
+    reg          pclk = 1'b0;
+    reg          rst_core_n = 1'b0;
+    reg          rst_tx_n = 1'b0;
+    reg          presetn = 1'b0;
+    reg          psel = 1'b0;
+    reg          penable = 1'b0;
+    reg          pwrite = 1'b0;
+    reg  [11:0]  paddr = 12'h0;
+    reg  [31:0]  pwdata = 32'h0;
+
+    wire [15:0]  scan_out;
+    wire         tone_ready;
+    wire         tx_ready;
+    wire         tx_start_ready;
+    wire [31:0]  tx_time;
+    wire         dac_valid;
+    wire [191:0] dac_data;
+    wire [31:0]  prdata;
+    wire         pready;
+    wire         pslverr;
+
+    integer      pass = 0;
+    integer      delay_seed = 1;
+    event        redraw;
+    integer      accesses = 0;
+    integer      hangs = 0;
+    integer      wrong = 0;
+    integer      late = 0;
+    integer      refused = 0;
+    integer      normal = 0;
+
+    // Gate and flop delays, drawn again for every pass of the sweep
+    function integer draw_delay(input integer low, input integer high);
+        begin
+            draw_delay = low + {$random(delay_seed)} % (high - low + 1);
+        end
+    endfunction
+
+    // ==================================================================
+    // Clocks
+    // ==================================================================
+
+    // Rising edges: clk_core at whole ns, pclk at 3.3 ns + 10 k
+    initial begin
+        #1.0;
+        forever begin
+            clk_core = 1'b1;
+            #0.5;
+            clk_core = 1'b0;
+            #0.5;
+        end
+    end
+
+    initial begin
+        #3.3;
+        forever begin
+            pclk = 1'b1;
+            #5.0;
+            pclk = 1'b0;
+            #5.0;
+        end
+    end
+
+    always #1.5625 clk_tx = ~clk_tx;
+
+    bonny_jta dut (
+        .clk_core       (clk_core),
+        .rst_core_n     (rst_core_n),
+        .clk_tx         (clk_tx),
+        .rst_tx_n       (rst_tx_n),
+        .pclk           (pclk),
+        .presetn        (presetn),
+        .scan_clk       (1'b0),
+        .scan_mode      (1'b0),
+        .scan_en        (1'b0),
+        .scan_in        (16'h0),
+        .scan_out       (scan_out),
+        .tone_valid     (1'b0),
+        .tone_ready     (tone_ready),
+        .tone_data      (128'h0),
+        .tone_index     (12'h0),
+        .tone_peer      (4'h0),
+        .tx_valid       (1'b0),
+        .tx_ready       (tx_ready),
+        .tx_last        (1'b0),
+        .tx_data        (96'h0),
+        .tx_start_valid (1'b0),
+        .tx_start_ready (tx_start_ready),
+        .tx_start_time  (32'h0),
+        .tx_time        (tx_time),
+        .dac_valid      (dac_valid),
+        .dac_data       (dac_data),
+        .psel           (psel),
+        .penable        (penable),
+        .pwrite         (pwrite),
+        .paddr          (paddr),
+        .pwdata         (pwdata),
+        .prdata         (prdata),
+        .pready         (pready),
+        .pslverr        (pslverr)
+    );
+
+    // ==================================================================
+    // APB master
+    // ==================================================================
+
+    // One access from the drive point after a pclk edge. psel and penable
+    // stay high until pready, as APB requires, or until HANG_BOUND edges,
+    // when edges returns 0.
+    // The master samples at the pin edge, before any flop of the netlist
+    // has switched.
+    task apb_access(input write, input [11:0] address, input [31:0] wdata, output [31:0] rdata,
+                    output error, output integer edges, output realtime setup_edge);
+        reg done;
+        begin
+            psel    = 1'b1;
+            penable = 1'b0;
+            pwrite  = write;
+            paddr   = address;
+            pwdata  = wdata;
+            @(posedge pclk);
+            setup_edge = $realtime;
+            #0.1;
+            penable = 1'b1;
+            edges   = 0;
+            done    = 1'b0;
+            rdata   = 32'h0;
+            error   = 1'b0;
+            while (!done && edges < HANG_BOUND) begin
+                @(posedge pclk);
+                edges = edges + 1;
+                if (pready === 1'b1) begin
+                    rdata = prdata;
+                    error = pslverr;
+                    done  = 1'b1;
+                end
+            end
+            if (!done)
+                edges = 0;
+            #0.1;
+            psel    = 1'b0;
+            penable = 1'b0;
+        end
+    endtask
+
+    task wait_pclk_drive(input integer count);
+        begin
+            repeat (count) @(posedge pclk);
+            #0.1;
+        end
+    endtask
+
+    // ==================================================================
+    // One read with rst_core_n falling at edge P<edge> plus offset_ps
+    // ==================================================================
+
+    task episode(input integer edge_index, input integer offset_ps);
+        reg [31:0] rdata;
+        reg        error;
+        integer    edges;
+        realtime   setup_edge;
+        realtime   fall;
+        begin
+            // LEADER set while the core is out of reset
+            apb_access(1'b1, REG_LEADER, LEADER_VALUE, rdata, error, edges, setup_edge);
+            if (edges < 1 || error !== 1'b0) begin
+                $display("RACE FAIL pass %0d, LEADER write before rst_core_n %0d ps from P%0d: pslverr %b at P%0d", pass,
+                         offset_ps, edge_index, error, edges);
+                wrong = wrong + 1;
+            end
+            wait_pclk_drive(1);
+
+            // The read's setup phase ends at the next pclk edge
+            fall = $realtime - 0.1 + 10.0 * (edge_index + 1) + offset_ps / 1000.0;
+            fork
+                apb_access(1'b0, REG_LEADER, 32'h0, rdata, error, edges, setup_edge);
+                begin
+                    #(fall - $realtime);
+                    rst_core_n = 1'b0;
+                    #40.0;
+                    rst_core_n = 1'b1;
+                end
+            join
+            accesses = accesses + 1;
+
+            if (edges < 1) begin
+                hangs = hangs + 1;
+                $display("RACE FAIL pass %0d, rst_core_n %0d ps from P%0d: no pready in %0d pclk cycles", pass, offset_ps,
+                         edge_index, HANG_BOUND);
+
+                // Only presetn recovers the bus
+                presetn = 1'b0;
+                #40.0;
+                presetn = 1'b1;
+            end else if (error === 1'b1 ? rdata !== 32'h0 : (error !== 1'b0 || rdata !== LEADER_VALUE)) begin
+                wrong = wrong + 1;
+                $display("RACE FAIL pass %0d, rst_core_n %0d ps from P%0d: pslverr %b prdata 0x%08h at P%0d", pass,
+                         offset_ps, edge_index, error, rdata, edges);
+            end else if (edges > DONE_BOUND) begin
+                late = late + 1;
+                $display("RACE FAIL pass %0d, rst_core_n %0d ps from P%0d: completed at P%0d", pass, offset_ps, edge_index,
+                         edges);
+            end else if (error === 1'b1) begin
+                refused = refused + 1;
+            end else begin
+                normal = normal + 1;
+            end
+
+            // The pclk side leaves the core reset a few edges after it ends
+            wait_pclk_drive(8);
+        end
+    endtask
+
+    // ==================================================================
+    // Main
+    // ==================================================================
+
+    integer edge_index;
+    integer offset_ps;
+
+    initial begin
+        #100.8;
+        rst_core_n = 1'b1;
+        rst_tx_n   = 1'b1;
+        presetn    = 1'b1;
+        #300.0;
+        wait_pclk_drive(1);
+
+        for (pass = 0; pass < PASSES; pass = pass + 1) begin
+            delay_seed = 7919 * pass + 1;
+            -> redraw;
+            wait_pclk_drive(1);
+            for (edge_index = FIRST_EDGE; edge_index <= LAST_EDGE; edge_index = edge_index + 1)
+                for (offset_ps = OFFSET_LOW; offset_ps <= OFFSET_HIGH; offset_ps = offset_ps + OFFSET_STEP)
+                    episode(edge_index, offset_ps);
+        end
+
+        $display("RACE %0d reads: %0d normal, %0d with pslverr, %0d without pready, %0d wrong, %0d after P%0d",
+                 accesses, normal, refused, hangs, wrong, late, DONE_BOUND);
+        if (accesses == 0 || hangs + wrong + late > 0)
+            $display("RESET RACE FAIL");
+        else
+            $display("RESET RACE PASS");
+        $finish;
+    end
+
+endmodule
+
+// ======================================================================
+// Generic gates with a delay of their own
+// ======================================================================
+
+// Each instance draws its delay for every pass, so that paths of equal
+// depth still differ and flops can take the reset at one edge in different
+// states. Flops sample D at the clock pin with no setup window. They
+// start from a random state, because flops that reset leaves unknown
+// turn X at gate level where the RTL would mask them. Every output is
+// set once at 1 ps, since a change at time 0 can come before the
+// process that follows it has started.
+`define RACE_GATE(value) \
+    reg     out; \
+    integer delay_ps = 5; \
+    always @(reset_race_tb.redraw) delay_ps = reset_race_tb.draw_delay(5, 30); \
+    always @* out <= #(delay_ps / 1000.0) (value); \
+    initial #0.001 out = (value); \
+    assign Y = out;
+
+module \$_NOT_ (input A, output Y);
+    `RACE_GATE(~A)
+endmodule
+
+module \$_BUF_ (input A, output Y);
+    `RACE_GATE(A)
+endmodule
+
+module \$_AND_ (input A, input B, output Y);
+    `RACE_GATE(A & B)
+endmodule
+
+module \$_NAND_ (input A, input B, output Y);
+    `RACE_GATE(~(A & B))
+endmodule
+
+module \$_OR_ (input A, input B, output Y);
+    `RACE_GATE(A | B)
+endmodule
+
+module \$_NOR_ (input A, input B, output Y);
+    `RACE_GATE(~(A | B))
+endmodule
+
+module \$_XOR_ (input A, input B, output Y);
+    `RACE_GATE(A ^ B)
+endmodule
+
+module \$_XNOR_ (input A, input B, output Y);
+    `RACE_GATE(~(A ^ B))
+endmodule
+
+module \$_ANDNOT_ (input A, input B, output Y);
+    `RACE_GATE(A & ~B)
+endmodule
+
+module \$_ORNOT_ (input A, input B, output Y);
+    `RACE_GATE(A | ~B)
+endmodule
+
+module \$_MUX_ (input A, input B, input S, output Y);
+    `RACE_GATE(S ? B : A)
+endmodule
+
+`define RACE_FLOP_OUTPUT \
+    reg     out; \
+    integer delay_ps = 20; \
+    always @(reset_race_tb.redraw) delay_ps = reset_race_tb.draw_delay(20, 45); \
+    always @(state) out <= #(delay_ps / 1000.0) state; \
+    initial #0.001 out = state; \
+    assign Q = out;
+
+module \$_DFF_P_ (input C, input D, output Q);
+    reg state;
+    initial state = $random;
+    always @(posedge C)
+        state <= D;
+    `RACE_FLOP_OUTPUT
+endmodule
+
+module \$_DFF_PN0_ (input C, input D, input R, output Q);
+    reg state;
+    initial state = $random;
+    always @(posedge C or negedge R)
+        if (!R)
+            state <= 1'b0;
+        else
+            state <= D;
+    `RACE_FLOP_OUTPUT
+endmodule
+
+module \$_DFF_PN1_ (input C, input D, input R, output Q);
+    reg state;
+    initial state = $random;
+    always @(posedge C or negedge R)
+        if (!R)
+            state <= 1'b1;
+        else
+            state <= D;
+    `RACE_FLOP_OUTPUT
+endmodule
