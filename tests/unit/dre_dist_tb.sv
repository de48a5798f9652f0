//------------------------------------------------------------------------------
// dre_dist_tb.sv
// Unit test of the stripe distributor
//------------------------------------------------------------------------------

`timescale 1ns/1ps

module dre_dist_tb;

    logic             clk;
    logic             rst_n;
    logic [1:0][63:0] vin_tdata;
    logic [1:0]       vin_tvalid;
    logic [1:0]       vin_tuser;
    logic [1:0]       vin_tlast;
    logic             stripes_ready;
    logic             bist_running;
    logic [10:0]      frame_lines;
    logic [3:0][63:0] stripe_in_data;
    logic [3:0]       stripe_in_valid;
    logic [3:0]       stripe_in_sof;
    logic [3:0]       stripe_in_sol;
    logic [3:0]       stripe_in_eol;
    logic [3:0]       stripe_in_eof;
    logic [3:0][23:0] stripe_out_data;
    logic [3:0]       stripe_out_valid;
    logic [3:0]       stripe_out_sof;
    logic [3:0]       stripe_out_eol;
    logic [3:0][23:0] vout_tdata;
    logic [3:0]       vout_tvalid;
    logic [3:0]       vout_tuser;
    logic [3:0]       vout_tlast;
    logic [1:0]       frame_start;
    logic [1:0]       framing_error;

    int errors;

    dre_dist dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .vin_tdata        (vin_tdata),
        .vin_tvalid       (vin_tvalid),
        .vin_tuser        (vin_tuser),
        .vin_tlast        (vin_tlast),
        .stripes_ready    (stripes_ready),
        .bist_running     (bist_running),
        .frame_lines      (frame_lines),
        .stripe_in_data   (stripe_in_data),
        .stripe_in_valid  (stripe_in_valid),
        .stripe_in_sof    (stripe_in_sof),
        .stripe_in_sol    (stripe_in_sol),
        .stripe_in_eol    (stripe_in_eol),
        .stripe_in_eof    (stripe_in_eof),
        .stripe_out_data  (stripe_out_data),
        .stripe_out_valid (stripe_out_valid),
        .stripe_out_sof   (stripe_out_sof),
        .stripe_out_eol   (stripe_out_eol),
        .vout_tdata       (vout_tdata),
        .vout_tvalid      (vout_tvalid),
        .vout_tuser       (vout_tuser),
        .vout_tlast       (vout_tlast),
        .frame_start      (frame_start),
        .framing_error    (framing_error)
    );

    initial begin
        clk = 1'b0;
        forever #3.5025 clk = ~clk;
    end

    task automatic fail_check(input string text);
        errors++;
        if (errors < 40) begin
            $display("ERROR %0t %s", $time, text);
        end
    endtask

    //--------------------------------------------------------------------------
    // Reference model
    //--------------------------------------------------------------------------

    // The model follows the distributor's rules beat by beat. An input beat of
    // cycle c reaches the input register in cycle c + 1, where the arming
    // rule sees it, and the partitions in cycle c + 2 (south) or c + 3 (north).

    typedef struct packed {
        logic [63:0] data;
        logic        valid;
        logic        sof;
        logic        sol;
        logic        eol;
        logic        eof;
    } stripe_beat_t;

    typedef struct packed {
        logic [23:0] data;
        logic        valid;
        logic        user;
        logic        last;
    } video_beat_t;

    stripe_beat_t expect_in  [8][4];
    video_beat_t  expect_out [8][4];
    logic [1:0]   expect_error [8];
    logic [1:0]   expect_start [8];

    int          model_count [2];
    int          model_line [2];
    logic        model_open [2];
    logic        model_live [2];
    logic        model_armed;
    int          model_idle;
    int          model_last_line;
    logic        model_output_open [4];
    logic [1:0]  prior_valid;
    logic [1:0]  prior_user;
    logic [1:0]  prior_last;
    logic [1:0][63:0] prior_data;
    int          prior_frame_lines;
    video_beat_t prior_return [4];
    longint      cycle;

    // Statistics
    int forwarded [4];
    int sof_count [4];
    int eof_count [4];
    int sol_count [4];
    int error_count [2];
    int vout_count [4];
    int vout_sof_count [4];

    task automatic model_reset();
        for (int e = 0; e < 2; e++) begin
            model_count[e] = 0;
            model_line[e]  = 0;
            model_open[e]  = 1'b0;
            model_live[e]  = 1'b0;
        end
        model_armed       = 1'b0;
        model_idle        = 0;
        model_last_line   = 1079;
        prior_valid       = 2'b00;
        prior_user        = 2'b00;
        prior_last        = 2'b00;
        for (int k = 0; k < 4; k++) begin
            model_output_open[k] = 1'b0;
            prior_return[k]      = '0;
        end
        for (int s = 0; s < 8; s++) begin
            for (int k = 0; k < 4; k++) begin
                expect_in[s][k].valid  = 1'b0;
                expect_in[s][k].sof    = 1'b0;
                expect_in[s][k].sol    = 1'b0;
                expect_in[s][k].eol    = 1'b0;
                expect_in[s][k].eof    = 1'b0;
                expect_out[s][k].valid = 1'b0;
                expect_out[s][k].user  = 1'b0;
                expect_out[s][k].last  = 1'b0;
            end
            expect_error[s] = 2'b00;
            expect_start[s] = 2'b00;
        end
    endtask

    // One step at the end of cycle c: the input registers hold the beats of cycle c - 1
    task automatic model_step();
        logic       ready;
        logic       armed_now;
        int         slot_south;
        int         slot_north;
        int         slot_out;

        slot_south = int'((cycle + 1) % 8);
        slot_north = int'((cycle + 2) % 8);
        slot_out   = int'((cycle + 1) % 8);

        ready     = stripes_ready & ~bist_running;
        armed_now = model_armed;

        expect_error[slot_south] = 2'b00;
        expect_start[slot_south] = 2'b00;

        for (int e = 0; e < 2; e++) begin
            int   beat;
            int   line;
            logic open;
            logic live_now;
            logic forward;
            logic error;
            int   south;
            int   north;

            south = 2 * e;
            north = 2 * e + 1;
            beat     = prior_user[e] ? 0 : model_count[e];
            line     = prior_user[e] ? 0 : model_line[e];
            open     = prior_user[e] | model_open[e];
            live_now = armed_now & (model_live[e] | (prior_valid[e] & prior_user[e]));
            forward  = prior_valid[e] & live_now & open & (beat < 960);

            error = 1'b0;
            if (prior_valid[e] && model_live[e] && prior_user[e] && model_count[e] != 0) begin
                error = 1'b1;
            end
            if (prior_valid[e] && live_now) begin
                if (!prior_user[e] && model_open[e] && beat == 960) begin
                    error = 1'b1;
                end
                if (prior_last[e] && open && beat != 959) begin
                    error = 1'b1;
                end
                if (!prior_user[e] && !model_open[e]) begin
                    error = 1'b1;
                end
            end
            expect_error[slot_south][e] = error;
            expect_start[slot_south][e] = prior_valid[e] & prior_user[e];

            expect_in[slot_south][south].data  = prior_data[e];
            expect_in[slot_south][south].valid = forward && beat <= 495;
            expect_in[slot_south][south].sol   = forward && beat == 0;
            expect_in[slot_south][south].eol   = forward && beat == 495;
            expect_in[slot_south][south].sof   = forward && beat == 0 && line == 0;
            expect_in[slot_south][south].eof   = forward && beat == 495 && line == model_last_line;
            expect_in[slot_north][north].data  = prior_data[e];
            expect_in[slot_north][north].valid = forward && beat >= 464;
            expect_in[slot_north][north].sol   = forward && beat == 464;
            expect_in[slot_north][north].eol   = forward && beat == 959;
            expect_in[slot_north][north].sof   = forward && beat == 464 && line == 0;
            expect_in[slot_north][north].eof   = forward && beat == 959 && line == model_last_line;

            if (prior_valid[e]) begin
                if (prior_last[e]) begin
                    model_count[e] = 0;
                end else begin
                    model_count[e] = (beat >= 960) ? 960 : beat + 1;
                end
                model_line[e] = (prior_last[e] && open) ? line + 1 : line;
                model_open[e] = open && !(prior_last[e] && line == model_last_line);
            end
            model_live[e] = live_now;
        end

        // Arming on the input registers
        if (!ready || prior_valid != 2'b00) begin
            model_idle = 0;
        end else if (model_idle < 1100) begin
            model_idle++;
        end
        model_armed     = ready && (model_armed || model_idle == 1100);
        model_last_line = (prior_frame_lines < 2) ? 1 : prior_frame_lines - 1;

        // Output side
        for (int k = 0; k < 4; k++) begin
            video_beat_t source;
            logic        pass;
            if (k % 2 == 0) begin
                source = '{stripe_out_data[k], stripe_out_valid[k], stripe_out_sof[k], stripe_out_eol[k]};
            end else begin
                source = prior_return[k];
            end
            pass = source.valid & (model_output_open[k] | source.user) & ~bist_running;
            expect_out[slot_out][k].data  = source.data;
            expect_out[slot_out][k].valid = pass;
            expect_out[slot_out][k].user  = pass & source.user;
            expect_out[slot_out][k].last  = pass & source.last;
            model_output_open[k] = (model_output_open[k] | (source.valid & source.user)) & ~bist_running;
            prior_return[k] = '{stripe_out_data[k], stripe_out_valid[k], stripe_out_sof[k], stripe_out_eol[k]};
        end

        prior_valid       = vin_tvalid;
        prior_user        = vin_tuser;
        prior_last        = vin_tlast;
        prior_data        = vin_tdata;
        prior_frame_lines = int'(frame_lines);
    endtask

    task automatic compare_outputs();
        int slot;
        slot = int'(cycle % 8);
        for (int k = 0; k < 4; k++) begin
            stripe_beat_t want;
            video_beat_t  want_out;
            want     = expect_in[slot][k];
            want_out = expect_out[slot][k];
            if (stripe_in_valid[k] !== want.valid || stripe_in_sof[k] !== want.sof || stripe_in_sol[k] !== want.sol || stripe_in_eol[k] !== want.eol || stripe_in_eof[k] !== want.eof) begin
                fail_check($sformatf("partition %0d input: valid %b sof %b sol %b eol %b eof %b, expected %b %b %b %b %b", k, stripe_in_valid[k], stripe_in_sof[k], stripe_in_sol[k], stripe_in_eol[k], stripe_in_eof[k], want.valid, want.sof, want.sol, want.eol, want.eof));
            end
            if (want.valid && stripe_in_data[k] !== want.data) begin
                fail_check($sformatf("partition %0d input data %h, expected %h", k, stripe_in_data[k], want.data));
            end
            if (vout_tvalid[k] !== want_out.valid || vout_tuser[k] !== want_out.user || vout_tlast[k] !== want_out.last) begin
                fail_check($sformatf("vout%0d valid %b user %b last %b, expected %b %b %b", k, vout_tvalid[k], vout_tuser[k], vout_tlast[k], want_out.valid, want_out.user, want_out.last));
            end
            if (want_out.valid && vout_tdata[k] !== want_out.data) begin
                fail_check($sformatf("vout%0d data %h, expected %h", k, vout_tdata[k], want_out.data));
            end
            forwarded[k]      += int'(stripe_in_valid[k]);
            sof_count[k]      += int'(stripe_in_sof[k]);
            eof_count[k]      += int'(stripe_in_eof[k]);
            sol_count[k]      += int'(stripe_in_sol[k]);
            vout_count[k]     += int'(vout_tvalid[k]);
            vout_sof_count[k] += int'(vout_tuser[k]);
        end
        if (framing_error !== expect_error[slot]) begin
            fail_check($sformatf("framing error %b, expected %b", framing_error, expect_error[slot]));
        end
        if (frame_start !== expect_start[slot]) begin
            fail_check($sformatf("frame start %b, expected %b", frame_start, expect_start[slot]));
        end
        for (int e = 0; e < 2; e++) begin
            error_count[e] += int'(framing_error[e]);
        end
    endtask

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            model_reset();
        end else begin
            compare_outputs();
            model_step();
        end
        cycle <= cycle + 1;
    end

    //--------------------------------------------------------------------------
    // Eye drivers
    //--------------------------------------------------------------------------

    // Line anomalies
    typedef enum int {
        LINE_CLEAN,
        LINE_SHORT,
        LINE_LONG,
        LINE_NO_LAST,
        LINE_RESYNC,
        LINE_GAP
    } line_kind_t;

    int frame_number [2];

    task automatic beat(input int eye, input logic valid, input logic user, input logic last, input logic [63:0] data);
        vin_tvalid[eye] = valid;
        vin_tuser[eye]  = user;
        vin_tlast[eye]  = last;
        vin_tdata[eye]  = data;
        @(posedge clk);
        #0.5;
    endtask

    task automatic idle(input int eye, input int cycles);
        for (int i = 0; i < cycles; i++) begin
            beat(eye, 1'b0, 1'b0, 1'b0, {$urandom, $urandom});
        end
    endtask

    task automatic send_line(input int eye, input int line, input logic first, input line_kind_t kind, input int gap);
        int beats;
        int last_at;
        beats   = 960;
        last_at = 959;
        case (kind)
            LINE_SHORT: begin
                beats   = 700;
                last_at = 699;
            end
            LINE_LONG: begin
                beats   = 970;
                last_at = 969;
            end
            LINE_NO_LAST: begin
                last_at = -1;
            end
            default: begin
            end
        endcase
        for (int b = 0; b < beats; b++) begin
            logic user;
            user = (first && b == 0) || (kind == LINE_RESYNC && b == 300);
            if (kind == LINE_GAP && b == 200) begin
                idle(eye, 5);
            end
            beat(eye, 1'b1, user, b == last_at, {8'(eye), 8'(frame_number[eye]), 16'(line), 16'(b), 16'($urandom)});
        end
        idle(eye, gap);
    endtask

    task automatic send_frame(input int eye, input int lines, input int blanking, input int anomaly_line, input line_kind_t anomaly);
        frame_number[eye]++;
        for (int l = 0; l < lines; l++) begin
            send_line(eye, l, l == 0, (l == anomaly_line) ? anomaly : LINE_CLEAN, 80);
        end
        idle(eye, blanking);
    endtask

    //--------------------------------------------------------------------------
    // Partition output driver
    //--------------------------------------------------------------------------

    logic outputs_random;

    initial begin
        stripe_out_data  = '0;
        stripe_out_valid = 4'd0;
        stripe_out_sof   = 4'd0;
        stripe_out_eol   = 4'd0;
        forever begin
            @(posedge clk);
            #0.5;
            for (int k = 0; k < 4; k++) begin
                stripe_out_data[k]  = 24'($urandom);
                stripe_out_valid[k] = outputs_random & (($urandom % 4) != 0);
                stripe_out_sof[k]   = ($urandom % 300) == 0;
                stripe_out_eol[k]   = ($urandom % 50) == 0;
            end
        end
    end

    //--------------------------------------------------------------------------
    // Sequence
    //--------------------------------------------------------------------------

    int mark_forwarded [4];
    int mark_sof [4];
    int mark_errors [2];
    int mark_vout [4];

    task automatic mark();
        for (int k = 0; k < 4; k++) begin
            mark_forwarded[k] = forwarded[k];
            mark_sof[k]       = sof_count[k];
            mark_vout[k]      = vout_count[k];
        end
        for (int e = 0; e < 2; e++) begin
            mark_errors[e] = error_count[e];
        end
    endtask

    task automatic expect_sof_since(input int want [4], input string text);
        for (int k = 0; k < 4; k++) begin
            if (sof_count[k] - mark_sof[k] != want[k]) begin
                fail_check($sformatf("%s: partition %0d got %0d starts of frame, expected %0d", text, k, sof_count[k] - mark_sof[k], want[k]));
            end
        end
    endtask

    task automatic random_eye(input int eye, input int frames);
        for (int f = 0; f < frames; f++) begin
            int         anomaly_line;
            line_kind_t anomaly;
            anomaly_line = -1;
            anomaly      = LINE_CLEAN;
            if ($urandom % 3 == 0) begin
                anomaly_line = int'($urandom % 4);
                anomaly      = line_kind_t'($urandom % 6);
            end
            send_frame(eye, 4, 200 + int'($urandom % 2500), anomaly_line, anomaly);
            if ($urandom % 8 == 0) begin
                // An extra line after the frame's last one
                send_line(eye, 4, 1'b0, LINE_CLEAN, 300);
            end
        end
    endtask

    initial begin
        errors         = 0;
        cycle          = 0;
        outputs_random = 1'b1;
        frame_number   = '{0, 0};
        for (int k = 0; k < 4; k++) begin
            forwarded[k]      = 0;
            sof_count[k]      = 0;
            eof_count[k]      = 0;
            sol_count[k]      = 0;
            vout_count[k]     = 0;
            vout_sof_count[k] = 0;
        end
        error_count   = '{0, 0};
        vin_tdata     = '0;
        vin_tvalid    = 2'b00;
        vin_tuser     = 2'b00;
        vin_tlast     = 2'b00;
        stripes_ready = 1'b0;
        bist_running  = 1'b0;
        frame_lines   = 11'd4;
        rst_n         = 1'b0;
        #20.0;
        @(posedge clk);
        #0.5;
        rst_n = 1'b1;

        // Partitions still in reset: nothing is forwarded
        mark();
        fork
            begin
                send_frame(0, 4, 600, -1, LINE_CLEAN);
                send_frame(0, 4, 600, -1, LINE_CLEAN);
            end
            begin
                idle(1, 300);
                send_frame(1, 4, 600, -1, LINE_CLEAN);
                send_frame(1, 4, 300, -1, LINE_CLEAN);
            end
        join
        for (int k = 0; k < 4; k++) begin
            if (forwarded[k] != mark_forwarded[k]) begin
                fail_check("beats forwarded before the partitions left reset");
            end
        end

        // Skewed eyes: 880 common idle cycles do not arm, 1,180 do
        stripes_ready = 1'b1;
        mark();
        fork
            begin
                send_frame(0, 4, 1500 - 80, -1, LINE_CLEAN);
                send_frame(0, 4, 1800 - 80, -1, LINE_CLEAN);
                send_frame(0, 4, 1800 - 80, -1, LINE_CLEAN);
            end
            begin
                idle(1, 700);
                send_frame(1, 4, 1500 - 80, -1, LINE_CLEAN);
                send_frame(1, 4, 1800 - 80, -1, LINE_CLEAN);
                send_frame(1, 4, 1800 - 80 - 700, -1, LINE_CLEAN);
            end
        join
        expect_sof_since('{1, 1, 1, 1}, "skewed eyes");
        for (int k = 0; k < 4; k++) begin
            if (eof_count[k] != 1 || forwarded[k] - mark_forwarded[k] != 4 * 496) begin
                fail_check($sformatf("skewed eyes: partition %0d got %0d beats and %0d ends of frame", k, forwarded[k] - mark_forwarded[k], eof_count[k]));
            end
        end

        // Clean frames on both eyes, right eye 1,040 cycles late
        mark();
        fork
            begin
                send_frame(0, 4, 2000, -1, LINE_CLEAN);
                send_frame(0, 4, 2000, -1, LINE_CLEAN);
            end
            begin
                idle(1, 1040);
                send_frame(1, 4, 2000, -1, LINE_CLEAN);
                send_frame(1, 4, 960, -1, LINE_CLEAN);
            end
        join
        expect_sof_since('{2, 2, 2, 2}, "clean frames");
        if (error_count[0] != mark_errors[0] || error_count[1] != mark_errors[1]) begin
            fail_check("framing errors on clean frames");
        end

        // Idle boundary after BIST: 1,099 idle cycles at the input registers do not arm, 1,100 do
        bist_running = 1'b1;
        idle(0, 20);
        bist_running = 1'b0;
        mark();
        fork
            idle(0, 1098);
            idle(1, 1098);
        join
        fork
            send_frame(0, 4, 0, -1, LINE_CLEAN);
            send_frame(1, 4, 0, -1, LINE_CLEAN);
        join
        expect_sof_since('{0, 0, 0, 0}, "1,099 idle cycles");
        mark();
        fork
            idle(0, 1099);
            idle(1, 1099);
        join
        fork
            send_frame(0, 4, 0, -1, LINE_CLEAN);
            send_frame(1, 4, 0, -1, LINE_CLEAN);
        join
        expect_sof_since('{1, 1, 1, 1}, "1,100 idle cycles");

        // Each framing error alone, on the left eye
        for (int kind = int'(LINE_SHORT); kind <= int'(LINE_GAP); kind++) begin
            mark();
            fork
                begin
                    idle(0, 1200);
                    send_frame(0, 4, 1200, 2, line_kind_t'(kind));
                end
                idle(1, 1200 + 4 * 1040 + 1200);
            join
            if (line_kind_t'(kind) == LINE_GAP) begin
                if (error_count[0] != mark_errors[0]) begin
                    fail_check("a gap inside a line flagged an error");
                end
            end else if (error_count[0] == mark_errors[0]) begin
                fail_check($sformatf("line kind %0d flagged no framing error", kind));
            end
        end

        // Lines after the frame's last line
        mark();
        fork
            begin
                send_frame(0, 4, 0, -1, LINE_CLEAN);
                send_line(0, 4, 1'b0, LINE_CLEAN, 1500);
            end
            idle(1, 4 * 1040 + 1040 + 1500);
        join
        if (error_count[0] - mark_errors[0] != 960) begin
            fail_check($sformatf("extra line flagged %0d errors, expected 960", error_count[0] - mark_errors[0]));
        end

        // FRAME_LINES below 2 counts as 2
        frame_lines = 11'd0;
        mark();
        fork
            send_frame(0, 2, 2000, -1, LINE_CLEAN);
            send_frame(1, 2, 2000, -1, LINE_CLEAN);
        join
        if (eof_count[0] == 0 || error_count[0] != mark_errors[0]) begin
            fail_check("two-line frame with FRAME_LINES 0");
        end
        frame_lines = 11'd4;

        // BIST in mid-frame: video stops, outputs stay invalid until the next start of frame
        mark();
        fork
            begin
                send_frame(0, 4, 1500, -1, LINE_CLEAN);
                send_frame(0, 4, 1500, -1, LINE_CLEAN);
                send_frame(0, 4, 1500, -1, LINE_CLEAN);
            end
            begin
                send_frame(1, 4, 1500, -1, LINE_CLEAN);
                send_frame(1, 4, 1500, -1, LINE_CLEAN);
                send_frame(1, 4, 1500, -1, LINE_CLEAN);
            end
            begin
                repeat (1500) @(posedge clk);
                #0.5;
                bist_running = 1'b1;
                repeat (4) @(posedge clk);
                for (int k = 0; k < 4; k++) begin
                    mark_forwarded[k] = forwarded[k];
                    mark_vout[k]      = vout_count[k];
                end
                repeat (2996) @(posedge clk);
                #0.5;
                bist_running = 1'b0;
                for (int k = 0; k < 4; k++) begin
                    if (forwarded[k] != mark_forwarded[k] || vout_count[k] != mark_vout[k]) begin
                        fail_check($sformatf("BIST in mid-frame: partition %0d forwarded or output beats during BIST", k));
                    end
                end
            end
        join
        // The frame cut by BIST and the two after it
        expect_sof_since('{3, 3, 3, 3}, "BIST in mid-frame");

        // Random frames, anomalies, BIST runs and resets
        for (int round = 0; round < 6; round++) begin
            fork
                random_eye(0, 6);
                begin
                    idle(1, int'($urandom % 1040));
                    random_eye(1, 6);
                end
                begin
                    repeat (int'($urandom % 20000) + 1000) @(posedge clk);
                    #0.5;
                    bist_running = 1'b1;
                    repeat (int'($urandom % 3000) + 10) @(posedge clk);
                    #0.5;
                    bist_running = 1'b0;
                    if (round % 2 == 1) begin
                        repeat (int'($urandom % 20000)) @(posedge clk);
                        #1.5;
                        rst_n = 1'b0;
                        #30.0;
                        rst_n = 1'b1;
                    end
                    if (round == 4) begin
                        repeat (int'($urandom % 5000)) @(posedge clk);
                        #0.5;
                        stripes_ready = 1'b0;
                        repeat (100) @(posedge clk);
                        #0.5;
                        stripes_ready = 1'b1;
                    end
                end
            join
        end

        $display("forwarded beats %0d %0d %0d %0d, starts of frame %0d %0d %0d %0d, ends of frame %0d %0d %0d %0d",
                 forwarded[0], forwarded[1], forwarded[2], forwarded[3], sof_count[0], sof_count[1], sof_count[2], sof_count[3],
                 eof_count[0], eof_count[1], eof_count[2], eof_count[3]);
        $display("framing errors %0d %0d, output beats %0d %0d %0d %0d", error_count[0], error_count[1],
                 vout_count[0], vout_count[1], vout_count[2], vout_count[3]);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
