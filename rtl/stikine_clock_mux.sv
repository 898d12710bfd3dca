// Glitch-free clock mux with two NAND2 cells in the clock path. Each input clock is gated by a
// NAND2 whose enable comes out of a latch that is open only while that clock is low, so the
// enable never changes during a high phase and every output phase is a whole phase of one
// input. The latch takes the output of a synchronizer on the same clock, which is loaded only
// while the other side's enable is low and is held cleared asynchronously while its side is
// deselected. A stopped clock rests low, which leaves its latch open, so a switch never waits
// on it.
//
// With SYNC_DESELECT0 set, side 0 is not cleared by select: it shifts its enable out through
// its own synchronizer, so a deselect that meets a rising edge of clk0 cannot cut a phase.
// Side 1 then stops waiting for enable0 after WAIT1 edges of clk1, which only a stopped clk0
// (resting low, its gate shut by its own level) can leave high that long.
module stikine_clock_mux #(
    parameter int STAGES0 = 2,
    parameter int STAGES1 = 2,
    parameter bit SYNC_DESELECT0 = 1'b0,
    parameter int WAIT1 = 4
) (
    input  logic clk0,
    input  logic clk1,
    input  logic rst0_n,
    input  logic rst1_n,
    input  logic select,
    output logic enable0,
    output logic enable1,
    output logic clk_out
);

    logic clear0_n;
    logic clear1_n;
    logic release0;
    logic release1;
    logic armed0;
    logic armed1;
    logic gated0_n;
    logic gated1_n;

    logic waited1;

    // Deselected side held cleared, or for side 0 with SYNC_DESELECT0 shifted out on clk0
    assign clear1_n = rst1_n & select;

    if (SYNC_DESELECT0) begin : g_sync_deselect
        assign clear0_n = rst0_n;
        assign release0 = ~enable1 & ~select;

        stikine_sync_bit #(
            .STAGES(WAIT1)
        ) u_sync_wait1 (
            .clk  (clk1),
            .rst_n(clear1_n),
            .d    (1'b1),
            .q    (waited1)
        );
    end else begin : g_clear_deselect
        assign clear0_n = rst0_n & ~select;
        assign release0 = ~enable1;
        assign waited1 = 1'b0;
    end

    // Handshake on the latched enables
    assign release1 = ~enable0 | waited1;

    stikine_sync_bit #(
        .STAGES(STAGES0)
    ) u_sync_enable0 (
        .clk  (clk0),
        .rst_n(clear0_n),
        .d    (release0),
        .q    (armed0)
    );

    stikine_sync_bit #(
        .STAGES(STAGES1)
    ) u_sync_enable1 (
        .clk  (clk1),
        .rst_n(clear1_n),
        .d    (release1),
        .q    (armed1)
    );

    // Enable latches, open while their clock is low
    sky130_fd_sc_hd__dlxtn_1 u_hold0 (
        .D     (armed0),
        .GATE_N(clk0),
        .Q     (enable0)
    );

    sky130_fd_sc_hd__dlxtn_1 u_hold1 (
        .D     (armed1),
        .GATE_N(clk1),
        .Q     (enable1)
    );

    // Gates and join: clk_out = clk0 & enable0 | clk1 & enable1
    sky130_fd_sc_hd__nand2_4 u_gate0 (
        .A(clk0),
        .B(enable0),
        .Y(gated0_n)
    );

    sky130_fd_sc_hd__nand2_4 u_gate1 (
        .A(clk1),
        .B(enable1),
        .Y(gated1_n)
    );

    sky130_fd_sc_hd__nand2_8 u_join (
        .A(gated0_n),
        .B(gated1_n),
        .Y(clk_out)
    );

endmodule
