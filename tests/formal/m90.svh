// ----------------------------------------------------------------------
// m90.svh
// Reset of pred_valid removed
// ----------------------------------------------------------------------

// Core reset as sampled by the last two clk edges, none before the first
logic reset_last_edge   = 1'b0;
logic reset_edge_before = 1'b0;

always_ff @(posedge clk) begin
  reset_last_edge   <= !core_rst_n;
  reset_edge_before <= reset_last_edge;
end

// pred_valid may differ only in the cycle after the first clk edge of a
// core reset. Every other output is equal in every step.
always_comb begin
  o_pred_valid: assert (gold.pred_valid == mutant.pred_valid || (reset_last_edge && !reset_edge_before));
end

// A clk edge in reset leaves the frame control idle. The solver may hold
// the clock still for the whole induction window, so this is stated here
// instead of being left to the depth.
always_comb begin
  l_reset_idle: assert (!reset_last_edge || (gold.state == 3'd0 && !gold.start_taken));
end
