// ============================================================================
// icg_model.v  Latch-based clock gate model for gate-level simulation
// ============================================================================

`timescale 1ps / 10fs

`ifndef GATE_DELAY
`define GATE_DELAY 3
`endif

module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    wire enable;
    reg  enable_latched;

    assign #(`GATE_DELAY) enable = ENA | SE;

    // Enable latch, transparent while CLK is low
    always @(*) begin
        if (!CLK) begin
            enable_latched = enable;
        end
    end

    // The gated clock has no delay of its own, so that every register sees
    // one ideal clock edge.
    assign GCLK = CLK & enable_latched;

endmodule
