//------------------------------------------------------------------------------
// dre_window_tb.sv
// Unit test of the occlusion window against a row model
//------------------------------------------------------------------------------

module dre_window_tb;

  import dre_pkg::*;

  localparam int D         = WINDOW_DEPTH;
  localparam int HALF      = D / 2;
  localparam int REACH     = D / 4;
  localparam int POSITIONS = 992;
  localparam int STEPS     = POSITIONS + HALF;
  localparam int ROWS      = 48;

  //----------------------------------------------------------------------------
  // Devices under test, one per stripe
  //----------------------------------------------------------------------------

  logic               clk;
  logic               rst_n;
  logic               win_valid;
  logic               win_pixel;
  logic               win_first;
  logic               win_sof;
  logic [9:0]         win_x;
  logic signed [10:0] win_target;
  logic [23:0]        win_rgb;
  logic [7:0]         win_disp;

  logic        out_valid [2];
  logic [23:0] out_data  [2];
  logic        out_sof   [2];
  logic        out_eol   [2];

  for (genvar s = 0; s < 2; s++) begin : g_dut
    dre_window u_window (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (1'b0),
      .cfg_stripe (s == 1),
      .win_valid  (win_valid),
      .win_pixel  (win_pixel),
      .win_first  (win_first),
      .win_sof    (win_sof),
      .win_x      (win_x),
      .win_target (win_target),
      .win_rgb    (win_rgb),
      .win_disp   (win_disp),
      .out_valid  (out_valid[s]),
      .out_data   (out_data[s]),
      .out_sof    (out_sof[s]),
      .out_eol    (out_eol[s])
    );
  end

  initial clk = 1'b0;
  always #5 clk = ~clk;

  //----------------------------------------------------------------------------
  // Reference model
  //----------------------------------------------------------------------------

  typedef struct {
    longint      cycle;
    int          position;
    logic [23:0] data;
    bit          sof;
    bit          eol;
  } expect_t;

  expect_t expected [2][$];

  bit          model_valid [POSITIONS];
  logic [23:0] model_rgb   [POSITIONS];
  int          model_disp  [POSITIONS];
  bit          model_left_valid;
  int          model_left_position;
  logic [23:0] model_left_rgb;
  int          model_left_disp;
  int          model_last_target;

  // Coverage counters
  int cover_write_empty;
  int cover_replace;
  int cover_tie_kept;
  int cover_farther_kept;
  int cover_same_target_replace;
  int cover_same_target_tie;
  int cover_same_target_kept;
  int cover_outside;
  int cover_fill_both_left;
  int cover_fill_both_right;
  int cover_fill_both_tie;
  int cover_fill_left_only;
  int cover_fill_right_only;
  int cover_fill_none;
  int cover_edge_hole [2][2];
  int cover_shift_min;
  int cover_shift_max;
  int cover_clear_live;

  function automatic void model_row_start();
    int live;
    live = 0;
    for (int p = 0; p < POSITIONS; p++) begin
      live += model_valid[p];
      model_valid[p] = 1'b0;
    end
    if (live > 0)
      cover_clear_live++;
    model_left_valid  = 1'b0;
    model_last_target = -1000;
  endfunction

  function automatic void model_step(int x, bit pixel, int target, logic [23:0] rgb, int disp, bit sof, longint cycle);
    int          p;
    int          r;
    bit          right_found;
    bit          left_found;
    bit          same;
    logic [23:0] color;
    expect_t     item;

    // Write
    if (pixel) begin
      same = (target == model_last_target);
      if (target - x == -REACH)
        cover_shift_min++;
      if (target - x == REACH)
        cover_shift_max++;
      if (target < 0 || target >= POSITIONS) begin
        cover_outside++;
      end else if (!model_valid[target]) begin
        model_valid[target] = 1'b1;
        model_rgb[target]   = rgb;
        model_disp[target]  = disp;
        cover_write_empty++;
      end else if (disp > model_disp[target]) begin
        model_rgb[target]  = rgb;
        model_disp[target] = disp;
        cover_replace++;
        if (same)
          cover_same_target_replace++;
      end else if (disp == model_disp[target]) begin
        cover_tie_kept++;
        if (same)
          cover_same_target_tie++;
      end else begin
        cover_farther_kept++;
        if (same)
          cover_same_target_kept++;
      end
      model_last_target = target;
    end

    // Emission
    p = x - HALF;
    if (p < 0 || p >= POSITIONS)
      return;
    if (model_valid[p]) begin
      color               = model_rgb[p];
      model_left_valid    = 1'b1;
      model_left_position = p;
      model_left_rgb      = model_rgb[p];
      model_left_disp     = model_disp[p];
    end else begin
      left_found  = model_left_valid && (p - model_left_position <= REACH);
      right_found = 1'b0;
      r           = p + 1;
      while (r <= p + REACH && r < POSITIONS) begin
        if (model_valid[r]) begin
          right_found = 1'b1;
          break;
        end
        r++;
      end
      if (left_found && right_found) begin
        if (model_left_disp < model_disp[r]) begin
          color = model_left_rgb;
          cover_fill_both_left++;
        end else if (model_left_disp == model_disp[r]) begin
          color = model_left_rgb;
          cover_fill_both_tie++;
        end else begin
          color = model_rgb[r];
          cover_fill_both_right++;
        end
      end else if (left_found) begin
        color = model_left_rgb;
        cover_fill_left_only++;
      end else if (right_found) begin
        color = model_rgb[r];
        cover_fill_right_only++;
      end else begin
        color = '0;
        cover_fill_none++;
      end
      if (p == 0 || p == 32)
        cover_edge_hole[0][p == 32]++;
      if (p == 959 || p == POSITIONS - 1)
        cover_edge_hole[1][p == POSITIONS - 1]++;
    end
    model_valid[p] = 1'b0;

    // Own positions
    for (int s = 0; s < 2; s++) begin
      int first_own;
      first_own = (s == 1) ? 32 : 0;
      if (p >= first_own && p <= first_own + 959) begin
        item.cycle    = cycle + longint'(WINDOW_LAT);
        item.position = p;
        item.data     = color;
        item.sof      = sof && (p == first_own);
        item.eol      = (p == first_own + 959);
        expected[s].push_back(item);
      end
    end
  endfunction

  //----------------------------------------------------------------------------
  // Output check
  //----------------------------------------------------------------------------

  longint cycle;
  int     errors;
  int     checked [2];

  task automatic check_outputs();
    expect_t item;
    for (int s = 0; s < 2; s++) begin
      if (out_valid[s]) begin
        if (expected[s].size() == 0) begin
          $display("ERROR stripe %0d cycle %0d: unexpected output", s, cycle);
          errors++;
        end else begin
          item = expected[s].pop_front();
          if (item.cycle != cycle || item.data !== out_data[s] || item.sof != out_sof[s] || item.eol != out_eol[s]) begin
            if (errors < 20)
              $display("ERROR stripe %0d cycle %0d position %0d: got %06h sof %0d eol %0d at %0d, expected %06h sof %0d eol %0d at %0d",
                       s, cycle, item.position, out_data[s], out_sof[s], out_eol[s], cycle, item.data, item.sof, item.eol, item.cycle);
            errors++;
          end
          checked[s]++;
        end
      end else begin
        if (out_sof[s] || out_eol[s]) begin
          $display("ERROR stripe %0d cycle %0d: flag without valid", s, cycle);
          errors++;
        end
        if (expected[s].size() > 0 && expected[s][0].cycle <= cycle) begin
          if (errors < 20)
            $display("ERROR stripe %0d cycle %0d: missing output for position %0d", s, cycle, expected[s][0].position);
          errors++;
          void'(expected[s].pop_front());
        end
      end
    end
  endtask

  task automatic tick();
    @(posedge clk);
    cycle++;
    #1;
    check_outputs();
  endtask

  //----------------------------------------------------------------------------
  // Stimulus
  //----------------------------------------------------------------------------

  int          row_pixel [STEPS];
  int          row_shift [STEPS];
  logic [23:0] row_rgb   [STEPS];
  int          row_disp  [STEPS];

  function automatic int clamp_shift(int value);
    if (value < -REACH)
      return -REACH;
    if (value > REACH)
      return REACH;
    return value;
  endfunction

  function automatic int wrap_disp(int value);
    return ((value + 128) % 256 + 256) % 256 - 128;
  endfunction

  function automatic int random_disp();
    return int'($urandom_range(255)) - 128;
  endfunction

  // Row patterns
  // 0 random, 1 extreme shifts by segment, 2 compressing ramps, 3 equal
  // disparity, 4 holes without pixels, 5 near objects at both image edges
  function automatic void make_row(int pattern);
    int shift;
    int disp;
    int run;
    int ramp_order;
    for (int x = 0; x < STEPS; x++) begin
      row_pixel[x] = int'(x < POSITIONS);
      row_rgb[x]   = 24'($urandom);
      row_disp[x]  = random_disp();
      row_shift[x] = int'($urandom_range(2 * REACH)) - REACH;
    end
    case (pattern)
      1: begin
        run = 0;
        for (int x = 0; x < POSITIONS; x++) begin
          if (run == 0) begin
            run   = 1 + int'($urandom_range(40));
            shift = ($urandom_range(1) == 1) ? REACH : -REACH;
            disp  = random_disp();
          end
          row_shift[x] = shift;
          row_disp[x]  = disp;
          run--;
        end
      end
      2: begin
        ramp_order = $urandom_range(2);
        shift      = REACH;
        disp       = random_disp();
        for (int x = 0; x < POSITIONS; x++) begin
          row_shift[x] = shift;
          if (ramp_order == 0)
            row_disp[x] = disp;
          else if (ramp_order == 1)
            row_disp[x] = wrap_disp(disp + x);
          else
            row_disp[x] = wrap_disp(disp - x);
          shift = (shift == -REACH) ? REACH : shift - 1;
        end
      end
      3: begin
        disp  = random_disp();
        shift = 0;
        for (int x = 0; x < POSITIONS; x++) begin
          shift        = clamp_shift(shift + int'($urandom_range(3)) - 2 + ($urandom_range(7) == 0 ? 2 * REACH : 0));
          row_shift[x] = shift;
          row_disp[x]  = ($urandom_range(15) == 0) ? wrap_disp(disp + 1) : disp;
        end
      end
      4: begin
        run = 0;
        for (int x = 0; x < POSITIONS; x++) begin
          if (run == 0 && $urandom_range(60) == 0)
            run = 1 + int'($urandom_range(3 * REACH));
          if (run > 0) begin
            row_pixel[x] = 0;
            run--;
          end
          if (x > 0 && $urandom_range(3) != 0)
            row_shift[x] = row_shift[x - 1];
        end
      end
      5: begin
        for (int x = 0; x < POSITIONS; x++) begin
          if (x < 48) begin
            row_shift[x] = REACH;
            row_disp[x]  = 100;
          end else if (x >= POSITIONS - 48) begin
            row_shift[x] = -REACH;
            row_disp[x]  = 100;
          end else if ((x / 16) % 2 == 1) begin
            row_shift[x] = REACH;
            row_disp[x]  = 20;
          end else begin
            row_shift[x] = -REACH;
            row_disp[x]  = -20;
          end
        end
      end
      default: ;
    endcase
  endfunction

  task automatic idle();
    win_valid  = 1'b0;
    win_pixel  = 1'b0;
    win_first  = 1'b0;
    win_sof    = 1'b0;
    win_x      = 'x;
    win_target = 'x;
    win_rgb    = 'x;
    win_disp   = 'x;
  endtask

  // Drive one row, cut short after cut_after steps if that is below STEPS
  task automatic run_row(bit sof, int pause_percent, int cut_after);
    int target;
    model_row_start();
    for (int x = 0; x < STEPS && x < cut_after; x++) begin
      while (pause_percent > 0 && int'($urandom_range(99)) < pause_percent) begin
        idle();
        tick();
      end
      target     = x + row_shift[x];
      win_valid  = 1'b1;
      win_pixel  = row_pixel[x][0];
      win_first  = (x == 0);
      win_sof    = sof;
      win_x      = 10'(x);
      win_target = 11'(target);
      win_rgb    = row_rgb[x];
      win_disp   = 8'(row_disp[x]);
      model_step(x, row_pixel[x][0], target, row_rgb[x], row_disp[x], sof, cycle);
      tick();
    end
  endtask

  initial begin
    int pattern;
    int pause;
    int cut;
    cycle  = 0;
    errors = 0;
    rst_n  = 1'b1;
    #1;
    rst_n  = 1'b0;
    idle();
    repeat (4)
      tick();
    rst_n = 1'b1;
    repeat (2)
      tick();

    for (int row = 0; row < ROWS; row++) begin
      pattern = row % 6;
      make_row(pattern);
      pause = (row % 4 == 3) ? 20 : 0;
      cut   = (row % 7 == 5) ? 400 + int'($urandom_range(500)) : STEPS;
      run_row((row % 16) == 0, pause, cut);
      if (row % 9 == 8) begin
        idle();
        repeat (int'($urandom_range(30)))
          tick();
      end
    end

    // Pixel beyond the last position
    // Its target is dropped, so it must not fill the holes before it.
    make_row(0);
    for (int x = 940; x < POSITIONS; x++) begin
      row_shift[x] = -REACH;
      row_disp[x]  = 50;
    end
    row_shift[976] = REACH;
    row_disp[976]  = -128;
    run_row(1'b0, 0, STEPS);

    // Short rows cut back to back with the next
    // The first cut row's last pixel and the next row's first pixel share an
    // entry. The holes at the start of the last row lie within reach of the
    // third cut row's last emitted pixels.
    make_row(0);
    row_shift[41] = REACH;
    row_disp[41]  = 127;
    run_row(1'b0, 0, 42);
    make_row(5);
    row_shift[0] = REACH - 1;
    row_disp[0]  = -128;
    run_row(1'b0, 0, 60);
    make_row(0);
    for (int x = 0; x < STEPS; x++) begin
      row_shift[x] = 0;
      row_disp[x]  = -100;
    end
    run_row(1'b0, 0, HALF + 8);
    make_row(5);
    run_row(1'b0, 0, STEPS);

    idle();
    repeat (2 * WINDOW_LAT)
      tick();

    // Coverage
    $display("collision: empty %0d replace %0d tie kept %0d farther kept %0d outside %0d",
             cover_write_empty, cover_replace, cover_tie_kept, cover_farther_kept, cover_outside);
    $display("same target in a row: replace %0d tie %0d kept %0d",
             cover_same_target_replace, cover_same_target_tie, cover_same_target_kept);
    $display("fill: both left %0d both right %0d both tie %0d left only %0d right only %0d none %0d",
             cover_fill_both_left, cover_fill_both_right, cover_fill_both_tie, cover_fill_left_only,
             cover_fill_right_only, cover_fill_none);
    $display("edge holes: row start %0d/%0d row end %0d/%0d, shifts min %0d max %0d, live clears %0d",
             cover_edge_hole[0][0], cover_edge_hole[0][1], cover_edge_hole[1][0], cover_edge_hole[1][1],
             cover_shift_min, cover_shift_max, cover_clear_live);
    $display("outputs checked: stripe 0 %0d, stripe 1 %0d", checked[0], checked[1]);

    if (cover_replace == 0 || cover_tie_kept == 0 || cover_farther_kept == 0 || cover_outside == 0 ||
        cover_same_target_replace == 0 || cover_same_target_tie == 0 || cover_same_target_kept == 0 ||
        cover_fill_both_left == 0 || cover_fill_both_right == 0 || cover_fill_both_tie == 0 ||
        cover_fill_left_only == 0 || cover_fill_right_only == 0 || cover_fill_none == 0 ||
        cover_edge_hole[0][0] == 0 || cover_edge_hole[0][1] == 0 || cover_edge_hole[1][0] == 0 ||
        cover_edge_hole[1][1] == 0 || cover_shift_min == 0 || cover_shift_max == 0 || cover_clear_live == 0) begin
      $display("ERROR coverage goal missed");
      errors++;
    end
    for (int s = 0; s < 2; s++) begin
      if (expected[s].size() != 0) begin
        $display("ERROR stripe %0d: %0d outputs never came", s, expected[s].size());
        errors++;
      end
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
