// ----------------------------------------------------------------------
// mac32.sv
// Pipelined 32x32 multiply-accumulate with shift and saturation
// ----------------------------------------------------------------------

module mac32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_x,
  input  logic [1:0]  in_x_align,
  input  logic        in_sub,
  input  logic [5:0]  in_shift,
  input  logic [1:0]  in_sat,
  input  logic        in_acc_load,
  input  logic [4:0]  in_tag,
  output logic        acc_pending,
  output logic        out_valid,
  output logic [4:0]  out_tag,
  output logic [31:0] out_result,
  output logic        out_clamped
);

  // ------------------------------------------------------------------
  // Encodings
  // ------------------------------------------------------------------

  localparam logic [1:0] X_ALIGN0      = 2'd0;
  localparam logic [1:0] X_ALIGN11     = 2'd1;
  localparam logic [1:0] X_ALIGN24     = 2'd2;
  localparam logic [1:0] X_ACCUMULATOR = 2'd3;

  localparam logic [1:0] SAT_WRAP      = 2'd0;
  localparam logic [1:0] SAT_SIGNED    = 2'd1;
  localparam logic [1:0] SAT_POSITIVE  = 2'd2;
  localparam logic [1:0] SAT_BYTE      = 2'd3;

  // Each Booth row carries its sign as an inverted bit 34 and this constant
  // takes back the 2^34 that the inversion adds to every row.
  function automatic logic [63:0] sign_constant();
    logic [63:0] total;
    total = '0;
    for (int j = 0; j < 16; j++)
      total = total - (64'd1 << (34 + 2 * j));
    return total;
  endfunction

  localparam logic [63:0] SIGN_CONSTANT = sign_constant();

  function automatic logic [127:0] compress(input logic [63:0] first, input logic [63:0] second,
                                            input logic [63:0] third);
    logic [63:0] sum;
    logic [63:0] carry;
    sum   = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic [31:0] saturate(input logic [63:0] value, input logic [1:0] mode);
    logic [31:0] result;
    case (mode)
      SAT_SIGNED: begin
        if (&value[63:31] || ~|value[63:31])
          result = value[31:0];
        else if (value[63])
          result = 32'h8000_0000;
        else
          result = 32'h7FFF_FFFF;
      end
      SAT_POSITIVE: begin
        if (value[63])
          result = '0;
        else if (|value[62:31])
          result = 32'h7FFF_FFFF;
        else
          result = value[31:0];
      end
      SAT_BYTE: begin
        if (value[63])
          result = '0;
        else if (|value[62:8])
          result = 32'd255;
        else
          result = {24'd0, value[7:0]};
      end
      SAT_WRAP: begin
        result = value[31:0];
      end
    endcase
    return result;
  endfunction

  // ------------------------------------------------------------------
  // Operand registers
  // ------------------------------------------------------------------

  logic        valid0;
  logic [31:0] a0;
  logic [31:0] b0;
  logic [31:0] x0;
  logic [1:0]  align0;
  logic        sub0;
  logic [5:0]  shift0;
  logic [1:0]  sat0;
  logic        acc_load0;
  logic [4:0]  tag0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid0 <= 1'b0;
    else
      valid0 <= in_valid;
  end

  always_ff @(posedge clk) begin
    a0        <= in_a;
    b0        <= in_b;
    x0        <= in_x;
    align0    <= in_x_align;
    sub0      <= in_sub;
    shift0    <= in_shift;
    sat0      <= in_sat;
    acc_load0 <= in_acc_load;
    tag0      <= in_tag;
  end

  // ------------------------------------------------------------------
  // Pipeline clock
  // ------------------------------------------------------------------

  // Stages 1 to 6 and the accumulator clock only while an operation is
  // in them. The operand registers stay on the free clock, because the
  // issue decision is too deep a cone for a gate below a clock tap.
  logic valid1;
  logic valid2;
  logic valid3;
  logic valid4;
  logic pipe_enable;
  logic pipe_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pipe_enable <= 1'b0;
    else
      pipe_enable <= in_valid | valid0 | valid1 | valid2 | valid3 | valid4;
  end

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (pipe_enable),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  // ------------------------------------------------------------------
  // Stage 1: Booth rows and first three carry-save levels
  // ------------------------------------------------------------------

  logic [63:0] accumulator;
  logic [63:0] addend;
  logic [17:0][63:0] rows;
  logic [11:0][63:0] level1;
  logic [7:0][63:0]  level2;
  logic [5:0][63:0]  level3;

  always_comb begin
    case (align0)
      X_ALIGN11:     addend = {{21{x0[31]}}, x0, {11{sub0}}};
      X_ALIGN24:     addend = {{8{x0[31]}}, x0, {24{sub0}}};
      X_ACCUMULATOR: addend = accumulator;
      X_ALIGN0:      addend = {{32{x0[31]}}, x0};
    endcase
  end

  // Subtraction negates every Booth digit, so X - A*B needs no wider operand
  always_comb begin
    logic [32:0] multiplier;
    logic [2:0]  triple;
    logic        one;
    logic        two;
    logic        negative;
    logic [33:0] magnitude;
    logic [33:0] bits;
    logic [63:0] corrections;

    multiplier  = {b0, 1'b0};
    corrections = SIGN_CONSTANT;
    for (int j = 0; j < 16; j++) begin
      triple   = multiplier[2 * j +: 3];
      one      = triple[1] ^ triple[0];
      two      = (triple == 3'b011) || (triple == 3'b100);
      negative = triple[2] ^ sub0;
      if (one)
        magnitude = {{2{a0[31]}}, a0};
      else if (two)
        magnitude = {a0[31], a0, 1'b0};
      else
        magnitude = '0;
      bits               = magnitude ^ {34{negative}};
      rows[j]            = 64'({~bits[33], bits}) << (2 * j);
      corrections[2 * j] = negative;
    end
    rows[16] = corrections;
    rows[17] = addend;
  end

  always_comb begin
    for (int k = 0; k < 6; k++)
      {level1[2 * k + 1], level1[2 * k]} = compress(rows[3 * k], rows[3 * k + 1], rows[3 * k + 2]);

    for (int k = 0; k < 4; k++)
      {level2[2 * k + 1], level2[2 * k]} = compress(level1[3 * k], level1[3 * k + 1], level1[3 * k + 2]);

    for (int k = 0; k < 2; k++)
      {level3[2 * k + 1], level3[2 * k]} = compress(level2[3 * k], level2[3 * k + 1], level2[3 * k + 2]);
    level3[4] = level2[6];
    level3[5] = level2[7];
  end

  logic [5:0][63:0] rows1;
  logic [5:0]  shift1;
  logic [1:0]  sat1;
  logic        acc_load1;
  logic [4:0]  tag1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid1 <= 1'b0;
    else
      valid1 <= valid0;
  end

  always_ff @(posedge pipe_clk) begin
    rows1     <= level3;
    shift1    <= shift0;
    sat1      <= sat0;
    acc_load1 <= acc_load0;
    tag1      <= tag0;
  end

  // ------------------------------------------------------------------
  // Stage 2: carry-save levels down to two rows
  // ------------------------------------------------------------------

  logic [3:0][63:0] level4;
  logic [2:0][63:0] level5;
  logic [1:0][63:0] level6;

  always_comb begin
    {level4[1], level4[0]} = compress(rows1[0], rows1[1], rows1[2]);
    {level4[3], level4[2]} = compress(rows1[3], rows1[4], rows1[5]);
    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2]              = level4[3];
    {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);
  end

  logic [63:0] sum2;
  logic [63:0] carry2;
  logic [5:0]  shift2;
  logic [1:0]  sat2;
  logic        acc_load2;
  logic [4:0]  tag2;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid2 <= 1'b0;
    else
      valid2 <= valid1;
  end

  always_ff @(posedge pipe_clk) begin
    sum2      <= level6[0];
    carry2    <= level6[1];
    shift2    <= shift1;
    sat2      <= sat1;
    acc_load2 <= acc_load1;
    tag2      <= tag1;
  end

  // ------------------------------------------------------------------
  // Stages 3 and 4: final add, low half then high half
  // ------------------------------------------------------------------

  logic [31:0] low3;
  logic        low_carry3;
  logic [31:0] sum_high3;
  logic [31:0] carry_high3;
  logic [5:0]  shift3;
  logic [1:0]  sat3;
  logic        acc_load3;
  logic [4:0]  tag3;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid3 <= 1'b0;
    else
      valid3 <= valid2;
  end

  always_ff @(posedge pipe_clk) begin
    {low_carry3, low3} <= {1'b0, sum2[31:0]} + {1'b0, carry2[31:0]};
    sum_high3          <= sum2[63:32];
    carry_high3        <= carry2[63:32];
    shift3             <= shift2;
    sat3               <= sat2;
    acc_load3          <= acc_load2;
    tag3               <= tag2;
  end

  logic [63:0] total;
  logic [63:0] total4;
  logic [5:0]  shift4;
  logic [1:0]  sat4;
  logic [4:0]  tag4;

  assign total = {sum_high3 + carry_high3 + {31'd0, low_carry3}, low3};

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid4 <= 1'b0;
    else
      valid4 <= valid3;
  end

  always_ff @(posedge pipe_clk) begin
    total4 <= total;
    shift4 <= shift3;
    sat4   <= sat3;
    tag4   <= tag3;
  end

  always_ff @(posedge pipe_clk) begin
    if (valid3 && acc_load3)
      accumulator <= total;
  end

  // An accumulating operation may issue once every earlier load has
  // reached stage 3, because stage 4 writes the accumulator.
  assign acc_pending = (valid0 && acc_load0) || (valid1 && acc_load1) || (valid2 && acc_load2);

  // ------------------------------------------------------------------
  // Stages 5 and 6: shift, then saturate
  // ------------------------------------------------------------------

  logic        valid5;
  logic [63:0] shifted5;
  logic [1:0]  sat5;
  logic [4:0]  tag5;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid5 <= 1'b0;
    else
      valid5 <= valid4;
  end

  always_ff @(posedge pipe_clk) begin
    shifted5 <= $signed(total4) >>> shift4;
    sat5     <= sat4;
    tag5     <= tag4;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= valid5;
  end

  function automatic logic clamps(input logic [63:8] value, input logic [1:0] mode);
    case (mode)
      SAT_SIGNED:   return !(&value[63:31] || ~|value[63:31]);
      SAT_POSITIVE: return value[63] || |value[62:31];
      SAT_BYTE:     return value[63] || |value[62:8];
      SAT_WRAP:     return 1'b0;
    endcase
  endfunction

  always_ff @(posedge pipe_clk) begin
    out_result  <= saturate(shifted5, sat5);
    out_clamped <= clamps(shifted5[63:8], sat5);
    out_tag     <= tag5;
  end

endmodule
