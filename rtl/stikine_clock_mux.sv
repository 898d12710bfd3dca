// Glitch-free clock mux with two NAND2 cells in the clock path. Each input clock is gated by a
// NAND2 whose enable comes out of a latch that is open only while that clock is low, so the
// enable never changes during a high phase and every output phase is a whole phase of one
// input. The latch takes the output of a synchronizer on the same clock, which is loaded only
// while the other side's enable is low and is held cleared asynchronously while its side is
// deselected. A stopped clock rests low, which leaves its latch open, so a switch never waits
// on it.
module stikine_clock_mux #(
    parameter int STAGES0 = 2,
    parameter int STAGES1 = 2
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

    // Deselected side held cleared
    assign clear0_n = rst0_n & ~select;
    assign clear1_n = rst1_n & select;

    // Handshake on the latched enables
    assign release0 = ~enable1;
    assign release1 = ~enable0;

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
