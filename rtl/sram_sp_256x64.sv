// ----------------------------------------------------------------------
// sram_sp_256x64.sv
// Single-port 256x64 macro with registered read data
// ----------------------------------------------------------------------

module sram_sp_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Macro clock only in an access cycle
  logic macro_clk;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (en),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  logic [63:0] macro_rdata;

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // The macro output is captured every cycle with nothing ahead of the
  // flop, because the derated clock-to-output leaves no room for a mux.
  // An idle macro gets no clock edge and holds its last read.
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
