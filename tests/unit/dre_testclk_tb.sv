//------------------------------------------------------------------------------
// dre_testclk_tb.sv
// Unit test of the scan clock ring and multiplexers
//------------------------------------------------------------------------------

`timescale 1ns/1ps

module dre_testclk_tb;

    logic       test_clk;
    logic       test_mode;
    logic       pix_clk;
    logic       hclk;
    logic [3:0] stripe_clk;
    logic       core_pix_clk;
    logic       core_hclk;

    int errors;

    dre_testclk dut (
        .test_clk     (test_clk),
        .test_mode    (test_mode),
        .pix_clk      (pix_clk),
        .hclk         (hclk),
        .stripe_clk   (stripe_clk),
        .core_pix_clk (core_pix_clk),
        .core_hclk    (core_hclk)
    );

    //--------------------------------------------------------------------------
    // Functional clocks
    //--------------------------------------------------------------------------

    initial begin
        pix_clk = 1'b0;
        forever #3.5025 pix_clk = ~pix_clk;
    end

    initial begin
        hclk = 1'b0;
        #1.3;
        forever #5.0 hclk = ~hclk;
    end

    //--------------------------------------------------------------------------
    // Reference
    //--------------------------------------------------------------------------

    function automatic logic [4:0] ring_after(input logic [4:0] ring);
        int ones;
        ones = 0;
        for (int i = 0; i < 5; i++) begin
            ones += int'(ring[i]);
        end
        if (ones != 1) begin
            return 5'b00001;
        end
        return {ring[3:0], ring[4]};
    endfunction

    task automatic fail(input string text);
        errors++;
        $display("ERROR %0t %s", $time, text);
    endtask

    // Group clocks as seen through the multiplexers in test mode
    function automatic logic [4:0] groups_high();
        return {core_pix_clk, stripe_clk};
    endfunction

    // One test clock cycle: low half, rising edge, high half
    task automatic test_cycle(input logic [4:0] expected_pulse, input logic [4:0] expected_ring);
        #5.0;
        if (groups_high() !== 5'b00000) begin
            fail($sformatf("group clock high while test_clk is low: %b", groups_high()));
        end
        test_clk = 1'b1;
        #1.0;
        if (groups_high() !== expected_pulse) begin
            fail($sformatf("pulse %b expected %b", groups_high(), expected_pulse));
        end
        if (core_hclk !== expected_pulse[4]) begin
            fail("hclk branch differs from group 4");
        end
        if (dut.ring !== expected_ring) begin
            fail($sformatf("ring %b expected %b", dut.ring, expected_ring));
        end
        #4.0;
        test_clk = 1'b0;
    endtask

    //--------------------------------------------------------------------------
    // Sequence
    //--------------------------------------------------------------------------

    logic [4:0] ring_model;
    logic [4:0] pulse_model;
    int         pulses [5];

    initial begin
        errors    = 0;
        test_clk  = 1'b0;

        // A two-state simulator needs an edge to apply the asynchronous reset
        test_mode = 1'b1;
        #1.0;
        test_mode = 1'b0;

        // Functional mode: functional clocks pass, ring held at group 0
        for (int i = 0; i < 400; i++) begin
            @(pix_clk or hclk);
            #0.01;
            if (i % 20 == 0) begin
                test_clk = ~test_clk;
            end
            if (stripe_clk !== {4{pix_clk}}) begin
                fail("partition clock is not pix_clk in functional mode");
            end
            if (core_pix_clk !== pix_clk) begin
                fail("top pixel branch is not pix_clk in functional mode");
            end
            if (core_hclk !== hclk) begin
                fail("top hclk branch is not hclk in functional mode");
            end
            if (dut.ring !== 5'b00001) begin
                fail("ring not held at 00001 in functional mode");
            end
        end
        test_clk = 1'b0;
        #5.0;

        // Entry into test mode with the test clock stopped low
        test_mode = 1'b1;
        #1.0;
        if (dut.ring !== 5'b00001) begin
            fail("ring not at 00001 on entry into test mode");
        end

        // Five groups in turn, each exactly once in five cycles
        ring_model = 5'b00001;
        for (int k = 0; k < 5; k++) begin
            pulses[k] = 0;
        end
        for (int c = 0; c < 25; c++) begin
            pulse_model = ring_model;
            ring_model  = ring_after(ring_model);
            for (int k = 0; k < 5; k++) begin
                pulses[k] += int'(pulse_model[k]);
            end
            test_cycle(pulse_model, ring_model);
        end
        for (int k = 0; k < 5; k++) begin
            if (pulses[k] != 5) begin
                fail($sformatf("group %0d pulsed %0d times in 25 cycles", k, pulses[k]));
            end
        end

        // Every start state
        for (int s = 0; s < 32; s++) begin
            #2.0;
            dut.ring = 5'(s);
            ring_model = 5'(s);
            for (int c = 0; c < 7; c++) begin
                pulse_model = ring_model;
                ring_model  = ring_after(ring_model);
                test_cycle(pulse_model, ring_model);
            end
            if ((ring_model & (ring_model - 5'd1)) != 5'd0 || ring_model == 5'd0) begin
                fail($sformatf("start state %b left the ring at %b", 5'(s), ring_model));
            end
        end

        // Leaving test mode returns the ring to group 0 at once
        test_cycle(ring_model, ring_after(ring_model));
        test_cycle(ring_after(ring_model), ring_after(ring_after(ring_model)));
        #2.0;
        test_mode = 1'b0;
        #0.5;
        if (dut.ring !== 5'b00001) begin
            fail("ring not reset by test_mode falling");
        end
        #20.0;
        if (stripe_clk !== {4{pix_clk}} || core_hclk !== hclk) begin
            fail("functional clocks not restored");
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
