// ----------------------------------------------------------------------
// sg13g2_slgcp_1.v    Clock gate model for the scan shift simulation
// ----------------------------------------------------------------------

// The cell models made from the Liberty file leave this cell out, since
// its latch is given as a state table.

module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enable;

    // Transparent while the clock is low
    always @(CLK or GATE or SCE)
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;

endmodule
