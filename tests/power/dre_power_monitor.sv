//------------------------------------------------------------------------------
// dre_power_monitor.sv
// SRAM access and register activity counts of one partition
//------------------------------------------------------------------------------

// Bound into dre_stripe, so that the names below resolve from the
// partition's own scope. The ports carry what differs between releases: the
// clock of each register that a release may gate, and the data inputs of
// each group of 16 window entries.
module dre_power_monitor (
  input logic             clk,
  input logic             rst_n,
  input logic [3:0]       row_clock,
  input logic             bin_clock,
  input logic             pixel_clock,
  input logic             din_clock,
  input logic [3:0]       group_clock,
  input logic [3:0][31:0] group_data
);

  //----------------------------------------------------------------------------
  // Macro enables at each clock edge
  //----------------------------------------------------------------------------

  // Index: {bist, men, wen, ren}. Ports 0 to 3 are the row buffer's macros,
  // 4 and 5 the histogram's ports A and B.
  localparam int PORTS = 6;

  longint unsigned enables [PORTS][16];
  logic [3:0]      sample  [PORTS];

  always_comb begin
    sample[0] = u_rowbuf.u_bank0_even.u_macro.A_BIST_EN
              ? {1'b1, u_rowbuf.u_bank0_even.u_macro.A_BIST_MEN, u_rowbuf.u_bank0_even.u_macro.A_BIST_WEN, u_rowbuf.u_bank0_even.u_macro.A_BIST_REN}
              : {1'b0, u_rowbuf.u_bank0_even.u_macro.A_MEN, u_rowbuf.u_bank0_even.u_macro.A_WEN, u_rowbuf.u_bank0_even.u_macro.A_REN};
    sample[1] = u_rowbuf.u_bank0_odd.u_macro.A_BIST_EN
              ? {1'b1, u_rowbuf.u_bank0_odd.u_macro.A_BIST_MEN, u_rowbuf.u_bank0_odd.u_macro.A_BIST_WEN, u_rowbuf.u_bank0_odd.u_macro.A_BIST_REN}
              : {1'b0, u_rowbuf.u_bank0_odd.u_macro.A_MEN, u_rowbuf.u_bank0_odd.u_macro.A_WEN, u_rowbuf.u_bank0_odd.u_macro.A_REN};
    sample[2] = u_rowbuf.u_bank1_even.u_macro.A_BIST_EN
              ? {1'b1, u_rowbuf.u_bank1_even.u_macro.A_BIST_MEN, u_rowbuf.u_bank1_even.u_macro.A_BIST_WEN, u_rowbuf.u_bank1_even.u_macro.A_BIST_REN}
              : {1'b0, u_rowbuf.u_bank1_even.u_macro.A_MEN, u_rowbuf.u_bank1_even.u_macro.A_WEN, u_rowbuf.u_bank1_even.u_macro.A_REN};
    sample[3] = u_rowbuf.u_bank1_odd.u_macro.A_BIST_EN
              ? {1'b1, u_rowbuf.u_bank1_odd.u_macro.A_BIST_MEN, u_rowbuf.u_bank1_odd.u_macro.A_BIST_WEN, u_rowbuf.u_bank1_odd.u_macro.A_BIST_REN}
              : {1'b0, u_rowbuf.u_bank1_odd.u_macro.A_MEN, u_rowbuf.u_bank1_odd.u_macro.A_WEN, u_rowbuf.u_bank1_odd.u_macro.A_REN};
    sample[4] = u_hist.u_bins.u_macro.A_BIST_EN
              ? {1'b1, u_hist.u_bins.u_macro.A_BIST_MEN, u_hist.u_bins.u_macro.A_BIST_WEN, u_hist.u_bins.u_macro.A_BIST_REN}
              : {1'b0, u_hist.u_bins.u_macro.A_MEN, u_hist.u_bins.u_macro.A_WEN, u_hist.u_bins.u_macro.A_REN};
    sample[5] = u_hist.u_bins.u_macro.B_BIST_EN
              ? {1'b1, u_hist.u_bins.u_macro.B_BIST_MEN, u_hist.u_bins.u_macro.B_BIST_WEN, u_hist.u_bins.u_macro.B_BIST_REN}
              : {1'b0, u_hist.u_bins.u_macro.B_MEN, u_hist.u_bins.u_macro.B_WEN, u_hist.u_bins.u_macro.B_REN};
  end

  // An X on an enable is counted apart, since the macro model takes it as
  // neither access
  longint unsigned unknown [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic port_clock;

    if (p == 0)      assign port_clock = u_rowbuf.u_bank0_even.u_macro.A_CLK;
    else if (p == 1) assign port_clock = u_rowbuf.u_bank0_odd.u_macro.A_CLK;
    else if (p == 2) assign port_clock = u_rowbuf.u_bank1_even.u_macro.A_CLK;
    else if (p == 3) assign port_clock = u_rowbuf.u_bank1_odd.u_macro.A_CLK;
    else if (p == 4) assign port_clock = u_hist.u_bins.u_macro.A_CLK;
    else             assign port_clock = u_hist.u_bins.u_macro.B_CLK;

    always @(posedge port_clock) begin
      if ($isunknown(sample[p]))
        unknown[p]++;
      else
        enables[p][sample[p]]++;
    end
  end

  //----------------------------------------------------------------------------
  // Cycles, pixels and histogram updates
  //----------------------------------------------------------------------------

  longint unsigned cycles;
  longint unsigned reset_cycles;
  longint unsigned beats;
  longint unsigned steps;
  longint unsigned updates;
  longint unsigned skipped;
  longint unsigned repeat_next;
  longint unsigned repeat_second;
  longint unsigned entry_writes;

  always @(posedge clk) begin
    cycles++;
    if (!rst_n)
      reset_cycles++;
    if (u_rowbuf.write_take === 1'b1)
      beats++;
    if (u_rowbuf.step_valid === 1'b1 && u_rowbuf.step_pixel === 1'b1)
      steps++;
    if (u_hist.a_valid === 1'b1) begin
      updates++;
      if (u_hist.a_read !== 1'b1)
        skipped++;
    end
    if (u_hist.b_valid === 1'b1 && u_hist.b_match_a === 1'b1)
      repeat_next++;
    if (u_hist.b_valid === 1'b1 && u_hist.b_match_a !== 1'b1 && u_hist.b_match_b === 1'b1)
      repeat_second++;
    entry_writes += $countones(u_window.entry_write);
  end

  //----------------------------------------------------------------------------
  // Registers: clock edges against value changes
  //----------------------------------------------------------------------------

  // Index: 0 to 3 row_word of each macro, 4 bin_word, 5 in_data_q, 6
  // macro_din, 7 to 10 the data inputs of entry groups 0 to 3. Values are
  // sampled before each edge of clk, so a change is counted at the edge
  // after the one that made it.
  localparam int WORDS = 11;

  logic [63:0]     word          [WORDS];
  logic [63:0]     word_last     [WORDS];
  longint unsigned word_clocked  [WORDS];
  longint unsigned word_changed  [WORDS];
  longint unsigned word_toggles  [WORDS];
  longint unsigned source_changed [5];
  logic [63:0]     source        [5];
  logic [63:0]     source_last   [5];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      word[m]     = u_rowbuf.row_word[m];
      source[m]   = u_rowbuf.macro_dout[m];
      word[7 + m] = 64'(group_data[m]);
    end
    word[4]   = 64'(u_hist.bin_word);
    source[4] = 64'(u_hist.bin_read);
    word[5]   = u_rowbuf.in_data;
    word[6]   = u_rowbuf.macro_din;
  end

  function automatic int known_ones(input logic [63:0] value);
    int ones = 0;
    for (int i = 0; i < 64; i++)
      if (value[i] === 1'b1)
        ones++;
    return ones;
  endfunction

  always @(posedge clk) begin
    for (int w = 0; w < WORDS; w++) begin
      if (cycles > 1 && word[w] !== word_last[w]) begin
        word_changed[w]++;
        word_toggles[w] += known_ones(word[w] ^ word_last[w]);
      end
      word_last[w] <= word[w];
    end
    for (int s = 0; s < 5; s++) begin
      if (cycles > 1 && source[s] !== source_last[s])
        source_changed[s]++;
      source_last[s] <= source[s];
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_row
    always @(posedge row_clock[m]) word_clocked[m]++;
    always @(posedge group_clock[m]) word_clocked[7 + m]++;
  end

  always @(posedge bin_clock)   word_clocked[4]++;
  always @(posedge pixel_clock) word_clocked[5]++;
  always @(posedge din_clock)   word_clocked[6]++;

  //----------------------------------------------------------------------------
  // Report
  //----------------------------------------------------------------------------

  final begin
    $display("POWER cycles %0d", cycles);
    $display("POWER reset_cycles %0d", reset_cycles);
    $display("POWER beats %0d", beats);
    $display("POWER steps %0d", steps);
    $display("POWER updates %0d", updates);
    $display("POWER skipped %0d", skipped);
    $display("POWER repeat_next %0d", repeat_next);
    $display("POWER repeat_second %0d", repeat_second);
    $display("POWER entry_writes %0d", entry_writes);
    for (int p = 0; p < PORTS; p++) begin
      $display("POWER unknown %0d %0d", p, unknown[p]);
      for (int e = 0; e < 16; e++)
        $display("POWER enables %0d %0d %0d %0d %0d %0d", p, e[3], e[2], e[1], e[0], enables[p][e]);
    end
    for (int w = 0; w < WORDS; w++)
      $display("POWER word %0d %0d %0d %0d", w, word_clocked[w], word_changed[w], word_toggles[w]);
    for (int s = 0; s < 5; s++)
      $display("POWER source %0d %0d", s, source_changed[s]);
  end

endmodule
