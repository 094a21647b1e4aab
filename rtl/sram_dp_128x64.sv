// ----------------------------------------------------------------------
// sram_dp_128x64.sv
// Two-clock 128x64 macro with registered read data
// ----------------------------------------------------------------------

module sram_dp_128x64 (
  input  logic        scan_en,
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  // One gate in each clock domain
  logic macro_wr_clk;
  logic macro_rd_clk;

  clock_gate u_write_clock_gate (
    .clk       (wr_clk),
    .enable    (wr_en),
    .scan_en   (scan_en),
    .gated_clk (macro_wr_clk)
  );

  clock_gate u_read_clock_gate (
    .clk       (rd_clk),
    .enable    (rd_en),
    .scan_en   (scan_en),
    .gated_clk (macro_rd_clk)
  );

  logic [63:0] macro_rdata;

  fakeregfile_128x64 u_macro (
    .wclk      (macro_wr_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (macro_rd_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (macro_rdata)
  );

  // Captured every cycle with nothing ahead of the flop
  always_ff @(posedge rd_clk) begin
    rd_data <= macro_rdata;
  end

endmodule
