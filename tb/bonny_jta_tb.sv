// ----------------------------------------------------------------------
// bonny_jta_tb.sv
// Self-checking top-level testbench of Bonny-JTA
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module bonny_jta_tb;

  /*verilator lint_off IMPURE*/

  import bonny_jta_tb_pkg::*;

  // ======================================================================
  // Design under test
  // ======================================================================

  logic         clk_core;
  logic         rst_core_n;
  logic         clk_tx;
  logic         rst_tx_n;
  logic         pclk;
  logic         presetn;
  logic         scan_clk;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         tone_valid;
  logic         tone_ready;
  logic [127:0] tone_data;
  logic [11:0]  tone_index;
  logic [3:0]   tone_peer;
  logic         tx_valid;
  logic         tx_ready;
  logic         tx_last;
  logic [95:0]  tx_data;
  logic         tx_start_valid;
  logic         tx_start_ready;
  logic [31:0]  tx_start_time;
  logic [31:0]  tx_time;
  logic         dac_valid;
  logic [191:0] dac_data;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  // Input pins
  logic         rst_core_n_pin;
  logic         rst_tx_n_pin;
  logic         presetn_pin;
  logic         scan_mode_pin;
  logic         scan_en_pin;
  logic [15:0]  scan_in_pin;
  logic         tone_valid_pin;
  logic [127:0] tone_data_pin;
  logic [11:0]  tone_index_pin;
  logic [3:0]   tone_peer_pin;
  logic         tx_valid_pin;
  logic         tx_last_pin;
  logic [95:0]  tx_data_pin;
  logic         tx_start_valid_pin;
  logic [31:0]  tx_start_time_pin;
  logic         psel_pin;
  logic         penable_pin;
  logic         pwrite_pin;
  logic [11:0]  paddr_pin;
  logic [31:0]  pwdata_pin;

  bonny_jta dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n_pin),
    .clk_tx         (clk_tx),
    .rst_tx_n       (rst_tx_n_pin),
    .pclk           (pclk),
    .presetn        (presetn_pin),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode_pin),
    .scan_en        (scan_en_pin),
    .scan_in        (scan_in_pin),
    .scan_out       (scan_out),
    .tone_valid     (tone_valid_pin),
    .tone_ready     (tone_ready),
    .tone_data      (tone_data_pin),
    .tone_index     (tone_index_pin),
    .tone_peer      (tone_peer_pin),
    .tx_valid       (tx_valid_pin),
    .tx_ready       (tx_ready),
    .tx_last        (tx_last_pin),
    .tx_data        (tx_data_pin),
    .tx_start_valid (tx_start_valid_pin),
    .tx_start_ready (tx_start_ready),
    .tx_start_time  (tx_start_time_pin),
    .tx_time        (tx_time),
    .dac_valid      (dac_valid),
    .dac_data       (dac_data),
    .psel           (psel_pin),
    .penable        (penable_pin),
    .pwrite         (pwrite_pin),
    .paddr          (paddr_pin),
    .pwdata         (pwdata_pin),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr)
  );

  // The tasks are not inlined, to keep the build short, and writes made
  // inside them are not seen when the design's combinational logic is
  // ordered. Every input except the clocks therefore reaches dut through
  // this process, one delta after a task drives it.
  initial begin
    forever begin
      rst_core_n_pin     = rst_core_n;
      rst_tx_n_pin       = rst_tx_n;
      presetn_pin        = presetn;
      scan_mode_pin      = scan_mode;
      scan_en_pin        = scan_en;
      scan_in_pin        = scan_in;
      tone_valid_pin     = tone_valid;
      tone_data_pin      = tone_data;
      tone_index_pin     = tone_index;
      tone_peer_pin      = tone_peer;
      tx_valid_pin       = tx_valid;
      tx_last_pin        = tx_last;
      tx_data_pin        = tx_data;
      tx_start_valid_pin = tx_start_valid;
      tx_start_time_pin  = tx_start_time;
      psel_pin           = psel;
      penable_pin        = penable;
      pwrite_pin         = pwrite;
      paddr_pin          = paddr;
      pwdata_pin         = pwdata;
      @(rst_core_n or rst_tx_n or presetn or scan_mode or scan_en or scan_in or tone_valid or tone_data
        or tone_index or tone_peer or tx_valid or tx_last or tx_data or tx_start_valid or tx_start_time
        or psel or penable or pwrite or paddr or pwdata);
    end
  end

  // ======================================================================
  // Run control
  // ======================================================================

  string   test_name;
  int      run_seed;
  int      error_count;
  int      error_limit;
  longint  cycle_now;
  realtime cycle_time;
  real     core_period;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (tx_time %0d, %0.3f ns)", reason, cycle_now, $realtime);
    error_count++;
    if (error_count >= error_limit)
      $fatal(1, "testbench stopped after %0d failures", error_count);
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  // ======================================================================
  // Clocks
  // ======================================================================

  // Each domain has a monitor point 50 ps after its rising edge, where
  // outputs launched by the edge are read, and a drive point 100 ps after
  // it, where inputs change. Reset pins change only at fractions 0.8 and
  // 0.9 of a nanosecond, so no clock edge, monitor or drive point meets them.
  event    core_mon;
  event    core_tick;
  event    pclk_mon;
  event    pclk_tick;
  event    dac_mon;
  realtime core_edge_time;
  realtime pclk_edge_time;
  realtime pclk_tick_time;
  realtime dac_edge_time;

  initial begin
    core_period = 1.0;
    void'($value$plusargs("period_ns=%f", core_period));
    clk_core = 0;
    #1;
    forever begin
      clk_core       = 1;
      core_edge_time = $realtime;
      #0.05;
      -> core_mon;
      #0.05;
      -> core_tick;
      #(core_period / 2.0 - 0.1);
      clk_core = 0;
      #(core_period / 2.0);
    end
  end

  // Rising edges fall on tx_origin + n * tx_period, rounded to 1 ps, with a
  // high phase of 1.562 ns. A new period, or a delay that holds the clock
  // low (a stop), is taken at the next rising edge, which becomes the new
  // origin, so that a test can offset clk_tx by a few ppm without a glitch.
  // By default the period is 3.125 ns exactly and the first edge is at
  // 0.45 ns. tx_clock_changes keeps the time of each change.
  real     tx_period;
  real     tx_period_next;
  real     tx_step_next;
  realtime tx_origin;
  realtime tx_clock_changes [$];
  longint  tx_edges;

  initial begin
    clk_tx          = 0;
    tx_period       = 3.125;
    tx_period_next  = 3.125;
    tx_step_next    = 0.0;
    tx_origin       = 0.45;
    tx_edges        = 0;
    forever begin
      delay_until(tx_origin + real'(tx_edges) * tx_period);
      if (tx_period_next != tx_period || tx_step_next != 0.0) begin
        tx_origin       = tx_origin + real'(tx_edges) * tx_period + tx_step_next;
        tx_edges        = 0;
        tx_period       = tx_period_next;
        tx_step_next    = 0.0;
        delay_until(tx_origin);
        tx_clock_changes.push_back($realtime);
      end
      clk_tx        = 1;
      dac_edge_time = $realtime;
      #0.05;
      -> dac_mon;
      #1.512;
      clk_tx = 0;
      tx_edges++;
    end
  end

  initial begin
    pclk = 0;
    #3.3;
    forever begin
      pclk           = 1;
      pclk_edge_time = $realtime;
      #0.05;
      -> pclk_mon;
      #0.05;
      pclk_tick_time = $realtime;
      -> pclk_tick;
      #4.9;
      pclk = 0;
      #5.0;
    end
  end

  initial begin
    scan_clk = 0;
    #7.7;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // ======================================================================
  // Resets
  // ======================================================================

  int      core_reset_epoch;
  int      tx_reset_epoch;
  int      apb_reset_epoch;
  realtime core_reset_fall;
  realtime core_reset_rise;
  realtime tx_reset_fall;
  realtime tx_reset_rise;
  realtime apb_reset_fall;
  realtime apb_reset_rise;
  realtime reset_activity;

  task automatic wait_fraction(real fraction); /*verilator no_inline_task*/
    real now_ns;
    real delay;
    now_ns = $realtime;
    delay  = fraction - (now_ns - $floor(now_ns));
    if (delay < -0.0005)
      delay = delay + 1.0;
    if (delay > 0.0005)
      #(delay);
  endtask

  task automatic delay_until(realtime when); /*verilator no_inline_task*/
    if (when > $realtime)
      #(when - $realtime);
  endtask

  function automatic void core_reset_begin();
    core_reset_epoch++;
    core_reset_fall = $realtime;
    reset_activity  = $realtime;
    cut_frames(3.2);
    clear_core_state();
  endfunction

  function automatic void tx_reset_begin();
    tx_reset_epoch++;
    tx_reset_fall  = $realtime;
    reset_activity = $realtime;
    cut_frames(0.0);
  endfunction

  function automatic void apb_reset_begin();
    apb_reset_epoch++;
    apb_reset_fall = $realtime;
    reset_activity = $realtime;
  endfunction

  // Asserts the chosen resets together for the given lengths in ns. The
  // core and APB resets fall at fraction 0.8, the converter reset 0.1 ns
  // later, so that a 12.5 ns pulse ends away from every clock edge.
  task automatic pulse_resets(bit core, bit tx, bit apb, real core_ns, real tx_ns, real apb_ns); /*verilator no_inline_task*/
    realtime start;
    realtime core_end;
    realtime tx_end;
    realtime apb_end;
    realtime finish;

    wait_fraction(0.8);
    start = $realtime;
    begin
      string pulses;
      pulses = "reset pulse";
      if (core)
        pulses = {pulses, $sformatf(", rst_core_n %0.1f ns", core_ns)};
      if (tx)
        pulses = {pulses, $sformatf(", rst_tx_n %0.1f ns", tx_ns)};
      if (apb)
        pulses = {pulses, $sformatf(", presetn %0.1f ns", apb_ns)};
      note(pulses);
    end
    if (core) begin
      rst_core_n = 0;
      core_reset_begin();
    end
    if (apb) begin
      presetn = 0;
      apb_reset_begin();
    end
    #0.1;
    if (tx) begin
      rst_tx_n = 0;
      tx_reset_begin();
    end

    core_end = core ? start + core_ns : start;
    apb_end  = apb ? start + apb_ns : start;
    tx_end   = tx ? start + 0.1 + tx_ns : start;
    finish   = core_end;
    if (apb_end > finish)
      finish = apb_end;
    if (tx_end > finish)
      finish = tx_end;

    while ($realtime < finish - 0.0005) begin
      realtime next;
      next = finish;
      if (core && !rst_core_n && core_end < next)
        next = core_end;
      if (apb && !presetn && apb_end < next)
        next = apb_end;
      if (tx && !rst_tx_n && tx_end < next)
        next = tx_end;
      #(next - $realtime);
      if (core && !rst_core_n && $realtime >= core_end - 0.0005) begin
        rst_core_n      = 1;
        core_reset_rise = $realtime;
        reset_activity  = $realtime;
      end
      if (apb && !presetn && $realtime >= apb_end - 0.0005) begin
        presetn        = 1;
        apb_reset_rise = $realtime;
        reset_activity = $realtime;
      end
      if (tx && !rst_tx_n && $realtime >= tx_end - 0.0005) begin
        rst_tx_n       = 1;
        tx_reset_rise  = $realtime;
        reset_activity = $realtime;
      end
    end
  endtask

  // ======================================================================
  // Case data
  // ======================================================================

  localparam int REG_LINES   = 4096;
  localparam int EVENT_WORDS = 8192;
  localparam int TONE_LINES  = 65536;
  localparam int STATE_WORDS = 4096;
  localparam int TX_LINES    = 65536;
  localparam int PRED_WORDS  = 2048;
  localparam int DAC_LINES   = 65536;

  logic [31:0]  regs_words  [0:REG_LINES-1];
  logic [31:0]  event_words [0:EVENT_WORDS-1];
  logic [143:0] tone_lines  [0:TONE_LINES-1];
  logic [31:0]  state_words [0:STATE_WORDS-1];
  logic [99:0]  tx_lines    [0:TX_LINES-1];
  logic [31:0]  pred_words  [0:PRED_WORDS-1];
  logic [191:0] dac_lines   [0:DAC_LINES-1];

  string case_name;
  int    event_count;
  int    reg_count;

  function automatic logic [31:0] event_word(int index, int word);
    return event_words[8 * index + word];
  endfunction

  // Loads and checks one case. A missing or short file leaves a sentinel
  // behind, which the checks below turn into a failure.
  task automatic load_case(string name); /*verilator no_inline_task*/
    string path;
    int    sounding;
    int    frame;
    int    line;
    int    words;

    case_name = name;
    path      = {"tests/cases/", name, "/"};
    for (int i = 0; i < REG_LINES; i++)
      regs_words[i] = 32'hDEAD_BEEF;
    for (int i = 0; i < EVENT_WORDS; i++)
      event_words[i] = 32'hDEAD_BEEF;
    for (int i = 0; i < TONE_LINES; i++)
      tone_lines[i] = '1;
    for (int i = 0; i < STATE_WORDS; i++)
      state_words[i] = 32'hDEAD_BEEF;
    for (int i = 0; i < TX_LINES; i++)
      tx_lines[i] = '1;
    for (int i = 0; i < PRED_WORDS; i++)
      pred_words[i] = 32'hDEAD_BEEF;
    for (int i = 0; i < DAC_LINES; i++)
      dac_lines[i] = '1;

    $readmemh({path, "regs.hex"}, regs_words);
    $readmemh({path, "events.hex"}, event_words);
    $readmemh({path, "tones.hex"}, tone_lines);
    $readmemh({path, "expect_state.hex"}, state_words);
    $readmemh({path, "tx.hex"}, tx_lines);
    $readmemh({path, "expect_pred.hex"}, pred_words);
    $readmemh({path, "dac.hex"}, dac_lines);

    // Register writes
    reg_count = -1;
    for (int i = 0; i + 1 < REG_LINES; i += 2) begin
      if (regs_words[i] == 32'hFFFF_FFFF && regs_words[i + 1] == 32'hFFFF_FFFF) begin
        reg_count = i / 2;
        break;
      end
      if (regs_words[i] == 32'hDEAD_BEEF)
        break;
    end
    if (reg_count < 0)
      fail($sformatf("case %s: regs.hex missing or without its end line", name));

    // Events
    event_count = -1;
    for (int i = 0; i < EVENT_WORDS / 8; i++) begin
      logic [31:0] kind;
      kind = event_word(i, 0);
      if (kind == 0) begin
        event_count = i;
        break;
      end
      if (kind > 3) begin
        fail($sformatf("case %s: event %0d has kind %0h", name, i, kind));
        break;
      end
    end
    if (event_count < 0)
      fail($sformatf("case %s: events.hex missing or without its end event", name));

    // Tones, snapshots, beats and DAC words named by the events
    frame = 0;
    for (int i = 0; i < event_count; i++) begin
      if (event_word(i, 0) == 1) begin
        sounding = int'(event_word(i, 1));
        for (int k = 0; k < 4096; k++) begin
          logic [143:0] tone;
          tone = tone_lines[4096 * sounding + k];
          if (tone[139:128] != 12'(k) || tone[143:140] != event_word(i, 2)[3:0]) begin
            fail($sformatf("case %s: tones.hex line %0d does not hold tone %0d of sounding %0d",
                           name, 4096 * sounding + k, k, sounding));
            break;
          end
        end
        if (!event_word(i, 6)[1] && state_words[16 * event_word(i, 5)] == 32'hDEAD_BEEF)
          fail($sformatf("case %s: expect_state.hex short for event %0d", name, i));
      end
      if (event_word(i, 0) == 2) begin
        line = int'(event_word(i, 6));
        for (int k = 0; k < int'(event_word(i, 2)); k++) begin
          if (tx_lines[line + k][96] != (k == int'(event_word(i, 2)) - 1) || tx_lines[line + k][99:97] != 0) begin
            fail($sformatf("case %s: tx.hex line %0d has a wrong last flag", name, line + k));
            break;
          end
        end
        frame = int'(event_word(i, 1));
        if (pred_words[8 * frame] > 1)
          fail($sformatf("case %s: expect_pred.hex short for frame %0d", name, frame));
        if (pred_words[8 * frame] != event_word(i, 5))
          fail($sformatf("case %s: frame %0d refusal differs between events and expect_pred", name, frame));
        words = int'(pred_words[8 * frame + 5]);
        for (int k = 0; k < words; k++) begin
          if (dac_lines[int'(event_word(i, 7)) + k] == '1) begin
            fail($sformatf("case %s: dac.hex short for frame %0d", name, frame));
            break;
          end
        end
      end
    end
    note($sformatf("case %s: %0d register writes, %0d events", name, reg_count, event_count));
  endtask

  // ======================================================================
  // Bench state
  // ======================================================================

  logic [31:0]  config_shadow    [0:CONFIG_WORDS-1];
  logic [31:0]  config_alternate [0:CONFIG_WORDS-1];
  peer_state_t  peer_table    [0:15];
  int           updates_expected;
  int           refused_expected;
  int           update_latency_max;
  bit           update_latency_seen;

  function automatic void clear_core_state();
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      config_shadow[i]    = config_reset(i);
      config_alternate[i] = config_reset(i);
    end
    for (int p = 0; p < 16; p++)
      peer_table[p].valid = 0;
    updates_expected = 0;
    refused_expected = 0;
    late_expected     = 0;
    underrun_expected = 0;
    late_log.delete();
    underrun_log.delete();
  endfunction

  function automatic logic [3:0] leader_peer();
    return config_shadow[0][3:0];
  endfunction

  // ======================================================================
  // Core-domain monitor
  // ======================================================================

  bit          monitors_on;
  logic        seen_tone_ready;
  logic        seen_tx_ready;
  logic        seen_tx_start_ready;
  logic [31:0] seen_tx_time;
  logic        tone_taken;
  logic        beat_taken;
  logic        start_taken;
  logic        start_in_reset;
  logic        seen_rst_tx_n;
  logic        beat_was_last;
  longint      taken_cycle;
  bit          frame_open;
  int          core_edges_live;
  int          starts_total;
  bit          sign_window;
  realtime     sign_window_end;
  int          tone_group;

  // The ingest holds sign word 0, the word in use and the next one. A
  // write to any of them may stall the tone port while the word is
  // fetched again. One word either side of the offered tone's word is
  // allowed, because the ingest may already have moved on.
  function automatic bit held_sign_word(logic [11:0] address);
    int group;
    int distance;
    if (address < REG_SIGN || address > 12'h4FC)
      return 0;
    group    = int'(address - REG_SIGN) / 8;
    distance = (group - tone_group + 32) % 32;
    return group == 0 || distance <= 2 || distance == 31;
  endfunction

  initial begin
    forever begin
      @(core_mon);
      tone_taken    = monitors_on && rst_core_n && tone_valid && seen_tone_ready;
      beat_taken    = monitors_on && rst_core_n && (rst_tx_n || seen_rst_tx_n) && tx_valid && seen_tx_ready;
      start_taken   = monitors_on && rst_core_n && (rst_tx_n || seen_rst_tx_n) && tx_start_valid
                      && seen_tx_start_ready;
      start_in_reset = start_taken && !rst_tx_n;
      beat_was_last = tx_last;
      taken_cycle   = longint'(seen_tx_time);
      if (monitors_on)
        check_core_edge();
      seen_tone_ready     = tone_ready;
      seen_tx_ready       = tx_ready;
      seen_tx_start_ready = tx_start_ready;
      seen_rst_tx_n       = rst_tx_n;
      seen_tx_time        = tx_time;
      cycle_now           = longint'(tx_time);
      cycle_time          = core_edge_time;
    end
  end

  function automatic void check_core_edge();
    bit open_before;

    // Time base
    if (!rst_core_n) begin
      core_edges_live = 0;
      if (tx_time != 0)
        fail($sformatf("tx_time is %0d during core reset", tx_time));
    end else begin
      core_edges_live++;
      if (tx_time != seen_tx_time + 1) begin
        if (!(tx_time == 0 && seen_tx_time == 0 && core_edges_live <= 6))
          fail($sformatf("tx_time went from %0d to %0d", seen_tx_time, tx_time));
      end
    end

    // Ready outputs in reset
    if (!rst_core_n && (tone_ready || tx_ready || tx_start_ready))
      fail($sformatf("ready output high in core reset (tone %0b tx %0b start %0b)",
                     tone_ready, tx_ready, tx_start_ready));
    if (!rst_tx_n && (tx_ready || tx_start_ready))
      fail($sformatf("transmit ready high in converter reset (tx %0b start %0b)", tx_ready, tx_start_ready));

    // Tone port
    if (sign_window && $realtime > sign_window_end)
      sign_window = 0;
    if (tone_taken && tone_ready)
      fail("tone_ready high in the cycle after a taken tone");
    if (!tone_taken && !tone_ready && rst_core_n && core_edges_live > 4 && !sign_window)
      fail("tone_ready low outside reset, sign fetch and the cycle after a tone");

    // Transmit ports
    open_before = frame_open;
    if (beat_taken) begin
      if (!open_before)
        fail("beat taken with no open frame");
      else if (beat_was_last)
        frame_open = 0;
    end
    if (start_taken) begin
      if (open_before)
        fail("transmit start taken while a frame is open");
      frame_open = 1;
      starts_total++;
    end
    if (!rst_core_n)
      frame_open = 0;
    if (frame_open && tx_start_ready)
      fail("tx_start_ready high while a frame is open");
  endfunction

  // ======================================================================
  // APB monitor and master
  // ======================================================================

  logic        seen_pready;
  logic        seen_pslverr;
  logic [31:0] seen_prdata;
  logic        apb_complete;
  logic        apb_error;
  logic [31:0] apb_rdata;
  logic        apb_edge_live;
  bit          apb_busy;
  int          apb_gap_percent;

  initial begin
    forever begin
      @(pclk_mon);
      apb_edge_live = presetn;
      apb_complete  = monitors_on && presetn && psel && penable && seen_pready;
      apb_error     = seen_pslverr;
      apb_rdata     = seen_prdata;
      if (monitors_on && !presetn && pready)
        fail("pready high during presetn");
      seen_pready  = pready;
      seen_pslverr = pslverr;
      seen_prdata  = prdata;
    end
  end

  task automatic apb_idle_inputs(); /*verilator no_inline_task*/
    psel    = 0;
    penable = 0;
    pwrite  = random_word() % 2;
    paddr   = 12'(random_word());
    pwdata  = random_word();
  endtask

  localparam int APB_GAPS      = 0;
  localparam int APB_PROMPT    = 1;
  localparam int APB_IMMEDIATE = 2;

  // One APB3 access. APB_GAPS adds random idle cycles first, APB_PROMPT
  // waits only for presetn, and APB_IMMEDIATE drives the setup phase at
  // the next drive point whatever presetn shows, so that a test can place
  // it in the first cycle after a reset.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input int mode, output logic [31:0] rdata, output bit error,
                            output bit abandoned, output realtime setup_edge, output realtime done_edge,
                            output int edges); /*verilator no_inline_task*/
    while (apb_busy)
      @(pclk_tick);
    apb_busy = 1;
    if ($realtime != pclk_tick_time)
      @(pclk_tick);
    if (mode != APB_IMMEDIATE) begin
      while (!presetn || (mode == APB_GAPS && apb_gap_percent > 0 && random_chance(apb_gap_percent))) begin
        apb_idle_inputs();
        @(pclk_tick);
      end
    end

    // Setup phase
    psel    = 1;
    penable = 0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? wdata : random_word();
    if (write && held_sign_word(address)) begin
      sign_window     = 1;
      sign_window_end = 1.0e12;
    end
    rdata     = 0;
    error     = 0;
    abandoned = 0;
    edges     = 0;
    @(pclk_tick);
    setup_edge = pclk_edge_time;
    done_edge  = pclk_edge_time;

    // Access phase
    if (!apb_edge_live) begin
      abandoned = 1;
    end else begin
      penable = 1;
      forever begin
        @(pclk_tick);
        edges++;
        if (apb_complete) begin
          rdata = apb_rdata;
          error = apb_error;
          break;
        end
        if (!apb_edge_live) begin
          abandoned = 1;
          break;
        end
        if (edges > 16) begin
          fail($sformatf("APB access to 0x%03h did not complete in 16 pclk cycles", address));
          break;
        end
      end
    end
    done_edge = pclk_edge_time;
    if (write && held_sign_word(address))
      sign_window_end = $realtime + 40.0;
    apb_idle_inputs();
    apb_busy = 0;
  endtask

  bit apb_near_core_reset;
  int poll_active;

  // Normal access. An access that presetn abandons is repeated, as the
  // master would after its own reset. Near a core reset a core register
  // may answer with pslverr, which is reported in apb_near_core_reset.
  // Otherwise pslverr must match the address map, and a core register
  // must answer 3 to 9 pclk cycles after its access phase begins.
  task automatic apb_checked(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata); /*verilator no_inline_task*/
    bit      error;
    bit      abandoned;
    realtime setup_edge;
    realtime done_edge;
    int      edges;
    int      epoch;
    int      index;

    epoch = core_reset_epoch;
    forever begin
      apb_access(write, address, wdata, APB_GAPS, rdata, error, abandoned, setup_edge, done_edge, edges);
      if (!abandoned)
        break;
    end
    apb_near_core_reset = core_reset_epoch != epoch || !rst_core_n || setup_edge - core_reset_rise < 200.0;
    index = (int'(address) - int'(REG_LEADER)) / 4;
    if (apb_near_core_reset && address != REG_ID) begin
      if (write && !error && address >= REG_LEADER && address <= REG_Q_TIMING) begin
        config_shadow[index]    = wdata & config_mask(index);
        config_alternate[index] = config_reset(index);
      end
      return;
    end
    if (error != !listed_address(address))
      fail($sformatf("APB %s 0x%03h: pslverr %0b", write ? "write" : "read", address, error));
    if (error && !write && rdata != 0)
      fail($sformatf("APB read of unlisted 0x%03h returned 0x%08h", address, rdata));
    if (reset_activity < setup_edge - 200.0 && listed_address(address)) begin
      if (address == REG_ID) begin
        if (edges > 2)
          fail($sformatf("ID read took %0d pclk cycles", edges));
      end else if (edges < 3 || edges > 9) begin
        fail($sformatf("APB access to 0x%03h completed %0d pclk cycles after its access phase began",
                       address, edges));
      end
    end
    if (write && !error && address >= REG_LEADER && address <= REG_Q_TIMING) begin
      config_shadow[index]    = wdata & config_mask(index);
      config_alternate[index] = wdata & config_mask(index);
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data); /*verilator no_inline_task*/
    logic [31:0] unused;
    apb_checked(1, address, data, unused);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data); /*verilator no_inline_task*/
    apb_checked(0, address, 0, data);
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what); /*verilator no_inline_task*/
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected && !(apb_near_core_reset && address != REG_ID))
      fail($sformatf("%s: read 0x%03h expected 0x%08h got 0x%08h", what, address, expected, data));
  endtask

  task automatic write_case_registers(bit with_sign); /*verilator no_inline_task*/
    for (int i = 0; i < reg_count; i++) begin
      logic [11:0] address;
      address = regs_words[2 * i][11:0];
      if (with_sign || address < REG_SIGN)
        apb_write(address, regs_words[2 * i + 1]);
    end
  endtask

  function automatic logic [31:0] case_register(logic [11:0] address, logic [31:0] fallback);
    logic [31:0] value;
    value = fallback;
    for (int i = 0; i < reg_count; i++) begin
      if (regs_words[2 * i][11:0] == address)
        value = regs_words[2 * i + 1];
    end
    return value;
  endfunction

  // A write that a reset may have cut leaves two values acceptable
  task automatic check_config(string what); /*verilator no_inline_task*/
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      logic [31:0] data;
      apb_read(REG_LEADER + 12'(4 * i), data);
      if (apb_near_core_reset)
        continue;
      if (data !== config_shadow[i] && data !== config_alternate[i])
        fail($sformatf("%s: register 0x%03h expected 0x%08h or 0x%08h, got 0x%08h", what,
                       REG_LEADER + 12'(4 * i), config_shadow[i], config_alternate[i], data));
      config_shadow[i]    = data;
      config_alternate[i] = data;
    end
  endtask

  // ======================================================================
  // DAC monitor and frame checker
  // ======================================================================

  typedef struct packed {
    longint       time_ps;
    logic [191:0] data;
  } dac_word_t;

  typedef struct packed {
    int     id;
    logic   resolved;
    logic   refused;
    logic   measure;
    logic   timed;
    logic   flagged;
    int     base;
    int     count;
    int     delay;
    int     shifts;
    int     consumed;
    longint output_ps;
    longint cut_ps;
    longint cut_grace_ps;
    longint first_ps;
    longint last_ps;
    longint previous_first_ps;
    longint previous_taken_ps;
    longint beats_cycle;
    int     gaps;
  } frame_record_t;

  localparam int POOL_WORDS = 262144;

  logic [191:0]  expected_pool [0:POOL_WORDS-1];
  int            pool_used;
  dac_word_t     dac_queue [$];
  frame_record_t frames [$];
  longint        last_dac_ps;
  int            dac_words_total;
  int            frames_checked;
  real           dac_msps;
  bit            dac_msps_seen;

  initial begin
    forever begin
      @(dac_mon);
      if (monitors_on) begin
        if (!dac_valid && dac_data != '0)
          fail("dac_data not 0 while dac_valid is low");
        if (dac_valid && !rst_tx_n)
          fail("dac_valid high during converter reset");
        if (dac_valid && !rst_core_n && $realtime - core_reset_fall > 3.2)
          fail("dac_valid high during core reset");
        if (dac_valid) begin
          dac_word_t word;
          word.time_ps = longint'(dac_edge_time * 1000.0);
          word.data    = dac_data;
          dac_queue.push_back(word);
          dac_words_total++;
        end
        dac_check();
      end
    end
  end

  function automatic void cut_frames(real grace_ns);
    for (int i = 0; i < frames.size(); i++) begin
      if (frames[i].cut_ps < 0) begin
        frames[i].cut_ps       = longint'($realtime * 1000.0);
        frames[i].cut_grace_ps = longint'(grace_ns * 1000.0);
      end
    end
  endfunction

  function automatic int new_frame(int id);
    frame_record_t record;
    record.id           = id;
    record.resolved     = 0;
    record.refused      = 0;
    record.measure      = 0;
    record.timed        = 0;
    record.flagged      = 0;
    record.base         = pool_used;
    record.count        = 0;
    record.delay        = 0;
    record.shifts       = 3'b111;
    record.consumed     = 0;
    record.output_ps    = -1;
    record.cut_ps       = -1;
    record.cut_grace_ps = 0;
    record.first_ps     = -1;
    record.last_ps      = -1;
    record.previous_first_ps = -1000000;
    record.previous_taken_ps = -1000000;
    record.beats_cycle  = -1;
    record.gaps         = 0;
    frames.push_back(record);
    return frames.size() - 1;
  endfunction

  function automatic int frame_slot(int id);
    for (int i = 0; i < frames.size(); i++) begin
      if (frames[i].id == id)
        return i;
    end
    return -1;
  endfunction

  // ----------------------------------------------------------------------
  // Frame start
  // ----------------------------------------------------------------------

  // expected_pool holds each frame as a stream with D zero samples ahead of
  // its samples. The read side puts 2 floor(D / 2) + s zero samples ahead,
  // with the shift s chosen at the start, so a frame is compared with both
  // alignments that its D allows until its words leave only one.
  localparam real    SAMPLE_PS          = 1562.5;
  localparam longint FRAME_TOLERANCE_PS = 1015;
  localparam longint FIRST_WORD_PS      = 2580;

  longint  frame_error_worst_ps;
  longint  frame_error_low_ps;
  longint  frame_error_high_ps;
  int      frames_timed;
  int      late_expected;
  int      late_seen;
  int      late_shift;
  int      underrun_expected;
  longint  late_log [$];
  longint  underrun_log [$];
  longint  head_word_times [$];
  longint  played_first_ps;
  longint  played_taken_ps;

  // Bins of the frame-phase sweep: the position of R in the clk_tx cycle
  // in sixteenths, D mod 2 with the whole sample r nearest R, and the
  // position of the clk_tx edges in the eighth of a clk_core cycle that
  // the stamps resolve, in eight steps of 15.625 ps
  bit      phase_bins_on;
  int      phase_bins [0:15];
  longint  phase_worst_ps [0:15];
  int      whole_bins [0:3];
  int      fine_bins [0:7];

  function automatic logic [95:0] expected_sample(frame_record_t frame, int index);
    logic [191:0] word;
    logic [95:0]  sample;
    sample = '0;
    if (index < 0 || index >= 2 * frame.count)
      return sample;
    word = expected_pool[frame.base + index / 2];
    for (int chain = 0; chain < 4; chain++)
      sample[24 * chain +: 24] = word[48 * chain + 24 * (index % 2) +: 24];
    return sample;
  endfunction

  function automatic logic [191:0] expected_word(frame_record_t frame, int offset, int index);
    logic [95:0]  low;
    logic [95:0]  high;
    logic [191:0] word;
    low  = expected_sample(frame, 2 * index - offset);
    high = expected_sample(frame, 2 * index + 1 - offset);
    for (int chain = 0; chain < 4; chain++) begin
      word[48 * chain +: 24]      = low[24 * chain +: 24];
      word[48 * chain + 24 +: 24] = high[24 * chain +: 24];
    end
    return word;
  endfunction

  // Offset e = s - (D mod 2) of the stream, coded as bit e + 1 of shifts
  function automatic int first_offset(int shifts);
    for (int offset = -1; offset <= 1; offset++) begin
      if (shifts[offset + 1])
        return offset;
    end
    return 0;
  endfunction

  function automatic int allowed_shifts(int delay);
    return delay % 2 == 1 ? 3'b011 : 3'b110;
  endfunction

  function automatic logic [31:0] tx_errors_expected();
    return {16'(underrun_expected), 16'(late_expected)};
  endfunction

  function automatic int frame_words(frame_record_t frame);
    return frame.count + first_offset(frame.shifts);
  endfunction

  function automatic int frame_shift(frame_record_t frame);
    return first_offset(frame.shifts) + frame.delay % 2;
  endfunction

  // Time of the clk_tx edge at or before a time, from the clock generator
  function automatic real tx_edge_before(real time_ns);
    return tx_origin + $floor((time_ns - tx_origin) / tx_period) * tx_period;
  endfunction

  // The conditions under which the specification says a frame is sure to
  // be on time, with clk_tx steady for the 100 cycles before R
  function automatic bit sure_on_time(frame_record_t frame);
    longint beats_due_ps;
    beats_due_ps = frame.output_ps - 1000 * longint'(40 - 3 * (frame.delay / 2));
    foreach (tx_clock_changes[i]) begin
      if (tx_clock_changes[i] * 1000.0 > real'(frame.output_ps - 100000) && tx_clock_changes[i] * 1000.0 <= real'(frame.first_ps))
        return 0;
    end
    return frame.previous_first_ps <= frame.output_ps - 48000
           && frame.previous_taken_ps <= frame.output_ps - 9000
           && frame.beats_cycle >= 0 && cycle_start(frame.beats_cycle + 1) * 1000.0 <= real'(beats_due_ps);
  endfunction

  function automatic void count_late(frame_record_t frame);
    late_expected++;
    late_seen++;
    late_shift = frame_shift(frame);
    late_log.push_back(frame.first_ps);
  endfunction

  // The start error of a frame is its first word's time less R, plus e
  // samples for its stream offset e. Sample 0's error is taken from the
  // word that carries it, so a gap ahead of sample 0 adds to it. A frame
  // whose start error exceeds the tolerance is late. A frame that is sure
  // to be on time must have sample 0 within the tolerance.
  function automatic void frame_start_check(int slot);
    frame_record_t frame;
    longint        start_error_ps;
    longint        sample_error_ps;
    longint        due_ps;
    int            position;

    frame = frames[slot];
    frames[slot].timed = 1;
    if (frame.output_ps < 0)
      return;
    start_error_ps = frame.first_ps - frame.output_ps + longint'(real'(first_offset(frame.shifts)) * SAMPLE_PS);
    position       = frame.delay + first_offset(frame.shifts);
    if (position / 2 < head_word_times.size())
      sample_error_ps = head_word_times[position / 2] + longint'(real'(position % 2) * SAMPLE_PS)
                        - frame.output_ps - longint'(real'(frame.delay) * SAMPLE_PS);
    else
      sample_error_ps = start_error_ps;

    // A request with the late flag never waits for its count
    if (frame.flagged) begin
      note($sformatf("frame %0d: late by its request's flag, first word %0.3f ns from R", frame.id,
                     start_error_ps / 1000.0));
      count_late(frame);
      if (frame.first_ps < frame.output_ps - 32000)
        fail($sformatf("frame %0d: late-flag frame left at %0.3f ns, before its request could be sent (R %0.3f ns)",
                       frame.id, frame.first_ps / 1000.0, frame.output_ps / 1000.0));
      return;
    end

    if (start_error_ps < -FRAME_TOLERANCE_PS) begin
      fail($sformatf("frame %0d: first word %0d ps early (D %0d, first word %0.3f ns, R %0.3f ns)", frame.id,
                     -start_error_ps, frame.delay, frame.first_ps / 1000.0, frame.output_ps / 1000.0));
      return;
    end
    if (start_error_ps > FRAME_TOLERANCE_PS && sure_on_time(frame)) begin
      fail($sformatf("frame %0d: first word %0d ps late (D %0d, first word %0.3f ns, R %0.3f ns)", frame.id,
                     start_error_ps, frame.delay, frame.first_ps / 1000.0, frame.output_ps / 1000.0));
      return;
    end

    // Late, two clk_tx cycles after the previous frame's last word taken
    // from the line, or later only when the request or the beats came later
    if (start_error_ps > FRAME_TOLERANCE_PS) begin
      note($sformatf("frame %0d: late, first word %0.3f ns after R and %0.3f ns after the previous frame's last word",
                     frame.id, start_error_ps / 1000.0, (frame.first_ps - frame.previous_taken_ps) / 1000.0));
      count_late(frame);
      due_ps = frame.previous_taken_ps + 2 * 3125;
      if (frame.first_ps < due_ps - 10)
        fail($sformatf("late frame %0d: first word at %0.3f ns, %0d ps after the previous frame's last word",
                       frame.id, frame.first_ps / 1000.0, frame.first_ps - frame.previous_taken_ps));
      else if (frame.first_ps > due_ps + 10 && frame.previous_taken_ps - frame.previous_first_ps >= 40000
               && frame.output_ps - 32000 <= frame.previous_taken_ps - 20000
               && frame.beats_cycle >= 0 && cycle_start(frame.beats_cycle) * 1000.0 <= real'(frame.previous_taken_ps - 40000))
        fail($sformatf("late frame %0d: first word at %0.3f ns, %0d ps after the previous frame's last word",
                       frame.id, frame.first_ps / 1000.0, frame.first_ps - frame.previous_taken_ps));
      return;
    end

    // On time
    if (sample_error_ps - start_error_ps > 10)
      note($sformatf("frame %0d: on time, s %0d, sample 0 %0d ps from its due time after a gap", frame.id,
                     frame_shift(frame), sample_error_ps));
    else
      note($sformatf("frame %0d: on time, s %0d, sample 0 %0d ps from its due time", frame.id, frame_shift(frame),
                     sample_error_ps));
    if (frame.first_ps - frame.output_ps > FIRST_WORD_PS || frame.output_ps - frame.first_ps > FIRST_WORD_PS)
      fail($sformatf("frame %0d: first word of an on-time frame %0d ps from R", frame.id,
                     frame.first_ps - frame.output_ps));
    if (sample_error_ps < -FRAME_TOLERANCE_PS || (sure_on_time(frame) && sample_error_ps > FRAME_TOLERANCE_PS))
      fail($sformatf("frame %0d: sample 0 %0d ps from its due time (D %0d, s %0d, R %0.3f ns)", frame.id,
                     sample_error_ps, frame.delay, frame_shift(frame), frame.output_ps / 1000.0));
    if (sample_error_ps - start_error_ps > 10 || start_error_ps - sample_error_ps > 10)
      return;
    if (sample_error_ps > frame_error_high_ps || frames_timed == 0)
      frame_error_high_ps = sample_error_ps;
    if (sample_error_ps < frame_error_low_ps || frames_timed == 0)
      frame_error_low_ps = sample_error_ps;
    if (sample_error_ps > frame_error_worst_ps)
      frame_error_worst_ps = sample_error_ps;
    if (-sample_error_ps > frame_error_worst_ps)
      frame_error_worst_ps = -sample_error_ps;
    frames_timed++;

    if (phase_bins_on) begin
      real due_ns;
      real fraction;
      real lead;
      int  sixteenth;
      due_ns    = real'(frame.output_ps) / 1000.0;
      fraction  = due_ns - tx_edge_before(due_ns);
      sixteenth = int'($floor(fraction / tx_period * 16.0)) % 16;
      lead      = fraction - 0.125 * $floor(fraction / 0.125);
      phase_bins[sixteenth]++;
      if (sample_error_ps > phase_worst_ps[sixteenth] || -sample_error_ps > phase_worst_ps[sixteenth])
        phase_worst_ps[sixteenth] = sample_error_ps < 0 ? -sample_error_ps : sample_error_ps;
      whole_bins[2 * (frame.delay % 2) + int'($floor(fraction * 1000.0 / SAMPLE_PS + 0.5)) % 2]++;
      fine_bins[int'($floor((0.125 - lead) / 0.015625)) % 8]++;
    end
  endfunction

  function automatic void dac_check();
    while (dac_queue.size() > 0 && frames.size() > 0) begin
      dac_word_t     word;
      frame_record_t head;
      int            alive;

      word = dac_queue[0];
      head = frames[0];
      if (head.cut_ps >= 0 && word.time_ps > head.cut_ps + head.cut_grace_ps) begin
        void'(frames.pop_front());
        continue;
      end
      if (!head.resolved)
        break;
      if (head.refused || head.consumed >= frame_words(head)) begin
        void'(frames.pop_front());
        continue;
      end

      // Word against each alignment still open
      if (head.consumed == 0) begin
        frames[0].first_ps          = word.time_ps;
        frames[0].previous_first_ps = played_first_ps;
        frames[0].previous_taken_ps = played_taken_ps;
        frames[0].shifts            = head.shifts & allowed_shifts(head.delay);
        head                        = frames[0];
        played_first_ps             = word.time_ps;
        head_word_times.delete();
      end
      head_word_times.push_back(word.time_ps);
      alive = 0;
      for (int offset = -1; offset <= 1; offset++) begin
        if (head.shifts[offset + 1] && word.data === expected_word(head, offset, head.consumed))
          alive = alive | (1 << (offset + 1));
      end
      if (alive == 0) begin
        fail($sformatf("frame %0d word %0d of %0d at %0.3f ns: expected %048h got %048h",
                       head.id, head.consumed, frame_words(head), word.time_ps / 1000.0,
                       expected_word(head, first_offset(head.shifts), head.consumed), word.data));
        alive = head.shifts;
      end
      frames[0].shifts = alive;

      // The first gap of a frame counts as its underrun
      if (head.consumed != 0 && word.time_ps > frames[0].last_ps + 4000) begin
        if (frames[0].gaps == 0) begin
          underrun_expected++;
          underrun_log.push_back(frames[0].last_ps + 3125);
        end
        frames[0].gaps = frames[0].gaps + 1;
      end
      frames[0].last_ps  = word.time_ps;
      frames[0].consumed = head.consumed + 1;
      last_dac_ps = word.time_ps;
      void'(dac_queue.pop_front());
      if (!frames[0].timed && $countones(alive) == 1)
        frame_start_check(0);

      // With s = 1 the last word pairs a held sample with a zero and is
      // not taken from the line
      if (!(frames[0].consumed == frame_words(frames[0]) && frame_shift(frames[0]) == 1))
        played_taken_ps = word.time_ps;

      if (frames[0].consumed == frame_words(frames[0])) begin
        if (!frames[0].timed)
          frame_start_check(0);
        frames_checked++;
        if (frames[0].measure) begin
          dac_msps = 2.0 * frames[0].consumed * 1.0e6 / real'(frames[0].last_ps - frames[0].first_ps + 3125);
          dac_msps_seen = 1;
          if (frames[0].gaps != 0)
            note($sformatf("frame %0d had %0d underrun gaps", frames[0].id, frames[0].gaps));
        end
        void'(frames.pop_front());
      end
    end
    if (dac_queue.size() > 0 && frames.size() == 0) begin
      fail($sformatf("DAC word at %0.3f ns with no frame expected: %048h",
                     dac_queue[0].time_ps / 1000.0, dac_queue[0].data));
      dac_queue.delete();
    end
  endfunction

  function automatic bit frames_pending();
    for (int i = 0; i < frames.size(); i++) begin
      if (frames[i].cut_ps < 0 && !(frames[i].resolved && (frames[i].refused || frames[i].consumed >= frame_words(frames[i]))))
        return 1;
    end
    return 0;
  endfunction

  // Waits until every expected word has left and the line is quiet
  task automatic drain_dac(int quiet_cycles); /*verilator no_inline_task*/
    int quiet;
    int waited;
    quiet  = 0;
    waited = 0;
    while (quiet < quiet_cycles && waited < 20000) begin
      @(core_tick);
      waited++;
      if (dac_valid || dac_queue.size() > 0 || frames_pending())
        quiet = 0;
      else
        quiet++;
    end
    dac_check();
    for (int i = 0; i < frames.size(); i++) begin
      if (frames[i].cut_ps < 0 && frames[i].resolved && !frames[i].refused
          && frames[i].consumed < frame_words(frames[i]))
        fail($sformatf("frame %0d: %0d of %0d words left the DAC", frames[i].id,
                       frames[i].consumed, frame_words(frames[i])));
      if (!frames[i].resolved && frames[i].cut_ps < 0)
        fail($sformatf("frame %0d was never resolved", frames[i].id));
    end
    frames.delete();
  endtask

  // ======================================================================
  // Tone driver
  // ======================================================================

  int tone_interval_sum;
  int tone_interval_count;

  task automatic tone_idle_inputs(); /*verilator no_inline_task*/
    tone_valid = 0;
    tone_data  = {random_word(), random_word(), random_word(), random_word()};
    tone_index = 12'(random_word());
    tone_peer  = 4'(random_word());
  endtask

  // Offers tones first .. first+count-1 of a sounding held in tone_lines.
  // With first_cycle set, tone 0 is taken in that cycle (or the driver
  // fails). With last_cycle set, the final tone is offered only in that
  // cycle and must be taken there. Gaps are inserted only while the slack
  // to last_cycle allows. A core reset ends the drive early.
  task automatic drive_sounding(input int sounding, input logic [3:0] peer, input int first,
                                input int count, input longint first_cycle, input longint last_cycle,
                                input int gap_percent, input bit chained, input int skip_tone,
                                output bit completed, output longint final_cycle); /*verilator no_inline_task*/
    int     index;
    int     epoch;
    bit     offered;
    longint previous_cycle;
    logic [143:0] tone;

    completed      = 0;
    final_cycle    = -1;
    index          = first;
    epoch          = core_reset_epoch;
    offered        = 0;
    previous_cycle = -1;
    if ($realtime - core_edge_time < 0.09 || $realtime - core_edge_time > 0.11)
      @(core_tick);

    if (first_cycle >= 0) begin
      while (cycle_now < first_cycle - (chained ? 1 : 0)) begin
        tone_idle_inputs();
        @(core_tick);
      end
      if (cycle_now > first_cycle) begin
        fail($sformatf("sounding %0d: tone 0 due in cycle %0d, driver ready only in %0d",
                       sounding, first_cycle, cycle_now));
        return;
      end
    end

    forever begin
      // Transfer at the edge just passed
      if (offered && tone_taken) begin
        if (index == 0 && first_cycle >= 0 && taken_cycle != first_cycle)
          fail($sformatf("sounding %0d: tone 0 taken in cycle %0d, expected %0d",
                         sounding, taken_cycle, first_cycle));
        if (previous_cycle >= 0 && gap_percent == 0) begin
          tone_interval_sum += int'(taken_cycle - previous_cycle);
          tone_interval_count++;
        end
        previous_cycle = taken_cycle;
        index++;
        if (index == skip_tone)
          index++;
        if (index >= first + count) begin
          final_cycle = taken_cycle;
          if (last_cycle >= 0 && taken_cycle != last_cycle)
            fail($sformatf("sounding %0d: last tone taken in cycle %0d, expected %0d",
                           sounding, taken_cycle, last_cycle));
          completed = 1;
          tone_idle_inputs();
          return;
        end
      end else if (offered && last_cycle >= 0 && index == first + count - 1 && cycle_now > last_cycle) begin
        fail($sformatf("sounding %0d: last tone not taken in cycle %0d", sounding, last_cycle));
        tone_idle_inputs();
        return;
      end
      if (core_reset_epoch != epoch) begin
        tone_idle_inputs();
        return;
      end

      // Offer for the next edge
      offered = 1;
      if (last_cycle >= 0 && index == first + count - 1) begin
        if (gap_percent > 0 && cycle_now < last_cycle)
          offered = 0;
        else if (cycle_now > last_cycle) begin
          fail($sformatf("sounding %0d: cycle %0d passed before its last tone", sounding, last_cycle));
          return;
        end
      end else if (gap_percent > 0 && random_chance(gap_percent)) begin
        longint slack;
        slack = 1 << 30;
        if (last_cycle >= 0)
          slack = last_cycle - (cycle_now + 2 * longint'(first + count - 1 - index));
        if (slack > 24)
          offered = 0;
      end
      if (offered) begin
        tone       = tone_lines[4096 * sounding + index];
        tone_valid = 1;
        tone_data  = tone[127:0];
        tone_index = tone[139:128];
        tone_group = int'(tone[138:128]) / 64;
        tone_peer  = peer;
      end else begin
        tone_idle_inputs();
      end
      @(core_tick);
    end
  endtask

  // ======================================================================
  // Update and snapshot checks
  // ======================================================================

  function automatic realtime cycle_start(longint cycle);
    return cycle_time + real'(cycle - cycle_now) * core_period;
  endfunction

  function automatic peer_state_t state_from_words(int line);
    peer_state_t state;
    state.phase  = state_words[line + 0];
    state.freq   = state_words[line + 1];
    state.timing = state_words[line + 2];
    state.stamp  = {state_words[line + 4][15:0], state_words[line + 3]};
    state.valid  = state_words[line + 4][16];
    state.ppp    = state_words[line + 5];
    state.ppf    = state_words[line + 6];
    state.pff    = state_words[line + 7];
    state.ptt    = state_words[line + 8];
    state.ppt    = state_words[line + 9];
    state.pft    = state_words[line + 10];
    return state;
  endfunction

  int snapshot_lock;

  task automatic read_snapshot(input logic [3:0] peer, output logic [31:0] words [0:10]); /*verilator no_inline_task*/
    while (snapshot_lock != 0)
      @(pclk_tick);
    snapshot_lock = 1;
    apb_write(REG_PEER_SEL, {28'b0, peer});
    for (int i = 0; i < 11; i++)
      apb_read(REG_SNAP_PHASE + 12'(4 * i), words[i]);
    snapshot_lock = 0;
  endtask

  function automatic logic [31:0] snapshot_word(peer_state_t state, logic [3:0] peer, int index);
    case (index)
      0:       return state.phase;
      1:       return state.freq;
      2:       return state.timing;
      3:       return state.stamp[31:0];
      4:       return {8'b0, peer, 3'b0, state.valid, state.stamp[47:32]};
      5:       return state.ppp;
      6:       return state.ppf;
      7:       return state.pff;
      8:       return state.ptt;
      9:       return state.ppt;
      default: return state.pft;
    endcase
  endfunction

  function automatic string snapshot_name(int index);
    case (index)
      0:       return "SNAP_PHASE";
      1:       return "SNAP_FREQ";
      2:       return "SNAP_TIMING";
      3:       return "SNAP_STAMP_LO";
      4:       return "SNAP_STAMP_HI";
      5:       return "SNAP_PPP";
      6:       return "SNAP_PPF";
      7:       return "SNAP_PFF";
      8:       return "SNAP_PTT";
      9:       return "SNAP_PPT";
      default: return "SNAP_PFT";
    endcase
  endfunction

  // Waits for the update of a completed sounding, measures its latency and
  // compares the snapshot. With expect_differ set, at least one of phase,
  // freq and timing must differ and the rest must match.
  task automatic check_update(input string what, input logic [3:0] peer, input peer_state_t expected,
                              input longint last_cycle, input bit expect_differ); /*verilator no_inline_task*/
    logic [31:0] status;
    logic [31:0] last_latency;
    logic [31:0] words [0:10];
    realtime     tone_edge;
    int          poll_latency;
    int          epoch;
    bit          differs;

    epoch     = core_reset_epoch;
    tone_edge = cycle_start(last_cycle) + core_period;
    updates_expected++;

    // Poll STATUS.UPDATES, with other register traffic held back
    poll_active++;
    forever begin
      logic [31:0] rdata;
      bit          error;
      bit          abandoned;
      realtime     setup_edge;
      realtime     done_edge;
      int          edges;

      apb_access(0, REG_STATUS, 0, APB_PROMPT, rdata, error, abandoned, setup_edge, done_edge, edges);
      if (core_reset_epoch != epoch) begin
        poll_active--;
        return;
      end
      if (abandoned)
        continue;
      if (error) begin
        fail($sformatf("%s: STATUS read failed", what));
        poll_active--;
        return;
      end
      if (rdata[15:0] == 16'(updates_expected)) begin
        poll_latency = int'($ceil((done_edge - tone_edge) / core_period - 0.001));
        break;
      end
      if (rdata[15:0] != 16'(updates_expected - 1)) begin
        fail($sformatf("%s: STATUS.UPDATES is %0d, expected %0d or %0d", what, rdata[15:0],
                       updates_expected - 1, updates_expected));
        poll_active--;
        return;
      end
      if ($realtime - tone_edge > 3000.0 * core_period) begin
        fail($sformatf("%s: no update within 3000 cycles of the last tone", what));
        poll_active--;
        return;
      end
    end
    poll_active--;

    apb_read(REG_LAST_LATENCY, last_latency);
    if (core_reset_epoch != epoch)
      return;
    if (last_latency[31:16] != 0 || last_latency[15:0] > 600)
      fail($sformatf("%s: LAST_LATENCY is %0d, beyond 600 cycles", what, last_latency));
    if (int'(last_latency[15:0]) > poll_latency + 1)
      fail($sformatf("%s: LAST_LATENCY %0d exceeds the polled bound %0d", what, last_latency[15:0],
                     poll_latency));
    if (int'(last_latency[15:0]) > update_latency_max)
      update_latency_max = int'(last_latency[15:0]);
    if (poll_latency > update_latency_max)
      update_latency_max = poll_latency;
    update_latency_seen = 1;
    note($sformatf("%s: update after %0d cycles (LAST_LATENCY %0d)", what, poll_latency, last_latency[15:0]));

    read_snapshot(peer, words);
    if (core_reset_epoch != epoch)
      return;
    differs = 0;
    for (int i = 0; i < 11; i++) begin
      logic [31:0] want;
      want = snapshot_word(expected, peer, i);
      if (expect_differ && i < 3) begin
        if (words[i] != want)
          differs = 1;
      end else if (words[i] !== want) begin
        fail($sformatf("%s: %s expected 0x%08h got 0x%08h", what, snapshot_name(i), want, words[i]));
      end
    end
    if (expect_differ && !differs)
      fail($sformatf("%s: estimate with the wrong sign table equals the correct one", what));
    if (!expect_differ) begin
      peer_table[peer] = expected;
    end else begin
      peer_table[peer]        = expected;
      peer_table[peer].phase  = words[0];
      peer_table[peer].freq   = words[1];
      peer_table[peer].timing = words[2];
    end
  endtask

  // ======================================================================
  // Transmit driver
  // ======================================================================

  localparam int FEED_FULL  = 0;
  localparam int FEED_640   = 1;
  localparam int FEED_GAPS  = 2;
  localparam int FEED_PAUSE = 3;

  // FEED_PAUSE holds tx_valid low at beat pause_beat for pause_cycles
  // cycles, and until cycle pause_until
  int          pause_beat;
  int          pause_cycles;
  longint      pause_until;
  longint      start_accepted_cycle;
  bit          start_cut;
  bit          flag_next_frame;
  int          last_frame_id;

  logic [96:0] model_beats [0:8191];
  bit          prediction_done;
  int          frame_counter;
  longint      model_output_cycle;

  task automatic tx_idle_inputs(); /*verilator no_inline_task*/
    tx_valid = 0;
    tx_last  = random_word() % 2;
    tx_data  = {random_word(), random_word(), random_word()};
  endtask

  // Offers a start until it is taken. Returns the cycle of acceptance, or
  // -1 when a core reset intervened.
  task automatic offer_start(input logic [31:0] start_time, input longint offer_cycle,
                             input bit stray_beats, output longint accepted); /*verilator no_inline_task*/
    int epoch;
    epoch    = core_reset_epoch;
    accepted = -1;
    if ($realtime - core_edge_time < 0.09 || $realtime - core_edge_time > 0.11)
      @(core_tick);
    while (offer_cycle >= 0 && cycle_now < offer_cycle) begin
      @(core_tick);
    end
    tx_start_valid = 1;
    tx_start_time  = start_time;
    if (stray_beats) begin
      tx_valid = 1;
      tx_data  = {random_word(), random_word(), random_word()};
      tx_last  = random_word() % 2;
    end
    for (int wait_cycles = 0; wait_cycles < 20000; wait_cycles++) begin
      @(core_tick);
      if (start_taken) begin
        accepted = taken_cycle;
        break;
      end
      if (core_reset_epoch != epoch)
        break;
    end
    if (accepted < 0 && core_reset_epoch == epoch)
      fail("transmit start not taken within 20000 cycles");
    start_accepted_cycle = accepted;
    start_cut            = accepted >= 0 && start_in_reset;
    tx_start_valid = 0;
    tx_start_time  = random_word();
    tx_idle_inputs();
  endtask

  // Feeds the beats of the open frame until tx_last is taken. The first
  // rise of tx_ready marks the end of the prediction. A refused frame, and
  // a frame cut by rst_tx_n once ready returns, must take a beat every
  // cycle. Returns early after a core reset.
  task automatic feed_frame(input bit from_case, input int first_line, input int beats, input int feed,
                            input int gap_percent, input bit refused, input int frame_id, input int line_delay,
                            output bit completed); /*verilator no_inline_task*/
    int   index;
    int   epoch;
    int   tx_epoch;
    int   tokens;
    int   paused;
    bit   offered;
    bit   discard;
    bit   discard_armed;
    logic [96:0] beat;

    completed       = 0;
    index           = 0;
    epoch           = core_reset_epoch;
    tx_epoch        = tx_reset_epoch;
    tokens          = 50;
    paused          = 0;
    offered         = 0;
    discard         = refused;
    discard_armed   = 0;
    prediction_done = 0;

    // A start taken in the first cycle of rst_tx_n opens a frame that is cut
    begin
      int slot;
      slot = frame_slot(frame_id);
      if (slot >= 0 && frames[slot].cut_ps >= 0)
        discard = 1;
    end

    forever begin
      if (offered && beat_taken) begin
        index++;
        if (index == 2 || beats == 1) begin
          int slot;
          slot = frame_slot(frame_id);
          if (slot >= 0 && frames[slot].beats_cycle < 0)
            frames[slot].beats_cycle = taken_cycle;
        end
        if (feed == FEED_640)
          tokens -= 25;
        if (index == beats) begin
          completed = 1;
          tx_idle_inputs();
          return;
        end
      end
      if (core_reset_epoch != epoch) begin
        tx_idle_inputs();
        return;
      end
      if (tx_reset_epoch != tx_epoch) begin
        tx_epoch      = tx_reset_epoch;
        discard       = 1;
        discard_armed = 0;
      end

      // Ready after the prediction, and during discard
      if (seen_tx_ready && rst_tx_n && rst_core_n) begin
        prediction_done = 1;
        if (discard)
          discard_armed = 1;
      end else if (discard_armed && rst_tx_n && rst_core_n) begin
        fail($sformatf("tx_ready low at beat %0d of a discarded frame", index));
        discard_armed = 0;
      end else if (!discard && prediction_done && line_delay >= 0 && rst_tx_n && rst_core_n) begin
        int fill;
        fill = line_delay / 2 + index / 2;
        for (int i = 0; i < frames.size(); i++) begin
          if (frames[i].id == frame_id)
            fill -= frames[i].consumed;
          else if (frames[i].resolved && !frames[i].refused && frames[i].cut_ps < 0)
            fill += frames[i].count - frames[i].consumed;
        end
        if (fill < 116)
          fail($sformatf("tx_ready low at beat %0d with about %0d words in the delay line", index, fill));
      end

      // Offer for the next edge
      if (feed == FEED_640) begin
        tokens += 16;
        if (tokens > 50)
          tokens = 50;
        offered = tokens >= 25;
      end else if (feed == FEED_GAPS) begin
        offered = !random_chance(gap_percent);
      end else if (feed == FEED_PAUSE && index == pause_beat && (paused < pause_cycles || cycle_now < pause_until)) begin
        offered = 0;
        paused++;
      end else begin
        offered = 1;
      end
      if (offered) begin
        beat     = from_case ? tx_lines[first_line + index][96:0] : model_beats[first_line + index];
        tx_valid = 1;
        tx_data  = beat[95:0];
        tx_last  = index == beats - 1;
      end else begin
        tx_idle_inputs();
      end
      @(core_tick);
    end
  endtask

  // Expected DAC words of a frame from its prediction and its beats
  function automatic void model_words(bit from_case, int first_line, int beats, prediction_t prediction,
                                      int slot);
    int delay;
    int count;
    delay = int'(prediction.delay);
    count = delay / 2 + (beats + 1) / 2 + delay % 2;
    frames[slot].base  = pool_used;
    frames[slot].count = count;
    frames[slot].delay = delay;
    for (int word = 0; word < count; word++) begin
      logic [191:0] value;
      value = '0;
      for (int half = 0; half < 2; half++) begin
        int sample;
        sample = 2 * word + half - delay;
        if (sample >= 0 && sample < beats) begin
          logic [96:0] beat;
          logic [31:0] phase;
          beat  = from_case ? tx_lines[first_line + sample][96:0] : model_beats[first_line + sample];
          phase = prediction.start + 32'(sample) * prediction.step;
          for (int chain = 0; chain < 4; chain++)
            value[48 * chain + 24 * half +: 24] = rotate_sample(beat[24 * chain +: 24], phase[31:16]);
        end
      end
      expected_pool[pool_used] = value;
      pool_used++;
    end
  endfunction

  function automatic void case_words(int first_line, int count, int delay, int slot);
    frames[slot].base  = pool_used;
    frames[slot].count = count;
    frames[slot].delay = delay;
    for (int word = 0; word < count; word++) begin
      expected_pool[pool_used] = dac_lines[first_line + word];
      pool_used++;
    end
  endfunction

  // Reads the PRED registers and ERRORS.REFUSED after a prediction.
  // Returns the index of the matching alternative, or -1 when a later
  // start overwrote the registers first.
  task automatic read_prediction(input string what, input prediction_t options [$], input bit refusal_allowed,
                                 output int choice, output bit refused); /*verilator no_inline_task*/
    logic [31:0] delay;
    logic [31:0] step;
    logic [31:0] phase;
    logic [31:0] output_time;
    logic [31:0] errors;
    int          starts_before;
    int          epoch;

    choice        = -1;
    refused       = 0;
    starts_before = starts_total;
    epoch         = core_reset_epoch;
    apb_read(REG_PRED_DELAY, delay);
    apb_read(REG_PRED_STEP, step);
    apb_read(REG_PRED_PHASE, phase);
    apb_read(REG_PRED_TIME, output_time);
    if (starts_total != starts_before || core_reset_epoch != epoch) begin
      choice = -2;
      return;
    end
    refused = delay[8];
    if (delay[31:9] != 0)
      fail($sformatf("%s: PRED_DELAY unused bits set (0x%08h)", what, delay));
    for (int i = 0; i < options.size(); i++) begin
      if (output_time != options[i].output_time[31:0])
        continue;
      if (options[i].refused && delay == 32'h100 && step == 0 && phase == 0) begin
        choice = i;
        break;
      end
      if (!options[i].refused && !delay[8] && delay[7:0] == options[i].delay && step == options[i].step
          && phase == options[i].start) begin
        choice = i;
        break;
      end
    end
    if (choice < 0 && refusal_allowed && delay == 32'h100 && step == 0 && phase == 0 && options.size() > 0
        && output_time == options[0].output_time[31:0])
      choice = options.size();
    if (choice < 0) begin
      if (options.size() > 0)
        fail({$sformatf("%s: prediction refused %0b D %0d step 0x%08h phase 0x%08h R 0x%08h, ", what, delay[8],
                        delay[7:0], step, phase, output_time),
              $sformatf("expected refused %0b D %0d step 0x%08h phase 0x%08h R 0x%08h", options[0].refused,
                        options[0].delay, options[0].step, options[0].start, options[0].output_time[31:0])});
      return;
    end
    if (refused)
      refused_expected++;
    apb_read(REG_ERRORS, errors);
    if (core_reset_epoch == epoch && errors[31:16] != 16'(refused_expected))
      fail($sformatf("%s: ERRORS.REFUSED is %0d, expected %0d", what, errors[31:16], refused_expected));
  endtask

  // Random samples that cover the full 12-bit range
  function automatic void make_model_beats(int beats);
    for (int i = 0; i < beats; i++) begin
      logic [95:0] data;
      data = {random_word(), random_word(), random_word()};
      if (random_chance(10))
        data = random_chance(50) ? {8{12'h7FF}} : {8{12'h800}};
      model_beats[i] = {i == beats - 1, data};
    end
  endfunction

  // One frame from the leader of the bench model, offered in the next
  // cycle with its first word due lead_cycles later. Returns 1 when the
  // frame was taken.
  task automatic model_frame(input string what, input int beats, input int feed, input int gap_percent,
                             input int lead_cycles, input bit expect_refused, input bit check_window,
                             output bit taken); /*verilator no_inline_task*/
    make_model_beats(beats);
    @(core_tick);
    model_frame_run(what, beats, feed, gap_percent, -1, cycle_now + 1 + longint'(lead_cycles), expect_refused,
                    check_window, taken);
  endtask

  // The same, offered in a given cycle with its first word due in a given
  // cycle (R)
  task automatic model_frame_at(input string what, input int beats, input longint offer_cycle,
                                input longint output_cycle, output bit taken); /*verilator no_inline_task*/
    make_model_beats(beats);
    model_frame_run(what, beats, FEED_FULL, 0, offer_cycle, output_cycle, 0, 1, taken);
  endtask

  task automatic model_frame_run(input string what, input int beats, input int feed, input int gap_percent,
                                 input longint offer_cycle, input longint output_cycle, input bit expect_refused,
                                 input bit check_window, output bit taken); /*verilator no_inline_task*/
    prediction_t options [$];
    prediction_t prediction;
    peer_state_t leader;
    longint      accepted;
    logic [31:0] start_time;
    logic [47:0] frame_time;
    int          slot;
    int          id;
    int          choice;
    bit          refused;
    bit          completed;

    // Frame time from the intended first word
    taken      = 0;
    frame_time = 48'(output_cycle + longint'(config_shadow[3][15:0]) + 200);
    start_time = frame_time[31:0];
    offer_start(start_time, offer_cycle, 0, accepted);
    if (accepted < 0)
      return;
    id = 1000 + frame_counter;
    frame_counter++;
    leader             = peer_table[leader_peer()];
    prediction         = predict(leader, 48'(accepted), start_time, config_shadow[3][15:0]);
    model_output_cycle = longint'(prediction.output_time);
    if (expect_refused && !prediction.refused)
      prediction.refused = 1;
    options.push_back(prediction);
    note($sformatf("%s: frame %0d of %0d beats taken in cycle %0d, R %0d, D %0d, refused %0b", what, id, beats,
                   accepted, prediction.output_time, prediction.delay, prediction.refused));
    slot          = new_frame(id);
    last_frame_id = id;
    if (!prediction.refused) begin
      model_words(0, 0, beats, prediction, slot);
      if (check_window)
        frames[slot].output_ps = longint'(cycle_start(longint'(prediction.output_time)) * 1000.0);
    end
    frames[slot].refused  = prediction.refused;
    frames[slot].resolved = 1;
    frames[slot].flagged  = flag_next_frame;
    flag_next_frame       = 0;
    if (start_cut) begin
      frames[slot].cut_ps = longint'($realtime * 1000.0);
      note($sformatf("%s: frame %0d taken in the first cycle of rst_tx_n", what, id));
    end

    fork
      feed_frame(0, 0, beats, feed, gap_percent, prediction.refused, id,
                 prediction.refused ? -1 : int'(prediction.delay), completed);
      begin
        int epoch;
        epoch = core_reset_epoch;
        while (!prediction_done && core_reset_epoch == epoch && !completed)
          @(core_tick);
        if (prediction_done && core_reset_epoch == epoch) begin
          read_prediction(what, options, 0, choice, refused);
          if (choice == 0 && !refused)
            taken = 1;
        end
      end
    join
  endtask

  // ======================================================================
  // Case player
  // ======================================================================

  int     case_shift;
  longint sounding_end [0:EVENT_WORDS/8-1];
  int     updates_running;

  // The expected state of a case sounding, moved by a time shift
  function automatic peer_state_t case_state(int event_index, longint shift);
    peer_state_t state;
    state       = state_from_words(16 * int'(event_word(event_index, 5)));
    state.stamp = state.stamp + 48'(shift);
    return state;
  endfunction

  task automatic case_sounding(input int event_index, input int gap_percent, input bit chained,
                               input bit check_updates); /*verilator no_inline_task*/
    int          sounding;
    logic [3:0]  peer;
    longint      first_cycle;
    longint      last_cycle;
    longint      final_cycle;
    bit          completed;
    peer_state_t expected;

    sounding    = int'(event_word(event_index, 1));
    peer        = event_word(event_index, 2)[3:0];
    first_cycle = longint'(event_word(event_index, 3)) + case_shift;
    last_cycle  = longint'(event_word(event_index, 4)) + case_shift;
    drive_sounding(sounding, peer, 0, 4096, gap_percent == 0 ? first_cycle : -1, last_cycle,
                   gap_percent, chained, -1, completed, final_cycle);
    sounding_end[event_index] = final_cycle;
    if (!completed)
      return;
    expected = case_state(event_index, case_shift);
    if (check_updates && !event_word(event_index, 6)[1]) begin
      if (expected.stamp != 48'(final_cycle) - 48'(config_shadow[2][15:0]))
        note($sformatf("event %0d: expected stamp 0x%012h, t_last less RX_LATENCY gives 0x%012h",
                       event_index, expected.stamp, 48'(final_cycle) - 48'(config_shadow[2][15:0])));
      fork
        begin
          int expected_updates;
          updates_running++;
          check_update($sformatf("%s sounding %0d (peer %0d)", case_name, sounding, peer), peer, expected,
                       final_cycle, event_word(event_index, 6)[0]);
          expected_updates = int'(state_words[16 * event_word(event_index, 5) + 11]);
          if (case_shift == 0 && gap_percent == 0 && updates_expected != expected_updates)
            fail($sformatf("%s sounding %0d: the case expects UPDATES %0d after it, the bench counts %0d",
                           case_name, sounding, expected_updates, updates_expected));
          updates_running--;
        end
      join_none
    end
  endtask

  // Alternatives for a case frame: the case's own prediction, and when an
  // update of the leader may meet the start, the bench model before and
  // after that update
  task automatic case_frame(input int event_index, input int feed, input int gap_percent,
                            input longint offer_cycle, input bit stray_beats); /*verilator no_inline_task*/
    prediction_t options [$];
    prediction_t prediction;
    int          frame;
    int          beats;
    int          first_line;
    int          dac_line;
    int          dac_count;
    int          slot;
    int          choice;
    bit          refused;
    bit          refusal_allowed;
    bit          ambiguous;
    bit          completed;
    longint      accepted;
    longint      margin;
    logic [31:0] start_time;
    logic [3:0]  leader;

    frame      = int'(event_word(event_index, 1));
    beats      = int'(event_word(event_index, 2));
    start_time = event_word(event_index, 3) + 32'(case_shift);
    first_line = int'(event_word(event_index, 6));
    dac_line   = int'(event_word(event_index, 7));
    dac_count  = int'(pred_words[8 * frame + 5]);

    offer_start(start_time, offer_cycle, stray_beats, accepted);
    if (accepted < 0)
      return;
    frame_counter++;

    prediction.refused     = pred_words[8 * frame] != 0;
    prediction.step        = pred_words[8 * frame + 1];
    prediction.start       = pred_words[8 * frame + 2];
    prediction.delay       = pred_words[8 * frame + 3][7:0];
    prediction.output_time = {pred_words[8 * frame + 6][15:0], pred_words[8 * frame + 4]} + 48'(case_shift);
    prediction.frame_time  = 0;
    options.push_back(prediction);

    // Updates that may meet this start
    leader          = leader_peer();
    ambiguous       = 0;
    refusal_allowed = 0;
    margin          = longint'(prediction.output_time) - accepted;
    for (int i = 0; i < event_index; i++) begin
      longint last_cycle;
      if (event_word(i, 0) != 1)
        continue;
      last_cycle = longint'(event_word(i, 4)) + case_shift;
      if (accepted >= last_cycle - 200 && accepted <= last_cycle + 700) begin
        if (margin < 144 + 200 + 700)
          refusal_allowed = 1;
        if (event_word(i, 2)[3:0] == leader) begin
          peer_state_t state_before;
          peer_state_t state_after;
          ambiguous = 1;
          state_before = '0;
          state_after  = case_state(i, case_shift);
          for (int j = 0; j < i; j++) begin
            if (event_word(j, 0) == 1 && event_word(j, 2)[3:0] == leader)
              state_before = case_state(j, case_shift);
          end
          options.push_back(predict(state_before, 48'(accepted), start_time, config_shadow[3][15:0]));
          options.push_back(predict(state_after, 48'(accepted), start_time, config_shadow[3][15:0]));
        end
      end
    end
    if (margin < 144 + 200)
      refusal_allowed = 1;
    if (margin < 144 && !prediction.refused)
      fail($sformatf("frame %0d: the case expects a start %0d cycles ahead of R to be taken", frame, margin));

    slot = new_frame(frame);
    frames[slot].measure = feed == FEED_640 && beats >= 2000;
    if (!ambiguous && !refusal_allowed) begin
      frames[slot].refused = prediction.refused;
      if (!prediction.refused)
        case_words(dac_line, dac_count, int'(prediction.delay), slot);
      frames[slot].output_ps = longint'(cycle_start(longint'(prediction.output_time)) * 1000.0);
      frames[slot].resolved = 1;
    end

    fork
      feed_frame(1, first_line, beats, feed, gap_percent, prediction.refused && !refusal_allowed, frame,
                 ambiguous || refusal_allowed || prediction.refused ? -1 : int'(prediction.delay), completed);
      begin
        int epoch;
        epoch = core_reset_epoch;
        while (!prediction_done && core_reset_epoch == epoch && !completed)
          @(core_tick);
        if (prediction_done && core_reset_epoch == epoch) begin
          read_prediction($sformatf("%s frame %0d", case_name, frame), options, refusal_allowed, choice,
                          refused);
          slot = frame_slot(frame);
          if (choice == -2) begin
            note($sformatf("frame %0d: PRED registers overwritten before they were read", frame));
            if (slot >= 0 && !frames[slot].resolved)
              fail($sformatf("frame %0d: ambiguous prediction could not be read back", frame));
          end else if (choice >= 0 && slot >= 0 && !frames[slot].resolved) begin
            frames[slot].refused = refused;
            if (!refused) begin
              if (choice == 0)
                case_words(dac_line, dac_count, int'(prediction.delay), slot);
              else
                model_words(1, first_line, beats, options[choice], slot);
              frames[slot].output_ps = longint'(cycle_start(longint'(options[choice].output_time)) * 1000.0);
            end
            frames[slot].resolved = 1;
            if (choice != 0)
              note($sformatf("frame %0d: prediction matched alternative %0d", frame, choice));
          end else if (choice == -1 && slot >= 0 && !frames[slot].resolved) begin
            frames[slot].refused  = 1;
            frames[slot].resolved = 1;
          end
        end
      end
    join
  endtask

  // Plays every event of the loaded case as written, with the tones held
  // valid through back-to-back soundings
  task automatic play_case(input int feed); /*verilator no_inline_task*/
    fork
      begin
        longint previous_last;
        previous_last = -10;
        for (int i = 0; i < event_count; i++) begin
          if (event_word(i, 0) == 1) begin
            case_sounding(i, 0, longint'(event_word(i, 3)) + case_shift == previous_last + 2, 1);
            previous_last = sounding_end[i];
          end else if (event_word(i, 0) == 3) begin
            while (cycle_now < longint'(event_word(i, 1)) + case_shift)
              @(core_tick);
          end
        end
      end
      begin
        for (int i = 0; i < event_count; i++) begin
          if (event_word(i, 0) == 2)
            case_frame(i, feed, 0, longint'(event_word(i, 4)) + case_shift, 0);
          else if (event_word(i, 0) == 3) begin
            while (cycle_now < longint'(event_word(i, 1)) + case_shift)
              @(core_tick);
          end
        end
      end
    join
    wait_updates();
  endtask

  task automatic wait_updates(); /*verilator no_inline_task*/
    while (updates_running > 0)
      @(core_tick);
  endtask

  // ======================================================================
  // Start-up
  // ======================================================================

  task automatic initial_reset(); /*verilator no_inline_task*/
    rst_core_n     = 0;
    rst_tx_n       = 0;
    presetn        = 0;
    scan_mode      = 0;
    scan_en        = 0;
    scan_in        = '0;
    tone_idle_inputs();
    tx_idle_inputs();
    tx_start_valid = 0;
    tx_start_time  = '0;
    apb_idle_inputs();
    core_reset_begin();
    tx_reset_begin();
    apb_reset_begin();
    #100.8;
    rst_core_n      = 1;
    presetn         = 1;
    core_reset_rise = $realtime;
    apb_reset_rise  = $realtime;
    #0.1;
    rst_tx_n       = 1;
    tx_reset_rise  = $realtime;
    reset_activity = $realtime;
    repeat (300)
      @(core_tick);
  endtask

  // Monitors judge outputs only once the first reset has acted
  initial begin
    monitors_on = 0;
    #20.0;
    monitors_on = 1;
  end

  // Resets, loads the case, writes its registers and moves the case in
  // time when the writes end after its first tone is due
  task automatic start_case(string name, bit allow_shift); /*verilator no_inline_task*/
    longint first_cycle;
    initial_reset();
    load_case(name);
    write_case_registers(1);
    case_shift  = 0;
    first_cycle = -1;
    for (int i = 0; i < event_count; i++) begin
      if (event_word(i, 0) == 1) begin
        first_cycle = longint'(event_word(i, 3));
        break;
      end
    end
    if (first_cycle >= 0 && first_cycle < cycle_now + 50) begin
      if (!allow_shift)
        fail($sformatf("case %s: the first tone is due in cycle %0d, registers written by cycle %0d",
                       name, first_cycle, cycle_now));
      case_shift = int'(cycle_now + 50 - first_cycle);
      note($sformatf("case %s: events moved by %0d cycles after the register writes", name, case_shift));
    end
  endtask

  // ======================================================================
  // Reusable soundings of the workload case
  // ======================================================================

  // Indexes of soundings that initialise their peer, so that they can be
  // replayed at any time under any peer number
  int init_events [$];

  function automatic void find_init_soundings();
    bit seen [0:15];
    init_events.delete();
    for (int p = 0; p < 16; p++)
      seen[p] = 0;
    for (int i = 0; i < event_count; i++) begin
      if (event_word(i, 0) == 1) begin
        logic [3:0] peer;
        peer = event_word(i, 2)[3:0];
        if (!seen[peer] && !event_word(i, 6)[1])
          init_events.push_back(i);
        seen[peer] = 1;
      end
    end
  endfunction

  // Expected state of an initialising sounding replayed with its last
  // tone in final_cycle, under the configuration now in the shadow
  function automatic peer_state_t replay_state(int event_index, longint final_cycle);
    peer_state_t state;
    logic [31:0] case_scale;
    int          angle;
    bit          found;

    state       = state_from_words(16 * int'(event_word(event_index, 5)));
    case_scale  = case_register(REG_FREQ_SCALE, 32'h0004_1893);
    state.stamp = 48'(final_cycle) - 48'(config_shadow[2][15:0]);
    if (config_shadow[4] != (case_scale & 32'h000F_FFFF)) begin
      angle = freq_angle(state.freq, case_scale, found);
      if (!found)
        fail($sformatf("event %0d: no frequency angle gives freq 0x%08h", event_index, state.freq));
      state.freq = scaled_freq(angle, config_shadow[4]);
    end
    state.ppp = config_shadow[5];
    state.pff = config_shadow[6];
    state.ptt = config_shadow[7];
    state.ppf = 0;
    state.ppt = 0;
    state.pft = 0;
    return state;
  endfunction

  // Replays an initialising sounding as a new peer and checks its update
  task automatic replay_sounding(input int init_index, input logic [3:0] peer, input int gap_percent,
                                 input int stop_after, output bit completed); /*verilator no_inline_task*/
    int          event_index;
    longint      final_cycle;
    peer_state_t expected;

    event_index = init_events[init_index % init_events.size()];
    drive_sounding(int'(event_word(event_index, 1)), peer, 0, stop_after, -1, -1, gap_percent, 0, -1,
                   completed, final_cycle);
    if (!completed || stop_after < 4096)
      return;
    expected = replay_state(event_index, final_cycle);
    check_update($sformatf("replay of event %0d as peer %0d", event_index, peer), peer, expected,
                 final_cycle, 0);
  endtask

  function automatic logic [3:0] free_peer(logic [3:0] start);
    for (int k = 1; k <= 16; k++) begin
      logic [3:0] peer;
      peer = start + 4'(k);
      if (!peer_table[peer].valid && peer != leader_peer())
        return peer;
    end
    return start;
  endfunction

  // Sounds the leader from the first initialising sounding
  task automatic sound_leader(); /*verilator no_inline_task*/
    bit completed;
    replay_sounding(0, leader_peer(), 0, 4096, completed);
    if (!completed)
      fail("leader sounding did not complete");
  endtask

  // ======================================================================
  // Shared test steps
  // ======================================================================

  bit traffic_stop;
  bit sign_stop;

  task automatic final_case_checks(int sequence_min, int sequence_max); /*verilator no_inline_task*/
    logic [31:0] errors;
    apb_read(REG_ERRORS, errors);
    if (int'(errors[15:0]) < sequence_min || int'(errors[15:0]) > sequence_max)
      fail($sformatf("ERRORS.SEQUENCE is %0d, expected %0d to %0d", errors[15:0], sequence_min, sequence_max));
    if (errors[31:16] != 16'(refused_expected))
      fail($sformatf("ERRORS.REFUSED is %0d, expected %0d", errors[31:16], refused_expected));
    apb_expect(REG_TX_ERRORS, tx_errors_expected(), "TX_ERRORS, late and underrun frames seen");
  endtask

  // Reads and writes that any traffic may carry. Writes go only to the
  // process noise registers, which no initialising update uses.
  task automatic random_register_access(bit allow_writes); /*verilator no_inline_task*/
    int          kind;
    int          index;
    logic [31:0] data;
    bit          near;

    kind = random_range(0, 9);
    if (kind < 3) begin
      apb_expect(REG_ID, ID_VALUE, "ID in traffic");
    end else if (kind < 6 && allow_writes) begin
      index = random_range(8, 10);
      apb_write(REG_LEADER + 12'(4 * index), random_word());
    end else begin
      index = random_range(0, CONFIG_WORDS - 1);
      apb_read(REG_LEADER + 12'(4 * index), data);
      near = apb_near_core_reset;
      if (!near && data !== config_shadow[index] && data !== config_alternate[index])
        fail($sformatf("register 0x%03h read 0x%08h, expected 0x%08h", REG_LEADER + 12'(4 * index), data,
                       config_shadow[index]));
    end
    repeat (random_range(0, 12))
      @(pclk_tick);
  endtask

  task automatic apb_traffic(bit allow_writes); /*verilator no_inline_task*/
    while (!traffic_stop) begin
      if (poll_active > 0) begin
        @(pclk_tick);
        continue;
      end
      random_register_access(allow_writes);
    end
  endtask

  // Rewrites sign words with their own values while soundings run: the
  // word in use, the next one, and a far one that must not stall the port
  task automatic sign_rewrites(); /*verilator no_inline_task*/
    while (!sign_stop) begin
      int word;
      repeat (random_range(600, 1800))
        @(core_tick);
      if (sign_stop)
        break;
      word = tone_valid ? int'(tone_index[10:0]) / 32 : random_range(0, 63);
      case (random_range(0, 2))
        0:       word = (word + 2) % 64;
        1:       word = (word + 16) % 64;
        default: ;
      endcase
      apb_write(REG_SIGN + 12'(4 * word), case_register(REG_SIGN + 12'(4 * word), 0));
    end
  endtask

  task automatic check_invalid_snapshot(logic [3:0] peer, string what); /*verilator no_inline_task*/
    logic [31:0] words [0:10];
    read_snapshot(peer, words);
    if (words[4][16] !== 1'b0 || words[4][23:20] !== peer || words[4][31:24] !== 0 || words[4][19:17] !== 0)
      fail($sformatf("%s: SNAP_STAMP_HI 0x%08h for invalid peer %0d", what, words[4], peer));
  endtask

  // The start time of the next reset pulse, as pulse_resets will place it
  function automatic realtime next_reset_time(realtime from);
    real delay;
    delay = 0.8 - (from - $floor(from));
    if (delay < -0.0005)
      delay = delay + 1.0;
    return from + delay;
  endfunction

  // Waits for the last pclk drive point before the given time, so that a
  // setup phase driven there is sampled at the first edge after it
  task automatic wait_last_pclk_tick_before(realtime when); /*verilator no_inline_task*/
    @(pclk_tick);
    while (pclk_tick_time + 9.9 < when)
      @(pclk_tick);
  endtask

  // ======================================================================
  // Tests
  // ======================================================================

  task automatic test_workload(); /*verilator no_inline_task*/
    start_case("workload", 1);
    play_case(FEED_640);
    drain_dac(400);
    final_case_checks(0, 0);
    if (tone_interval_count == 0)
      fail("no tone interval measured");
    else
      $display("FIGURE tone_interval_cycles %0.3f", real'(tone_interval_sum) / real'(tone_interval_count));
    if (!dac_msps_seen)
      fail("no frame fed at 640 Msample/s reached the DAC");
    else
      $display("FIGURE dac_msps %0.3f", dac_msps);
  endtask

  task automatic test_case(string name); /*verilator no_inline_task*/
    start_case(name, 1);
    play_case(FEED_FULL);
    drain_dac(400);
    final_case_checks(0, 0);
  endtask

  // ----------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------

  task automatic test_registers(); /*verilator no_inline_task*/
    logic [31:0] data;
    logic [31:0] original;
    logic [11:0] read_only [0:8];
    logic [11:0] unlisted [0:7];

    initial_reset();

    // Identifier and reset values
    apb_expect(REG_ID, ID_VALUE, "ID");
    apb_expect(REG_STATUS, 0, "STATUS after reset");
    apb_expect(REG_ERRORS, 0, "ERRORS after reset");
    check_config("reset values");
    apb_expect(REG_LAST_LATENCY, 0, "LAST_LATENCY after reset");
    apb_expect(REG_TX_ERRORS, 0, "TX_ERRORS after reset");
    for (logic [11:0] address = REG_SNAP_PHASE; address <= REG_SNAP_PFT; address += 4)
      apb_expect(address, 0, "snapshot after reset");
    for (logic [11:0] address = REG_PRED_STEP; address <= REG_PRED_TIME; address += 4)
      apb_expect(address, 0, "prediction after reset");

    // Write-only sign table
    for (int word = 0; word < 64; word += 9) begin
      apb_write(REG_SIGN + 12'(4 * word), random_word());
      apb_expect(REG_SIGN + 12'(4 * word), 0, "SIGN read");
    end

    // Field widths
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      logic [11:0] address;
      address = REG_LEADER + 12'(4 * i);
      apb_write(address, 32'hFFFF_FFFF);
      apb_expect(address, config_mask(i), "all ones");
      apb_write(address, 32'h0);
      apb_expect(address, 32'h0, "zero");
      data = random_word();
      apb_write(address, data);
      apb_expect(address, data & config_mask(i), "random value");
    end
    check_config("after field tests");

    // Read-only registers ignore writes without an error
    read_only = '{REG_ID, REG_STATUS, REG_ERRORS, REG_LAST_LATENCY, REG_TX_ERRORS, REG_SNAP_PHASE,
                  REG_SNAP_STAMP_HI, REG_PRED_STEP, REG_PRED_TIME};
    for (int i = 0; i < 9; i++) begin
      apb_read(read_only[i], original);
      apb_write(read_only[i], ~original);
      apb_expect(read_only[i], original, "read-only after write");
    end

    // Addresses outside the map
    unlisted = '{12'h06C, 12'h0A0, 12'h080, 12'h0FC, 12'h3FC, 12'h500, 12'h7F0, 12'hFFC};
    for (int i = 0; i < 8; i++) begin
      apb_read(unlisted[i], data);
      apb_write(unlisted[i], random_word());
    end
    check_config("after unlisted writes");

    // Snapshot of a peer that was never sounded
    check_invalid_snapshot(4'd5, "never-sounded peer");
    check_invalid_snapshot(4'd15, "never-sounded peer");

    // Back to back, then with idle cycles
    for (int i = 0; i < 24; i++) begin
      if (i % 2 == 0)
        apb_expect(REG_ID, ID_VALUE, "back-to-back ID");
      else
        apb_expect(REG_LEADER + 12'(4 * (i % CONFIG_WORDS)), config_shadow[i % CONFIG_WORDS], "back-to-back");
    end
    apb_gap_percent = 50;
    for (int i = 0; i < 24; i++) begin
      int index;
      index = random_range(0, CONFIG_WORDS - 1);
      if (random_chance(50))
        apb_write(REG_LEADER + 12'(4 * index), random_word());
      else
        apb_expect(REG_LEADER + 12'(4 * index), config_shadow[index], "gapped access");
    end
    apb_gap_percent = 0;
    check_config("after gapped accesses");

    refused_starts(300);
    scan_clock_check();
  endtask

  // ----------------------------------------------------------------------
  // Refused-start count and scan clocks
  // ----------------------------------------------------------------------

  // Starts with no valid leader, one after another, enough to carry
  // ERRORS.REFUSED past eight bits. The last one reads back its results.
  task automatic refused_starts(int count); /*verilator no_inline_task*/
    longint accepted;
    bit     completed;
    bit     taken;

    for (int i = 1; i < count; i++) begin
      make_model_beats(1);
      offer_start(random_word(), -1, 0, accepted);
      if (accepted < 0)
        return;
      frame_counter++;
      feed_frame(0, 0, 1, FEED_FULL, 0, 1, -1, -1, completed);
      refused_expected++;
    end
    model_frame("last of the refused starts", 1, FEED_FULL, 0, 1100, 1, 0, taken);
    if (taken)
      fail("start with no valid leader was taken");
    note($sformatf("%0d starts refused", refused_expected));
  endtask

  // With scan_mode high every tree runs on scan_clk, so the time base
  // advances once for each scan_clk edge while clk_core keeps running.
  // scan_mode changes while scan_clk, clk_core and pclk are all low, and
  // all three resets follow because the state left by scan mode is not
  // defined.
  task automatic scan_clock_check(); /*verilator no_inline_task*/
    logic [31:0] previous;

    monitors_on = 0;
    @(negedge scan_clk);
    #2.1;
    scan_mode = 1;
    @(negedge scan_clk);
    previous = tx_time;
    for (int i = 0; i < 16; i++) begin
      @(negedge scan_clk);
      if (tx_time != previous + 1) begin
        fail($sformatf("scan mode: tx_time went from %0d to %0d in one scan_clk cycle", previous, tx_time));
        break;
      end
      previous = tx_time;
    end
    @(negedge scan_clk);
    #2.1;
    scan_mode   = 0;
    monitors_on = 1;
    pulse_resets(1, 1, 1, 40.0, 12.5, 40.0);

    // Back on the functional clocks
    repeat (300)
      @(core_tick);
    apb_expect(REG_ID, ID_VALUE, "ID after scan mode");
    apb_expect(REG_STATUS, 0, "STATUS after scan mode");
    apb_expect(REG_ERRORS, 0, "ERRORS after scan mode");
    check_config("after scan mode");
  endtask

  // ----------------------------------------------------------------------
  // Cases with added corners
  // ----------------------------------------------------------------------

  task automatic test_paths(); /*verilator no_inline_task*/
    test_case("paths");
    test_case("saturate");
    test_case("wrong_sign");
  endtask

  task automatic test_starts(); /*verilator no_inline_task*/
    test_case("starts");
    find_init_soundings();
    starts_at_sign_fetches();
    frames_across_boundary();
  endtask

  task automatic test_delays(); /*verilator no_inline_task*/
    test_case("delays");
    find_init_soundings();
    queued_late_starts();
    queued_starts_at_carry();
  endtask

  // Offsets from a 64-tone boundary at which starts are offered, so that
  // the prediction's first macro read meets the ingest's fetch of a sign
  // word. The ingest has priority and the read must wait.
  localparam int FETCH_OFFSET_LOW  = -4;
  localparam int FETCH_OFFSET_HIGH = 1;

  // Starts offered during soundings that run with tone_valid held high,
  // so that tone k of symbol s is taken in cycle first + 2 (2048 s + k).
  // Only boundaries below tone 1024 are used, since their sign words sit
  // in the state macro that the prediction reads.
  task automatic starts_at_sign_fetches(); /*verilator no_inline_task*/
    int offset;

    offset = FETCH_OFFSET_LOW;
    while (offset <= FETCH_OFFSET_HIGH) begin
      int         event_index;
      int         sounding;
      logic [3:0] peer;
      longint     first_cycle;

      event_index = init_events[0];
      sounding    = int'(event_word(event_index, 1));
      peer        = free_peer(leader_peer());
      @(core_tick);
      first_cycle = cycle_now + 20;
      fork
        begin
          bit     completed;
          longint final_cycle;
          drive_sounding(sounding, peer, 0, 4096, first_cycle, -1, 0, 0, -1, completed, final_cycle);
          if (completed)
            check_update($sformatf("sounding %0d as peer %0d", sounding, peer), peer,
                         replay_state(event_index, final_cycle), final_cycle, 0);
          else
            fail($sformatf("sounding %0d as peer %0d did not complete", sounding, peer));
        end
        begin
          for (int symbol = 0; symbol < 2; symbol++) begin
            for (int group = 1; group < 16 && offset <= FETCH_OFFSET_HIGH; group += 6) begin
              longint offer;
              bit     taken;
              offer = first_cycle + 2 * (2048 * symbol + 64 * group) + offset;
              if (cycle_now >= offer)
                fail($sformatf("start %0d cycles from a tone boundary could not be offered in time", offset));
              model_frame_at($sformatf("start %0d cycles from tone %0d of symbol %0d", offset, 64 * group, symbol),
                             4, offer, offer + 1100, taken);
              if (!taken)
                fail($sformatf("start %0d cycles from a tone boundary was not taken", offset));
              offset++;
            end
          end
        end
      join
    end
    drain_dac(200);
  endtask

  // Two frames whose first words fall either side of a 2^16 boundary of
  // the time base, the second taken while the first still waits for its
  // start. A converter reset first empties the start queue.
  task automatic frames_across_boundary(); /*verilator no_inline_task*/
    longint boundary;
    bit     taken;

    boundary = (((cycle_now + 2600) >> 16) + 1) << 16;
    while (cycle_now < boundary - 2500)
      @(core_tick);
    pulse_resets(0, 1, 0, 0.0, 12.5, 0.0);
    repeat (20)
      @(core_tick);
    model_frame_at("frame before a 2^16 boundary", 8, -1, boundary - 300, taken);
    if (!taken)
      fail("frame before a 2^16 boundary was not taken");
    model_frame_at("frame after a 2^16 boundary", 8, -1, boundary + 600, taken);
    if (!taken)
      fail("frame after a 2^16 boundary was not taken");
    drain_dac(200);
  endtask

  // Three frames queued behind one another. The second and third are due
  // while the first plays, so both are late and each must follow the one
  // ahead of it by two clk_tx cycles. The first word of the first frame is
  // placed ten cycles after a 2^16 boundary of the time base, so that the
  // second start is timed across that boundary.
  task automatic queued_late_starts(); /*verilator no_inline_task*/
    logic [3:0] peer;
    longint     boundary;
    longint     first_word;
    int         late_before;
    bit         completed;
    bit         taken;

    // Leader with D = 0, from the first sounding of the case
    peer = free_peer(leader_peer());
    replay_sounding(0, peer, 0, 4096, completed);
    if (!completed)
      fail("sounding of the new leader did not complete");
    apb_write(REG_LEADER, {28'b0, peer});

    boundary   = (((cycle_now + 1700) >> 16) + 1) << 16;
    first_word = boundary + 10;
    while (cycle_now < first_word - 1600)
      @(core_tick);
    late_before = late_seen;
    model_frame_at("first queued frame", 64, -1, first_word, taken);
    if (!taken)
      fail("first queued frame was not taken");
    model_frame_at("second queued frame", 64, -1, first_word + 5, taken);
    if (!taken)
      fail("second queued frame was not taken");
    model_frame_at("third queued frame", 64, -1, first_word + 8, taken);
    if (!taken)
      fail("third queued frame was not taken");
    drain_dac(200);
    if (late_seen - late_before != 2)
      fail($sformatf("%0d of the two frames queued behind the first were late", late_seen - late_before));
    apb_expect(REG_TX_ERRORS, tx_errors_expected(), "TX_ERRORS after the queued frames");
  endtask

  // Two frames, the second queued behind the first and due while it plays.
  // The second frame's request is worked out in the cycles after the first
  // frame's request in cycle R - 32, so R is placed 27 to 31 cycles after a
  // 2^16 boundary of the time base, one boundary for each placement, and
  // the carry into the upper half falls in each of those cycles. The second
  // frame must still start, late, behind the first.
  localparam int CARRY_OFFSET_LOW  = 27;
  localparam int CARRY_OFFSET_HIGH = 31;

  task automatic queued_starts_at_carry(); /*verilator no_inline_task*/
    for (int offset = CARRY_OFFSET_LOW; offset <= CARRY_OFFSET_HIGH; offset++) begin
      longint boundary;
      longint first_word;
      int     late_before;
      bit     taken;

      boundary   = (((cycle_now + 1700) >> 16) + 1) << 16;
      first_word = boundary + offset;
      while (cycle_now < first_word - 1600)
        @(core_tick);
      late_before = late_seen;
      model_frame_at($sformatf("frame %0d cycles after a 2^16 boundary", offset), 8, -1, first_word, taken);
      if (!taken)
        fail($sformatf("frame %0d cycles after a 2^16 boundary was not taken", offset));
      model_frame_at($sformatf("frame queued behind it, boundary %0d cycles before R", offset), 8, -1,
                     first_word + 5, taken);
      if (!taken)
        fail($sformatf("frame queued with a 2^16 boundary %0d cycles before R was not taken", offset));
      drain_dac(200);
      if (late_seen - late_before != 1)
        fail($sformatf("%0d frames late with a 2^16 boundary %0d cycles before R, expected 1",
                       late_seen - late_before, offset));
    end
    apb_expect(REG_TX_ERRORS, tx_errors_expected(), "TX_ERRORS after the frames at a 2^16 boundary");
  endtask

  // ----------------------------------------------------------------------
  // APB across core and APB resets
  // ----------------------------------------------------------------------

  int apb_episodes;

  // One access to R_PHASE with a reset pulse placed offset_ns after its
  // setup edge (negative: before it). Outcome rules:
  //   response launched before the reset: pslverr 0, normal data
  //   core reset between setup and response: pslverr 1, prdata 0, no effect
  //   setup after the core reset ends: either pslverr 1 without effect, or
  //   pslverr 0 with effect
  //   presetn alone: the access is abandoned or normal, core registers kept
  task automatic apb_reset_episode(bit core, bit apb, bit write, int offset_ns); /*verilator no_inline_task*/
    localparam int INDEX = 5;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] reset_value;
    logic [31:0] rdata;
    logic [31:0] final_value;
    logic [31:0] allowed_a;
    logic [31:0] allowed_b;
    bit          error;
    bit          abandoned;
    realtime     setup_edge;
    realtime     done_edge;
    realtime     planned_setup;
    realtime     fall;
    realtime     rise;
    int          edges;
    string       what;

    reset_value = config_reset(INDEX);
    old_value   = random_word() & config_mask(INDEX);
    new_value   = (old_value ^ 32'h1234_5678) & config_mask(INDEX);
    if (new_value == reset_value || old_value == reset_value) begin
      old_value = 32'h0123_4567;
      new_value = 32'h7654_3210;
    end
    what = write ? "write" : "read";
    if (core && apb)
      what = {what, " with core and APB reset"};
    else if (core)
      what = {what, " with core reset"};
    else
      what = {what, " with APB reset"};
    what = $sformatf("%s %0d ns after setup", what, offset_ns);
    apb_write(REG_R_PHASE, old_value);

    @(pclk_tick);
    planned_setup = pclk_edge_time + 80.0;
    fall          = next_reset_time(planned_setup + real'(offset_ns));
    rise          = fall + 40.0;
    fork
      begin
        while (pclk_tick_time + 9.9 < planned_setup - 0.5)
          @(pclk_tick);
        apb_access(write, REG_R_PHASE, new_value, APB_IMMEDIATE, rdata, error, abandoned, setup_edge,
                   done_edge, edges);
      end
      begin
        delay_until(fall - 0.5);
        pulse_resets(core, 0, apb, 40.0, 0.0, 40.0);
      end
    join
    repeat (30)
      @(pclk_tick);

    // Outcome of the access
    allowed_a = 0;
    allowed_b = 0;
    if (abandoned) begin
      if (!apb)
        fail($sformatf("%s: access abandoned without presetn", what));
      allowed_a = core ? reset_value : old_value;
      allowed_b = core ? reset_value : (write ? new_value : old_value);
    end else if (done_edge - 10.0 < fall) begin
      if (error)
        fail($sformatf("%s: access completed before the reset with pslverr", what));
      if (!write && rdata != old_value)
        fail($sformatf("%s: read before the reset returned 0x%08h, expected 0x%08h", what, rdata, old_value));
      allowed_a = core ? reset_value : (write ? new_value : old_value);
      allowed_b = allowed_a;
    end else if (core && setup_edge <= rise) begin
      if (!error)
        fail({$sformatf("%s: access overlapping the core reset completed without pslverr ", what),
              $sformatf("(setup %0.1f, reset %0.1f to %0.1f, response launched %0.1f ns)", setup_edge, fall, rise,
                        done_edge - 10.0)});
      if (!write && rdata != 0)
        fail($sformatf("%s: prdata 0x%08h with pslverr", what, rdata));
      allowed_a = reset_value;
      allowed_b = reset_value;
    end else if (core) begin
      if (error) begin
        if (!write && rdata != 0)
          fail($sformatf("%s: prdata 0x%08h with pslverr", what, rdata));
        allowed_a = reset_value;
      end else begin
        if (!write && rdata != reset_value)
          fail($sformatf("%s: read after the reset returned 0x%08h, expected 0x%08h", what, rdata, reset_value));
        allowed_a = write ? new_value : reset_value;
      end
      allowed_b = allowed_a;
    end else begin
      if (error)
        fail($sformatf("%s: pslverr with the core out of reset", what));
      if (!write && rdata != old_value)
        fail($sformatf("%s: read returned 0x%08h, expected 0x%08h", what, rdata, old_value));
      allowed_a = write ? new_value : old_value;
      allowed_b = allowed_a;
    end

    // Effect on the register
    apb_read(REG_R_PHASE, final_value);
    if (final_value != allowed_a && final_value != allowed_b)
      fail($sformatf("%s: R_PHASE reads 0x%08h after the access (pslverr %0b), expected 0x%08h%s", what,
                     final_value, error, allowed_a, allowed_a != allowed_b ? $sformatf(" or 0x%08h", allowed_b) : ""));
    config_shadow[INDEX]    = final_value;
    config_alternate[INDEX] = final_value;
    if (core) begin
      for (int i = 0; i < CONFIG_WORDS; i++) begin
        if (i != INDEX) begin
          config_shadow[i]    = config_reset(i);
          config_alternate[i] = config_reset(i);
        end
      end
    end
    apb_episodes++;
  endtask

  task automatic test_apb_reset(); /*verilator no_inline_task*/
    logic [31:0] data;
    realtime     fall;

    initial_reset();
    apb_episodes = 0;
    for (int offset = -60; offset <= 100; offset++) begin
      apb_reset_episode(1, 0, 1, offset);
      apb_reset_episode(1, 0, 0, offset);
    end
    for (int offset = -60; offset <= 100; offset += 2) begin
      apb_reset_episode(0, 1, 1, offset);
      apb_reset_episode(0, 1, 0, offset);
    end
    for (int offset = -60; offset <= 100; offset += 3) begin
      apb_reset_episode(1, 1, 1, offset);
      apb_reset_episode(1, 1, 0, offset);
    end

    // Access in the first pclk cycle after a converter reset
    @(pclk_tick);
    fall = next_reset_time($realtime + 20.0);
    fork
      begin
        delay_until(fall - 0.5);
        pulse_resets(0, 1, 0, 0.0, 12.5, 0.0);
      end
      begin
        logic [31:0] rdata;
        bit          error;
        bit          abandoned;
        realtime     setup_edge;
        realtime     done_edge;
        int          edges;
        wait_last_pclk_tick_before(fall + 0.1 + 12.5);
        apb_access(0, REG_R_PHASE, 0, APB_IMMEDIATE, rdata, error, abandoned, setup_edge, done_edge, edges);
        if (error || abandoned || rdata != config_shadow[5])
          fail($sformatf("read after rst_tx_n: pslverr %0b abandoned %0b data 0x%08h", error, abandoned, rdata));
      end
    join
    check_config("after the APB reset sweep");
    note($sformatf("%0d APB reset episodes", apb_episodes));
  endtask

  // ----------------------------------------------------------------------
  // Each reset alone in mid-traffic
  // ----------------------------------------------------------------------

  task automatic test_resets(); /*verilator no_inline_task*/
    bit          completed;
    bit          taken;
    logic [3:0]  leader;
    logic [3:0]  peer;
    logic [31:0] words [0:10];
    peer_state_t leader_state;
    realtime     fall;
    int          words_before;

    start_case("workload", 1);
    find_init_soundings();
    leader = leader_peer();
    sound_leader();

    // presetn: the APB access is abandoned, the rest runs on
    note("presetn alone in mid-traffic");
    peer = free_peer(leader);
    fork
      replay_sounding(1, peer, 0, 4096, completed);
      begin
        repeat (1500)
          @(core_tick);
        model_frame("frame across presetn", 1500, FEED_FULL, 0, 1100, 0, 1, taken);
        if (!taken)
          fail("frame across presetn was not taken");
      end
      begin
        logic [31:0] value;
        logic [31:0] rdata;
        bit          error;
        bit          abandoned;
        realtime     setup_edge;
        realtime     done_edge;
        int          edges;
        repeat (3200)
          @(core_tick);
        value = random_word() & config_mask(8);
        @(pclk_tick);
        fall = next_reset_time(pclk_edge_time + 35.0);
        fork
          apb_access(1, REG_Q_PHASE, value, APB_IMMEDIATE, rdata, error, abandoned, setup_edge, done_edge,
                     edges);
          begin
            delay_until(fall - 0.5);
            pulse_resets(0, 0, 1, 0.0, 0.0, 100.0);
          end
          begin
            wait_last_pclk_tick_before(fall + 100.0);
            apb_access(0, REG_ID, 0, APB_IMMEDIATE, rdata, error, abandoned, setup_edge, done_edge, edges);
            if (error || abandoned || rdata != ID_VALUE)
              fail($sformatf("ID read in the first cycle after presetn: pslverr %0b abandoned %0b data 0x%08h",
                             error, abandoned, rdata));
          end
        join
        config_alternate[8] = config_shadow[8];
        config_shadow[8]    = value;
        check_config("after presetn alone");
      end
    join

    // rst_tx_n: the frame is cut and its beats discarded, soundings go on
    note("rst_tx_n alone in mid-traffic");
    peer = free_peer(peer);
    fork
      replay_sounding(2, peer, 0, 4096, completed);
      begin
        repeat (500)
          @(core_tick);
        words_before = dac_words_total;
        fork
          model_frame("frame cut by rst_tx_n", 2000, FEED_FULL, 0, 1100, 0, 1, taken);
          begin
            while (dac_words_total - words_before < 200)
              @(core_tick);
            pulse_resets(0, 1, 0, 0.0, 30.0, 0.0);
          end
        join
        model_frame("frame after rst_tx_n", 301, FEED_FULL, 0, 1100, 0, 1, taken);
        if (!taken)
          fail("frame after rst_tx_n was not taken");
        drain_dac(100);

        // A start offered through the reset is taken after it
        fork
          pulse_resets(0, 1, 0, 0.0, 30.0, 0.0);
          begin
            while (rst_tx_n)
              @(core_tick);
            model_frame("start held through rst_tx_n", 120, FEED_FULL, 0, 1200, 0, 1, taken);
          end
        join
        if (!taken)
          fail("start held through rst_tx_n was not taken");
      end
      begin
        repeat (2000)
          @(core_tick);
        for (int i = 0; i < 40; i++)
          random_register_access(0);
      end
    join
    drain_dac(200);

    // rst_core_n: everything in the core restarts
    note("rst_core_n alone in mid-traffic");
    leader_state = peer_table[leader];
    peer         = free_peer(peer);
    fork
      replay_sounding(0, peer, 0, 4096, completed);
      begin
        repeat (1500)
          @(core_tick);
        model_frame("frame cut by rst_core_n", 2000, FEED_FULL, 0, 1100, 0, 1, taken);
      end
      begin
        logic [31:0] value;
        logic [31:0] rdata;
        bit          error;
        bit          abandoned;
        realtime     setup_edge;
        realtime     done_edge;
        realtime     rise;
        int          edges;
        repeat (3500)
          @(core_tick);
        value = random_word() & config_mask(6);
        @(pclk_tick);
        fall = next_reset_time(pclk_edge_time + 45.0);
        rise = fall + 100.0;
        fork
          begin
            apb_access(1, REG_R_FREQ, value, APB_IMMEDIATE, rdata, error, abandoned, setup_edge, done_edge,
                       edges);
            if (done_edge - 10.0 >= fall && !error)
              fail("write in flight at rst_core_n completed without pslverr");
          end
          begin
            delay_until(fall - 0.5);
            pulse_resets(1, 0, 0, 100.0, 0.0, 0.0);
          end
          begin
            delay_until(fall + 50.0);
            after_core_reset(rise, leader, leader_state);
          end
        join
      end
    join

    // Configuration back, sign table kept in the macros
    write_case_registers(0);
    sound_leader();
    model_frame("frame after rst_core_n", 777, FEED_FULL, 0, 1100, 0, 1, taken);
    if (!taken)
      fail("frame after rst_core_n was not taken");
    drain_dac(200);
  endtask

  // First-cycle traffic after a core reset: a sounding under the reset
  // configuration, a start with no valid leader, and a register write
  task automatic after_core_reset(realtime rise, logic [3:0] old_leader, peer_state_t old_state); /*verilator no_inline_task*/
    bit          completed;
    bit          taken;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] words [0:10];

    value = 32'h0000_2345;
    fork
      replay_sounding(1, 4'd9, 0, 4096, completed);
      begin
        model_frame("start after rst_core_n", 50, FEED_FULL, 0, 1100, 1, 0, taken);
        if (taken)
          fail("start with no valid leader was taken");
      end
      begin
        logic [31:0] rdata;
        bit          error;
        bit          abandoned;
        realtime     setup_edge;
        realtime     done_edge;
        int          edges;
        wait_last_pclk_tick_before(rise);
        apb_access(1, REG_R_PHASE, value, APB_IMMEDIATE, rdata, error, abandoned, setup_edge, done_edge, edges);
        if (abandoned)
          fail("write after rst_core_n abandoned");
        repeat (25)
          @(pclk_tick);
        apb_read(REG_R_PHASE, data);
        if (!error && data != value)
          fail($sformatf("write after rst_core_n reported done, R_PHASE reads 0x%08h", data));
        if (error && data != config_reset(5))
          fail($sformatf("write after rst_core_n had pslverr, R_PHASE reads 0x%08h", data));
        config_shadow[5]    = data;
        config_alternate[5] = data;
      end
    join
    if (!completed)
      fail("sounding after rst_core_n did not complete");
    check_config("after rst_core_n");
    apb_expect(REG_ERRORS, 32'h0001_0000, "ERRORS after rst_core_n and one refused start");

    // Valid flag cleared, stored words kept
    read_snapshot(old_leader, words);
    for (int i = 0; i < 11; i++) begin
      logic [31:0] want;
      want = snapshot_word(old_state, old_leader, i);
      if (i == 4)
        want[16] = 0;
      if (words[i] !== want)
        fail($sformatf("old leader after rst_core_n: %s expected 0x%08h got 0x%08h", snapshot_name(i), want,
                       words[i]));
    end
  endtask

  // ----------------------------------------------------------------------
  // Resets at their minimum length from a random state
  // ----------------------------------------------------------------------

  task automatic test_reset_min(); /*verilator no_inline_task*/
    int combos [0:13];

    start_case("workload", 1);
    find_init_soundings();
    sound_leader();
    // Every combination twice, in random order
    for (int i = 0; i < 14; i++)
      combos[i] = i % 7 + 1;
    for (int i = 13; i > 0; i--) begin
      int j;
      int held;
      j         = random_range(0, i);
      held      = combos[i];
      combos[i] = combos[j];
      combos[j] = held;
    end

    for (int round = 0; round < 14; round++) begin
      bit core;
      bit tx;
      bit apb;
      bit taken;
      core = combos[round][0];
      tx   = combos[round][1];
      apb  = combos[round][2];
      note("minimum-length reset round");
      traffic_stop = 0;
      fork
        begin
          if (random_chance(80)) begin
            bit completed;
            replay_sounding(random_range(0, 7), free_peer(leader_peer()), random_range(0, 30),
                            random_chance(50) ? 4096 : random_range(50, 4000), completed);
          end
        end
        begin
          repeat (random_range(0, 1500))
            @(core_tick);
          while (!traffic_stop && peer_table[leader_peer()].valid) begin
            model_frame("random frame", random_range(16, 600), random_range(0, 2), 20, random_range(1100, 1300),
                        0, 1, taken);
            repeat (random_range(0, 300))
              @(core_tick);
          end
        end
        apb_traffic(1);
        begin
          repeat (random_range(300, 5000))
            @(core_tick);
          pulse_resets(core, tx, apb, 40.0, 12.5, 40.0);
          traffic_stop = 1;
        end
      join

      // Recovery
      repeat (300)
        @(core_tick);
      wait_updates();
      apb_expect(REG_ID, ID_VALUE, "ID after minimum reset");
      if (core) begin
        apb_expect(REG_STATUS, 0, "STATUS after minimum core reset");
        apb_expect(REG_ERRORS, 0, "ERRORS after minimum core reset");
      end
      check_config("after minimum reset");
      if (core) begin
        write_case_registers(0);
        sound_leader();
      end
      model_frame("frame after minimum reset", random_range(40, 400), FEED_FULL, 0, 1100, 0, 1, taken);
      if (!taken)
        fail("frame after minimum reset was not taken");
      drain_dac(200);
    end
  endtask

  // ----------------------------------------------------------------------
  // Resets swept across a frame start crossing
  // ----------------------------------------------------------------------

  task automatic test_reset_sweep(); /*verilator no_inline_task*/
    int  episodes;
    bit  taken;

    start_case("workload", 1);
    find_init_soundings();
    sound_leader();
    episodes = 0;
    for (int kind = 0; kind < 3; kind++) begin
      int step;
      step = kind == 0 ? 1 : 2;
      for (int offset = -40; offset <= 8; offset += step) begin
        if (!peer_table[leader_peer()].valid) begin
          write_case_registers(0);
          sound_leader();
        end
        model_output_cycle = -1;
        fork
          model_frame($sformatf("sweep frame at R %0d ns", offset), 64, FEED_FULL, 0, 400, 0, 1, taken);
          begin
            realtime target;
            while (model_output_cycle < 0)
              @(core_tick);
            target = cycle_start(model_output_cycle) + real'(offset);
            delay_until(target - 1.0);
            pulse_resets(kind != 0, kind != 1, kind == 2, 40.0, 12.5, 40.0);
          end
        join
        repeat (100)
          @(core_tick);
        drain_dac(60);
        episodes++;
      end
    end

    // One clean frame at the end
    if (!peer_table[leader_peer()].valid) begin
      write_case_registers(0);
      sound_leader();
    end
    model_frame("frame after the sweep", 500, FEED_FULL, 0, 1100, 0, 1, taken);
    if (!taken)
      fail("frame after the sweep was not taken");
    drain_dac(200);
    note($sformatf("%0d reset episodes across the frame start", episodes));
  endtask

  // ----------------------------------------------------------------------
  // Frame start against the phase and frequency of clk_tx
  // ----------------------------------------------------------------------

  // Applies a frequency offset to clk_tx from its next rising edge
  task automatic set_tx_offset(real ppm); /*verilator no_inline_task*/
    tx_period_next = 3.125 * (1.0 + ppm * 1.0e-6);
    repeat (2)
      @(posedge clk_tx);
    note($sformatf("clk_tx period %0.7f ns (%0.2f ppm)", tx_period, ppm));
  endtask

  // Position of a clk_core cycle's edge after the clk_tx edge before it, in ns
  function automatic real cycle_phase(longint cycle);
    real when;
    when = cycle_start(cycle);
    return when - tx_edge_before(when);
  endfunction

  // The first cycle from base on whose edge falls in the given sixteenth of
  // the clk_tx cycle. Consecutive edges move 1 ns against clk_tx, so 25 of
  // them fall 0.125 ns apart and every sixteenth holds at least one.
  function automatic longint cycle_in_sixteenth(longint base, int sixteenth);
    for (longint cycle = base; cycle < base + 25; cycle++) begin
      if (int'($floor(cycle_phase(cycle) / tx_period * 16.0)) % 16 == sixteenth)
        return cycle;
    end
    fail($sformatf("no cycle after %0d in sixteenth %0d of clk_tx", base, sixteenth));
    return base;
  endfunction

  // The cycle from base on whose edge lies nearest a sample position of
  // clk_tx, so that the whole sample r of a frame due then is not in doubt
  function automatic longint cycle_on_sample(longint base);
    longint best;
    real    best_distance;
    best          = base;
    best_distance = 10.0;
    for (longint cycle = base; cycle < base + 25; cycle++) begin
      real phase;
      real distance;
      phase    = cycle_phase(cycle) * 1000.0 / SAMPLE_PS;
      distance = phase - $floor(phase + 0.5);
      if (distance < 0.0)
        distance = -distance;
      if (distance < best_distance) begin
        best          = cycle;
        best_distance = distance;
      end
    end
    return best;
  endfunction

  // Two leaders from the case's initialising soundings, one with an even D
  // and one with an odd D, sounded as peers 10 and 11
  task automatic sound_phase_leaders(output logic [3:0] leaders [0:1]); /*verilator no_inline_task*/
    int found [0:1];
    bit completed;

    found = '{-1, -1};
    for (int k = 0; k < init_events.size(); k++) begin
      prediction_t prediction;
      prediction = predict(state_from_words(16 * int'(event_word(init_events[k], 5))), 48'd0, 32'd0, 16'd0);
      if (found[prediction.delay[0]] < 0)
        found[prediction.delay[0]] = k;
    end
    for (int parity = 0; parity < 2; parity++) begin
      leaders[parity] = 4'(10 + parity);
      if (found[parity] < 0) begin
        fail($sformatf("case %s has no initialising sounding with D mod 2 = %0d", case_name, parity));
        continue;
      end
      replay_sounding(found[parity], leaders[parity], 0, 4096, completed);
      if (!completed)
        fail($sformatf("sounding of leader %0d did not complete", leaders[parity]));
    end
  endtask

  // Frame i of each half is due in sixteenth i mod 16 of the clk_tx cycle
  // with the leader whose D mod 2 is i / 16. The offset moves clk_tx by
  // 0.45 ns against clk_core in each half, in steps of about 14 ps from one
  // frame to the next, so that the clk_tx edges pass 3.6 times through
  // each eighth of a clk_core cycle. Every frame is sure to be on time.
  task automatic test_frame_phase(); /*verilator no_inline_task*/
    logic [3:0] leaders [0:1];
    real        phase_step;
    bit         taken;

    // clk_tx phase from the seed, set while every domain is in reset
    phase_step = 3.125 * real'(random_range(0, 3124)) / 3125.0;
    fork
      begin
        #30.0;
        tx_step_next = phase_step;
      end
    join_none
    start_case("workload", 1);
    note($sformatf("clk_tx moved %0.3f ns in reset", phase_step));
    find_init_soundings();
    sound_phase_leaders(leaders);

    phase_bins_on = 1;
    for (int half = 0; half < 2; half++) begin
      real     ppm;
      realtime spacing;

      ppm = (3.5 + 1.5 * real'(random_range(0, 1000)) / 1000.0) * (half == 0 ? 1.0 : -1.0);
      set_tx_offset(ppm);
      spacing = 0.45e6 / (ppm > 0.0 ? ppm : -ppm) / 32.0;
      for (int i = 0; i < 32; i++) begin
        realtime next;
        longint  output_cycle;
        next = $realtime + spacing;
        apb_write(REG_LEADER, {28'b0, leaders[i / 16]});
        @(core_tick);
        output_cycle = cycle_in_sixteenth(cycle_now + 1100, i % 16);
        model_frame_at($sformatf("phase frame %0d", 32 * half + i), random_range(1, 48), -1, output_cycle, taken);
        if (!taken)
          fail($sformatf("phase frame %0d was not taken", 32 * half + i));
        while (frames_pending())
          @(core_tick);
        delay_until(next);
      end
    end
    phase_bins_on = 0;
    drain_dac(60);

    // Coverage of the sweep
    begin
      string counts;
      string worst;
      counts = "frames by sixteenth of the clk_tx cycle at R:";
      worst  = "worst sample 0 error (ps) by sixteenth:";
      for (int i = 0; i < 16; i++) begin
        counts = {counts, $sformatf(" %0d", phase_bins[i])};
        worst  = {worst, $sformatf(" %0d", phase_worst_ps[i])};
      end
      note(counts);
      note(worst);
      counts = "frames by position of the clk_tx edges in the eighth of a clk_core cycle:";
      for (int i = 0; i < 8; i++)
        counts = {counts, $sformatf(" %0d", fine_bins[i])};
      note(counts);
      for (int i = 0; i < 4; i++)
        note($sformatf("frames with D mod 2 = %0d and r = %0d: %0d", i / 2, i % 2, whole_bins[i]));
      for (int i = 0; i < 16; i++) begin
        if (phase_bins[i] == 0)
          fail($sformatf("no frame with R in sixteenth %0d of the clk_tx cycle", i));
      end
      for (int i = 0; i < 8; i++) begin
        if (fine_bins[i] == 0)
          fail($sformatf("no frame with the clk_tx edges in step %0d of the eighth of a clk_core cycle", i));
      end
      for (int i = 0; i < 4; i++) begin
        if (whole_bins[i] == 0)
          fail($sformatf("no frame with D mod 2 = %0d and r = %0d", i / 2, i % 2));
      end
      if (frames_timed != 64)
        fail($sformatf("%0d of the 64 phase frames were timed on time", frames_timed));
    end
    final_case_checks(0, 0);
  endtask

  // ----------------------------------------------------------------------
  // Resets before a start
  // ----------------------------------------------------------------------

  localparam int RESET_TX    = 0;
  localparam int RESET_CORE  = 1;
  localparam int RESET_ALL   = 2;
  localparam int RESET_APB   = 3;

  function automatic string reset_name(int kind);
    case (kind)
      RESET_TX:   return "rst_tx_n";
      RESET_CORE: return "rst_core_n";
      RESET_ALL:  return "all three resets";
      default:    return "presetn";
    endcase
  endfunction

  // tx_count as the specification places it. Either reset holds it at 0,
  // and it first advances at the third clk_tx edge after the later one ends.
  int tx_count_model;
  int tx_edges_released;

  initial begin
    tx_count_model    = 0;
    tx_edges_released = 0;
    forever begin
      @(posedge clk_tx);
      if (!rst_tx_n || !rst_core_n) begin
        tx_count_model    = 0;
        tx_edges_released = 0;
      end else begin
        tx_edges_released++;
        if (tx_edges_released >= 3)
          tx_count_model = (tx_count_model + 1) % 256;
      end
    end
  end

  // Counted in reset_then_start and read as a difference. With the tasks
  // not inlined, the life pass of the Verilator build folds a counter set
  // to a constant ahead of a loop of task calls to that constant.
  int reset_start_episodes = 0;

  // Resets at their minimum length, placed 0 to 24 ns after the clk_tx
  // edge at which tx_count becomes 8k + 1, so that over the sweep they meet
  // every clk_core cycle of the eight edges of one reference: the crossing
  // of tx_parity, its stamps and the sum. A start follows from the first
  // cycle after the reset.
  task automatic reference_sweep(); /*verilator no_inline_task*/
    int first_episode;

    first_episode = reset_start_episodes;
    for (int kind = RESET_TX; kind <= RESET_ALL; kind++) begin
      for (int offset = 0; offset < 25; offset++) begin
        realtime opening;

        if (!peer_table[leader_peer()].valid) begin
          write_case_registers(0);
          sound_leader();
        end
        repeat (random_range(20, 400))
          @(core_tick);
        do
          @(posedge clk_tx);
        while (tx_count_model % 8 != 1);
        opening = $realtime;
        delay_until(opening + real'(offset) - 0.5);
        reset_then_start(kind, $sformatf("reference sweep, %s %0d ns after edge 8k + 1", reset_name(kind), offset));
      end
    end
    note($sformatf("%0d reset episodes across a clk_tx reference", reset_start_episodes - first_episode));
  endtask

  // One reset kind at its minimum length from the next reset point, then a
  // start offered from the first cycle after it. The start must be taken
  // within 51 clk_core edges of the reset's end, since tx_start_ready rises
  // within 50 cycles. A start after a core reset is refused for want of a
  // valid leader, so the registers and the leader are restored and a
  // second frame is checked against R.
  task automatic reset_then_start(int kind, string what); /*verilator no_inline_task*/
    realtime rise;
    real     edges;
    bit      core;
    bit      taken;

    core = kind == RESET_CORE || kind == RESET_ALL;
    pulse_resets(core, kind == RESET_TX || kind == RESET_ALL, kind == RESET_ALL || kind == RESET_APB, 40.0, 12.5,
                 40.0);
    case (kind)
      RESET_TX:   rise = tx_reset_rise;
      RESET_APB:  rise = apb_reset_rise;
      default:    rise = core_reset_rise > tx_reset_rise ? core_reset_rise : tx_reset_rise;
    endcase
    start_accepted_cycle = -1;
    model_frame({what, ", start after the reset"}, random_range(1, 40), FEED_FULL, 0, 1100, core, 1, taken);
    if (start_accepted_cycle < 0) begin
      fail($sformatf("%s: start after the reset was not taken", what));
      return;
    end
    edges = $ceil(cycle_start(start_accepted_cycle + 1) - rise - 0.001);
    if (edges > 51.0)
      fail($sformatf("%s: start taken %0.0f clk_core edges after the reset ended", what, edges));
    if (taken == core)
      fail($sformatf("%s: start after the reset %s", what, core ? "taken with no valid leader" : "refused"));
    if (core) begin
      write_case_registers(0);
      sound_leader();
      model_frame({what, ", frame after the leader is sounded again"}, random_range(1, 40), FEED_FULL, 0, 1100, 0, 1,
                  taken);
      if (!taken)
        fail($sformatf("%s: frame after the leader was sounded again was not taken", what));
    end
    drain_dac(60);
    reset_start_episodes++;
  endtask

  // rst_tx_n at its minimum length at points of a taken start: in the cycle
  // in which the start is taken, in the prediction, before the request is
  // sent (R - 32), before the start count and in play. The start is dropped
  // wherever it stands: the PRED registers are written, its beats are taken
  // and discarded, none of its words that follow the reset reaches the DAC,
  // and nothing is counted in ERRORS or TX_ERRORS.
  task automatic start_cut_episodes(); /*verilator no_inline_task*/
    int after_start [$];
    int before_output [$];

    after_start   = '{0, 1, 2, 3, 5, 8, 13, 21, 34, 55, 89, 144, 200};
    before_output = '{100, 60, 34, 30, 20, 12, 8, 4, -4};
    for (int i = 0; i < after_start.size() + before_output.size(); i++) begin
      bit    from_start;
      int    point;
      string what;
      bit    taken;

      from_start = i < after_start.size();
      point      = from_start ? after_start[i] : before_output[i - after_start.size()];
      what       = from_start ? $sformatf("rst_tx_n %0d cycles after a start", point)
                              : $sformatf("rst_tx_n %0d cycles before R", point);
      if (from_start && point == 0)
        what = "rst_tx_n in the cycle in which a start is taken";
      while (!seen_tx_start_ready)
        @(core_tick);
      repeat (random_range(2, 20))
        @(core_tick);
      while (!seen_tx_start_ready)
        @(core_tick);
      start_accepted_cycle = -1;
      model_output_cycle   = -1;
      fork
        begin
          make_model_beats(64);
          model_frame_run(what, 64, FEED_FULL, 0, -1, cycle_now + 400, 0, 1, taken);
          if (!taken)
            fail($sformatf("%s: start refused or not taken", what));
        end
        begin
          if (from_start && point == 0) begin
            pulse_resets(0, 1, 0, 0.0, 12.5, 0.0);
          end else if (from_start) begin
            while (start_accepted_cycle < 0)
              @(core_tick);
            while (cycle_now < start_accepted_cycle + point)
              @(core_tick);
            pulse_resets(0, 1, 0, 0.0, 12.5, 0.0);
          end else begin
            while (model_output_cycle < 0)
              @(core_tick);
            while (cycle_now < model_output_cycle - point)
              @(core_tick);
            pulse_resets(0, 1, 0, 0.0, 12.5, 0.0);
          end
        end
      join
      if (from_start && point == 0 && !start_cut)
        fail($sformatf("%s: the start was not taken in the first cycle of the reset", what));
      drain_dac(60);
      final_case_checks(0, 0);
    end
  endtask

  // A late frame B follows a frame A by two clk_tx cycles, and rst_tx_n is
  // placed from 10 ns before to 3 ns after B's first word. The count in
  // TX_ERRORS.LATE is made when the reset comes more than 1 ns after that
  // word, may be lost from two clk_tx cycles before it, and is not made
  // when the reset comes earlier, because B never starts.
  task automatic late_count_episodes(); /*verilator no_inline_task*/
    for (int offset = -10; offset <= 3; offset++) begin
      logic [31:0] errors;
      realtime     first_word;
      realtime     b_word;
      int          late_before;
      int          delay;
      int          beats;
      bit          taken;
      string       what;

      what  = $sformatf("rst_tx_n %0d ns from a late first word", offset);
      beats = random_range(10, 30);
      delay = int'(predict(peer_table[leader_peer()], 48'd0, 32'd0, 16'd0).delay);
      late_before = late_expected;
      @(core_tick);
      fork
        begin
          longint output_cycle;
          output_cycle = cycle_now + 1600;
          model_frame_at({what, ", frame A"}, beats, -1, output_cycle, taken);
          model_frame_at({what, ", frame B"}, 40, -1, output_cycle + 5, taken);
        end
        begin
          do
            @(dac_mon);
          while (!dac_valid);
          first_word = dac_edge_time;
          b_word     = first_word + real'(delay / 2 + (beats + 1) / 2 + 1) * tx_period;
          delay_until(b_word + real'(offset) - 1.0);
          pulse_resets(0, 1, 0, 0.0, 12.5, 0.0);
        end
      join
      drain_dac(60);
      apb_read(REG_TX_ERRORS, errors);
      if (tx_reset_fall < b_word - 2.0 * tx_period - 0.05) begin
        if (errors[15:0] != 16'(late_before))
          fail($sformatf("%s: TX_ERRORS.LATE %0d, expected %0d for a frame cut before it started", what,
                         errors[15:0], late_before));
      end else if (tx_reset_fall > b_word + 1.0) begin
        if (errors[15:0] != 16'(late_before + 1))
          fail($sformatf("%s: TX_ERRORS.LATE %0d, expected %0d once the late frame was counted", what,
                         errors[15:0], late_before + 1));
      end else if (errors[15:0] != 16'(late_before) && errors[15:0] != 16'(late_before + 1)) begin
        fail($sformatf("%s: TX_ERRORS.LATE %0d, expected %0d or %0d", what, errors[15:0], late_before,
                       late_before + 1));
      end
      if (errors[31:16] != 16'(underrun_expected))
        fail($sformatf("%s: TX_ERRORS.UNDERRUN %0d, expected %0d", what, errors[31:16], underrun_expected));
      note($sformatf("%s: reset %0.3f ns from B's first word, TX_ERRORS.LATE %0d to %0d", what,
                     tx_reset_fall - b_word, late_before, errors[15:0]));
      late_expected = int'(errors[15:0]);
    end
  endtask

  task automatic test_reset_start(); /*verilator no_inline_task*/
    bit taken;

    start_case("workload", 1);
    find_init_soundings();
    sound_leader();

    // Each reset alone at a random point of the clk_tx count
    for (int round = 0; round < 6; round++) begin
      int kind;
      kind = round % 3 == 0 ? RESET_TX : (round % 3 == 1 ? RESET_CORE : RESET_APB);
      repeat (random_range(200, 3000))
        @(core_tick);
      reset_then_start(kind, $sformatf("%s alone", reset_name(kind)));
    end

    reference_sweep();
    start_cut_episodes();
    late_count_episodes();

    model_frame("frame after the reset episodes", 300, FEED_FULL, 0, 1100, 0, 1, taken);
    if (!taken)
      fail("frame after the reset episodes was not taken");
    drain_dac(200);
    final_case_checks(0, 0);
  endtask

  // ----------------------------------------------------------------------
  // Late starts, underruns and clk_tx stops
  // ----------------------------------------------------------------------

  // A frame whose first two beats are taken in cycle R - beats_before - 1,
  // so that the second is taken beats_before cycles before R
  task automatic deadline_frame(string what, int beats, int beats_before); /*verilator no_inline_task*/
    longint output_cycle;
    int     late_before;
    int     underrun_before;
    int     delay;
    bit     taken;
    late_before     = late_seen;
    underrun_before = underrun_expected;
    delay           = int'(predict(peer_table[leader_peer()], 48'd0, 32'd0, 16'd0).delay);
    @(core_tick);
    output_cycle = cycle_now + 420;
    make_model_beats(beats);
    pause_beat   = 0;
    pause_cycles = 0;
    pause_until  = output_cycle - beats_before - 2;
    model_frame_run($sformatf("%s, beats %0d cycles before R", what, beats_before), beats, FEED_PAUSE, 0, -1,
                    output_cycle, 0, 1, taken);
    pause_until = -1;
    if (!taken)
      fail($sformatf("%s: frame with beats %0d cycles before R was not taken", what, beats_before));
    while (frames_pending())
      @(core_tick);

    // Aim of the frame
    if (beats_before >= 40 - 3 * (delay / 2) && (late_seen != late_before || underrun_expected != underrun_before))
      fail($sformatf("%s: frame with its beats by the deadline was late or ran empty", what));
    if (beats_before < 0 && delay < 2 && late_seen != late_before + 1)
      fail($sformatf("%s: frame with its beats after R and no zero word was not late", what));
    if (beats_before < 0 && delay >= 2 && (late_seen != late_before || underrun_expected != underrun_before + 1))
      fail($sformatf("%s: frame with its beats after R behind a zero word was not an on-time start with an underrun",
                     what));
  endtask

  // Beats at the deadline of 40 - 3 floor(D / 2) cycles before R, which
  // make the frame sure to be on time, and later ones. With no zero word a
  // late first word makes the frame late. With a zero word the frame starts
  // on time and a late data word 0 is an underrun.
  task automatic deadline_frames(string what); /*verilator no_inline_task*/
    int delay;
    int deadline;
    delay    = int'(predict(peer_table[leader_peer()], 48'd0, 32'd0, 16'd0).delay);
    deadline = 40 - 3 * (delay / 2);
    note($sformatf("%s: D %0d, beat deadline %0d cycles before R", what, delay, deadline));
    deadline_frame(what, random_range(2, 20), deadline);
    deadline_frame(what, random_range(2, 20), 25);
    deadline_frame(what, random_range(2, 20), 40);
    deadline_frame(what, random_range(2, 20), 12);
    deadline_frame(what, random_range(2, 20), -20);
  endtask

  // Frame F due delta cycles after a one-beat frame P. F's request is sent
  // once P has begun to play, which for a small delta is at or after R and
  // for a larger one after F's count has passed. Such a frame is late,
  // follows P by two clk_tx cycles and is counted.
  task automatic near_deadline_frames(); /*verilator no_inline_task*/
    int deltas [$];
    deltas = '{4, 8, 12, 16, 20, 24, 28, 32, 36, 40, 44, 48, 56, 64};
    foreach (deltas[i]) begin
      longint output_cycle;
      bit     taken;
      @(core_tick);
      output_cycle = cycle_now + 1200;
      model_frame_at($sformatf("frame P, F due %0d cycles later", deltas[i]), 1, -1, output_cycle, taken);
      model_frame_at($sformatf("frame F due %0d cycles after P", deltas[i]), random_range(2, 16), -1,
                     output_cycle + deltas[i], taken);
      while (frames_pending())
        @(core_tick);
      drain_dac(20);
    end
  endtask

  // Frames 1, 2 and 3 due 5 cycles apart. Frame 3's request is sent once
  // frame 2 plays, after its R, so it carries the late flag, and its count
  // from the wrapped difference lies about 256 ns ahead. Frame 2's length
  // is swept so that frame 2 ends from 200 to 290 ns after frame 3's R,
  // across that count. Frame 3 must never wait for it.
  task automatic late_flag_frames(); /*verilator no_inline_task*/
    int delay;
    delay = int'(predict(peer_table[leader_peer()], 48'd0, 32'd0, 16'd0).delay);
    for (int words = 55; words <= 84; words++) begin
      longint output_cycle;
      int     late_before;
      bit     taken;
      @(core_tick);
      late_before  = late_seen;
      output_cycle = cycle_now + 1600;
      model_frame_at($sformatf("frame 1 of 3, frame 2 of %0d words", words), 16, -1, output_cycle, taken);
      model_frame_at("frame 2 of 3", 2 * (words - delay / 2) - random_range(0, 1), -1, output_cycle + 5, taken);
      model_frame_at("frame 3 of 3", 8, -1, output_cycle + 10, taken);
      while (frames_pending())
        @(core_tick);
      drain_dac(20);
      if (late_seen - late_before != 2)
        fail($sformatf("%0d of frames 2 and 3 were late, with frame 2 of %0d words", late_seen - late_before, words));
    end
  endtask

  // The first frame runs the line empty for 500 cycles after beat 400, and
  // then fills it up to its last beat. The second frame is offered at once
  // and due 345 cycles later, the least lead at which it cannot be refused,
  // so that its start count passes while the first still plays. It must
  // follow two clk_tx cycles after the first frame's last word, with the
  // shift that its R gives, and count in TX_ERRORS.LATE.
  task automatic late_after_underrun(); /*verilator no_inline_task*/
    int     late_before;
    int     expected_shift;
    longint output_cycle;
    real    phase;
    bit     taken;

    drain_dac(20);
    pause_beat   = 400;
    pause_cycles = 500;
    make_model_beats(1300);
    @(core_tick);
    model_frame_run("frame with an underrun", 1300, FEED_PAUSE, 0, -1, cycle_now + 1100, 0, 1, taken);
    pause_cycles = 0;
    if (!taken)
      fail("frame with an underrun was not taken");

    late_before = late_seen;
    late_shift  = -1;
    @(core_tick);
    output_cycle   = cycle_on_sample(cycle_now + 345);
    phase          = cycle_phase(output_cycle) * 1000.0 / SAMPLE_PS;
    expected_shift = (int'(predict(peer_table[leader_peer()], 48'd0, 32'd0, 16'd0).delay) + int'($floor(phase + 0.5))) % 2;
    model_frame_at("frame due behind the underrun", 64, -1, output_cycle, taken);
    if (!taken)
      fail("frame due behind the underrun was not taken");
    drain_dac(100);
    if (late_seen != late_before + 1)
      fail("the frame due behind the underrun was not late, so the case missed its aim");
    else if (late_shift != expected_shift)
      fail($sformatf("late frame read with shift %0d, its R gives %0d", late_shift, expected_shift));
    apb_expect(REG_TX_ERRORS, tx_errors_expected(), "TX_ERRORS after a late frame");

    model_frame("frame after the late frame", 40, FEED_FULL, 0, 1100, 0, 1, taken);
    if (!taken)
      fail("frame after the late frame was not taken");
    drain_dac(100);
  endtask

  // clk_tx stops for 20 ns between two queued frames. The first is due 60
  // cycles after the stop begins, so its request is computed from an
  // invalid reference and carries the late flag. The second is due 150
  // cycles after, from a new reference, and is on time.
  task automatic clock_stop_frames(int round); /*verilator no_inline_task*/
    longint stop_cycle;
    int     late_before;
    bit     taken;

    @(core_tick);
    late_before = late_seen;
    stop_cycle  = cycle_now + 1600 + random_range(0, 24);
    flag_next_frame = 1;
    model_frame_at($sformatf("frame due 60 cycles after clk_tx stop %0d", round), 8, -1, stop_cycle + 60, taken);
    model_frame_at($sformatf("frame due 150 cycles after clk_tx stop %0d", round), 8, -1, stop_cycle + 150, taken);
    while (cycle_now < stop_cycle)
      @(core_tick);
    tx_step_next = 20.0;
    note("clk_tx held low for 20 ns");
    while (frames_pending())
      @(core_tick);
    drain_dac(20);
    if (late_seen != late_before + 1)
      fail($sformatf("clk_tx stop %0d: %0d late frames, expected 1", round, late_seen - late_before));
  endtask

  // TX_ERRORS read without a pause while late frames are counted. Each
  // value must lie between the counts made 1 ns after the first words that
  // left before the read began and those of the first words that left at
  // most 5.25 ns after it ended (a late frame is decided two clk_tx cycles
  // before its first word and counted through a two-flop synchroniser).
  typedef struct {
    longint begin_ps;
    longint end_ps;
    int     late;
    int     underrun;
  } count_read_t;

  count_read_t count_reads [$];
  bit          count_reads_stop;

  task automatic poll_tx_errors(); /*verilator no_inline_task*/
    while (!count_reads_stop) begin
      count_read_t entry;
      logic [31:0] data;
      entry.begin_ps = longint'($realtime * 1000.0);
      apb_read(REG_TX_ERRORS, data);
      entry.end_ps   = longint'($realtime * 1000.0);
      entry.late     = int'(data[15:0]);
      entry.underrun = int'(data[31:16]);
      count_reads.push_back(entry);
      repeat (2)
        @(pclk_tick);
    end
  endtask

  function automatic void check_count_reads(int late_base, int underrun_base);
    foreach (count_reads[i]) begin
      int late_low;
      int late_high;
      int underrun_low;
      int underrun_high;
      late_low      = late_base;
      late_high     = late_base;
      underrun_low  = underrun_base;
      underrun_high = underrun_base;
      foreach (late_log[k]) begin
        if (late_log[k] + 1000 < count_reads[i].begin_ps)
          late_low++;
        if (late_log[k] - 5250 < count_reads[i].end_ps)
          late_high++;
      end
      foreach (underrun_log[k]) begin
        if (underrun_log[k] + 7000 < count_reads[i].begin_ps)
          underrun_low++;
        if (underrun_log[k] - 5250 < count_reads[i].end_ps)
          underrun_high++;
      end
      if (count_reads[i].late < late_low || count_reads[i].late > late_high
          || count_reads[i].underrun < underrun_low || count_reads[i].underrun > underrun_high)
        fail($sformatf("TX_ERRORS read from %0.3f to %0.3f ns: LATE %0d (%0d to %0d), UNDERRUN %0d (%0d to %0d)",
                       count_reads[i].begin_ps / 1000.0, count_reads[i].end_ps / 1000.0, count_reads[i].late,
                       late_low, late_high, count_reads[i].underrun, underrun_low, underrun_high));
    end
  endfunction

  // The delays case sounds one leader eight times, and its D follows each
  // sounding: 0, 1 and 2 after the first three. Frames are placed while the
  // next sounding runs, so that the leader does not change under them.
  task automatic test_late_start(); /*verilator no_inline_task*/
    int sounding_events [$];
    int late_base;
    int underrun_base;
    bit taken;

    start_case("delays", 1);
    for (int i = 0; i < event_count; i++) begin
      if (event_word(i, 0) == 1)
        sounding_events.push_back(i);
    end
    if (sounding_events.size() < 3) begin
      fail("case delays holds fewer than three soundings");
      return;
    end
    fork
      begin
        for (int n = 0; n < 3; n++)
          case_sounding(sounding_events[n], 0, 0, 1);
      end
      begin
        for (int n = 1; n < 3; n++) begin
          while (cycle_now < longint'(event_word(sounding_events[n], 3)) + case_shift || updates_running > 0)
            @(core_tick);
          deadline_frames($sformatf("leader after sounding %0d", n - 1));
          if (cycle_now > longint'(event_word(sounding_events[n], 4)) + case_shift - 300)
            fail($sformatf("frames after sounding %0d ran into the next update", n - 1));
        end
      end
    join
    @(core_tick);
    wait_updates();
    deadline_frames("leader after sounding 2");

    // A gap in tx_valid after data word 0 that lasts past R
    begin
      longint output_cycle;
      int     underrun_before;
      underrun_before = underrun_expected;
      @(core_tick);
      output_cycle = cycle_now + 420;
      make_model_beats(12);
      pause_beat  = 2;
      pause_until = output_cycle + 10;
      model_frame_run("frame with a gap in tx_valid after beat 2", 12, FEED_PAUSE, 0, -1, output_cycle, 0, 1, taken);
      pause_until = -1;
      if (!taken)
        fail("frame with a gap in tx_valid was not taken");
      while (frames_pending())
        @(core_tick);
      if (underrun_expected != underrun_before + 1)
        fail("frame with a gap in tx_valid past R did not run the line empty");
    end

    near_deadline_frames();

    // Late-flag requests with TX_ERRORS read throughout
    late_base        = late_expected;
    underrun_base    = underrun_expected;
    late_log.delete();
    underrun_log.delete();
    count_reads.delete();
    count_reads_stop = 0;
    fork
      poll_tx_errors();
      begin
        late_flag_frames();
        late_after_underrun();
        count_reads_stop = 1;
      end
    join
    check_count_reads(late_base, underrun_base);
    note($sformatf("%0d TX_ERRORS reads during late frames and underruns", count_reads.size()));

    for (int round = 0; round < 2; round++)
      clock_stop_frames(round);
    drain_dac(100);
    final_case_checks(0, 0);
  endtask

  // ----------------------------------------------------------------------
  // Backpressure and gaps on every port
  // ----------------------------------------------------------------------

  task automatic test_backpressure(); /*verilator no_inline_task*/
    int          leader_first;
    int          leader_second;
    int          frame_a;
    int          frame_b;
    logic [3:0]  leader;
    logic [3:0]  broken;
    logic [31:0] status;
    logic [31:0] errors;
    longint      final_cycle;
    bit          completed;

    initial_reset();
    load_case("workload");
    apb_gap_percent = 30;
    write_case_registers(1);
    find_init_soundings();
    leader        = leader_peer();
    leader_first  = -1;
    leader_second = -1;
    frame_a       = -1;
    frame_b       = -1;
    for (int i = 0; i < event_count; i++) begin
      if (event_word(i, 0) == 1 && event_word(i, 2)[3:0] == leader) begin
        if (leader_first < 0)
          leader_first = i;
        else if (leader_second < 0)
          leader_second = i;
      end
      if (event_word(i, 0) == 2) begin
        if (frame_a < 0)
          frame_a = i;
        else if (frame_b < 0)
          frame_b = i;
      end
    end
    if (leader_first < 0 || frame_a < 0) begin
      fail("workload case has no leader sounding or no frame");
      return;
    end

    // Room for gaps ahead of the first leader sounding
    case_shift = int'(cycle_now + 8190 + 4000 - longint'(event_word(leader_first, 4)));
    if (case_shift < 0)
      case_shift = 0;
    note($sformatf("events moved by %0d cycles", case_shift));

    traffic_stop = 0;
    sign_stop    = 0;
    fork
      apb_traffic(0);
    join_none

    // Leader soundings with gaps, last tones in their own cycles
    fork
      begin
        case_sounding(leader_first, 25, 0, 1);
        if (leader_second >= 0)
          case_sounding(leader_second, 25, 0, 1);
        sign_stop = 1;
      end
      sign_rewrites();
    join
    wait_updates();

    // Gapped beats, stray beats with no frame open, and the second start
    // offered while the first frame is still open
    fork
      case_frame(frame_a, FEED_GAPS, 30, longint'(event_word(frame_a, 4)) + case_shift, 1);
      begin
        if (frame_b >= 0) begin
          while (!frame_open)
            @(core_tick);
          repeat (300)
            @(core_tick);
          case_frame(frame_b, FEED_GAPS, 30, -1, 0);
        end
      end
    join

    // First soundings of the other peers, gapped
    for (int k = 0; k < init_events.size(); k++) begin
      if (event_word(init_events[k], 2)[3:0] != leader)
        replay_sounding(k, event_word(init_events[k], 2)[3:0], 25, 4096, completed);
    end

    // An abandoned sounding, then a complete one
    broken = free_peer(leader);
    drive_sounding(int'(event_word(init_events[0], 1)), broken, 0, 4096, -1, -1, 10, 0, 1000, completed,
                   final_cycle);
    repeat (1500)
      @(core_tick);
    poll_active++;
    apb_read(REG_STATUS, status);
    apb_read(REG_ERRORS, errors);
    poll_active--;
    if (status[15:0] != 16'(updates_expected))
      fail($sformatf("abandoned sounding changed STATUS.UPDATES to %0d", status[15:0]));
    if (errors[15:0] == 0)
      fail("abandoned sounding left ERRORS.SEQUENCE at 0");
    check_invalid_snapshot(broken, "abandoned sounding");
    replay_sounding(0, free_peer(broken), 25, 4096, completed);

    traffic_stop = 1;
    drain_dac(400);
    final_case_checks(1, 4095);
  endtask

  // Runs that hold more than one part reseed before each, so that every
  // part draws as it would alone
  task automatic run_test(string name); /*verilator no_inline_task*/
    case (name)
      "workload":     watchdog_us = 200.0;
      "paths":        watchdog_us = 300.0;
      "wrong_sign":   watchdog_us = 60.0;
      "delays":       watchdog_us = 1500.0;
      "starts":       watchdog_us = 450.0;
      "registers":    watchdog_us = 150.0;
      "apb_reset":    watchdog_us = 1200.0;
      "resets":       watchdog_us = 1200.0;
      "reset_min":    watchdog_us = 900.0;
      "reset_sweep":  watchdog_us = 1500.0;
      "frame_phase":  watchdog_us = 800.0;
      "reset_start":  watchdog_us = 3000.0;
      "late_start":   watchdog_us = 800.0;
      "backpressure": watchdog_us = 800.0;
      default:        watchdog_us = 3000.0;
    endcase
    case (name)
      "workload":     test_workload();
      "paths":        test_paths();
      "wrong_sign":   test_case("wrong_sign");
      "delays":       test_delays();
      "starts":       test_starts();
      "registers":    test_registers();
      "apb_reset":    test_apb_reset();
      "resets": begin
        test_resets();
        random_seed(run_seed);
        test_reset_min();
      end
      "reset_min":    test_reset_min();
      "reset_sweep":  test_reset_sweep();
      "frame_phase":  test_frame_phase();
      "reset_start":  test_reset_start();
      "late_start":   test_late_start();
      "backpressure": begin
        test_backpressure();
        random_seed(run_seed + 1);
        test_backpressure();
      end
      default:        fail($sformatf("unknown test %s", name));
    endcase
    wait_updates();
    traffic_stop = 1;
  endtask

  // ======================================================================
  // Main
  // ======================================================================

  initial begin
    error_count     = 0;
    error_limit     = 1;
    frame_counter   = 0;
    frames_checked  = 0;
    dac_words_total = 0;
    pool_used       = 0;
    last_dac_ps     = -1000000;
    apb_busy        = 0;
    apb_gap_percent = 0;
    snapshot_lock   = 0;
    updates_running = 0;
    poll_active     = 0;
    model_output_cycle  = -1;
    apb_near_core_reset = 0;
    traffic_stop        = 0;
    sign_stop           = 0;
    frame_open      = 0;
    sign_window     = 0;
    tone_group      = 0;
    update_latency_max  = 0;
    update_latency_seen = 0;
    dac_msps_seen       = 0;
    frames_timed         = 0;
    frame_error_worst_ps = 0;
    frame_error_low_ps   = 0;
    frame_error_high_ps  = 0;
    late_seen            = 0;
    played_first_ps      = -1000000;
    played_taken_ps      = -1000000;
    phase_bins_on        = 0;
    for (int i = 0; i < 16; i++) begin
      phase_bins[i]     = 0;
      phase_worst_ps[i] = 0;
    end
    for (int i = 0; i < 4; i++)
      whole_bins[i] = 0;
    for (int i = 0; i < 8; i++)
      fine_bins[i] = 0;
    pause_beat          = 0;
    pause_cycles        = 0;
    pause_until         = -1;
    start_cut           = 0;
    flag_next_frame     = 0;
    seen_rst_tx_n       = 0;
    tone_interval_sum   = 0;
    tone_interval_count = 0;
    run_seed = 1;
    void'($value$plusargs("seed=%d", run_seed));
    void'($value$plusargs("max_errors=%d", error_limit));
    random_seed(run_seed);
    rotator_init();
    clear_core_state();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    note($sformatf("test %s, seed %0d, clk_core period %0.3f ns", test_name, run_seed, core_period));

    run_test(test_name);
    finish_run();
  end

  // Watchdog, in simulated time, about three times each test's length
  real watchdog_us = 3000.0;

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_us * 1000.0) begin
        fail($sformatf("watchdog: test still running after %0.0f us", watchdog_us));
        $fatal(1, "watchdog");
      end
    end
  end

  task automatic finish_run(); /*verilator no_inline_task*/
    note($sformatf("%0d frames and %0d DAC words checked, %0d peer updates", frames_checked, dac_words_total,
                   updates_expected));
    if (update_latency_seen)
      $display("FIGURE update_latency_cycles %0d", update_latency_max);
    if (frames_timed > 0) begin
      note($sformatf("%0d frame starts on time, errors from %0d to %0d ps, %0d late", frames_timed,
                     frame_error_low_ps, frame_error_high_ps, late_seen));
      $display("FIGURE frame_start_error_ps %0d", frame_error_worst_ps);
    end
    if (error_count > 0) begin
      $display("BENCH FAIL %0d failures in test %s", error_count, test_name);
      $fatal(1, "testbench failed");
    end
    $display("BENCH PASS");
    $finish;
  endtask

endmodule
