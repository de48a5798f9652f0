//------------------------------------------------------------------------------
// dre_hist_tb.sv
// Unit test of the disparity histogram against a bin model
//------------------------------------------------------------------------------

`timescale 1ns/1ps

module dre_hist_tb;

  localparam int PIXELS = 992;
  localparam int STEPS  = 1024;
  localparam int BINS   = 256;
  localparam longint unsigned BIN_MAX = 64'hFFFF_FFFF;

  //----------------------------------------------------------------------------
  // Devices under test, one per stripe
  //----------------------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic        bist_guard;
  logic        step_valid;
  logic        step_pixel;
  logic        step_eof;
  logic [9:0]  step_x;
  logic [31:0] step_data;
  logic        frame_start;

  logic        hist_rd    [2];
  logic        hist_clr   [2];
  logic [7:0]  hist_addr  [2];
  logic        hist_done  [2];
  logic [31:0] hist_data  [2];
  logic        hist_valid [2];
  logic [31:0] bin_word   [2];

  dre_hist u_left (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_hold       (1'b0),
    .bist_guard      (bist_guard),
    .cfg_stripe      (1'b0),
    .step_valid      (step_valid),
    .step_pixel      (step_pixel),
    .step_eof        (step_eof),
    .step_x          (step_x),
    .step_data       (step_data),
    .frame_start     (frame_start),
    .hist_rd         (hist_rd[0]),
    .hist_clr        (hist_clr[0]),
    .hist_addr       (hist_addr[0]),
    .hist_done       (hist_done[0]),
    .hist_data       (hist_data[0]),
    .hist_valid      (hist_valid[0]),
    .sram_bist_en    (1'b0),
    .sram_bist_read  (1'b0),
    .sram_bist_write (1'b0),
    .sram_bist_addr  (8'h00),
    .sram_bist_din   (32'h0),
    .bin_word        (bin_word[0])
  );

  dre_hist u_right (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_hold       (1'b0),
    .bist_guard      (bist_guard),
    .cfg_stripe      (1'b1),
    .step_valid      (step_valid),
    .step_pixel      (step_pixel),
    .step_eof        (step_eof),
    .step_x          (step_x),
    .step_data       (step_data),
    .frame_start     (frame_start),
    .hist_rd         (hist_rd[1]),
    .hist_clr        (hist_clr[1]),
    .hist_addr       (hist_addr[1]),
    .hist_done       (hist_done[1]),
    .hist_data       (hist_data[1]),
    .hist_valid      (hist_valid[1]),
    .sram_bist_en    (1'b0),
    .sram_bist_read  (1'b0),
    .sram_bist_write (1'b0),
    .sram_bist_addr  (8'h00),
    .sram_bist_din   (32'h0),
    .bin_word        (bin_word[1])
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  //----------------------------------------------------------------------------
  // Bin model
  //----------------------------------------------------------------------------

  longint unsigned model [2][BINS];
  int              errors;
  int              checks;
  int              cycle;

  function automatic int luma(input logic [31:0] pixel);
    return (77 * int'(pixel[23:16]) + 150 * int'(pixel[15:8]) + 29 * int'(pixel[7:0])) / 256;
  endfunction

  function automatic bit own(input int stripe, input int x);
    if (stripe == 0)
      return x <= 959;
    else
      return x >= 32;
  endfunction

  task automatic model_row(input logic [31:0] row [PIXELS]);
    int         left;
    int         weight;
    int         bin;
    logic [7:0] code;
    for (int x = 0; x < PIXELS; x++) begin
      left   = (x == 0) ? luma(row[0]) : luma(row[x - 1]);
      weight = 1 + ((luma(row[x]) > left) ? luma(row[x]) - left : left - luma(row[x]));
      code   = row[x][31:24] ^ 8'h80;
      bin    = int'(code);
      for (int s = 0; s < 2; s++) begin
        if (own(s, x)) begin
          model[s][bin] = model[s][bin] + longint'(weight);
          if (model[s][bin] > BIN_MAX)
            model[s][bin] = BIN_MAX;
        end
      end
    end
  endtask

  task automatic model_clear();
    for (int s = 0; s < 2; s++)
      for (int b = 0; b < BINS; b++)
        model[s][b] = 0;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Backdoor into the macro models
  task automatic preload(input int stripe, input int bin, input logic [31:0] value);
    if (stripe == 0)
      u_left.u_bins.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[bin] = value;
    else
      u_right.u_bins.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[bin] = value;
    model[stripe][bin] = longint'(value);
  endtask

  //----------------------------------------------------------------------------
  // Monitors
  //----------------------------------------------------------------------------

  // Macro pins, sampled before the edge updates them
  logic       a_read  [2];
  logic       b_write [2];
  logic [7:0] a_addr  [2];
  logic [7:0] b_addr  [2];
  logic       done_before [2];
  logic       wrote_before [2];

  assign a_read[0]  = u_left.u_bins.a_men;
  assign b_write[0] = u_left.u_bins.b_men;
  assign a_addr[0]  = u_left.u_bins.a_addr;
  assign b_addr[0]  = u_left.u_bins.b_addr;
  assign a_read[1]  = u_right.u_bins.a_men;
  assign b_write[1] = u_right.u_bins.b_men;
  assign a_addr[1]  = u_right.u_bins.a_addr;
  assign b_addr[1]  = u_right.u_bins.b_addr;

  bit check_done_edge;

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (a_read[s] && b_write[s] && (a_addr[s] == b_addr[s]))
        fail($sformatf("stripe %0d reads and writes bin %0d in one cycle", s, a_addr[s]));
      if (check_done_edge && hist_done[s] && !done_before[s] && !wrote_before[s])
        fail($sformatf("stripe %0d hist_done rose without a write just before", s));
      done_before[s]  = hist_done[s];
      wrote_before[s] = b_write[s];
    end
  end

  // Read-out returns
  typedef struct {
    int          due;
    logic [31:0] value;
  } return_t;

  return_t expect_queue [2][$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (hist_valid[s]) begin
        checks++;
        if (expect_queue[s].size() == 0) begin
          fail($sformatf("stripe %0d hist_valid without a read", s));
        end else begin
          if (expect_queue[s][0].due != cycle)
            fail($sformatf("stripe %0d read returned at cycle %0d, due %0d", s, cycle, expect_queue[s][0].due));
          if (hist_data[s] !== expect_queue[s][0].value)
            fail($sformatf("stripe %0d read %08h, model %08h", s, hist_data[s], expect_queue[s][0].value));
          void'(expect_queue[s].pop_front());
        end
      end else if ((expect_queue[s].size() != 0) && (expect_queue[s][0].due < cycle)) begin
        fail($sformatf("stripe %0d read missing", s));
        void'(expect_queue[s].pop_front());
      end
    end
  end

  //----------------------------------------------------------------------------
  // Stimulus
  //----------------------------------------------------------------------------

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      step_valid  = 1'b0;
      step_pixel  = 1'b0;
      step_eof    = 1'b0;
      step_x      = 10'd0;
      step_data   = 32'h0;
      frame_start = 1'b0;
      for (int s = 0; s < 2; s++)
        hist_rd[s] = 1'b0;
    end
  endtask

  task automatic start_frame();
    @(negedge clk);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
  endtask

  // Row contents by kind
  function automatic logic [31:0] make_pixel(input int kind, input int x);
    logic [31:0] pixel;
    pixel = $urandom;
    case (kind)
      1: pixel[31:24] = 8'(x / 37);
      2: pixel[31:24] = (x % 2 == 0) ? 8'h10 : 8'hF0;
      3: pixel[31:24] = 8'(x % 3);
      4: begin
        pixel[31:24] = 8'h00;
        pixel[23:0]  = (x % 2 == 0) ? 24'h000000 : 24'hFFFFFF;
      end
      5: pixel[31:24] = 8'h00;
      default: ;
    endcase
    return pixel;
  endfunction

  // One row of pixel steps and flush steps
  task automatic send_row(input int kind, input bit eof, input int eof_from, input int pause_percent, input bit counted);
    logic [31:0] row [PIXELS];
    for (int x = 0; x < PIXELS; x++)
      row[x] = make_pixel(kind, x);
    for (int x = 0; x < STEPS; x++) begin
      if ((pause_percent != 0) && (x < PIXELS)) begin
        while ($urandom_range(99) < pause_percent) begin
          @(negedge clk);
          step_valid = 1'b0;
          step_pixel = 1'b0;
        end
      end
      @(negedge clk);
      step_valid = 1'b1;
      step_pixel = (x < PIXELS);
      step_eof   = eof && (x >= eof_from);
      step_x     = 10'(x);
      step_data  = (x < PIXELS) ? row[x] : 32'h0;
    end
    @(negedge clk);
    step_valid = 1'b0;
    step_pixel = 1'b0;
    step_eof   = 1'b0;
    if (counted)
      model_row(row);
  endtask

  task automatic send_frame(input int rows, input int first_kind, input int pause_percent, input bit counted);
    start_frame();
    idle(5);
    for (int r = 0; r < rows; r++) begin
      send_row((first_kind + r) % 6, r == rows - 1, 0, pause_percent, counted);
      idle(16);
    end
  endtask

  // Reads issued back to back, one per cycle
  task automatic read_bins(input int stripe, input int addresses [$], input bit clears [$]);
    for (int i = 0; i < addresses.size(); i++) begin
      return_t entry;
      @(negedge clk);
      hist_rd[stripe]   = 1'b1;
      hist_clr[stripe]  = clears[i];
      hist_addr[stripe] = 8'(addresses[i]);
      entry.due   = cycle + 2;
      entry.value = 32'(model[stripe][addresses[i]]);
      expect_queue[stripe].push_back(entry);
      if (clears[i])
        model[stripe][addresses[i]] = 0;
    end
    @(negedge clk);
    hist_rd[stripe]  = 1'b0;
    hist_clr[stripe] = 1'b0;
    idle(4);
  endtask

  task automatic read_all(input int stripe, input bit clear);
    int addresses [$];
    bit clears [$];
    for (int b = 0; b < BINS; b++) begin
      addresses.push_back(b);
      clears.push_back(clear);
    end
    read_bins(stripe, addresses, clears);
  endtask

  // Clear pass with repeated bins back to back and one cycle apart
  task automatic read_clear_mixed(input int stripe);
    int addresses [$];
    bit clears [$];
    for (int b = 0; b < BINS - 1; b++) begin
      addresses.push_back(b);
      clears.push_back(1'b1);
      if (b % 17 == 3) begin
        addresses.push_back(b);
        clears.push_back(1'b1);
      end
      if (b % 29 == 5) begin
        addresses.push_back(b - 1);
        clears.push_back(1'b0);
      end
      if (b % 31 == 7) begin
        addresses.push_back(b);
        clears.push_back(1'b0);
      end
    end
    addresses.push_back(BINS - 1);
    clears.push_back(1'b1);
    read_bins(stripe, addresses, clears);
  endtask

  task automatic expect_done(input bit left, input bit right, input string label);
    if (hist_done[0] !== left)
      fail($sformatf("%s: stripe 0 hist_done %0b", label, hist_done[0]));
    if (hist_done[1] !== right)
      fail($sformatf("%s: stripe 1 hist_done %0b", label, hist_done[1]));
    checks++;
  endtask

  task automatic read_out_and_arm(input string label);
    expect_done(1, 1, label);
    read_all(0, 1'b0);
    read_all(1, 1'b0);
    read_clear_mixed(0);
    read_all(1, 1'b1);
    expect_done(0, 0, {label, " after clear"});
  endtask

  //----------------------------------------------------------------------------
  // Sequence
  //----------------------------------------------------------------------------

  initial begin
    errors          = 0;
    checks          = 0;
    cycle           = 0;
    check_done_edge = 1'b1;
    rst_n           = 1'b1;
    #1;
    rst_n           = 1'b0;
    bist_guard      = 1'b0;
    hist_clr[0]     = 1'b0;
    hist_clr[1]     = 1'b0;
    hist_addr[0]    = 8'h00;
    hist_addr[1]    = 8'h00;
    idle(2);

    // Power-up contents, cleared after reset
    for (int s = 0; s < 2; s++)
      for (int b = 0; b < BINS; b++)
        preload(s, b, $urandom);
    model_clear();
    idle(3);
    rst_n = 1'b1;
    idle(300);
    expect_done(0, 0, "after reset");

    // Reads outside DONE are ignored
    for (int i = 0; i < 4; i++) begin
      @(negedge clk);
      hist_rd[0]   = 1'b1;
      hist_rd[1]   = 1'b1;
      hist_clr[0]  = i[0];
      hist_clr[1]  = 1'b1;
      hist_addr[0] = 8'(i);
      hist_addr[1] = 8'hFF;
    end
    idle(4);

    // Frame of random rows, runs, alternating bins, pauses
    send_frame(4, 0, 0, 1'b1);
    read_out_and_arm("first frame");

    send_frame(3, 1, 30, 1'b1);
    read_out_and_arm("frame with pauses");

    // Saturation
    preload(0, 128, 32'hFFFF_F000);
    preload(1, 128, 32'hFFFF_FF00);
    preload(0, 10, 32'hFFFF_FFFF);
    preload(1, 255, 32'hFFFF_FFFE);
    send_frame(2, 4, 0, 1'b1);
    if (model[0][128] != BIN_MAX || model[1][128] != BIN_MAX)
      fail("saturation case did not saturate in the model");
    read_out_and_arm("saturation");

    // Unread frame: the next start of frame clears and skips that frame
    send_frame(2, 2, 0, 1'b1);
    expect_done(1, 1, "before unread start");
    model_clear();
    send_frame(1, 3, 0, 1'b0);
    expect_done(0, 0, "unread frame skipped");
    send_frame(2, 0, 10, 1'b1);
    read_out_and_arm("after unread frame");

    // Start of frame while counting: clear and skip that frame
    start_frame();
    idle(5);
    send_row(0, 1'b0, 0, 0, 1'b0);
    idle(8);
    send_frame(2, 1, 0, 1'b0);
    expect_done(0, 0, "framing error frame skipped");
    model_clear();
    send_frame(2, 5, 0, 1'b1);
    read_out_and_arm("after framing error");

    // Start of frame during CLEAR is ignored
    bist_guard = 1'b1;
    idle(6);
    bist_guard = 1'b0;
    idle(20);
    send_frame(1, 2, 0, 1'b0);
    expect_done(0, 0, "start during clear ignored");
    idle(300);
    send_frame(2, 3, 0, 1'b1);

    // BIST select in DONE clears the bins
    expect_done(1, 1, "before BIST select");
    bist_guard = 1'b1;
    idle(4);
    expect_done(0, 0, "BIST select");
    bist_guard = 1'b0;
    model_clear();
    idle(300);
    send_frame(2, 1, 20, 1'b1);
    read_out_and_arm("after BIST select");

    // End of frame known only at the row's end
    check_done_edge = 1'b0;
    start_frame();
    idle(5);
    send_row(0, 1'b0, 0, 0, 1'b1);
    idle(16);
    send_row(3, 1'b1, 990, 0, 1'b1);
    idle(16);
    read_out_and_arm("late end of frame");

    idle(20);
    if (expect_queue[0].size() != 0 || expect_queue[1].size() != 0)
      fail("reads left without return");
    $display("hist: %0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
