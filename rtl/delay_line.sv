// ----------------------------------------------------------------------
// delay_line.sv
// One chain of transmit sample storage and DAC register
// ----------------------------------------------------------------------

module delay_line (
  input  logic        scan_en,

  // Write side on the core clock
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic [23:0] sample,
  input  logic        hold_sample,
  input  logic        write_en,
  input  logic        write_zero,
  input  logic        write_pair,
  input  logic        write_last,
  input  logic [6:0]  write_addr,

  // Read side on the converter clock
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  input  logic        word_valid,
  input  logic        shift,
  input  logic        flush,
  output logic        word_last,
  output logic [47:0] dac_data
);

  // ----------------------------------------------------------------------
  // Word packing
  // ----------------------------------------------------------------------

  logic [23:0] held_sample;
  logic [23:0] word_low;
  logic [23:0] word_high;

  always_ff @(posedge wr_clk) begin
    if (hold_sample)
      held_sample <= sample;
  end

  always_comb begin
    if (write_zero) begin
      word_low  = '0;
      word_high = '0;
    end else if (write_pair) begin
      word_low  = held_sample;
      word_high = sample;
    end else begin
      word_low  = sample;
      word_high = '0;
    end
  end

  // Write port registers
  logic        sram_wr_en;
  logic [6:0]  sram_wr_addr;
  logic [48:0] sram_wr_word;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n)
      sram_wr_en <= 1'b0;
    else
      sram_wr_en <= write_en;
  end

  always_ff @(posedge wr_clk) begin
    if (write_en) begin
      sram_wr_addr <= write_addr;
      sram_wr_word <= {write_last, word_high, word_low};
    end
  end

  // ----------------------------------------------------------------------
  // Storage
  // ----------------------------------------------------------------------

  // Bits 63:49 are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] sram_rd_data;
  /* verilator lint_on UNUSEDSIGNAL */

  sram_dp_128x64 u_sram (
    .scan_en (scan_en),
    .wr_clk  (wr_clk),
    .wr_en   (sram_wr_en),
    .wr_addr (sram_wr_addr),
    .wr_data ({15'd0, sram_wr_word}),
    .rd_clk  (rd_clk),
    .rd_en   (read_en),
    .rd_addr (read_addr),
    .rd_data (sram_rd_data)
  );

  assign word_last = sram_rd_data[48];

  // ----------------------------------------------------------------------
  // Sample shift and DAC register
  // ----------------------------------------------------------------------

  logic [23:0] previous_high;
  logic [47:0] dac_next;

  always_comb begin
    if (word_valid && shift)
      dac_next = {sram_rd_data[23:0], previous_high};
    else if (word_valid)
      dac_next = sram_rd_data[47:0];
    else if (flush)
      dac_next = {24'd0, previous_high};
    else
      dac_next = '0;
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      previous_high <= '0;
      dac_data      <= '0;
    end else begin
      dac_data <= dac_next;
      if (word_valid && shift)
        previous_high <= sram_rd_data[47:24];
      else if (word_valid || flush)
        previous_high <= '0;
    end
  end

endmodule
