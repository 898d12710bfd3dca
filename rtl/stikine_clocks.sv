// Clocks and resets. The core clock passes a glitch-free rate mux (clk_hi, or clk_lo when
// rate_lo is set) and then a glitch-free scan mux that selects clk_scan in test mode, while the
// capture and APB clocks pass plain test muxes. Each reset is asserted asynchronously and
// released through a synchronizer on every clock that it serves, and test mode bypasses them.
// A stopped clock is expected to rest low, which leaves its enable latch open and cleared.
module stikine_clocks (
    input  logic clk_hi,
    input  logic clk_lo,
    input  logic clk_scan,
    input  logic pclk,
    input  logic test_mode,
    input  logic scan_en,
    input  logic rf_rst_n,
    input  logic presetn,
    input  logic rate_lo,
    output logic cap_clk,
    output logic core_clk,
    output logic apb_clk,
    output logic cap_rst_n,
    output logic core_rst_n,
    output logic apb_rst_n,
    output logic xrst_cap_n,
    output logic xrst_core_n,
    output logic xrst_apb_n,
    output logic rate_lo_active,
    output logic rate_switching
);

    logic rate_clk;
    logic lo_rst_n;
    logic rate_rst_n;
    logic either_rst_n;
    logic active_next;
    logic hi_enable;
    logic lo_enable;
    logic lo_enabled;
    logic func_enable;
    logic scan_enable;

    // Test muxes
    stikine_clock_select u_cap_mux (
        .clk0  (clk_hi),
        .clk1  (clk_scan),
        .select(test_mode),
        .clk   (cap_clk)
    );

    stikine_clock_select u_apb_mux (
        .clk0  (pclk),
        .clk1  (clk_scan),
        .select(test_mode),
        .clk   (apb_clk)
    );

    // Domain resets
    stikine_reset_sync u_sync_reset_cap (
        .clk      (cap_clk),
        .rst_n_in (rf_rst_n),
        .test_mode(test_mode),
        .rst_n_out(cap_rst_n)
    );

    stikine_reset_sync u_sync_reset_core (
        .clk      (core_clk),
        .rst_n_in (rf_rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_rst_n)
    );

    stikine_reset_sync u_sync_reset_apb (
        .clk      (apb_clk),
        .rst_n_in (presetn),
        .test_mode(test_mode),
        .rst_n_out(apb_rst_n)
    );

    // Crossing resets, asserted by either pin
    assign either_rst_n = rf_rst_n & presetn;

    stikine_reset_sync u_sync_xreset_cap (
        .clk      (cap_clk),
        .rst_n_in (either_rst_n),
        .test_mode(test_mode),
        .rst_n_out(xrst_cap_n)
    );

    stikine_reset_sync u_sync_xreset_core (
        .clk      (core_clk),
        .rst_n_in (either_rst_n),
        .test_mode(test_mode),
        .rst_n_out(xrst_core_n)
    );

    stikine_reset_sync u_sync_xreset_apb (
        .clk      (apb_clk),
        .rst_n_in (either_rst_n),
        .test_mode(test_mode),
        .rst_n_out(xrst_apb_n)
    );

    // Rate mux
    // No test bypass here, because the scan mux leaves the rate mux out in test mode
    stikine_reset_sync u_sync_reset_lo (
        .clk      (clk_lo),
        .rst_n_in (rf_rst_n),
        .test_mode(1'b0),
        .rst_n_out(lo_rst_n)
    );

    stikine_clock_mux #(
        .STAGES0(2),
        .STAGES1(2)
    ) u_rate_mux (
        .clk0   (clk_hi),
        .clk1   (clk_lo),
        .rst0_n (cap_rst_n),
        .rst1_n (lo_rst_n),
        .select (rate_lo),
        .enable0(hi_enable),
        .enable1(lo_enable),
        .clk_out(rate_clk)
    );

    // Rate status
    stikine_sync_bit u_sync_lo_enable (
        .clk  (clk_hi),
        .rst_n(cap_rst_n),
        .d    (lo_enable),
        .q    (lo_enabled)
    );

    always_comb begin
        if (hi_enable) begin
            active_next = 1'b0;
        end else if (lo_enabled) begin
            active_next = 1'b1;
        end else begin
            active_next = rate_lo_active;
        end
    end

    // rate_switching is registered from the same next state, so the APB side synchronizes
    // one register and sees it fall with the edge at which rate_lo_active settles
    always_ff @(posedge clk_hi or negedge cap_rst_n) begin
        if (!cap_rst_n) begin
            rate_lo_active <= 1'b0;
            rate_switching <= 1'b0;
        end else begin
            rate_lo_active <= active_next;
            rate_switching <= rate_lo ^ active_next;
        end
    end

    // Scan mux. Entering test mode, the functional side shifts its enable out on the rate mux
    // output, and the clk_scan side opens once it has fallen, or after four clk_scan edges where
    // the RF clocks are stopped. Leaving test mode, the functional side opens three edges of the
    // rate mux output after the clk_scan enable has fallen.
    stikine_reset_sync u_sync_reset_rate (
        .clk      (rate_clk),
        .rst_n_in (rf_rst_n),
        .test_mode(1'b0),
        .rst_n_out(rate_rst_n)
    );

    stikine_clock_mux #(
        .STAGES0       (3),
        .STAGES1       (2),
        .SYNC_DESELECT0(1'b1),
        .WAIT1         (4)
    ) u_scan_mux (
        .clk0   (rate_clk),
        .clk1   (clk_scan),
        .rst0_n (rate_rst_n),
        .rst1_n (1'b1),
        .select (test_mode),
        .enable0(func_enable),
        .enable1(scan_enable),
        .clk_out(core_clk)
    );

endmodule
