//------------------------------------------------------------------------------
// dre_cea861_tb.sv
// Top bench on CEA-861 1080p120 video timing
//------------------------------------------------------------------------------

`timescale 1ns/1ps

module dre_cea861_tb;

  //----------------------------------------------------------------------------
  // Sizes and register map
  //----------------------------------------------------------------------------

  localparam int FRAMES_MAX   = 4;
  localparam int LINES_MAX    = 1080;
  localparam int RECORDS      = 256;
  localparam int RECORD_WORDS = 9;
  localparam int ROWS_MAX     = 4100;
  localparam int BEATS        = 960;
  localparam int ARM_CYCLES   = 1250;
  localparam int LATENCY_MAX  = 1120;
  localparam int PRINTS_MAX   = 20;

  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] ADDR_COMFORT     = 12'h020;
  localparam logic [11:0] ADDR_PERCENTILE  = 12'h024;
  localparam logic [11:0] ADDR_SHAPE       = 12'h028;
  localparam logic [11:0] ADDR_WEIGHT_MIN  = 12'h02C;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h034;
  localparam logic [11:0] ADDR_FRAME_LINES = 12'h038;

  localparam logic [11:0] CONFIG_ADDRESS [6] = '{ADDR_COMFORT, ADDR_PERCENTILE, ADDR_SHAPE,
                                                 ADDR_WEIGHT_MIN, ADDR_CTRL, ADDR_FRAME_LINES};

  localparam logic [31:0] CTRL_SOLVE  = 32'h0000_0001;
  localparam logic [31:0] CTRL_COMMIT = 32'h0000_0100;
  localparam logic [31:0] IRQ_ALL     = 32'h0000_001F;
  localparam logic [31:0] IRQ_USED    = 32'h0000_0011;

  //----------------------------------------------------------------------------
  // Clocks
  //----------------------------------------------------------------------------

  real  pix_period_ns  = 0.0;
  real  hclk_period_ns = 0.0;
  real  hclk_phase_ns  = 3.3;         // arbitrary, the clocks are asynchronous

  logic pix_clk = 1'b0;
  logic hclk    = 1'b0;

  task automatic run_clocks();
    fork
      forever #(pix_period_ns / 2.0) pix_clk = ~pix_clk;
      begin
        #(hclk_phase_ns);
        forever #(hclk_period_ns / 2.0) hclk = ~hclk;
      end
    join_none
  endtask

  longint cycle = 0;

  always @(posedge pix_clk)
    cycle <= cycle + 1;

  //----------------------------------------------------------------------------
  // Design
  //----------------------------------------------------------------------------

  logic [63:0] vin_l_tdata;
  logic        vin_l_tvalid;
  logic        vin_l_tuser;
  logic        vin_l_tlast;
  logic [63:0] vin_r_tdata;
  logic        vin_r_tvalid;
  logic        vin_r_tuser;
  logic        vin_r_tlast;

  logic [23:0] out_data  [4];
  logic        out_valid [4];
  logic        out_user  [4];
  logic        out_last  [4];

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;

  logic        hresetn   = 1'b1;
  logic        pix_rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic [19:0] scan_out;
  logic        mbist_done;
  logic        mbist_fail;

  // test_mode and the resets start high, so that their first change is an edge
  initial
    #0.5 test_mode = 1'b0;

  dre_top dut (
    .vin_l_tdata   (vin_l_tdata),
    .vin_l_tvalid  (vin_l_tvalid),
    .vin_l_tuser   (vin_l_tuser),
    .vin_l_tlast   (vin_l_tlast),
    .vin_r_tdata   (vin_r_tdata),
    .vin_r_tvalid  (vin_r_tvalid),
    .vin_r_tuser   (vin_r_tuser),
    .vin_r_tlast   (vin_r_tlast),
    .vout0_tdata   (out_data[0]),
    .vout0_tvalid  (out_valid[0]),
    .vout0_tuser   (out_user[0]),
    .vout0_tlast   (out_last[0]),
    .vout1_tdata   (out_data[1]),
    .vout1_tvalid  (out_valid[1]),
    .vout1_tuser   (out_user[1]),
    .vout1_tlast   (out_last[1]),
    .vout2_tdata   (out_data[2]),
    .vout2_tvalid  (out_valid[2]),
    .vout2_tuser   (out_user[2]),
    .vout2_tlast   (out_last[2]),
    .vout3_tdata   (out_data[3]),
    .vout3_tvalid  (out_valid[3]),
    .vout3_tuser   (out_user[3]),
    .vout3_tlast   (out_last[3]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .pix_clk       (pix_clk),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .test_clk      (1'b0),
    .pix_rst_n     (pix_rst_n),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       (20'b0),
    .scan_out      (scan_out),
    .mbist_start   (1'b0),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  dre_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  dre_video_source u_video_left (
    .pix_clk (pix_clk),
    .cycle   (cycle),
    .tdata   (vin_l_tdata),
    .tvalid  (vin_l_tvalid),
    .tuser   (vin_l_tuser),
    .tlast   (vin_l_tlast)
  );

  dre_video_source u_video_right (
    .pix_clk (pix_clk),
    .cycle   (cycle),
    .tdata   (vin_r_tdata),
    .tvalid  (vin_r_tvalid),
    .tuser   (vin_r_tuser),
    .tlast   (vin_r_tlast)
  );

  //----------------------------------------------------------------------------
  // Errors
  //----------------------------------------------------------------------------

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= PRINTS_MAX)
      $display("[%0t] ERROR %s", $time, text);
  endfunction

  // A case that cannot be read ends the run at once
  task automatic abort(input string text);
    $display("[%0t] ERROR %s", $time, text);
    $display("CEA861 FAIL");
    $finish;
  endtask

  //----------------------------------------------------------------------------
  // Case data
  //----------------------------------------------------------------------------

  string case_dir = "";

  logic [31:0] run_words    [7];
  logic [31:0] config_words [6];
  logic [31:0] solve_words  [FRAMES_MAX];
  logic [15:0] schedule     [FRAMES_MAX * 2 * LINES_MAX];
  logic [15:0] frame_rows   [FRAMES_MAX * 4 * LINES_MAX];
  logic [23:0] rows         [ROWS_MAX * BEATS];

  int     frame_count;
  int     frame_lines;
  int     line_cycles;
  int     blank_lines;
  int     row_count;
  longint frame_cycles;
  longint watchdog_cycles;

  task automatic load_case();
    $readmemh({case_dir, "run.hex"}, run_words);
    $readmemh({case_dir, "config.hex"}, config_words);
    $readmemh({case_dir, "solves.hex"}, solve_words);
    $readmemh({case_dir, "schedule.hex"}, schedule);
    $readmemh({case_dir, "frame_rows.hex"}, frame_rows);
    $readmemh({case_dir, "rows.hex"}, rows);

    foreach (run_words[i])
      if ($isunknown(run_words[i]))
        abort($sformatf("%srun.hex: word %0d missing", case_dir, i));
    frame_count     = int'(run_words[0]);
    frame_lines     = int'(run_words[1]);
    line_cycles     = int'(run_words[2]);
    blank_lines     = int'(run_words[3]);
    row_count       = int'(run_words[5]);
    watchdog_cycles = longint'(run_words[6]);
    frame_cycles    = longint'(frame_lines + blank_lines) * line_cycles;
    if (frame_count < 1 || frame_count > FRAMES_MAX || frame_lines < 2 || frame_lines > LINES_MAX
        || int'(run_words[4]) != RECORDS || row_count < 1 || row_count > ROWS_MAX)
      abort($sformatf("%srun.hex: %0d frames of %0d lines, %0d records, %0d rows cannot be run", case_dir,
                      frame_count, frame_lines, run_words[4], row_count));

    // Every table must be whole, with its last entry known and nothing beyond it
    if ($isunknown(config_words[5]) || config_words[5] != frame_lines)
      abort($sformatf("%sconfig.hex: FRAME_LINES %h, expected %0d", case_dir, config_words[5], frame_lines));
    if ($isunknown(solve_words[frame_count - 1]))
      abort($sformatf("%ssolves.hex: frame %0d missing", case_dir, frame_count - 1));
    if ($isunknown(schedule[frame_count * 2 * frame_lines - 1]))
      abort($sformatf("%sschedule.hex: short", case_dir));
    if ($isunknown(frame_rows[frame_count * 4 * frame_lines - 1]))
      abort($sformatf("%sframe_rows.hex: short", case_dir));
    if ($isunknown(rows[row_count * BEATS - 1]) || (row_count < ROWS_MAX && !$isunknown(rows[row_count * BEATS])))
      abort($sformatf("%srows.hex: not %0d rows", case_dir, row_count));
  endtask

  // The video source keeps its records over a failed load, so they are cleared first
  task automatic load_lines(input int f);
    for (int i = 0; i < RECORDS * RECORD_WORDS; i++) begin
      u_video_left.records[i]  = 'x;
      u_video_right.records[i] = 'x;
    end
    u_video_left.load({case_dir, $sformatf("lines_%0d_0.hex", f)});
    u_video_right.load({case_dir, $sformatf("lines_%0d_1.hex", f)});
    if ($isunknown(u_video_left.records[RECORDS * RECORD_WORDS - 1])
        || $isunknown(u_video_right.records[RECORDS * RECORD_WORDS - 1]))
      abort($sformatf("%slines_%0d_*.hex: fewer than %0d records", case_dir, f, RECORDS));
  endtask

  function automatic int expected_row(int f, int s, int r);
    return int'(frame_rows[(f * 4 + s) * frame_lines + r]);
  endfunction

  //----------------------------------------------------------------------------
  // Timeline
  //----------------------------------------------------------------------------

  // Cycle numbers count pix_clk rising edges, and a beat's cycle is the edge that samples it
  longint origin = 0;

  function automatic longint line_start(int f, int l);
    return origin + f * frame_cycles + l * line_cycles;
  endfunction

  function automatic longint last_beat(int f);
    return line_start(f, frame_lines - 1) + BEATS - 1;
  endfunction

  // A delay covers most of a long wait, so that waiting costs no work per cycle
  task automatic wait_cycle(input longint target);
    if (target - cycle > 16)
      #(real'(target - cycle - 8) * pix_period_ns * 0.999);
    while (cycle < target)
      @(negedge pix_clk);
  endtask

  //----------------------------------------------------------------------------
  // Video
  //----------------------------------------------------------------------------

  task automatic play_eye(input int eye, input int f);
    for (int l = 0; l < frame_lines; l++) begin
      longint start;
      int     record;
      start  = line_start(f, l);
      record = int'(schedule[(f * 2 + eye) * frame_lines + l]);
      wait_cycle(start - 20);
      if (cycle > start - 2 || (eye == 0 ? u_video_left.armed : u_video_right.armed))
        fail($sformatf("video late for frame %0d eye %0d line %0d: cycle %0d, due %0d", f, eye, l, cycle, start));
      if (eye == 0)
        u_video_left.arm_line(record, l == 0, 1'b1, BEATS, start);
      else
        u_video_right.arm_line(record, l == 0, 1'b1, BEATS, start);
    end
  endtask

  // The next frame's records are loaded in the vertical blanking, once both
  // sources have sent their last beat
  task automatic play();
    for (int f = 0; f < frame_count; f++) begin
      if (f > 0) begin
        wait_cycle(last_beat(f - 1) + 8);
        load_lines(f);
      end
      fork
        play_eye(0, f);
        play_eye(1, f);
      join
    end
  endtask

  //----------------------------------------------------------------------------
  // Output monitors
  //----------------------------------------------------------------------------

  bit     monitor_on = 1'b0;
  int     out_frame  [4];
  int     out_row    [4];
  int     out_beat   [4];
  int     out_starts [4];
  int     out_prints [4];
  longint out_cycle  [4];
  longint latency_min [4];
  longint latency_max [4];
  int     rows_seen  [FRAMES_MAX][4];
  longint beats_compared = 0;
  int     mismatches     = 0;

  function automatic void report(int s, string text);
    errors++;
    if (out_prints[s] < PRINTS_MAX) begin
      out_prints[s]++;
      $display("[%0t] vout%0d %s", $time, s, text);
    end
  endfunction

  function automatic void monitor_step(int s);
    int f;
    int r;
    int b;
    logic [23:0] expected;

    if ($isunknown(out_valid[s])) begin
      report(s, "tvalid unknown");
      return;
    end
    if (!out_valid[s])
      return;

    // Frame start
    if (out_user[s]) begin
      if (out_frame[s] >= 0)
        report(s, $sformatf("frame %0d ended after %0d of %0d rows", out_frame[s], out_row[s], frame_lines));
      if (out_starts[s] >= frame_count) begin
        report(s, "start of frame beyond the last frame");
        out_frame[s] = -1;
        return;
      end
      out_frame[s] = out_starts[s];
      out_starts[s]++;
      out_row[s]  = 0;
      out_beat[s] = 0;
    end
    if (out_frame[s] < 0) begin
      report(s, "output valid outside a frame");
      return;
    end
    f = out_frame[s];
    r = out_row[s];
    b = out_beat[s];

    // Row start and gap-free rows
    if (b == 0) begin
      longint latency;
      latency = cycle - line_start(f, r);
      if (latency < latency_min[s])
        latency_min[s] = latency;
      if (latency > latency_max[s])
        latency_max[s] = latency;
    end else if (cycle != out_cycle[s] + 1) begin
      report(s, $sformatf("frame %0d row %0d: gap of %0d cycles before pixel %0d", f, r,
                          cycle - out_cycle[s] - 1, b));
    end
    out_cycle[s] = cycle;

    // Pixel against the model
    expected = rows[expected_row(f, s, r) * BEATS + b];
    beats_compared++;
    if (out_data[s] !== expected) begin
      mismatches++;
      report(s, $sformatf("MISMATCH frame %0d row %0d pixel %0d: got %06h, expected %06h", f, r, b,
                          out_data[s], expected));
    end
    if (out_last[s] !== (b == BEATS - 1))
      report(s, $sformatf("frame %0d row %0d: tlast %b on pixel %0d", f, r, out_last[s], b));

    // Row end, and frame end after the last row
    if (b == BEATS - 1) begin
      out_beat[s] = 0;
      out_row[s]++;
      rows_seen[f][s] = out_row[s];
      if (out_row[s] == frame_lines)
        out_frame[s] = -1;
    end else begin
      out_beat[s]++;
    end
  endfunction

  always @(negedge pix_clk)
    if (monitor_on)
      for (int s = 0; s < 4; s++)
        monitor_step(s);

  function automatic void monitor_init();
    for (int s = 0; s < 4; s++) begin
      out_frame[s]   = -1;
      out_row[s]     = 0;
      out_beat[s]    = 0;
      out_starts[s]  = 0;
      out_prints[s]  = 0;
      out_cycle[s]   = 0;
      latency_min[s] = 64'h7FFF_FFFF_FFFF_FFFF;
      latency_max[s] = 0;
      for (int f = 0; f < FRAMES_MAX; f++)
        rows_seen[f][s] = 0;
    end
  endfunction

  //----------------------------------------------------------------------------
  // Bring-up and solves
  //----------------------------------------------------------------------------

  int frame_count_seen = 0;

  // Resets, the configuration and its commit, then the pixel domain's release
  task automatic bring_up();
    logic [31:0] data;
    #1;
    pix_rst_n = 1'b0;
    hresetn   = 1'b0;
    repeat (6)
      @(negedge hclk);
    hresetn = 1'b1;
    for (int i = 0; i < 6; i++)
      if (i != 4)
        u_ahb.write(CONFIG_ADDRESS[i], config_words[i]);
    u_ahb.write(ADDR_CTRL, (config_words[4] & CTRL_SOLVE) | CTRL_COMMIT);
    u_ahb.write(ADDR_IRQ_ENABLE, IRQ_USED);
    u_ahb.check(ADDR_FRAME_LINES, config_words[5], 32'hFFFF_FFFF, "(FRAME_LINES written)");
    u_ahb.read(ADDR_FRAME_COUNT, data);
    frame_count_seen = int'(data[15:0]);
    @(negedge pix_clk);
    pix_rst_n = 1'b1;
    repeat (4)
      @(negedge pix_clk);
    monitor_on = 1'b1;
  endtask

  // Polls for frame f's solve from its last beat, then reads its events.
  // Solve word: [0] broadcast, [1] skipped, [2] scene cut.
  task automatic check_solve(input int f);
    logic [31:0] irq_status;
    logic [31:0] status;
    logic [31:0] count;
    longint      limit;
    longint      seen;
    bit          broadcast;
    bit          skipped;
    bit          cut;
    int          delta;

    broadcast = solve_words[f][0];
    skipped   = solve_words[f][1];
    cut       = solve_words[f][2];
    limit     = (f + 1 < frame_count) ? line_start(f + 1, 0) - 100 : last_beat(f) + 20000;

    wait_cycle(last_beat(f) + 1);
    seen = -1;
    while (seen < 0 && cycle < limit) begin
      u_ahb.read(ADDR_IRQ_STATUS, irq_status);
      if (irq_status[1:0] != 0)
        seen = cycle;
    end
    if (seen < 0) begin
      fail($sformatf("frame %0d: no solve event within %0d cycles of its last beat", f, limit - last_beat(f)));
      return;
    end

    // The events are read a few cycles after the first is seen, so that all of them have crossed
    repeat (8)
      @(negedge hclk);
    u_ahb.read(ADDR_IRQ_STATUS, irq_status);
    u_ahb.read(ADDR_STATUS, status);
    u_ahb.read(ADDR_FRAME_COUNT, count);
    delta = int'(count[15:0]) - frame_count_seen;
    frame_count_seen = int'(count[15:0]);
    $display("[%0t] frame %0d: solve event %0d cycles after the last beat, %0d cycles before the next tuser",
             $time, f, seen - last_beat(f), line_start(f + 1, 0) - seen);
    $display("FIGURE solve_cycles %0d %0d", f, seen - last_beat(f));

    if (irq_status[4:0] !== {cut, 2'b00, skipped, broadcast})
      fail($sformatf("frame %0d: IRQ_STATUS %h, expected %h", f, irq_status, {cut, 2'b00, skipped, broadcast}));
    if (status[8:0] !== {cut, 2'b00, 1'b0, skipped, 4'b0000})
      fail($sformatf("frame %0d: STATUS %h, expected %h", f, status, {cut, 2'b00, 1'b0, skipped, 4'b0000}));
    if (delta != int'(broadcast))
      fail($sformatf("frame %0d: FRAME_COUNT +%0d, expected +%0d", f, delta, broadcast));
    if (irq !== ((irq_status & IRQ_USED) != 0))
      fail($sformatf("frame %0d: irq %b with IRQ_STATUS %h", f, irq, irq_status));

    u_ahb.write(ADDR_IRQ_STATUS, IRQ_ALL);
    repeat (3)
      @(negedge hclk);
    if (irq !== 1'b0)
      fail($sformatf("frame %0d: irq still high after IRQ_STATUS was cleared", f));
  endtask

  //----------------------------------------------------------------------------
  // Watchdog and end of run
  //----------------------------------------------------------------------------

  task automatic watchdog();
    wait_cycle(watchdog_cycles);
    abort($sformatf("watchdog: still running after %0d cycles", watchdog_cycles));
  endtask

  // Every row of every frame came out whole on each output
  task automatic finish_run();
    longint expected_beats;
    int     total;

    wait_cycle(cycle + 2000);
    expected_beats = longint'(frame_count) * 4 * frame_lines * BEATS;
    for (int s = 0; s < 4; s++) begin
      if (out_starts[s] != frame_count)
        fail($sformatf("vout%0d: %0d starts of frame, expected %0d", s, out_starts[s], frame_count));
      for (int f = 0; f < frame_count; f++)
        if (rows_seen[f][s] != frame_lines)
          fail($sformatf("vout%0d frame %0d: %0d of %0d rows", s, f, rows_seen[f][s], frame_lines));
      $display("FIGURE latency_cycles vout%0d %0d %0d", s, latency_min[s], latency_max[s]);
      if (latency_max[s] > LATENCY_MAX)
        fail($sformatf("vout%0d: latency of %0d cycles, above %0d", s, latency_max[s], LATENCY_MAX));
    end
    if (beats_compared != expected_beats)
      fail($sformatf("%0d beats compared, expected %0d", beats_compared, expected_beats));

    total = errors + u_ahb.errors;
    $display("run cea861: %0d frames of %0d lines, lines of %0d cycles, vertical blanking of %0d lines, pix_clk %.3f ns, hclk %.3f ns",
             frame_count, frame_lines, line_cycles, blank_lines, pix_period_ns, hclk_period_ns);
    $display("run cea861: %0d beats compared, %0d mismatches, %0d AHB transfers, %0d cycles",
             beats_compared, mismatches, u_ahb.transfers, cycle);
    if (total == 0)
      $display("CEA861 PASS");
    else
      $display("CEA861 FAIL (%0d errors)", total);
    $finish;
  endtask

  //----------------------------------------------------------------------------
  // Main
  //----------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("case=%s", case_dir))
      abort("no +case=FOLDER/ given");
    if (!$value$plusargs("period_ns=%f", pix_period_ns) || !$value$plusargs("hclk_ns=%f", hclk_period_ns)
        || pix_period_ns <= 0.0 || hclk_period_ns <= 0.0)
      abort("+period_ns and +hclk_ns must be given");
    load_case();
    load_lines(0);
    monitor_init();
    run_clocks();
    fork
      watchdog();
    join_none

    bring_up();
    origin = cycle + ARM_CYCLES + 8;
    fork
      play();
    join_none
    for (int f = 0; f < frame_count; f++)
      check_solve(f);
    finish_run();
  end

endmodule
