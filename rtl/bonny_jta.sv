// ----------------------------------------------------------------------
// bonny_jta.sv
// Joint-transmission timing and phase aligner
// ----------------------------------------------------------------------

module bonny_jta #(
  parameter int ESTIMATOR_LANES = 2
) (
  // Clocks and resets
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_tx,
  input  logic         rst_tx_n,
  input  logic         pclk,
  input  logic         presetn,

  // Scan
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // Tones
  input  logic         tone_valid,
  output logic         tone_ready,
  input  logic [127:0] tone_data,
  input  logic [11:0]  tone_index,
  input  logic [3:0]   tone_peer,

  // Transmit samples
  input  logic         tx_valid,
  output logic         tx_ready,
  input  logic         tx_last,
  input  logic [95:0]  tx_data,
  input  logic         tx_start_valid,
  output logic         tx_start_ready,
  input  logic [31:0]  tx_start_time,
  output logic [31:0]  tx_time,

  // DAC
  output logic         dac_valid,
  output logic [191:0] dac_data,

  // APB
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr
);

  // ----------------------------------------------------------------------
  // Clock roots
  // ----------------------------------------------------------------------

  logic core_clk;
  logic tx_clk;
  logic apb_clk;

  clock_mux u_clock_mux_core (
    .clk_func (clk_core),
    .clk_scan (scan_clk),
    .select   (scan_mode),
    .clk_out  (core_clk)
  );

  clock_mux u_clock_mux_tx (
    .clk_func (clk_tx),
    .clk_scan (scan_clk),
    .select   (scan_mode),
    .clk_out  (tx_clk)
  );

  clock_mux u_clock_mux_apb (
    .clk_func (pclk),
    .clk_scan (scan_clk),
    .select   (scan_mode),
    .clk_out  (apb_clk)
  );

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ----------------------------------------------------------------------
  // Reset synchronizers
  // ----------------------------------------------------------------------

  logic core_rst_n;
  logic tx_rst_n;
  logic apb_rst_n;
  logic core_rst_in_tx_n;
  logic tx_rst_in_core_n;
  logic core_rst_in_apb_n;
  logic apb_rst_in_core_n;

  // Each reset in its own domain
  reset_sync u_reset_sync_core (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_reset_sync_tx (
    .clk       (tx_clk),
    .rst_in_n  (rst_tx_n),
    .scan_mode (scan_mode),
    .rst_out_n (tx_rst_n)
  );

  reset_sync u_reset_sync_apb (
    .clk       (apb_clk),
    .rst_in_n  (presetn),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  // Each reset in the other domains it reaches
  reset_sync u_reset_sync_core_in_tx (
    .clk       (tx_clk),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_in_tx_n)
  );

  reset_sync u_reset_sync_tx_in_core (
    .clk       (core_clk),
    .rst_in_n  (rst_tx_n),
    .scan_mode (scan_mode),
    .rst_out_n (tx_rst_in_core_n)
  );

  reset_sync u_reset_sync_core_in_apb (
    .clk       (apb_clk),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_in_apb_n)
  );

  reset_sync u_reset_sync_apb_in_core (
    .clk       (core_clk),
    .rst_in_n  (presetn),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_in_core_n)
  );

  // ----------------------------------------------------------------------
  // Time base
  // ----------------------------------------------------------------------

  logic [47:0] time_base;

  time_base u_time_base (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .count (time_base)
  );

  // Driven by the counter flops, so tx_time shows the stamp of this cycle
  assign tx_time = time_base[31:0];

  // ----------------------------------------------------------------------
  // Configuration and status
  // ----------------------------------------------------------------------

  logic [3:0]  leader;
  logic [15:0] rx_latency;
  logic [15:0] tx_latency;
  logic [19:0] freq_scale;
  logic [30:0] r_phase;
  logic [30:0] r_freq;
  logic [30:0] r_timing;
  logic [30:0] q_phase;
  logic [30:0] q_freq;
  logic [30:0] q_timing;

  logic        snap_req;
  logic [3:0]  snap_peer;
  logic [31:0] snap_phase;
  logic [31:0] snap_freq;
  logic [31:0] snap_timing;
  logic [47:0] snap_stamp;
  logic        snap_valid;
  logic [3:0]  snap_peer_out;
  logic [31:0] snap_ppp;
  logic [31:0] snap_ppf;
  logic [31:0] snap_pff;
  logic [31:0] snap_ptt;
  logic [31:0] snap_ppt;
  logic [31:0] snap_pft;

  logic        sign_wr_req;
  logic        sign_wr_ready;
  logic [5:0]  sign_wr_index;
  logic [31:0] sign_wr_data;
  logic        sign_wr_done;
  logic [4:0]  sign_wr_word;
  logic        sign_rd_en;
  logic [4:0]  sign_rd_word;
  logic [63:0] sign_rd_data;

  logic        update_done;
  logic        busy;
  logic [15:0] last_latency;
  logic        refused;
  logic        seq_error;

  // ----------------------------------------------------------------------
  // Tone ingest and LTF buffer
  // ----------------------------------------------------------------------

  logic         ltf_write_request;
  logic [9:0]   ltf_write_pair;
  logic [255:0] ltf_write_data;
  logic         ltf_main_request;
  logic [10:0]  ltf_main_tone;
  logic         ltf_lag_request;
  logic [10:0]  ltf_lag_tone;
  logic         stream_valid;
  logic [11:0]  stream_index;
  logic [3:0]   stream_peer;
  logic [79:0]  stream_data;
  logic [47:0]  last_time;

  tone_ingest u_tone_ingest (
    .clk               (core_clk),
    .core_rst_n        (core_rst_n),
    .time_base         (time_base),
    .tone_valid        (tone_valid),
    .tone_ready        (tone_ready),
    .tone_data         (tone_data),
    .tone_index        (tone_index),
    .tone_peer         (tone_peer),
    .sign_rd_en        (sign_rd_en),
    .sign_rd_word      (sign_rd_word),
    .sign_rd_data      (sign_rd_data),
    .sign_wr_done      (sign_wr_done),
    .sign_wr_word      (sign_wr_word),
    .seq_error         (seq_error),
    .ltf_write_request (ltf_write_request),
    .ltf_write_pair    (ltf_write_pair),
    .ltf_write_data    (ltf_write_data),
    .ltf_main_request  (ltf_main_request),
    .ltf_main_tone     (ltf_main_tone),
    .ltf_lag_request   (ltf_lag_request),
    .ltf_lag_tone      (ltf_lag_tone),
    .stream_valid      (stream_valid),
    .stream_index      (stream_index),
    .stream_peer       (stream_peer),
    .stream_data       (stream_data),
    .last_time         (last_time)
  );

  logic         ltf_main_valid;
  logic [79:0]  ltf_main_data;
  logic         ltf_lag_valid;
  logic [10:0]  ltf_lag_index;
  logic [79:0]  ltf_lag_data;

  ltf_buffer u_ltf_buffer (
    .clk           (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .write_request (ltf_write_request),
    .write_pair    (ltf_write_pair),
    .write_data    (ltf_write_data),
    .main_request  (ltf_main_request),
    .main_tone     (ltf_main_tone),
    .lag_request   (ltf_lag_request),
    .lag_tone      (ltf_lag_tone),
    .main_valid    (ltf_main_valid),
    .main_data     (ltf_main_data),
    .lag_valid     (ltf_lag_valid),
    .lag_index     (ltf_lag_index),
    .lag_data      (ltf_lag_data)
  );

  // ----------------------------------------------------------------------
  // Estimator
  // ----------------------------------------------------------------------

  logic        meas_valid;
  logic        meas_ready;
  logic [3:0]  meas_peer;
  logic [47:0] meas_time;
  logic [15:0] meas_phase;
  logic [15:0] meas_freq;
  logic [15:0] meas_timing;
  logic [47:0] meas_last_time;

  estimator #(
    .ESTIMATOR_LANES (ESTIMATOR_LANES)
  ) u_estimator (
    .clk            (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .rx_latency     (rx_latency),
    .stream_valid   (stream_valid),
    .stream_index   (stream_index),
    .stream_peer    (stream_peer),
    .stream_data    (stream_data),
    .last_time      (last_time),
    .main_valid     (ltf_main_valid),
    .main_data      (ltf_main_data),
    .lag_valid      (ltf_lag_valid),
    .lag_index      (ltf_lag_index),
    .lag_data       (ltf_lag_data),
    .meas_valid     (meas_valid),
    .meas_ready     (meas_ready),
    .meas_peer      (meas_peer),
    .meas_time      (meas_time),
    .meas_phase     (meas_phase),
    .meas_freq      (meas_freq),
    .meas_timing    (meas_timing),
    .meas_last_time (meas_last_time)
  );

  // ----------------------------------------------------------------------
  // Peer tracker
  // ----------------------------------------------------------------------

  logic        pred_valid;
  logic        pred_ready;
  logic [31:0] pred_start_time;
  logic [47:0] pred_now;
  logic        pred_done;
  logic        pred_refused;
  logic [31:0] pred_step;
  logic [31:0] pred_phase;
  logic [7:0]  pred_delay;
  logic [47:0] pred_read_time;

  peer_tracker u_peer_tracker (
    .clk             (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .time_base       (time_base),
    .meas_valid      (meas_valid),
    .meas_ready      (meas_ready),
    .meas_peer       (meas_peer),
    .meas_time       (meas_time),
    .meas_phase      (meas_phase),
    .meas_freq       (meas_freq),
    .meas_timing     (meas_timing),
    .meas_last_time  (meas_last_time),
    .sign_rd_en      (sign_rd_en),
    .sign_rd_word    (sign_rd_word),
    .sign_rd_data    (sign_rd_data),
    .sign_wr_req     (sign_wr_req),
    .sign_wr_ready   (sign_wr_ready),
    .sign_wr_index   (sign_wr_index),
    .sign_wr_data    (sign_wr_data),
    .sign_wr_done    (sign_wr_done),
    .sign_wr_word    (sign_wr_word),
    .pred_valid      (pred_valid),
    .pred_ready      (pred_ready),
    .pred_start_time (pred_start_time),
    .pred_now        (pred_now),
    .pred_done       (pred_done),
    .pred_refused    (pred_refused),
    .pred_step       (pred_step),
    .pred_phase      (pred_phase),
    .pred_delay      (pred_delay),
    .pred_read_time  (pred_read_time),
    .leader          (leader),
    .freq_scale      (freq_scale),
    .r_phase         (r_phase),
    .r_freq          (r_freq),
    .r_timing        (r_timing),
    .q_phase         (q_phase),
    .q_freq          (q_freq),
    .q_timing        (q_timing),
    .tx_latency      (tx_latency),
    .snap_req        (snap_req),
    .snap_peer       (snap_peer),
    .snap_phase      (snap_phase),
    .snap_freq       (snap_freq),
    .snap_timing     (snap_timing),
    .snap_stamp      (snap_stamp),
    .snap_valid      (snap_valid),
    .snap_peer_out   (snap_peer_out),
    .snap_ppp        (snap_ppp),
    .snap_ppf        (snap_ppf),
    .snap_pff        (snap_pff),
    .snap_ptt        (snap_ptt),
    .snap_ppt        (snap_ppt),
    .snap_pft        (snap_pft),
    .update_done     (update_done),
    .busy            (busy),
    .last_latency    (last_latency),
    .refused         (refused)
  );

  // ----------------------------------------------------------------------
  // Precompensator and DAC bus
  // ----------------------------------------------------------------------

  logic late_frame;
  logic underrun_frame;

  precomp u_precomp (
    .clk              (core_clk),
    .core_rst_n       (core_rst_n),
    .tx_rst_in_core_n (tx_rst_in_core_n),
    .tx_clk           (tx_clk),
    .tx_rst_n         (tx_rst_n),
    .core_rst_in_tx_n (core_rst_in_tx_n),
    .scan_en          (scan_en),
    .time_base        (time_base),
    .tx_start_valid   (tx_start_valid),
    .tx_start_ready   (tx_start_ready),
    .tx_start_time    (tx_start_time),
    .tx_valid         (tx_valid),
    .tx_ready         (tx_ready),
    .tx_last          (tx_last),
    .tx_data          (tx_data),
    .pred_valid       (pred_valid),
    .pred_ready       (pred_ready),
    .pred_start_time  (pred_start_time),
    .pred_now         (pred_now),
    .pred_done        (pred_done),
    .pred_refused     (pred_refused),
    .pred_step        (pred_step),
    .pred_phase       (pred_phase),
    .pred_delay       (pred_delay),
    .pred_read_time   (pred_read_time),
    .dac_valid        (dac_valid),
    .dac_data         (dac_data),
    .late_frame       (late_frame),
    .underrun_frame   (underrun_frame)
  );

  // ----------------------------------------------------------------------
  // APB registers
  // ----------------------------------------------------------------------

  apb_regs u_apb_regs (
    .pclk              (apb_clk),
    .apb_rst_n         (apb_rst_n),
    .core_rst_in_apb_n (core_rst_in_apb_n),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .clk               (core_clk),
    .core_rst_n        (core_rst_n),
    .apb_rst_in_core_n (apb_rst_in_core_n),
    .leader            (leader),
    .rx_latency        (rx_latency),
    .tx_latency        (tx_latency),
    .freq_scale        (freq_scale),
    .r_phase           (r_phase),
    .r_freq            (r_freq),
    .r_timing          (r_timing),
    .q_phase           (q_phase),
    .q_freq            (q_freq),
    .q_timing          (q_timing),
    .snap_req          (snap_req),
    .snap_peer         (snap_peer),
    .snap_phase        (snap_phase),
    .snap_freq         (snap_freq),
    .snap_timing       (snap_timing),
    .snap_stamp        (snap_stamp),
    .snap_valid        (snap_valid),
    .snap_peer_out     (snap_peer_out),
    .snap_ppp          (snap_ppp),
    .snap_ppf          (snap_ppf),
    .snap_pff          (snap_pff),
    .snap_ptt          (snap_ptt),
    .snap_ppt          (snap_ppt),
    .snap_pft          (snap_pft),
    .sign_wr_req       (sign_wr_req),
    .sign_wr_ready     (sign_wr_ready),
    .sign_wr_index     (sign_wr_index),
    .sign_wr_data      (sign_wr_data),
    .update_done       (update_done),
    .busy              (busy),
    .last_latency      (last_latency),
    .refused           (refused),
    .seq_error         (seq_error),
    .pred_done         (pred_done),
    .pred_refused      (pred_refused),
    .pred_step         (pred_step),
    .pred_phase        (pred_phase),
    .pred_delay        (pred_delay),
    .pred_read_time    (pred_read_time[31:0]),
    .late_frame        (late_frame),
    .underrun_frame    (underrun_frame)
  );

endmodule
