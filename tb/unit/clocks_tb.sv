// Unit testbench of the clock and reset unit
`timescale 1ns / 1fs

module clocks_tb;

    localparam realtime HI_HALF = 6.0095;
    localparam realtime LO_HALF = 12.019;
    localparam realtime SCAN_HALF = 20.0;
    localparam realtime PCLK_HALF = 13.021;
    localparam realtime MIN_PHASE = 6.0;
    localparam realtime TOLERANCE = 0.001;
    localparam int SWITCHES = 8;
    localparam int SWITCH_CYCLES = 40;
    localparam int TEST_MODE_EXITS = 32;
    localparam int HI = 0;
    localparam int LO = 1;
    localparam int SCAN = 2;

    logic clk_hi = 1'b0;
    logic clk_lo = 1'b0;
    logic clk_scan = 1'b0;
    logic pclk = 1'b0;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic rf_rst_n = 1'b0;
    logic presetn = 1'b0;
    logic rate_lo;
    logic cap_clk;
    logic core_clk;
    logic apb_clk;
    logic cap_rst_n;
    logic core_rst_n;
    logic apb_rst_n;
    logic xrst_cap_n;
    logic xrst_core_n;
    logic xrst_apb_n;
    logic rate_lo_active;
    logic rate_switching;

    bit rf_run = 1'b1;
    bit lo_run = 1'b1;
    bit scan_run = 1'b0;
    bit scan_hold = 1'b0;
    bit rate_load = 1'b0;
    bit rate_next = 1'b0;
    bit watching = 1'b0;
    int errors = 0;

    stikine_clocks dut (
        .clk_hi        (clk_hi),
        .clk_lo        (clk_lo),
        .clk_scan      (clk_scan),
        .pclk          (pclk),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .rf_rst_n      (rf_rst_n),
        .presetn       (presetn),
        .rate_lo       (rate_lo),
        .cap_clk       (cap_clk),
        .core_clk      (core_clk),
        .apb_clk       (apb_clk),
        .cap_rst_n     (cap_rst_n),
        .core_rst_n    (core_rst_n),
        .apb_rst_n     (apb_rst_n),
        .xrst_cap_n    (xrst_cap_n),
        .xrst_core_n   (xrst_core_n),
        .xrst_apb_n    (xrst_apb_n),
        .rate_lo_active(rate_lo_active),
        .rate_switching(rate_switching)
    );

    // Capture-domain rate register, as the capture unit keeps it
    always_ff @(posedge cap_clk or negedge cap_rst_n) begin
        if (!cap_rst_n) begin
            rate_lo <= 1'b0;
        end else if (rate_load) begin
            rate_lo <= rate_next;
        end
    end

    // RF clocks with aligned rising edges. A stop finishes the clk_lo period, so both rest low,
    // and lo_run alone stops clk_lo the same way while clk_hi runs on.
    initial begin
        forever begin
            #(HI_HALF);
            if (rf_run || clk_lo) begin
                clk_hi = 1'b1;
                if (lo_run || clk_lo) begin
                    clk_lo = ~clk_lo;
                end
            end
            #(HI_HALF);
            clk_hi = 1'b0;
        end
    end

    // Scan clock at a random phase, resting low while stopped. While scan_hold is set, a high
    // phase lasts until scan_hold is cleared.
    initial begin
        #($urandom_range(39999) * 1.0e-3);
        forever begin
            if (scan_run) begin
                clk_scan = 1'b1;
            end
            #(SCAN_HALF);
            wait (!scan_hold);
            clk_scan = 1'b0;
            #(SCAN_HALF);
        end
    end

    // APB clock at a random phase
    initial begin
        #($urandom_range(26041) * 1.0e-3);
        forever begin
            pclk = ~pclk;
            #(PCLK_HALF);
        end
    end

    // Edges of the input clocks
    realtime rise_at[3] = '{-1.0, -1.0, -1.0};
    realtime fall_at[3] = '{-1.0, -1.0, -1.0};

    always @(posedge clk_hi) rise_at[HI] = $realtime;
    always @(negedge clk_hi) fall_at[HI] = $realtime;
    always @(posedge clk_lo) rise_at[LO] = $realtime;
    always @(negedge clk_lo) fall_at[LO] = $realtime;
    always @(posedge clk_scan) rise_at[SCAN] = $realtime;
    always @(negedge clk_scan) fall_at[SCAN] = $realtime;

    // Every core_clk high phase is a whole high phase of one input clock: core_clk rises with
    // that input, falls with it, and the input neither fell nor rose in between. Every phase,
    // high or low, lasts at least MIN_PHASE.
    int core_edges = 0;
    int high_phases[3] = '{0, 0, 0};
    int low_phases = 0;
    realtime shortest_high = 1.0e9;
    realtime shortest_low = 1.0e9;
    realtime core_rise;
    realtime core_fall;
    bit seen_rise = 1'b0;
    bit seen_fall = 1'b0;

    always @(core_clk) begin
        core_edges++;
        if (watching) begin
            if ($isunknown(core_clk)) begin
                fail("core_clk is unknown");
                seen_rise = 1'b0;
                seen_fall = 1'b0;
            end else if (core_clk) begin
                if (seen_fall) begin
                    check_low($realtime - core_fall);
                end
                core_rise = $realtime;
                seen_rise = 1'b1;
            end else begin
                if (seen_rise) begin
                    check_high($realtime - core_rise);
                end
                core_fall = $realtime;
                seen_fall = 1'b1;
            end
        end
    end

    function automatic logic input_level(input int source);
        case (source)
            HI: return clk_hi;
            LO: return clk_lo;
            default: return clk_scan;
        endcase
    endfunction

    // The input's own fall at this instant may not be recorded yet, so it counts as falling
    // now when it is low and its last recorded fall is older than its rise.
    function automatic bit whole_phase_of(input int source);
        return near(rise_at[source], core_rise) && input_level(source) === 1'b0
               && (fall_at[source] < rise_at[source] || near(fall_at[source], $realtime));
    endfunction

    task automatic check_high(input realtime width);
        int source;
        source = -1;
        for (int s = 0; s < 3; s++) begin
            if (source < 0 && whole_phase_of(s)) begin
                source = s;
            end
        end
        if (width < shortest_high) begin
            shortest_high = width;
        end
        if (source < 0) begin
            fail($sformatf("core_clk high for %0.4f ns from %0.4f ns, not a whole input phase", width, core_rise));
        end else begin
            high_phases[source]++;
        end
        if (width < MIN_PHASE) begin
            fail($sformatf("core_clk high for %0.4f ns, under %0.1f ns", width, MIN_PHASE));
        end
    endtask

    task automatic check_low(input realtime width);
        low_phases++;
        if (width < shortest_low) begin
            shortest_low = width;
        end
        if (width < MIN_PHASE) begin
            fail($sformatf("core_clk low for %0.4f ns, under %0.1f ns", width, MIN_PHASE));
        end
    endtask

    task automatic fail(input string text);
        errors++;
        $error("%t: %s", $realtime, text);
    endtask

    function automatic bit near(input realtime value, input realtime target);
        return value > target - TOLERANCE && value < target + TOLERANCE;
    endfunction

    // Scenarios run, reported at the end; each must have run at least once
    string scenarios[$] = '{
        "HPRF to BPRF",
        "BPRF to HPRF",
        "rate reversed inside a switch",
        "HPRF to BPRF with clk_lo stopped",
        "BPRF to HPRF with clk_lo stopped",
        "rf_rst_n inside a switch to BPRF",
        "rf_rst_n inside a switch to HPRF",
        "test mode entered, clk_scan running",
        "test mode entered, clk_scan stopped",
        "test mode entered, RF clocks stopped",
        "test mode left, clk_scan running",
        "test mode left, clk_scan stopped",
        "test mode left, clk_scan held high"
    };
    int covered[string];

    task automatic count(input string scenario);
        if (!covered.exists(scenario)) begin
            covered[scenario] = 0;
        end
        covered[scenario]++;
    endtask

    // Period between two rising core_clk edges, after a few to settle
    task automatic check_period(input realtime expected, input string where);
        realtime start;
        realtime period;
        repeat (3) @(posedge core_clk);
        start = $realtime;
        @(posedge core_clk);
        period = $realtime - start;
        if (!near(period, expected)) begin
            fail($sformatf("%s: core_clk period %0.4f ns, expected %0.4f", where, period, expected));
        end
    endtask

    function automatic realtime rate_period();
        return rate_lo ? 2 * LO_HALF : 2 * HI_HALF;
    endfunction

    // core_clk rests low, with no edge, for the whole span
    task automatic expect_quiet(input realtime span, input string where);
        int edges;
        edges = core_edges;
        #(span);
        if (core_edges != edges || core_clk !== 1'b0) begin
            fail($sformatf("%s: core_clk is %b after %0d edges in %0.1f ns, expected to rest low",
                           where, core_clk, core_edges - edges, span));
        end
    endtask

    task automatic wait_cycles(input int cycles);
        repeat (cycles) @(posedge clk_hi);
    endtask

    task automatic expect_level(input logic value, input logic expected, input string name);
        if (value !== expected) begin
            fail($sformatf("%s is %b, expected %b", name, value, expected));
        end
    endtask

    task automatic wait_core_reset_release(input string where);
        int waited;
        waited = 0;
        while (core_rst_n !== 1'b1 && waited < SWITCH_CYCLES) begin
            @(posedge clk_hi);
            waited++;
        end
        if (core_rst_n !== 1'b1) begin
            fail($sformatf("%s: core_rst_n still %b after %0d clk_hi cycles", where, core_rst_n, waited));
        end
    endtask

    // Loads the rate register; it changes at the cap_clk edge between the two falling edges
    task automatic load_rate(input bit to_lo);
        @(negedge cap_clk);
        rate_load = 1'b1;
        rate_next = to_lo;
        @(negedge cap_clk);
        rate_load = 1'b0;
    endtask

    task automatic wait_switch_done(input bit to_lo, input string where);
        int waited;
        waited = 0;
        while (rate_switching !== 1'b0 && waited < SWITCH_CYCLES) begin
            @(posedge clk_hi);
            waited++;
        end
        if (rate_switching !== 1'b0) begin
            fail($sformatf("%s: switch to rate_lo=%0d not complete after %0d clk_hi cycles", where, to_lo, waited));
        end
        expect_level(rate_lo_active, to_lo, {where, ": rate_lo_active"});
        check_period(to_lo ? 2 * LO_HALF : 2 * HI_HALF, where);
    endtask

    // Loads the rate register and waits for the switch to complete
    task automatic switch_rate(input bit to_lo, input int delay);
        wait_cycles(delay);
        load_rate(to_lo);
        // rate_switching is registered, one clk_hi cycle behind the rate register
        @(negedge cap_clk);
        expect_level(rate_switching, rate_lo_active != to_lo, "rate_switching after the load");
        wait_switch_done(to_lo, to_lo ? "BPRF" : "HPRF");
        count(to_lo ? "HPRF to BPRF" : "BPRF to HPRF");
    endtask

    // Loads a rate and takes it back before the switch completes
    task automatic reverse_rate(input int delay);
        bit from_lo;
        from_lo = rate_lo;
        load_rate(!from_lo);
        wait_cycles(delay);
        load_rate(from_lo);
        wait_cycles(SWITCH_CYCLES);
        expect_level(rate_switching, 1'b0, "rate_switching after a reversal");
        expect_level(rate_lo_active, from_lo, "rate_lo_active after a reversal");
        check_period(from_lo ? 2 * LO_HALF : 2 * HI_HALF, "reversal");
        count("rate reversed inside a switch");
    endtask

    // Switches with clk_lo stopped. Towards clk_lo, core_clk rests low until clk_lo runs again.
    // Away from it, the switch completes without a clk_lo edge.
    task automatic switch_to_stopped_lo();
        if (rate_lo) begin
            switch_rate(1'b0, 0);
        end
        lo_run = 1'b0;
        wait_cycles(4);
        load_rate(1'b1);
        wait_cycles(2);
        expect_quiet(20 * 2 * HI_HALF, "switch to a stopped clk_lo");
        expect_level(rate_switching, 1'b1, "rate_switching while clk_lo is stopped");
        expect_level(rate_lo_active, 1'b0, "rate_lo_active while clk_lo is stopped");
        wait_cycles($urandom_range(7));
        lo_run = 1'b1;
        wait_switch_done(1'b1, "BPRF after clk_lo restarts");
        count("HPRF to BPRF with clk_lo stopped");
    endtask

    task automatic switch_from_stopped_lo();
        realtime last_lo_edge;
        if (!rate_lo) begin
            switch_rate(1'b1, 0);
        end
        lo_run = 1'b0;
        wait_cycles(4);
        last_lo_edge = fall_at[LO];
        expect_quiet(8 * 2 * HI_HALF, "BPRF with clk_lo stopped");
        load_rate(1'b0);
        @(negedge cap_clk);
        expect_level(rate_switching, 1'b1, "rate_switching away from a stopped clk_lo");
        wait_switch_done(1'b0, "HPRF with clk_lo stopped");
        if (clk_lo !== 1'b0 || fall_at[LO] != last_lo_edge || rise_at[LO] > last_lo_edge) begin
            fail("clk_lo moved while it was stopped");
        end
        count("BPRF to HPRF with clk_lo stopped");
        lo_run = 1'b1;
        wait_cycles(4);
    endtask

    // rf_rst_n asserted inside a switch. Both sides close, core_clk rests low through the reset,
    // and the core restarts in HPRF after it.
    task automatic reset_inside_switch(input bit to_lo);
        if (rate_lo == to_lo) begin
            switch_rate(!to_lo, 0);
        end
        wait_cycles($urandom_range(3));
        load_rate(to_lo);
        #($urandom_range(24000) * 1.0e-3);
        if (rate_lo_active === to_lo) begin
            fail("rf_rst_n came after the switch had ended");
        end
        rf_rst_n = 1'b0;
        #(2 * LO_HALF + 0.1);
        expect_quiet(100.0 + $urandom_range(100000) * 1.0e-3, "rf_rst_n inside a switch");
        rf_rst_n = 1'b1;
        wait_core_reset_release("rf_rst_n inside a switch");
        wait_cycles(4);
        expect_level(rate_lo_active, 1'b0, "rate_lo_active after rf_rst_n inside a switch");
        expect_level(rate_switching, 1'b0, "rate_switching after rf_rst_n inside a switch");
        check_period(2 * HI_HALF, "after rf_rst_n inside a switch");
        count(to_lo ? "rf_rst_n inside a switch to BPRF" : "rf_rst_n inside a switch to HPRF");
    endtask

    // Test mode is entered at any point of a clk_hi period: the functional side shifts its
    // enable out on its own clock, so no phase is cut.
    task automatic enter_test_mode();
        @(posedge clk_hi);
        #($urandom_range(12000) * 1.0e-3);
        test_mode = 1'b1;
    endtask

    task automatic test_mode_running();
        enter_test_mode();
        repeat (6) @(posedge clk_scan);
        check_period(2 * SCAN_HALF, "test mode entered while running");
        count("test mode entered, clk_scan running");
        @(posedge clk_scan);
        #(0.001 + $urandom_range(1999) * 1.0e-3);
        test_mode = 1'b0;
        wait_cycles(12);
        check_period(rate_period(), "test mode left while running");
        count("test mode left, clk_scan running");
    endtask

    // Entry with clk_scan stopped: after at most four edges of the rate mux output (three
    // synchronizer stages and the latch), core_clk rests low until clk_scan runs
    task automatic enter_with_scan_stopped();
        scan_run = 1'b0;
        #(2 * SCAN_HALF);
        enter_test_mode();
        #(4 * 2 * LO_HALF + 0.1);
        expect_quiet(200.0, "test mode with clk_scan stopped");
        scan_run = 1'b1;
        check_period(2 * SCAN_HALF, "test mode after clk_scan starts");
        count("test mode entered, clk_scan stopped");
    endtask

    // Exit with clk_scan stopped: the functional clock returns without a clk_scan edge
    task automatic leave_with_scan_stopped();
        scan_run = 1'b0;
        #(2 * SCAN_HALF + 0.1);
        expect_quiet(100.0, "test mode with clk_scan stopped");
        #($urandom_range(39999) * 1.0e-3);
        test_mode = 1'b0;
        wait_cycles(12);
        check_period(rate_period(), "test mode left with clk_scan stopped");
        count("test mode left, clk_scan stopped");
        scan_run = 1'b1;
    endtask

    // Exit inside a held clk_scan high phase. core_clk stays high until clk_scan falls, which is
    // placed inside a high phase of the functional clock, and then the functional clock follows.
    task automatic leave_with_scan_held();
        int edges;
        @(negedge clk_scan);
        scan_hold = 1'b1;
        @(posedge clk_scan);
        #(1.0 + $urandom_range(15000) * 1.0e-3);
        edges = core_edges;
        test_mode = 1'b0;
        #(60.0 + $urandom_range(140000) * 1.0e-3);
        if (rate_lo) begin
            @(posedge clk_lo);
            #(1.0 + $urandom_range(10000) * 1.0e-3);
        end else begin
            @(posedge clk_hi);
            #(1.0 + $urandom_range(4000) * 1.0e-3);
        end
        if (core_edges != edges || core_clk !== 1'b1) begin
            fail($sformatf("core_clk is %b after %0d edges during the held clk_scan phase, expected high",
                           core_clk, core_edges - edges));
        end
        scan_hold = 1'b0;
        check_period(rate_period(), "test mode left with clk_scan held high");
        count("test mode left, clk_scan held high");
    endtask

    initial begin
        // Power-up with clk_scan stopped low and every register unknown
        #(1.0 + $urandom_range(24037) * 1.0e-3);
        rf_rst_n = 1'b0;
        presetn = 1'b0;
        wait_cycles(8);
        expect_level(cap_rst_n, 1'b0, "cap_rst_n in reset");
        expect_level(core_rst_n, 1'b0, "core_rst_n in reset");
        expect_level(apb_rst_n, 1'b0, "apb_rst_n in reset");
        expect_level(xrst_apb_n, 1'b0, "xrst_apb_n in reset");
        expect_level(core_clk, 1'b0, "core_clk in reset");
        watching = 1'b1;
        #($urandom_range(12018) * 1.0e-3);
        rf_rst_n = 1'b1;
        presetn = 1'b1;
        wait_core_reset_release("power-up");
        wait_cycles(4);
        expect_level(cap_rst_n, 1'b1, "cap_rst_n after reset");
        expect_level(apb_rst_n, 1'b1, "apb_rst_n after reset");
        expect_level(xrst_cap_n, 1'b1, "xrst_cap_n after reset");
        expect_level(xrst_core_n, 1'b1, "xrst_core_n after reset");
        expect_level(xrst_apb_n, 1'b1, "xrst_apb_n after reset");
        expect_level(rate_lo_active, 1'b0, "rate_lo_active after reset");
        expect_level(rate_switching, 1'b0, "rate_switching after reset");
        check_period(2 * HI_HALF, "after reset");

        // Rate switches both ways at random phases
        for (int i = 0; i < SWITCHES; i++) begin
            switch_rate(1'b1, $urandom_range(7));
            switch_rate(1'b0, $urandom_range(7));
        end

        // Reversals inside the switch
        for (int i = 0; i < 4; i++) begin
            reverse_rate($urandom_range(6));
            switch_rate(!rate_lo, $urandom_range(3));
        end

        // Switches with clk_lo stopped, each way
        for (int i = 0; i < 2; i++) begin
            switch_to_stopped_lo();
            switch_from_stopped_lo();
        end

        // rf_rst_n inside a switch, each way
        for (int i = 0; i < 4; i++) begin
            reset_inside_switch(1'b1);
            reset_inside_switch(1'b0);
        end

        // RF reset alone, in BPRF, at a random time
        if (!rate_lo) begin
            switch_rate(1'b1, 0);
        end
        #($urandom_range(24037) * 1.0e-3);
        rf_rst_n = 1'b0;
        #0.1;
        expect_level(cap_rst_n, 1'b0, "cap_rst_n in RF reset");
        expect_level(core_rst_n, 1'b0, "core_rst_n in RF reset");
        expect_level(xrst_cap_n, 1'b0, "xrst_cap_n in RF reset");
        expect_level(xrst_core_n, 1'b0, "xrst_core_n in RF reset");
        expect_level(xrst_apb_n, 1'b0, "xrst_apb_n in RF reset");
        expect_level(apb_rst_n, 1'b1, "apb_rst_n in RF reset");
        repeat (3) @(posedge pclk);
        #0.1;
        wait_cycles(8);
        expect_level(core_clk, 1'b0, "core_clk in RF reset");
        #($urandom_range(12018) * 1.0e-3);
        rf_rst_n = 1'b1;
        wait_core_reset_release("RF reset");
        expect_level(rate_lo_active, 1'b0, "rate_lo_active after RF reset");
        check_period(2 * HI_HALF, "after RF reset");
        repeat (3) @(posedge pclk);
        #0.1;
        expect_level(xrst_apb_n, 1'b1, "xrst_apb_n after RF reset");

        // APB reset alone, in BPRF: the core clock keeps running
        switch_rate(1'b1, $urandom_range(7));
        #($urandom_range(26041) * 1.0e-3);
        presetn = 1'b0;
        #0.1;
        expect_level(apb_rst_n, 1'b0, "apb_rst_n in APB reset");
        expect_level(xrst_cap_n, 1'b0, "xrst_cap_n in APB reset");
        expect_level(xrst_core_n, 1'b0, "xrst_core_n in APB reset");
        expect_level(xrst_apb_n, 1'b0, "xrst_apb_n in APB reset");
        expect_level(cap_rst_n, 1'b1, "cap_rst_n in APB reset");
        expect_level(core_rst_n, 1'b1, "core_rst_n in APB reset");
        check_period(2 * LO_HALF, "in APB reset");
        #($urandom_range(26041) * 1.0e-3);
        presetn = 1'b1;
        repeat (3) @(posedge pclk);
        #0.1;
        expect_level(apb_rst_n, 1'b1, "apb_rst_n after APB reset");
        expect_level(xrst_apb_n, 1'b1, "xrst_apb_n after APB reset");
        expect_level(xrst_core_n, 1'b1, "xrst_core_n after APB reset");
        expect_level(rate_lo_active, 1'b1, "rate_lo_active after APB reset");

        // Scan shift with the RF clocks stopped
        scan_run = 1'b1;
        wait_cycles(4);
        rf_run = 1'b0;
        #100.0;
        test_mode = 1'b1;
        scan_en = 1'b1;
        repeat (4) @(posedge clk_scan);
        check_period(2 * SCAN_HALF, "scan shift");
        count("test mode entered, RF clocks stopped");
        #0.1;
        expect_level(cap_clk, clk_scan, "cap_clk in test mode");
        expect_level(apb_clk, clk_scan, "apb_clk in test mode");
        rf_rst_n = 1'b0;
        #0.1;
        expect_level(cap_rst_n, 1'b0, "cap_rst_n bypassed");
        expect_level(core_rst_n, 1'b0, "core_rst_n bypassed");
        expect_level(apb_rst_n, 1'b1, "apb_rst_n bypassed");
        expect_level(xrst_core_n, 1'b0, "xrst_core_n bypassed");
        check_period(2 * SCAN_HALF, "scan shift in reset");
        rf_rst_n = 1'b1;
        #0.1;
        expect_level(core_rst_n, 1'b1, "core_rst_n bypassed");

        // Back to the RF clocks, HPRF after a reset
        scan_en = 1'b0;
        rf_run = 1'b1;
        wait_cycles(4);
        #($urandom_range(39999) * 1.0e-3);
        test_mode = 1'b0;
        rf_rst_n = 1'b0;
        presetn = 1'b0;
        wait_cycles(4);
        rf_rst_n = 1'b1;
        presetn = 1'b1;
        wait_core_reset_release("leaving test mode");
        check_period(2 * HI_HALF, "after test mode");
        #0.1;
        expect_level(cap_clk, clk_hi, "cap_clk after test mode");
        expect_level(apb_clk, pclk, "apb_clk after test mode");

        // Into test mode and out again with every clock running, in both rates. Leaving just
        // after a clk_scan rising edge gives the shortest gap between the last clk_scan phase
        // and the first functional one.
        for (int i = 0; i < TEST_MODE_EXITS; i++) begin
            if (i == TEST_MODE_EXITS / 2) begin
                switch_rate(1'b1, 0);
            end
            #($urandom_range(39999) * 1.0e-3);
            test_mode_running();
        end

        // Test mode with clk_scan stopped or held, in both rates
        for (int i = 0; i < 4; i++) begin
            if (rate_lo != 1'(i % 2)) begin
                switch_rate(1'(i % 2), 0);
            end
            enter_with_scan_stopped();
            leave_with_scan_stopped();
            enter_test_mode();
            repeat (4) @(posedge clk_scan);
            leave_with_scan_held();
        end

        // Report
        $display("clocks_tb: %0d high core_clk phases checked (clk_hi %0d, clk_lo %0d, clk_scan %0d), %0d low",
                 high_phases[HI] + high_phases[LO] + high_phases[SCAN], high_phases[HI], high_phases[LO],
                 high_phases[SCAN], low_phases);
        $display("clocks_tb: shortest high phase %0.4f ns, shortest low phase %0.4f ns", shortest_high, shortest_low);
        foreach (scenarios[i]) begin
            if (!covered.exists(scenarios[i])) begin
                fail($sformatf("scenario never run: %s", scenarios[i]));
            end else begin
                $display("clocks_tb: %-40s %0d", scenarios[i], covered[scenarios[i]]);
            end
        end
        for (int s = 0; s < 3; s++) begin
            if (high_phases[s] == 0) begin
                fail($sformatf("no core_clk phase from input %0d", s));
            end
        end
        if (errors == 0) begin
            $display("CLOCKS TB PASS");
        end else begin
            $fatal(1, "CLOCKS TB FAIL: %0d errors", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #200000.0;
        $fatal(1, "CLOCKS TB FAIL: watchdog");
    end

endmodule
