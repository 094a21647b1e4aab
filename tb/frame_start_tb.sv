// ----------------------------------------------------------------------
// frame_start_tb.sv
// Frame start of the laid-out netlist against R
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module frame_start_tb;

  localparam real CORE_PERIOD  = 1.0;
  localparam real TX_PERIOD    = 3.125;
  localparam real APB_PERIOD   = 10.0;
  localparam real SAMPLE_NS    = 1.5625;
  localparam real TOLERANCE_NS = 1.015;
  localparam real WORD_NS      = 2.58;
  localparam int  TX_LATENCY   = 400;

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
  // Clocks and sampling
  // ======================================================================

  // Inputs change 0.1 ns after a rising edge at the pin. Outputs launched
  // by an edge are read just before the next edge, since the netlist's
  // clock insertion and output paths delay them by most of a cycle.
  real    tx_phase;
  real    core_edge;
  real    tx_edge;
  real    apb_edge;
  longint cycle_now;
  real    cycle_time;
  int     failures;

  event core_drive;
  event core_sample;
  event tx_sample;
  event apb_drive;
  event apb_sample;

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
      cycle_now  = longint'(tx_time);
      cycle_time = core_edge;
      -> core_sample;
      #0.05;
    end
  end

  // Edges fall on tx_phase + n * TX_PERIOD. A shift of the phase is taken
  // at the next edge, which holds the clock low for that much longer.
  real    tx_shift;
  longint tx_edges;

  initial begin
    clk_tx   = 0;
    tx_phase = 0.45;
    tx_shift = 0.0;
    tx_edges = 0;
    void'($value$plusargs("tx_phase_ns=%f", tx_phase));
    forever begin
      #(tx_phase + real'(tx_edges) * TX_PERIOD - $realtime);
      if (tx_shift != 0.0) begin
        tx_phase = tx_phase + real'(tx_edges) * TX_PERIOD + tx_shift;
        tx_edges = 0;
        tx_shift = 0.0;
        #(tx_phase - $realtime);
      end
      clk_tx  = 1;
      tx_edge = $realtime;
      #1.562;
      clk_tx = 0;
      #1.438;
      -> tx_sample;
      tx_edges++;
    end
  end

  initial begin
    pclk = 0;
    #3.3;
    forever begin
      pclk     = 1;
      apb_edge = $realtime;
      #0.1;
      -> apb_drive;
      #4.9;
      pclk = 0;
      #4.5;
      -> apb_sample;
      #0.5;
    end
  end

  function automatic real cycle_start(longint cycle);
    return cycle_time + real'(cycle - cycle_now) * CORE_PERIOD;
  endfunction

  // ======================================================================
  // APB
  // ======================================================================

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    @(apb_drive);
    psel    = 1;
    penable = 0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(apb_drive);
    penable = 1;
    for (int edges = 0; edges < 32; edges++) begin
      @(apb_sample);
      if (pready === 1'b1)
        break;
    end
    rdata = prdata;
    if (pready !== 1'b1 || pslverr !== 1'b0) begin
      $display("APB access to 0x%03h failed: pready %b pslverr %b", address, pready, pslverr);
      failures++;
    end
    @(apb_drive);
    psel    = 0;
    penable = 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1, address, data, unused);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(0, address, 0, data);
  endtask

  // ======================================================================
  // Leader sounding from a model case
  // ======================================================================

  logic [31:0]  regs_words [0:255];
  logic [143:0] tone_lines [0:65535];

  task automatic write_case_registers();
    for (int i = 0; i < 128; i++) begin
      if (regs_words[2 * i] === 32'hFFFF_FFFF || regs_words[2 * i] === 32'hx)
        break;
      apb_write(regs_words[2 * i][11:0], regs_words[2 * i + 1]);
    end
    apb_write(12'h018, TX_LATENCY);
  endtask

  // One tone every two cycles, as the port takes them
  task automatic sound_leader();
    int          tone;
    logic [31:0] status;

    tone = 0;
    @(core_drive);
    while (tone < 4096) begin
      tone_valid = 1;
      tone_data  = tone_lines[tone][127:0];
      tone_index = tone_lines[tone][139:128];
      tone_peer  = tone_lines[tone][143:140];
      @(core_sample);
      if (tone_ready === 1'b1)
        tone++;
      @(core_drive);
    end
    tone_valid = 0;
    for (int polls = 0; polls < 40; polls++) begin
      apb_read(12'h004, status);
      if (status[15:0] == 1)
        break;
    end
    if (status[15:0] != 1) begin
      $display("leader update not seen, STATUS 0x%08h", status);
      failures++;
    end
    apb_write(12'h00C, {28'b0, tone_lines[0][143:140]});
  endtask

  // ======================================================================
  // Frames
  // ======================================================================

  real    word_time [0:511];
  logic   word_valid [0:511];
  logic [191:0] word_data [0:511];
  int     word_count;
  bit     recording;

  always @(tx_sample) begin
    if (recording && word_count < 512) begin
      word_time[word_count]  = tx_edge;
      word_valid[word_count] = dac_valid;
      word_data[word_count]  = dac_data;
      word_count++;
    end
  end

  real worst_error;
  int  frames_done;

  // Output delays from the clock pins, which show that the SDF took effect
  real tx_time_delay;
  real dac_valid_delay;

  always @(tx_time[0]) begin
    if (rst_core_n === 1'b1 && tx_time_delay < 0.0)
      tx_time_delay = $realtime - core_edge;
  end

  always @(posedge dac_valid) begin
    if (dac_valid_delay < 0.0)
      dac_valid_delay = $realtime - tx_edge;
  end

  // A frame of four beats whose samples are never 0 after rotation, due
  // at cycle R. Its first sample is the first non-zero sample of chain 0.
  task automatic frame(input longint output_cycle, input int sixteenth, input int step);
    logic [31:0] delay;
    logic [31:0] output_time;
    longint      offered;
    int          beats;
    int          first;
    int          position;
    real         due;
    real         sample_time;
    real         error;

    @(core_drive);
    offered        = cycle_now;
    tx_start_valid = 1;
    tx_start_time  = 32'(output_cycle + TX_LATENCY + 200);
    forever begin
      @(core_sample);
      if (tx_start_ready === 1'b1)
        break;
      @(core_drive);
    end
    @(core_drive);
    tx_start_valid = 0;
    beats = 0;
    recording  = 1;
    word_count = 0;
    while (beats < 4) begin
      tx_valid = 1;
      tx_last  = beats == 3;
      tx_data  = {4{12'sd500, 12'sd1000}};
      @(core_sample);
      if (tx_ready === 1'b1)
        beats++;
      @(core_drive);
    end
    tx_valid = 0;
    tx_last  = 0;
    apb_read(12'h078, delay);
    apb_read(12'h07C, output_time);
    if (delay[8] || output_time != 32'(output_cycle)) begin
      $display("frame due at %0d: PRED_DELAY 0x%08h PRED_TIME %0d", output_cycle, delay, output_time);
      failures++;
      return;
    end
    due = cycle_start(output_cycle) + real'(delay[7:0]) * SAMPLE_NS;
    while ($realtime < due + 20.0)
      @(tx_sample);
    recording = 0;

    // First word, then the first non-zero sample from it
    first = -1;
    for (int i = 0; i < word_count && first < 0; i++) begin
      if (word_valid[i] === 1'b1)
        first = i;
    end
    position = -1;
    for (int i = first; first >= 0 && i < word_count && position < 0; i++) begin
      if (word_valid[i] === 1'b1 && word_data[i][23:0] !== 24'h0)
        position = 2 * (i - first);
      else if (word_valid[i] === 1'b1 && word_data[i][47:24] !== 24'h0)
        position = 2 * (i - first) + 1;
    end
    if (position < 0) begin
      $display("frame due at %0d: no sample seen", output_cycle);
      failures++;
      return;
    end
    sample_time = word_time[first] + real'(position) * SAMPLE_NS;
    error       = sample_time - due;
    if (word_time[first] - cycle_start(output_cycle) > WORD_NS || cycle_start(output_cycle) - word_time[first] > WORD_NS) begin
      $display("frame due at %0d: first word %0.3f ns from R", output_cycle, word_time[first] - cycle_start(output_cycle));
      failures++;
    end
    if (error > worst_error)
      worst_error = error;
    if (-error > worst_error)
      worst_error = -error;
    if (error > TOLERANCE_NS || error < -TOLERANCE_NS)
      failures++;
    frames_done++;
    $display("frame R %0d sixteenth %0d step %0d D %0d: first word %0.3f ns, sample %0d of it, error %0d ps %s",
             output_cycle, sixteenth, step, delay[7:0], word_time[first], position, longint'(error * 1000.0),
             (error > TOLERANCE_NS || error < -TOLERANCE_NS) ? "FAIL" : "PASS");
  endtask

  // The cycle from base on whose edge falls in the given sixteenth of the
  // clk_tx cycle
  function automatic longint cycle_in_sixteenth(longint base, int sixteenth);
    real when;
    real edge_time;
    for (longint cycle = base; cycle < base + 25; cycle++) begin
      when      = cycle_start(cycle);
      edge_time = tx_phase + $floor((when - tx_phase) / TX_PERIOD) * TX_PERIOD;
      if (int'($floor((when - edge_time) / TX_PERIOD * 16.0)) % 16 == sixteenth)
        return cycle;
    end
    return base;
  endfunction

  // Moves the clk_tx edges to the middle of the given step of 15.625 ps in
  // the eighth of a clk_core cycle, which is where the stamps resolve them
  task automatic place_tx_edges(int step);
    real position;
    real target;
    position = (tx_phase - 1.0) - 0.125 * $floor((tx_phase - 1.0) / 0.125);
    target   = (real'(step) + 0.5) * 0.015625;
    tx_shift = target - position;
    if (tx_shift <= 0.0)
      tx_shift = tx_shift + 0.125;
    repeat (3)
      @(tx_sample);
  endtask

  // ======================================================================
  // Main
  // ======================================================================

  initial begin
    int frame_count;

    failures        = 0;
    worst_error     = 0.0;
    tx_time_delay   = -1.0;
    dac_valid_delay = -1.0;
    frames_done = 0;
    recording   = 0;
    frame_count = 16;
    void'($value$plusargs("frames=%d", frame_count));
    for (int i = 0; i < 256; i++)
      regs_words[i] = 32'hFFFF_FFFF;
    $readmemh("tests/cases/workload/regs.hex", regs_words);
    $readmemh("tests/cases/workload/tones.hex", tone_lines);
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

    write_case_registers();
    $display("[%0.1f ns] registers written", $realtime);
    sound_leader();
    $display("[%0.1f ns] leader sounded", $realtime);

    // Frame i is due in sixteenth i mod 16 of the clk_tx cycle, with the
    // clk_tx edges in step 3 i mod 8 of the eighth of a clk_core cycle
    for (int i = 0; i < frame_count; i++) begin
      place_tx_edges((3 * i) % 8);
      @(core_sample);
      frame(cycle_in_sixteenth(cycle_now + 420, i % 16), i % 16, (3 * i) % 8);
    end

    $display("frames %0d, worst first-sample error %0d ps against %0d ps", frames_done,
             longint'(worst_error * 1000.0), longint'(TOLERANCE_NS * 1000.0));
    $display("output delays: tx_time %0d ps after clk_core, dac_valid %0d ps after clk_tx",
             longint'(tx_time_delay * 1000.0), longint'(dac_valid_delay * 1000.0));
    if ($test$plusargs("sdf_file") && (tx_time_delay <= 0.0 || dac_valid_delay <= 0.0)) begin
      $display("SDF delays not seen at the outputs");
      failures++;
    end
    if (failures == 0 && frames_done == frame_count)
      $display("FRAME START PASS");
    else
      $display("FRAME START FAIL");
    $finish;
  end

  initial begin
    #200000.0;
    $display("time-out at 200 us");
    $display("FRAME START FAIL");
    $finish;
  end

endmodule
