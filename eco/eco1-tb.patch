--- a/tb/bonny_jta_tb_pkg.sv
+++ b/tb/bonny_jta_tb_pkg.sv
@@ -34,6 +34,8 @@
   localparam logic [11:0] REG_PRED_PHASE    = 12'h074;
   localparam logic [11:0] REG_PRED_DELAY    = 12'h078;
   localparam logic [11:0] REG_PRED_TIME     = 12'h07C;
+  localparam logic [11:0] REG_ERRORS_RC     = 12'h080;
+  localparam logic [11:0] REG_TX_ERRORS_RC  = 12'h084;
   localparam logic [11:0] REG_SIGN          = 12'h400;
 
   localparam logic [31:0] ID_VALUE = 32'h4A54_4131;
@@ -66,6 +68,8 @@
   endfunction
 
   function automatic bit listed_address(logic [11:0] address);
+    if (address[11:2] == REG_ERRORS_RC[11:2] || address[11:2] == REG_TX_ERRORS_RC[11:2])
+      return 1;
     if (address[1:0] != 2'b00)
       return 0;
     if (address <= REG_TX_ERRORS)
--- a/tb/bonny_jta_tb.sv
+++ b/tb/bonny_jta_tb.sv
@@ -810,6 +810,9 @@
       fail($sformatf("APB %s 0x%03h: pslverr %0b", write ? "write" : "read", address, error));
     if (error && !write && rdata != 0)
       fail($sformatf("APB read of unlisted 0x%03h returned 0x%08h", address, rdata));
+    if (write && !error && (address[11:2] == REG_ERRORS_RC[11:2] || address[11:2] == REG_TX_ERRORS_RC[11:2])
+        && rdata != 0)
+      fail($sformatf("APB write of alias 0x%03h returned prdata 0x%08h", address, rdata));
     if (reset_activity < setup_edge - 200.0 && listed_address(address)) begin
       if (address == REG_ID) begin
         if (edges > 2)
@@ -1058,8 +1061,12 @@
     return delay % 2 == 1 ? 3'b011 : 3'b110;
   endfunction
 
+  // Less what the TX_ERRORS_RC reads of a poll have cleared so far
+  int late_cleared_live;
+  int underrun_cleared_live;
+
   function automatic logic [31:0] tx_errors_expected();
-    return {16'(underrun_expected), 16'(late_expected)};
+    return {16'(underrun_expected - underrun_cleared_live), 16'(late_expected - late_cleared_live)};
   endfunction
 
   function automatic int frame_words(frame_record_t frame);
@@ -2431,6 +2438,597 @@
   endtask
 
   // ======================================================================
+  // Error counts and their read-and-clear aliases
+  // ======================================================================
+
+  // A count may change at any clk_core edge from first to last
+  typedef struct {
+    realtime first;
+    realtime last;
+  } count_window_t;
+
+  typedef struct {
+    bit          clear;
+    realtime     sample;
+    logic [31:0] value;
+  } interval_read_t;
+
+  localparam logic [3:0] SEQUENCE_PEER = 4'd9;
+
+  count_window_t  sequence_windows [$];
+  count_window_t  refused_windows [$];
+  interval_read_t interval_reads [$];
+  realtime        interval_start;
+  int             sequence_delay;
+  bit             event_stop;
+
+  // The clk_core edge C4 at which the core takes the read data of an
+  // access whose setup phase ends at setup_edge, and clears the counts
+  // when it reads an alias
+  function automatic realtime core_sample_edge(realtime setup_edge);
+    realtime first;
+    first = 1.0 + core_period * ($floor((setup_edge - 1.0) / core_period) + 1.0);
+    return first + 3.0 * core_period;
+  endfunction
+
+  // The tone data does not draw on the random generator, so that a run
+  // that makes these events in the background draws as it would without
+  function automatic void offer_sequence_tone(logic [11:0] index);
+    tone_valid = 1;
+    tone_index = index;
+    tone_peer  = SEQUENCE_PEER;
+    tone_data  = {4{32'h5A3C_0000 | 32'(index)}};
+  endfunction
+
+  // Symbol 0 tone 0 opens a sounding and symbol 1 tone 0 breaks it, which
+  // adds one to ERRORS.SEQUENCE. With break_edge at 0 or above, the
+  // breaking tone is taken at that clk_core edge, else as soon as the port
+  // allows.
+  task automatic sequence_event(input realtime break_edge, output realtime taken_edge); /*verilator no_inline_task*/
+    bit planned;
+    int waited;
+
+    taken_edge = -1.0;
+    planned    = break_edge >= 0.0;
+    if ($realtime - core_edge_time < 0.09 || $realtime - core_edge_time > 0.11)
+      @(core_tick);
+    if (planned) begin
+      while (core_edge_time < break_edge - 3.5 * core_period)
+        @(core_tick);
+      if (core_edge_time > break_edge - 2.5 * core_period) begin
+        fail($sformatf("breaking tone due at %0.3f ns, driver ready only at %0.3f ns", break_edge, core_edge_time));
+        return;
+      end
+    end
+
+    // Opening tone
+    waited = 0;
+    forever begin
+      offer_sequence_tone(12'h000);
+      @(core_tick);
+      if (tone_taken)
+        break;
+      waited++;
+      if (planned || waited > 100) begin
+        fail("opening tone of an abandoned sounding not taken");
+        tone_valid = 0;
+        return;
+      end
+    end
+    tone_valid = 0;
+    if (planned)
+      @(core_tick);
+
+    // Breaking tone
+    waited = 0;
+    forever begin
+      offer_sequence_tone(12'h800);
+      @(core_tick);
+      if (tone_taken)
+        break;
+      waited++;
+      if (planned || waited > 100) begin
+        fail("breaking tone of an abandoned sounding not taken");
+        tone_valid = 0;
+        return;
+      end
+    end
+    taken_edge = core_edge_time;
+    tone_valid = 0;
+    if (planned && (taken_edge < break_edge - 0.01 || taken_edge > break_edge + 0.01))
+      fail($sformatf("breaking tone taken at %0.3f ns, due at %0.3f ns", taken_edge, break_edge));
+    sequence_windows.push_back('{taken_edge + real'(sequence_delay) * core_period,
+                                 taken_edge + real'(sequence_delay) * core_period});
+  endtask
+
+  // A start with no valid leader and its one beat. The refusal is decided
+  // before tx_ready rises for the discard, and its count may lag the beat
+  // by a few cycles.
+  task automatic refused_event(); /*verilator no_inline_task*/
+    longint  accepted;
+    realtime accept_edge;
+    bit      completed;
+
+    make_model_beats(1);
+    offer_start(random_word(), -1, 0, accepted);
+    if (accepted < 0)
+      return;
+    accept_edge = core_edge_time;
+    frame_counter++;
+    feed_frame(0, 0, 1, FEED_FULL, 0, 1, -1, -1, completed);
+    refused_windows.push_back('{accept_edge, core_edge_time + 8.0 * core_period});
+  endtask
+
+  task automatic sequence_stream(); /*verilator no_inline_task*/
+    realtime tone_edge;
+    while (!event_stop) begin
+      if (random_chance(20)) begin
+        repeat (random_range(1, 12))
+          @(core_tick);
+      end else begin
+        sequence_event(-1.0, tone_edge);
+      end
+    end
+  endtask
+
+  task automatic refused_stream(); /*verilator no_inline_task*/
+    while (!event_stop) begin
+      refused_event();
+      repeat (random_range(0, 40))
+        @(core_tick);
+    end
+  endtask
+
+  // One access to the error counts, checked for its response. A read is
+  // kept with its C4 for check_interval_reads. With planned_setup at 0 or
+  // above the setup phase ends at that pclk edge.
+  task automatic count_access(input bit write, input logic [11:0] address, input realtime planned_setup,
+                              output logic [31:0] value); /*verilator no_inline_task*/
+    logic [31:0]    rdata;
+    bit             error;
+    bit             abandoned;
+    realtime        setup_edge;
+    realtime        done_edge;
+    int             edges;
+    interval_read_t entry;
+
+    if (planned_setup >= 0.0) begin
+      if ($realtime != pclk_tick_time)
+        @(pclk_tick);
+      while (pclk_tick_time + 9.9 < planned_setup - 0.5)
+        @(pclk_tick);
+      apb_access(write, address, random_word(), APB_IMMEDIATE, rdata, error, abandoned, setup_edge, done_edge,
+                 edges);
+      if (setup_edge < planned_setup - 0.01 || setup_edge > planned_setup + 0.01)
+        fail($sformatf("access to 0x%03h planned for %0.3f ns began at %0.3f ns", address, planned_setup,
+                       setup_edge));
+    end else begin
+      apb_access(write, address, random_word(), APB_GAPS, rdata, error, abandoned, setup_edge, done_edge, edges);
+    end
+    value = rdata;
+    if (abandoned || error)
+      fail($sformatf("APB %s 0x%03h: pslverr %0b abandoned %0b", write ? "write" : "read", address, error,
+                     abandoned));
+    else if (edges < 3 || edges > 9)
+      fail($sformatf("APB access to 0x%03h completed %0d pclk cycles after its access phase began", address, edges));
+    if (write && rdata != 0)
+      fail($sformatf("APB write of 0x%03h returned prdata 0x%08h", address, rdata));
+    if (!write) begin
+      entry.clear  = address == REG_ERRORS_RC;
+      entry.sample = core_sample_edge(setup_edge);
+      entry.value  = rdata;
+      interval_reads.push_back(entry);
+    end
+  endtask
+
+  // Each read lies between the events sure to be counted in its interval
+  // and those that may be. An alias read takes the counts made before C4
+  // and clears them at C4, so that a count made at C4 goes to the next
+  // interval. A plain read at C4 may show such a count or not. The alias
+  // reads must add up to every event.
+  function automatic void check_interval_reads(string name, int field, count_window_t windows [$]);
+    realtime previous;
+    int      total;
+
+    previous = interval_start;
+    total    = 0;
+    foreach (interval_reads[i]) begin
+      realtime sample;
+      int      value;
+      int      low;
+      int      high;
+      sample = interval_reads[i].sample;
+      value  = int'(field == 0 ? interval_reads[i].value[15:0] : interval_reads[i].value[31:16]);
+      low    = 0;
+      high   = 0;
+      foreach (windows[k]) begin
+        if (windows[k].first > previous - 0.01 && windows[k].last < sample - 0.01)
+          low++;
+        if (windows[k].last > previous - 0.01
+            && windows[k].first < sample + (interval_reads[i].clear ? -0.01 : 0.01))
+          high++;
+      end
+      if (value < low || value > high)
+        fail($sformatf("%s in %s read %0d (data taken at %0.3f ns) is %0d, expected %0d to %0d", name,
+                       interval_reads[i].clear ? "alias" : "plain", i, sample, value, low, high));
+      if (interval_reads[i].clear) begin
+        total    = total + value;
+        previous = sample;
+      end
+    end
+    if (total != windows.size())
+      fail($sformatf("%s: the alias reads add up to %0d, for %0d events", name, total, windows.size()));
+  endfunction
+
+  // One breaking tone swept over the cycles around C4 of an ERRORS_RC read
+  // and of an ERRORS read. Up to some offset the event is in the value
+  // read, and from the next one it is counted after the clear. That offset
+  // gives the delay from the breaking tone to its count, which the
+  // interval checks then use. Every event must be counted exactly once.
+  task automatic clear_cycle_sweep(); /*verilator no_inline_task*/
+    localparam int FIRST = -9;
+    localparam int LAST  = 4;
+    int switch_offset;
+    bit plain_counted [FIRST:LAST];
+
+    switch_offset  = LAST + 1;
+    sequence_delay = 0;
+    for (int offset = FIRST; offset <= LAST; offset++) begin
+      logic [31:0] read_clear;
+      logic [31:0] read_after;
+      logic [31:0] read_plain;
+      logic [31:0] read_last;
+      realtime     planned;
+      realtime     tone_edge;
+
+      @(pclk_tick);
+      planned = pclk_edge_time + 20.0;
+      fork
+        count_access(0, REG_ERRORS_RC, planned, read_clear);
+        sequence_event(core_sample_edge(planned) + real'(offset - 3) * core_period, tone_edge);
+      join
+      count_access(0, REG_ERRORS, -1.0, read_after);
+
+      @(pclk_tick);
+      planned = pclk_edge_time + 20.0;
+      fork
+        count_access(0, REG_ERRORS, planned, read_plain);
+        sequence_event(core_sample_edge(planned) + real'(offset - 3) * core_period, tone_edge);
+      join
+      count_access(0, REG_ERRORS_RC, -1.0, read_last);
+
+      if ({read_clear[31:16], read_after[31:16], read_plain[31:16], read_last[31:16]} != 0)
+        fail($sformatf("breaking tone at %0d cycles from C1: ERRORS.REFUSED not 0", offset));
+      if (read_clear[15:0] + read_after[15:0] != 1)
+        fail($sformatf("breaking tone at %0d cycles from C1 of an ERRORS_RC read: SEQUENCE %0d in the read and %0d after it",
+                       offset, read_clear[15:0], read_after[15:0]));
+      if (read_last[15:0] != read_after[15:0] + 1)
+        fail($sformatf("breaking tone at %0d cycles from C1 of an ERRORS read: ERRORS_RC %0d, expected %0d", offset,
+                       read_last[15:0], read_after[15:0] + 1));
+      if (read_plain[15:0] != read_after[15:0] && read_plain[15:0] != read_after[15:0] + 1)
+        fail($sformatf("breaking tone at %0d cycles from C1 of an ERRORS read: SEQUENCE %0d, expected %0d or %0d", offset,
+                       read_plain[15:0], read_after[15:0], read_after[15:0] + 1));
+      plain_counted[offset] = read_plain[15:0] != read_after[15:0];
+      if (read_clear[15:0] == 0 && switch_offset > LAST)
+        switch_offset = offset;
+      else if (read_clear[15:0] != 0 && switch_offset <= LAST)
+        fail($sformatf("breaking tone at %0d cycles from C1 is in the ERRORS_RC read, but one at %0d cycles from C1 was not", offset,
+                       switch_offset));
+    end
+
+    if (switch_offset == FIRST || switch_offset > LAST) begin
+      fail($sformatf("no breaking tone from %0d to %0d cycles after C1 moved from the ERRORS_RC read to after its clear",
+                     FIRST, LAST));
+      return;
+    end
+    for (int offset = FIRST; offset <= LAST; offset++) begin
+      if (offset < switch_offset && !plain_counted[offset])
+        fail($sformatf("breaking tone at %0d cycles from C1 is in the ERRORS_RC read but not in an ERRORS read", offset));
+      if (offset > switch_offset && plain_counted[offset])
+        fail($sformatf("breaking tone at %0d cycles from C1 is after the clear but in an ERRORS read", offset));
+    end
+    sequence_delay = 3 - switch_offset;
+    note($sformatf("a breaking tone is counted %0d cycles after it is taken, and after the clear when taken %0d %s",
+                   sequence_delay, switch_offset, "or more cycles after C1"));
+  endtask
+
+  // Alias and plain reads of ERRORS, back to back and apart, and writes to
+  // both aliases, while SEQUENCE and REFUSED events arrive at random
+  task automatic interval_reads_under_events(); /*verilator no_inline_task*/
+    logic [31:0] value;
+    realtime     tone_edge;
+    int          clears;
+
+    sequence_windows.delete();
+    refused_windows.delete();
+    interval_reads.delete();
+    interval_start = $realtime;
+    event_stop     = 0;
+    fork
+      sequence_stream();
+      refused_stream();
+      begin
+        repeat (60) begin
+          int kind;
+          kind = random_range(0, 9);
+          if (kind < 5)
+            count_access(0, REG_ERRORS_RC, -1.0, value);
+          else if (kind < 8)
+            count_access(0, REG_ERRORS, -1.0, value);
+          else
+            count_access(1, kind == 8 ? REG_ERRORS_RC : REG_TX_ERRORS_RC, -1.0, value);
+          if (random_chance(60))
+            repeat (random_range(1, 8))
+              @(pclk_tick);
+        end
+        event_stop = 1;
+      end
+    join
+    repeat (50)
+      @(core_tick);
+    count_access(0, REG_ERRORS_RC, -1.0, value);
+    check_interval_reads("ERRORS.SEQUENCE", 0, sequence_windows);
+    check_interval_reads("ERRORS.REFUSED", 1, refused_windows);
+    clears = 0;
+    foreach (interval_reads[i])
+      clears += interval_reads[i].clear;
+    note($sformatf("%0d reads of ERRORS and ERRORS_RC (%0d alias) over %0d SEQUENCE and %0d REFUSED events",
+                   interval_reads.size(), clears, sequence_windows.size(), refused_windows.size()));
+    apb_expect(REG_ERRORS, 0, "ERRORS after the last alias read");
+
+    // Alias writes keep the counts
+    for (int i = 0; i < 3; i++)
+      sequence_event(-1.0, tone_edge);
+    refused_event();
+    repeat (20)
+      @(core_tick);
+    apb_expect(REG_ERRORS, 32'h0001_0003, "ERRORS before the alias writes");
+    apb_write(REG_ERRORS_RC + 12'h003, 32'hFFFF_FFFF);
+    apb_write(REG_TX_ERRORS_RC + 12'h003, 32'hFFFF_FFFF);
+    apb_expect(REG_ERRORS, 32'h0001_0003, "ERRORS after the alias writes");
+
+    // The two low address bits are not decoded
+    apb_expect(REG_ERRORS_RC + 12'h002, 32'h0001_0003, "ERRORS_RC at 0x082 after the alias writes");
+    apb_expect(REG_ERRORS, 0, "ERRORS after a read of 0x082");
+    sequence_windows.delete();
+    refused_windows.delete();
+  endtask
+
+  // Abandoned soundings one every four cycles, enough to take SEQUENCE
+  // from 0 past its saturation. A run with the tone port idle starts them
+  // in the background.
+  bit saturation_done;
+
+  task automatic saturation_stream(); /*verilator no_inline_task*/
+    realtime tone_edge;
+    for (int i = 0; i < 65538; i++) begin
+      sequence_event(-1.0, tone_edge);
+      if (i % 1024 == 0)
+        sequence_windows.delete();
+    end
+    sequence_windows.delete();
+    saturation_done = 1;
+  endtask
+
+  // SEQUENCE held at 0xFFFF, returned by the alias, and restarted from 0
+  task automatic saturation_check(); /*verilator no_inline_task*/
+    realtime tone_edge;
+
+    while (!saturation_done)
+      @(core_tick);
+    repeat (20)
+      @(core_tick);
+    note("ERRORS.SEQUENCE taken past 0xFFFF");
+    apb_expect(REG_ERRORS, {16'(refused_expected), 16'hFFFF}, "ERRORS with SEQUENCE saturated");
+    apb_expect(REG_ERRORS_RC, {16'(refused_expected), 16'hFFFF}, "ERRORS_RC with SEQUENCE saturated");
+    refused_expected = 0;
+    apb_expect(REG_ERRORS, 0, "ERRORS after a saturated count was cleared");
+    sequence_event(-1.0, tone_edge);
+    repeat (20)
+      @(core_tick);
+    apb_expect(REG_ERRORS, 32'h0000_0001, "ERRORS one event after a saturated count was cleared");
+    apb_expect(REG_ERRORS_RC, 32'h0000_0001, "ERRORS_RC one event after a saturated count was cleared");
+  endtask
+
+  // An ERRORS_RC read with presetn or rst_core_n alone asserted offset_ns
+  // after its setup edge, for the minimum length, and a second alias read
+  // from the first pclk cycle after the reset. SEQUENCE events are made
+  // before the read, and for presetn also after C4 inside the reset, where
+  // a second clear would lose them. With hold set, the master keeps psel
+  // and penable high through presetn and makes no second read, so the
+  // block must take the held access phase again after the reset.
+  task automatic alias_reset_episode(bit core, bit hold, int offset_ns); /*verilator no_inline_task*/
+    logic [31:0] first_data;
+    logic [31:0] next_data;
+    logic [31:0] last_data;
+    logic [31:0] p4_data;
+    bit          first_error;
+    bit          first_abandoned;
+    bit          next_error;
+    bit          next_abandoned;
+    bit          p4_ready;
+    bit          p4_error;
+    realtime     first_setup;
+    realtime     first_done;
+    realtime     next_setup;
+    realtime     next_done;
+    realtime     planned;
+    realtime     clear_edge;
+    realtime     fall;
+    realtime     rise;
+    realtime     tone_edge;
+    int          first_edges;
+    int          next_edges;
+    int          events_before;
+    int          events_during;
+    int          events_after;
+    int          expected;
+    string       what;
+
+    what   = $sformatf("ERRORS_RC read with %s from %0d ns after its setup edge",
+                       core ? "rst_core_n" : hold ? "presetn, psel held," : "presetn", offset_ns);
+    events_before = random_range(1, 3);
+    events_during = core ? 0 : 2;
+    events_after  = core ? 2 : 1;
+    for (int i = 0; i < events_before; i++)
+      sequence_event(-1.0, tone_edge);
+    repeat (6)
+      @(core_tick);
+
+    @(pclk_tick);
+    planned    = pclk_edge_time + 20.0;
+    clear_edge = core_sample_edge(planned);
+    fall       = next_reset_time(planned + real'(offset_ns));
+    rise       = fall + 40.0;
+    next_setup = 0.0;
+    fork
+      begin
+        while (pclk_tick_time + 9.9 < planned - 0.5)
+          @(pclk_tick);
+        if (hold) begin
+          held_read(REG_ERRORS_RC, first_data, first_error, first_setup, first_done, first_edges);
+          first_abandoned = 0;
+        end else begin
+          apb_access(0, REG_ERRORS_RC, 0, APB_IMMEDIATE, first_data, first_error, first_abandoned, first_setup,
+                     first_done, first_edges);
+        end
+      end
+      begin
+        delay_until(fall - 0.5);
+        pulse_resets(core, 0, !core, 40.0, 0.0, 40.0);
+      end
+      begin
+        if (events_during > 0) begin
+          delay_until((fall > clear_edge ? fall : clear_edge) + 1.0);
+          for (int i = 0; i < events_during; i++)
+            sequence_event(-1.0, tone_edge);
+        end
+      end
+
+      // The port as the master samples it at P4
+      begin
+        delay_until(planned + 39.9);
+        p4_ready = pready;
+        p4_error = pslverr;
+        p4_data  = prdata;
+      end
+
+      begin
+        if (!hold) begin
+          wait_last_pclk_tick_before(rise);
+          apb_access(0, REG_ERRORS_RC, 0, APB_IMMEDIATE, next_data, next_error, next_abandoned, next_setup,
+                     next_done, next_edges);
+        end
+      end
+    join
+    if (first_setup < planned - 0.01 || first_setup > planned + 0.01 || next_setup > rise + 10.0)
+      fail($sformatf("%s: accesses began at %0.3f and %0.3f ns, planned for %0.3f and the first edge after %0.3f ns",
+                     what, first_setup, next_setup, planned, rise));
+
+    if (hold)
+      note($sformatf("%s: read completed %0d pclk cycles after its setup edge, pslverr %0b, with 0x%08h", what,
+                     first_edges, first_error, first_data));
+    else
+      note($sformatf("%s: first read abandoned %0b pslverr %0b after %0d cycles with 0x%08h, %s %0b %0b 0x%08h, %s %0b %0d 0x%08h",
+                     what, first_abandoned, first_error, first_edges, first_data, "pready, pslverr and prdata at P4",
+                     p4_ready, p4_error, p4_data, "next read pslverr, cycles and data", next_error, next_edges,
+                     next_data));
+
+    // Interrupted read and the read after the reset. pready set at P3
+    // completes the transfer at P4 even when presetn is low there, which
+    // the master's own view reports as abandoned.
+    if (hold && fall > planned + 30.0)
+      fail($sformatf("%s: a held read is checked only with presetn from before P3", what));
+    if (!core) begin
+      if (fall > planned + 30.0 && !hold) begin
+        if (!p4_ready || p4_error || p4_data != 32'(events_before) || first_edges != 4
+            || first_abandoned != (fall < planned + 40.0))
+          fail($sformatf("%s: pready %0b pslverr %0b prdata 0x%08h at P4, %0d cycles, expected 0x%08h at P4", what,
+                         p4_ready, p4_error, p4_data, first_edges, events_before));
+      end else if (p4_ready || (!hold && !first_abandoned)) begin
+        fail($sformatf("%s: completed (pready %0b pslverr %0b prdata 0x%08h at P4) although presetn came before P3",
+                       what, p4_ready, p4_error, p4_data));
+      end
+      expected = fall > clear_edge - core_period ? events_during : events_before + events_during;
+      if (hold) begin
+        int after_reset;
+        after_reset = int'($ceil((first_done - rise) / 10.0)) - 1;
+        if (first_error || (after_reset != 5 && after_reset != 6) || first_data != 32'(expected))
+          fail($sformatf("%s: pslverr %0b with 0x%08h at P%0d from the first edge after presetn, %s 0x%08h", what,
+                         first_error, first_data, after_reset, "expected P5 or P6 and", expected));
+      end else if (next_abandoned || next_error || (next_edges != 5 && next_edges != 6)
+                   || next_data != 32'(expected)) begin
+        fail($sformatf("%s: read after presetn abandoned %0b pslverr %0b after %0d cycles with 0x%08h, %s 0x%08h",
+                       what, next_abandoned, next_error, next_edges, next_data, "expected P5 or P6 and", expected));
+      end
+    end else begin
+      int seen;
+      seen = fall < planned ? 0 : int'($ceil((fall - planned) / 10.0));
+      if (seen <= 3) begin
+        if (first_abandoned || !first_error || first_data != 0 || first_edges != seen + 2)
+          fail($sformatf("%s: abandoned %0b pslverr %0b after %0d cycles with 0x%08h, expected pslverr at P%0d", what,
+                         first_abandoned, first_error, first_edges, first_data, seen + 2));
+      end else if (first_abandoned || first_error || first_edges != 4 || first_data != 32'(events_before)) begin
+        fail($sformatf("%s: abandoned %0b pslverr %0b after %0d cycles with 0x%08h, expected 0x%08h at P4", what,
+                       first_abandoned, first_error, first_edges, first_data, events_before));
+      end
+      if (next_abandoned || !next_error || next_data != 0 || next_edges != 2)
+        fail($sformatf("%s: read after rst_core_n abandoned %0b pslverr %0b after %0d cycles with 0x%08h, %s", what,
+                       next_abandoned, next_error, next_edges, next_data, "expected pslverr at P2"));
+    end
+
+    // Counts from here on
+    for (int i = 0; i < events_after; i++)
+      sequence_event(-1.0, tone_edge);
+    repeat (6)
+      @(core_tick);
+    count_access(0, REG_ERRORS_RC, -1.0, last_data);
+    if (last_data != 32'(events_after))
+      fail($sformatf("%s: ERRORS_RC 0x%08h after %0d events made after the reset", what, last_data, events_after));
+    sequence_windows.delete();
+    interval_reads.delete();
+  endtask
+
+  // A read whose master keeps psel and penable high until the block
+  // completes it, through any reset, which APB does not allow
+  task automatic held_read(input logic [11:0] address, output logic [31:0] rdata, output bit error,
+                           output realtime setup_edge, output realtime done_edge, output int edges); /*verilator no_inline_task*/
+    while (apb_busy)
+      @(pclk_tick);
+    apb_busy = 1;
+    if ($realtime != pclk_tick_time)
+      @(pclk_tick);
+    psel    = 1;
+    penable = 0;
+    pwrite  = 0;
+    paddr   = address;
+    pwdata  = random_word();
+    rdata   = 0;
+    error   = 0;
+    edges   = 0;
+    @(pclk_tick);
+    setup_edge = pclk_edge_time;
+
+    penable = 1;
+    forever begin
+      @(pclk_tick);
+      edges++;
+      if (apb_complete) begin
+        rdata = apb_rdata;
+        error = apb_error;
+        break;
+      end
+      if (edges > 24) begin
+        fail($sformatf("held read of 0x%03h did not complete in 24 pclk cycles", address));
+        break;
+      end
+    end
+    done_edge = pclk_edge_time;
+    apb_idle_inputs();
+    apb_busy = 0;
+  endtask
+
+  // ======================================================================
   // Tests
   // ======================================================================
 
@@ -2475,6 +3073,8 @@
     check_config("reset values");
     apb_expect(REG_LAST_LATENCY, 0, "LAST_LATENCY after reset");
     apb_expect(REG_TX_ERRORS, 0, "TX_ERRORS after reset");
+    apb_expect(REG_ERRORS_RC, 0, "ERRORS_RC after reset");
+    apb_expect(REG_TX_ERRORS_RC, 0, "TX_ERRORS_RC after reset");
     for (logic [11:0] address = REG_SNAP_PHASE; address <= REG_SNAP_PFT; address += 4)
       apb_expect(address, 0, "snapshot after reset");
     for (logic [11:0] address = REG_PRED_STEP; address <= REG_PRED_TIME; address += 4)
@@ -2510,11 +3110,20 @@
     end
 
     // Addresses outside the map
-    unlisted = '{12'h06C, 12'h0A0, 12'h080, 12'h0FC, 12'h3FC, 12'h500, 12'h7F0, 12'hFFC};
+    unlisted = '{12'h06C, 12'h0A0, 12'h088, 12'h0FC, 12'h3FC, 12'h500, 12'h7F0, 12'hFFC};
     for (int i = 0; i < 8; i++) begin
       apb_read(unlisted[i], data);
       apb_write(unlisted[i], random_word());
     end
+    for (int word = 0; word < 1024; word++) begin
+      logic [11:0] address;
+      address = 12'(4 * word);
+      if (listed_address(address))
+        continue;
+      apb_read(address, data);
+      if (word < 64 || word % 16 == 0)
+        apb_write(address, random_word());
+    end
     check_config("after unlisted writes");
 
     // Snapshot of a peer that was never sounded
@@ -2540,6 +3149,10 @@
     apb_gap_percent = 0;
     check_config("after gapped accesses");
 
+    // Read-and-clear aliases
+    clear_cycle_sweep();
+    interval_reads_under_events();
+
     refused_starts(300);
     scan_clock_check();
   endtask
@@ -2919,6 +3532,7 @@
   task automatic test_apb_reset(); /*verilator no_inline_task*/
     logic [31:0] data;
     realtime     fall;
+    int          offsets [$];
 
     initial_reset();
     apb_episodes = 0;
@@ -2935,6 +3549,19 @@
       apb_reset_episode(1, 1, 0, offset);
     end
 
+    // ERRORS_RC read across presetn alone and rst_core_n alone
+    offsets = '{-15, -5, -1, 0, 1, 2, 3, 4, 6, 9, 10, 15, 19, 20, 25, 29, 30, 35, 39, 40, 45};
+    foreach (offsets[i])
+      alias_reset_episode(0, 0, offsets[i]);
+    offsets[0] = -10;
+    foreach (offsets[i])
+      alias_reset_episode(1, 0, offsets[i]);
+
+    // ERRORS_RC read with psel and penable held through presetn
+    alias_reset_episode(0, 1, 1);
+    alias_reset_episode(0, 1, 4);
+    alias_reset_episode(0, 1, 29);
+
     // Access in the first pclk cycle after a converter reset
     @(pclk_tick);
     fall = next_reset_time($realtime + 20.0);
@@ -3410,6 +4037,9 @@
     note($sformatf("clk_tx moved %0.3f ns in reset", phase_step));
     find_init_soundings();
     sound_phase_leaders(leaders);
+    fork
+      saturation_stream();
+    join_none
 
     phase_bins_on = 1;
     for (int half = 0; half < 2; half++) begin
@@ -3470,6 +4100,7 @@
       if (frames_timed != 64)
         fail($sformatf("%0d of the 64 phase frames were timed on time", frames_timed));
     end
+    saturation_check();
     final_case_checks(0, 0);
   endtask
 
@@ -3920,32 +4551,51 @@
   // left before the read began and those of the first words that left at
   // most 5.25 ns after it ended (a late frame is decided two clk_tx cycles
   // before its first word and counted through a two-flop synchroniser).
+  // With poll_clears set, TX_ERRORS_RC reads, some back to back, and
+  // writes are mixed in, and each value is taken together with the counts
+  // that the alias reads before it cleared.
   typedef struct {
     longint begin_ps;
     longint end_ps;
     int     late;
     int     underrun;
+    bit     clear;
   } count_read_t;
 
   count_read_t count_reads [$];
   bit          count_reads_stop;
+  bit          poll_clears;
 
   task automatic poll_tx_errors(); /*verilator no_inline_task*/
     while (!count_reads_stop) begin
       count_read_t entry;
       logic [31:0] data;
+      int          kind;
+      kind = poll_clears ? random_range(0, 9) : 0;
+      if (kind == 9) begin
+        apb_write(REG_TX_ERRORS_RC, random_word());
+        continue;
+      end
+      entry.clear    = kind >= 5;
       entry.begin_ps = longint'($realtime * 1000.0);
-      apb_read(REG_TX_ERRORS, data);
+      apb_read(entry.clear ? REG_TX_ERRORS_RC : REG_TX_ERRORS, data);
       entry.end_ps   = longint'($realtime * 1000.0);
       entry.late     = int'(data[15:0]);
       entry.underrun = int'(data[31:16]);
       count_reads.push_back(entry);
-      repeat (2)
+      if (entry.clear) begin
+        late_cleared_live     = late_cleared_live + entry.late;
+        underrun_cleared_live = underrun_cleared_live + entry.underrun;
+      end
+      repeat (poll_clears ? random_range(0, 2) : 2)
         @(pclk_tick);
     end
   endtask
 
-  function automatic void check_count_reads(int late_base, int underrun_base);
+  function automatic void check_count_reads(int late_base, int underrun_base, output int late_cleared,
+                                            output int underrun_cleared);
+    late_cleared     = 0;
+    underrun_cleared = 0;
     foreach (count_reads[i]) begin
       int late_low;
       int late_high;
@@ -3967,11 +4617,19 @@
         if (underrun_log[k] - 5250 < count_reads[i].end_ps)
           underrun_high++;
       end
-      if (count_reads[i].late < late_low || count_reads[i].late > late_high
-          || count_reads[i].underrun < underrun_low || count_reads[i].underrun > underrun_high)
-        fail($sformatf("TX_ERRORS read from %0.3f to %0.3f ns: LATE %0d (%0d to %0d), UNDERRUN %0d (%0d to %0d)",
-                       count_reads[i].begin_ps / 1000.0, count_reads[i].end_ps / 1000.0, count_reads[i].late,
-                       late_low, late_high, count_reads[i].underrun, underrun_low, underrun_high));
+      if (count_reads[i].late + late_cleared < late_low || count_reads[i].late + late_cleared > late_high
+          || count_reads[i].underrun + underrun_cleared < underrun_low
+          || count_reads[i].underrun + underrun_cleared > underrun_high)
+        fail($sformatf("%s read from %0.3f to %0.3f ns after %0d and %0d cleared: %s (%0d to %0d), %s (%0d to %0d)",
+                       count_reads[i].clear ? "TX_ERRORS_RC" : "TX_ERRORS", count_reads[i].begin_ps / 1000.0,
+                       count_reads[i].end_ps / 1000.0, late_cleared, underrun_cleared,
+                       $sformatf("LATE %0d", count_reads[i].late), late_low - late_cleared, late_high - late_cleared,
+                       $sformatf("UNDERRUN %0d", count_reads[i].underrun), underrun_low - underrun_cleared,
+                       underrun_high - underrun_cleared));
+      if (count_reads[i].clear) begin
+        late_cleared     = late_cleared + count_reads[i].late;
+        underrun_cleared = underrun_cleared + count_reads[i].underrun;
+      end
     end
   endfunction
 
@@ -3982,6 +4640,9 @@
     int sounding_events [$];
     int late_base;
     int underrun_base;
+    int late_cleared;
+    int underrun_cleared;
+    int clears;
     bit taken;
 
     start_case("delays", 1);
@@ -4041,6 +4702,7 @@
     underrun_log.delete();
     count_reads.delete();
     count_reads_stop = 0;
+    poll_clears      = 1;
     fork
       poll_tx_errors();
       begin
@@ -4049,12 +4711,40 @@
         count_reads_stop = 1;
       end
     join
-    check_count_reads(late_base, underrun_base);
-    note($sformatf("%0d TX_ERRORS reads during late frames and underruns", count_reads.size()));
+    poll_clears = 0;
+    check_count_reads(late_base, underrun_base, late_cleared, underrun_cleared);
+    clears = 0;
+    foreach (count_reads[i])
+      clears += count_reads[i].clear;
+    note($sformatf("%0d TX_ERRORS and TX_ERRORS_RC reads (%0d alias) during late frames and underruns, %0d %s",
+                   count_reads.size(), clears, late_cleared + underrun_cleared, "counts cleared"));
+
+    // The alias reads and the last one add up to every count
+    late_expected         = late_expected - late_cleared;
+    underrun_expected     = underrun_expected - underrun_cleared;
+    late_cleared_live     = 0;
+    underrun_cleared_live = 0;
+    apb_expect(REG_TX_ERRORS_RC, tx_errors_expected(), "TX_ERRORS_RC after the late frames");
+    late_expected     = 0;
+    underrun_expected = 0;
+    apb_expect(REG_TX_ERRORS, 0, "TX_ERRORS after TX_ERRORS_RC");
 
     for (int round = 0; round < 2; round++)
       clock_stop_frames(round);
     drain_dac(100);
+
+    // Alias writes keep the counts
+    apb_expect(REG_TX_ERRORS, tx_errors_expected(), "TX_ERRORS before the alias writes");
+    if (tx_errors_expected() == 0)
+      fail("no late or underrun frame left to clear after the clock stops");
+    apb_write(REG_TX_ERRORS_RC, 32'hFFFF_FFFF);
+    apb_write(REG_ERRORS_RC, 32'hFFFF_FFFF);
+
+    // A read of 0x086 reaches TX_ERRORS_RC, and final_case_checks then
+    // expects TX_ERRORS at 0
+    apb_expect(REG_TX_ERRORS_RC + 12'h002, tx_errors_expected(), "TX_ERRORS_RC at 0x086 after the alias writes");
+    late_expected     = 0;
+    underrun_expected = 0;
     final_case_checks(0, 0);
   endtask
 
@@ -4179,7 +4869,7 @@
       "wrong_sign":   watchdog_us = 60.0;
       "delays":       watchdog_us = 1500.0;
       "starts":       watchdog_us = 450.0;
-      "registers":    watchdog_us = 150.0;
+      "registers":    watchdog_us = 200.0;
       "apb_reset":    watchdog_us = 1200.0;
       "resets":       watchdog_us = 1200.0;
       "reset_min":    watchdog_us = 900.0;
@@ -4236,6 +4926,12 @@
     snapshot_lock   = 0;
     updates_running = 0;
     poll_active     = 0;
+    poll_clears     = 0;
+    late_cleared_live     = 0;
+    underrun_cleared_live = 0;
+    saturation_done = 0;
+    event_stop      = 0;
+    sequence_delay  = 0;
     model_output_cycle  = -1;
     apb_near_core_reset = 0;
     traffic_stop        = 0;
