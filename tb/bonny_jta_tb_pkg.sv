// ----------------------------------------------------------------------
// bonny_jta_tb_pkg.sv
// Register map and reference arithmetic for the testbench
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

package bonny_jta_tb_pkg;

  // ----------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_STATUS        = 12'h004;
  localparam logic [11:0] REG_ERRORS        = 12'h008;
  localparam logic [11:0] REG_LEADER        = 12'h00C;
  localparam logic [11:0] REG_PEER_SEL      = 12'h010;
  localparam logic [11:0] REG_RX_LATENCY    = 12'h014;
  localparam logic [11:0] REG_TX_LATENCY    = 12'h018;
  localparam logic [11:0] REG_FREQ_SCALE    = 12'h01C;
  localparam logic [11:0] REG_R_PHASE       = 12'h020;
  localparam logic [11:0] REG_R_FREQ        = 12'h024;
  localparam logic [11:0] REG_R_TIMING      = 12'h028;
  localparam logic [11:0] REG_Q_PHASE       = 12'h02C;
  localparam logic [11:0] REG_Q_FREQ        = 12'h030;
  localparam logic [11:0] REG_Q_TIMING      = 12'h034;
  localparam logic [11:0] REG_LAST_LATENCY  = 12'h038;
  localparam logic [11:0] REG_TX_ERRORS     = 12'h03C;
  localparam logic [11:0] REG_SNAP_PHASE    = 12'h040;
  localparam logic [11:0] REG_SNAP_STAMP_HI = 12'h050;
  localparam logic [11:0] REG_SNAP_PFT      = 12'h068;
  localparam logic [11:0] REG_PRED_STEP     = 12'h070;
  localparam logic [11:0] REG_PRED_PHASE    = 12'h074;
  localparam logic [11:0] REG_PRED_DELAY    = 12'h078;
  localparam logic [11:0] REG_PRED_TIME     = 12'h07C;
  localparam logic [11:0] REG_SIGN          = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h4A54_4131;

  // Writable registers from LEADER to Q_TIMING, one entry per word
  localparam int CONFIG_WORDS = 11;

  function automatic logic [31:0] config_mask(int index);
    case (index)
      0:       return 32'h0000_000F;
      1:       return 32'h0000_000F;
      2:       return 32'h0000_FFFF;
      3:       return 32'h0000_FFFF;
      4:       return 32'h000F_FFFF;
      default: return 32'h7FFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] config_reset(int index);
    case (index)
      4:       return 32'h0004_1893;
      5:       return 32'h0000_8000;
      6:       return 32'h0000_0080;
      7:       return 32'h0000_0004;
      8:       return 32'h0000_0010;
      9:       return 32'h0000_0001;
      10:      return 32'h0000_0001;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic bit listed_address(logic [11:0] address);
    if (address[1:0] != 2'b00)
      return 0;
    if (address <= REG_TX_ERRORS)
      return 1;
    if (address >= REG_SNAP_PHASE && address <= REG_SNAP_PFT)
      return 1;
    if (address >= REG_PRED_STEP && address <= REG_PRED_TIME)
      return 1;
    if (address >= REG_SIGN && address <= 12'h4FC)
      return 1;
    return 0;
  endfunction

  // ----------------------------------------------------------------------
  // Random numbers
  // ----------------------------------------------------------------------

  // A local xorshift keeps every run repeatable from +seed in any simulator
  int unsigned random_state = 32'h1F12_3BB5;

  function automatic void random_seed(int unsigned seed);
    random_state = seed * 32'h9E37_79B9 + 32'h6A09_E667;
    if (random_state == 0)
      random_state = 32'h1F12_3BB5;
  endfunction

  function automatic int unsigned random_word();
    int unsigned x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // ----------------------------------------------------------------------
  // Peer state and transmit prediction
  // ----------------------------------------------------------------------

  typedef struct packed {
    logic        valid;
    logic [31:0] phase;
    logic [31:0] freq;
    logic [31:0] timing;
    logic [47:0] stamp;
    logic [31:0] ppp;
    logic [31:0] ppf;
    logic [31:0] pff;
    logic [31:0] ptt;
    logic [31:0] ppt;
    logic [31:0] pft;
  } peer_state_t;

  typedef struct packed {
    logic        refused;
    logic [31:0] step;
    logic [31:0] start;
    logic [7:0]  delay;
    logic [47:0] frame_time;
    logic [47:0] output_time;
  } prediction_t;

  function automatic prediction_t predict(peer_state_t leader, logic [47:0] now,
                                          logic [31:0] start_time, logic [15:0] tx_latency);
    prediction_t result;
    logic [31:0] offset;
    longint      frame_time;
    longint      age;
    longint      freq;
    longint      phase_pred;
    longint      step;
    longint      delay;

    offset     = start_time - now[31:0];
    frame_time = longint'(now) + longint'($signed(offset));
    age        = frame_time - longint'(leader.stamp);
    freq       = longint'($signed(leader.freq));
    phase_pred = longint'(leader.phase) + ((freq * age) >>> 11);
    step       = (freq * 25) >>> 15;
    delay      = 128 + ((longint'($signed(leader.timing)) + 32768) >>> 16);
    if (delay < 0)
      delay = 0;
    if (delay > 255)
      delay = 255;

    result.refused     = !leader.valid || age < 0 || age >= 64'sd2147483648;
    result.step        = step[31:0];
    result.start       = 32'(phase_pred + (delay - 128) * step);
    result.delay       = delay[7:0];
    result.frame_time  = frame_time[47:0];
    result.output_time = 48'(frame_time - longint'(tx_latency) - 200);
    return result;
  endfunction

  // ----------------------------------------------------------------------
  // Initialised peer under another configuration
  // ----------------------------------------------------------------------

  function automatic logic [31:0] scaled_freq(int angle, logic [31:0] freq_scale);
    longint product;
    product = longint'(angle) * longint'(freq_scale[19:0]);
    return 32'(product >>> 5);
  endfunction

  // Recovers the frequency angle of an initialised peer, so that its
  // sounding can be checked under a different FREQ_SCALE
  function automatic int freq_angle(logic [31:0] freq, logic [31:0] freq_scale, output bit found);
    found = 0;
    for (int angle = -32768; angle < 32768; angle++) begin
      if (scaled_freq(angle, freq_scale) == freq) begin
        found = 1;
        return angle;
      end
    end
    return 0;
  endfunction

  // ----------------------------------------------------------------------
  // Transmit rotator
  // ----------------------------------------------------------------------

  int rotator_cos [0:255];
  int rotator_sin [0:255];

  function automatic void rotator_init();
    real angle;
    for (int i = 0; i < 256; i++) begin
      angle          = 2.0 * 3.14159265358979323846 * i / 1024.0;
      rotator_cos[i] = $rtoi($floor(2047.0 * $cos(angle) + 0.5));
      rotator_sin[i] = $rtoi($floor(2047.0 * $sin(angle) + 0.5));
    end
  endfunction

  function automatic int saturate12(int value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return value;
  endfunction

  // Sample is {Q, I} with 12 bits each
  function automatic logic [23:0] rotate_sample(logic [23:0] sample, logic [15:0] theta);
    int          in_re;
    int          in_im;
    int          index;
    int          c;
    int          s;
    int          out_re;
    int          out_im;
    logic [11:0] re_bits;
    logic [11:0] im_bits;

    in_re = int'($signed(sample[11:0]));
    in_im = int'($signed(sample[23:12]));
    index = int'(theta[13:6]);
    case (theta[15:14])
      2'd0: begin
        c = rotator_cos[index];
        s = rotator_sin[index];
      end
      2'd1: begin
        c = -rotator_sin[index];
        s = rotator_cos[index];
      end
      2'd2: begin
        c = -rotator_cos[index];
        s = -rotator_sin[index];
      end
      default: begin
        c = rotator_sin[index];
        s = -rotator_cos[index];
      end
    endcase
    out_re  = saturate12((in_re * c - in_im * s + 1024) >>> 11);
    out_im  = saturate12((in_re * s + in_im * c + 1024) >>> 11);
    re_bits = out_re[11:0];
    im_bits = out_im[11:0];
    return {im_bits, re_bits};
  endfunction

endpackage
