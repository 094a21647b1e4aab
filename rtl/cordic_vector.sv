// ----------------------------------------------------------------------
// cordic_vector.sv
// Pipelined vectoring CORDIC, 36-bit input to 16-bit angle
// ----------------------------------------------------------------------

module cordic_vector #(
  parameter int TAG_WIDTH = 2
) (
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic signed [35:0]   in_x,
  input  logic signed [35:0]   in_y,

  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [15:0]          out_angle
);

  localparam int ITERATIONS = 16;
  localparam int LATENCY    = 3 + ITERATIONS;

  // round(2^16 atan(2^-i) / (2 pi))
  function automatic logic [15:0] atan_step(input int i);
    case (i)
      0:       return 16'd8192;
      1:       return 16'd4836;
      2:       return 16'd2555;
      3:       return 16'd1297;
      4:       return 16'd651;
      5:       return 16'd326;
      6:       return 16'd163;
      7:       return 16'd81;
      8:       return 16'd41;
      9:       return 16'd20;
      10:      return 16'd10;
      11:      return 16'd5;
      12:      return 16'd3;
      13:      return 16'd1;
      14:      return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // Valid and tag pipeline
  // ----------------------------------------------------------------------

  logic [LATENCY-1:0]   valid_pipe;
  logic [TAG_WIDTH-1:0] tag_pipe [LATENCY];

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
  end

  // ----------------------------------------------------------------------
  // Pipeline clock
  // ----------------------------------------------------------------------

  // The data and tag stages clock only from a request until it leaves.
  // The registered term covers every stage after the first.
  logic pipe_busy;
  logic pipe_clk;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      pipe_busy <= 1'b0;
    else
      pipe_busy <= in_valid | (|valid_pipe[LATENCY-3:0]);
  end

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (in_valid | pipe_busy),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    tag_pipe[0] <= in_tag;
    for (int s = 1; s < LATENCY; s++)
      tag_pipe[s] <= tag_pipe[s-1];
  end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_tag   = tag_pipe[LATENCY-1];

  // ----------------------------------------------------------------------
  // Stage 1: magnitude
  // ----------------------------------------------------------------------

  // Only bits 35:22 of |X| | |Y| decide the shift, since the bit length
  // of the larger magnitude equals that of the OR of both
  logic [35:0] magnitude_x;
  logic [35:0] magnitude_y;

  assign magnitude_x = in_x[35] ? 36'(-in_x) : 36'(in_x);
  assign magnitude_y = in_y[35] ? 36'(-in_y) : 36'(in_y);

  logic signed [35:0] held_x;
  logic signed [35:0] held_y;
  logic        [13:0] magnitude_high;

  always_ff @(posedge pipe_clk) begin
    held_x    <= in_x;
    held_y    <= in_y;
    magnitude_high <= 14'((magnitude_x | magnitude_y) >> 22);
  end

  // ----------------------------------------------------------------------
  // Stage 2: coarse shift
  // ----------------------------------------------------------------------

  // The shift is split at bit 2 so that its wide fan-out and the priority
  // encoder do not share a stage with the full shifter
  logic [3:0] shift;

  always_comb begin
    shift = 4'd0;
    for (int b = 0; b < 14; b++)
      if (magnitude_high[b])
        shift = 4'(b + 1);
  end

  logic signed [25:0] coarse_x;
  logic signed [25:0] coarse_y;
  logic        [1:0]  fine_shift;

  always_ff @(posedge pipe_clk) begin
    coarse_x   <= 26'(held_x >>> {shift[3:2], 2'b00});
    coarse_y   <= 26'(held_y >>> {shift[3:2], 2'b00});
    fine_shift <= shift[1:0];
  end

  // ----------------------------------------------------------------------
  // Stage 3: fine shift and pre-rotation into the right half plane
  // ----------------------------------------------------------------------

  logic signed [22:0] scaled_x;
  logic signed [22:0] scaled_y;

  assign scaled_x = 23'(coarse_x >>> fine_shift);
  assign scaled_y = 23'(coarse_y >>> fine_shift);

  logic signed [25:0] iter_x [ITERATIONS-1];
  logic signed [25:0] iter_y [ITERATIONS];
  logic        [15:0] iter_z [ITERATIONS+1];

  always_ff @(posedge pipe_clk) begin
    if (scaled_x < 0) begin
      iter_x[0] <= -26'(scaled_x);
      iter_y[0] <= -26'(scaled_y);
    end else begin
      iter_x[0] <= 26'(scaled_x);
      iter_y[0] <= 26'(scaled_y);
    end
  end

  // The angle stages stay on the free clock. Several of their bits hold
  // one value from the first clock on, and synthesis ties them off, which
  // matches the RTL only once the stage has been clocked.
  always_ff @(posedge clk) begin
    iter_z[0] <= (scaled_x < 0) ? 16'd32768 : 16'd0;
  end

  // ----------------------------------------------------------------------
  // Stages 4 to 19: one iteration each
  // ----------------------------------------------------------------------

  // The last two iterations need only the sign of Y, so X stops at 14 and
  // Y at 15
  for (genvar i = 0; i < ITERATIONS; i++) begin : g_iteration
    logic up;

    assign up = !iter_y[i][25];

    always_ff @(posedge clk) begin
      iter_z[i+1] <= up ? iter_z[i] + atan_step(i) : iter_z[i] - atan_step(i);
    end

    if (i < ITERATIONS - 1) begin : g_y
      logic signed [25:0] step_x;

      assign step_x = iter_x[i] >>> i;

      always_ff @(posedge pipe_clk) begin
        iter_y[i+1] <= up ? iter_y[i] - step_x : iter_y[i] + step_x;
      end
    end

    if (i < ITERATIONS - 2) begin : g_x
      logic signed [25:0] step_y;

      assign step_y = iter_y[i] >>> i;

      always_ff @(posedge pipe_clk) begin
        iter_x[i+1] <= up ? iter_x[i] + step_y : iter_x[i] - step_y;
      end
    end
  end

  assign out_angle = iter_z[ITERATIONS];

endmodule
