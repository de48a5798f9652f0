//------------------------------------------------------------------------------
// dre_curve_tb.sv
// Unit test of the knot banks and curve map
//------------------------------------------------------------------------------

module dre_curve_tb;

  import dre_pkg::*;

  //----------------------------------------------------------------------------
  // Device under test
  //----------------------------------------------------------------------------

  logic       clk;
  logic       rst_n;
  logic       knot_we;
  logic [4:0] knot_addr;
  logic [9:0] knot_data;
  logic       frame_start;
  logic [7:0] d;
  logic [7:0] dprime;

  dre_curve u_curve (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .knot_we     (knot_we),
    .knot_addr   (knot_addr),
    .knot_data   (knot_data),
    .frame_start (frame_start),
    .d           (d),
    .dprime      (dprime)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  //----------------------------------------------------------------------------
  // Reference model
  //----------------------------------------------------------------------------

  int model_shadow  [32];
  int model_working [32];
  bit model_pending;

  typedef struct {
    longint cycle;
    int     code;
    int     value;
  } expect_t;

  expect_t expected [$];

  int cover_high;
  int cover_low;
  int cover_last_segment;
  int cover_copy;
  int cover_no_copy;
  int cover_commit_at_start;
  int cover_write_after_commit;

  function automatic void model_reset();
    for (int i = 0; i < 32; i++) begin
      model_shadow[i]  = 32 * i - 512;
      model_working[i] = 32 * i - 512;
    end
    model_pending = 1'b0;
  endfunction

  function automatic int curve_map(int code);
    int u;
    int i;
    int t;
    int num;
    int value;
    u = code + 128;
    i = u >> 3;
    t = u & 7;
    if (i < 31)
      num = 8 * model_working[i] + (model_working[i + 1] - model_working[i]) * t;
    else
      num = 8 * model_working[31] + (model_working[31] - model_working[30]) * t;
    value = (num + 16) >>> 5;
    if (i == 31 && model_working[31] != model_working[30] + 32)
      cover_last_segment++;
    if (value > 127) begin
      value = 127;
      cover_high++;
    end else if (value < -128) begin
      value = -128;
      cover_low++;
    end
    return value;
  endfunction

  // One clock edge of the model, with this cycle's inputs
  function automatic void model_edge(bit we, int addr, int data, bit start);
    if (start) begin
      if (model_pending) begin
        model_working = model_shadow;
        cover_copy++;
      end else begin
        cover_no_copy++;
      end
      if (we && addr == 31)
        cover_commit_at_start++;
    end
    if (we && model_pending && !start)
      cover_write_after_commit++;
    model_pending = (we && addr == 31) || (model_pending && !start);
    if (we)
      model_shadow[addr] = int'(signed'(10'(data)));
  endfunction

  //----------------------------------------------------------------------------
  // Cycle driver and check
  //----------------------------------------------------------------------------

  longint cycle;
  int     errors;
  int     checked;

  task automatic tick();
    expect_t item;
    @(posedge clk);
    cycle++;
    #1;
    while (expected.size() > 0 && expected[0].cycle == cycle) begin
      item = expected.pop_front();
      if (rst_n && int'(signed'(dprime)) != item.value) begin
        if (errors < 20)
          $display("ERROR cycle %0d: d %0d gave %0d, expected %0d", cycle, item.code, signed'(dprime), item.value);
        errors++;
      end
      checked++;
    end
  endtask

  // Drive one cycle and advance the model with it
  task automatic drive(int code, bit we, int addr, int data, bit start);
    expect_t item;
    d           = 8'(code);
    knot_we     = we;
    knot_addr   = 5'(addr);
    knot_data   = 10'(data);
    frame_start = start;
    item.cycle  = cycle + longint'(CURVE_LAT);
    item.code   = code;
    item.value  = curve_map(code);
    expected.push_back(item);
    model_edge(we, addr, data, start);
    tick();
  endtask

  function automatic int random_code();
    return int'($urandom_range(255)) - 128;
  endfunction

  task automatic sweep();
    for (int code = -128; code < 128; code++)
      drive(code, 1'b0, 0, 0, 1'b0);
  endtask

  task automatic write_knot(int addr, int data);
    drive(random_code(), 1'b1, addr, data, 1'b0);
  endtask

  task automatic start_frame();
    drive(random_code(), 1'b0, 0, 0, 1'b1);
  endtask

  task automatic write_bank(int knot [32]);
    for (int i = 0; i < 32; i++)
      write_knot(i, knot[i]);
  endtask

  // Reset with a falling edge, also at time zero
  task automatic apply_reset();
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    model_reset();
    expected.delete();
    repeat (3)
      drive(0, 1'b0, 0, 0, 1'b0);
    expected.delete();
    rst_n = 1'b1;
  endtask

  //----------------------------------------------------------------------------
  // Sequence
  //----------------------------------------------------------------------------

  initial begin
    int bank [32];
    int value;
    cycle  = 0;
    errors = 0;
    apply_reset();

    // Identity after reset
    for (int code = -128; code < 128; code++) begin
      if (curve_map(code) != code) begin
        $display("ERROR model identity differs at %0d", code);
        errors++;
      end
    end
    sweep();

    // Writes without a commit are not copied
    for (int i = 0; i < 31; i++)
      write_knot(i, int'($urandom_range(1023)) - 512);
    start_frame();
    sweep();

    // Commit, then copy at the next frame start
    write_knot(31, 200);
    sweep();
    for (int i = 0; i < 40; i++)
      drive(i * 7 % 256 - 128, 1'b0, 0, 0, i == 20);
    sweep();

    // Frame start without a new commit keeps the working bank
    write_knot(5, -300);
    start_frame();
    sweep();

    // Writes after a commit are copied as they stand at the frame start
    for (int i = 0; i < 32; i++)
      bank[i] = 24 * i - 400;
    write_bank(bank);
    write_knot(3, 111);
    write_knot(17, -222);
    start_frame();
    sweep();

    // Commit in the cycle of a frame start waits for the next one
    for (int i = 0; i < 32; i++)
      bank[i] = 33 * i - 520 < -512 ? -512 : 33 * i - 520;
    for (int i = 0; i < 31; i++)
      write_knot(i, bank[i]);
    drive(random_code(), 1'b1, 31, 480, 1'b1);
    sweep();
    start_frame();
    sweep();

    // Commit in the cycle of a frame start with an earlier commit pending
    write_bank(bank);
    write_knot(0, -100);
    drive(random_code(), 1'b1, 31, 300, 1'b1);
    sweep();
    start_frame();
    sweep();

    // Saturation at both ends
    for (int i = 0; i < 32; i++)
      bank[i] = (i % 2 == 0) ? -512 : 511;
    write_bank(bank);
    start_frame();
    sweep();
    for (int i = 0; i < 32; i++)
      bank[i] = 511;
    write_bank(bank);
    start_frame();
    sweep();

    // Continued last segment, rising and falling
    for (int i = 0; i < 32; i++)
      bank[i] = 32 * i - 512;
    bank[30] = 400;
    bank[31] = 440;
    write_bank(bank);
    start_frame();
    sweep();
    bank[30] = 300;
    bank[31] = 480;
    write_bank(bank);
    start_frame();
    sweep();
    bank[30] = 100;
    bank[31] = -200;
    write_bank(bank);
    start_frame();
    sweep();

    // Random traffic
    for (int n = 0; n < 20000; n++) begin
      value = int'($urandom_range(1023)) - 512;
      drive(random_code(), $urandom_range(3) == 0, int'($urandom_range(31)), value, $urandom_range(60) == 0);
    end

    // Reset returns both banks to identity
    for (int i = 0; i < 32; i++)
      write_knot(i, 0);
    apply_reset();
    sweep();
    start_frame();
    sweep();

    // Commit of one knot copies the reset shadow bank
    write_knot(31, 400);
    start_frame();
    sweep();
    repeat (CURVE_LAT)
      drive(0, 1'b0, 0, 0, 1'b0);

    $display("outputs checked %0d, copies %0d, starts without commit %0d, commit at start %0d, writes after commit %0d",
             checked, cover_copy, cover_no_copy, cover_commit_at_start, cover_write_after_commit);
    $display("saturated high %0d low %0d, continued last segment %0d", cover_high, cover_low, cover_last_segment);
    if (cover_copy == 0 || cover_no_copy == 0 || cover_commit_at_start == 0 || cover_write_after_commit == 0 ||
        cover_high == 0 || cover_low == 0 || cover_last_segment == 0) begin
      $display("ERROR coverage goal missed");
      errors++;
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
