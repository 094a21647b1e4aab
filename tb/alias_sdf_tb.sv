// ----------------------------------------------------------------------
// alias_sdf_tb.sv
// ERRORS_RC clear edge of the laid-out netlist
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module alias_sdf_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real TX_PERIOD   = 3.125;
  localparam real APB_PERIOD  = 10.0;
  localparam real PHASE_STEP  = 0.025;
  localparam int  PHASES      = 40;

  // A breaking tone taken at edge T is counted at T + 2 (input register,
  // then the seq_error register), so the tone offsets from C1 put the
  // count at C3 to C6
  localparam int COUNT_DELAY  = 2;
  localparam int FIRST_OFFSET = 0;
  localparam int LAST_OFFSET  = 3;

  localparam logic [11:0] REG_ERRORS_RC = 12'h080;
  localparam logic [11:0] REG_SIGN      = 12'h400;
  localparam logic [3:0]  EVENT_PEER    = 4'd9;

  // ======================================================================
  // Design under test
  // ======================================================================

  logic         clk_core;
  logic         rst_core_n;
  logic         clk_tx;
  logic         rst_tx_n;
  logic         pclk;
  logic         presetn;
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

  bonny_jta dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_tx         (clk_tx),
    .rst_tx_n       (rst_tx_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out),
    .tone_valid     (tone_valid),
    .tone_ready     (tone_ready),
    .tone_data      (tone_data),
    .tone_index     (tone_index),
    .tone_peer      (tone_peer),
    .tx_valid       (tx_valid),
    .tx_ready       (tx_ready),
    .tx_last        (tx_last),
    .tx_data        (tx_data),
    .tx_start_valid (tx_start_valid),
    .tx_start_ready (tx_start_ready),
    .tx_start_time  (tx_start_time),
    .tx_time        (tx_time),
    .dac_valid      (dac_valid),
    .dac_data       (dac_data),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr)
  );

  // ======================================================================
  // Clocks
  // ======================================================================

  // clk_core rises at 1.0 + n ns. Tone inputs change 0.1 ns after an edge
  // and tone_ready is read 0.05 ns before the next.
  real  core_edge;
  event core_drive;
  event core_sample;

  initial begin
    clk_core = 0;
    #1.0;
    forever begin
      clk_core  = 1;
      core_edge = $realtime;
      #0.1;
      -> core_drive;
      #0.4;
      clk_core = 0;
      #0.45;
      -> core_sample;
      #0.05;
    end
  end

  initial begin
    clk_tx = 0;
    #0.45;
    forever begin
      clk_tx = 1;
      #1.562;
      clk_tx = 0;
      #(TX_PERIOD - 1.562);
    end
  end

  // pclk low phase is stretched once by pclk_stretch to move its edges
  // against clk_core. APB inputs change 1.0 ns after an edge and the
  // outputs are read 0.5 ns before the next.
  real  pclk_edge;
  real  pclk_next;
  real  pclk_stretch;
  event apb_edge;
  event apb_drive;
  event apb_sample;

  initial begin
    pclk         = 0;
    pclk_next    = 3.3;
    pclk_stretch = 0.0;
    forever begin
      #(pclk_next - $realtime);
      pclk      = 1;
      pclk_edge = $realtime;
      -> apb_edge;
      #1.0;
      -> apb_drive;
      #4.0;
      pclk         = 0;
      pclk_next    = pclk_edge + APB_PERIOD + pclk_stretch;
      pclk_stretch = 0.0;
      #(pclk_next - 0.5 - $realtime);
      -> apb_sample;
    end
  end

  // ======================================================================
  // Output delays
  // ======================================================================

  // They show that the SDF took effect
  real pready_delay;
  real tone_ready_delay;

  always @(posedge pready) begin
    if (pready_delay < 0.0)
      pready_delay = $realtime - pclk_edge;
  end

  always @(tone_ready) begin
    if (rst_core_n === 1'b1 && tone_ready_delay < 0.0)
      tone_ready_delay = $realtime - core_edge;
  end

  // ======================================================================
  // APB
  // ======================================================================

  int failures;

  // The setup phase ends at P0, the first access edge is P1. The edge at
  // which pready is first seen high is returned in edges.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output real setup_edge, output int edges);
    @(apb_drive);
    psel    = 1;
    penable = 0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(apb_edge);
    setup_edge = pclk_edge;
    @(apb_drive);
    penable = 1;
    edges   = 0;
    while (edges < 16) begin
      @(apb_sample);
      edges++;
      if (pready === 1'b1)
        break;
    end
    rdata = prdata;
    if (pready !== 1'b1 || pslverr !== 1'b0) begin
      $display("APB %s of 0x%03h failed: pready %b pslverr %b", write ? "write" : "read", address, pready, pslverr);
      failures++;
    end
    @(apb_drive);
    psel    = 0;
    penable = 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    real         setup_edge;
    int          edges;
    apb_access(1, address, data, unused, setup_edge, edges);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output int edges);
    real setup_edge;
    apb_access(0, address, 0, data, setup_edge, edges);
  endtask

  // ======================================================================
  // SEQUENCE event
  // ======================================================================

  task automatic offer_tone(input logic [11:0] index);
    tone_valid = 1;
    tone_index = index;
    tone_peer  = EVENT_PEER;
    tone_data  = {4{32'h5A3C_0000 | 32'(index)}};
  endtask

  // Symbol 0 tone 0 opens a sounding of EVENT_PEER and symbol 1 tone 0
  // breaks it, which adds one to ERRORS.SEQUENCE. The breaking tone is
  // offered in the cycle before break_edge and must be taken there.
  task automatic sequence_event(input real break_edge);
    int waited;

    while (core_edge < break_edge - 6.5 * CORE_PERIOD)
      @(core_drive);
    if (core_edge > break_edge - 5.5 * CORE_PERIOD) begin
      $display("breaking tone due at %0.3f ns, driver ready only at %0.3f ns", break_edge, core_edge);
      failures++;
      return;
    end

    // Opening tone
    waited = 0;
    offer_tone(12'h000);
    forever begin
      @(core_sample);
      if (tone_ready === 1'b1)
        break;
      waited++;
      if (waited > 2) begin
        $display("opening tone not taken before %0.3f ns", $realtime);
        failures++;
        tone_valid = 0;
        return;
      end
    end
    @(core_drive);
    tone_valid = 0;

    // Breaking tone
    while (core_edge < break_edge - 1.5 * CORE_PERIOD)
      @(core_drive);
    offer_tone(12'h800);
    @(core_sample);
    if (tone_ready !== 1'b1) begin
      $display("breaking tone not taken at %0.3f ns", break_edge);
      failures++;
    end
    @(core_drive);
    tone_valid = 0;
    if (core_edge < break_edge - 0.01 || core_edge > break_edge + 0.01) begin
      $display("breaking tone taken at %0.3f ns, due at %0.3f ns", core_edge, break_edge);
      failures++;
    end
  endtask

  // ======================================================================
  // Alias read against one event
  // ======================================================================

  // Phase i puts P0 (12 + 25 i) ps before C1, so that P0 never meets a
  // clk_core edge
  function automatic real phase_of(input int phase_index);
    return 0.012 + real'(phase_index) * PHASE_STEP;
  endfunction

  // Waits for a pclk edge and moves the next one to phase ns before a
  // clk_core edge, which is returned. An access started now ends its setup
  // phase there.
  task automatic place_pclk(input real phase, output real setup_edge);
    real position;
    @(apb_edge);
    position     = (pclk_edge + APB_PERIOD) - CORE_PERIOD * $floor((pclk_edge + APB_PERIOD) / CORE_PERIOD);
    pclk_stretch = (CORE_PERIOD - phase) - position;
    if (pclk_stretch < 0.0)
      pclk_stretch = pclk_stretch + CORE_PERIOD;
    setup_edge = pclk_edge + APB_PERIOD + pclk_stretch;
  endtask

  int clear_index [PHASES];
  int rule_misses;
  bit verbose;

  // Returns the SEQUENCE field of the alias read with the event, or -1
  // when the two reads broke the rule
  task automatic alias_unit(input int phase_index, input int offset, output int counted);
    logic [31:0] first;
    logic [31:0] second;
    real         phase;
    real         planned;
    real         setup_edge;
    real         c1;
    int          first_edges;
    int          second_edges;

    phase = phase_of(phase_index);
    place_pclk(phase, planned);
    c1 = CORE_PERIOD * ($floor(planned / CORE_PERIOD) + 1.0);
    fork
      apb_access(0, REG_ERRORS_RC, 0, first, setup_edge, first_edges);
      sequence_event(c1 + real'(offset) * CORE_PERIOD);
    join
    apb_read(REG_ERRORS_RC, second, second_edges);

    counted = int'(first[15:0]);
    if (verbose)
      $display("[%0.3f ns] phase %0d ps, P0 %0.3f ns, C1 %0.3f ns, count at C%0d: 0x%08h at P%0d, 0x%08h at P%0d",
               $realtime, longint'(phase * 1000.0), setup_edge, c1, offset + COUNT_DELAY + 1, first, first_edges,
               second, second_edges);
    if (c1 - setup_edge < phase - 0.0005 || c1 - setup_edge > phase + 0.0005) begin
      $display("phase %0d ps, P0 at %0.3f ns and C1 at %0.3f ns", longint'(phase * 1000.0), setup_edge, c1);
      failures++;
    end
    if (first_edges != 4 || second_edges < 4 || second_edges > 8 || first[31:16] != 0 || second[31:16] != 0
        || first[15:0] + second[15:0] != 1) begin
      $display("phase %0d ps, count at C%0d: ERRORS_RC 0x%08h at P%0d, then 0x%08h at P%0d, %s",
               longint'(phase * 1000.0), offset + COUNT_DELAY + 1, first, first_edges, second, second_edges,
               "expected one SEQUENCE over both, REFUSED 0, the first at P4");
      rule_misses++;
      counted = -1;
    end
  endtask

  // The clear edge is the first count edge whose event is not in the read.
  // Every count before it must be in the read and every one from it after.
  int counted [FIRST_OFFSET:LAST_OFFSET];

  task automatic phase_sweep(input int phase_index);
    int  result;
    int  clear;
    bit  broken;
    real phase;

    phase  = phase_of(phase_index);
    clear  = -1;
    broken = 0;
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      alias_unit(phase_index, offset, result);
      counted[offset] = result;
      if (result < 0)
        broken = 1;
      else if (result == 0 && clear < 0)
        clear = offset + COUNT_DELAY + 1;
      else if (result != 0 && clear >= 0)
        broken = 1;
    end
    clear_index[phase_index] = broken ? -1 : clear;

    $write("phase %0d ps: ", longint'(phase * 1000.0));
    if (broken)
      $write("no single clear edge");
    else if (clear < 0)
      $write("clear after C%0d", LAST_OFFSET + COUNT_DELAY + 1);
    else if (clear == FIRST_OFFSET + COUNT_DELAY + 1)
      $write("clear at C%0d or before", clear);
    else
      $write("clear at C%0d", clear);
    if (!broken && clear == 5)
      $write(" (late capture)");
    $write(", SEQUENCE read with the event counted at C%0d to C%0d:", FIRST_OFFSET + COUNT_DELAY + 1,
           LAST_OFFSET + COUNT_DELAY + 1);
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      if (counted[offset] < 0)
        $write(" x");
      else
        $write(" %0d", counted[offset]);
    end
    if (broken || (clear != 4 && clear != 5)) begin
      $write(" FAIL");
      rule_misses++;
    end
    $write("\n");
  endtask

  // ======================================================================
  // Main
  // ======================================================================

  initial begin
    logic [31:0] value;
    int          edges;
    int          late;
    int          first_late;
    int          last_late;
    int          phase_count;

    failures         = 0;
    rule_misses      = 0;
    pready_delay     = -1.0;
    tone_ready_delay = -1.0;
    phase_count      = PHASES;
    verbose          = $test$plusargs("verbose");
    void'($value$plusargs("phases=%d", phase_count));
    if (phase_count < 1 || phase_count > PHASES)
      phase_count = PHASES;
    if ($test$plusargs("sdf_file")) begin
      string sdf_file;
      void'($value$plusargs("sdf_file=%s", sdf_file));
      $sdf_annotate(sdf_file, dut);
    end

    rst_core_n     = 0;
    rst_tx_n       = 0;
    presetn        = 0;
    tone_valid     = 0;
    tone_data      = 0;
    tone_index     = 0;
    tone_peer      = 0;
    tx_valid       = 0;
    tx_last        = 0;
    tx_data        = 0;
    tx_start_valid = 0;
    tx_start_time  = 0;
    psel           = 0;
    penable        = 0;
    pwrite         = 0;
    paddr          = 0;
    pwdata         = 0;
    #100.8;
    rst_core_n = 1;
    presetn    = 1;
    rst_tx_n   = 1;
    repeat (60)
      @(core_sample);

    // Sign word of group 0, which both tones use, and counts from 0
    apb_write(REG_SIGN, 32'h0);
    apb_write(REG_SIGN + 12'h004, 32'h0);
    apb_read(REG_ERRORS_RC, value, edges);
    if (value != 0) begin
      $display("ERRORS_RC 0x%08h after reset", value);
      failures++;
    end

    for (int i = 0; i < phase_count; i++)
      phase_sweep(i);

    late       = 0;
    first_late = -1;
    last_late  = -1;
    for (int i = 0; i < phase_count; i++) begin
      if (clear_index[i] == 5) begin
        late++;
        if (first_late < 0)
          first_late = i;
        last_late = i;
      end
    end
    $display("phases %0d of %0d ps, rule misses %0d, late capture at %0d phases", phase_count,
             longint'(PHASE_STEP * 1000.0), rule_misses, late);
    if (late > 0)
      $display("late capture from phase %0d ps to %0d ps", longint'(phase_of(first_late) * 1000.0),
               longint'(phase_of(last_late) * 1000.0));
    else
      $display("no phase showed a late capture, so the clear at C5 was not exercised");
    $display("output delays: pready %0d ps after pclk, tone_ready %0d ps after clk_core",
             longint'(pready_delay * 1000.0), longint'(tone_ready_delay * 1000.0));
    if ($test$plusargs("sdf_file") && (pready_delay <= 0.0 || tone_ready_delay <= 0.0)) begin
      $display("SDF delays not seen at the outputs");
      failures++;
    end
    if (failures == 0 && rule_misses == 0 && late > 0)
      $display("ALIAS SDF PASS");
    else
      $display("ALIAS SDF FAIL");
    $finish;
  end

  initial begin
    #60000.0;
    $display("time-out at 60 us");
    $display("ALIAS SDF FAIL");
    $finish;
  end

endmodule
