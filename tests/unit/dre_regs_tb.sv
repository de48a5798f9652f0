//------------------------------------------------------------------------------
// dre_regs_tb.sv
// Unit test of the register file and its pixel-side crossing
//------------------------------------------------------------------------------

`timescale 1ns/1ps

module dre_regs_tb;

    //--------------------------------------------------------------------------
    // Map and reset values
    //--------------------------------------------------------------------------

    localparam logic [11:0] ADDR_ID          = 12'h000;
    localparam logic [11:0] ADDR_CTRL        = 12'h004;
    localparam logic [11:0] ADDR_STATUS      = 12'h008;
    localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h00C;
    localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h010;
    localparam logic [11:0] ADDR_COMFORT     = 12'h020;
    localparam logic [11:0] ADDR_PERCENTILE  = 12'h024;
    localparam logic [11:0] ADDR_SHAPE       = 12'h028;
    localparam logic [11:0] ADDR_WEIGHT_MIN  = 12'h02C;
    localparam logic [11:0] ADDR_BIST_RESULT = 12'h030;
    localparam logic [11:0] ADDR_FRAME_COUNT = 12'h034;
    localparam logic [11:0] ADDR_FRAME_LINES = 12'h038;

    localparam logic [31:0] ID_VALUE         = 32'h4452_4501;
    localparam logic [31:0] RESET_COMFORT    = 32'h0000_28D8;
    localparam logic [31:0] RESET_PERCENTILE = 32'h00FB_0005;
    localparam logic [31:0] RESET_SHAPE      = 32'h0240_0010;
    localparam logic [31:0] RESET_WEIGHT_MIN = 32'h0000_0010;
    localparam logic [31:0] RESET_LINES      = 32'h0000_0438;

    localparam logic [31:0] MASK_COMFORT     = 32'h0000_FFFF;
    localparam logic [31:0] MASK_PERCENTILE  = 32'h01FF_00FF;
    localparam logic [31:0] MASK_SHAPE       = 32'h037F_7FFF;
    localparam logic [31:0] MASK_WEIGHT_MIN  = 32'h0000_FFFF;
    localparam logic [31:0] MASK_LINES       = 32'h0000_07FF;

    // hclk edges from a toggle flip to the edge that sets its interrupt bit
    localparam int EVENT_EDGES = 4;

    //--------------------------------------------------------------------------
    // Bench signals
    //--------------------------------------------------------------------------

    logic        hclk;
    logic        pix_clk;
    logic        hresetn;
    logic        pix_rst_n;

    logic        ahb_hsel;
    logic [11:0] ahb_haddr;
    logic [1:0]  ahb_htrans;
    logic        ahb_hwrite;
    logic [2:0]  ahb_hsize;
    logic [31:0] ahb_hwdata;
    logic        ahb_hready;
    logic        ahb_hreadyout;
    logic [31:0] ahb_hrdata;
    logic        ahb_hresp;
    logic        irq;

    logic        request;
    logic        acknowledge;
    logic        copy_pending;
    logic [84:0] snapshot;
    logic        bist_start_toggle;
    logic [5:0]  event_toggle_pixel;
    logic [5:0]  event_toggle_direct;
    logic [5:0]  event_toggle;
    logic        direct_events;
    logic        last_skipped;
    logic        last_late;
    logic        bist_running;
    logic        bist_done;
    logic        bist_fail;
    logic [19:0] bist_result;
    logic        hclk_up;
    logic [1:0]  frame_start;
    logic [5:0]  event_pulse;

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
    logic [10:0] cfg_frame_lines;
    logic [84:0] cfg_bus;

    int errors;

    assign event_toggle = direct_events ? event_toggle_direct : event_toggle_pixel;

    dre_regs u_regs (
        .hclk              (hclk),
        .hresetn           (hresetn),
        .scan_en           (1'b0),
        .ahb_hsel          (ahb_hsel),
        .ahb_haddr         (ahb_haddr),
        .ahb_htrans        (ahb_htrans),
        .ahb_hwrite        (ahb_hwrite),
        .ahb_hsize         (ahb_hsize),
        .ahb_hwdata        (ahb_hwdata),
        .ahb_hready        (ahb_hready),
        .ahb_hreadyout     (ahb_hreadyout),
        .ahb_hrdata        (ahb_hrdata),
        .ahb_hresp         (ahb_hresp),
        .irq               (irq),
        .pix_reset_n       (pix_rst_n),
        .request           (request),
        .acknowledge       (acknowledge),
        .copy_pending      (copy_pending),
        .snapshot          (snapshot),
        .bist_start_toggle (bist_start_toggle),
        .event_toggle      (event_toggle),
        .last_skipped      (last_skipped),
        .last_late         (last_late),
        .bist_running      (bist_running),
        .bist_done         (bist_done),
        .bist_fail         (bist_fail),
        .bist_result       (bist_result)
    );

    dre_cfg_sync u_cfg_sync (
        .clk                 (pix_clk),
        .rst_n               (pix_rst_n),
        .scan_en             (1'b0),
        .hresetn             (hresetn),
        .frame_start         (frame_start),
        .snapshot            (snapshot),
        .acknowledge         (acknowledge),
        .copy_pending        (copy_pending),
        .request             (request),
        .hclk_up             (hclk_up),
        .cfg_solve_enable    (cfg_solve_enable),
        .cfg_comfort_min     (cfg_comfort_min),
        .cfg_comfort_max     (cfg_comfort_max),
        .cfg_percentile_low  (cfg_percentile_low),
        .cfg_percentile_high (cfg_percentile_high),
        .cfg_range_min       (cfg_range_min),
        .cfg_slope_min       (cfg_slope_min),
        .cfg_slope_max       (cfg_slope_max),
        .cfg_filter_shift    (cfg_filter_shift),
        .cfg_weight_min      (cfg_weight_min),
        .cfg_frame_lines     (cfg_frame_lines),
        .event_pulse         (event_pulse),
        .event_toggle        (event_toggle_pixel),
        .last_skipped        (last_skipped),
        .last_late           (last_late)
    );

    assign cfg_bus = {cfg_frame_lines, cfg_weight_min, cfg_filter_shift, cfg_slope_max, cfg_slope_min,
                      cfg_range_min, cfg_percentile_high, cfg_percentile_low, cfg_comfort_max,
                      cfg_comfort_min, cfg_solve_enable};

    initial begin
        hclk = 1'b0;
        forever #5.0 hclk = ~hclk;
    end

    initial begin
        pix_clk = 1'b0;
        #1.7;
        forever #3.5025 pix_clk = ~pix_clk;
    end

    task automatic fail_check(input string text);
        errors++;
        if (errors < 40) begin
            $display("ERROR %0t %s", $time, text);
        end
    endtask

    //--------------------------------------------------------------------------
    // Register model
    //--------------------------------------------------------------------------

    logic        model_solve_enable;
    logic [31:0] model_comfort;
    logic [31:0] model_percentile;
    logic [31:0] model_shape;
    logic [31:0] model_weight_min;
    logic [31:0] model_lines;
    logic [3:0]  model_irq_enable;

    function automatic logic [84:0] pack_config(input logic solve_enable, input logic [31:0] comfort, input logic [31:0] percentile,
                                                input logic [31:0] shape, input logic [31:0] weight_min, input logic [31:0] lines);
        return {lines[10:0], weight_min[15:0], shape[25:24], shape[22:16], shape[14:8], shape[7:0],
                percentile[24:16], percentile[7:0], comfort[15:8], comfort[7:0], solve_enable};
    endfunction

    function automatic logic [84:0] model_config();
        return pack_config(model_solve_enable, model_comfort, model_percentile, model_shape, model_weight_min, model_lines);
    endfunction

    localparam logic [84:0] DEFAULT_CONFIG = {11'd1080, 16'd16, 2'd2, 7'd64, 7'd0, 8'd16, 9'd251, 8'd5, 8'h28, 8'hD8, 1'b1};

    task automatic model_defaults();
        model_solve_enable = 1'b1;
        model_comfort      = RESET_COMFORT;
        model_percentile   = RESET_PERCENTILE;
        model_shape        = RESET_SHAPE;
        model_weight_min   = RESET_WEIGHT_MIN;
        model_lines        = RESET_LINES;
        model_irq_enable   = 4'd0;
    endtask

    //--------------------------------------------------------------------------
    // AHB master
    //--------------------------------------------------------------------------

    typedef struct {
        logic        write;
        logic [11:0] addr;
        logic [2:0]  size;
        logic [31:0] wdata;
        logic [31:0] rdata;
    } transfer_t;

    // Signals change 0.5 ns after an hclk edge and are sampled 0.5 ns before one
    task automatic ahb_run(ref transfer_t list [$]);
        for (int i = 0; i <= list.size(); i++) begin
            if (i < list.size()) begin
                ahb_hsel   = 1'b1;
                ahb_htrans = 2'b10;
                ahb_haddr  = list[i].addr;
                ahb_hwrite = list[i].write;
                ahb_hsize  = list[i].size;
            end else begin
                ahb_hsel   = 1'b0;
                ahb_htrans = 2'b00;
                ahb_haddr  = 12'($urandom);
                ahb_hwrite = 1'($urandom);
                ahb_hsize  = 3'($urandom);
            end
            if (i > 0 && list[i - 1].write) begin
                ahb_hwdata = list[i - 1].wdata;
            end else begin
                ahb_hwdata = $urandom;
            end
            #9.0;
            if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
                fail_check("hreadyout low or hresp not OKAY");
            end
            if (i > 0 && !list[i - 1].write) begin
                list[i - 1].rdata = ahb_hrdata;
            end
            @(posedge hclk);
            #0.5;
        end
    endtask

    task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size = 3'd2);
        transfer_t list [$];
        list.push_back('{1'b1, addr, size, data, 32'd0});
        ahb_run(list);
        if (size == 3'd2) begin
            model_write(addr, data);
        end
    endtask

    task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data, input logic [2:0] size = 3'd2);
        transfer_t list [$];
        list.push_back('{1'b0, addr, size, 32'd0, 32'd0});
        ahb_run(list);
        data = list[0].rdata;
    endtask

    task automatic model_write(input logic [11:0] addr, input logic [31:0] data);
        case (addr[11:2])
            ADDR_CTRL[11:2]:        model_solve_enable = data[0];
            ADDR_IRQ_ENABLE[11:2]:  model_irq_enable   = data[3:0];
            ADDR_COMFORT[11:2]:     model_comfort      = data & MASK_COMFORT;
            ADDR_PERCENTILE[11:2]:  model_percentile   = data & MASK_PERCENTILE;
            ADDR_SHAPE[11:2]:       model_shape        = data & MASK_SHAPE;
            ADDR_WEIGHT_MIN[11:2]:  model_weight_min   = data & MASK_WEIGHT_MIN;
            ADDR_FRAME_LINES[11:2]: model_lines        = data & MASK_LINES;
            default: begin
            end
        endcase
    endtask

    task automatic expect_read(input logic [11:0] addr, input logic [31:0] want, input string text, input logic [2:0] size = 3'd2);
        logic [31:0] data;
        ahb_read(addr, data, size);
        if (data !== want) begin
            fail_check($sformatf("%s: read %03h = %08h, expected %08h", text, addr, data, want));
        end
    endtask

    // Read-write registers as the model holds them
    task automatic expect_model(input string text);
        expect_read(ADDR_CTRL, {31'd0, model_solve_enable}, text);
        expect_read(ADDR_IRQ_ENABLE, {28'd0, model_irq_enable}, text);
        expect_read(ADDR_COMFORT, model_comfort, text);
        expect_read(ADDR_PERCENTILE, model_percentile, text);
        expect_read(ADDR_SHAPE, model_shape, text);
        expect_read(ADDR_WEIGHT_MIN, model_weight_min, text);
        expect_read(ADDR_FRAME_LINES, model_lines, text);
    endtask

    //--------------------------------------------------------------------------
    // Pixel side stimulus
    //--------------------------------------------------------------------------

    task automatic wait_pix(input int cycles);
        repeat (cycles) @(posedge pix_clk);
        #0.5;
    endtask

    task automatic wait_hclk(input int cycles);
        repeat (cycles) @(posedge hclk);
        #0.5;
    endtask

    // A start of frame comes at least four pixel cycles after the last access,
    // so that a commit has crossed
    task automatic start_of_frame(input int eye);
        wait_pix(4);
        @(posedge pix_clk);
        #0.5;
        frame_start[eye] = 1'b1;
        @(posedge pix_clk);
        #0.5;
        frame_start[eye] = 1'b0;
    endtask

    task automatic pulse_event(input int index);
        @(posedge pix_clk);
        #0.5;
        event_pulse[index] = 1'b1;
        @(posedge pix_clk);
        #0.5;
        event_pulse[index] = 1'b0;
    endtask

    //--------------------------------------------------------------------------
    // Pixel configuration reference
    //--------------------------------------------------------------------------

    // The reference follows the request wire and models both two-flop
    // synchronizers of the pixel side. A copy captured in cycle C applies at
    // C + 4 if the synchronized hresetn stays high, and is discarded otherwise.

    logic        ref_ack_meta;
    logic        ref_ack;
    logic        ref_up_meta;
    logic        ref_up;
    int          ref_state;
    int          ref_count;
    logic [84:0] ref_staging;
    logic [84:0] ref_config;
    logic        ref_capture_safe;
    int          applied_copies;
    int          discarded_copies;
    realtime     snapshot_changed;
    logic [84:0] snapshot_seen;

    always @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            ref_ack_meta = 1'b0;
            ref_ack      = 1'b0;
            ref_up_meta  = 1'b0;
            ref_up       = 1'b0;
            ref_state    = 0;
            ref_count    = 0;
            ref_config   = DEFAULT_CONFIG;
        end else begin
            if (ref_state == 1) begin
                if (!ref_up) begin
                    ref_state = 0;
                    discarded_copies++;
                end else if (ref_count == 3) begin
                    ref_config = ref_staging;
                    ref_state  = 0;
                    applied_copies++;
                    if (!ref_capture_safe) begin
                        fail_check("applied a snapshot captured less than one hclk and two pixel cycles after it changed");
                    end
                end else begin
                    ref_count++;
                end
            end else if (request && ref_up && ref_ack) begin
                ref_staging = snapshot;
                ref_state   = 1;
                ref_count   = 0;
                ref_capture_safe = ($realtime - snapshot_changed) >= 24.0;
            end
            ref_ack      = ref_ack_meta;
            ref_ack_meta = acknowledge;
            ref_up       = ref_up_meta;
            ref_up_meta  = hresetn;
        end
    end

    always @(snapshot) begin
        snapshot_changed = $realtime;
        if (acknowledge && hresetn) begin
            fail_check("snapshot changed while the acknowledge is up");
        end
    end

    initial begin
        #3.0;
        forever begin
            @(posedge pix_clk);
            #1.0;
            if (pix_rst_n && cfg_bus !== ref_config) begin
                fail_check($sformatf("pixel configuration %h, expected %h", cfg_bus, ref_config));
            end
            if (!pix_rst_n && cfg_bus !== DEFAULT_CONFIG) begin
                fail_check("pixel configuration not at its reset value during the pixel reset");
            end
        end
    end

    // Every response is OKAY with no wait state
    initial begin
        forever begin
            @(posedge hclk);
            if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
                fail_check("hreadyout or hresp wrong");
            end
        end
    end

    //--------------------------------------------------------------------------
    // Resets
    //--------------------------------------------------------------------------

    // hresetn is released just after an hclk edge, as on an AHB system
    task automatic release_hresetn();
        @(posedge hclk);
        #0.5;
        hresetn = 1'b1;
    endtask

    task automatic reset_ahb();
        hresetn = 1'b0;
        model_defaults();
        #40.0;
        release_hresetn();
    endtask

    task automatic reset_pixel();
        pix_rst_n = 1'b0;
        #40.0;
        pix_rst_n = 1'b1;
    endtask

    // Waits for the next applied copy after mark_copies and checks its value
    int copies_marked;

    task automatic mark_copies();
        copies_marked = applied_copies;
    endtask

    task automatic expect_copy(input logic [84:0] want, input string text);
        int waited;
        waited = 0;
        while (applied_copies == copies_marked && waited < 300) begin
            wait_pix(1);
            waited++;
        end
        if (applied_copies == copies_marked) begin
            fail_check($sformatf("%s: no copy applied", text));
        end else if (ref_config !== want) begin
            fail_check($sformatf("%s: configuration %h applied, expected %h", text, ref_config, want));
        end
        wait_pix(4);
        copies_marked = applied_copies;
    endtask

    task automatic copy_at_frame(input int eye, input logic [84:0] want, input string text);
        mark_copies();
        start_of_frame(eye);
        expect_copy(want, text);
    endtask

    task automatic expect_pending(input logic want, input string text);
        expect_read(ADDR_CTRL, {23'd0, want, 7'd0, model_solve_enable}, text);
    endtask

    task automatic wait_request(input string text);
        int waited;
        waited = 0;
        while (!request && waited < 400) begin
            @(posedge pix_clk);
            waited++;
        end
        if (!request) begin
            fail_check($sformatf("%s: no request", text));
        end
    endtask

    // Watchdog
    initial begin
        #20ms;
        $display("ERROR watchdog expired");
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

    //--------------------------------------------------------------------------
    // Sequence
    //--------------------------------------------------------------------------

    logic [31:0] value;
    logic [84:0] old_config;
    logic [84:0] new_config;
    logic [84:0] third_config;
    transfer_t   list [$];
    int          applied_before;
    int          discarded_before;
    int          count_before;

    initial begin
        errors              = 0;
        applied_copies      = 0;
        discarded_copies    = 0;
        snapshot_changed    = 0.0;
        direct_events       = 1'b0;
        event_toggle_direct = 6'd0;
        ahb_hsel            = 1'b0;
        ahb_haddr           = 12'd0;
        ahb_htrans          = 2'b00;
        ahb_hwrite          = 1'b0;
        ahb_hsize           = 3'd2;
        ahb_hwdata          = 32'd0;
        ahb_hready          = 1'b1;
        frame_start         = 2'b00;
        event_pulse         = 6'd0;
        bist_running        = 1'b0;
        bist_done           = 1'b0;
        bist_fail           = 1'b0;
        bist_result         = 20'd0;
        model_defaults();

        // Both resets together at the minimum length
        hresetn   = 1'b0;
        pix_rst_n = 1'b0;
        #40.0;
        pix_rst_n = 1'b1;
        release_hresetn();
        #0.0;

        //----------------------------------------------------------------------
        // Register map
        //----------------------------------------------------------------------

        // Transfers in the first, second and third cycle after release
        for (int delay = 0; delay < 3; delay++) begin
            reset_ahb();
            wait_hclk(delay);
            list.delete();
            list.push_back('{1'b1, ADDR_WEIGHT_MIN, 3'd2, 32'(32'h1230 + delay), 32'd0});
            list.push_back('{1'b0, ADDR_WEIGHT_MIN, 3'd2, 32'd0, 32'd0});
            list.push_back('{1'b0, ADDR_ID, 3'd2, 32'd0, 32'd0});
            ahb_run(list);
            model_write(ADDR_WEIGHT_MIN, 32'(32'h1230 + delay));
            if (list[1].rdata !== 32'(32'h1230 + delay) || list[2].rdata !== ID_VALUE) begin
                fail_check($sformatf("transfer %0d cycles after release: read %08h %08h", delay + 1, list[1].rdata, list[2].rdata));
            end
        end

        // An AHB reset in mid-traffic, transfers resuming in the first cycle after it
        fork
            begin
                list.delete();
                for (int i = 0; i < 12; i++) begin
                    list.push_back('{1'b1, ADDR_COMFORT, 3'd2, 32'(i), 32'd0});
                end
                ahb_run(list);
            end
            begin
                wait_hclk(5);
                #2.0;
                hresetn = 1'b0;
            end
        join
        model_defaults();
        #20.0;
        release_hresetn();
        list.delete();
        list.push_back('{1'b0, ADDR_COMFORT, 3'd2, 32'd0, 32'd0});
        list.push_back('{1'b1, ADDR_SHAPE, 3'd2, 32'h0000_0055, 32'd0});
        list.push_back('{1'b0, ADDR_SHAPE, 3'd2, 32'd0, 32'd0});
        ahb_run(list);
        model_write(ADDR_SHAPE, 32'h0000_0055);
        if (list[0].rdata !== RESET_COMFORT || list[2].rdata !== 32'h0000_0055) begin
            fail_check($sformatf("transfers right after a reset in mid-traffic: %08h %08h", list[0].rdata, list[2].rdata));
        end
        wait_hclk(20);

        reset_ahb();
        expect_read(ADDR_ID, ID_VALUE, "ID");
        expect_read(ADDR_CTRL, 32'h0000_0001, "CTRL reset");
        expect_read(ADDR_STATUS, 32'h0000_0000, "STATUS reset");
        expect_read(ADDR_IRQ_STATUS, 32'h0000_0000, "IRQ_STATUS reset");
        expect_read(ADDR_IRQ_ENABLE, 32'h0000_0000, "IRQ_ENABLE reset");
        expect_read(ADDR_COMFORT, RESET_COMFORT, "COMFORT reset");
        expect_read(ADDR_PERCENTILE, RESET_PERCENTILE, "PERCENTILE reset");
        expect_read(ADDR_SHAPE, RESET_SHAPE, "SHAPE reset");
        expect_read(ADDR_WEIGHT_MIN, RESET_WEIGHT_MIN, "WEIGHT_MIN reset");
        expect_read(ADDR_BIST_RESULT, 32'h0000_0000, "BIST_RESULT reset");
        expect_read(ADDR_FRAME_COUNT, 32'h0000_0000, "FRAME_COUNT reset");
        expect_read(ADDR_FRAME_LINES, RESET_LINES, "FRAME_LINES reset");
        for (int a = 'h000; a < 'h1000; a += 4) begin
            if (a == 'h014 || a == 'h018 || a == 'h01C || a >= 'h03C) begin
                if (a < 'h080 || a % 'h100 == 'h3C || a == 'hFFC) begin
                    expect_read(12'(a), 32'd0, "unmapped read");
                end
            end
        end

        // Read-write fields, all ones and all zeros
        for (int pass = 0; pass < 3; pass++) begin
            logic [31:0] pattern;
            pattern = (pass == 0) ? 32'hFFFF_FFFF : (pass == 1) ? 32'd0 : $urandom;
            ahb_write(ADDR_IRQ_ENABLE, pattern);
            ahb_write(ADDR_COMFORT, pattern);
            ahb_write(ADDR_PERCENTILE, pattern);
            ahb_write(ADDR_SHAPE, pattern);
            ahb_write(ADDR_WEIGHT_MIN, pattern);
            ahb_write(ADDR_FRAME_LINES, pattern);
            ahb_write(ADDR_CTRL, pattern & 32'hFFFE_FEFF);
            expect_model($sformatf("read-write pattern %08h", pattern));
        end

        // Read-only words ignore writes
        ahb_write(ADDR_ID, 32'hFFFF_FFFF);
        ahb_write(ADDR_STATUS, 32'hFFFF_FFFF);
        ahb_write(ADDR_BIST_RESULT, 32'hFFFF_FFFF);
        ahb_write(ADDR_FRAME_COUNT, 32'hFFFF_FFFF);
        expect_read(ADDR_ID, ID_VALUE, "ID after write");
        expect_read(ADDR_STATUS, 32'd0, "STATUS after write");
        expect_read(ADDR_BIST_RESULT, 32'd0, "BIST_RESULT after write");
        expect_read(ADDR_FRAME_COUNT, 32'd0, "FRAME_COUNT after write");

        // Unmapped writes change nothing
        ahb_write(12'h014, 32'hFFFF_FFFF);
        ahb_write(12'h01C, 32'hFFFF_FFFF);
        ahb_write(12'h03C, 32'hFFFF_FFFF);
        ahb_write(12'hFFC, 32'hFFFF_FFFF);
        expect_model("after unmapped writes");

        // Writes other than 32 bits are ignored; reads of any size return the word
        for (int size = 0; size < 8; size++) begin
            if (size != 2) begin
                ahb_write(ADDR_COMFORT, 32'h0000_5A5A, 3'(size));
                ahb_write(ADDR_IRQ_ENABLE, 32'h0000_000F, 3'(size));
                ahb_write(ADDR_CTRL, 32'h0001_0100, 3'(size));
                ahb_write(ADDR_IRQ_STATUS, 32'h0000_000F, 3'(size));
            end
        end
        expect_model("after sub-word writes");
        expect_pending(1'b0, "no commit from a sub-word write");
        ahb_write(ADDR_COMFORT, 32'h0000_1E2D);
        expect_read(ADDR_COMFORT, 32'h0000_1E2D, "byte read", 3'd0);
        expect_read(ADDR_COMFORT + 12'd1, 32'h0000_1E2D, "byte read at offset 1", 3'd0);
        expect_read(ADDR_COMFORT + 12'd2, 32'h0000_1E2D, "halfword read", 3'd1);

        // Back-to-back transfers, each read right behind a write to its address
        list.delete();
        list.push_back('{1'b1, ADDR_SHAPE, 3'd2, 32'h0123_4567, 32'd0});
        list.push_back('{1'b0, ADDR_SHAPE, 3'd2, 32'd0, 32'd0});
        list.push_back('{1'b1, ADDR_PERCENTILE, 3'd2, 32'hFFFF_FFFF, 32'd0});
        list.push_back('{1'b1, ADDR_WEIGHT_MIN, 3'd2, 32'hABCD_EF01, 32'd0});
        list.push_back('{1'b0, ADDR_PERCENTILE, 3'd2, 32'd0, 32'd0});
        list.push_back('{1'b0, ADDR_WEIGHT_MIN, 3'd2, 32'd0, 32'd0});
        list.push_back('{1'b1, ADDR_WEIGHT_MIN, 3'd0, 32'h0000_0000, 32'd0});
        list.push_back('{1'b0, ADDR_WEIGHT_MIN, 3'd2, 32'd0, 32'd0});
        ahb_run(list);
        model_write(ADDR_SHAPE, 32'h0123_4567);
        model_write(ADDR_PERCENTILE, 32'hFFFF_FFFF);
        model_write(ADDR_WEIGHT_MIN, 32'hABCD_EF01);
        if (list[1].rdata !== (32'h0123_4567 & MASK_SHAPE) || list[4].rdata !== MASK_PERCENTILE ||
            list[5].rdata !== 32'h0000_EF01 || list[7].rdata !== 32'h0000_EF01) begin
            fail_check($sformatf("back-to-back reads %08h %08h %08h %08h", list[1].rdata, list[4].rdata, list[5].rdata, list[7].rdata));
        end

        // Every read-write word read in the cycle right after its write
        for (int pass = 0; pass < 2; pass++) begin
            logic [11:0] words [7];
            logic [31:0] data;
            words = '{ADDR_CTRL, ADDR_IRQ_ENABLE, ADDR_COMFORT, ADDR_PERCENTILE, ADDR_SHAPE, ADDR_WEIGHT_MIN, ADDR_FRAME_LINES};
            list.delete();
            for (int w = 0; w < 7; w++) begin
                data = (pass == 0) ? 32'hFFFF_FEFE : 32'h0000_0000;
                list.push_back('{1'b1, words[w], 3'd2, data, 32'd0});
                list.push_back('{1'b0, words[w], 3'd2, 32'd0, 32'd0});
                model_write(words[w], data);
            end
            ahb_run(list);
            if (list[1].rdata !== {31'd0, model_solve_enable} || list[3].rdata !== {28'd0, model_irq_enable} ||
                list[5].rdata !== model_comfort || list[7].rdata !== model_percentile || list[9].rdata !== model_shape ||
                list[11].rdata !== model_weight_min || list[13].rdata !== model_lines) begin
                fail_check($sformatf("read right after write, pass %0d", pass));
            end
        end

        // A wait state from another slave holds the address phase
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr  = ADDR_FRAME_LINES;
        ahb_hwrite = 1'b1;
        ahb_hsize  = 3'd2;
        ahb_hready = 1'b0;
        wait_hclk(2);
        ahb_hready = 1'b1;
        wait_hclk(1);
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = 32'h0000_0123;
        wait_hclk(1);
        model_write(ADDR_FRAME_LINES, 32'h0000_0123);
        expect_model("write after a wait state");

        //----------------------------------------------------------------------
        // Commit and copy
        //----------------------------------------------------------------------

        reset_ahb();
        wait_pix(10);
        copy_at_frame(0, DEFAULT_CONFIG, "defaults at a start of frame after an AHB reset");

        // Writes without a commit do not reach the pixel domain
        ahb_write(ADDR_COMFORT, 32'h0000_3CC4);
        ahb_write(ADDR_PERCENTILE, 32'h00F0_000A);
        applied_before = applied_copies;
        start_of_frame(1);
        wait_pix(100);
        if (applied_copies != applied_before) begin
            fail_check("copy without a commit");
        end

        // A commit waits for the start of frame
        ahb_write(ADDR_CTRL, 32'h0000_0101);
        new_config = model_config();
        expect_pending(1'b1, "pending after commit");
        expect_read(ADDR_STATUS, 32'h0000_0001, "STATUS pending");
        wait_pix(200);
        if (applied_copies != applied_before) begin
            fail_check("commit applied without a start of frame");
        end
        copy_at_frame(1, new_config, "commit at a start of frame");
        wait_hclk(10);
        expect_pending(1'b0, "pending cleared by the copy");

        // Commit across a start of frame: a write after the commit waits for the next commit
        ahb_write(ADDR_SHAPE, 32'h0120_3008);
        ahb_write(ADDR_CTRL, 32'h0000_0100);
        new_config = model_config();
        ahb_write(ADDR_WEIGHT_MIN, 32'h0000_0777);
        copy_at_frame(0, new_config, "commit before the start of frame");
        applied_before = applied_copies;
        start_of_frame(0);
        wait_pix(100);
        if (applied_copies != applied_before) begin
            fail_check("start of frame without a commit made a copy");
        end
        ahb_write(ADDR_CTRL, 32'h0000_0100);
        third_config = model_config();
        copy_at_frame(1, third_config, "second commit");

        // A commit while the request is up waits for it to fall
        ahb_write(ADDR_FRAME_LINES, 32'h0000_0100);
        ahb_write(ADDR_CTRL, 32'h0000_0101);
        old_config = model_config();
        mark_copies();
        start_of_frame(0);
        wait_request("commit during a copy");
        @(posedge hclk);
        #0.5;
        ahb_write(ADDR_FRAME_LINES, 32'h0000_0200);
        ahb_write(ADDR_CTRL, 32'h0000_0101);
        new_config = model_config();
        expect_pending(1'b1, "commit during a copy");
        expect_copy(old_config, "copy in progress keeps its snapshot");
        applied_before = applied_copies;
        wait_pix(100);
        if (applied_copies != applied_before) begin
            fail_check("waiting commit applied without a start of frame");
        end
        expect_pending(1'b1, "waiting commit still pending");

        // Pending reads 1 until the hclk side sees the carrying request fall
        mark_copies();
        start_of_frame(1);
        wait_request("pending while the request is up");
        while (request) begin
            logic [31:0] ctrl;
            ahb_read(ADDR_CTRL, ctrl);
            if (!ctrl[8]) begin
                fail_check("pending read 0 while the request was up");
            end
        end
        expect_copy(new_config, "waiting commit at the next start of frame");
        wait_hclk(4);
        expect_pending(1'b0, "waiting commit delivered");

        //----------------------------------------------------------------------
        // Resets alone and together
        //----------------------------------------------------------------------

        // Pixel reset alone, in mid-traffic: defaults, then a copy at once
        mark_copies();
        fork
            reset_pixel();
            begin
                for (int i = 0; i < 8; i++) begin
                    ahb_write(ADDR_WEIGHT_MIN, 32'(i));
                    expect_read(ADDR_WEIGHT_MIN, 32'(i), "AHB traffic during a pixel reset");
                end
            end
        join
        expect_copy(new_config, "copy right after a pixel reset");
        expect_model("registers after a pixel reset");
        applied_before = applied_copies;
        start_of_frame(0);
        wait_pix(100);
        if (applied_copies != applied_before) begin
            fail_check("start of frame after a pixel reset made a second copy");
        end

        // AHB reset alone: registers return to reset values, the pixel side keeps
        // its configuration until the next start of frame
        ahb_write(ADDR_CTRL, 32'h0000_0101);
        new_config = model_config();
        copy_at_frame(0, new_config, "commit before an AHB reset");
        applied_before = applied_copies;
        reset_ahb();
        expect_model("registers after an AHB reset");
        expect_pending(1'b0, "pending after an AHB reset");
        wait_pix(100);
        if (applied_copies != applied_before) begin
            fail_check("AHB reset made a copy before a start of frame");
        end
        copy_at_frame(1, DEFAULT_CONFIG, "defaults at the start of frame after an AHB reset");

        // Both together from a committed state
        ahb_write(ADDR_COMFORT, 32'h0000_7F80);
        ahb_write(ADDR_CTRL, 32'h0000_0100);
        copy_at_frame(1, model_config(), "commit before both resets");
        hresetn   = 1'b0;
        pix_rst_n = 1'b0;
        model_defaults();
        #40.0;
        pix_rst_n = 1'b1;
        mark_copies();
        release_hresetn();
        ahb_write(ADDR_SHAPE, 32'h0000_0001);
        expect_read(ADDR_SHAPE, 32'h0000_0001, "access right after both resets");
        expect_copy(DEFAULT_CONFIG, "copy right after both resets");

        //----------------------------------------------------------------------
        // hresetn falling in each cycle of a copy
        //----------------------------------------------------------------------

        // Whether each copy is applied or discarded is checked by the reference
        for (int offset = 0; offset < 24; offset++) begin
            ahb_write(ADDR_COMFORT, 32'(offset * 257 + 3));
            ahb_write(ADDR_CTRL, 32'h0000_0101);
            copy_at_frame(offset % 2, model_config(), "setup of a reset sweep");

            ahb_write(ADDR_COMFORT, 32'(offset * 257 + 4));
            ahb_write(ADDR_CTRL, 32'h0000_0101);
            applied_before   = applied_copies;
            discarded_before = discarded_copies;
            start_of_frame(offset % 2);
            wait_request($sformatf("reset sweep offset %0d", offset));
            #(offset * 3.5025 + 0.3);
            hresetn = 1'b0;
            #40.0;
            model_defaults();
            release_hresetn();
            wait_pix(60);
            if (request) begin
                fail_check($sformatf("offset %0d: request up after the AHB reset without a start of frame", offset));
            end
            if (offset < 3 && applied_copies != applied_before) begin
                fail_check($sformatf("offset %0d: copy applied although hresetn fell before its check ended", offset));
            end
            if (offset > 20 && applied_copies == applied_before) begin
                fail_check($sformatf("offset %0d: copy discarded long after its check", offset));
            end
            copy_at_frame(offset % 2, DEFAULT_CONFIG, $sformatf("offset %0d: defaults after the AHB reset", offset));
        end
        if (discarded_copies == 0) begin
            fail_check("the sweep never hit the check window");
        end

        // Pixel reset in each cycle of a copy: the handshake recovers
        for (int offset = 0; offset < 16; offset++) begin
            ahb_write(ADDR_PERCENTILE, 32'(offset * 65537));
            ahb_write(ADDR_CTRL, 32'h0000_0101);
            new_config = model_config();
            start_of_frame(0);
            wait_request($sformatf("pixel reset offset %0d", offset));
            #(offset * 3.5025 + 0.3);
            mark_copies();
            reset_pixel();
            expect_copy(new_config, $sformatf("pixel reset offset %0d: copy after the reset", offset));
            wait_hclk(10);
            expect_pending(1'b0, $sformatf("pixel reset offset %0d: pending after the copy", offset));
        end

        //----------------------------------------------------------------------
        // Events and interrupts
        //----------------------------------------------------------------------

        reset_ahb();
        ahb_write(ADDR_IRQ_ENABLE, 32'h0000_000F);
        for (int i = 0; i < 5; i++) begin
            pulse_event(0);
            wait_pix(12);
        end
        wait_hclk(8);
        expect_read(ADDR_FRAME_COUNT, 32'd5, "frame count after five solves");
        expect_read(ADDR_IRQ_STATUS, 32'h0000_0001, "solve done interrupt");
        if (irq !== 1'b1) begin
            fail_check("irq not raised");
        end
        ahb_write(ADDR_IRQ_STATUS, 32'h0000_0001);
        wait_hclk(1);
        expect_read(ADDR_IRQ_STATUS, 32'h0000_0000, "solve done cleared");
        if (irq !== 1'b0) begin
            fail_check("irq not cleared");
        end

        pulse_event(1);
        wait_hclk(8);
        expect_read(ADDR_STATUS, 32'h0000_0010, "last solve skipped");
        pulse_event(2);
        wait_hclk(8);
        expect_read(ADDR_STATUS, 32'h0000_0020, "last solve late");
        expect_read(ADDR_IRQ_STATUS, 32'h0000_0002, "skipped or late interrupt");
        pulse_event(0);
        wait_hclk(8);
        expect_read(ADDR_STATUS, 32'h0000_0000, "last solve done");

        // The last solve's outcome lives in the pixel domain: an AHB reset keeps
        // it, a pixel reset clears it
        pulse_event(1);
        wait_hclk(8);
        reset_ahb();
        wait_hclk(4);
        expect_read(ADDR_STATUS, 32'h0000_0010, "last solve skipped after an AHB reset");
        ahb_write(ADDR_IRQ_ENABLE, 32'h0000_000F);
        fork
            begin
                pix_rst_n = 1'b0;
                #200.0;
                pix_rst_n = 1'b1;
            end
            begin
                #100.0;
                expect_read(ADDR_STATUS, 32'h0000_0000, "STATUS during a pixel reset");
            end
        join
        wait_pix(40);
        pulse_event(0);
        wait_hclk(8);
        expect_read(ADDR_FRAME_COUNT, 32'd1, "frame count after an AHB reset and one solve");
        ahb_write(ADDR_IRQ_STATUS, 32'h0000_000F);

        // Events in consecutive cycles are spaced out, not lost, at four phases of hclk
        for (int phase = 0; phase < 4; phase++) begin
            @(posedge hclk);
            #(phase * 2.5);
            @(posedge pix_clk);
            #0.5;
            event_pulse[0] = 1'b1;
            wait_pix(2);
            event_pulse[0] = 1'b0;
            wait_pix(12);
            wait_hclk(8);
            expect_read(ADDR_FRAME_COUNT, 32'(3 + 2 * phase), "two solves in consecutive cycles");
        end

        // Framing errors every cycle for a while merge into at least one flip
        for (int i = 0; i < 40; i++) begin
            @(posedge pix_clk);
            #0.5;
            event_pulse[3] = 1'b1;
        end
        @(posedge pix_clk);
        #0.5;
        event_pulse[3] = 1'b0;
        pulse_event(4);
        wait_hclk(10);
        expect_read(ADDR_STATUS, 32'h0000_00C0, "framing error left and right");
        expect_read(ADDR_IRQ_STATUS, 32'h0000_0005, "framing error interrupt");
        ahb_write(ADDR_IRQ_STATUS, 32'h0000_0004);
        expect_read(ADDR_STATUS, 32'h0000_0000, "framing status cleared with its interrupt");
        // irq follows an enable change one hclk cycle after the write
        ahb_write(ADDR_IRQ_ENABLE, 32'h0000_0008);
        if (irq !== 1'b1) begin
            fail_check("irq fell in the cycle of the enable write");
        end
        wait_hclk(1);
        if (irq !== 1'b0) begin
            fail_check("irq raised by a masked bit");
        end

        // BIST levels, result and done event
        bist_running = 1'b1;
        bist_result  = 20'hA5C3F;
        wait_hclk(4);
        expect_read(ADDR_STATUS, 32'h0000_0002, "BIST running");
        bist_running = 1'b0;
        bist_done    = 1'b1;
        bist_fail    = 1'b1;
        pulse_event(5);
        wait_hclk(8);
        expect_read(ADDR_STATUS, 32'h0000_000C, "BIST done and fail");
        expect_read(ADDR_BIST_RESULT, 32'h000A_5C3F, "BIST result");
        expect_read(ADDR_IRQ_STATUS, 32'h0000_0009, "BIST done interrupt");
        if (irq !== 1'b1) begin
            fail_check("irq for BIST done");
        end
        bist_done   = 1'b0;
        bist_fail   = 1'b0;
        bist_result = 20'd0;

        // BIST start toggles once per write, and reads as 0
        value = {31'd0, bist_start_toggle};
        ahb_write(ADDR_CTRL, 32'h0001_0001);
        ahb_write(ADDR_CTRL, 32'h0001_0001, 3'd1);
        wait_hclk(1);
        if (bist_start_toggle === value[0]) begin
            fail_check("BIST start did not toggle");
        end
        ahb_write(ADDR_CTRL, 32'h0001_0001);
        wait_hclk(1);
        if (bist_start_toggle !== value[0]) begin
            fail_check("second BIST start did not toggle back");
        end
        expect_read(ADDR_CTRL, 32'h0000_0001, "BIST_START reads 0");

        // Toggles left at 1 by the pixel domain do not fire after an AHB reset
        reset_ahb();
        wait_hclk(10);
        expect_read(ADDR_IRQ_STATUS, 32'h0000_0000, "no events after an AHB reset");
        expect_read(ADDR_FRAME_COUNT, 32'h0000_0000, "frame count after an AHB reset");

        // Toggles cleared by a pixel reset do not fire either
        reset_pixel();
        wait_hclk(10);
        expect_read(ADDR_IRQ_STATUS, 32'h0000_0000, "no events after a pixel reset");

        // Interrupt set and clear in the same cycle: the set wins
        direct_events = 1'b1;
        event_toggle_direct = event_toggle_pixel;
        wait_hclk(8);
        for (int offset = -3; offset <= 3; offset++) begin
            // Clear bit 0 with a write whose data phase ends at edge E; the toggle
            // flips so that its set lands at edge E + offset
            pulse_set_clear(offset);
        end
        direct_events = 1'b0;

        if (errors == 0) begin
            $display("copies applied %0d, discarded %0d", applied_copies, discarded_copies);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    // The write's address phase follows edge 6 and its clear lands at edge 8.
    // A toggle flipped just after edge F sets its bit at edge F + EVENT_EDGES.
    task automatic pulse_set_clear(input int offset);
        logic [31:0] status;
        int          flip_edge;
        event_toggle_direct[0] = ~event_toggle_direct[0];
        wait_hclk(EVENT_EDGES + 2);
        flip_edge = 8 + offset - EVENT_EDGES;
        fork
            begin
                wait_hclk(6);
                ahb_hsel   = 1'b1;
                ahb_htrans = 2'b10;
                ahb_haddr  = ADDR_IRQ_STATUS;
                ahb_hwrite = 1'b1;
                ahb_hsize  = 3'd2;
                wait_hclk(1);
                ahb_hsel   = 1'b0;
                ahb_htrans = 2'b00;
                ahb_hwdata = 32'h0000_0001;
                wait_hclk(1);
            end
            begin
                wait_hclk(flip_edge);
                event_toggle_direct[0] = ~event_toggle_direct[0];
            end
        join
        wait_hclk(EVENT_EDGES + 2);
        ahb_read(ADDR_IRQ_STATUS, status);
        if (status[0] !== (offset >= 0)) begin
            fail_check($sformatf("set %0d edges after the clear: IRQ_STATUS[0] = %b", offset, status[0]));
        end
        ahb_write(ADDR_IRQ_STATUS, 32'h0000_000F);
    endtask

endmodule
