//------------------------------------------------------------------------------
// dre_solver_tb.sv
// Unit bench of the histogram merge, solver and knot bus
//------------------------------------------------------------------------------

module dre_solver_tb;

    localparam int DEPTH = dre_pkg::WINDOW_DEPTH;

    // Northern partitions see one more register each way
    localparam logic [3:0] NORTH = 4'b1010;

    // Cycles from a start of frame at the top to the partitions' clear
    localparam int SOF_TO_PARTITION = 4;

    localparam int TIMEOUT = 20000;

    localparam int OUTCOME_DONE    = 0;
    localparam int OUTCOME_SKIPPED = 1;
    localparam int OUTCOME_LATE    = 2;
    localparam int OUTCOME_NONE    = 3;

    //--------------------------------------------------------------------------
    // Clock, reset and configuration
    //--------------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        clear = 1'b0;
    logic [1:0]  frame_start = 2'b00;

    logic        cfg_solve_enable;
    logic [7:0]  cfg_comfort_min;
    logic [7:0]  cfg_comfort_max;
    logic [7:0]  cfg_percentile_low;
    logic [8:0]  cfg_percentile_high;
    logic [7:0]  cfg_range_min;
    logic [6:0]  cfg_slope_min;
    logic [6:0]  cfg_slope_max;
    logic [1:0]  cfg_filter_shift;
    logic [15:0] cfg_weight_min;

    always #5 clk = ~clk;

    //--------------------------------------------------------------------------
    // Design under test, connected as in the top
    //--------------------------------------------------------------------------

    logic [3:0]  hist_done;
    logic [3:0]  hist_rd;
    logic [3:0]  hist_clr;
    logic [7:0]  hist_addr [4];
    logic [31:0] hist_data [4];
    logic [3:0]  hist_valid;

    logic        merge_start;
    logic        merge_done;
    logic        merge_abort;
    logic [41:0] merge_total;
    logic [7:0]  merge_bin_low;
    logic [7:0]  merge_bin_high;
    logic        solver_busy;
    logic        bcast_busy;
    logic        knot_valid;
    logic [4:0]  knot_index;
    logic [9:0]  knot_value;
    logic        solve_done;
    logic        solve_skipped;
    logic        solve_late;
    logic        knot_we;
    logic [4:0]  knot_addr;
    logic [9:0]  knot_data;

    dre_hist_merge u_merge (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (1'b0),
        .clear               (clear),
        .frame_start         (frame_start),
        .solver_busy         (solver_busy),
        .cfg_percentile_low  (cfg_percentile_low),
        .cfg_percentile_high (cfg_percentile_high),
        .hist0_done          (hist_done[0]),
        .hist0_rd            (hist_rd[0]),
        .hist0_clr           (hist_clr[0]),
        .hist0_addr          (hist_addr[0]),
        .hist0_data          (hist_data[0]),
        .hist0_valid         (hist_valid[0]),
        .hist1_done          (hist_done[1]),
        .hist1_rd            (hist_rd[1]),
        .hist1_clr           (hist_clr[1]),
        .hist1_addr          (hist_addr[1]),
        .hist1_data          (hist_data[1]),
        .hist1_valid         (hist_valid[1]),
        .hist2_done          (hist_done[2]),
        .hist2_rd            (hist_rd[2]),
        .hist2_clr           (hist_clr[2]),
        .hist2_addr          (hist_addr[2]),
        .hist2_data          (hist_data[2]),
        .hist2_valid         (hist_valid[2]),
        .hist3_done          (hist_done[3]),
        .hist3_rd            (hist_rd[3]),
        .hist3_clr           (hist_clr[3]),
        .hist3_addr          (hist_addr[3]),
        .hist3_data          (hist_data[3]),
        .hist3_valid         (hist_valid[3]),
        .merge_start         (merge_start),
        .merge_done          (merge_done),
        .merge_abort         (merge_abort),
        .merge_total         (merge_total),
        .merge_bin_low       (merge_bin_low),
        .merge_bin_high      (merge_bin_high)
    );

    dre_solver u_solver (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .clear            (clear),
        .frame_start      (frame_start),
        .cfg_solve_enable (cfg_solve_enable),
        .cfg_comfort_min  (cfg_comfort_min),
        .cfg_comfort_max  (cfg_comfort_max),
        .cfg_range_min    (cfg_range_min),
        .cfg_slope_min    (cfg_slope_min),
        .cfg_slope_max    (cfg_slope_max),
        .cfg_filter_shift (cfg_filter_shift),
        .cfg_weight_min   (cfg_weight_min),
        .merge_start      (merge_start),
        .merge_done       (merge_done),
        .merge_abort      (merge_abort),
        .merge_total      (merge_total),
        .merge_bin_low    (merge_bin_low),
        .merge_bin_high   (merge_bin_high),
        .bcast_busy       (bcast_busy),
        .solver_busy      (solver_busy),
        .knot_valid       (knot_valid),
        .knot_index       (knot_index),
        .knot_value       (knot_value),
        .solve_done       (solve_done),
        .solve_skipped    (solve_skipped),
        .solve_late       (solve_late)
    );

    dre_knot_bcast u_bcast (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .clear      (clear),
        .knot_valid (knot_valid),
        .knot_index (knot_index),
        .knot_value (knot_value),
        .bcast_busy (bcast_busy),
        .knot_we    (knot_we),
        .knot_addr  (knot_addr),
        .knot_data  (knot_data)
    );

    //--------------------------------------------------------------------------
    // Partition histogram ports
    //--------------------------------------------------------------------------

    // Each partition answers a read latency[p] cycles after it sees it (4 in
    // the specification) and only while its histogram is done, as the real one may
    // ignore reads in any other state.
    logic [31:0] histogram [4][256];
    logic [3:0]  part_done;
    int          latency [4];

    logic [3:0]  part_rd;
    logic [3:0]  part_clr;
    logic [7:0]  part_addr [4];
    logic [3:0]  part_valid;
    logic [31:0] part_data [4];

    logic [3:0]  far_rd;
    logic [3:0]  far_clr;
    logic [7:0]  far_addr [4];
    logic [3:0]  far_valid;
    logic [31:0] far_data [4];
    logic [3:0]  far_done;

    logic [15:0] pipe_valid [4];
    logic [31:0] pipe_data [4][16];
    logic [SOF_TO_PARTITION-1:0] sof_delay;

    always @(posedge clk) begin
        far_rd    <= hist_rd;
        far_clr   <= hist_clr;
        far_valid <= part_valid;
        far_done  <= part_done;
        for (int p = 0; p < 4; p++) begin
            far_addr[p] <= hist_addr[p];
            far_data[p] <= part_data[p];
        end
        sof_delay <= {sof_delay[SOF_TO_PARTITION-2:0], |frame_start};
    end

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            part_rd[p]    = NORTH[p] ? far_rd[p] : hist_rd[p];
            part_clr[p]   = NORTH[p] ? far_clr[p] : hist_clr[p];
            part_addr[p]  = NORTH[p] ? far_addr[p] : hist_addr[p];
            hist_valid[p] = NORTH[p] ? far_valid[p] : part_valid[p];
            hist_data[p]  = NORTH[p] ? far_data[p] : part_data[p];
            hist_done[p]  = NORTH[p] ? far_done[p] : part_done[p];
        end
    end

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            part_valid[p] = pipe_valid[p][0];
            part_data[p]  = pipe_data[p][0];
        end
    end

    always @(posedge clk) begin
        for (int p = 0; p < 4; p++) begin
            pipe_valid[p] <= {1'b0, pipe_valid[p][15:1]};
            for (int k = 0; k < 15; k++) begin
                pipe_data[p][k] <= pipe_data[p][k + 1];
            end
            if (part_rd[p] & part_done[p]) begin
                pipe_valid[p][latency[p] - 1]   <= 1'b1;
                pipe_data[p][latency[p] - 1]    <= histogram[p][part_addr[p]];
                if (part_clr[p]) begin
                    histogram[p][part_addr[p]] <= 32'd0;
                    if (part_addr[p] == 8'd255) begin
                        part_done[p] <= 1'b0;
                    end
                end
            end
            // A start of frame in DONE drops the unread frame
            if (sof_delay[SOF_TO_PARTITION-1] | clear) begin
                part_done[p] <= 1'b0;
            end
        end
    end

    //--------------------------------------------------------------------------
    // Monitors
    //--------------------------------------------------------------------------

    longint cycle = 0;
    int     knot_count;
    int     knot_seen_addr [$];
    int     knot_seen_data [$];
    longint knot_seen_cycle [$];
    int     done_events = 0;
    int     skipped_events = 0;
    int     late_events = 0;
    longint last_event_cycle;
    longint merge_start_cycle;
    longint merge_cycles;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (knot_we) begin
            knot_seen_addr.push_back(int'(knot_addr));
            knot_seen_data.push_back(int'($signed(knot_data)));
            knot_seen_cycle.push_back(cycle);
        end
        if (merge_start) begin
            merge_start_cycle <= cycle;
        end
        if (merge_done) begin
            merge_cycles <= cycle - merge_start_cycle;
        end
        if (solve_done) begin
            done_events <= done_events + 1;
            last_event_cycle <= cycle;
        end
        if (solve_skipped) begin
            skipped_events <= skipped_events + 1;
            last_event_cycle <= cycle;
        end
        if (solve_late) begin
            late_events <= late_events + 1;
            last_event_cycle <= cycle;
        end
    end

    //--------------------------------------------------------------------------
    // Reference, from the specification's formulas
    //--------------------------------------------------------------------------

    int     ref_filter [32];
    int     expect_filter [32];
    int     expect_knots [32];
    int     expect_targets [32];
    int     expect_outcome;
    int     expect_bound_steps;
    longint expect_total;
    int     expect_bin_low;
    int     expect_bin_high;

    function automatic int clamp(int v, int low, int high);
        if (v < low) begin
            return low;
        end
        if (v > high) begin
            return high;
        end
        return v;
    endfunction

    task automatic reference_identity();
        for (int i = 0; i < 32; i++) begin
            ref_filter[i] = 16 * 4 * (-128 + 8 * i);
        end
    endtask

    task automatic reference_solve();
        longint total;
        longint threshold_low;
        longint threshold_high;
        longint cumulative;
        longint merged;
        int     b_lo;
        int     b_hi;
        int     d_lo;
        int     d_hi;
        int     cmin;
        int     cmax;
        int     r;
        int     sc2;
        int     g;
        int     x;
        int     a;
        total = 0;
        for (int b = 0; b < 256; b++) begin
            for (int p = 0; p < 4; p++) begin
                total += longint'(histogram[p][b]);
            end
        end
        threshold_low  = (total * longint'(cfg_percentile_low)) >> 8;
        threshold_high = (total * longint'(cfg_percentile_high)) >> 8;
        b_lo = -1;
        b_hi = -1;
        cumulative = 0;
        for (int b = 0; b < 256; b++) begin
            merged = 0;
            for (int p = 0; p < 4; p++) begin
                merged += longint'(histogram[p][b]);
            end
            cumulative += merged;
            if ((b_lo < 0) && (cumulative > threshold_low)) begin
                b_lo = b;
            end
            if ((b_hi < 0) && (cumulative >= threshold_high)) begin
                b_hi = b;
            end
        end
        if (b_hi < 0) begin
            b_hi = 255;
        end
        if (b_lo < 0) begin
            b_lo = 255;
        end
        expect_total    = total;
        expect_bin_low  = b_lo;
        expect_bin_high = b_hi;
        d_lo = b_lo - 128;
        d_hi = b_hi - 128;
        cmin = int'($signed(cfg_comfort_min));
        cmax = int'($signed(cfg_comfort_max));
        expect_bound_steps = 0;

        // Skip rules
        if (!cfg_solve_enable || ((total >> 8) < longint'(cfg_weight_min)) || (total == 0) || (d_lo > d_hi) || (cmin > cmax)) begin
            expect_outcome = OUTCOME_SKIPPED;
            return;
        end
        expect_outcome = OUTCOME_DONE;

        // Targets
        r   = d_hi - d_lo;
        if (r < ((cfg_range_min > 0) ? int'(cfg_range_min) : 1)) begin
            r = (cfg_range_min > 0) ? int'(cfg_range_min) : 1;
        end
        sc2 = d_lo + d_hi;
        g   = (256 * (cmax - cmin)) / r;
        if (g > 256) begin
            g = 256;
        end
        for (int i = 0; i < 32; i++) begin
            x = -128 + 8 * i;
            if ((d_lo >= cmin) && (d_hi <= cmax)) begin
                expect_targets[i] = 4 * x;
            end else begin
                expect_targets[i] = 2 * (cmin + cmax) + (((2 * x - sc2) * g) >>> 7);
            end
        end

        // Slope clip, comfort, change limit
        if (cfg_slope_min <= cfg_slope_max) begin
            for (int i = 1; i < 32; i++) begin
                expect_targets[i] = clamp(expect_targets[i], expect_targets[i - 1] + int'(cfg_slope_min), expect_targets[i - 1] + int'(cfg_slope_max));
            end
        end
        for (int i = 0; i < 32; i++) begin
            expect_targets[i] = clamp(expect_targets[i], 4 * cmin, 4 * cmax);
        end
        for (int i = 0; i < 32; i++) begin
            x = -128 + 8 * i;
            expect_targets[i] = clamp(expect_targets[i], 4 * x - 8 * DEPTH, 4 * x + 8 * DEPTH);
        end

        // Filter and broadcast values
        a = int'(cfg_filter_shift);
        for (int i = 0; i < 32; i++) begin
            expect_filter[i] = ref_filter[i] + ((16 * expect_targets[i] - ref_filter[i]) >>> a);
            expect_knots[i]  = (expect_filter[i] + 8) >>> 4;
        end

        // Last-segment bound
        x = -128 + 8 * 31;
        while ((expect_knots[31] > expect_knots[30])
               && (expect_knots[31] > 4 * x - 8 * DEPTH)
               && (expect_knots[31] + (((expect_knots[31] - expect_knots[30]) * 7) >>> 3) > 4 * cmax)) begin
            expect_knots[31] = expect_knots[31] - 1;
            expect_bound_steps++;
        end
    endtask

    //--------------------------------------------------------------------------
    // Scenes
    //--------------------------------------------------------------------------

    int errors = 0;
    int frames = 0;
    int outcome_count [3] = '{0, 0, 0};
    longint worst_cycles = 0;
    longint last_cycles;
    int     bound_frames = 0;

    task automatic fail(string message);
        errors++;
        $display("ERROR frame %0d: %s", frames, message);
    endtask

    task automatic scene_clear();
        for (int p = 0; p < 4; p++) begin
            for (int b = 0; b < 256; b++) begin
                histogram[p][b] = 32'd0;
            end
        end
    endtask

    // Weight w on disparity d, split over the partitions of both eyes
    task automatic scene_add(int d, longint w);
        longint share;
        longint value;
        share = w / 4;
        for (int p = 0; p < 4; p++) begin
            value = longint'(histogram[p][d + 128]) + ((p == 3) ? (w - 3 * share) : share);
            if (value > 64'hFFFF_FFFF) begin
                value = 64'hFFFF_FFFF;
            end
            histogram[p][d + 128] = value[31:0];
        end
    endtask

    task automatic scene_spread(int d_first, int d_last, longint w);
        for (int d = d_first; d <= d_last; d++) begin
            scene_add(d, w);
        end
    endtask

    task automatic scene_random();
        int centre;
        int half;
        int count;
        scene_clear();
        centre = $urandom_range(0, 255) - 128;
        half   = $urandom_range(0, 100);
        count  = $urandom_range(1, 60);
        for (int n = 0; n < count; n++) begin
            int d;
            d = centre + int'($urandom_range(0, 2 * half)) - half;
            if (d < -128) begin
                d = -128;
            end
            if (d > 127) begin
                d = 127;
            end
            case ($urandom_range(0, 3))
                0: scene_add(d, longint'($urandom_range(0, 255)));
                1: scene_add(d, longint'($urandom_range(0, 65535)));
                2: scene_add(d, longint'($urandom()) * 4);
                default: scene_add(d, longint'($urandom_range(0, 20000000)));
            endcase
        end
        // Bins of one partition at saturation now and then
        if ($urandom_range(0, 9) == 0) begin
            for (int b = 0; b < 256; b++) begin
                if ($urandom_range(0, 3) == 0) begin
                    histogram[$urandom_range(0, 3)][b] = 32'hFFFF_FFFF;
                end
            end
        end
    endtask

    task automatic config_default();
        cfg_solve_enable    = 1'b1;
        cfg_comfort_min     = 8'hD8;
        cfg_comfort_max     = 8'h28;
        cfg_percentile_low  = 8'd5;
        cfg_percentile_high = 9'd251;
        cfg_range_min       = 8'd16;
        cfg_slope_min       = 7'd0;
        cfg_slope_max       = 7'd64;
        cfg_filter_shift    = 2'd2;
        cfg_weight_min      = 16'd16;
    endtask

    task automatic config_random();
        int cmin;
        int cmax;
        cmin = $urandom_range(0, 255) - 128;
        cmax = $urandom_range(0, 255) - 128;
        if ($urandom_range(0, 7) != 0 && cmin > cmax) begin
            int swap;
            swap = cmin;
            cmin = cmax;
            cmax = swap;
        end
        cfg_solve_enable    = ($urandom_range(0, 15) != 0);
        cfg_comfort_min     = 8'(cmin);
        cfg_comfort_max     = 8'(cmax);
        cfg_percentile_low  = 8'($urandom_range(0, 40));
        cfg_percentile_high = 9'($urandom_range(200, 256));
        if ($urandom_range(0, 7) == 0) begin
            cfg_percentile_low  = 8'($urandom_range(0, 255));
            cfg_percentile_high = 9'($urandom_range(0, 511));
        end
        cfg_range_min    = 8'($urandom_range(0, 80));
        cfg_slope_min    = 7'($urandom_range(0, 40));
        cfg_slope_max    = 7'($urandom_range(20, 127));
        cfg_filter_shift = 2'($urandom_range(0, 3));
        cfg_weight_min   = 16'($urandom_range(0, 40));
        if ($urandom_range(0, 7) == 0) begin
            cfg_weight_min = 16'($urandom_range(0, 65535));
        end
    endtask

    //--------------------------------------------------------------------------
    // Frame
    //--------------------------------------------------------------------------

    task automatic wait_cycles(int n);
        repeat (n) begin
            @(negedge clk);
        end
    endtask

    task automatic pulse_sof(int eye);
        @(negedge clk);
        frame_start[eye] = 1'b1;
        @(negedge clk);
        frame_start = 2'b00;
    endtask

    // Marks all four histograms done and waits for the solve. A start of
    // frame is sent sof_after cycles after that (never if negative), or
    // sof_after_merge cycles after the merge ends.
    task automatic run_frame(int want, string name, int sof_after = -1, int sof_after_merge = -1, int sof_after_knot = -1, string sof_in_state = "");
        longint start_cycle;
        int     events_before [3];
        int     got;
        int     waited;
        int     expected;
        int     countdown;
        frames++;
        reference_solve();
        expected = (want == OUTCOME_NONE) ? expect_outcome : want;
        if ((want == OUTCOME_SKIPPED) && (expect_outcome != OUTCOME_SKIPPED)) begin
            fail($sformatf("%s: scene does not skip in the reference", name));
        end
        knot_seen_addr.delete();
        knot_seen_data.delete();
        knot_seen_cycle.delete();
        events_before[0] = done_events;
        events_before[1] = skipped_events;
        events_before[2] = late_events;

        @(negedge clk);
        part_done   = 4'hF;
        start_cycle = cycle;
        got         = OUTCOME_NONE;
        waited      = 0;
        countdown   = -1;
        while ((got == OUTCOME_NONE) && (waited < TIMEOUT)) begin
            @(negedge clk);
            waited++;
            frame_start = 2'b00;
            if ((sof_after >= 0) && (waited == sof_after)) begin
                frame_start[0] = 1'b1;
            end
            if (countdown == 0) begin
                frame_start[1] = 1'b1;
            end
            if (countdown >= 0) begin
                countdown--;
            end
            if (merge_done & (sof_after_merge >= 0)) begin
                countdown       = sof_after_merge;
                sof_after_merge = -1;
            end
            if ((sof_after_knot >= 0) && (knot_seen_addr.size() == sof_after_knot + 1)) begin
                frame_start[1] = 1'b1;
                sof_after_knot = -1;
            end
            if ((sof_in_state != "") && (u_solver.state.name() == sof_in_state)) begin
                frame_start[0] = 1'b1;
                sof_in_state   = "";
            end
            if (done_events != events_before[0]) begin
                got = OUTCOME_DONE;
            end else if (skipped_events != events_before[1]) begin
                got = OUTCOME_SKIPPED;
            end else if (late_events != events_before[2]) begin
                got = OUTCOME_LATE;
            end
        end
        frame_start = 2'b00;
        wait_cycles(4);

        if (got == OUTCOME_NONE) begin
            fail($sformatf("%s: no outcome within %0d cycles", name, TIMEOUT));
            return;
        end
        outcome_count[got]++;
        if (got != expected) begin
            fail($sformatf("%s: outcome %0d, expected %0d", name, got, expected));
        end
        if ((done_events + skipped_events + late_events) != (events_before[0] + events_before[1] + events_before[2] + 1)) begin
            fail($sformatf("%s: more than one outcome", name));
        end

        // Merge results
        if ((got != OUTCOME_LATE) && ((merge_total != expect_total[41:0]) || (int'(merge_bin_low) != expect_bin_low) || (int'(merge_bin_high) != expect_bin_high))) begin
            fail($sformatf("%s: merge T=%0d b_lo=%0d b_hi=%0d, expected T=%0d b_lo=%0d b_hi=%0d", name, merge_total, merge_bin_low, merge_bin_high, expect_total, expect_bin_low, expect_bin_high));
        end
        if ((got != OUTCOME_LATE) && (part_done != 4'h0)) begin
            fail($sformatf("%s: histograms not all read and cleared", name));
        end

        // Knots on the bus
        if (got == OUTCOME_DONE) begin
            if (knot_seen_addr.size() != 32) begin
                fail($sformatf("%s: %0d knot writes", name, knot_seen_addr.size()));
            end else begin
                for (int i = 0; i < 32; i++) begin
                    if (knot_seen_addr[i] != i) begin
                        fail($sformatf("%s: write %0d to knot %0d", name, i, knot_seen_addr[i]));
                    end
                    if (knot_seen_cycle[i] != knot_seen_cycle[0] + longint'(i)) begin
                        fail($sformatf("%s: knot %0d not in the cycle after knot %0d", name, i, i - 1));
                    end
                    if (knot_seen_data[i] != expect_knots[i]) begin
                        fail($sformatf("%s: knot %0d = %0d, expected %0d", name, i, knot_seen_data[i], expect_knots[i]));
                    end
                end
                last_cycles = knot_seen_cycle[31] - start_cycle;
                if (last_cycles > worst_cycles) begin
                    worst_cycles = last_cycles;
                end
            end
            for (int i = 0; i < 32; i++) begin
                ref_filter[i] = expect_filter[i];
            end
            if (expect_bound_steps > 0) begin
                bound_frames++;
            end
            if ($test$plusargs("verbose")) begin
                $display("frame %0d %s: knot 31 after %0d cycles, %0d bound steps, merge %0d cycles", frames, name, last_cycles, expect_bound_steps, merge_cycles);
            end
        end else if (knot_seen_addr.size() != 0) begin
            fail($sformatf("%s: %0d knot writes without a broadcast", name, knot_seen_addr.size()));
        end

        // The next merge must not start within the guard after a start of frame
        wait_cycles(40);
        if (part_done != 4'h0) begin
            part_done = 4'h0;
            wait_cycles(4);
        end
    endtask

    task automatic check_identity_broadcast(string name);
        if (knot_seen_addr.size() != 32) begin
            fail($sformatf("%s: %0d identity writes", name, knot_seen_addr.size()));
            return;
        end
        for (int i = 0; i < 32; i++) begin
            if ((knot_seen_addr[i] != i) || (knot_seen_data[i] != 32 * i - 512)) begin
                fail($sformatf("%s: identity write %0d is knot %0d = %0d", name, i, knot_seen_addr[i], knot_seen_data[i]));
            end
        end
    endtask

    task automatic pulse_clear(string name);
        knot_seen_addr.delete();
        knot_seen_data.delete();
        knot_seen_cycle.delete();
        @(negedge clk);
        clear = 1'b1;
        wait_cycles(20);
        clear = 1'b0;
        wait_cycles(50);
        reference_identity();
        check_identity_broadcast(name);
    endtask

    // A one-cycle clear once the solver reaches the named state
    task automatic clear_in_state(string state_name);
        int events_total;
        int waited;
        events_total = done_events + skipped_events + late_events;
        scene_clear();
        scene_spread(-100, 100, 3000);
        @(negedge clk);
        part_done = 4'hF;
        waited    = 0;
        while ((u_solver.state.name() != state_name) && (waited < TIMEOUT)) begin
            @(negedge clk);
            waited++;
        end
        wait_cycles(3);
        knot_seen_addr.delete();
        knot_seen_data.delete();
        knot_seen_cycle.delete();
        clear = 1'b1;
        @(negedge clk);
        clear = 1'b0;
        wait_cycles(100);
        if ((done_events + skipped_events + late_events) != events_total) begin
            fail($sformatf("clear in %s raised a solve event", state_name));
        end
        check_identity_broadcast($sformatf("clear in %s", state_name));
        reference_identity();
        scene_clear();
        scene_spread(-90, 110, 3000);
        run_frame(OUTCOME_DONE, $sformatf("frame after clear in %s", state_name));
    endtask

    //--------------------------------------------------------------------------
    // Filter convergence
    //--------------------------------------------------------------------------

    int settled_above [32];
    int settled_below [32];

    task automatic converge(int shift, int from_above);
        int frames_needed;
        frames_needed = 6 + 24 * shift;
        pulse_clear("filter restart");
        config_default();
        cfg_filter_shift = 2'(shift);
        cfg_comfort_min  = (from_above != 0) ? 8'd100 : 8'h9C;
        cfg_comfort_max  = (from_above != 0) ? 8'd100 : 8'h9C;
        for (int n = 0; n < 12; n++) begin
            scene_clear();
            scene_spread(-100, 100, 5000);
            run_frame(OUTCOME_DONE, "filter preset");
        end

        // Every knot starts on the chosen side of its target
        config_default();
        cfg_filter_shift = 2'(shift);
        scene_clear();
        scene_spread(-100, 100, 5000);
        reference_solve();
        for (int i = 0; i < 32; i++) begin
            if ((from_above != 0) ? (ref_filter[i] <= 16 * expect_targets[i]) : (ref_filter[i] >= 16 * expect_targets[i])) begin
                fail($sformatf("filter preset leaves knot %0d on the wrong side", i));
            end
        end

        for (int n = 0; n < frames_needed; n++) begin
            scene_clear();
            scene_spread(-100, 100, 5000);
            run_frame(OUTCOME_DONE, "filter settle");
        end
        for (int i = 0; i < 32; i++) begin
            if (from_above != 0) begin
                settled_above[i] = knot_seen_data[i];
            end else begin
                settled_below[i] = knot_seen_data[i];
            end
        end
    endtask

    //--------------------------------------------------------------------------
    // Sequence
    //--------------------------------------------------------------------------

    initial begin
        for (int p = 0; p < 4; p++) begin
            latency[p]    = 4;
            pipe_valid[p] = 16'd0;
        end
        part_done = 4'h0;
        sof_delay = '0;
        config_default();
        scene_clear();
        reference_identity();
        wait_cycles(5);
        rst_n = 1'b1;
        wait_cycles(20);
        if (knot_seen_addr.size() != 0) begin
            fail("knot writes after reset");
        end

        // Wide scene, compressed
        scene_clear();
        scene_spread(-100, 100, 3000);
        run_frame(OUTCOME_DONE, "wide scene");
        scene_clear();
        scene_spread(-128, 127, 1000);
        scene_add(-128, 4000000);
        scene_add(127, 4000000);
        run_frame(OUTCOME_DONE, "full range scene");

        // Comfort width equal to the range, one above and one below
        cfg_percentile_low  = 8'd0;
        cfg_percentile_high = 9'd256;
        for (int spread = 79; spread <= 81; spread++) begin
            scene_clear();
            scene_spread(-20, -20 + spread, 3000);
            run_frame(OUTCOME_DONE, $sformatf("range %0d against comfort width 80", spread));
        end
        config_default();

        // Flat scenes: the range floor, and RANGE_MIN = 0 taken as 1
        scene_clear();
        scene_add(80, 1000000);
        run_frame(OUTCOME_DONE, "flat scene outside comfort");
        cfg_range_min = 8'd0;
        scene_clear();
        scene_add(-70, 1000000);
        run_frame(OUTCOME_DONE, "flat scene, RANGE_MIN 0");
        cfg_comfort_min = 8'd10;
        cfg_comfort_max = 8'd10;
        scene_clear();
        scene_add(-70, 1000000);
        run_frame(OUTCOME_DONE, "flat scene, RANGE_MIN 0, CMIN = CMAX");
        config_default();
        scene_clear();
        scene_add(10, 1000000);
        run_frame(OUTCOME_DONE, "flat scene inside comfort");

        // Scene inside the comfort zone: identity, clamped
        scene_clear();
        scene_spread(-30, 30, 20000);
        run_frame(OUTCOME_DONE, "scene inside comfort");

        // Extreme percentiles
        cfg_percentile_low  = 8'd200;
        cfg_percentile_high = 9'd50;
        scene_clear();
        scene_spread(-60, 60, 20000);
        run_frame(OUTCOME_SKIPPED, "low percentile above high");
        cfg_percentile_low  = 8'd0;
        cfg_percentile_high = 9'd0;
        scene_clear();
        scene_spread(-60, 60, 20000);
        run_frame(OUTCOME_SKIPPED, "both percentiles 0");
        cfg_percentile_low  = 8'd255;
        cfg_percentile_high = 9'd256;
        scene_clear();
        scene_spread(-60, 60, 20000);
        run_frame(OUTCOME_DONE, "percentiles 255 and 256");
        cfg_percentile_low  = 8'd0;
        cfg_percentile_high = 9'd511;
        scene_clear();
        scene_spread(-90, 20, 20000);
        run_frame(OUTCOME_DONE, "high percentile above the total");
        config_default();

        // Other skips
        cfg_comfort_min = 8'd20;
        cfg_comfort_max = 8'd19;
        scene_clear();
        scene_spread(-60, 60, 20000);
        run_frame(OUTCOME_SKIPPED, "CMIN above CMAX");
        config_default();
        scene_clear();
        scene_spread(-60, 60, 1);
        run_frame(OUTCOME_SKIPPED, "low weight");
        cfg_weight_min = 16'd0;
        scene_clear();
        run_frame(OUTCOME_SKIPPED, "black frame");
        scene_clear();
        scene_add(50, 3);
        run_frame(OUTCOME_DONE, "tiny weight, WEIGHT_MIN 0");
        config_default();
        cfg_solve_enable = 1'b0;
        scene_clear();
        scene_spread(-60, 60, 20000);
        run_frame(OUTCOME_SKIPPED, "SOLVE_EN 0");
        config_default();

        // Saturated histogram: T near 2^42
        for (int p = 0; p < 4; p++) begin
            for (int b = 0; b < 256; b++) begin
                histogram[p][b] = 32'hFFFF_FFFF;
            end
        end
        run_frame(OUTCOME_DONE, "saturated histogram");
        cfg_percentile_high = 9'd511;
        for (int p = 0; p < 4; p++) begin
            for (int b = 0; b < 256; b++) begin
                histogram[p][b] = 32'hFFFF_FFFF;
            end
        end
        run_frame(OUTCOME_DONE, "saturated histogram, PCT_HI 511");
        config_default();

        // Slope clip from below, from above, and skipped
        cfg_slope_min = 7'd40;
        scene_clear();
        scene_spread(-100, 100, 3000);
        run_frame(OUTCOME_DONE, "slope floor");
        config_default();
        cfg_slope_max = 7'd20;
        scene_clear();
        scene_spread(-30, 30, 3000);
        run_frame(OUTCOME_DONE, "slope ceiling");
        cfg_slope_min = 7'd50;
        cfg_slope_max = 7'd10;
        scene_clear();
        scene_spread(-30, 30, 3000);
        run_frame(OUTCOME_DONE, "slope clip skipped");
        config_default();

        // Change limit
        cfg_comfort_min = 8'd100;
        cfg_comfort_max = 8'd127;
        cfg_filter_shift = 2'd0;
        scene_clear();
        scene_spread(-128, -100, 3000);
        run_frame(OUTCOME_DONE, "change limit high");
        cfg_comfort_min = 8'h80;
        cfg_comfort_max = 8'h90;
        scene_clear();
        scene_spread(90, 127, 3000);
        run_frame(OUTCOME_DONE, "change limit low");
        config_default();

        // Last-segment bound
        cfg_comfort_min  = 8'h80;
        cfg_comfort_max  = 8'd120;
        cfg_filter_shift = 2'd0;
        scene_clear();
        scene_spread(-100, 100, 3000);
        run_frame(OUTCOME_DONE, "last segment bound");
        if (expect_bound_steps == 0) begin
            fail("last segment bound case does not move knot 31");
        end
        cfg_comfort_max = 8'd0;
        scene_clear();
        scene_spread(-128, 127, 3000);
        run_frame(OUTCOME_DONE, "last segment bound, long");
        config_default();

        // Abandon rule
        scene_clear();
        scene_spread(-100, 100, 3000);
        run_frame(OUTCOME_LATE, "start of frame in pass 1", 100);
        scene_clear();
        scene_spread(-100, 100, 3000);
        run_frame(OUTCOME_LATE, "start of frame in pass 2", 420);
        scene_clear();
        scene_spread(-100, 100, 3000);
        run_frame(OUTCOME_LATE, "start of frame in the probe", 3);
        scene_clear();
        scene_spread(-100, 100, 3000);
        run_frame(OUTCOME_LATE, "start of frame after the merge", -1, 10);
        cfg_comfort_min  = 8'h80;
        cfg_comfort_max  = 8'd120;
        cfg_filter_shift = 2'd0;
        scene_clear();
        scene_spread(-100, 100, 3000);
        run_frame(OUTCOME_LATE, "start of frame in the bound", -1, -1, -1, "BOUND");
        scene_clear();
        scene_spread(-100, 100, 3000);
        run_frame(OUTCOME_LATE, "start of frame in the preview", -1, -1, -1, "PREVIEW");
        scene_clear();
        scene_spread(-100, 100, 3000);
        run_frame(OUTCOME_LATE, "start of frame at the release", -1, -1, -1, "RELEASE");
        config_default();
        scene_clear();
        scene_spread(-100, 100, 3000);
        run_frame(OUTCOME_DONE, "start of frame during the broadcast", -1, -1, 2);
        cfg_solve_enable = 1'b0;
        scene_clear();
        scene_spread(-100, 100, 3000);
        run_frame(OUTCOME_LATE, "start of frame in a merge that would skip", 200);
        scene_clear();
        scene_spread(-100, 100, 3000);
        run_frame(OUTCOME_SKIPPED, "start of frame after a merge that skips", -1, 1);
        config_default();
        scene_clear();
        scene_spread(-50, 90, 3000);
        run_frame(OUTCOME_DONE, "frame after abandoned solves");

        // Histograms done just after a start of frame, which the partitions
        // then drop: no read may start
        scene_clear();
        scene_spread(-100, 100, 3000);
        pulse_sof(0);
        part_done = 4'hF;
        for (int n = 0; n < 60; n++) begin
            @(negedge clk);
            if (hist_rd != 4'h0) begin
                fail("read of a histogram that a start of frame drops");
            end
        end
        if ((part_done != 4'h0) || u_solver.solver_busy || (u_merge.state.name() != "IDLE")) begin
            fail("merge not idle after a dropped frame");
        end
        scene_clear();
        scene_spread(-100, 100, 3000);
        run_frame(OUTCOME_DONE, "frame after a dropped frame");

        // A partition whose latency changes after the probe is out of step:
        // the merge is abandoned, and the frame is dropped at the next start
        // of frame
        scene_clear();
        scene_spread(-100, 100, 3000);
        reference_solve();
        begin
            int late_before;
            int waited;
            late_before = late_events;
            @(negedge clk);
            part_done = 4'hF;
            waited    = 0;
            while ((u_merge.state.name() != "PASS_TOTAL") && (waited < TIMEOUT)) begin
                @(negedge clk);
                waited++;
            end
            latency[2] = 5;
            wait_cycles(300);
            if (late_events != late_before + 1) begin
                fail("out-of-step partition does not abandon the merge");
            end
            if (u_merge.state.name() != "IDLE") begin
                fail("merge not idle after an out-of-step partition");
            end
            latency[2] = 4;
            pulse_sof(1);
            wait_cycles(40);
            outcome_count[OUTCOME_LATE]++;
        end
        scene_clear();
        scene_spread(-100, 100, 3000);
        run_frame(OUTCOME_DONE, "frame after an out-of-step partition");

        // Clear in the middle of a merge
        scene_clear();
        scene_spread(-100, 100, 3000);
        knot_seen_addr.delete();
        knot_seen_data.delete();
        knot_seen_cycle.delete();
        @(negedge clk);
        part_done = 4'hF;
        wait_cycles(150);
        clear = 1'b1;
        wait_cycles(30);
        clear = 1'b0;
        wait_cycles(100);
        if ((done_events + skipped_events + late_events) != (outcome_count[0] + outcome_count[1] + outcome_count[2])) begin
            fail("clear raised a solve event");
        end
        check_identity_broadcast("clear during the merge");
        reference_identity();
        scene_clear();
        scene_spread(-100, 100, 3000);
        run_frame(OUTCOME_DONE, "frame after clear");

        clear_in_state("PREVIEW");
        clear_in_state("COMMIT");

        // Other read latencies
        latency[0] = 9;
        latency[1] = 4;
        latency[2] = 6;
        latency[3] = 11;
        for (int n = 0; n < 10; n++) begin
            config_random();
            scene_random();
            run_frame(OUTCOME_NONE, "random scene, other latencies");
        end
        for (int p = 0; p < 4; p++) begin
            latency[p] = 4;
        end

        // Filter from above and from below
        for (int shift = 0; shift < 4; shift++) begin
            converge(shift, 1);
            converge(shift, 0);
            for (int i = 0; i < 32; i++) begin
                if (settled_above[i] != settled_below[i]) begin
                    fail($sformatf("FILTER_SHIFT %0d: knot %0d settles at %0d from above, %0d from below", shift, i, settled_above[i], settled_below[i]));
                end
            end
            $display("FILTER_SHIFT %0d settles on the same knots from both sides (knot 0 = %0d, knot 31 = %0d)", shift, settled_above[0], settled_above[31]);
        end

        // Random scenes and settings
        pulse_clear("random restart");
        for (int n = 0; n < 300; n++) begin
            config_random();
            scene_random();
            run_frame(OUTCOME_NONE, "random scene");
        end

        $display("frames %0d: done %0d, skipped %0d, late %0d, bound active in %0d", frames, outcome_count[0], outcome_count[1], outcome_count[2], bound_frames);
        $display("FIGURE solve_cycles %0d", worst_cycles);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
