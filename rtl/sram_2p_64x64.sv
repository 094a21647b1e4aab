// ----------------------------------------------------------------------
// sram_2p_64x64.sv
// One-clock 64x64 1R1W macro with registered read data
// ----------------------------------------------------------------------

module sram_2p_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  // Both ports share one gate, open in a read or a write cycle
  logic macro_clk;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (rd_en | wr_en),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  logic [63:0] macro_rdata;

  fakeregfile_64x64 u_macro (
    .rclk      (macro_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (macro_rdata),
    .wclk      (macro_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask)
  );

  // Captured every cycle with nothing ahead of the flop
  always_ff @(posedge clk) begin
    rd_data <= macro_rdata;
  end

endmodule
