// ----------------------------------------------------------------------
// ltf_buffer.sv
// First-symbol store, sixteen 256x64 macros
// ----------------------------------------------------------------------

module ltf_buffer (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         write_request,
  input  logic [9:0]   write_pair,
  input  logic [255:0] write_data,

  input  logic         main_request,
  input  logic [10:0]  main_tone,
  input  logic         lag_request,
  input  logic [10:0]  lag_tone,

  output logic         main_valid,
  output logic [79:0]  main_data,
  output logic         lag_valid,
  output logic [10:0]  lag_index,
  output logic [79:0]  lag_data
);

  // ----------------------------------------------------------------------
  // Bank decode
  // ----------------------------------------------------------------------

  logic [1:0] write_bank;
  logic [1:0] main_bank;
  logic [1:0] lag_bank;

  assign write_bank = write_pair[9:8];
  assign main_bank  = main_tone[10:9];
  assign lag_bank   = lag_tone[10:9];

  logic [3:0] bank_write;
  logic [3:0] bank_main;
  logic [3:0] bank_lag;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b] = write_request && (write_bank == 2'(b));
      bank_main[b]  = main_request && (main_bank == 2'(b));
      bank_lag[b]   = lag_request && (lag_bank == 2'(b));
    end
  end

  // ----------------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_word [4][4];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar c = 0; c < 4; c++) begin : g_chain
    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic       enable;
      logic       write;
      logic [7:0] address;

      always_ff @(posedge clk) begin
        if (!core_rst_n) begin
          enable <= 1'b0;
          write  <= 1'b0;
        end else begin
          enable <= bank_write[b] | bank_main[b] | bank_lag[b];
          write  <= bank_write[b];
        end
      end

      always_ff @(posedge clk) begin
        if (bank_write[b])
          address <= write_pair[7:0];
        else if (bank_main[b])
          address <= main_tone[8:1];
        else if (bank_lag[b])
          address <= lag_tone[8:1];
      end

      // Write data arrives one cycle after its request, in step with the
      // registered controls
      sram_sp_256x64 u_sram (
        .clk     (clk),
        .scan_en (scan_en),
        .en      (enable),
        .we      (write),
        .addr    (address),
        .wdata   (write_data[64*c +: 64]),
        .rdata   (read_word[c][b])
      );
    end
  end

  // ----------------------------------------------------------------------
  // Read tags
  // ----------------------------------------------------------------------

  // Stage 0 is the macro access, stage 2 sees the wrapper's read register.
  // Stage 2 holds the bank choice one-hot and once for each chain, so the
  // read muxes of a chain group have their own select flops.
  logic        main_tag_valid [3];
  logic [1:0]  main_tag_bank  [2];
  logic        main_tag_odd   [2];
  logic        lag_tag_valid  [3];
  logic [1:0]  lag_tag_bank   [2];
  logic [10:0] lag_tag_tone   [3];
  logic [3:0]  main_pick      [4];
  logic        main_odd       [4];
  logic [3:0]  lag_pick       [4];
  logic        lag_odd        [4];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int s = 0; s < 3; s++) begin
        main_tag_valid[s] <= 1'b0;
        lag_tag_valid[s]  <= 1'b0;
      end
    end else begin
      main_tag_valid[0] <= main_request;
      lag_tag_valid[0]  <= lag_request;
      for (int s = 1; s < 3; s++) begin
        main_tag_valid[s] <= main_tag_valid[s-1];
        lag_tag_valid[s]  <= lag_tag_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    main_tag_bank[0] <= main_bank;
    main_tag_odd[0]  <= main_tone[0];
    lag_tag_bank[0]  <= lag_bank;
    lag_tag_tone[0]  <= lag_tone;
    main_tag_bank[1] <= main_tag_bank[0];
    main_tag_odd[1]  <= main_tag_odd[0];
    lag_tag_bank[1]  <= lag_tag_bank[0];
    lag_tag_tone[1]  <= lag_tag_tone[0];
    lag_tag_tone[2]  <= lag_tag_tone[1];
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 4; b++) begin
        main_pick[c][b] <= (main_tag_bank[1] == 2'(b));
        lag_pick[c][b]  <= (lag_tag_bank[1] == 2'(b));
      end
      main_odd[c] <= main_tag_odd[1];
      lag_odd[c]  <= lag_tag_tone[1][0];
    end
  end

  // ----------------------------------------------------------------------
  // Read select
  // ----------------------------------------------------------------------

  // The estimator takes each component rounded to ten bits,
  // min(511, (x + 32) >>> 6)
  function automatic logic [9:0] round_top(input logic [15:5] value);
    if (value[15:6] == 10'h1FF)
      return 10'h1FF;
    else
      return value[15:6] + 10'(value[5]);
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [19:0] rounded_tone(input logic [63:0] word, input logic odd);
    if (odd)
      return {round_top(word[63:53]), round_top(word[47:37])};
    else
      return {round_top(word[31:21]), round_top(word[15:5])};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic [63:0] main_word [4];
  logic [63:0] lag_word  [4];
  logic [79:0] main_select;
  logic [79:0] lag_select;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      main_word[c] = '0;
      lag_word[c]  = '0;
      for (int b = 0; b < 4; b++) begin
        main_word[c] = main_word[c] | (read_word[c][b] & {64{main_pick[c][b]}});
        lag_word[c]  = lag_word[c] | (read_word[c][b] & {64{lag_pick[c][b]}});
      end
      main_select[20*c +: 20] = rounded_tone(main_word[c], main_odd[c]);
      lag_select[20*c +: 20]  = rounded_tone(lag_word[c], lag_odd[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      main_valid <= 1'b0;
      lag_valid  <= 1'b0;
    end else begin
      main_valid <= main_tag_valid[2];
      lag_valid  <= lag_tag_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    if (main_tag_valid[2])
      main_data <= main_select;
    if (lag_tag_valid[2]) begin
      lag_data  <= lag_select;
      lag_index <= lag_tag_tone[2];
    end
  end

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  // Each macro takes one access a cycle
  for (genvar b = 0; b < 4; b++) begin : g_check
    assert property (@(posedge clk) disable iff (!core_rst_n)
      !(bank_write[b] && bank_main[b]) && !(bank_write[b] && bank_lag[b]) && !(bank_main[b] && bank_lag[b]));
  end

endmodule
