// ----------------------------------------------------------------------
// peer_tracker.sv
// Kalman tracker of sixteen peers and transmit prediction
// ----------------------------------------------------------------------

module peer_tracker (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [47:0] time_base,

  input  logic        meas_valid,
  output logic        meas_ready,
  input  logic [3:0]  meas_peer,
  input  logic [47:0] meas_time,
  input  logic [15:0] meas_phase,
  input  logic [15:0] meas_freq,
  input  logic [15:0] meas_timing,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] meas_last_time,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        sign_rd_en,
  input  logic [4:0]  sign_rd_word,
  output logic [63:0] sign_rd_data,
  input  logic        sign_wr_req,
  output logic        sign_wr_ready,
  input  logic [5:0]  sign_wr_index,
  input  logic [31:0] sign_wr_data,
  output logic        sign_wr_done,
  output logic [4:0]  sign_wr_word,

  input  logic        pred_valid,
  output logic        pred_ready,
  input  logic [31:0] pred_start_time,
  input  logic [47:0] pred_now,
  output logic        pred_done,
  output logic        pred_refused,
  output logic [31:0] pred_step,
  output logic [31:0] pred_phase,
  output logic [7:0]  pred_delay,
  output logic [47:0] pred_read_time,

  input  logic [3:0]  leader,
  input  logic [19:0] freq_scale,
  input  logic [30:0] r_phase,
  input  logic [30:0] r_freq,
  input  logic [30:0] r_timing,
  input  logic [30:0] q_phase,
  input  logic [30:0] q_freq,
  input  logic [30:0] q_timing,
  input  logic [15:0] tx_latency,

  input  logic        snap_req,
  input  logic [3:0]  snap_peer,
  output logic [31:0] snap_phase,
  output logic [31:0] snap_freq,
  output logic [31:0] snap_timing,
  output logic [47:0] snap_stamp,
  output logic        snap_valid,
  output logic [3:0]  snap_peer_out,
  output logic [31:0] snap_ppp,
  output logic [31:0] snap_ppf,
  output logic [31:0] snap_pff,
  output logic [31:0] snap_ptt,
  output logic [31:0] snap_ppt,
  output logic [31:0] snap_pft,

  output logic        update_done,
  output logic        busy,
  output logic [15:0] last_latency,
  output logic        refused
);

  // ------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------

  localparam logic [1:0] X_ALIGN0      = 2'd0;
  localparam logic [1:0] X_ALIGN11     = 2'd1;
  localparam logic [1:0] X_ALIGN24     = 2'd2;
  localparam logic [1:0] X_ACCUMULATOR = 2'd3;

  localparam logic [1:0] SAT_WRAP      = 2'd0;
  localparam logic [1:0] SAT_SIGNED    = 2'd1;
  localparam logic [1:0] SAT_POSITIVE  = 2'd2;
  localparam logic [1:0] SAT_BYTE      = 2'd3;

  localparam logic [6:0] PC_UPDATE     = 7'd0;
  localparam logic [6:0] PC_WRITE_BACK = 7'd69;
  localparam logic [6:0] PC_INITIALISE = 7'd73;
  localparam logic [6:0] PC_PREDICT    = 7'd75;
  localparam logic [6:0] PC_SNAPSHOT   = 7'd87;
  localparam logic [6:0] PC_LAST       = 7'd88;

  localparam int BIAS_CYCLES  = 200;
  localparam int START_MARGIN = 144;

  // The margin is measured when its subtraction issues, four cycles before
  // pred_done, so the limit carries those four cycles as well.
  localparam int DONE_LAG = 4;

  localparam logic [16:0] TX_OFFSET_EXTRA = 17'(BIAS_CYCLES);
  localparam logic [16:0] TX_LIMIT_EXTRA  = 17'(BIAS_CYCLES + START_MARGIN + DONE_LAG);

  // ------------------------------------------------------------------
  // Micro-operations
  // ------------------------------------------------------------------

  typedef enum logic [4:0] {
    REG_PHASE, REG_FREQ, REG_TIMING,
    REG_PPP, REG_PPF, REG_PFF, REG_PTT, REG_PPT, REG_PFT,
    REG_FREQ_MEAS, REG_TIMING_MEAS, REG_INNOVATION, REG_S, REG_RECIP,
    REG_KP, REG_KF, REG_KT, REG_DXP, REG_DXF, REG_DXT,
    REG_ELAPSED, REG_STEP, REG_DELAY, REG_START_PHASE,
    REG_STAMP, REG_OFFSET, REG_FRAME_TIME, REG_READ_TIME, REG_LIMIT, REG_MARGIN,
    REG_NONE
  } register_t;

  localparam int REGISTERS = 30;

  typedef enum logic [3:0] {
    A_MEAS_FREQ, A_MEAS_TIMING, A_DK, A_ELAPSED, A_ONE, A_RECIP,
    A_KP, A_KF, A_KT, A_DXP, A_DXF, A_DXT, A_TWENTY_FIVE, A_DELAY_OFFSET
  } a_source_t;

  typedef enum logic [4:0] {
    B_FREQ_SCALE, B_PPP, B_PPF, B_PFF, B_PTT, B_PPT, B_PFT,
    B_Q_PHASE, B_Q_FREQ, B_Q_TIMING, B_R_PHASE, B_R_FREQ, B_R_TIMING,
    B_PHASE, B_FREQ, B_TIMING, B_INNOVATION, B_STEP,
    B_SCALE8, B_SCALE12, B_SCALE13, B_DELAY_ROUNDING
  } b_source_t;

  typedef enum logic [3:0] {
    X_ZERO, X_PHASE, X_FREQ, X_TIMING, X_PPP, X_PPF, X_PFF, X_PTT, X_PPT, X_PFT,
    X_PHASE_MEAS, X_FREQ_MEAS, X_TIMING_MEAS
  } x_source_t;

  typedef enum logic [2:0] {
    P_MEAS_TIME, P_FRAME_TIME, P_START_TIME, P_NOW, P_LIMIT
  } p_source_t;

  typedef enum logic [2:0] {
    Q_STAMP, Q_NOW_LOW, Q_OFFSET, Q_TX_OFFSET, Q_TX_LIMIT, Q_TIME_BASE
  } q_source_t;

  typedef enum logic [3:0] {
    OP_MAC, OP_TIME, OP_DIVIDE, OP_READ, OP_WRITE, OP_INITIALISE, OP_BRANCH_NEW, OP_JUMP,
    OP_DECOUPLE, OP_FINISH_UPDATE, OP_FINISH_PREDICT, OP_FINISH_SNAPSHOT
  } op_t;

  typedef struct packed {
    op_t                  op;
    register_t            dst;
    a_source_t            a;
    b_source_t            b;
    x_source_t            x;
    logic [1:0]           x_align;
    logic                 sub;
    logic [5:0]           shift;
    logic                 gain_shift;
    logic [1:0]           sat;
    logic                 acc_load;
    p_source_t            p;
    q_source_t            q;
    logic [1:0]           word;
    logic                 covariance;
    logic                 fence;
    logic [6:0]           target;
    logic [REGISTERS-1:0] needs;
    logic [REGISTERS-1:0] sets;
  } micro_op_t;

  function automatic logic [REGISTERS-1:0] flag(input register_t register);
    logic [REGISTERS-1:0] result;
    result = '0;
    if (register != REG_NONE)
      result[register] = 1'b1;
    return result;
  endfunction

  function automatic register_t a_register(input a_source_t source);
    case (source)
      A_DK:           return REG_ELAPSED;
      A_ELAPSED:      return REG_ELAPSED;
      A_RECIP:        return REG_RECIP;
      A_KP:           return REG_KP;
      A_KF:           return REG_KF;
      A_KT:           return REG_KT;
      A_DXP:          return REG_DXP;
      A_DXF:          return REG_DXF;
      A_DXT:          return REG_DXT;
      A_DELAY_OFFSET: return REG_DELAY;
      default:        return REG_NONE;
    endcase
  endfunction

  function automatic register_t b_register(input b_source_t source);
    case (source)
      B_PPP:        return REG_PPP;
      B_PPF:        return REG_PPF;
      B_PFF:        return REG_PFF;
      B_PTT:        return REG_PTT;
      B_PPT:        return REG_PPT;
      B_PFT:        return REG_PFT;
      B_PHASE:      return REG_PHASE;
      B_FREQ:       return REG_FREQ;
      B_TIMING:     return REG_TIMING;
      B_INNOVATION: return REG_INNOVATION;
      B_STEP:       return REG_STEP;
      default:      return REG_NONE;
    endcase
  endfunction

  function automatic register_t x_register(input x_source_t source);
    case (source)
      X_PHASE:       return REG_PHASE;
      X_FREQ:        return REG_FREQ;
      X_TIMING:      return REG_TIMING;
      X_PPP:         return REG_PPP;
      X_PPF:         return REG_PPF;
      X_PFF:         return REG_PFF;
      X_PTT:         return REG_PTT;
      X_PPT:         return REG_PPT;
      X_PFT:         return REG_PFT;
      X_FREQ_MEAS:   return REG_FREQ_MEAS;
      X_TIMING_MEAS: return REG_TIMING_MEAS;
      default:       return REG_NONE;
    endcase
  endfunction

  function automatic register_t p_register(input p_source_t source);
    case (source)
      P_FRAME_TIME: return REG_FRAME_TIME;
      P_LIMIT:      return REG_LIMIT;
      default:      return REG_NONE;
    endcase
  endfunction

  function automatic register_t q_register(input q_source_t source);
    case (source)
      Q_STAMP:  return REG_STAMP;
      Q_OFFSET: return REG_OFFSET;
      default:  return REG_NONE;
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Micro-operation builders
  // ------------------------------------------------------------------

  // (x << align) +/- a * b, shifted right and saturated into dst
  function automatic micro_op_t mac(input register_t dst, input a_source_t a, input b_source_t b,
                                    input x_source_t x, input logic [1:0] x_align, input logic sub,
                                    input logic [5:0] shift, input logic [1:0] sat);
    micro_op_t op;
    op         = '0;
    op.op      = OP_MAC;
    op.dst     = dst;
    op.a       = a;
    op.b       = b;
    op.x       = x;
    op.x_align = x_align;
    op.sub     = sub;
    op.shift   = shift;
    op.sat     = sat;
    op.needs   = flag(dst) | flag(a_register(a)) | flag(b_register(b)) | flag(x_register(x));
    op.sets    = flag(dst);
    return op;
  endfunction

  // Full-width partial sum kept in the MAC accumulator
  function automatic micro_op_t accumulate(input a_source_t a, input b_source_t b, input x_source_t x,
                                           input logic [1:0] x_align);
    micro_op_t op;
    op          = mac(REG_NONE, a, b, x, x_align, 1'b0, 0, SAT_WRAP);
    op.acc_load = 1'b1;
    return op;
  endfunction

  // K_j = sat32((P(j,i) * recip) >>> (38 - l))
  function automatic micro_op_t gain(input register_t dst, input b_source_t column);
    micro_op_t op;
    op            = mac(dst, A_RECIP, column, X_ZERO, X_ALIGN0, 1'b0, 0, SAT_SIGNED);
    op.gain_shift = 1'b1;
    return op;
  endfunction

  // P(j,k) - ((K_j * P(i,k)) >>> 24), with the floor kept by a fill of ones
  function automatic micro_op_t shrink(input register_t dst, input x_source_t term, input a_source_t k,
                                       input b_source_t column, input logic diagonal);
    return mac(dst, k, column, term, X_ALIGN24, 1'b1, 24, diagonal ? SAT_POSITIVE : SAT_SIGNED);
  endfunction

  function automatic micro_op_t time_op(input register_t dst, input p_source_t p, input q_source_t q,
                                        input logic sub, input logic fence);
    micro_op_t op;
    op       = '0;
    op.op    = OP_TIME;
    op.dst   = dst;
    op.p     = p;
    op.q     = q;
    op.sub   = sub;
    op.fence = fence;
    op.needs = flag(dst) | flag(p_register(p)) | flag(q_register(q));
    op.sets  = flag(dst);
    return op;
  endfunction

  // All three words of the peer, fetched around the front's reads
  function automatic micro_op_t read(input logic covariance);
    micro_op_t op;
    op            = '0;
    op.op         = OP_READ;
    op.covariance = covariance;
    op.sets       = flag(REG_PHASE) | flag(REG_FREQ) | flag(REG_TIMING) | flag(REG_STAMP);
    if (covariance)
      op.sets = op.sets | flag(REG_PPP) | flag(REG_PPF) | flag(REG_PFF) | flag(REG_PTT) | flag(REG_PPT) | flag(REG_PFT);
    return op;
  endfunction

  function automatic micro_op_t control(input op_t kind, input logic [6:0] target, input logic fence);
    micro_op_t op;
    op        = '0;
    op.op     = kind;
    op.target = target;
    op.fence  = fence;
    return op;
  endfunction

  // The first write waits for every result, the others follow it
  function automatic micro_op_t write(input logic [1:0] word);
    micro_op_t op;
    op       = '0;
    op.op    = OP_WRITE;
    op.word  = word;
    op.fence = word == 2'd0;
    return op;
  endfunction

  // Clears the covariance terms of every variance that the prediction clamped
  function automatic micro_op_t decouple();
    micro_op_t op;
    op       = '0;
    op.op    = OP_DECOUPLE;
    op.needs = flag(REG_PPP) | flag(REG_PPF) | flag(REG_PFF) | flag(REG_PTT) | flag(REG_PPT) | flag(REG_PFT);
    return op;
  endfunction

  function automatic micro_op_t divide();
    micro_op_t op;
    op       = '0;
    op.op    = OP_DIVIDE;
    op.needs = flag(REG_S) | flag(REG_RECIP);
    op.sets  = flag(REG_RECIP);
    return op;
  endfunction

  function automatic micro_op_t branch_new();
    micro_op_t op;
    op        = control(OP_BRANCH_NEW, PC_INITIALISE, 1'b0);
    op.needs  = flag(REG_ELAPSED);
    return op;
  endfunction

  // ------------------------------------------------------------------
  // Program
  // ------------------------------------------------------------------

  function automatic micro_op_t program_rom(input logic [6:0] address);
    case (address)
      // peer words and measurement
      7'd0:   return read(1'b1);
      7'd1:   return mac(REG_FREQ_MEAS, A_MEAS_FREQ, B_FREQ_SCALE, X_ZERO, X_ALIGN0, 1'b0, 5, SAT_WRAP);
      7'd2:   return mac(REG_TIMING_MEAS, A_MEAS_TIMING, B_SCALE13, X_ZERO, X_ALIGN0, 1'b1, 0, SAT_WRAP);
      7'd3:   return time_op(REG_ELAPSED, P_MEAS_TIME, Q_STAMP, 1'b1, 1'b0);
      7'd4:   return branch_new();

      // prediction to the measurement
      7'd5:   return accumulate(A_DK, B_PPF, X_PPP, X_ALIGN0);
      7'd6:   return mac(REG_PPF, A_DK, B_PFF, X_PPF, X_ALIGN0, 1'b0, 0, SAT_SIGNED);
      7'd7:   return mac(REG_PFF, A_DK, B_Q_FREQ, X_PFF, X_ALIGN0, 1'b0, 0, SAT_POSITIVE);
      7'd8:   return mac(REG_PTT, A_DK, B_Q_TIMING, X_PTT, X_ALIGN0, 1'b0, 0, SAT_POSITIVE);
      7'd9:   return mac(REG_PPT, A_DK, B_PFT, X_PPT, X_ALIGN0, 1'b0, 0, SAT_SIGNED);
      7'd10:  return mac(REG_PHASE, A_ELAPSED, B_FREQ, X_PHASE, X_ALIGN11, 1'b0, 11, SAT_WRAP);
      7'd11:  return accumulate(A_DK, B_Q_PHASE, X_ZERO, X_ACCUMULATOR);
      7'd12:  return mac(REG_PPP, A_DK, B_PPF, X_ZERO, X_ACCUMULATOR, 1'b0, 0, SAT_POSITIVE);
      7'd13:  return decouple();

      // phase update
      7'd14:  return mac(REG_S, A_ONE, B_R_PHASE, X_PPP, X_ALIGN0, 1'b0, 0, SAT_WRAP);
      7'd15:  return divide();
      7'd16:  return mac(REG_INNOVATION, A_ONE, B_PHASE, X_PHASE_MEAS, X_ALIGN0, 1'b1, 0, SAT_WRAP);
      7'd17:  return mac(REG_INNOVATION, A_ONE, B_INNOVATION, X_ZERO, X_ALIGN0, 1'b0, 12, SAT_SIGNED);
      7'd18:  return gain(REG_KP, B_PPP);
      7'd19:  return gain(REG_KF, B_PPF);
      7'd20:  return gain(REG_KT, B_PPT);
      7'd21:  return mac(REG_DXP, A_KP, B_INNOVATION, X_ZERO, X_ALIGN0, 1'b0, 24, SAT_SIGNED);
      7'd22:  return mac(REG_DXF, A_KF, B_INNOVATION, X_ZERO, X_ALIGN0, 1'b0, 24, SAT_SIGNED);
      7'd23:  return mac(REG_DXT, A_KT, B_INNOVATION, X_ZERO, X_ALIGN0, 1'b0, 24, SAT_SIGNED);
      7'd24:  return mac(REG_PHASE, A_DXP, B_SCALE12, X_PHASE, X_ALIGN0, 1'b0, 0, SAT_WRAP);
      7'd25:  return mac(REG_FREQ, A_DXF, B_SCALE13, X_FREQ, X_ALIGN0, 1'b0, 0, SAT_SIGNED);
      7'd26:  return mac(REG_TIMING, A_DXT, B_SCALE8, X_TIMING, X_ALIGN0, 1'b0, 0, SAT_SIGNED);
      7'd27:  return shrink(REG_PFF, X_PFF, A_KF, B_PPF, 1'b1);
      7'd28:  return shrink(REG_PTT, X_PTT, A_KT, B_PPT, 1'b1);
      7'd29:  return shrink(REG_PFT, X_PFT, A_KF, B_PPT, 1'b0);
      7'd30:  return shrink(REG_PPP, X_PPP, A_KP, B_PPP, 1'b1);
      7'd31:  return shrink(REG_PPF, X_PPF, A_KP, B_PPF, 1'b0);
      7'd32:  return shrink(REG_PPT, X_PPT, A_KP, B_PPT, 1'b0);

      // frequency update
      7'd33:  return mac(REG_S, A_ONE, B_R_FREQ, X_PFF, X_ALIGN0, 1'b0, 0, SAT_WRAP);
      7'd34:  return divide();
      7'd35:  return mac(REG_INNOVATION, A_ONE, B_FREQ, X_FREQ_MEAS, X_ALIGN0, 1'b1, 13, SAT_SIGNED);
      7'd36:  return gain(REG_KP, B_PPF);
      7'd37:  return gain(REG_KF, B_PFF);
      7'd38:  return gain(REG_KT, B_PFT);
      7'd39:  return mac(REG_DXP, A_KP, B_INNOVATION, X_ZERO, X_ALIGN0, 1'b0, 24, SAT_SIGNED);
      7'd40:  return mac(REG_DXF, A_KF, B_INNOVATION, X_ZERO, X_ALIGN0, 1'b0, 24, SAT_SIGNED);
      7'd41:  return mac(REG_DXT, A_KT, B_INNOVATION, X_ZERO, X_ALIGN0, 1'b0, 24, SAT_SIGNED);
      7'd42:  return mac(REG_PHASE, A_DXP, B_SCALE12, X_PHASE, X_ALIGN0, 1'b0, 0, SAT_WRAP);
      7'd43:  return mac(REG_FREQ, A_DXF, B_SCALE13, X_FREQ, X_ALIGN0, 1'b0, 0, SAT_SIGNED);
      7'd44:  return mac(REG_TIMING, A_DXT, B_SCALE8, X_TIMING, X_ALIGN0, 1'b0, 0, SAT_SIGNED);
      7'd45:  return shrink(REG_PPP, X_PPP, A_KP, B_PPF, 1'b1);
      7'd46:  return shrink(REG_PTT, X_PTT, A_KT, B_PFT, 1'b1);
      7'd47:  return shrink(REG_PPT, X_PPT, A_KP, B_PFT, 1'b0);
      7'd48:  return shrink(REG_PPF, X_PPF, A_KP, B_PFF, 1'b0);
      7'd49:  return shrink(REG_PFF, X_PFF, A_KF, B_PFF, 1'b1);
      7'd50:  return shrink(REG_PFT, X_PFT, A_KF, B_PFT, 1'b0);

      // timing update
      7'd51:  return mac(REG_S, A_ONE, B_R_TIMING, X_PTT, X_ALIGN0, 1'b0, 0, SAT_WRAP);
      7'd52:  return divide();
      7'd53:  return mac(REG_INNOVATION, A_ONE, B_TIMING, X_TIMING_MEAS, X_ALIGN0, 1'b1, 8, SAT_SIGNED);
      7'd54:  return gain(REG_KP, B_PPT);
      7'd55:  return gain(REG_KF, B_PFT);
      7'd56:  return gain(REG_KT, B_PTT);
      7'd57:  return mac(REG_DXP, A_KP, B_INNOVATION, X_ZERO, X_ALIGN0, 1'b0, 24, SAT_SIGNED);
      7'd58:  return mac(REG_DXF, A_KF, B_INNOVATION, X_ZERO, X_ALIGN0, 1'b0, 24, SAT_SIGNED);
      7'd59:  return mac(REG_DXT, A_KT, B_INNOVATION, X_ZERO, X_ALIGN0, 1'b0, 24, SAT_SIGNED);
      7'd60:  return mac(REG_PHASE, A_DXP, B_SCALE12, X_PHASE, X_ALIGN0, 1'b0, 0, SAT_WRAP);
      7'd61:  return mac(REG_FREQ, A_DXF, B_SCALE13, X_FREQ, X_ALIGN0, 1'b0, 0, SAT_SIGNED);
      7'd62:  return mac(REG_TIMING, A_DXT, B_SCALE8, X_TIMING, X_ALIGN0, 1'b0, 0, SAT_SIGNED);
      7'd63:  return shrink(REG_PPP, X_PPP, A_KP, B_PPT, 1'b1);
      7'd64:  return shrink(REG_PPF, X_PPF, A_KP, B_PFT, 1'b0);
      7'd65:  return shrink(REG_PFF, X_PFF, A_KF, B_PFT, 1'b1);
      7'd66:  return shrink(REG_PPT, X_PPT, A_KP, B_PTT, 1'b0);
      7'd67:  return shrink(REG_PFT, X_PFT, A_KF, B_PTT, 1'b0);
      7'd68:  return shrink(REG_PTT, X_PTT, A_KT, B_PTT, 1'b1);

      // write back
      7'd69:  return write(0);
      7'd70:  return write(1);
      7'd71:  return write(2);
      7'd72:  return control(OP_FINISH_UPDATE, 0, 1'b0);

      // new or aged peer
      7'd73:  return control(OP_INITIALISE, 0, 1'b1);
      7'd74:  return control(OP_JUMP, PC_WRITE_BACK, 1'b0);

      // transmit prediction
      7'd75:  return read(1'b0);
      7'd76:  return time_op(REG_OFFSET, P_START_TIME, Q_NOW_LOW, 1'b1, 1'b0);
      7'd77:  return time_op(REG_FRAME_TIME, P_NOW, Q_OFFSET, 1'b0, 1'b0);
      7'd78:  return mac(REG_STEP, A_TWENTY_FIVE, B_FREQ, X_ZERO, X_ALIGN0, 1'b0, 15, SAT_WRAP);
      7'd79:  return mac(REG_DELAY, A_ONE, B_DELAY_ROUNDING, X_TIMING, X_ALIGN0, 1'b0, 16, SAT_BYTE);
      7'd80:  return time_op(REG_ELAPSED, P_FRAME_TIME, Q_STAMP, 1'b1, 1'b0);
      7'd81:  return time_op(REG_READ_TIME, P_FRAME_TIME, Q_TX_OFFSET, 1'b1, 1'b0);
      7'd82:  return time_op(REG_LIMIT, P_FRAME_TIME, Q_TX_LIMIT, 1'b1, 1'b0);
      7'd83:  return mac(REG_PHASE, A_ELAPSED, B_FREQ, X_PHASE, X_ALIGN11, 1'b0, 11, SAT_WRAP);
      7'd84:  return mac(REG_START_PHASE, A_DELAY_OFFSET, B_STEP, X_PHASE, X_ALIGN0, 1'b0, 0, SAT_WRAP);
      7'd85:  return time_op(REG_MARGIN, P_LIMIT, Q_TIME_BASE, 1'b1, 1'b1);
      7'd86:  return control(OP_FINISH_PREDICT, 0, 1'b1);

      // snapshot
      7'd87:  return read(1'b1);
      7'd88:  return control(OP_FINISH_SNAPSHOT, 0, 1'b1);

      default: return control(OP_JUMP, PC_LAST, 1'b0);
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Requests
  // ------------------------------------------------------------------

  logic        meas_pending;
  logic [3:0]  meas_peer_q;
  logic [47:0] meas_time_q;
  logic [15:0] meas_phase_q;
  logic [15:0] meas_freq_q;
  logic [15:0] meas_timing_q;
  logic [15:0] meas_last_q;

  logic        pred_pending;
  logic [31:0] start_time_q;
  logic [47:0] now_q;

  logic        snap_pending;
  logic [3:0]  snap_target;

  logic        running;
  logic        update_active;
  logic        predict_active;
  logic        snapshot_active;
  logic [6:0]  pc;
  logic [3:0]  active_peer;
  logic [5:0]  base_address;
  logic        issue;
  micro_op_t   uop;

  assign meas_ready = core_rst_n && !meas_pending;
  assign pred_ready = core_rst_n && !pred_pending;
  assign busy       = meas_pending || pred_pending;

  always_ff @(posedge clk) begin
    if (meas_valid && meas_ready) begin
      meas_peer_q   <= meas_peer;
      meas_time_q   <= meas_time;
      meas_phase_q  <= meas_phase;
      meas_freq_q   <= meas_freq;
      meas_timing_q <= meas_timing;
      meas_last_q   <= meas_last_time[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (pred_valid && pred_ready) begin
      start_time_q <= pred_start_time;
      now_q        <= pred_now;
    end
  end

  always_ff @(posedge clk) begin
    if (snap_req)
      snap_target <= snap_peer;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      meas_pending <= 1'b0;
      pred_pending <= 1'b0;
      snap_pending <= 1'b0;
    end else begin
      if (meas_valid && meas_ready)
        meas_pending <= 1'b1;
      else if (issue && uop.op == OP_FINISH_UPDATE)
        meas_pending <= 1'b0;

      if (pred_valid && pred_ready)
        pred_pending <= 1'b1;
      else if (issue && uop.op == OP_FINISH_PREDICT)
        pred_pending <= 1'b0;

      if (snap_req)
        snap_pending <= 1'b1;
      else if (!running && !pred_pending && !meas_pending)
        snap_pending <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------

  logic [REGISTERS-1:0] pending;
  logic                 stall;
  logic                 mac_acc_pending;
  logic                 divider_busy;
  logic                 fetch_active;
  logic                 aged;
  logic [15:0]          peer_valid;
  logic                 peer_is_new;

  assign uop = program_rom(pc);

  always_comb begin
    stall = |(uop.needs & pending);
    if (uop.fence && |pending)
      stall = 1'b1;
    case (uop.op)
      OP_MAC: begin
        if (uop.x_align == X_ACCUMULATOR && mac_acc_pending)
          stall = 1'b1;
      end
      OP_DIVIDE: begin
        if (divider_busy)
          stall = 1'b1;
      end
      OP_READ: begin
        if (fetch_active)
          stall = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign issue       = running && !stall;
  assign peer_is_new = !peer_valid[active_peer] || aged;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      running         <= 1'b0;
      update_active   <= 1'b0;
      predict_active  <= 1'b0;
      snapshot_active <= 1'b0;
      pc              <= PC_UPDATE;
    end else if (!running) begin
      if (pred_pending) begin
        running        <= 1'b1;
        predict_active <= 1'b1;
        pc             <= PC_PREDICT;
      end else if (meas_pending) begin
        running       <= 1'b1;
        update_active <= 1'b1;
        pc            <= PC_UPDATE;
      end else if (snap_pending) begin
        running         <= 1'b1;
        snapshot_active <= 1'b1;
        pc              <= PC_SNAPSHOT;
      end
    end else if (issue) begin
      case (uop.op)
        OP_BRANCH_NEW: begin
          if (peer_is_new)
            pc <= uop.target;
          else
            pc <= pc + 7'd1;
        end
        OP_JUMP: begin
          pc <= uop.target;
        end
        OP_FINISH_UPDATE, OP_FINISH_PREDICT, OP_FINISH_SNAPSHOT: begin
          running         <= 1'b0;
          update_active   <= 1'b0;
          predict_active  <= 1'b0;
          snapshot_active <= 1'b0;
        end
        default: begin
          pc <= pc + 7'd1;
        end
      endcase
    end
  end

  // Peer of the operation about to start
  logic [3:0] next_peer;

  always_comb begin
    if (pred_pending)
      next_peer = leader;
    else if (meas_pending)
      next_peer = meas_peer_q;
    else
      next_peer = snap_target;
  end

  always_ff @(posedge clk) begin
    if (!running) begin
      active_peer  <= next_peer;
      base_address <= {1'b0, next_peer, 1'b0} + {2'b00, next_peer};
    end
  end

  // ------------------------------------------------------------------
  // Working registers
  // ------------------------------------------------------------------

  logic [31:0] phase;
  logic [31:0] freq;
  logic [31:0] timing;
  logic [31:0] ppp;
  logic [31:0] ppf;
  logic [31:0] pff;
  logic [31:0] ptt;
  logic [31:0] ppt;
  logic [31:0] pft;
  logic [31:0] freq_meas;
  logic [31:0] timing_meas;
  logic [31:0] innovation;
  logic [31:0] s_value;
  logic [31:0] kp;
  logic [31:0] kf;
  logic [31:0] kt;
  logic [31:0] dxp;
  logic [31:0] dxf;
  logic [31:0] dxt;
  logic [31:0] step;
  logic [7:0]  delay;
  logic [31:0] start_phase;
  logic [47:0] stamp;
  logic [30:0] elapsed;
  logic [31:0] offset;
  logic [47:0] frame_time;
  logic [47:0] read_time;
  logic [47:0] limit;
  logic        margin_negative;
  logic        ppp_clamped;
  logic        pff_clamped;
  logic        ptt_clamped;

  logic [20:0] dk;
  assign dk = elapsed[30:10];

  logic [30:0] divider_recip;
  logic [4:0]  divider_leading_zeros;
  logic        divider_done;
  logic [5:0]  gain_shift_amount;
  assign gain_shift_amount = 6'd38 - {1'b0, divider_leading_zeros};

  // ------------------------------------------------------------------
  // MAC operands
  // ------------------------------------------------------------------

  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_x;

  always_comb begin
    case (uop.a)
      A_MEAS_FREQ:    operand_a = {{16{meas_freq_q[15]}}, meas_freq_q};
      A_MEAS_TIMING:  operand_a = {{16{meas_timing_q[15]}}, meas_timing_q};
      A_DK:           operand_a = {11'd0, dk};
      A_ELAPSED:      operand_a = {1'b0, elapsed};
      A_RECIP:        operand_a = {1'b0, divider_recip};
      A_KP:           operand_a = kp;
      A_KF:           operand_a = kf;
      A_KT:           operand_a = kt;
      A_DXP:          operand_a = dxp;
      A_DXF:          operand_a = dxf;
      A_DXT:          operand_a = dxt;
      A_TWENTY_FIVE:  operand_a = 32'd25;
      A_DELAY_OFFSET: operand_a = {{25{~delay[7]}}, delay[6:0]};
      default:        operand_a = 32'd1;
    endcase
  end

  always_comb begin
    case (uop.b)
      B_FREQ_SCALE:     operand_b = {12'd0, freq_scale};
      B_PPP:            operand_b = ppp;
      B_PPF:            operand_b = ppf;
      B_PFF:            operand_b = pff;
      B_PTT:            operand_b = ptt;
      B_PPT:            operand_b = ppt;
      B_PFT:            operand_b = pft;
      B_Q_PHASE:        operand_b = {1'b0, q_phase};
      B_Q_FREQ:         operand_b = {1'b0, q_freq};
      B_Q_TIMING:       operand_b = {1'b0, q_timing};
      B_R_PHASE:        operand_b = {1'b0, r_phase};
      B_R_FREQ:         operand_b = {1'b0, r_freq};
      B_R_TIMING:       operand_b = {1'b0, r_timing};
      B_PHASE:          operand_b = phase;
      B_FREQ:           operand_b = freq;
      B_TIMING:         operand_b = timing;
      B_INNOVATION:     operand_b = innovation;
      B_STEP:           operand_b = step;
      B_SCALE8:         operand_b = 32'd256;
      B_SCALE12:        operand_b = 32'd4096;
      B_SCALE13:        operand_b = 32'd8192;
      default:          operand_b = 32'h0080_8000;
    endcase
  end

  always_comb begin
    case (uop.x)
      X_PHASE:       operand_x = phase;
      X_FREQ:        operand_x = freq;
      X_TIMING:      operand_x = timing;
      X_PPP:         operand_x = ppp;
      X_PPF:         operand_x = ppf;
      X_PFF:         operand_x = pff;
      X_PTT:         operand_x = ptt;
      X_PPT:         operand_x = ppt;
      X_PFT:         operand_x = pft;
      X_PHASE_MEAS:  operand_x = {meas_phase_q, 16'd0};
      X_FREQ_MEAS:   operand_x = freq_meas;
      X_TIMING_MEAS: operand_x = timing_meas;
      default:       operand_x = '0;
    endcase
  end

  logic        mac_valid;
  logic [4:0]  mac_tag;
  logic [31:0] mac_result;
  logic        mac_clamped;

  mac32 u_mac32 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    (issue && uop.op == OP_MAC),
    .in_a        (operand_a),
    .in_b        (operand_b),
    .in_x        (operand_x),
    .in_x_align  (uop.x_align),
    .in_sub      (uop.sub),
    .in_shift    (uop.gain_shift ? gain_shift_amount : uop.shift),
    .in_sat      (uop.sat),
    .in_acc_load (uop.acc_load),
    .in_tag      (uop.dst),
    .acc_pending (mac_acc_pending),
    .out_valid   (mac_valid),
    .out_tag     (mac_tag),
    .out_result  (mac_result),
    .out_clamped (mac_clamped)
  );

  // ------------------------------------------------------------------
  // Reciprocal
  // ------------------------------------------------------------------

  reciprocal u_reciprocal (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .start         (issue && uop.op == OP_DIVIDE),
    .value         (s_value),
    .busy          (divider_busy),
    .done          (divider_done),
    .recip         (divider_recip),
    .leading_zeros (divider_leading_zeros)
  );

  // ------------------------------------------------------------------
  // Time arithmetic, 48 bits in two halves
  // ------------------------------------------------------------------

  logic [47:0] time_p;
  logic [47:0] time_q;

  always_comb begin
    case (uop.p)
      P_MEAS_TIME:  time_p = meas_time_q;
      P_FRAME_TIME: time_p = frame_time;
      P_START_TIME: time_p = {16'd0, start_time_q};
      P_NOW:        time_p = now_q;
      default:      time_p = limit;
    endcase
  end

  always_comb begin
    case (uop.q)
      Q_STAMP:     time_q = stamp;
      Q_NOW_LOW:   time_q = {16'd0, now_q[31:0]};
      Q_OFFSET:    time_q = {{16{offset[31]}}, offset};
      Q_TX_OFFSET: time_q = {31'd0, {1'b0, tx_latency} + TX_OFFSET_EXTRA};
      Q_TX_LIMIT:  time_q = {31'd0, {1'b0, tx_latency} + TX_LIMIT_EXTRA};
      default:     time_q = time_base;
    endcase
  end

  logic        time_valid0;
  logic [47:0] time_p0;
  logic [47:0] time_q0;
  logic        time_carry_in0;
  register_t   time_dst0;
  logic        time_valid1;
  logic [23:0] time_low1;
  logic        time_carry1;
  logic [23:0] time_p_high1;
  logic [23:0] time_q_high1;
  register_t   time_dst1;
  logic [47:0] time_result;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      time_valid0 <= 1'b0;
      time_valid1 <= 1'b0;
    end else begin
      time_valid0 <= issue && uop.op == OP_TIME;
      time_valid1 <= time_valid0;
    end
  end

  always_ff @(posedge clk) begin
    time_p0                  <= time_p;
    time_q0                  <= uop.sub ? ~time_q : time_q;
    time_carry_in0           <= uop.sub;
    time_dst0                <= uop.dst;
    {time_carry1, time_low1} <= {1'b0, time_p0[23:0]} + {1'b0, time_q0[23:0]} + {24'd0, time_carry_in0};
    time_p_high1             <= time_p0[47:24];
    time_q_high1             <= time_q0[47:24];
    time_dst1                <= time_dst0;
  end

  assign time_result = {time_p_high1 + time_q_high1 + {23'd0, time_carry1}, time_low1};

  // ------------------------------------------------------------------
  // Macro reads
  // ------------------------------------------------------------------

  logic        front_state;
  logic        front_covariance;
  logic [1:0]  fetch_word;
  logic        fetch_covariance;
  logic        tracker_read;
  logic [5:0]  tracker_address;
  logic        state_rd_en;
  logic [5:0]  state_rd_addr;
  logic [63:0] state_rd_data;
  logic        cov_rd_en;
  logic [5:0]  cov_rd_addr;
  logic [63:0] cov_rd_data;

  // The front's read wins the port, and only the fetch counter waits on it,
  // so the front's request stays out of the issue decision.
  assign front_state      = sign_rd_en && !sign_rd_word[4];
  assign front_covariance = sign_rd_en && sign_rd_word[4];
  assign tracker_read     = fetch_active && !front_state && !(fetch_covariance && front_covariance);
  assign tracker_address  = base_address + {4'd0, fetch_word};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fetch_active <= 1'b0;
    end else if (issue && uop.op == OP_READ) begin
      fetch_active <= 1'b1;
    end else if (tracker_read && fetch_word == 2'd2) begin
      fetch_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && uop.op == OP_READ) begin
      fetch_word       <= 2'd0;
      fetch_covariance <= uop.covariance;
    end else if (tracker_read) begin
      fetch_word <= fetch_word + 2'd1;
    end
  end

  assign state_rd_en   = front_state || tracker_read;
  assign state_rd_addr = front_state ? {2'b11, sign_rd_word[3:0]} : tracker_address;
  assign cov_rd_en     = front_covariance || (tracker_read && fetch_covariance);
  assign cov_rd_addr   = front_covariance ? {2'b11, sign_rd_word[3:0]} : tracker_address;

  logic       fetch1_valid;
  logic [1:0] fetch1_word;
  logic       fetch1_covariance;
  logic       fetch2_valid;
  logic [1:0] fetch2_word;
  logic       fetch2_covariance;
  logic [1:0] sign_select;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fetch1_valid <= 1'b0;
      fetch2_valid <= 1'b0;
    end else begin
      fetch1_valid <= tracker_read;
      fetch2_valid <= fetch1_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch1_word       <= fetch_word;
    fetch1_covariance <= fetch_covariance;
    fetch2_word       <= fetch1_word;
    fetch2_covariance <= fetch1_covariance;
    sign_select       <= {sign_select[0], sign_rd_word[4]};
  end

  assign sign_rd_data = sign_select[1] ? cov_rd_data : state_rd_data;

  // ------------------------------------------------------------------
  // Register writes
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (fetch2_valid) begin
      case (fetch2_word)
        2'd0: begin
          phase <= state_rd_data[31:0];
          freq  <= state_rd_data[63:32];
        end
        2'd1: begin
          timing      <= state_rd_data[31:0];
          stamp[31:0] <= state_rd_data[63:32];
        end
        default: begin
          stamp[47:32] <= state_rd_data[15:0];
        end
      endcase
    end

    if (fetch2_valid && fetch2_covariance) begin
      case (fetch2_word)
        2'd0: begin
          ppp <= cov_rd_data[31:0];
          ppf <= cov_rd_data[63:32];
        end
        2'd1: begin
          pff <= cov_rd_data[31:0];
          ppt <= cov_rd_data[63:32];
        end
        default: begin
          ptt <= cov_rd_data[31:0];
          pft <= cov_rd_data[63:32];
        end
      endcase
    end

    if (issue && uop.op == OP_INITIALISE) begin
      phase  <= {meas_phase_q, 16'd0};
      freq   <= freq_meas;
      timing <= timing_meas;
      ppp    <= {1'b0, r_phase};
      ppf    <= '0;
      pff    <= {1'b0, r_freq};
      ptt    <= {1'b0, r_timing};
      ppt    <= '0;
      pft    <= '0;
    end

    if (issue && uop.op == OP_DECOUPLE) begin
      if (ppp_clamped || pff_clamped)
        ppf <= '0;
      if (ppp_clamped || ptt_clamped)
        ppt <= '0;
      if (pff_clamped || ptt_clamped)
        pft <= '0;
    end

    if (mac_valid) begin
      case (mac_tag)
        REG_PHASE:       phase       <= mac_result;
        REG_FREQ:        freq        <= mac_result;
        REG_TIMING:      timing      <= mac_result;
        REG_PPP:         ppp         <= mac_result;
        REG_PPF:         ppf         <= mac_result;
        REG_PFF:         pff         <= mac_result;
        REG_PTT:         ptt         <= mac_result;
        REG_PPT:         ppt         <= mac_result;
        REG_PFT:         pft         <= mac_result;
        REG_FREQ_MEAS:   freq_meas   <= mac_result;
        REG_TIMING_MEAS: timing_meas <= mac_result;
        REG_INNOVATION:  innovation  <= mac_result;
        REG_S:           s_value     <= mac_result;
        REG_KP:          kp          <= mac_result;
        REG_KF:          kf          <= mac_result;
        REG_KT:          kt          <= mac_result;
        REG_DXP:         dxp         <= mac_result;
        REG_DXF:         dxf         <= mac_result;
        REG_DXT:         dxt         <= mac_result;
        REG_STEP:        step        <= mac_result;
        REG_DELAY:       delay       <= mac_result[7:0];
        REG_START_PHASE: start_phase <= mac_result;
        default: begin
        end
      endcase
    end

    if (time_valid1) begin
      case (time_dst1)
        REG_ELAPSED: begin
          elapsed <= time_result[30:0];
          aged    <= |time_result[47:31];
        end
        REG_OFFSET:     offset          <= time_result[31:0];
        REG_FRAME_TIME: frame_time      <= time_result;
        REG_READ_TIME:  read_time       <= time_result;
        REG_LIMIT:      limit           <= time_result;
        default:        margin_negative <= time_result[47];
      endcase
    end
  end

  // The last write of each variance tells whether the prediction clamped it
  always_ff @(posedge clk) begin
    if (mac_valid && mac_tag == REG_PPP)
      ppp_clamped <= mac_clamped;
    if (mac_valid && mac_tag == REG_PFF)
      pff_clamped <= mac_clamped;
    if (mac_valid && mac_tag == REG_PTT)
      ptt_clamped <= mac_clamped;
  end

  // ------------------------------------------------------------------
  // Scoreboard
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pending <= '0;
    end else begin
      logic [REGISTERS-1:0] next_pending;
      next_pending = pending;

      if (mac_valid)
        next_pending = next_pending & ~flag(register_t'(mac_tag));
      if (time_valid1)
        next_pending = next_pending & ~flag(time_dst1);
      if (divider_done)
        next_pending = next_pending & ~flag(REG_RECIP);
      if (fetch2_valid) begin
        case (fetch2_word)
          2'd0: next_pending = next_pending & ~(flag(REG_PHASE) | flag(REG_FREQ) | flag(REG_PPP) | flag(REG_PPF));
          2'd1: next_pending = next_pending & ~(flag(REG_TIMING) | flag(REG_PFF) | flag(REG_PPT));
          default: next_pending = next_pending & ~(flag(REG_STAMP) | flag(REG_PTT) | flag(REG_PFT));
        endcase
      end

      if (issue)
        next_pending = next_pending | uop.sets;

      pending <= next_pending;
    end
  end

  // ------------------------------------------------------------------
  // Macro writes
  // ------------------------------------------------------------------

  logic        sign_pending;
  logic [5:0]  sign_index_q;
  logic [31:0] sign_data_q;
  logic        tracker_write;
  logic        state_wr_en;
  logic        cov_wr_en;
  logic [5:0]  write_address;
  logic [63:0] state_wr_data;
  logic [63:0] cov_wr_data;
  logic        write_upper;
  logic        write_lower;
  logic        sign_write;

  assign sign_wr_ready = core_rst_n && !sign_pending;
  assign tracker_write = issue && uop.op == OP_WRITE;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sign_pending <= 1'b0;
    end else if (sign_wr_req && sign_wr_ready) begin
      sign_pending <= 1'b1;
    end else if (!tracker_write) begin
      sign_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sign_wr_req && sign_wr_ready) begin
      sign_index_q <= sign_wr_index;
      sign_data_q  <= sign_wr_data;
    end
  end

  // The tracker's own write wins and a sign write waits a cycle
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state_wr_en <= 1'b0;
      cov_wr_en   <= 1'b0;
      sign_write  <= 1'b0;
    end else if (tracker_write) begin
      state_wr_en <= 1'b1;
      cov_wr_en   <= 1'b1;
      sign_write  <= 1'b0;
    end else if (sign_pending) begin
      state_wr_en <= !sign_index_q[5];
      cov_wr_en   <= sign_index_q[5];
      sign_write  <= 1'b1;
    end else begin
      state_wr_en <= 1'b0;
      cov_wr_en   <= 1'b0;
      sign_write  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tracker_write) begin
      write_address <= base_address + {4'd0, uop.word};
      write_upper   <= 1'b1;
      write_lower   <= 1'b1;
      case (uop.word)
        2'd0: begin
          state_wr_data <= {freq, phase};
          cov_wr_data   <= {ppf, ppp};
        end
        2'd1: begin
          state_wr_data <= {meas_time_q[31:0], timing};
          cov_wr_data   <= {ppt, pff};
        end
        default: begin
          state_wr_data <= {48'd0, meas_time_q[47:32]};
          cov_wr_data   <= {pft, ptt};
        end
      endcase
    end else begin
      write_address <= {2'b11, sign_index_q[4:1]};
      write_upper   <= sign_index_q[0];
      write_lower   <= !sign_index_q[0];
      state_wr_data <= {sign_data_q, sign_data_q};
      cov_wr_data   <= {sign_data_q, sign_data_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      sign_wr_done <= 1'b0;
    else
      sign_wr_done <= sign_write;
  end

  always_ff @(posedge clk) begin
    if (sign_write)
      sign_wr_word <= {cov_wr_en, write_address[3:0]};
  end

  // ------------------------------------------------------------------
  // Macros
  // ------------------------------------------------------------------

  sram_2p_64x64 u_state_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (state_rd_en),
    .rd_addr (state_rd_addr),
    .rd_data (state_rd_data),
    .wr_en   (state_wr_en),
    .wr_addr (write_address),
    .wr_data (state_wr_data),
    .wr_mask ({{32{write_upper}}, {32{write_lower}}})
  );

  sram_2p_64x64 u_cov_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (cov_rd_en),
    .rd_addr (cov_rd_addr),
    .rd_data (cov_rd_data),
    .wr_en   (cov_wr_en),
    .wr_addr (write_address),
    .wr_data (cov_wr_data),
    .wr_mask ({{32{write_upper}}, {32{write_lower}}})
  );

  // ------------------------------------------------------------------
  // Results
  // ------------------------------------------------------------------

  logic refuse;
  assign refuse = peer_is_new || margin_negative;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      peer_valid   <= '0;
      update_done  <= 1'b0;
      pred_done    <= 1'b0;
      refused      <= 1'b0;
      pred_refused <= 1'b0;
      last_latency <= '0;
    end else begin
      update_done <= 1'b0;
      pred_done   <= 1'b0;
      refused     <= 1'b0;
      if (issue && uop.op == OP_FINISH_UPDATE) begin
        peer_valid[active_peer] <= 1'b1;
        update_done             <= 1'b1;
        last_latency            <= time_base[15:0] - meas_last_q;
      end
      if (issue && uop.op == OP_FINISH_PREDICT) begin
        pred_done    <= 1'b1;
        pred_refused <= refuse;
        refused      <= refuse;
      end
    end
  end

  // A refused start reports zeros beside its read time
  assign pred_step      = pred_refused ? '0 : step;
  assign pred_phase     = pred_refused ? '0 : start_phase;
  assign pred_delay     = pred_refused ? '0 : delay;
  assign pred_read_time = read_time;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      snap_phase    <= '0;
      snap_freq     <= '0;
      snap_timing   <= '0;
      snap_stamp    <= '0;
      snap_valid    <= 1'b0;
      snap_peer_out <= '0;
      snap_ppp      <= '0;
      snap_ppf      <= '0;
      snap_pff      <= '0;
      snap_ptt      <= '0;
      snap_ppt      <= '0;
      snap_pft      <= '0;
    end else if (issue && uop.op == OP_FINISH_SNAPSHOT) begin
      snap_phase    <= phase;
      snap_freq     <= freq;
      snap_timing   <= timing;
      snap_stamp    <= stamp;
      snap_valid    <= peer_valid[active_peer];
      snap_peer_out <= active_peer;
      snap_ppp      <= ppp;
      snap_ppf      <= ppf;
      snap_pff      <= pff;
      snap_ptt      <= ptt;
      snap_ppt      <= ppt;
      snap_pft      <= pft;
    end
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------

  a_front_read_alone : assert property (@(posedge clk) disable iff (!core_rst_n)
    !(tracker_read && front_state) && !(tracker_read && fetch_covariance && front_covariance));

  a_one_operation : assert property (@(posedge clk) disable iff (!core_rst_n)
    !(update_active && predict_active) && !(update_active && snapshot_active)
    && !(predict_active && snapshot_active));

  a_done_apart : assert property (@(posedge clk) disable iff (!core_rst_n)
    !(pred_done && update_done));

  a_state_writes_below_sign : assert property (@(posedge clk) disable iff (!core_rst_n)
    !(state_wr_en || cov_wr_en) || sign_write || write_address < 6'd48);

  a_sign_writes_half : assert property (@(posedge clk) disable iff (!core_rst_n)
    !sign_write || (write_address >= 6'd48 && write_upper != write_lower));

  a_result_was_pending : assert property (@(posedge clk) disable iff (!core_rst_n)
    !mac_valid || mac_tag == REG_NONE || pending[mac_tag]);

  a_program_bounds : assert property (@(posedge clk) disable iff (!core_rst_n)
    pc <= PC_LAST);

endmodule
