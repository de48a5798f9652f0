//------------------------------------------------------------------------------
// dre_mbist_tb.sv
// Unit test of the memory BIST controller
//------------------------------------------------------------------------------

`timescale 1ns/1ps

module dre_mbist_tb;

    localparam int OPS_PER_PARTITION = 2 * (256 + 4 * 512 + 256);
    localparam int OPS               = 4 * OPS_PER_PARTITION;

    // Partition model: compare latency and the fail port register
    localparam int BIST_CMP_LAT = 4;

    logic            clk;
    logic            hclk;
    logic            rst_n;
    logic            start_toggle;
    logic            hclk_up;
    logic            start_pin;
    logic [3:0]      bist_sel;
    logic [3:0]      bist_we;
    logic [3:0]      bist_re;
    logic [3:0][7:0] bist_addr;
    logic [3:0]      bist_bg;
    logic [3:0]      bist_inv;
    logic [3:0]      bist_cmp;
    logic [3:0]      bist_clear;
    logic [3:0][4:0] bist_fail;
    logic            running;
    logic            done;
    logic            fail;
    logic [19:0]     result;
    logic            done_pulse;

    int errors;

    dre_mbist dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .start_toggle (start_toggle),
        .hclk_up      (hclk_up),
        .start_pin    (start_pin),
        .bist_sel     (bist_sel),
        .bist_we      (bist_we),
        .bist_re      (bist_re),
        .bist_addr    (bist_addr),
        .bist_bg      (bist_bg),
        .bist_inv     (bist_inv),
        .bist_cmp     (bist_cmp),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail),
        .running      (running),
        .done         (done),
        .fail         (fail),
        .result       (result),
        .done_pulse   (done_pulse)
    );

    initial begin
        clk = 1'b0;
        forever #3.5025 clk = ~clk;
    end

    initial begin
        hclk = 1'b0;
        #2.2;
        forever #5.0 hclk = ~hclk;
    end

    task automatic fail_check(input string text);
        errors++;
        if (errors < 30) begin
            $display("ERROR %0t %s", $time, text);
        end
    endtask

    //--------------------------------------------------------------------------
    // Expected march
    //--------------------------------------------------------------------------

    typedef struct packed {
        logic [1:0] partition;
        logic       write;
        logic [7:0] addr;
        logic       bg;
        logic       inv;
    } op_t;

    op_t expected [OPS];

    task automatic build_march();
        int n;
        n = 0;
        for (int p = 0; p < 4; p++) begin
            for (int bg = 0; bg < 2; bg++) begin
                for (int a = 0; a < 256; a++) begin
                    expected[n++] = '{2'(p), 1'b1, 8'(a), 1'(bg), 1'b0};
                end
                for (int a = 0; a < 256; a++) begin
                    expected[n++] = '{2'(p), 1'b0, 8'(a), 1'(bg), 1'b0};
                    expected[n++] = '{2'(p), 1'b1, 8'(a), 1'(bg), 1'b1};
                end
                for (int a = 0; a < 256; a++) begin
                    expected[n++] = '{2'(p), 1'b0, 8'(a), 1'(bg), 1'b1};
                    expected[n++] = '{2'(p), 1'b1, 8'(a), 1'(bg), 1'b0};
                end
                for (int a = 255; a >= 0; a--) begin
                    expected[n++] = '{2'(p), 1'b0, 8'(a), 1'(bg), 1'b0};
                    expected[n++] = '{2'(p), 1'b1, 8'(a), 1'(bg), 1'b1};
                end
                for (int a = 255; a >= 0; a--) begin
                    expected[n++] = '{2'(p), 1'b0, 8'(a), 1'(bg), 1'b1};
                    expected[n++] = '{2'(p), 1'b1, 8'(a), 1'(bg), 1'b0};
                end
                for (int a = 0; a < 256; a++) begin
                    expected[n++] = '{2'(p), 1'b0, 8'(a), 1'(bg), 1'b0};
                end
            end
        end
        if (n != OPS) begin
            $display("ERROR march list has %0d operations", n);
            errors++;
        end
    endtask

    //--------------------------------------------------------------------------
    // Partition collar models
    //--------------------------------------------------------------------------

    function automatic logic [63:0] pattern(input logic bg, input logic inv, input logic [7:0] addr);
        logic [63:0] word;
        for (int i = 0; i < 64; i++) begin
            word[i] = inv ^ (bg & (i[0] ^ addr[0]));
        end
        return word;
    endfunction

    logic [63:0] memory [4][5][256];
    logic [4:0]  compare_pipe [4][BIST_CMP_LAT - 1];
    logic [4:0]  sticky [4];

    // Injected faults: a read bit flip at one address, and a flip of the last read of the run
    logic        fault_enable;
    int          fault_partition;
    int          fault_sram;
    int          fault_addr;
    int          fault_bit;
    logic        last_read_fault;
    int          op_count [4];

    for (genvar p = 0; p < 4; p++) begin : g_partition
        logic [4:0] miss;

        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                for (int s = 0; s < BIST_CMP_LAT - 1; s++) begin
                    compare_pipe[p][s] <= 5'd0;
                end
                sticky[p]    <= 5'd0;
                bist_fail[p] <= 5'd0;
            end else begin
                miss = 5'd0;
                if (bist_re[p] & bist_cmp[p]) begin
                    for (int j = 0; j < 5; j++) begin
                        logic [63:0] data;
                        logic [63:0] want;
                        data = memory[p][j][bist_addr[p]];
                        want = pattern(bist_bg[p], bist_inv[p], bist_addr[p]);
                        if (fault_enable && fault_partition == p && fault_sram == j && fault_addr == int'(bist_addr[p])) begin
                            data[fault_bit] = ~data[fault_bit];
                        end
                        if (last_read_fault && p == 3 && j == 4 && op_count[3] == OPS_PER_PARTITION - 1) begin
                            data[5] = ~data[5];
                        end
                        if (j == 4) begin
                            miss[j] = data[31:0] != want[31:0];
                        end else begin
                            miss[j] = data != want;
                        end
                    end
                end
                if (bist_we[p]) begin
                    for (int j = 0; j < 5; j++) begin
                        memory[p][j][bist_addr[p]] = pattern(bist_bg[p], bist_inv[p], bist_addr[p]);
                    end
                end
                compare_pipe[p][0] <= miss;
                for (int s = 1; s < BIST_CMP_LAT - 1; s++) begin
                    compare_pipe[p][s] <= compare_pipe[p][s - 1];
                end
                if (bist_clear[p]) begin
                    sticky[p] <= 5'd0;
                end else begin
                    sticky[p] <= sticky[p] | compare_pipe[p][BIST_CMP_LAT - 2];
                end
                bist_fail[p] <= sticky[p];
            end
        end
    end

    //--------------------------------------------------------------------------
    // Port monitor
    //--------------------------------------------------------------------------

    longint cycle;
    longint run_start;
    longint first_op;
    longint last_issue;
    int     runs_started;
    int     runs_done;
    logic   running_prev;
    logic   done_prev;
    int     sel_high [4];
    int     since_op [4];
    longint north_sel_fall;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Signals are sampled at the edge that ends the cycle numbered by cycle
    always @(posedge clk) begin
        if (rst_n) begin
            if (running & ~running_prev) begin
                runs_started++;
                run_start  = cycle;
                first_op   = cycle + 4;
                last_issue = first_op + longint'(OPS) - 1;
                for (int p = 0; p < 4; p++) begin
                    op_count[p] = 0;
                end
            end
            if (done & ~done_prev) begin
                runs_done++;
            end

            for (int p = 0; p < 4; p++) begin
                longint delay;
                delay = (p % 2 == 1) ? 1 : 0;
                if (running) begin
                    // Clear, select and deselect cycles
                    if (bist_clear[p] !== (cycle == run_start + 1 + delay)) begin
                        fail_check($sformatf("partition %0d clear %b in cycle %0d of the run", p, bist_clear[p], cycle - run_start));
                    end
                    if (bist_sel[p] !== ((cycle >= run_start + 2 + delay) && (cycle <= last_issue + 9 + delay))) begin
                        fail_check($sformatf("partition %0d select %b in cycle %0d of the run", p, bist_sel[p], cycle - run_start));
                    end
                end
                if (bist_we[p] | bist_re[p] | bist_cmp[p]) begin
                    longint n;
                    n = cycle - first_op - delay;
                    if (!running || n < 0 || n >= longint'(OPS)) begin
                        fail_check($sformatf("partition %0d operation outside the march", p));
                    end else begin
                        op_t want;
                        want = expected[int'(n)];
                        if (want.partition != 2'(p) || bist_we[p] != want.write || bist_re[p] == want.write || bist_cmp[p] != bist_re[p] || bist_addr[p] != want.addr || bist_bg[p] != want.bg || bist_inv[p] != want.inv) begin
                            fail_check($sformatf("partition %0d operation %0d: we %b re %b cmp %b addr %0d bg %b inv %b, expected partition %0d we %b addr %0d bg %b inv %b", p, n, bist_we[p], bist_re[p], bist_cmp[p], bist_addr[p], bist_bg[p], bist_inv[p], want.partition, want.write, want.addr, want.bg, want.inv));
                        end
                    end
                    if (sel_high[p] < 2) begin
                        fail_check($sformatf("partition %0d operation less than two cycles after select", p));
                    end
                    op_count[p]++;
                    since_op[p] = 0;
                end else begin
                    since_op[p]++;
                end
                if (!bist_sel[p] && sel_high[p] > 0 && since_op[p] < 2) begin
                    fail_check($sformatf("partition %0d select fell right after an operation", p));
                end
                if (p == 3 && !bist_sel[p] && sel_high[p] > 0) begin
                    north_sel_fall = cycle;
                end
                sel_high[p] = bist_sel[p] ? sel_high[p] + 1 : 0;
            end

            // End of the run
            if (done & ~done_prev) begin
                if (cycle != last_issue + 13) begin
                    fail_check($sformatf("done in cycle %0d after the last issue, expected 13", cycle - last_issue));
                end
                if (cycle < north_sel_fall + 2) begin
                    fail_check("done before the idle cycle after the northern deselect");
                end
                if (running) begin
                    fail_check("running still set with done");
                end
                if (!done_pulse) begin
                    fail_check("no done pulse with done");
                end
                for (int p = 0; p < 4; p++) begin
                    if (op_count[p] != OPS_PER_PARTITION) begin
                        fail_check($sformatf("partition %0d saw %0d operations", p, op_count[p]));
                    end
                end
            end
            if (done_pulse & ~(done & ~done_prev)) begin
                fail_check("done pulse outside the end of a run");
            end
        end
        if (!rst_n) begin
            for (int p = 0; p < 4; p++) begin
                sel_high[p] = 0;
                since_op[p] = 10;
            end
        end
        running_prev <= running;
        done_prev    <= done;
    end

    //--------------------------------------------------------------------------
    // Stimulus helpers
    //--------------------------------------------------------------------------

    task automatic flip_register_start();
        @(posedge hclk);
        #0.1;
        start_toggle = ~start_toggle;
    endtask

    // Pixel edges from a change to the first cycle with running set
    task automatic expect_start_after(input int edges, input string text);
        for (int i = 1; i <= edges; i++) begin
            @(posedge clk);
            #0.1;
            if (running !== (i == edges)) begin
                fail_check($sformatf("%s: running %b after edge %0d, expected from edge %0d", text, running, i, edges));
            end
        end
    endtask

    task automatic wait_done();
        while (!running) begin
            @(posedge clk);
        end
        while (!done) begin
            @(posedge clk);
        end
        repeat (3) @(posedge clk);
    endtask

    task automatic expect_idle(input int cycles, input string text);
        for (int i = 0; i < cycles; i++) begin
            @(posedge clk);
            if (running) begin
                fail_check($sformatf("%s: a run started", text));
                return;
            end
        end
    endtask

    task automatic expect_result(input logic [19:0] want, input string text);
        if (!done || result !== want || fail !== (want != 20'd0)) begin
            fail_check($sformatf("%s: done %b result %h fail %b, expected result %h", text, done, result, fail, want));
        end
    endtask

    //--------------------------------------------------------------------------
    // Sequence
    //--------------------------------------------------------------------------

    int runs_before;

    initial begin
        errors          = 0;
        cycle           = 0;
        runs_started    = 0;
        runs_done       = 0;
        running_prev    = 1'b0;
        done_prev       = 1'b0;
        north_sel_fall  = 0;
        fault_enable    = 1'b0;
        last_read_fault = 1'b0;
        fault_partition = 0;
        fault_sram      = 0;
        fault_addr      = 0;
        fault_bit       = 0;
        for (int p = 0; p < 4; p++) begin
            sel_high[p] = 0;
            since_op[p] = 10;
            op_count[p] = 0;
            for (int j = 0; j < 5; j++) begin
                for (int a = 0; a < 256; a++) begin
                    memory[p][j][a] = {$urandom, $urandom};
                end
            end
        end
        build_march();

        start_toggle = 1'b0;
        start_pin    = 1'b0;
        hclk_up      = 1'b1;
        rst_n        = 1'b0;
        #30.0;
        rst_n = 1'b1;
        repeat (10) @(posedge clk);
        if (running || done || fail || bist_sel != 4'd0) begin
            fail_check("not idle after reset");
        end

        // Start from the register
        flip_register_start();
        expect_start_after(4, "register start");
        wait_done();
        expect_result(20'd0, "clean run from the register");

        // Start from the pin, with a bit flip at partition 1, SRAM 2, address 17
        fault_enable    = 1'b1;
        fault_partition = 1;
        fault_sram      = 2;
        fault_addr      = 17;
        fault_bit       = 40;
        @(negedge clk);
        #1.0;
        start_pin = 1'b1;
        expect_start_after(3, "pin start");
        #100.0;
        start_pin = 1'b0;
        wait_done();
        expect_result(20'h00080, "partition 1 SRAM 2 fault");
        fault_enable = 1'b0;

        // Both at once: the pin path is one stage shorter, the register start then meets a run
        runs_before = runs_started;
        @(posedge hclk);
        #0.1;
        start_toggle = ~start_toggle;
        start_pin    = 1'b1;
        expect_start_after(3, "pin and register together");
        wait_done();
        expect_result(20'd0, "clean run from both");
        start_pin = 1'b0;
        expect_idle(50, "after a run started by both");
        if (runs_started != runs_before + 1) begin
            fail_check("two starts together gave more than one run");
        end

        // Both arriving in the same cycle at the controller
        runs_before = runs_started;
        @(posedge hclk);
        #0.1;
        start_toggle = ~start_toggle;
        @(posedge clk);
        #0.1;
        start_pin = 1'b1;
        wait_done();
        start_pin = 1'b0;
        expect_idle(50, "after starts in one cycle");
        if (runs_started != runs_before + 1) begin
            fail_check("starts in one cycle gave more than one run");
        end

        // Starts while running, and a fault seen only by the last compare of partition 3
        last_read_fault = 1'b1;
        runs_before     = runs_started;
        flip_register_start();
        repeat (6) @(posedge clk);
        for (int i = 0; i < 6; i++) begin
            repeat (3000) @(posedge clk);
            flip_register_start();
            @(negedge clk);
            start_pin = 1'b1;
            repeat (5) @(posedge clk);
            start_pin = 1'b0;
        end
        wait_done();
        expect_result(20'h80000, "fault on the last compare of partition 3");
        expect_idle(50, "after starts while running");
        if (runs_started != runs_before + 1) begin
            fail_check("a start while running was taken");
        end
        last_read_fault = 1'b0;

        // A register toggle while the hclk side is in reset starts nothing
        hclk_up = 1'b0;
        repeat (2) @(posedge clk);
        flip_register_start();
        expect_idle(20, "toggle during hclk reset");
        hclk_up = 1'b1;
        expect_idle(20, "after hclk reset");

        // A pin held high through a pixel reset starts nothing
        start_pin = 1'b1;
        rst_n     = 1'b0;
        #40.0;
        rst_n = 1'b1;
        expect_idle(30, "pin high through reset");
        if (done) begin
            fail_check("done not cleared by reset");
        end
        start_pin = 1'b0;

        // A rising edge right after the first pixel edge after a reset starts a run
        runs_before = runs_started;
        rst_n = 1'b0;
        #40.0;
        rst_n = 1'b1;
        @(posedge clk);
        #0.5;
        start_pin = 1'b1;
        repeat (8) @(posedge clk);
        if (runs_started != runs_before + 1) begin
            fail_check("pin edge after the first cycle out of reset did not start a run");
        end
        wait_done();
        start_pin = 1'b0;
        expect_result(20'd0, "run from a pin edge right after reset");

        // A pixel reset during a run
        flip_register_start();
        repeat (2000) @(posedge clk);
        #1.0;
        rst_n = 1'b0;
        #1.0;
        if (running || bist_sel != 4'd0 || done) begin
            fail_check("reset during a run left the controller busy");
        end
        #40.0;
        rst_n = 1'b1;
        expect_idle(30, "after reset during a run");
        running_prev = 1'b0;

        // Restart after that reset
        @(negedge clk);
        start_pin = 1'b1;
        wait_done();
        start_pin = 1'b0;
        expect_result(20'd0, "run after reset");

        // One run was cut short by the pixel reset
        if (runs_done != runs_started - 1) begin
            fail_check($sformatf("%0d runs started, %0d done", runs_started, runs_done));
        end
        if (runs_started != 8) begin
            fail_check($sformatf("%0d runs started, expected 8", runs_started));
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
