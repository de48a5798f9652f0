//------------------------------------------------------------------------------
// dre_resample_tb.sv
// Unit test of the view shift and colour blend
//------------------------------------------------------------------------------

module dre_resample_tb;

  import dre_pkg::*;

  localparam int D         = WINDOW_DEPTH;
  localparam int LIMIT     = 2 * D;
  localparam int POSITIONS = 992;
  localparam int STEPS     = POSITIONS + D / 2;
  localparam int ROWS      = 12;

  //----------------------------------------------------------------------------
  // Devices under test, one per eye
  //----------------------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic        step_valid;
  logic        step_pixel;
  logic        step_first;
  logic        step_last;
  logic        step_sof;
  logic [9:0]  step_x;
  logic [31:0] step_data;
  logic [7:0]  dprime;

  logic               win_valid  [2];
  logic               win_pixel  [2];
  logic               win_first  [2];
  logic               win_last   [2];
  logic               win_sof    [2];
  logic [9:0]         win_x      [2];
  logic signed [10:0] win_target [2];
  logic [23:0]        win_rgb    [2];
  logic [7:0]         win_disp   [2];

  for (genvar e = 0; e < 2; e++) begin : g_dut
    dre_resample u_resample (
      .clk        (clk),
      .rst_n      (rst_n),
      .cfg_eye    (e == 1),
      .step_valid (step_valid),
      .step_pixel (step_pixel),
      .step_first (step_first),
      .step_last  (step_last),
      .step_sof   (step_sof),
      .step_x     (step_x),
      .step_data  (step_data),
      .dprime     (dprime),
      .win_valid  (win_valid[e]),
      .win_pixel  (win_pixel[e]),
      .win_first  (win_first[e]),
      .win_last   (win_last[e]),
      .win_sof    (win_sof[e]),
      .win_x      (win_x[e]),
      .win_target (win_target[e]),
      .win_rgb    (win_rgb[e]),
      .win_disp   (win_disp[e])
    );
  end

  initial clk = 1'b0;
  always #5 clk = ~clk;

  //----------------------------------------------------------------------------
  // Reference model
  //----------------------------------------------------------------------------

  typedef struct {
    longint      cycle;
    bit          pixel;
    bit          first;
    bit          last;
    bit          sof;
    int          x;
    int          target;
    logic [23:0] rgb;
    int          disp;
  } expect_t;

  expect_t expected [2][$];

  logic [23:0] row_rgb [POSITIONS];

  int cover_limit_high;
  int cover_limit_low;
  int cover_shift_min [2];
  int cover_shift_max [2];
  int cover_fraction [8];
  int cover_row_start_blend;

  function automatic expect_t model_step(int eye, int x, bit pixel, bit first, bit last, bit sof, logic [31:0] data, int code, longint cycle);
    expect_t     item;
    int          d;
    int          change;
    int          limited;
    int          shift;
    int          offset;
    int          fraction;
    logic [23:0] previous;
    int          channel;
    item.cycle = cycle + longint'(RESAMPLE_LAT);
    item.pixel = pixel;
    item.first = first;
    item.last  = last;
    item.sof   = sof;
    item.x     = x;
    if (!pixel)
      return item;
    d       = int'(signed'(data[31:24]));
    change  = code - d;
    limited = change;
    if (change > LIMIT) begin
      limited = LIMIT;
      cover_limit_high++;
    end else if (change < -LIMIT) begin
      limited = -LIMIT;
      cover_limit_low++;
    end
    shift    = (eye == 0) ? limited : -limited;
    offset   = shift >>> 3;
    fraction = shift - 8 * offset;
    if (shift == -LIMIT)
      cover_shift_min[eye]++;
    if (shift == LIMIT)
      cover_shift_max[eye]++;
    cover_fraction[fraction]++;
    previous = (x == 0) ? row_rgb[0] : row_rgb[x - 1];
    if (x == 0 && fraction != 0 && data[23:0] != 0)
      cover_row_start_blend++;
    for (int c = 0; c < 3; c++) begin
      channel = (int'(data[8*c+:8]) * (8 - fraction) + int'(previous[8*c+:8]) * fraction + 4) >> 3;
      item.rgb[8*c+:8] = 8'(channel);
    end
    item.target = x + offset;
    item.disp   = d + limited;
    return item;
  endfunction

  //----------------------------------------------------------------------------
  // Cycle driver and check
  //----------------------------------------------------------------------------

  longint cycle;
  int     errors;
  int     checked;

  task automatic check_outputs();
    expect_t item;
    bit      bad;
    for (int e = 0; e < 2; e++) begin
      if (expected[e].size() > 0 && expected[e][0].cycle == cycle) begin
        item = expected[e].pop_front();
        bad  = !win_valid[e] || win_pixel[e] != item.pixel || win_first[e] != item.first || win_last[e] != item.last ||
               win_sof[e] != item.sof || int'(win_x[e]) != item.x;
        if (item.pixel)
          bad |= int'(win_target[e]) != item.target || win_rgb[e] !== item.rgb || int'(signed'(win_disp[e])) != item.disp;
        if (bad) begin
          if (errors < 20)
            $display("ERROR eye %0d cycle %0d x %0d: got target %0d rgb %06h disp %0d pixel %0d, expected target %0d rgb %06h disp %0d pixel %0d",
                     e, cycle, item.x, win_target[e], win_rgb[e], signed'(win_disp[e]), win_pixel[e],
                     item.target, item.rgb, item.disp, item.pixel);
          errors++;
        end
        checked++;
      end else if (win_valid[e]) begin
        $display("ERROR eye %0d cycle %0d: unexpected step", e, cycle);
        errors++;
      end
    end
  endtask

  task automatic tick();
    @(posedge clk);
    cycle++;
    #1;
    check_outputs();
  endtask

  task automatic idle();
    step_valid = 1'b0;
    step_pixel = 1'b0;
    step_first = 1'b0;
    step_last  = 1'b0;
    step_sof   = 1'b0;
    step_x     = 'x;
    step_data  = 'x;
    dprime     = 'x;
  endtask

  // Disparity pairs: random, far beyond either limit, or at the code ends
  task automatic pick_pair(int pattern, output int d, output int code);
    int kind;
    d    = int'($urandom_range(255)) - 128;
    code = int'($urandom_range(255)) - 128;
    kind = (pattern == 0) ? 0 : int'($urandom_range(5));
    case (kind)
      1: begin
        d    = -128;
        code = 127;
      end
      2: begin
        d    = 127;
        code = -128;
      end
      3: code = (d + LIMIT > 127) ? 127 : d + LIMIT;
      4: code = (d - LIMIT < -128) ? -128 : d - LIMIT;
      default: ;
    endcase
  endtask

  task automatic run_row(bit sof, int pattern, int pause_percent);
    int          d;
    int          code;
    logic [31:0] data;
    for (int x = 0; x < STEPS; x++) begin
      while (pause_percent > 0 && int'($urandom_range(99)) < pause_percent) begin
        idle();
        tick();
      end
      pick_pair(pattern, d, code);
      data = {8'(d), 24'($urandom)};
      if (x < POSITIONS)
        row_rgb[x] = data[23:0];
      step_valid = 1'b1;
      step_pixel = (x < POSITIONS);
      step_first = (x == 0);
      step_last  = (x == STEPS - 1);
      step_sof   = sof;
      step_x     = 10'(x);
      step_data  = data;
      dprime     = 8'(code);
      for (int e = 0; e < 2; e++)
        expected[e].push_back(model_step(e, x, x < POSITIONS, x == 0, x == STEPS - 1, sof, data, code, cycle));
      tick();
    end
  endtask

  //----------------------------------------------------------------------------
  // Sequence
  //----------------------------------------------------------------------------

  initial begin
    cycle  = 0;
    errors = 0;
    rst_n  = 1'b1;
    #1;
    rst_n  = 1'b0;
    idle();
    repeat (3)
      tick();
    rst_n = 1'b1;
    tick();

    for (int row = 0; row < ROWS; row++) begin
      run_row(row % 4 == 0, row % 2, (row % 3 == 2) ? 25 : 0);
      if (row % 5 == 4) begin
        idle();
        repeat (int'($urandom_range(20)))
          tick();
      end
    end
    idle();
    repeat (2 * RESAMPLE_LAT)
      tick();

    $display("steps checked %0d, limited high %0d low %0d, shift min %0d/%0d max %0d/%0d, blends at row start %0d",
             checked, cover_limit_high, cover_limit_low, cover_shift_min[0], cover_shift_min[1],
             cover_shift_max[0], cover_shift_max[1], cover_row_start_blend);
    if (cover_limit_high == 0 || cover_limit_low == 0 || cover_shift_min[0] == 0 || cover_shift_min[1] == 0 ||
        cover_shift_max[0] == 0 || cover_shift_max[1] == 0 || cover_row_start_blend == 0) begin
      $display("ERROR coverage goal missed");
      errors++;
    end
    for (int f = 0; f < 8; f++) begin
      if (cover_fraction[f] == 0) begin
        $display("ERROR fraction %0d never seen", f);
        errors++;
      end
    end
    for (int e = 0; e < 2; e++) begin
      if (expected[e].size() != 0) begin
        $display("ERROR eye %0d: %0d steps never came", e, expected[e].size());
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
