// ----------------------------------------------------------------------
// apb_regs.sv
// APB register file and handshake into the core
// ----------------------------------------------------------------------

module apb_regs (
  // APB side
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        core_rst_in_apb_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Core side
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        apb_rst_in_core_n,

  // Configuration
  output logic [3:0]  leader,
  output logic [15:0] rx_latency,
  output logic [15:0] tx_latency,
  output logic [19:0] freq_scale,
  output logic [30:0] r_phase,
  output logic [30:0] r_freq,
  output logic [30:0] r_timing,
  output logic [30:0] q_phase,
  output logic [30:0] q_freq,
  output logic [30:0] q_timing,

  // Snapshot
  output logic        snap_req,
  output logic [3:0]  snap_peer,
  input  logic [31:0] snap_phase,
  input  logic [31:0] snap_freq,
  input  logic [31:0] snap_timing,
  input  logic [47:0] snap_stamp,
  input  logic        snap_valid,
  input  logic [3:0]  snap_peer_out,
  input  logic [31:0] snap_ppp,
  input  logic [31:0] snap_ppf,
  input  logic [31:0] snap_pff,
  input  logic [31:0] snap_ptt,
  input  logic [31:0] snap_ppt,
  input  logic [31:0] snap_pft,

  // Sign table write
  output logic        sign_wr_req,
  input  logic        sign_wr_ready,
  output logic [5:0]  sign_wr_index,
  output logic [31:0] sign_wr_data,

  // Status and events
  input  logic        update_done,
  input  logic        busy,
  input  logic [15:0] last_latency,
  input  logic        refused,
  input  logic        seq_error,
  input  logic        pred_done,
  input  logic        pred_refused,
  input  logic [31:0] pred_step,
  input  logic [31:0] pred_phase,
  input  logic [7:0]  pred_delay,
  input  logic [31:0] pred_read_time,
  input  logic        late_frame,
  input  logic        underrun_frame
);

  localparam logic [31:0] BLOCK_ID = 32'h4A54_4131;

  // Word offsets
  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_STATUS        = 10'h001;
  localparam logic [9:0] ADDR_ERRORS        = 10'h002;
  localparam logic [9:0] ADDR_LEADER        = 10'h003;
  localparam logic [9:0] ADDR_PEER_SEL      = 10'h004;
  localparam logic [9:0] ADDR_RX_LATENCY    = 10'h005;
  localparam logic [9:0] ADDR_TX_LATENCY    = 10'h006;
  localparam logic [9:0] ADDR_FREQ_SCALE    = 10'h007;
  localparam logic [9:0] ADDR_R_PHASE       = 10'h008;
  localparam logic [9:0] ADDR_R_FREQ        = 10'h009;
  localparam logic [9:0] ADDR_R_TIMING      = 10'h00A;
  localparam logic [9:0] ADDR_Q_PHASE       = 10'h00B;
  localparam logic [9:0] ADDR_Q_FREQ        = 10'h00C;
  localparam logic [9:0] ADDR_Q_TIMING      = 10'h00D;
  localparam logic [9:0] ADDR_LAST_LATENCY  = 10'h00E;
  localparam logic [9:0] ADDR_TX_ERRORS     = 10'h00F;
  localparam logic [9:0] ADDR_SNAP_PHASE    = 10'h010;
  localparam logic [9:0] ADDR_SNAP_FREQ     = 10'h011;
  localparam logic [9:0] ADDR_SNAP_TIMING   = 10'h012;
  localparam logic [9:0] ADDR_SNAP_STAMP_LO = 10'h013;
  localparam logic [9:0] ADDR_SNAP_STAMP_HI = 10'h014;
  localparam logic [9:0] ADDR_SNAP_PPP      = 10'h015;
  localparam logic [9:0] ADDR_SNAP_PPF      = 10'h016;
  localparam logic [9:0] ADDR_SNAP_PFF      = 10'h017;
  localparam logic [9:0] ADDR_SNAP_PTT      = 10'h018;
  localparam logic [9:0] ADDR_SNAP_PPT      = 10'h019;
  localparam logic [9:0] ADDR_SNAP_PFT      = 10'h01A;
  localparam logic [9:0] ADDR_PRED_STEP     = 10'h01C;
  localparam logic [9:0] ADDR_PRED_PHASE    = 10'h01D;
  localparam logic [9:0] ADDR_PRED_DELAY    = 10'h01E;
  localparam logic [9:0] ADDR_PRED_TIME     = 10'h01F;

  // ----------------------------------------------------------------------
  // APB side
  // ----------------------------------------------------------------------

  // The byte offset bits are ignored, accesses are taken as word aligned
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] byte_addr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  word_addr;
  logic        addr_is_id;
  logic        addr_listed;

  assign byte_addr  = paddr;
  assign word_addr  = byte_addr[11:2];
  assign addr_is_id = (word_addr == ADDR_ID);

  always_comb begin
    addr_listed = 1'b0;
    if (word_addr <= ADDR_TX_ERRORS)
      addr_listed = 1'b1;
    if (word_addr >= ADDR_SNAP_PHASE && word_addr <= ADDR_SNAP_PFT)
      addr_listed = 1'b1;
    if (word_addr >= ADDR_PRED_STEP && word_addr <= ADDR_PRED_TIME)
      addr_listed = 1'b1;
    if (word_addr[9:6] == 4'b0100)
      addr_listed = 1'b1;
  end

  // Core reset as seen through its synchronizer, asserted asynchronously
  logic core_in_reset;

  assign core_in_reset = ~core_rst_in_apb_n;

  // Transfer start
  logic out_of_reset;
  logic waiting;
  logic access_refused;
  logic new_transfer;
  logic launch;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n)
      out_of_reset <= 1'b0;
    else
      out_of_reset <= 1'b1;
  end

  // A transfer whose setup phase fell inside the reset release is taken
  // in its access phase
  assign new_transfer = psel && (!penable || !out_of_reset) && !waiting && !pready;

  assign launch = new_transfer && addr_listed && !addr_is_id;

  // Handshake, cleared by either reset
  logic        handshake_apb_rst_n;
  logic        request_toggle;
  logic [9:0]  request_addr;
  logic        request_write;
  logic [31:0] request_data;
  logic        ack_toggle;
  logic        ack_apb;
  logic [31:0] read_data_core;

  assign handshake_apb_rst_n = apb_rst_n & core_rst_in_apb_n;

  sync_2ff u_sync_ack (
    .clk (pclk),
    .d   (ack_toggle),
    .q   (ack_apb)
  );

  always_ff @(posedge pclk) begin
    if (!handshake_apb_rst_n)
      request_toggle <= 1'b0;
    else if (launch)
      request_toggle <= ~request_toggle;
  end

  always_ff @(posedge pclk) begin
    if (new_transfer) begin
      request_addr  <= word_addr;
      request_write <= pwrite;
      request_data  <= pwdata;
    end
  end

  // Responses
  //
  // The core reset can fall at any moment, so a core access that meets it
  // is marked in a sticky flop and answered from that flop a cycle later. A done response is given only while the reset is not asserted,
  // so pready never rises with pslverr low for an access the reset has hit.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      waiting        <= 1'b0;
      access_refused <= 1'b0;
      pready         <= 1'b0;
      pslverr        <= 1'b0;
      prdata         <= '0;
    end else if (pready) begin
      access_refused <= 1'b0;
      pready         <= 1'b0;
      pslverr        <= 1'b0;
      prdata         <= '0;
    end else if (waiting) begin
      access_refused <= access_refused | core_in_reset;
      if (access_refused) begin
        waiting <= 1'b0;
        pready  <= 1'b1;
        pslverr <= 1'b1;
      end else if (ack_apb == request_toggle && !core_in_reset) begin
        waiting <= 1'b0;
        pready  <= 1'b1;
        prdata  <= request_write ? 32'd0 : read_data_core;
      end
    end else if (new_transfer) begin
      if (addr_is_id) begin
        pready <= 1'b1;
        prdata <= pwrite ? 32'd0 : BLOCK_ID;
      end else if (!addr_listed) begin
        pready  <= 1'b1;
        pslverr <= 1'b1;
      end else begin
        waiting        <= 1'b1;
        access_refused <= core_in_reset;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Core side handshake
  // ----------------------------------------------------------------------

  logic        handshake_core_rst_n;
  logic        request_core;
  logic        capture;
  logic        execute;
  logic [9:0]  access_addr;
  logic        access_write;
  logic [31:0] access_data;
  logic        access_sign;
  logic        access_done;

  assign handshake_core_rst_n = core_rst_n & apb_rst_in_core_n;

  sync_2ff u_sync_request (
    .clk   (clk),
    .d     (request_toggle),
    .q     (request_core)
  );

  assign capture = (request_core != ack_toggle) && !execute;
  assign access_sign = (access_addr[9:6] == 4'b0100);
  assign access_done = execute && !(access_write && access_sign && !sign_wr_ready);

  always_ff @(posedge clk) begin
    if (!handshake_core_rst_n) begin
      execute    <= 1'b0;
      ack_toggle <= 1'b0;
    end else if (capture) begin
      execute <= 1'b1;
    end else if (access_done) begin
      execute    <= 1'b0;
      ack_toggle <= request_core;
    end
  end

  // Request fields have been stable since the toggle was launched
  always_ff @(posedge clk) begin
    if (capture) begin
      access_addr  <= request_addr;
      access_write <= request_write;
      access_data  <= request_data;
    end
  end

  logic register_write;

  assign register_write = execute && access_write;

  // ----------------------------------------------------------------------
  // Configuration registers
  // ----------------------------------------------------------------------

  logic [3:0] peer_sel;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      leader     <= '0;
      peer_sel   <= '0;
      rx_latency <= '0;
      tx_latency <= '0;
      freq_scale <= 20'h41893;
      r_phase    <= 31'h0000_8000;
      r_freq     <= 31'h0000_0080;
      r_timing   <= 31'h0000_0004;
      q_phase    <= 31'h0000_0010;
      q_freq     <= 31'h0000_0001;
      q_timing   <= 31'h0000_0001;
    end else if (register_write) begin
      case (access_addr)
        ADDR_LEADER:     leader     <= access_data[3:0];
        ADDR_PEER_SEL:   peer_sel   <= access_data[3:0];
        ADDR_RX_LATENCY: rx_latency <= access_data[15:0];
        ADDR_TX_LATENCY: tx_latency <= access_data[15:0];
        ADDR_FREQ_SCALE: freq_scale <= access_data[19:0];
        ADDR_R_PHASE:    r_phase    <= access_data[30:0];
        ADDR_R_FREQ:     r_freq     <= access_data[30:0];
        ADDR_R_TIMING:   r_timing   <= access_data[30:0];
        ADDR_Q_PHASE:    q_phase    <= access_data[30:0];
        ADDR_Q_FREQ:     q_freq     <= access_data[30:0];
        ADDR_Q_TIMING:   q_timing   <= access_data[30:0];
        default: ;
      endcase
    end
  end

  // Snapshot request
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      snap_req <= 1'b0;
    else
      snap_req <= register_write && (access_addr == ADDR_PEER_SEL);
  end

  assign snap_peer = peer_sel;

  // Sign table write, held until the tracker takes it
  assign sign_wr_req   = register_write && access_sign;
  assign sign_wr_index = access_addr[5:0];
  assign sign_wr_data  = access_data;

  // ----------------------------------------------------------------------
  // Counters and prediction results
  // ----------------------------------------------------------------------

  logic [15:0] update_count;
  logic [15:0] sequence_count;
  logic [15:0] refused_count;
  logic [15:0] late_count;
  logic [15:0] underrun_count;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      update_count   <= '0;
      sequence_count <= '0;
      refused_count  <= '0;
      late_count     <= '0;
      underrun_count <= '0;
    end else begin
      if (update_done)
        update_count <= update_count + 16'd1;
      if (seq_error && sequence_count != 16'hFFFF)
        sequence_count <= sequence_count + 16'd1;
      if (refused && refused_count != 16'hFFFF)
        refused_count <= refused_count + 16'd1;
      if (late_frame && late_count != 16'hFFFF)
        late_count <= late_count + 16'd1;
      if (underrun_frame && underrun_count != 16'hFFFF)
        underrun_count <= underrun_count + 16'd1;
    end
  end

  logic [31:0] last_step;
  logic [31:0] last_phase;
  logic [7:0]  last_delay;
  logic        last_refused;
  logic [31:0] last_read_time;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      last_step      <= '0;
      last_phase     <= '0;
      last_delay     <= '0;
      last_refused   <= 1'b0;
      last_read_time <= '0;
    end else if (pred_done) begin
      last_step      <= pred_step;
      last_phase     <= pred_phase;
      last_delay     <= pred_delay;
      last_refused   <= pred_refused;
      last_read_time <= pred_read_time;
    end
  end

  // ----------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    case (access_addr)
      ADDR_STATUS:        read_value = {15'd0, busy, update_count};
      ADDR_ERRORS:        read_value = {refused_count, sequence_count};
      ADDR_LEADER:        read_value = {28'd0, leader};
      ADDR_PEER_SEL:      read_value = {28'd0, peer_sel};
      ADDR_RX_LATENCY:    read_value = {16'd0, rx_latency};
      ADDR_TX_LATENCY:    read_value = {16'd0, tx_latency};
      ADDR_FREQ_SCALE:    read_value = {12'd0, freq_scale};
      ADDR_R_PHASE:       read_value = {1'b0, r_phase};
      ADDR_R_FREQ:        read_value = {1'b0, r_freq};
      ADDR_R_TIMING:      read_value = {1'b0, r_timing};
      ADDR_Q_PHASE:       read_value = {1'b0, q_phase};
      ADDR_Q_FREQ:        read_value = {1'b0, q_freq};
      ADDR_Q_TIMING:      read_value = {1'b0, q_timing};
      ADDR_LAST_LATENCY:  read_value = {16'd0, last_latency};
      ADDR_TX_ERRORS:     read_value = {underrun_count, late_count};
      ADDR_SNAP_PHASE:    read_value = snap_phase;
      ADDR_SNAP_FREQ:     read_value = snap_freq;
      ADDR_SNAP_TIMING:   read_value = snap_timing;
      ADDR_SNAP_STAMP_LO: read_value = snap_stamp[31:0];
      ADDR_SNAP_STAMP_HI: read_value = {8'd0, snap_peer_out, 3'd0, snap_valid, snap_stamp[47:32]};
      ADDR_SNAP_PPP:      read_value = snap_ppp;
      ADDR_SNAP_PPF:      read_value = snap_ppf;
      ADDR_SNAP_PFF:      read_value = snap_pff;
      ADDR_SNAP_PTT:      read_value = snap_ptt;
      ADDR_SNAP_PPT:      read_value = snap_ppt;
      ADDR_SNAP_PFT:      read_value = snap_pft;
      ADDR_PRED_STEP:     read_value = last_step;
      ADDR_PRED_PHASE:    read_value = last_phase;
      ADDR_PRED_DELAY:    read_value = {23'd0, last_refused, last_delay};
      ADDR_PRED_TIME:     read_value = last_read_time;
      default:            read_value = '0;
    endcase
  end

  // Held from the acknowledge until the next request
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      read_data_core <= '0;
    else if (access_done && !access_write)
      read_data_core <= read_value;
  end

endmodule
