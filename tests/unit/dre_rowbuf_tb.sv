//------------------------------------------------------------------------------
// dre_rowbuf_tb.sv
// Unit test of the row buffer against a row model
//------------------------------------------------------------------------------

`timescale 1ns/1ps

module dre_rowbuf_tb;

  import dre_pkg::WINDOW_DEPTH;

  localparam int WORDS      = 496;
  localparam int PIXELS     = 992;
  localparam int LAST_STEP  = PIXELS + WINDOW_DEPTH / 2 - 1;
  localparam int LINE       = 1040;
  localparam int FIRST_STEP = 5;

  //----------------------------------------------------------------------------
  // Device under test
  //----------------------------------------------------------------------------

  logic             clk;
  logic             rst_n;
  logic             scan_hold;
  logic             bist_guard;
  logic [63:0]      in_data;
  logic             in_valid;
  logic             in_sof;
  logic             in_sol;
  logic             in_eol;
  logic             in_eof;
  logic             step_valid;
  logic             step_pixel;
  logic             step_first;
  logic             step_last;
  logic             step_sof;
  logic             step_eof;
  logic [9:0]       step_x;
  logic [31:0]      step_data;
  logic [3:0][63:0] row_word;

  dre_rowbuf u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_hold        (scan_hold),
    .bist_guard       (bist_guard),
    .in_data          (in_data),
    .in_valid         (in_valid),
    .in_sof           (in_sof),
    .in_sol           (in_sol),
    .in_eol           (in_eol),
    .in_eof           (in_eof),
    .step_valid       (step_valid),
    .step_pixel       (step_pixel),
    .step_first       (step_first),
    .step_last        (step_last),
    .step_sof         (step_sof),
    .step_eof         (step_eof),
    .step_x           (step_x),
    .step_data        (step_data),
    .sram_bist_en     (1'b0),
    .sram_bist_access (1'b0),
    .sram_bist_write  (1'b0),
    .sram_bist_read   (1'b0),
    .sram_bist_addr   (8'h00),
    .sram_bist_din    (64'h0),
    .row_word         (row_word)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  //----------------------------------------------------------------------------
  // Row model
  //----------------------------------------------------------------------------

  int          errors;
  int          checks;
  int          cycle;
  int          rows_complete;
  int          latency;

  logic [31:0] row_pixel [PIXELS];
  int          row_beats;
  bit          row_open;
  bit          row_sof;
  bit          row_eof;
  bit          row_gap_free;
  bit          row_checked;
  bit          row_live;
  bit          row_stepping;
  bit          row_finished;
  int          row_start_cycle;
  int          next_x;

  // Set by the sequence before each row
  bit          plan_gap_free;
  bit          plan_checked;

  // Words written into each bank since its row began
  bit          written [2][WORDS];
  int          bank;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  //----------------------------------------------------------------------------
  // Monitors
  //----------------------------------------------------------------------------

  logic [3:0]      pin_men;
  logic [3:0]      pin_wen;
  logic [3:0]      pin_ren;
  logic [3:0][7:0] pin_addr;

  assign pin_men[0]  = u_dut.u_bank0_even.men;
  assign pin_wen[0]  = u_dut.u_bank0_even.wen;
  assign pin_ren[0]  = u_dut.u_bank0_even.ren;
  assign pin_addr[0] = u_dut.u_bank0_even.addr;
  assign pin_men[1]  = u_dut.u_bank0_odd.men;
  assign pin_wen[1]  = u_dut.u_bank0_odd.wen;
  assign pin_ren[1]  = u_dut.u_bank0_odd.ren;
  assign pin_addr[1] = u_dut.u_bank0_odd.addr;
  assign pin_men[2]  = u_dut.u_bank1_even.men;
  assign pin_wen[2]  = u_dut.u_bank1_even.wen;
  assign pin_ren[2]  = u_dut.u_bank1_even.ren;
  assign pin_addr[2] = u_dut.u_bank1_even.addr;
  assign pin_men[3]  = u_dut.u_bank1_odd.men;
  assign pin_wen[3]  = u_dut.u_bank1_odd.wen;
  assign pin_ren[3]  = u_dut.u_bank1_odd.ren;
  assign pin_addr[3] = u_dut.u_bank1_odd.addr;

  // Everything is sampled before the edge updates it
  always @(posedge clk) begin
    cycle <= cycle + 1;

    // Macro accesses
    for (int m = 0; m < 4; m++) begin
      int word;
      word = 2 * int'(pin_addr[m]) + (m % 2);
      if ((scan_hold || bist_guard) && pin_men[m])
        fail($sformatf("macro %0d enabled while held", m));
      if (pin_men[m] && pin_wen[m] && pin_ren[m])
        fail($sformatf("macro %0d read and written in one cycle", m));
      if (pin_men[m] && pin_wen[m] && (word < WORDS))
        written[m / 2][word] = 1'b1;
      if (pin_men[m] && pin_ren[m] && !pin_wen[m]) begin
        checks++;
        if ((m / 2) != bank)
          fail($sformatf("read of macro %0d outside the reader's bank %0d", m, bank));
        else if (row_checked && ((word >= WORDS) || !written[m / 2][word]))
          fail($sformatf("read of word %0d before its write", word));
      end
    end

    // Step stream
    if (step_valid) begin
      checks++;
      if (!row_live || row_finished) begin
        fail("step outside a row");
      end else begin
        if (next_x == 0 && step_first)
          latency = cycle - row_start_cycle;
        if (int'(step_x) != next_x)
          fail($sformatf("step x %0d, expected %0d", step_x, next_x));
        if (step_first != (next_x == 0))
          fail("step_first wrong");
        if (step_last != (next_x == LAST_STEP))
          fail("step_last wrong");
        if (step_pixel != (next_x < PIXELS))
          fail("step_pixel wrong");
        if (step_sof != row_sof)
          fail("step_sof wrong");
        if (step_eof && !row_eof)
          fail("step_eof on a row without end of frame");
        if ((next_x >= PIXELS - 2) && row_eof && !step_eof)
          fail("step_eof missing at the row end");
        if (next_x < PIXELS) begin
          if (next_x / 2 >= row_beats)
            fail($sformatf("pixel %0d stepped before its beat", next_x));
          else if (row_checked && (step_data !== row_pixel[next_x]))
            fail($sformatf("pixel %0d is %08h, model %08h", next_x, step_data, row_pixel[next_x]));
        end else if (step_data !== 32'h0) begin
          fail("flush step carries data");
        end
        next_x++;
        row_stepping = 1'b1;
        if (step_last) begin
          row_finished = 1'b1;
          rows_complete++;
        end
      end
    end else if (row_live && row_stepping && !row_finished && row_gap_free) begin
      fail($sformatf("step stream paused at x %0d on a gap-free row", next_x));
    end

    // Input beats
    if (bist_guard) begin
      row_open = 1'b0;
      row_live = 1'b0;
    end else if (in_valid && in_sol) begin
      bank            = 1 - bank;
      row_pixel[0]    = in_data[31:0];
      row_pixel[1]    = in_data[63:32];
      row_beats       = 1;
      row_open        = !in_eol;
      row_sof         = in_sof;
      row_eof         = in_eol && in_eof;
      row_gap_free    = plan_gap_free;
      row_checked     = plan_checked;
      row_live        = 1'b1;
      row_stepping    = 1'b0;
      row_finished    = 1'b0;
      row_start_cycle = cycle;
      next_x          = 0;
      for (int w = 0; w < WORDS; w++)
        written[bank][w] = 1'b0;
    end else if (in_valid && row_open && (row_beats < WORDS)) begin
      row_pixel[2 * row_beats]     = in_data[31:0];
      row_pixel[2 * row_beats + 1] = in_data[63:32];
      row_beats++;
      if (in_eol) begin
        row_open = 1'b0;
        row_eof  = in_eof;
      end
    end
  end

  //----------------------------------------------------------------------------
  // Stimulus
  //----------------------------------------------------------------------------

  task automatic drive_idle();
    @(negedge clk);
    in_valid = 1'b0;
    in_sof   = 1'b0;
    in_sol   = 1'b0;
    in_eol   = 1'b0;
    in_eof   = 1'b0;
    in_data  = {$urandom, $urandom};
  endtask

  task automatic idle(input int cycles);
    repeat (cycles)
      drive_idle();
  endtask

  // A row of beats, padded with idle cycles to its line period
  task automatic send_row(input int beats, input int gap_percent, input bit sof, input bit eof, input bit eol,
                          input int period, input bit checked);
    int spent;
    spent         = 0;
    plan_gap_free = (gap_percent == 0) && (beats == WORDS);
    plan_checked  = checked;
    for (int b = 0; b < beats; b++) begin
      if (b != 0) begin
        while ($urandom_range(99) < gap_percent) begin
          drive_idle();
          spent++;
        end
      end
      @(negedge clk);
      in_valid = 1'b1;
      in_sol   = (b == 0);
      in_sof   = (b == 0) && sof;
      in_eol   = eol && (b == beats - 1);
      in_eof   = eol && eof && (b == beats - 1);
      in_data  = {$urandom, $urandom};
      spent++;
    end
    if (period > spent)
      idle(period - spent);
    else
      idle(1);
  endtask

  task automatic expect_complete(input int count, input string label);
    checks++;
    if (rows_complete != count)
      fail($sformatf("%s: %0d rows complete, expected %0d", label, rows_complete, count));
  endtask

  //----------------------------------------------------------------------------
  // Sequence
  //----------------------------------------------------------------------------

  initial begin
    errors        = 0;
    checks        = 0;
    cycle         = 0;
    rows_complete = 0;
    latency       = 0;
    bank          = 0;
    row_live      = 1'b0;
    row_open      = 1'b0;
    rst_n         = 1'b1;
    #1;
    rst_n         = 1'b0;
    scan_hold     = 1'b0;
    bist_guard    = 1'b0;
    idle(4);
    rst_n = 1'b1;
    idle(4);

    // Beats before the first start of line are ignored
    send_row(20, 0, 1'b0, 1'b0, 1'b0, 40, 1'b1);
    for (int b = 0; b < 20; b++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_data  = {$urandom, $urandom};
    end
    idle(10);

    // Gap-free frame at the minimum line period
    rows_complete = 0;
    for (int r = 0; r < 5; r++)
      send_row(WORDS, 0, r == 0, r == 4, 1'b1, LINE, 1'b1);
    idle(100);
    expect_complete(5, "gap-free rows");
    $display("rowbuf: first step %0d cycles after the start of line", latency);
    if (latency != FIRST_STEP)
      fail($sformatf("first step latency %0d, expected %0d", latency, FIRST_STEP));

    // Beats with random gaps
    rows_complete = 0;
    for (int r = 0; r < 4; r++)
      send_row(WORDS, 10 + 15 * r, r == 0, r == 3, 1'b1, 2 * LINE, 1'b1);
    idle(100);
    expect_complete(4, "rows with gaps");

    // Short rows, then a start of line that cuts the reader off mid-row
    rows_complete = 0;
    send_row(300, 0, 1'b1, 1'b0, 1'b0, LINE, 1'b1);
    send_row(WORDS, 0, 1'b0, 1'b0, 1'b1, 700, 1'b1);
    send_row(WORDS, 0, 1'b0, 1'b0, 1'b1, 520, 1'b1);
    send_row(2, 0, 1'b0, 1'b0, 1'b0, 2, 1'b1);
    send_row(1, 0, 1'b0, 1'b0, 1'b0, 1, 1'b1);
    send_row(3, 0, 1'b0, 1'b0, 1'b0, 5, 1'b1);
    send_row(WORDS, 0, 1'b0, 1'b1, 1'b1, LINE, 1'b1);
    idle(100);
    expect_complete(1, "short rows");

    // Beats after the end of line are dropped until the next start of line
    rows_complete = 0;
    send_row(WORDS, 0, 1'b1, 1'b0, 1'b1, WORDS, 1'b1);
    for (int b = 0; b < 6; b++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_data  = {$urandom, $urandom};
    end
    idle(LINE);
    send_row(WORDS, 5, 1'b0, 1'b1, 1'b1, LINE, 1'b1);
    idle(100);
    expect_complete(2, "beats after the end of line");

    // Scan enable mid-row holds every macro off
    rows_complete = 0;
    fork
      send_row(WORDS, 0, 1'b1, 1'b0, 1'b1, LINE, 1'b0);
      begin
        repeat (200) @(negedge clk);
        scan_hold = 1'b1;
        repeat (30) @(negedge clk);
        scan_hold = 1'b0;
      end
    join
    send_row(WORDS, 0, 1'b0, 1'b1, 1'b1, LINE, 1'b1);
    idle(100);
    expect_complete(2, "scan hold");

    // BIST select mid-row abandons the row
    rows_complete = 0;
    fork
      send_row(WORDS, 0, 1'b1, 1'b0, 1'b1, LINE, 1'b0);
      begin
        repeat (600) @(negedge clk);
        bist_guard = 1'b1;
        repeat (20) @(negedge clk);
        bist_guard = 1'b0;
      end
    join
    for (int r = 0; r < 3; r++)
      send_row(WORDS, 0, r == 0, r == 2, 1'b1, LINE, 1'b1);
    idle(100);
    expect_complete(3, "after BIST select");

    $display("rowbuf: %0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
