// ----------------------------------------------------------------------
// estimator.sv
// Sounding sums, CORDIC angles and the measurement
// ----------------------------------------------------------------------

module estimator #(
  parameter int ESTIMATOR_LANES = 2
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        stream_valid,
  input  logic [11:0] stream_index,
  input  logic [3:0]  stream_peer,
  input  logic [79:0] stream_data,
  input  logic [47:0] last_time,

  input  logic        main_valid,
  input  logic [79:0] main_data,
  input  logic        lag_valid,
  input  logic [10:0] lag_index,
  input  logic [79:0] lag_data,

  input  logic [15:0] rx_latency,

  output logic        meas_valid,
  input  logic        meas_ready,
  output logic [3:0]  meas_peer,
  output logic [47:0] meas_time,
  output logic [15:0] meas_phase,
  output logic [15:0] meas_freq,
  output logic [15:0] meas_timing,
  output logic [47:0] meas_last_time
);

  localparam int LANES  = ESTIMATOR_LANES;
  localparam int PHASES = (4 + LANES - 1) / LANES;

  // Pipeline depths of estimator_lane and of the lane sum below
  localparam int PRODUCT_LATENCY = 4;
  localparam int ROTATE_LATENCY  = 5;
  localparam int TREE_LATENCY    = (LANES > 2) ? 2 : 1;
  localparam int MAIN_DELAY      = PRODUCT_LATENCY + TREE_LATENCY;
  localparam int LAG_DELAY       = ROTATE_LATENCY + TREE_LATENCY;

  localparam logic [1:0] OP_ALPHA  = 2'd0;
  localparam logic [1:0] OP_TIMING = 2'd1;
  localparam logic [1:0] OP_FREQ   = 2'd2;
  localparam logic [1:0] OP_PHASE  = 2'd3;

  // ----------------------------------------------------------------------
  // Tone capture
  // ----------------------------------------------------------------------

  // The ingest output register holds a tone for two cycles, and the
  // second one lines up with the buffer's main read
  logic        capture;
  logic        capture_clk;
  logic [79:0] stream_tone;
  logic [79:0] previous_tone;
  logic [11:0] tone_index;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      capture <= 1'b0;
    else
      capture <= stream_valid;
  end

  clock_gate u_clock_gate_capture (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    stream_tone   <= stream_data;
    previous_tone <= stream_tone;
    tone_index    <= stream_index;
  end

  // ----------------------------------------------------------------------
  // Phase slots
  // ----------------------------------------------------------------------

  // Slot p is high in the cycle in which the lanes take chains
  // LANES * p and up
  logic [PHASES-1:0] main_slot;
  logic [PHASES-1:0] lag_slot;
  logic [PHASES-1:0] lag_slot_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      main_slot  <= '0;
      lag_slot_q <= '0;
    end else begin
      main_slot  <= PHASES'({main_slot, capture});
      lag_slot_q <= PHASES'({lag_slot_q, lag_valid});
    end
  end

  assign lag_slot = PHASES'({lag_slot_q, lag_valid});

  // Two lanes or more need at most two slots a tone
  logic main_phase;
  logic lag_phase;

  assign main_phase = (PHASES > 1) && main_slot[PHASES-1];
  assign lag_phase  = (PHASES > 1) && lag_slot[PHASES-1];

  // ----------------------------------------------------------------------
  // Slope and de-rotation angle
  // ----------------------------------------------------------------------

  logic        cordic_out_valid;
  logic [1:0]  cordic_out_tag;
  logic [15:0] cordic_out_angle;

  logic [15:0] alpha;
  logic        alpha_ready;
  logic [15:0] theta;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      alpha_ready <= 1'b0;
    end else if (cordic_out_valid && (cordic_out_tag == OP_ALPHA)) begin
      alpha_ready <= 1'b1;
    end else if (capture && (stream_index == 12'd0)) begin
      alpha_ready <= 1'b0;
    end
  end

  // theta(k) = (1024 - k) alpha, stepped down by alpha after each tone
  always_ff @(posedge clk) begin
    if (cordic_out_valid && (cordic_out_tag == OP_ALPHA)) begin
      alpha <= cordic_out_angle;
      theta <= {cordic_out_angle[5:0], 10'd0};
    end else if (lag_slot[PHASES-1]) begin
      theta <= theta - alpha;
    end
  end

  // ----------------------------------------------------------------------
  // Lane clock
  // ----------------------------------------------------------------------

  // The lanes clock in every slot and until the slot's rotation leaves
  // them, which takes longer than its products
  logic                      lane_slot;
  logic [ROTATE_LATENCY-2:0] lane_recent;
  logic                      lane_clk;

  assign lane_slot = (|main_slot) || (|lag_slot);

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      lane_recent <= '0;
    else
      lane_recent <= {lane_recent[ROTATE_LATENCY-3:0], lane_slot};
  end

  clock_gate u_clock_gate_lanes (
    .clk       (clk),
    .enable    (lane_slot || (|lane_recent)),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // ----------------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------------

  logic signed [20:0] lane_adjacent_re [LANES];
  logic signed [20:0] lane_adjacent_im [LANES];
  logic signed [20:0] lane_cross_re    [LANES];
  logic signed [20:0] lane_cross_im    [LANES];
  logic signed [10:0] lane_rotated_re  [LANES];
  logic signed [10:0] lane_rotated_im  [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [19:0] stream_option   [2];
    logic [19:0] previous_option [2];
    logic [19:0] stored_option   [2];
    logic [19:0] lag_option      [2];

    // A slot beyond chain 3 feeds zeros, so the lane adds nothing
    for (genvar p = 0; p < 2; p++) begin : g_phase
      localparam int CHAIN = l + LANES * p;

      if (CHAIN < 4) begin : g_chain
        assign stream_option[p]   = stream_tone[20*CHAIN +: 20];
        assign previous_option[p] = previous_tone[20*CHAIN +: 20];
        assign stored_option[p]   = main_data[20*CHAIN +: 20];
        assign lag_option[p]      = lag_data[20*CHAIN +: 20];
      end else begin : g_none
        assign stream_option[p]   = '0;
        assign previous_option[p] = '0;
        assign stored_option[p]   = '0;
        assign lag_option[p]      = '0;
      end
    end

    logic [19:0] stream_pick;
    logic [19:0] previous_pick;
    logic [19:0] stored_pick;
    logic [19:0] lag_pick;

    assign stream_pick   = stream_option[main_phase];
    assign previous_pick = previous_option[main_phase];
    assign stored_pick   = stored_option[main_phase];
    assign lag_pick      = lag_option[lag_phase];

    estimator_lane u_lane (
      .clk         (lane_clk),
      .stream_re   (stream_pick[9:0]),
      .stream_im   (stream_pick[19:10]),
      .previous_re (previous_pick[9:0]),
      .previous_im (previous_pick[19:10]),
      .stored_re   (stored_pick[9:0]),
      .stored_im   (stored_pick[19:10]),
      .lag_re      (lag_pick[9:0]),
      .lag_im      (lag_pick[19:10]),
      .angle       (theta),
      .adjacent_re (lane_adjacent_re[l]),
      .adjacent_im (lane_adjacent_im[l]),
      .cross_re    (lane_cross_re[l]),
      .cross_im    (lane_cross_im[l]),
      .rotated_re  (lane_rotated_re[l]),
      .rotated_im  (lane_rotated_im[l])
    );
  end

  // ----------------------------------------------------------------------
  // Accumulator controls
  // ----------------------------------------------------------------------

  logic main_first_slot;
  logic main_last_slot;
  logic lag_first_slot;
  logic lag_last_slot;

  assign main_first_slot = main_slot[0];
  assign main_last_slot  = main_slot[PHASES-1];
  assign lag_first_slot  = lag_slot[0];
  assign lag_last_slot   = lag_slot[PHASES-1];

  logic        symbol;
  logic [10:0] tone;

  assign symbol = tone_index[11];
  assign tone   = tone_index[10:0];

  // Main tags: adjacent add, adjacent load, cross add, cross load, end of
  // symbol 0, end of symbol 1
  logic [5:0] main_tag [MAIN_DELAY];
  logic [5:0] main_tag_in;

  assign main_tag_in[0] = (|main_slot) && (tone != 11'd0);
  assign main_tag_in[1] = main_first_slot && !symbol && (tone == 11'd1);
  assign main_tag_in[2] = (|main_slot) && symbol;
  assign main_tag_in[3] = main_first_slot && symbol && (tone == 11'd0);
  assign main_tag_in[4] = main_last_slot && !symbol && (tone == 11'd2047);
  assign main_tag_in[5] = main_last_slot && symbol && (tone == 11'd2047);

  // Lag tags: rotated add, rotated load, end of the phase path
  logic [2:0] lag_tag [LAG_DELAY];
  logic [2:0] lag_tag_in;

  assign lag_tag_in[0] = |lag_slot;
  assign lag_tag_in[1] = lag_first_slot && (lag_index == 11'd0);
  assign lag_tag_in[2] = lag_last_slot && (lag_index == 11'd2047);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int s = 0; s < MAIN_DELAY; s++)
        main_tag[s] <= '0;
      for (int s = 0; s < LAG_DELAY; s++)
        lag_tag[s] <= '0;
    end else begin
      main_tag[0] <= main_tag_in;
      for (int s = 1; s < MAIN_DELAY; s++)
        main_tag[s] <= main_tag[s-1];
      lag_tag[0] <= lag_tag_in;
      for (int s = 1; s < LAG_DELAY; s++)
        lag_tag[s] <= lag_tag[s-1];
    end
  end

  // Quantities 0 to 5: adjacent re and im, cross re and im, rotated re
  // and im. The last tree stage passes only the terms that count.
  localparam int QUANTITIES = 6;

  logic [QUANTITIES-1:0] tree_add;
  logic [QUANTITIES-1:0] clear_next;
  logic [QUANTITIES-1:0] accumulate_clear;

  assign tree_add = {{2{lag_tag[LAG_DELAY-2][0]}},
                     {2{main_tag[MAIN_DELAY-2][2]}},
                     {2{main_tag[MAIN_DELAY-2][0]}}};

  // A sum is cleared in the cycle before its first term arrives, which
  // keeps the clear off the adder inputs. That cycle never carries a term.
  assign clear_next = {{2{lag_tag[LAG_DELAY-3][1]}},
                       {2{main_tag[MAIN_DELAY-3][3]}},
                       {2{main_tag[MAIN_DELAY-3][1]}}};

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      accumulate_clear <= '0;
    else
      accumulate_clear <= clear_next;
  end

  // ----------------------------------------------------------------------
  // Sum clock
  // ----------------------------------------------------------------------

  // The lane sums and accumulators clock for a term, for the cycle after
  // it that empties the lane sum and adds the last carry, and for a
  // clear. They also clock in reset, so that the lane sums leave it at
  // zero as the clear check expects.
  logic sum_add;
  logic sum_recent;
  logic sum_clk;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sum_add    <= 1'b0;
      sum_recent <= 1'b1;
    end else begin
      sum_add    <= |tree_add;
      sum_recent <= (|tree_add) || sum_add || (|clear_next);
    end
  end

  clock_gate u_clock_gate_sums (
    .clk       (clk),
    .enable    ((|tree_add) || sum_recent),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  // ----------------------------------------------------------------------
  // Lane sums
  // ----------------------------------------------------------------------

  logic signed [20:0] lane_value [QUANTITIES][4];

  always_comb begin
    for (int q = 0; q < QUANTITIES; q++)
      for (int l = 0; l < 4; l++)
        lane_value[q][l] = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_value[0][l] = lane_adjacent_re[l];
      lane_value[1][l] = lane_adjacent_im[l];
      lane_value[2][l] = lane_cross_re[l];
      lane_value[3][l] = lane_cross_im[l];
      lane_value[4][l] = 21'(lane_rotated_re[l]);
      lane_value[5][l] = 21'(lane_rotated_im[l]);
    end
  end

  logic signed [22:0] lane_sum [QUANTITIES];

  for (genvar q = 0; q < QUANTITIES; q++) begin : g_tree
    if (LANES == 2) begin : g_one
      always_ff @(posedge sum_clk) begin
        lane_sum[q] <= tree_add[q] ? 23'(lane_value[q][0]) + 23'(lane_value[q][1]) : 23'sd0;
      end
    end else begin : g_two
      logic signed [21:0] pair_sum [2];

      always_ff @(posedge clk) begin
        pair_sum[0] <= 22'(lane_value[q][0]) + 22'(lane_value[q][1]);
        pair_sum[1] <= 22'(lane_value[q][2]) + 22'(lane_value[q][3]);
      end

      always_ff @(posedge sum_clk) begin
        lane_sum[q] <= tree_add[q] ? 23'(pair_sum[0]) + 23'(pair_sum[1]) : 23'sd0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Accumulators
  // ----------------------------------------------------------------------

  // Each 36-bit sum is kept as two 18-bit halves with the carry between
  // them registered. The carry settles one cycle after the last add.
  logic [17:0] sum_low   [QUANTITIES];
  logic [17:0] sum_high  [QUANTITIES];
  logic [QUANTITIES-1:0] sum_carry;

  for (genvar q = 0; q < QUANTITIES; q++) begin : g_sum
    logic signed [35:0] addend;
    logic        [18:0] low_total;

    assign addend    = 36'(lane_sum[q]);
    assign low_total = {1'b0, sum_low[q]} + {1'b0, addend[17:0]};

    always_ff @(posedge clk) begin
      if (!core_rst_n || accumulate_clear[q])
        sum_carry[q] <= 1'b0;
      else
        sum_carry[q] <= low_total[18];
    end

    always_ff @(posedge sum_clk) begin
      if (accumulate_clear[q]) begin
        sum_low[q]  <= '0;
        sum_high[q] <= '0;
      end else begin
        sum_low[q]  <= low_total[17:0];
        sum_high[q] <= sum_high[q] + addend[35:18] + 18'(sum_carry[q]);
      end
    end
  end

  logic signed [35:0] sum_total [QUANTITIES];

  always_comb begin
    for (int q = 0; q < QUANTITIES; q++)
      sum_total[q] = {sum_high[q], sum_low[q]};
  end

  // ----------------------------------------------------------------------
  // CORDIC requests
  // ----------------------------------------------------------------------

  // The adjacent sum is read two cycles after its last add, before the
  // next tone can change it
  logic [1:0] alpha_wait;
  logic [2:0] symbol_wait;
  logic [1:0] phase_wait;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      alpha_wait  <= '0;
      symbol_wait <= '0;
      phase_wait  <= '0;
    end else begin
      alpha_wait  <= {alpha_wait[0], main_tag[MAIN_DELAY-1][4]};
      symbol_wait <= {symbol_wait[1:0], main_tag[MAIN_DELAY-1][5]};
      phase_wait  <= {phase_wait[0], lag_tag[LAG_DELAY-1][2]};
    end
  end

  logic request_alpha;
  logic request_timing;
  logic request_freq;
  logic request_phase;

  assign request_alpha  = alpha_wait[1];
  assign request_timing = symbol_wait[1];
  assign request_freq   = symbol_wait[2];
  assign request_phase  = phase_wait[1];

  logic               cordic_in_valid;
  logic [1:0]         cordic_in_tag;
  logic signed [35:0] cordic_in_x;
  logic signed [35:0] cordic_in_y;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      cordic_in_valid <= 1'b0;
    else
      cordic_in_valid <= request_alpha || request_timing || request_freq || request_phase;
  end

  always_ff @(posedge clk) begin
    if (request_alpha || request_timing) begin
      cordic_in_tag <= request_alpha ? OP_ALPHA : OP_TIMING;
      cordic_in_x   <= sum_total[0];
      cordic_in_y   <= sum_total[1];
    end else if (request_freq) begin
      cordic_in_tag <= OP_FREQ;
      cordic_in_x   <= sum_total[2];
      cordic_in_y   <= sum_total[3];
    end else if (request_phase) begin
      cordic_in_tag <= OP_PHASE;
      cordic_in_x   <= sum_total[4];
      cordic_in_y   <= sum_total[5];
    end
  end

  cordic_vector #(
    .TAG_WIDTH (2)
  ) u_cordic (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (cordic_in_valid),
    .in_tag     (cordic_in_tag),
    .in_x       (cordic_in_x),
    .in_y       (cordic_in_y),
    .out_valid  (cordic_out_valid),
    .out_tag    (cordic_out_tag),
    .out_angle  (cordic_out_angle)
  );

  // ----------------------------------------------------------------------
  // Measurement
  // ----------------------------------------------------------------------

  logic [2:0] result_have;
  logic       sounding_end;

  assign sounding_end = capture && (stream_index == 12'hFFF);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      result_have <= '0;
      meas_valid  <= 1'b0;
    end else begin
      if (cordic_out_valid && (cordic_out_tag != OP_ALPHA))
        result_have[cordic_out_tag - 2'd1] <= 1'b1;
      if ((result_have == 3'b111) && !meas_valid) begin
        result_have <= '0;
        meas_valid  <= 1'b1;
      end else if (meas_valid && meas_ready) begin
        meas_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cordic_out_valid) begin
      case (cordic_out_tag)
        OP_TIMING: meas_timing <= cordic_out_angle;
        OP_FREQ:   meas_freq   <= cordic_out_angle;
        OP_PHASE:  meas_phase  <= cordic_out_angle;
        default:   ;
      endcase
    end
  end

  // t_meas = t_last - RX_LATENCY, 16 bits a cycle once the timing angle
  // is in. The ingest holds t_last until the next sounding ends.
  logic [2:0] time_step;
  logic       time_borrow;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      time_step <= '0;
    else
      time_step <= {time_step[1:0], cordic_out_valid && (cordic_out_tag == OP_TIMING)};
  end

  always_ff @(posedge clk) begin
    if (sounding_end)
      meas_peer <= stream_peer;
    if (cordic_out_valid && (cordic_out_tag == OP_TIMING))
      meas_last_time <= last_time;
    if (time_step[0])
      {time_borrow, meas_time[15:0]} <= {1'b0, meas_last_time[15:0]} - {1'b0, rx_latency};
    if (time_step[1])
      {time_borrow, meas_time[31:16]} <= {1'b0, meas_last_time[31:16]} - 17'(time_borrow);
    if (time_step[2])
      meas_time[47:32] <= meas_last_time[47:32] - 16'(time_borrow);
  end

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  // The buffer's main read arrives with the symbol 1 tone it belongs to
  assert property (@(posedge clk) disable iff (!core_rst_n)
    !main_slot[0] || (main_valid == symbol));

  // The slope is ready before the phase path starts
  assert property (@(posedge clk) disable iff (!core_rst_n)
    !(lag_valid && (lag_index == 11'd0)) || alpha_ready);

  // One CORDIC request a cycle, on settled sums
  logic [2:0] request_count;

  assign request_count = 3'(request_alpha) + 3'(request_timing)
                       + 3'(request_freq) + 3'(request_phase);

  assert property (@(posedge clk) disable iff (!core_rst_n)
    request_count <= 3'd1);

  assert property (@(posedge clk) disable iff (!core_rst_n)
    !(request_alpha || request_timing) || (!sum_carry[0] && !sum_carry[1]));

  assert property (@(posedge clk) disable iff (!core_rst_n)
    !request_freq || (!sum_carry[2] && !sum_carry[3]));

  assert property (@(posedge clk) disable iff (!core_rst_n)
    !request_phase || (!sum_carry[4] && !sum_carry[5]));

  // A clear drops no term
  logic [QUANTITIES-1:0] clear_loses;

  always_comb begin
    for (int q = 0; q < QUANTITIES; q++)
      clear_loses[q] = accumulate_clear[q] && (lane_sum[q] != 23'sd0);
  end

  assert property (@(posedge clk) disable iff (!core_rst_n)
    clear_loses == '0);

  // A new sounding never ends while the last measurement waits
  assert property (@(posedge clk) disable iff (!core_rst_n)
    !sounding_end || !meas_valid);

endmodule
