//------------------------------------------------------------------------------
// dre_stripe_tb.sv
// Smoke test of one partition with the identity curve
//------------------------------------------------------------------------------

`timescale 1ns/1ps

module dre_stripe_tb;

  localparam int WORDS    = 496;
  localparam int PIXELS   = 992;
  localparam int OWN      = 960;
  localparam int LINE     = 1040;
  localparam int ROWS     = 3;
  localparam int BINS     = 256;
  localparam int READ_LAT = 4;
  localparam int CMP_LAT  = 4;

  //----------------------------------------------------------------------------
  // Device under test
  //----------------------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic [63:0] in_data;
  logic        in_valid;
  logic        in_sof;
  logic        in_sol;
  logic        in_eol;
  logic        in_eof;
  logic [23:0] out_data;
  logic        out_valid;
  logic        out_sof;
  logic        out_eol;
  logic        hist_done;
  logic        hist_rd;
  logic        hist_clr;
  logic [7:0]  hist_addr;
  logic [31:0] hist_data;
  logic        hist_valid;
  logic        bist_sel;
  logic        bist_we;
  logic        bist_re;
  logic [7:0]  bist_addr;
  logic        bist_bg;
  logic        bist_inv;
  logic        bist_cmp;
  logic        bist_clear;
  logic [4:0]  bist_fail;
  logic [3:0]  scan_out;

  dre_stripe u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_eye    (1'b0),
    .cfg_stripe (1'b0),
    .in_data    (in_data),
    .in_valid   (in_valid),
    .in_sof     (in_sof),
    .in_sol     (in_sol),
    .in_eol     (in_eol),
    .in_eof     (in_eof),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_sof    (out_sof),
    .out_eol    (out_eol),
    .hist_done  (hist_done),
    .hist_rd    (hist_rd),
    .hist_clr   (hist_clr),
    .hist_addr  (hist_addr),
    .hist_data  (hist_data),
    .hist_valid (hist_valid),
    .knot_we    (1'b0),
    .knot_addr  (5'd0),
    .knot_data  (10'd0),
    .bist_sel   (bist_sel),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_inv   (bist_inv),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'b0000),
    .scan_out   (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  //----------------------------------------------------------------------------
  // Models
  //----------------------------------------------------------------------------

  int              errors;
  int              checks;
  int              cycle;
  int              first_out_cycle;
  int              sol_cycle;
  logic [23:0]     expect_rgb [$];
  bit              expect_sof [$];
  longint unsigned bin_model [BINS];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic int luma(input logic [31:0] pixel);
    return (77 * int'(pixel[23:16]) + 150 * int'(pixel[15:8]) + 29 * int'(pixel[7:0])) / 256;
  endfunction

  // Identity curve: every pixel lands on its own position, stripe 0 keeps 0 to 959
  task automatic model_row(input logic [31:0] row [PIXELS], input bit sof);
    int left;
    int weight;
    for (int x = 0; x < OWN; x++) begin
      expect_rgb.push_back(row[x][23:0]);
      expect_sof.push_back(sof && (x == 0));
      left   = (x == 0) ? luma(row[0]) : luma(row[x - 1]);
      weight = 1 + ((luma(row[x]) > left) ? luma(row[x]) - left : left - luma(row[x]));
      bin_model[row[x][31:24] ^ 8'h80] += longint'(weight);
    end
  endtask

  //----------------------------------------------------------------------------
  // Monitors
  //----------------------------------------------------------------------------

  int  row_count;
  int  row_pixels;
  int  read_due [$];
  logic [31:0] read_value [$];
  bit  functional_held;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (functional_held) begin
      if (u_dut.u_rowbuf.macro_enable != 4'b0000)
        fail("row buffer enabled during the BIST select");
      if (u_dut.u_hist.port_a_enable || u_dut.u_hist.port_b_enable)
        fail("histogram enabled during the BIST select");
    end
  end

  always @(negedge clk) begin
    if (out_valid) begin
      checks++;
      if (first_out_cycle < 0)
        first_out_cycle = cycle;
      if (expect_rgb.size() == 0) begin
        fail("output pixel without a model pixel");
      end else begin
        if (out_data !== expect_rgb[0])
          fail($sformatf("row %0d pixel %0d is %06h, model %06h", row_count, row_pixels, out_data, expect_rgb[0]));
        if (out_sof !== expect_sof[0])
          fail($sformatf("row %0d pixel %0d out_sof %0b", row_count, row_pixels, out_sof));
        if (out_eol !== (row_pixels == OWN - 1))
          fail($sformatf("row %0d pixel %0d out_eol %0b", row_count, row_pixels, out_eol));
        void'(expect_rgb.pop_front());
        void'(expect_sof.pop_front());
      end
      row_pixels++;
      if (out_eol) begin
        row_count++;
        row_pixels = 0;
      end
    end
    if (hist_valid) begin
      checks++;
      if (read_due.size() == 0) begin
        fail("hist_valid without a read");
      end else begin
        if (read_due[0] != cycle)
          fail($sformatf("bin read returned at cycle %0d, due %0d", cycle, read_due[0]));
        if (hist_data !== read_value[0])
          fail($sformatf("bin read %08h, model %08h", hist_data, read_value[0]));
        void'(read_due.pop_front());
        void'(read_value.pop_front());
      end
    end
  end

  //----------------------------------------------------------------------------
  // Stimulus
  //----------------------------------------------------------------------------

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid   = 1'b0;
      in_sof     = 1'b0;
      in_sol     = 1'b0;
      in_eol     = 1'b0;
      in_eof     = 1'b0;
      hist_rd    = 1'b0;
      hist_clr   = 1'b0;
      bist_we    = 1'b0;
      bist_re    = 1'b0;
      bist_cmp   = 1'b0;
      bist_clear = 1'b0;
    end
  endtask

  task automatic send_frame(input int rows);
    logic [31:0] row [PIXELS];
    for (int r = 0; r < rows; r++) begin
      for (int x = 0; x < PIXELS; x++)
        row[x] = $urandom;
      model_row(row, r == 0);
      for (int b = 0; b < WORDS; b++) begin
        @(negedge clk);
        if (b == 0 && r == 0)
          sol_cycle = cycle;
        in_valid = 1'b1;
        in_sol   = (b == 0);
        in_sof   = (b == 0) && (r == 0);
        in_eol   = (b == WORDS - 1);
        in_eof   = (b == WORDS - 1) && (r == rows - 1);
        in_data  = {row[2 * b + 1], row[2 * b]};
      end
      idle(LINE - WORDS);
    end
  endtask

  task automatic read_bins(input bit clear);
    for (int b = 0; b < BINS; b++) begin
      @(negedge clk);
      hist_rd   = 1'b1;
      hist_clr  = clear;
      hist_addr = 8'(b);
      read_due.push_back(cycle + READ_LAT);
      read_value.push_back(32'(bin_model[b]));
      if (clear)
        bin_model[b] = 0;
    end
    idle(READ_LAT + 2);
  endtask

  task automatic check_rows(input int rows, input string label);
    checks++;
    if (row_count != rows || expect_rgb.size() != 0)
      fail($sformatf("%s: %0d rows out, %0d pixels left", label, row_count, expect_rgb.size()));
    row_count = 0;
  endtask

  // One march operation per cycle
  task automatic march(input bit write, input int address, input bit board, input bit inverse, input bit compare);
    @(negedge clk);
    bist_we   = write;
    bist_re   = !write;
    bist_cmp  = compare;
    bist_addr = 8'(address);
    bist_bg   = board;
    bist_inv  = inverse;
  endtask

  task automatic expect_fail(input logic [4:0] flags, input string label);
    checks++;
    if (bist_fail !== flags)
      fail($sformatf("%s: bist_fail %05b, expected %05b", label, bist_fail, flags));
  endtask

  //----------------------------------------------------------------------------
  // Sequence
  //----------------------------------------------------------------------------

  initial begin
    errors          = 0;
    checks          = 0;
    cycle           = 0;
    first_out_cycle = -1;
    row_count       = 0;
    row_pixels      = 0;
    functional_held = 1'b0;
    rst_n           = 1'b1;
    #1;
    rst_n           = 1'b0;
    bist_sel        = 1'b0;
    bist_addr       = 8'h00;
    bist_bg         = 1'b0;
    bist_inv        = 1'b0;
    hist_addr       = 8'h00;
    in_data         = 64'h0;
    for (int b = 0; b < BINS; b++)
      bin_model[b] = 0;
    idle(4);
    rst_n = 1'b1;
    idle(300);

    // Video and histogram
    send_frame(ROWS);
    idle(200);
    check_rows(ROWS, "first frame");
    $display("stripe: first output pixel %0d cycles after the first beat", first_out_cycle - sol_cycle);
    checks++;
    if (hist_done !== 1'b1)
      fail("hist_done not set after the frame");
    read_bins(1'b0);
    read_bins(1'b1);
    checks++;
    if (hist_done !== 1'b0)
      fail("hist_done still set after the clearing pass");

    // BIST select with idle cycles on each side
    @(negedge clk);
    bist_sel = 1'b1;
    idle(1);
    functional_held = 1'b1;
    for (int pass = 0; pass < 2; pass++) begin
      for (int a = 0; a < BINS; a++)
        march(1'b1, a, pass == 1, pass == 0, 1'b0);
      for (int a = 0; a < BINS; a++)
        march(1'b0, a, pass == 1, pass == 0, 1'b1);
      idle(CMP_LAT + 1);
      expect_fail(5'b00000, $sformatf("clean pass %0d", pass));
    end

    // Fault in row buffer SRAM 2 and in the histogram SRAM
    u_dut.u_rowbuf.u_bank1_even.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[17] = 64'h0000_0000_0010_0000;
    u_dut.u_hist.u_bins.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[200] = 32'h8000_0000;
    march(1'b0, 16, 1'b1, 1'b0, 1'b1);
    march(1'b0, 17, 1'b1, 1'b0, 1'b1);
    idle(CMP_LAT - 1);
    expect_fail(5'b00000, "one cycle before the flag");
    idle(1);
    expect_fail(5'b00100, "row buffer fault");
    march(1'b0, 200, 1'b1, 1'b0, 1'b1);
    idle(CMP_LAT);
    expect_fail(5'b10100, "histogram fault");
    @(negedge clk);
    bist_clear = 1'b1;
    idle(3);
    expect_fail(5'b00000, "after clear");
    idle(1);
    @(negedge clk);
    bist_sel = 1'b0;
    idle(3);
    functional_held = 1'b0;

    // Video after BIST, histogram cleared again
    idle(300);
    checks++;
    if (hist_done !== 1'b0)
      fail("hist_done set after BIST");
    for (int b = 0; b < BINS; b++)
      bin_model[b] = 0;
    send_frame(2);
    idle(200);
    check_rows(2, "frame after BIST");
    read_bins(1'b1);

    idle(20);
    $display("stripe: %0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
