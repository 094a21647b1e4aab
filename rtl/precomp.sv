// ----------------------------------------------------------------------
// precomp.sv
// Transmit precompensation, delay lines and DAC bus
// ----------------------------------------------------------------------

module precomp (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         tx_rst_in_core_n,
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  input  logic         core_rst_in_tx_n,
  input  logic         scan_en,
  input  logic [47:0]  time_base,

  // Transmit ports
  input  logic         tx_start_valid,
  output logic         tx_start_ready,
  input  logic [31:0]  tx_start_time,
  input  logic         tx_valid,
  output logic         tx_ready,
  input  logic         tx_last,
  input  logic [95:0]  tx_data,

  // Prediction request and result
  output logic         pred_valid,
  input  logic         pred_ready,
  output logic [31:0]  pred_start_time,
  output logic [47:0]  pred_now,
  input  logic         pred_done,
  input  logic         pred_refused,
  input  logic [31:0]  pred_step,
  input  logic [31:0]  pred_phase,
  input  logic [7:0]   pred_delay,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  pred_read_time,
  /* verilator lint_on UNUSEDSIGNAL */

  // DAC bus
  output logic         dac_valid,
  output logic [191:0] dac_data,

  // Frame errors, one pulse a frame
  output logic         late_frame,
  output logic         underrun_frame
);

  // The start request changes at the clk_core edge that begins cycle
  // R - REQUEST_LEAD. The read side holds it at most about 14 ns later and
  // decides at tx_count = K - 3, no earlier than R - 12 ns, which leaves two
  // clk_tx cycles of margin.
  localparam int REQUEST_LEAD = 32;

  // Pipeline depth of the saturating rotator
  localparam int ROTATOR_LATENCY = 5;

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  // Either reset clears both halves of the delay lines
  logic line_rst_n;
  logic read_rst_n;

  assign line_rst_n = core_rst_n & tx_rst_in_core_n;
  assign read_rst_n = tx_rst_n & core_rst_in_tx_n;

  // ----------------------------------------------------------------------
  // Frame control
  // ----------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    WAIT,
    ZERO,
    DATA,
    DISCARD
  } frame_state_t;

  frame_state_t state;
  frame_state_t state_next;

  logic        start_accept;
  logic        start_taken;
  logic        beat_accept;
  logic        last_accept;
  logic        cut;
  logic        frame_cut;
  logic [6:0]  zero_left;
  logic        zero_write;
  logic        sample_parity;
  logic        pipeline_idle;
  logic [7:0]  alloc_ptr;
  logic [7:0]  read_ptr_core;
  logic        line_full;
  logic        line_full_after;
  logic        queue_full_next;
  logic        reference_ready;

  assign start_accept = tx_start_valid & tx_start_ready;
  assign beat_accept  = tx_valid & tx_ready;
  assign last_accept  = beat_accept & tx_last;
  assign cut          = ~tx_rst_in_core_n;

  // Words reserved in the lines, counting those still in the pipeline
  assign line_full       = 8'(alloc_ptr - read_ptr_core) >= 8'd128;
  assign line_full_after = 8'(alloc_ptr + 8'd1 - read_ptr_core) >= 8'd128;

  assign zero_write = (state == ZERO) && (zero_left != 7'd0) && !line_full && pipeline_idle;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start_taken)
          state_next = REQUEST;
      end
      REQUEST: begin
        if (pred_ready)
          state_next = WAIT;
      end
      WAIT: begin
        if (pred_done && (pred_refused || frame_cut))
          state_next = DISCARD;
        else if (pred_done)
          state_next = ZERO;
      end
      ZERO: begin
        if (frame_cut)
          state_next = DISCARD;
        else if (zero_left == 7'd0 || (zero_left == 7'd1 && zero_write))
          state_next = DATA;
      end
      DATA: begin
        if (last_accept)
          state_next = IDLE;
        else if (frame_cut)
          state_next = DISCARD;
      end
      DISCARD: begin
        if (last_accept)
          state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      state <= IDLE;
    else
      state <= state_next;
  end

  // An accepted start is registered before it reaches the state machine,
  // because tx_start_valid arrives late and the state decodes fan out to
  // the whole frame control. Its time and stamp are still taken at the port.
  // A clk_tx reset does not clear it: a start taken as that reset asserts
  // goes on to the frame control, which drops it with its beats.
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      start_taken <= 1'b0;
    else
      start_taken <= start_accept;
  end

  // The clk_tx reset arrives here asserted asynchronously, so it is
  // registered once before it steers the state machine
  always_ff @(posedge clk) begin
    if (!core_rst_n || state == IDLE)
      frame_cut <= 1'b0;
    else if (cut)
      frame_cut <= 1'b1;
  end

  // Ready outputs
  logic space_next;

  assign space_next = ((beat_accept && !sample_parity) || zero_write) ? !line_full_after : !line_full;

  always_ff @(posedge clk) begin
    if (!core_rst_n || cut) begin
      tx_start_ready <= 1'b0;
      tx_ready       <= 1'b0;
    end else begin
      tx_start_ready <= (state_next == IDLE) && !start_accept && !queue_full_next && reference_ready;
      tx_ready       <= (state_next == DISCARD) || ((state_next == DATA) && space_next);
    end
  end

  // Prediction request
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      pred_valid <= 1'b0;
    else
      pred_valid <= (state_next == REQUEST);
  end

  always_ff @(posedge clk) begin
    if (start_accept) begin
      pred_start_time <= tx_start_time;
      pred_now        <= time_base;
    end
  end

  // Frame parameters from the prediction
  logic        frame_taken;
  logic        nco_load;
  logic [31:0] start_phase;
  logic [31:0] step;

  assign frame_taken = (state == WAIT) && (state_next == ZERO);

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      nco_load <= 1'b0;
    else
      nco_load <= frame_taken;
  end

  always_ff @(posedge clk) begin
    if (frame_taken) begin
      start_phase <= pred_phase;
      step        <= pred_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!line_rst_n)
      zero_left <= '0;
    else if (frame_taken)
      zero_left <= pred_delay[7:1];
    else if (zero_write)
      zero_left <= zero_left - 7'd1;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n || frame_taken)
      sample_parity <= 1'b0;
    else if (beat_accept && state == DATA)
      sample_parity <= ~sample_parity;
  end

  // ----------------------------------------------------------------------
  // Start queue
  // ----------------------------------------------------------------------

  // A frame can be taken while earlier frames still wait for their start
  // toggles, so each taken frame queues its read time, odd delay and first
  // word until its toggle has been sent.
  localparam int QUEUE_DEPTH = 4;

  logic [31:0] queue_time  [QUEUE_DEPTH];
  logic        queue_odd   [QUEUE_DEPTH];
  logic [7:0]  queue_word  [QUEUE_DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [2:0]  queue_count_next;
  logic        queue_pop;
  logic        head_new;

  always_ff @(posedge clk) begin
    if (frame_taken) begin
      queue_time[queue_tail] <= pred_read_time[31:0];
      queue_odd[queue_tail]  <= pred_delay[0];
      queue_word[queue_tail] <= alloc_ptr;
    end
  end

  assign queue_count_next = queue_count + {2'd0, frame_taken} - {2'd0, queue_pop};
  assign queue_full_next  = (queue_count_next == 3'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (!line_rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      head_new    <= 1'b0;
    end else begin
      if (frame_taken)
        queue_tail <= queue_tail + 2'd1;
      if (queue_pop)
        queue_head <= queue_head + 2'd1;
      queue_count <= queue_count_next;
      head_new    <= (queue_pop && queue_count_next != 3'd0) || (frame_taken && queue_count == 3'd0);
    end
  end

  // ----------------------------------------------------------------------
  // clk_tx reference
  // ----------------------------------------------------------------------

  // A stamp is taken as the time base in the cycle in which the change of
  // tx_parity leaves the synchronizer, two cycles after the first stage
  // took it. Eight stamps carry 16 such cycles, so E = 2 S - 184 becomes
  // 2 S - 216 on these sums.
  localparam logic [11:0] STAMP_OFFSET = 12'd216;

  logic        tx_parity;
  logic        parity_core;
  logic        parity_seen;
  logic        parity_step;
  logic [7:0]  copy_count;
  logic [2:0]  step_age;
  logic        step_gap;
  logic        window_first;
  logic        window_last;
  logic        window_clean;
  logic        window_done;
  logic [10:0] stamp_sum;
  logic        reference_valid;
  logic [11:0] reference_time;
  logic [7:0]  reference_issue;

  sync_3ff u_sync_tx_parity (
    .clk (clk),
    .d   (tx_parity),
    .q   (parity_core)
  );

  // Copy of tx_count, one step for every edge
  always_ff @(posedge clk) begin
    if (!line_rst_n) begin
      parity_seen <= 1'b0;
      copy_count  <= '0;
    end else begin
      parity_seen <= parity_core;
      if (parity_step)
        copy_count <= copy_count + 8'd1;
    end
  end

  assign parity_step  = parity_core != parity_seen;
  assign window_first = parity_step && (copy_count[2:0] == 3'd0);
  assign window_last  = parity_step && (copy_count[2:0] == 3'd7);

  // Steps come 3 or 4 cycles apart, so 5 cycles without one mean that
  // clk_tx has stopped
  assign step_gap = step_age[2];

  always_ff @(posedge clk) begin
    if (!line_rst_n)
      step_age <= '0;
    else if (parity_step)
      step_age <= '0;
    else if (!step_gap)
      step_age <= step_age + 3'd1;
  end

  // Stamp sum of edges 8k + 1 to 8k + 8
  always_ff @(posedge clk) begin
    if (window_first)
      stamp_sum <= time_base[10:0];
    else if (parity_step)
      stamp_sum <= stamp_sum + time_base[10:0];
  end

  always_ff @(posedge clk) begin
    if (!line_rst_n) begin
      window_clean <= 1'b0;
      window_done  <= 1'b0;
    end else begin
      if (window_first)
        window_clean <= 1'b1;
      else if (step_gap)
        window_clean <= 1'b0;
      window_done <= window_last && window_clean && !step_gap;
    end
  end

  // The reference keeps C - 3, the count at which the read side decides
  always_ff @(posedge clk) begin
    if (window_done) begin
      reference_time  <= {stamp_sum, 1'b0} - STAMP_OFFSET;
      reference_issue <= copy_count - 8'd10;
    end
  end

  always_ff @(posedge clk) begin
    if (!line_rst_n) begin
      reference_valid <= 1'b0;
      reference_ready <= 1'b0;
    end else begin
      if (window_done)
        reference_valid <= 1'b1;
      else if (step_gap)
        reference_valid <= 1'b0;
      if (window_done)
        reference_ready <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Start request
  // ----------------------------------------------------------------------

  // The request of the queue head is worked out every cycle from the latest
  // reference, and taken when it is sent. q = floor(v / 25) is formed as
  // (5 v + (31 v >> 8)) >> 7, which is exact for every 12-bit v.
  logic [11:0] request_v;
  logic [14:0] request_five;
  logic [8:0]  request_fraction;
  logic [7:0]  request_q;
  logic [7:0]  request_base   [3];
  logic        request_odd    [3];
  logic        request_stale  [3];
  // The low bits of these sums only carry into the quotient
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] thirty_one_v;
  logic [14:0] quotient_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  next_issue;
  logic        next_shift;
  logic        next_stale;

  assign thirty_one_v = {request_v, 5'd0} - {5'd0, request_v};
  assign quotient_sum = request_five + {6'd0, request_fraction};

  always_ff @(posedge clk) begin
    request_v        <= {queue_time[queue_head][7:0], 4'd12} - reference_time;
    request_base[0]  <= reference_issue;
    request_odd[0]   <= queue_odd[queue_head];
    request_stale[0] <= !reference_valid;

    request_five     <= {3'd0, request_v} + {1'b0, request_v, 2'd0};
    request_fraction <= thirty_one_v[16:8];
    request_base[1]  <= request_base[0];
    request_odd[1]   <= request_odd[0];
    request_stale[1] <= request_stale[0];

    request_q        <= quotient_sum[14:7];
    request_base[2]  <= request_base[1];
    request_odd[2]   <= request_odd[1];
    request_stale[2] <= request_stale[1];

    next_issue <= request_base[2] + {1'b0, request_q[7:1]} + {7'd0, request_odd[2] & request_q[0]};
    next_shift <= request_odd[2] ^ request_q[0];
    next_stale <= request_stale[2];
  end

  // The send time of the queue head is worked out in 16-bit steps:
  // target = R - REQUEST_LEAD - 1, then gap = target - time base.
  localparam logic [16:0] TARGET_OFFSET = 17'(REQUEST_LEAD + 1);

  logic [3:0]  setup_step;
  logic        target_borrow;
  logic [31:0] toggle_time;
  logic        gap_borrow;
  logic [15:0] gap_low;
  logic [15:0] gap_high;
  logic [15:0] time_high;
  logic        head_late;
  logic        head_near;
  logic        toggle_armed;
  logic        toggle_due;
  logic        toggle_match;
  logic        toggle_send;
  logic [5:0]  lead_left;
  logic        send_late;
  logic        start_toggle;
  logic [7:0]  start_issue;
  logic        start_shift;
  logic        start_late;
  logic        start_outstanding;
  logic [7:0]  outstanding_word;
  logic [7:0]  outstanding_distance;

  always_ff @(posedge clk) begin
    if (!line_rst_n)
      setup_step <= '0;
    else
      setup_step <= {setup_step[2:0], head_new};
  end

  always_ff @(posedge clk) begin
    if (setup_step[0])
      {target_borrow, toggle_time[15:0]} <= {1'b0, queue_time[queue_head][15:0]} - TARGET_OFFSET;
    if (setup_step[1])
      toggle_time[31:16] <= queue_time[queue_head][31:16] - {15'd0, target_borrow};
    if (setup_step[2]) begin
      {gap_borrow, gap_low} <= {1'b0, toggle_time[15:0]} - {1'b0, time_base[15:0]};
      time_high             <= time_base[31:16];
    end
    if (setup_step[3])
      gap_high <= toggle_time[31:16] - time_high - {15'd0, gap_borrow};
  end

  // A head whose send time is already near or past, because it waited
  // behind the previous start, is sent at once. The compare starts three
  // cycles after the time base was sampled for the gap. A head that is past
  // by less than REQUEST_LEAD - 3 cycles still has that much lead left.
  assign head_late = gap_high[15] || (gap_high == 16'd0 && gap_low < 16'd3);
  assign head_near = (gap_high == 16'd0) || (gap_high == 16'hFFFF && gap_low >= 16'(-(REQUEST_LEAD - 3)));

  assign toggle_match = toggle_armed && (time_base[31:0] == toggle_time);
  assign toggle_send  = (toggle_match || toggle_due) && !start_outstanding;
  assign queue_pop    = toggle_send;

  // The late check runs once the gap is complete
  logic check_late;

  always_ff @(posedge clk) begin
    if (!line_rst_n)
      check_late <= 1'b0;
    else
      check_late <= setup_step[3];
  end

  always_ff @(posedge clk) begin
    if (!line_rst_n || toggle_send) begin
      toggle_armed <= 1'b0;
      toggle_due   <= 1'b0;
    end else if (check_late) begin
      toggle_armed <= !head_late;
      toggle_due   <= head_late;
    end else begin
      if (toggle_match)
        toggle_armed <= 1'b0;
      toggle_due <= toggle_due || toggle_match;
    end
  end

  // Cycles left before a request sent now would be sent in cycle R or
  // later, counted down while the request is due and held back
  always_ff @(posedge clk) begin
    if (!line_rst_n)
      lead_left <= '0;
    else if (check_late)
      lead_left <= (head_late && head_near) ? 6'(gap_low[5:0] + 6'(REQUEST_LEAD - 3)) : '0;
    else if (toggle_match)
      lead_left <= 6'(REQUEST_LEAD - 1);
    else if (lead_left != 6'd0)
      lead_left <= lead_left - 6'd1;
  end

  assign send_late = !toggle_match && (lead_left == 6'd0);

  // A request waits while the previous frame has not yet started to play.
  // The count sent is K - 3, at which the read side decides.
  assign outstanding_distance = read_ptr_core - outstanding_word;

  always_ff @(posedge clk) begin
    if (!line_rst_n) begin
      start_toggle      <= 1'b0;
      start_issue       <= '0;
      start_shift       <= 1'b0;
      start_late        <= 1'b0;
      start_outstanding <= 1'b0;
      outstanding_word  <= '0;
    end else if (toggle_send) begin
      start_toggle      <= ~start_toggle;
      start_issue       <= next_issue;
      start_shift       <= next_shift;
      start_late        <= send_late || next_stale;
      start_outstanding <= 1'b1;
      outstanding_word  <= queue_word[queue_head];
    end else if (outstanding_distance != 8'd0 && !outstanding_distance[7]) begin
      start_outstanding <= 1'b0;
    end
  end

  // Late and underrun toggles from the read side
  logic late_toggle;
  logic late_core;
  logic late_seen;
  logic underrun_toggle;
  logic underrun_core;
  logic underrun_seen;

  sync_2ff u_sync_late (
    .clk   (clk),
    .d     (late_toggle),
    .q     (late_core)
  );

  sync_2ff u_sync_underrun (
    .clk   (clk),
    .d     (underrun_toggle),
    .q     (underrun_core)
  );

  always_ff @(posedge clk) begin
    if (!line_rst_n) begin
      late_seen      <= 1'b0;
      underrun_seen  <= 1'b0;
      late_frame     <= 1'b0;
      underrun_frame <= 1'b0;
    end else begin
      late_seen      <= late_core;
      underrun_seen  <= underrun_core;
      late_frame     <= late_core != late_seen;
      underrun_frame <= underrun_core != underrun_seen;
    end
  end

  // ----------------------------------------------------------------------
  // Beat register and NCO
  // ----------------------------------------------------------------------

  logic        beat_valid;
  logic        beat_last;
  logic [95:0] beat_data;
  logic [31:0] increment;
  logic [15:0] angle;
  logic        beat_take;

  assign beat_take = beat_accept && (state == DATA) && !frame_cut;

  always_ff @(posedge clk) begin
    if (!line_rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= beat_take;
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      beat_last <= tx_last;
      beat_data <= tx_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      increment <= '0;
    else
      increment <= beat_take ? step : 32'd0;
  end

  nco u_nco (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .load        (nco_load),
    .start_phase (start_phase),
    .increment   (increment),
    .angle       (angle)
  );

  // ----------------------------------------------------------------------
  // Rotators
  // ----------------------------------------------------------------------

  logic [ROTATOR_LATENCY-1:0] rotate_valid;
  logic [ROTATOR_LATENCY-1:0] rotate_last;
  logic                       rotate_clk;

  always_ff @(posedge clk) begin
    if (!line_rst_n) begin
      rotate_valid <= '0;
      rotate_last  <= '0;
    end else begin
      rotate_valid <= {rotate_valid[ROTATOR_LATENCY-2:0], beat_valid};
      rotate_last  <= {rotate_last[ROTATOR_LATENCY-2:0], beat_valid & beat_last};
    end
  end

  // The rotator bank only clocks while a beat is inside it
  clock_gate u_clock_gate_rotator (
    .clk       (clk),
    .enable    (beat_valid | (|rotate_valid[ROTATOR_LATENCY-2:0])),
    .scan_en   (scan_en),
    .gated_clk (rotate_clk)
  );

  logic [23:0] rotated [4];

  for (genvar c = 0; c < 4; c++) begin : g_rotator
    logic signed [11:0] out_re;
    logic signed [11:0] out_im;

    rotator #(
      .IN_WIDTH  (12),
      .OUT_WIDTH (12),
      .SATURATE  (1'b1)
    ) u_rotator (
      .clk    (rotate_clk),
      .enable (1'b1),
      .in_re  (beat_data[24*c +: 12]),
      .in_im  (beat_data[24*c+12 +: 12]),
      .angle  (angle),
      .out_re (out_re),
      .out_im (out_im)
    );

    assign rotated[c] = {out_im, out_re};
  end

  // ----------------------------------------------------------------------
  // Packing and write pointer
  // ----------------------------------------------------------------------

  logic       sample_valid;
  logic       sample_last;
  logic       packer_full;
  logic       hold_sample;
  logic       write_pair;
  logic       data_write;
  logic       word_write;
  logic [7:0] write_ptr;
  logic [7:0] write_gray;

  assign sample_valid = rotate_valid[ROTATOR_LATENCY-1];
  assign sample_last  = rotate_last[ROTATOR_LATENCY-1];

  assign hold_sample = sample_valid && !packer_full && !sample_last;
  assign write_pair  = sample_valid && packer_full;
  assign data_write  = sample_valid && (packer_full || sample_last);
  assign word_write  = data_write || zero_write;

  assign pipeline_idle = !beat_valid && (rotate_valid == '0) && !packer_full;

  always_ff @(posedge clk) begin
    if (!line_rst_n)
      packer_full <= 1'b0;
    else if (hold_sample)
      packer_full <= 1'b1;
    else if (write_pair)
      packer_full <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!line_rst_n)
      alloc_ptr <= '0;
    else if (zero_write || (beat_take && !sample_parity))
      alloc_ptr <= alloc_ptr + 8'd1;
  end

  // The Gray copy follows the write by one cycle, which is when the macro
  // takes the word from the delay line's write register
  always_ff @(posedge clk) begin
    if (!line_rst_n) begin
      write_ptr  <= '0;
      write_gray <= '0;
    end else begin
      if (word_write)
        write_ptr <= write_ptr + 8'd1;
      write_gray <= write_ptr ^ (write_ptr >> 1);
    end
  end

  // Read pointer from the converter side
  logic [7:0] read_gray;
  logic [7:0] read_gray_core;

  sync_2ff #(
    .WIDTH (8)
  ) u_sync_read_ptr (
    .clk   (clk),
    .d     (read_gray),
    .q     (read_gray_core)
  );

  always_ff @(posedge clk) begin
    if (!line_rst_n)
      read_ptr_core <= '0;
    else
      read_ptr_core <= gray_to_binary(read_gray_core);
  end

  // ----------------------------------------------------------------------
  // Converter side
  // ----------------------------------------------------------------------

  logic [7:0] tx_count;
  logic [7:0] write_gray_tx;
  logic [7:0] write_ptr_tx;
  logic       toggle_tx;
  logic       toggle_seen;
  logic       request_arrived;
  logic       pending_valid;
  logic       pending_first;
  logic       pending_waiting;
  logic [7:0] pending_issue;
  logic       pending_shift;
  logic       pending_late;
  logic [7:0] issue_distance;
  logic       request_waiting;
  logic       request_due;
  logic       playing;
  logic       frame_shift_tx;
  logic       flush;
  logic [7:0] issue_ptr;
  logic [7:0] commit_ptr;
  logic [7:0] issue_base;
  logic       issue;
  logic       macro_valid;
  logic       word_valid;
  // Every chain carries the same frame-end flag, and chain 0's is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] word_last;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       frame_end;
  logic       frame_start;
  logic       start_read;
  logic       start_word;
  logic       frame_open;
  logic       underrun;
  logic       underrun_counted;

  sync_2ff #(
    .WIDTH (8)
  ) u_sync_write_ptr (
    .clk   (tx_clk),
    .d     (write_gray),
    .q     (write_gray_tx)
  );

  sync_2ff u_sync_start (
    .clk   (tx_clk),
    .d     (start_toggle),
    .q     (toggle_tx)
  );

  always_ff @(posedge tx_clk) begin
    if (!read_rst_n)
      write_ptr_tx <= '0;
    else
      write_ptr_tx <= gray_to_binary(write_gray_tx);
  end

  // Cycle count, with its low bit kept in a flop of its own for the
  // stamped crossing
  always_ff @(posedge tx_clk) begin
    if (!read_rst_n) begin
      tx_count  <= '0;
      tx_parity <= 1'b0;
    end else begin
      tx_count  <= tx_count + 8'd1;
      tx_parity <= ~tx_parity;
    end
  end

  // Start request, held by the core until its frame has started
  assign request_arrived = (toggle_tx != toggle_seen) && !pending_valid;

  always_ff @(posedge tx_clk) begin
    if (request_arrived) begin
      pending_issue <= start_issue;
      pending_shift <= start_shift;
      pending_late  <= start_late;
    end
  end

  // The count is compared once, in the request's first cycle. A request
  // that waits for its count passes for good once the count goes by.
  assign issue_distance  = pending_issue - tx_count;
  assign request_waiting = pending_first ? (!pending_late && !issue_distance[7]) : pending_waiting;
  assign request_due     = request_waiting && (issue_distance == 8'd0);

  // Reads run two words ahead of the frame-end flag, so the words read
  // past the end are dropped and the pointer steps back behind the end.
  // A frame starts only with its first word in the line.
  assign frame_end   = word_valid && word_last[0];
  assign issue_base  = frame_end ? commit_ptr + 8'd1 : issue_ptr;
  assign frame_start = pending_valid && (request_due || !request_waiting) && (!playing || frame_end)
                       && (issue_base != write_ptr_tx);
  assign issue       = ((playing && !frame_end) || frame_start) && (issue_base != write_ptr_tx);

  // A gap after the frame's first word reached the DAC register stage and
  // before its end word is an underrun
  assign underrun = frame_open && !word_valid;

  always_ff @(posedge tx_clk) begin
    if (!read_rst_n) begin
      toggle_seen      <= 1'b0;
      pending_valid    <= 1'b0;
      pending_first    <= 1'b0;
      pending_waiting  <= 1'b0;
      playing          <= 1'b0;
      frame_shift_tx   <= 1'b0;
      flush            <= 1'b0;
      issue_ptr        <= '0;
      commit_ptr       <= '0;
      macro_valid      <= 1'b0;
      word_valid       <= 1'b0;
      dac_valid        <= 1'b0;
      read_gray        <= '0;
      start_read       <= 1'b0;
      start_word       <= 1'b0;
      frame_open       <= 1'b0;
      underrun_counted <= 1'b0;
      late_toggle      <= 1'b0;
      underrun_toggle  <= 1'b0;
    end else begin
      if (request_arrived)
        toggle_seen <= toggle_tx;
      pending_valid   <= request_arrived || (pending_valid && !frame_start);
      pending_first   <= request_arrived;
      pending_waiting <= request_waiting && !request_due;
      if (frame_start) begin
        frame_shift_tx <= pending_shift;
        if (!request_due)
          late_toggle <= ~late_toggle;
      end
      playing     <= frame_start || (playing && !frame_end);
      flush       <= frame_end && frame_shift_tx;
      issue_ptr   <= issue_base + {7'd0, issue};
      macro_valid <= issue;
      word_valid  <= macro_valid && !frame_end;
      dac_valid   <= word_valid || flush;
      if (word_valid)
        commit_ptr <= commit_ptr + 8'd1;
      read_gray <= commit_ptr ^ (commit_ptr >> 1);

      start_read <= frame_start;
      start_word <= start_read;
      frame_open <= (frame_open || start_word) && !frame_end;
      if (start_word)
        underrun_counted <= 1'b0;
      else if (underrun)
        underrun_counted <= 1'b1;
      if (underrun && !underrun_counted)
        underrun_toggle <= ~underrun_toggle;
    end
  end

  // ----------------------------------------------------------------------
  // Delay lines
  // ----------------------------------------------------------------------

  for (genvar c = 0; c < 4; c++) begin : g_chain
    delay_line u_delay_line (
      .scan_en     (scan_en),
      .wr_clk      (clk),
      .wr_rst_n    (line_rst_n),
      .sample      (rotated[c]),
      .hold_sample (hold_sample),
      .write_en    (word_write),
      .write_zero  (zero_write),
      .write_pair  (write_pair),
      .write_last  (sample_last),
      .write_addr  (write_ptr[6:0]),
      .rd_clk      (tx_clk),
      .rd_rst_n    (read_rst_n),
      .read_en     (issue),
      .read_addr   (issue_base[6:0]),
      .word_valid  (word_valid),
      .shift       (frame_shift_tx),
      .flush       (flush),
      .word_last   (word_last[c]),
      .dac_data    (dac_data[48*c +: 48])
    );
  end

  // ----------------------------------------------------------------------
  // Gray decode
  // ----------------------------------------------------------------------

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

endmodule
