// ----------------------------------------------------------------------
// sync_3ff.sv
// Three-flop synchronizer for a fast-toggling bit
// ----------------------------------------------------------------------

module sync_3ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;
  logic stage3;

  // No reset, as in sync_2ff. The source is held at 0 through either reset
  // and the stages flush inside its minimum length.
  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign q = stage3;

endmodule
